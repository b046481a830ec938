r18: the ECO stage of release 1.1 on the release 1.0 database
===============================================================

Release 1.1 changes one thing: a readout vote disagreement now reaches CNT_VOTE through a triplicated request and
acknowledge (``rtl/vote_request.sv`` in ``eco/rtl.patch``) instead of a plain synchronizer on the gated core clock.
We took it as an ECO on the final database of release 1.0. The database was the one that r17 built (its final DEF
hashes to ``e28082479c6f``, the same as r17's), and every run below read it from ``results/.../base`` and wrote
only the flow variant ``eco1``. Synthesis of the patched RTL takes 11 s and the ECO stage, routing included, under
a minute on 8 threads, so each idea was judged on the routed result.

Finding the change
------------------

The planner (``flow/scripts/eco_plan.py``) gives every net of release 1.0's final netlist and of the new netlist a
signature from 512 random patterns, with registers, macro outputs and ports as shared inputs. The first version
compared signatures alone and found no changed register at all. The input of ``u_config_regs.vote_seen`` is the OR
of every vote-error comparison in the core, which reads all ones under random inputs with or without the new
count register, so its change was invisible. Comparing the cones' supports as well found it, but also flagged 14
FIR product and builder registers whose layout cones read redundant registers that the new synthesis had dropped.
The rule that stood is this: a register input has changed when its signature differs or when its cone reads an
added register, and a new net may reuse a layout net only with the same support, or with a support that covers it
when the signature is not constant. With a looser match the first copy reused one saturated layout net for six
different nets.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Planner rule
     - Changed registers
     - Gates copied
     - Setup at ss (ns)
     - Slew misses
   * - signatures only
     - 0
     - 12
     - not routed
     - not routed
   * - signatures and equal supports
     - 15
     - 122
     - not routed
     - not routed
   * - changed by signature or added support, copy the OR tree
     - 1
     - 53
     - -1.478
     - not checked
   * - substitute the count register for the removed synchronizer
     - 0
     - 12
     - +1.369
     - 15 pins
   * - the same, with electrical repair of the new cells
     - 0
     - 12 (17 buffers added, 4 resized)
     - +1.369
     - 0

Copying the OR tree rebuilt 53 gates of ``u_config_regs`` with synthesis's sizes and none of release 1.0's
buffers, and the path from a weight copy to ``vote_seen`` arrived at 15.62 ns, 1.478 ns late at ss, through a
chain of ``or4_1`` and ``or3_1`` cells of 1.2 to 2.2 ns each. The tree itself is unchanged in function: only its
input from ``u_sync_vote_ro.stage2`` becomes the new count register. The planner now tries, for a changed input
whose layout cone reads one removed register and whose new cone reads one added register, the added register's
value in place of the removed one. For ``vote_seen`` the signatures then agree, so ``u_ro_vote.count`` drives the
output net of ``u_sync_vote_ro.stage2`` and the OR tree stays as routed. The ECO became 22 flip-flops and 12 gates,
with 3 cells removed (the two synchronizer stages and the buffer behind the first).

Electrical repair
-----------------

The first routed result with the substitution failed the slew limit on 15 pins of three new nets (worst
``eco1_u_ro_vote._26_/Y``, 0.5625 ns against 0.5 ns at ss, in both modes), because an ``o21ai_0`` drove the three
copies of the request across 100 um. The ECO stage now runs the electrical repair with every cell of the start
held dont_touch and locked, which resized 4 new cells and added 17 buffers. Setup and hold are unchanged by it
(+1.369 ns and +0.085 ns in the final report).

.. code-block:: text

   [INFO RSZ-0034] Found 12 slew violations.
   [INFO RSZ-0039] Resized 4 instances.
   [INFO RSZ-0038] Inserted 17 buffers in 17 nets.
   [INFO FLW-0950] ECO: 82 nets to route again
   [INFO DRT-0199]   Number of violations = 0.
   [INFO GRT-0012] Found 0 antenna violations.

The 79 router markers that remain are those of release 1.0 between the notch and the pins on its edges
(DRT-9950), which no wire can mend.

Scan and chains
---------------

The two removed synchronizer stages sat in chain 3. The ECO stage bridges each one's scan input to its successor's
scan input and writes the chain list without them, so chain 3 has 1,458 flip-flops and the other chains are as in
release 1.0. The 22 new flip-flops are plain flops outside the chains (integration notes, Scan). The scan shift
check passed on the ECO's final netlist with all eight chains.

Review fixes
------------

Two faults of the first RTL patch came out before this layout was final (review table, H1 and H2). Both lost a
count after a readout reset, and both were fixed in the patch: the acknowledge synchronizers now leave reset at 1
and take their input from the request synchronizers' second stage. Each fix changed the new cells only, and the
ECO was simply run again.

Not run here
------------

The whole sign-off run and the own checks on this layout ran afterwards (r19). The planner's matching rests on
random signatures and supports. A wrong match would show in the sign-off equivalence check of the final netlist
against the patched netlist. That check was run on two of the routed layouts, a first copy of the OR tree (90
gates, from the patch before the H2 fix) and the substituted layout before the electrical repair, and passed on
both. It was not run on the 53-gate copy, which was dropped for its timing.
