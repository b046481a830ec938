# Pin moves of a metal-only fix on the final database of a release
# No cell is added, removed, moved or resized. Each net that a moved pin leaves or joins loses its wires, and the
# result is written as DEF for the routing session, which holds every other net.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc
source $::env(ECO_PIN_MOVES)

set block [ord::get_db_block]
set changed [dict create]
set joined [dict create]
set start_cells [llength [$block getInsts]]

foreach move $eco_pin_moves {
  lassign $move inst_name pin from to
  set inst [$block findInst $inst_name]
  if { $inst == "NULL" } {
    utl::error FLW 990 "ECO: no cell $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" } {
    utl::error FLW 991 "ECO: $inst_name has no pin $pin"
  }

  # The start must be what the plan was made from.
  set old [$iterm getNet]
  set old_name [expr { $old == "NULL" ? "" : [$old getName] }]
  if { $old_name != $from } {
    utl::error FLW 992 "ECO: $inst_name/$pin is on '$old_name', the plan expects '$from'"
  }

  set net [$block findNet $to]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $to]
    $net setSigType SIGNAL
  }

  # Spare cells are held against the flow's sweeps. The mark comes off for the move and goes back after it.
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $held
  if { $old != "NULL" } {
    dict set changed $old_name $old
  }
  dict set changed $to $net
  dict set joined $to 1
}

if { [llength [$block getInsts]] != $start_cells } {
  utl::error FLW 993 "ECO: the cell count changed"
}

# Wires of the changed nets
# A net that only lost pins is cut back to the pins that stay, after this session. A net that gained one is routed
# again.
set out [open $::env(RESULTS_DIR)/6_eco_changed_nets.txt w]
set cut [open $::env(RESULTS_DIR)/6_eco_cut_nets.txt w]
set route [open $::env(RESULTS_DIR)/6_eco_route_nets.txt w]
foreach name [lsort [dict keys $changed]] {
  if { [dict exists $joined $name] } {
    puts $route $name
  } else {
    puts $cut $name
  }
  set net [dict get $changed $name]
  if { [$net isSpecial] } {
    utl::error FLW 994 "ECO: the fix moves a pin of supply net $name"
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
  puts $out $name
}
close $out
close $cut
close $route
utl::info FLW 995 "ECO: [llength $eco_pin_moves] pin moves, [dict size $changed] nets to route again"

write_def $::env(RESULTS_DIR)/6_eco_patched.def
