===========
Release 1.4
===========

Release 1.4 closes two windows in the top's RTL and lays the top out again in
both speed grades. In the first, a write that met a short core reset ended with
ERROR and was still carried out. In the second, an ``ARM`` taken as a batch
completed let the engine merge records of two batches. The slice's RTL is
release 1.3's. Runs M26 (``g1063``) and G16 (``g1134``) are the release's build
and sign-off, below; M23 to M25 and G13 to G15 each stopped in a step of the
top's flow, and each stop changed a script.

A write carried out after a short core reset
============================================

Release 1.3 passed the AHB half's core-reset flag through a catch flop and two
plain ``hclk`` flops, so the flag is set at the second ``hclk`` edge after
``core_rst_n`` falls. A pulse of a few hundred picoseconds holds the core domain
for the synchronizer's two ``core_clk`` edges and releases it about 2 ns later,
before the flag is set. In that gap the AHB half still launched a request, the
core half, already out of reset in ``IDLE``, decoded and executed it, and the AHB
half then saw the flag, ended the transfer with ERROR and dropped the request. The
core's cancel only suppressed the acknowledge, so the write stayed.

The repair bench's new run ``reset_write`` issues a ``SWAP_DELAY`` write of 1
whose address phase is taken at ``hclk`` edge h, drives a 20 to 320 ps pulse
starting 0 to 4 ns after h in 48 steps, and reads ``SWAP_DELAY`` after the guard.
On commit db61615 (release 1.3)::

    FAIL 366.550 ns, cycle 390: case 0, core_rst_n low for 20 ps from 0.005 ns after edge h: the SWAP_DELAY 1 write answered ERROR and SWAP_DELAY reads 1, expected ERROR and 0
    [11141.550 ns] 48 of 48 writes ended with ERROR, 48 left SWAP_DELAY reading 1

.. list-table::
   :header-rows: 1

   * - setting
     - db61615: ERROR, then ``SWAP_DELAY`` 1
     - a8893bc to 5af6826 (one RTL): ERROR, then ``SWAP_DELAY`` 1
   * - ``core_clk`` 941 ps, ``hclk`` 2.5 ns
     - 48 of 48, 48
     - 48 of 48, 0
   * - ``core_clk`` 881 ps, ``hclk`` 2.5 ns
     - 48 of 48, 47
     - 48 of 48, 0
   * - ``core_clk`` 941 ps, ``hclk`` 2.9 ns
     - 48 of 48, 48
     - 48 of 48, 0

Nothing in the path depends on the address, so every register, memory and
command write, and every read, met the same window.

The repair keeps the flag's plain flops, so no flop of the AHB state machine
takes the asynchronous clear as data, and closes the window in the core half.
``nne_regs`` takes the flag's last flop through a two-flop synchronizer of its own
(``u_ready_sync``) and stays in ``FRESH`` after a reset, answering every request
with the error flag, until it has seen the flag set and then clear, in a cycle
with the request low. The AHB half raises no request while its flag is set and
drops a raised one at the next edge, and the flag stays set for at least one
``hclk`` cycle and clears no earlier than two ``hclk`` edges after the rise. With
``hclk`` slower than ``core_clk``, the core half is therefore out of reset before
the flag clears, sees it set, and sees any request raised before it was set before
it sees it clear (the Crinoid-NNE plan, Resets, gives the argument). With
``test_mode`` 1 the flag is the pin and the core half does not wait.

