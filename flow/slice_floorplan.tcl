# Slice floorplan

# Outline
# The core holds the netlist, the scan flops' extra area and allowances for repair and the
# clock tree at the target utilization. The height is snapped so that the M6 tracks map onto
# themselves when the block is mirrored about the x axis.
set growth [expr {($::env(REPAIR_GROWTH_MARGIN) + $::env(TREE_GROWTH_MARGIN)) / 100.0}]
set grown_area [expr {$cell_area * (1.0 + $growth) + $scan_growth + $macro_area}]
set core_needed [expr {$grown_area / ($::env(CORE_UTILIZATION) / 100.0)}]
set margin $::env(CORE_MARGIN)
lassign $::env(DIE_SNAP_Y) snap_offset snap_pitch
set side [expr {sqrt($core_needed) + 2 * $margin}]
set side [expr {$snap_offset + round(($side - $snap_offset) / $snap_pitch) * $snap_pitch}]
if {[info exists ::env(DIE_SIDE)]} {
  set side $::env(DIE_SIDE)
}

set row_height 0.270
set core_top [expr {$margin + floor(($side - 2 * $margin) / $row_height) * $row_height}]
set site_width 0.054
set core_right [expr {$margin + floor(($side - 2 * $margin) / $site_width) * $site_width}]
initialize_floorplan -die_area [list 0 0 $side $side] \
  -core_area [list $margin $margin $core_right $core_top] \
  -site $::env(PLACE_SITE)
source $platform/openRoad/make_tracks.tcl

set area_report [open $reports/floorplan_area.rpt w]
puts $area_report [format "netlist cell area     %10.1f um2" $cell_area]
puts $area_report [format "macro area            %10.1f um2" $macro_area]
puts $area_report [format "scan flop growth      %10.1f um2" $scan_growth]
puts $area_report [format "repair and tree       %10.1f %%" [expr {100 * $growth}]]
puts $area_report [format "grown area            %10.1f um2" $grown_area]
puts $area_report [format "target utilization    %10.1f %%" $::env(CORE_UTILIZATION)]
puts $area_report [format "core needed           %10.1f um2" $core_needed]
puts $area_report [format "die                   %10.3f x %.3f um" $side $side]
puts $area_report [format "core                  %10.3f x %.3f um" [expr {$core_right - $margin}] [expr {$core_top - $margin}]]
close $area_report

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# Bias SRAMs
# Bank 0 goes west and is mirrored, so that both banks face the channel between them
# with their pin edges. Bit select and bypass are placed in that channel. Macro origins sit
# on the site grid in x, and on both the row and the M4 track grids in y (2.16 um), which
# keeps the SRAMs' M4 pins on track.
set banks [macros_of fakeram_256x64]
if {[llength $banks] != 2} {
  error "expected two fakeram_256x64, found [llength $banks]"
}
set bank_master [[ord::get_db] findMaster fakeram_256x64]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set middle_x [expr {($core_left + $core_right) / 2.0}]
set middle_y [expr {($core_bottom + $core_top) / 2.0}]
set channel $::env(MACRO_CHANNEL)

set bank_y [snap [expr {$middle_y - $bank_height / 2.0}] 0 2.16]
set west_x [snap [expr {$middle_x - $channel / 2.0 - $bank_width}] $core_left 0.054]
set east_x [snap [expr {$middle_x + $channel / 2.0}] $core_left 0.054]
place_macro -macro_name [lindex $banks 0] -location [list $west_x $bank_y] -orientation MY -exact
place_macro -macro_name [lindex $banks 1] -location [list $east_x $bank_y] -orientation R0 -exact

# Queue SRAM
# Pins on its west edge face the queue logic, so it is placed unmirrored in the corner.
set queues [macros_of fakeregfile_128x64]
if {[llength $queues] != 1} {
  error "expected one fakeregfile_128x64, found [llength $queues]"
}
set queue_master [[ord::get_db] findMaster fakeregfile_128x64]
set queue_width [expr {[$queue_master getWidth] / double($dbu)}]
set queue_x [snap [expr {$core_right - $halo_x - $queue_width}] $core_left 0.054]
if {$queue_x + $queue_width > $core_right - $halo_x} {
  set queue_x [expr {$queue_x - 0.054}]
}
# The macro's supply bars are joined only by the core's M5 strap pairs that cross it, and the
# grid cuts a strap that runs in the macro's halo. The macro moves west until two pairs lie
# inside it, 1 um from its west edge, where the router reaches its pins on M4 from M5, and
# 0.5 um from its east edge. With 0.6 um at the pin edge, 313 spacing and short markers were
# left there after routing. The pairs are placed as the grid script places them: a VDD strap
# on the first M5 track 1 um inside the core, its VSS strap 0.192 um east, every
# PDN_M5_PITCH.
set m5_first [expr {0.012 + ceil(($core_left + 1.0 - 0.012) / 0.048) * 0.048}]
set m5_pitch $::env(PDN_M5_PITCH)
set pair_west -0.060
set pair_east 0.252
set last_pair [expr {int(floor(($queue_x + $queue_width - 0.5 - $pair_east - $m5_first) / $m5_pitch))}]
set pair_x [expr {$m5_first + ($last_pair - 1) * $m5_pitch}]
if {$pair_x + $pair_west < $queue_x + 1.0} {
  set queue_x [expr {$core_left + floor(($pair_x + $pair_west - 1.0 - $core_left) / 0.054) * 0.054}]
}
puts [format "queue SRAM at x %.3f um, M5 pairs at %.3f and %.3f um inside it" $queue_x $pair_x \
  [expr {$pair_x + $m5_pitch}]]
set queue_y [expr {ceil($core_bottom / 2.16) * 2.16}]
place_macro -macro_name [lindex $queues 0] -location [list $queue_x $queue_y] -orientation R0 -exact

# Halos
foreach name [concat $banks $queues] {
  set inst [$block findInst $name]
  odb::dbBox_create $inst [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}] \
    [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}]
  $inst setPlacementStatus FIRM
}
