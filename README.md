# Crinoid-NNE

Crinoid-NNE is a PAM4 neural-network equalizer cluster for a four-lane 800G
optical DSP, which places it 100 times as one hard macro. Each cluster equalizes
four consecutive symbols of its lane's 100-symbol word per core cycle with four
9-3-4-1 perceptrons (one slice each, duobinary target), captures decimated
records for a decision-directed weight-update engine, and passes new weight sets
to the lane's other clusters over a 24-bit weight chain. It is built on ASAP7 for
1.0625 GHz at SS (0.63 V, 100 C) with a ten-year aging derate, in two levels: the
slice `nne_slice`, hardened once and placed four times, and the top `nne_cluster`.
It comes in two speed grades of one design, `g1063` (941 ps, for 106.25 GBd lanes)
and `g1134` (881 ps, for 113.4375 GBd lanes, `make signoff GRADE=g1134`), with the
same function, latency, pins, outline and limits; only the period of `core_clk`
differs.

![nne_cluster of grade g1063 after routing, run M28](runs/img/rel15/m28_nne_cluster_route.png)

The picture is the routed top of g1063 (run M28, release 1.5): the four slices in the quadrants (R0, MX,
MY, R180), the spine with `u_batch` (north) and `u_weights` (south), and the
channel between the north and south slices with the sample pins at its west mouth
and the soft outputs at its east mouth. The routed top of g1134 (run G18), which
has the same floorplan, is in [Status](#status).

## Status

**Release 1.5 (runs M28 and G18, layout built at commit d6d493c) passes sign-off
at both levels of both grades, also with `--release` and the lock compared, and is
not signed off as a whole: flat timing fails on the slew of the slices' clock
roots in the cluster.** Release 1.5 lays
the top out again in both grades with a new clock tree stage, because release
1.4's top had 13 clock pins over the SDC's 50 ps clock-path slew limit at SS
(worst `clkbuf_0_core_clk/A`, 57.4 ps). OpenSTA applies that limit to no pin of
a propagated tree, so every clock pin had been held to the data paths' 80 ps,
by the flow and in every report. The tree stage now reads each clock input
itself, puts a buffer at the `core_clk` port pin, and sizes up each tree buffer
whose net's estimate exceeds 37 ps while a larger size exists. The top's own clock pins, with the slices
as their views, now read at most 41.5 ps (g1063) and 42.0 ps (g1134) at SS on
the ECO's extracted wires. Flat timing, which now reads every input pin of the
clock network against 50 ps, finds the slices' root buffer inputs
(`u_slice*/clkbuf_0_core_clk/A`) at 50.4 to 53.1 ps in g1063 (four pins) and
50.8 to 54.0 ps in g1134 (three pins) at SS in every mode; they are listed
under [What is closed and what is open](#what-is-closed-and-what-is-open)
(`runs/2026-12-24-clock-slew.rst`).

The slices of release 1.5 were built again from the same RTL and flow as
release 1.4's, and their sign-off runs gave SIGNOFF PASS with the same figures.
The tops' `--record` runs and all four `--release` runs gave SIGNOFF PASS
(`runs/reports/rel15/release_verdicts.txt`), and `runs/reports/rel15/` also holds
the other verdicts, the package checks, flat timing and
the level report. `make signoff` was not run as one command for release 1.5.
Its steps were run one at a time, and it would fail at flat timing. The layout was built in one checkout from an empty build
folder, the slices at commit 78788a6 and the tops at commit d6d493c; no slice
stage's inputs differ between the two.

Release 1.4 changes the top's RTL in two rules, both stated in the Crinoid-NNE
interface. After a core reset the core half answers every request with the error
flag until it has seen the AHB half's core-reset flag set and clear, through a
synchronizer of its own, so a transfer that ends with ERROR because of a core
reset is not carried out (Crossing and resets, which also gives the rule's one
exception, a `u_weights` write made before the pin fell). An arm on its way to
the slices holds the engine's automatic start and makes `COMMAND.START` get
ERROR until the done bits show it, so an arm and an engine start never act at
one edge and every update merges one whole batch (Capture). The repair bench's
runs `reset_write`, `reset_access`, `reset_release`, `arm_batch_end` and
`start_update_end` sweep these cases; the first two fail on commit db61615, the
last two on commit 4a3a532, and all pass now.

To rebuild, run `make signoff THREADS=8` and `make signoff GRADE=g1134 THREADS=8`
in a clean clone. They may run side by side, but g1134's package check compares
its views with g1063's package, so g1063's build must reach its package first.
The `Use` table below lists the other targets.

![nne_cluster of grade g1063 after routing, run M28 (release 1.5)](runs/img/rel15/m28_nne_cluster_route.png)

![nne_cluster of grade g1134 after routing, run G18 (release 1.5)](runs/img/rel15/g18_nne_cluster_route.png)

![clock nets of nne_cluster, grade g1063, run M28, with the core_clk port pin at the south edge](runs/img/rel15/m28_nne_cluster_clock.png)

## Targets and results

Every figure below names the run that made it. M28 and G18 are release 1.5's
build, M26 and G16 release 1.4's. Their slices equal release 1.2's and 1.3's
(runs M19 and G10, M22 and G12) in RTL, flow inputs and every sign-off figure, so
slice rows that name M19 or G10 hold for M28 and G18 as well. Release 1.5 changed
no stage of the top before the clock tree, so rows of the placed top that name
M26 or G16 hold for M28 and G18. Figures of paths through the SRAMs rest on their
typical-only timing views and are estimates. Both grades are held to the same
limits, the period of `core_clk` aside.

### Grade g1063 (941 ps)

| target (the specification's limit) | measured | run |
|---|---|---|
| throughput at least 4.0 symbols per cycle | 4.0 | bench run `workload`, sign-off of both levels, M19 |
| sample-to-soft-output latency at most 14 cycles, fixed | 12, asserted constant | bench run `workload`, sign-off of both levels, M19 |
| slice setup at SS with OCV, aging and 28 ps uncertainty, every mode | +15.7 ps (`shift1_q` to `act1_q`) | slice sign-off, M19 |
| slice hold at SS and FF, aged and fresh, 8 ps uncertainty | +5.5 ps at FF, `sum1_q[11]` to the scan input of `window_q[0][350]` | slice sign-off and `make slice-stage-table`, M19 |
| top setup, every mode and corner | +75.3 ps (M26: +80.3 ps) | top sign-off, M28 |
| top hold, every mode and corner | +5.2 ps at FF in `func` and `shift`, from the input `scan_in[17]`, with its port budget, to the scan input of `sample_q[53]` (M26: +0.1 ps) | top sign-off, M28 |
| whole cluster timed flat, every mode at SS and FF | setup +15.7 ps (inside a slice), hold +4.7 ps (the top's input path above; +5.5 ps inside a slice); no unconstrained endpoint or unclocked register in any mode or corner; **fails** on slew, four clock pins over 50 ps at SS (below) | `make flat-timing`, M28 |
| max transition 80 ps data, 50 ps clock | data met: worst 77.7 ps (slice, M19) and 73.9 ps (top, M28). Clock at the top with the slices as views: at most 41.5 ps at SS on the ECO's extracted wires (M26: 57.4 ps on sign-off's parasitics, 13 pins over). Clock in the whole cluster: **missed**, the slices' root inputs `u_slice*/clkbuf_0_core_clk/A` at 50.4 to 53.1 ps at SS in every mode (four pins), at most 47.95 ps at FF. Sign-off's figure for the clock tree, 16.5 ps, is at typical | sign-off of both levels, the tree stage's extraction and `make flat-timing`, M28 |
| static IR drop at most 2.5% per rail, shared 1.0% slice and 1.5% top | VDD: slice 3.91 mV (0.62%), top 6.74 mV (1.07%), sum 1.69%; VSS: 3.59 mV (0.57%), 6.17 mV (0.98%), sum 1.55%; percentages of 0.63 V; estimates, since the SRAMs' power is the specification's figure | `make level-report` from both sign-off runs, M28 |
| DRC and LVS | pass at both levels (stock rule classes; LVS by trace, no ASAP7 deck), default draw only | sign-off of both levels, M28 |
| outline at RTL freeze, at most 7,272 um2 (slice) and 37,004 um2 (top), locked goals | 7,271.8 um2 and 37,003.5 um2, both goals pass | sign-off of both levels, M19 |
| placed setup within 5% of 941 ps (-47 ps), func at SS | slice +49.1 ps (M19), top +81.6 ps | placement reports of both levels, M26 |
| about 24,000 cells per slice | 25,962 synthesized (HIDDEN1 = 3), 31,312 placed; the plan gives the reason | slice sign-off, M19 |
| about 14,000 cells in the top | 10,941 synthesized, 14,258 placed; the plan gives the reason | top sign-off, M28 |
| utilization 56% in the slice | 56% by the plan's definition (synthesized cells, flops at their scan size, over the core less macros and halos); the placed rows are 67.0% full | `make level-report`, M19 |
| top about 1.6:1, channel at most 10 um | 239.60 x 154.44 um (1.55:1), channel 9.72 um | `make level-report`, M19 |
| SLVT at most 32% of each level's cells | slice 0.1% (31 cells), whole cluster 0.1% (139 of 139,506) | `make level-report`, M28 |
| aged modes carry the aging derate | late cell derate 1.092 in `func` and `shift`, 1.05 in the fresh modes, at both levels | `make level-report`, M19 |
| clock skew and insertion delay | slice skew 15.6 ps, mean insertion 188.4 ps at SS (M19); top skew 21.1 ps, mean insertion 260.3 ps at SS; the cluster's insertion delays per corner are in the integration notes | sign-off of both levels and the package check, M28 |
| scan chains at most 1,000 flops | slice 792 max, top 566 max; every chain shifts | `make slice-scan-sim` (M26), `make cluster-scan-sim` (M28) |
| no unknown control output after reset | passes | `make fourstate`, M26 |
| line and branch coverage at least 90% | slice 100% / 100% (M19), top 99.5% / 98.9% | sign-off of both levels, M28 |
| mutants caught | slice 29 of 30 and 20 of 20 (M19), top 30 of 30 and 20 of 20 | sign-off of both levels, M28 |
| clock trunks on M5-M6 (slice), M6-M7 (top), leaves on M2-M4 | clean at both levels: 54 trunk and 354 leaf nets in the slice (M19), 37 and 223 at the top, every trunk laid by script, no pair of one trunk net under its layer's corner spacing | `make slice-trunks` (M19), `make cluster-trunks` (M28) |
| hand-off package reads back cleanly | HANDOFF CHECK PASS: one port set across LEF, netlist, Liberty and SDCs; every OpenSTA session clean; no LEF shape past the outline | `make handoff`, M28 |

### Grade g1134 (881 ps)

Figures from run G18 or G16 where the row says so, else run G10 (slice rows, which hold for G16 and G18), with earlier runs in
parentheses where it helps to compare.

| target (the specification's limit) | measured | run |
|---|---|---|
| `core_clk` period at most 0.881 ns in `func` and `func_fresh` (the grade's goal) | 0.881 ns, goal passes at both levels | sign-off of both levels, G10 |
| throughput at least 4.0 symbols per cycle | 4.0 | bench run `workload` at 881 ps, sign-off of both levels, G10 |
| sample-to-soft-output latency at most 14 cycles, fixed | 12, asserted constant | sign-off of both levels, G10 |
| slice setup at SS with OCV, aging and 28 ps uncertainty, every mode | +30.0 ps (`shift1_q` to `act1_q`; G4 +29.8 ps) | slice sign-off, G10 |
| slice hold at SS and FF, aged and fresh, 8 ps uncertainty | +7.1 ps at FF, `cap_done` to the scan input of `cap_batch_q[1]`; from `sum1_q` +11.7 ps (G4: the same) | slice sign-off and `make slice-stage-table`, G10 |
| top setup, every mode and corner | +41.1 ps, `capture_q[0][13]` to the output `scan_out[18]` (G16 +40.3 ps) | top sign-off, G18 |
| top hold, every mode and corner | +2.5 ps at FF in `func` and `shift`, from the input `sample_in[71]`, with its port budget, to `sample_q[71]` (G16 +10.4 ps) | top sign-off, G18 |
| whole cluster timed flat, every mode at SS and FF | setup +29.9 ps (inside a slice), hold +1.7 ps (the top's input path above; +7.1 ps inside a slice); no unconstrained endpoint or unclocked register; **fails** on slew, three clock pins over 50 ps at SS (below) | `make flat-timing`, G18 |
| max transition 80 ps data, 50 ps clock | data met: worst 74.5 ps (slice, G10) and 74.2 ps (top, G18). Clock at the top with the slices as views: at most 42.0 ps at SS on the ECO's extracted wires. Clock in the whole cluster: **missed**, the slices' root inputs at 50.8 to 54.0 ps at SS in every mode (three pins), at most 48.48 ps at FF. Sign-off's figure for the clock tree, 21.0 ps, is at typical | sign-off of both levels, the tree stage's extraction and `make flat-timing`, G18 |
| static IR drop at most 2.5% per rail, shared 1.0% slice and 1.5% top | VDD: slice 4.06 mV (0.64%), top 6.96 mV (1.10%), sum 1.75%; VSS: 3.74 mV (0.59%), 6.37 mV (1.01%), sum 1.60%; estimates, as for g1063 | `make level-report`, G18 |
| power | slice 25.94 mW, cluster 115.77 mW (g1063: 24.59 and 110.07), estimates through the SRAMs | sign-off of both levels, G18 and M28 |
| DRC and LVS | pass at both levels, default draw only | sign-off of both levels, G18 |
| routing | no marker at either level; G4's M2 shorts and M3 corner spacing and G8's M5 corner spacing are gone | sign-off of both levels, G10 |
| outline, at most 7,272 um2 (slice) and 37,004 um2 (top), locked goals | 7,271.8 um2 and 37,003.5 um2, the outline of g1063, both goals pass | sign-off of both levels, G10 |
| placed setup within 5% of 881 ps (-44 ps), func at SS | slice +27.9 ps (G10), top +24.8 ps | placement reports of both levels, G16 |
| SLVT at most 32% of each level's cells | slice 0.9% (292 cells), top 0.2% (34), whole cluster 0.9% (1,202 of 139,237) | `make level-report`, G18 |
| clock skew and insertion delay | slice skew 14.3 ps, mean insertion 189.4 ps at SS (G10); top skew 21.1 ps, mean insertion 260.6 ps at SS; the cluster's insertion delays per corner, and their differences from g1063's, are in the integration notes | sign-off of both levels and the package check, G18 |
| scan chains at most 1,000 flops | every chain shifts at both levels | `make slice-scan-sim` (G16), `make cluster-scan-sim` (G18) |
| no unknown control output after reset | passes | `make fourstate`, G16 |
| line and branch coverage at least 90% | slice 100% / 100% (G10), top 99.5% / 98.9% | sign-off of both levels, G18 |
| mutants caught | slice 29 of 30 and 20 of 20 (G10), top 30 of 30 and 20 of 20 | sign-off of both levels, G18 |
| clock trunks on M5-M6 (slice), M6-M7 (top), leaves on M2-M4 | clean at both levels: 54 trunk and 359 leaf nets in the slice (G10), 37 and 223 at the top, no pair of one trunk net under its layer's corner spacing | `make slice-trunks` (G10), `make cluster-trunks` (G18) |
| hand-off package reads back cleanly, and tells the grades apart | HANDOFF CHECK PASS: LEFs equal to g1063's, library names and `min_period` of the grade, chain period 881 ps; the fault test fails on a view with g1063's period | `make handoff`, `make handoff-fault`, G18 |

![nne_slice of grade g1063 after routing, run M19](runs/img/rel12/m19_nne_slice_route.png)

![nne_slice of grade g1134 after routing, run G10](runs/img/rel12/g10_nne_slice_route.png)

## Power feed

The slice is fed at its M6 straps, its supply pins, 0.288 um wide at a pitch of
5.4 um for each rail. The top joins them with M7 straps over each slice, pairs of
0.544 um at 5.4 um with one pair on the slice's centreline, and feeds those from
an M8 and M9 mesh of 1.6 um pairs at 10.8 um. The top's supply pins are its M9
straps, 22 a rail over the full height, and both sign-off runs take every pin
shape as an ideal source, so the lane's top must join every M9 strap along its
length. The limit of 2.5% is split as 1.0% inside the slice and 1.5% at the top.
The top's run loads each slice with the 24.6 mW of the slice's own power run, and
each memory with the specification's 2 or 3 mW. The integration notes
(`doc/integration.rst`) give the rest of what the lane's top needs.

## RTL freeze and outline

The RTL was frozen at commit c769963. After the freeze an RTL change needs a
reason from a report, a review or a failing test. Releases 1.3 and 1.4 changed
the top's RTL, each change for a failing test of the repair bench (the run records
give them); the slice's RTL is unchanged since the freeze. Coverage of lines and branches runs
in CI at both levels.

The outlines at the freeze, derived in `doc/plan.rst` (Sizes and margins), are
locked goals on `die_area_um2` in both levels' limits, and both pass:

| level | die width | die height | die area |
|---|---|---|---|
| `nne_slice` | 101.25 um | 71.82 um | 7,271.8 um2 |
| `nne_cluster` | 239.598 um | 154.44 um | 37,003.5 um2 |

## What is closed and what is open

Closed for both grades: the specification (`doc/interface.rst`, `doc/plan.rst`),
the integration notes (`doc/integration.rst`, with release 1.5's figures), the
review table (`doc/design_review.rst`, with the speed grade's findings S1 to S7),
the bit-exact reference model and its vectors (`model/`, `tests/cases/`), the
whole RTL at full size, frozen, the testbench (twelve runs: the eleven locked
runs and the stall run), the repair bench (nine runs, counted by the tops'
sign-off for coverage and mutants outside `--release`), the flag check, the lane
bench of the weight chain, the constraints of both levels in all four modes with
each grade's period, the flow of both levels from RTL to GDS with the clock trunks
laid by script and the leaf wires kept off other pins' access, the hand-off views
with their package check, flat timing with its slew check and that check's fault
test, the trunk report, the level report, the release records, and CI.

Closed in release 1.5 (runs M28 and G18, layout at commit d6d493c): the top's own
clock pins within the clock paths' 50 ps of slew at SS and FF, in both grades
(at most 41.5 and 42.0 ps at SS with the slices as their views); SIGNOFF PASS at
both levels of both grades, also with `--release`, for g1134's top also in a whole run outside
`--release` that counts the mended repair bench (G18's `--record` run); flat
timing's setup and hold at 941 and 881 ps; the IR-drop sum per rail and both
package checks. Release 1.4 (runs M26 and G16)
closed the two RTL windows above, shown by `reset_write` and `reset_access`,
which fail on commit db61615, and by `arm_batch_end` and `start_update_end`,
which fail on commit 4a3a532.

### Known issues

Clock slew against the SDC's 50 ps clock-path limit, at SS in every mode. At the
top, with each slice as its timing view, no clock pin is over (worst
`clkbuf_leaf_41_core_clk_regs/A` at 41.5 ps in g1063 and
`clkbuf_leaf_37_core_clk_regs/A` at 42.0 ps in g1134, on the ECO's extracted
wires). Read flat through the slices, the input of each slice's own tree root is
over. Flat timing fails on these pins, and they are misses of release 1.5:

| item | g1063 (M28) | g1134 (G18) |
|---|---|---|
| `nne_cluster:electrical:slew/func/SS` | 4 pins over; worst `u_slice1/clkbuf_0_core_clk/A` 53.12 ps, then `u_slice0` 52.68, `u_slice2` 52.33, `u_slice3` 50.42 | 3 pins over; worst `u_slice1/clkbuf_0_core_clk/A` 53.96 ps, then `u_slice0` 53.55, `u_slice3` 50.84 |
| `nne_cluster:electrical:slew/func_fresh/SS` | the same pins and figures | the same pins and figures |
| `nne_cluster:electrical:slew/shift/SS` | the same pins and figures | the same pins and figures |
| `nne_cluster:electrical:slew/shift_fresh/SS` | the same pins and figures | the same pins and figures |

The slice's clock pin lies at its south-east corner and its tree's root 86 um
away. On its own, with the SDC's driving cell, the slice gives that pin 47.2 ps,
and in the cluster each branch buffer of the top drives two slices' pins and
their internal trunks, so no stronger top brings the roots under 50 ps. The cure
is a buffer at the slice's clock pin in the slice's own tree stage, which means
hardening the slice and the top again; release 1.5 does not do it
(`runs/2026-12-24-clock-slew.rst`). At FF the worst clock pin of the whole
cluster is 47.95 ps (g1063) and 48.48 ps (g1134).

Open, and weaknesses that stand without failing a check:

- Hold margins are small at the fast corner, against 8 ps of hold uncertainty
  that every figure already includes: +2.5 ps at g1134's top, on the input
  `sample_in[71]` into `sample_q[71]` with the port budget of the integration
  notes, so any extra delay in the lane's clock to the cluster eats into the
  budget at once (G16: +10.4 ps on another path); +5.2 ps at g1063's top, from
  `scan_in[17]` (M26: +0.1 ps).
- DRC seeds 2 to 15 were not drawn on release 1.5's tops, so only the default draw of
  sign-off's DRC windows (77 of 384 windows at g1063's top) was checked there.
- A `u_weights` write that the core has made when `core_rst_n` falls stays
  written, since the memories are not reset, while its transfer can still end
  with ERROR. No handshake can close this for an asynchronous reset; the
  interface states it as the rule's exception. No test covers it.
- The rule rests on `hclk` being slower than `core_clk`, as in every functional
  mode. With `test_mode` 1 both halves sample `core_rst_n` at their own edges, so
  a pulse that only an `hclk` edge sees ends a waiting transfer with ERROR while
  the core carries it out; the plan requires the reset to be held across an edge
  of each clock in test mode. No test covers `test_mode` 1 with short pulses.
- The repair bench can only show a register write carried out after a reset (a
  read of 1): a read of 0 cannot tell a refused write from one carried out before
  the reset, which the reset clears. In `reset_access`, 16 to 19 cases a setting
  may end with OKAY or ERROR by the interface, and are listed, not judged.
- `arm_batch_end` bounds where the slices start counting after an `ARM` only
  to the window from its address phase to its answer, about 20 words, and a
  mix of two batches that holds the same words as another batch in another
  order passes as that batch, since the sums do not see the order unless they
  saturate. Both batch runs cover BATCH 8, DECIM 1, `hclk` at 2.5 ns and
  `test_mode` 0 only. `start_update_end` feeds no valid word before the START
  is answered, and no run has a software `ARM` meet the engine's own arm.
- `STATUS.DONE` shows the done bits as the top's done register holds them, so a
  `STATUS` read within four core cycles of the engine's automatic arm can still
  show every slice done while `ARMED` reads 1. No software `ARM` or `START` can
  act in that window, and no test reads `STATUS` there.
- The trunk stage moved one tree cell of g1063's top for its stack (`clkload54`
  by 1.2 um); repair after the tree held three nets into the frozen tree cells
  in each grade, whose slew sign-off then judged as any other net's.
- The SRAM macros have typical views only and no layout in the kit, so they stream
  as outlines, every path through them is an estimate, and the power and IR-drop
  figures take their power from the specification. The integration notes say
  what this leaves for the lane's top to merge or re-time.
- Sign-off's DRC runs on a sample of windows, so windows that no draw reached
  were not checked by it (counts above).
- One slice mutant survives: the first layer's compare of the shift with 15,
  its lowest bit stuck at 1, so that a shift of 14 also selects the shift by 15.
  By the specification's arithmetic a first-layer sum lies between -10,976 and
  +11,263 (nine products of 6-bit values and a 12-bit bias), so shifts by 14 and
  by 15 give the same value and no test can tell the mutant apart; sign-off
  reports it as surviving, not as proved equivalent.
- LVS is sign-off's trace of the layout against the netlist, since the kit has
  no LVS deck.
- The ECO's route check (the router's whole-die check) leaves markers that
  sign-off's routing check does not keep (81 and 53 in g1063's slice and top, 116
  and 67 in g1134's, none between a clock and a signal net); they were not judged
  one by one.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only
SIGNOFF PASS from it is signed off. It also needs Yosys (with `read_slang`),
OpenROAD and OpenSTA (`sta`), Verilator, Icarus Verilog, KLayout, GNU make, and Python 3 with NumPy
and pytest, and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME/platforms/asap7`.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command (also `bash .ci/run`): model tests, vector and design-description checks, the lane bench, the repair bench and the flag check, `signoff run --only lock,design,bench,mutants,coverage` at both levels, the slice through placement with its checks, `signoff run --early` at both levels, and for g1134 `--only lock,design` on both configurations and `--early` on both synthesized netlists |
| `make place` | both levels from RTL through placement, a database after every stage in `build/<level>/` |
| `make slice-finish slice-views` | the slice's clock tree, laid clock trunks, routing with the leaf nets routed first, the routing ECO, fill, GDS, and its LEF and SS, TT and FF Liberty views |
| `make cluster-finish` | the same stages for the top, through fill and GDS |
| `make handoff` | the hand-off views of both levels in the grade's package, `build/handoff_g1063/` or `build/g1134/handoff_g1134/`: GDS, LEF, Liberty per corner (library name and `core_clk` minimum period of the grade), netlist, SPEF and flat SDC per mode, with a manifest; then the package check (`scripts/check_handoff.py`), which reads the package as the receiving team would and fails on a port mismatch, an SDC that names a file, a view of another grade, or any unlisted warning; for g1134 it compares the LEFs with g1063's package, which must be built first, and reports the insertion delays' differences |
| `make handoff-fault` | the package check on a copy whose Liberty view carries the other grade's period, which must fail on exactly that view |
| `make signoff` | both levels rebuilt to GDS, both whole sign-off runs and every own check below; one line a step in `build/signoff_all/summary.txt` |
| `make signoff GRADE=g1134` | the same for the 881 ps grade, in `build/g1134/`, with `signoff/nne_slice_g1134.toml` and `signoff/nne_cluster_g1134.toml`; every target below takes `GRADE` |
| `make slice-stage-table STAGE=routed` | the worst setup path into each pipeline stage, the hold from `sum1_q`, the SLVT share and the clock latency of a placed, tree or routed level (`STAGE=placed`, `cts` or `routed`; `cluster-stage-table` for the top) |
| `make repairs` | the repair bench in Verilator (`tb/nne_repair_tb.sv`): the first word and chain message after a core reset, short resets in traffic with every stage loaded, BATCH written while a batch is armed, ARM at the end of a batch, short resets swept over a register write, transfers just after a core reset ends, an ARM swept over the word that completes a batch in automatic mode, and a START swept over the end of an automatic update |
| `make ahb-flag` | the Icarus check of the AHB half at a core reset 10 ps before an `hclk` edge, with every flop whose value at that edge depends on the flag set to either value |
| `bash tests/run_lane_chain.sh` | a leader and three followers of the RTL in Verilator with registers added on the weight chain, programmed by the swap-delay rule of the integration notes; one run with a wrong delay must fail |
| `make flat-timing` | the whole cluster timed flat in OpenSTA from both levels' final netlists and parasitics, one session per mode and corner; fails on any unconstrained endpoint or unclocked register, and on any pin over its slew limit, where every input pin of the clock network is read against the clock paths' 50 ps by the script itself, because OpenSTA applies the SDC's clock-path limit to no pin of a propagated tree |
| `make flat-slew-fault` | flat timing in `func` at SS on a copy of the top's SPEF whose `clknet_port_core_clk` has twenty times its resistance, which must list that net's loads over 50 ps |
| `make level-report` | utilization of the slice, the spine and the channel, channel width, SLVT share, each mode's derates, and the static IR drop of both levels per rail against 2.5% |
| `make slice-check`, `make cluster-check` | the floorplan and scan targets on the placed databases |
| `make slice-place-checks` | unconstrained endpoints, unmatched constraints, illegal macros, open supplies |
| `make slice-trunks`, `make cluster-trunks` | the trunk report of a routed level (trunk nets on their pair, leaf nets on M2 to M4) |
| `make slice-scan-sim`, `make cluster-scan-sim` | a shift simulation through every scan chain |
| `make fourstate` | the four-state Icarus run of the cluster RTL |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `signoff run signoff/nne_slice.toml` | the whole sign-off of a level |

`build/` is local and may be a link to a cache folder. Every stage is redone when
the content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, plan, integration notes, review table |
| `rtl/` | SystemVerilog: `common/` wrappers and package, `slice/`, `top/`, `models/` (memory and clock-gate models, simulation only) |
| `tb/` | the cluster testbench and the repair bench |
| `model/` | reference model, channel, training, vector generator |
| `tests/` | model tests, generated vectors, the four-state bench, the lane bench of the weight chain, the flag check and the runners of the own benches |
| `constraints/` | SDC by level and mode, and the `core_clk` period of each speed grade |
| `grades/` | a speed grade's own flow settings, by stage |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | sign-off configurations of both grades and the locked limits |
| `scripts/` | the project's own checks and small utilities |
| `runs/` | runs table, run records, report excerpts and pictures |
