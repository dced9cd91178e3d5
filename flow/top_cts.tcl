# Top clock trees

# Register clock
# csr_clk is timed with clk as one clock, so its registers must see the core tree's mean
# arrival at the top's own registers. Its tree is built short and then padded at the root,
# one buffer at a time, until it comes nearest to that arrival.
set ::clock_tree_built 1
estimate_parasitics -placement
set core_arrival [mean_clock_arrival clk slow]
set pad_master $::env(CLOCK_PAD_CELL)

# A pad that overshoots by more than the gap it closed is taken out again
proc remove_pad {pad} {
  set input [[$pad findITerm A] getNet]
  set output [[$pad findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $pad} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output
  estimate_parasitics -placement
}

set register_pads 0
set register_arrival [mean_clock_arrival csr_clk slow]
while {$core_arrival > $register_arrival} {
  set port_net [[$block findBTerm csr_clk] getNet]
  set pad [insert_buffer -net [$port_net getName] -buffer_cell $pad_master -buffer_name csr_clk_pad \
    -net_name csr_clk_pad]
  estimate_parasitics -placement
  set previous $register_arrival
  set register_arrival [mean_clock_arrival csr_clk slow]
  if {$register_arrival <= $previous} {
    error "a pad buffer on csr_clk added no delay"
  }
  if {$register_arrival - $core_arrival > $core_arrival - $previous} {
    remove_pad [$block findInst [get_name $pad]]
    set register_arrival $previous
    break
  }
  incr register_pads
}

# Slice clocks
# The slices' registers must see the same mean arrival as the top's own. Each slice's clock pin
# is padded, one buffer at a time, until its arrival and the mean insertion delay of the
# slice's view (halfway between its early and late clock tree paths) come nearest to it.
proc view_insertion {lib_file pin_name} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin_name\")" $text]
  set times {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $type" $text $start]
    regexp -start $at {values\("([\d.]+)} $text -> value
    lappend times $value
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

proc pin_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([\d.]+):([\d.]+)} $text -> early late]} {
    error "no rising clk arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

set insertion [view_insertion [string map {@CORNER@ slow} $::env(SLICE_VIEW)] clk]
set slice_pads [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dcoh_slice"} {
    continue
  }
  set pin [get_pins [$inst getName]/clk]
  set pads 0
  set target [expr {$core_arrival - $insertion}]
  set arrival [pin_arrival $pin slow]
  while {$target > $arrival} {
    set name [regsub -all {\W+} [$inst getName] _]
    set pad [insert_buffer -load_pins [get_full_name $pin] -buffer_cell $pad_master \
      -buffer_name ${name}_clock_pad -net_name ${name}_clock_pad]
    estimate_parasitics -placement
    set previous $arrival
    set arrival [pin_arrival $pin slow]
    if {$arrival <= $previous} {
      error "a pad buffer at [get_full_name $pin] added no delay"
    }
    if {$arrival - $target > $target - $previous} {
      remove_pad [$block findInst [get_name $pad]]
      set arrival $previous
      break
    }
    incr pads
  }
  dict set slice_pads [$inst getName] [list $pads $arrival]
}

set pad_report [open $reports/cts_register_clock.rpt w]
puts $pad_report [format "slice view insertion (slow, mean) %.1f ps" $insertion]
dict for {name entry} $slice_pads {
  lassign $entry pads arrival
  puts $pad_report [format "%-20s clk pad %2d x %s, pin arrival %6.1f ps, registers %6.1f ps" $name $pads \
    $pad_master $arrival [expr {$arrival + $insertion}]]
}
puts $pad_report "csr_clk root pad: $register_pads x $pad_master"
foreach scene {slow fast} {
  set core [mean_clock_arrival clk $scene]
  set register [mean_clock_arrival csr_clk $scene]
  puts $pad_report [format "%-5s clk mean arrival %6.1f ps, csr_clk %6.1f ps, skew %5.1f ps" \
    $scene $core $register [expr {$register - $core}]]
}
close $pad_report
report_clock_latency -include_internal_latency -clock {clk wrck} >> $reports/cts_register_clock.rpt