The new crossing is constrained as the handshake lines are (``set_max_delay`` of
the grade's period without clock latency, no hold check), and both cluster
configurations list the flag's last flop, which synthesis names ``ahb_core_ready`` after the top net, as a synchroniser.

Tests
=====

Three runs were added to the repair bench, each written from the interface:

.. list-table::
   :header-rows: 1

   * - run
     - db61615
     - a8893bc to 5af6826
   * - ``reset_write``, three settings above
     - fails every setting
     - passes
   * - ``reset_access``: 72 pulses from 4 ns to nine ``hclk`` cycles after h, over
       the request, the access and the acknowledge
     - fails 3, 2 and 5 cases, all pulses that end before the request rises
     - passes; 19, 16 and 19 cases may end either way by the interface and are
       listed, none reads 1
   * - ``reset_release``: transfers at the first, second and fifth ``hclk`` edge
       after a long reset's rise, at 12 offsets
     - passes
     - passes

The first sign-off run of the top on the repaired RTL (``--only
design,bench,mutants,coverage``) passed its mutant check with one survivor::

    note: survivor 15 (all): rtl/top/nne_reset_flag.sv:28: u_ahb.u_core_reset_flag.test_mode stuck at 1 as the condition of 'test_mode ? rst_in_n : stage[1]', in the logic of u_ahb.u_core_reset_flag.rst_out_n

With that mutant the flag follows the pin, and a transfer taken at the first or
second ``hclk`` edge after the rise is carried out with OKAY instead of ERROR.
``reset_release`` was written for it and fails all 48 such cases on a scratch copy
with the mutant. Both cluster configurations now list the repair bench as an
extra bench, so sign-off counts its seven runs for coverage and mutants outside
``--release``.

The release 1.3 checks still pass on the repair: ``reset_first``,
``reset_short``, ``batch_armed`` and ``arm_end``, the flag check
(``make ahb-flag``) and the four-state run.

Runs M23 and G13: the crossing constraint missed its flop
=========================================================

M23 and G13 built commit a8893bc from one clean clone. Both slices were built
through their views. M23's top stopped at global route::

    Error: top_route.tcl, 87 top_route: setup -21.8 ps, hold -108.9 ps at global route

Both misses were the new crossing, timed as a one-cycle path from ``hclk`` to
``core_clk``::

    ahb_core_ready$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    u_regs.u_ready_sync.meta$_DFF_P_/D (SDFHx1_ASAP7_75t_L)

Synthesis names the flag's last flop after the top net that carries it
(``ahb_core_ready``), not after ``u_ahb.u_core_reset_flag.stage``, so the
constraint's pattern matched only the first of the two flops. The constraint and
both configurations' synchroniser entry now name ``ahb_core_ready`` (commit
aa868c0). On M23's placed database the path then falls under the grade-period
bound with +835 ps of slack. G13 was stopped in its top's first trunk session,
after 27 minutes, since the change moves every top stage from the floorplan on.

Runs M24 and G14: a trunk net with no free backbone
===================================================

M24 and G14 built commit aa868c0 from a new clean clone. G14's top laid its
trunks in one session and was routing when it was stopped. M24's top stopped in
its first trunk session::

    trunk: 33 nets laid, 1 at single spacing (clknet_2_3_0_core_clk_regs), 3 failed
    trunk: clknet_4_8__leaf_engine_clk: no stack at clkbuf_4_8__f_engine_clk/Y
    trunk: clknet_2_3_0_core_clk_regs: no free backbone on either layer
    trunk: clknet_4_5__leaf_engine_clk: no stack at clkbuf_4_5__f_engine_clk/Y
    Error: trunk.tcl, 983 trunk: 3 trunk nets could not be laid

The stage starts another session, with the failed nets laid first, only when
every failure is a pin without a stack, so a net without a free backbone ended
it. Such a net now goes first in the next session as well (commit 5af6826). The
change is to the trunk script that both levels share, so both levels of both
grades were built again, as runs M25 and G15, from a new clean clone of that
commit with ``build/`` empty.

Runs M25 and G15: the layout left open
======================================

M25 and G15 built commit 5af6826 from a new clean clone, with ``build/`` empty,
side by side at THREADS=8 from 19:22 UTC. Both slices were built again through
their views.

G15's top passed its trunk stage in one session and reached global route with
setup +12.6 ps and hold +11.6 ps, then stopped in the leaf-net route::

    leaf route: 1871 patches kept with the leaf wires
    leaf access: 1 pins of other nets with access under leaf wires (build/g1134/nne_cluster/reports/leaf_access.txt)
    _13236_/Y  clknet_leaf_49_engine_clk  (115.155, 106.182)

M25's top synthesis and clock-tree database equal M24's byte for byte, so its
trunk stage was tried on a copy of M24's database first, with the new retry, at
four threads (the first session's result equalled M24's at eight). The second
session laid ``clknet_2_3_0_core_clk_regs`` first and still found no free
backbone on either layer::

    trunk: 35 nets laid, 1 at single spacing (clknet_2_3_0_core_clk_regs), 1 failed
    trunk: clknet_2_3_0_core_clk_regs: no free backbone on either layer

