# Spare cells and full scan on the final database of a release
# Every cell of the start stays where it is. The vote request's flip-flops become scan flip-flops in the chains, the
# spare clusters of spare_plan.py are added, and only the nets whose pins changed are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc
source $::env(ECO_SPARE_PLAN)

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

proc reconnect { iterm net } {
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

proc point_distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

proc inst_point { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Place of whatever drives a net: its driving cell, or its port
proc driver_point { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [inst_point [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
  utl::error FLW 960 "ECO: net [$net getName] has no driver"
}

# Clock tree of a flip-flop: the root that its clock pin traces back to
proc clock_domain { inst } {
  set net [[$inst findITerm CLK] getNet]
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
  utl::error FLW 961 "ECO: clock pin of [$inst getName] does not trace back to a clock root"
}

# Fillers
# They come back after routing, so the new and swapped cells can take their rows.
remove_fillers
global_route -start_incremental
set start_insts [$block getInsts]

# Scan enable leaves
# A swapped flip-flop takes the scan_en net nearest to it among those that already reach the SCE pins of scan
# flip-flops. The root clock gates have an SCE pin too, on scan_mode, so each candidate is traced back to the port
# through the buffers and inverter pairs of the scan_en tree.
proc from_scan_enable { net } {
  set inversions 0
  for { set depth 0 } { $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getName] == "scan_en" } {
        return [expr { $inversions % 2 == 0 }]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" } {
      return 0
    }
    set master [[$driver getMaster] getName]
    if { [regexp {__(clk)?inv_} $master] } {
      incr inversions
    } elseif { ![regexp {__(buf|clkbuf|dlygate|dlymetal)} $master] } {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set enable_nets [dict create]
foreach inst $start_insts {
  if { ![regexp {__se?df} [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm SCE] getNet]
  if { $net != "NULL" && ![dict exists $enable_nets [$net getName]] && [from_scan_enable $net] } {
    dict set enable_nets [$net getName] [list $net [driver_point $net]]
  }
}
if { [dict size $enable_nets] == 0 } {
  utl::error FLW 984 "ECO: no net from scan_en reaches a scan flip-flop"
}

# Scan swap of the vote request
# A scan twin has two more pins, which swapMaster refuses, so each flip-flop is made anew under its own name at its
# old place and takes over the old connections.
set swapped {}
foreach inst $start_insts {
  set master_name [[$inst getMaster] getName]
  if { ![string match "u_ro_vote.*" [$inst getName]] || ![regexp {__df[rs]tp_[0-9]$} $master_name] } {
    continue
  }
  set name [$inst getName]
  regsub {__} $master_name {__s} scan_name
  set scan_master [$db findMaster $scan_name]
  if { $scan_master == "NULL" } {
    utl::error FLW 962 "ECO: no scan flip-flop $scan_name for $name"
  }
  set old_place [$inst getLocation]
  set old_point [inst_point $inst]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      lappend connections [[$iterm getMTerm] getName] $net
      touch $net
    }
  }
  set held_nets {}
  foreach { pin net } $connections {
    if { [$net isDoNotTouch] } {
      $net setDoNotTouch 0
      lappend held_nets $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach { pin net } $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  foreach net $held_nets {
    $net setDoNotTouch 1
  }
  $scan_flop setLocation {*}$old_place
  $scan_flop setPlacementStatus PLACED

  set best {}
  dict for { net_name item } $enable_nets {
    lassign $item net point
    set distance [point_distance $point $old_point]
    if { $best == {} || $distance < [lindex $best 0] } {
      set best [list $distance $net]
    }
  }
  [$scan_flop findITerm SCE] connect [lindex $best 1]
  touch [lindex $best 1]
  lappend swapped [list $name $master_name $scan_name $old_place $scan_flop]
}
if { [llength $swapped] == 0 } {
  utl::error FLW 963 "ECO: no flip-flop of u_ro_vote to swap"
}
utl::info FLW 964 "ECO: [llength $swapped] flip-flops swapped for scan flip-flops"

# Scan chains as they stand
# A chain is walked from scan_in[i], through buffers and inverters only, from each flip-flop's output to the next SCD pin and at the
# end to scan_out[i]. A chain is kept as its flip-flops and, for each link, the pin where the link ends: the SCD pin
# of the next flip-flop, or the input of the buffer that drives scan_out[i].
proc output_net { inst } {
  foreach pin { Q Q_N } {
    set iterm [$inst findITerm $pin]
    if { $iterm != "NULL" } {
      set net [$iterm getNet]
      if { $net == "NULL" } {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName].scan_$pin"]
        $iterm connect $net
      }
      return $net
    }
  }
  utl::error FLW 965 "ECO: [$inst getName] has no output"
}

# The chain's last link ends where the path to scan_out[i] leaves the nets that carry other loads: at the input of
# the first buffer of the part of the path that serves the port alone, so that repair buffers on it move with it.
proc net_loads { net } {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  return $loads
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc port_path_entry { port_net start_net chain } {
  if { [net_loads $port_net] != 1 } {
    utl::error FLW 981 "ECO: the net of scan_out\[$chain\] has other loads"
  }
  set driver [net_driver $port_net]
  if { $driver == "NULL" || [$driver findITerm A] == "NULL" } {
    utl::error FLW 982 "ECO: scan_out\[$chain\] has no buffer of its own"
  }
  while { 1 } {
    set entry [$driver findITerm A]
    set net [$entry getNet]
    if { $net == $start_net || [net_loads $net] != 1 } {
      return $entry
    }
    set driver [net_driver $net]
    if { $driver == "NULL" || [$driver findITerm A] == "NULL" } {
      return $entry
    }
  }
}

proc link_end { net chain } {
  set found {}
  set queue [list $net]
  set seen [dict create]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue current]
    if { [dict exists $seen [$current getName]] } {
      continue
    }
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if { [$bterm getName] == "scan_out\[$chain\]" } {
        lappend found [port_path_entry $current $net $chain]
      }
    }
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if { $pin == "SCD" } {
        lappend found $iterm
      } elseif { $pin == "A" && [regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf|inv|clkinv)[a-z0-9]*_[0-9]+$} $master] } {
        foreach output { X Y } {
          set iterm_out [$inst findITerm $output]
          if { $iterm_out != "NULL" && [$iterm_out getNet] != "NULL" } {
            lappend queue [$iterm_out getNet]
          }
        }
      }
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 966 "ECO: chain $chain forks or ends at net [$net getName] ([llength $found] scan loads)"
  }
  return [lindex $found 0]
}

proc walk_chain { chain } {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set links {}
  while { 1 } {
    set end [link_end $net $chain]
    lappend links $end
    if { [[$end getMTerm] getName] != "SCD" } {
      break
    }
    set inst [$end getInst]
    lappend flops $inst
    if { [llength $flops] > 20000 } {
      utl::error FLW 967 "ECO: chain $chain does not end"
    }
    set net [output_net $inst]
  }
  return [list $flops $links]
}

set chain_count 0
while { [$block findBTerm "scan_in\[$chain_count\]"] != "NULL" } {
  incr chain_count
}
set chain_flops {}
set chain_links {}
set chain_domains {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  lassign [walk_chain $chain] flops links
  lappend chain_flops $flops
  lappend chain_links $links
  lappend chain_domains [clock_domain [lindex $flops 0]]
  utl::info FLW 968 "ECO: chain $chain has [llength $flops] flip-flops on clk_[lindex $chain_domains end]"
}

# Insertion
# Each swapped flip-flop goes into the link of a chain on its own clock tree where it adds the least wire: it takes
# the link's net on SCD, and the link's end pin moves to its output.
foreach item $swapped {
  set flop [lindex $item 4]
  set domain [clock_domain $flop]
  set point [inst_point $flop]
  set best {}
  for { set chain 0 } { $chain < $chain_count } { incr chain } {
    if { [lindex $chain_domains $chain] != $domain } {
      continue
    }
    set index 0
    foreach end [lindex $chain_links $chain] {
      set from [driver_point [$end getNet]]
      set to [inst_point [$end getInst]]
      set added [expr { [point_distance $from $point] + [point_distance $point $to] - [point_distance $from $to] }]
      if { $best == {} || $added < [lindex $best 0] } {
        set best [list $added $chain $index]
      }
      incr index
    }
  }
  if { $best == {} } {
    utl::error FLW 969 "ECO: no chain on clk_$domain for [$flop getName]"
  }
  lassign $best added chain index
  set end [lindex $chain_links $chain $index]
  set net [$end getNet]
  [$flop findITerm SCD] connect $net
  touch $net
  reconnect $end [output_net $flop]
  lset chain_flops $chain [linsert [lindex $chain_flops $chain] $index $flop]
  lset chain_links $chain [linsert [lindex $chain_links $chain] $index [$flop findITerm SCD]]
  utl::info FLW 970 [format "ECO: %s into chain %d at link %d, %.1f um more scan wire" [$flop getName] $chain $index \
    [expr { double($added) / $dbu }]]
}

# Balance of the core chains
# The chains of one clock tree follow one order across the layout, and chain k + 1 starts where chain k ends. A block
# of consecutive flip-flops near that boundary moves from one chain into the other, between two neighbours there.
# Each chain keeps its first and last flip-flop, and with them the paths from and to the scan ports, and only SCD
# pins move. Of the blocks within 400 places of the boundary and the places to put them, the one whose longest new
# hop is shortest is taken. Blocks move until the chains differ by one at most, the longer ones taking the extra
# flip-flop, as the stitching of release 1.0 left them.
proc link_points { links } {
  set sources {}
  set targets {}
  foreach end $links {
    lappend sources [driver_point [$end getNet]]
    lappend targets [inst_point [$end getInst]]
  }
  return [list $sources $targets]
}

proc move_block { from to count } {
  global chain_flops chain_links dbu
  set flops [lindex $chain_flops $from]
  set links [lindex $chain_links $from]
  set into_flops [lindex $chain_flops $to]
  set into_links [lindex $chain_links $to]
  set size [llength $flops]
  set into_size [llength $into_flops]
  if { $size < $count + 2 } {
    utl::error FLW 971 "ECO: chain $from is too short to give $count flip-flops"
  }
  lassign [link_points $links] sources targets
  lassign [link_points $into_links] into_sources into_targets

  # Block starts i (1 to size - count - 1) and places j (1 to into_size - 1), near the shared boundary
  set window 400
  if { $to > $from } {
    set first_i [expr { max(1, $size - $count - $window) }]
    set last_i [expr { $size - $count - 1 }]
    set first_j 1
    set last_j [expr { min($into_size - 1, $window) }]
  } else {
    set first_i 1
    set last_i [expr { min($size - $count - 1, $window) }]
    set first_j [expr { max(1, $into_size - $window) }]
    set last_j [expr { $into_size - 1 }]
  }
  set best {}
  for { set i $first_i } { $i <= $last_i } { incr i } {
    set bridge [point_distance [lindex $sources $i] [lindex $targets [expr { $i + $count }]]]
    set head [lindex $targets $i]
    set tail [lindex $sources [expr { $i + $count }]]
    for { set j $first_j } { $j <= $last_j } { incr j } {
      set in_hop [point_distance [lindex $into_sources $j] $head]
      set out_hop [point_distance $tail [lindex $into_targets $j]]
      set longest [expr { max($bridge, $in_hop, $out_hop) }]
      set total [expr { $bridge + $in_hop + $out_hop }]
      if { $best == {} || $longest < [lindex $best 0]
           || ($longest == [lindex $best 0] && $total < [lindex $best 1]) } {
        set best [list $longest $total $i $j]
      }
    }
  }
  lassign $best longest total i j

  set block_head [lindex $links $i]
  set after_block [lindex $links [expr { $i + $count }]]
  set place [lindex $into_links $j]
  set before_net [$block_head getNet]
  set block_net [$after_block getNet]
  set place_net [$place getNet]
  reconnect $after_block $before_net
  reconnect $block_head $place_net
  reconnect $place $block_net

  set last [expr { $i + $count - 1 }]
  lset chain_flops $to [concat [lrange $into_flops 0 [expr { $j - 1 }]] [lrange $flops $i $last] \
    [lrange $into_flops $j end]]
  lset chain_links $to [concat [lrange $into_links 0 [expr { $j - 1 }]] [lrange $links $i $last] \
    [lrange $into_links $j end]]
  lset chain_flops $from [concat [lrange $flops 0 [expr { $i - 1 }]] [lrange $flops [expr { $last + 1 }] end]]
  lset chain_links $from [concat [lrange $links 0 [expr { $i - 1 }]] [lrange $links [expr { $last + 1 }] end]]
  utl::info FLW 972 [format "ECO: %d flip-flops from place %d of chain %d to place %d of chain %d, longest new hop \
    %.1f um" $count $i $from $j $to [expr { double($longest) / $dbu }]]
  foreach end [list $after_block $block_head $place] {
    utl::info FLW 987 [format "ECO: new hop to %s, %.1f um" [[$end getInst] getName] \
      [expr { double([point_distance [driver_point [$end getNet]] [inst_point [$end getInst]]]) / $dbu }]]
  }
}

foreach domain [lsort -unique $chain_domains] {
  set chains [lsearch -all -exact $chain_domains $domain]
  if { [llength $chains] < 2 } {
    continue
  }
  set total 0
  set lengths {}
  foreach chain $chains {
    lappend lengths [list $chain [llength [lindex $chain_flops $chain]]]
    incr total [llength [lindex $chain_flops $chain]]
  }
  set base [expr { $total / [llength $chains] }]
  set extra [expr { $total % [llength $chains] }]
  set target [dict create]
  foreach item [lsort -integer -decreasing -index 1 [lsort -integer -index 0 $lengths]] {
    dict set target [lindex $item 0] [expr { $base + ($extra > 0 ? 1 : 0) }]
    incr extra -1
  }
  foreach chain [lrange $chains 0 end-1] {
    if { [lindex $chains [expr { [lsearch $chains $chain] + 1 }]] != $chain + 1 } {
      utl::error FLW 988 "ECO: the chains of clk_$domain are not consecutive"
    }
    set surplus [expr { [llength [lindex $chain_flops $chain]] - [dict get $target $chain] }]
    if { $surplus > 0 } {
      move_block $chain [expr { $chain + 1 }] $surplus
    } elseif { $surplus < 0 } {
      move_block [expr { $chain + 1 }] $chain [expr { -$surplus }]
    }
  }
}

# Chains read back from the database, which must give the lists above
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  lassign [walk_chain $chain] flops links
  if { $flops != [lindex $chain_flops $chain] } {
    utl::error FLW 973 "ECO: chain $chain reads back other than it was built"
  }
  set last [lindex $flops end]
  if { [regexp {\.stage1(\\?\[[0-9]+\\?\])?(\$|$)} [$last getName]] } {
    utl::error FLW 974 "ECO: chain $chain ends on a synchronizer's first stage [$last getName]"
  }
  foreach flop $flops {
    if { [clock_domain $flop] != [lindex $chain_domains $chain] } {
      utl::error FLW 975 "ECO: chain $chain leaves clk_[lindex $chain_domains $chain] at [$flop getName]"
    }
    puts $report "$chain [$flop getName]"
  }
  utl::info FLW 976 "ECO: chain $chain now has [llength $flops] flip-flops"
}
close $report

