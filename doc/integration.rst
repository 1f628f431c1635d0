=======================
Crinoid-NNE integration
=======================

The cluster ``nne_cluster`` is delivered as one hard macro, which the lane's top
places once for every cluster, 25 times a lane and 100 times in the DSP. Its ports
and registers are given in the Crinoid-NNE interface, and its floorplan, clocking
and budgets in the Crinoid-NNE plan. This manual gives what chip integration needs
beyond those.

The cluster comes in two speed grades, ``g1063`` (941 ps) and ``g1134`` (881 ps),
with the same function, pins, outline and power grid. The sections below describe
g1063, and `Speed grade g1134`_ gives what differs for the other grade. Figures
marked as from the current build are those of release 1.5, whose two grades were
built in one checkout from an empty build folder (commit d6d493c, as the manifests
give), g1063 as run M28 and g1134 as run G18. They are taken from the reports of the two packages' hand-off checks
(`Rebuilding the views`_), ``runs/reports/rel15/m28_handoff_check.txt`` and
``runs/reports/rel15/g18_handoff_check.txt``, and from the packages' manifests
(``runs/reports/rel15/m28_manifest.txt`` and ``g18_manifest.txt``). Both checks
passed. The clock trunks of both levels are laid by script (Crinoid-NNE plan,
Clocking). The figures change with every rebuild of the clock trees and are
refreshed from these reports.

Views
=====

Each speed grade has a package of its own. ``make handoff`` writes the views of
the cluster and of its slice for the 941 ps grade to ``build/handoff_g1063/``, and
``make handoff GRADE=g1134`` those of the 881 ps grade to
``build/g1134/handoff_g1134/``. The manifest in the same folder names the grade and
its ``core_clk`` period, the commit, the corners, the derates that each view
carries and the memories left to the integrator, and gives a SHA-1 sum for every
file. The file names are the same in both packages, because the cell names are.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``nne_cluster.gds``
     - layout of the cluster, with the routed slice merged into its four
       instances and the SRAM macros referenced by name only
   * - ``nne_cluster.lef``
     - abstract: outline, signal and supply pins, obstruction of M1 to M9 over
       the whole outline
   * - ``nne_cluster_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing models, one corner written in each session, with propagated clocks,
       no driving cell and no derate
   * - ``nne_cluster.v``
     - final netlist, instantiating ``nne_slice`` four times and the two top SRAM
       macros
   * - ``nne_cluster_SS.spef`` and the others
     - extracted parasitics of the cluster's own nets
   * - ``nne_cluster_func.sdc``, ``_func_fresh``, ``_shift``, ``_shift_fresh``
     - each mode's constraints written out flat, for the cluster's own netlist
   * - ``nne_slice.*``
     - the same views of the slice, for timing across the hierarchy

The two grades have the same LEF, and their Liberty views carry only port arcs, so
each Liberty view names its grade in its library name (``nne_cluster_g1134_SS``, for
example) and gives the grade's period as the ``min_period`` of ``core_clk`` (941 ps
or 881 ps). A lane timed at 881 ps with the g1063 views therefore reports a
minimum-period violation of -60 ps on each cluster's ``core_clk`` pin
(``report_check_types -min_period`` in OpenSTA).

The corners are the kit's SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V,
0 C). Aging is not a corner. It is carried by the late cell derate of the aged
modes, so an SS view timed with the ``func`` derates is the aged part. The kit's
extraction rules have one RC corner, so the three SPEF files of a level hold one
extraction and differ only in their date line.

The Liberty views, netlists and SPEF files carry no derate. Every SDC carries 0.95
early on cells and nets and 1.05 late on nets, with a late cell derate of 1.092 in
``func`` and ``shift`` and 1.05 in the fresh modes. It also derates the kit's
typical-only memories by 0.90 early and 1.10 late, times the aging factor in the
aged modes. The lane's top applies the same derates to the cluster's arcs as to
its own cells.

Reading the views
-----------------

The lane's top uses the cluster as a black box. It reads ``nne_cluster_<corner>.lib``
and the LEF, and nothing else is needed to time or place the cluster. The lane's
own constraints apply, and the cluster's SDC files are not read there.

The SDC files apply to the cluster's own netlist, for example to repeat the
cluster's timing at the receiving site. A session of one mode and corner reads, in
this order:

