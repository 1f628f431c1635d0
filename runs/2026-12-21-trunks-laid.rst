============================================
Clock trunks laid before routing (attempt 3)
============================================

The trunk report (``scripts/check_trunks.tcl``) failed at both levels in run M2:
32 findings in the slice and 37 at the top. The first two attempts
(``runs/2026-12-20-trunks.rst``) worked against the routers after the tree was
built. This third attempt wires every trunk net itself, before global routing,
and keeps the routers off those wires. It also routes the leaf nets first, on
the leaf layers only, for the same reason. The trunk report's net classes and its
pin-access allowance are unchanged.

How the installed OpenROAD treats wires it did not lay
======================================================

The router's own source and three scratch runs on copies of the slice and the
top gave the following.

.. list-table::
   :header-rows: 1

   * - held as
     - global router
     - detailed router
   * - special net
     - skips the net and counts its shapes as obstructions
     - does not route it, but computes no access point for its pins, and its
       writer then stops with a segmentation fault in
       ``dbITerm::setAccessPoint`` after routing 0 violations
   * - ordinary net with FIXED wire
     - routes the net again and does not see the wire, so its map of free
       tracks is wrong on M5 and M6 (8,206 violations after the first slice
       iteration, against 1,569)
     - neither rips up nor rewrites it (the trunk shapes before and after
       detailed routing were compared net by net and were identical)
   * - FIXED wire written as junction paths
     -
     - reads a via at the start of a junction path at the previous path's end
       point, so six slice nets broke (``DRT-0206`` checkConnectivity)

``dont_touch`` only keeps repair off a net or a cell. ``pin_access`` followed by
``detailed_route`` in one session reuses the router's design as it was read for
the first command, so a net that changes class in between is routed wrongly.

The flow therefore holds a trunk as a special net through global routing and
repair, and turns it into FIXED wire, one path a piece as the router writes its
own, just before detailed routing.

Structure
=========

``flow/trunk.tcl`` runs after the tree is built (``6_cts.odb``) and writes
``6_trunk.odb``. The tree builder's topology and buffers are kept, because it
balances the gated engine branch and the slices' clock pins against the top's
flops. Every trunk net (a clock net feeding only tree buffers) is laid as a comb:

- at each pin, a stack from the router's own access point up to the lower trunk
  layer, with a short piece on each lower layer to the next layer's track (at
  most 0.45 um on M4, 0.25 um on M2, 0.1 um elsewhere, all inside the report's
  1.0 um allowance);
- a backbone on one trunk layer and a tooth on the other from every pin's stack,
  tried outwards from the pins' median on both layers, the shorter kept;
- every shape clear of supply straps, their vias, macro and slice obstructions,
  block pins and the trunks already laid, at twice the layer's spacing on the
  trunk layers (the trunk rule of the plan) and 0.032 to 0.04 um below.

Every pin found a stack within those reaches, so no tree buffer had to move.
Trunk cells are set FIRM and dont_touch, and the nets dont_touch, so repair
neither moves, resizes nor buffers them.

``flow/leaf_route.tcl`` runs inside the route stage, after global routing and
repair. In a session of its own it keeps only the leaf clock nets, the supplies
and the laid trunks, routes the leaves on M2 to M4 alone, and writes their
wires out. At the top the main session lays all of them as FIXED wire before it
routes the rest. In the slice, whose rows are fuller, FIXED leaves left the router
stuck at 7 or 8 violations, so the slice's main route routes its leaves like any
net, and the new ECO stage (``flow/eco.tcl``, ``7_eco.odb``) replaces each leaf
that the main route lifted above M4 by its leaf-route wire, as FIXED wire, and
routes again around it. At the top the ECO stage finds nothing to do and only
extracts.

Runs on copies
==============

Each was run on copies of the slice's and the top's ``6_cts.odb`` from run M2, at
7 or 8 threads.

.. list-table::
   :header-rows: 1

   * - trunks held as
     - leaves
     - slice
     - top
   * - special net through detailed routing
     - ordinary
     - 0 violations, then ``Signal 11`` in the router's writer
     - not run
   * - FIXED wire written as junction paths
     - ordinary
     - ``DRT-0206`` on six trunk nets
     - not run
   * - FIXED wire, one path a piece, through global routing too
     - ordinary
     - 0 violations; trunks clean; 20 leaf findings on 4 nets (M5 and M6 pieces
       up to 1.9 um, vias)
     - 0 violations; trunks clean; 15 leaf findings on 5 nets, the longest
       28.1 um of ``clknet_leaf_33_core_clk_regs`` on M5
   * - special net through global routing, FIXED wire after
     - FIXED from the leaf route
     - 7 or 8 violations left after 21 iterations, stopped
     - 0 violations; report clean; setup +79.3 ps, hold +3.4 ps
   * - the same
     - ROUTED from the leaf route, with its guides
     - ``DRT-0206`` on ``clknet_memory_1``, whose wire the router had partly
       rerouted
     - not run
   * - the same
     - ordinary, then the ECO for the lifted ones
     - 4 leaves lifted, 76 violations after the ECO's first pass, 0 at the end;
       report clean; setup +15.3 ps, hold +5.2 ps
     - (the row above)

