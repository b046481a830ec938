# Excerpt of loess_tpg from its synthesized netlist at commit 1b01985: the reset synchronizers, the core monitor's
# previous samples and synchronizer stages and their reset trees, the supervisor's kill copies, their clear gates
# and the root copies that they clear. Other cells and connections are left out, the synthesized netlist's shared
# tie among them.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN loess_tpg ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3775000 2704000 ) ;
COMPONENTS 90 ;
    - u_reset_core.u_sync_a.stage1$_DFF_PN0_ sky130_fd_sc_hd__dfrtp_1 ;
    - u_reset_core.u_sync_a.stage2$_DFF_PN0_ sky130_fd_sc_hd__dfrtp_1 ;
    - u_reset_core.u_sync_b.stage1$_DFF_PN0_ sky130_fd_sc_hd__dfrtp_1 ;
    - u_reset_core.u_sync_b.stage2$_DFF_PN0_ sky130_fd_sc_hd__dfrtp_1 ;
    - u_reset_core.u_sync_c.stage1$_DFF_PN0_ sky130_fd_sc_hd__dfrtp_1 ;
    - u_reset_core.u_sync_c.stage2$_DFF_PN0_ sky130_fd_sc_hd__dfrtp_1 ;
    - u_reset_core.u_sync_d.stage1$_DFF_PN0_ sky130_fd_sc_hd__dfrtp_1 ;
    - u_reset_core.u_sync_d.stage2$_DFF_PN0_ sky130_fd_sc_hd__dfrtp_1 ;
    - u_reset_ref.u_sync_a.stage1$_DFF_PN0_ sky130_fd_sc_hd__dfrtp_1 ;
    - u_reset_ref.u_sync_a.stage2$_DFF_PN0_ sky130_fd_sc_hd__dfrtp_1 ;
    - u_reset_ref.u_sync_b.stage1$_DFF_PN0_ sky130_fd_sc_hd__dfrtp_1 ;
    - u_reset_ref.u_sync_b.stage2$_DFF_PN0_ sky130_fd_sc_hd__dfrtp_1 ;
    - u_reset_ref.u_sync_c.stage1$_DFF_PN0_ sky130_fd_sc_hd__dfrtp_1 ;
    - u_reset_ref.u_sync_c.stage2$_DFF_PN0_ sky130_fd_sc_hd__dfrtp_1 ;
    - u_reset_ref.u_sync_d.stage1$_DFF_PN0_ sky130_fd_sc_hd__dfrtp_1 ;
    - u_reset_ref.u_sync_d.stage2$_DFF_PN0_ sky130_fd_sc_hd__dfrtp_1 ;
    - u_reset_ro.u_sync_a.stage1$_DFF_PN0_ sky130_fd_sc_hd__dfrtp_1 ;
    - u_reset_ro.u_sync_a.stage2$_DFF_PN0_ sky130_fd_sc_hd__dfrtp_1 ;
    - u_reset_ro.u_sync_b.stage1$_DFF_PN0_ sky130_fd_sc_hd__dfrtp_1 ;
    - u_reset_ro.u_sync_b.stage2$_DFF_PN0_ sky130_fd_sc_hd__dfrtp_1 ;
    - u_reset_ro.u_sync_c.stage1$_DFF_PN0_ sky130_fd_sc_hd__dfrtp_1 ;
    - u_reset_ro.u_sync_c.stage2$_DFF_PN0_ sky130_fd_sc_hd__dfrtp_1 ;
    - u_reset_ro.u_sync_d.stage1$_DFF_PN0_ sky130_fd_sc_hd__dfrtp_1 ;
    - u_reset_ro.u_sync_d.stage2$_DFF_PN0_ sky130_fd_sc_hd__dfrtp_1 ;
    - u_root_core._11_ sky130_fd_sc_hd__nand2_1 ;
    - u_root_core._13_ sky130_fd_sc_hd__nand2_1 ;
    - u_root_core._15_ sky130_fd_sc_hd__nand2_1 ;
    - u_root_core.activity_a\[0\]$_DFF_PP0_ sky130_fd_sc_hd__dfrtp_1 ;
    - u_root_core.activity_a\[1\]$_DFF_PP0_ sky130_fd_sc_hd__dfrtp_1 ;
    - u_root_core.activity_b\[0\]$_DFF_PP0_ sky130_fd_sc_hd__dfrtp_1 ;
    - u_root_core.activity_b\[1\]$_DFF_PP0_ sky130_fd_sc_hd__dfrtp_1 ;
    - u_root_core.activity_c\[0\]$_DFF_PP0_ sky130_fd_sc_hd__dfrtp_1 ;
    - u_root_core.activity_c\[1\]$_DFF_PP0_ sky130_fd_sc_hd__dfrtp_1 ;
    - u_root_core.gate_open_delayed_a$_DFF_PP0_ sky130_fd_sc_hd__dfrtp_1 ;
    - u_root_core.gate_open_delayed_b$_DFF_PP0_ sky130_fd_sc_hd__dfrtp_1 ;
    - u_root_core.gate_open_delayed_c$_DFF_PP0_ sky130_fd_sc_hd__dfrtp_1 ;
    - u_root_core.u_enable_sync_a.stage1$_DFF_PP0_ sky130_fd_sc_hd__dfrtp_1 ;
    - u_root_core.u_enable_sync_a.stage2$_DFF_PP0_ sky130_fd_sc_hd__dfrtp_1 ;
    - u_root_core.u_enable_sync_b.stage1$_DFF_PP0_ sky130_fd_sc_hd__dfrtp_1 ;
    - u_root_core.u_enable_sync_b.stage2$_DFF_PP0_ sky130_fd_sc_hd__dfrtp_1 ;
    - u_root_core.u_enable_sync_c.stage1$_DFF_PP0_ sky130_fd_sc_hd__dfrtp_1 ;
    - u_root_core.u_enable_sync_c.stage2$_DFF_PP0_ sky130_fd_sc_hd__dfrtp_1 ;
    - u_root_ro._11_ sky130_fd_sc_hd__nand2_1 ;
    - u_root_ro._13_ sky130_fd_sc_hd__nand2_1 ;
    - u_root_ro._15_ sky130_fd_sc_hd__nand2_1 ;
    - u_root_ro.activity_a\[0\]$_DFF_PP0_ sky130_fd_sc_hd__dfrtp_1 ;
    - u_root_ro.activity_a\[1\]$_DFF_PP0_ sky130_fd_sc_hd__dfrtp_1 ;
    - u_root_ro.activity_b\[0\]$_DFF_PP0_ sky130_fd_sc_hd__dfrtp_1 ;
    - u_root_ro.activity_b\[1\]$_DFF_PP0_ sky130_fd_sc_hd__dfrtp_1 ;
    - u_root_ro.activity_c\[0\]$_DFF_PP0_ sky130_fd_sc_hd__dfrtp_1 ;
    - u_root_ro.activity_c\[1\]$_DFF_PP0_ sky130_fd_sc_hd__dfrtp_1 ;
    - u_root_ro.u_enable_sync_a.stage1$_DFF_PP0_ sky130_fd_sc_hd__dfrtp_1 ;
    - u_root_ro.u_enable_sync_a.stage2$_DFF_PP0_ sky130_fd_sc_hd__dfrtp_1 ;
    - u_root_ro.u_enable_sync_b.stage1$_DFF_PP0_ sky130_fd_sc_hd__dfrtp_1 ;
    - u_root_ro.u_enable_sync_b.stage2$_DFF_PP0_ sky130_fd_sc_hd__dfrtp_1 ;
    - u_root_ro.u_enable_sync_c.stage1$_DFF_PP0_ sky130_fd_sc_hd__dfrtp_1 ;
    - u_root_ro.u_enable_sync_c.stage2$_DFF_PP0_ sky130_fd_sc_hd__dfrtp_1 ;
    - u_supervisor._04_ sky130_fd_sc_hd__or2_1 ;
    - u_supervisor._05_ sky130_fd_sc_hd__or2_1 ;
    - u_supervisor._06_ sky130_fd_sc_hd__or2_1 ;
    - u_supervisor.u_core.previous_a\[0\]$_DFF_PP0_ sky130_fd_sc_hd__dfrtp_1 ;
    - u_supervisor.u_core.previous_a\[1\]$_DFF_PP0_ sky130_fd_sc_hd__dfrtp_1 ;
    - u_supervisor.u_core.previous_b\[0\]$_DFF_PP0_ sky130_fd_sc_hd__dfrtp_1 ;
    - u_supervisor.u_core.previous_b\[1\]$_DFF_PP0_ sky130_fd_sc_hd__dfrtp_1 ;
    - u_supervisor.u_core.previous_c\[0\]$_DFF_PP0_ sky130_fd_sc_hd__dfrtp_1 ;
    - u_supervisor.u_core.previous_c\[1\]$_DFF_PP0_ sky130_fd_sc_hd__dfrtp_1 ;
    - u_supervisor.u_core.u_activity_sync_a_0.stage1$_DFF_PP0_ sky130_fd_sc_hd__dfrtp_1 ;
    - u_supervisor.u_core.u_activity_sync_a_0.stage2$_DFF_PP0_ sky130_fd_sc_hd__dfrtp_1 ;
    - u_supervisor.u_core.u_activity_sync_a_1.stage1$_DFF_PP0_ sky130_fd_sc_hd__dfrtp_1 ;
    - u_supervisor.u_core.u_activity_sync_a_1.stage2$_DFF_PP0_ sky130_fd_sc_hd__dfrtp_1 ;
    - u_supervisor.u_core.u_activity_sync_b_0.stage1$_DFF_PP0_ sky130_fd_sc_hd__dfrtp_1 ;
    - u_supervisor.u_core.u_activity_sync_b_0.stage2$_DFF_PP0_ sky130_fd_sc_hd__dfrtp_1 ;
    - u_supervisor.u_core.u_activity_sync_b_1.stage1$_DFF_PP0_ sky130_fd_sc_hd__dfrtp_1 ;
    - u_supervisor.u_core.u_activity_sync_b_1.stage2$_DFF_PP0_ sky130_fd_sc_hd__dfrtp_1 ;
    - u_supervisor.u_core.u_activity_sync_c_0.stage1$_DFF_PP0_ sky130_fd_sc_hd__dfrtp_1 ;
    - u_supervisor.u_core.u_activity_sync_c_0.stage2$_DFF_PP0_ sky130_fd_sc_hd__dfrtp_1 ;
    - u_supervisor.u_core.u_activity_sync_c_1.stage1$_DFF_PP0_ sky130_fd_sc_hd__dfrtp_1 ;
    - u_supervisor.u_core.u_activity_sync_c_1.stage2$_DFF_PP0_ sky130_fd_sc_hd__dfrtp_1 ;
    - u_supervisor.u_core.u_kill.copy_a$_DFF_PP0_ sky130_fd_sc_hd__dfrtp_1 ;
    - u_supervisor.u_core.u_kill.copy_b$_DFF_PP0_ sky130_fd_sc_hd__dfrtp_1 ;
    - u_supervisor.u_core.u_kill.copy_c$_DFF_PP0_ sky130_fd_sc_hd__dfrtp_1 ;
    - u_supervisor.u_core.u_status_sync_a.stage1$_DFF_PP0_ sky130_fd_sc_hd__dfrtp_1 ;
    - u_supervisor.u_core.u_status_sync_a.stage2$_DFF_PP0_ sky130_fd_sc_hd__dfrtp_1 ;
    - u_supervisor.u_core.u_status_sync_b.stage1$_DFF_PP0_ sky130_fd_sc_hd__dfrtp_1 ;
    - u_supervisor.u_core.u_status_sync_b.stage2$_DFF_PP0_ sky130_fd_sc_hd__dfrtp_1 ;
    - u_supervisor.u_core.u_status_sync_c.stage1$_DFF_PP0_ sky130_fd_sc_hd__dfrtp_1 ;
    - u_supervisor.u_core.u_status_sync_c.stage2$_DFF_PP0_ sky130_fd_sc_hd__dfrtp_1 ;
    - u_supervisor.u_ro.u_kill.copy_a$_DFF_PP0_ sky130_fd_sc_hd__dfrtp_1 ;
    - u_supervisor.u_ro.u_kill.copy_b$_DFF_PP0_ sky130_fd_sc_hd__dfrtp_1 ;
    - u_supervisor.u_ro.u_kill.copy_c$_DFF_PP0_ sky130_fd_sc_hd__dfrtp_1 ;