# No rewired net may be left driving nothing
foreach net [dict values $touched_nets] {
  if { [net_driver $net] != "NULL" && [net_loads $net] == 0 } {
    utl::error FLW 983 "ECO: net [$net getName] drives nothing after the scan changes"
  }
}

# Spare clusters
# Every unit has a gate part, and a unit of a cluster near a clock leaf also a flip-flop part. Each spare flip-flop
# gets a tie cell of its own: LO on CLK, D, SCD and SCE, HI on the clear or set. The gates of a unit share one tie cell
# with every input on LO. No output is connected.
set tie_master [$db findMaster $spare_tie_master]
set spare_insts {}
proc spare_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  return $net
}

proc new_cell { master_name name x y } {
  global db block spare_insts dbu
  set master [$db findMaster $master_name]
  if { $master == "NULL" } {
    utl::error FLW 977 "ECO: no cell $master_name"
  }
  if { [$block findInst $name] != "NULL" } {
    utl::error FLW 978 "ECO: cell $name already exists"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus PLACED
  lappend spare_insts $inst
  return $inst
}

proc tie_inputs { inst low high } {
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    if { [[$iterm getMTerm] getName] in { RESET_B SET_B } } {
      $iterm connect $high
    } else {
      $iterm connect $low
    }
  }
}

