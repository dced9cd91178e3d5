# Sign-off of the top level, with the four slices as a hardened block.
include = "signoff/dcoh_top.limits.toml"
design = "design.json"

# csr_clk is divided from clk by the chip's clock controller and arrives phase aligned
related_clocks = [["clk", "csr_clk"]]

[vars]
# the build folder, which -D build=FOLDER points elsewhere
build = "build"

[files]
synth = "$build/dcoh_top/synth.v"
def = "$build/dcoh_top/final.def"
gds = "$build/dcoh_top/final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "dcoh_slice"
lef = "$build/dcoh_slice/abstract/dcoh_slice.lef"
gds = "$build/dcoh_slice/final.gds"
lib = { slow = "$build/dcoh_slice/abstract/dcoh_slice_slow.lib", typical = "$build/dcoh_slice/abstract/dcoh_slice_typical.lib", fast = "$build/dcoh_slice/abstract/dcoh_slice_fast.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/dcoh_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dcoh_top.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/dcoh_top.sdc"]

[[mode]]
name = "wrapper"
sdc = ["constraints/dcoh_top.sdc"]

# port budgets in the test modes
# With the core and register clocks at 10 ns, the functional ports keep the budgets that
# the specification gives them in operation.
[[timing.port]]
name = "acc_*"
modes = ["shift", "wrapper"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]