#. the kit's standard-cell Liberty of the corner, LVT and SLVT
   (``asap7sc7p5t_*_{LVT,SLVT}_<corner>_nldm_2*.lib*``)
#. every SRAM Liberty of the kit (``fakeram*.lib``), which are typical only and
   the only memory views the flow uses
#. ``nne_slice_<corner>.lib`` for the four slice instances
#. ``nne_cluster.v``, linked as ``nne_cluster``
#. ``nne_cluster_<corner>.spef``
#. ``nne_cluster_<mode>.sdc``

The SDC derates all 15 memory libraries of the kit by name, so a session that
reads only the memories of the netlist warns of the others. To time the
whole cluster flat, ``nne_slice.v`` is read in place of the slice's Liberty view,
the cluster's SPEF is read first, and ``nne_slice_<corner>.spef`` follows once for
each instance path ``u_slice0`` to ``u_slice3``.

Such a session gives exactly two kinds of warning, and the hand-off check fails on
any other.

.. list-table::
   :header-rows: 1

   * - warning
     - reason
   * - 1212, timing group from output port, in the kit's standard-cell Liberty
     - a fault of the kit's files, which the kit's own flow suppresses
   * - 198, module ``FILLER*`` or ``TAPCELL*`` not found
     - filler and tap cells have no Liberty and link as empty black boxes, and
       the check confirms that none of them connects to a net

Limits of the views
-------------------

The timer that writes the Liberty views leaves a hard macro's internal clock tree
out of ``max_clock_tree_path``, gives the sum of the instances as the cell's area
and declares the supplies as plain input pins. The flow rewrites all three before
a view is written out. Both clock tree paths of every clock port are taken from
the level's clock latency with the slices' internal trees included, and they agree
with the netlist (see `Clock insertion delay`_). The ``area`` is the outline
(37,003.5 um2 for the cluster, 7,271.8 um2 for the slice), and ``VDD`` and ``VSS``
are ``pg_pin`` groups with a ``voltage_map`` at the corner's supply.

The signal pins name no related supply pin, and the views carry no leakage or
internal power and no maximum transition or capacitance. The netlists have no
supply ports, so the supply connections of the cluster are given by the LEF and
the GDS only.

Outline and pins
================

The outline is 239.598 x 154.44 um (37,003.5 um2), wide to tall. Signal pins lie
on M4 at the west and east edges (the mouths of the channel) and on M5 at the north
and south edges (the ends of the spine), on the kit's routing tracks. The LEF
obstructs M1 to M9 over the whole outline, so nothing may be routed over the
cluster.

Each port's budget counts from the mean clock arrival at the cluster's registers,
as derived in the Crinoid-NNE plan, Timing budget summary. The input and output
delays below are those of the cluster's constraints.

.. list-table::
   :header-rows: 1

   * - edge and layer
     - ports
     - clock
     - budget
   * - west, M4
     - ``sample_in``, ``sample_valid``
     - ``core_clk``
     - input 380 ps
   * - east, M4
     - ``soft_out``, ``soft_valid``
     - ``core_clk``
     - output 420 ps
   * - north, M5
     - ``wchain_in_data``, ``wchain_in_valid``
     - ``core_clk``
     - input 470 ps
   * - south, M5
     - ``wchain_out_data``, ``wchain_out_valid``
     - ``core_clk``
     - output 470 ps
   * - south, M5
     - ``hresetn``, ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``,
       ``hready``, ``hwdata``
     - ``hclk``
     - input 1.25 ns
   * - south, M5
     - ``hrdata``, ``hreadyout``, ``hresp``
     - ``hclk``
     - output 1.25 ns
   * - south, M5
     - ``scan_in[18:0]``, ``scan_out[18:0]``
     - ``core_clk``
     - input and output 470 ps
   * - south, M5
     - ``scan_in[19]``, ``scan_out[19]``
     - ``hclk``
     - input and output 470 ps
   * - south, M5
     - ``core_rst_n``
     - none
     - maximum delay 941 ps, no hold check
   * - south, M5
     - ``scan_en``, ``test_mode``
     - none
     - static in each mode
   * - south, M5
     - ``core_clk``, ``hclk``
     -
     - clocks

