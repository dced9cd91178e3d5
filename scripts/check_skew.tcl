# Insertion delay and skew of each clock at a level's flops, and skew between related clocks

set level $::env(SKEW_LEVEL)
set corner $::env(SKEW_CORNER)
set label "skew $level $corner"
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

# design
foreach lib $::env(SKEW_LIBS) {
  if {![file readable $lib]} {
    give_up "no Liberty file $lib"
  }
  read_liberty $lib
}
set database $::env(SKEW_DB)
if {![file readable $database]} {
  give_up "no database $database"
}
if {[file extension $database] eq ".def"} {
  foreach lef $::env(SKEW_LEFS) {
    read_lef $lef
  }
  read_def $database
} else {
  read_db $database
}
set block [ord::get_db_block]

set ::env(SIGNOFF_MODE) func
read_sdc $::env(SKEW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(SKEW_SPEF)] && $::env(SKEW_SPEF) ne ""} {
  if {![file readable $::env(SKEW_SPEF)]} {
    give_up "no parasitics $::env(SKEW_SPEF)"
  }
  read_spef $::env(SKEW_SPEF)
  set wires "parasitics from $::env(SKEW_SPEF)"
} else {
  estimate_parasitics -placement
  set wires "wires estimated from the placement"
}
puts "NOTE $label: $database, $wires"

set block_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend block_masters [$master getName]
    }
  }
}

# arrivals
# A hardened block's clock pin also carries data arcs in its timing view, so the clock's
# arrival there is read at the pin that drives it.
set figures [open $::env(SKEW_FIGURES) w]
puts $figures "level\tcorner\tclock\tflops\tinsertion_min_ps\tinsertion_mean_ps\tinsertion_max_ps\tskew_ps"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set root_loads 0
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    if {$port ne "NULL" && [$port getNet] ne "NULL"} {
      set root_loads [expr {max($root_loads, [llength [[$port getNet] getITerms]])}]
    }
  }
  if {$root_loads > $::env(SKEW_ROOT_FANOUT)} {
    result 0 "$name: no clock tree, its port drives $root_loads pins directly"
    continue
  }

  set arrivals {}
  set block_arrivals {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set master [get_property [get_property $pin instance] ref_name]
    if {$master in $block_masters} {
      if {$name ni [lmap each [get_property $pin clocks] { get_name $each }]} {
        continue
      }
      set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {[llength $drivers] == 1} {
        lappend block_arrivals [list [get_full_name $pin] [get_property $drivers arrival_max_rise]]
      }
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      result 0 "$name: no arrival at [get_full_name $pin] ($arrival)"
      continue
    }
    lappend arrivals $arrival
  }
  if {[llength $arrivals] == 0} {
    result 0 "$name: reaches no flop"
    continue
  }
  set arrivals [lsort -real $arrivals]
  set low [lindex $arrivals 0]
  set high [lindex $arrivals end]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set insertion($name) [list $low $mean $high]
  result 1 [format "%s: tree built, %d flops, insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps" \
    $name [llength $arrivals] $low $high $mean [expr {$high - $low}]]
  puts [format "FIGURE clock_insertion_ps_%s_%s_%s %.1f" $level $name $corner $mean]
  puts [format "FIGURE clock_skew_ps_%s_%s_%s %.1f" $level $name $corner [expr {$high - $low}]]
  puts $figures [format "%s\t%s\t%s\t%d\t%.1f\t%.1f\t%.1f\t%.1f" $level $corner $name [llength $arrivals] \
    $low $mean $high [expr {$high - $low}]]
  foreach entry $block_arrivals {
    puts [format "NOTE $label %s at the driver of %s: %.1f ps" $name {*}$entry]
  }
}
close $figures

# related clocks
# The clocks of a pair are timed as one, so their mean insertion delays at the level's own
# flops must agree within the bound. The worst pair of flops is reported beside it.
foreach pair $::env(SKEW_PAIRS) {
  lassign [split $pair :] first second
  if {![info exists insertion($first)] || ![info exists insertion($second)]} {
    result 0 "$first and $second: no insertion delay for both"
    continue
  }
  lassign $insertion($first) first_low first_mean first_high
  lassign $insertion($second) second_low second_mean second_high
  set difference [expr {$second_mean - $first_mean}]
  set worst [expr {max($first_high - $second_low, $second_high - $first_low)}]
  result [expr {abs($difference) <= $::env(SKEW_BOUND)}] [format \
    "%s against %s: mean insertion differs by %.1f ps, at most %s ps; worst pair of flops %.1f ps apart" \
    $second $first $difference $::env(SKEW_BOUND) $worst]
  puts [format "FIGURE clock_skew_ps_%s_%s_%s_%s %.1f" $level $first $second $corner $difference]
}

puts "$label: $passed passed, $failed failed"
exit [expr {$failed > 0}]
