# Scan chains in the clock tree's order
# The chains were stitched by location at placement, before any tree existed, so neighbours
# on a chain often hang under different clock gates and their clock paths part near the root.
# Once the tree is built, each chain keeps its registers, its ends and its domain, and only
# their order changes: the registers of one leaf net in a row, and the leaves in the order of
# their branches. Branches are taken latest first, so that a link's capturing register never
# sees the clock much later than its launching one.

source $::env(FLOW_DIR)/scan_tree.tcl

# Reorder
estimate_parasitics -placement
set order_report [open $reports/scan_order.rpt w]
puts $order_report [format "%-6s %-7s %-7s %-7s %-9s %-9s %s" chain clock length leaves "wire um" "before" "first / last"]
set leaf_index [dict create]
set leaf_of [dict create]
set chain_index 0
set removed 0
set total_wire 0.0
set total_wire_before 0.0
foreach spec $::env(SCAN_CHAINS) {
  lassign [split $spec :] clock count first_bit
  set position 0
  foreach leaf [ordered_leaves [[$block findBTerm $clock] getNet]] {
    lassign $leaf net registers
    dict set leaf_index [$net getName] $position
    foreach inst $registers {
      dict set leaf_of [$inst getName] [$net getName]
    }
    incr position
  }

  for {set chain 0} {$chain < $count} {incr chain} {
    set bit [expr {$first_bit + $chain}]
    set old [trace_chain $block $bit]
    set entry [[[lindex $old 0] findITerm SI] getNet]

    # Leaves in branch order, and a row within each
    set groups [dict create]
    foreach inst [lrange $old 0 end-1] {
      set name [$inst getName]
      if {![dict exists $leaf_of $name]} {
        error "scan register $name is on no leaf of $clock"
      }
      dict lappend groups [dict get $leaf_index [dict get $leaf_of $name]] $inst
    }
    set flops {}
    set from [center [lindex $old 0]]
    foreach position [lsort -integer [dict keys $groups]] {
      set row [leaf_row [dict get $groups $position] $from]
      lappend flops {*}$row
      set from [center [lindex $row end]]
    }

    # The last register stays last, so that the scan-out stage, which placement's repair may
    # have shared with that register's functional loads, is left as it is. It is never a
    # synchronizer's first stage, since the stitch ruled that out.
    lappend flops [lindex $old end]
    if {[is_first_stage [lindex $flops end]]} {
      error "scan chain $bit ends on a synchronizer's first stage"
    }
    if {[llength $flops] != [llength $old]} {
      error "scan chain $bit: [llength $old] registers before the order and [llength $flops] after"
    }

    # Links
    set loose {}
    foreach inst $flops {
      set si [$inst findITerm SI]
      set net [$si getNet]
      $si disconnect
      if {$net ne $entry} {
        lappend loose $net
      }
    }
    set previous $entry
    foreach inst $flops {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }

    foreach net [lsort -unique $loose] {
      set before [llength [$block getInsts]]
      remove_unloaded $net
      incr removed [expr {$before - [llength [$block getInsts]]}]
    }

    if {[trace_chain $block $bit] ne $flops} {
      error "scan chain $bit does not trace back in its new order"
    }
    set leaves [llength [lsort -unique [lmap inst $flops {dict get $leaf_of [$inst getName]}]]]
    set wire [expr {[path_length $flops] / double($dbu)}]
    set wire_before [expr {[path_length $old] / double($dbu)}]
    puts $order_report [format "%-6d %-7s %-7d %-7d %-9.1f %-9.1f %s / %s" $bit $clock [llength $flops] $leaves \
      $wire $wire_before [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    set total_wire [expr {$total_wire + $wire}]
    set total_wire_before [expr {$total_wire_before + $wire_before}]
    incr chain_index
  }
}
puts $order_report [format "chain wire %.1f um, %.1f um in the placed order (register to register, Manhattan)" \
  $total_wire $total_wire_before]
puts $order_report "buffers removed from old links: $removed"
close $order_report
puts "scan chains in tree order: $chain_index chains, $removed old link buffers removed"
