# Scan chains, stitched by location after the first global placement
# Chains follow their clock domain. Each domain's flops are ordered along a serpentine over
# rows of the core and cut into equal pieces, one a chain. The kit's scan flop has only QN,
# so every stage inverts the shifted data.

proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set upstream NULL
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
        set upstream $input
      }
    }
    if {$upstream eq "NULL"} {
      return ""
    }
    set net [$upstream getNet]
  }
  return ""
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# A tie cell or buffer whose output drives nothing any more goes, and so does its own driver
proc remove_if_unused {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      return
    }
    lappend inputs [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
      foreach driver $drivers {
        $driver disconnect
        remove_if_unused [$driver getInst]
      }
      odb::dbNet_destroy $net
    }
  }
}

# Flops by domain
set domains [dict create]
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [$inst findITerm CLK]]
  if {$source eq ""} {
    error "scan flop [$inst getName] has no clock port behind it"
  }
  dict lappend domains $source $inst
}

# Order along the serpentine, north row first
set bin [expr {round($::env(SCAN_ORDER_BIN) * $dbu)}]
set die_top [[$block getDieArea] yMax]
proc serpentine_key {inst bin die_top} {
  set box [$inst getBBox]
  set row [expr {($die_top - [$box yCenter]) / $bin}]
  set x [$box xCenter]
  return [list $row [expr {$row % 2 ? -$x : $x}]]
}

set report [open $::env(BUILD_DIR)/reports/scan_chains.rpt w]
puts $report [format "%-6s %-4s %-6s %-7s %s" chain bit clock length "first / last"]
set scan_buffer [[ord::get_db] findMaster $::env(SCAN_OUT_BUFFER)]
set chain_index 0
foreach spec $::env(SCAN_CHAINS) {
  lassign [split $spec :] clock count first_bit
  if {![dict exists $domains $clock]} {
    error "no scan flops on clock $clock"
  }
  set keyed {}
  foreach inst [dict get $domains $clock] {
    lappend keyed [list {*}[serpentine_key $inst $bin $die_top] $inst]
  }
  set ordered [lmap entry [lsort -index 1 -integer [lsort -index 0 -integer $keyed]] {lindex $entry 2}]
  dict unset domains $clock

  set total [llength $ordered]
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set length [expr {$total / $count + ($chain < $total % $count ? 1 : 0)}]
    set flops [lrange $ordered $start [expr {$start + $length - 1}]]
    incr start $length

    # A synchronizer's first stage never ends a chain, so the output port never samples a
    # flop that may be metastable.
    set last [expr {[llength $flops] - 1}]
    for {set index $last} {$index > 0} {incr index -1} {
      set name [[lindex $flops $index] getName]
      set first_stage 0
      foreach pattern $::env(SCAN_SYNC_FIRST_STAGE) {
        if {[string match $pattern $name]} {
          set first_stage 1
        }
      }
      if {!$first_stage} {
        break
      }
    }
    if {$index != $last} {
      set keep [lindex $flops $index]
      set flops [lreplace $flops $index $index]
      lappend flops $keep
    }

    set bit [expr {$first_bit + $chain}]
    set previous [port_net $block "scan_in\[$bit\]"]
    foreach inst $flops {
      [$inst findITerm SI] connect $previous
      set qn [$inst findITerm QN]
      if {[$qn getNet] eq "NULL"} {
        $qn connect [odb::dbNet_create $block "[$inst getName]_qn"]
      }
      set previous [$qn getNet]
    }

    # The output port gets its own buffer, in place of the tie cell (and any buffer behind
    # it) that held it in the netlist
    set out_net [port_net $block "scan_out\[$bit\]"]
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm disconnect
        remove_if_unused [$iterm getInst]
      }
    }
    set buffer [odb::dbInst_create $block $scan_buffer "scan_out_buffer_$bit"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    set last_box [[lindex $flops end] getBBox]
    $buffer setLocation [$last_box xMin] [$last_box yMin]
    $buffer setPlacementStatus PLACED

    puts $report [format "%-6d %-4d %-6s %-7d %s / %s" $chain_index $bit $clock [llength $flops] \
      [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    incr chain_index
  }
}

# Flops left on a clock that has no chain
dict for {clock flops} $domains {
  error "[llength $flops] scan flops on clock $clock belong to no chain"
}
close $report

# scan_en tree
# Loads are taken in serpentine order and cut into groups, each driven by a buffer at its
# centre, level by level up to the port. The tree's inner nets are marked don't touch, since
# repair would otherwise rebuffer them into long chains. Its buffers may still be sized, and
# the port's own net is left to repair.
set fanout $::env(SCAN_ENABLE_FANOUT)
set tree_buffer [[ord::get_db] findMaster $::env(SCAN_ENABLE_BUFFER)]
set scan_enable [$block findNet $::env(SCAN_ENABLE)]
set loads {}
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
set die [$block getDieArea]
set level 0
set tree_buffers 0
set tree_nets {}
while {[llength $loads] > $fanout} {
  set group_bin [expr {round(sqrt(double([$die dx]) * [$die dy] * $fanout / [llength $loads]))}]
  set keyed {}
  foreach iterm $loads {
    lappend keyed [list {*}[serpentine_key [$iterm getInst] $group_bin $die_top] $iterm]
  }
  set ordered [lmap entry [lsort -index 1 -integer [lsort -index 0 -integer $keyed]] {lindex $entry 2}]
  set inputs {}
  for {set start 0} {$start < [llength $ordered]} {incr start $fanout} {
    set group [lrange $ordered $start [expr {$start + $fanout - 1}]]
    set name "scan_enable_tree_${level}_[expr {$start / $fanout}]"
    set buffer [odb::dbInst_create $block $tree_buffer $name]
    # The net takes another name than its driver, since a Verilog netlist keeps both in one
    # name space.
    set net [odb::dbNet_create $block "${name}_out"]
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
      set box [[$iterm getInst] getBBox]
      incr sum_x [$box xCenter]
      incr sum_y [$box yCenter]
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend tree_nets $net
    lappend inputs [$buffer findITerm A]
    incr tree_buffers
  }
  foreach iterm $inputs {
    $iterm connect $scan_enable
  }
  set loads $inputs
  incr level
}
foreach net $tree_nets {
  $net setDoNotTouch 1
}
puts "scan_en tree: $level levels, $tree_buffers buffers"