END COMPONENTS
PINS 4 ;
    - rst_core_n + NET rst_core_n + DIRECTION INPUT + USE SIGNAL ;
    - rst_ref_n + NET rst_ref_n + DIRECTION INPUT + USE SIGNAL ;
    - rst_ro_n + NET rst_ro_n + DIRECTION INPUT + USE SIGNAL ;
    - scan_mode + NET scan_mode + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 70 ;
    - _3010_ ( u_root_ro.activity_b\[1\]$_DFF_PP0_ D ) ( u_root_ro.activity_b\[0\]$_DFF_PP0_ Q ) + USE SIGNAL ;
    - _3012_ ( u_root_ro.activity_a\[1\]$_DFF_PP0_ D ) ( u_root_ro.activity_a\[0\]$_DFF_PP0_ Q ) + USE SIGNAL ;
    - _3014_ ( u_root_ro.activity_c\[1\]$_DFF_PP0_ D ) ( u_root_ro.activity_c\[0\]$_DFF_PP0_ Q ) + USE SIGNAL ;
    - _3016_ ( u_supervisor.u_core.u_activity_sync_b_0.stage1$_DFF_PP0_ D ) ( u_root_core.activity_b\[1\]$_DFF_PP0_ D ) ( u_root_core.activity_b\[0\]$_DFF_PP0_ Q ) + USE SIGNAL ;
    - _3017_ ( u_supervisor.u_core.u_activity_sync_b_1.stage1$_DFF_PP0_ D ) ( u_root_core.activity_b\[1\]$_DFF_PP0_ Q ) + USE SIGNAL ;
    - _3018_ ( u_supervisor.u_core.u_activity_sync_c_0.stage1$_DFF_PP0_ D ) ( u_root_core.activity_c\[1\]$_DFF_PP0_ D ) ( u_root_core.activity_c\[0\]$_DFF_PP0_ Q ) + USE SIGNAL ;
    - _3019_ ( u_supervisor.u_core.u_activity_sync_c_1.stage1$_DFF_PP0_ D ) ( u_root_core.activity_c\[1\]$_DFF_PP0_ Q ) + USE SIGNAL ;
    - _3020_ ( u_supervisor.u_core.u_activity_sync_a_0.stage1$_DFF_PP0_ D ) ( u_root_core.activity_a\[1\]$_DFF_PP0_ D ) ( u_root_core.activity_a\[0\]$_DFF_PP0_ Q ) + USE SIGNAL ;
    - _3021_ ( u_supervisor.u_core.u_activity_sync_a_1.stage1$_DFF_PP0_ D ) ( u_root_core.activity_a\[1\]$_DFF_PP0_ Q ) + USE SIGNAL ;
    - _3113_ ( u_supervisor.u_ro.u_kill.copy_b$_DFF_PP0_ Q ) ( u_root_ro._11_ A ) + USE SIGNAL ;
    - _3114_ ( u_supervisor.u_ro.u_kill.copy_a$_DFF_PP0_ Q ) ( u_root_ro._13_ A ) + USE SIGNAL ;
    - _3115_ ( u_supervisor.u_ro.u_kill.copy_c$_DFF_PP0_ Q ) ( u_root_ro._15_ A ) + USE SIGNAL ;
    - _3116_ ( u_supervisor.u_core.u_kill.copy_b$_DFF_PP0_ Q ) ( u_root_core._11_ A ) + USE SIGNAL ;
    - _3117_ ( u_supervisor.u_core.u_kill.copy_c$_DFF_PP0_ Q ) ( u_root_core._13_ A ) + USE SIGNAL ;
    - _3118_ ( u_supervisor.u_core.u_kill.copy_a$_DFF_PP0_ Q ) ( u_root_core._15_ A ) + USE SIGNAL ;
    - _3119_ ( u_supervisor._04_ B ) ( u_reset_ref.u_sync_b.stage2$_DFF_PN0_ Q ) + USE SIGNAL ;
    - _3120_ ( u_supervisor._05_ B ) ( u_reset_ref.u_sync_c.stage2$_DFF_PN0_ Q ) + USE SIGNAL ;
    - _3121_ ( u_supervisor._06_ B ) ( u_reset_ref.u_sync_a.stage2$_DFF_PN0_ Q ) + USE SIGNAL ;
    - _3135_ ( u_root_ro.u_enable_sync_c.stage2$_DFF_PP0_ CLK ) ( u_root_ro.u_enable_sync_c.stage1$_DFF_PP0_ CLK ) ( u_root_ro.u_enable_sync_b.stage2$_DFF_PP0_ CLK ) ( u_root_ro.u_enable_sync_b.stage1$_DFF_PP0_ CLK ) ( u_root_ro.u_enable_sync_a.stage2$_DFF_PP0_ CLK ) ( u_root_ro.u_enable_sync_a.stage1$_DFF_PP0_ CLK ) ( u_root_ro.activity_c\[1\]$_DFF_PP0_ CLK ) ( u_root_ro.activity_c\[0\]$_DFF_PP0_ CLK ) ( u_root_ro.activity_b\[1\]$_DFF_PP0_ CLK ) ( u_root_ro.activity_b\[0\]$_DFF_PP0_ CLK ) ( u_root_ro.activity_a\[1\]$_DFF_PP0_ CLK ) ( u_root_ro.activity_a\[0\]$_DFF_PP0_ CLK ) ( u_reset_ro.u_sync_d.stage2$_DFF_PN0_ CLK ) ( u_reset_ro.u_sync_d.stage1$_DFF_PN0_ CLK ) ( u_reset_ro.u_sync_c.stage2$_DFF_PN0_ CLK ) ( u_reset_ro.u_sync_c.stage1$_DFF_PN0_ CLK ) ( u_reset_ro.u_sync_b.stage2$_DFF_PN0_ CLK ) ( u_reset_ro.u_sync_b.stage1$_DFF_PN0_ CLK ) ( u_reset_ro.u_sync_a.stage2$_DFF_PN0_ CLK ) ( u_reset_ro.u_sync_a.stage1$_DFF_PN0_ CLK ) + USE SIGNAL ;
    - _3136_ ( u_root_core.u_enable_sync_c.stage2$_DFF_PP0_ CLK ) ( u_root_core.u_enable_sync_c.stage1$_DFF_PP0_ CLK ) ( u_root_core.u_enable_sync_b.stage2$_DFF_PP0_ CLK ) ( u_root_core.u_enable_sync_b.stage1$_DFF_PP0_ CLK ) ( u_root_core.u_enable_sync_a.stage2$_DFF_PP0_ CLK ) ( u_root_core.u_enable_sync_a.stage1$_DFF_PP0_ CLK ) ( u_root_core.gate_open_delayed_c$_DFF_PP0_ CLK ) ( u_root_core.gate_open_delayed_b$_DFF_PP0_ CLK ) ( u_root_core.gate_open_delayed_a$_DFF_PP0_ CLK ) ( u_root_core.activity_c\[1\]$_DFF_PP0_ CLK ) ( u_root_core.activity_c\[0\]$_DFF_PP0_ CLK ) ( u_root_core.activity_b\[1\]$_DFF_PP0_ CLK ) ( u_root_core.activity_b\[0\]$_DFF_PP0_ CLK ) ( u_root_core.activity_a\[1\]$_DFF_PP0_ CLK ) ( u_root_core.activity_a\[0\]$_DFF_PP0_ CLK ) ( u_reset_core.u_sync_d.stage2$_DFF_PN0_ CLK ) ( u_reset_core.u_sync_d.stage1$_DFF_PN0_ CLK ) ( u_reset_core.u_sync_c.stage2$_DFF_PN0_ CLK ) ( u_reset_core.u_sync_c.stage1$_DFF_PN0_ CLK ) ( u_reset_core.u_sync_b.stage2$_DFF_PN0_ CLK ) ( u_reset_core.u_sync_b.stage1$_DFF_PN0_ CLK ) ( u_reset_core.u_sync_a.stage2$_DFF_PN0_ CLK ) ( u_reset_core.u_sync_a.stage1$_DFF_PN0_ CLK ) + USE SIGNAL ;
    - _3137_ ( u_supervisor.u_ro.u_kill.copy_c$_DFF_PP0_ CLK ) ( u_supervisor.u_ro.u_kill.copy_b$_DFF_PP0_ CLK ) ( u_supervisor.u_ro.u_kill.copy_a$_DFF_PP0_ CLK ) ( u_supervisor.u_core.u_status_sync_c.stage2$_DFF_PP0_ CLK ) ( u_supervisor.u_core.u_status_sync_c.stage1$_DFF_PP0_ CLK ) ( u_supervisor.u_core.u_status_sync_b.stage2$_DFF_PP0_ CLK ) ( u_supervisor.u_core.u_status_sync_b.stage1$_DFF_PP0_ CLK ) ( u_supervisor.u_core.u_status_sync_a.stage2$_DFF_PP0_ CLK ) ( u_supervisor.u_core.u_status_sync_a.stage1$_DFF_PP0_ CLK ) ( u_supervisor.u_core.u_kill.copy_c$_DFF_PP0_ CLK ) ( u_supervisor.u_core.u_kill.copy_b$_DFF_PP0_ CLK ) ( u_supervisor.u_core.u_kill.copy_a$_DFF_PP0_ CLK ) ( u_supervisor.u_core.u_activity_sync_c_1.stage2$_DFF_PP0_ CLK ) ( u_supervisor.u_core.u_activity_sync_c_1.stage1$_DFF_PP0_ CLK ) ( u_supervisor.u_core.u_activity_sync_c_0.stage2$_DFF_PP0_ CLK ) ( u_supervisor.u_core.u_activity_sync_c_0.stage1$_DFF_PP0_ CLK ) ( u_supervisor.u_core.u_activity_sync_b_1.stage2$_DFF_PP0_ CLK ) ( u_supervisor.u_core.u_activity_sync_b_1.stage1$_DFF_PP0_ CLK ) ( u_supervisor.u_core.u_activity_sync_b_0.stage2$_DFF_PP0_ CLK ) ( u_supervisor.u_core.u_activity_sync_b_0.stage1$_DFF_PP0_ CLK ) ( u_supervisor.u_core.u_activity_sync_a_1.stage2$_DFF_PP0_ CLK ) ( u_supervisor.u_core.u_activity_sync_a_1.stage1$_DFF_PP0_ CLK ) ( u_supervisor.u_core.u_activity_sync_a_0.stage2$_DFF_PP0_ CLK ) ( u_supervisor.u_core.u_activity_sync_a_0.stage1$_DFF_PP0_ CLK ) ( u_supervisor.u_core.previous_c\[1\]$_DFF_PP0_ CLK ) ( u_supervisor.u_core.previous_c\[0\]$_DFF_PP0_ CLK ) ( u_supervisor.u_core.previous_b\[1\]$_DFF_PP0_ CLK ) ( u_supervisor.u_core.previous_b\[0\]$_DFF_PP0_ CLK ) ( u_supervisor.u_core.previous_a\[1\]$_DFF_PP0_ CLK ) ( u_supervisor.u_core.previous_a\[0\]$_DFF_PP0_ CLK ) + USE SIGNAL ;
    - _3138_ ( u_reset_ref.u_sync_d.stage2$_DFF_PN0_ CLK ) ( u_reset_ref.u_sync_d.stage1$_DFF_PN0_ CLK ) ( u_reset_ref.u_sync_c.stage2$_DFF_PN0_ CLK ) ( u_reset_ref.u_sync_c.stage1$_DFF_PN0_ CLK ) ( u_reset_ref.u_sync_b.stage2$_DFF_PN0_ CLK ) ( u_reset_ref.u_sync_b.stage1$_DFF_PN0_ CLK ) ( u_reset_ref.u_sync_a.stage2$_DFF_PN0_ CLK ) ( u_reset_ref.u_sync_a.stage1$_DFF_PN0_ CLK ) + USE SIGNAL ;
    - _3167_ ( u_root_ro._15_ B ) ( u_root_ro._13_ B ) ( u_root_ro._11_ B ) ( u_root_core._15_ B ) ( u_root_core._13_ B ) ( u_root_core._11_ B ) + USE SIGNAL ;
    - _3190_ ( u_supervisor._06_ A ) ( u_supervisor._05_ A ) ( u_supervisor._04_ A ) + USE SIGNAL ;
    - _3815_ ( u_reset_ro.u_sync_d.stage1$_DFF_PN0_ D ) ( u_reset_ro.u_sync_c.stage1$_DFF_PN0_ D ) ( u_reset_ro.u_sync_b.stage1$_DFF_PN0_ D ) ( u_reset_ro.u_sync_a.stage1$_DFF_PN0_ D ) ( u_reset_ref.u_sync_d.stage1$_DFF_PN0_ D ) ( u_reset_ref.u_sync_c.stage1$_DFF_PN0_ D ) ( u_reset_ref.u_sync_b.stage1$_DFF_PN0_ D ) ( u_reset_ref.u_sync_a.stage1$_DFF_PN0_ D ) ( u_reset_core.u_sync_d.stage1$_DFF_PN0_ D ) ( u_reset_core.u_sync_c.stage1$_DFF_PN0_ D ) ( u_reset_core.u_sync_b.stage1$_DFF_PN0_ D ) ( u_reset_core.u_sync_a.stage1$_DFF_PN0_ D ) + USE SIGNAL ;
    - pll_lock ( u_supervisor.u_core.u_status_sync_c.stage1$_DFF_PP0_ D ) ( u_supervisor.u_core.u_status_sync_b.stage1$_DFF_PP0_ D ) ( u_supervisor.u_core.u_status_sync_a.stage1$_DFF_PP0_ D ) + USE SIGNAL ;
    - rst_core_n ( PIN rst_core_n ) ( u_reset_core.u_sync_d.stage2$_DFF_PN0_ RESET_B ) ( u_reset_core.u_sync_d.stage1$_DFF_PN0_ RESET_B ) ( u_reset_core.u_sync_c.stage2$_DFF_PN0_ RESET_B ) ( u_reset_core.u_sync_c.stage1$_DFF_PN0_ RESET_B ) ( u_reset_core.u_sync_b.stage2$_DFF_PN0_ RESET_B ) ( u_reset_core.u_sync_b.stage1$_DFF_PN0_ RESET_B ) ( u_reset_core.u_sync_a.stage2$_DFF_PN0_ RESET_B ) ( u_reset_core.u_sync_a.stage1$_DFF_PN0_ RESET_B ) + USE SIGNAL ;
    - rst_ref_n ( PIN rst_ref_n ) ( u_reset_ref.u_sync_d.stage2$_DFF_PN0_ RESET_B ) ( u_reset_ref.u_sync_d.stage1$_DFF_PN0_ RESET_B ) ( u_reset_ref.u_sync_c.stage2$_DFF_PN0_ RESET_B ) ( u_reset_ref.u_sync_c.stage1$_DFF_PN0_ RESET_B ) ( u_reset_ref.u_sync_b.stage2$_DFF_PN0_ RESET_B ) ( u_reset_ref.u_sync_b.stage1$_DFF_PN0_ RESET_B ) ( u_reset_ref.u_sync_a.stage2$_DFF_PN0_ RESET_B ) ( u_reset_ref.u_sync_a.stage1$_DFF_PN0_ RESET_B ) + USE SIGNAL ;
    - rst_ro_n ( PIN rst_ro_n ) ( u_reset_ro.u_sync_d.stage2$_DFF_PN0_ RESET_B ) ( u_reset_ro.u_sync_d.stage1$_DFF_PN0_ RESET_B ) ( u_reset_ro.u_sync_c.stage2$_DFF_PN0_ RESET_B ) ( u_reset_ro.u_sync_c.stage1$_DFF_PN0_ RESET_B ) ( u_reset_ro.u_sync_b.stage2$_DFF_PN0_ RESET_B ) ( u_reset_ro.u_sync_b.stage1$_DFF_PN0_ RESET_B ) ( u_reset_ro.u_sync_a.stage2$_DFF_PN0_ RESET_B ) ( u_reset_ro.u_sync_a.stage1$_DFF_PN0_ RESET_B ) + USE SIGNAL ;
    - u_reset_core.u_sync_a.stage1 ( u_reset_core.u_sync_a.stage2$_DFF_PN0_ D ) ( u_reset_core.u_sync_a.stage1$_DFF_PN0_ Q ) + USE SIGNAL ;
    - u_reset_core.u_sync_b.stage1 ( u_reset_core.u_sync_b.stage2$_DFF_PN0_ D ) ( u_reset_core.u_sync_b.stage1$_DFF_PN0_ Q ) + USE SIGNAL ;
    - u_reset_core.u_sync_c.stage1 ( u_reset_core.u_sync_c.stage2$_DFF_PN0_ D ) ( u_reset_core.u_sync_c.stage1$_DFF_PN0_ Q ) + USE SIGNAL ;
    - u_reset_core.u_sync_d.stage1 ( u_reset_core.u_sync_d.stage2$_DFF_PN0_ D ) ( u_reset_core.u_sync_d.stage1$_DFF_PN0_ Q ) + USE SIGNAL ;
    - u_reset_ref.u_sync_a.stage1 ( u_reset_ref.u_sync_a.stage2$_DFF_PN0_ D ) ( u_reset_ref.u_sync_a.stage1$_DFF_PN0_ Q ) + USE SIGNAL ;
    - u_reset_ref.u_sync_b.stage1 ( u_reset_ref.u_sync_b.stage2$_DFF_PN0_ D ) ( u_reset_ref.u_sync_b.stage1$_DFF_PN0_ Q ) + USE SIGNAL ;
    - u_reset_ref.u_sync_c.stage1 ( u_reset_ref.u_sync_c.stage2$_DFF_PN0_ D ) ( u_reset_ref.u_sync_c.stage1$_DFF_PN0_ Q ) + USE SIGNAL ;
    - u_reset_ref.u_sync_d.stage1 ( u_reset_ref.u_sync_d.stage2$_DFF_PN0_ D ) ( u_reset_ref.u_sync_d.stage1$_DFF_PN0_ Q ) + USE SIGNAL ;
    - u_reset_ro.u_sync_a.stage1 ( u_reset_ro.u_sync_a.stage2$_DFF_PN0_ D ) ( u_reset_ro.u_sync_a.stage1$_DFF_PN0_ Q ) + USE SIGNAL ;
    - u_reset_ro.u_sync_b.stage1 ( u_reset_ro.u_sync_b.stage2$_DFF_PN0_ D ) ( u_reset_ro.u_sync_b.stage1$_DFF_PN0_ Q ) + USE SIGNAL ;
    - u_reset_ro.u_sync_c.stage1 ( u_reset_ro.u_sync_c.stage2$_DFF_PN0_ D ) ( u_reset_ro.u_sync_c.stage1$_DFF_PN0_ Q ) + USE SIGNAL ;
    - u_reset_ro.u_sync_d.stage1 ( u_reset_ro.u_sync_d.stage2$_DFF_PN0_ D ) ( u_reset_ro.u_sync_d.stage1$_DFF_PN0_ Q ) + USE SIGNAL ;
    - u_root_core._01_ ( u_root_core.u_enable_sync_c.stage2$_DFF_PP0_ Q ) ( u_root_core.gate_open_delayed_c$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_root_core._02_ ( u_root_core.u_enable_sync_b.stage2$_DFF_PP0_ Q ) ( u_root_core.gate_open_delayed_b$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_root_core._03_ ( u_root_core.u_enable_sync_a.stage2$_DFF_PP0_ Q ) ( u_root_core.gate_open_delayed_a$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_root_core._05_ ( u_root_core.u_enable_sync_b.stage2$_DFF_PP0_ RESET_B ) ( u_root_core.u_enable_sync_b.stage1$_DFF_PP0_ RESET_B ) ( u_root_core.gate_open_delayed_b$_DFF_PP0_ RESET_B ) ( u_root_core.activity_b\[1\]$_DFF_PP0_ RESET_B ) ( u_root_core.activity_b\[0\]$_DFF_PP0_ RESET_B ) ( u_root_core._11_ Y ) + USE SIGNAL ;
    - u_root_core._07_ ( u_root_core.u_enable_sync_c.stage2$_DFF_PP0_ RESET_B ) ( u_root_core.u_enable_sync_c.stage1$_DFF_PP0_ RESET_B ) ( u_root_core.gate_open_delayed_c$_DFF_PP0_ RESET_B ) ( u_root_core.activity_c\[1\]$_DFF_PP0_ RESET_B ) ( u_root_core.activity_c\[0\]$_DFF_PP0_ RESET_B ) ( u_root_core._13_ Y ) + USE SIGNAL ;
    - u_root_core._09_ ( u_root_core.u_enable_sync_a.stage2$_DFF_PP0_ RESET_B ) ( u_root_core.u_enable_sync_a.stage1$_DFF_PP0_ RESET_B ) ( u_root_core.gate_open_delayed_a$_DFF_PP0_ RESET_B ) ( u_root_core.activity_a\[1\]$_DFF_PP0_ RESET_B ) ( u_root_core.activity_a\[0\]$_DFF_PP0_ RESET_B ) ( u_root_core._15_ Y ) + USE SIGNAL ;
    - u_root_core.u_enable_sync_a.stage1 ( u_root_core.u_enable_sync_a.stage2$_DFF_PP0_ D ) ( u_root_core.u_enable_sync_a.stage1$_DFF_PP0_ Q ) + USE SIGNAL ;
    - u_root_core.u_enable_sync_b.stage1 ( u_root_core.u_enable_sync_b.stage2$_DFF_PP0_ D ) ( u_root_core.u_enable_sync_b.stage1$_DFF_PP0_ Q ) + USE SIGNAL ;
    - u_root_core.u_enable_sync_c.stage1 ( u_root_core.u_enable_sync_c.stage2$_DFF_PP0_ D ) ( u_root_core.u_enable_sync_c.stage1$_DFF_PP0_ Q ) + USE SIGNAL ;
    - u_root_ro._05_ ( u_root_ro.u_enable_sync_b.stage2$_DFF_PP0_ RESET_B ) ( u_root_ro.u_enable_sync_b.stage1$_DFF_PP0_ RESET_B ) ( u_root_ro.activity_b\[1\]$_DFF_PP0_ RESET_B ) ( u_root_ro.activity_b\[0\]$_DFF_PP0_ RESET_B ) ( u_root_ro._11_ Y ) + USE SIGNAL ;
    - u_root_ro._07_ ( u_root_ro.u_enable_sync_a.stage2$_DFF_PP0_ RESET_B ) ( u_root_ro.u_enable_sync_a.stage1$_DFF_PP0_ RESET_B ) ( u_root_ro.activity_a\[1\]$_DFF_PP0_ RESET_B ) ( u_root_ro.activity_a\[0\]$_DFF_PP0_ RESET_B ) ( u_root_ro._13_ Y ) + USE SIGNAL ;
    - u_root_ro._09_ ( u_root_ro.u_enable_sync_c.stage2$_DFF_PP0_ RESET_B ) ( u_root_ro.u_enable_sync_c.stage1$_DFF_PP0_ RESET_B ) ( u_root_ro.activity_c\[1\]$_DFF_PP0_ RESET_B ) ( u_root_ro.activity_c\[0\]$_DFF_PP0_ RESET_B ) ( u_root_ro._15_ Y ) + USE SIGNAL ;
    - u_root_ro.u_enable_sync_a.stage1 ( u_root_ro.u_enable_sync_a.stage2$_DFF_PP0_ D ) ( u_root_ro.u_enable_sync_a.stage1$_DFF_PP0_ Q ) + USE SIGNAL ;
    - u_root_ro.u_enable_sync_b.stage1 ( u_root_ro.u_enable_sync_b.stage2$_DFF_PP0_ D ) ( u_root_ro.u_enable_sync_b.stage1$_DFF_PP0_ Q ) + USE SIGNAL ;
    - u_root_ro.u_enable_sync_c.stage1 ( u_root_ro.u_enable_sync_c.stage2$_DFF_PP0_ D ) ( u_root_ro.u_enable_sync_c.stage1$_DFF_PP0_ Q ) + USE SIGNAL ;
    - u_supervisor._01_ ( u_supervisor.u_ro.u_kill.copy_b$_DFF_PP0_ RESET_B ) ( u_supervisor.u_core.u_status_sync_b.stage2$_DFF_PP0_ RESET_B ) ( u_supervisor.u_core.u_status_sync_b.stage1$_DFF_PP0_ RESET_B ) ( u_supervisor.u_core.u_kill.copy_b$_DFF_PP0_ RESET_B ) ( u_supervisor.u_core.u_activity_sync_b_1.stage2$_DFF_PP0_ RESET_B ) ( u_supervisor.u_core.u_activity_sync_b_1.stage1$_DFF_PP0_ RESET_B ) ( u_supervisor.u_core.u_activity_sync_b_0.stage2$_DFF_PP0_ RESET_B ) ( u_supervisor.u_core.u_activity_sync_b_0.stage1$_DFF_PP0_ RESET_B ) ( u_supervisor.u_core.previous_b\[1\]$_DFF_PP0_ RESET_B ) ( u_supervisor.u_core.previous_b\[0\]$_DFF_PP0_ RESET_B ) ( u_supervisor._04_ X ) + USE SIGNAL ;
    - u_supervisor._02_ ( u_supervisor.u_ro.u_kill.copy_c$_DFF_PP0_ RESET_B ) ( u_supervisor.u_core.u_status_sync_c.stage2$_DFF_PP0_ RESET_B ) ( u_supervisor.u_core.u_status_sync_c.stage1$_DFF_PP0_ RESET_B ) ( u_supervisor.u_core.u_kill.copy_c$_DFF_PP0_ RESET_B ) ( u_supervisor.u_core.u_activity_sync_c_1.stage2$_DFF_PP0_ RESET_B ) ( u_supervisor.u_core.u_activity_sync_c_1.stage1$_DFF_PP0_ RESET_B ) ( u_supervisor.u_core.u_activity_sync_c_0.stage2$_DFF_PP0_ RESET_B ) ( u_supervisor.u_core.u_activity_sync_c_0.stage1$_DFF_PP0_ RESET_B ) ( u_supervisor.u_core.previous_c\[1\]$_DFF_PP0_ RESET_B ) ( u_supervisor.u_core.previous_c\[0\]$_DFF_PP0_ RESET_B ) ( u_supervisor._05_ X ) + USE SIGNAL ;
    - u_supervisor._03_ ( u_supervisor.u_ro.u_kill.copy_a$_DFF_PP0_ RESET_B ) ( u_supervisor.u_core.u_status_sync_a.stage2$_DFF_PP0_ RESET_B ) ( u_supervisor.u_core.u_status_sync_a.stage1$_DFF_PP0_ RESET_B ) ( u_supervisor.u_core.u_kill.copy_a$_DFF_PP0_ RESET_B ) ( u_supervisor.u_core.u_activity_sync_a_1.stage2$_DFF_PP0_ RESET_B ) ( u_supervisor.u_core.u_activity_sync_a_1.stage1$_DFF_PP0_ RESET_B ) ( u_supervisor.u_core.u_activity_sync_a_0.stage2$_DFF_PP0_ RESET_B ) ( u_supervisor.u_core.u_activity_sync_a_0.stage1$_DFF_PP0_ RESET_B ) ( u_supervisor.u_core.previous_a\[1\]$_DFF_PP0_ RESET_B ) ( u_supervisor.u_core.previous_a\[0\]$_DFF_PP0_ RESET_B ) ( u_supervisor._06_ X ) + USE SIGNAL ;
    - u_supervisor.u_core.u_activity_sync_a_0.stage1 ( u_supervisor.u_core.u_activity_sync_a_0.stage2$_DFF_PP0_ D ) ( u_supervisor.u_core.u_activity_sync_a_0.stage1$_DFF_PP0_ Q ) + USE SIGNAL ;
    - u_supervisor.u_core.u_activity_sync_a_1.stage1 ( u_supervisor.u_core.u_activity_sync_a_1.stage2$_DFF_PP0_ D ) ( u_supervisor.u_core.u_activity_sync_a_1.stage1$_DFF_PP0_ Q ) + USE SIGNAL ;
    - u_supervisor.u_core.u_activity_sync_b_0.stage1 ( u_supervisor.u_core.u_activity_sync_b_0.stage2$_DFF_PP0_ D ) ( u_supervisor.u_core.u_activity_sync_b_0.stage1$_DFF_PP0_ Q ) + USE SIGNAL ;
    - u_supervisor.u_core.u_activity_sync_b_1.stage1 ( u_supervisor.u_core.u_activity_sync_b_1.stage2$_DFF_PP0_ D ) ( u_supervisor.u_core.u_activity_sync_b_1.stage1$_DFF_PP0_ Q ) + USE SIGNAL ;
    - u_supervisor.u_core.u_activity_sync_c_0.stage1 ( u_supervisor.u_core.u_activity_sync_c_0.stage2$_DFF_PP0_ D ) ( u_supervisor.u_core.u_activity_sync_c_0.stage1$_DFF_PP0_ Q ) + USE SIGNAL ;
    - u_supervisor.u_core.u_activity_sync_c_1.stage1 ( u_supervisor.u_core.u_activity_sync_c_1.stage2$_DFF_PP0_ D ) ( u_supervisor.u_core.u_activity_sync_c_1.stage1$_DFF_PP0_ Q ) + USE SIGNAL ;
    - u_supervisor.u_core.u_kill._01_ ( u_supervisor.u_core.u_kill.copy_c$_DFF_PP0_ D ) ( u_supervisor.u_core.u_kill.copy_b$_DFF_PP0_ D ) ( u_supervisor.u_core.u_kill.copy_a$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_supervisor.u_core.u_status_sync_a.stage1 ( u_supervisor.u_core.u_status_sync_a.stage2$_DFF_PP0_ D ) ( u_supervisor.u_core.u_status_sync_a.stage1$_DFF_PP0_ Q ) + USE SIGNAL ;
    - u_supervisor.u_core.u_status_sync_b.stage1 ( u_supervisor.u_core.u_status_sync_b.stage2$_DFF_PP0_ D ) ( u_supervisor.u_core.u_status_sync_b.stage1$_DFF_PP0_ Q ) + USE SIGNAL ;
    - u_supervisor.u_core.u_status_sync_c.stage1 ( u_supervisor.u_core.u_status_sync_c.stage2$_DFF_PP0_ D ) ( u_supervisor.u_core.u_status_sync_c.stage1$_DFF_PP0_ Q ) + USE SIGNAL ;
    - u_supervisor.u_ro.u_kill._01_ ( u_supervisor.u_ro.u_kill.copy_c$_DFF_PP0_ D ) ( u_supervisor.u_ro.u_kill.copy_b$_DFF_PP0_ D ) ( u_supervisor.u_ro.u_kill.copy_a$_DFF_PP0_ D ) + USE SIGNAL ;
END NETS
END DESIGN
