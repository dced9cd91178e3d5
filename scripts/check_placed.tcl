# Gate on a placed design: timing constraints, macro placement and supply pins

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
read_sdc $::env(CHECK_SDC)
set reports $::env(CHECK_REPORTS)
set block [ord::get_db_block]
set faults {}

# unconstrained endpoints
set report $reports/unconstrained.rpt
check_setup -verbose -unconstrained_endpoints > $report
set channel [open $report]
set unconstrained [llength [regexp -all -inline -line {^\s+\S+$} [read $channel]]]
close $channel
if {$unconstrained > 0} {
  lappend faults "$unconstrained unconstrained endpoints, listed in $report"
}

# macros
# Each macro must be fixed, lie inside the core, and overlap no other macro.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
}
foreach first $macros {
  foreach second $macros {
    lassign $first name1 x1 y1 x2 y2
    lassign $second name2 u1 v1 u2 v2
    if {[string compare $name1 $name2] >= 0} {
      continue
    }
    if {$x1 < $u2 && $u1 < $x2 && $y1 < $v2 && $v1 < $y2} {
      lappend faults "macros $name1 and $name2 overlap"
    }
  }
}

# supply pins
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 10} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$open_supplies > 0} {
  lappend faults "$open_supplies unconnected supply pins"
}

puts "placed design: [llength $macros] macros, $unconstrained unconstrained endpoints, $open_supplies open supply pins"
if {[llength $faults] > 0} {
  foreach fault $faults {
    puts "Error: $fault"
  }
  exit 1
}
puts "placed design passes"
