===========
Release 1.2
===========

This record covers release 1.2: both speed grades signed off from one clean
clone, with the clock leaf wires kept off other cells' pin access. Release 1.2 is
commit f8eb5c6, built as runs M19 (``g1063``, 941 ps) and G10 (``g1134``,
881 ps), which give SIGNOFF PASS at both levels of both grades in ``make
signoff`` and with ``--release`` (last section). The flow changed in several
places, each found on a run below, and the bench gained a run. Runs M14 to M18 and G5 to
G9 are the builds that found them.

Leaf wires over other pins' access
==================================

Run G4 (release 1.1) left four markers, each where a clock leaf wire laid as FIXED
wire ran over another cell's pin. In the slice, the ECO laid them: the M2 short of
``_02969_`` (pin ``_46783_/A``) with ``clknet_leaf_264_core_clk``, and the M3 corner
spacing of ``net3176`` (pin ``load_slew3176/Y``) with ``clknet_leaf_261_core_clk``.
At the top, the leaf route laid them before the main route: the M2 shorts of
``_06661_`` and ``net5222`` with ``clknet_leaf_109_engine_clk``. The leaf route runs
in a session from which every other net has been removed, so nothing keeps a
leaf's M2 wire off a pin whose usable vias lie under it, and the detailed router
lands such a via on the FIXED wire without a marker.

The leaf session now takes every other pin's access area before it removes the
other nets. The area is the pin's M1 shapes grown by the M2 pad of the V1 via
(14 nm across, 9 nm along), which is where the pad of any via that the main route
lands on the pin can lie. Each area is an M2 blockage in the session, so the
router keeps the leaves at its M2 rules from it. Around each leaf pin, the room
that the leaf's own via needs (its pad, 31 nm across for M2's end-to-end rule and
18 nm along) is cut out of any abutting pin's area. Without that cut, the first
trial on G4's top ended with 32 violations, each a leaf pin's via against the
blockage of a pin one M1 track away. With 18 nm across in place of 31, 36
end-of-line keep-out violations remained. The stages that lay leaf wires (the leaf
route, the top's route stage and the slice's ECO) count the pins of other nets
whose area lies within 31 nm across or 18 nm along of a leaf's M2 metal, list
them in ``reports/leaf_access*.txt``, and stop when there is one.

``scripts/check_leaf_access.tcl`` lays a leaf route's wires on a database as the
route stage or the ECO lays them. On G4's own leaf wires it stopped::

    G4 top, 7_grt.odb, every leaf wire:
    leaf access: 3156 pins of other nets have their access under leaf wires
    G4 slice, 7_route.odb, the two leaves that the ECO laid:
    leaf access: 79 pins of other nets have their access under leaf wires

The slice's list holds ``_46783_/A`` under ``clknet_leaf_264_core_clk`` at
(90.156, 5.202) um and ``load_slew3176/Y`` under ``clknet_leaf_261_core_clk`` at
(92.020, 2.340) um. The top's list holds 15 pins under
``clknet_leaf_109_engine_clk``.

Judged on scratch copies of G4's databases, with G4's slice views: the leaf route
of each level, the top's route stage from G4's ``6_trunk.odb``, and the slice's
ECO on G4's ``7_route.odb`` with the new leaf wires.

.. list-table::
   :header-rows: 1

   * - figure
     - G4
     - scratch
   * - top leaf route: router violations, pins under leaf wires
     - 0, 3156
     - 0, 0 (129 pins share room with an abutting leaf pin)
   * - top main route: router violations; setup, hold extracted
     - 0; +48.7, +8.5 ps
     - 0; +48.7, +7.8 ps
   * - slice leaf route: router violations, pins under leaf wires
     - 0, 79 under the two laid leaves
     - 0, 0 (252 share room)
   * - slice ECO: router violations; setup, hold extracted
     - 0; +29.8, +7.1 ps
     - 0; +29.8, +7.1 ps
   * - ``_02969_`` and ``net3176`` to their leaves (nearest metal, same layer)
     - 0 and 18 nm
     - 111.5 and 72 nm
   * - ``_06661_`` and ``net5222`` to ``clknet_leaf_109_engine_clk``
     - 0 and 0 nm
     - 54 and 54 nm
   * - trunk report
     - clean
     - clean at both levels

Runs M14 and G5: the first builds
=================================

A clean clone of commit fc7162e built both grades side by side at THREADS=8.

