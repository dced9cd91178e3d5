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
# bump feed points, written by flow/top_grid.tcl and copied by scripts/power_sources.py
[power]
sources.VDD = [["M9", 31.224, 35.904], ["M9", 31.224, 38.904], ["M9", 31.224, 41.904], ["M9", 31.224, 44.904], ["M9", 31.224, 47.904], ["M9", 31.224, 135.904], ["M9", 31.224, 138.904], ["M9", 31.224, 141.904], ["M9", 31.224, 144.904], ["M9", 31.224, 147.904], ["M9", 31.224, 235.904], ["M9", 31.224, 238.904], ["M9", 31.224, 241.904], ["M9", 31.224, 244.904], ["M9", 31.224, 247.904], ["M9", 81.224, 85.904], ["M9", 81.224, 88.904], ["M9", 81.224, 91.904], ["M9", 81.224, 94.904], ["M9", 81.224, 97.904], ["M9", 81.224, 185.904], ["M9", 81.224, 188.904], ["M9", 81.224, 191.904], ["M9", 81.224, 194.904], ["M9", 81.224, 197.904], ["M9", 131.224, 35.904], ["M9", 131.224, 38.904], ["M9", 131.224, 41.904], ["M9", 131.224, 44.904], ["M9", 131.224, 47.904], ["M9", 131.224, 135.904], ["M9", 131.224, 138.904], ["M9", 131.224, 141.904], ["M9", 131.224, 144.904], ["M9", 131.224, 147.904], ["M9", 131.224, 235.904], ["M9", 131.224, 238.904], ["M9", 131.224, 241.904], ["M9", 131.224, 244.904], ["M9", 131.224, 247.904], ["M9", 181.224, 85.904], ["M9", 181.224, 88.904], ["M9", 181.224, 91.904], ["M9", 181.224, 94.904], ["M9", 181.224, 97.904], ["M9", 181.224, 185.904], ["M9", 181.224, 188.904], ["M9", 181.224, 191.904], ["M9", 181.224, 194.904], ["M9", 181.224, 197.904]]
sources.VSS = [["M9", 34.424, 85.904], ["M9", 34.424, 88.904], ["M9", 34.424, 91.904], ["M9", 34.424, 94.904], ["M9", 34.424, 97.904], ["M9", 34.424, 185.904], ["M9", 34.424, 188.904], ["M9", 34.424, 191.904], ["M9", 34.424, 194.904], ["M9", 34.424, 197.904], ["M9", 84.424, 35.904], ["M9", 84.424, 38.904], ["M9", 84.424, 41.904], ["M9", 84.424, 44.904], ["M9", 84.424, 47.904], ["M9", 84.424, 135.904], ["M9", 84.424, 138.904], ["M9", 84.424, 141.904], ["M9", 84.424, 144.904], ["M9", 84.424, 147.904], ["M9", 84.424, 235.904], ["M9", 84.424, 238.904], ["M9", 84.424, 241.904], ["M9", 84.424, 244.904], ["M9", 84.424, 247.904], ["M9", 134.424, 85.904], ["M9", 134.424, 88.904], ["M9", 134.424, 91.904], ["M9", 134.424, 94.904], ["M9", 134.424, 97.904], ["M9", 134.424, 185.904], ["M9", 134.424, 188.904], ["M9", 134.424, 191.904], ["M9", 134.424, 194.904], ["M9", 134.424, 197.904], ["M9", 184.424, 35.904], ["M9", 184.424, 38.904], ["M9", 184.424, 41.904], ["M9", 184.424, 44.904], ["M9", 184.424, 47.904], ["M9", 184.424, 135.904], ["M9", 184.424, 138.904], ["M9", 184.424, 141.904], ["M9", 184.424, 144.904], ["M9", 184.424, 147.904], ["M9", 184.424, 235.904], ["M9", 184.424, 238.904], ["M9", 184.424, 241.904], ["M9", 184.424, 244.904], ["M9", 184.424, 247.904]]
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
