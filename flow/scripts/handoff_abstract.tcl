# LEF abstract and netlists of the routed block

read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Rectangles of a rectilinear polygon, one band between each pair of neighbouring y values
proc polygon_bands { points } {
  set count [llength $points]
  set ys [lsort -integer -unique [lmap point $points { lindex $point 1 }]]
  set bands {}
  foreach low [lrange $ys 0 end-1] high [lrange $ys 1 end] {
    set crossings {}
    for { set i 0 } { $i < $count } { incr i } {
      lassign [lindex $points $i] ax ay
      lassign [lindex $points [expr { ($i + 1) % $count }]] bx by
      if { $ax == $bx && min($ay, $by) <= $low && max($ay, $by) >= $high } {
        lappend crossings $ax
      }
    }
    foreach { left right } [lsort -integer $crossings] {
      lappend bands [list $left $low $right $high]
    }
  }
  return $bands
}

# Rectangles that cover the region but none of the holes, merged where they stack exactly
proc subtract_boxes { region holes } {
  set ys {}
  foreach box [concat $region $holes] {
    lappend ys [lindex $box 1] [lindex $box 3]
  }
  set ys [lsort -integer -unique $ys]
  set open [dict create]
  set result {}
  foreach low [lrange $ys 0 end-1] high [lrange $ys 1 end] {
    set spans {}
    foreach box $region {
      lassign $box x1 y1 x2 y2
      if { $y1 <= $low && $y2 >= $high } {
        lappend spans [list $x1 $x2]
      }
    }
    foreach box $holes {
      lassign $box x1 y1 x2 y2
      if { $y1 > $low || $y2 < $high } {
        continue
      }
      set kept {}
      foreach span $spans {
        lassign $span left right
        if { $x2 <= $left || $x1 >= $right } {
          lappend kept $span
          continue
        }
        if { $x1 > $left } {
          lappend kept [list $left $x1]
        }
        if { $x2 < $right } {
          lappend kept [list $x2 $right]
        }
      }
      set spans $kept
    }
    set current [dict create]
    foreach span $spans {
      dict set current $span [expr { [dict exists $open $span] ? [dict get $open $span] : $low }]
    }
    dict for { span start } $open {
      if { ![dict exists $current $span] } {
        lassign $span left right
        lappend result [list $left $start $right $low]
      }
    }
    set open $current
  }
  dict for { span start } $open {
    lassign $span left right
    lappend result [list $left $start $right [lindex $ys end]]
  }
  return $result
}

proc microns { box } {
  return [join [lmap value $box { format %.3f [expr { $value / double($::dbu) }] }]]
}

# Outline
# LEF has only a rectangular SIZE, which stays the bounding box. The L is drawn by the
# obstructions, which end at the notch on every layer.
set die [lmap point [[$block getDieAreaPolygon] getPoints] { lrange $point 0 1 }]
set outline [polygon_bands $die]
set die_box [$block getDieArea]
set die_left [$die_box xMin]
set die_right [$die_box xMax]

