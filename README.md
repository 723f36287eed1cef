# Lewisia-ZRE

Lewisia-ZRE is the triggered zoom replay engine of a real-time signal analyzer's acquisition ASIC. It writes the live IQ stream (one complex 16-bit sample per cycle at 1.2288 GHz) into a circular history of eight 256x128 SRAM banks, takes trigger events on a 64-bit valid/ready port, and replays each triggered record on one of two channels through a 16-tap, 64-phase polyphase resampler (ratio 1 to 2) to a 32-bit AXI4-Stream port. Setup and coefficients arrive over the chip's register ring. It is one flat block in ASAP7 with 12 SRAM macros.

![Routed layout](doc/layout_routed.png)

The picture shows the signed-off layout: the bank band of four facing pairs along the south edge, each bank flipped so that its read data leaves at the north end of its channel, the four coefficient macros along the north edge at the east end, and the logic between them.

## Status

The base revision is signed off: `make signoff` on a clean checkout of 5d20555 gave SIGNOFF PASS (27 checks passed) and every one of our own checks passed (runs/layout_flipped.rst, figures in runs/signoff.csv). A repeat on a clean checkout of 8860ca3 gave the same figures and passed the record check too (28 checks). The final RTL drop has not been started.

RTL freeze: the RTL (rtl/ and the macro models in sim/) is frozen at 94b6a4c, its last change. From here on an RTL change needs a reason from a report, a review or a failing test, named in its commit.

The outline is frozen with it. It was sized on the placed scan netlist, not on the synthesized one (R10):

| Item | Value |
|---|---|
| Die | 216.864 x 155.520 um, die_area_um2 = 33,727 |
| Core | 212.544 x 151.200 um (32,137 um2), 2.16 um inside the die on every side |
| Macros | 17,460.2 um2, so 14,676.4 um2 of core is left for cells |
| Synthesized cell area | 6,770.3 um2 (46.1% of that) |
| Scan netlist cell area, after the flop swap | 7,529.5 um2 (51.3%) |
| Final drop, correction-logic trial | 8,219.3 um2 (56.0%), every region under its budget (runs/correction_trial.rst) |

## Targets and results

Figures are from the run named in each row. Timing is at SS (0.63 V, 100 C) with 5% OCV and 25 ps setup uncertainty. "make signoff" means the run on a clean checkout of 5d20555.

| Target | Specification | Result | Run |
|---|---|---|---|
| Main clock | 1.2288 GHz (813.8 ps) | setup WNS +25.9 ps func SS, +116.5 ps shift SS; hold WNS +7.9 ps at FF; TNS 0 | make signoff |
| Size | about 48,000 cells | 45,962 cells synthesized at TAPS_PER_CYCLE 2 (42,807 at 1, 55,600 at 4) | `make synth-taps`, 9e2078e (runs/synth_taps.rst), same count in make signoff |
| Throughput | one output every 16/TAPS_PER_CYCLE cycles, tap-cycles per output at most 16 | 8.0 cycles per output at TAPS_PER_CYCLE 2, so 16 tap-cycles per output | make signoff (bench run `workload`) |
| Records bit-exact to the reference model | every record of the sustained two-channel workload | all 11 bench runs pass on the RTL and on the synthesized and final netlists | make signoff (bench, gatesim) |
| Coverage | 90% of lines and branches | 99.6% of lines, 99.2% of branches | `signoff run --only coverage`, ce0eadf; passes in make signoff |
| Mutants | 85% of 30 drawn, 70% of 20 in control logic | 27 of 30 (90%), 20 of 20 (100%); the three left cannot be seen at the ports (tb/README.rst) | make signoff |
| Utilization of the placed scan netlist | 51% | 51.3% | make signoff (floorplan check) |
| Region density (R9) | each region below 65% at the final drop | base: 58.4 to 60.2% in the bank channels and 56.9 to 57.4% in the strips with a hold repair trial; final drop trial: at most 64.8% | make signoff (floorplan check of the hold trial); runs/correction_trial.rst |
| Insertion delay and skew | at most 350 ps and 80 ps at every flip-flop and macro clock pin, mean at SS 270 to 350 ps | SS 288.3 to 313.9 ps, mean 296.4 ps, skew 25.6 ps; FF 164.3 to 187.5 ps, skew 23.2 ps; macros included | make signoff (clock check) |
| SLVT share | at most 25% of cells | 9.1% (5,072 of 55,964 cells of the final layout) | make signoff (floorplan check of the final DEF) |
| Global-route overflow | none | none | make signoff |
| Routing, DRC and LVS | no violation | none | make signoff |
| Pins | capture and trigger west, replay east, ring, clocks and scan north, M4 to M7 | met | make signoff (floorplan check of the final DEF) |
| Static IR drop | 3% per rail | 1.04% on VDD, 2.26% on VSS at 89.5 mW, fed at bumps 50 um apart on each rail | make signoff |
| Sign-off | SIGNOFF PASS in both modes at every corner | SIGNOFF PASS | make signoff |

