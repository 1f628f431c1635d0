===========
Release 1.3
===========

Release 1.3 repairs five faults of release 1.2's RTL, found at the cluster's pins,
and lays the design out again in both speed grades. Release 1.3 is commit
5f5a10a, built as runs M22 (``g1063``) and G12 (``g1134``) from a clean clone.
The RTL changes are at the top level only: the slice's RTL is release 1.2's.
Runs M20, M21 and G11 are the builds that led to it. A new bench and an Icarus
check cover the faults, and the flow's trunk stage changed once, for G11.

Core reset at the slices
========================

The top registered the synchronizer's output once (``slice_rst_n``) before the
slices, and each slice registered it again (``rst_n_q``), so the slices entered
and left reset two edges after the top's sample input register instead of one. On
commit c7cdd61 the repair bench gave, with ``core_rst_n`` rising in cycle q-1::

    FAIL 19.761 ns, cycle 21: soft_valid=0 in cycle q+13, expected 1 from the word of cycle q+1
    FAIL 27626.819 ns, cycle 29359: soft_valid=0 in cycle q+11, expected 1 from the word of cycle q-1

The first word after every reset was lost (the second line is ``test_mode`` 1),
and after a core reset pulse of 30 to 230 ps a word from before the reset came
out with ``soft_valid`` 1 in cycle e+2 (two such words with ``test_mode`` 1, in
cycles e+1 and e+2). The chain port already took its first message in cycle q+1.

The slices now take the synchronizer's output and register it once at their edge,
as the plan has it, so they leave reset one edge after the top, matching their
place in the pipeline. The top's done register is held by a copy of the reset one
edge later as well, since its input comes from the slices.

Soft output after a reset
-------------------------

Run M20 built commit 0ead2f3, the first form of the repair, for g1063; its build
and package check passed in 1,056 s, and it was stopped in sign-off when the
repair bench's short-reset run failed on the same RTL with ``test_mode`` 1 and a
reset at one edge (``soft_out`` 4a952a5 with ``soft_valid`` 0 in cycle e+3). Most
pipeline stages have no reset: after a reset they still hold values computed
before it, and with the banks just cleared one more stage of products still feeds
the output sum. The run was strengthened to load a full nonzero parameter set and
both tables before each reset, after which it also failed in functional mode on
0ead2f3::

    FAIL 4659.832 ns, cycle 4952: soft_valid=0 soft_out=7efdfbf in cycle e+4, inside the reset (edges e to e+1) or the 12 cycles after it

``7efdfbf`` is 63 in every slice, a saturated sum of pre-reset ``w3`` and ``act2``
products. The top's stage-12 register is now held by a counter for the eleven
cycles after reset ends, until the first word taken after the reset reaches it,
which makes the interface's sentence true whatever the pipeline holds. On commit
bae15a8 and later every repair run passes.

BATCH written while armed
=========================

The top fed the live ``BATCH`` register to every slice's ``cap_batch`` and to the
engine, against the slice port's rule that ``cap_batch`` is static while armed,
and the capture compares its record counts with that value for equality at the
take and at the write. On c7cdd61 (STATUS after the given number of valid words)::

    (a) BATCH 32, 12 records, then BATCH 8:   32:02 ... 68:02, then 72:3c
    (b) BATCH 8, BATCH 16 at the 8th record:  8:02 48:02 (never done, offsets 6 to 14)
    (c) BATCH 16, BATCH 4 at the 4th record:  800:3c 1000:00 3199:00 (done cleared without an arm)

``nne_regs`` now copies ``BATCH`` at every arm, ``COMMAND.ARM`` or the engine's
automatic arm, and the copy feeds ``cap_batch`` and the engine's merge. The
interface states the rule once in Capture: a batch and its merge are governed by
the ``BATCH`` that stands when the batch is armed, and a later write governs the
next batch.

ARMED at the end of a batch
===========================

``STATUS.ARMED`` was cleared by a rising ``done_all``, which follows the slices'
done bits by two or three cycles, so the old batch's done could clear the new
batch's flag. On c7cdd61, with BATCH 15 and DECIM 7 and a second ARM landing 106
to 128 cycles after the first, two landings gave::

    second arm landing 115 cycles after the first: STATUS reads 00 00 00 00 00 00 00 3c

The done bits first show an arm three cycles after ``cap_arm`` (slice input
register, capture, ``cap_done_q``), so ``ARMED`` now ignores them for the two
cycles in between and is cleared by the done bits' level after that. Every
landing from 106 to 128 passes.

