# Placed netlist for the equivalence check

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# The reference is written without the scan outputs, which the RTL ties low, so they are taken off
# this copy too. Taps have no function.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if { [string match {scan_out*} [$bterm getName]] } {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells $::env(TAP_CELL_NAME) $::env(EQUIVALENCE_NETLIST)