foreach cluster $spare_clusters {
  lassign $cluster id region units flop_units x y
  for { set unit 0 } { $unit < $units } { incr unit } {
    set stem "spare_${id}_${unit}"
    set gate_tie [new_cell $spare_tie_master "${stem}_tie_gates" $x $y]
    set gate_low [spare_net "${stem}_tie_gates_lo"]
    [$gate_tie findITerm LO] connect $gate_low
    foreach item $spare_unit {
      lassign $item type master_name count flop
      if { $flop && $unit >= $flop_units } {
        continue
      }
      for { set index 0 } { $index < $count } { incr index } {
        set spare [new_cell $master_name "${stem}_${type}_${index}" $x $y]
        if { $flop } {
          set tie [new_cell $spare_tie_master "${stem}_tie_${type}_${index}" $x $y]
          set low [spare_net "${stem}_tie_${type}_${index}_lo"]
          set high [spare_net "${stem}_tie_${type}_${index}_hi"]
          [$tie findITerm LO] connect $low
          [$tie findITerm HI] connect $high
          tie_inputs $spare $low $high
        } else {
          tie_inputs $spare $gate_low NULL
        }
      }
    }
  }
}
utl::info FLW 979 "ECO: [llength $spare_insts] spare and tie cells in [llength $spare_clusters] clusters"

