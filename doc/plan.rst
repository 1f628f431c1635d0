==========================
Crinoid-NNE implementation
==========================

Crinoid-NNE is one equalizer cluster of a four-lane 800G PAM4 optical module DSP.
A lane runs at 106.25 GBd and carries 25 clusters, and each cluster equalizes four
consecutive symbols of the lane's 100-symbol word in every core cycle (4.25 GBd).
The DSP places 100 copies of the cluster as one hard macro, so the cluster's area
is paid for 100 times. The cluster is built on ASAP7 and
closes at 1.0625 GHz (941 ps) at SS, 0.63 V and 100 C. It is a long-life part,
qualified for ten years of continuous service at 100 C junction, so every setup
check carries an aging derate.

This document specifies how the cluster is implemented. What is seen at its ports
and registers is specified in the Crinoid-NNE interface, which this document does
not repeat.

Design
======

The cluster has two levels. The slice ``nne_slice`` is hardened once and placed four
times, as ``u_slice0`` to ``u_slice3``. Slice k equalizes symbol k of the cluster's
four. The top ``nne_cluster`` is hardened with the four slices as macros.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - contents
     - standard cells, estimate and built
     - memories
   * - slice
     - ``nne_slice``
     - window register, 9-H-4-1 perceptron, slicer, weight banks, activation
       tables, capture
     - about 24,000 each, 25,962 built
     - ``u_cap_window``, ``u_cap_hidden``
   * - top
     - ``nne_cluster``
     - sample input and soft output registers, register bank, AHB-Lite slave,
       weight chain, weight-update engine ``u_engine``, engine clock gate, core
       reset synchronizer
     - about 14,000, 10,750 built
     - ``u_weights``, ``u_batch``

The estimates came to about 110,000 standard cells. As built, the cluster holds
4 x 25,962 + 10,750 = 114,598 standard cells and ten SRAM macros. The built counts
are the synthesized cells of the frozen RTL as sign-off counts them (run M2), and
the reasons for the differences are given under `Sizes and margins`_.

The slice is a perceptron with nine inputs, a first hidden layer of ``HIDDEN1``
neurons (H), a second hidden layer of four neurons and one linear output neuron.
H is set in ``nne_pkg`` and may be 3 to 5. It moves the slice's size more than any
other choice and leaves the throughput at four symbols per cycle. Both hidden layers
use 64-entry activation tables held in flops. The output is shifted and saturated
to a 7-bit soft output, which goes to the downstream sequence detector, and a
slicer decides one of the seven duobinary levels. The decision is used only by
capture and the weight update. The training target follows the duobinary scheme
of "800Gb/s PAM4 Transmission over 10km SSMF Enabled by Low-complex Duobinary
Neural Network Equalization", section "Duobinary Training Target", in which the
four PAM4 levels become seven.

The top adapts the weights by decision-directed backpropagation. The slices
capture input windows and hidden-layer table indices at a decimated rate, the
engine merges them into ``u_batch``, accumulates gradients and 16-bit master
weights in ``u_weights`` with one 16 x 16 MAC, and writes the rounded weights into
the slices' shadow banks and onto the 24-bit weight chain. The leader's chain feeds
the other 24 clusters of the lane, which are followers and keep their engine's
clock gated off. A swap copies the shadow banks to the active banks on one sample
word in every cluster of the lane. Software reaches the cluster through a 32-bit
AHB-Lite slave on its own clock.

Number formats
==============

All datapath values are two's complement. Samples, weights, table entries and
activations are 6 bits wide and biases 12 bits. The layer products are 12 bits and
the layer sums 16 bits, which no input can overflow at any H. A sum is shifted
right by its layer's programmed amount and saturated to a 6-bit table index, or to
the 7-bit soft output at the last layer. The decided level is 3 bits, 0 to 6. The
engine keeps 16-bit masters and 16-bit gradient sums, and its step size is a 15-bit
unsigned value. A weight-chain value is 14 bits. Every definition, shift and
saturation is given in the Crinoid-NNE interface, Arithmetic and Weight update.

Pipeline
========

The datapath is one register stage per cycle. A sample word taken at the top's
west edge in cycle 1 leaves the top's east edge as four soft outputs in cycle 12.
The table gives the register that ends each cycle.

.. list-table::
   :header-rows: 1

   * - stage
     - level
     - register
   * - 1
     - top
     - sample input register (72 bits and valid)
   * - 2
     - slice
     - window register (54 bits, valid and swap)
   * - 3
     - slice
     - 9 x H first-layer products, 12 bits each
   * - 4
     - slice
     - H first-layer sums with bias
   * - 5
     - slice
     - first activation: shift, saturation and table read
   * - 6
     - slice
     - 4 x H second-layer products
   * - 7
     - slice
     - four second-layer sums with bias
   * - 8
     - slice
     - second activation: shift, saturation and table read
   * - 9
     - slice
     - four output products
   * - 10
     - slice
     - output sum with bias
   * - 11
     - slice
     - shift and saturation to the 7-bit soft output, slicer, soft output register
   * - 12
     - top
     - soft output register driving ``soft_out``

The latency is 12 cycles in every state. The requirement allows 14, and the two
spare cycles are held back for a stage that cannot close at placement. They cannot
buy back the aging derate, because aging slows every stage at once and two cycles
can split at most two of them. Spending one also changes the latency in the
Crinoid-NNE interface, Latency and throughput, and the model and testbench with it.

The swap travels down the pipeline with its word. Each layer's active weights are
copied from the shadow bank when the swap word reaches that layer, so every symbol
is computed with one weight set. For capture, the window and the table indices of
both hidden layers are delayed alongside the pipeline to stage 11, where the record
is written with the decided level.

Stage budget
------------

Setup is checked at SS with 5% OCV on cells and nets and a further 4% late aging
derate on cell delays, so the late cell derate is 1.05 x 1.04 = 1.092. With 28 ps
of setup uncertainty, a stage has

    (941 - 28) / 1.092 = 836 ps

