===========
Release 1.0
===========

Release 1.0 is commit 09552c4, built from a clean clone in run M10. Its flow is
that of commit 0a84ace; the commits after it change only the DRC window count
(``scripts/drc_windows.py``), documents, records and ``signoff/pending``, which
is empty. Run M10 repeats run M9, the first release run of this flow (a clean
clone of 5ced727, described below), and gives the same layouts and figures. M10
exists so that the release commit, with its empty pending list and its
documents, is itself built from a clean clone with ``make signoff`` and
``make handoff`` and judged with the release bars.

Run M10
=======

Commands
--------

In a fresh clone of 09552c4 under the same parent folder as the locked limits,
with ``build/`` a link to an empty folder::

    make signoff THREADS=8
    make handoff THREADS=8
    signoff run signoff/nne_slice.toml --release -j 4 --out build/signoff/nne_slice_release
    signoff run signoff/nne_cluster.toml --release -j 4 --out build/signoff/nne_cluster_release
    signoff run signoff/nne_slice.toml --record -j 3 --out build/signoff/nne_slice_record
    signoff run signoff/nne_cluster.toml --record -j 4 --out build/signoff/nne_cluster_record
    signoff run signoff/nne_slice.toml --only drc --seed N -j 3 --out build/signoff/drc_nne_slice_seedN
    signoff run signoff/nne_cluster.toml --only drc --seed N -j 3 --out build/signoff/drc_nne_cluster_seedN

The two release runs ran side by side once ``make handoff`` had ended, and the
``--record`` runs after them. The DRC draws with other seeds ran beside these
runs: seeds 10 to 15 of the slice and 12 to 15 of the top on M10's
build, and, while M10 was building, seeds 6 to 9 of the slice and 6 to 11 of
the top on M9's build, whose layouts M10 repeats (below).

Results
-------

``make signoff`` took 107 minutes (14:28 to 16:15 UTC), of which the build and
the hand-off package took 3,564 s. Its summary (``build/signoff_all/summary.txt``)::

    PASS   build            3564 s
    PASS   signoff_nne_slice 711 s, SIGNOFF PASS nne_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS   signoff_nne_cluster 1209 s, SIGNOFF PASS nne_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS   slice_floorplan  2 s
    PASS   cluster_floorplan 2 s
    PASS   slice_scan_shift 81 s
    PASS   cluster_scan_shift 511 s
    PASS   fourstate        1 s
    PASS   slice_trunks     2 s
    PASS   cluster_trunks   1 s
    PASS   flat_timing      301 s
    PASS   level_report     22 s

``make handoff``, run on its own after ``make signoff``, found every view up to
date, wrote the package again with a manifest naming commit 09552c4 and ended
with HANDOFF CHECK PASS.

The release runs, which apply the release bars::

    signoff run signoff/nne_slice.toml --release     SIGNOFF PASS nne_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff run signoff/nne_cluster.toml --release   SIGNOFF PASS nne_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The ``--record`` runs, on the same build, gave SIGNOFF PASS at both levels (28 and 29 checks passed, the
record check not applicable while recording). They wrote
``runs/signoff.csv`` again, and it came out byte for byte as committed from M9.
Every sign-off run compared the locked limits (lock 2 of 2).

