# Port buffers and nets under case analysis

# Input ports with no buffer at their pin
# Every input port that switches, clocks aside, meets a buffer at its pin. The flow's buffer
# command leaves out inputs under case analysis, and the timing-driven placement's own repair
# can take a port's buffer out again (run r17: mc_wb_credit[2] of the top), so the inputs are
# checked one by one.
proc bare_input_ports {} {
  set block [ord::get_db_block]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set bare {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend bare $bterm
        break
      }
    }
  }
  return $bare
}

# A buffer for each bare input port, named after the port; returns their number.
proc buffer_bare_inputs {} {
  set port_buffer [get_name [lindex [get_lib_cells */$::env(PORT_BUFFER)] 0]]
  set bare [bare_input_ports]
  foreach bterm $bare {
    set name [regsub -all {\W} [$bterm getName] _]
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell $port_buffer \
      -buffer_name ${name}_buffer -net_name ${name}_buffered
  }
  return [llength $bare]
}

# Port buffers held
# The buffer on each port's pin is held (do-not-touch) from placement on, so that no later
# repair takes it out for the slack of the port's path: timing repair after the clock tree
# took out 16 of the top's input port buffers in a trial of the flow, which the placement
# stage had put back.
proc hold_port_buffers {} {
  set block [ord::get_db_block]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set held 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in $clock_ports} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        incr held
      }
    }
  }
  return $held
}

# A command with test_mode free
# The flow's constraints hold test_mode at 0 by case analysis. The electrical repair and the
# limit counts leave a net under case analysis alone, while sign-off judges its slew in every
# mode (run r17: the top's test_mode net at 0.356 ns against 0.32 at the slow corner), so the
# case analysis is lifted while they run and set again after.
proc with_test_mode_free {body} {
  set held [get_ports -quiet test_mode]
  if {[llength $held]} {
    unset_case_analysis $held
  }
  set status [catch {uplevel 1 $body} result options]
  if {[llength $held]} {
    set_case_analysis 0 $held
  }
  return -options $options $result
}