of nominal SS delay for clock-to-output, logic, wires and setup. Every datapath
flop is a scan flop after scan insertion, so the flop overhead is that of the scan
twin SDFHx1.

The cell figures below come from the SS Liberty of ASAP7 (0.63 V, 100 C), read by
``scripts/liberty_delays.py`` at 25 ps input slew and 2 fF load (``--load 10``
gives the 10 fF figures). Each gate is given by its slowest arc. A 2 fF load is
about one full-adder input with a short wire.

.. list-table:: Flops at SS, 25 ps slew, 2 fF (ps)
   :header-rows: 1

   * - cell
     - Vt
     - clock to QN
     - setup
     - overhead
   * - DFFHQNx1
     - LVT
     - 66.6
     - 11.8
     - 78.4
   * - SDFHx1
     - LVT
     - 68.1
     - 25.1
     - 93.2
   * - DFFHQNx1
     - RVT
     - 89.5
     - 16.9
     - 106.4
   * - SDFHx1
     - RVT
     - 92.4
     - 34.4
     - 126.8

.. list-table:: Gates at SS, 25 ps slew, 2 fF, slowest arc (ps)
   :header-rows: 1

   * - cell
     - LVT
     - RVT
     - SLVT
   * - INVx1
     - 20.5
     - 25.4
     - 17.2
   * - BUFx2
     - 28.3
     - 36.5
     - 23.4
   * - BUFx4
     - 34.7
     - 45.0
     - 28.8
   * - BUFx4 at 10 fF
     - 45.6
     - 58.9
     - 37.8
   * - NAND2x1
     - 24.9
     - 30.7
     - 21.3
   * - XOR2x1
     - 33.7
     - 44.7
     - 27.9
   * - XNOR2x1
     - 30.1
     - 39.1
     - 24.8
   * - HAxp5
     - 61.5
     - 81.5
     - 50.2
   * - FAx1
     - 75.8
     - 102.5
     - 61.0
   * - AOI21x1
     - 23.1
     - 29.4
     - 19.2
   * - OAI21x1
     - 23.3
     - 29.4
     - 19.5
   * - AOI22x1
     - 25.1
     - 31.6
     - 21.0
   * - AO22x1 (2:1 mux)
     - 39.6
     - 51.4
     - 32.7

The library has no mux cell, so a 2:1 mux is counted as AO22x1. The scan twin
costs 15 ps a stage over the plain flop in LVT. An LVT scan flop leaves
836 - 93 = 743 ps for logic and wires, and an RVT one 709 ps.

Each stage is estimated from the logic on its longest path. Buffers that drive a
fan-out, and the repeaters of the top routes, are counted at 10 fF. Local wires are
an allowance of 15% on the gate delay. The top routes of stages 2 and 12 are about
145 um long and are counted explicitly instead, as three repeaters on 50 um
segments with about 7 ps of RC each (signal wire 32 ohm/um and 0.17 fF/um in the
platform's RC settings). Products are counted as array multipliers (partial
products, a three-level carry-save tree and a prefix adder). Sums are carry-save
trees closed by a 16-bit prefix adder. The table read is a 16:1 shift mux, a
saturation select, the index fan-out to the select inputs and a 64:1 mux tree. The
saturation test runs beside the shifter and is shorter.

.. list-table:: Stage estimates, nominal SS delay including flop and wires (ps)
   :header-rows: 1

   * - stage
     - longest path
     - cells deep
     - LVT
     - LVT margin
     - RVT
     - RVT margin
   * - 1
     - input buffer and setup (380 ps used outside, 488 ps budget)
     - 1
     - 65
     - 423
     - 86
     - 402
   * - 2
     - three repeaters to the slice pin, slice input buffer
     - 4
     - 279
     - 557
     - 361
     - 475
   * - 3
     - two fan-out buffers, NAND2, three full-adder levels, 10-bit prefix adder
     - 12
     - 673
     - 163
     - 889
     - -53
   * - 4
     - five full-adder levels (ten operands), 16-bit prefix adder
     - 11
     - 714
     - 122
     - 954
     - -118
   * - 5
     - four mux levels of shift, saturation select, three select buffers, six
       mux levels of table
     - 14
     - 752
     - 84
     - 980
     - -144
   * - 6
     - as stage 3
     - 12
     - 673
     - 163
     - 889
     - -53
   * - 7
     - three full-adder levels (H + 1 operands), 16-bit prefix adder
     - 9
     - 539
     - 297
     - 719
     - 117
   * - 8
     - as stage 5
     - 14
     - 752
     - 84
     - 980
     - -144
   * - 9
     - one fan-out buffer, then as stage 3
     - 11
     - 621
     - 215
     - 822
     - 14
   * - 10
     - three full-adder levels (five operands), 16-bit prefix adder
     - 9
     - 539
     - 297
     - 719
     - 117
   * - 11
     - five mux levels of shift and saturation, 7-bit compare, six-input count
       (two full-adder levels and an XOR)
     - 12
     - 649
     - 187
     - 856
     - -20
   * - 12
     - slice output buffer, three repeaters to the top register
     - 4
     - 279
     - 557
     - 361
     - 475

At RVT, stages 4, 5 and 8 fail before any wire is counted (by 10, 33 and 33 ps),
and so did the output stage as first drawn, with the sum, shift and saturation in
stage 10 (62 ps short before wires, 1,014 ps with them). With the wire allowance,
the product stages 3 and 6 and the slicer stage 11 fail as well. Six failing stages
cannot be absorbed by two spare cycles, so RVT cannot be the base.

