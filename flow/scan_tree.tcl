# Clock tree and scan chain tracing, for the chain order and its link report

# Clock tree walk
# A net's loads are either registers (a leaf) or the inputs of tree cells: buffers,
# inverters and clock gates. Macros and hardened blocks are not walked.
proc tree_children {net} {
  set children {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set gated [$inst findITerm GCLK]
    set buffered [$inst findITerm Y]
    if {$pin eq "CLK" && $gated ne "NULL"} {
      if {[$gated getNet] ne "NULL"} {
        lappend children [$gated getNet]
      }
    } elseif {$pin eq "A" && $buffered ne "NULL"} {
      if {[$buffered getNet] ne "NULL"} {
        lappend children [$buffered getNet]
      }
    } elseif {$pin eq "CLK"} {
      lappend registers $inst
    }
  }
  return [list $children $registers]
}

proc net_driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  return ""
}

proc slow_arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
  if {[regexp {\^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Leaves of one clock in branch order, each {net registers}, with the mean arrival of each
# subtree's leaves deciding the order of siblings
proc ordered_leaves {net} {
  lassign [tree_children $net] children registers
  set leaves {}
  if {[llength $registers] > 0} {
    set arrival [slow_arrival [net_driver_pin $net]]
    lappend leaves [list $net $registers $arrival]
  }
  set branches {}
  foreach child $children {
    set below [ordered_leaves $child]
    if {[llength $below] == 0} {
      continue
    }
    set times [lmap leaf $below {lindex $leaf 2}]
    set times [lsearch -all -inline -not $times {}]
    set mean [expr {[llength $times] ? [tcl::mathop::+ {*}$times] / [llength $times] : 0.0}]
    lappend branches [list $mean $below]
  }
  foreach branch [lsort -real -decreasing -index 0 $branches] {
    lappend leaves {*}[lindex $branch 1]
  }
  return $leaves
}

# Chain tracing
# Scan inputs reached from a net, through the buffers and inverters that repair put in, and
# the scan output port if it is reached.
proc scan_loads {net {depth 0}} {
  set found {}
  if {$depth > 16} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
      lappend found [list flop $inst]
    } elseif {$pin eq "A" && [$inst findITerm Y] ne "NULL" && [[$inst findITerm Y] getNet] ne "NULL"
              && [llength [$inst getITerms]] <= 4} {
      lappend found {*}[scan_loads [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
    }
  }
  return $found
}

proc trace_chain {block bit} {
  set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
  set flops {}
  while 1 {
    set next [scan_loads $net]
    if {[llength $next] != 1} {
      error "scan chain $bit: [llength $next] next stages after [$net getName]"
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$bit\]"} {
        error "scan chain $bit ends at $object"
      }
      return $flops
    }
    lappend flops $object
    set net [[$object findITerm QN] getNet]
  }
}

proc is_first_stage {inst} {
  foreach pattern $::env(SCAN_SYNC_FIRST_STAGE) {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

proc center {inst} {
  set box [$inst getBBox]
  list [$box xCenter] [$box yCenter]
}

# Registers of one leaf in a row, each next one the nearest to the one before
proc leaf_row {registers from} {
  set row {}
  while {[llength $registers] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach inst $registers {
      lassign [center $inst] x y
      set distance [expr {abs($x - [lindex $from 0]) + abs($y - [lindex $from 1])}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set inst [lindex $registers $best]
    lappend row $inst
    set from [center $inst]
    set registers [lreplace $registers $best $best]
  }
  return $row
}

# Buffers left driving nothing once their scan input is gone
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [$inst findITerm A] ne "NULL" && [llength [$inst getITerms]] <= 4
        && ![string match SDF* [[$inst getMaster] getName]]} {
      set input [[$inst findITerm A] getNet]
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      if {$input ne "NULL"} {
        remove_unloaded $input
      }
      return
    }
  }
}


# Clock nets from a register's clock pin up to the port, leaf net first
proc clock_path {iterm} {
  set path {}
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength $path] < 64} {
    lappend path $net
    if {[llength [$net getBTerms]] > 0} {
      break
    }
    set upstream NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
        foreach input {A CLK} {
          if {[$driver findITerm $input] ne "NULL"} {
            set upstream [[$driver findITerm $input] getNet]
            break
          }
        }
      }
    }
    set net $upstream
  }
  return $path
}

# Levels above the registers at which two clock paths part: 0 on one leaf net
proc parting_level {launch capture} {
  set index 0
  foreach net $capture {
    set at [lsearch -exact $launch $net]
    if {$at >= 0} {
      return [expr {max($index, $at)}]
    }
    incr index
  }
  return -1
}

proc fast_hold_slack {pin} {
  with_output_to_variable text {report_checks -path_delay min -to $pin -scene fast -format end -digits 2}
  if {[regexp {([-\d.]+) \((MET|VIOLATED)\)} $text -> slack]} {
    return $slack
  }
  return ""
}

proc path_length {flops} {
  set wire 0
  set from ""
  foreach inst $flops {
    set here [center $inst]
    if {$from ne ""} {
      incr wire [expr {abs([lindex $here 0] - [lindex $from 0]) + abs([lindex $here 1] - [lindex $from 1])}]
    }
    set from $here
  }
  return $wire
}
