====
Runs
====

Each row is one run of the flow at THREADS=8. Placement slack is setup in
``func`` at SS with ideal clocks, estimated wire parasitics, OCV, the aging derate
and 28 ps uncertainty. Hold, overflow and DRC are not measured before the clock
tree and routing exist, so those columns read "not run".

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area
     - record
   * - S1
     - 99c53a8
     - nne_slice
     - synthesis, HIDDEN1 = 3, 4, 5
     - not run
     - not run
     - not run
     - not run
     - not run
     - 25,971 / 31,646 / 36,942 cells
     - `Sizing`_
   * - P1
     - d3c270e
     - nne_slice
     - placement, HIDDEN1 = 4
     - +43.9
     - 0
     - not run
     - not run
     - not run
     - 36,215 instances, 62.6% of rows
     - `Placement`_
   * - P1
     - d3c270e
     - nne_cluster
     - placement, HIDDEN1 = 4
     - +65.1
     - 0
     - not run
     - not run
     - not run
     - 258.4 x 162.3 um die
     - `Placement`_
   * - P2
     - 0267cd3
     - nne_slice
     - placement, HIDDEN1 = 3
     - +49.1
     - 0
     - not run
     - not run
     - not run
     - 101.25 x 71.82 um die, 29,704 instances, 62.8% of rows
     - `Placement`_
   * - P2
     - 0267cd3
     - nne_cluster
     - placement, HIDDEN1 = 3
     - +79.7
     - 0
     - not run
     - not run
     - not run
     - 239.60 x 154.44 um die, 13,818 instances
     - `Placement`_
   * - R1
     - 3bd65bb
     - nne_slice
     - filled GDS and views; trunks off their layers
     - +12.9 (global route), +25.7 (clock tree)
     - 0
     - +11.4 (global route), +11.9 (clock tree)
     - 0
     - 12 (Rect Only, M5 trunks)
     - 3,965.7 um2 of cells after the tree, 66.5% of rows; SLVT 0.1%
     - `Routing`_

   * - R2
     - 8241248
     - nne_slice
     - filled GDS and views; trunk report 41 findings
     - +11.8 (global route, repaired)
     - 0
     - +10.9 (global route)
     - 0
     - 0
     - as R1
     - `Routing`_

   * - R3
     - c769963
     - nne_slice
     - filled GDS; SIGNOFF PASS
     - +26.8 (sign-off, all modes and corners)
     - 0
     - +8.7 (sign-off)
     - 0
     - 0 (router); drc check passes
     - 3,993.5 um2 of cells, die 7,271.8 um2
     - `Routing`_

   * - T1
     - c769963
     - nne_cluster
     - filled GDS on the slice views of R2 and the GDS of R3; trunk report fails
     - +73.4 (sign-off), +74.8 (clock tree)
     - 0
     - +5.8 (sign-off, FF), +12.0 (clock tree, FF)
     - 0
     - 0
     - 1,811.4 um2 of cells, 32.6% of rows; SLVT 0.1%
     - `Top routing`_

   * - T2
     - 7952af8
     - nne_cluster
     - filled GDS on the slice's final views; whole sign-off: all but IR drop pass
     - +72 (sign-off)
     - 0
     - +5 (sign-off, FF)
     - 0
     - 0 (router); lvs passes
     - die 239.60 x 154.44 um
     - `Top routing`_

   * - T3
     - a8d5473
     - nne_cluster
     - filled GDS with M7 at 5.4 um over the slices and M8, M9 at 10.8 um; whole sign-off: IR drop 0.96%, every check passes
     - +72.9 (sign-off)
     - 0
     - +6.9 (sign-off, FF)
     - 0
     - 0 (router); drc and lvs pass
     - die 239.60 x 154.44 um, 1,831.4 um2 of cells
     - `Top power grid`_

   * - M2
     - ccbf459
     - both
     - ``make signoff`` from a clean clone: both levels rebuilt as R3 and T3 (netlists, DEFs and views byte for byte), SIGNOFF PASS at both, own checks pass but for the trunk report
     - +26.7 (flat), +26.8 (slice), +72.9 (top)
     - 0
     - +6.5 (flat, FF)
     - 0
     - 0; drc and lvs pass at both levels
     - as R3 and T3
     - `make signoff`_
   * - C1
     - 2af985c to 414a363
     - both
     - copies of M2's ``6_cts.odb``: trunks laid by script, held as special nets, FIXED wire or both; leaf nets routed alone or freed with an ECO
     - slice +15.3, top +79.3 (the flow's own, extracted)
     - 0
     - slice +5.2, top +3.4 (the flow's own, FF)
     - 0
     - 0 at both levels in the last variant; earlier variants stopped (see the record)
     - as M2
     - `Clock trunks laid`_
   * - M3
     - 414a363
     - both
     - ``make signoff`` from a clean clone: stopped in the slice's ECO (``DRT-1231``, a pin without access point after one leaf was laid)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - `Clock trunks laid`_
   * - M4
     - 8cb4daa
     - both
     - ``make signoff`` from a clean clone: the slice to GDS and views (ECO with one retry, 0 violations), trunk report clean; stopped at the top's trunk stage (two pins without a free first via). The slice's sign-off: SIGNOFF FAIL on routing (523 markers) and drc (218)
     - +17.2 (slice sign-off)
     - 0
     - +5.5 (slice sign-off)
     - 0
     - 0 (router); routing 523, drc 218 markers in sign-off
     - as M2
     - `Clock trunks laid`_
   * - M6
     - 82698b0
     - both
     - ``make signoff`` from a clean clone, the flow back to the router's trunks: both levels rebuilt byte for byte as M2, HANDOFF CHECK PASS, SIGNOFF PASS at both (also with ``--record`` in the checkout, the lock compared), own checks pass but for the trunk report
     - +26.7 (flat), +26.8 (slice), +72.9 (top)
     - 0
     - +6.5 (flat, FF)
     - 0
     - 0; drc and lvs pass at both levels
     - as M2; die areas at the locked goals
     - `make signoff M6`_
   * - M7
     - 5c9c862
     - both
     - release run of the router's trunks from a clean clone: ``make signoff`` as M6 (layouts the same), ``signoff run --release`` SIGNOFF PASS at both levels, DRC with seeds 2 and 3 at both levels; trunk report fails as in M6; superseded by M9
     - +26.8 (slice), +72.9 (top)
     - 0
     - +8.7 (slice), +6.9 (top)
     - 0
     - 0; drc windows 65 of 88 (slice) and 137 of 384 (top), 0 markers
     - as M6
     - `Release 1.0`_
   * - M8
     - b89246f
     - both
     - ``make signoff`` from a clean clone with the trunks of the fourth attempt: slice SIGNOFF PASS, top SIGNOFF FAIL on 7 M5 spacing markers between laid stacks and a wide strap; trunk report clean at both levels; the package's LEF had two hclk vias 11 nm past the outline
     - +15.6 (flat), +15.7 (slice), +75.8 (top)
     - 0
     - +5.5 (slice), +3.8 (top)
     - 0
     - 0 (router); top routing 7 markers in sign-off; drc pass at both levels
     - as M6
     - `Release 1.0`_
   * - M9
     - 5ced727
     - both
     - first release run of Release 1.0's flow from a clean clone (repeated by M10 on the release commit), laid trunks with the strap and outline clearances: ``make signoff`` SIGNOFF PASS at both levels and every own check passing (trunk report clean at both levels), ``make handoff`` HANDOFF CHECK PASS, ``signoff run --release`` SIGNOFF PASS at both levels, DRC with seeds 2 to 5 at both levels
     - +15.6 (flat), +15.7 (slice), +75.8 (top)
     - 0
     - +3.0 (flat), +5.5 (slice), +3.8 (top)
     - 0
     - 0; drc windows 72 of 88 (slice) and 193 of 384 (top), 0 judged markers
     - as M6
     - `Release 1.0`_
   * - M10
     - 09552c4
     - both
     - Release 1.0 from a clean clone of the release commit (pending list empty): ``make signoff`` repeats M9 (netlists, DEFs and pictures byte for byte, GDS geometry and every sign-off figure equal), SIGNOFF PASS at both levels, every own check passing; ``make handoff`` on its own HANDOFF CHECK PASS; ``signoff run --release`` SIGNOFF PASS at both levels; DRC with further seeds on the layouts of M9 and M10
     - +15.6 (flat), +15.7 (slice), +75.8 (top)
     - 0
     - +3.0 (flat), +5.5 (slice), +3.8 (top)
     - 0
     - 0; drc windows 80 of 88 (slice) and 320 of 384 (top) over both builds, 0 judged markers
     - as M6
     - `Release 1.0`_
   * - G1
     - afb7cbe
     - nne_slice
     - grade g1134 (881 ps), first build through the views: placement, tree repair with a 40 ps margin (SLVT and sizing), routing and ECO; sign-off's electrical check alone failed, on one slew of 80.09 ps
     - +29.8 (routed, at 881 ps)
     - 0
     - +7.1 (flow, FF)
     - 0
     - 0
     - 31,267 cells, SLVT 0.9%
     - `Grade g1134`_
   * - M11
     - afb7cbe
     - both
     - g1063 from a clean clone after the grade was added: ``make signoff`` repeats M10 (netlists and DEFs byte for byte, every sign-off figure and flat timing equal), SIGNOFF PASS at both levels, 12 steps passed
     - +15.6 (flat), +15.7 (slice), +75.8 (top)
     - 0
     - +3.0 (flat), +5.5 (slice), +3.8 (top)
     - 0
     - 0
     - as M10
     - `Release 1.1`_
   * - G2
     - 1e6f8ca
     - both
     - grade g1134 with the slew repair: the slice's ECO dropped the wires of its 56 clock trunks (a second detailed route in one session), and the top's trunk stage stopped on a pin with no via stack; stopped
     - not judged
     - not judged
     - not judged
     - 0
     - 0 (slice)
     - as G1
     - `Grade g1134`_
   * - G3
     - 62b2aab
     - both
     - grade g1134 from a clean clone: the slice as in G1 with the slew repair (electrical and slack pass at 881 ps), the top's trunk stage stopped on a pin whose stack the cell's own input trunk had taken
     - +29.8 (slice, at 881 ps)
     - 0
     - +7.1 (slice)
     - 0
     - 0 (slice)
     - as G1
     - `Grade g1134`_
   * - M12
     - 62b2aab
     - both
     - g1063 beside G3, stopped once 91497e9 changed the trunk stage; its netlists, DEFs and pictures equal M10's byte for byte, and its slice gave SIGNOFF PASS
     - as M10
     - 0
     - as M10
     - 0
     - 0
     - as M10
     - `Release 1.1`_
   * - G4
     - 91497e9
     - both
     - grade g1134, the Release 1.1 build of the grade: ``make signoff GRADE=g1134`` built both levels to GDS (the top's trunk stage in two sessions), timing met at 881 ps at both levels and flat, package check and its fault test, trunk report, flat timing and level report pass; sign-off fails on routing, drc and lvs (leaf-wire shorts) at both levels, on the missing record rows, and at the top on levels
     - +29.8 (flat), +29.8 (slice), +42.6 (top)
     - 0
     - +7.1 (flat), +7.1 (slice), +8.1 (top)
     - 0
     - 3 shorts and 1 corner spacing (routing), 1 M3.S.6 marker (slice drc)
     - slice 31,267 cells (SLVT 0.9%), top 14,006 (0.3%)
     - `Grade g1134`_
   * - M13
     - 91497e9
     - both
     - g1063, the Release 1.1 build of the grade: ``make signoff`` repeats M10 (netlists, DEFs and pictures byte for byte, every sign-off figure, flat timing and level report equal), SIGNOFF PASS at both levels, 13 steps passed including the package check's fault test
     - +15.6 (flat), +15.7 (slice), +75.8 (top)
     - 0
     - +3.0 (flat), +5.5 (slice), +3.8 (top)
     - 0
     - 0
     - as M10
     - `Release 1.1`_
   * - M14
     - fc7162e
     - both
     - g1063 with the leaf route's pin-access blockages: the slice routed, ECO and views as before but three leaf wires; the top's trunk stage failed at ``clkbuf_2_1_0_core_clk_regs`` (Y, then A) in three sessions
     - +15.7 (slice)
     - 0
     - +5.5 (slice)
     - 0
     - not run
     - as M13 (slice)
     - `Release 1.2`_
   * - G5
     - fc7162e
     - both
     - g1134 with the leaf route's blockages, to GDS: G4's four leaf markers gone at both levels (slice routing, DRC and LVS pass; the top's DRC and LVS pass); the top's routing check found 9 M5 end-of-line keep-outs between trunk stacks in abutting rows 50 nm apart
     - +29.8 (slice), +42.7 (top)
     - 0
     - +7.1 (slice), +5.5 (top)
     - 0
     - 9 Lef58EolKeepOut/M5 (top routing)
     - as G4
     - `Release 1.2`_
   * - M15
     - d522c30
     - both
     - g1063 with 74 nm ahead of M4 and M5 line ends in the trunk stage: the top's trunk stage failed at ``clkbuf_4_7__f_engine_clk``/Y in two sessions
     - +15.7 (slice)
     - 0
     - +5.5 (slice)
     - 0
     - not run
     - as M13 (slice)
     - `Release 1.2`_
   * - G6
     - d522c30
     - both
     - g1134 to GDS: routing, DRC and LVS pass at both levels; the top's parasitics check found the extracted network of ``clknet_2_2_0_core_clk_regs`` in two parts
     - +29.8 (slice), +45.4 (top)
     - 0
     - +7.1 (slice), +6.5 (top, stage table)
     - 0
     - 0
     - slice 31,267 cells (SLVT 0.9%), top 14,046 (0.2%)
     - `Release 1.2`_
   * - M16
     - a73de81
     - both
     - g1063: the top's trunk stage moved ``clkbuf_4_7__f_engine_clk`` by +2.160 um in its third session and laid all nets; the package check failed on two trunk nets with partial parasitics (``clknet_2_2_0_core_clk_regs``, ``clknet_2_3_0_core_clk_regs``)
     - +15.7 (slice)
     - 0
     - +5.5 (slice)
     - 0
     - not run
     - as M13 (slice)
     - `Release 1.2`_
   * - G7
     - a73de81
     - both
     - g1134 as G6 (trunk databases equal); the package check failed on one trunk net with partial parasitics
     - as G6
     - 0
     - as G6
     - 0
     - not run
     - as G6
     - `Release 1.2`_
   * - M17
     - c93633e
     - both
     - g1063, the last build of this release: package check, fault test and slice SIGNOFF PASS; the top's sign-off failed on one M3 corner spacing between a routing via and a FIXED leaf wire
     - +15.7 (slice), +78.6 (top)
     - 0
     - +5.5 (slice), +0.5 (top, FF)
     - 0
     - 1 corner spacing (top routing)
     - slice 25,962 synthesized cells as M13
     - `Release 1.2`_
   * - G8
     - c93633e
     - both
     - g1134, beside M17: package check, fault test and slice SIGNOFF PASS; the top's sign-off failed on one M5 corner spacing inside one trunk net
     - +30.0 (slice), +43.0 (top)
     - 0
     - +7.1 (slice), +4.2 (top)
     - 0
     - 1 corner spacing (top routing)
     - as G6
     - `Release 1.2`_
   * - M18
     - b329e93
     - both
     - g1063, release 1.2 build: slice SIGNOFF PASS (also ``--release``); top passed every check, routing failing only on its stale pending row (M17's marker gone), top ``--release`` not ended; the ECO's route check kept ``_00328_`` off M17's marker; package check and fault test pass
     - +15.7 (slice), +78.6 (top)
     - 0
     - +5.5 (slice), +0.5 (top, FF)
     - 0
     - 0 (routing and default DRC draw, both levels)
     - slice 25,962 synthesized cells as M13; top 10,750
     - `Release 1.2`_
   * - G9
     - b329e93
     - both
     - g1134, release 1.2 build beside M18: slice SIGNOFF PASS (also ``--release``); top passed every check, routing failing only on its stale pending row (G8's marker gone), then top SIGNOFF PASS with ``--release``; the trunk stage kept ``clknet_4_10__leaf_engine_clk`` at M5's corner spacing; package check and fault test pass
     - +30.0 (slice), +42.7 (top)
     - 0
     - +7.1 (slice), +4.2 (top)
     - 0
     - 0 (routing and default DRC draw, both levels)
     - as G6
     - `Release 1.2`_
   * - M19
     - f8eb5c6
     - both
     - g1063, release 1.2: clean clone, ``make signoff`` 13 of 13 steps passed, SIGNOFF PASS at both levels in it and with ``--release``, ``--record`` rows taken; figures and package check as M18
     - +15.7 (slice), +78.6 (top)
     - 0
     - +5.5 (slice), +0.5 (top, FF)
     - 0
     - 0 (routing; DRC with seeds 2 to 15: 80 of 88 slice and 322 of 384 top windows)
     - slice 25,962 synthesized and 31,312 placed cells; top 10,750 and 13,983
     - `Release 1.2`_
   * - G10
     - f8eb5c6
     - both
     - g1134, release 1.2 beside M19: ``make signoff`` 13 of 13 steps passed, SIGNOFF PASS at both levels in it and with ``--release``, ``--record`` rows taken; figures and package check as G9
     - +30.0 (slice), +42.7 (top)
     - 0
     - +7.1 (slice), +4.2 (top, FF)
     - 0
     - 0 (routing; DRC with seeds 2 to 15: 80 of 88 slice and 321 of 384 top windows)
     - slice 25,962 synthesized and 31,267 placed cells; top 10,750 and 13,991
     - `Release 1.2`_
   * - M20
     - 0ead2f3
     - both
     - g1063, first form of the RTL repairs: build and package check passed (1,056 s); stopped in sign-off when the repair bench found pre-reset soft outputs after a short reset
     - not read
     - not read
     - not read
     - 0
     - not run
     - not read
     - `Release 1.3`_
   * - M21
     - bae15a8
     - both
     - g1063 with the soft output hold: slice SIGNOFF PASS; top SIGNOFF FAIL on the record check alone (excepted endpoints 3000, recorded 2948), every other check passed; stopped when the trunk stage changed
     - top +73.2
     - 0
     - top +8.6
     - 0
     - 0 (routing, top)
     - top 10,719 synthesized cells
     - `Release 1.3`_
   * - G11
     - bae15a8
     - both
     - g1134; the slice was built at THREADS=4 (as for commit 0ead2f3, same inputs): the top's trunk stage stopped in its fourth session, ``clknet_4_6__leaf_engine_clk`` with no stack at ``clkbuf_4_6__f_engine_clk/Y``
     - not run
     - not run
     - not run
     - not run
     - not run
     - not read
     - `Release 1.3`_
   * - M22
     - a01c52f
     - both
     - g1063, release 1.3: clean clone, ``make signoff`` 12 of 13 steps passed, the top's sign-off failing on record alone; ``--record`` of the top SIGNOFF PASS; ``--release`` SIGNOFF PASS, 30 passed
     - +15.7 (slice), +73.2 (top)
     - 0
     - +5.5 (slice), +8.6 (top, FF)
     - 0
     - 0 (routing; DRC default draw)
     - slice 25,962 synthesized and 31,312 placed cells; top 10,719 and 14,148
     - `Release 1.3`_
   * - G12
     - a01c52f
     - both
     - g1134, release 1.3 beside M22: as M22; the top's trunk stage took four sessions
     - +30.0 (slice), +47.3 (top)
     - 0
     - +7.1 (slice), +2.3 (top, FF)
     - 0
     - 0 (routing; DRC default draw)
     - slice 25,962 synthesized and 31,267 placed cells; top 10,719 and 14,122
     - `Release 1.3`_
   * - M23
     - a8893bc
     - both
     - g1063, clean clone: slice built as in release 1.3; the top stopped at global route (setup -21.8 ps, hold -108.9 ps) on the new crossing, whose constraint missed the flop ``ahb_core_ready``
     - top -21.8 (global route)
     - not read
     - top -108.9 (global route)
     - not read
     - not run
     - top 10,710 synthesized cells
     - `Release 1.4`_
   * - G13
     - a8893bc
     - both
     - g1134 beside M23: stopped in the top's first trunk session when the constraint changed
     - not run
     - not run
     - not run
     - not run
     - not run
     - not read
     - `Release 1.4`_
   * - M24
     - aa868c0
     - both
     - g1063, new clean clone: the top's trunk stage ended with an error, ``clknet_2_3_0_core_clk_regs`` with no free backbone and two pins with no stack
     - not run
     - not run
     - not run
     - not run
     - not run
     - not read
     - `Release 1.4`_
   * - G14
     - aa868c0
     - both
     - g1134 beside M24: the top's trunk laid in one session; stopped in routing when the trunk script changed
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
     - `Release 1.4`_
   * - M25
     - 5af6826
     - both
     - g1063, new clean clone: slice SIGNOFF PASS with ``--release`` (29 passed); the top's trunk, tried first on M24's equal database, still finds no free backbone for ``clknet_2_3_0_core_clk_regs`` in its second session; stopped
     - not run
     - not run
     - not run
     - not run
     - not run
     - not read
     - `Release 1.4`_
   * - G15
     - 5af6826
     - both
     - g1134 beside M25: slice SIGNOFF PASS with ``--release`` (29 passed); the top reached global route (setup +12.6 ps, hold +11.6 ps) and stopped in the leaf route with one pin of another net under a leaf wire (``_13236_/Y``)
     - top +12.6 (global route)
     - 0
     - top +11.6 (global route)
     - not read
     - not run
     - not read
     - `Release 1.4`_
   * - M26
     - f1ea3ff, 9a3af14, 38377de
     - both
     - g1063, release 1.4: clean clone of f1ea3ff; the top's trunk moved a pin crowded by its own net and laid every net in two sessions; the top's route repair stopped on a frozen clock gate's enable (RSZ-3006), mended in 9a3af14 and pulled, with the tops routed again; ``make signoff`` 12 of 13 steps passed, the top failing on record alone; ``--record`` of the top SIGNOFF PASS; ``--release`` SIGNOFF PASS, 29 passed (slice) and 30 passed (top)
     - +15.7 (slice), +80.3 (top)
     - 0
     - +5.5 (slice), +0.1 (top, FF, input ``sample_in[3]``)
     - 0
     - 0 (routing; DRC default draw)
     - slice 25,962 synthesized and 31,312 placed cells; top 10,941 and 14,267
     - `Release 1.4`_
   * - G16
     - f1ea3ff, 9a3af14, 38377de
     - both
     - g1134 beside M26, same clone: the top's trunk laid in two sessions; slice ``--release`` SIGNOFF PASS, 29 passed; the top's ``--record`` run failed on coverage and mutants through the repair bench's ``reset_first`` at 881 ps (a bench fault, mended in ef8cc24); ``--only design,bench,mutants,coverage`` with the mended bench PASS; the top's ``--release`` SIGNOFF PASS, 30 passed
     - +30.0 (slice), +40.3 (top)
     - 0
     - +7.1 (slice), +10.4 (top, FF)
     - 0
     - 0 (routing; DRC default draw)
     - slice 25,962 synthesized and 31,267 placed cells; top 10,941 and 14,206
     - `Release 1.4`_
   * - M27
     - working tree before d6d493c
     - nne_cluster
     - g1063, the top's clock-slew loop with a target of 40 ps: port buffer at ``core_clk`` and six tree buffers sized up; routed through the ECO, not signed off; worst clock pin 47.2 ps on the ECO's extraction (``clknet_2_2_0_core_clk_regs``'s sinks, up to 7.8 ps over their estimate), so the target went to 37 ps
     - +75.5 (ECO)
     - 0
     - +1.7 (ECO)
     - 0
     - not run
     - not read
     - `Release 1.5`_
   * - G17
     - working tree before d6d493c
     - nne_cluster
     - g1134, the same loop at 40 ps: routed through the ECO, not signed off; worst clock pin 42.6 ps on the ECO's extraction
     - +43.7 (ECO)
     - 0
     - +7.8 (ECO)
     - 0
     - not run
     - not read
     - `Release 1.5`_
   * - M28
     - d6d493c
     - both
     - g1063, release 1.5: slices built again (SIGNOFF PASS, figures as M19); the top's tree with the loop at 37 ps, top's own clock pins at most 41.5 ps at SS; top ``--record`` SIGNOFF PASS; ``--release`` SIGNOFF PASS at both levels (29 and 30 passed); flat timing fails on the slices' four root inputs at 50.4 to 53.1 ps at SS
     - +15.7 (slice), +75.3 (top)
     - 0
     - +5.5 (slice), +5.2 (top, FF)
     - 0
     - 0 (routing; DRC default draw)
     - slice 25,962 synthesized and 31,312 placed cells; top 10,941 and 14,258
     - `Release 1.5`_
   * - G18
     - d6d493c
     - both
     - g1134 beside M28, same checkout: slices built again (SIGNOFF PASS, figures as G10); the same tree stage, top's own clock pins at most 42.0 ps at SS; top ``--record`` SIGNOFF PASS, the first whole run outside ``--release`` with the mended repair bench; ``--release`` SIGNOFF PASS at both levels (29 and 30 passed); flat timing fails on three slice root inputs at 50.8 to 54.0 ps at SS
     - +30.0 (slice), +41.1 (top)
     - 0
     - +7.1 (slice), +2.5 (top, FF, input ``sample_in[71]``)
     - 0
     - 0 (routing; DRC default draw)
     - slice 25,962 synthesized and 31,267 placed cells; top 10,941 and 14,169
     - `Release 1.5`_

.. _Sizing: 2026-12-20-sizing.rst
.. _Grade g1134: 2026-12-21-grade-g1134.rst
.. _Release 1.1: 2026-12-21-release-1.1.rst
.. _Placement: 2026-12-20-placement.rst
.. _Routing: 2026-12-20-slice-route.rst
.. _Top routing: 2026-12-20-top-route.rst
.. _Top power grid: 2026-12-20-top-grid.rst
.. _make signoff: 2026-12-21-make-signoff.rst
.. _Clock trunks laid: 2026-12-21-trunks-laid.rst
.. _make signoff M6: 2026-12-21-make-signoff-m6.rst
.. _Release 1.0: 2026-12-21-release-1.0.rst
.. _Release 1.2: 2026-12-22-release-1.2.rst
.. _Release 1.3: 2026-12-23-release-1.3.rst
.. _Release 1.4: 2026-12-23-release-1.4.rst
.. _Release 1.5: 2026-12-24-clock-slew.rst

Report excerpts and layout pictures of run M10 (Release 1.0, the same pictures as
M9 and M13) are in ``runs/reports/`` and ``runs/img/`` (placement, clock tree and
routing of each level), and those of grade g1134 (run G4) in
``runs/reports/g1134/`` and ``runs/img/g1134/``; excerpts of earlier runs stand
in the history. The trunk report's cause
and the first two attempts at a fix are in `Clock trunks`_, the third and fourth
in `Clock trunks laid`_.

.. _Clock trunks: 2026-12-20-trunks.rst
