# Cells that layout added to a level after synthesis, by class, each class checked on the wires

set level $::env(GROWTH_LEVEL)
set label "growth $level"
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

# layout
set database $::env(GROWTH_DB)
if {![file readable $database]} {
  give_up "no database $database"
}
if {[file extension $database] eq ".def"} {
  foreach lef $::env(GROWTH_LEFS) {
    read_lef $lef
  }
  read_def $database
} else {
  read_db $database
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Names of the synthesized cells
# An escaped Verilog name keeps its brackets in the database behind a backslash.
set synthesized [dict create]
if {![file readable $::env(GROWTH_SYNTH)]} {
  give_up "no synthesized netlist $::env(GROWTH_SYNTH)"
}
set netlist [open $::env(GROWTH_SYNTH)]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s+([\w$]+)\s+(\\\S+|[\w$]+)\s+\(} $line -> cell name] && $cell ne "module"} {
    if {[string index $name 0] eq "\\"} {
      set name [string map {[ \\[ ] \\]} [string range $name 1 end]]
    }
    dict set synthesized $name $cell
  }
}
close $netlist
if {[dict size $synthesized] == 0} {
  give_up "no cells in $::env(GROWTH_SYNTH)"
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc is_physical {inst} {
  return [matches [master_of $inst] $::env(GROWTH_PHYSICAL)]
}

proc is_buffer {inst} {
  return [matches [master_of $inst] {BUF* HB*}]
}

proc is_inverter {inst} {
  return [matches [master_of $inst] {INV* CKINV*}]
}

proc is_register {inst} {
  return [matches [master_of $inst] {SDF* DFF* ICG* DHL* DLL*}]
}

proc is_lockup {inst} {
  return [expr {[string match scan_lockup_* [$inst getName]] && [string match DLL* [master_of $inst]]}]
}

proc is_scan_port {name} {
  return [expr {[string match $::env(GROWTH_BLOCK_SCAN_INPUTS) $name] || [string match scan_out* $name]
    || $name eq $::env(GROWTH_SCAN_ENABLE)}]
}

proc signal_iterms {inst direction} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

proc output_net {inst} {
  set outputs [signal_iterms $inst out]
  return [expr {[llength $outputs] == 1 ? [[lindex $outputs 0] getNet] : "NULL"}]
}

# Clock nets
# Every net reached from a clock port through buffers, inverters and clock gates (CLK to GCLK)
set clock_nets [dict create]
set frontier {}
foreach clock $::env(GROWTH_CLOCKS) {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    give_up "no clock port $clock"
  }
  lappend frontier [$bterm getNet]
}
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    if {[dict exists $clock_nets [$net getName]]} {
      continue
    }
    dict set clock_nets [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {([is_buffer $inst] || [is_inverter $inst]) || ([string match ICG* [master_of $inst]] && $pin eq "CLK")} {
        set out [output_net $inst]
        if {$out ne "NULL"} {
          lappend next $out
        }
      }
    }
  }
  set frontier $next
}

# Added and removed cells
set added {}
set routed 0
set added_names [dict create]
foreach inst [$block getInsts] {
  if {[is_physical $inst] || [[$inst getMaster] isBlock]} {
    continue
  }
  incr routed
  if {![dict exists $synthesized [$inst getName]]} {
    lappend added $inst
    dict set added_names [$inst getName] 1
  }
}
set synthesized_cells 0
set gone [dict create]
dict for {name cell} $synthesized {
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL" || [$master isBlock]} {
    continue
  }
  incr synthesized_cells
  if {[$block findInst $name] eq "NULL"} {
    set kind [expr {[matches $cell {BUF* HB*}] ? "buffer" : [matches $cell {INV*}] ? "inverter" :
      [matches $cell {TIE*}] ? "tie" : "logic"}]
    dict incr gone $kind
  }
}

# Load ends of a cell
# The output is followed through added buffers and inverters up to the first other pin. An
# end is a register's scan input (SI) or scan enable, another register pin, a port, a block's
# pin or any other cell's pin. A lock-up latch's D counts as a scan input, and a scan output
# port as a scan output.
proc load_ends {inst} {
  global added_names
  set ends [dict create]
  set frontier [list [output_net $inst]]
  set seen [dict create]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          dict incr ends scan_output
        } else {
          dict incr ends port
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[dict exists $added_names [$load getName]] && ([is_buffer $load] || [is_inverter $load])} {
          lappend next [output_net $load]
        } elseif {[[$load getMaster] isBlock]} {
          # A hardened block's scan pins carry on its own chains
          if {[string match $::env(GROWTH_BLOCK_SCAN_INPUTS) $pin]} {
            dict incr ends scan_input
          } elseif {$pin eq $::env(GROWTH_SCAN_ENABLE)} {
            dict incr ends scan_enable
          } else {
            dict incr ends block
          }
        } elseif {([is_register $load] && $pin eq "SI") || ([is_lockup $load] && $pin eq "D")} {
          dict incr ends scan_input
        } elseif {[is_register $load] && $pin eq "SE"} {
          dict incr ends scan_enable
        } elseif {[is_register $load]} {
          dict incr ends register
        } else {
          dict incr ends other
        }
      }
    }
    set frontier $next
  }
  return $ends
}

