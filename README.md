# Lewisia-ZRE

Lewisia-ZRE is the triggered zoom replay engine of a real-time signal analyzer's acquisition ASIC. It writes the live IQ stream (one complex 16-bit sample per cycle at 1.2288 GHz) into a circular history of eight 256x128 SRAM banks, takes trigger events on a 64-bit valid/ready port, and replays each triggered record on one of two channels through a 16-tap, 64-phase polyphase resampler (ratio 1 to 2) to a 32-bit AXI4-Stream port. Setup and coefficients arrive over the chip's register ring. It is one flat block in ASAP7 with 12 SRAM macros, delivered in two revisions with one outline and one set of pins: the base revision, the first stepping, and the final revision, which adds IQ gain and phase correction with DC removal on each channel's output. The base revision also comes as a fast grade for a clk of 1.47456 GHz, in the same outline and pins.

This is release 1.4, built from commit 40db5b2 and run through sign-off there. Releases 1.3 (f980212), 1.2 (ab0ea07), 1.1 (57e384c) and 1.0 (c4b957d) rebuild with `make signoff` on a checkout of their commits, beside the current locked limits, once the fast grade's limits file is copied in (Building older releases, below). For 1.4 only the lock check of a 1.3 checkout was run that way, not make signoff.

Since release 1.3 both revisions carry spare cells, and each has a metal fix: metal fix 1 adds the register RECORD_MISSES and a fix count in ID, made on the metal and via masks alone from the spares. Release 1.4 adds the fast grade, the base revision's function at 1.47456 GHz (678.1 ps) with the base's register map, ID, outline, pins and abstract, and two more pipeline stages in each resampler. So five layouts are signed off:

| Configuration | clk | ID | Sign-off configuration | Verdict, release run |
|---|---|---|---|---|
| Base | 1.2288 GHz | 0x5A524501 | signoff/lewisia_zre.toml | SIGNOFF PASS, release bars |
| Base, metal fix 1 | 1.2288 GHz | 0x5A524511 | signoff/lewisia_zre_eco1.toml | SIGNOFF PASS, release bars |
| Final | 1.2288 GHz | 0x5A524502 | signoff/lewisia_zre_final.toml | SIGNOFF PASS, release bars |
| Final, metal fix 1 | 1.2288 GHz | 0x5A524512 | signoff/lewisia_zre_final_eco1.toml | SIGNOFF PASS, release bars |
| Fast grade | 1.47456 GHz | 0x5A524501 | signoff/lewisia_zre_fast.toml | SIGNOFF PASS, release bars |

The block does not tell the two grades apart: the chip must know which one it carries (doc/integration.rst, Fast grade).

![Spare cell clusters of the base revision](doc/layout_spares.png)

The placed base revision with its 21 spare clusters in yellow: the bank band of four facing pairs along the south edge, the four coefficient macros along the north edge at the east end, replay pins on the east edge, capture and trigger pins on the west, ring, clock and scan pins on the north. Two clusters stand at the register crossing in the middle of the east half, the others at the register groups that a late fix most likely touches and where they reach every such register within 40 um. doc/layout_fix1.png shows the nets that metal fix 1 routed, doc/layout_placed_final.png the final revision's registers by unit, and doc/layout_placed_fast.png and doc/layout_routed_fast.png the fast grade, placed by unit and routed.

## Status

All five are signed off. `SIGNOFF_RELEASE=1 make signoff` on a clean checkout of the release commit, 40db5b2, rebuilt both revisions and the fast grade to GDS, made metal fix 1 on each revision's signed-off layout, judged all five by the release bars (`signoff run --release`) and gave SIGNOFF PASS for each with its power goal, and every one of our own checks passed (runs/release_1_4.rst). The four configurations of 1.3 came out with the final DEFs of 1.3, byte for byte. The fast grade has the pins, outline and abstract of the base, and meets every target at 678.1 ps.

The RTL of the base revision was frozen at 94b6a4c and changed after freeze twice: for the packed arrays of 1.1 and for the clock gates of 1.2. The final revision is that RTL and its testbench with the patch eco/final.patch, metal fix 1 adds eco/record_misses.patch to the base and eco/record_misses_final.patch to the final revision, and the fast grade is the base with eco/fast.patch, which leaves the testbench as it is. make applies them to copies in build/final, build/eco1, build/final_eco1 and build/fast, so every configuration builds from one checkout.

## Targets and results

