# Slice pins

set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# Every signal pin on the north edge, which faces the spine
set signal_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signal_ports [$bterm getName]
  }
}
set_io_pin_constraint -pin_names $signal_ports -region top:*

# The clock enters at the middle of the edge, where the top's trunk ends
foreach name $::env(CLOCK_PIN_CENTER) {
  place_pin -pin_name $name -layer $::env(IO_PLACER_V) \
    -location [list [expr {round($die_width / 2.0 / 0.048) * 0.048 + 0.012}] $die_height] \
    -force_to_die_boundary
}

place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -corner_avoidance 2 \
  -min_distance $::env(PIN_MIN_DISTANCE) -min_distance_in_tracks
