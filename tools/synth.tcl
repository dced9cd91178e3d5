# Synthesis of one level at the slow corner, with its settings in SYNTH_* (tools.mk)

set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
set_thread_count $env(SYNTH_THREADS)

# libraries
# The flop flavour's libraries come first, and the macros' last, because the first file
# sets the time unit (ps).
read_liberty {*}$env(SYNTH_LIBS)
set_dont_use $env(SYNTH_DONT_USE)

# design
set options {}
foreach parameter $env(SYNTH_PARAMETERS) {
  lappend options -parameter $parameter
}
foreach box $env(SYNTH_BLACKBOXES) {
  lappend options -blackbox $box
}
read_rtl -top $top {*}$options {*}$env(SYNTH_FILES)

# registers as written
# The rtl check of sign-off pairs registers by name with the RTL, so constant and equal
# registers stay, and each holds its own value, never the complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# constraints
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Port delays count from the registers' mean clock arrival, so the clock tree's depth is
# kept out of port paths.
set_layout_estimate -figures {latency 0}

# build
synthesize -effort $env(SYNTH_EFFORT) -stages $out/stages

# reports
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 50 -format end > $out/endpoints.txt
report_checks -path_count 10 > $out/paths.txt
report_cell_usage -flat > $out/cells.txt
report_check_types > $out/limits.txt
write_register_record $out/registers.tsv

# flavour share, macros left out
set counts [dict create]
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  if {[regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavour]} {
    dict incr counts $flavour
  }
}
set total 0
dict for {flavour count} $counts {
  incr total $count
}
set share [open $out/share.txt w]
dict for {flavour count} $counts {
  puts $share [format "%-3s %7d %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
puts $share [format "all %7d" $total]
close $share
set slvt [expr {[dict exists $counts SL] ? 100.0 * [dict get $counts SL] / $total : 0.0}]
puts [format "SLVT share %.1f%% of %d cells" $slvt $total]

write_netlist $env(SYNTH_NETLIST)

if {$slvt > $env(SYNTH_SLVT_LIMIT)} {
  puts "Error: SLVT share [format %.1f $slvt]% is over $env(SYNTH_SLVT_LIMIT)%"
  exit 1
}