so the retry alone does not lay this net, and M25 was stopped before its own
trunk stage ended. The net's 15 pins run from x = 120 to 156 um and from y = 68
to 118 um, across the spine and into the channel's east half. A scratch copy of
the trunk script that counts why each comb fails, run on the same database with
the net laid first, gave (failures by cause; a tooth's number is the count of
pins already joined)::

    dbg result 0 {upper_tooth 11} 614 upper_trial 132 {upper_tooth 0} 54 {lower_tooth 11} 243 lower_trial 553 {lower_tooth 6} 2 {lower_tooth 9} 2

The twelfth pin is ``clkbuf_leaf_11_core_clk_regs/A``. The clock-tree stage
placed that buffer and ``clkbuf_leaf_12_core_clk_regs`` at the same x in two
abutting rows, one flipped (``MX`` at y = 116.37 um, ``R0`` at 116.64 um), so
their input pins mirror each other across the row edge, their six stacks each
coincide, and once the eleventh pin's tooth takes one, the twelfth finds all of
its stacks blocked. Every backbone that the comb tries therefore fails on that
pin. The stage moves a cell along its row only for a pin without a stack, so it
never moves this one. The next run needs either the trunk stage to treat such a
pin as one without a stack, which moves its cell, or the top's tree stage to
keep two sinks of one trunk net from mirrored places; both were found after the
builds had been stopped and neither was tried.

Excerpts are in ``runs/reports/rel14/``: G15's leaf-access report and the head of
its route slack report, and the trunk sessions' lines of M25's database tried
on its own (``m25_trunk_sessions.txt``). G15's placed top is
``runs/img/rel14/g15_nne_cluster_place.png``.

The slices' ``--release`` runs at commit 5af6826 on M25's and G15's slices
(``signoff run signoff/<config>.toml --release -j 4``, lock compared) both gave
SIGNOFF PASS with 29 passed (``runs/reports/rel14/slice_release_verdicts.txt``).
Their figures equal runs M19 and G10: setup +15.7 and +30.0 ps, hold +5.5 and
+7.1 ps, 25,962 synthesized cells, 24.59 and 25.94 mW.

The crowded pin and the pin under a leaf wire
=============================================

Commit f1ea3ff gives each of the two stops a retry in its own step, acting only
on a failure, so a level that has none is built as before (the slices' trunk
reports of run M26 and G16 below equal M25's and G15's line for line).

The trunk stage now counts, for a net that finds no free backbone, the trees
that stopped at each pin because every tooth there met the net's own earlier
teeth, and names the pin with the most. In the next session that pin's cell
moves along its row until the pin stands 0.5 um from every other pin of the net
within a micron above or below. On a copy of M25's tree database, at THREADS=8::

    trunk: clknet_2_3_0_core_clk_regs: no free backbone on either layer, 146 trees stopped by its own net at clkbuf_leaf_11_core_clk_regs/A
    trunk: clkbuf_leaf_11_core_clk_regs moved +4.212 um for a stack at its pin A
    trunk: 34 nets laid, 0 at single spacing (), 2 failed
    trunk: 36 nets laid, 0 at single spacing (), 0 failed

The second session's two failures were pins without a stack, which the stage's
earlier retry mends, and the third session laid every net. A first version that
named the pin with the most stopped trees of any cause named
``clkbuf_leaf_16_core_clk_regs/A`` in the first session, where other nets' trees
stop the comb, so only stops by the net's own teeth are counted.

The router keeps only M2's plain spacing from the obstructions that stand for
other pins' access areas, so a leaf wire can still end within the end-of-line
margin of one. The leaf route now writes such pins to a list and stops with
status 3; the route stage then runs it again, up to four sessions, with those
pins' areas grown by the M2 margins. On a copy of G15's global-route database::

    leaf access: 1 pins of other nets with access under leaf wires
    leaf route: 1 pins get grown areas in the next session
    leaf route: 120596 pin access areas of other nets block M2, 1 of the pins' areas grown
    leaf access: 0 pins of other nets with access under leaf wires

The session lines are in ``runs/reports/rel14/m25_trunk_crowded.txt`` and
``runs/reports/rel14/g15_leaf_retry.txt``.

An ARM taken as a batch completes
=================================

The slices' done bits reach the top three cycles after an arm (the slice's input
register, the capture logic, then ``cap_done_q``), so for those cycles they show
the batch that the arm discards. ``nne_regs`` already masked ``STATUS.ARMED`` for
them, but the engine's automatic start read the same bits unmasked, and the ARM
rule checks only ``BUSY``, which rises one edge after the engine leaves idle. An
ARM carried out with OKAY in the cycle the last record of a batch was written let
the engine start at the next edge; the slices then cleared their done bits and
wrote the new batch's records while the merge was still reading the capture
memories, so the update took its masters and messages from a mix of two batches.
A ``START`` could meet an arm the same way, in the cycles after the engine's own
arm at the end of an automatic update.

