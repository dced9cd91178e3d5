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

# Clock sinks over the flow's slew target
# The target is set at the slow corner, where the slew of a clock net is about 1.2 times its
# slew at the typical corner that sign-off judges. A register placed far from the rest of its
# net gets a buffer of its own beside it, which takes the long branch's slow edge at its input
# and gives the register a sharp one. That serves a net with one or two such registers. A net
# with more is slow as a whole, and a buffer at each register slowed the others further
# (the snoop slots' nets, in a trial at a target of 66 ps): such a net is reported and left.
proc slow_clock_sinks {} {
  global block
  set sinks {}
  if {$::env(CLOCK_SINK_SLEW) eq ""} {
    return $sinks
  }
  set report [open $::env(BUILD_DIR)/reports/eco_clock_sinks.rpt a]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set slow {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getInst] isBlock]} {
        continue
      }
      set pin [get_pins [$iterm getName]]
      if {[get_property $pin is_register_clock] && [get_property $pin slew_max] > $::env(CLOCK_SINK_SLEW)} {
        lappend slow $iterm
      }
    }
    if {[llength $slow] > 2} {
      puts $report "[$net getName]: [llength $slow] registers over $::env(CLOCK_SINK_SLEW) ps, left to sign-off"
    } else {
      lappend sinks {*}$slow
    }
  }
  close $report
  return $sinks
}

proc buffer_clock_sinks {sinks} {
  global block
  set master [[ord::get_db] findMaster $::env(CLOCK_SINK_BUFFER)]
  set report [open $::env(BUILD_DIR)/reports/eco_clock_sinks.rpt a]
  puts $report "round $::round: [llength $sinks] clock sinks over $::env(CLOCK_SINK_SLEW) ps"
  foreach iterm $sinks {
    set net [$iterm getNet]
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] of [$iterm getName] has no driving cell"
    }
    set slew [get_property [get_pins [$iterm getName]] slew_max]
    # A Verilog module holds nets and instances in one name space, so the two names differ.
    set name [regsub -all {\W+} [$iterm getName] _]
    set buffer [odb::dbInst_create $block $master ${name}_branch_buffer_$::round]
    set branch [odb::dbNet_create $block ${name}_branch_$::round]
    $branch setSigType CLOCK
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    [$buffer findITerm A] connect $net
    $iterm disconnect
    $iterm connect $branch
    [$buffer findITerm Y] connect $branch
    $buffer setLocation {*}[[$iterm getInst] getLocation]
    $buffer setPlacementStatus PLACED
    puts $report [format "%-60s %6.1f ps at the slow corner, driven by %s" [$iterm getName] $slew \
      [$driver getName]]
  }
  close $report
}

close [open $::env(BUILD_DIR)/reports/eco_clock_sinks.rpt w]

# Rounds of repair and incremental routing
# Cells that stood before a round are locked while the new and resized ones are legalized,
# so that the routes of the rest stay where they are.
set round 0
while {([misses] || [llength [slow_clock_sinks]] > 0) && $round < $::env(ECO_ROUNDS)} {
  incr round
  set masters [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
  }

  global_route -start_incremental
  buffer_clock_sinks [slow_clock_sinks]
  if {[misses]} {
    repair_design
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  }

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
puts $summary [format "%-20s rounds %d, router violations %d, clock sinks over the target %d" eco $round \
  [expr {$round > 0 ? [drt::detailed_route_num_drvs] : 0}] [llength [slow_clock_sinks]]]
close $summary

write_db $::env(BUILD_DIR)/eco.odb
write_def $::env(BUILD_DIR)/eco.def
