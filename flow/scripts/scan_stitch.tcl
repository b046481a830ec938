# Scan chain stitching by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# First global placement
# With every pin fixed the flow skips this step's own placement, so a quick one without timing
# is run here to give the flops their rough places.
set unplaced 0
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    incr unplaced
  }
}
if { $unplaced > 0 } {
  global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

namespace eval scan {}

# Domain of a flop: the clock root that its clock pin traces back to, through buffers and
# inverters of the clock net.
proc scan::domain { inst } {
  set clock_pin [$inst findITerm CLK]
  if { $clock_pin == "NULL" } {
    set clock_pin [$inst findITerm CLK_N]
  }
  set net [$clock_pin getNet]
  for { set depth 0 } { $depth < 16 && $net != "NULL" } { incr depth } {
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" } {
      break
    }
    if { [regexp {^u_root_([a-z]+)\.} [$driver getName] -> domain] } {
      return $domain
    }
    set input [$driver findITerm A]
    if { $input == "NULL" } {
      break
    }
    set net [$input getNet]
  }
  utl::error FLW 940 "[$inst getName]: clock pin does not trace back to a clock root"
}

proc scan::center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Serpentine order over stripes 50 um high, west to east in even stripes and back in odd ones.
proc scan::serpentine { flops dbu } {
  set keyed {}
  foreach inst $flops {
    lassign [center $inst] x y
    set stripe [expr { $y / (50 * $dbu) }]
    set along [expr { $stripe % 2 == 0 ? $x : -$x }]
    lappend keyed [list $stripe $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc scan::output_net { inst } {
  foreach pin { Q Q_N } {
    set iterm [$inst findITerm $pin]
    if { $iterm == "NULL" } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" } {
      set net [odb::dbNet_create [ord::get_db_block] "[$inst getName].scan_$pin"]
      $iterm connect $net
    }
    return $net
  }
}

proc scan::port_net { name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# A synchronizer's first stage may not end a chain, because its scan output would then be timed
# as a crossing.
proc scan::is_first_stage { inst } {
  return [regexp {\.stage1(\[[0-9]+\])?\$} [$inst getName]]
}

# Flops by domain
set flops [dict create core {} ro {} ref {}]
foreach inst [$block getInsts] {
  if { [regexp {^sky130_fd_sc_hd__se?df} [[$inst getMaster] getName]] } {
    dict lappend flops [scan::domain $inst] $inst
  }
}

# Chains
# Each chain stays inside one clock tree: chains 0 to 5 on clk_core, chain 6 on clk_ro and
# chain 7 on clk_ref. The core's serpentine order is cut into six chains of equal length.
set chains {}
set core_order [scan::serpentine [dict get $flops core] $dbu]
set core_count [llength $core_order]
for { set chain 0 } { $chain < 6 } { incr chain } {
  set first [expr { $chain * $core_count / 6 }]
  set last [expr { ($chain + 1) * $core_count / 6 - 1 }]
  lappend chains [lrange $core_order $first $last]
}
lappend chains [scan::serpentine [dict get $flops ro] $dbu]
lappend chains [scan::serpentine [dict get $flops ref] $dbu]

# Stitching
# Falling-edge flops lead their chain so that every hop into a rising-edge flop has half a
# period. SCD of each flop takes the previous flop's output, the first takes scan_in.
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set chain 0
foreach members $chains {
  set falling {}
  set rising {}
  foreach inst $members {
    if { [regexp {__sdf[a-z]*n_} [[$inst getMaster] getName]] } {
      lappend falling $inst
    } else {
      lappend rising $inst
    }
  }
  set members [concat $falling $rising]

  set tail [llength $members]
  while { $tail > 0 && [scan::is_first_stage [lindex $members [expr { $tail - 1 }]]] } {
    incr tail -1
  }
  if { $tail < [llength $members] } {
    set members [concat [lreplace $members [expr { $tail - 1 }] [expr { $tail - 1 }]] \
      [list [lindex $members [expr { $tail - 1 }]]]]
  }

  set net [scan::port_net "scan_in\[$chain\]"]
  foreach inst $members {
    [$inst findITerm SCD] connect $net
    set net [scan::output_net $inst]
    puts $report "$chain [$inst getName]"
  }

  # The RTL ties scan_out to 0. The port is taken off the tie net and gets a buffer of its own,
  # driven by the chain's last flop.
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if { [$out_port getNet] != "NULL" } {
    $out_port disconnect
  }
  set out_net [odb::dbNet_create $block "scan_out_$chain"]
  $out_port connect $out_net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] \
    "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out_net

  set last [lindex $members end]
  puts [format "scan chain %d: %5d flops on clk_%s, ends on %s" $chain [llength $members] \
    [scan::domain $last] [$last getName]]
  incr chain
}
close $report

# Buffers and tie cells that drove the scan outputs and now drive nothing
proc scan::has_loads { inst } {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] && $net != "NULL" } {
      if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
        return 1
      }
    }
  }
  return 0
}

set removed 1
while { $removed > 0 } {
  set removed 0
  foreach inst [$block getInsts] {
    if { [regexp {__(buf_[0-9]+|conb_1)$} [[$inst getMaster] getName]] && ![$inst isDoNotTouch] \
         && ![scan::has_loads $inst] } {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { [$iterm isOutputSignal] && $net != "NULL" } {
          odb::dbNet_destroy $net
        }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
  }
}
