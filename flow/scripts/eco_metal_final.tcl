# Database of a metal-only fix from the spliced DEF, with its antenna check

source $::env(SCRIPTS_DIR)/util.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_eco_spliced.def

# The rerouted nets can break the antenna rule, and no diode may be added, so a violation stops the stage.
set violations [check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antenna.rpt]
if { $violations } {
  utl::error FLW 998 "ECO: $violations antenna violations on the rerouted nets"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_eco_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
