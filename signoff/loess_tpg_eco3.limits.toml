# LOESS-TPG limits from the specification, for release 1.3, a metal-only fix on the release 1.2 layout (the same limits as loess_tpg)

kind = "block"
kit = "sky130hd"

# ceiling, twice the planned 40,000 cells
cells = 80000

# setup at ss, hold at ss and ff
[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0

# clocks, uncertainty 50 ps hold and 3% of the period for setup
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 12.475
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "clk_ro"
modes = ["func"]
period_ns = 15.625
uncertainty_ns = [0.05, 0.469]

[[timing.clock]]
name = "clk_ref"
modes = ["func"]
period_ns = 24.95
uncertainty_ns = [0.05, 0.749]

[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# port budgets
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 5.6]

[[timing.port]]
name = "fc_*"
modes = ["func"]
input_ns = [0.0, 6.2]

[[timing.port]]
name = "trig_*"
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "ro_*"
modes = ["func"]
input_ns = [0.0, 7.8]
output_ns = [0.0, 6.3]

# sustained accept rate, trigger latency in core cycles, recovery after a restart in crossings
[[goal]]
figure = "bench_accept_khz"
min = 500

[[goal]]
figure = "bench_trig_latency_cycles"
max = 15

[[goal]]
figure = "bench_restart_recovery_crossings"
max = 16

# frozen outline at RTL freeze, 3775 x 2704 um bounding box around the 1800 x 1350 um notch (46% of the L)
[[goal]]
figure = "die_area_um2"
max = 10207600
