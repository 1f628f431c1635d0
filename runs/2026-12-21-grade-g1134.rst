=======================================
Speed grade g1134 (881 ps): closing runs
=======================================

The grade ``g1134`` is the release 1.0 design with ``core_clk`` at 881 ps in
``func`` and ``func_fresh``. It is built by ``make signoff GRADE=g1134`` into
``build/g1134/``, with its own settings in ``grades/g1134/`` and its own design
files and sign-off configurations. Every stage slack below is setup in ``func`` at
SS with OCV, aging and 28 ps uncertainty, from ``make slice-stage-table`` (the
worst path into each pipeline stage, ``scripts/stage_table.tcl``). Routed figures
are timed on the stage's extracted SPEF. The tables and the full worst path of
every stage, before and after, are in ``runs/reports/g1134/`` (``m10_at_881_*``
and ``g4_*``).

Before: release 1.0 timed at 881 ps
===================================

The databases of run M10 (release 1.0, 941 ps) were timed with the grade's
constraints. Placed figures have ideal clocks and estimated wires, tree figures
propagated clocks and estimated wires.

.. list-table::
   :header-rows: 1

   * - stage
     - M10 placed
     - M10 tree
     - M10 routed
     - M10 routed at 941 ps
   * - 4 first sums
     - +19.0
     - -2.7
     - -15.5
     - +44.5
   * - 5 first activation
     - -10.9
     - -34.3
     - -44.3
     - +15.7
   * - 8 second activation
     - +9.3
     - -8.8
     - -21.4
     - +38.6
   * - 11 soft output
     - +23.6
     - -7.3
     - -13.8
     - +46.2
   * - 3 first products
     - +109.7
     - +81.6
     - +77.1
     - +137.1
   * - 6 second products
     - +94.1
     - +74.0
     - +75.4
     - +135.4

The worst routed path, ``shift1_q[3]`` to ``act1_q[16]``, is the first
requantizer (a 16-way shift select on the registered shift) followed by the
64-entry table read of the first activation. Its start fans out to every
first-layer neuron through five placement buffers of 45 ps each. The other three
tight stages are the first-layer sum tree, the second activation and the soft
output's shift and slicer. The hold path of the review's finding S6,
``sum1_q`` to the scan input of ``window_q[0][350]``, has +5.5 ps.

Run G1: the grade's own placement and repair
============================================

Commit afb7cbe, a clean clone, ``make slice-views GRADE=g1134 THREADS=8``. The
grade's settings were the released slice outline, a setup margin of 40 ps for the
repair after the clock tree (routing had taken 31 to 37 ps from the tight stages
of M10, tree to routed) and 20 ps at global route. Synthesis mapped for the
881 ps cycle and gave the same netlist as g1063's. The placer and its buffering
saw the 881 ps constraints (the first means), and the repair after the tree
swapped 97 cells to SLVT and sized one up (the second means).

.. list-table::
   :header-rows: 1

   * - stage
     - G1 placed
     - G1 tree
     - G1 routed
   * - 4 first sums
     - +63.1
     - +40.0
     - +41.5
   * - 5 first activation
     - +27.9
     - +40.2
     - +29.8
   * - 8 second activation
     - +29.1
     - +40.6
     - +30.8
   * - 11 soft output
     - +60.3
     - +40.7
     - +37.3
   * - worst hold at FF, from ``sum1_q``
     - +15.3
     - +12.2
     - +11.7
   * - SLVT share
     - 0.0%
     - 0.4%
     - 0.9%

Placement at the grade's period moved the first activation stage from -10.9 ps
(release 1.0's placement timed at 881 ps) to +27.9 ps and the first sums from
+19.0 to +63.1 ps, so the first means closed the tight stages before any Vt swap.
The repair after the tree brought every tight stage to its 40 ps margin with 133
SLVT cells (0.4%), and routing took at most 11 ps from it. The hold from
``sum1_q`` stayed above release 1.0's +5.5 ps at every step. The third means, a
select or compare moved into the next stage, was not needed.

Sign-off's electrical check on G1's slice failed on one pin, at every mode::

    FAIL  electrical   21 of 25 items passed, 116 s
            fail slew/func/SS: 1 pins over; worst output10425/A 0.08009 ns (at most 0.08)

The pin is the east output buffer of ``cap_rd_data[60]``, at the end of a 74 um
wire from ``place5296`` (BUFx5) near the capture memories on the west edge. The
global-route estimate had kept it under the limit less the 15% margin of the
route stage. The grade's ECO stage (``grades/g1134/eco.tcl``) therefore reads the
extracted wires of the routed slice, gives every driver of a data pin within 5%
of the limit the next size up, legalizes, and removes the wires of every resized
or moved cell's nets for the stage's detailed route.

Run G2: slew repair, and two faults of the flow
===============================================

Commit 1e6f8ca, a clean clone with g1063's build copied in (make found every
g1063 stage current), ``make signoff GRADE=g1134 THREADS=8``. The slice's ECO
resized four drivers (``_36970_``, ``place5296``, ``place5297``, ``place5329``),
moved one more cell and routed nine nets again, with no violation and no pin over
76 ps. The run showed two faults, and was stopped.

