=========================
Crinoid-NNE design review
=========================

The implementation plan was reviewed against the requirements before design work
began. Each read worked concrete cases through the plan (ordinary operation,
limits and mode changes, and budgets), recomputed its budgets, and reported only
faults that it could show with a failing case. The plan was corrected for every
finding. A second review of the plan found four further cases, each of which held
and was fixed in the specification.

Bench runs named below are runs of the cluster testbench. The plan is the document
Crinoid-NNE implementation, cited below by section.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A merged record needs more than 64 bits, so it takes two ``u_batch``
       words. With 128 records per slice, four slices give 1,024 words against
       256, so the address wraps and the update runs on overwritten records.
     - high
     - ``BATCH`` is 1 to 32, so four slices fill the 256 words exactly. Any other
       value written gets ERROR and leaves the register unchanged.
     - bench run ``update_full`` (a full update at ``BATCH`` = 32 against the
       model), bench run ``ahb`` (writes of 0 and 33)
   * - R2
     - With every AHB-Lite input registered at its pin, a read of ``STATUS`` has
       its address phase captured at the end of the address cycle, so
       ``hreadyout`` and ``hresp`` in the first data-phase cycle come from flops
       that have not seen the transfer. Either every IDLE gets a wait state, which
       the protocol forbids, or the read completes with stale data and no ERROR
       can be given.
     - high
     - The address-phase decode feeds the ``hreadyout`` and ``hresp`` flops
       directly, and the outputs stay registered. IDLE gets a zero-wait OKAY and
       ERROR takes the protocol's two cycles.
     - bench run ``ahb``, with the protocol checker that runs in every run
   * - R3
     - The engine reads a master and its gradient sum, forms the update in the
       MAC and writes it back. An AHB write to the same word that lands in
       between is overwritten, though it was answered OKAY. Arming a batch during
       a merge mixes two batches, or lets capture writes meet engine reads.
     - high
     - Status bit ``BUSY``. While it is set, AHB writes to ``u_weights``, the
       tables, the shadow parameters, ``BATCH``, ``STEP``, ``TARGET``, ``CTRL``
       and ``ARM`` get ERROR. An AHB read takes the ``u_weights`` port for one
       cycle and the engine stalls. An arm on its way to the slices holds the
       automatic start and refuses ``START`` until the done bits show it.
     - bench run ``update`` (each of those writes during an update, with the
       update unchanged against the model); repair bench run ``arm_batch_end``
       (an ``ARM`` swept over the word that completes a batch in automatic
       mode, each update against the model)
   * - R4
     - The engine's clock gate was enabled by ``LEADER``, which resets to 0, so the
       gate closed on the first edge of reset and the engine kept its power-up
       state. When software later set ``LEADER``, the engine started from that
       state and could send parameters and a swap to 25 clusters. A ``LEADER``
       change during an update froze the engine or resumed it from stale state.
     - high
     - The gate's enable is ``LEADER`` or the core reset, so the engine is reset
       with the core. ``LEADER`` can change only while the engine is idle (R3).
     - gate-level simulation from random and all-ones starts (sign-off), bench
       run ``gate``
   * - R5
     - A ``core_rst_n`` pulse of one core cycle, between two ``hclk`` edges, while
       a request is raised. The AHB half never sees the reset, the core half
       resets to idle and waits for the request to fall, and ``hreadyout`` stays
       low until ``hresetn``.
     - high
     - After a core reset the core half answers every request with an
       acknowledge that carries the error flag until it has seen the AHB half's
       core-reset flag set and clear, and the AHB half completes that transfer
       with ERROR. A transfer ended so is not carried out.
     - bench run ``core_reset`` (a one-cycle core reset during a pending
       transfer), repair bench runs ``reset_write`` and ``reset_access`` (short
       pulses swept over a register write from its address phase to its end)
   * - R6
     - The leader swapped at once and only the followers waited ``SWAP_DELAY``.
       Follower 24 sees the swap message at least 47 cycles after the leader, so
       every update mixed two weight sets across the lane's word for about 47
       words.
     - medium
     - Every cluster, the leader included, swaps ``SWAP_DELAY`` + 1 cycles after
       the swap message is loaded into its own ``wchain_out`` register, and
       software programs 48 - 2j in cluster j. The Crinoid-NNE interface, Swap
       offset, gives each hop's offset.
     - bench runs ``leader`` and ``follower`` (the swap point at ``soft_out``
       against the chain message, at ``SWAP_DELAY`` 0 and 63)
   * - R7
     - At RVT the scan flop takes 127 ps of the 836 ps of nominal delay in a
       stage. The first-layer sum, both table reads and an output stage that
       summed, shifted and saturated in one cycle each exceed that before any
       wire is counted. Two spare cycles cannot cover four stages.
     - high
     - LVT is the base cell type of both levels, flops and clock buffers
       included. The output shift and saturation move into stage 11 with the
       slicer. Each stage's budget is derived from the SS Liberty in the plan,
       Stage budget.
     - placed timing at SS with scan, clock gates, OCV, aging and uncertainty,
       with the worst path of each stage listed in ``runs/``