The Liberty views model every registered port by an arc from its clock pin, with
the cluster's insertion delay inside. The largest setup and hold values and the
clock-to-output range at 4 fF in the SS view of the current build are below. They
carry no derate.

.. list-table::
   :header-rows: 1

   * - ports
     - setup (ps)
     - hold (ps)
     - clock to output (ps)
   * - ``sample_in``, ``sample_valid``
     - -88.8
     - 171.1
     -
   * - ``soft_out``, ``soft_valid``
     -
     -
     - 439.7 to 487.4
   * - ``wchain_in_data``, ``wchain_in_valid``
     - -98.3
     - 155.6
     -
   * - ``wchain_out_data``, ``wchain_out_valid``
     -
     -
     - 378.6 to 434.4
   * - AHB-Lite inputs
     - 130.6
     - 9.1
     -
   * - AHB-Lite outputs
     -
     -
     - 174.9 to 210.8

The SS view also gives ``scan_en`` a setup arc of 2,283.5 ps and ``core_rst_n`` one
of 348.0 ps. In functional use ``scan_en`` and ``test_mode`` are held at 0 by case
analysis, so their arcs apply in the shift modes only, at 10 ns. ``core_rst_n`` is
timed as an asynchronous input with the maximum delay above.

Clocks and resets
=================

``core_clk`` (941 ps) and ``hclk`` (2.5 ns) are asynchronous to each other, and
both run at 10 ns in the shift modes. Every crossing between them is bounded by a
maximum delay of 941 ps (Crinoid-NNE plan, Clock-domain crossing).

Clock insertion delay
---------------------

The lane's tree must reach the cluster's clock pins earlier than the lane's own
registers by the cluster's insertion delay, so that the port budgets hold. The
figures below are from the current build, without derate, rise and fall. The
Liberty columns are the views' ``min_clock_tree_path`` and ``max_clock_tree_path``.
The netlist columns are timed from the cluster's netlist and SPEF with the slices'
views, under the views' own conditions, and give the earliest and latest register
of every level, the slices' included. The two agree to within the rounding of the
figures. The hand-off check fails if they differ by more than 1 ps, or if a
black-box session in OpenSTA reads bounds from a Liberty view that differ from its
text by more than 0.01 ps.

.. list-table::
   :header-rows: 1

   * - corner
     - clock
     - Liberty min (ps)
     - Liberty max (ps)
     - netlist min (ps)
     - netlist max (ps)
   * - SS
     - ``core_clk``
     - 234.8 / 258.8
     - 275.9 / 303.8
     - 234.8 / 258.8
     - 275.9 / 303.8
   * - SS
     - ``hclk``
     - 61.8 / 67.8
     - 68.5 / 74.0
     - 61.8 / 67.8
     - 68.5 / 74.0
   * - TT
     - ``core_clk``
     - 176.3 / 186.6
     - 213.0 / 225.5
     - 176.3 / 186.6
     - 213.0 / 225.5
   * - TT
     - ``hclk``
     - 46.4 / 48.7
     - 51.3 / 53.5
     - 46.4 / 48.7
     - 51.3 / 53.5
   * - FF
     - ``core_clk``
     - 142.9 / 147.4
     - 177.0 / 183.3
     - 142.9 / 147.4
     - 177.0 / 183.3
   * - FF
     - ``hclk``
     - 37.8 / 38.7
     - 41.8 / 42.8
     - 37.8 / 38.7
     - 41.8 / 42.8

Release 1.5 rebuilt the top's clock trees of both grades, with a buffer added at
the ``core_clk`` port pin and several tree buffers sized up. Every ``core_clk``
insertion delay above and in `Speed grade g1134`_ is larger than in release 1.4
(runs M26 and G16), while the ``hclk`` figures hardly changed. A lane's clock tree
is therefore balanced from the views of the release that its timing reads.

Every clock pin of the top lies within the 50 ps clock-path slew limit at SS and
FF, with the ``core_clk`` port driven as the SDCs give (BUFx4). Inside each
slice, the input of the slice's tree root does not. Read flat at SS it reaches
50.4 to 53.1 ps in g1063 and 50.8 to 54.0 ps in g1134, which release 1.5 leaves
as a known issue.

Resets
------