[[timing.port]]
name = ["h2d_*", "d2h_*"]
modes = ["shift", "wrapper"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = "mc_*"
modes = ["shift", "wrapper"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "axil_*"
modes = ["shift", "wrapper"]
input_ns = [0.0, 1.18]
output_ns = [0.0, 1.18]

# Scan ports, test controls and the wrapper port while scan shifts get 40% of their clock.
# drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# power
# The top is fed at its bumps, five points on the M9 strap under each 16 um pad.
# bump feed points, written by the grid stage and copied by scripts/power_sources.py
[power]
sources.VDD = [["M9", 37.566, 39.040], ["M9", 37.566, 42.040], ["M9", 37.566, 45.040], ["M9", 37.566, 48.040], ["M9", 37.566, 51.040], ["M9", 32.566, 39.040], ["M9", 32.566, 42.040], ["M9", 32.566, 45.040], ["M9", 32.566, 48.040], ["M9", 32.566, 51.040], ["M9", 27.566, 39.040], ["M9", 27.566, 42.040], ["M9", 27.566, 45.040], ["M9", 27.566, 48.040], ["M9", 27.566, 51.040], ["M9", 37.566, 139.040], ["M9", 37.566, 142.040], ["M9", 37.566, 145.040], ["M9", 37.566, 148.040], ["M9", 37.566, 151.040], ["M9", 32.566, 139.040], ["M9", 32.566, 142.040], ["M9", 32.566, 145.040], ["M9", 32.566, 148.040], ["M9", 32.566, 151.040], ["M9", 27.566, 139.040], ["M9", 27.566, 142.040], ["M9", 27.566, 145.040], ["M9", 27.566, 148.040], ["M9", 27.566, 151.040], ["M9", 37.566, 239.040], ["M9", 37.566, 242.040], ["M9", 37.566, 245.040], ["M9", 37.566, 248.040], ["M9", 37.566, 251.040], ["M9", 32.566, 239.040], ["M9", 32.566, 242.040], ["M9", 32.566, 245.040], ["M9", 32.566, 248.040], ["M9", 32.566, 251.040], ["M9", 27.566, 239.040], ["M9", 27.566, 242.040], ["M9", 27.566, 245.040], ["M9", 27.566, 248.040], ["M9", 27.566, 251.040], ["M9", 87.566, 89.040], ["M9", 87.566, 92.040], ["M9", 87.566, 95.040], ["M9", 87.566, 98.040], ["M9", 87.566, 101.040], ["M9", 82.566, 89.040], ["M9", 82.566, 92.040], ["M9", 82.566, 95.040], ["M9", 82.566, 98.040], ["M9", 82.566, 101.040], ["M9", 77.566, 89.040], ["M9", 77.566, 92.040], ["M9", 77.566, 95.040], ["M9", 77.566, 98.040], ["M9", 77.566, 101.040], ["M9", 87.566, 189.040], ["M9", 87.566, 192.040], ["M9", 87.566, 195.040], ["M9", 87.566, 198.040], ["M9", 87.566, 201.040], ["M9", 82.566, 189.040], ["M9", 82.566, 192.040], ["M9", 82.566, 195.040], ["M9", 82.566, 198.040], ["M9", 82.566, 201.040], ["M9", 77.566, 189.040], ["M9", 77.566, 192.040], ["M9", 77.566, 195.040], ["M9", 77.566, 198.040], ["M9", 77.566, 201.040], ["M9", 137.566, 39.040], ["M9", 137.566, 42.040], ["M9", 137.566, 45.040], ["M9", 137.566, 48.040], ["M9", 137.566, 51.040], ["M9", 132.566, 39.040], ["M9", 132.566, 42.040], ["M9", 132.566, 45.040], ["M9", 132.566, 48.040], ["M9", 132.566, 51.040], ["M9", 127.566, 39.040], ["M9", 127.566, 42.040], ["M9", 127.566, 45.040], ["M9", 127.566, 48.040], ["M9", 127.566, 51.040], ["M9", 137.566, 139.040], ["M9", 137.566, 142.040], ["M9", 137.566, 145.040], ["M9", 137.566, 148.040], ["M9", 137.566, 151.040], ["M9", 132.566, 139.040], ["M9", 132.566, 142.040], ["M9", 132.566, 145.040], ["M9", 132.566, 148.040], ["M9", 132.566, 151.040], ["M9", 127.566, 139.040], ["M9", 127.566, 142.040], ["M9", 127.566, 145.040], ["M9", 127.566, 148.040], ["M9", 127.566, 151.040], ["M9", 137.566, 239.040], ["M9", 137.566, 242.040], ["M9", 137.566, 245.040], ["M9", 137.566, 248.040], ["M9", 137.566, 251.040], ["M9", 132.566, 239.040], ["M9", 132.566, 242.040], ["M9", 132.566, 245.040], ["M9", 132.566, 248.040], ["M9", 132.566, 251.040], ["M9", 127.566, 239.040], ["M9", 127.566, 242.040], ["M9", 127.566, 245.040], ["M9", 127.566, 248.040], ["M9", 127.566, 251.040], ["M9", 187.566, 89.040], ["M9", 187.566, 92.040], ["M9", 187.566, 95.040], ["M9", 187.566, 98.040], ["M9", 187.566, 101.040], ["M9", 182.566, 89.040], ["M9", 182.566, 92.040], ["M9", 182.566, 95.040], ["M9", 182.566, 98.040], ["M9", 182.566, 101.040], ["M9", 177.566, 89.040], ["M9", 177.566, 92.040], ["M9", 177.566, 95.040], ["M9", 177.566, 98.040], ["M9", 177.566, 101.040], ["M9", 187.566, 189.040], ["M9", 187.566, 192.040], ["M9", 187.566, 195.040], ["M9", 187.566, 198.040], ["M9", 187.566, 201.040], ["M9", 182.566, 189.040], ["M9", 182.566, 192.040], ["M9", 182.566, 195.040], ["M9", 182.566, 198.040], ["M9", 182.566, 201.040], ["M9", 177.566, 189.040], ["M9", 177.566, 192.040], ["M9", 177.566, 195.040], ["M9", 177.566, 198.040], ["M9", 177.566, 201.040]]
sources.VSS = [["M9", 40.066, 89.040], ["M9", 40.066, 92.040], ["M9", 40.066, 95.040], ["M9", 40.066, 98.040], ["M9", 40.066, 101.040], ["M9", 35.066, 89.040], ["M9", 35.066, 92.040], ["M9", 35.066, 95.040], ["M9", 35.066, 98.040], ["M9", 35.066, 101.040], ["M9", 30.066, 89.040], ["M9", 30.066, 92.040], ["M9", 30.066, 95.040], ["M9", 30.066, 98.040], ["M9", 30.066, 101.040], ["M9", 40.066, 189.040], ["M9", 40.066, 192.040], ["M9", 40.066, 195.040], ["M9", 40.066, 198.040], ["M9", 40.066, 201.040], ["M9", 35.066, 189.040], ["M9", 35.066, 192.040], ["M9", 35.066, 195.040], ["M9", 35.066, 198.040], ["M9", 35.066, 201.040], ["M9", 30.066, 189.040], ["M9", 30.066, 192.040], ["M9", 30.066, 195.040], ["M9", 30.066, 198.040], ["M9", 30.066, 201.040], ["M9", 90.066, 39.040], ["M9", 90.066, 42.040], ["M9", 90.066, 45.040], ["M9", 90.066, 48.040], ["M9", 90.066, 51.040], ["M9", 85.066, 39.040], ["M9", 85.066, 42.040], ["M9", 85.066, 45.040], ["M9", 85.066, 48.040], ["M9", 85.066, 51.040], ["M9", 80.066, 39.040], ["M9", 80.066, 42.040], ["M9", 80.066, 45.040], ["M9", 80.066, 48.040], ["M9", 80.066, 51.040], ["M9", 90.066, 139.040], ["M9", 90.066, 142.040], ["M9", 90.066, 145.040], ["M9", 90.066, 148.040], ["M9", 90.066, 151.040], ["M9", 85.066, 139.040], ["M9", 85.066, 142.040], ["M9", 85.066, 145.040], ["M9", 85.066, 148.040], ["M9", 85.066, 151.040], ["M9", 80.066, 139.040], ["M9", 80.066, 142.040], ["M9", 80.066, 145.040], ["M9", 80.066, 148.040], ["M9", 80.066, 151.040], ["M9", 90.066, 239.040], ["M9", 90.066, 242.040], ["M9", 90.066, 245.040], ["M9", 90.066, 248.040], ["M9", 90.066, 251.040], ["M9", 85.066, 239.040], ["M9", 85.066, 242.040], ["M9", 85.066, 245.040], ["M9", 85.066, 248.040], ["M9", 85.066, 251.040], ["M9", 80.066, 239.040], ["M9", 80.066, 242.040], ["M9", 80.066, 245.040], ["M9", 80.066, 248.040], ["M9", 80.066, 251.040], ["M9", 140.066, 89.040], ["M9", 140.066, 92.040], ["M9", 140.066, 95.040], ["M9", 140.066, 98.040], ["M9", 140.066, 101.040], ["M9", 135.066, 89.040], ["M9", 135.066, 92.040], ["M9", 135.066, 95.040], ["M9", 135.066, 98.040], ["M9", 135.066, 101.040], ["M9", 130.066, 89.040], ["M9", 130.066, 92.040], ["M9", 130.066, 95.040], ["M9", 130.066, 98.040], ["M9", 130.066, 101.040], ["M9", 140.066, 189.040], ["M9", 140.066, 192.040], ["M9", 140.066, 195.040], ["M9", 140.066, 198.040], ["M9", 140.066, 201.040], ["M9", 135.066, 189.040], ["M9", 135.066, 192.040], ["M9", 135.066, 195.040], ["M9", 135.066, 198.040], ["M9", 135.066, 201.040], ["M9", 130.066, 189.040], ["M9", 130.066, 192.040], ["M9", 130.066, 195.040], ["M9", 130.066, 198.040], ["M9", 130.066, 201.040], ["M9", 190.066, 39.040], ["M9", 190.066, 42.040], ["M9", 190.066, 45.040], ["M9", 190.066, 48.040], ["M9", 190.066, 51.040], ["M9", 185.066, 39.040], ["M9", 185.066, 42.040], ["M9", 185.066, 45.040], ["M9", 185.066, 48.040], ["M9", 185.066, 51.040], ["M9", 180.066, 39.040], ["M9", 180.066, 42.040], ["M9", 180.066, 45.040], ["M9", 180.066, 48.040], ["M9", 180.066, 51.040], ["M9", 190.066, 139.040], ["M9", 190.066, 142.040], ["M9", 190.066, 145.040], ["M9", 190.066, 148.040], ["M9", 190.066, 151.040], ["M9", 185.066, 139.040], ["M9", 185.066, 142.040], ["M9", 185.066, 145.040], ["M9", 185.066, 148.040], ["M9", 185.066, 151.040], ["M9", 180.066, 139.040], ["M9", 180.066, 142.040], ["M9", 180.066, 145.040], ["M9", 180.066, 148.040], ["M9", 180.066, 151.040], ["M9", 190.066, 239.040], ["M9", 190.066, 242.040], ["M9", 190.066, 245.040], ["M9", 190.066, 248.040], ["M9", 190.066, 251.040], ["M9", 185.066, 239.040], ["M9", 185.066, 242.040], ["M9", 185.066, 245.040], ["M9", 185.066, 248.040], ["M9", 185.066, 251.040], ["M9", 180.066, 239.040], ["M9", 180.066, 242.040], ["M9", 180.066, 245.040], ["M9", 180.066, 248.040], ["M9", 180.066, 251.040]]
# end of bump feed points

# clock domain crossings
# Each reset input enters its own two-stage synchronizers. The register reset has two, one
# in the register block and one for the epoch, both on csr_clk.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage"]
modes = ["func", "bist"]
reason = "the core reset is asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["csr_rst_n"]
to = ["u_csr_regs.u_csr_reset.stage", "u_register_reset.stage"]
modes = ["func", "bist"]
reason = "the register reset is asserted asynchronously and released through its synchronizers"

[[crossing]]
scheme = "reset"
from = ["wrstn"]
to = ["u_test_port.u_reset_sync.stage"]
modes = ["func", "bist"]
reason = "the wrapper reset is asserted asynchronously and released through its synchronizer"

# Every slice synchronizes the wrapper reset again, in its own run.
[[crossing]]
scheme = "other"
from = ["wrstn"]
to = ["g_slice[*].u_slice.wrstn"]
reason = "each slice takes the raw wrapper reset into a synchronizer of its own, which the slice's own run checks"

# The MBIST instruction crosses from wrck to the core clock, and the result flag back.
[[crossing]]
scheme = "reset"
from = ["u_test_port.u_reset_sync.stage[1]"]
to = ["u_bist_control.u_request_sync.meta"]
modes = ["func", "bist"]
reason = "the wrapper port's synchronized reset clears the MBIST request at once and reaches the core clock only through the request's synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_test_port.mbist_active"]
to = ["u_bist_control.u_request_sync.meta"]
gated_by = ["u_test_port.u_reset_sync.stage"]
reason = "the decoded instruction is a register of its own, which the wrapper reset clears"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist_control.results_valid"]
to = ["u_test_port.u_valid_sync.meta"]
reason = "results_valid rises once the March engines are done and stays high until the next BIST"

[[crossing]]
scheme = "qualified"
from = ["u_march_beat0.done", "u_march_beat0.pass", "u_march_beat0.fail_addr", "u_march_beat1.done",
  "u_march_beat1.pass", "u_march_beat1.fail_addr"]
to = ["u_test_port.result_shift"]
reason = "the results hold still once results_valid is set, and capture loads them only while its synchronized copy is high"

# In the wrapper mode test_mode bypasses the synchronizers, so the tester drives each reset
# as a synchronous input of every register behind it.
[[crossing]]
scheme = "other"
from = ["rst_n", "csr_rst_n", "wrstn"]
modes = ["wrapper"]
reason = "test_mode bypasses the reset synchronizers, and the tester changes a reset only with the clocks stopped"

# structure
[[allow]]
what = "unread_input"
names = ["axil_wdata"]
reason = "a write of any value clears a counter, and no register of the map takes write data"
