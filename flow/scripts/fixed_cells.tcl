# SRAM pin drivers, reset synchronizers and clock roots, placed by hand

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A cell is searched for in rows up to 300 um above or below its target, and up to 200 um
# along each row.
namespace eval fixed {
  variable rows {}
  variable used [dict create]
}
set fixed::reach [expr { 300 * $dbu }]
set fixed::span [expr { 200 * $dbu }]

# Rows and the sites already taken in them
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend fixed::rows [list [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}
foreach inst [$block getInsts] {
  if { [$inst isPlaced] && ![[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    dict lappend fixed::used [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc fixed::is_free { y from to } {
  variable used
  if { [dict exists $used $y] } {
    foreach interval [dict get $used $y] {
      if { $from < [lindex $interval 1] && $to > [lindex $interval 0] } {
        return 0
      }
    }
  }
  return 1
}

# Puts inst on the free site nearest to x y (database units, cell center) and fixes it there,
# so that global and detailed placement leave it alone.
proc fixed::place_near { inst x y } {
  variable rows
  variable used
  variable reach
  variable span
  set width [[$inst getMaster] getWidth]
  set best {}
  foreach row $rows {
    lassign $row row_y row_left row_right site orient
    set dy [expr { abs($row_y - $y) }]
    if { $dy > $reach || $row_right - $row_left < $width } {
      continue
    }
    set last [expr { ($row_right - $row_left - $width) / $site }]
    set start [expr { min(max(round(($x - $width / 2.0 - $row_left) / $site), 0), $last) }]
    for { set step 0 } { $step <= $last } { incr step } {
      set found 0
      foreach sites [list [expr { $start + $step }] [expr { $start - $step }]] {
        if { $sites < 0 || $sites > $last } {
          continue
        }
        set left [expr { $row_left + $sites * $site }]
        if { [is_free $row_y $left [expr { $left + $width }]] } {
          set cost [expr { abs($left + $width / 2 - $x) + $dy }]
          if { $best == {} || $cost < [lindex $best 0] } {
            set best [list $cost $left $row_y $orient]
          }
          set found 1
          break
        }
      }
      if { $found || $step * $site > $span } {
        break
      }
    }
  }
  if { $best == {} } {
    utl::error FLW 930 "no free site near [$inst getName]"
  }
  lassign $best cost left row_y orient
  $inst setOrient $orient
  $inst setLocation $left $row_y
  $inst setPlacementStatus FIRM
  dict lappend used $row_y [list $left [expr { $left + $width }]]
  return $cost
}

proc fixed::pin_center { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# SRAM pin drivers
# Every address and mask pin of a macro is driven by its own buf_8 in the wrapper. The driver goes
# just outside the macro halo, opposite its pin.
set outside [expr { 8 * $dbu }]
set driver_count 0
set farthest 0
foreach macro [$block getInsts] {
  if { ![[$macro getMaster] isBlock] } {
    continue
  }
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if { ![regexp {^(addr0|addr1|wmask0)\[} [[$iterm getMTerm] getName]] } {
      continue
    }
    set net [$iterm getNet]
    set driver NULL
    foreach load [$net getITerms] {
      if { [$load isOutputSignal] } {
        set driver [$load getInst]
      }
    }
    if { $driver == "NULL" || ![string match *.u_drv_* [$driver getName]] } {
      utl::error FLW 931 "[$macro getName]/[[$iterm getMTerm] getName] has no pin driver"
    }
    lassign [fixed::pin_center $iterm] x y
    if { $x - [$box xMin] < $dbu } {
      set x [expr { [$box xMin] - $outside }]
    } elseif { [$box xMax] - $x < $dbu } {
      set x [expr { [$box xMax] + $outside }]
    } elseif { $y - [$box yMin] < $dbu } {
      set y [expr { [$box yMin] - $outside }]
    } else {
      set y [expr { [$box yMax] + $outside }]
    }
    lassign [fixed::pin_center $iterm] pin_x pin_y
    fixed::place_near $driver $x $y
    set driver_box [$driver getBBox]
    set distance [expr { (abs(([$driver_box xMin] + [$driver_box xMax]) / 2 - $pin_x) \
      + abs(([$driver_box yMin] + [$driver_box yMax]) / 2 - $pin_y)) / double($dbu) }]
    if { $distance > $farthest } {
      set farthest $distance
      set farthest_pin "[$macro getName]/[[$iterm getMTerm] getName]"
    }
    incr driver_count
  }
}
puts [format "pin drivers: %d placed, farthest %.1f um from its pin (%s)" \
  $driver_count $farthest $farthest_pin]

# Reset synchronizers
# The four synchronizers of each domain sit at the domain's reset pin. The port net must reach
# their clear pins and nothing else.
foreach { domain port } { core rst_core_n ro rst_ro_n ref rst_ref_n } {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set pin [$bterm getBBox]
  set x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
  set y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
  set flops 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![string match u_reset_${domain}.* [$inst getName]] } {
      utl::error FLW 932 "$port reaches [$inst getName], outside its reset synchronizers"
    }
    fixed::place_near $inst $x $y
    incr flops
  }
  puts "reset synchronizers: $flops flops at $port"
}

# Clock roots
# The scan muxes, enable votes and root clock gates sit at the inner corner of the L, where
# clk_core, clk_ref and clk_scan enter and clk_ro enters close by. It is also near the middle of
# the L.
set die [$block getDieArea]
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point px py
  if { $px != [$die xMin] && $px != [$die xMax] && $py != [$die yMin] && $py != [$die yMax] } {
    set corner_x $px
    set corner_y $py
  }
}
set root_cells 0
foreach inst [$block getInsts] {
  if { [string match u_root_* [$inst getName]] && \
       [regexp {__(mux2|sdlclkp|maj3)_} [[$inst getMaster] getName]] } {
    fixed::place_near $inst [expr { $corner_x - 30 * $dbu }] [expr { $corner_y - 20 * $dbu }]
    incr root_cells
  }
}
puts "clock roots: $root_cells cells at the inner corner"
