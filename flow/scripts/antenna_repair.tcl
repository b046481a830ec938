# Electrical and antenna repair after global routing

# Repair with the test inputs free
# The flow's own repairs in this stage run with the test inputs held, so the nets behind them are
# repaired here, on the global routes, and only the nets that change are routed again.
set scripts [file dirname [info script]]
source [file join $scripts test_inputs.tcl]
estimate_parasitics -global_routing
global_route -start_incremental
test_inputs free { func shift }
repair_design_helper
test_inputs held { func shift }
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_test_inputs.rpt

# Antenna repair
# A margin of 30% below the allowed ratios leaves room for detailed routes, which run longer than
# their guides.
repair_antennas -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

estimate_parasitics -global_routing
source [file join $scripts stage_report.tcl]
stage_report 5_1_grt { slow fast shift_slow shift_fast }
