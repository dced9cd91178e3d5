# Timing repair on the routed layout

set ::env(LOAD_DB) $::env(BUILD_DIR)/route.odb
set ::env(CORNERS) $::env(REPAIR_CORNERS)
set sdc_file $::env(SDC_FILE)
set ::env(SDC_FILE) ""
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
set reports $::env(BUILD_DIR)/reports
set rules $platform/rcx_patterns.rules
set spef $::env(BUILD_DIR)/eco.spef

proc extract {rules spef} {
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  read_spef $spef
}

# The parasitics are read again after the constraints, which set the output loads
extract $rules $spef
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $spef
report_stage eco_start

proc misses {} {
  set missed 0
  foreach scene [sta::scenes] {
    if {[sta::worst_slack -min -scene [$scene name]] < 0} {
      set missed 1
    }
  }
  return [expr {$missed || [sta::worst_slack -max] < 0}]
}

# Rounds of repair and incremental routing
# Cells that stood before a round are locked while the new and resized ones are legalized,
# so that the routes of the rest stay where they are.
set round 0
while {[misses] && $round < $::env(ECO_ROUNDS)} {
  incr round
  set masters [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
  }

  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

  set locked {}
  dict for {name master} $masters {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_drc_$round.rpt -verbose 1
  extract $rules $spef
  report_stage eco_$round
}

set summary [open $reports/eco_summary.rpt w]
puts $summary [format "%-20s rounds %d, router violations %d" eco $round \
  [expr {$round > 0 ? [drt::detailed_route_num_drvs] : 0}]]
close $summary

write_db $::env(BUILD_DIR)/eco.odb
write_def $::env(BUILD_DIR)/eco.def