``nne_regs`` now gives ``arm_hold``: high from the cycle in which an arm is issued
(the engine's arm, or an ``ARM`` write in its execute cycle) until the done bits
show it. The automatic start waits while it is high, so an arm and an engine start
never act at one edge, and ``START`` gets ERROR while an arm is on its way
(commit 5bbf3ff). The interface states the rule under Capture.

The repair bench's run ``arm_batch_end`` sweeps the ``ARM`` over 56 points around
the eighth record of a BATCH 8 batch in automatic mode, and compares each
update's chain messages and every used ``u_weights`` word with the reference
model's for one whole batch:

.. list-table::
   :header-rows: 1

   * - setting
     - 4a3a532
     - 5bbf3ff
   * - ``core_clk`` 941 ps
     - fails 10 of 56 points, each an OKAY ``ARM`` followed by a mixed update
     - passes, 37 OKAY and 19 ERROR
   * - ``core_clk`` 881 ps
     - fails 9 of 56
     - passes, 35 OKAY and 21 ERROR

Runs M26 and G16: the release
=============================

A clean clone of commit f1ea3ff, with ``build/`` empty, ran ``make signoff
THREADS=8`` (g1063) beside ``make cluster-finish GRADE=g1134 THREADS=8`` from
23:09 UTC. Both slices were built through their views; their trunk reports equal
M25's and G15's line for line, and their sign-off figures equal M19's and G10's.
The crowded-pin retry acted in M26's top, whose trunk stage took two sessions::

    trunk: clknet_2_2_0_core_clk_regs: no free backbone on either layer, 501 trees stopped by its own net at clkbuf_2_2_0_core_clk_regs/Y
    trunk: clkbuf_2_2_0_core_clk_regs moved +3.996 um for a stack at its pin Y
    trunk: clkload54 moved -1.188 um for a stack at its pin A
    trunk: 36 nets laid, 0 at single spacing (), 0 failed

G16's took two sessions as well, the first failing on a pin without a stack. Both
tops' leaf routes left no pin under a leaf wire in their first session. G16's top
was routed and finished; M26's stopped in the repair at global route::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_engine_clock_gate.u_icg/ENA' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net u_engine_clock_gate.enable

The trunk stage sets every cell on a trunk net dont_touch, the engine's clock gate
among them, and ``repair_design`` stops rather than skip a load that it may not
buffer before. The route stage now holds the nets into such cells from repair
(three in each top) and sign-off judges their slew as any other net's (commit
9a3af14). The same ``make signoff`` run also failed the floorplan check on chain
16 of M26's placed top, a chain that is whole: the QN of
``wchain_out_data[0]`` drives the next SI and, through a slew buffer, the port
``wchain_out_data[0]``, and the tracer followed the buffer to the functional
port. The tracer now looks for the next scan input on the net before behind a
buffer (commit 38377de); on a copy of the placed top with that SI disconnected it
fails on chain 16.

Both commits were pulled into the clone, and make redid only the tops' route,
ECO and finish stages, since every other stage's inputs were unchanged. Both
tops then routed with no violation. At the route stage's extraction, M26's top
read setup +84.6 ps and hold +1.2 ps, G16's +46.0 and +10.5 ps.

