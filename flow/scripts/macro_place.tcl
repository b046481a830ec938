# SRAM placement in the south band

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr { double([$core xMin]) / $dbu }]
set core_y [expr { double([$core yMin]) / $dbu }]

proc sram { path } {
  set inst [[ord::get_db_block] findInst $path]
  if { $inst == "NULL" } {
    utl::error FLW 920 "no SRAM instance $path"
  }
  return $inst
}

# Two rows of five macros. Pairs 0 to 2 fill columns 1 to 3,
# low word below and high word above. The high words are mirrored so that their write ports face
# the top channel and their read ports the middle one. Pair 3 is the bottom row of columns 4 and
# 5, and the event macros above it are not mirrored, so that the drain reads them from the top
# channel.
# column row instance orientation
set layout {
  1 bottom u_raw_buffer.u_pair0_lo.u_macro      R0
  1 top    u_raw_buffer.u_pair0_hi.u_macro      MX
  2 bottom u_raw_buffer.u_pair1_lo.u_macro      R0
  2 top    u_raw_buffer.u_pair1_hi.u_macro      MX
  3 bottom u_raw_buffer.u_pair2_lo.u_macro      R0
  3 top    u_raw_buffer.u_pair2_hi.u_macro      MX
  4 bottom u_raw_buffer.u_pair3_lo.u_macro      R0
  4 top    u_event_buffer.u_ram_even.u_macro    R0
  5 bottom u_raw_buffer.u_pair3_hi.u_macro      R0
  5 top    u_event_buffer.u_ram_odd.u_macro     R0
}

set master [[sram u_raw_buffer.u_pair0_lo.u_macro] getMaster]
set width [expr { double([$master getWidth]) / $dbu }]
set height [expr { double([$master getHeight]) / $dbu }]

# Columns
# The column pitch is the macro width plus 60 um, rounded up to the met4 pitch (0.92 um), so that
# every column starts on the same track offset as the first.
set column_pitch [expr { ceil(($width + 60.0) / 0.92) * 0.92 }]

# West strip
# Column 1 stands 40.48 um (88 sites) off the core's west edge rather than flush with it. Its
# port-0 address pins face west, and their drivers must sit within about 30 um of them for the
# macro's slew limit; flush, the nearest rows were 149 to 206 um away.
set west_strip 40.48

# Rows
# A row starts 0.15 um above a met3 track (tracks at 0.34 + k * 0.68 um), which puts all 16 met3
# pins of the macro on tracks in either orientation. Of the first eleven such places above the
# channel, the one whose top edge lies closest to 0.8 um above the 6.9 um global routing grid is
# taken, an offset at which this macro is known to route cleanly. The channel below each row is
# at least 100 um at the bottom and 200 um in the middle. The top channel, under the notch, takes
# the rest.
proc row_bottom { lowest height } {
  set first [expr { int(ceil(($lowest - 0.49) / 0.68)) }]
  set best {}
  for { set track $first } { $track < $first + 11 } { incr track } {
    set y [expr { 0.49 + $track * 0.68 }]
    set error [expr { abs(fmod($y + $height, 6.9) - 0.8) }]
    if { $best == {} || $error < [lindex $best 0] } {
      set best [list $error $y]
    }
  }
  return [expr { round([lindex $best 1] * 200) / 200.0 }]
}
set bottom_y [row_bottom [expr { $core_y + 100 }] $height]
set top_y [row_bottom [expr { $bottom_y + $height + 200 }] $height]
puts [format "SRAM rows at y = %.3f and %.3f um, column pitch %.2f um" $bottom_y $top_y $column_pitch]

# Wide gap between columns 2 and 3
# The raw writer sits in the top channel west of this gap, so the write data and address of the
# bottom macros of pairs 2 and 3 and the builder's nets to the top channel all cross the top row
# here. At 60 um it ended global routing with up to 585 gcell edges above capacity (r13). It is
# made 27.6 um (30 met4 pitches) wider, from the east strip, which keeps 30 um for the drivers of
# the last column's east-facing address pins.
set wide_gap 27.6
set column_x {}
for { set column 1 } { $column <= 5 } { incr column } {
  set x [expr { $core_x + $west_strip + ($column - 1) * $column_pitch }]
  if { $column > 2 } {
    set x [expr { $x + $wide_gap }]
  }
  lappend column_x $x
}

foreach { column row path orientation } $layout {
  set x [lindex $column_x [expr { $column - 1 }]]
  set y [expr { $row == "bottom" ? $bottom_y : $top_y }]
  place_macro -macro_name $path -location [list $x $y] -orientation $orientation -exact
  [sram $path] setPlacementStatus FIRM
}

# Soft blockages over the gaps between columns
# The global placer would fill the gaps with logic and leave no room for the wires that leave
# the macros there. Soft blockages keep it out, while the pin drivers and repair buffers can
# still go in.
foreach y [list $bottom_y $top_y] {
  for { set column 1 } { $column < 5 } { incr column } {
    set left [expr { [lindex $column_x [expr { $column - 1 }]] + $width }]
    set right [lindex $column_x $column]
    create_blockage -region [list $left $y $right [expr { $y + $height }]] -soft
  }
}
