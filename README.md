# Crinoid-NNE

Crinoid-NNE is a PAM4 neural-network equalizer cluster for a four-lane 800G
optical DSP, which places it 100 times as one hard macro. Each cluster equalizes
four consecutive symbols of its lane's 100-symbol word per core cycle with four
9-3-4-1 perceptrons (one slice each, duobinary target), captures decimated
records for a decision-directed weight-update engine, and passes new weight sets
to the lane's other clusters over a 24-bit weight chain. It is built on ASAP7 for
1.0625 GHz at SS (0.63 V, 100 C) with a ten-year aging derate, in two levels: the
slice `nne_slice`, hardened once and placed four times, and the top `nne_cluster`.

![nne_cluster after routing](runs/img/nne_cluster_route.png)

The picture is the routed top: the four slices in the quadrants (R0, MX, MY,
R180), the spine with `u_batch` (north) and `u_weights` (south), and the channel
between the north and south slices with the sample pins at its west mouth and the
soft outputs at its east mouth.

## Status

Release 1.0 is commit 09552c4, built from a clean clone in run M10
(`runs/2026-12-21-release-1.0.rst`). `make signoff THREADS=8` rebuilt both levels to
GDS and the hand-off package (HANDOFF CHECK PASS) and gave SIGNOFF PASS at both
levels, `signoff run signoff/nne_slice.toml` (29 checks passed) and
`signoff run signoff/nne_cluster.toml` (30 passed), with the locked limits
compared. `make handoff`, run on its own after it, rebuilt nothing, wrote the
package again and passed its check. `signoff run --release`, which applies the
release bars, gave SIGNOFF PASS at both levels on the same build. Every own check
of `make signoff` passed: the floorplan targets, the scan shift of every chain, the
four-state run, the trunk report of both levels, flat timing and the level report.

Run M10 repeats run M9, a clean clone of commit 5ced727 with the same flow:
netlists and DEFs byte for byte, GDS geometry equal, SPEF equal but for the date
line, the layout pictures byte for byte, and every sign-off figure equal. Sign-off's
DRC was run again with other seeds on the layouts of both runs, and their windows
are counted together (figures below). Every figure below comes from run M10
unless its row names another run. The commits after 09552c4 change only
documents and records. CI (`bash .ci/run`, the test command) passed on a fresh
clone of commit 987a765, which carries these figures, with an empty HOME: 11
passed, 0 failed.

The design is signed off by the specification's rule: both levels give SIGNOFF
PASS, with the release bars too, every own check passes, and `signoff/pending`
is empty. This is the first build in which the clock trunks are laid by script
at both levels (`runs/2026-12-21-trunks-laid.rst`), so the trunk report, which
failed in runs M6 and M7 with the router's trunks, is clean.

To rebuild the release, run `make signoff THREADS=8` in a clean clone (107
minutes on 15 cores in run M10): it builds both levels to GDS, writes the hand-off
package to `build/handoff/` with its check, and runs both sign-off runs and every
own check. `make handoff` alone builds the package and checks it. The `Use`
table below lists the other targets.

## Targets and results

Figures of paths through the SRAMs rest on their typical-only timing views and
are estimates.