Run G5 (g1134) built both levels to GDS. The slice's sign-off run passed every
check whose miss G4 had listed: routing, DRC and LVS failed only because their
pending rows had nothing left to hold. At the top, LVS and DRC passed in the same
way, and routing found nine new markers::

    OPEN  routing      5 of 6 items passed, 191 s
            fail rules/Lef58EolKeepOut/M5: 9 in .../routing/violations.txt: clknet_0_core_clk and engine_clk at 127.728 77.767 um, ...

They are three pairs of trunk stacks in abutting rows at the same x, on M5 below
the top's trunk layers: ``clknet_0_core_clk`` and ``engine_clk`` at (127.74, 77.77),
``clknet_2_1_0_engine_clk`` and ``clknet_4_6__leaf_engine_clk`` at (133.79, 71.82),
``clknet_2_3_0_engine_clk`` and ``clknet_4_12__leaf_engine_clk`` at (129.32, 86.94)
um. The pads of the two stacks were 50 nm apart end to end. The trunk stage kept
40 nm there, M5's end-to-end spacing, but the layer's end-of-line keep-out reaches
48 nm ahead and 24.25 nm aside, and in every earlier build the nearest such ends
had been 74 nm apart. The top moved because the slice's views moved. Ahead of a
line end, the trunk stage now keeps 74 nm on M4 and M5 below the trunk layers
(commit d522c30). On G5's top that left the nearest such ends 109 nm apart.

Run M14 (g1063) stopped in the top's trunk stage::

    trunk: clknet_2_1_0_core_clk_regs: no stack at clkbuf_2_1_0_core_clk_regs/Y    (first session)
    trunk: clknet_0_core_clk_regs: no stack at clkbuf_2_1_0_core_clk_regs/A        (second session)
    trunk: clknet_2_1_0_core_clk_regs: no stack at clkbuf_2_1_0_core_clk_regs/Y    (third session)
    Error: trunk.tcl, 781 trunk: 1 trunk nets could not be laid

The stacks of a tree buffer's input and output took each other's room, whichever
net went first. A pin that found no stack in an earlier session now has the other
trunk pins of its cell keep a stack first, the nearest that leaves the pin a stack
of its own (commit 3a6ebf1). On M14's tree database the second session then laid
all 36 nets::

    trunk: clkbuf_2_1_0_core_clk_regs/A keeps a stack beside clkbuf_2_1_0_core_clk_regs/Y
    trunk: clkbuf_4_7__f_engine_clk/Y keeps a stack beside clkbuf_4_7__f_engine_clk/A
    trunk: 36 nets laid, 0 at single spacing (), 0 failed

A clean clone of commit 3a6ebf1 was started and stopped 35 minutes in, once G5's
top had shown the end-of-line markers, which that commit still allowed.

Runs M15 and G6
===============

A clean clone of commit d522c30 built both grades again. The slices' trunk
stages changed where the end-of-line gap applies on M4, so the slices' views and
the tops' placements moved once more.

Run M15 (g1063) stopped in the top's trunk stage on another tree buffer::

    trunk: clkbuf_4_7__f_engine_clk moved -0.108 um for a stack at its pin A
    trunk: clknet_4_7__leaf_engine_clk: no stack at clkbuf_4_7__f_engine_clk/Y    (first and second session)
    Error: trunk.tcl, ... trunk: 1 trunk nets could not be laid

Where the buffer stood, no stack of A left room for one of Y. A pin that fails
in two sessions now has its cell moved along its row to the nearest sites where
all its trunk pins keep stacks (commit a73de81). On M15's tree database the third
session moved the buffer by +2.160 um and laid all 36 nets. g1134's trunk stage
takes none of these steps and gave a database equal to G6's byte for byte.

Run G6 (g1134) built both levels to GDS. Both sign-off runs passed routing, DRC
and LVS (only the stale pending rows failed them), and the top's routing check
was clean. The top's parasitics check failed on one net::

    FAIL  parasitics   0 of 3 items passed, 84 s
            fail SS: 1 of 14412 loaded nets have no or partial parasitics (unrouted or open?): clknet_2_2_0_core_clk_regs

The extracted network of that trunk net falls into two parts. The pin
``clkload2/A`` and its via stack up to M6 form the smaller one, which ends at
(113.104, 81.936) um, where the stack's VIA67 meets the net's M7 tooth from that
pin. A second tooth of the same net lies on the same M7 track, from
(113.104, 82.576) to (113.104, 76.176) um, over the whole of the first. The
metal is joined, since sign-off's LVS trace passes, and the flow's own extraction
of ``7_eco.odb`` gives the same two parts. In scratch extractions of G6's top,
three changes to that net's wire left the two parts apart: the longer tooth split
at the other tooth's ends, that split with the duplicate piece dropped, and the
stack's 4 nm M6 piece laid without its patch. The cause is therefore not found.
The stack took this shape after the end-of-line change, and no such net was seen
in G4 or G5.

