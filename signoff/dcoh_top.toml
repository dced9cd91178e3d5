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
sources.VDD = [["M9", 37.726, 39.648], ["M9", 37.726, 42.648], ["M9", 37.726, 45.648], ["M9", 37.726, 48.648], ["M9", 37.726, 51.648], ["M9", 32.726, 39.648], ["M9", 32.726, 42.648], ["M9", 32.726, 45.648], ["M9", 32.726, 48.648], ["M9", 32.726, 51.648], ["M9", 27.726, 39.648], ["M9", 27.726, 42.648], ["M9", 27.726, 45.648], ["M9", 27.726, 48.648], ["M9", 27.726, 51.648], ["M9", 37.726, 139.648], ["M9", 37.726, 142.648], ["M9", 37.726, 145.648], ["M9", 37.726, 148.648], ["M9", 37.726, 151.648], ["M9", 32.726, 139.648], ["M9", 32.726, 142.648], ["M9", 32.726, 145.648], ["M9", 32.726, 148.648], ["M9", 32.726, 151.648], ["M9", 27.726, 139.648], ["M9", 27.726, 142.648], ["M9", 27.726, 145.648], ["M9", 27.726, 148.648], ["M9", 27.726, 151.648], ["M9", 37.726, 239.648], ["M9", 37.726, 242.648], ["M9", 37.726, 245.648], ["M9", 37.726, 248.648], ["M9", 37.726, 251.648], ["M9", 32.726, 239.648], ["M9", 32.726, 242.648], ["M9", 32.726, 245.648], ["M9", 32.726, 248.648], ["M9", 32.726, 251.648], ["M9", 27.726, 239.648], ["M9", 27.726, 242.648], ["M9", 27.726, 245.648], ["M9", 27.726, 248.648], ["M9", 27.726, 251.648], ["M9", 87.726, 89.648], ["M9", 87.726, 92.648], ["M9", 87.726, 95.648], ["M9", 87.726, 98.648], ["M9", 87.726, 101.648], ["M9", 82.726, 89.648], ["M9", 82.726, 92.648], ["M9", 82.726, 95.648], ["M9", 82.726, 98.648], ["M9", 82.726, 101.648], ["M9", 77.726, 89.648], ["M9", 77.726, 92.648], ["M9", 77.726, 95.648], ["M9", 77.726, 98.648], ["M9", 77.726, 101.648], ["M9", 87.726, 189.648], ["M9", 87.726, 192.648], ["M9", 87.726, 195.648], ["M9", 87.726, 198.648], ["M9", 87.726, 201.648], ["M9", 82.726, 189.648], ["M9", 82.726, 192.648], ["M9", 82.726, 195.648], ["M9", 82.726, 198.648], ["M9", 82.726, 201.648], ["M9", 77.726, 189.648], ["M9", 77.726, 192.648], ["M9", 77.726, 195.648], ["M9", 77.726, 198.648], ["M9", 77.726, 201.648], ["M9", 137.726, 39.648], ["M9", 137.726, 42.648], ["M9", 137.726, 45.648], ["M9", 137.726, 48.648], ["M9", 137.726, 51.648], ["M9", 132.726, 39.648], ["M9", 132.726, 42.648], ["M9", 132.726, 45.648], ["M9", 132.726, 48.648], ["M9", 132.726, 51.648], ["M9", 127.726, 39.648], ["M9", 127.726, 42.648], ["M9", 127.726, 45.648], ["M9", 127.726, 48.648], ["M9", 127.726, 51.648], ["M9", 137.726, 139.648], ["M9", 137.726, 142.648], ["M9", 137.726, 145.648], ["M9", 137.726, 148.648], ["M9", 137.726, 151.648], ["M9", 132.726, 139.648], ["M9", 132.726, 142.648], ["M9", 132.726, 145.648], ["M9", 132.726, 148.648], ["M9", 132.726, 151.648], ["M9", 127.726, 139.648], ["M9", 127.726, 142.648], ["M9", 127.726, 145.648], ["M9", 127.726, 148.648], ["M9", 127.726, 151.648], ["M9", 137.726, 239.648], ["M9", 137.726, 242.648], ["M9", 137.726, 245.648], ["M9", 137.726, 248.648], ["M9", 137.726, 251.648], ["M9", 132.726, 239.648], ["M9", 132.726, 242.648], ["M9", 132.726, 245.648], ["M9", 132.726, 248.648], ["M9", 132.726, 251.648], ["M9", 127.726, 239.648], ["M9", 127.726, 242.648], ["M9", 127.726, 245.648], ["M9", 127.726, 248.648], ["M9", 127.726, 251.648], ["M9", 187.726, 89.648], ["M9", 187.726, 92.648], ["M9", 187.726, 95.648], ["M9", 187.726, 98.648], ["M9", 187.726, 101.648], ["M9", 182.726, 89.648], ["M9", 182.726, 92.648], ["M9", 182.726, 95.648], ["M9", 182.726, 98.648], ["M9", 182.726, 101.648], ["M9", 177.726, 89.648], ["M9", 177.726, 92.648], ["M9", 177.726, 95.648], ["M9", 177.726, 98.648], ["M9", 177.726, 101.648], ["M9", 187.726, 189.648], ["M9", 187.726, 192.648], ["M9", 187.726, 195.648], ["M9", 187.726, 198.648], ["M9", 187.726, 201.648], ["M9", 182.726, 189.648], ["M9", 182.726, 192.648], ["M9", 182.726, 195.648], ["M9", 182.726, 198.648], ["M9", 182.726, 201.648], ["M9", 177.726, 189.648], ["M9", 177.726, 192.648], ["M9", 177.726, 195.648], ["M9", 177.726, 198.648], ["M9", 177.726, 201.648]]
sources.VSS = [["M9", 40.226, 89.648], ["M9", 40.226, 92.648], ["M9", 40.226, 95.648], ["M9", 40.226, 98.648], ["M9", 40.226, 101.648], ["M9", 35.226, 89.648], ["M9", 35.226, 92.648], ["M9", 35.226, 95.648], ["M9", 35.226, 98.648], ["M9", 35.226, 101.648], ["M9", 30.226, 89.648], ["M9", 30.226, 92.648], ["M9", 30.226, 95.648], ["M9", 30.226, 98.648], ["M9", 30.226, 101.648], ["M9", 40.226, 189.648], ["M9", 40.226, 192.648], ["M9", 40.226, 195.648], ["M9", 40.226, 198.648], ["M9", 40.226, 201.648], ["M9", 35.226, 189.648], ["M9", 35.226, 192.648], ["M9", 35.226, 195.648], ["M9", 35.226, 198.648], ["M9", 35.226, 201.648], ["M9", 30.226, 189.648], ["M9", 30.226, 192.648], ["M9", 30.226, 195.648], ["M9", 30.226, 198.648], ["M9", 30.226, 201.648], ["M9", 90.226, 39.648], ["M9", 90.226, 42.648], ["M9", 90.226, 45.648], ["M9", 90.226, 48.648], ["M9", 90.226, 51.648], ["M9", 85.226, 39.648], ["M9", 85.226, 42.648], ["M9", 85.226, 45.648], ["M9", 85.226, 48.648], ["M9", 85.226, 51.648], ["M9", 80.226, 39.648], ["M9", 80.226, 42.648], ["M9", 80.226, 45.648], ["M9", 80.226, 48.648], ["M9", 80.226, 51.648], ["M9", 90.226, 139.648], ["M9", 90.226, 142.648], ["M9", 90.226, 145.648], ["M9", 90.226, 148.648], ["M9", 90.226, 151.648], ["M9", 85.226, 139.648], ["M9", 85.226, 142.648], ["M9", 85.226, 145.648], ["M9", 85.226, 148.648], ["M9", 85.226, 151.648], ["M9", 80.226, 139.648], ["M9", 80.226, 142.648], ["M9", 80.226, 145.648], ["M9", 80.226, 148.648], ["M9", 80.226, 151.648], ["M9", 90.226, 239.648], ["M9", 90.226, 242.648], ["M9", 90.226, 245.648], ["M9", 90.226, 248.648], ["M9", 90.226, 251.648], ["M9", 85.226, 239.648], ["M9", 85.226, 242.648], ["M9", 85.226, 245.648], ["M9", 85.226, 248.648], ["M9", 85.226, 251.648], ["M9", 80.226, 239.648], ["M9", 80.226, 242.648], ["M9", 80.226, 245.648], ["M9", 80.226, 248.648], ["M9", 80.226, 251.648], ["M9", 140.226, 89.648], ["M9", 140.226, 92.648], ["M9", 140.226, 95.648], ["M9", 140.226, 98.648], ["M9", 140.226, 101.648], ["M9", 135.226, 89.648], ["M9", 135.226, 92.648], ["M9", 135.226, 95.648], ["M9", 135.226, 98.648], ["M9", 135.226, 101.648], ["M9", 130.226, 89.648], ["M9", 130.226, 92.648], ["M9", 130.226, 95.648], ["M9", 130.226, 98.648], ["M9", 130.226, 101.648], ["M9", 140.226, 189.648], ["M9", 140.226, 192.648], ["M9", 140.226, 195.648], ["M9", 140.226, 198.648], ["M9", 140.226, 201.648], ["M9", 135.226, 189.648], ["M9", 135.226, 192.648], ["M9", 135.226, 195.648], ["M9", 135.226, 198.648], ["M9", 135.226, 201.648], ["M9", 130.226, 189.648], ["M9", 130.226, 192.648], ["M9", 130.226, 195.648], ["M9", 130.226, 198.648], ["M9", 130.226, 201.648], ["M9", 190.226, 39.648], ["M9", 190.226, 42.648], ["M9", 190.226, 45.648], ["M9", 190.226, 48.648], ["M9", 190.226, 51.648], ["M9", 185.226, 39.648], ["M9", 185.226, 42.648], ["M9", 185.226, 45.648], ["M9", 185.226, 48.648], ["M9", 185.226, 51.648], ["M9", 180.226, 39.648], ["M9", 180.226, 42.648], ["M9", 180.226, 45.648], ["M9", 180.226, 48.648], ["M9", 180.226, 51.648], ["M9", 190.226, 139.648], ["M9", 190.226, 142.648], ["M9", 190.226, 145.648], ["M9", 190.226, 148.648], ["M9", 190.226, 151.648], ["M9", 185.226, 139.648], ["M9", 185.226, 142.648], ["M9", 185.226, 145.648], ["M9", 185.226, 148.648], ["M9", 185.226, 151.648], ["M9", 180.226, 139.648], ["M9", 180.226, 142.648], ["M9", 180.226, 145.648], ["M9", 180.226, 148.648], ["M9", 180.226, 151.648], ["M9", 190.226, 239.648], ["M9", 190.226, 242.648], ["M9", 190.226, 245.648], ["M9", 190.226, 248.648], ["M9", 190.226, 251.648], ["M9", 185.226, 239.648], ["M9", 185.226, 242.648], ["M9", 185.226, 245.648], ["M9", 185.226, 248.648], ["M9", 185.226, 251.648], ["M9", 180.226, 239.648], ["M9", 180.226, 242.648], ["M9", 180.226, 245.648], ["M9", 180.226, 248.648], ["M9", 180.226, 251.648]]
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
