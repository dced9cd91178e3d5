# Top floorplan

set slices [macros_of dcoh_slice]
if {[llength $slices] != 4} {
  error "expected four dcoh_slice, found [llength $slices]"
}
set recalls [macros_of fakeram7_64x256]
if {[llength $recalls] != 2} {
  error "expected two fakeram7_64x256, found [llength $recalls]"
}
set slice_master [[ord::get_db] findMaster dcoh_slice]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
set recall_master [[ord::get_db] findMaster fakeram7_64x256]
set recall_width [expr {[$recall_master getWidth] / double($dbu)}]
set recall_height [expr {[$recall_master getHeight] / double($dbu)}]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# Outline
# Slices 0 and 1 form the south row and 2 and 3 the north row, each pair split by a narrow
# channel. Slice origins lie on a 0.192 um grid, which holds the slices' M5 pins and M6
# straps on the top's tracks in both orientations. The spine holds the top's own cells at
# its own utilization, and at least the recall SRAMs with their halos.
set edge $::env(EDGE_MARGIN)
set east_x [expr {ceil(($edge + $slice_width + $::env(SLICE_CHANNEL)) / 0.192) * 0.192}]
set width [expr {$east_x + $slice_width + $edge}]
set channel [expr {$east_x - $edge - $slice_width}]

set growth [expr {($::env(REPAIR_GROWTH_MARGIN) + $::env(TREE_GROWTH_MARGIN)) / 100.0}]
set recall_area [expr {[llength $recalls] * $recall_width * $recall_height}]
set own_area [expr {$cell_area * (1.0 + $growth) + $scan_growth + $recall_area}]
set spine [expr {$own_area / ($::env(CORE_UTILIZATION) / 100.0 * $width)}]
set spine [expr {max($spine, $recall_height + 2 * $halo_y + 4.32)}]
set spine [expr {0.032 + ceil(($spine - 0.032) / 0.064) * 0.064}]
set north_y [expr {$edge + $slice_height + $spine}]
set height [expr {$north_y + $slice_height + $edge}]

# The core is the whole die, since rows are cut around the slices anyway
set core_top [expr {floor($height / 0.270) * 0.270}]
set core_right [expr {floor($width / 0.054) * 0.054}]
initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list 0 0 $core_right $core_top] \
  -site $::env(PLACE_SITE)
source $platform/openRoad/make_tracks.tcl

set area_report [open $reports/floorplan_area.rpt w]
puts $area_report [format "slice outline         %10.3f x %.3f um" $slice_width $slice_height]
puts $area_report [format "channel between slices%10.3f um" $channel]
puts $area_report [format "top cell area         %10.1f um2" $cell_area]
puts $area_report [format "scan flop growth      %10.1f um2" $scan_growth]
puts $area_report [format "repair and tree       %10.1f %%" [expr {100 * $growth}]]
puts $area_report [format "recall SRAM area      %10.1f um2" $recall_area]
puts $area_report [format "spine utilization     %10.1f %%" $::env(CORE_UTILIZATION)]
puts $area_report [format "spine height          %10.3f um" $spine]
puts $area_report [format "die                   %10.3f x %.3f um" $width $height]
close $area_report

# Slices
# The north row is mirrored about the x axis, so that every slice's pin edge faces the spine.
place_macro -macro_name [lindex $slices 0] -location [list $edge $edge] -orientation R0 -exact
place_macro -macro_name [lindex $slices 1] -location [list $east_x $edge] -orientation R0 -exact
place_macro -macro_name [lindex $slices 2] -location [list $edge $north_y] -orientation MX -exact
place_macro -macro_name [lindex $slices 3] -location [list $east_x $north_y] -orientation MX -exact

# Channels between the slices
# The channel of each row holds wires alone, so its rows are cut out. A cell there could
# reach a pin over a slice only through the spine, because the slices close every layer but
# M7 and their own M6 band.
set channel_west [expr {round(($edge + $slice_width) * $dbu)}]
set channel_east [expr {round($east_x * $dbu)}]
set channel_rows [list 0 [expr {round(($edge + $slice_height) * $dbu)}] \
  [expr {round($north_y * $dbu)}] [expr {round($height * $dbu)}]]
foreach row [$block getRows] {
  set box [$row getBBox]
  set in_channel 0
  foreach {bottom top} $channel_rows {
    if {[$box yMin] < $top && [$box yMax] > $bottom} {
      set in_channel 1
    }
  }
  if {!$in_channel || [$box xMax] <= $channel_west || [$box xMin] >= $channel_east} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set west_sites [expr {($channel_west - [$box xMin]) / $site_width}]
  set east_start [expr {[$box xMin] + int(ceil(double($channel_east - [$box xMin]) / $site_width)) * $site_width}]
  set east_sites [expr {([$box xMax] - $east_start) / $site_width}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${name}_west $site [$box xMin] [$box yMin] $orient HORIZONTAL $west_sites $site_width
  odb::dbRow_create $block ${name}_east $site $east_start [$box yMin] $orient HORIZONTAL $east_sites $site_width
}

# Recall SRAMs
# Both face a channel in the middle of the spine with their pin edges, the west one mirrored.
set recall_y [snap [expr {$edge + $slice_height + ($spine - $recall_height) / 2.0}] 0 0.048]
set recall_west [snap [expr {$width / 2.0 - $::env(RECALL_CHANNEL) / 2.0 - $recall_width}] 0 0.054]
set recall_east [snap [expr {$width / 2.0 + $::env(RECALL_CHANNEL) / 2.0}] 0 0.054]
place_macro -macro_name [lindex $recalls 0] -location [list $recall_west $recall_y] -orientation MY -exact
place_macro -macro_name [lindex $recalls 1] -location [list $recall_east $recall_y] -orientation R0 -exact

# Halos
foreach name [concat $slices $recalls] {
  set inst [$block findInst $name]
  odb::dbBox_create $inst [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}] \
    [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}]
  $inst setPlacementStatus FIRM
}
