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

# Memory pins
# Each port's pins are spread evenly over the M7 tracks of its own half of a south slice,
# ports 0 and 2 over slice 0 and ports 1 and 3 over slice 1, and kept off the tracks of the M7
# stripes, which the grid lays out as below or has laid already. No layer under M7 is open over a slice, so each
# wire must come straight down its own track from the spine.
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set stripe_first [expr {0.016 + ceil(($core_left + 1.0 - 0.016) / 0.064) * 0.064}]
set stripes {}
for {set x $stripe_first} {$x < $die_width} {set x [expr {$x + $::env(PDN_M7_PITCH) / 2.0}]} {
  lappend stripes $x
}
# Once the grid stands, its other M7 wires near the south edge count too
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7" && [$box yMin] < 10 * $dbu} {
        lappend stripes [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
}
proc free_tracks {from to stripes} {
  set tracks {}
  for {set track [expr {int(ceil(($from - 0.016) / 0.064))}]} {0.016 + $track * 0.064 <= $to} {incr track} {
    set x [expr {0.016 + $track * 0.064}]
    set free 1
    foreach stripe $stripes {
      if {abs($x - $stripe) < 0.352} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend tracks $x
    }
  }
  return $tracks
}

set south_slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dcoh_slice" && [[$inst getBBox] yMin] < [$die dy] / 2} {
    lappend south_slices [list [[$inst getBBox] xMin] $inst]
  }
}
set south_slices [lmap entry [lsort -integer -index 0 $south_slices] {lindex $entry 1}]

set memory [ports_like {mc_*}]
set widths [dict create]
foreach name $memory {
  dict incr widths [regsub {\[\d+\]$} $name ""]
}
set by_port [dict create]
foreach name [lsort -dictionary $memory] {
  regexp {^(.*)\[(\d+)\]$} $name -> base index
  dict lappend by_port [expr {$index / ([dict get $widths $base] / 4)}] $name
}
dict for {port names} $by_port {
  set box [[lindex $south_slices [expr {$port % 2}]] getBBox]
  set half [expr {[$box dx] / 2.0 / $dbu}]
  set from [expr {[$box xMin] / double($dbu) + ($port / 2) * $half + 1.0}]
  set tracks [free_tracks $from [expr {$from + $half - 2.0}] $stripes]
  if {[llength $tracks] < [llength $names]} {
    error "memory port $port: [llength $names] pins for [llength $tracks] free M7 tracks"
  }
  set step [expr {double([llength $tracks]) / [llength $names]}]
  set index 0
  foreach name $names {
    set x [lindex $tracks [expr {int($index * $step)}]]
    place_pin -pin_name $name -layer M7 -location [list $x 0] -pin_size {0.032 0.070} -force_to_die_boundary
    incr index
  }
}

# Accelerator ports west and host link east, both at the spine, the other south pins at the
# channel between slices 0 and 1
set west [ports_like {acc_*}]
set east [ports_like {h2d_* d2h_*}]
set south {}
foreach name [ports_like *] {
  if {$name ni $west && $name ni $east && $name ni $memory} {
    lappend south $name
  }
}
set channel_west [expr {[[[lindex $south_slices 0] getBBox] xMax] / double($dbu)}]
set channel_east [expr {[[[lindex $south_slices 1] getBBox] xMin] / double($dbu)}]
set_io_pin_constraint -pin_names $west -region left:[format %.3f $spine_bottom]-[format %.3f $spine_top]
set_io_pin_constraint -pin_names $east -region right:[format %.3f $spine_bottom]-[format %.3f $spine_top]
set_io_pin_constraint -pin_names $south -region bottom:[format %.3f $channel_west]-[format %.3f $channel_east]

# The clock enters below the channel between slices 0 and 1, where its trunk starts, on the
# free M7 track nearest the middle
set middle [expr {$die_width / 2.0}]
set nearest {}
foreach x [free_tracks [expr {$middle - 2.0}] [expr {$middle + 2.0}] $stripes] {
  lappend nearest [list [expr {abs($x - $middle)}] $x]
}
foreach name $::env(CLOCK_PIN_CENTER) {
  place_pin -pin_name $name -layer M7 -location [list [lindex [lsort -real -index 0 $nearest] 0 1] 0] \
    -force_to_die_boundary
}

place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -corner_avoidance 2 \
  -min_distance $::env(PIN_MIN_DISTANCE) -min_distance_in_tracks