LVT is the base cell type of both levels, flops and clock buffers included. It
takes about a quarter off every stage (the full adder's sum arc falls from 102.5 to
75.8 ps) and leaves at least 84 ps in every stage, about 10% of the usable delay,
or 92 ps after derating. The table reads (stages 5 and 8) are the tightest, then
the first-layer sum. With the output shift and saturation moved into stage 11,
stage 10 keeps 297 ps instead of the 69 ps it would have had in LVT. SLVT is kept
for the last paths that placement leaves short. An SLVT path is about a sixth
faster (stage 5 in SLVT gates comes to 637 ps), and SLVT cells are capped at 32%
of each level.

Three effects are not in the table and must come out of the margin. The FAx1 sum
output is a weak driver (75.8 ps at 2 fF, 250 ps at 10 fF in LVT), so the adder
trees must be placed tight, and a congested first-layer array will show first in
stages 3 and 4. The derate on the unshared part of the clock tree costs about 10 ps
for 70 ps of leaf buffers (late 1.092 against early 0.95). Slews near the 80 ps
limit, rather than 25 ps, slow every arc.

All these figures are estimates from the Liberty tables. No synthesis or placement
stands behind them yet. They are confirmed by placed timing at SS with scan, clock
gates, OCV, aging and uncertainty, and the worst path of each stage is listed in
``runs/``.

Memory and top paths
--------------------

The SRAM macros have only a typical Liberty view, so their arcs carry a 10%
typical-view derate. The 218 ps clock-to-output becomes 240 ps and the 50 ps setup
55 ps. Both are estimates, as is every figure that rests on them. Memory outputs
go to a flop through at most a select, and memory inputs are driven from flops
with no more than an enable gate besides the hold buffers.

.. list-table:: Memory and engine paths, nominal SS delay (ps)
   :header-rows: 1

   * - path
     - delay
     - margin
   * - capture read: SRAM, 80 um across the slice (two repeaters), select,
       ``cap_rd_data`` register
     - 416
     - 420
   * - ``u_weights`` or ``u_batch`` read into an engine register
     - 280
     - 556
   * - flop, five hold buffers, SRAM input with setup
     - 265
     - 571
   * - 16 x 16 product in one cycle (two fan-out buffers, Booth select, four
       full-adder levels, 32-bit prefix adder)
     - 843
     - -7
   * - the same product, first of two cycles (to carry-save form)
     - 631
     - 205
   * - the same product, second cycle (32-bit prefix adder)
     - 305
     - 531
   * - accumulate with 16-bit saturation, own cycle
     - 323
     - 513

The engine's product therefore takes two cycles, and the accumulation and its
saturation a third. The weight chain forwards from the ``wchain_in`` register at
the north end of the spine to the ``wchain_out`` register at the south end in one
cycle, about 155 um with four repeaters and the leader's select, which comes to
about 350 ps.

An arm reaches the top's done register three cycles after its pulse, through
the slice's input register and the capture logic, and until then the done bits
still show the batch that the arm discards. The register block therefore holds
the engine's automatic start, and refuses ``START``, from the cycle in which an
arm is issued until the done bits show it, and also holds the automatic start in
the execute cycle of an ``ARM`` write, so that an arm and an engine start never
act at one edge.

Clocking
========

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - drives
   * - ``core_clk``
     - 941 ps (10 ns in the shift modes)
     - the slices, the datapath registers, register bank, weight chain, core half
       of the crossing, ``u_weights``, and through the clock gate the engine and
       ``u_batch``
   * - ``hclk``
     - 2.5 ns (10 ns in the shift modes), asynchronous to ``core_clk``
     - the AHB-Lite slave and its half of the crossing only

The design is timed in four modes, each with its own constraint file built from
common clock and port parts.

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - ``scan_en``, ``test_mode``
     - late cell derate
     - use
   * - ``func``
     - 941 ps and 2.5 ns
     - 0, 0
     - 1.092
     - setup at SS, hold at SS and FF, aged
   * - ``func_fresh``
     - 941 ps and 2.5 ns
     - 0, 0
     - 1.05
     - hold at SS and FF on fresh silicon
   * - ``shift``
     - 10 ns both
     - 1, 1
     - 1.092
     - scan shift, aged
   * - ``shift_fresh``
     - 10 ns both
     - 1, 1
     - 1.05
     - scan shift hold on fresh silicon

``scan_en`` and ``test_mode`` are held by case analysis. Early derates are 0.95 on
cells and nets in every mode. Aging is late only, so it lengthens the capture clock
in a hold check, which is why hold is checked both aged and fresh.

The engine and ``u_batch`` run on a gated branch of ``core_clk``. The gate is an
``nne_clock_gate`` wrapper around ICGx1_ASAP7_75t_L, the LVT cell. Its enable is
``LEADER`` or the core reset, so the gate is open while reset is asserted and the
engine always receives its synchronous reset. In a follower it then closes. Its
test enable is ``scan_en``, so the engine's flops shift with the rest.

``core_clk`` enters at the south end of the spine, where a buffer at the pin
drives it north on an M7 trunk to the crossing of spine and channel. M6 branches
take it to the four slice clock pins, which lie at that crossing, and to the top's
own sinks. The timer applies the 50 ps clock-path slew limit to no pin of a
propagated tree, so the top's tree stage reads every clock input itself and sizes
up the driver of any net whose estimate exceeds 37 ps. The margin covers the laid
trunks, whose sinks read up to 7.8 ps above their estimate on extracted wires.
Flat timing reads every clock input of the cluster against the limit. Inside a
slice, the 86 um of trunk from the slice's clock pin to its root take the root's
input over 50 ps in the cluster, which stays open until the slice gets a buffer
at its clock pin. Each slice clock pin
is a sink that carries the slice's insertion delay from its timing view, so the top
balances its flops against the slices' flops as one tree. Inside the slice the
trunk runs on M5 and M6 from the clock pin. The SRAMs' clock pins hang on the
register tree, not on a macro tree of their own, so that they are clocked with the
flops that launch and capture their data. ``hclk`` is a short tree at the south end
of the spine. Leaf nets stay on M2 to M4 at both levels.

