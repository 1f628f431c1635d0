=====================================
Release 1.5: clock slew at the top
=====================================

The SDC of both levels holds clock paths to 50 ps of slew and data paths to
80 ps (``set_max_transition -clock_path`` and ``-data_path``). On sign-off's
parasitics at SS, release 1.4's top had 13 clock pins over 50 ps in every mode,
the worst the input of the tree's root, ``clkbuf_0_core_clk/A``, at 57.4 ps and
``clkbuf_leaf_41_core_clk_regs/A`` at 55.2 ps. Neither the sign-off run nor the
flow's own reports showed them. Release 1.5 rebuilds the top's clock tree in both
grades (runs M28 and G18). The top's own clock pins now lie at or under 42.0 ps,
but flat timing, which now reads every pin of the clock network against 50 ps,
finds the slices' root inputs at 50.4 to 53.1 ps in g1063 and 50.8 to 54.0 ps
in g1134. They stay open.

Cause
=====

OpenSTA applies the clock-path limit to no pin of a propagated tree. On a
rebuild of release 1.4's tree stage (g1063, its placed database and
``flow/top_cts.tcl`` of commit 78788a6), with the limit set to 30 ps,
``report_check_types -max_slew -violators`` listed nothing and
``sta::max_slew_violation_count`` returned 0, while a design-wide limit of 30 ps
listed 23,435 pins, ``clkbuf_0_core_clk/A`` among them at 74.09 ps. Every clock
pin was therefore held to 80 ps, by the repairs and by every report.

Two kinds of net were over. The port's net ran from the ``core_clk`` pin on the
south edge, at (102.3, 0.0) um, to the root at (119.8, 77.2) um and to a delay
buffer, driven by the SDC's driving cell (BUFx4). The level-2 trunks
(``clknet_2_*_0_core_clk_regs``) each drive 10 to 19 leaf buffers and memory
buffers across a quadrant from a BUFx12. The tree stage's estimate gave their
sinks up to 46.3 ps (``clkbuf_leaf_41_core_clk_regs/A``), and the laid trunks,
with their via stacks and teeth, took that pin to 55.2 ps.

Fix
===

After the tree and the memory buffers, with the clocks propagated, the tree
stage reads every input on a clock net against a target on estimated wires. A
clock port whose net is over gets a BUFx16f at its pin, and a tree buffer whose
net is over is sized up along BUFx4, BUFx8, BUFx12, BUFx16f and BUFx24, round by
round, until a round changes nothing. Runs M27 and G17 took a target of 40 ps.
On the ECO's extracted wires the level-2 trunks' sinks read up to 7.8 ps above
their estimate, so runs M28 and G18 take 37 ps::

    top_cts: round 1, clkbuf_2_2_0_core_clk_regs from BUFx12_ASAP7_75t_L to BUFx16f_ASAP7_75t_L
    top_cts: round 2, clkbuf_port_core_clk from BUFx16f_ASAP7_75t_L to BUFx24_ASAP7_75t_L
    top_cts: round 3, clkbuf_1_0__f_core_clk is BUFx24_ASAP7_75t_L already; its net stays over the target
    top_cts: round 3, clock pin u_slice1/core_clk at 39.6 ps

Flat timing now reads each input pin of the clock network against 50 ps itself
and lists every pin over a slew limit. ``make flat-slew-fault`` raises the
resistances of ``clknet_port_core_clk`` twentyfold in a copy of the top's SPEF,
and flat timing then lists both its loads::

    clkbuf_0_core_clk/A                                            50.00  441.38 -391.38
    delaybuf_0_core_clk/A                                          50.00  178.04 -128.04

