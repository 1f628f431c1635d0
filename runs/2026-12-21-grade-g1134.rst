=======================================
Speed grade g1134 (881 ps): closing runs
=======================================

The grade ``g1134`` is the release 1.0 design with ``core_clk`` at 881 ps in
``func`` and ``func_fresh``. It is built by ``make signoff GRADE=g1134`` into
``build/g1134/``, with its own settings in ``grades/g1134/`` and its own design
files and sign-off configurations. Every stage slack below is setup in ``func`` at
SS with OCV, aging and 28 ps uncertainty, from ``make slice-stage-table`` (the
worst path into each pipeline stage, ``scripts/stage_table.tcl``). Routed figures
are timed on the stage's extracted SPEF.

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