# A port on the cell's input or output, through added buffers and inverters
proc reaches_port {inst} {
  global added_names
  set ends [load_ends $inst]
  if {[dict exists $ends port] || [dict exists $ends scan_output]} {
    return 1
  }
  set seen [dict create]
  while {![dict exists $seen [$inst getName]]} {
    dict set seen [$inst getName] 1
    set inputs [signal_iterms $inst in]
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return 1
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![dict exists $added_names [$driver getName]]
        || !([is_buffer $driver] || [is_inverter $driver])} {
      return 0
    }
    set inst $driver
  }
  return 0
}

# What drives a cell's input, back through buffers and inverters (only added ones, unless
# any): an input port, a block's pin, a register or latch, or another cell
proc input_source {inst {through added}} {
  global added_names
  set seen [dict create]
  while {![dict exists $seen [$inst getName]]} {
    dict set seen [$inst getName] 1
    set inputs [list]
    foreach iterm [signal_iterms $inst in] {
      if {[[$iterm getMTerm] getName] ne "CLK"} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return {cell ""}
    }
    set net [[lindex $inputs 0] getNet]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return {cell ""}
    }
    set source [$driver getInst]
    if {[[$source getMaster] isBlock]} {
      return [list block [[$driver getMTerm] getName]]
    }
    if {[is_register $source]} {
      return [list register [$source getName]]
    }
    if {!([is_buffer $source] || [is_inverter $source])
        || ($through eq "added" && ![dict exists $added_names [$source getName]])} {
      return [list cell [$source getName]]
    }
    set inst $source
  }
  return {cell ""}
}

# Input ports by group, for the hold buffers behind them
set port_groups {}
foreach entry $::env(GROWTH_PORT_GROUPS) {
  lappend port_groups [split $entry ,]
}
proc port_group {name} {
  global port_groups
  foreach patterns $port_groups {
    if {[matches $name $patterns]} {
      return [join $patterns " "]
    }
  }
  return other
}

# Classes
# Each added cell takes the class that its name gives, from the flow's own names or the
# layout tool's, and its wires must agree with that class. A tie cell is known by its
# master. A cell of no class, or whose wires disagree, fails the check.
set classes {
  scan_hold "hold buffers, scan paths"
  functional_hold "hold buffers, functional paths"
  setup "setup repair buffers and inverters"
  electrical "electrical repair buffers"
  logic "logic rebuilt by setup repair"
  clock "clock tree buffers and inverters"
  port "port buffers"
  tie "tie cells"
  scan_enable "scan_en tree buffers"
  lockup "lock-up latches"
}

# Parts of the hold classes
# A scan-path hold buffer is placed by where its chain link starts and ends. A functional
# one behind an input port is one whose input comes from a port other than a scan port
# through added cells alone.
set parts {
  scan_hold {links "links between registers" hops "hops between slices" entries "entries from scan_in ports"
    exits "exits to scan_out ports" other "other scan paths"}
  functional_hold {input "behind input ports" elsewhere "elsewhere"}
}
set input_groups [concat [lmap patterns $port_groups {join $patterns " "}] other]
set counts [dict create]
set areas [dict create]
set scan_only [dict create]
set functional_ends [dict create]
set listing {}
set unclassified {}
set misfits {}
foreach {class title} $classes {
  dict set counts $class 0
  dict set areas $class 0.0
  dict set scan_only $class 0
}
foreach key [concat [dict keys [dict get $parts scan_hold]] [dict keys [dict get $parts functional_hold]] \
    [lmap group $input_groups {string cat group: $group}]] {
  dict set counts $key 0
  dict set areas $key 0.0
}

