# Clocks of the registers behind the host and accelerator inputs
# An input's hold path starts at the registers' mean clock arrival, taken early, and ends at
# the capturing register's clock, taken late, with no common path credited between the two.
# A register clocked at the mean then misses hold by the derates of the whole tree, about
# 25 ps at the fast corner, and hold repair put two to four buffers on every such input bit.
# These registers, or the clock gates above them, are hung on an earlier net of the tree and
# padded to PORT_CLOCK_OFFSET ahead of the mean at the slow corner. That keeps them inside the
# sign-off clock check's bound of 5% of the period around the mean.

source $::env(FLOW_DIR)/scan_tree.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set offset $::env(PORT_CLOCK_OFFSET)
set slow_mean [mean_clock_arrival clk slow]
set target [expr {$slow_mean - $offset}]
set earliest [expr {$slow_mean - $::env(PORT_CLOCK_BOUND)}]

proc pin_of {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Capturing registers
# Every register whose data pin is reached from one of the inputs with less hold slack at the
# fast corner than the repair's margin and PORT_CLOCK_SLACK more. The slack shrinks once
# setup repair has sized the input logic, and a port whose registers then need hold buffers
# gets them on its shared input wire, where they cost the port's setup slack.
set captured {}
set inputs [get_ports -filter "direction == input" $::env(PORT_CLOCK_INPUTS)]
with_output_to_variable text {
  report_checks -path_delay min -from $inputs -scene fast \
    -slack_max [expr {$::env(HOLD_MARGIN) + $::env(PORT_CLOCK_SLACK)}] \
    -group_path_count 100000 -endpoint_path_count 1 -format end -digits 2
}
foreach line [split $text "\n"] {
  if {[regexp {^(\S+)/D \(} $line -> name]} {
    lappend captured [string map {[ \\[ ] \\]} $name]
  }
}
if {[llength $captured] == 0} {
  error "no registers behind $::env(PORT_CLOCK_INPUTS)"
}

# Each register's clock, up to its clock gate where it has one
proc gate_above {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$step < 4 && $net ne "NULL"} {incr step} {
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
        if {[$driver findITerm GCLK] ne "NULL"} {
          return [$driver findITerm CLK]
        }
        set net [[$driver findITerm A] getNet]
      }
    }
  }
  return $iterm
}

set roots [dict create]
foreach name [lsort -unique $captured] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set root [gate_above [$inst findITerm CLK]]
  dict lappend roots $root $inst
}

# Registers clocked below a root, and their mean arrival
proc registers_below {iterm} {
  set inst [$iterm getInst]
  if {[$inst findITerm GCLK] eq "NULL"} {
    return [list $iterm]
  }
  set found {}
  set frontier [list [[$inst findITerm GCLK] getNet]]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      lassign [tree_children $net] children registers
      lappend next {*}$children
      foreach register $registers {
        lappend found [$register findITerm CLK]
      }
    }
    set frontier $next
  }
  return $found
}

proc first_arrival {iterms} {
  tcl::mathfunc::min {*}[lmap iterm $iterms {slow_arrival [pin_of $iterm]}]
}

proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [slow_arrival [pin_of $iterm]]}]
  }
  expr {$sum / [llength $iterms]}
}

# Hold shortfall around a root's registers
# The sum of (margin - slack) at the fast corner over the endpoints under the repair margin,
# on paths into the registers and on paths that they launch. Clocking them earlier helps the
# first and costs the second.
proc hold_shortfall {registers} {
  set cells [get_cells [lmap iterm $registers {[$iterm getInst] getName}]]
  set shortfall 0.0
  foreach side {-to -from} {
    set objects [expr {$side eq "-to" ? [get_pins -of_objects $cells -filter "direction == input"] : $cells}]
    with_output_to_variable text {
      report_checks -path_delay min $side $objects -scene fast -slack_max $::env(HOLD_MARGIN) \
        -group_path_count 100000 -endpoint_path_count 1 -format end -digits 2
    }
    foreach {match slack} [regexp -all -inline {([-\d.]+) \((?:MET|VIOLATED)\)} $text] {
      set shortfall [expr {$shortfall + $::env(HOLD_MARGIN) - $slack}]
    }
  }
  return $shortfall
}