## What is closed and what is open

Closed for the base revision: the specification (doc/), the protocol models, the RTL at full size and its freeze, the testbench with its reference model, coverage and the mutant check, synthesis and the choice of TAPS_PER_CYCLE, the constraints of both modes, the whole flow from floorplan to GDS with scan, clock tree, routing and an ECO stage on the extracted layout, the frozen outline, our own checks, the hand-off views (`make layout-views`) and a signed-off layout.

Open: the final RTL drop (IQ correction, to come as a patch in eco/ with its own sign-off configuration), and the hand-off of both revisions. signoff/pending lists one item, a locked limit that misstates the specification (cells = 96000 against about 48,000).

The block is flat, so no timing across a hierarchy of hardened partitions applies.

## Sign-off and our own checks

The sign-off command `signoff` judges every result with `signoff/lewisia_zre.toml`. Our own scripts cover only what it does not measure:

| Check | Script | Target |
|---|---|---|
| Scan flush through all 16 chains in shift mode | checks/scan_flush_tb.sv | `make scan-flush NETLIST=...` |
| Four-state reset: no control output unknown after reset | checks/reset_x_tb.sv | `make reset-check NETLIST=...` |
| Insertion delay, mean arrival and skew at every flip-flop and macro clock pin, each corner | checks/clock_check.tcl | `make layout-clock-check` |
| Utilization of the placed scan netlist, region density, SLVT share, pin sides and layers, macro orientation, routing layers, chains | checks/floorplan_check.tcl | `make layout-check` (placement and hold trial), `make layout-final-check` (final DEF, region densities reported only) |

Each was seen to fail once on a bad input (runs/reset_check.rst, runs/scan_flush.rst, runs/layout_route.rst for the clock check, runs/layout_first_netlist.rst for macro orientation, keep-outs and pin sides, runs/layout_flipped.rst for the SLVT and routing-layer tests).

`make signoff` rebuilds the level from a clean checkout (synthesis, layout to GDS with the ECO stage, clock check), runs our own checks and the sign-off command, writes the hand-off views, and lists every verdict with the commit in build/signoff/summary.txt. `SIGNOFF_RECORD=1 make signoff` also records the figures in runs/signoff.csv.

## Building and testing

The test command is `bash .ci/run`, which CI runs on every landing in about ten minutes. It runs, in order:

- the sign-off command's function checks, `signoff run signoff/lewisia_zre.toml --only lock,design,bench,coverage,mutants`
- every bench run in the four-state simulator, `make sim-bench`
- synthesis, `make synth`
- the layout through global placement with its checks, `make layout-ci`
- the equivalence proof of the placed netlist, `make equiv NETLIST=build/layout_ci/place.v`
- the four-state reset check and the scan flush of the placed netlist, `make reset-check` and `make scan-flush` with the same NETLIST
- the early sign-off on the placed DEF, `signoff run signoff/lewisia_zre.toml --early build/layout_ci/place.def`

and ends with a line of passed and failed steps.

Other targets: `make signoff` (above), `make synth-taps`, `make synth-timing`, `make layout` (floorplan to detailed placement with reports and checks), `make layout-final` (clock tree, routing, the ECO stage, final DEF, GDS and the clock check), `make layout-final-check`, `make layout-views` (abstract LEF and a timing model for SS, TT and FF, each corner in a session of its own), `make model` (the protocol models, outside CI), `make early`.

The project needs the installed sign-off command `signoff`, which judges every result, and the tools listed in tools/README.rst, which says which tool runs each step. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`. build/ holds every generated file and is not committed.

## Documents

- doc/specification.rst: the design, its sizes and margins, floorplan and clocking
- doc/interface.rst: ports, resets, records, the ring protocol and the register map
- doc/integration.rst: notes for the chip team
- doc/design_review.rst: the review table
- doc/protocol_model.rst: the protocol models and what they found
- tb/README.rst: the test plan
- runs/: the table of runs and a record of each run that decided something
