# LEF abstract and netlists of the routed block

read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Rectangles that cover a rectilinear polygon, one band between each pair of neighbouring y values
proc polygon_bands { coordinates } {
  set count [expr { [llength $coordinates] / 2 }]
  set ys [lsort -real -unique [lmap { x y } $coordinates { set y }]]
  set bands {}
  foreach low [lrange $ys 0 end-1] high [lrange $ys 1 end] {
    set middle [expr { ($low + $high) / 2 }]
    set crossings {}
    for { set i 0 } { $i < $count } { incr i } {
      set j [expr { ($i + 1) % $count }]
      lassign [lrange $coordinates [expr { 2 * $i }] [expr { 2 * $i + 1 }]] ax ay
      lassign [lrange $coordinates [expr { 2 * $j }] [expr { 2 * $j + 1 }]] bx by
      if { $ax == $bx && ($ay < $middle) != ($by < $middle) } {
        lappend crossings $ax
      }
    }
    foreach { left right } [lsort -real $crossings] {
      lappend bands [list $left $low $right $high]
    }
  }
  return $bands
}

# Abstract
# The abstract blocks every layer in use over the die's bounding box, and LEF has only a
# rectangular SIZE. The notch is the top's to use, so each of those obstructions is cut back to
# the rectangles of the L.
set die {}
foreach point [[$block getDieAreaPolygon] getPoints] {
  foreach value $point {
    lappend die [expr { double($value) / $dbu }]
  }
}
set bands [polygon_bands $die]
set outline [$block getDieArea]
set bounds [lmap value [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]] {
  expr { $value / double($dbu) }
}]

set full $::env(OBJECTS_DIR)/handoff_abstract_box.lef
write_abstract_lef -bloat_occupied_layers $full
set channel [open $full r]
set lines [split [read $channel] \n]
close $channel

set obstruction 0
set cut 0
set abstract {}
foreach line $lines {
  switch -regexp -- $line {
    {^\s*OBS\s*$} { set obstruction 1 }
    {^\s*END\s*$} { set obstruction 0 }
  }
  if { $obstruction && [regexp {^(\s*)RECT\s+([-\d.\s]+);} $line -> indent box]
       && [llength $box] == 4
       && [tcl::mathop::+ {*}[lmap a $box b $bounds { expr { abs($a - $b) > 1e-6 } }]] == 0 } {
    foreach band $bands {
      lappend abstract [format "%sRECT %.3f %.3f %.3f %.3f ;" $indent {*}$band]
    }
    incr cut
    continue
  }
  lappend abstract $line
}
if { $cut == 0 } {
  error "no obstruction over the bounding box found in $full"
}
puts "obstructions on $cut layers cut back to [llength $bands] rectangles of the outline"

set channel [open $::env(HANDOFF_LEF) w]
puts -nonewline $channel [join $abstract \n]
close $channel

# Netlists
# Cells with supply pins alone (taps, decaps, fill) are left out. The antenna diodes stay, unlike
# in the flow's routed netlist, because the extracted parasitics load their pins.
set supply_only {}
foreach master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
  set signals 0
  foreach term [$master getMTerms] {
    if { [$term getSigType] ni { POWER GROUND } } {
      incr signals
    }
  }
  if { $signals == 0 } {
    lappend supply_only [$master getName]
  }
}
write_verilog -remove_cells $supply_only $::env(HANDOFF_NETLIST)
write_verilog -include_pwr_gnd -remove_cells $supply_only $::env(HANDOFF_POWER_NETLIST)
