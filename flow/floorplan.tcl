# Floorplan

source $::env(FLOW_DIR)/load.tcl
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# Area of the netlist
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set flop_map [dict create]
foreach pair $::env(SCAN_FLOP_MAP) {
  lassign [split $pair :] flop scan_flop
  dict set flop_map $flop $scan_flop
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(DFFHQNx\d)_(ASAP7_75t_\w+)$} [$master getName] -> flop suffix]
      && [dict exists $flop_map $flop]} {
    set scan_master [[ord::get_db] findMaster [dict get $flop_map $flop]_$suffix]
    set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
    set scan_growth [expr {$scan_growth + $scan_area - $area}]
  }
}

proc snap {value origin pitch} {
  return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Outline and macros
source $::env(FLOORPLAN_TCL)

# Band along the north edge kept free of the block's own signal wiring on M6, for the
# top's buses that cross the block there. Supply straps may still run in it.
if {[info exists ::env(M6_BAND_FRACTION)]} {
  set die [$block getDieArea]
  set band_height [expr {round([$die dy] * $::env(M6_BAND_FRACTION) / (0.064 * $dbu)) * round(0.064 * $dbu)}]
  set band [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M6] \
    [$die xMin] [expr {[$die yMax] - $band_height}] [$die xMax] [$die yMax]]
  $band setExceptPGNetsObstruction
}

# Rows and taps, with halos kept free of cells
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo_x -halo_width_y $halo_y

# Pins
source $::env(PIN_PLACEMENT_TCL)

# Scan flops
source $::env(FLOW_DIR)/scan_swap.tcl

report_design_area
write_db $::env(BUILD_DIR)/floorplan.odb
write_def $::env(BUILD_DIR)/floorplan.def
