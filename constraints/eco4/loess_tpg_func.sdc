# loess_tpg functional mode, release 1.4

# Clocks
create_clock -name clk_core -period 12.475 [get_ports clk_core]
create_clock -name clk_ro -period 15.625 [get_ports clk_ro]
create_clock -name clk_ref -period 24.950 [get_ports clk_ref]

set_clock_uncertainty -setup 0.375 [get_clocks clk_core]
set_clock_uncertainty -setup 0.469 [get_clocks clk_ro]
set_clock_uncertainty -setup 0.749 [get_clocks clk_ref]
set_clock_uncertainty -hold 0.050 [get_clocks {clk_core clk_ro clk_ref}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Mode
# Functional mode holds both test inputs low, so the root muxes pass the port clocks and the root gates follow
# their enables.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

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

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl

set core_edge [at_mean_arrival clk_core]

# Samples
set_input_delay {*}$core_edge -max 5.600 [get_ports {smp_data[*] smp_frame}]
set_input_delay {*}$core_edge -min 0.000 [get_ports {smp_data[*] smp_frame}]

# Fast commands
set_input_delay {*}$core_edge -max 6.200 [get_ports {fc_data[*]}]
set_input_delay {*}$core_edge -min 0.000 [get_ports {fc_data[*]}]

# Trigger
set_output_delay {*}$core_edge -max 5.000 [get_ports {trig_word[*] trig_valid trig_busy}]
set_output_delay {*}$core_edge -min 0.000 [get_ports {trig_word[*] trig_valid trig_busy}]

# Readout
set ro_edge [at_mean_arrival clk_ro]

set_input_delay {*}$ro_edge -max 7.800 [get_ports ro_ready]
set_input_delay {*}$ro_edge -min 0.000 [get_ports ro_ready]

set_output_delay {*}$ro_edge -max 6.300 [get_ports {ro_data[*] ro_valid ro_sop ro_eop}]
set_output_delay {*}$ro_edge -min 0.000 [get_ports {ro_data[*] ro_valid ro_sop ro_eop}]

# Scan ports
# With scan_en low no register takes its scan input, so the scan inputs are held at a constant here. The chain
# outputs then show register values that nothing reads. Their delays only give each output the clock of its chain
# (six chains on clk_core, then one on clk_ro and one on clk_ref), and the false path cuts them.
set_case_analysis 0 [get_ports {scan_in[*]}]
set_output_delay -clock clk_core 0.000 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay -clock clk_ro 0.000 [get_ports {scan_out[6]}]
set_output_delay -clock clk_ref 0.000 [get_ports {scan_out[7]}]
set_false_path -to [get_ports {scan_out[*]}]

# Reset ports
# Each reset port reaches only the clear pins of its domain's four synchronizers, which are placed at the pin. The
# bound keeps them there, and hold is cut because the synchronizers release the reset on their own clock.
set_max_delay -ignore_clock_latency 2.000 -from [get_ports {rst_core_n rst_ro_n rst_ref_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ro_n rst_ref_n}]

# Clock status
# pll_lock and ser_trained are asynchronous and each enters a two-flop synchronizer on clk_ref. Half a clk_ref
# period is ample for the wire, and hold has no meaning for them.
set_max_delay -ignore_clock_latency 12.475 -from [get_ports {pll_lock ser_trained}]
set_false_path -hold -from [get_ports {pll_lock ser_trained}]

# Clock domain crossings
# The three functional clocks are asynchronous. Every crossing ends in a two-flop synchronizer, in the asynchronous
# clear of a root's kill synchronizer, or in a readout register that takes a FIFO word once the synchronized pointer
# covers it. Each is bounded by the shortest functional period, which keeps the bits of a Gray pointer
# less than one source cycle apart, and hold is cut because the synchronizers absorb it.

# Core to readout: the FIFO write pointer, the FIFO words and the write side's handshake levels.
set_max_delay -ignore_clock_latency 12.475 -from [get_clocks clk_core] -to [get_clocks clk_ro]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ro]

# Readout to core: the FIFO read pointer, the read side's handshake levels and the readout vote-error flag.
set_max_delay -ignore_clock_latency 12.475 -from [get_clocks clk_ro] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ro] -to [get_clocks clk_core]

# Core to reference: the Gray activity counter of the core clock root.
set_max_delay -ignore_clock_latency 12.475 -from [get_clocks clk_core] -to [get_clocks clk_ref]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ref]

# Readout to reference: the Gray activity counter of the readout clock root.
set_max_delay -ignore_clock_latency 12.475 -from [get_clocks clk_ro] -to [get_clocks clk_ref]
set_false_path -hold -from [get_clocks clk_ro] -to [get_clocks clk_ref]

# Reference to core: the core gate enable, the kill, which enters a reset synchronizer of the core root, and the
# supervisor vote-error flag.
set_max_delay -ignore_clock_latency 12.475 -from [get_clocks clk_ref] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ref] -to [get_clocks clk_core]

# Reference to readout: the readout gate enable and the kill, which enters a reset synchronizer of the readout root.
set_max_delay -ignore_clock_latency 12.475 -from [get_clocks clk_ref] -to [get_clocks clk_ro]
set_false_path -hold -from [get_clocks clk_ref] -to [get_clocks clk_ro]
