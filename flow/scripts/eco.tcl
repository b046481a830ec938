# Functional ECO on the final database of a release
# The edits come from eco_plan.py. Every cell of the start stays where it is, only the new cells are placed, and
# only the nets whose pins changed are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc
source $::env(ECO_EDITS)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set touched_nets [dict create]

proc touch { net } {
  global touched_nets
  if { $net != "NULL" } {
    dict set touched_nets [$net getName] $net
  }
}

proc find_net { name } {
  global block
  set net [$block findNet $name]
  if { $net == "NULL" } {
    utl::error FLW 940 "ECO: no net $name in the layout"
  }
  return $net
}

proc find_inst { name } {
  global block
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 941 "ECO: no cell $name in the layout"
  }
  return $inst
}

proc move_pin { inst_name pin net_name } {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if { $iterm == "NULL" } {
    utl::error FLW 942 "ECO: $inst_name has no pin $pin"
  }
  set net [find_net $net_name]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

# Fillers
# They come back after routing, so the new cells can take their rows.
remove_fillers
global_route -start_incremental

# Scan chain bridges around the removed registers
foreach bridge $eco_bridges {
  lassign $bridge inst_name pin net_name
  move_pin $inst_name $pin $net_name
}

# Removed registers
set removed_places {}
set removed_cells {}
foreach inst_name $eco_removed {
  set inst [find_inst $inst_name]
  lappend removed_places [$inst getLocation]
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
  lappend removed_cells $inst_name
  utl::info FLW 943 "ECO: removed $inst_name"
}

# Scan chains without the removed registers, whose places the bridges above closed
set chains_in [open $::env(ECO_SCAN_CHAINS) r]
set chains_out [open $::env(REPORTS_DIR)/scan_chains.txt w]
set dropped 0
while { [gets $chains_in line] >= 0 } {
  if { [lsearch -exact $eco_removed [lindex [split $line] 1]] >= 0 } {
    incr dropped
    continue
  }
  puts $chains_out $line
}
close $chains_in
close $chains_out
if { $dropped != [llength $eco_bridges] } {
  utl::error FLW 951 "ECO: $dropped removed registers in the scan chains, but [llength $eco_bridges] bridges"
}

# New nets and cells
set new_insts {}
foreach net_name $eco_new_nets {
  if { [$block findNet $net_name] != "NULL" } {
    utl::error FLW 944 "ECO: net $net_name already exists"
  }
  odb::dbNet_create $block $net_name
}
foreach cell $eco_new_cells {
  lassign $cell inst_name master_name pins
  set master [$db findMaster $master_name]
  if { $master == "NULL" } {
    utl::error FLW 945 "ECO: no cell $master_name"
  }
  if { [$block findInst $inst_name] != "NULL" } {
    utl::error FLW 946 "ECO: cell $inst_name already exists"
  }
  set inst [odb::dbInst_create $block $master $inst_name]
  foreach { pin net_name } $pins {
    set iterm [$inst findITerm $pin]
    if { $iterm == "NULL" } {
      utl::error FLW 947 "ECO: $master_name has no pin $pin"
    }
    set net [find_net $net_name]
    $iterm connect $net
    touch $net
  }
  lappend new_insts $inst
}

# Changed inputs of kept registers
foreach edit $eco_reconnect {
  lassign $edit inst_name pin net_name
  move_pin $inst_name $pin $net_name
}

# Dead logic
# Cells whose outputs no longer reach any pin or port go, back from the nets that lost a load.
proc net_has_loads { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return 1
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return 1
    }
  }
  return 0
}

set swept 0
set frontier [dict values $touched_nets]
while { [llength $frontier] > 0 } {
  set next {}
  foreach net $frontier {
    if { [catch { $net getName }] } {
      continue
    }
    if { [net_has_loads $net] } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [$inst isDoNotTouch] || [$master isBlock] || [$master getType] != "CORE" } {
        continue
      }
      if { [string match "*sky130_fd_sc_hd__*df*" [$master getName]] } {
        continue
      }
      set other_outputs 0
      foreach other [$inst getITerms] {
        if { [$other isOutputSignal] && [$other getNet] != "NULL" && [$other getNet] != $net
             && [net_has_loads [$other getNet]] } {
          set other_outputs 1
        }
      }
      if { $other_outputs } {
        continue
      }
      foreach other [$inst getITerms] {
        set other_net [$other getNet]
        if { $other_net != "NULL" && ![$other_net isSpecial] } {
          $other disconnect
          touch $other_net
          lappend next $other_net
        }
      }
      utl::info FLW 948 "ECO: removed unloaded [$inst getName] ([$master getName])"
      lappend removed_cells [$inst getName]
      odb::dbInst_destroy $inst
      incr swept
    }
  }
  set frontier $next
}

# Nets left without pins
set removed_nets 0
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if { $net != "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    dict unset touched_nets $name
    odb::dbNet_destroy $net
    incr removed_nets
  }
}
utl::info FLW 949 "ECO: $swept unloaded cells and $removed_nets empty nets removed"

# Places
# Each new cell starts at the mean of the cells it connects to, taking only the driver of a large net, and a
# cell that connects only to new cells at the mean of the removed registers' places.
proc pin_points { inst } {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net isSpecial] } {
      continue
    }
    set others [$net getITerms]
    if { [llength $others] > 12 } {
      set others {}
      foreach other [$net getITerms] {
        if { [$other isOutputSignal] } {
          lappend others $other
        }
      }
    }
    foreach other $others {
      set other_inst [$other getInst]
      if { $other_inst == $inst || ![$other_inst isPlaced] } {
        continue
      }
      lappend points [$other_inst getLocation]
    }
  }
  return $points
}