.. list-table::
   :header-rows: 1

   * - configuration
     - ``make signoff``
     - ``--record``
     - ``--release``
   * - ``nne_slice``
     - SIGNOFF PASS, 29 passed
     - rows unchanged
     - SIGNOFF PASS, 29 passed (run at f1ea3ff, whose slice inputs equal 38377de's)
   * - ``nne_cluster``
     - SIGNOFF FAIL, record alone
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
   * - ``nne_slice_g1134``
     - SIGNOFF PASS, 29 passed
     - rows unchanged
     - SIGNOFF PASS, 29 passed (as for ``nne_slice``)
   * - ``nne_cluster_g1134``
     - stopped after 116 s, to make room for the ``--record`` run
     - SIGNOFF FAIL, 27 passed, coverage and mutants failed: ``reset_first`` of the repair bench at 881 ps (below); rows written
     - SIGNOFF PASS, 30 passed (the fourth run; the second failed on record alone)

M26's top failed only the record check in ``make signoff``, on figures that the
release moved, and G16's second ``--release`` run of the top, started beside
``make signoff``, failed on the same three figures alone::

    fail excepted_endpoints: 3016, recorded as 3000 (within 0.02)
    fail exceptions: 20, recorded as 18 (within 0.02)
    fail synth_cells: 10941, recorded as 10719 (within 214)

The two new exceptions are the maximum delay and the hold exclusion of the
core-reset flag's crossing into ``u_ready_sync``, and release 1.4's RTL adds 222
cells to the top. Their rows in ``runs/signoff.csv`` were recorded again with
``--record``, a whole sign-off run of its own, before the last release runs.

Four runs were stopped on the way, none for a finding. A ``pkill`` meant for
g1134's first ``make signoff`` also ended M26's ``make signoff`` (after its
package step) and G16's first ``--release`` run of the top, which shared its
process group; both were started again. G16's top run inside ``make signoff``
was stopped after 116 s to make room for its ``--record`` run, so that step of
its summary reads FAIL with no verdict, and its level report, which reads the
top's IR drop from that run's folder, failed for want of it; run again with
``LEVEL_CLUSTER_SIGNOFF`` set to the ``--record`` run's folder, it passed
(``runs/reports/rel14/g16_level_report.txt``). A third ``--release`` run of
G16's top was stopped because it would have reached its record check before the
``--record`` run wrote the new rows.

G16's ``--record`` run counted the repair bench at 881 ps, and there
``reset_first`` failed::

    error run: run test=reset_first of nne_repair_tb does not pass: BENCH FAIL: test_mode 0, core_rst_n low for three cycles, rising 0.90 ns into cycle q-1: first soft_valid after the reset in cycle q+14, expected q+13 (4 failures)

The run's offsets into a cycle were absolute times chosen at 941 ps, and 0.90 ns
lies past the next edge at 881 ps, so the pulse rose a cycle later than the test
assumed. The offsets of ``reset_first`` and ``reset_short`` are now scaled to the
period (commit ef8cc24), and ``tests/run_repairs.sh`` runs both at 941 and
881 ps; every repair run passes at both periods, ``batch_armed``, ``arm_end``
and ``reset_release`` included. The bench is not part of the layout, so the
layout stands. With the mended bench, ``signoff run
signoff/nne_cluster_g1134.toml --only design,bench,mutants,coverage`` passed
(4 passed, no surviving mutant), and the top's ``--release`` run, which counts
the main bench alone, gave SIGNOFF PASS with 30 passed. No whole run of G16's top
outside ``--release`` counts the mended bench.

.. list-table::
   :header-rows: 1

   * - figure
     - M22 (1.3)
     - M26
     - G12 (1.3)
     - G16
   * - top setup (ps)
     - +73.2
     - +80.3
     - +47.3
     - +40.3
   * - top hold (ps)
     - +8.6
     - +0.1
     - +2.3
     - +10.4
   * - top cells, synthesized and placed
     - 10,719 and 14,148
     - 10,941 and 14,267
     - 10,719 and 14,122
     - 10,941 and 14,206
   * - cluster power (mW)
     - 109.99
     - 110.02
     - 115.74
     - 115.72
   * - flat timing, setup and hold (ps)
     - +15.6, +5.5
     - +15.6, +0.1
     - +29.9, +2.3
     - +29.9, +7.1
   * - IR drop sum, VDD and VSS
     - 1.69%, 1.55%
     - 1.69%, 1.55%
     - 1.75%, 1.60%
     - 1.75%, 1.60%

M26's worst hold is the input ``sample_in[3]`` into ``sample_q[3]`` at FF,
with the port budget of the integration notes: +0.1 ps, against 8 ps of hold
uncertainty that the figure already includes. It passes and was not repaired.

What was run, and what was not
===============================

- Run: the repair bench, the flag check and the four-state run on the repaired
  RTL; the repair bench on db61615's and 4a3a532's RTL; the top's sign-off
  ``--only design,bench,mutants,coverage`` on the RTL of 5bbf3ff with both new
  runs counted, passing with no survivor; builds M23 to M26 and G13 to G16 as
  above; ``make signoff`` of both grades, ``--record`` of both tops and
  ``--release`` of all four configurations.
- Not run: DRC seeds beyond the default draw, any test of a software ``ARM``
  meeting the engine's own arm, and a whole run of G16's top outside
  ``--release`` with the mended repair bench.