Worst clock pin of the top at SS, with the slices as macros, on the ECO's
extracted wires (the slices' clock pins included):

.. list-table::
   :header-rows: 1

   * - run
     - target (ps)
     - root input (ps)
     - slices' clock pins (ps)
     - worst clock pin (ps)
   * - release 1.4 (sign-off's parasitics)
     - none
     - 57.4
     - not read
     - 57.4
   * - M27 (g1063)
     - 40
     - 32.8
     - 36.5 to 38.1
     - 47.2, ``clkbuf_leaf_30_core_clk_regs/A``
   * - G17 (g1134)
     - 40
     - 31.8
     - 33.7 to 37.0
     - 42.6, ``clkbuf_leaf_27_core_clk_regs/A``
   * - M28 (g1063)
     - 37
     - 31.0
     - 34.9 to 37.0
     - 41.5, ``clkbuf_leaf_41_core_clk_regs/A``
   * - G18 (g1134)
     - 37
     - 31.0
     - 34.5 to 37.1
     - 42.0, ``clkbuf_leaf_37_core_clk_regs/A``

What stays over
===============

Flat timing of M28 at SS, in all four modes::

    u_slice1/clkbuf_0_core_clk/A                                   50.00   53.12   -3.12
    u_slice0/clkbuf_0_core_clk/A                                   50.00   52.68   -2.68
    u_slice2/clkbuf_0_core_clk/A                                   50.00   52.33   -2.33
    u_slice3/clkbuf_0_core_clk/A                                   50.00   50.42   -0.42

The slice's clock pin lies at its south-east corner, (101.0, 1.0) um, and its
tree's root at (50.5, 36.2) um, so 86 um of the slice's own trunk lie between
them. With the SDC's BUFx4 on the pin, the slice alone gives its root 47.2 ps.
In the cluster each branch buffer (BUFx24, 17 um from the pins) drives two
slices' pins and their internal trunks, and the pins read 34.9 to 37.0 ps, so a
stronger top cannot take the roots under 50 ps. The fix belongs in the slice's
tree stage: a buffer at the slice's clock pin, as at the top, which means
hardening the slice again. That was not done for release 1.5. At FF the worst
clock pin of the whole cluster is 47.95 ps.

Other changes from release 1.4
==============================

The port buffer and the sized-up buffers add 24 to 29 ps to the top's insertion
delay at SS (``core_clk``, Liberty minimum 234.8 / 258.8 ps rise / fall, against
210.6 / 230.2), and the integration notes carry the new figures. Flat timing of
M28 gives setup +15.7 ps (inside a slice, as before) and hold +4.7 ps at FF
(top, against +0.1 ps in M26).

Sign-off of release 1.5
=======================

Both grades were built in one checkout from an empty build folder, the slices at
commit 78788a6 and the tops at commit d6d493c (no slice stage's inputs differ
between the two). The slices' runs gave SIGNOFF PASS with the figures of M19 and
G10. The tops' ``--record`` runs gave SIGNOFF PASS with 29 checks passed, and
G18's is the first whole run of g1134's top outside ``--release`` that counts
the mended repair bench. All four ``--release`` runs, with the lock compared,
gave SIGNOFF PASS (29 checks passed at the slices, 30 at the tops), and their
verdicts are in ``runs/reports/rel15/release_verdicts.txt``::

    SIGNOFF PASS nne_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nne_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS nne_slice_g1134: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nne_cluster_g1134: 30 passed; not applicable: frozen, antenna, rebuilt, faults

 As in release 1.4, the top's
``--release`` run counts the main testbench alone and leaves survivor 15
(``test_mode`` stuck at 1 in ``nne_reset_flag``), which the repair bench's
``reset_release`` catches outside ``--release``. Sign-off's electrical check
holds every pin to 80 ps, so none of these runs sees the slice roots above.

.. list-table::
   :header-rows: 1

   * - figure
     - M26 (1.4)
     - M28 (1.5)
     - G16 (1.4)
     - G18 (1.5)
   * - top setup (ps)
     - +80.3
     - +75.3
     - +40.3
     - +41.1
   * - top hold (ps)
     - +0.1
     - +5.2
     - +10.4
     - +2.5
   * - flat setup / hold (ps)
     - +15.6 / +0.1
     - +15.7 / +4.7
     - +29.9 / +7.1
     - +29.9 / +1.7
   * - top skew, mean insertion at SS (ps)
     - 23.4, 257.6
     - 21.1, 260.3
     - 21.7, 258.7
     - 21.1, 260.6
   * - cluster power (mW)
     - 110.02
     - 110.07
     - 115.72
     - 115.77
   * - clock pins over 50 ps at SS, flat
     - not read
     - 4
     - not read
     - 3

The own checks run on M28 and G18: flat timing (fails on slew as above, every
timing figure met), its fault test on M28, the package check and its fault test,
the trunk reports, the level report, the floorplan check and the scan shift run
of the placed top. The slices' floorplan, scan and trunk checks and the
four-state run were not run again, since their inputs are those of M26 and G16.
