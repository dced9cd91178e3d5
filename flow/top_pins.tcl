# Top pins

set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set spine_bottom [expr {$::env(EDGE_MARGIN) + [[[ord::get_db] findMaster dcoh_slice] getHeight] / double($dbu)}]
set spine_top [expr {[$die dy] / double($dbu) - $spine_bottom}]

proc ports_like {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $name
        break
      }
    }
  }
  return $found
}

# Accelerator ports west and host link east, both at the spine, all others south
set west [ports_like {acc_*}]
set east [ports_like {h2d_* d2h_*}]
set south {}
foreach name [ports_like *] {
  if {$name ni $west && $name ni $east} {
    lappend south $name
  }
}
set_io_pin_constraint -pin_names $west -region left:[format %.3f $spine_bottom]-[format %.3f $spine_top]
set_io_pin_constraint -pin_names $east -region right:[format %.3f $spine_bottom]-[format %.3f $spine_top]
set_io_pin_constraint -pin_names $south -region bottom:*

# The clock enters below the channel between slices 0 and 1, where its trunk starts
foreach name $::env(CLOCK_PIN_CENTER) {
  place_pin -pin_name $name -layer [lindex $::env(IO_PLACER_V) 0] \
    -location [list [expr {0.016 + round(($die_width / 2.0 - 0.016) / 0.064) * 0.064}] 0] \
    -force_to_die_boundary
}

place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -corner_avoidance 2 \
  -min_distance $::env(PIN_MIN_DISTANCE) -min_distance_in_tracks
