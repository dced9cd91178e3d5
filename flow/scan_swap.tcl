# Scan flops in place of plain flops
# The kit's scan flops have other pins than the plain ones, so each flop is rebuilt as a
# scan flop with the same name and nets. Flops with an asynchronous reset have no scan
# twin and stay as they are (the reset synchronizers).

set flop_map [dict create]
foreach pair $::env(SCAN_FLOP_MAP) {
  lassign [split $pair :] flop scan_flop
  dict set flop_map $flop $scan_flop
}

set scan_enable [$block findNet $::env(SCAN_ENABLE)]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block $::env(SCAN_ENABLE)]
  [$block findBTerm $::env(SCAN_ENABLE)] connect $scan_enable
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF\w+)_(ASAP7_75t_\w+)$} $master_name -> flop suffix]} {
    continue
  }
  if {![dict exists $flop_map $flop]} {
    lappend kept "[$inst getName] $master_name"
    continue
  }
  set scan_master [[ord::get_db] findMaster [dict get $flop_map $flop]_$suffix]
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block $scan_master ${name}_scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

set scan_report [open $::env(BUILD_DIR)/reports/scan_swap.rpt w]
puts $scan_report "scan flops $swapped"
puts $scan_report "flops kept [llength $kept]"
foreach line $kept {
  puts $scan_report "  $line"
}
close $scan_report
puts "Scan: $swapped flops swapped, [llength $kept] kept"