- The repair ran its own detailed route after the ECO's, in the same session.
  The router keeps the design it read first, so that second route dropped the
  wires of all 56 clock trunk nets of the slice: the final DEF had no wire on
  them and the final SPEF lacked those 56 nets (31,215 nets against 31,271),
  which had also raised the ECO's own setup figure from +29.8 to +33.3 ps. The
  repair now runs before the ECO's only detailed route, which takes its nets as
  well (``flow/eco.tcl``). A first scratch run of that order, on G2's routed
  slice, stopped in the detailed route with ``checkConnectivity`` breaks on 480
  nets and a segmentation fault, because the repair's extraction in the same
  session had reordered the wires. The slews are now read in a session of their
  own (``grades/g1134/eco_slew.tcl``), and a second scratch run resized the same
  four drivers, routed with 0 violations, kept every trunk wire and wrote all
  31,271 nets to the SPEF, with setup +29.8 ps and hold +7.1 ps.
- The top's trunk stage stopped::

      trunk: clknet_4_6__leaf_engine_clk: no stack at clkbuf_leaf_99_engine_clk/A
      Error: trunk.tcl, 656 trunk: 1 trunk nets could not be laid

  The buffer's input pin lay 25 nm from an M6 strap and 48 nm from an M5 strap
  of the spine, at their crossing with its M5-M6 vias, so no via stack from the
  pin reached a free M6 track. The trunk stage now moves such a tree cell along
  its row, two sites at a time, to the nearest free place where its pin has a
  stack. On G2's tree database the buffer moved by -1.404 um and all 36 trunk
  nets of the top were laid. No pin of either g1063 level lacks a stack, so
  g1063 takes no move.

Run G3: the trunk stage's second fault
======================================

Commit 62b2aab, a clean clone, ``make signoff GRADE=g1134 THREADS=8`` beside
``make signoff`` for g1063 (run M12). The slice came out exactly as in G1 up to
the ECO (the same stage tables at every step), and its ECO resized the same four
drivers and routed with 0 violations and every trunk wire kept. Sign-off's
electrical and slack checks, run on their own on that slice, passed::

    PASS  electrical   25 of 25 items passed, 142 s
    PASS  slack        72 of 72 items passed, 142 s
    figures: period_ns=0.881 setup_slack_ns=0.029829 hold_slack_ns=0.007119

With G3's slice views the top's tree came out unlike G2's, and its trunk stage
stopped on another pin::

    trunk: clknet_4_8__leaf_engine_clk: no stack at clkbuf_4_8__f_engine_clk/Y

That pin had a stack before any net was laid. The trunk of the same cell's input,
laid earlier, took it, and the cell could no longer move, since a laid net's
cells are held. The stage now checks every trunk pin before it lays a net and
moves a cell whose pin has no stack then, and a net that finds no stack later
goes first in a new session of the stage (``trunk_first.txt``, at most four
sessions). On G3's tree database the first session stopped as above and the
second laid all 36 trunk nets. The top of G2 had needed a move, and G3's top
none.

Run G4: the grade's release build
=================================

Commit 91497e9, a clean clone, ``make signoff GRADE=g1134 THREADS=8`` beside
``make signoff`` for g1063 (run M13). The slice is G1's to the ECO and G3's after
it. The top's trunk stage stopped in its first session as in G3 and laid all 36
trunk nets in its second. Its summary::

    PASS   build            2540 s
    PASS   handoff_fault    112 s
    FAIL   signoff_nne_slice 560 s, SIGNOFF FAIL nne_slice_g1134 (not signed off): 25 passed; failed: routing, drc, lvs, record
    FAIL   signoff_nne_cluster 1003 s, SIGNOFF FAIL nne_cluster_g1134 (not signed off): 25 passed; failed: routing, drc, lvs, levels, record
    PASS   slice_floorplan, cluster_floorplan, slice_scan_shift, cluster_scan_shift, fourstate,
           slice_trunks, cluster_trunks, flat_timing (249 s), level_report
    11 passed, 2 not passed