``core_rst_n`` is asserted asynchronously and released through the core's reset
synchronizer, and the AHB half takes it as a core-reset flag through a catch flop
and two plain ``hclk`` flops. ``hresetn`` is the AHB half's synchronous reset, taken
at its pin. A reset of one domain leaves the other running, and the ports behave as
below. The full behaviour is in the Crinoid-NNE interface, Crossing and resets and
Resets.

.. list-table::
   :header-rows: 1

   * - reset alone
     - at the ports while asserted
     - after release
   * - ``core_rst_n``
     - from the first ``core_clk`` edge after the fall ``soft_out``,
       ``soft_valid`` and ``wchain_out_valid`` are 0, ``sample_valid`` is
       ignored and nothing is forwarded, and every AHB-Lite transfer ends with
       ERROR once the synchronized flag is set (within 3 ``hclk`` cycles); a
       transfer ended with ERROR for the reset is not carried out, except a
       ``u_weights`` write already made when the pin fell
     - every register, bank and table is at its reset value, so the cluster is a
       follower with ``SWAP_DELAY`` = 0 and must be programmed again; for a rise
       in cycle q-1 the sample word and chain message of cycle q+1 are the first
       taken (cycle q-1 with ``test_mode`` = 1), and the flag clears at the third
       ``hclk`` edge after the rise, or the fourth for a rise close to an edge
   * - ``hresetn``
     - ``hreadyout`` is 1 and ``hresp`` is 0, while the core equalizes, forwards
       the chain and runs its engine, and a core access already started completes
       unreported
     - the slave waits 12 ``hclk`` cycles before it passes a transfer to the
       core, and holds a transfer that arrives meanwhile with wait states

A core reset of one cluster stops the weight chain at that cluster, so the
clusters after it miss every message sent while it is in reset. A lane that resets
clusters one at a time must load and swap the clusters after it again.

Weight chain
============

The chain enters at the north edge and leaves at the south edge, so the lane's
clusters are stacked north to south with the leader at the north end. The pins do
not line up across a stack. In the current build each ``wchain_in`` bit lies 15.072
to 17.376 um east of the matching ``wchain_out`` bit, at a pitch of 0.192 um on the
input side and 0.096 um on the output side. The clusters therefore cannot abut,
and the lane must leave a horizontal routing channel between them for the 25 jogs.

Each chain bit is registered on both sides, so one wire joins two clusters. With
the same clock arrival at both clock pins, no wire and no derate, the views of the
current build leave these slacks at 941 ps with 28 ps of setup and 8 ps of hold
uncertainty.

.. list-table::
   :header-rows: 1

   * - corner
     - clock to output (ps)
     - setup (ps)
     - hold (ps)
     - setup slack (ps)
     - hold slack (ps)
   * - SS
     - 378.6 to 434.4
     - -98.3
     - 155.6
     - 577.0
     - 215.0
   * - TT
     - 279.9 to 316.9
     - -84.3
     - 124.9
     - 680.4
     - 147.0
   * - FF
     - 223.1 to 250.4
     - -74.4
     - 109.6
     - 737.1
     - 105.4

The first cluster of a lane is the leader (``CTRL.LEADER`` = 1). It ignores
``wchain_in``, whose pins the lane ties to 0, and its engine drives the chain. The
other 24 are followers (``CTRL.LEADER`` = 0), which forward every message two
cycles after it arrives and keep their engine's clock gated off. The last
cluster's ``wchain_out`` pins are left open.

Swap delay
----------

So that every cluster swaps on the same sample word, each cluster's ``SWAP_DELAY``
makes up for the chain's delay to it. Let d_j be the number of ``core_clk`` cycles
from the edge at which the leader loads a swap message into its ``wchain_out``
register to the edge at which cluster j loads the same message into its own (j = 0
the leader, so d_0 = 0). Cluster j is programmed with ``SWAP_DELAY`` = d_24 - d_j.
This assumes that every cluster takes its part of the lane's sample word in the same
cycle.

Each hop costs the two cycles of the follower and one more for every register that
the lane adds on it. Without added registers d_j = 2j and d_24 = 48, so cluster j is
programmed with 48 - 2j.

