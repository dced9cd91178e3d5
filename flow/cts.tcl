# Clock trees

set ::env(LOAD_DB) $::env(PLACED_DB)
set ::env(CORNERS) $::env(REPAIR_CORNERS)
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
set reports $::env(BUILD_DIR)/reports
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# Clock wires run on the upper layers. The platform's average for them is far above M5's.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement

# Macro clock pins
# The tree builder gives macros a tree of their own, which clocks them well ahead of the
# registers that they talk to. Their clock pins are taken off the clock nets while the trees
# are built and then hung on the register tree.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![$inst isBlock] || [[$inst getMaster] getName] in $::env(CTS_BLOCK_SINKS)} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin is_clock]} {
      set iterm [$inst findITerm [get_property $pin lib_pin_name]]
      lappend macro_clocks [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}

clock_tree_synthesis -max_skew $::env(CTS_MAX_SKEW)
set_propagated_clock [all_clocks]

# Each macro clock pin gets a buffer of its own beside the leaf buffer of its clock's ungated
# tree that lies nearest, driven from the same net, so that it sees the registers' arrival.
# A macro clock pin loads as much as a dozen flops, and a leaf that took one on as well broke
# the clock slew limit.
proc ungated_leaves {root} {
  set leaves {}
  set frontier [list $root]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      set registers 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock]} {
          continue
        }
        set output [[$iterm getInst] findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm GCLK] eq "NULL"} {
          incr registers
        }
      }
      if {$registers > 0} {
        lappend leaves $net
      }
    }
    set frontier $next
  }
  return $leaves
}

proc pin_arrival_slow {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
  if {![regexp {\^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

set hung [open $reports/cts_macro_clocks.rpt w]
foreach entry $macro_clocks {
  lassign $entry iterm root
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach net [ungated_leaves $root] {
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        lassign [$driver getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq ""} {
    error "no leaf of [$root getName] for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach candidate [$best getITerms] {
    if {[$candidate isOutputSignal]} {
      set leaf [$candidate getInst]
    }
  }
  set name [regsub -all {\W+} "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]" _]
  # A Verilog module holds nets and instances in one name space, so the two names differ.
  set buffer [odb::dbInst_create $block [$leaf getMaster] ${name}_clock_buffer]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation {*}[$leaf getLocation]
  $buffer setPlacementStatus PLACED
  puts $hung [format "%-50s beside %-24s %7.1f um" "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
    [$leaf getName] [expr {$best_distance / double($dbu)}]]
}
global_connect
close $hung

# Macro clocks no later than the registers
# Where MACRO_CLOCK_LEAD is set, a macro clock buffer whose pin arrives after the registers'
# mean, less the lead, at the slow corner is moved up the tree one net at a time. An SRAM
# needs 50 ps of hold on every input, and a late one put six or more hold buffers on each of
# the recall buffer's write data bits.
if {[info exists ::env(MACRO_CLOCK_LEAD)]} {
  set ::clock_tree_built 1
  estimate_parasitics -placement
  set limit [expr {[mean_clock_arrival clk slow] - $::env(MACRO_CLOCK_LEAD)}]
  set raised [open $reports/cts_macro_clocks.rpt a]
  foreach entry $macro_clocks {
    lassign $entry iterm root
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set buffer [$candidate getInst]
      }
    }
    set input [$buffer findITerm A]
    set before [pin_arrival_slow $pin]
    set arrival $before
    set levels 0
    while {$arrival > $limit} {
      set upstream ""
      foreach candidate [[$input getNet] getITerms] {
        if {[$candidate isOutputSignal] && [[$candidate getInst] findITerm A] ne "NULL"} {
          set upstream [[[$candidate getInst] findITerm A] getNet]
        }
      }
      if {$upstream eq "" || [llength [$upstream getBTerms]] > 0} {
        break
      }
      $input disconnect
      $input connect $upstream
      estimate_parasitics -placement
      set arrival [pin_arrival_slow $pin]
      incr levels
    }
    puts $raised [format "%-50s %d levels up, slow arrival %.1f to %.1f ps, limit %.1f ps" \
      [get_full_name $pin] $levels $before $arrival $limit]
  }
  close $raised
  set ::clock_tree_built 0
}

if {[info exists ::env(CTS_TCL)]} {
  source $::env(CTS_TCL)
}

# Registers behind the host and accelerator inputs
if {[info exists ::env(PORT_CLOCK_INPUTS)]} {
  source $::env(FLOW_DIR)/port_clocks.tcl
}

# Scan chains in the tree's order
source $::env(FLOW_DIR)/scan_order.tcl

# Port budgets follow the tree from here on
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage cts_tree

# Repair at the slow and the fast corner
# Nets held since placement (the scan enable tree) are released, so that their slew is
# repaired like any other's.
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
  }
}
with_test_mode_free repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# The chain order is judged on the links as hold repair would find them. That run has a
# folder and a stamp of its own (make order-LEVEL), so its database is never routed.
if {$::env(CTS_HOLD_REPAIR)} {
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::hold_setup_floor
} else {
  source $::env(FLOW_DIR)/scan_links.tcl
}
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_cts -out_file $reports/cts.rpt
report_stage cts
if {$::env(CTS_HOLD_REPAIR)} {
  source $::env(FLOW_DIR)/scan_links.tcl
}

write_db $::env(BUILD_DIR)/cts.odb
write_def $::env(BUILD_DIR)/cts.def