g1063 therefore moves in this release. Its slice lays three leaves from the leaf
route in the ECO, whose wires now avoid other pins, and its top is placed against
the slice's new views and lays every leaf from the leaf route.

Runs M16 and G7: trunk nets in two parts
========================================

A clean clone of commit a73de81 built both grades. M16's top trunk stage moved
``clkbuf_4_7__f_engine_clk`` by +2.160 um in its third session and laid all 36
nets. Both builds then stopped at the package check, which times every mode of
the packaged netlist with its SPEF::

    M16 (g1063)  HANDOFF CHECK FAIL  mode_nne_cluster_func_SS: partially annotated: 2   (every mode and corner)
    G7 (g1134)   HANDOFF CHECK FAIL  mode_nne_cluster_func_SS: partially annotated: 1   (every mode and corner)

Extracting the trunk nets of each top from its trunk database, and counting the
parts of each net's resistor network, gave two nets in two parts in M16
(``clknet_2_2_0_core_clk_regs`` and ``clknet_2_3_0_core_clk_regs``), the one of G6
in G7, two in M14's tree database with the stage of commit 3a6ebf1, and none in
G4, G5 and M13. Each split net holds a via whose top lands on a tooth of the same
net that starts there while another tooth of the net runs over the same point
on the same track, and the smaller part is the stack under that via. On G6's top,
leaving that covered tooth out of the net's wire joined the net, where splitting
the longer tooth at the point or laying the stack's short M6 piece without its
patch had not. Writing each stack with its tooth as one path joined that net too,
but split ``clknet_0_hclk`` elsewhere, so it was not kept.

The route stage now leaves out of a trunk net's FIXED wire any piece that lies
along another piece of the same net on the same track (commit c93633e). The metal
is the same, since the longer piece covers it. With it, every trunk net of the
tops of G4, G5, G6, M13, M14 (stage of 3a6ebf1) and M16, and of the slices of G6
and M15, extracts in one piece.

The stall run
=============

G4's own mutant draw at the top left ``u_engine.u_mac.enable`` stuck at 1 in the
register of ``control2_q`` and ``product_q`` as a survivor. The mutant is not
equivalent: the MAC's ``advance`` falls while an AHB access holds the weight
memory's slot, and with the mutant those registers move during the stall, so one
operation is lost. The new bench run ``+test=update_full +stall``
(``tb/nne_stall_run.sv``, beside the locked bench files, which are unchanged)
reads the used ``u_weights`` words over AHB from START to the swap message of both
updates of ``update_full``, whenever the master is idle. The engine stalls about
500 times in each update, the reads land at every cycle offset modulo 12 from
START, and the weights, messages and post stream are then checked against the
model's vectors as in ``update_full``. The bench rules refuse a ``bind`` even into
the bench top, so a static initializer in the file's compilation unit starts the
run when ``+stall`` is given.

.. list-table::
   :header-rows: 1

   * - run, with mutant 98 applied
     - 941 ps
     - 881 ps
   * - ``+test=update``
     - fails (read 454 returned 000119cc, expected 000019cd)
     - passes
   * - ``+test=update_full``
     - passes
     - passes
   * - ``+test=update_full +stall``
     - fails (chain message 0 is 000003, expected 000002)
     - fails (chain message 28 is 0c7d79, expected 0c7d78)

Without the mutant all three pass at both periods. The run also failed on a
scratch copy of the vectors with one bit of an expected master flipped, and with
BATCH 2 (``+test=update +stall``), where it saw only 26 reads against its floor of
256. The mutant checks of both draws (``--only design,bench,mutants``) then
caught 30 of 30 and 20 of 20, and g1134's draw caught mutant 98 with
``test=update_full,stall``. The twelve runs take about 2 s together on the RTL.

Runs M17 and G8
===============

In a clean clone of commit c93633e under the same parent folder as the locked
limits, with ``build/`` a link to an empty folder, from 06:12 UTC::

    make signoff THREADS=8
    make signoff GRADE=g1134 THREADS=8