# Earlier nets
# The root moves up the tree to the nearest net that arrives early enough, and is then padded
# one buffer at a time, as long as each pad brings its registers nearer the target. Of the
# nets passed on the way and the padded end, the root stays where the hold shortfall around
# its registers is least, which may be where it was: the recall buffer's write data, for one,
# comes from registers that also capture a host input.
set report [open $reports/cts_port_clocks.rpt w]
puts $report [format "slow mean arrival %.1f ps, target %.1f ps (%s ps ahead), no register before %.1f ps" \
  $slow_mean $target $offset $earliest]
puts $report [format "%-64s %5s %9s %9s %5s %4s %9s %9s" "clock root" regs "before" "after" "up" pads \
  "short before" "after"]
set moved 0
set pad_master $::env(CLOCK_PAD_CELL)
dict for {root captured_here} $roots {
  set registers [registers_below $root]
  set before [mean_arrival $registers]
  if {$before <= $target} {
    continue
  }
  set root_pin [pin_of $root]
  set root_arrival [slow_arrival $root_pin]
  set below [expr {$before - $root_arrival}]
  set original [$root getNet]
  set shortfall_before [hold_shortfall $registers]
  set best_net $original
  set best_shortfall $shortfall_before

  set net [$root getNet]
  set levels 0
  while {$root_arrival + $below > $target} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL" || [[$driver findITerm A] getNet] eq "NULL"} {
      break
    }
    set upper [[$driver findITerm A] getNet]
    if {[llength [$upper getBTerms]] > 0} {
      break
    }
    $root disconnect
    $root connect $upper
    estimate_parasitics -placement
    set net $upper
    set root_arrival [slow_arrival $root_pin]
    incr levels
    if {[first_arrival $registers] < $earliest} {
      break
    }
    set shortfall [hold_shortfall $registers]
    if {$shortfall < $best_shortfall} {
      set best_net $upper
      set best_shortfall $shortfall
      set best_levels $levels
    }
  }

  set pads 0
  set pad_names {}
  set name [regsub -all {\W+} [[$root getInst] getName] _]
  while {$root_arrival + $below < $target || [first_arrival $registers] < $earliest} {
    set previous_first [first_arrival $registers]
    set pad [insert_buffer -load_pins [get_full_name $root_pin] -buffer_cell $pad_master \
      -buffer_name ${name}_port_clock_pad -net_name ${name}_port_clock_pad]
    estimate_parasitics -placement
    set previous $root_arrival
    set root_arrival [slow_arrival $root_pin]
    if {$root_arrival <= $previous} {
      error "a pad buffer at [get_full_name $root_pin] added no delay"
    }
    lappend pad_names [get_name $pad]
    if {$previous_first >= $earliest && $root_arrival + $below - $target > $target - $previous - $below} {
      set pad_inst [$block findInst [get_name $pad]]
      set input [[$pad_inst findITerm A] getNet]
      set output [[$pad_inst findITerm Y] getNet]
      $root disconnect
      $root connect $input
      odb::dbInst_destroy $pad_inst
      odb::dbNet_destroy $output
      set pad_names [lrange $pad_names 0 end-1]
      estimate_parasitics -placement
      set root_arrival [slow_arrival $root_pin]
      break
    }
    incr pads
  }
  set shortfall_after [hold_shortfall $registers]
  set kept [expr {$shortfall_after < $best_shortfall && [first_arrival $registers] >= $earliest}]
  if {!$kept} {
    $root disconnect
    $root connect $best_net
    foreach pad_name $pad_names {
      set pad_inst [$block findInst $pad_name]
      set output [[$pad_inst findITerm Y] getNet]
      odb::dbInst_destroy $pad_inst
      odb::dbNet_destroy $output
    }
    estimate_parasitics -placement
    set pads 0
    set levels [expr {$best_net eq $original ? 0 : $best_levels}]
    set shortfall_after $best_shortfall
  }
  set after [mean_arrival $registers]
  set kept [expr {$levels > 0 || $pads > 0}]
  puts $report [format "%-64s %5d %9.1f %9.1f %5d %4d %9.1f %9.1f %s" [get_full_name $root_pin] \
    [llength $registers] $before $after $levels $pads $shortfall_before $shortfall_after \
    [expr {$kept ? "moved" : "left"}]]
  incr moved $kept
}
foreach scene {slow fast} {
  puts $report [format "%-5s mean arrival %.1f ps after the moves" $scene [mean_clock_arrival clk $scene]]
}
close $report
puts "port clocks: $moved clock roots moved ahead"
