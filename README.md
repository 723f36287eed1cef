# Lewisia-ZRE

Lewisia-ZRE is the triggered zoom replay engine of a real-time signal analyzer's acquisition ASIC. It writes the live IQ stream (one complex 16-bit sample per cycle at 1.2288 GHz) into a circular history of eight 256x128 SRAM banks, takes trigger events on a 64-bit valid/ready port, and replays each triggered record on one of two channels through a 16-tap, 64-phase polyphase resampler (ratio 1 to 2) to a 32-bit AXI4-Stream port. Setup and coefficients arrive over the chip's register ring. It is one flat block in ASAP7 with 12 SRAM macros, delivered in two revisions with one outline and one set of pins: the base revision, the first stepping, and the final revision, which adds IQ gain and phase correction with DC removal on each channel's output.

This is release 1.1, built from commit 57e384c and run through sign-off there. Release 1.0 was c4b957d.

![Placed layout of the final revision](doc/layout_placed_final.png)

The placed final revision: the bank band of four facing pairs along the south edge, the four coefficient macros along the north edge at the east end, replay pins on the east edge, capture and trigger pins on the west, ring, clock and scan pins on the north. Registers are coloured by unit (capture red, history green, trigger orange, channel 0 blue, channel 1 cyan, ring purple, correction units yellow). Synthesis names the logic between registers flat, so it is grey. doc/layout_placed.png shows the base revision, doc/layout_routed.png its routed layout.

## Status

Both revisions are signed off. `make signoff` on a clean checkout of the release commit, 57e384c, rebuilt both revisions to GDS and gave SIGNOFF PASS for each, and every one of our own checks passed. `signoff run --release` passed on both configurations as well (runs/release_1_1.rst). Release 1.1 fixed the RTL comparison that kept 1.0 open: four register arrays are packed vectors now, so every tool names their bits alike (doc/design_review.rst, C1). The pins are those of 1.0, placed from a pin assignment table (flow/lewisia_zre.pins.csv), and the abstracts are unchanged.

The RTL of the base revision was frozen at 94b6a4c and changed after freeze once, for the packed arrays. The final revision is that RTL and its testbench with the patch eco/final.patch, which make applies to a copy in build/final, so both revisions build from one checkout.

## Targets and results

Figures are from `make signoff` on a clean checkout of 57e384c, the release run of 1.1 (runs/release_1_1.rst), unless the row names another run. runs/release_1_1.rst sets them beside those of 1.0. Timing is at SS (0.63 V, 100 C) with 5% OCV and 25 ps setup uncertainty, hold at FF.

| Target | Specification | Base revision | Final revision |
|---|---|---|---|
| Main clock | 1.2288 GHz (813.8 ps) | setup +30.4 ps func, +181.0 ps shift; hold +7.8 ps; TNS 0 | setup +34.0 ps func, +125.3 ps shift; hold +7.5 ps; TNS 0 |
| Port hold | 0 ps minimum delay outside | at least +23.0 ps at every port | at least +26.9 ps |
| Size | about 48,000 cells, final about 8% more | 45,040 cells synthesized | 50,635 cells (+12.4%) |
| Throughput | one output every 16/TAPS_PER_CYCLE cycles, tap-cycles per output at most 16 | 8.0 cycles per output at TAPS_PER_CYCLE 2 (bench run `workload`) | 8.0, the same |
| Records bit-exact to the reference model | the sustained two-channel workload | all 11 bench runs pass on the RTL and on the synthesized and final netlists | all 12 runs pass (correction terms non-trivial in the workload) |
| Coverage | 90% of lines and branches | 99.6% of lines, 99.2% of branches | 99.6%, 99.3% |
| Mutants | 85% of 30 drawn, 70% of 20 in control logic | 27 of 30, 20 of 20 | 27 of 30, 20 of 20 (the draw holds two mutants of the correction) |
| RTL comparison | the final netlist matches the RTL | passed, 296 points on random cycles (multipliers) | passed, 411 |
| Outline | die at most 33,727 um2, final equal to base pin by pin | 33,727 um2 | the same die, core and every pin (sign-off frozen check and our read-back) |
| Pins | those of release 1.0 | every pin as in the pin table, abstract equal to 1.0's | the same |
| Utilization of the placed scan netlist | base 51%, final about 55% | 50.8% | 55.8% |
| Region density (R9) | each region below 65% at placement with hold repair | bank channels 54.3 to 56.1%, strips 57.2 to 57.8% | bank channels 58.3 to 60.0%, strips 62.6 to 63.2% |
| Insertion delay and skew | at most 350 ps and 80 ps at every flip-flop and macro clock pin, mean at SS 270 to 350 ps | SS 297.0 to 328.5 ps, mean 309.5 ps, skew 31.5 ps; FF skew 26.0 ps | SS 308.9 to 340.0 ps, mean 322.2 ps, skew 31.1 ps; FF skew 21.9 ps |
| SLVT share | at most 25% of cells | 8.9% of the final layout | 10.4% |
| Routing, DRC and LVS | no violation | none | none |
| Pin sides | capture and trigger west, replay east, ring, clocks and scan north, M4 to M7 | met | met |
| Static IR drop | 3% per rail | 2.26% worst rail at 89.2 mW | 2.29% at 89.6 mW |
| Sign-off | SIGNOFF PASS in both modes at every corner | PASS | PASS |