# Supply pins at the feed points
# The chip joins the met5 straps only at their outer ends, the west end of every strap and the
# east end of each strap of the south band, so each supply pin is the last stretch of a strap
# there. The rest of every strap lies under the met5 obstruction.
set feed_length [expr { 10 * $dbu }]
set supply_layer met5
set straps {}
foreach net { VDD VSS } {
  set term [$block findBTerm $net]
  if { $term eq "NULL" } {
    error "the block has no supply pin $net"
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if { [[$box getTechLayer] getName] eq $supply_layer } {
        lappend straps [list $net [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
if { $straps eq {} } {
  error "no supply strap on $supply_layer"
}
set west [tcl::mathfunc::min {*}[lmap strap $straps { lindex $strap 1 }]]
set east [tcl::mathfunc::max {*}[lmap strap $straps { lindex $strap 3 }]]

set supply_spacing [[$tech findLayer $supply_layer] getSpacing]
set feeds [dict create VDD {} VSS {}]
set supply_holes {}
foreach strap $straps {
  lassign $strap net x1 y1 x2 y2
  if { $x1 == $west } {
    dict lappend feeds $net [list $x1 $y1 [expr { $x1 + $feed_length }] $y2]
    lappend supply_holes [list $die_left [expr { $y1 - $supply_spacing }] \
      [expr { $x1 + $feed_length + $supply_spacing }] [expr { $y2 + $supply_spacing }]]
  }
  if { $x2 == $east } {
    dict lappend feeds $net [list [expr { $x2 - $feed_length }] $y1 $x2 $y2]
    lappend supply_holes [list [expr { $x2 - $feed_length - $supply_spacing }] \
      [expr { $y1 - $supply_spacing }] $die_right [expr { $y2 + $supply_spacing }]]
  }
}
dict for { net boxes } $feeds {
  puts "$net: [llength $boxes] supply pins of [expr { $feed_length / $dbu }] um at the strap ends"
}

# Signal pins
# Each obstruction leaves the pins of its layer free, with the layer's spacing around them, so
# that the chip can reach every pin from its edge.
set pin_holes [dict create]
foreach term [$block getBTerms] {
  if { [$term getSigType] in { POWER GROUND } } {
    continue
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      set spacing [$layer getSpacing]
      dict lappend pin_holes [$layer getName] [list [expr { [$box xMin] - $spacing }] \
        [expr { [$box yMin] - $spacing }] [expr { [$box xMax] + $spacing }] [expr { [$box yMax] + $spacing }]]
    }
  }
}

# Abstract
# The router's abstract gives the pins with their antenna figures. Its supply pins and its
# obstructions, which cover the bounding box, are replaced.
set full $::env(OBJECTS_DIR)/handoff_abstract_box.lef
write_abstract_lef -bloat_occupied_layers $full
set channel [open $full r]
set lines [split [read $channel] \n]
close $channel

set obstruction_layers { li1 met1 met2 met3 met4 met5 }
set abstract [list "# Generated by flow/scripts/handoff_abstract.tcl from the routed database of\
  [$block getName]. Do not edit."]
set skip 0
foreach line $lines {
  if { [regexp {^\s*#} $line] } {
    continue
  }
  if { [regexp {^\s*PIN\s+(\S+)} $line -> name] && [dict exists $feeds $name] } {
    set use [expr { $name eq "VDD" ? "POWER" : "GROUND" }]
    lappend abstract "  PIN $name" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT" \
      "      LAYER $supply_layer ;"
    foreach box [lsort -index 1 -integer [dict get $feeds $name]] {
      lappend abstract "        RECT [microns $box] ;"
    }
    lappend abstract "    END" "  END $name"
    set skip 1
    continue
  }
  if { [regexp {^\s*OBS\s*$} $line] } {
    lappend abstract "  OBS"
    set total 0
    foreach layer $obstruction_layers {
      set holes [expr { [dict exists $pin_holes $layer] ? [dict get $pin_holes $layer] : {} }]
      if { $layer eq $supply_layer } {
        set holes [concat $holes $supply_holes]
      }
      set boxes [subtract_boxes $outline $holes]
      lappend abstract "    LAYER $layer ;"
      foreach box [lsort -index 1 -integer [lsort -index 0 -integer $boxes]] {
        lappend abstract "      RECT [microns $box] ;"
      }
      puts "$layer: [llength $boxes] obstruction rectangles around [llength $holes] pin openings"
      incr total [llength $boxes]
    }
    lappend abstract "  END"
    set skip 1
    continue
  }
  if { $skip } {
    if { [regexp {^\s*END(\s+\S+)?\s*$} $line -> name] && ($name ne "" || [string match "  END" $line]) } {
      set skip 0
    }
    continue
  }
  lappend abstract $line
}
if { ![info exists total] } {
  error "the router's abstract has no obstructions to replace"
}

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
