# dcoh_top constraints for every timing mode (ps, fF)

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
  error "dcoh_top.sdc: unknown mode $mode"
}

# clocks
# csr_clk is the core clock divided by two outside the chip and arrives phase aligned, so
# both start at 0 and every path between them is timed.
if {$mode in {shift wrapper}} {
  set core_period 10000
  set register_period 10000
} else {
  set core_period 1176
  set register_period 2352
}
if {$mode eq "shift"} {
  set wrapper_period 10000
} else {
  set wrapper_period 20000
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name csr_clk -period $register_period [get_ports csr_clk]
create_clock -name wrck -period $wrapper_period [get_ports wrck]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The recall SRAMs have a typical view alone, so their own delays carry 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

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
set core [at_mean_arrival clk]

# accelerator ports
set accelerator_inputs [get_ports {acc_req_valid acc_req}]
set accelerator_outputs [get_ports {acc_req_ready}]
set_input_delay {*}$core -max 530 $accelerator_inputs
set_input_delay {*}$core -min 0 $accelerator_inputs
set_output_delay {*}$core -max 530 $accelerator_outputs
set_output_delay {*}$core -min 0 $accelerator_outputs

# memory controller ports
set memory_inputs [get_ports {mc_cmd_credit mc_wb_credit}]
set memory_outputs [get_ports {mc_cmd_valid mc_cmd mc_wb_valid mc_wb_last mc_wb_line mc_wb_data
  mc_credit_init}]
set_input_delay {*}$core -max 470 $memory_inputs
set_input_delay {*}$core -min 0 $memory_inputs
set_output_delay {*}$core -max 470 $memory_outputs
set_output_delay {*}$core -min 0 $memory_outputs

# host link, host to device
set h2d_inputs [get_ports {h2d_rsp_valid h2d_rsp_tag h2d_rsp_dirty h2d_data_valid h2d_data_tag
  h2d_data_beat h2d_data h2d_req_valid h2d_req_line h2d_req_tag}]
set h2d_outputs [get_ports {h2d_rsp_ready h2d_data_ready h2d_req_ready}]
set_input_delay {*}$core -max 650 $h2d_inputs
set_input_delay {*}$core -min 0 $h2d_inputs
set_output_delay {*}$core -max 650 $h2d_outputs
set_output_delay {*}$core -min 0 $h2d_outputs

# host link, device to host
set d2h_inputs [get_ports {d2h_req_ready d2h_rsp_ready}]
set d2h_outputs [get_ports {d2h_req_valid d2h_req_line d2h_req_tag d2h_rsp_valid d2h_rsp_tag}]
set_input_delay {*}$core -max 650 $d2h_inputs
set_input_delay {*}$core -min 0 $d2h_inputs
set_output_delay {*}$core -max 650 $d2h_outputs
set_output_delay {*}$core -min 0 $d2h_outputs

# register port
set register [at_mean_arrival csr_clk]
set register_inputs [get_ports {axil_awvalid axil_awaddr axil_wvalid axil_wdata axil_bready
  axil_arvalid axil_araddr axil_rready}]
set register_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp axil_arready
  axil_rvalid axil_rdata axil_rresp}]
set_input_delay {*}$register -max 1180 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 1180 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# wrapper serial port
# While scan shifts, the port is idle and gets the scan ports' 40% of its 10 ns period.
set wrapper [at_mean_arrival wrck]
if {$mode eq "shift"} {
  set wrapper_outside [expr {0.4 * $wrapper_period}]
} else {
  set wrapper_outside 10000
}
set wrapper_inputs [get_ports {wsp_selectwir wsp_shiftwr wsp_capturewr wsp_updatewr wsp_wsi}]
set wrapper_outputs [get_ports {wsp_wso}]
set_input_delay {*}$wrapper -max $wrapper_outside $wrapper_inputs
set_input_delay {*}$wrapper -min 0 $wrapper_inputs
set_output_delay {*}$wrapper -max $wrapper_outside $wrapper_outputs
set_output_delay {*}$wrapper -min 0 $wrapper_outputs

# scan chains
# Each chain stays in its clock's domain and has 40% of that clock's period outside.
proc scan_bits {name indexes} {
  lmap index $indexes { format {%s[%d]} $name $index }
}
set chains [list \
  $core $core_period {0 1 2 3 4 5 6 7 10 11 12 13 14 15 16 17} \
  $register $register_period {8} \
  $wrapper $wrapper_period {9 18}]
foreach {clock period indexes} $chains {
  set scan_in [get_ports [scan_bits scan_in $indexes]]
  set scan_out [get_ports [scan_bits scan_out $indexes]]
  set_input_delay {*}$clock -max [expr {0.4 * $period}] $scan_in
  set_input_delay {*}$clock -min 0 $scan_in
  set_output_delay {*}$clock -max [expr {0.4 * $period}] $scan_out
  set_output_delay {*}$clock -min 0 $scan_out
}

# test controls
# test_mode and scan_en are static in every signoff mode. The flow times scan_en as a core input.
set test_controls [get_ports {test_mode scan_en}]
set_input_delay {*}$core -max [expr {0.4 * $core_period}] $test_controls
set_input_delay {*}$core -min 0 $test_controls
if {$mode eq "flow"} {
  # scan_en changes only while the clocks run at the 10 ns shift period, so the flow bounds
  # its paths by eight core periods, into wrck registers too, which keeps the enable tree
  # from being sized for 850 MHz. Hold is checked as usual.
  set_max_delay [expr {8 * $core_period}] -from [get_ports scan_en]
}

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
set_input_delay -clock csr_clk 0 [get_ports csr_rst_n]
set_input_delay -clock wrck 0 [get_ports wrstn]
# rst_n is asserted asynchronously and released through the core synchronizer, so its path
# is bounded by one core period and has no hold or removal check.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
# Asynchronous reset input, see the bound above.
set_false_path -hold -from [get_ports rst_n]
# csr_rst_n enters the register block's synchronizer, bounded likewise by a csr_clk period.
set_max_delay -ignore_clock_latency $register_period -from [get_ports csr_rst_n]
# Asynchronous reset input, see the bound above.
set_false_path -hold -from [get_ports csr_rst_n]
# wrstn enters the wrapper ports' synchronizers on wrck, bounded likewise by a wrck period.
set_max_delay -ignore_clock_latency $wrapper_period -from [get_ports wrstn]
# Asynchronous reset input, see the bound above.
set_false_path -hold -from [get_ports wrstn]

# slice resets
# Each slice synchronizes its rst_n and wrstn again, so these pins of the hardened block are
# asynchronous inputs, bounded like the top's own reset inputs.
set_max_delay -ignore_clock_latency $core_period -to [get_pins *.u_slice/rst_n]
# Asynchronous input of each slice, see the bound above.
set_false_path -hold -to [get_pins *.u_slice/rst_n]
# The wrapper reset of each slice, bounded by a wrck period.
set_max_delay -ignore_clock_latency $wrapper_period -to [get_pins *.u_slice/wrstn]
# Asynchronous input of each slice, see the bound above.
set_false_path -hold -to [get_pins *.u_slice/wrstn]