# Legalize the new and swapped cells alone
set new_insts $spare_insts
foreach item $swapped {
  lappend new_insts [lindex $item 4]
}
set held {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" && [lsearch -exact $new_insts $inst] < 0 } {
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
global_connect

# Every spare and tie cell on the supplies, then held
# A dont_touch cell may be left out of the supply connection, so the mark comes after it. The spare flip-flops are
# held too: no clock tree is built on this database again, and a sweep of unloaded cells would take them.
foreach inst $spare_insts {
  foreach { pin supply } { VPWR VDD VPB VDD VGND VSS VNB VSS } {
    set net [[$inst findITerm $pin] getNet]
    if { $net == "NULL" || [$net getName] != $supply } {
      utl::error FLW 985 "ECO: [$inst getName] has $pin off $supply"
    }
  }
  $inst setDoNotTouch 1
}

foreach inst $spare_insts {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
foreach item $swapped {
  foreach iterm [[lindex $item 4] getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      touch $net
    }
  }
}

# Electrical check of the changed nets
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Routing
# Only the touched nets lose their wires; the rest keep theirs.
foreach net [dict values $touched_nets] {
  if { [$net isSpecial] } {
    continue
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 980 "ECO: [dict size $touched_nets] nets to route again"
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

# Every cell that the stage added beyond the spares and the swapped flip-flops (antenna diodes, say), besides fill
set known [dict create]
foreach inst $start_insts {
  if { ![catch { $inst getName } name] } {
    dict set known $name 1
  }
}
foreach inst $new_insts {
  dict set known [$inst getName] 1
}
set other_added {}
foreach inst [$block getInsts] {
  if { ![dict exists $known [$inst getName]] && ![string match "*fill*" [[$inst getMaster] getName]] \
       && ![string match "*decap*" [[$inst getMaster] getName]] } {
    lappend other_added $inst
  }
}
utl::info FLW 986 "ECO: [llength $other_added] other cells added"

set out [open $::env(REPORTS_DIR)/6_eco_changes.txt w]
foreach item $swapped {
  lassign $item name old_master new_master old_place flop
  lassign $old_place old_x old_y
  lassign [$flop getLocation] new_x new_y
  puts $out [format "swapped %s %s %s from %.3f %.3f to %.3f %.3f" $name $old_master $new_master \
    [expr { double($old_x) / $dbu }] [expr { double($old_y) / $dbu }] \
    [expr { double($new_x) / $dbu }] [expr { double($new_y) / $dbu }]]
}
foreach inst $spare_insts {
  lassign [$inst getLocation] x y
  puts $out [format "added %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
}
foreach inst $other_added {
  lassign [$inst getLocation] x y
  puts $out [format "added %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
}
foreach name [lsort [dict keys $touched_nets]] {
  puts $out "rerouted $name"
}
close $out

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_eco_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
