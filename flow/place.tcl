# Placement

set ::env(LOAD_DB) $::env(BUILD_DIR)/pdn.odb
source $::env(FLOW_DIR)/load.tcl
set reports $::env(BUILD_DIR)/reports
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# First placement, for the chains
global_placement -density $::env(PLACE_DENSITY) -skip_io
source $::env(FLOW_DIR)/scan_stitch.tcl
source $::env(PIN_PLACEMENT_TCL)

# Port buffers
# Every port that switches meets a buffer at its pin. The buffer command leaves out clocks and
# inputs under case analysis (test_mode in this mode), so the latter get theirs one by one.
buffer_ports -inputs -outputs
buffer_bare_inputs

# Timing-driven placement of the stitched netlist, from the first placement, which keeps the
# scan_en tree's buffers where the tree put them
global_placement -timing_driven -incremental -density $::env(PLACE_DENSITY)

# Electrical repair
# The timing-driven placement's repair may have taken out port buffers: they go back first.
puts "port buffers put back after the timing-driven placement: [buffer_bare_inputs]"
puts "port buffers held: [hold_port_buffers]"
estimate_parasitics -placement
if {[info exists ::env(MAX_FANOUT)]} {
  set_max_fanout $::env(MAX_FANOUT) [current_design]
}
with_test_mode_free repair_design

detailed_placement
check_placement -verbose

# Supply pins of the cells added since the grid
global_connect

# Slow-corner timing with the SDC's derates and uncertainty, clocks still ideal
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/place_timing.rpt
report_checks -path_delay min -group_path_count 2 -digits 1 >> $reports/place_timing.rpt
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set summary [open $reports/place_summary.rpt w]
puts $summary [format "setup wns %.1f ps" [expr {min($wns, 0.0)}]]
puts $summary [format "setup tns %.1f ps" $tns]
puts $summary [format "worst setup slack %.1f ps" $wns]
puts $summary [format "target wns %s ps" $::env(SETUP_SLACK_TARGET)]

# scan_en tree
set scan_enable [$block findNet $::env(SCAN_ENABLE)]
set levels 0
set largest_fanout 0
set frontier [list $scan_enable]
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
        set output [[$iterm getInst] findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
    set largest_fanout [expr {max($largest_fanout, $loads)}]
  }
  if {[llength $next] > 0} {
    incr levels
  }
  set frontier $next
}
puts $summary "scan_en tree levels $levels, largest fanout $largest_fanout"

# Threshold voltage mix
set flavours [dict create R 0 L 0 SL 0]
set cells 0
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]
      && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    dict incr flavours $flavour
    incr cells
  }
}
puts $summary [format "cells %d: RVT %d, LVT %d, SLVT %d (%.1f%%)" $cells [dict get $flavours R] \
  [dict get $flavours L] [dict get $flavours SL] [expr {100.0 * [dict get $flavours SL] / max($cells, 1)}]]
close $summary
report_checks -path_delay max -format slack_only >> $reports/place_summary.rpt
report_design_area >> $reports/place_summary.rpt

write_db $::env(BUILD_DIR)/place.odb
write_def $::env(BUILD_DIR)/place.def