Slack in this table is the flow's own figure on extracted wires, ``func`` at SS
for setup and FF for hold.

The first ``make signoff`` with this flow (run M3, commit 414a363, clean clone)
stopped in the slice's ECO. Its main route had lifted one leaf,
``clknet_leaf_246_core_clk``, and with that leaf laid the router stopped::

    [ERROR DRT-1231] Pin u_table1.entry\[262\]$_DFFE_PP_/SE does not have access point

The ECO stage now catches that stop, destroys the wire of that pin's net and runs
again in a new session, up to six attempts. On a copy of M3's routed slice the
second attempt routed with 0 violations (32 after its first pass).

A second clean clone (run M4, commit 8cb4daa) built the slice to GDS and views
with one ECO retry, and stopped at the top's trunk stage: two output pins had no
free first via, because the stack of the same cell's input had taken the track.
Commit 43639b6 reserves every trunk pin's first via before any net is laid. The
slice's ``6_trunk.odb`` came out of it byte for byte the same, and the top then
laid all 36 of its trunk nets on a copy.

Results
=======

Before is run M2 (commit ccbf459), after is the slice of run M4 and, for the top,
the copy of the row "special net through global routing, FIXED wire after"
above. Sign-off figures are ``signoff run signoff/nne_slice.toml`` on M4's slice
with ``--record`` in the project's checkout, the lock compared.

.. list-table::
   :header-rows: 1

   * - figure
     - slice before
     - slice after
     - top before
     - top after (copy)
   * - trunk report findings
     - 32 (M2 2, M3 4, M4 26)
     - 0
     - 37 (trunk: M2 1, M3 14, M4 7, M5 12; leaf: M5 1, vias 2)
     - 0
   * - trunk wire on the trunk layers (um)
     - 1,585.7
     - 1,947.1
     - 1,203.3
     - 1,559.0
   * - trunk wire below them (um), all within 0.5 um of a pin
     - 191.5
     - 39.3
     - 189.1
     - 47.4
   * - leaf wire (um), M2 / M3 / M4 / above
     - 1,701 / 1,466 / 47 / 0
     - 1,444 / 1,539 / 267 / 0
     - 890 / 1,151 / 82 / 18
     - 943 / 1,138 / 21 / 0
   * - router violations
     - 0
     - 0 (ECO, second attempt)
     - 0
     - 0
   * - mean clock latency at SS (sign-off)
     - 186.8 ps
     - 188.3 ps
     - not compared
     - not run
   * - clock skew at SS (sign-off)
     - 16.9 ps
     - 15.3 ps
     - not compared
     - not run
   * - worst clock slew (sign-off)
     - 15.7 ps
     - 16.5 ps
     - not compared
     - not run
   * - clock power (sign-off, TT)
     - 4.08 mW
     - 4.09 mW
     - not compared
     - not run
   * - setup, every mode and corner
     - +26.8 ps (sign-off)
     - +17.2 ps (sign-off)
     - +72.9 ps (sign-off)
     - +79.3 ps (flow, extracted)
   * - hold, every mode and corner
     - +8.7 ps (sign-off)
     - +5.5 ps (sign-off)
     - +6.9 ps (sign-off)
     - +3.4 ps (flow, extracted)

The slice's sign-off run on the laid trunks ended in SIGNOFF FAIL, on two checks
that pass with the router's own trunks:

.. code-block:: text

    FAIL  routing      5 of 10 items passed
          fail rules/Lef58CutSpacingTable/V5: 15 ... clknet_4_1_0_core_clk ...
          fail rules/Lef58EolKeepOut/M4: 1 in ... VSS and clknet_5_16__leaf_core_clk
          fail rules/Metal_Spacing/M5: 36 ... VDD and clknet_0_core_clk ...
          fail rules/Metal_Spacing/M6: 8 ... VDD and clknet_5_13__leaf_core_clk ...
          fail rules/Min_Area/M2: 463 ... clknet_0_core_clk ...
    FAIL  drc          3 of 5 items passed
          fail rule/V1.M2.EN.2: 211 of 'enclosure of V1 by M2 on one side : 5nm' ...
          fail rule/V5.S.1-2-3: 7 of 'Min. spacing between V5 : 33nm' ...

The causes are in the laid shapes, not in the routers:

- the pin stacks put VIA12 and VIA23 on one point with no M2 piece between them,
  so the M2 pad lies under the layer's minimum area and under its one-sided V1
  enclosure (463 and 211 markers, one or two a pin);
