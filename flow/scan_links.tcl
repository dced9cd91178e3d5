# Scan chain links by where their clock paths part
# Each link from one register to the next is classed by how many levels above the registers
# the launching and capturing clock paths part, and its hold slack at the fast corner is held
# against the repair margin. The links that no order within the level can change are counted
# apart: entries from the scan ports and, at the top, the hops from one slice to the next.

source $::env(FLOW_DIR)/scan_tree.tcl
estimate_parasitics -placement

set margin $::env(HOLD_MARGIN)
set rows {leaf near middle far entry hop}
set titles {
  leaf "same leaf net"
  near "1 or 2 levels above the registers"
  middle "3 or 4 levels above"
  far "5 levels and more above"
  entry "chain entries from the scan ports"
  hop "hops between slices, wired by the RTL"
}
foreach row $rows {
  dict set links $row 0
  dict set under $row 0
  dict set negative $row 0
}

proc count_link {row slack} {
  global links under negative margin
  dict incr links $row
  if {$slack eq ""} {
    error "no hold path to a scan link's capture pin ($row)"
  }
  if {$slack < $margin} {
    dict incr under $row
  }
  if {$slack < 0} {
    dict incr negative $row
  }
}

set listing [open $reports/scan_links.tsv w]
puts $listing "# written by flow/scan_links.tcl: chain, launch, capture, parting level, fast hold slack (ps)"
foreach spec $::env(SCAN_CHAINS) {
  lassign [split $spec :] clock count first_bit
  for {set chain 0} {$chain < $count} {incr chain} {
    set bit [expr {$first_bit + $chain}]
    set flops [trace_chain $block $bit]
    set first [lindex $flops 0]
    set slack [fast_hold_slack [get_pins [$first getName]/SI]]
    count_link entry $slack
    puts $listing "$bit\tscan_in\[$bit\]\t[$first getName]\tentry\t$slack"
    set launch [lindex $flops 0]
    foreach capture [lrange $flops 1 end] {
      set level [parting_level [clock_path [$launch findITerm CLK]] [clock_path [$capture findITerm CLK]]]
      if {$level < 0} {
        error "[$launch getName] and [$capture getName] share no clock net"
      }
      set row [expr {$level == 0 ? "leaf" : $level <= 2 ? "near" : $level <= 4 ? "middle" : "far"}]
      set slack [fast_hold_slack [get_pins [$capture getName]/SI]]
      count_link $row $slack
      puts $listing "$bit\t[$launch getName]\t[$capture getName]\t$level\t$slack"
      set launch $capture
    }
  }
}

# Chains through the hardened blocks
# Each block's scan input is traced back through buffers to another block's scan output (a
# hop) or to a scan port (an entry).
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match scan_in* $pin] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set source ""
    for {set step 0} {$step < 32 && $source eq ""} {incr step} {
      foreach bterm [$net getBTerms] {
        set source port
      }
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
          if {[[$driver getMaster] isBlock]} {
            set source "[$driver getName]/[[$candidate getMTerm] getName]"
          } elseif {[$driver findITerm A] ne "NULL"} {
            set net [[$driver findITerm A] getNet]
          }
        }
      }
    }
    if {$source eq ""} {
      error "[$inst getName]/$pin traces back to no port and no block"
    }
    set slack [fast_hold_slack [get_pins [$inst getName]/$pin]]
    set row [expr {$source eq "port" ? "entry" : "hop"}]
    count_link $row $slack
    puts $listing "-\t$source\t[$inst getName]/$pin\t$row\t$slack"
  }
}
close $listing

set table [open $reports/scan_links.rpt w]
puts $table "scan links at the fast corner, hold repair margin $margin ps"
puts $table [format "%-42s %7s %14s %10s" "where the clock paths part" links "under margin" "below 0"]
foreach row $rows {
  puts $table [format "%-42s %7d %14d %10d" [dict get $titles $row] [dict get $links $row] \
    [dict get $under $row] [dict get $negative $row]]
}
close $table
puts "scan links: [join [lmap row $rows {format %s=%d/%d $row [dict get $links $row] [dict get $under $row]}] {, }]"
