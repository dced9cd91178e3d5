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
sources.VDD = [["M9", 38.558, 40.256], ["M9", 38.558, 43.256], ["M9", 38.558, 46.256], ["M9", 38.558, 49.256], ["M9", 38.558, 52.256], ["M9", 33.558, 40.256], ["M9", 33.558, 43.256], ["M9", 33.558, 46.256], ["M9", 33.558, 49.256], ["M9", 33.558, 52.256], ["M9", 28.558, 40.256], ["M9", 28.558, 43.256], ["M9", 28.558, 46.256], ["M9", 28.558, 49.256], ["M9", 28.558, 52.256], ["M9", 38.558, 140.256], ["M9", 38.558, 143.256], ["M9", 38.558, 146.256], ["M9", 38.558, 149.256], ["M9", 38.558, 152.256], ["M9", 33.558, 140.256], ["M9", 33.558, 143.256], ["M9", 33.558, 146.256], ["M9", 33.558, 149.256], ["M9", 33.558, 152.256], ["M9", 28.558, 140.256], ["M9", 28.558, 143.256], ["M9", 28.558, 146.256], ["M9", 28.558, 149.256], ["M9", 28.558, 152.256], ["M9", 38.558, 240.256], ["M9", 38.558, 243.256], ["M9", 38.558, 246.256], ["M9", 38.558, 249.256], ["M9", 38.558, 252.256], ["M9", 33.558, 240.256], ["M9", 33.558, 243.256], ["M9", 33.558, 246.256], ["M9", 33.558, 249.256], ["M9", 33.558, 252.256], ["M9", 28.558, 240.256], ["M9", 28.558, 243.256], ["M9", 28.558, 246.256], ["M9", 28.558, 249.256], ["M9", 28.558, 252.256], ["M9", 88.558, 90.256], ["M9", 88.558, 93.256], ["M9", 88.558, 96.256], ["M9", 88.558, 99.256], ["M9", 88.558, 102.256], ["M9", 83.558, 90.256], ["M9", 83.558, 93.256], ["M9", 83.558, 96.256], ["M9", 83.558, 99.256], ["M9", 83.558, 102.256], ["M9", 78.558, 90.256], ["M9", 78.558, 93.256], ["M9", 78.558, 96.256], ["M9", 78.558, 99.256], ["M9", 78.558, 102.256], ["M9", 88.558, 190.256], ["M9", 88.558, 193.256], ["M9", 88.558, 196.256], ["M9", 88.558, 199.256], ["M9", 88.558, 202.256], ["M9", 83.558, 190.256], ["M9", 83.558, 193.256], ["M9", 83.558, 196.256], ["M9", 83.558, 199.256], ["M9", 83.558, 202.256], ["M9", 78.558, 190.256], ["M9", 78.558, 193.256], ["M9", 78.558, 196.256], ["M9", 78.558, 199.256], ["M9", 78.558, 202.256], ["M9", 138.558, 40.256], ["M9", 138.558, 43.256], ["M9", 138.558, 46.256], ["M9", 138.558, 49.256], ["M9", 138.558, 52.256], ["M9", 133.558, 40.256], ["M9", 133.558, 43.256], ["M9", 133.558, 46.256], ["M9", 133.558, 49.256], ["M9", 133.558, 52.256], ["M9", 128.558, 40.256], ["M9", 128.558, 43.256], ["M9", 128.558, 46.256], ["M9", 128.558, 49.256], ["M9", 128.558, 52.256], ["M9", 138.558, 140.256], ["M9", 138.558, 143.256], ["M9", 138.558, 146.256], ["M9", 138.558, 149.256], ["M9", 138.558, 152.256], ["M9", 133.558, 140.256], ["M9", 133.558, 143.256], ["M9", 133.558, 146.256], ["M9", 133.558, 149.256], ["M9", 133.558, 152.256], ["M9", 128.558, 140.256], ["M9", 128.558, 143.256], ["M9", 128.558, 146.256], ["M9", 128.558, 149.256], ["M9", 128.558, 152.256], ["M9", 138.558, 240.256], ["M9", 138.558, 243.256], ["M9", 138.558, 246.256], ["M9", 138.558, 249.256], ["M9", 138.558, 252.256], ["M9", 133.558, 240.256], ["M9", 133.558, 243.256], ["M9", 133.558, 246.256], ["M9", 133.558, 249.256], ["M9", 133.558, 252.256], ["M9", 128.558, 240.256], ["M9", 128.558, 243.256], ["M9", 128.558, 246.256], ["M9", 128.558, 249.256], ["M9", 128.558, 252.256], ["M9", 188.558, 90.256], ["M9", 188.558, 93.256], ["M9", 188.558, 96.256], ["M9", 188.558, 99.256], ["M9", 188.558, 102.256], ["M9", 183.558, 90.256], ["M9", 183.558, 93.256], ["M9", 183.558, 96.256], ["M9", 183.558, 99.256], ["M9", 183.558, 102.256], ["M9", 178.558, 90.256], ["M9", 178.558, 93.256], ["M9", 178.558, 96.256], ["M9", 178.558, 99.256], ["M9", 178.558, 102.256], ["M9", 188.558, 190.256], ["M9", 188.558, 193.256], ["M9", 188.558, 196.256], ["M9", 188.558, 199.256], ["M9", 188.558, 202.256], ["M9", 183.558, 190.256], ["M9", 183.558, 193.256], ["M9", 183.558, 196.256], ["M9", 183.558, 199.256], ["M9", 183.558, 202.256], ["M9", 178.558, 190.256], ["M9", 178.558, 193.256], ["M9", 178.558, 196.256], ["M9", 178.558, 199.256], ["M9", 178.558, 202.256]]
sources.VSS = [["M9", 41.058, 90.256], ["M9", 41.058, 93.256], ["M9", 41.058, 96.256], ["M9", 41.058, 99.256], ["M9", 41.058, 102.256], ["M9", 36.058, 90.256], ["M9", 36.058, 93.256], ["M9", 36.058, 96.256], ["M9", 36.058, 99.256], ["M9", 36.058, 102.256], ["M9", 31.058, 90.256], ["M9", 31.058, 93.256], ["M9", 31.058, 96.256], ["M9", 31.058, 99.256], ["M9", 31.058, 102.256], ["M9", 41.058, 190.256], ["M9", 41.058, 193.256], ["M9", 41.058, 196.256], ["M9", 41.058, 199.256], ["M9", 41.058, 202.256], ["M9", 36.058, 190.256], ["M9", 36.058, 193.256], ["M9", 36.058, 196.256], ["M9", 36.058, 199.256], ["M9", 36.058, 202.256], ["M9", 31.058, 190.256], ["M9", 31.058, 193.256], ["M9", 31.058, 196.256], ["M9", 31.058, 199.256], ["M9", 31.058, 202.256], ["M9", 91.058, 40.256], ["M9", 91.058, 43.256], ["M9", 91.058, 46.256], ["M9", 91.058, 49.256], ["M9", 91.058, 52.256], ["M9", 86.058, 40.256], ["M9", 86.058, 43.256], ["M9", 86.058, 46.256], ["M9", 86.058, 49.256], ["M9", 86.058, 52.256], ["M9", 81.058, 40.256], ["M9", 81.058, 43.256], ["M9", 81.058, 46.256], ["M9", 81.058, 49.256], ["M9", 81.058, 52.256], ["M9", 91.058, 140.256], ["M9", 91.058, 143.256], ["M9", 91.058, 146.256], ["M9", 91.058, 149.256], ["M9", 91.058, 152.256], ["M9", 86.058, 140.256], ["M9", 86.058, 143.256], ["M9", 86.058, 146.256], ["M9", 86.058, 149.256], ["M9", 86.058, 152.256], ["M9", 81.058, 140.256], ["M9", 81.058, 143.256], ["M9", 81.058, 146.256], ["M9", 81.058, 149.256], ["M9", 81.058, 152.256], ["M9", 91.058, 240.256], ["M9", 91.058, 243.256], ["M9", 91.058, 246.256], ["M9", 91.058, 249.256], ["M9", 91.058, 252.256], ["M9", 86.058, 240.256], ["M9", 86.058, 243.256], ["M9", 86.058, 246.256], ["M9", 86.058, 249.256], ["M9", 86.058, 252.256], ["M9", 81.058, 240.256], ["M9", 81.058, 243.256], ["M9", 81.058, 246.256], ["M9", 81.058, 249.256], ["M9", 81.058, 252.256], ["M9", 141.058, 90.256], ["M9", 141.058, 93.256], ["M9", 141.058, 96.256], ["M9", 141.058, 99.256], ["M9", 141.058, 102.256], ["M9", 136.058, 90.256], ["M9", 136.058, 93.256], ["M9", 136.058, 96.256], ["M9", 136.058, 99.256], ["M9", 136.058, 102.256], ["M9", 131.058, 90.256], ["M9", 131.058, 93.256], ["M9", 131.058, 96.256], ["M9", 131.058, 99.256], ["M9", 131.058, 102.256], ["M9", 141.058, 190.256], ["M9", 141.058, 193.256], ["M9", 141.058, 196.256], ["M9", 141.058, 199.256], ["M9", 141.058, 202.256], ["M9", 136.058, 190.256], ["M9", 136.058, 193.256], ["M9", 136.058, 196.256], ["M9", 136.058, 199.256], ["M9", 136.058, 202.256], ["M9", 131.058, 190.256], ["M9", 131.058, 193.256], ["M9", 131.058, 196.256], ["M9", 131.058, 199.256], ["M9", 131.058, 202.256], ["M9", 191.058, 40.256], ["M9", 191.058, 43.256], ["M9", 191.058, 46.256], ["M9", 191.058, 49.256], ["M9", 191.058, 52.256], ["M9", 186.058, 40.256], ["M9", 186.058, 43.256], ["M9", 186.058, 46.256], ["M9", 186.058, 49.256], ["M9", 186.058, 52.256], ["M9", 181.058, 40.256], ["M9", 181.058, 43.256], ["M9", 181.058, 46.256], ["M9", 181.058, 49.256], ["M9", 181.058, 52.256], ["M9", 191.058, 140.256], ["M9", 191.058, 143.256], ["M9", 191.058, 146.256], ["M9", 191.058, 149.256], ["M9", 191.058, 152.256], ["M9", 186.058, 140.256], ["M9", 186.058, 143.256], ["M9", 186.058, 146.256], ["M9", 186.058, 149.256], ["M9", 186.058, 152.256], ["M9", 181.058, 140.256], ["M9", 181.058, 143.256], ["M9", 181.058, 146.256], ["M9", 181.058, 149.256], ["M9", 181.058, 152.256], ["M9", 191.058, 240.256], ["M9", 191.058, 243.256], ["M9", 191.058, 246.256], ["M9", 191.058, 249.256], ["M9", 191.058, 252.256], ["M9", 186.058, 240.256], ["M9", 186.058, 243.256], ["M9", 186.058, 246.256], ["M9", 186.058, 249.256], ["M9", 186.058, 252.256], ["M9", 181.058, 240.256], ["M9", 181.058, 243.256], ["M9", 181.058, 246.256], ["M9", 181.058, 249.256], ["M9", 181.058, 252.256]]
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