g1063's package was written before g1134's package step began, which compares
against it. (In run G7 the other order arose, and g1134's ``scripts/handoff.sh``
was held with SIGSTOP for 20 s, outside make, until g1063's package check had run.) M17's top trunk stage laid all 36 nets in its
second session, after ``clkbuf_2_1_0_core_clk_regs/A`` kept a stack beside Y; G8's
laid all in its first. Both package checks passed, with no partially annotated
net, and so did both fault tests.

.. list-table::
   :header-rows: 1

   * - check
     - M17 (g1063)
     - G8 (g1134)
   * - build to GDS, package check, fault test
     - PASS (2453 s)
     - PASS (2732 s)
   * - slice sign-off
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
   * - top sign-off
     - SIGNOFF FAIL, 29 passed, failed: routing
     - SIGNOFF FAIL, 29 passed, failed: routing
   * - slice setup, hold (sign-off)
     - +15.7, +5.5 ps (as M13)
     - +30.0, +7.1 ps
   * - top setup, hold (sign-off)
     - +78.6, +0.5 ps (hold at FF in ``func`` and ``shift``, ``cap_done_q[3]`` to the scan input of ``u_engine.u_mac.value_q[31]``)
     - +43.0, +4.2 ps
   * - power, slice and cluster
     - 24.59 and 110 mW
     - 25.94 and 115.69 mW
   * - flat timing, setup and hold (``func``, SS and FF)
     - PASS, +15.6 and +1.8 ps
     - PASS, +29.9 and +3.4 ps
   * - static IR drop, sum of both levels, VDD and VSS (level report)
     - PASS, 1.69% and 1.55%
     - PASS, 1.75% and 1.60%
   * - SLVT share, cluster with its slices
     - 0.1%
     - 0.9%
   * - ``make signoff`` steps
     - 12 of 13 passed, the top's sign-off failed
     - 12 of 13 passed, the top's sign-off failed

The two routing markers::

    M17 nne_cluster        Corner_Spacing/M3: _00328_ and clknet_leaf_20_engine_clk at 113.859 86.582 um
    G8  nne_cluster_g1134  Corner_Spacing/M5: clknet_4_10__leaf_engine_clk at 105.828 99.884 um

In M17 the main route laid the M2-to-M3 via of ``_00328_``, a routing via and
not a pin's access, with its M3 pad 18 nm across and 20 nm along from the corner
of the M3 wire and VIA34 of ``clknet_leaf_20_engine_clk``, which the leaf route
laid as FIXED wire. The router did not mark it, as with G4's shorts; the leaf
route's blockages cover M2 over other pins only. In G8 the marker lies inside one
trunk net: the VIA45 pad of one pin's stack and the M5 piece of the next pin's
stack on the neighbouring track, 24 nm across and 33 nm along. The trunk stage
keeps no spacing between pieces of one net. Both are the first miss of their
kind in this flow and stand in ``signoff/pending``. The next steps are to keep
the main route's vias at corner spacing from FIXED leaf wires (the ECO that
routed the nets near G4's leaf wires again cleared G4's M3 corner spacing), and
to hold pieces of one trunk net to the corner spacing of their layer.

The slices' sign-off runs used the rows of ``runs/signoff.csv`` from release 1.1
for the record check, and passed it. Then, on the same build::

    signoff run signoff/nne_slice.toml --record          SIGNOFF PASS nne_slice: 28 passed; not applicable: ..., record
    signoff run signoff/nne_slice_g1134.toml --record    SIGNOFF PASS nne_slice_g1134: 28 passed; not applicable: ..., record
    signoff run signoff/nne_slice.toml --release         SIGNOFF PASS nne_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff run signoff/nne_slice_g1134.toml --release   SIGNOFF PASS nne_slice_g1134: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ``--record`` rows are committed in ``runs/signoff.csv``. ``--record`` and
``--release`` were not run on the tops, which are not signed off.

The insertion delays of the two tops moved with their trees. From the package
checks, without derate, rise / fall, ps:

.. list-table::
   :header-rows: 1

   * - corner, clock
     - M17 min
     - M17 max
     - G8 min
     - G8 max
     - M13 min
     - M13 max
   * - SS ``core_clk``
     - 214.9 / 234.3
     - 251.3 / 274.2
     - 209.6 / 229.2
     - 250.9 / 275.2
     - 210.7 / 230.3
     - 253.2 / 276.5
   * - FF ``core_clk``
     - 129.7 / 134.1
     - 160.9 / 166.7
     - 125.7 / 129.8
     - 161.3 / 166.8
     - 126.9 / 131.0
     - 163.3 / 169.1
   * - SS ``hclk``
     - 61.2 / 67.1
     - 68.6 / 74.1
     - 60.8 / 66.8
     - 68.7 / 74.2
     - 61.5 / 67.4
     - 68.6 / 74.1

