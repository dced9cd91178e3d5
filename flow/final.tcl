# Fill and final views of the layout

set ::env(LOAD_DB) $::env(BUILD_DIR)/eco.odb
set ::env(CORNERS) $::env(REPAIR_CORNERS)
set sdc_file $::env(SDC_FILE)
set ::env(SDC_FILE) ""
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
set reports $::env(BUILD_DIR)/reports

# Fill
# Fill cells go in after routing, and only those with nothing but the supply rails, so they
# cannot meet a signal wire.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# Every site of every row must hold a cell
set segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$box yMax] [[$row getSite] getWidth]]
}
set covered [dict create]
foreach inst [$block getInsts] {
  set inst_box [$inst getBBox]
  set heights [expr {[$inst isBlock] ? [dict keys $segments] : [list [$inst_box yMin]]}]
  foreach y $heights {
    if {![dict exists $segments $y]} {
      continue
    }
    foreach segment [dict get $segments $y] {
      lassign $segment x_min x_max y_max
      if {[$inst_box yMin] < $y_max && [$inst_box yMax] > $y
          && [$inst_box xMin] < $x_max && [$inst_box xMax] > $x_min} {
        dict incr covered "$y $x_min" [expr {min([$inst_box xMax], $x_max) - max([$inst_box xMin], $x_min)}]
      }
    }
  }
}
set gaps 0
dict for {y rows} $segments {
  foreach segment $rows {
    lassign $segment x_min x_max y_max site_width
    set used [expr {[dict exists $covered "$y $x_min"] ? [dict get $covered "$y $x_min"] : 0}]
    incr gaps [expr {($x_max - $x_min - $used) / $site_width}]
  }
}
if {$gaps != 0} {
  error "$gaps sites of the rows hold no cell"
}

write_db $::env(BUILD_DIR)/final.odb
write_def $::env(BUILD_DIR)/final.def
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $::env(BUILD_DIR)/final.v

# Timing of the final layout, with the parasitics read again after the output loads
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/final.spef
read_spef $::env(BUILD_DIR)/final.spef
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $::env(BUILD_DIR)/final.spef
report_stage final
