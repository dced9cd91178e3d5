# Top grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

# Bumps
# A 50 um array centred on the die, VDD and VSS alternating along rows and columns
set bump_pitch $::env(BUMP_PITCH)
set columns [expr {int(floor($die_width / $bump_pitch))}]
set rows [expr {int(floor($die_height / $bump_pitch))}]
set first_column [expr {$die_width / 2.0 - ($columns - 1) * $bump_pitch / 2.0}]
set first_row [expr {$die_height / 2.0 - ($rows - 1) * $bump_pitch / 2.0}]

# The spine's M5 and M6 straps stay off the slices, where the top routes its buses across
# the slices' M6 bands. Keep-outs over the slices hold them off while the grid is built.
set ::pdn_keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dcoh_slice"} {
    set box [$inst getBBox]
    foreach layer {M5 M6} {
      lappend ::pdn_keepouts [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Spine straps, as in the slice
set m5_first [expr {0.012 + ceil(($core_left + 1.0 - 0.012) / 0.048) * 0.048}]
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch $::env(PDN_M5_PITCH) \
  -offset [expr {$m5_first - $core_left}] -starts_with POWER
set m6_first [expr {0.016 + ceil(($core_bottom + 1.0 - 0.016) / 0.064) * 0.064}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing [expr {$::env(PDN_M6_PITCH) / 2.0 - 0.288}] \
  -pitch $::env(PDN_M6_PITCH) -offset [expr {$m6_first - $core_bottom}] -starts_with POWER

# M7 stripes, centred on M7 tracks, over the slices and the spine alike. They run out to the
# die's edge, where the pin placer sees them and keeps the memory pins off their tracks: a
# pin under a stripe over a slice can't be reached, since no layer below M7 is open there.
set m7_width 0.544
set m7_pitch $::env(PDN_M7_PITCH)
set m7_first [expr {0.016 + ceil(($core_left + 1.0 - 0.016) / 0.064) * 0.064}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2.0 - $m7_width}] \
  -pitch $m7_pitch -offset [expr {$m7_first - $core_left}] -starts_with POWER -extend_to_boundary

# Mesh
# M8 and M9 alternate VDD and VSS evenly, with a VDD and VSS pair centred on every bump row
# and column, so that every bump lands on stripes of its own net. The top routes no signal
# above M7, so the mesh can be dense: the thin M8 and M9 carry the current of all four slices
# from the bumps.
# Stripes of 1 um and wider need 1 um of spacing.
set mesh_width 1.5
set mesh_pitch $::env(PDN_MESH_PITCH)
set mesh_spacing [expr {$mesh_pitch / 2.0 - $mesh_width}]
set pair_offset [expr {($mesh_width + $mesh_spacing) / 2.0}]
set m9_first [expr {$first_column - $pair_offset - floor(($first_column - $pair_offset - $core_left - $mesh_width) / $mesh_pitch) * $mesh_pitch}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset [expr {$m9_first - $core_left}] -starts_with POWER
set m8_first [expr {$first_row - $pair_offset - floor(($first_row - $pair_offset - $core_bottom - $mesh_width) / $mesh_pitch) * $mesh_pitch}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset [expr {$m8_first - $core_bottom}] -starts_with POWER

# Vias above M6 are spread to the cut spacing of the design rules, which the default
# arrays break
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Slices, joined at their M6 straps
define_pdn_grid -name slices -voltage_domains CORE -macro -cells dcoh_slice -halo $::env(MACRO_PLACE_HALO)
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# Recall SRAMs, joined at their M4 bars
define_pdn_grid -name recall -voltage_domains CORE -macro -cells fakeram7_64x256 -halo $::env(MACRO_PLACE_HALO)
add_pdn_connect -grid recall -layers {M4 M5}

# Bumps for the sign-off feed points, which the grid stage writes once the stripes are built
set ::bumps {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set net_name [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    lappend ::bumps [list $net_name [expr {round(($first_column + $column * $bump_pitch) * $dbu)}] \
      [expr {round(($first_row + $row * $bump_pitch) * $dbu)}]]
  }
}
puts "bumps: $columns x $rows at $bump_pitch um, first at ([format %.3f $first_column], [format %.3f $first_row])"
