# Synthesis of loess_tpg, run as gatesyn tools/synth.tcl with its settings in the environment

set top loess_tpg
set out_dir $::env(SYNTH_DIR)
set cell_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd

set_thread_count $::env(NUM_CORES)

# Libraries
# The slow corner comes first and sets the units. The SRAM has a typical view only.
read_liberty $cell_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $sram_dir/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_lef $sram_dir/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef

# Scan flops are swapped in after the floorplan, so mapping uses plain flops only.
set_dont_use {
  sky130_fd_sc_hd__probe_*
  sky130_fd_sc_hd__probec_*
  sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__sdf*
  sky130_fd_sc_hd__sedf*
}

# Registers
# Every register keeps its own cell and polarity, so the A, B and C copies of the triplicated
# registers and the synchronizer stages all reach the layout.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Hierarchy
# Modules are kept for the cell count by unit, with logic optimized across their borders, and the
# netlist is written flat with each cell named by its instance path.
set_flatten_separator .
set_keep_hierarchy -all -across

# Design and constraints
# The constraints take their port budgets from the sign-off helper in /opt/signoff.
read_rtl -top $top {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Kit cells of the RTL
# The SRAM pin drivers, the root clock gates and the scan clock muxes stay as written. The clk_ref
# gate is always enabled and would be dropped without this.
set rtl_cells [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__*"]
set_dont_touch $rtl_cells
puts "kit cells held: [llength $rtl_cells]"

# The inner stages guide the equivalence check and leave the netlist as it is.
synthesize -stages $out_dir/stages

# Results
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_estimate > $out_dir/synth_estimate.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_netlist -flat -paths $out_dir/$top.v
file copy -force $::env(SYNTH_SDC) $out_dir/$top.sdc
