# Slice grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set die [$block getDieArea]
set core [$block getCoreArea]
set die_height [expr {[$die dy] / double($dbu)}]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 straps in VDD and VSS pairs, centred on M5 tracks
set m5_width 0.120
set m5_pitch $::env(PDN_M5_PITCH)
set m5_first [expr {0.012 + ceil(($core_left + 1.0 - 0.012) / 0.048) * 0.048}]
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch \
  -offset [expr {$m5_first - $core_left}] -starts_with POWER

# M6 straps alternate VDD and VSS at an even spacing, with a VDD strap on the block's
# horizontal centre line, so the set maps onto itself with every strap on its own net when
# the block is mirrored about the x axis. The top's M7 stripes then cross the same straps
# in both orientations. The set ends as far above the centre line as below it: each net's
# straps are counted, since the core's top edge, which lies on a row, may leave room for one
# more strap above than below.
set m6_width 0.288
set m6_pitch $::env(PDN_M6_PITCH)
set m6_half [expr {$m6_pitch / 2.0}]
set centre [expr {$die_height / 2.0}]
set m6_steps [expr {int(floor(($centre - $core_bottom - 1.0) / $m6_half))}]
set m6_first [expr {$centre - $m6_steps * $m6_half}]
# Strap j, from 0 to 2 * m6_steps, lies at m6_first + j * m6_half and is VDD when j and
# m6_steps are both even or both odd.
set vdd_first [expr {$m6_steps % 2}]
set vdd_count [expr {$m6_steps % 2 ? $m6_steps : $m6_steps + 1}]
set vss_count [expr {2 * $m6_steps + 1 - $vdd_count}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -nets VDD \
  -offset [expr {$m6_first + $vdd_first * $m6_half - $core_bottom}] -number_of_straps $vdd_count
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -nets VSS \
  -offset [expr {$m6_first + (1 - $vdd_first) * $m6_half - $core_bottom}] -number_of_straps $vss_count

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs
# Their supply pins are M4 bars across the whole macro. The core's M5 straps run over them,
# and the vias below the straps join the bars.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeregfile_128x64} \
  -halo $::env(MACRO_PLACE_HALO)
add_pdn_connect -grid sram -layers {M4 M5}