| target (the specification's limit) | measured | run |
|---|---|---|
| throughput at least 4.0 symbols per cycle | 4.0 | bench run `workload`, sign-off of both levels, M10 |
| sample-to-soft-output latency at most 14 cycles, fixed | 12, asserted constant | bench run `workload`, sign-off of both levels, M10 |
| slice setup at SS with OCV, aging and 28 ps uncertainty, every mode | +15.7 ps | slice sign-off, M10 |
| slice hold at SS and FF, aged and fresh, 8 ps uncertainty | +5.5 ps | slice sign-off, M10 |
| top setup, every mode and corner | +75.8 ps | top sign-off, M10 |
| top hold, every mode and corner | +3.8 ps | top sign-off, M10 |
| whole cluster timed flat, every mode at SS and FF | setup +15.6 ps, hold +3.0 ps; no unconstrained endpoint or unclocked register in any mode or corner | `make flat-timing`, M10 |
| max transition 80 ps data, 50 ps clock | met at both levels | sign-off of both levels, M10 |
| static IR drop at most 2.5% per rail, shared 1.0% slice and 1.5% top | VDD: slice 3.91 mV (0.62%), top 6.74 mV (1.07%), sum 1.69%; VSS: 3.59 mV (0.57%), 6.17 mV (0.98%), sum 1.55%; percentages of 0.63 V; estimates, since the SRAMs' power is the specification's figure | `make level-report` from both sign-off runs, M10 |
| DRC and LVS | pass at both levels (stock rule classes; LVS by trace, no ASAP7 deck); DRC windows drawn with the default draw and seeds 2 to 15 on the layouts of M9 and M10 (the same): 80 of the slice's 88 windows and 320 of the top's 384, no judged marker | sign-off of both levels and `--only drc --seed N`, M9 and M10 |
| outline at RTL freeze, at most 7,272 um2 (slice) and 37,004 um2 (top), locked goals | 7,271.8 um2 and 37,003.5 um2, both goals pass | sign-off of both levels, M10 |
| placed setup within 5% of 941 ps (-47 ps), func at SS | slice +49.1 ps, top +79.4 ps | placement reports of both levels, M10 |
| about 24,000 cells per slice | 25,962 (HIDDEN1 = 3); the plan gives the reason | slice sign-off, M10 |
| about 14,000 cells in the top | 10,750; the plan gives the reason | top sign-off, M10 |
| utilization 56% in the slice | 56% by the plan's definition (synthesized cells, flops at their scan size, over the core less macros and halos); the placed rows are 67.0% full | `make level-report`, M10 |
| top about 1.6:1, channel at most 10 um | 239.60 x 154.44 um (1.55:1), channel 9.72 um | `make level-report`, M10 |
| SLVT at most 32% of each level's cells | slice 0.1%, top 0.1% | `make level-report`, M10 |
| aged modes carry the aging derate | late cell derate 1.092 in `func` and `shift`, 1.05 in the fresh modes, at both levels | `make level-report`, M10 |
| scan chains at most 1,000 flops | slice 792 max, top 561 max; every chain shifts | `make slice-scan-sim`, `make cluster-scan-sim`, M10 |
| no unknown control output after reset | passes | `make fourstate`, M10 |
| line and branch coverage at least 90% | slice 100% / 100%, top 99.7% / 99.0% | CI and sign-off, M10 |
| mutants caught | slice 29 of 30 and 20 of 20, top 30 of 30 and 20 of 20 | CI and sign-off, M10 |
| clock trunks on M5-M6 (slice), M6-M7 (top), leaves on M2-M4 | clean at both levels: 54 trunk and 354 leaf nets in the slice, 36 and 215 at the top, every trunk laid by script | `make slice-trunks`, `make cluster-trunks`, M10 |
| hand-off package reads back cleanly | one port set across LEF, netlist, Liberty and SDCs; every OpenSTA session clean; no LEF shape past the outline | `make handoff`, M10 |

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

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the integration
notes (`doc/integration.rst`), the review table (`doc/design_review.rst`), the
bit-exact reference model and its vectors (`model/`, `tests/cases/`), the whole
RTL at full size, frozen, the testbench (eleven runs), the constraints of both
levels in all four modes, the flow of both levels from RTL to GDS with the clock
trunks laid by script, the hand-off views with their package check, both levels'
sign-off runs with the outline goals and with the release bars, the trunk report
at both levels, flat timing with every endpoint timed in every mode, the IR-drop
sum of both levels per rail, the release record, and CI (model tests, vector and
design checks, bench, mutants and coverage at both levels, the slice through
placement with its checks, early sign-off at both levels).

Open, and weaknesses that stand without failing a check:

- The SRAM macros have typical views only and no layout in the kit, so they stream
  as outlines, every path through them is an estimate, and the power and IR-drop
  figures take their power from the specification. The integration notes say
  what this leaves for the lane's top to merge or re-time.
- Sign-off's DRC runs on a sample of windows. With the default draw and seeds 2
  to 15 on the layouts of runs M9 and M10, which are the same, it covered 80 of
  the slice's 88 windows and 320 of the top's 384, with no judged marker; the
  other 8 and 64 windows were not checked by it.
- One slice mutant survives: the first layer's compare of the shift with 15,
  its lowest bit stuck at 1, so that a shift of 14 also selects the shift by 15.
  By the specification's arithmetic a first-layer sum lies between -10,976 and
  +11,263 (nine products of 6-bit values and a 12-bit bias), so shifts by 14 and
  by 15 give the same value and no test can tell the mutant apart; sign-off
  reports it as surviving, not as proved equivalent.
- Hold margins are small at the fast corner: +3.8 ps at the top's sign-off and
  +3.0 ps in flat timing (`func` at FF), against 8 ps of hold uncertainty that
  both already include.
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