.. list-table::
   :header-rows: 1

   * - level
     - trunk layers
     - leaf layers
   * - slice
     - M5, M6
     - M2 to M4
   * - top
     - M6, M7
     - M2 to M4

The routers have no layer range for a single net, so neither would keep a trunk
on its pair. The trunks are therefore laid by script after the tree is built, and
the routers only route around them. The tree builder's buffers and topology stay
as built, because it balances the gated engine branch and the slices' clock pins
against the top's flops. Each trunk net becomes a comb on its two layers: a via
stack at each pin from the router's own access point, with pieces of at most
0.45 um on the layers below, a tooth on one trunk layer and a backbone on the
other. Its wires keep twice the layer's spacing from every other laid trunk, so a
trunk wire has a free track on each side, and 0.1 um from the supply straps
(78 nm on M4 and M5 below them, because a strap is a wide wire, which asks for
72 nm). No shape is laid past the outline. Its cuts keep the cut layer's spacing plus 6 nm from every other cut, those of the
same net included (40 nm from V3 up, whose only rule is the 34 nm default of
the cut spacing table). Ahead of a line end on M4 and M5 below the trunk layers,
a stack keeps 74 nm from another net, since the end-of-line keep-out of those
layers reaches 48 nm ahead and 24.25 nm aside. A net that finds no stack for a
pin is laid first in a new session of the stage, in which the other trunk pins
of that pin's cell first keep the nearest stack that leaves the pin one, and a
pin that fails in two sessions has its cell moved along its row to where all
its trunk pins keep stacks. A trunk piece that lies along another piece of its
net on the same track is left out of the net's wire, because the extractor
leaves the stack under it apart from the net. Pieces of one net that do not
touch keep their layer's corner spacing where they face corner to corner (20 nm
on M2 and M3, 40 nm from M4 to M7, the technology's corner spacing rules), since
run G8's top had two stacks of one trunk net 24 nm by 18 nm apart on M5, which
the routing check of sign-off marked. The stage counts such pairs in every net
it lays and stops when there is one. The leaf nets are also routed alone, on M2 to M4 only,
and their wires are kept with the router's minimum-area patches. At the top
those wires are laid and the other nets are routed around them. The slice, whose
rows are fuller, is routed with its leaves free, and an ECO then replaces any
leaf that left M2 to M4 by its leaf-only route and routes again around it.

The leaf session holds none of the other nets, and the detailed router lands a
pin's via from M1 on a laid FIXED wire without a marker (two shorts at the top
and one in the slice of run G4, where a leaf's M2 wire ran over a pin's only
access). In the leaf session every other pin's access area, its M1 shapes grown
by the M2 pad of the V1 via (14 nm across, 9 nm along), therefore blocks M2, and
the router keeps the leaves at its M2 rules from those blockages. A leaf's own
pin keeps the room that its own via needs: the pad plus 31 nm across, the
end-to-end spacing of M2's end-of-line rule, and 18 nm along is cut out of any
abutting pin's area, since two abutting pins share that room in any route. The
leaf route, the top's route stage and the slice's ECO, each of which lays leaf
wires, count the pins of other nets whose area lies within those margins of a
leaf's M2 metal, and stop when the count is not zero. Blockages were preferred
to the other two ways of keeping that access free. The other nets cannot stay
unrouted in the session, because the detailed router routes every net it is
given. Letting the main route rip up and re-lay a leaf would need a layer range
for that net, which the detailed router does not have, and the slice's leaves
left M2 to M4 in exactly that way.

The detailed router also left one marker that it did not see between a signal
net's routing via and a FIXED leaf wire (run M17's top: the M3 pad of
``_00328_``'s via 18 nm across and 20 nm along from the corner of a leaf's M3
wire, under the corner spacing of M3). The ECO of each level therefore runs the
router's own whole-die check on the database it wrote, in a session of its own.
Each marker between a clock net and a signal net sends the signal net, with the
marker's box as an obstruction on the marker's layer, to one more detailed route
in a new session of the ECO, and the box is removed before the database is
written. The clock wire stays as laid. The whole-die check also gives markers
that sign-off's routing check does not keep (81 on a scratch build of
g1063's slice whose trunk database is that of run M17, a slice that sign-off
passed), so it only acts on clock-to-signal markers and counts the rest
in ``reports/eco.txt``; sign-off's routing check judges them. Each
level reports that every trunk net lies only on its assigned layers and every
leaf net on M2 to M4, and sign-off needs that report clean. The derates, the transition limits (80 ps on
data, 50 ps on clocks) and the trunk layers are derived from the installed kit by
``flow/long_life.tcl``, which only tightens what the kit gives and is sourced
unchanged by every stage and every mode.

Resets
======

``core_rst_n`` is asserted asynchronously. It passes an ``nne_reset_sync``
(asynchronous assertion, release after two ``core_clk`` edges), whose output is the
synchronous reset of the whole core domain and drives each slice's ``rst_n``. The
slice registers ``rst_n`` once at its edge and resets from that copy, so the
slices enter and leave reset one edge after the top, as their window register
follows the top's sample input register by one stage. The top's done register,
which takes the slices' done bits, is held by a copy of the reset one edge later
as well. Most pipeline stages have no reset and still carry values from before a
reset after it ends, so the top's stage-12 register stays at its reset value for
the eleven cycles after reset ends, until the first word taken after the reset
reaches it. Every port therefore leaves reset on one edge, and no word from before
a reset reaches ``soft_out`` after it. In test mode the synchronizer passes
``core_rst_n`` straight through, so the tester controls the reset from the pin.

The AHB half takes its core-reset flag from ``nne_reset_flag`` on ``hclk``: a catch
flop that the pin clears at once, so that a core reset shorter than an ``hclk``
cycle still fails a waiting transfer, and two plain flops after it, so that the
state machine never takes the asynchronous clear as data. Test mode bypasses it as
well. The two flops of the core synchronizer and the catch flop are the only flops
with an asynchronous reset, and they are on no scan chain. Every other flop has a
synchronous reset or none, so each one has a scan twin. The engine takes the core
synchronizer's output directly, so its reset is asserted from the first instant.
The memories are not reset.

