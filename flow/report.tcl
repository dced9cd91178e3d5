# Timing summary of a stage in reports/STAGE_summary.rpt, paths in reports/STAGE_timing.rpt

proc report_stage {stage} {
  set reports $::env(BUILD_DIR)/reports
  set timing $reports/${stage}_timing.rpt
  set scenes [lmap scene [sta::scenes] {$scene name}]

  report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $timing
  report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 >> $timing
  with_test_mode_free {
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
  }
  report_clock_latency >> $timing
  report_clock_skew >> $timing
  report_clock_skew -hold >> $timing

  set summary [open $reports/${stage}_summary.rpt w]
  foreach scene $scenes {
    puts $summary [format "%-20s %-6s setup slack %7.1f tns %9.1f   hold slack %7.1f tns %9.1f ps" \
      $stage $scene [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
      [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
  }
  with_test_mode_free {
    puts $summary [format "%-20s limit violations: slew %d, capacitance %d, fanout %d" $stage \
      [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
      [sta::max_fanout_violation_count]]
  }
  puts $summary [format "%-20s input ports without a buffer: %d" $stage [llength [bare_input_ports]]]
  set cells 0
  set area 0.0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  puts $summary [format "%-20s cells %d, cell area %.1f um2" $stage $cells $area]

  # Mean clock arrival at the registers, as the port budgets see it
  if {[info exists ::clock_tree_built] && [info commands mean_clock_arrival] ne ""} {
    foreach clock [all_clocks] {
      set means [lmap scene $scenes {format "%s %.1f" $scene [mean_clock_arrival [get_name $clock] $scene]}]
      puts $summary [format "%-20s %-8s mean arrival %s ps" $stage [get_name $clock] [join $means ", "]]
    }
  }
  close $summary
}
