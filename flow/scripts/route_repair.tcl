# Electrical repair after detailed routing
# The flow's repairs run with the test inputs held, and a resized cell behind one of them can
# still break a slew or load limit after the last repair with the inputs free. A final
# repair_design with them free mends such nets, and only the nets that it touches are routed again.
source [file join [file dirname [info script]] test_inputs.tcl]
estimate_parasitics -placement

global_route -start_incremental
test_inputs free {}
repair_design -slew_margin 20 -cap_margin 20
test_inputs held {}
detailed_placement
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
