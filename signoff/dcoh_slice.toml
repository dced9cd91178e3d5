# Sign-off of the slice partition. Its port budgets are the plan's (not locked).
include = "signoff/dcoh_slice.limits.toml"
design = "designs/dcoh_slice.json"

[vars]
# the build folder, which -D build=FOLDER points elsewhere
build = "build"

[files]
synth = "$build/dcoh_slice/synth.v"
def = "$build/dcoh_slice/final.def"
gds = "$build/dcoh_slice/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# the top's recall SRAM, which the top-level bench around the slice needs
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/dcoh_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dcoh_slice.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/dcoh_slice.sdc"]

[[mode]]
name = "wrapper"
sdc = ["constraints/dcoh_slice.sdc"]

# port budgets
# Every signal port is registered on both sides of the boundary, so each side gets 40% of
# the core period for the wire and the other side's register (plan, Slice port budgets).
# The wrapper port and the wrapper chain get 55% of wrck.
[[timing.port]]
name = ["wsp_*", "scan_in[8]", "scan_out[8]"]
modes = ["func", "bist", "wrapper"]
input_pct = [0.0, 55.0]
output_pct = [0.0, 55.0]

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

# clock domain crossings
# Each reset input enters its own two-stage synchronizer.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage"]
modes = ["func", "bist"]
reason = "the core reset is asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["wrstn"]
to = ["u_test_port.u_reset_sync.stage"]
modes = ["func", "bist"]
reason = "the wrapper reset is asserted asynchronously and released through its synchronizer"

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
from = ["u_march_bank0.done", "u_march_bank0.pass", "u_march_bank0.fail_addr", "u_march_bank1.done",
  "u_march_bank1.pass", "u_march_bank1.fail_addr", "u_march_queue.u_march.done",
  "u_march_queue.u_march.pass", "u_march_queue.u_march.fail_addr"]
to = ["u_test_port.result_shift"]
reason = "the results hold still once results_valid is set, and capture loads them only while its synchronized copy is high"

# In the wrapper mode test_mode bypasses both synchronizers, so the tester drives each reset
# as a synchronous input of every register behind it.
[[crossing]]
scheme = "other"
from = ["rst_n", "wrstn"]
modes = ["wrapper"]
reason = "test_mode bypasses the reset synchronizers, and the tester changes a reset only with the clocks stopped"