After, from the routed databases (``make slice-stage-table``,
``make cluster-stage-table``, sign-off and ``make flat-timing``):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 at 881 ps
     - G4
   * - slice setup, worst stage (first activation)
     - -44.3
     - +29.8 (sign-off +29.8)
   * - first sums, second activation, soft output
     - -15.5, -21.4, -13.8
     - +41.5, +30.8, +37.3
   * - slice hold at FF, and from ``sum1_q``
     - +5.5, +5.5 (at 941 ps)
     - +7.1, +11.7
   * - top setup and hold (sign-off)
     - +75.8 and +3.8 at 941 ps
     - +42.6 and +8.1
   * - flat setup and hold, slice to ``scan_out``
     - +15.6, +3.0, +62.9 at 941 ps
     - +29.8, +7.1, +33.7
   * - top ``sample_in`` hold at FF
     - +3.0 flat at 941 ps
     - +13.0 at the top alone; no ``sample_in`` path among flat timing's worst
       (+7.1)
   * - SLVT share, slice and top
     - 0.1%, 0.1%
     - 0.9%, 0.3%
   * - slice clock latency and skew at SS, routed
     - 165.0 to 213.4 ps (at 941 ps)
     - 165.8 to 213.4 ps; sign-off skew 14.3 ps
   * - cluster insertion delay at FF, ``core_clk``
     - 126.9 to 169.1 ps
     - 127.4 to 167.8 ps

Timing closed with the plan's first two means. The third, a select or compare
moved into the next stage, was not needed, so the grade has no RTL patch.

Sign-off failed on these items::

    nne_slice_g1134  routing  rules/Short/M2: _02969_ and clknet_leaf_264_core_clk at 89.933 5.211 um
                              rules/Corner_Spacing/M3: clknet_leaf_261_core_clk and net3176 at 92.043 2.367 um
                     drc      rule/M3.S.6: 1 at (92.04, 2.37)
                     lvs      shorts: _02969_ to clknet_leaf_264_core_clk
    nne_cluster_g1134 routing rules/Short/M2: _06661_ and clknet_leaf_109_engine_clk at 148.077 73.935 um,
                              clknet_leaf_109_engine_clk and net5222 at 148.937 73.935 um
                     drc      rule/M3.S.6: the slice's marker in each of the four instances
                     lvs      shorts: _06661_ to clknet_leaf_109_engine_clk to net5222
                     levels   the slice's run says FAIL
    both             record   runs/signoff.csv has no row for the grade yet

The same two slice violations stand in G1's slice, which had no slew repair
(sign-off's routing check run on it alone), so they come from the ECO's leaf
wires, not from the repair. ``clknet_leaf_264_core_clk`` is laid by the ECO as
FIXED wire from the leaf route, and its M2 piece at y 5.202 to 5.220 um runs over
the pin ``_46783_/A``, an M1 shape from y 5.199 to 5.280 um. The detailed router
placed the via of ``_02969_`` to that pin on the wire (M2 enclosures at y 5.197 to
5.225 um) and counted no violation. The top's shorts lie on a leaf wire that the
leaf route laid before the main route, with no ECO, so the cause is the leaf
route's wires, which take M2 tracks over other cells' pins.

Three attempts on the slice's violations, on G4's routed slice:

1. The ECO as built, in which the detailed router is to clear whatever crosses
   the FIXED leaf wires: the short and the corner spacing above.
2. Every signal net with a wire within 0.1 um of the lifted leaf wires (108 nets)
   lost its wire before the ECO's detailed route (a scratch run of a grade ECO
   step, not kept in the flow). The router laid them with 0 violations by its
   count. Sign-off's routing check then found the corner spacing gone and the
   short in the same place.
3. A detailed route in a fresh session on that result, which reads the FIXED
   wires as the database holds them. It found one violation, repaired it, and
   ended at 0; the trunk report stayed clean; sign-off's routing check found the
   same short.

The misses stand in ``signoff/pending`` with these figures. Not tried: keeping
other cells' M2 pin tracks free in the leaf route (a change to the shared route
stage, which would need g1063 built and compared again), or moving a cell whose
pin lies under a leaf wire in the ECO.

The grade's own mutant draw at the top left one control survivor, which the
g1063 draw did not contain::

    survivor 98 (control): rtl/top/nne_mac.sv:100: u_engine.u_mac.enable stuck at 1 as the condition of 'if (enable) begin', in the logic of u_engine.u_mac.control2_q

The locked testbench cannot be changed, and whether the mutant is equivalent was
not worked out.