The integration notes keep release 1.1's figures, since neither top of this
build is signed off. The weight chain between two clusters keeps at least
616.7 ps of setup and 101.9 ps of hold slack in M17 and 557.4 ps and 103.4 ps in
G8 (package checks, every corner).

The two markers, worked
=======================

A scratch build of commit d0d2927 with the first form of the trunk change below
(``/var/cache`` folders outside the repository, both grades side by side at
THREADS=8) repeated M17's and G8's routed tops: the router's whole-die check
found ``_00328_`` against ``clknet_leaf_20_engine_clk`` at the same box in
g1063's top, and sign-off's routing check alone
(``signoff run signoff/nne_cluster_g1134.toml --only routing``) marked G8's M5
corner spacing in ``clknet_4_10__leaf_engine_clk`` again at (105.828, 99.884) um.
That first form held a new piece only against the index of laid nets, which gets
a net's shapes after its whole tree is chosen, so it never saw the net's other
teeth.

Trunk stage. Each tooth and the backbone are now held against the metal of the
teeth already chosen for the same net: two pieces on one layer that do not touch
and face corner to corner keep that layer's corner spacing (20 nm on M2 and M3,
40 nm from M4 to M7). The stage then counts such pairs in every net it laid,
lists them in ``reports/trunk.txt`` and stops when there is one.
``scripts/check_trunk_corners.tcl`` makes the same count from the trunk steps
kept on any later database (``make slice-trunks`` and ``make cluster-trunks``
run it). On the scratch trunk databases::

    g1134 top (as G8):  trunk corners: 36 trunk nets, 3 pairs closer than their layer's corner spacing   (exit 1)
        corner: clknet_4_10__leaf_engine_clk: M5 105792 99829 105816 99875 and M5 105840 99893 105864 99947
    g1063 top, g1063 slice, g1134 slice: 0 pairs

The trunk stage of commit b329e93, run on the four scratch tree databases, laid
all nets (the g1063 top in its second session, as M17) and counted 0 pairs. The
g1063 slice and top and the g1134 slice gave trunk databases equal to the scratch
build's byte for byte; only ``clknet_4_10__leaf_engine_clk`` of the g1134 top
moved (49.1 um of trunk against 48.3 um).

