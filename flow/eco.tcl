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

proc timing_misses {} {
  set missed 0
  foreach scene [sta::scenes] {
    if {[sta::worst_slack -min -scene [$scene name]] < 0} {
      set missed 1
    }
  }
  return [expr {$missed || [sta::worst_slack -max] < 0}]
}

# Slew and capacitance over their limits, on every net, or an input port without its buffer
proc limit_misses {} {
  set limits [with_test_mode_free {
    expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
  }]
  return [expr {$limits > 0 || [llength [bare_input_ports]] > 0}]
}

proc misses {} {
  return [expr {[timing_misses] || [limit_misses]}]
}

# Clock nets over the flow's slew target
# The target is a register clock pin's slew at the slow corner. A register placed far from
# the rest of its net gets a buffer of its own beside it, which takes the long branch's slow
# edge at its input and gives the register a sharp one. A net with more than two registers
# over the target is slow as a whole: a buffer beside each register slowed the others (the
# snoop slots' nets, in a trial). Its registers are split at their middle row into a north
# and a south half, and each half gets a buffer at its centre, driven from the net.
proc slow_clock_nets {} {
  global block
  set nets {}
  if {$::env(CLOCK_SINK_SLEW) eq ""} {
    return $nets
  }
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
        lappend slow [list $iterm [get_property $pin slew_max]]
      }
    }
    if {[llength $slow] > 0} {
      lappend nets [list $net $slow]
    }
  }
  return $nets
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "clock net [$net getName] has no driving cell"
}

# A buffer at (x, y) that drives the given input pins from the net
proc branch_buffer {net iterms name x y report} {
  global block
  set master [[ord::get_db] findMaster $::env(CLOCK_SINK_BUFFER)]
  set buffer [odb::dbInst_create $block $master ${name}_branch_buffer_$::round]
  set branch [odb::dbNet_create $block ${name}_branch_$::round]
  if {$buffer eq "NULL" || $branch eq "NULL"} {
    error "the name ${name}_branch_$::round is taken"
  }
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $branch
  }
  [$buffer findITerm Y] connect $branch
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  puts $report [format "  %s drives %d pins from %s" [$buffer getName] [llength $iterms] [$net getName]]
}

proc buffer_clock_nets {nets} {
  global block
  set report [open $::env(BUILD_DIR)/reports/eco_clock_sinks.rpt a]
  puts $report "round $::round: [llength $nets] clock nets with registers over $::env(CLOCK_SINK_SLEW) ps"
  foreach entry $nets {
    lassign $entry net slow
    set driver [net_driver $net]
    foreach item $slow {
      puts $report [format "  %-58s %6.1f ps at the slow corner, driven by %s" [[lindex $item 0] getName] \
        [lindex $item 1] [$driver getName]]
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {[llength $slow] <= 2} {
      foreach item $slow {
        set iterm [lindex $item 0]
        lassign [[$iterm getInst] getLocation] x y
        branch_buffer $net [list $iterm] [regsub -all {\W+} [$iterm getName] _] $x $y $report
      }
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list $iterm $x $y]
      }
    }
    set sinks [lsort -integer -index 2 $sinks]
    set middle [expr {[llength $sinks] / 2}]
    set halves [list [lrange $sinks 0 [expr {$middle - 1}]] [lrange $sinks $middle end]]
    foreach half $halves side {south north} {
      set sum_x 0
      set sum_y 0
      set iterms {}
      foreach sink $half {
        lassign $sink iterm x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        lappend iterms $iterm
      }
      set count [llength $half]
      branch_buffer $net $iterms [regsub -all {\W+} "[$net getName]_$side" _] \
        [expr {$sum_x / double($count)}] [expr {$sum_y / double($count)}] $report
    }
  }
  close $report
}

close [open $::env(BUILD_DIR)/reports/eco_clock_sinks.rpt w]

# Rounds of repair and incremental routing
# Cells that stood before a round are locked while the new and resized ones are legalized,
# so that the routes of the rest stay where they are.
set round 0
while {([misses] || [llength [slow_clock_nets]] > 0) && $round < $::env(ECO_ROUNDS)} {
  incr round
  set masters [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
  }

  global_route -start_incremental
  buffer_clock_nets [slow_clock_nets]
  # Timing repair runs only on a timing miss: with the hold margin it adds buffers to a
  # layout that meets hold.
  if {[misses]} {
    buffer_bare_inputs
    hold_port_buffers
    with_test_mode_free repair_design
  }
  if {[timing_misses]} {
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::hold_setup_floor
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
puts $summary [format "%-20s rounds %d, router violations %d, clock nets over the target %d" eco $round \
  [expr {$round > 0 ? [drt::detailed_route_num_drvs] : 0}] [llength [slow_clock_nets]]]
close $summary

write_db $::env(BUILD_DIR)/eco.odb
write_def $::env(BUILD_DIR)/eco.def
