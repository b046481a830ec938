# Placement summary: slack at both corners, utilization of the L, and a DEF for sign-off

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set summary [open $::env(REPORTS_DIR)/3_place_summary.rpt w]

# Area of a polygon given as x y pairs in microns
proc polygon_area { coordinates } {
  set twice 0.0
  set count [expr { [llength $coordinates] / 2 }]
  for { set i 0 } { $i < $count } { incr i } {
    set j [expr { ($i + 1) % $count }]
    lassign [lrange $coordinates [expr { 2 * $i }] [expr { 2 * $i + 1 }]] ax ay
    lassign [lrange $coordinates [expr { 2 * $j }] [expr { 2 * $j + 1 }]] bx by
    set twice [expr { $twice + $ax * $by - $bx * $ay }]
  }
  return [expr { abs($twice) / 2 }]
}

# Timing
foreach { corner check kind } { slow setup max fast hold min } {
  puts $summary [format "%-5s %-5s  wns %8.3f ns  tns %10.3f ns" $corner $check \
    [worst_slack -$kind -corner $corner] [total_negative_slack -$kind -corner $corner]]
}

# Utilization
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { [$master getType] == "CORE_WELLTAP" } {
    set tap_area [expr { $tap_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
    incr cells
  }
}
# The database keeps the core as its bounding box, so the L core comes from the flow settings.
set die_points {}
foreach point [[$block getDieAreaPolygon] getPoints] {
  foreach value $point {
    lappend die_points [expr { double($value) / $dbu }]
  }
}
set die_area [polygon_area $die_points]
set core_area [polygon_area $::env(CORE_AREA)]
set used [expr { $cell_area + $tap_area + $macro_area }]
puts $summary [format "cells %d, cell area %.0f um2, taps %.0f um2, macros %.0f um2" \
  $cells $cell_area $tap_area $macro_area]
puts $summary [format "utilization %.1f%% of the L die (%.3f mm2), %.1f%% of the L core (%.3f mm2)" \
  [expr { 100 * $used / $die_area }] [expr { $die_area / 1e6 }] \
  [expr { 100 * $used / $core_area }] [expr { $core_area / 1e6 }]]
close $summary

report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} \
  > $::env(REPORTS_DIR)/3_place_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {slew cap fanout} \
  > $::env(REPORTS_DIR)/3_place_hold_fast.rpt

# Legality and supplies
# Any illegal cell or macro, or a supply shape that does not reach the grid, stops the flow here.
check_placement -verbose
foreach net { VDD VSS } {
  check_power_grid -net $net
}

write_def $::env(RESULTS_DIR)/3_place.def