Two smaller points were taken into the plan as well. The two top macros do not fit
side by side in the 36 um spine, so they stand in opposite halves of it. A halo is
a placement keep-out, so the hold buffers of the SRAM inputs stand just outside it.

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The top's IR-drop run left out the current of the four slices. A slice
       reaches the top as LEF, GDS and a timing Liberty, none of which carries
       power, so each level could pass its 1.0% and 1.5% share while the real
       total drop exceeds 2.5%.
     - high
     - Each slice's total power, from its own power run with the testbench's
       activity, is applied at its M6 pins in the top's IR-drop run. The run
       fails if any slice has no load.
     - the top's sign-off IR check, run M2 (each slice at its own 24.6 mW; 0.96%).
       Run M1 showed the failing case: with the slice's run not yet written, the
       top's power read 11.6 mW and its record check failed
   * - C2
     - After a short ``hresetn``, an acknowledge left from a transfer started
       before the reset completed a new transfer. A low acknowledge does not
       prove that the core is idle, because the core may still be carrying out
       the old access.
     - high
     - After ``hresetn``, and after the core-reset flag clears, the AHB half keeps
       its request low for a guard of 12 ``hclk`` cycles and holds any transfer
       with wait states. The guard covers the longest core access and both
       synchronizers (plan, Resets).
     - bench run ``hreset``
   * - C3
     - An AHB write in the first cycles after ``hresetn`` was lost. A reset
       synchronizer held the slave in reset after the master had seen ``hresetn``
       high, and ``hreadyout``, high in reset, completed the data phase.
     - high
     - ``hresetn``, which AHB-Lite already releases synchronously to ``hclk``, is
       the slave's synchronous reset directly, with a timed input budget and no
       synchronizer, so the first address phase is captured.
     - bench run ``hreset``
   * - C4
     - The shadow bank could be overwritten before a delayed swap copied it. A
       leader with ``SWAP_DELAY`` 48 schedules its swap, ``BUSY`` is already low,
       and software loads the next set 6 ``hclk`` cycles later.
     - high
     - From the scheduling of a swap until the last layer has copied, 10 cycles
       after the swap edge, ``STATUS.SWAP_PENDING`` is set. In that window AHB
       shadow writes and ``COMMAND.SWAP`` get ERROR, a follower forwards chain
       parameters without loading them and sets ``CHAIN_DROP``, and the leader's
       engine does not start sending parameters.
     - bench runs ``swap`` and ``follower``

Speed grade review
==================

The plan's section on the speed grade for 113.4375 GBd lanes (grade ``g1134``,
881 ps) was reviewed in the same way before the grade was built. The grade's runs
are recorded in ``runs/2026-12-21-grade-g1134.rst``.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The plan's last means merged two stages to free a register rank. The
       second products and second sums use about 759 and 657 ps at 941 ps, so
       merged, less one flop, they need about 1,314 ps against 853 ps.
     - high
     - The third means moves only a final select or compare into the head of the
       next stage, at constant latency. No stages are merged, and there is no
       13-cycle grade, because the locked testbench holds 12 cycles.
     - the stage table of every tight stage, before (release 1.0's databases
       timed at 881 ps) and after (runs G1 and G4, placed, tree and routed), with
       the worst path of each stage, in the grade's record. The first two means
       closed every stage, so the third was not used
   * - S2
     - The grade's configurations changed only the SDC and named the release 1.0
       design files, whose ``period_ns`` of 0.941 is passed to the testbench and
       the power run. Power and IR drop would be reported at 941 ps, or the power
       run would fail against the SDC's period.
     - medium
     - The grade has its own design files with ``core_clk`` at 0.881 ns, and its
       configurations name them.
     - the grade's sign-off in runs G4 and G10: bench, power and IR drop at
       881 ps
   * - S3
     - Both grades read every file under ``rtl/``, so an RTL change for the grade
       would move release 1.0's timing beyond the record check's 2% or break its
       ``make signoff``.
     - medium
     - An RTL change for a grade is a patch under ``grades/``, which make applies
       to a copy in that grade's build folder. No patch was needed.
     - runs M11 and M13, clean clones: g1063's synthesized and final netlists
       and DEFs equal run M10's byte for byte
   * - S4
     - The grades have the same cell, library and LEF, and Liberty views with
       port arcs only. A 113.4375 GBd lane given the g1063 package passes its own
       timing at 881 ps while every slice inside misses. The hand-off check took
       the weight chain's period as 941 ps.
     - medium
     - The packaged Liberty views name the grade in the library name and give the
       grade's period as the ``min_period`` of ``core_clk``. The hand-off check
       takes the chain period from the grade, and compares the g1134 LEFs with
       g1063's.
     - the hand-off check of both packages, and ``make handoff-fault``, in which
       the check fails on a copy of the package whose Liberty carries the other
       grade's period
   * - S5
     - The lane advances each cluster's clock by its insertion delay, and the
       top's ``sample_in`` hold at FF has +3.0 ps flat. A g1134 tree more than
       3 ps later at FF than release 1.0's would break it in a lane balanced from
       the g1063 views.
     - medium
     - The lane balances its tree from the grade's own views. The integration
       manual gives the grade's insertion delays per corner, and the hand-off
       check reports their difference from g1063's.
     - the g1134 hand-off check report and the integration manual
   * - S6
     - SLVT in the first-sum cone can erode the slice's worst FF hold path,
       ``sum1_q[11]`` to the scan input of ``window_q[0][350]``, which has +5.5 ps
       at release 1.0.
     - low
     - Hold is repaired after every setup repair that can swap a threshold
       voltage, at the tree and at global route. The slew repair on the routed
       database only sizes up drivers of long wires, and hold is read again on
       the extracted wires after it. The hold from ``sum1_q`` is reported at
       every step.
     - the stage tables of runs G1, G4 and G10, and the g1134 slice's sign-off
       hold at FF, aged and fresh (G10: +7.1 ps, +11.7 ps from ``sum1_q``)
   * - S7
     - Placed and routed slacks were mixed in the plan. Routing took 33 ps from
       the worst stage, and flat timing's path from a slice to ``scan_out`` falls
       to about +2.9 ps at 881 ps.
     - low
     - Routed and flat figures are quoted. Placement comes first among the
       means, and flat timing is an acceptance check of every g1134 build.
     - ``make flat-timing`` in ``make signoff GRADE=g1134`` (runs G4 and G10)