Figures are from `SIGNOFF_RELEASE=1 make signoff` on a clean checkout of 40db5b2, the release run of 1.4, unless the row names another run. For the four configurations of 1.3 the sign-off figures equal those of 1.3's release run, and for the fast grade those of its recording run, and our clock check reads the base 0.1 ps apart from 1.3 on the same layout (runs/release_1_4.rst). runs/fast_grade.rst sets the grade beside the base. Timing is at SS (0.63 V, 100 C) with 5% OCV and 25 ps setup uncertainty, hold at FF. Power is at TT on the sustained part of the bench's workload run.

| Target | Specification | Base | Base, metal fix 1 | Final | Final, metal fix 1 | Fast grade |
|---|---|---|---|---|---|---|
| Main clock | 1.2288 GHz (813.8 ps); fast grade 1.47456 GHz (678.1 ps) | setup +26.2 ps func, +157.6 ps shift; hold +7.0 ps | setup +26.2 ps func, +116.0 ps shift; hold +6.9 ps | setup +24.9 ps func, +131.8 ps shift; hold +9.8 ps | setup +24.9 ps func, +60.0 ps shift; hold +9.8 ps | setup +4.7 ps func, +59.3 ps shift; hold +9.1 ps |
| Port budgets outside | 325 ps capture, 405 ps trigger, 365 ps replay, in both grades | met | met | met | met | met, worst port setup +4.7 ps (trig_data) |
| Power | 56 mW base, 57 mW final, 68 mW fast grade (sign-off goals) | 54.1 mW | 54.1 mW | 54.7 mW | 54.7 mW | 67.2 mW |
| Throughput | at most 16 tap-cycles per output | 16 | 16 | 16 | 16 | 16 (8 cycles an output at 2 taps a cycle) |
| Size | about 48,000 cells, final about 8% more | 44,949 cells synthesized | 45,224 cells synthesized from the patched RTL | 50,113 cells (+11.5%) | 50,320 cells synthesized from the patched RTL | 47,481 cells (+5.6%) |
| Records bit-exact to the reference model | the sustained two-channel workload | all 11 bench runs pass on the RTL, the synthesized and final netlists | 12 runs, one of them for RECORD_MISSES | all 12 runs | 12 runs, RECORD_MISSES after the correction run in one of them | the base's 11 runs at 678.1 ps |
| Outline and pins | die 33,727 um2, pins of release 1.0 | abstract equal to 1.2's | equal to its parent's (frozen), abstract equal to 1.2's | the same | the same | equal to the base's (frozen), abstract equal to 1.2's |
| Spare cells | 1 to 2% of cell area, a cluster within 40 um of each listed register group | 21 clusters, 1,239 cells, 143.6 um2 (1.9%), farthest register 37.8 um | 85 spares used | the same, farthest 33.0 um | 89 spares used | the same plan, farthest 36.3 um |
| Metal-only fix | no cell added, removed, moved or resized | | 0 cells added, removed, resized or moved; 188 nets rerouted | | 0 cells added, removed, resized or moved; 221 nets rerouted | |
| Utilization of the placed scan netlist | base 51%, final about 55%, fast grade 53% | 50.8%, 51.7% with spares | the parent's | 55.5%, 56.5% with spares | the parent's | 54.0%, 54.9% with spares |
| Region density (R9) | below 65% at placement with hold repair (base strips 59.6%) | channels 55.3 to 57.3%, strips 58.1 to 58.9% | the parent's | channels 60.2 to 61.5%, strips 62.9 to 64.2% | the parent's | channels 57.3 to 60.6%, strips 61.3 to 62.2% |
| Insertion delay and skew | at most 350 ps and 80 ps at every flip-flop and macro clock pin, mean at SS 270 to 350 ps | SS 270.4 to 313.9 ps, mean 288.4 ps, skew 43.5 ps; FF skew 31.3 ps | the parent's tree | SS 273.9 to 316.5 ps, mean 293.1 ps, skew 42.6 ps; FF skew 40.7 ps | the parent's tree | SS 272.2 to 311.8 ps, mean 287.1 ps, skew 39.5 ps; FF skew 31.4 ps |
| SLVT share | at most 25% of cells | 9.5% | the parent's | 10.0% | the parent's | 10.4% |
| Static IR drop | 3% per rail | 1.56% | 1.56% | 1.64% | 1.64% | 1.87% |
| Routing, DRC and LVS | no violation | none | none | none | none | none |
| Sign-off | SIGNOFF PASS in both modes at every corner | PASS | PASS | PASS | PASS | PASS |

