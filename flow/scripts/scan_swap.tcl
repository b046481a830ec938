# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findBTerm scan_en]
if { $scan_enable == "NULL" } {
  utl::error FLW 910 "the design has no scan_en port"
}
set scan_enable_net [$scan_enable getNet]
if { $scan_enable_net == "NULL" } {
  set scan_enable_net [odb::dbNet_create $block scan_en]
  $scan_enable connect $scan_enable_net
}

set flops {}
foreach inst [$block getInsts] {
  if { [regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} [[$inst getMaster] getName]] } {
    lappend flops $inst
  }
}

# Each flop becomes its scan twin of the same drive (dfrtp_1 to sdfrtp_1, edfxtp_1 to sedfxtp_1).
# The twin has two more pins, which swapMaster refuses, so the flop is made anew under its own
# name and takes over the old connections.
set swapped [dict create]
foreach inst $flops {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  regsub {__} $master_name {__s} scan_name
  set scan_master [$db findMaster $scan_name]
  if { $scan_master == "NULL" } {
    utl::error FLW 911 "$name: no scan flop $scan_name for $master_name"
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set dont_touch [$inst isDoNotTouch]

  # A dont_touch net (the reset port nets) refuses to lose a pin, so the mark is lifted for the
  # swap and put back after it.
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
  # SCD stays open until the chains are stitched after the first global placement.
  [$scan_flop findITerm SCE] connect $scan_enable_net
  $scan_flop setDoNotTouch $dont_touch
  foreach net $held_nets {
    $net setDoNotTouch 1
  }

  dict incr swapped "$master_name -> $scan_name"
}

dict for { kind count } $swapped {
  puts [format "scan swap %6d  %s" $count $kind]
}
puts "scan swap: [llength $flops] flops"