``hresetn`` is the AHB half's synchronous reset, taken at its pin with no
synchronizer. AHB-Lite already releases it synchronously to ``hclk``, and a
synchronizer would hold the slave in reset for two cycles after the master has seen
it released, so a write in the first address phase would be lost. The pin gets the
same 1.25 ns input budget as the other AHB-Lite inputs.

After ``hresetn`` is released, and after the synchronized core-reset flag clears,
the AHB half waits 12 ``hclk`` cycles before it raises a request. The guard must
outlast an acknowledge left from before the reset. A core access whose request
falls before it ends raises no acknowledge, however long it waits, so only an
acknowledge raised before the core sees the fall is left. The worst case is a
request raised just before a one-cycle ``hresetn`` whose access ends as the fall
reaches the core. The core half raises its acknowledge, sees the request low,
drops the acknowledge, and the AHB half sees it fall two ``hclk`` edges later.

.. list-table::
   :header-rows: 1

   * - term
     - bound
     - ns
   * - request seen in the core (two edges and one cycle of alignment)
     - 3 ``core_clk`` cycles
     - 2.8
   * - acknowledge dropped after the low request is seen
     - 1 ``core_clk`` cycle
     - 0.9
   * - acknowledge seen low in the AHB half (two edges and one cycle of alignment)
     - 3 ``hclk`` cycles
     - 7.5
   * - total from the request's fall
     -
     - 11.2

With one ``hclk`` cycle of reset and 12 of guard, the guard ends at least
2.5 + 30 = 32.5 ns after the request fell, which leaves more than 8 ``hclk``
cycles of margin. The length of a core access does not enter the bound. In a
follower a shadow or table write waits for a cycle without a chain load, so a
stream of loads can hold it for the stream's whole length (51 loads for a lane's
update at the built H).

A short core reset can end before the AHB half's flag is set, since the flag takes
two ``hclk`` edges to pass its plain flops. A request raised in that gap reaches a
core half that is already out of reset, while the AHB half ends the transfer with
ERROR once the flag is set. The core half therefore takes the flag through a
synchronizer of its own and refuses every request, with the error flag, from
reset until it has seen the flag set and then clear. The AHB half raises no
request while the flag is set, and drops a raised one at the edge after it sees the
flag, so any request raised before the flag was set is high while the flag is set
or at the latest until it clears. The flag is set for at least one ``hclk`` cycle
and clears no earlier than two ``hclk`` edges after ``core_rst_n`` rises, while the
core leaves reset two ``core_clk`` edges after the rise. With ``hclk`` the slower
clock, the core half is out of reset before the flag clears, sees the flag set, and
sees any such request before it sees the flag clear. It leaves the refusing state
only in a cycle with the request low, and the guard of 12 ``hclk`` cycles keeps
the next request well after that. With ``test_mode`` = 1 the flag is the pin itself
and there is no gap, so the core half does not wait for it. Each half then samples
the pin at its own edges, and a pulse that only an ``hclk`` edge sees ends a
waiting transfer with ERROR that the core carries out. In test mode
``core_rst_n`` must therefore be held low across an edge of each clock.

A reset of one domain leaves the other running. A core reset alone resets the
slices, tables, banks, registers, engine, capture state, chain and pipeline, while
the AHB half answers ERROR. An ``hresetn`` alone resets the AHB half and its side
of the handshake, and the core goes on equalizing and updating. The full behaviour
of each is in the Crinoid-NNE interface, Crossing and resets and Resets.

Clock-domain crossing
=====================

The two halves of the AHB-Lite path exchange a four-phase request and acknowledge.
Only the two handshake lines and the core-reset flag are synchronized, the flag
into both domains. Everything
else is qualified data, held stable by its source for as long as the other side
can sample it.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - crossing
   * - ``core_rst_n``
     - pin
     - ``core_clk``
     - ``nne_reset_sync``
   * - request
     - ``hclk``
     - ``core_clk``
     - ``nne_sync``, two flops
   * - acknowledge
     - ``core_clk``
     - ``hclk``
     - ``nne_sync``, two flops
   * - core-reset flag
     - pin
     - ``hclk``
     - ``nne_reset_flag``: a catch flop cleared by the pin, then two flops
   * - core-reset flag, for the core half
     - ``hclk``
     - ``core_clk``
     - ``nne_sync``, two flops, from the flag's last flop
   * - address, write data, direction
     - ``hclk``
     - ``core_clk``
     - qualified by the request, held from its rise until the acknowledge falls
   * - read data, error flag
     - ``core_clk``
     - ``hclk``
     - qualified by the acknowledge, held while it is high

Every crossing path and the asynchronous reset input are bounded by a maximum
delay of 941 ps that ignores clock latency, with no hold check. The bound is
shorter than the two destination edges that any qualifier takes, so the data are
settled before they are used. There are no clock groups and no full false paths,
and each exception carries its reason in the constraint file.

Scan
====

The design is full scan with one chain per clock domain and at most 1,000 flops a
chain. Each slice has four chains, on its ``scan_in[3:0]`` and ``scan_out[3:0]``.
Chains are ordered by placement and stitched after global placement, so the RTL
declares the scan ports and ties ``scan_out`` to 0. No chain ends on a
synchronizer's first stage.

.. list-table::
   :header-rows: 1

   * - top ``scan_in`` and ``scan_out`` bit
     - chain
   * - 4k + c (0 to 15)
     - chain c of ``u_slice<k>``, c = 0 to 3, ``core_clk``
   * - 16 to 18
     - the top's ``core_clk`` flops, the engine's included
   * - 19
     - the top's ``hclk`` flops