The fixed revisions have their parent's cells and clock tree, so the placement figures are the parent's. Insertion delay and skew come from our clock check on the final layouts, which measures every flip-flop and macro clock pin (the release run's logs). The static drop assumes a bump every 50 um on each rail (runs/feed_pitch.rst, not repeated since 1.3).

## What is closed and what is open

Closed: the specification of every revision and of the fast grade, the design reviews (doc/design_review.rst, D rows for the final drop, C rows for changes after RTL freeze, E rows for the spares and metal fix 1, G and F rows for the fast grade), the RTL, testbench and reference model of every revision, the fast grade's RTL patch from the trial's late classes, the flow from synthesis to GDS with scan, spare cells, clock tree, routing, an ECO stage and the metal fix stage, one flow for every configuration, the pins of 1.0 kept by table and fixed in the floorplan, the power recovery of 1.2, SIGNOFF PASS for all five, our own checks on all five, the worst-path and capture reports, the hand-off views of all five with their read-back (`make handoff`), CI for every configuration, the 8.5 ps that the worst-path report read low at the final revision's coefficient macro gates (tools/README.rst), and the 10 to 32 ps by which the router's timer reads output ports worse than sign-off (runs/fast_grade.rst, Output ports).

Open:

- A locked limit that misstates the specification: cells = 96000 against about 48,000, in both limits files (signoff/pending, locked_limit_cells).
- The bench can still see rst_n fall exactly on the falling clk edge where it samples the outputs, which another simulator could order the other way (runs/bench_resets.rst, Not run).
- The SRAM wrappers' assertion and the register file's set_wins assertion are checked in every bench run of our simulator (`make sim-bench`, CI). Sign-off's bench runs compile the RTL without assertions, so they do not check them.
- The router's timer reads output ports 10 to 32 ps worse than sign-off, because it derates the reference register's clock on the capture side. The flow's repair is therefore pessimistic on outputs. The records use sign-off's figures.
- Metal fix 1 changes wires on M1 to M7. Holding M6 and M7 would need the touched nets' old wires kept and only new branches added, which the fix stage does not do (runs/metal_fix_1.rst).
- The fast grade's setup margin is 4.7 ps, at the trigger's input registers, whose inputs carry hold buffers against the port's 0 ps minimum delay. Giving those registers an earlier branch of the tree was not tried. None of the 30 mutants that sign-off drew in the grade fell in its changed logic, which the bench's bit-exact comparison of every output covers instead.

## Sign-off and our own checks

The sign-off command `signoff` judges every result, with the five configurations above, which share signoff/lewisia_zre.common.toml. Each names its own modes, since a grade's constraints hold its clk period (constraints/lewisia_zre.period.sdc and constraints/lewisia_zre_fast.period.sdc), and includes its grade's locked limits. Our own scripts cover only what it does not measure, and make signoff runs each of them on all five:

| Check | Script | Target |
|---|---|---|
| Scan flush through all 16 chains in shift mode | checks/scan_flush_tb.sv | `make scan-flush NETLIST=...` |
| Four-state reset: no control output unknown after reset | checks/reset_x_tb.sv | `make reset-check NETLIST=...` |
| Insertion delay, mean arrival and skew at every flip-flop and macro clock pin, each corner, and each macro clock pin behind a gate enabled by its own ce_in | checks/clock_check.tcl | `make layout-clock-check` |
| Utilization of the placed scan netlist with and without spares, region density, SLVT share, pin sides and layers, macro orientation, routing layers, chains, and the spare cells against their plan (count by kind, clusters, ties, reach from each register group, clocks) | checks/floorplan_check.tcl | `make layout-check`, `make layout-final-check` |
| Equivalence of the final netlist with the RTL, a second proof beside the sign-off's RTL comparison; a metal fix's spare flip-flops are paired with their registers through the fix's map | tools/eqcheck.py | `make equiv NETLIST=...` |
| Read-back of the hand-off views: every pin of the final DEF FIXED, abstract and GDS against the final DEF, every pin against the pin assignment table, final pins against the base, each timing view in a small top within 40 ps of the flat sign-off | checks/views_check.py, checks/views_timing.py | `make views-check` |

Each was seen to fail once on a bad input (runs/reset_check.rst, runs/scan_flush.rst, runs/layout_route.rst for the clock check, runs/layout_first_netlist.rst and runs/layout_flipped.rst for the floorplan check, runs/spare_cells.rst for its spare part, runs/final_revision.rst, runs/release_1_1.rst and runs/release_1_2.rst for the read-back, runs/power_recovery.rst for the macro gates of the clock check, runs/metal_fix_1.rst for the register map of the equivalence proof). The other configurations' targets are reached as final-TARGET, eco1-TARGET, final-eco1-TARGET and fast-TARGET (`make final-layout-check`, `make eco1-equiv`, `make fast-layout-final`, and so on).

`make signoff` (scripts/signoff.sh) rebuilds both revisions from a clean checkout, base first: synthesis, layout to GDS with the spares and the ECO stage, our own checks, the sign-off command, the worst-path, capture and port reports (`make layout-paths`, `make layout-capture`, `make layout-port-compare`), the hand-off views and their read-back. It then makes metal fix 1 on each revision's layout and runs the same checks on the fixed layouts, but the placement checks, and last builds the fast grade as it builds a revision. It lists every verdict with the commit in build/signoff/summary.txt. `SIGNOFF_RECORD=1 make signoff` also records the figures of all five in runs/signoff.csv, and `SIGNOFF_RELEASE=1 make signoff` judges each by the release bars (`signoff run --release`).

## Building and testing

The test command is `bash .ci/run`, which CI runs on every landing in 12 to 14 minutes (36 of 36 steps in 743 s and 842 s on two fresh clones with an empty HOME and no other run on the machine, runs/release_1_4.rst). It runs four blocks side by side, each pinned to cores of its own: the base revision, the final revision and the fast grade on four cores each, and both metal fixes on three. For the base, the final revision and the fast grade it runs the sign-off command's function checks (`--only lock,design,bench,coverage,mutants`), every bench run in the four-state simulator, the resets run over seeds 1 to 20, synthesis, the layout through global placement with its checks (the spare clusters among them), the equivalence proof, the reset check and the scan flush of the placed netlist, and the early sign-off on the placed DEF. For metal fix 1 of each revision it runs every bench run in the simulator, among them the two RECORD_MISSES runs, synthesis of the patched RTL and its equivalence proof. It prints each block's log in turn and ends with a line of passed and failed steps over all blocks. The layout beyond global placement, the metal fix itself, the whole sign-off of every configuration and the hand-off run in make signoff only.

Other targets: `make handoff` (the views of all five in build/handoff), `make fast-source` and `make fast-patch` (the fast grade's sources from the patch and back), `make fast-layout-classes CLASSES_STAGE=detail` (late endpoints by class at a stage, scripts/path_classes.py), `make layout-port-compare` (port slack in the router's timer beside sign-off's), `make eco1-source`, `make eco1-patch` and their final-eco1 twins (the metal fix's sources from the patch and back), `make layout-spares-picture`, `make eco1-layout-fix-picture`, `make sim-seeds TEST=NAME SEEDS=...` (one bench run over several seeds), `make pin-table PIN_TABLE_DEF=...` (the pin assignment table from a final DEF), `make final-source` and `make final-patch` (the final revision's sources from the patch and back), `make synth-taps`, `make synth-timing`, `make layout`, `make layout-final`, `make layout-picture`, `make model` (the protocol models, outside CI), `make early`. scripts/slack_classes.py lists sign-off's setup or hold slack by register class from a run's timing table.

The project needs the installed sign-off command `signoff`, which judges every result, and the tools listed in tools/README.rst, which says which tool runs each step. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`. build/ holds every generated file and is not committed.

## Building older releases

Sign-off's lock check wants an equal copy of every locked limits file, and release 1.4 added signoff/lewisia_zre_fast.limits.toml. A clean checkout of 1.3 or earlier therefore fails the lock check beside the current locked limits. Copy that one file from a checkout of 1.4 or later into the older checkout's signoff/ folder before `make signoff`. The older configurations do not read it, so nothing else changes. On a clean checkout of 1.3 (f980212) the lock check failed without the file and passed with it (runs/release_1_4.rst).

## Documents

- doc/specification.rst: the design, its sizes and margins, floorplan, clocking, the final revision and the fast grade
- doc/interface.rst: ports, resets, records, IQ correction, the ring protocol and the register map
- doc/integration.rst: notes for the chip team, the two revisions, metal fix 1, the fast grade and the hand-off views
- doc/design_review.rst: the review table
- doc/protocol_model.rst: the protocol models and what they found
- tb/README.rst: the test plan (the other revisions' are in their patches)
- runs/: the table of runs and a record of each run that decided something
