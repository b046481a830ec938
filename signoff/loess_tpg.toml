include = ["signoff/loess_tpg.limits.toml", "signoff/loess_tpg.sources.toml"]
design = "design.json"

[files]
synth = "build/loess_tpg/synth.v"
def = "build/loess_tpg/final.def"
gds = "build/loess_tpg/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/loess_tpg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/loess_tpg_shift.sdc"]

# Port environment
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = ["scan_in*", "scan_mode"]
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 10.0]

# SRAM pins
[[timing.macro_pin]]
name = ["*.u_macro/addr0", "*.u_macro/addr1", "*.u_macro/wmask0"]
reason = "The macro's Liberty limits its address and mask pins to 40 ps of slew, below what any sky130hd cell gives. Each pin has its own buf_8 beside it and is held to the design's 0.5 ns limit instead, which is also the Liberty's limit on the macro's other inputs."

# SRAM views
# The layout reads a copy of the kit's LEF with a gate area on every input pin, so that antenna repair sees them.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/loess_tpg/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["sim/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flip-flops are swapped in and stitched into chains during layout, so the synthesized netlist has none."

# Asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["pll_lock", "ser_trained"]
reason = "The PLL and serializer status pins are asynchronous and each enters a two-flop synchronizer in the supervisor on clk_ref."

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ro_n", "rst_ref_n"]
modes = ["func"]
reason = "Each reset port clears the four two-flop reset synchronizers of its domain, which release it on the domain's own clock."

# Clock supervisor
[[crossing]]
scheme = "synchroniser"
from = ["u_root_core.activity_a", "u_root_core.activity_b", "u_root_core.activity_c", "u_root_ro.activity_a", "u_root_ro.activity_b", "u_root_ro.activity_c"]
reason = "Each root keeps three copies of its activity counter, which count in Gray code on the ungated root clock. The supervisor samples every bit of every copy through a two-flop synchronizer of its own on clk_ref and compares each copy with its own previous sample, so only the three movement results are voted and copies that stand a step apart never mix bits."

[[crossing]]
scheme = "synchroniser"
from = ["u_supervisor.u_core.u_enable.copy_a", "u_supervisor.u_core.u_enable.copy_b", "u_supervisor.u_core.u_enable.copy_c", "u_supervisor.u_ro.u_enable.copy_a", "u_supervisor.u_ro.u_enable.copy_b", "u_supervisor.u_ro.u_enable.copy_c"]
to = ["u_root_core.u_enable_sync_a.stage1", "u_root_core.u_enable_sync_b.stage1", "u_root_core.u_enable_sync_c.stage1", "u_root_ro.u_enable_sync_a.stage1", "u_root_ro.u_enable_sync_b.stage1", "u_root_ro.u_enable_sync_c.stage1"]
reason = "Each copy of the supervisor's gate enable enters a two-flop synchronizer of its own on the ungated root clock, and a majority cell of the three synchronized copies drives the root gate."

[[crossing]]
scheme = "reset"
from = ["u_supervisor.u_core.u_kill.copy_a", "u_supervisor.u_core.u_kill.copy_b", "u_supervisor.u_core.u_kill.copy_c", "u_supervisor.u_ro.u_kill.copy_a", "u_supervisor.u_ro.u_kill.copy_b", "u_supervisor.u_ro.u_kill.copy_c"]
reason = "Each copy of the supervisor's kill clears only the enable synchronizer, activity counter and (in the core root) restart register copies of its own letter in one root. After a stop the copies rise once that root's activity counter has stood still for two clk_ref cycles and fall two cycles later, all within the stop of at least eight clk_ref cycles that the clock sources guarantee, so no clock edge meets either change. After a ref reset the copies rise at the first clk_ref edge after the synchronized reset and fall two cycles later, and the root clock may be running then, so a root edge can meet the release. This is safe when the enable request was low through the whole synchronized reset with the clock running, so that every enable synchronizer copy already holds 0 and the gate is closed, and a counter copy that leaves its clear one edge later than the others only stands a step behind them, which the monitor tolerates because it judges the movement of each copy against that copy's own previous sample. A copy raised by an upset while the clock runs clears one copy only, which the majority cell and the movement vote outvote. It does not hold for a clock that stopped without warning shortly before the ref reset, whose synchronizer copies still hold 1, so that it passes two edges if it restarts inside the reset, and the release of the kill is not timed; both are repaired in release 1.4 (review M3 and M4)."

# Async FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_async_fifo.write_gray", "u_async_fifo.read_gray"]
reason = "FIFO pointers cross in Gray code, one bit changing per push or pop, through two-flop synchronizers and a third stage on the far side."

[[crossing]]
scheme = "synchroniser"
from = ["u_async_fifo.u_write_handshake.req_level", "u_async_fifo.u_write_handshake.ack_level", "u_async_fifo.u_write_handshake.hold_level", "u_async_fifo.u_read_handshake.req_level", "u_async_fifo.u_read_handshake.ack_level", "u_async_fifo.u_read_handshake.hold_level"]
reason = "The FIFO reset handshake runs on request, acknowledge and hold levels from plain flops, each through a two-flop synchronizer on the other side."

[[crossing]]
scheme = "qualified"
from = ["u_async_fifo.storage"]
reason = "A FIFO word is written at the clk_core edge that moves the Gray write pointer past it, and the read side takes it only after that pointer has passed three clk_ro stages, so the word is stable for two read cycles at least."

# Vote errors
[[crossing]]
scheme = "synchroniser"
from = ["ro_vote_error_q", "ref_vote_error_q"]
reason = "The readout and supervisor vote-error flags are registered in their own domains and counted on clk_core after a two-flop synchronizer. The supervisor flag is a request that stays high until its acknowledge returns."

[[crossing]]
scheme = "synchroniser"
from = ["ref_vote_error_seen"]
reason = "The acknowledge of the supervisor vote-error request is a plain clk_core flop that enters a two-flop synchronizer on clk_ref, and the request falls only after that synchronizer shows it."

# Hand-off views
# The committed abstract and timing views must equal those that make handoff builds from this layout.
[[rebuilt]]
committed = "handoff/*.lef"
built = "build/loess_tpg/handoff/*.lef"

[[rebuilt]]
committed = "handoff/*.lib"
built = "build/loess_tpg/handoff/*.lib"
