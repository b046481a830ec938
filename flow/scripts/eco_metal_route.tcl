# Routing of a metal-only fix, in a scratch session read from DEF
# The router moves neighbours of the nets that it routes, and fixed wires do not stop it. Every net that the fix did
# not change therefore becomes a supply-style net here, its shapes fixed obstacles, so that only the changed nets are
# routed. Their wiring is then spliced into the patched DEF, whose nets that only lost pins are already cut back.

source $::env(SCRIPTS_DIR)/util.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_eco_trimmed.def

set block [ord::get_db_block]
set changed [dict create]
set in [open $::env(RESULTS_DIR)/6_eco_route_nets.txt]
foreach name [split [string trim [read $in]] "\n"] {
  dict set changed $name 1
}
close $in

# Held nets
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set held 0
set boxes 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [dict exists $changed [$net getName]] } {
    continue
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    set swire [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while { [$iterator next $shape] } {
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via == "NULL" } {
          utl::error FLW 996 "ECO: net [$net getName] has a via that is not the technology's"
        }
        set origin [$via getBBox]
        odb::dbSBox_create $swire $via [expr { [$shape xMin] - [$origin xMin] }] \
          [expr { [$shape yMin] - [$origin yMin] }] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr boxes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
utl::info FLW 997 "ECO: $held nets held as $boxes fixed shapes, [dict size $changed] nets to route"

# Routing of the changed nets on the layers that the fix needs
set_routing_layers -signal $::env(ECO_ROUTING_LAYERS)
global_route -verbose

set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt -verbose 1 \
  -bottom_routing_layer [lindex [split $::env(ECO_ROUTING_LAYERS) -] 0] \
  -top_routing_layer [lindex [split $::env(ECO_ROUTING_LAYERS) -] 1]]
if { [env_var_exists_and_non_empty OR_SEED] } {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args

# Only the changed nets are read back, so the held shapes go before the DEF is written. Some of them, such as the
# patches on a clock net's turns, have no form as a special path.
foreach net [$block getNets] {
  if { [$net isSpecial] && ![dict exists $changed [$net getName]] && [$net getSigType] != "POWER" \
       && [$net getSigType] != "GROUND" } {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
}
write_def $::env(RESULTS_DIR)/6_eco_routed.def