The static drop assumes a bump every 50 um on each rail. It still meets 3% at 55 um and misses at 60 um (runs/feed_pitch.rst, drop check alone on the base layout).

## What is closed and what is open

Closed: the specification of both revisions, the design reviews (doc/design_review.rst, D rows for the final drop, C rows for changes after RTL freeze), the RTL, testbench and reference model of both revisions, the flow from synthesis to GDS with scan, clock tree, routing and an ECO stage, one flow for both revisions, the pins of 1.0 kept by table, SIGNOFF PASS for both revisions, our own checks on both revisions, the worst-path and capture reports, the hand-off views of both revisions with their read-back (`make handoff`), and CI for both revisions.

Open:

- A locked limit that misstates the specification: cells = 96000 against about 48,000 (signoff/pending, locked_limit_cells).
- The bench can still see rst_n fall exactly on the falling clk edge where it samples the outputs, which another simulator could order the other way (runs/bench_resets.rst, Not run).
- The specification says that the read returns leave the pair channels and run east. In the layout they leave to the north and run west to the word buffers in the north-west, as read from the placed registers only (runs/capture_placement.rst). That sentence of the specification was left as it is.

## Sign-off and our own checks

The sign-off command `signoff` judges every result, with signoff/lewisia_zre.toml for the base and signoff/lewisia_zre_final.toml for the final revision, which share signoff/lewisia_zre.common.toml and the locked limits. Our own scripts cover only what it does not measure, and make signoff runs each of them on both revisions:

| Check | Script | Target |
|---|---|---|
| Scan flush through all 16 chains in shift mode | checks/scan_flush_tb.sv | `make scan-flush NETLIST=...` |
| Four-state reset: no control output unknown after reset | checks/reset_x_tb.sv | `make reset-check NETLIST=...` |
| Insertion delay, mean arrival and skew at every flip-flop and macro clock pin, each corner | checks/clock_check.tcl | `make layout-clock-check` |
| Utilization of the placed scan netlist, region density, SLVT share, pin sides and layers, macro orientation, routing layers, chains | checks/floorplan_check.tcl | `make layout-check`, `make layout-final-check` |
| Equivalence of the final netlist with the RTL, a second proof beside the sign-off's RTL comparison | tools/eqcheck.py | `make equiv NETLIST=...` |
| Read-back of the hand-off views: abstract and GDS against the final DEF, every pin against the pin assignment table, final pins against the base, each timing view in a small top within 40 ps of the flat sign-off | checks/views_check.py, checks/views_timing.py | `make views-check` |

Each was seen to fail once on a bad input (runs/reset_check.rst, runs/scan_flush.rst, runs/layout_route.rst for the clock check, runs/layout_first_netlist.rst and runs/layout_flipped.rst for the floorplan check, runs/final_revision.rst and runs/release_1_1.rst for the read-back). The final revision's targets are reached as final-TARGET (`make final-layout-check`, and so on).

`make signoff` (scripts/signoff.sh) rebuilds both revisions from a clean checkout, base first: synthesis, layout to GDS with the ECO stage, our own checks, the sign-off command, the worst-path and capture reports (`make layout-paths`, `make layout-capture`), the hand-off views and their read-back. It lists every verdict with the commit in build/signoff/summary.txt. `SIGNOFF_RECORD=1 make signoff` also records the figures of both revisions in runs/signoff.csv.

## Building and testing

The test command is `bash .ci/run`, which CI runs on every landing in about 16 minutes (927 s, 19 of 19 steps, on a fresh clone of 9603a41 with an empty HOME). For each revision, base first, it runs the sign-off command's function checks (`--only lock,design,bench,coverage,mutants`), every bench run in the four-state simulator, the resets run over seeds 1 to 20, synthesis, the layout through global placement with its checks, the equivalence proof, the reset check and the scan flush of the placed netlist, and the early sign-off on the placed DEF. It ends with a line of passed and failed steps. The layout beyond global placement, the whole sign-off and the hand-off run in make signoff only.

Other targets: `make handoff` (the views of both revisions in build/handoff), `make sim-seeds TEST=NAME SEEDS=...` (one bench run over several seeds), `make pin-table PIN_TABLE_DEF=...` (the pin assignment table from a final DEF), `make final-source` and `make final-patch` (the final revision's sources from the patch and back), `make synth-taps`, `make synth-timing`, `make layout`, `make layout-final`, `make layout-picture`, `make model` (the protocol models, outside CI), `make early`.

The project needs the installed sign-off command `signoff`, which judges every result, and the tools listed in tools/README.rst, which says which tool runs each step. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`. build/ holds every generated file and is not committed.

## Documents

- doc/specification.rst: the design, its sizes and margins, floorplan, clocking and the final revision
- doc/interface.rst: ports, resets, records, IQ correction, the ring protocol and the register map
- doc/integration.rst: notes for the chip team, the two revisions and the hand-off views
- doc/design_review.rst: the review table
- doc/protocol_model.rst: the protocol models and what they found
- tb/README.rst: the test plan (the final revision's is in the patch)
- runs/: the table of runs and a record of each run that decided something
