# Power grid

set ::env(LOAD_DB) $::env(BUILD_DIR)/floorplan.odb
source $::env(FLOW_DIR)/load.tcl

# The grid generator keeps out of every routing obstruction, even one that is open to supply
# nets, so the floorplan's signal bands are lifted while it runs and put back after.
set bands {}
foreach obstruction [$block getObstructions] {
  if {[$obstruction isExceptPGNetsObstruction]} {
    set box [$obstruction getBBox]
    lappend bands [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbObstruction_destroy $obstruction
  }
}

source $::env(PDN_TCL)
pdngen

if {[info exists ::pdn_keepouts]} {
  foreach keepout $::pdn_keepouts {
    odb::dbObstruction_destroy $keepout
  }
}
foreach band $bands {
  [odb::dbObstruction_create $block {*}$band] setExceptPGNetsObstruction
}

check_power_grid -net VDD
check_power_grid -net VSS

# Straps that the top joins must be the same set, net by net, when the block is mirrored
# about the x axis
if {[info exists ::env(PDN_MIRROR_LAYER)]} {
  set die_height [[$block getDieArea] dy]
  foreach net_name {VDD VSS} {
    set centres {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $::env(PDN_MIRROR_LAYER)} {
          lappend centres [expr {[$box yMin] + [$box yMax]}]
        }
      }
    }
    set centres [lsort -integer -unique $centres]
    set mirrored [lsort -integer [lmap centre $centres {expr {2 * $die_height - $centre}}]]
    if {$centres ne $mirrored} {
      error "$::env(PDN_MIRROR_LAYER) straps of $net_name are not symmetric about the x axis"
    }
    puts "$net_name $::env(PDN_MIRROR_LAYER) straps: [llength $centres], symmetric about y = [expr {$die_height / 2.0 / $dbu}]"
  }
}

# Straps by layer
set grid_report [open $::env(BUILD_DIR)/reports/grid.rpt w]
puts $grid_report [format "%-6s %-4s %7s %8s %9s" layer net straps "width" "pitch"]
foreach layer_name {M5 M6 M7 M8 M9} {
  foreach net_name {VDD VSS} {
    set centres {}
    set width 0
    set horizontal [expr {[[[ord::get_db_tech] findLayer $layer_name] getDirection] eq "HORIZONTAL"}]
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
          lappend centres [expr {$horizontal ? [$box yMin] + [$box yMax] : [$box xMin] + [$box xMax]}]
          set width [expr {$horizontal ? [$box dy] : [$box dx]}]
        }
      }
    }
    set centres [lsort -integer -unique $centres]
    if {[llength $centres] == 0} {
      continue
    }
    set pitch [expr {[llength $centres] > 1 ? ([lindex $centres 1] - [lindex $centres 0]) / 2.0 / $dbu : 0}]
    puts $grid_report [format "%-6s %-4s %7d %8.3f %9.3f" $layer_name $net_name [llength $centres] \
      [expr {$width / double($dbu)}] $pitch]
  }
}

# Tracks that a bus crossing the block in one layer has left beside the straps
if {[info exists ::env(PDN_TRACK_BUDGET)]} {
  lassign $::env(PDN_TRACK_BUDGET) layer_name pattern
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set pitch [$layer getPitch]
  set spacing [$layer getSpacing]
  set die [$block getDieArea]
  set tracks [expr {[$die dx] / $pitch}]
  set blocked 0
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $layer && [$box dy] > [$die dy] / 2} {
          incr blocked [expr {int(ceil(([$box dx] + 2 * $spacing) / double($pitch)))}]
        }
      }
    }
  }
  set wires 0
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      incr wires
    }
  }
  puts $grid_report [format "%s tracks across the die %d, under straps %d, left %d, for %d %s wires" \
    $layer_name $tracks $blocked [expr {$tracks - $blocked}] $wires $pattern]
}
close $grid_report

write_db $::env(BUILD_DIR)/pdn.odb
write_def $::env(BUILD_DIR)/pdn.def

# Feed points for sign-off
# Each bump feeds every M9 stripe of its net that its pad covers, at points spread over the
# pad's height, on the stripes as built.
if {[info exists ::bumps]} {
  set pad [expr {$::env(BUMP_PAD) * $dbu}]
  set sources [open $::env(BUILD_DIR)/power_sources.toml w]
  puts $sources "# Bump feed points of $::env(DESIGN_NAME), written by flow/pdn.tcl"
  puts $sources "\[power\]"
  foreach net_name {VDD VSS} {
    set stripes {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
          lappend stripes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        }
      }
    }
    set points {}
    foreach bump $::bumps {
      lassign $bump bump_net x y
      if {$bump_net ne $net_name} {
        continue
      }
      set covered 0
      foreach stripe $stripes {
        lassign $stripe x1 x2 y1 y2
        if {$x1 >= $x - $pad / 2 && $x2 <= $x + $pad / 2 && $y1 <= $y - $pad / 2 && $y2 >= $y + $pad / 2} {
          incr covered
          foreach step {-0.375 -0.1875 0 0.1875 0.375} {
            lappend points [format {["M9", %.3f, %.3f]} [expr {($x1 + $x2) / 2.0 / $dbu}] \
              [expr {($y + $step * $pad) / $dbu}]]
          }
        }
      }
      if {$covered == 0} {
        error "no M9 stripe of $net_name lies under the bump at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"
      }
    }
    puts $sources "sources.$net_name = \[[join $points {, }]\]"
  }
  close $sources
}