.. list-table::
   :header-rows: 1

   * - positions j
     - ``SWAP_DELAY``
   * - 0 to 4
     - 48, 46, 44, 42, 40
   * - 5 to 9
     - 38, 36, 34, 32, 30
   * - 10 to 14
     - 28, 26, 24, 22, 20
   * - 15 to 19
     - 18, 16, 14, 12, 10
   * - 20 to 24
     - 8, 6, 4, 2, 0

The lane may add registers on the chain between clusters, on any hop and in any
number, odd or even. With R added registers over the whole lane, d_24 = 48 + R. The
leader's value d_24 must fit the 6-bit field, whose largest value is 63, so the lane
may add at most 15 registers in all. With one register on the hop into cluster 9 and
two on the hop into cluster 17, for example, d_24 = 51 and the clusters are
programmed as below.

.. list-table::
   :header-rows: 1

   * - positions j
     - d_j
     - ``SWAP_DELAY``
   * - 0 to 8
     - 2j
     - 51 - 2j, from 51 to 35
   * - 9 to 16
     - 2j + 1
     - 50 - 2j, from 32 to 18
   * - 17 to 24
     - 2j + 3
     - 48 - 2j, from 14 to 0

An added register is clocked by ``core_clk`` and takes a message in every cycle,
with no enable, so that the chain keeps its order and its rate of one message per
cycle. Its valid bit is reset by ``core_rst_n``, like the clusters' ``wchain_out``
registers. A follower does not take the message of the last cycle of its reset,
which its input register still holds as reset ends, because a message left in an
added register by a short reset would otherwise be taken as a new one. It takes
every message from the first cycle after its reset ends, cycle q+1 for a rise of
``core_rst_n`` in cycle q-1 (Crinoid-NNE interface, Resets).

The rule follows from the interface. Cluster j swaps at the edge E_j +
``SWAP_DELAY`` + 1, where E_j is the edge at which it loads the swap message into
``wchain_out`` (Crinoid-NNE interface, Swap offset). A follower loads a message two
cycles after it arrives on ``wchain_in`` (Crinoid-NNE interface, Follower), and every
added register delays the arrival by one cycle, so E_j = E_0 + d_j. Every cluster
therefore swaps at the edge E_0 + d_24 + 1. Only the sum of the delays counts, so
neither the place nor the parity of the added registers matters.

The swap windows differ in length, from d_24 + 11 cycles in the leader to 11 cycles
in the last cluster, but each ends 10 cycles after the swap edge (Crinoid-NNE
interface, Weight sets and swap), so all of them close on the same edge. The
leader's engine sends no parameter message inside the leader's window (Crinoid-NNE
interface, Weight update), and the leader refuses ``COMMAND.SWAP`` while its swap is
pending (Crinoid-NNE interface, Write rules). Every later message therefore leaves
the leader after all windows have closed and reaches each follower later still. No
follower drops a parameter or sets ``CHAIN_DROP`` for it, and none ignores the next
swap message.

Added registers lengthen the leader's window by R cycles. The leader's next update
does not begin its fourth step, and the leader refuses ``COMMAND.SWAP``, until that
window has closed. The leader's ``STATUS.SWAP_PENDING`` falls as the last window
closes, so it shows when the whole lane has swapped. ``STATUS.BUSY`` does not,
because it falls as the leader loads the swap message, d_24 + 1 cycles before the
swap edge. A value one above or below the rule moves that cluster's swap by one
sample word.

``tests/run_lane_chain.sh`` simulates a leader and three followers of the RTL in
Verilator. It runs three lanes, with no added register, with 0, 3 and 1 registers on
the three hops, and with 20, 20 and 17, which gives the leader ``SWAP_DELAY`` = 63.
Each lane runs an update and then a ``COMMAND.SWAP`` in the leader, and every
cluster must swap and close its window in the same cycle. A fourth run gives one
follower a value one too high and must fail.

Power
=====

The supply pins are the cluster's M9 straps: 22 for ``VDD`` and 22 for ``VSS``,
vertical, 1.6 um wide at a pitch of 10.8 um, from y = 0.531 to 153.909 um. The
lane's top must join every strap along its whole length, because the IR-drop
figures below take each strap as an ideal source. Below M9 the cluster's own mesh
(M8 at 10.8 um, M7 over the slices at 5.4 um) feeds the slices' M6 pins and the
rails.