set default_x 0
set default_y 0
foreach place $removed_places {
  incr default_x [lindex $place 0]
  incr default_y [lindex $place 1]
}
if { [llength $removed_places] > 0 } {
  set default_x [expr { $default_x / [llength $removed_places] }]
  set default_y [expr { $default_y / [llength $removed_places] }]
} else {
  lassign $eco_anchor anchor_x anchor_y
  set default_x [expr { round($anchor_x * $dbu) }]
  set default_y [expr { round($anchor_y * $dbu) }]
}

for { set round 0 } { $round < 4 } { incr round } {
  foreach inst $new_insts {
    set points [pin_points $inst]
    if { [llength $points] == 0 } {
      set x $default_x
      set y $default_y
    } else {
      set x 0
      set y 0
      foreach point $points {
        set x [expr { $x + [lindex $point 0] }]
        set y [expr { $y + [lindex $point 1] }]
      }
      set x [expr { round($x / [llength $points]) }]
      set y [expr { round($y / [llength $points]) }]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

# Legalize the new cells alone
set held {}
foreach inst [$block getInsts] {
  if { [lsearch -exact $new_insts $inst] >= 0 } {
    continue
  }
  set status [$inst getPlacementStatus]
  if { $status == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
source [file join [file dirname [info script]] padding.tcl]
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Clock and reset pins
# A new register takes the nearest leaf of its clock tree and the nearest net of its reset tree, which carry the
# same signal as the net that the plan chose.
proc driver_point { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [[$iterm getInst] getLocation]
    }
  }
  return {}
}

foreach inst $new_insts {
  lassign [$inst getLocation] x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || ![dict exists $eco_tree_nets [$net getName]] } {
      continue
    }
    set best {}
    foreach name [dict get $eco_tree_nets [$net getName]] {
      # A tree net that lost every load to the edits was removed with the dead logic.
      set candidate [$block findNet $name]
      if { $candidate == "NULL" } {
        continue
      }
      set point [driver_point $candidate]
      if { $point == {} } {
        continue
      }
      set distance [expr { abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) }]
      if { $best == {} || $distance < [lindex $best 0] } {
        set best [list $distance $candidate]
      }
    }
    if { $best != {} && [lindex $best 1] != $net } {
      $iterm disconnect
      $iterm connect [lindex $best 1]
      touch $net
      touch [lindex $best 1]
    }
  }
}

# Electrical repair of the new logic
# Synthesis sized the copied gates for short wires. Only the new cells may be resized or buffered: every cell of
# the start is held dont_touch for the repair and locked for the legalization of its buffers.
set start_insts {}
set held_flags {}
foreach inst [$block getInsts] {
  if { [lsearch -exact $new_insts $inst] >= 0 } {
    continue
  }
  lappend start_insts $inst
  lappend held_flags [$inst isDoNotTouch]
  $inst setDoNotTouch 1
}
set before_repair [dict create]
foreach inst [$block getInsts] {
  dict set before_repair [$inst getName] 1
}
set new_names [lmap inst $new_insts { $inst getName }]

# New cells that match ECO_HELD_CELLS are held too, such as the tie cell of each copy's synchronizer, which the
# repair would otherwise merge into one tie for all three copies.
set held_new {}
if { [info exists ::env(ECO_HELD_CELLS)] } {
  foreach inst $new_insts {
    if { [string match $::env(ECO_HELD_CELLS) [$inst getName]] } {
      $inst setDoNotTouch 1
      lappend held_new $inst
    }
  }
}
# The margin keeps the routed new nets under the limits that the repair judges on placement estimates.
set slew_margin [expr { [info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 20 }]
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin 20
foreach inst $held_new {
  $inst setDoNotTouch 0
}

# The repair may remove a new buffer that it finds redundant, so the new cells are found again by name.
set new_insts {}
foreach name $new_names {
  set inst [$block findInst $name]
  if { $inst != "NULL" } {
    lappend new_insts $inst
  } else {
    utl::info FLW 953 "ECO: repair removed $name"
  }
}
foreach inst [$block getInsts] {
  if { ![dict exists $before_repair [$inst getName]] } {
    lappend new_insts $inst
    utl::info FLW 952 "ECO: repair added [$inst getName] ([[$inst getMaster] getName])"
  }
}
foreach inst $start_insts flag $held_flags {
  $inst setDoNotTouch $flag
}
set held {}
foreach inst $start_insts {
  if { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      touch $net
    }
  }
}

global_connect

# Routing
# Only the touched nets lose their wires; the rest keep theirs.
foreach net [dict values $touched_nets] {
  if { [catch { $net getName }] } {
    continue
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 950 "ECO: [dict size $touched_nets] nets to route again"
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt -verbose 1]
if { [env_var_exists_and_non_empty OR_SEED] } {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args

# Antennas
# Rerouted nets can break the rule again, so repair and route again until the check passes.
for { set round 0 } { $round < 3 && [check_antennas] } { incr round } {
  repair_antennas -ratio_margin 30
  detailed_route {*}$route_args
}

# Fill and results
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set out [open $::env(REPORTS_DIR)/6_eco_removed.txt w]
foreach name [lsort $removed_cells] {
  puts $out $name
}
close $out

set out [open $::env(REPORTS_DIR)/6_eco_nets.txt w]
foreach name [lsort [dict keys $touched_nets]] {
  puts $out $name
}
close $out

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_eco_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
