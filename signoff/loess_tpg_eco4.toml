# Release 1.4: the repair of the age rule, of trig_busy at a reopening, of a ref reset inside a clock stop and of the
# kill's release, an ECO with new cells on the routed database of release 1.3. The limits are those of release 1.3.
include = ["signoff/loess_tpg_eco3.limits.toml", "signoff/loess_tpg.sources.toml", "signoff/loess_tpg_eco4.frozen.toml"]
design = "build/eco4/design.json"

# The synthesized netlist of the patched sources of release 1.4
[files]
synth = "build/eco4/synth.v"
def = "build/eco4/final.def"
gds = "build/eco4/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/eco4/loess_tpg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eco4/loess_tpg_shift.sdc"]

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
reason = "Each copy of the supervisor's kill clears a reset synchronizer of its own letter in one root (u_kill_sync_a, _b and _c on the ungated root clock). The synchronizer's output clears that root's enable synchronizer, restart register and activity counter copies of the same letter, and releases them two root edges after the kill falls, so those clears are timed for recovery and removal on the root clock like any synchronized reset. The kill rises only while its root clock is stopped, or after a ref reset that held the enable copies low for at least ten clk_ref cycles, so every enable synchronizer copy that it clears already holds 0 or sees no edge. A copy raised by an upset while the clock runs clears one copy only, which the majority cell and the movement vote outvote."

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
from = ["ref_vote_error_q", "ref_vote_error_q_b", "ref_vote_error_q_c"]
reason = "Each copy of the supervisor vote-error request is a clk_ref flop that stays high until the acknowledge returns, and enters a two-flop synchronizer of its own on clk_core (u_sync_vote_ref and its copies B and C). The core side votes the three synchronized copies. The pending copies stay in the clk_ref domain."

[[crossing]]
scheme = "synchroniser"
from = ["u_sync_vote_ref.stage2", "ref_vote_error_sync_b", "ref_vote_error_sync_c"]
reason = "The second stage of each request synchronizer copy on clk_core is the acknowledge of the supervisor vote-error request. It enters a two-flop synchronizer of its own on clk_ref (u_sync_vote_ack and its copies B and C), and the clk_ref side votes the three synchronized copies. Copies A and C each pass one inverter on their way and hold the acknowledge inverted, because both synchronizers are built from flip-flops that clear to 0: copy A keeps the flip-flops of release 1.2, and copy C was first laid out on spare flip-flops, since the spare clusters within 200 um of the clk_ref tree hold only three usable flip-flops that set and copy B took two of them. The RTL keeps that form. Each inverter has one input, so it cannot combine two changing signals. The same stages also feed the core side's vote, which is logic inside clk_core."

[[crossing]]
scheme = "synchroniser"
from = ["u_ro_vote.copy_a", "u_ro_vote.copy_b", "u_ro_vote.copy_c"]
reason = "Each copy of the readout vote-error request is a clk_ro flop that stays high until the acknowledge returns, and enters a two-flop synchronizer of its own on clk_core. The core side votes the three synchronized copies. The pending bits of the same copies stay in the readout domain."

[[crossing]]
scheme = "synchroniser"
from = ["u_ro_vote.u_request_sync_a.stage2", "u_ro_vote.u_request_sync_b.stage2", "u_ro_vote.u_request_sync_c.stage2"]
reason = "The second stage of each request synchronizer copy on clk_core is the acknowledge of the readout vote-error request. It enters a two-flop synchronizer of its own on clk_ro, and the readout side votes the three synchronized copies. The same stage also feeds the core side's vote, which is logic inside clk_core."

# Targets of the ECO
# The readout request of release 1.1 keeps its vote-count goal.
[[goal]]
figure = "bench_missed_votes"
max = 0

# Cell area: release 1.3's measured area (675,444.05 um2, run r22) plus the 187 new cells of the ECO plan at their
# masters (2,187.10 um2) and room for 60 buf_4 that the electrical repair may add (450.43 um2). The cells that the
# stage sweeps are not taken off.
[[goal]]
figure = "cell_area_um2"
max = 678081.58

# Hand-off views of release 1.4
[[rebuilt]]
committed = "handoff/eco4/*.lef"
built = "build/eco4/handoff/*.lef"

[[rebuilt]]
committed = "handoff/eco4/*.lib"
built = "build/eco4/handoff/*.lib"