The static IR-drop limit of 2.5% of the supply is split as 1.0% inside a slice,
from its M6 pins to its rails, and 1.5% at the top, from the M9 straps to the
slices' pins and the top's rails (Crinoid-NNE plan, Power grid). The shares are
counted against the SS supply of 0.63 V. In run M28, sign-off measured the largest
drop on ``VDD``, 3.91 mV in the slice (0.62%) and 6.74 mV at the top (1.07%). Sign-off states the same drops against the typical 0.70 V, as 0.56%
and 0.96%. The two drops add, and their sum is 1.69% on ``VDD`` and 1.55% on
``VSS`` (``make level-report``, run M28). The two shares take the whole 2.5% from
the cluster's M9 straps to any cell, however, so no share of the limit is left to
the lane. The lane's own drop above M9 comes on top and must be budgeted by the
chip.

With the testbench's workload at the typical corner, the top's sign-off of run
M28 gives 110 mW for the cluster, of which 98 mW is in the four slices. The
SRAMs are counted at the specification's 2 or 3 mW each, so the power and the
IR-drop figures are estimates.

Test
====

The cluster has 20 scan chains of at most 1,000 flops each, shifted at 10 ns on
both clocks with ``scan_en`` and ``test_mode`` at 1. Chains 0 to 15 are the
slices' (chain 4k + c is chain c of ``u_slice<k>``), chains 16 to 18 hold the top's
``core_clk`` flops and chain 19 its ``hclk`` flops. Every odd position of a chain
inverts the data (Crinoid-NNE plan, Scan). ``make cluster-scan-sim`` reports the
length of every chain.

In functional use ``scan_en`` and ``test_mode`` must be held at 0. ``test_mode``
bypasses the core reset synchronizer and the flops of the core-reset flag, so with
it at 1 the release of ``core_rst_n``
reaches the registers unsynchronized.

Memories
========

The kit ships the SRAM macros with one typical Liberty view (0.70 V, 25 C) and no
layout. They are ``fakeram7_128x64`` in each slice (``u_cap_window``,
``u_cap_hidden``), and ``fakeram7_256x32`` (``u_weights``) and ``fakeram_256x64``
(``u_batch``) at the top. The GDS references them by name without defining them,
so their layouts must be merged under those names before tape-out. Every path
through them rests on the typical view with the memory derate, and every figure
of such a path is an estimate until views at SS and FF exist and the paths are
timed again. No figure at the cluster's ports passes through a memory.

Speed grade g1134
=================

The grade ``g1134`` is the cluster for 113.4375 GBd lanes. ``core_clk`` runs at
1.134375 GHz, a period of 881 ps, in ``func`` and ``func_fresh``. Everything else
is as in g1063: the pins and their layers, the outline, the power grid and its
pins, ``hclk`` at 2.5 ns, scan shift at 10 ns, the port budgets in nanoseconds,
the transition limits and the 12-cycle latency. The insertion delays, port arcs
and slacks in this section come from run G18, the build of the grade in the same
checkout as run M28. Its package check found the LEF views of both levels to
match g1063's in size, pins and obstruction layers. Both levels of the grade pass
sign-off with ``--release`` in that run (``runs/reports/rel15/release_verdicts.txt``).

A lane uses one grade for all its clusters. Its timing must read the package of
that grade, and its clock tree is balanced from that grade's views, because each
grade builds its own trees. The insertion delays of g1134, without derate, rise
and fall, and their difference from g1063's (g1134 less g1063, runs G18 and M28)
are below. The check takes each difference before rounding, so it may differ by
0.1 ps from the difference of the rounded figures.

.. list-table::
   :header-rows: 1

   * - level
     - corner
     - clock
     - min (ps)
     - max (ps)
     - min, from g1063 (ps)
     - max, from g1063 (ps)
   * - ``nne_cluster``
     - SS
     - ``core_clk``
     - 235.3 / 259.6
     - 276.0 / 303.4
     - +0.5 / +0.8
     - +0.1 / -0.4
   * - ``nne_cluster``
     - SS
     - ``hclk``
     - 62.3 / 68.2
     - 68.9 / 74.3
     - +0.4 / +0.4
     - +0.4 / +0.3
   * - ``nne_cluster``
     - TT
     - ``core_clk``
     - 176.8 / 187.4
     - 213.2 / 225.4
     - +0.5 / +0.8
     - +0.1 / -0.1
   * - ``nne_cluster``
     - TT
     - ``hclk``
     - 46.7 / 48.9
     - 51.4 / 53.6
     - +0.3 / +0.2
     - +0.1 / +0.1
   * - ``nne_cluster``
     - FF
     - ``core_clk``
     - 143.4 / 148.1
     - 177.4 / 183.6
     - +0.5 / +0.7
     - +0.4 / +0.3
   * - ``nne_cluster``
     - FF
     - ``hclk``
     - 37.9 / 38.7
     - 41.8 / 42.8
     - +0.1 / +0.0
     - -0.0 / -0.1

