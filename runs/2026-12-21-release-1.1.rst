===========
Release 1.1
===========

Release 1.1 is two speed grades of one design: ``g1063``, the 941 ps grade of
release 1.0, rebuilt unchanged, and ``g1134``, the 881 ps grade for 113.4375 GBd
lanes. Both were built in run M12 (g1063) and run G3 (g1134), side by side in one
clean clone of commit 62b2aab. The commits after it change only documents,
records and ``runs/signoff.csv``.

Commands
========

In a fresh clone of 62b2aab under the same parent folder as the locked limits,
with ``build/`` a link to an empty folder, the two builds ran side by side::

    make signoff THREADS=8
    make signoff GRADE=g1134 THREADS=8

RELEASE_RUNS

Run M12: g1063
==============

M12_RESULTS

Run G3: g1134
=============

G3_RESULTS

Earlier runs of this release
============================

Run M11 was a clean clone of commit afb7cbe, the first commit with the grade
mechanism, before the changes to the trunk and ECO stages. ``make signoff
THREADS=8`` gave SIGNOFF PASS at both levels and passed all 12 steps, and repeated
run M10 exactly: the synthesized and final netlists, the DEFs and the layout
pictures of both levels byte for byte, every sign-off figure (the RTL
simulation's time aside) and the flat-timing summary. Its hand-off package was
written by the scripts of that commit, so it is not the release's package.
