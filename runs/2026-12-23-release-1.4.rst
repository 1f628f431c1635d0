===========
Release 1.4
===========

Release 1.4 closes a window in the handshake between the AHB half and the core
half, in which a write that met a short core reset ended with ERROR and was still
carried out, and is to lay the top out again in both speed grades. The change is
in the top's RTL and constraints; the slice's RTL is release 1.3's. The RTL, its
tests and documents have landed, but the new top is not laid out in either grade
yet: runs M25 (``g1063``) and G15 (``g1134``), from a clean clone of commit
5af6826, each stopped in a step of the top's flow (below). Release 1.3 (commit
5f5a10a) stays the last signed-off layout, and it does not have the repair.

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

What was run, and what was not
===============================

- Run: the repair bench, the flag check and the four-state run on the repaired
  RTL; the repair bench on db61615's RTL; the top's sign-off ``--only
  design,bench,mutants,coverage`` on commit a8893bc (before the extra bench) and
  on commit fb234fa (with it), both passing, with no survivor in the second;
  builds M23, G13, M24, G14, M25 and G15 as above.
- Not run: any sign-off of the new top past synthesis, flat timing, the package
  checks, the level report and the trunk report of the new top, ``--record``,
  and ``--release`` of the tops. Only the slices of release 1.4's build are
  signed off.
- Left for the next run: the trunk of ``clknet_2_3_0_core_clk_regs`` at g1063's
  top and the one pin under a leaf wire at g1134's top, both in the top's own
  flow steps; then ``make signoff`` and ``--release`` at both levels of both
  grades from a clean clone.