- the clearance to the supply straps was twice the minimum spacing, which does
  not cover the wider spacing that the M5 and M6 straps (0.12 and 0.288 um wide)
  ask for (44 markers), nor the end-of-line keep-out of an M4 jog beside a strap;
- the index holds metal only, so two V5 cuts of one net, or of a trunk and a
  strap, can stand closer than 33 nm (22 markers).

The three remedies were then tried on a copy of M4's slice, with the script of
commit 43639b6 changed as follows and not committed: an M2 piece of 58 nm at
every access point, 0.1 um to the straps on the trunk layers and 0.06 um on M4,
and the cut layers in the index at their spacing plus 6 nm (at least 36 nm from
V4 up), for the same net too. All 54 trunk nets were laid, the route and the ECO
ended with 0 violations, and ``signoff run --only routing,drc`` gave:

.. list-table::
   :header-rows: 1

   * - sign-off markers in the slice
     - laid trunks, M4
     - with the three remedies
   * - routing: M2 minimum area
     - 463
     - 9 (all on one leaf net that the ECO laid)
   * - routing: M5 and M6 spacing to the straps, M4 end of line
     - 45
     - 0
   * - routing: V5 cut spacing table
     - 15
     - 15
   * - routing: M2 corner spacing
     - 0
     - 1
   * - drc: V1 enclosure by M2
     - 211
     - 5
   * - drc: V5 spacing
     - 7
     - 8

The V5 markers stand at the same places as before, so the cut spacing that the
script holds (36 nm) is not the rule that the V5 cut spacing table asks for
there; and a leaf re-laid by the ECO loses the router's minimum-area patches.
Both are left for a further attempt.

Fourth attempt: cut spacing and leaf patches
=============================================

The two causes left above were found on a copy of the remedied slice.

The V5 markers all lie between two cuts of one trunk net: 7 gaps of 24 nm
between cuts on neighbouring M5 tracks (48 nm apart) and 8 of 32 nm on
neighbouring M6 tracks (64 nm apart), for example two cuts of
``clknet_5_12__leaf_core_clk`` at x 34.368 and 34.416 um. V3 to V6 have no
spacing of their own in the technology LEF, only a LEF58 cut spacing table whose
default of 34 nm holds between cuts of one net too (the deck's V5.S.1-2-3 asks
for 33 nm). The script entered a net's own cuts into its index only once the
whole net was laid, so the cuts of one tooth, and of two teeth of one net, were
never held apart. The same reading also showed that V3's clearance had been 6 nm.

The leaf markers (M2 minimum area, V1 enclosure and an M2 corner) lay on the three
leaves that the ECO laid again, ``clknet_leaf_102_core_clk``,
``clknet_leaf_246_core_clk`` and ``clknet_leaf_248_core_clk``. The database's
path iterator, which wrote the leaf wires out, skips the router's patches.

``flow/trunk.tcl`` now takes each cut layer's clearance from its spacing or the
table's default, plus 6 nm (24 nm on V1 and V2, 40 nm from V3 up), and keeps the
cuts of a tooth apart from each other and from those of the teeth already chosen
for the net. All 54 trunk nets of the slice were still laid. ``flow/leaf_route.tcl``
decodes the patches from the wire's own encoding and writes them with the leaf
wires (2,653 in the slice); the 48,893 patches of the earlier final database,
decoded the same way, matched its DEF one for one.

.. list-table::
   :header-rows: 1

   * - slice, copy at 4 threads
     - remedies of attempt 3
     - fourth attempt
   * - trunk report findings
     - 0
     - 0
   * - routing markers (sign-off)
     - 25
     - 0
   * - drc markers (sign-off, default draw and ``--seed 2``)
     - 13
     - 0 and 0
   * - whole sign-off run
     - not run
     - SIGNOFF PASS, setup +15.7 ps, hold +5.5 ps

The main route still lifts the same three leaves above M4, and the ECO still
lays them again. This was taken into the flow at commit b89246f and built from
a clean clone in the release run (`Release 1.0`_).

.. _Release 1.0: 2026-12-21-release-1.0.rst

What failed or was not run
==========================

- The third attempt's laid trunks were not taken into the flow: commit 82698b0
  returned the flow to the router's trunks of run M2. The fourth attempt took the
  scripts back from commit 43639b6 with the remedies above (commit b89246f), and
  the clearances to wide straps and the outline were added after run M8
  (commits 122f9f3 and 0a84ace); run M9 built them from a clean clone.
- The top was not built from M4's slice views, nor signed off, with the laid
  trunks of the third attempt; its figures above are from the copy built on M2's
  slice views. Runs M8 and M9 built and signed off the top with the fourth
  attempt's trunks.
- The slice's ``--record`` run of M4 wrote its figures to ``runs/signoff.csv``;
  later runs have since replaced them.