The AHB half's core-reset flag
==============================

``nne_reset_sync`` clears its two stages at the fall of ``core_rst_n``, and the
AHB half used that output as data in the D logic of ``state``, ``hresp``,
``hreadyout``, ``req``, ``guard`` and the request fields' enables, none of which
it resets. A fall inside those inputs' arrival spread at one ``hclk`` edge can
leave them disagreeing. The Icarus check sets each such flop at that edge to
either of its two values (from two reference runs, the fall 10 ps before and after
the edge) over all combinations. On c7cdd61 (``run_ahb_flag.sh --unsynced``) it
gave 72 failures, among them::

    waiting read: OKAY with 00000000 (wwwwwO)
    waiting read: request still raised when the waiting read ended, then the STEP write gets ERROR
    address phase in IDLE: word 5 reads 12345678, expected cafe0005

The flag now comes from ``nne_reset_flag``: a catch flop that the pin clears at
once, so a pulse of any length is caught, and two plain ``hclk`` flops after it,
so the state machine never takes the asynchronous clear as data. Only the first
of those flops differs between the reference runs, and the check passes. The flag
is set within 3 ``hclk`` cycles of the fall as before, and clears at the third
``hclk`` edge after the rise (the fourth when the catch flop's release meets an
edge), one edge later than before. The four-state run read ``ID`` two ``hclk``
edges after the release, where the interface allows ERROR, and now reads it after
three. The constraint on ``core_rst_n`` keeps its bound and states what it covers,
and both cluster configurations declare the reset crossing to the catch flop;
sign-off's crossings check passed 8 of 8 on M21.

In the core domain the synchronizer's output is also taken as data, by every
synchronous-reset flop, but each of those flops is reset by it and the reset lasts
at least two edges, so a flop that misses the first edge is reset at the next.
The engine's clock gate takes it as an enable and opens for the reset.

Engine invariants
=================

The six invariant assertions removed at commit c769963 are back at the end of
``nne_engine``, as immediate assertions judged once a reset has been seen
(a ``reset_seen`` flag with an initial value, which synthesis drops with the
assertions). Verilator and Icarus both run them, in the bench, the lane bench, the
repair bench and the four-state run. On a scratch copy whose engine drops
``BUSY`` one state early, the bench failed five runs with::

    %Error: nne_engine.sv:933: Assertion failed in nne_cluster_tb.dut.u_engine: 'assert' failed.

which is the ``msg_valid`` only while ``busy`` invariant.

Run G11: a trunk net with no stack
==================================

G11 built commit bae15a8 for g1134. Its top's trunk stage stopped in its fourth
session::

    trunk: clkbuf_4_6__f_engine_clk/A keeps a stack beside clkbuf_4_6__f_engine_clk/Y
    trunk: clkbuf_4_6__f_engine_clk moved +2.808 um for a stack at its pin Y
    trunk: 39 nets laid, 0 at single spacing (), 1 failed
    trunk: clknet_4_6__leaf_engine_clk: no stack at clkbuf_4_6__f_engine_clk/Y

With a count of Y's free stacks printed after each net, on G11's database with
that session's inputs, Y had six stacks before any net was laid and none once
``clknet_3_3_0_engine_clk``, the net of the same buffer's input, was laid: the
input tree's teeth ran over them, not its stack, so keeping the input's stack
could not help. From the second session on, the stage now tries first the trees
that leave every pin that failed earlier, and whose net is not laid yet, a stack,
and falls back to the others where there is none. On G11's database the fourth
session then laid all 40 nets. A first form (commit 4cbf44e) that refused such
trees outright stopped a clean build's third session with no backbone for two
nets, before the buffer could move, and copied the whole index for every
candidate, which held one trial session for over an hour; the form kept holds each
candidate against the guarded pins' stacks in an index of the tree alone, and
each session takes about a minute. The stage may now run six sessions instead of
four. A stage whose first session lays every net, as in both slices of both grades
and g1063's top, runs as before.

Run M21
=======

M21 built commit bae15a8 for g1063 with the old trunk stage, whose first session
laid every net. Its slice gave SIGNOFF PASS (29 passed). Its top failed only the
record check, on a figure that the repair moved::

    fail excepted_endpoints: 3000, recorded as 2948 (within 0.02)