foreach inst $added {
  set name [$inst getName]
  set master [master_of $inst]
  set named ""
  if {[string match TIE* $master]} {
    set named tie
  } else {
    foreach entry $::env(GROWTH_NAMES) {
      set split [string first : $entry]
      if {[string match [string range $entry [expr {$split + 1}] end] $name]} {
        set named [string range $entry 0 [expr {$split - 1}]]
        break
      }
    }
  }
  if {$named eq ""} {
    lappend unclassified "$name ($master)"
    continue
  }

  set out [output_net $inst]
  set on_clock [expr {$out ne "NULL" && [dict exists $clock_nets [$out getName]]}]
  set single [expr {[is_buffer $inst] || [is_inverter $inst]}]
  set class $named
  set fits 1
  switch -- $named {
    tie {
      set fits [expr {[llength [signal_iterms $inst in]] == 0 && $out ne "NULL" && !$on_clock}]
    }
    clock {
      set fits [expr {$single && $on_clock}]
    }
    port {
      set fits [expr {$single && !$on_clock && [reaches_port $inst]}]
    }
    scan_enable {
      set ends [load_ends $inst]
      set fits [expr {$single && !$on_clock && [dict keys $ends] eq "scan_enable"}]
    }
    hold {
      set ends [load_ends $inst]
      set fits [expr {[is_buffer $inst] && !$on_clock && [dict size $ends] > 0}]
      set end_kinds [lsort [dict keys $ends]]
      set class [expr {$end_kinds in {scan_input scan_output {scan_input scan_output}} ? "scan_hold" :
        "functional_hold"}]
      set groups {}
      if {$class eq "scan_hold"} {
        lassign [input_source $inst any] source source_name
        if {"scan_output" in $end_kinds} {
          set part exits
        } elseif {$source eq "port" && [string match $::env(GROWTH_BLOCK_SCAN_INPUTS) $source_name]} {
          set part entries
        } elseif {$source eq "block"} {
          set part hops
        } elseif {$source eq "register"} {
          set part links
        } else {
          set part other
        }
      } else {
        dict incr functional_ends [join $end_kinds " and "]
        lassign [input_source $inst] source source_name
        if {$source eq "port" && ![is_scan_port $source_name]} {
          set part input
          set groups [list group:[port_group $source_name]]
        } else {
          set part elsewhere
        }
      }
    }
    lockup {
      # On a chain: from a register or a scan input port, to scan inputs or a scan output,
      # and clocked
      set ends [load_ends $inst]
      lassign [input_source $inst any] source source_name
      set clock_pin [$inst findITerm CLK]
      set clocked [expr {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"
        && [dict exists $clock_nets [[$clock_pin getNet] getName]]}]
      set fits [expr {[is_lockup $inst] && !$on_clock && $clocked && [dict size $ends] > 0
        && [lsort [dict keys $ends]] in {scan_input scan_output {scan_input scan_output}}
        && ($source eq "register" || ($source eq "port"
          && [string match $::env(GROWTH_BLOCK_SCAN_INPUTS) $source_name]))}]
    }
    setup - electrical {
      set fits [expr {$single && !$on_clock}]
    }
    logic {
      set fits [expr {!$on_clock && $out ne "NULL"}]
    }
    default {
      set fits 0
    }
  }
  if {!$fits} {
    lappend misfits "$name ($master) named as $named"
    continue
  }
  if {$named in {setup electrical logic port}} {
    if {[dict keys [load_ends $inst]] eq "scan_input"} {
      dict incr scan_only $class
    }
  }
  set area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu * $dbu)}]
  set keys [list $class]
  if {$named eq "hold"} {
    lappend keys $part {*}$groups
  }
  foreach key $keys {
    dict incr counts $key
    dict set areas $key [expr {[dict get $areas $key] + $area}]
  }
  lappend listing "$name\t$master\t$class[expr {$named eq "hold" ? "\t$part" : ""}]"
}

# Report
set report [open $::env(GROWTH_REPORT) w]
puts $report [format "%s: %d cells synthesized, %d in the layout (fill, taps and decaps left out)" $level \
  $synthesized_cells $routed]
puts $report [format "%-40s %7s %10s %14s" class cells "area um2" "ends at SI only"]
set total 0
set total_area 0.0
foreach {class title} $classes {
  puts $report [format "%-40s %7d %10.1f %14s" $title [dict get $counts $class] [dict get $areas $class] \
    [expr {$class in {setup electrical logic port} ? [dict get $scan_only $class] : ""}]]
  incr total [dict get $counts $class]
  set total_area [expr {$total_area + [dict get $areas $class]}]
  if {[dict exists $parts $class]} {
    foreach {part part_title} [dict get $parts $class] {
      puts $report [format "  %-38s %7d %10.1f" $part_title [dict get $counts $part] [dict get $areas $part]]
      if {$part eq "input"} {
        foreach group $input_groups {
          puts $report [format "    %-36s %7d %10.1f" $group [dict get $counts group:$group] \
            [dict get $areas group:$group]]
        }
      }
    }
  }
}
puts $report [format "%-40s %7d %10.1f" "all added" $total $total_area]
set gone_total 0
dict for {kind count} $gone {
  puts $report [format "%-40s %7d" "synthesized ${kind}s gone" -$count]
  incr gone_total $count
}
puts $report [format "%-40s %7d" "growth" [expr {$total - $gone_total}]]
puts $report "functional hold buffers by the pins that their loads end at"
foreach {ends count} [lsort -stride 2 -index 1 -integer -decreasing $functional_ends] {
  puts $report [format "  %-38s %7d" $ends $count]
}
close $report
puts [exec cat $::env(GROWTH_REPORT)]

# Each added cell with its class, for power and area sums
if {[info exists ::env(GROWTH_CELLS)] && $::env(GROWTH_CELLS) ne ""} {
  set cells [open $::env(GROWTH_CELLS) w]
  puts $cells [join $listing "\n"]
  close $cells
}

result [expr {[llength $unclassified] == 0}] "cells of no class: [llength $unclassified]\
  [join [lrange $unclassified 0 9] {, }]"
result [expr {[llength $misfits] == 0}] "cells whose wires disagree with their name: [llength $misfits]\
  [join [lrange $misfits 0 9] {, }]"
result [expr {$synthesized_cells - $gone_total + [llength $added] == $routed}] \
  "synthesized $synthesized_cells - gone $gone_total + added [llength $added] = routed $routed"
puts "$label: $passed passed, $failed failed"
exit [expr {$failed > 0}]