ECO. The router's whole-die check (``drt::check_drc`` over the die) gives more
markers than sign-off's routing check keeps: 81 on the scratch g1063 slice and 69
on the scratch g1063 top, most of them end-of-line, minimum width and spacing
markers of one net, on layouts whose slice sign-off passed. The ECO therefore
acts only on markers between a clock net and a signal net
(``flow/route_check.tcl``): the signal net is routed again whole in a new session
with the marker's box as an obstruction on its layer, and the box is removed
before the database is written. On a scratch copy of the g1063 top's
``7_route.odb``::

    attempt 1: route check: 1 clock-to-signal marker: _00328_ M3 113850 86576 113868 86587   (exit 3)
    attempt 2: keep-outs laid for this route: 1; detailed route after the ECO: 0 violations
               route check: 67 markers, 0 new clock-to-signal, 0 clock-to-signal again after a keep-out, 67 others
               setup +84.1 ps, hold +0.5 ps (the ECO's own SS and FF report)

On the scratch g1063 slice the check found no clock-to-signal marker.

Runs M18 and G9
===============

In a clean clone of commit b329e93 under the same parent folder as the locked
limits, with ``build/`` a link to an empty folder, from 14:21 UTC::

    make signoff THREADS=8
    make signoff GRADE=g1134 THREADS=8

The trunk stages laid all nets with no pair under the corner spacing (the g1063
top in its second session, as M17). Each top's ECO ran its route check: g1063's
found the clock-to-signal marker of M17 on its first attempt and none on its
second, g1134's none::

    M18 top  keep-out: _00328_ M3 113850 86576 113868 86587
             route check: 67 markers, 0 new clock-to-signal, 0 clock-to-signal again after a keep-out, 67 others
    G9 top   route check: 50 markers, 0 new clock-to-signal, 0 clock-to-signal again after a keep-out, 50 others

The builds took 7467 s and 7872 s, slower than M17 and G8 (2453 s and 2732 s)
because scratch runs shared the machine in their first hour. Both package checks
and both fault tests passed.

.. list-table::
   :header-rows: 1

   * - check
     - M18 (g1063)
     - G9 (g1134)
   * - build to GDS, package check, fault test
     - PASS (7467 s), PASS (266 s)
     - PASS (7872 s), PASS (270 s)
   * - slice sign-off
     - SIGNOFF PASS, 29 passed (1104 s)
     - SIGNOFF PASS, 29 passed (1054 s)
   * - slice setup, hold (sign-off)
     - +15.7, +5.5 ps (as M17)
     - +30.0, +7.1 ps (as G8)
   * - slice power, static IR drop (sign-off)
     - 24.59 mW, 0.56%
     - 25.94 mW, 0.58%
   * - slice skew, insertion delay at SS (sign-off)
     - 15.6 ps, 188.4 ps
     - 14.3 ps, 189.4 ps
   * - top sign-off (``make signoff``, commit b329e93)
     - SIGNOFF FAIL, 29 passed, failed: routing, only on the pending row (2557 s)
     - SIGNOFF FAIL, 29 passed, failed: routing, only on the pending row (2676 s)
   * - top setup, hold (sign-off)
     - +78.6, +0.5 ps (as M17; hold at FF, ``cap_done_q[3]`` to the scan input of ``u_engine.u_mac.value_q[31]``)
     - +42.7, +4.2 ps (G8: +43.0, +4.2)
   * - top power, static IR drop, skew, insertion delay at SS (sign-off)
     - 110.0 mW, 0.96%, 16.2 ps, 262 ps
     - 115.69 mW, 0.99%, 30.1 ps, 257 ps
   * - flat timing, setup and hold (``func``, SS and FF)
     - PASS, +15.6 and +1.8 ps
     - PASS, +29.9 and +3.5 ps
   * - static IR drop, sum of both levels, VDD and VSS (level report)
     - PASS, 1.69% and 1.55%
     - PASS, 1.75% and 1.60%
   * - SLVT share, slice and top's own cells (level report)
     - 0.1%, 0.1%
     - 0.9%, 0.2% (G4: 0.9%, 0.3%)
   * - ``make signoff`` steps
     - 12 of 13 passed, the top's sign-off failed on its pending row
     - 12 of 13 passed, the top's sign-off failed on its pending row

The routing check of each top, in ``make signoff``::

    FAIL  routing      6 of 7 items passed
            fail pending/*: nothing fails under the pending row nne_cluster:routing: remove the row
    FAIL  routing      6 of 7 items passed
            fail pending/*: nothing fails under the pending row nne_cluster_g1134:routing: remove the row

``signoff/pending`` was then emptied (commit 4b3f0d4), and the clone was moved to
that commit, which changes no file that the build reads. Then, in the clone::

    signoff run signoff/nne_slice.toml --release -j 2 --out build/signoff/nne_slice_release
        SIGNOFF PASS nne_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff run signoff/nne_slice_g1134.toml --release -j 2 --out build/signoff/nne_slice_g1134_release
        SIGNOFF PASS nne_slice_g1134: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff run signoff/nne_cluster.toml --release -j 3 --out build/signoff/nne_cluster_release
        killed by the kernel's out-of-memory killer after 2878 s, 23 checks passed (routing among
        them, 6 of 6), no verdict; started again with -j 4, not ended when this record was written
    signoff run signoff/nne_cluster_g1134.toml --release -j 3 --out build/signoff/nne_cluster_g1134_release
        SIGNOFF PASS nne_cluster_g1134: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The four ``--record`` runs were started beside them and stopped for memory before
they ended, so no row of this build is in ``runs/signoff.csv``; the slices' rows
there are run M17's, whose slice layouts M18 and G9 repeat (same trunk databases
byte for byte in the scratch build, same sign-off figures). Too many runs shared
the machine: two builds' own checks, four release runs, four record runs and CI.

What M18 and G9 left open
=========================

At the time M18 and G9 were recorded:

- SIGNOFF PASS of g1063's top in one run at the release state: its ``--release``
  run had not ended when this record was written (above). g1134's top gave
  SIGNOFF PASS with ``--release``.
- ``--record`` on any configuration of this build.
- DRC beyond the default draw on the layouts of M18 and G9: the default draw
  passed at both levels of both grades, with no judged marker. The seeds that
  would bring g1134's coverage to g1063's (80 of 88 windows in the slice, 320 of
  384 at the top) were not run for want of time; on G8's slice, seeds 2 to 5 had
  covered 72 of 88 windows (``runs/reports/rel12/g8_slice_drc_windows.txt``).
- The worst FF hold path per level and the top's ``sample_in`` hold at FF beside
  G4's figures, from ``make slice-stage-table`` and ``make cluster-stage-table``:
  not run on M18 or G9. Flat timing gives, in ``shift_fresh`` at FF, hold +7.7 ps
  inside the slice, +39.6 ps on the crossing from ``sample_q`` into the slice and
  +6.9 ps at the top in M18, and +8.7, +37.5 and +9.1 ps in G9
  (``make flat-timing``).
- CI ran on commit 1f067a7 (17 passed, 0 failed, 2480 s, empty HOME,
  THREADS=4); the commits after it change only documents and records.

Runs M19 and G10: the release
=============================

The machine had been replaced, so nothing of M18 or G9 was left. In a clean
clone of commit f8eb5c6 under the same parent folder as the locked limits, with
``build/`` a link to an empty folder, from 19:38 UTC::

    make signoff THREADS=8
    make signoff GRADE=g1134 THREADS=8                      (started 80 s later)
    signoff run signoff/<config>.toml --release -j 3 (slices) or -j 4 (tops) --out build/signoff/<config>_release
    signoff run signoff/<config>.toml --record -j 5 --out build/signoff/<config>_record     (one at a time)
    signoff run signoff/nne_slice_g1134.toml --only drc --seed N -j 2 --out build/signoff/drc_nne_slice_g1134_seedN
    signoff run signoff/nne_cluster_g1134.toml --only drc --seed N -j 3 --out build/signoff/drc_nne_cluster_g1134_seedN
    make slice-stage-table STAGE=routed, make cluster-stage-table STAGE=routed   (both grades)

A watcher outside make was ready to hold g1134's package step until g1063's
package check had written its report. g1063's check ended first, so it never
acted. The four ``--release`` runs ran side by side once both ``make signoff``
runs had ended, and the ``--record`` runs one at a time after them, since each
rewrites ``runs/signoff.csv``. The DRC draws ran beside them, the g1063 ones once
g1134's had ended, with the same commands and the configurations of g1063.

.. list-table::
   :header-rows: 1

   * - check
     - M19 (g1063)
     - G10 (g1134)
   * - build to GDS with package check, fault test
     - PASS (2215 s), PASS (107 s)
     - PASS (2366 s), PASS (107 s)
   * - slice sign-off in ``make signoff``
     - SIGNOFF PASS, 29 passed (456 s)
     - SIGNOFF PASS, 29 passed (475 s)
   * - top sign-off in ``make signoff``
     - SIGNOFF PASS, 30 passed (825 s)
     - SIGNOFF PASS, 30 passed (820 s)
   * - own checks in ``make signoff``
     - 11 of 11 passed
     - 11 of 11 passed
   * - slice ``--release``
     - SIGNOFF PASS, 29 passed (1236 s)
     - SIGNOFF PASS, 29 passed (1303 s)
   * - top ``--release``
     - SIGNOFF PASS, 30 passed (1635 s)
     - SIGNOFF PASS, 30 passed (1614 s)

The package check reports of M19 and G10 are those of M18 and G9, line for line,
apart from the package folder (``runs/reports/rel12/m19_handoff_check.txt``,
``g10_handoff_check.txt``, with the manifests beside them), and every sign-off
figure is M18's and G9's. The figures are in the tables below.

Sign-off figures, with release 1.1's G4 where g1134 is compared (``--release``
runs; the stage tables are ``make slice-stage-table`` and ``make
cluster-stage-table`` on the routed databases, ``runs/reports/rel12/*_stage_table.txt``):

.. list-table::
   :header-rows: 1

   * - figure
     - M19 (g1063)
     - G10 (g1134)
     - G4 (g1134, release 1.1)
   * - slice setup, worst path at SS
     - +15.7 ps
     - +30.0 ps
     - +29.8 ps
   * - slice hold, worst path at FF (every mode)
     - +5.5 ps, ``sum1_q[11]`` to the scan input of ``window_q[0][350]``
     - +7.1 ps, ``cap_done`` to the scan input of ``cap_batch_q[1]``
     - +7.1 ps
   * - slice hold from ``sum1_q`` at FF (stage table)
     - +5.5 ps
     - +11.7 ps
     - +11.7 ps
   * - top setup
     - +78.6 ps
     - +42.7 ps
     - +42.6 ps
   * - top hold, worst path at FF (``func`` and ``shift``)
     - +0.5 ps, ``cap_done_q[3]`` to the scan input of ``u_engine.u_mac.value_q[31]``
     - +4.2 ps, ``sample_in[3]`` to ``sample_q[3]``
     - +8.1 ps
   * - top ``sample_in`` hold at FF, the top alone (stage table)
     - +14.5 ps
     - +4.5 ps (``sample_in[3]``)
     - +13.0 ps (``sample_in[6]``)
   * - flat timing, ``func`` at SS and FF: setup, hold
     - +15.6, +1.8 ps
     - +29.9, +3.5 ps
     - +29.8, +7.1 ps
   * - SLVT share: slice, top's own cells, cluster with slices
     - 0.1%, 0.1%, 0.1%
     - 0.9% (292), 0.2% (27), 0.9%
     - 0.9% (292), 0.3% (38), 0.9%
   * - slice skew and mean insertion at SS (sign-off)
     - 15.6 ps, 188.4 ps
     - 14.3 ps, 189.4 ps
     - 14.3 ps
   * - slice ``core_clk`` latency at SS, rise, earliest to latest register (stage table)
     - 165.0 to 213.3 ps
     - 165.8 to 213.4 ps
     - 165.8 to 213.4 ps
   * - top skew and mean insertion at SS (sign-off)
     - 16.2 ps, 262.0 ps
     - 30.1 ps, 257.0 ps
     - not in release 1.1's excerpts
   * - top ``core_clk`` latency at SS, rise, earliest to latest register (stage table)
     - 232.0 to 296.1 ps
     - 226.2 to 301.3 ps
     - 228.7 to 298.3 ps
   * - power, slice and cluster
     - 24.59 and 110.0 mW
     - 25.94 and 115.69 mW
     - 25.94 and 115.72 mW
   * - static IR drop, sum of both levels, ``VDD`` and ``VSS``
     - 1.69% and 1.55%
     - 1.75% and 1.60%
     - 1.75% and 1.60%

The stage tables' latency ranges include the SRAMs' clock pins and the
registers behind clock gates, which sign-off's skew leaves out. The insertion
delays at the cluster's ports, per corner, and g1134's differences from g1063's
are in the integration notes, taken from the two package checks.

g1134's top hold at ``sample_in`` fell from +13.0 ps to +4.5 ps at the top alone.
In G10 the path runs through three buffers (``hold7841``, ``wire5012``,
``place6796``) from the pin to ``sample_q[3]``, whose clock arrives at 166.9 ps
at FF through the register tree's delay buffers, against 135.3 ps at the register
that the input delay counts from. G4's path report was not kept, so what moved
was not traced. The path passes sign-off's hold with the 8 ps uncertainty
included, and stays listed as a small margin.

DRC windows
-----------

Sign-off's DRC draws a sample of windows; a window is told apart by its content
(``scripts/drc_windows.py``, which counts the windows of every run given to it).
The default draw of ``make signoff``, ``--release`` and ``--record`` repeats one
set. Seeds 2 to 15 of each level were drawn on the layouts of M19 and G10::

    G10 slice: windows covered: 80 of 88     (runs/reports/rel12/g10_slice_drc_windows.txt)
    G10 top:   windows covered: 321 of 384   (runs/reports/rel12/g10_top_drc_windows.txt)
    M19 slice: windows covered: 80 of 88     (runs/reports/rel12/m19_slice_drc_windows.txt)
    M19 top:   windows covered: 322 of 384   (runs/reports/rel12/m19_top_drc_windows.txt)

Every draw passed with no judged marker, so no marker was left to judge. The
markers of the rule classes that stock blocks also break are not judged by
sign-off and were not counted here. The draw is not uniform: G10's slice gained
no window in its last five seeds, and its top 40 in its last four (M19's top:
38). The windows
that no draw reached were not checked by sign-off's DRC.

What failed or was not run
--------------------------

Nothing in M19 or G10 failed. What they leave open:

- M19's layouts were not compared with M18's byte for byte, since M18's files
  went with the replaced machine. The package check reports, every sign-off
  figure, the ``--record`` rows of the slices and the routed pictures of the tops
  are equal.
- The hold margins at FF are small: +0.5 ps at g1063's top (a scan path, as in
  M17 and M18) and +4.2 ps at g1134's top (``sample_in[3]``), with 8 ps of hold
  uncertainty included in both.
- The router's own whole-die check leaves markers after the ECO (81 and 67 in
  g1063's slice and top, 116 and 50 in g1134's), none between a clock and a
  signal net. Sign-off's routing, DRC and LVS checks pass on the same layouts;
  those markers were not judged one by one.
- Windows that no DRC draw reached were not checked by sign-off's DRC.