ASAP7 scan flops have only an inverted output, so each chain inverts its data at
every stage, and the shift simulation expects the bit at every odd position
inverted. In the shift modes both clocks run at 10 ns, so a 1,000-flop chain loads
in 10 us.

The chain limit caps each slice at 4,000 flops and the top at 3,000 ``core_clk``
flops and 1,000 ``hclk`` flops, because the top's 20 scan ports fix the number of
chains.

Memories
========

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - size (um)
     - level
     - use
   * - ``u_cap_window``
     - fakeram7_128x64
     - 16.72 x 21.6
     - slice
     - captured windows with the decided level, words 0 to 31 used
   * - ``u_cap_hidden``
     - fakeram7_128x64
     - 16.72 x 21.6
     - slice
     - captured table indices of both hidden layers, soft output and decided
       level, words 0 to 31 used
   * - ``u_weights``
     - fakeram7_256x32
     - 8.36 x 42.0
     - top
     - masters and gradient sums (words 0 to 127), the engine's copies of the
       tables (128 to 255)
   * - ``u_batch``
     - fakeram_256x64
     - 16.72 x 42.0
     - top
     - the merged batch, up to 128 records of two words

Each macro sits behind a project wrapper (``nne_sram_128x64``, ``nne_sram_256x32``,
``nne_sram_256x64``) with a behavioural model written by the project, because the
kit ships only an empty stub for fakeram7_128x64 and its other models OR their
writes into the array. The kit's views of these macros are typical only, so their
paths carry the 10% typical-view derate and every figure that rests on them is an
estimate. Each access port has one user at a time (Crinoid-NNE interface, Order
on shared resources).

The macros keep R0 or MY, so that their M4 pins, which lie on the macro's west edge
in R0, stay on a vertical edge and face the logic. Each has a halo of 5 um on the
pin side, for pin access, and 2 um on the other sides. A halo is a placement
keep-out, so the hold buffers of the macro inputs (about 50 ps at every corner)
stand just outside it.

Floorplan
=========

The top is a rectangle of about 1.6 to 1, wide to tall, near 250 x 156 um until the
outline is fixed at RTL freeze. A spine of top logic, 36 um wide, runs north to
south through the middle. The four slices fill the quadrants beside it, and a
horizontal channel 10 um tall separates the north slices from the south ones.

.. list-table::
   :header-rows: 1

   * - place
     - contents
   * - ``u_slice0``
     - north-west quadrant, R0
   * - ``u_slice1``
     - south-west quadrant, MX
   * - ``u_slice2``
     - north-east quadrant, MY
   * - ``u_slice3``
     - south-east quadrant, R180
   * - west mouth of the channel
     - ``sample_in`` pins and the sample input register
   * - east mouth of the channel
     - ``soft_out`` pins and the soft output register
   * - crossing of spine and channel
     - the sample fan-out to the four slices' window pins
   * - north end of the spine
     - ``wchain_in`` pins and their register
   * - north half of the spine
     - ``u_batch`` against the spine's west edge, MY, pins facing east
   * - south half of the spine
     - ``u_weights`` against the spine's east edge, R0, pins facing west
   * - south end of the spine
     - clock, reset, AHB-Lite, ``wchain_out`` and test pins, the AHB-Lite slave,
       the reset synchronizer, the register bank and the chain output register

The two top macros do not fit side by side in the spine, so they stand in opposite
halves. ``u_weights`` is the one near the AHB-Lite slave at the south end.

A slice blocks M1 to M6, and only M7 crosses it. Top pins therefore lie only where
the top's own area meets the edge, which is the channel's mouths and the spine's
ends, and every east-west top signal stays in the channel or the spine.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - count
     - layers
   * - west, channel mouth (10 um)
     - ``sample_in``, ``sample_valid``
     - 73
     - M4, M6
   * - east, channel mouth (10 um)
     - ``soft_out``, ``soft_valid``
     - 29
     - M4, M6
   * - north, spine end (36 um)
     - ``wchain_in_data``, ``wchain_in_valid``
     - 25
     - M5, M7
   * - south, spine end (36 um)
     - ``core_clk``, ``core_rst_n``, ``hclk``, ``hresetn``, AHB-Lite,
       ``wchain_out_data``, ``wchain_out_valid``, ``scan_en``, ``test_mode``,
       ``scan_in``, ``scan_out``
     - 157
     - M5, M7

The 73 sample pins take a pitch of about 0.14 um in the 10 um mouth, close to
three M4 tracks (0.048 um) each.

All 250 slice pins lie on the slice's spine-facing edge (east in R0), on M4 and M6.
The window, soft output and clock pins are grouped at the corner next to the
crossing, and the configuration and capture-read pins lie further along the same
edge. The mirrored copies bring that corner to the crossing in every quadrant.
Inside the slice the first-layer array sits next to the window pins, the later
layers follow toward the outer edge, and the two capture memories stand one above
the other against the outer edge (west in R0), MY, with their pins facing the
logic. The slice is an even number of rows high, so its mirrored copies keep their
rail polarity.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - slice
     - top
   * - M1 to M4
     - V, H, V, H
     - cells, rails, signals, SRAM and slice pins on M4
     - the same, in spine and channel
   * - M5
     - V
     - signals, straps, clock trunk
     - signals, straps in spine and channel
   * - M6
     - H
     - signals, straps (the supply pins), clock trunk
     - signals, straps, clock branches
   * - M7
     - V
     -
     - signals, the only layer over a slice, straps, clock trunk
   * - M8, M9
     - H, V
     -
     - power mesh only

Power grid
==========

The slice grid is M1 and M2 rails with M5 and M6 straps, and its supply pins are
its M6 straps. The top adds M7 straps over each slice, which join the slice's M6
pins, M5 and M6 straps in the spine and the channel, and an M8 and M9 mesh fed at
its M9 straps. The macros' M4 supply pins are joined by the M5 straps that cross
them, in the slice and in the spine.

