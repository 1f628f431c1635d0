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

![nne_cluster of grade g1063 after routing, run M18](runs/img/rel12/m18_nne_cluster_route.png)

The picture is the routed top of g1063 (run M18, release 1.2): the four slices in the quadrants (R0, MX,
MY, R180), the spine with `u_batch` (north) and `u_weights` (south), and the
channel between the north and south slices with the sample pins at its west mouth
and the soft outputs at its east mouth. The routed top of g1134 (run G9), which
has the same floorplan, is in [Status](#status).

## Status

**Release 1.2 is commit f8eb5c6** (runs M19 for g1063 and G10 for g1134,
`runs/2026-12-22-release-1.2.rst`). Both grades are signed off at both levels:
a clean clone of that commit, with `build/` empty, gave SIGNOFF PASS for all four
configurations in `make signoff` (the locked limits compared) and again with
`signoff run --release`. The commits after it change only documents and records.

- `make signoff` (13 of 13 steps passed for each grade): slice SIGNOFF PASS, 29
  passed; top SIGNOFF PASS, 30 passed; package check, fault test, flat timing,
  level report, trunk reports, scan shift and four-state all pass
  (`runs/reports/rel12/m19_make_signoff.txt`, `g10_make_signoff.txt`).
- `signoff run --release` on `nne_slice`, `nne_slice_g1134`, `nne_cluster` and
  `nne_cluster_g1134`: SIGNOFF PASS on each.
- g1063 moved from release 1.1 (M13) because its leaf wires were laid again off
  other pins' access; it is signed off again, and M19 repeats run M18's figures
  and package check exactly.
- `--record` rows and DRC seeds on g1134's layouts were still running when this
  was written.

What changed in the flow and the bench, and why:

- The leaf route blocks M2 over every other pin's access area, and each stage
  that lays leaf wires counts the pins of other nets whose access lies within
  M2's margins of a leaf wire, and stops on any. `scripts/check_leaf_access.tcl`
  stopped on release 1.1's g1134 leaf wires with 3,156 such pins at the top and
  79 under the slice's two laid leaves, including the pins of all four markers.
- The trunk stage keeps room for the other trunk pins of a cell whose pin found
  no stack, moves such a cell along its row when its pin fails twice, and keeps
  74 nm ahead of M4 and M5 line ends below the trunk layers (runs M14, G5, M15).
- The route stage leaves out of a trunk net's wire any piece that lies along
  another piece of the net on the same track, which the extractor otherwise left
  apart from the net (runs G6, G7 and M16: partial parasitics).
- The trunk stage keeps pieces of one trunk net at their layer's corner spacing
  and stops on any pair left (run G8's M5 marker inside one trunk net).
  `scripts/check_trunk_corners.tcl`, also run by `make slice-trunks` and
  `make cluster-trunks`, found 3 such pairs on G8's trunk database.
- The ECO runs the detailed router's whole-die check on its database and routes a
  signal net that meets a clock wire again, with the marker's box as a keep-out
  (run M17's M3 marker of `_00328_` at a FIXED leaf wire, which the router had
  not marked). In run M18 it found that marker on its first attempt and none on
  its second.
- The bench has a twelfth run, `+test=update_full +stall`, which stalls the
  engine with AHB reads of the weight memory during both updates. It kills the
  mutant that survived in g1134's draw (`u_mac.enable` stuck at 1), and the
  mutant checks of both draws catch 30 of 30 and 20 of 20.

To rebuild, run `make signoff THREADS=8` and `make signoff GRADE=g1134 THREADS=8`
in a clean clone. They may run side by side, but g1134's package check compares
its views with g1063's package, which the first writes about 40 minutes in, so
g1063's build must reach its package first. Each builds both levels to GDS and
its hand-off package with its check, and runs both sign-off runs and every own
check. The `Use` table below lists the other targets.

![nne_cluster of grade g1063 after routing, run M18](runs/img/rel12/m18_nne_cluster_route.png)

![nne_cluster of grade g1134 after routing, run G9](runs/img/rel12/g9_nne_cluster_route.png)

## Targets and results

Figures of paths through the SRAMs rest on their typical-only timing views and
are estimates. Both grades are held to the same limits, the period of `core_clk`
aside.

### Grade g1063 (941 ps)

Rows naming run M18 are release 1.2's; rows naming M13 are release 1.1's (run
M13 repeated run M10 of release 1.0), from layouts that release 1.2 moved: the
leaf wires, and with them the top's placement against the slice's new views.
M18's slice gave M13's setup, hold and power.

| target (the specification's limit) | measured | run |
|---|---|---|
| throughput at least 4.0 symbols per cycle | 4.0 | bench run `workload`, sign-off of both levels, M13 |
| sample-to-soft-output latency at most 14 cycles, fixed | 12, asserted constant | bench run `workload`, sign-off of both levels, M13 |
| slice setup at SS with OCV, aging and 28 ps uncertainty, every mode | +15.7 ps | slice sign-off, M18 (as M13) |
| slice hold at SS and FF, aged and fresh, 8 ps uncertainty | +5.5 ps | slice sign-off, M18 (as M13) |
| top setup, every mode and corner | +78.6 ps (M13: +75.8 ps) | top sign-off, M18 |
| top hold, every mode and corner | +0.5 ps at FF in `func` and `shift`, `cap_done_q[3]` to the scan input of `u_engine.u_mac.value_q[31]` (M13: +3.8 ps) | top sign-off, M18 |
| whole cluster timed flat, every mode at SS and FF | setup +15.6 ps, hold +3.0 ps; no unconstrained endpoint or unclocked register in any mode or corner | `make flat-timing`, M13 |
| max transition 80 ps data, 50 ps clock | met at both levels | sign-off of both levels, M13 |
| static IR drop at most 2.5% per rail, shared 1.0% slice and 1.5% top | VDD: slice 3.91 mV (0.62%), top 6.74 mV (1.07%), sum 1.69%; VSS: 3.59 mV (0.57%), 6.17 mV (0.98%), sum 1.55%; percentages of 0.63 V; estimates, since the SRAMs' power is the specification's figure | `make level-report` from both sign-off runs, M13 |
| DRC and LVS | pass at both levels (stock rule classes; LVS by trace, no ASAP7 deck); DRC windows drawn with the default draw and seeds 2 to 15 on the layouts of M9 and M10 (the same): 80 of the slice's 88 windows and 320 of the top's 384, no judged marker | sign-off of both levels and `--only drc --seed N`, M9 and M10; the default draw again in M13 |
| outline at RTL freeze, at most 7,272 um2 (slice) and 37,004 um2 (top), locked goals | 7,271.8 um2 and 37,003.5 um2, both goals pass | sign-off of both levels, M13 |
| placed setup within 5% of 941 ps (-47 ps), func at SS | slice +49.1 ps, top +79.4 ps | placement reports of both levels, M13 |
| about 24,000 cells per slice | 25,962 (HIDDEN1 = 3); the plan gives the reason | slice sign-off, M13 |
| about 14,000 cells in the top | 10,750; the plan gives the reason | top sign-off, M13 |
| utilization 56% in the slice | 56% by the plan's definition (synthesized cells, flops at their scan size, over the core less macros and halos); the placed rows are 67.0% full | `make level-report`, M13 |
| top about 1.6:1, channel at most 10 um | 239.60 x 154.44 um (1.55:1), channel 9.72 um | `make level-report`, M13 |
| SLVT at most 32% of each level's cells | slice 0.1%, top 0.1% | `make level-report`, M13 |
| aged modes carry the aging derate | late cell derate 1.092 in `func` and `shift`, 1.05 in the fresh modes, at both levels | `make level-report`, M13 |
| scan chains at most 1,000 flops | slice 792 max, top 561 max; every chain shifts | `make slice-scan-sim`, `make cluster-scan-sim`, M13 |
| no unknown control output after reset | passes | `make fourstate`, M13 |
| line and branch coverage at least 90% | slice 100% / 100%, top 99.7% / 99.0% | CI and sign-off, M13 |
| mutants caught | slice 29 of 30 and 20 of 20, top 30 of 30 and 20 of 20 | CI and sign-off, M13 |
| clock trunks on M5-M6 (slice), M6-M7 (top), leaves on M2-M4 | clean at both levels: 54 trunk and 354 leaf nets in the slice, 36 and 215 at the top, every trunk laid by script | `make slice-trunks`, `make cluster-trunks`, M13 |
| hand-off package reads back cleanly | one port set across LEF, netlist, Liberty and SDCs; every OpenSTA session clean; no LEF shape past the outline | `make handoff`, M13 |

### Grade g1134 (881 ps)

From run G4 (release 1.1) unless the row names another run. Setup figures are at
881 ps. Run G9's slice (release 1.2) gave the same slice timing (+30.0 / +7.1 ps) and power
(25.94 mW).

| target (the specification's limit) | measured | run |
|---|---|---|
| `core_clk` period at most 0.881 ns in `func` and `func_fresh` (the grade's goal) | 0.881 ns, goal passes at both levels | sign-off of both levels, G4 |
| throughput at least 4.0 symbols per cycle | 4.0 | bench run `workload` at 881 ps, sign-off of both levels, G4 |
| sample-to-soft-output latency at most 14 cycles, fixed | 12, asserted constant | the locked bench at 881 ps, G4 |
| slice setup at SS with OCV, aging and 28 ps uncertainty, every mode | +29.8 ps (`shift1_q` to `act1_q`) | slice sign-off, G4 |
| slice hold at SS and FF, aged and fresh, 8 ps uncertainty | +7.1 ps; from `sum1_q` +11.7 ps (+5.5 ps in g1063) | slice sign-off and `make slice-stage-table`, G4 |
| top setup, every mode and corner | +42.6 ps | top sign-off, G4 |
| top hold, every mode and corner | +8.1 ps; `sample_in` at FF +13.0 ps at the top alone | top sign-off and `make cluster-stage-table`, G4 |
| whole cluster timed flat, every mode at SS and FF | setup +29.8 ps (slice to `scan_out` +33.7 ps), hold +7.1 ps; no unconstrained endpoint or unclocked register | `make flat-timing`, G4 |
| max transition 80 ps data, 50 ps clock | met at both levels, after the slew repair resized four slice drivers | sign-off of both levels, G4 |
| static IR drop at most 2.5% per rail, shared 1.0% slice and 1.5% top | VDD: slice 4.06 mV (0.64%), top 6.96 mV (1.10%), sum 1.75%; VSS: 3.74 mV (0.59%), 6.37 mV (1.01%), sum 1.60%; estimates, as for g1063 | `make level-report`, G4 |
| power | slice 25.94 mW, cluster 115.72 mW (g1063: 24.59 and 109.97), estimates through the SRAMs | sign-off of both levels, G4 |
| DRC and LVS | G4: **not met**, one M3 corner spacing (M3.S.6) in the slice, seen four times at the top, and LVS shorts, one in the slice and one at the top, from the clock leaf wires. G9: pass at both levels (default draw only) | sign-off of both levels, G4 and G9 |
| routing | G4: **not met**, one M2 short and one M3 corner spacing in the slice, two M2 shorts at the top. G8: one M5 corner spacing inside a trunk net at the top. G9: no marker at either level (the top's check failed only on G8's pending row, since emptied) | sign-off of both levels, G4, G8 and G9 |
| outline, at most 7,272 um2 (slice) and 37,004 um2 (top), locked goals | 7,271.8 um2 and 37,003.5 um2, the outline of g1063, both goals pass | sign-off of both levels, G4 |
| SLVT at most 32% of each level's cells | slice 0.9% (292 cells), top 0.3%, the cluster with its slices 0.9% | `make level-report`, G4 |
| clock skew and insertion delay | slice skew 14.3 ps at SS in sign-off; the cluster's insertion delay per corner within 2.5 ps of g1063's (integration notes) | sign-off and the package check, G4 |
| scan chains at most 1,000 flops | every chain shifts at both levels | `make slice-scan-sim`, `make cluster-scan-sim`, G4 |
| no unknown control output after reset | passes | `make fourstate`, G4 |
| line and branch coverage at least 90% | passes at both levels (the RTL and the bench of g1063) | sign-off of both levels, G4 |
| mutants caught | G4: slice 29 of 30 and 20 of 20, top 30 of 30 and 19 of 20 (one control survivor, `u_mac.enable` stuck at 1). With the stall run: top 30 of 30 and 20 of 20 in the grade's draw | sign-off of both levels, G4; `--only design,bench,mutants` on the bench of commit c87024a |
| clock trunks on M5-M6 (slice), M6-M7 (top), leaves on M2-M4 | clean at both levels | `make slice-trunks`, `make cluster-trunks`, G4 |
| hand-off package reads back cleanly, and tells the grades apart | HANDOFF CHECK PASS: LEFs equal to g1063's, library names and `min_period` of the grade, chain period 881 ps; the check fails on a view with g1063's period | `make handoff`, `make handoff-fault`, G4 |

![nne_slice of grade g1134 after routing](runs/img/g1134/nne_slice_route.png)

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

The RTL is frozen at commit c769963, the last commit that changed `rtl/`. After
the freeze an RTL change needs a reason from a report, a review or a failing
test. Coverage of lines and branches runs in CI at both levels.

The outlines at the freeze, derived in `doc/plan.rst` (Sizes and margins), are
locked goals on `die_area_um2` in both levels' limits, and both pass:

| level | die width | die height | die area |
|---|---|---|---|
| `nne_slice` | 101.25 um | 71.82 um | 7,271.8 um2 |
| `nne_cluster` | 239.598 um | 154.44 um | 37,003.5 um2 |

## What is closed and what is open

Closed for both grades: the specification (`doc/interface.rst`, `doc/plan.rst`),
the integration notes (`doc/integration.rst`, with release 1.1's figures), the
review table (`doc/design_review.rst`, with the speed grade's findings S1 to S7),
the bit-exact reference model and its vectors (`model/`, `tests/cases/`), the
whole RTL at full size, frozen, the testbench (twelve runs: the eleven locked
runs and the stall run) and the lane bench of the weight chain, the constraints of
both levels in all four modes with each grade's period, the flow of both levels
from RTL to GDS with the clock trunks laid by script and the leaf wires kept off
other pins' access, the hand-off views with their package check, flat timing, the
trunk report, the level report, the release records, and CI.

Closed for g1063: release 1.1's sign-off of both levels (run M13, commit 91497e9),
with the outline goals and the release bars, and the IR-drop sum per rail. At
HEAD, the slice's sign-off (run M18, also with `--release`).

Closed for g1134: timing at 881 ps at both levels and flat, with no RTL change;
the grade's period goal; the IR-drop sum per rail; the package check against
g1063's views; the sign-off of both levels (run G9, SIGNOFF PASS with `--release`), with release 1.1's leaf-wire misses
gone; the mutant that survived in the grade's draw, now caught by the stall run.

Open, and why release 1.2 is not complete:

- g1063's top has not shown SIGNOFF PASS in one run at the release state. Run
  M18 passed every check of it but routing, which failed only on the pending row
  of M17's marker, now gone; its `--release` run had not ended (the first was
  killed for memory), and `--record` was not run on this build.
- g1063's top hold at FF is thin: +0.5 ps on a scan path (`cap_done_q[3]` to the
  scan input of `u_engine.u_mac.value_q[31]`, run M18, as M17).
- DRC windows of M18 and G9: the default draw only; g1134's seeds to reach
  g1063's coverage were not run.

Open for both grades, and weaknesses that stand without failing a check:

- The SRAM macros have typical views only and no layout in the kit, so they stream
  as outlines, every path through them is an estimate, and the power and IR-drop
  figures take their power from the specification. The integration notes say
  what this leaves for the lane's top to merge or re-time.
- Sign-off's DRC runs on a sample of windows. For g1063, with the default draw and
  seeds 2 to 15 on the layouts of runs M9 and M10, which M13 repeats, it covered 80
  of the slice's 88 windows and 320 of the top's 384, with no judged marker; the
  other 8 and 64 windows were not checked by it. For the layouts of runs M17 and
  G8, see the item on g1134's windows above; M17's windows beyond the default draw
  were not drawn.
- One slice mutant survives: the first layer's compare of the shift with 15,
  its lowest bit stuck at 1, so that a shift of 14 also selects the shift by 15.
  By the specification's arithmetic a first-layer sum lies between -10,976 and
  +11,263 (nine products of 6-bit values and a 12-bit bias), so shifts by 14 and
  by 15 give the same value and no test can tell the mutant apart; sign-off
  reports it as surviving, not as proved equivalent.
- Hold margins are small at the fast corner: for g1063 +3.8 ps at the top's
  sign-off and +3.0 ps in flat timing (`func` at FF) in release 1.1 and +0.5 ps at
  the top and +1.8 ps flat in run M17, for g1134 +8.1 ps and +7.1 ps in run G4 (+4.2 and +3.4 ps in run G8), against 8 ps of hold
  uncertainty that all of them already include.
- LVS is sign-off's trace of the layout against the netlist, since the kit has
  no LVS deck.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only
SIGNOFF PASS from it is signed off. It also needs Yosys (with `read_slang`),
OpenROAD and OpenSTA (`sta`), Verilator, Icarus Verilog, KLayout, GNU make, and Python 3 with NumPy
and pytest, and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME/platforms/asap7`.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command (also `bash .ci/run`): model tests, vector and design-description checks, the lane bench, `signoff run --only lock,design,bench,mutants,coverage` at both levels, the slice through placement with its checks, `signoff run --early` at both levels, and for g1134 `--only lock,design` on both configurations and `--early` on both synthesized netlists |
| `make place` | both levels from RTL through placement, a database after every stage in `build/<level>/` |
| `make slice-finish slice-views` | the slice's clock tree, laid clock trunks, routing with the leaf nets routed first, the routing ECO, fill, GDS, and its LEF and SS, TT and FF Liberty views |
| `make cluster-finish` | the same stages for the top, through fill and GDS |
| `make handoff` | the hand-off views of both levels in the grade's package, `build/handoff_g1063/` or `build/g1134/handoff_g1134/`: GDS, LEF, Liberty per corner (library name and `core_clk` minimum period of the grade), netlist, SPEF and flat SDC per mode, with a manifest; then the package check (`scripts/check_handoff.py`), which reads the package as the receiving team would and fails on a port mismatch, an SDC that names a file, a view of another grade, or any unlisted warning; for g1134 it compares the LEFs with g1063's package, which must be built first, and reports the insertion delays' differences |
| `make handoff-fault` | the package check on a copy whose Liberty view carries the other grade's period, which must fail on exactly that view |
| `make signoff` | both levels rebuilt to GDS, both whole sign-off runs and every own check below; one line a step in `build/signoff_all/summary.txt` |
| `make signoff GRADE=g1134` | the same for the 881 ps grade, in `build/g1134/`, with `signoff/nne_slice_g1134.toml` and `signoff/nne_cluster_g1134.toml`; every target below takes `GRADE` |
| `make slice-stage-table STAGE=routed` | the worst setup path into each pipeline stage, the hold from `sum1_q`, the SLVT share and the clock latency of a placed, tree or routed level (`STAGE=placed`, `cts` or `routed`; `cluster-stage-table` for the top) |
| `bash tests/run_lane_chain.sh` | a leader and three followers of the RTL in Verilator with registers added on the weight chain, programmed by the swap-delay rule of the integration notes; one run with a wrong delay must fail |
| `make flat-timing` | the whole cluster timed flat in OpenSTA from both levels' final netlists and parasitics, one session per mode and corner; fails on any unconstrained endpoint or unclocked register |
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
| `tb/` | the cluster testbench |
| `model/` | reference model, channel, training, vector generator |
| `tests/` | model tests, generated vectors, the four-state bench, the lane bench of the weight chain |
| `constraints/` | SDC by level and mode, and the `core_clk` period of each speed grade |
| `grades/` | a speed grade's own flow settings, by stage |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | sign-off configurations of both grades and the locked limits |
| `scripts/` | the project's own checks and small utilities |
| `runs/` | runs table, run records, report excerpts and pictures |
