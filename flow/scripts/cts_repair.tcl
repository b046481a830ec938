# Timing repair behind the clock tree

# Constraints with the tree
# The port budgets count from the mean clock arrival at the registers, which exists only now, so
# the committed SDC is read again.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)

set scripts [file dirname [info script]]
source [file join $scripts reset_port_buffers.tcl]
source [file join $scripts tie_fanout.tcl]
source [file join $scripts scan_clock_balance.tcl]
source [file join $scripts shift_mode.tcl]
source [file join $scripts test_inputs.tcl]

estimate_parasitics -placement
test_inputs free { func shift }
repair_design_helper
test_inputs held { func shift }
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
source [file join $scripts stage_report.tcl]
stage_report 4_cts { slow fast shift_slow shift_fast }