.. list-table::
   :header-rows: 1

   * - layer
     - slice
     - top
   * - M1, M2
     - rails, 0.018 um on every row
     - rails in the spine and the channel
   * - M5
     - 0.12 um pairs at 5.4 um
     - 0.12 um pairs at 5.4 um in the spine and the channel
   * - M6
     - 0.288 um pairs at 5.4 um, the supply pins
     - 0.288 um pairs at 5.4 um in the spine and the channel
   * - M7
     -
     - 0.544 um pairs at 5.4 um over each slice, one pair on its centreline, and
       at 10.8 um elsewhere
   * - M8, M9
     -
     - 1.6 um pairs at 10.8 um, the M9 straps being the supply pins

Each slice draws about 25 mW through its M6 pins. The top first had its M7, M8 and
M9 straps at twice these pitches, and its static drop reached 2.8% at the middle
of a slice, where the sign-off's IR check draws the slice's current. Halving the
M7 pitch over the slices and the M8 and M9 pitches everywhere brought an estimate
on the grid alone to 0.9% (run T3 in the run records).

Static IR drop is limited to 2.5% of the supply per rail. A slice's drop and the
top's drop add, so the limit is split as 1.0% inside the slice, from its M6 pins
to its rails, and 1.5% at the top, from the feed to the slices' M6 pins and the top
rails. The slice gets the smaller share because its grid carries only its own
current over short distances. The macros count 2 mW per fakeram7_128x64 and 3 mW
per top macro, active in every cycle.

The slice arrives at the top as LEF, GDS and a timing Liberty, none of which carries
its power. The top's IR-drop run must therefore load each slice with that slice's
own total power, standard cells and SRAMs, taken from the slice's own power run
with the testbench's activity, applied at the slice's M6 pins. The run must fail
if any slice has no load, because each level could otherwise pass its own share
while the real total exceeds 2.5%. Sign-off's IR check loads a hardened block with
its own run's power by default.

Sizes and margins
=================

Cells. The estimates are about 24,000 cells per slice and 14,000 at the top, about
110,000 in all. ``HIDDEN1`` is legal from 3 to 5 and is chosen at the first
synthesis as the value that comes nearest 24,000 cells per slice. Each first-layer
neuron adds nine products, a ten-operand sum, a table read port, four second-layer
products and about 400 registers, roughly 2,500 cells or a tenth of the slice. H = 4
was the planned value. The project's first synthesis gave 25,971 cells at H = 3,
31,646 at 4 and 36,942 at 5, so H = 3 is built. The frozen slice has
25,962 cells, 8% over the estimate, because each step of H moves the synthesized
count by 5,300 to 5,700 and 3 is the nearest legal value. The top has 10,750
cells, 23% under its estimate, which was a whole-level figure and was not broken
down by unit. The counts are what the frozen RTL needs: no logic was added or
removed to come nearer an estimate. The locked cell limits of 48,000 and 28,000
are ceilings at twice each estimate, because synthesis settings alone move a
count by about half.

Flops. The slice's registers, counted from the pipeline, the two banks, the two
tables and the capture delay lines, come to about 3,570 at H = 4 and grow by 400
for each neuron; synthesis gives 3,164 at H = 3. H = 5 would come within 1% of the 4,000 that four chains hold, so
the capture delay lines (about 700 flops) are the first place to save if it is
chosen.

Area. With one cell in seven a scan flop (0.36 um2) and the rest near 0.11 um2,
the average cell is about 0.15 um2, so a slice has about 3,600 um2 of cells.
Utilization is the area of the synthesized cells, each plain flop counted at the
size of its scan twin, over the core less the macros and their halos. It is 56%,
at the high end on purpose, for die cost across 100 copies. The placed design
fills more of its rows, because the clock tree, timing repair and hold buffers
and the tap cells come on top: 67.0% in the slice of run M2, as
``make level-report`` gives it. The cells
then take 6,430 um2, and each capture memory with its halo (23.72 x 25.6 um) takes
607 um2, which gives about 7,640 um2. A slice of 105.84 x 72.36 um (268 rows)
holds that, and the top then comes to 2 x 105.84 + 36 = 247.7 um by
2 x 72.36 + 10 = 154.7 um, a ratio of 1.60. The outline is fixed from the first
synthesis' cell area at RTL freeze.

Outline. The floorplan script derives the outline from the synthesized slice. Its
cells, each plain flop counted at the size of its scan twin, take 3,343.5 um2, and
at 56% they need 5,970.5 um2. The two capture memories with their halos add
1,112.1 um2, so the slice core needs 7,082.6 um2. The core height is solved so
that the top, two slices plus the spine (36.018 um) wide and two slices plus the
channel (9.72 um, 36 rows) tall, comes to 1.6 to 1. It is then rounded up to six
rows over a multiple of eight, which keeps the pins of every mirrored copy on the
top's M4 tracks: 262 rows, or 70.74 um. The core width is the area over that
height, rounded up to the site, 100.17 um. A margin of 0.54 um on every side
gives the slice die, and the top follows from four slices, the spine, the channel
and its own 0.54 um margin. The ratio comes out at 1.55 rather than 1.6 because
of the row rounding.

.. list-table::
   :header-rows: 1

   * - level
     - die width
     - die height
     - die area
     - derivation
   * - ``nne_slice``
     - 101.25 um
     - 71.82 um
     - 7,271.8 um2
     - core 100.17 x 70.74 um from 3,343.5 / 0.56 + 1,112.1 = 7,082.6 um2, plus
       0.54 um margins
   * - ``nne_cluster``
     - 239.598 um
     - 154.44 um
     - 37,003.5 um2
     - 2 x 101.25 + 36.018 + 2 x 0.54 wide, 2 x 71.82 + 9.72 + 2 x 0.54 tall

These are the outlines at RTL freeze. They follow from the frozen RTL's
synthesis, so a build from the freeze commit gives them exactly
(``build/nne_slice/floorplan.txt`` and ``build/nne_cluster/floorplan.txt``).

