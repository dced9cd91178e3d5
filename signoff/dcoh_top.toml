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