Against run M9, M10 gave the same netlists (synthesized and final) and DEFs of
both levels byte for byte, the same GDS geometry (KLayout's layout compare, both
levels), the same SPEF but for the ``*DATE`` line, the same layout pictures byte
for byte, the same level report, and the same value of every figure in both
sign-off reports (only the RTL simulation's time differs). The figures are
therefore those of M9:

.. list-table::
   :header-rows: 1

   * - figure
     - nne_slice
     - nne_cluster
   * - setup slack, every mode and corner
     - +15.7 ps
     - +75.8 ps
   * - hold slack, every mode and corner
     - +5.5 ps
     - +3.8 ps
   * - timed endpoints
     - 26,136
     - 18,166
   * - synthesized cells
     - 25,962
     - 10,750
   * - cell area (placed cells)
     - 3,994.1 um2
     - 1,831.9 um2
   * - die area
     - 7,271.8 um2
     - 37,003.5 um2
   * - wire length
     - 141,995 um
     - 98,462 um
   * - power, typical corner, bench activity (estimate: SRAMs at the specification's figure)
     - 24.592 mW
     - 109.97 mW
   * - static IR drop, VDD and VSS, of 0.63 V (estimate, as power)
     - 0.62% and 0.57%
     - 1.07% and 0.98%
   * - clock nets on their layers (trunk report)
     - 54 trunk, 354 leaf, clean
     - 36 trunk, 215 leaf, clean

Flat timing (``make flat-timing``, both levels' final netlists and parasitics,
one session per mode and corner) gave setup +15.6 ps (``func`` at SS) and hold
+3.0 ps (``func`` at FF), with no unconstrained endpoint or unclocked register in
any mode or corner. The IR-drop sums are 1.69% on VDD and 1.55% on VSS, against
2.5%.

The hand-off check passed. Against run M6, the package's clock insertion delays
moved by at most 4.0 ps (the latest ``core_clk`` register at FF, now 4.0 ps
earlier; ``core_clk`` at SS spans 210.7 to 276.5 ps, against 208.1 to 278.8), and
the weight chain's hold slack between two clusters fell from 102.0 to 98.4 ps at
FF. Every shape of the cluster's LEF lies inside its outline. The integration
notes now carry these figures.

DRC windows, counted by ``scripts/drc_windows.py`` over every draw on the two
builds, keyed by window content, so a window drawn in both builds counts once
(``runs/reports/drc_windows.txt``)::

    M9_nne_slice: drc pass, 0 markers, 36 windows, 36 not in an earlier run
    M9_nne_slice_release: drc pass, 0 markers, 36 windows, 0 not in an earlier run
    M9_nne_slice_release2: drc pass, 0 markers, 36 windows, 0 not in an earlier run
    M9_drc_nne_slice_seed2: drc pass, 0 markers, 36 windows, 17 not in an earlier run
    M9_drc_nne_slice_seed3: drc pass, 0 markers, 36 windows, 12 not in an earlier run
    M9_drc_nne_slice_seed4: drc pass, 0 markers, 36 windows, 4 not in an earlier run
    M9_drc_nne_slice_seed5: drc pass, 0 markers, 36 windows, 3 not in an earlier run
    M9_drc_nne_slice_seed6: drc pass, 0 markers, 36 windows, 3 not in an earlier run
    M9_drc_nne_slice_seed7: drc pass, 0 markers, 36 windows, 1 not in an earlier run
    M9_drc_nne_slice_seed8: drc pass, 0 markers, 36 windows, 2 not in an earlier run
    M9_drc_nne_slice_seed9: drc pass, 0 markers, 36 windows, 1 not in an earlier run
    M10_nne_slice: drc pass, 0 markers, 36 windows, 0 not in an earlier run
    M10_nne_slice_release: drc pass, 0 markers, 36 windows, 0 not in an earlier run
    M10_drc_nne_slice_seed10: drc pass, 0 markers, 36 windows, 1 not in an earlier run
    M10_drc_nne_slice_seed11: drc pass, 0 markers, 36 windows, 0 not in an earlier run
    M10_drc_nne_slice_seed12: drc pass, 0 markers, 36 windows, 0 not in an earlier run
    M10_drc_nne_slice_seed13: drc pass, 0 markers, 36 windows, 0 not in an earlier run
    M10_drc_nne_slice_seed14: drc pass, 0 markers, 36 windows, 0 not in an earlier run
    M10_drc_nne_slice_seed15: drc pass, 0 markers, 36 windows, 0 not in an earlier run
    windows covered: 80 of 88
    exit 0

    M9_nne_cluster: drc pass, 0 markers, 77 windows, 77 not in an earlier run
    M9_nne_cluster_release: drc pass, 0 markers, 77 windows, 0 not in an earlier run
    M9_nne_cluster_release2: drc pass, 0 markers, 77 windows, 0 not in an earlier run
    M9_drc_nne_cluster_seed2: drc pass, 0 markers, 77 windows, 35 not in an earlier run
    M9_drc_nne_cluster_seed3: drc pass, 0 markers, 77 windows, 25 not in an earlier run
    M9_drc_nne_cluster_seed4: drc pass, 0 markers, 77 windows, 25 not in an earlier run
    M9_drc_nne_cluster_seed5: drc pass, 0 markers, 77 windows, 31 not in an earlier run
    M9_drc_nne_cluster_seed6: drc pass, 0 markers, 77 windows, 20 not in an earlier run
    M9_drc_nne_cluster_seed7: drc pass, 0 markers, 77 windows, 15 not in an earlier run
    M9_drc_nne_cluster_seed8: drc pass, 0 markers, 77 windows, 15 not in an earlier run
    M9_drc_nne_cluster_seed9: drc pass, 0 markers, 77 windows, 14 not in an earlier run
    M9_drc_nne_cluster_seed10: drc pass, 0 markers, 77 windows, 14 not in an earlier run
    M9_drc_nne_cluster_seed11: drc pass, 0 markers, 77 windows, 11 not in an earlier run
    M10_nne_cluster: drc pass, 0 markers, 77 windows, 0 not in an earlier run
    M10_nne_cluster_release: drc pass, 0 markers, 77 windows, 0 not in an earlier run
    M10_drc_nne_cluster_seed12: drc pass, 0 markers, 77 windows, 9 not in an earlier run
    M10_drc_nne_cluster_seed13: drc pass, 0 markers, 77 windows, 13 not in an earlier run
    M10_drc_nne_cluster_seed14: drc pass, 0 markers, 77 windows, 9 not in an earlier run
    M10_drc_nne_cluster_seed15: drc pass, 0 markers, 77 windows, 7 not in an earlier run
    windows covered: 320 of 384
    exit 0

No run found a judged marker. The markers of the rule classes that stock blocks
also break are not judged by sign-off and were not counted here.

What failed or was not run
--------------------------

Nothing in run M10 failed. What it leaves open:

- Sign-off's DRC ran on 80 of the slice's 88 windows and 320 of the top's 384
  over both builds; the other 8 and 64 windows were not checked by it. The draw
  is not uniform: the slice's last six seeds added one new window between them,
  and the top's last four 38.
- Hold margins are small at the fast corner: +3.8 ps at the top and +3.0 ps
  flat, with the 8 ps hold uncertainty already counted.
- Paths through the SRAMs, the power and the IR drop rest on the SRAMs'
  typical-only views and the specification's memory power, and are estimates.
- One slice mutant survives in both sign-off runs: the first layer's compare of
  the shift with 15, its lowest bit stuck at 1, so that a shift of 14 also
  selects the shift by 15. A first-layer sum lies between -10,976 and +11,263 by
  the specification's arithmetic, so both shifts give the same value and no test
  can tell the mutant apart. Sign-off counts it as surviving, not as proved
  equivalent.
- CI (``bash .ci/run``) ran on a fresh clone of commit 987a765, which carries
  this record, with an empty HOME: 11 passed, 0 failed.

Earlier release runs
====================

Run M9, commit 5ced727, the first build of this flow
----------------------------------------------------------

Run M9 was the first release run of the flow with laid trunks. ``make handoff``
ran in it only as the first step of ``make signoff``, and the release runs saw
``signoff/pending`` of 5ced727, which still held the trunk report's row; both
gaps are why M10 was run.

Commands
^^^^^^^^

In a fresh clone of 5ced727 under the same parent folder as the locked limits,
with ``build/`` a link to an empty folder::

    make signoff THREADS=8
    signoff run signoff/nne_slice.toml --release -j 7 --out build/signoff/nne_slice_release
    signoff run signoff/nne_cluster.toml --release -j 7 --out build/signoff/nne_cluster_release
    signoff run signoff/nne_slice.toml --only drc --seed N -j 3 --out build/signoff/drc_nne_slice_seedN
    signoff run signoff/nne_cluster.toml --only drc --seed N -j 4 --out build/signoff/drc_nne_cluster_seedN
    $PYTHON_EXE scripts/drc_windows.py build/signoff/nne_slice build/signoff/nne_slice_release build/signoff/drc_nne_slice_seed*
    $PYTHON_EXE scripts/drc_windows.py build/signoff/nne_cluster build/signoff/nne_cluster_release build/signoff/drc_nne_cluster_seed*
    signoff run signoff/nne_slice.toml --record -j 4 --out build/signoff/nne_slice_record
    signoff run signoff/nne_cluster.toml --record -j 4 --out build/signoff/nne_cluster_record

N took the values 2 to 5 at both levels (the top's seeds 3 and 5 at ``-j 3``).
The first step of ``make signoff`` is ``make handoff THREADS=8``, which builds
both levels to GDS, writes the package and runs its check; the steps after it
are the two sign-off runs and the own checks.

The clone stood beside the locked limits, so every sign-off run compared them
(lock 2 of 2). The release runs started as soon as their inputs existed, beside
the sign-off runs of ``make signoff``, and the DRC draws with other seeds and the
``--record`` runs after them, so up to 20 threads shared the 15 cores for about
20 minutes. ``--record`` cannot be given with ``--release``, so the figures of
``runs/signoff.csv`` come from the two runs of their own.

Results
^^^^^^^

``make signoff`` took 105 minutes (10:35 to 12:20 UTC), of which the build and
the hand-off package took 3,444 s. Its summary (``build/signoff_all/summary.txt``)::

    PASS   build            3444 s
    PASS   signoff_nne_slice 620 s, SIGNOFF PASS nne_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS   signoff_nne_cluster 1203 s, SIGNOFF PASS nne_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS   slice_floorplan  2 s
    PASS   cluster_floorplan 2 s
    PASS   slice_scan_shift 80 s
    PASS   cluster_scan_shift 462 s
    PASS   fourstate        1 s
    PASS   slice_trunks     2 s
    PASS   cluster_trunks   1 s
    PASS   flat_timing      477 s
    PASS   level_report     26 s

The release runs::

    signoff run signoff/nne_slice.toml --release     SIGNOFF PASS nne_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff run signoff/nne_cluster.toml --release   SIGNOFF PASS nne_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The ``--record`` runs, on the same build, gave SIGNOFF PASS (28 and 29 checks
passed, the record check not applicable while recording) and wrote the figures
below to ``runs/signoff.csv``, which is committed with them.

``signoff/pending`` of 5ced727 still held the trunk report's row, which names an
own check that sign-off does not run. With that row removed (commit 508a540,
which changes no input of the build), ``signoff run --release`` was repeated in
the same clone on the same build at ``-j 4``: SIGNOFF PASS at both levels again (29
and 30 checks passed).

.. list-table::
   :header-rows: 1

   * - figure
     - nne_slice
     - nne_cluster
   * - setup slack, every mode and corner
     - +15.7 ps
     - +75.8 ps
   * - hold slack, every mode and corner
     - +5.5 ps
     - +3.8 ps
   * - timed endpoints
     - 26,136
     - 18,166
   * - synthesized cells
     - 25,962
     - 10,750
   * - cell area (placed cells)
     - 3,994.1 um2
     - 1,831.9 um2
   * - die area
     - 7,271.8 um2
     - 37,003.5 um2
   * - wire length
     - 141,995 um
     - 98,462 um
   * - power, typical corner, bench activity (estimate: SRAMs at the specification's figure)
     - 24.592 mW
     - 109.97 mW
   * - static IR drop, VDD and VSS, of 0.63 V (estimate, as power)
     - 0.62% and 0.57%
     - 1.07% and 0.98%
   * - clock nets on their layers (trunk report)
     - 54 trunk, 354 leaf, clean
     - 36 trunk, 215 leaf, clean

Flat timing (``make flat-timing``, both levels' final netlists and parasitics,
one session per mode and corner) gave setup +15.6 ps (``func`` at SS) and hold
+3.0 ps (``func`` at FF), with no unconstrained endpoint or unclocked register in
any mode or corner. The IR-drop sums are 1.69% on VDD and 1.55% on VSS, against
2.5%.

The hand-off check passed. Against run M6, the package's clock insertion delays
moved by at most 4.0 ps (the latest ``core_clk`` register at FF, now 4.0 ps
earlier; ``core_clk`` at SS spans 210.7 to 276.5 ps, against 208.1 to 278.8), and
the weight chain's hold slack between two clusters fell from 102.0 to 98.4 ps at
FF. Every shape of the cluster's LEF lies inside its outline. The integration
notes now carry these figures.

DRC windows, counted by ``scripts/drc_windows.py`` over the default draw (make's
run and the two release runs, which draw the same windows) and the seeds, in
the clone (``runs/reports/drc_windows.txt``):

::

    nne_slice: drc pass, 0 markers, 36 windows, 36 not in an earlier run
    nne_slice_release: drc pass, 0 markers, 36 windows, 0 not in an earlier run
    nne_slice_release2: drc pass, 0 markers, 36 windows, 0 not in an earlier run
    drc_nne_slice_seed2: drc pass, 0 markers, 36 windows, 17 not in an earlier run
    drc_nne_slice_seed3: drc pass, 0 markers, 36 windows, 12 not in an earlier run
    drc_nne_slice_seed4: drc pass, 0 markers, 36 windows, 4 not in an earlier run
    drc_nne_slice_seed5: drc pass, 0 markers, 36 windows, 3 not in an earlier run
    windows covered: 72 of 88

    nne_cluster: drc pass, 0 markers, 77 windows, 77 not in an earlier run
    nne_cluster_release: drc pass, 0 markers, 77 windows, 0 not in an earlier run
    nne_cluster_release2: drc pass, 0 markers, 77 windows, 0 not in an earlier run
    drc_nne_cluster_seed2: drc pass, 0 markers, 77 windows, 35 not in an earlier run
    drc_nne_cluster_seed3: drc pass, 0 markers, 77 windows, 25 not in an earlier run
    drc_nne_cluster_seed4: drc pass, 0 markers, 77 windows, 25 not in an earlier run
    drc_nne_cluster_seed5: drc pass, 0 markers, 77 windows, 31 not in an earlier run
    windows covered: 193 of 384

No run found a judged marker. The markers of the rule classes that stock blocks
also break are not judged by sign-off and were not counted here.


What it left open
^^^^^^^^^^^^^^^^^

Nothing in run M9 failed. What it leaves open:

- Sign-off's DRC ran on 72 of the slice's 88 windows and 193 of the top's 384;
  the other windows were not checked by it.
- Hold margins are small at the fast corner: +3.8 ps at the top and +3.0 ps
  flat, with the 8 ps hold uncertainty already counted.
- Paths through the SRAMs, the power and the IR drop rest on the SRAMs'
  typical-only views and the specification's memory power, and are estimates.
- One slice mutant survives in both sign-off runs (a shift-15 compare in the
  requantizer), which no legal first-layer sum can reach.
- ``make handoff`` was not run again on its own after ``make signoff``, whose
  first step it is.
- CI (``bash .ci/run``) ran on a fresh clone of 5ced727 with an empty HOME:
  11 passed, 0 failed, and again on commit 7c0e860, which carries this record:
  11 passed, 0 failed.


Run M7, commit 5c9c862, with the router's trunks
-------------------------------------------------

``make signoff`` from a clean clone rebuilt both levels with the layouts of M6
(the GDS geometry compared equal, the netlists and DEFs byte for byte), and the
hand-off check passed. ``signoff run --release`` gave SIGNOFF PASS at both levels
(29 and 30 checks, the lock compared), with the figures of M6: slice setup
+26.8 ps and hold +8.7 ps, top setup +72.9 ps and hold +6.9 ps. The trunk report
failed as in M6 (32 and 37 findings). It is a check of the project's own, which
the release bars do not read, so the release verdict alone does not show it.
Sign-off's DRC, with the default draw and seeds 2 and 3, found no marker in 65 of
the slice's 88 windows and 137 of the top's 384.

The fourth trunk attempt (``runs/2026-12-21-trunks-laid.rst``) then passed on a
copy of the slice, and M7 was not released.

Run M8, commit b89246f, laid trunks
-----------------------------------

``make signoff`` from a clean clone (81 minutes) gave SIGNOFF PASS in the slice
(setup +15.7 ps, hold +5.5 ps) and a clean trunk report at both levels, but the
top failed one check::

    FAIL  routing      5 of 6 items passed
          fail rules/Metal_Spacing/M5: 7 ... VDD and clknet_2_0_0_core_clk_regs at 103.073 62.492 um ...

The top's M5 straps are 0.12 um wide, and the M5 spacing table asks for 72 nm
beside a wire that wide. The trunk stage kept 60 nm below the trunk layers.
The package was also wrong in a way that its check did not catch: the stack of
``hclk`` at the south edge put two vias 11 nm below the die, so every obstruction
of the cluster's LEF reached past the outline. The package check now fails on
any LEF shape past the outline; it failed on M8's package and passes on M6's.

Commit 122f9f3 kept every laid shape inside the outline and raised the clearance
to supply shapes on M4 and M5 to 78 nm. A clean clone of it, stopped before sign-off and given no run name, showed that 78 nm at every via pad moved some slice stacks. The main route
then lifted two other leaves above M4, and sign-off's routing check found three
corner-spacing markers on M2 and M3 between a signal net and the leaves that the
ECO had laid again. That build was stopped. Commit 0a84ace gives 78 nm to wide
straps alone, so the slice's trunk database is again byte for byte that of M8,
and the top keeps its stacks inside the outline and clear of its M5 straps.
