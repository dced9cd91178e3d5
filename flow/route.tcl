# Global and detailed routing

set ::env(LOAD_DB) $::env(BUILD_DIR)/cts.odb
set ::env(CORNERS) $::env(REPAIR_CORNERS)
set sdc_file $::env(SDC_FILE)
set ::env(SDC_FILE) ""
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
set reports $::env(BUILD_DIR)/reports
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Global route
# Overflow stops the stage here, ahead of the long detailed route.
global_route -congestion_report_file $reports/congestion.rpt
set congestion [open $reports/congestion.rpt]
set crowded [regexp -all {violation type} [read $congestion]]
close $congestion
# The parasitics are estimated again after the constraints, which set the output loads
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_stage global_route

# Repair on the global routes
global_route -start_incremental
with_test_mode_free repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::hold_setup_floor
detailed_placement
check_placement -verbose
global_route -end_incremental
global_connect
estimate_parasitics -global_routing
report_stage repair_global_route

# A layout that still misses setup this far is not worth a detailed route
set worst [sta::worst_slack -max]
if {$worst < -$::env(ROUTE_SLACK_LIMIT)} {
  error [format "setup misses by %.1f ps on the global routes, over the limit of %s ps" \
    [expr {-$worst}] $::env(ROUTE_SLACK_LIMIT)]
}

# Antennas
set antennas [check_antennas -report_file $reports/antenna_global_route.rpt]
if {$antennas > 0} {
  repair_antennas -ratio_margin 10
  check_placement -verbose
  global_connect
}

# Detailed route
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]

# Markers that are left
# Every signal net with a pin near a marker loses its wires and is routed again. A net at a
# macro pin often needs its neighbours to make way.
set retries 0
set reach [expr {round($::env(ROUTE_RETRY_REACH) * $dbu)}]
while {$violations > 0 && $retries < $::env(ROUTE_RETRIES)} {
  incr retries
  set markers [open $reports/route_drc.rpt]
  set places {}
  foreach {all x1 y1 x2 y2} [regexp -all -inline {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} [read $markers]] {
    lappend places [expr {round(($x1 + $x2) / 2.0 * $dbu)}] [expr {round(($y1 + $y2) / 2.0 * $dbu)}]
  }
  close $markers
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set near 0
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      foreach {marker_x marker_y} $places {
        if {$found && abs($x - $marker_x) < $reach && abs($y - $marker_y) < $reach} {
          set near 1
        }
      }
    }
    if {$near} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $reports/route_drc.rpt -verbose 1
  set violations [drt::detailed_route_num_drvs]
}

# The database is written ahead of extraction, which drops the router's patches
write_db $::env(BUILD_DIR)/route.odb
write_def $::env(BUILD_DIR)/route.def

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/route.spef
read_spef $::env(BUILD_DIR)/route.spef
report_stage route
set summary [open $reports/route_summary.rpt a]
puts $summary [format "%-20s gcells over the adjusted capacity %d, overflow 0" route $crowded]
puts $summary [format "%-20s antenna faults before repair %d" route $antennas]
puts $summary [format "%-20s router violations %d after %d retries" route $violations $retries]
close $summary