Every other top check passed: crossings 8 of 8, slack 84 of 84 (setup +73.2 ps,
hold +8.6 ps), coverage, mutants. The new reset paths (the slices' ``rst_n`` from
the synchronizer and the flag's flops) add endpoints behind the ``core_rst_n``
bound, so the release's rows in ``runs/signoff.csv`` were recorded again with
``--record`` from M22 and G12 before the release runs.

Runs M22 and G12: the release
=============================

A clean clone of commit a01c52f, with ``build/`` empty, ran ``make signoff
THREADS=8`` and ``make signoff GRADE=g1134 THREADS=8`` side by side (build 2,094 s
and 2,353 s). G12's top trunk stage took four sessions, the fourth moving
``clkbuf_4_6__f_engine_clk`` 2.808 um and laying all 40 nets; M22's took one.

.. list-table::
   :header-rows: 1

   * - configuration
     - ``make signoff`` (a01c52f)
     - ``--record``
     - ``--release`` (5f5a10a)
   * - ``nne_slice``
     - SIGNOFF PASS, 29 passed
     - rows unchanged
     - SIGNOFF PASS (run at a01c52f; the slice rows are 5f5a10a's)
   * - ``nne_cluster``
     - SIGNOFF FAIL, record alone (excepted endpoints 3000, recorded 2948)
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 passed
   * - ``nne_slice_g1134``
     - SIGNOFF PASS, 29 passed
     - rows unchanged
     - SIGNOFF PASS (as above)
   * - ``nne_cluster_g1134``
     - SIGNOFF FAIL, record alone (as above)
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 passed

Every other step of ``make signoff`` passed in both grades (package check, fault
test, flat timing, level report, trunk reports, scan shift, four-state run). The
two ``--record`` runs ran in two checkouts of a01c52f on the one build, and their
rows were combined into ``runs/signoff.csv`` (commit 5f5a10a).

.. list-table::
   :header-rows: 1

   * - figure
     - M19 (1.2)
     - M22
     - G10 (1.2)
     - G12
   * - top setup, worst mode and corner (ps)
     - +78.6
     - +73.2
     - +42.7
     - +47.3
   * - top hold at FF (ps)
     - +0.5
     - +8.6
     - +4.2
     - +2.3
   * - flat setup and hold (ps)
     - +15.6, +1.8
     - +15.6, +5.5
     - +29.9, +3.5
     - +29.9, +2.3
   * - top synthesized and placed cells
     - 10,750 and 13,983
     - 10,719 and 14,148
     - 10,750 and 13,991
     - 10,719 and 14,122
   * - top skew and mean insertion at SS (ps)
     - 16.2, 262.0
     - 24.1, 260.4
     - 30.1, 257.0
     - 21.6, 258.5
   * - cluster power (mW)
     - 110.0
     - 109.99
     - 115.69
     - 115.74
   * - top coverage, lines and branches (%)
     - 99.7, 99.0
     - 99.5, 98.9
     - 99.7, 99.0
     - 99.5, 98.9

The slices' figures and routed pictures equal M19's and G10's. G12's worst hold,
+2.3 ps at FF, is the scan path ``u_engine.u_mac.b_q[14]`` to the scan input of
``u_engine.u_mac.sum_q[0]``, whose capture clock passes the moved buffer
``clkbuf_4_6__f_engine_clk``; it passes with the 8 ps of hold uncertainty.
M22's is ``u_regs.index[7]`` to the scan input of ``u_regs.sel_reg[2]``, +8.6 ps.

What failed or was not run
==========================

- ``make signoff`` was not run again at 5f5a10a, whose only change to what
  sign-off reads is the recorded rows; the tops' ``--release`` runs stand for it.
- DRC seeds 2 to 15 were not drawn on M22's and G12's tops; only sign-off's
  default draw of windows was checked.
- The repair bench and the flag check are not in sign-off's bench (its twelve runs
  are used) and are not an extra bench, so its mutant and coverage figures do not
  count them.
- The reset-first run needed one offset moved from 0.47 to 0.46 ns, because at
  0.47 ns the cycle's check fell on the falling edge of ``core_clk`` and Verilator
  skipped it.
- G12's top hold is +2.3 ps at FF, a thinner margin than G10's +4.2 ps.
- The router's whole-die check after the ECO was not judged marker by marker, as in
  release 1.2.
- The SRAMs have typical-only views, so their paths, the power and IR drop are
  estimates; one slice mutant survives as in release 1.2; LVS is sign-off's trace.