Spine. ``u_batch`` with its halos is 16.72 + 5 + 2 = 23.72 um wide and
``u_weights`` 15.36 um, so side by side they would need 39.1 um and are placed in
opposite halves. A 36 um spine leaves a 12 um column of logic beside the wider
macro for the buses that run along the spine. Its 5,570 um2, less 1,800 um2 of
macros and halos, hold the top's 2,100 um2 of cells at 56%.

Batch. A merged record is two 64-bit words. At most 32 records per slice from four
slices make 32 x 4 x 2 = 256 words, the depth of ``u_batch``, which is why
``BATCH`` is 1 to 32. The capture memories use 32 of their 128 words, because the
kit has no shallower 64-bit macro.

Latency. Twelve stages, against 14 allowed, leave two spare cycles for a stage that
misses timing at placement, as given under `Pipeline`_.

Flow
====

The flow is the project's own Yosys and OpenROAD Tcl, one script per stage, driven
by make. Each level has its own build folder, and a database is written after
every stage.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - synthesis
     - Yosys with ``read_slang``, LVT first, so that flops and clock buffers are
       LVT. RVT and SLVT are available to repair, DFFHQx4 is excluded because it
       has no scan twin, and flop names are kept for equivalence. The top reads
       ``nne_slice`` as a black box.
   * - floorplan
     - outline from the utilization, an even number of rows, tap cells, and
       macros and pins placed by query as in `Floorplan`_
   * - scan
     - the project's odb script replaces each DFFHQN flop with its SDFH twin and
       ties SE to ``scan_en``, because ``scan_replace`` fails on ASAP7
   * - power grid
     - as in `Power grid`_
   * - placement
     - timing-driven global placement, chain stitching by location, repair and
       detailed placement
   * - clock tree
     - trunks on their layers, SRAM clock pins on the register tree, timing repair
   * - routing
     - global and detailed routing
   * - ECO
     - scripted edits on the routed database, with any RTL change as a patch
   * - finish
     - fill, final reports and the hand-off views

The slice is finished first. Its LEF, its GDS and one Liberty view per corner are
written in separate sessions, one corner loaded in each, from a constraint file
without a driving cell on the clock port. With a driving cell, the timing model
counts it into every arc, about 25 ps on ASAP7, and with several corners loaded
every view gets the slow clock-to-output. The top then reads these views. Flat
timing of the whole cluster is the project's own STA script on both levels' final
netlists and parasitics, and it checks the clock balance across the slice edge.

Each level is signed off with the installed ``signoff`` command on its own
configuration (``signoff/nne_slice.toml``, ``signoff/nne_cluster.toml``). The hand-off
to chip integration is GDS, LEF, netlist, Liberty, SPEF and I/O constraints of the
top.

Speed grades
============

The design is built in two speed grades, which differ only in the period of
``core_clk`` in ``func`` and ``func_fresh``: ``g1063`` at 941 ps for 106.25 GBd
lanes, and ``g1134`` at 881 ps for 113.4375 GBd lanes. ``GRADE`` selects the
grade in make (g1063 by default). The constraints take the period from
``constraints/grade.tcl``, synthesis maps against it, and each grade other than
g1063 builds in ``build/GRADE/`` with its own design files, its own sign-off
configurations and its own hand-off package. A grade's own flow settings lie in
``grades/GRADE/``, one file per stage, and a stage's digest includes its file, so
that g1063's stages do not depend on them. An RTL change for a grade would be a
patch there, which make applies to a copy in the grade's build folder.

At 881 ps a stage has (881 - 28) / 1.092 = 781 ps of nominal SS delay, 55 ps
less than at 941 ps. The grade is closed by three means, in this order:
placement at the grade's period, SLVT and sizing in the repair after the clock
tree within 32% of each level's cells, and only if a stage is still short, a
final select or compare moved into the head of the next stage at constant
latency. g1134 keeps the released slice outline, repairs setup after the tree with
a margin of 40 ps and at global route with 20 ps, because routing took up to 37
ps from a stage at release 1.0, and its ECO sizes up the driver of any data pin
within 5% of the slew limit on the extracted wires. It closed with the first two
means.

Timing budget summary
=====================

Port delays count from the mean clock arrival at the registers, so the clock
tree's insertion delay does not come out of them.

.. list-table::
   :header-rows: 1

   * - item
     - budget
   * - ``core_clk``, ``hclk``
     - 941 ps, 2.5 ns (10 ns in shift)
   * - setup and hold uncertainty
     - 28 ps and 8 ps
   * - derates
     - 5% early and late on cells and nets, 4% late aging on cells, 10% on the
       typical-only SRAMs
   * - nominal SS delay per stage
     - 836 ps, of which 93 ps is the LVT scan flop
   * - smallest stage margin (estimate)
     - 84 ps, stages 5 and 8
   * - ``sample_in``, ``sample_valid``
     - input 380 ps
   * - ``soft_out``, ``soft_valid``
     - output 420 ps
   * - ``wchain_in_*``, ``wchain_out_*``
     - input and output 470 ps
   * - AHB-Lite inputs, ``hresetn`` included, and outputs
     - 1.25 ns of 2.5 ns
   * - slice inputs
     - arrive at the slice pins within 500 ps of the clock
   * - slice outputs
     - leave the slice pins within 400 ps of the clock (541 ps output delay)
   * - crossings and ``core_rst_n``
     - maximum delay 941 ps, no hold check
   * - transitions
     - 80 ps on data, 50 ps on clocks
   * - SLVT
     - at most 32% of each level's cells
   * - hold
     - at SS and FF, aged and fresh

The slice's ports are all registered, so each crossing of the slice edge is one
flop-to-flop path split between the two levels. Stage 2 reaches a slice pin about
250 ps after the clock, after derating, against the 500 ps allowed, and a slice
output leaves in about 105 ps against 400 ps.
