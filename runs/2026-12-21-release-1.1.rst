===========
Release 1.1
===========

Release 1.1 is two speed grades of one design, built side by side in one clean
clone of commit 91497e9: ``g1063``, the 941 ps grade of release 1.0, in run M13,
and ``g1134``, the 881 ps grade for 113.4375 GBd lanes, in run G4. The commits
after 91497e9 change only documents, records, ``runs/signoff.csv`` and
``signoff/pending``. g1063 is signed off and rebuilds release 1.0 exactly. g1134
is built to GDS and meets its timing, but is not signed off: its routing, DRC and
LVS misses stand in ``signoff/pending``.

Commands
========

In a fresh clone of 91497e9 under the same parent folder as the locked limits,
with ``build/`` a link to an empty folder, the two builds ran side by side from
23:46 UTC::

    make signoff THREADS=8
    make signoff GRADE=g1134 THREADS=8

Then, on the same builds::

    signoff run signoff/nne_slice.toml --release -j 7 --out build/signoff/nne_slice
    signoff run signoff/nne_cluster.toml --release -j 7 --out build/signoff/nne_cluster_release
    signoff run signoff/nne_slice_g1134.toml --record -j 7 --out build/signoff/nne_slice_g1134_record
    signoff run signoff/nne_cluster_g1134.toml --record -j 7 --out build/signoff/nne_cluster_g1134_record

The g1063 release runs and the g1134 record runs ran side by side, each level
after its slice. ``signoff run --release`` was not run for g1134, since its
pending list is not empty, and ``--record`` was not run again for g1063.

Run M13: g1063
==============

``make signoff``, summary (``build/signoff_all/summary.txt``)::

    PASS   build            2211 s
    PASS   handoff_fault    94 s
    PASS   signoff_nne_slice 440 s, SIGNOFF PASS nne_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS   signoff_nne_cluster 956 s, SIGNOFF PASS nne_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS   slice_floorplan  2 s
    PASS   cluster_floorplan 2 s
    PASS   slice_scan_shift 52 s
    PASS   cluster_scan_shift 357 s
    PASS   fourstate        1 s
    PASS   slice_trunks     1 s
    PASS   cluster_trunks   1 s
    PASS   flat_timing      223 s
    PASS   level_report     15 s
    13 passed, 0 not passed

Against run M10 (release 1.0), M13 gave the same synthesized and final netlists,
the same DEFs and the same layout pictures of both levels, byte for byte, the same
value of every figure in the top's sign-off report (the RTL simulation's time
aside), and the same flat-timing summary and level report. The figures of
release 1.0 therefore stand for g1063. The hand-off package is written to
``build/handoff_g1063/``, with the grade in each Liberty view's library name and
941 ps as ``core_clk``'s ``min_period``, and its check passed. ``make
handoff-fault`` copied the package, gave ``nne_cluster_SS.lib`` the period of
g1134, and the check failed on exactly that view::

    nne_cluster_SS.lib: core_clk min_period 881 ps, and grade g1063 has 941 ps

A timing run of a one-cluster lane in OpenSTA with the g1063 package and
``core_clk`` at 881 ps reported ``u0/core_clk 881.00 941.00 -60.00 (VIOLATED)``
with ``report_check_types -min_period``, and nothing at 941 ps.

The release runs, which apply the release bars, on the same build::

    signoff run signoff/nne_slice.toml --release     SIGNOFF PASS nne_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff run signoff/nne_cluster.toml --release   SIGNOFF PASS nne_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both compared the locked limits (lock 3 of 3 under the release bars) and passed
the record check against ``runs/signoff.csv`` as committed from release 1.0.

Run G4: g1134
=============

The build, its sign-off and the grade's record are in
``runs/2026-12-21-grade-g1134.rst``. ``make signoff GRADE=g1134`` passed 11 of 13
steps: the build with the package check against g1063's package (LEFs equal,
insertion delays within 2.5 ps of g1063's), the package's fault test, the
floorplan, scan shift, four-state, trunk, flat-timing and level-report checks.
Both sign-off runs failed on routing, DRC and LVS, on the missing record rows, and
at the top on the slice's verdict. The misses other than the record stand in
``signoff/pending``.

The ``--record`` runs on G4's build wrote the grade's rows into
``runs/signoff.csv`` (14 figures of the slice, 15 of the top), which are committed
with this record::

    signoff run signoff/nne_slice_g1134.toml --record     SIGNOFF FAIL nne_slice_g1134: 25 passed; failed: routing, drc, lvs; not applicable: ..., record
    signoff run signoff/nne_cluster_g1134.toml --record   SIGNOFF FAIL nne_cluster_g1134: 25 passed; failed: routing, drc, lvs, levels; not applicable: ..., record

With those rows and the pending list of this release in the clone, the slice's
plain run gave::

    signoff run signoff/nne_slice_g1134.toml     SIGNOFF OPEN nne_slice_g1134 (not signed off): 26 passed; open: routing, drc, lvs

and the top's, after it::

    signoff run signoff/nne_cluster_g1134.toml   SIGNOFF OPEN nne_cluster_g1134 (not signed off): 26 passed; open: routing, drc, lvs, levels

Both pass the period goal and the record check. Every miss is a pending row, so
the grade is not signed off.

CI
==

``bash .ci/run`` on a fresh clone of commit 89e0f4a, with ``build/`` a link to an
empty folder and an empty HOME (``env -i``), at THREADS=8: 17 passed, 0 failed,
in 11.5 minutes. Besides release 1.0's steps it runs the lane bench of the weight
chain, ``--only lock,design`` on both g1134 configurations, and ``--early`` on
both g1134 synthesized netlists.

Earlier runs of this release
============================

Run M11 was a clean clone of commit afb7cbe, the first commit with the grade
mechanism. ``make signoff THREADS=8`` gave SIGNOFF PASS at both levels and passed
all 12 steps of that commit, and repeated run M10 exactly: the synthesized and
final netlists, the DEFs and the layout pictures of both levels byte for byte,
every sign-off figure (the RTL simulation's time aside) and the flat-timing
summary. Run M12 (commit 62b2aab) gave the same netlists, DEFs and pictures, and
SIGNOFF PASS for the slice, and was stopped when the trunk stage changed. The
g1134 runs G1 to G3 are in the grade's record.
