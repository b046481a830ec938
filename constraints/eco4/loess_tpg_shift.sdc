# loess_tpg scan shift mode, release 1.4

# Clock
create_clock -name clk_scan -period 40.000 [get_ports clk_scan]

set_clock_uncertainty -setup 1.200 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.050 [get_clocks clk_scan]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Mode
# Shift mode holds both test inputs high, so every root mux passes clk_scan, every root gate is open and the chains
# shift. The functional clock ports then reach no register. scan_mode is held at the root muxes and gates rather than
# at its port, because a constant there would pass the reset bypass into every reset tree and take away their
# recovery and removal checks. The port is timed below as a scan input instead.
set_case_analysis 1 [get_pins {u_root_*.u_mux.u_cell/S u_root_*.u_gate.u_cell/SCE}]
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have only a typical view, so their delays carry twice the margin of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# Port environment
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# The SRAM address and mask pins allow 40 ps in their Liberty, which no cell gives. We hold every net, those pins
# included, to 0.5 ns, the limit that the same Liberty sets on the macro's other inputs.
set_max_transition 0.500 [current_design]

# Scan ports from the mean clock arrival
source /opt/signoff/sdc.tcl

set scan_edge [at_mean_arrival clk_scan]

set_input_delay {*}$scan_edge -max 10.000 [get_ports {scan_in[*] scan_mode}]
set_input_delay {*}$scan_edge -min 0.000 [get_ports {scan_in[*] scan_mode}]

set_output_delay {*}$scan_edge -max 10.000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_edge -min 0.000 [get_ports {scan_out[*]}]

# Functional ports
# While the chains shift, the tester holds the functional inputs steady and ignores the functional outputs. The
# delays only give these ports a clock, and the false paths cut them.
set_input_delay {*}$scan_edge 0.000 [get_ports {smp_data[*] smp_frame fc_data[*] ro_ready}]
set_output_delay {*}$scan_edge 0.000 [get_ports {trig_word[*] trig_valid trig_busy ro_data[*] ro_valid ro_sop ro_eop}]
set_false_path -from [get_ports {smp_data[*] smp_frame fc_data[*] ro_ready}]
set_false_path -to [get_ports {trig_word[*] trig_valid trig_busy ro_data[*] ro_valid ro_sop ro_eop}]

# Reset ports
# The reset ports still reach the clear pins of their synchronizers, now on clk_scan, while the bypass holds every
# other register out of reset. They keep the functional bound, and hold is cut because the synchronizers release
# the reset on their own clock.
set_max_delay -ignore_clock_latency 2.000 -from [get_ports {rst_core_n rst_ro_n rst_ref_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ro_n rst_ref_n}]

# Clock status
# pll_lock and ser_trained stay asynchronous and still reach the data pins of their synchronizers, which the timer
# checks whatever the scan enable. They keep the functional bound, and hold has no meaning for them.
set_max_delay -ignore_clock_latency 12.475 -from [get_ports {pll_lock ser_trained}]
set_false_path -hold -from [get_ports {pll_lock ser_trained}]

# Clock supervisor
# The supervisor's kill clears the kill synchronizers of the clk_core and clk_ro roots, which release the roots'
# enable synchronizers, restart flops and activity counters on the root clock. The roots ignore the kill while
# scan_mode is high, but scan_mode is held only at the root muxes and gates here, so the kill keeps the bound that it
# has as a crossing in functional mode, and its hold check is cut as there. The hold cut lies inside clk_scan and
# ends at the kill synchronizers. checks/scan_kill_proof.tcl proves that every root clear net stays released while
# scan_mode is 1, whatever the kill copies hold.
set_max_delay -ignore_clock_latency 12.475 -from [get_pins {u_supervisor.*kill*/CLK}] \
    -to [get_pins {u_root_core.u_kill_sync_*/RESET_B u_root_ro.u_kill_sync_*/RESET_B}]
set_false_path -hold -from [get_pins {u_supervisor.*kill*/CLK}] \
    -to [get_pins {u_root_core.u_kill_sync_*/RESET_B u_root_ro.u_kill_sync_*/RESET_B}]
