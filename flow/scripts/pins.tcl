# Pin placement by interface and edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Inner corner of the L
# It is the one vertex of the die polygon that lies on neither side of the bounding box.
set die [$block getDieArea]
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  if { $x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax] } {
    set corner_x [expr { double($x) / $dbu }]
    set corner_y [expr { double($y) / $dbu }]
  }
}
puts "inner corner of the L at ($corner_x, $corner_y)"

# Pins on the west edge and on the notch's west-facing edge are horizontal met3 shapes, those on
# the south edge and on the notch's north-facing edge are vertical met2 shapes. Each is 1.6 um
# long, on a routing track, and lies inside the die with one end on its edge.
proc on_track { value pitch offset } {
  return [expr { $offset + round(($value - $offset) / $pitch) * $pitch }]
}

proc port_names { patterns } {
  set names {}
  foreach pattern $patterns {
    set ports [get_ports $pattern]
    if { [llength $ports] == 0 } {
      utl::error FLW 901 "no port matches $pattern"
    }
    # Buses go in bit order, lowest first.
    set bits {}
    foreach port $ports {
      lappend bits [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $bits]
  }
  return $names
}

# Vertical edge at edge_x, pins upward from y_start; inward is 1 or -1
proc pins_on_vertical_edge { names edge_x inward y_start pitch } {
  set x [expr { $edge_x + $inward * 0.8 }]
  set y $y_start
  foreach name $names {
    place_pin -pin_name $name -layer met3 -pin_size {1.6 0.3} \
      -location [list $x [on_track $y 0.68 0.34]]
    set y [expr { $y + $pitch }]
  }
}

# Horizontal edge at edge_y, pins eastward from x_start
proc pins_on_horizontal_edge { names edge_y inward x_start pitch } {
  set y [expr { $edge_y + $inward * 0.8 }]
  set x $x_start
  foreach name $names {
    place_pin -pin_name $name -layer met2 -pin_size {0.28 1.6} \
      -location [list [on_track $x 0.46 0.23] $y]
    set x [expr { $x + $pitch }]
  }
}

# Samples
# The sample bus enters on the west edge, centered on the height of the inner corner, where the
# west arm meets the south band. Four met3 tracks apart, it spans about 570 um.
set samples [port_names {smp_frame smp_data[*]}]
set sample_pitch 2.72
set sample_start [expr { $corner_y - [llength $samples] * $sample_pitch / 2 }]
pins_on_vertical_edge $samples 0 1 $sample_start $sample_pitch

# Notch, west-facing edge
# Clocks, resets and the PLL status come first, next to the inner corner and the clock roots,
# then the fast commands and the trigger word.
set core_side [port_names {clk_core clk_ref clk_scan rst_core_n rst_ref_n pll_lock}]
set commands [port_names {fc_data[*]}]
set trigger [port_names {trig_valid trig_busy trig_word[*]}]
pins_on_vertical_edge $core_side $corner_x -1 [expr { $corner_y + 20 }] 10
pins_on_vertical_edge [concat $commands $trigger] $corner_x -1 [expr { $corner_y + 100 }] 10

# Notch, north-facing edge
set readout_side [port_names {clk_ro rst_ro_n ser_trained}]
set readout [port_names {ro_ready ro_valid ro_sop ro_eop ro_data[*]}]
pins_on_horizontal_edge $readout_side $corner_y -1 [expr { $corner_x + 20 }] 10
pins_on_horizontal_edge $readout $corner_y -1 [expr { $corner_x + 80 }] 10

# Scan
# Each chain's input and output sit side by side on the south edge, below the inner corner.
set scan [port_names {scan_mode scan_en}]
for { set chain 0 } { $chain < 8 } { incr chain } {
  lappend scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set scan_start [expr { $corner_x - [llength $scan] * 10 / 2 }]
pins_on_horizontal_edge $scan 0 1 $scan_start 10

# Every port must have a pin by now.
set missing 0
foreach bterm [$block getBTerms] {
  if { [$bterm getFirstPinPlacementStatus] == "NONE" } {
    puts "port without a pin: [$bterm getName]"
    incr missing
  }
}
if { $missing > 0 } {
  utl::error FLW 902 "$missing ports have no pin"
}
