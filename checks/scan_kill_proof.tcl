# Scan mode holds every kill copy off the clock roots' clear nets
# The shift constraints cut the hold check from the supervisor's kill flops to the root flops' reset pins, a false
# path inside clk_scan. It stands because each root flop is cleared only through clear_a_n, clear_b_n or clear_c_n,
# and this proof shows that all three stay 1 while scan_mode is 1, whatever the kill copies do.

yosys read_verilog -sv -lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd__blackbox.v
yosys read_verilog -sv rtl/sync_2ff.sv rtl/reset_sync.sv rtl/clock_mux.sv rtl/clock_gate.sv rtl/majority_gate.sv \
    $::env(SCAN_KILL_ROOT)
yosys hierarchy -top clock_root
yosys proc
yosys flatten

# The property is combinational, so the flip-flops and the kit cells are left out of the problem.
yosys delete t:\$adff t:\$adffe t:\$dff t:\$dffe t:\$sdff t:\$ff t:\$dlatch
# A root with kill synchronizers (release 1.4) also holds their clear inputs, kill_a_n to kill_c_n, released.
set proves {-prove clear_a_n 1 -prove clear_b_n 1 -prove clear_c_n 1}
if {[info exists ::env(SCAN_KILL_SYNCHRONIZED)]} {
    lappend proves -prove kill_a_n 1 -prove kill_b_n 1 -prove kill_c_n 1
}
yosys sat -verify -set scan_mode 1 {*}$proves -ignore_unknown_cells clock_root