The largest setup and hold values and the clock-to-output range at 4 fF in the SS
view of g1134 are below, without derate. The same view gives ``scan_en`` a setup
arc of 2,265.5 ps and ``core_rst_n`` one of 392.3 ps.

.. list-table::
   :header-rows: 1

   * - ports
     - setup (ps)
     - hold (ps)
     - clock to output (ps)
   * - ``sample_in``, ``sample_valid``
     - -88.6
     - 179.0
     -
   * - ``soft_out``, ``soft_valid``
     -
     -
     - 431.4 to 470.6
   * - ``wchain_in_data``, ``wchain_in_valid``
     - -98.3
     - 155.8
     -
   * - ``wchain_out_data``, ``wchain_out_valid``
     -
     -
     - 375.8 to 412.8
   * - AHB-Lite inputs
     - 136.0
     - 10.8
     -
   * - AHB-Lite outputs
     -
     -
     - 175.5 to 211.6

The weight chain between two g1134 clusters, with the same clock arrival at both
clock pins, no wire and no derate, leaves the slacks below at 881 ps with 28 ps of
setup and 8 ps of hold uncertainty.

.. list-table::
   :header-rows: 1

   * - corner
     - clock to output (ps)
     - setup (ps)
     - hold (ps)
     - setup slack (ps)
     - hold slack (ps)
   * - SS
     - 375.8 to 412.8
     - -98.3
     - 155.8
     - 538.5
     - 212.1
   * - TT
     - 276.8 to 301.6
     - -84.9
     - 124.8
     - 636.3
     - 144.0
   * - FF
     - 219.9 to 237.8
     - -75.1
     - 109.5
     - 690.3
     - 102.5

In the sign-off power run of G18 at 881 ps the cluster draws 115.8 mW and each
slice 25.9 mW, against 110.1 mW and 24.6 mW for g1063 in run M28. The static IR
drop of G18 sums to 1.75% on ``VDD`` and 1.60% on ``VSS``
(``make level-report``), inside the 2.5% and inside each level's share. Both
figures are estimates, for the reasons given in `Power`_.

Rebuilding the views
====================

``make handoff`` brings the views and flat mode constraints of both levels up to
date, gathers them into the grade's package folder, writes the manifest and then
checks the package as the receiving team would read it (``scripts/check_handoff.py``). The
check compares the ports of the LEF, the netlist, the three Liberty views and the
four SDC files of each level, confirms that the SDC files name no file or path of
the build machine, verifies the checksums, lists the cells that the GDS references
without defining, and runs one OpenSTA session per level, mode and corner, besides
the black-box and insertion-delay sessions. It also requires each Liberty view's
library name and ``min_period`` to match the grade, and takes the weight chain's
period from the grade. For g1134 it compares both LEFs with those of the g1063
package (outline, pins, layers and shapes, obstruction layers), which must
therefore be built first, and reports the difference of every insertion delay
from g1063's. Its report (``build/handoff_check_g1063/report.txt``, or
``build/g1134/handoff_check_g1134/report.txt``) and the manifest are the sources
of every figure marked as from the current build, and the check fails on any
finding. ``THREADS`` sets how many sessions run at once. ``make handoff-fault``
runs the check on a copy of the package in which one Liberty view carries the
other grade's period, and passes only if the check fails on exactly that view.

``make signoff`` runs ``make handoff`` as its first step, which builds both levels
from RTL to GDS wherever an input has changed, and then runs both levels' sign-off
and the project's own checks. A finding of the hand-off check therefore marks that
first step as failed, while the sign-off runs go on with the layouts it built.
