# Abstract of the block for the level above, from its placed or its routed layout

set abstract_dir $::env(BUILD_DIR)/abstract
file mkdir $abstract_dir
set design $::env(DESIGN_NAME)
set corner $::env(CORNER)

# Timing view
# A view is written in a session with one corner loaded, or the fast view takes the slow
# corner's clock-to-output. The SDC copy leaves out set_driving_cell, which would count the
# clock port's driving cell into every arc.
set source_sdc [open $::env(SDC_FILE)]
set view_sdc [open $abstract_dir/$design.view.sdc w]
foreach line [split [read $source_sdc] "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $view_sdc $line
  }
}
close $source_sdc
close $view_sdc
set ::env(SDC_FILE) ""
set ::env(LOAD_DB) $::env(BUILD_DIR)/$::env(SLICE_VIEW_STAGE).odb
source $::env(FLOW_DIR)/load.tcl

# The routed block is timed on extracted wires with its clock tree. The parasitics are read
# again after the constraints, which set the output loads.
if {$::env(SLICE_VIEW_STAGE) eq "place"} {
  read_sdc $abstract_dir/$design.view.sdc
  estimate_parasitics -placement
} else {
  set spef $abstract_dir/$design.spef
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $abstract_dir/$design.view.sdc
  set_propagated_clock [all_clocks]
  read_spef $spef
}
write_timing_model -library_name ${design}_$corner -cell_name $design $abstract_dir/${design}_$corner.lib

# LEF
# Layers in use are closed over the whole block. Bands that the floorplan keeps free of
# signal wiring are then opened again, so that the top can route across them.
if {$corner eq "slow"} {
  set lef_file $abstract_dir/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef_file.full
  set die [$block getDieArea]
  set bands [dict create]
  foreach obstruction [$block getObstructions] {
    if {[$obstruction isExceptPGNetsObstruction]} {
      set box [$obstruction getBBox]
      dict set bands [[$box getTechLayer] getName] [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        expr {$value / double($dbu)}
      }]
    }
  }

  set full [open $lef_file.full]
  set lef [open $lef_file w]
  set in_obs 0
  set layer ""
  foreach line [split [read $full] "\n"] {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    }
    if {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      puts $lef $line
      continue
    }
    if {$in_obs && [dict exists $bands $layer] && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
      lassign [dict get $bands $layer] band_x1 band_y1 band_x2 band_y2
      set pieces [list \
        [list $x1 $y1 $x2 [expr {min($y2, $band_y1)}]] \
        [list $x1 [expr {max($y1, $band_y2)}] $x2 $y2] \
        [list $x1 [expr {max($y1, $band_y1)}] [expr {min($x2, $band_x1)}] [expr {min($y2, $band_y2)}]] \
        [list [expr {max($x1, $band_x2)}] [expr {max($y1, $band_y1)}] $x2 [expr {min($y2, $band_y2)}]]]
      foreach piece $pieces {
        lassign $piece px1 py1 px2 py2
        if {$px2 > $px1 && $py2 > $py1} {
          puts $lef [format "     RECT  %.3f %.3f %.3f %.3f ;" $px1 $py1 $px2 $py2]
        }
      }
      continue
    }
    puts $lef $line
  }
  close $full
  close $lef
  file delete $lef_file.full
}
