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
sources.VDD = [["M9", 40.414, 41.344], ["M9", 40.414, 44.344], ["M9", 40.414, 47.344], ["M9", 40.414, 50.344], ["M9", 40.414, 53.344], ["M9", 35.414, 41.344], ["M9", 35.414, 44.344], ["M9", 35.414, 47.344], ["M9", 35.414, 50.344], ["M9", 35.414, 53.344], ["M9", 30.414, 41.344], ["M9", 30.414, 44.344], ["M9", 30.414, 47.344], ["M9", 30.414, 50.344], ["M9", 30.414, 53.344], ["M9", 40.414, 141.344], ["M9", 40.414, 144.344], ["M9", 40.414, 147.344], ["M9", 40.414, 150.344], ["M9", 40.414, 153.344], ["M9", 35.414, 141.344], ["M9", 35.414, 144.344], ["M9", 35.414, 147.344], ["M9", 35.414, 150.344], ["M9", 35.414, 153.344], ["M9", 30.414, 141.344], ["M9", 30.414, 144.344], ["M9", 30.414, 147.344], ["M9", 30.414, 150.344], ["M9", 30.414, 153.344], ["M9", 40.414, 241.344], ["M9", 40.414, 244.344], ["M9", 40.414, 247.344], ["M9", 40.414, 250.344], ["M9", 40.414, 253.344], ["M9", 35.414, 241.344], ["M9", 35.414, 244.344], ["M9", 35.414, 247.344], ["M9", 35.414, 250.344], ["M9", 35.414, 253.344], ["M9", 30.414, 241.344], ["M9", 30.414, 244.344], ["M9", 30.414, 247.344], ["M9", 30.414, 250.344], ["M9", 30.414, 253.344], ["M9", 90.414, 91.344], ["M9", 90.414, 94.344], ["M9", 90.414, 97.344], ["M9", 90.414, 100.344], ["M9", 90.414, 103.344], ["M9", 85.414, 91.344], ["M9", 85.414, 94.344], ["M9", 85.414, 97.344], ["M9", 85.414, 100.344], ["M9", 85.414, 103.344], ["M9", 80.414, 91.344], ["M9", 80.414, 94.344], ["M9", 80.414, 97.344], ["M9", 80.414, 100.344], ["M9", 80.414, 103.344], ["M9", 90.414, 191.344], ["M9", 90.414, 194.344], ["M9", 90.414, 197.344], ["M9", 90.414, 200.344], ["M9", 90.414, 203.344], ["M9", 85.414, 191.344], ["M9", 85.414, 194.344], ["M9", 85.414, 197.344], ["M9", 85.414, 200.344], ["M9", 85.414, 203.344], ["M9", 80.414, 191.344], ["M9", 80.414, 194.344], ["M9", 80.414, 197.344], ["M9", 80.414, 200.344], ["M9", 80.414, 203.344], ["M9", 140.414, 41.344], ["M9", 140.414, 44.344], ["M9", 140.414, 47.344], ["M9", 140.414, 50.344], ["M9", 140.414, 53.344], ["M9", 135.414, 41.344], ["M9", 135.414, 44.344], ["M9", 135.414, 47.344], ["M9", 135.414, 50.344], ["M9", 135.414, 53.344], ["M9", 130.414, 41.344], ["M9", 130.414, 44.344], ["M9", 130.414, 47.344], ["M9", 130.414, 50.344], ["M9", 130.414, 53.344], ["M9", 140.414, 141.344], ["M9", 140.414, 144.344], ["M9", 140.414, 147.344], ["M9", 140.414, 150.344], ["M9", 140.414, 153.344], ["M9", 135.414, 141.344], ["M9", 135.414, 144.344], ["M9", 135.414, 147.344], ["M9", 135.414, 150.344], ["M9", 135.414, 153.344], ["M9", 130.414, 141.344], ["M9", 130.414, 144.344], ["M9", 130.414, 147.344], ["M9", 130.414, 150.344], ["M9", 130.414, 153.344], ["M9", 140.414, 241.344], ["M9", 140.414, 244.344], ["M9", 140.414, 247.344], ["M9", 140.414, 250.344], ["M9", 140.414, 253.344], ["M9", 135.414, 241.344], ["M9", 135.414, 244.344], ["M9", 135.414, 247.344], ["M9", 135.414, 250.344], ["M9", 135.414, 253.344], ["M9", 130.414, 241.344], ["M9", 130.414, 244.344], ["M9", 130.414, 247.344], ["M9", 130.414, 250.344], ["M9", 130.414, 253.344], ["M9", 190.414, 91.344], ["M9", 190.414, 94.344], ["M9", 190.414, 97.344], ["M9", 190.414, 100.344], ["M9", 190.414, 103.344], ["M9", 185.414, 91.344], ["M9", 185.414, 94.344], ["M9", 185.414, 97.344], ["M9", 185.414, 100.344], ["M9", 185.414, 103.344], ["M9", 180.414, 91.344], ["M9", 180.414, 94.344], ["M9", 180.414, 97.344], ["M9", 180.414, 100.344], ["M9", 180.414, 103.344], ["M9", 190.414, 191.344], ["M9", 190.414, 194.344], ["M9", 190.414, 197.344], ["M9", 190.414, 200.344], ["M9", 190.414, 203.344], ["M9", 185.414, 191.344], ["M9", 185.414, 194.344], ["M9", 185.414, 197.344], ["M9", 185.414, 200.344], ["M9", 185.414, 203.344], ["M9", 180.414, 191.344], ["M9", 180.414, 194.344], ["M9", 180.414, 197.344], ["M9", 180.414, 200.344], ["M9", 180.414, 203.344]]
sources.VSS = [["M9", 42.914, 91.344], ["M9", 42.914, 94.344], ["M9", 42.914, 97.344], ["M9", 42.914, 100.344], ["M9", 42.914, 103.344], ["M9", 37.914, 91.344], ["M9", 37.914, 94.344], ["M9", 37.914, 97.344], ["M9", 37.914, 100.344], ["M9", 37.914, 103.344], ["M9", 32.914, 91.344], ["M9", 32.914, 94.344], ["M9", 32.914, 97.344], ["M9", 32.914, 100.344], ["M9", 32.914, 103.344], ["M9", 42.914, 191.344], ["M9", 42.914, 194.344], ["M9", 42.914, 197.344], ["M9", 42.914, 200.344], ["M9", 42.914, 203.344], ["M9", 37.914, 191.344], ["M9", 37.914, 194.344], ["M9", 37.914, 197.344], ["M9", 37.914, 200.344], ["M9", 37.914, 203.344], ["M9", 32.914, 191.344], ["M9", 32.914, 194.344], ["M9", 32.914, 197.344], ["M9", 32.914, 200.344], ["M9", 32.914, 203.344], ["M9", 92.914, 41.344], ["M9", 92.914, 44.344], ["M9", 92.914, 47.344], ["M9", 92.914, 50.344], ["M9", 92.914, 53.344], ["M9", 87.914, 41.344], ["M9", 87.914, 44.344], ["M9", 87.914, 47.344], ["M9", 87.914, 50.344], ["M9", 87.914, 53.344], ["M9", 82.914, 41.344], ["M9", 82.914, 44.344], ["M9", 82.914, 47.344], ["M9", 82.914, 50.344], ["M9", 82.914, 53.344], ["M9", 92.914, 141.344], ["M9", 92.914, 144.344], ["M9", 92.914, 147.344], ["M9", 92.914, 150.344], ["M9", 92.914, 153.344], ["M9", 87.914, 141.344], ["M9", 87.914, 144.344], ["M9", 87.914, 147.344], ["M9", 87.914, 150.344], ["M9", 87.914, 153.344], ["M9", 82.914, 141.344], ["M9", 82.914, 144.344], ["M9", 82.914, 147.344], ["M9", 82.914, 150.344], ["M9", 82.914, 153.344], ["M9", 92.914, 241.344], ["M9", 92.914, 244.344], ["M9", 92.914, 247.344], ["M9", 92.914, 250.344], ["M9", 92.914, 253.344], ["M9", 87.914, 241.344], ["M9", 87.914, 244.344], ["M9", 87.914, 247.344], ["M9", 87.914, 250.344], ["M9", 87.914, 253.344], ["M9", 82.914, 241.344], ["M9", 82.914, 244.344], ["M9", 82.914, 247.344], ["M9", 82.914, 250.344], ["M9", 82.914, 253.344], ["M9", 142.914, 91.344], ["M9", 142.914, 94.344], ["M9", 142.914, 97.344], ["M9", 142.914, 100.344], ["M9", 142.914, 103.344], ["M9", 137.914, 91.344], ["M9", 137.914, 94.344], ["M9", 137.914, 97.344], ["M9", 137.914, 100.344], ["M9", 137.914, 103.344], ["M9", 132.914, 91.344], ["M9", 132.914, 94.344], ["M9", 132.914, 97.344], ["M9", 132.914, 100.344], ["M9", 132.914, 103.344], ["M9", 142.914, 191.344], ["M9", 142.914, 194.344], ["M9", 142.914, 197.344], ["M9", 142.914, 200.344], ["M9", 142.914, 203.344], ["M9", 137.914, 191.344], ["M9", 137.914, 194.344], ["M9", 137.914, 197.344], ["M9", 137.914, 200.344], ["M9", 137.914, 203.344], ["M9", 132.914, 191.344], ["M9", 132.914, 194.344], ["M9", 132.914, 197.344], ["M9", 132.914, 200.344], ["M9", 132.914, 203.344], ["M9", 192.914, 41.344], ["M9", 192.914, 44.344], ["M9", 192.914, 47.344], ["M9", 192.914, 50.344], ["M9", 192.914, 53.344], ["M9", 187.914, 41.344], ["M9", 187.914, 44.344], ["M9", 187.914, 47.344], ["M9", 187.914, 50.344], ["M9", 187.914, 53.344], ["M9", 182.914, 41.344], ["M9", 182.914, 44.344], ["M9", 182.914, 47.344], ["M9", 182.914, 50.344], ["M9", 182.914, 53.344], ["M9", 192.914, 141.344], ["M9", 192.914, 144.344], ["M9", 192.914, 147.344], ["M9", 192.914, 150.344], ["M9", 192.914, 153.344], ["M9", 187.914, 141.344], ["M9", 187.914, 144.344], ["M9", 187.914, 147.344], ["M9", 187.914, 150.344], ["M9", 187.914, 153.344], ["M9", 182.914, 141.344], ["M9", 182.914, 144.344], ["M9", 182.914, 147.344], ["M9", 182.914, 150.344], ["M9", 182.914, 153.344], ["M9", 192.914, 241.344], ["M9", 192.914, 244.344], ["M9", 192.914, 247.344], ["M9", 192.914, 250.344], ["M9", 192.914, 253.344], ["M9", 187.914, 241.344], ["M9", 187.914, 244.344], ["M9", 187.914, 247.344], ["M9", 187.914, 250.344], ["M9", 187.914, 253.344], ["M9", 182.914, 241.344], ["M9", 182.914, 244.344], ["M9", 182.914, 247.344], ["M9", 182.914, 250.344], ["M9", 182.914, 253.344]]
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
