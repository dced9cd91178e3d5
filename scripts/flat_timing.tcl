# Flat timing of the top with each hardened block's own netlist and parasitics

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set label "flat timing $mode $corner"
set reports $::env(FLAT_REPORTS)
set passed 0
set failed 0

proc result {ok text} {
  global passed failed label
  if {$ok} {
    puts "PASS $label $text"
    incr passed
  } else {
    puts "FAIL $label $text"
    incr failed
  }
}

proc give_up {text} {
  global passed failed label
  puts "ERROR $label: $text"
  puts "$label: $passed passed, [expr {$failed + 1}] failed"
  exit 2
}

# inputs
# Each block is given as MODULE=NETLIST=SPEF, and each of its instances reads that SPEF.
set missing {}
set blocks {}
foreach entry $::env(FLAT_BLOCKS) {
  lassign [split $entry =] module netlist spef
  lappend blocks [list $module $netlist $spef]
}
foreach file [concat $::env(FLAT_LIBS) $::env(FLAT_NETLIST) $::env(FLAT_SPEF) $::env(FLAT_SDC) \
    [lmap block $blocks { lindex $block 1 }] [lmap block $blocks { lindex $block 2 }]] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing] > 0} {
  give_up "missing [join $missing {, }]"
}

# design
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach block $blocks {
  read_verilog [lindex $block 1]
}
read_verilog $::env(FLAT_NETLIST)
if {![link_design $::env(FLAT_TOP) -hier -no_black_boxes]} {
  give_up "$::env(FLAT_TOP) does not link: a cell has neither a netlist nor a timing view"
}

# parasitics
puts "NOTE $label: $::env(FLAT_TOP) from $::env(FLAT_NETLIST) and $::env(FLAT_SPEF)"
read_spef $::env(FLAT_SPEF)
foreach block $blocks {
  lassign $block module netlist spef
  set copies [get_cells -quiet * -filter "ref_name == $module"]
  if {[llength $copies] == 0} {
    give_up "no instance of $module in $::env(FLAT_TOP)"
  }
  foreach copy $copies {
    read_spef -path [get_full_name $copy] $spef
  }
  puts "NOTE $label: [llength $copies] copies of $module, from $netlist and $spef"
}

# constraints
# The port budgets count from the mean arrival of the built trees, the slices' included.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# annotation
# A loaded net that the parasitics miss would be timed without its wire, so it fails the run.
# Tie cells and drivers with no load are left out, as extraction leaves them out too.
report_parasitic_annotation -report_unannotated > $reports/annotation_$corner.rpt
set channel [open $reports/annotation_$corner.rpt]
set annotation [split [read $channel] \n]
close $channel
if {![regexp {Found (\d+) unannotated drivers} [lindex $annotation 0] -> count]} {
  give_up "can't read the annotation report $reports/annotation_$corner.rpt"
}
set unannotated {}
foreach line [lrange $annotation 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {[llength $driver] == 0} {
    set driver [get_ports -quiet $name]
  } elseif {[string match TIE* [get_property [get_property $driver instance] ref_name]]} {
    continue
  }
  if {[llength $driver] != 1} {
    give_up "can't find the driver $name of the annotation report"
  }
  set net [get_nets -quiet -of_objects $driver]
  if {[llength $net] == 0} {
    continue
  }
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads] > 0} {
    lappend unannotated $name
  }
}
result [expr {[llength $unannotated] == 0}] [format "parasitics: %d loaded nets without%s" \
  [llength $unannotated] [expr {[llength $unannotated] ? ", such as [lindex $unannotated 0]" : ""}]]

# slack
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $reports/setup_$corner.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $reports/hold_$corner.rpt
set setup [sta::worst_slack -max]
set total [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]
set hold_total [sta::total_negative_slack -min]
foreach value [list $setup $total $hold $hold_total] {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    give_up "no timed path ($value)"
  }
}
result [expr {$setup >= 0}] [format "setup: WNS %.1f ps, TNS %.1f ps, paths in %s" \
  [expr {min($setup, 0.0)}] $total $reports/setup_$corner.rpt]
result [expr {$hold >= 0}] [format "hold: worst %.1f ps, total %.1f ps, paths in %s" \
  $hold $hold_total $reports/hold_$corner.rpt]
puts [format "FIGURE flat_setup_slack_ps_%s_%s %.1f" $mode $corner $setup]
puts [format "FIGURE flat_setup_tns_ps_%s_%s %.1f" $mode $corner $total]
puts [format "FIGURE flat_hold_slack_ps_%s_%s %.1f" $mode $corner $hold]

puts "$label: $passed passed, $failed failed"
exit [expr {$failed > 0}]
