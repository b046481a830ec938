# Liberty view of the routed block at one corner

set corner $::env(HANDOFF_CORNER)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach lib $::env(ADDITIONAL_LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(HANDOFF_SPEF)

# Constraints
# The model would count the driving cell of the clock ports into every arc, and the top gives its
# own drivers, so the view is written from a copy of the SDC without set_driving_cell.
set channel [open $::env(HANDOFF_SDC) r]
set lines [split [read $channel] \n]
close $channel
set sdc $::env(OBJECTS_DIR)/handoff_timing_$corner.sdc
set channel [open $sdc w]
foreach line $lines {
  if { ![regexp {^\s*set_driving_cell\s} $line] } {
    puts $channel $line
  }
}
close $channel
read_sdc $sdc

# A load set by the SDC reaches the timer only when the parasitics are read again.
read_spef $::env(HANDOFF_SPEF)

# Output path, for comparison with the model
report_checks -path_delay max -to [get_ports trig_valid] -format full_clock_expanded -digits 3
report_checks -path_delay min -to [get_ports trig_valid] -format full_clock_expanded -digits 3

write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(HANDOFF_LIB)
