# dcoh_slice constraints for every timing mode (ps, fF)

# mode
# SIGNOFF_MODE picks func, shift, bist or wrapper. Without it the implementation flow gets the
# func constraints with scan_en left free, so that placement buffers scan_en and hold repair
# sees the shift paths.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
}
if {$mode ni {flow func shift bist wrapper}} {
  error "dcoh_slice.sdc: unknown mode $mode"
}

# clocks
if {$mode in {shift wrapper}} {
  set core_period 10000
} else {
  set core_period 1176
}
if {$mode eq "shift"} {
  set wrapper_period 10000
} else {
  set wrapper_period 20000
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name wrck -period $wrapper_period [get_ports wrck]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAMs have a typical view alone, so their own delays carry 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# test modes
if {$mode eq "flow"} {
  # The implementation flow builds for operation, and test_mode never toggles.
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode in {func bist}} {
  # Functional operation. The BIST select at the macro wrappers is a register that March
  # sets at run time; with no case analysis on it, both arms of each wrapper mux are timed
  # here, so bist takes exactly the func constraints.
  set_case_analysis 0 [get_ports test_mode]
  # Scan is idle in operation.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # Shift holds the reset synchronizers transparent, as on the tester.
  set_case_analysis 1 [get_ports test_mode]
  # Every chain shifts.
  set_case_analysis 1 [get_ports scan_en]
} elseif {$mode eq "wrapper"} {
  # Capture and wrapper access run with the reset synchronizers transparent.
  set_case_analysis 1 [get_ports test_mode]
  # Capture cycles load the functional inputs.
  set_case_analysis 0 [get_ports scan_en]
}

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# core interface to the top
# Every signal port is registered on both sides, and each side gets 40% of the period
# (470 ps) outside its own boundary. On the top's side that covers the launching flop's
# 80 ps and up to 390 ps of wire from the spine to a slice pin.
set core [at_mean_arrival clk]
set boundary [expr {0.4 * $core_period}]
set core_inputs [get_ports {in_valid in_req snp_valid snp_id snp_line snp_ack_valid snp_ack_id
  own_credit done_rsp_valid done_rsp_entry done_wb_valid done_wb_entry cmd_credit}]
set core_outputs [get_ports {in_credit snp_credit snp_done_valid snp_done_id
  own_valid own_line own_entry cmd_valid cmd flip_done ready idle}]
set_input_delay {*}$core -max $boundary $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max $boundary $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# core scan chains
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]
  scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
  scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max $boundary $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max $boundary $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# test controls
# test_mode and scan_en are static in every signoff mode. The flow times scan_en as a core input.
set test_controls [get_ports {test_mode scan_en}]
set_input_delay {*}$core -max $boundary $test_controls
set_input_delay {*}$core -min 0 $test_controls
if {$mode eq "flow"} {
  # scan_en changes only while the clocks run at the 10 ns shift period, so the flow bounds
  # its paths by eight core periods, into wrck registers too, which keeps the enable tree
  # from being sized for 850 MHz. Hold is checked as usual.
  set_max_delay [expr {8 * $core_period}] -from [get_ports scan_en]
}

# wrapper serial port
# The top's wrapper port has half of the wrck period outside, and its wires to the slice
# add about 1 ns, which leaves the slice 9 ns of its 20 ns.
set wrapper [at_mean_arrival wrck]
set wrapper_outside [expr {0.55 * $wrapper_period}]
set wrapper_inputs [get_ports {wsp_selectwir wsp_shiftwr wsp_capturewr wsp_updatewr wsp_wsi
  scan_in[8]}]
set wrapper_outputs [get_ports {wsp_wso scan_out[8]}]
set_input_delay {*}$wrapper -max $wrapper_outside $wrapper_inputs
set_input_delay {*}$wrapper -min 0 $wrapper_inputs
set_output_delay {*}$wrapper -max $wrapper_outside $wrapper_outputs
set_output_delay {*}$wrapper -min 0 $wrapper_outputs

# wrck and clk crossings
# wrck is asynchronous to clk. Every crossing goes through a two-flop synchronizer, with the
# data held still and qualified by the synchronized flag, so each path is bounded by one core
# period and has no hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks wrck] -to [get_clocks clk]
# Same bound from the core side, for the results and the status flags that wrck samples.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks wrck]
# No hold relation exists between the two clocks.
set_false_path -hold -from [get_clocks wrck] -to [get_clocks clk]
# No hold relation exists between the two clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks wrck]

# resets
# Each reset input gets a clock and no delay, and the bounds below replace that clock's check.
# The delay is set without the registers' mean clock arrival, which -ignore_clock_latency
# would not remove, so that each bound counts from the pin.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock wrck 0 [get_ports wrstn]
# rst_n is asserted asynchronously and released through the slice's own synchronizer, so its
# path is bounded by one core period and has no hold or removal check.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
# Asynchronous reset input, see the bound above.
set_false_path -hold -from [get_ports rst_n]
# wrstn enters the wrapper port's synchronizer on wrck, bounded likewise by a wrck period.
set_max_delay -ignore_clock_latency $wrapper_period -from [get_ports wrstn]
# Asynchronous reset input, see the bound above.
set_false_path -hold -from [get_ports wrstn]
