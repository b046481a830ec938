# Shift-mode balance of the three clock trees
# In shift mode clk_scan drives all three trees through the root muxes. The readout and reference
# trees are far smaller than the core tree and reach their registers earlier, so the clk_scan
# branch into each of their muxes gets a chain of clock buffers that makes up the difference at
# the slow corner. The chain lies ahead of the mux, so the functional latency stays as built. Each
# new stage is legalized before the chain is timed, since unplaced it read 0.3 ns short.

set balance_cell sky130_fd_sc_hd__clkbuf_2
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Mean latency of a clock's registers at a corner, midway between early and late
proc mean_latency { clock corner } {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if { [get_property [$pin instance] is_macro] } {
      continue
    }
    with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
    if { [regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late] } {
      set sum [expr { $sum + ($early + $late) / 2 }]
      incr count
    }
  }
  return [expr { $sum / $count }]
}

# Arrival of clk_scan at a pin, by a clock that lives only for this measurement
proc scan_arrival { pin corner } {
  create_clock -name scan_balance_probe -period 40 [get_ports clk_scan]
  set_propagated_clock [get_clocks scan_balance_probe]
  with_output_to_variable text { report_arrival -scene $corner -digits 4 [get_pins $pin] }
  delete_clock [get_clocks scan_balance_probe]
  regexp {\(scan_balance_probe \^\) r (\S+):(\S+)} $text -> early late
  return [expr { ($early + $late) / 2 }]
}

estimate_parasitics -placement
set core_latency [mean_latency clk_core slow]

foreach { domain clock } { ro clk_ro ref clk_ref } {
  set mux u_root_${domain}.u_mux.u_cell
  set mux_inst [$block findInst $mux]
  set target [expr { $core_latency - [mean_latency $clock slow] }]
  set box [$mux_inst getBBox]
  set x [expr { double([$box xMin]) / $dbu }]
  set y [expr { double([$box yMin]) / $dbu }]

  # The mux is dont_touch, and would refuse a new driver on its scan input.
  $mux_inst setDoNotTouch 0
  set load [get_pins $mux/A1]
  set delay 0.0
  set chain {}
  set step 0.0
  while { $delay + $step / 2 < $target } {
    set buffer [insert_buffer -buffer_cell $balance_cell -load_pins $load -location [list $x $y] \
      -buffer_name scan_balance_${domain} -net_name scan_balance_${domain}]
    lappend chain $buffer
    set load [get_pins -of_objects $buffer -filter "direction == input"]
    detailed_placement
    estimate_parasitics -placement
    set previous $delay
    set delay [expr { [scan_arrival $mux/A1 slow] - [scan_arrival u_root_core.u_mux.u_cell/A1 slow] }]
    set step [expr { $delay - $previous }]
    if { [llength $chain] == 40 } {
      utl::error FLW 950 "clk_$domain: 40 stages give only $delay ns of $target ns"
    }
  }
  $mux_inst setDoNotTouch 1

  # Repair must leave the chain as it is, since no functional clock reaches it.
  foreach buffer $chain {
    set_dont_touch $buffer
    set_dont_touch [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
  }
  puts [format "scan clock balance: clk_%s %d stages, %.3f ns for %.3f ns at the slow corner" \
    $domain [llength $chain] $delay $target]
}
