# Lewisia-ZRE

Lewisia-ZRE is the triggered zoom replay engine of a real-time signal analyzer's acquisition ASIC. It writes the live IQ stream (one complex 16-bit sample per cycle at 1.2288 GHz) into a circular history of eight 256x128 SRAM banks, takes trigger events on a 64-bit valid/ready port, and replays each triggered record on one of two channels through a 16-tap, 64-phase polyphase resampler (ratio 1 to 2) to a 32-bit AXI4-Stream port. Setup and coefficients arrive over the chip's register ring. It is one flat block in ASAP7 with 12 SRAM macros, delivered in two revisions with one outline and one set of pins: the base revision, the first stepping, and the final revision, which adds IQ gain and phase correction with DC removal on each channel's output.

This is release 1.2, built from commit ab0ea07 and run through sign-off there. Release 1.1 was 57e384c and release 1.0 c4b957d, and `make signoff` on a checkout of either commit rebuilds that release (not run again for 1.2).

![Placed layout of the final revision](doc/layout_placed_final.png)

The placed final revision: the bank band of four facing pairs along the south edge, the four coefficient macros along the north edge at the east end, replay pins on the east edge, capture and trigger pins on the west, ring, clock and scan pins on the north. Registers are coloured by unit (capture red, history green, trigger orange, channel 0 blue, channel 1 cyan, ring purple, correction units yellow). Synthesis names the logic between registers flat, so it is grey. doc/layout_placed.png shows the base revision, doc/layout_routed.png its routed layout.

## Status

Both revisions are signed off. `make signoff` on a clean checkout of the release commit, ab0ea07, rebuilt both revisions to GDS and gave SIGNOFF PASS for each, with the power goals, and every one of our own checks passed. `signoff run --release` passed on both configurations as well (runs/release_1_2.rst). Release 1.2 takes 45% of the block's power out on the sustained workload, 98.9 to 54.0 mW in the base and 99.3 to 54.3 mW in the final revision: each SRAM macro is clocked only on its own accesses, and the register groups that load on few cycles sit behind clock gates (runs/power_recovery.rst, doc/design_review.rst C2 to C9). Pins, abstracts and outline are those of 1.1, and every target is still met.

The RTL of the base revision was frozen at 94b6a4c and changed after freeze twice: for the packed arrays of 1.1 and for the clock gates of 1.2. The final revision is that RTL and its testbench with the patch eco/final.patch, which make applies to a copy in build/final, so both revisions build from one checkout.

## Targets and results

Figures are from `make signoff` on a clean checkout of ab0ea07, the release run of 1.2 (runs/release_1_2.rst), unless the row names another run. runs/release_1_2.rst sets them beside those of 1.1. Timing is at SS (0.63 V, 100 C) with 5% OCV and 25 ps setup uncertainty, hold at FF. Power is at TT on the sustained part of the bench's workload run.

| Target | Specification | Base revision | Final revision |
|---|---|---|---|
| Main clock | 1.2288 GHz (813.8 ps) | setup +28.1 ps func, +100.8 ps shift; hold +8.7 ps; TNS 0 | setup +31.0 ps func, +125.1 ps shift; hold +8.4 ps; TNS 0 |
| Port hold | 0 ps minimum delay outside | at least +23.2 ps at every port | at least +23.9 ps |
| Power | within the specification's budget: 56 mW base, 57 mW final (sign-off goals) | 54.0 mW (1.1: 98.9 mW on the same window, power check alone on the 1.1 layouts, runs/power_recovery.rst) | 54.3 mW (1.1: 99.3 mW, the same run) |
| Size | about 48,000 cells, final about 8% more | 44,949 cells synthesized | 50,113 cells (+11.5%) |
| Throughput | one output every 16/TAPS_PER_CYCLE cycles, tap-cycles per output at most 16 | 8.0 cycles per output at TAPS_PER_CYCLE 2 (bench run `workload`) | 8.0, the same |
| Records bit-exact to the reference model | the sustained two-channel workload | all 11 bench runs pass on the RTL and on the synthesized and final netlists | all 12 runs pass (correction terms non-trivial in the workload) |
| Coverage | 90% of lines and branches | 99.6% of lines, 99.2% of branches | 99.6%, 99.3% |
| Mutants | 85% of 30 drawn, 70% of 20 in control logic | 27 of 30, 20 of 20 | 27 of 30, 20 of 20 |
| RTL comparison | the final netlist matches the RTL | passed, 296 points on random cycles (multipliers) | passed, 409 |
| Outline | die at most 33,727 um2, final equal to base pin by pin | 33,727 um2 | the same die, core and every pin (sign-off frozen check and our read-back) |
| Pins | those of release 1.0 | every pin FIXED where the pin table puts it, abstract equal to 1.1's | the same |
| Utilization of the placed scan netlist | base 51%, final about 55% | 50.8% | 55.5% |
| Region density (R9) | each region below 65% at placement with hold repair | bank channels 54.1 to 56.1%, strips 57.2 to 57.9% | bank channels 58.1 to 60.0%, strips 62.3 to 63.0% |
| Insertion delay and skew | at most 350 ps and 80 ps at every flip-flop and macro clock pin, mean at SS 270 to 350 ps | SS 308.6 to 337.7 ps, mean 325.7 ps, skew 29.1 ps, macro pins 308.6 to 319.2 ps; FF skew 21.7 ps | SS 294.8 to 340.4 ps, mean 317.1 ps, skew 45.7 ps, macro pins 294.8 to 320.1 ps; FF skew 39.5 ps |
| SLVT share | at most 25% of cells | 9.2% of the final layout | 10.8% |
| Routing, DRC and LVS | no violation | none | none |
| Pin sides | capture and trigger west, replay east, ring, clocks and scan north, M4 to M7 | met | met |
| Static IR drop | 3% per rail | 1.57% worst rail at 54.0 mW | 1.65% at 54.3 mW |
| Sign-off | SIGNOFF PASS in both modes at every corner | PASS | PASS |

The static drop assumes a bump every 50 um on each rail. On the base layout of 1.0, at 89 mW, it still met 3% at 55 um and missed at 60 um (runs/feed_pitch.rst, drop check alone). Those runs were not repeated for 1.2.

## What is closed and what is open

Closed: the specification of both revisions, the design reviews (doc/design_review.rst, D rows for the final drop, C rows for changes after RTL freeze), the RTL, testbench and reference model of both revisions, the flow from synthesis to GDS with scan, clock tree, routing and an ECO stage, one flow for both revisions, the pins of 1.0 kept by table and fixed in the floorplan, the power recovery of 1.2 with its goals, SIGNOFF PASS for both revisions, our own checks on both revisions, the worst-path and capture reports, the hand-off views of both revisions with their read-back (`make handoff`), and CI for both revisions.

Open:

- A locked limit that misstates the specification: cells = 96000 against about 48,000 (signoff/pending, locked_limit_cells).
- The bench can still see rst_n fall exactly on the falling clk edge where it samples the outputs, which another simulator could order the other way (runs/bench_resets.rst, Not run).
- The SRAM wrappers' assertion (a macro clock edge in exactly the cycles with ce_in set) is checked in every bench run of our simulator (`make sim-bench`, CI). Sign-off's bench runs compile the RTL without assertions, so they do not check it.
- The flow's worst-path report reads the final revision's worst macro gate enable check 8.5 ps lower than sign-off at SS in both modes (+169.6 against +178.1 ps in func). Every other gate figure agrees within 0.1 ps. The difference was not traced, and the records use sign-off's figures (runs/power_recovery.rst).
- The worst shift-mode figure of the base, the register crossing's one-period delay limit, fell from +181.0 to +100.8 ps with the new placement (runs/release_1_2.rst).

## Sign-off and our own checks

The sign-off command `signoff` judges every result, with signoff/lewisia_zre.toml for the base and signoff/lewisia_zre_final.toml for the final revision, which share signoff/lewisia_zre.common.toml and the locked limits. Our own scripts cover only what it does not measure, and make signoff runs each of them on both revisions:

| Check | Script | Target |
|---|---|---|
| Scan flush through all 16 chains in shift mode | checks/scan_flush_tb.sv | `make scan-flush NETLIST=...` |
| Four-state reset: no control output unknown after reset | checks/reset_x_tb.sv | `make reset-check NETLIST=...` |
| Insertion delay, mean arrival and skew at every flip-flop and macro clock pin, each corner, and each macro clock pin behind a gate enabled by its own ce_in | checks/clock_check.tcl | `make layout-clock-check` |
| Utilization of the placed scan netlist, region density, SLVT share, pin sides and layers, macro orientation, routing layers, chains | checks/floorplan_check.tcl | `make layout-check`, `make layout-final-check` |
| Equivalence of the final netlist with the RTL, a second proof beside the sign-off's RTL comparison | tools/eqcheck.py | `make equiv NETLIST=...` |
| Read-back of the hand-off views: every pin of the final DEF FIXED, abstract and GDS against the final DEF, every pin against the pin assignment table, final pins against the base, each timing view in a small top within 40 ps of the flat sign-off | checks/views_check.py, checks/views_timing.py | `make views-check` |

Each was seen to fail once on a bad input (runs/reset_check.rst, runs/scan_flush.rst, runs/layout_route.rst for the clock check, runs/layout_first_netlist.rst and runs/layout_flipped.rst for the floorplan check, runs/final_revision.rst, runs/release_1_1.rst and runs/release_1_2.rst for the read-back, runs/power_recovery.rst for the macro gates of the clock check). The final revision's targets are reached as final-TARGET (`make final-layout-check`, and so on).

`make signoff` (scripts/signoff.sh) rebuilds both revisions from a clean checkout, base first: synthesis, layout to GDS with the ECO stage, our own checks, the sign-off command, the worst-path and capture reports (`make layout-paths`, `make layout-capture`), the hand-off views and their read-back. It lists every verdict with the commit in build/signoff/summary.txt. `SIGNOFF_RECORD=1 make signoff` also records the figures of both revisions in runs/signoff.csv.

## Building and testing

The test command is `bash .ci/run`, which CI runs on every landing in about 17 minutes (990 s, 19 of 19 steps, on a fresh clone of 4970dd9 with an empty HOME). For each revision, base first, it runs the sign-off command's function checks (`--only lock,design,bench,coverage,mutants`), every bench run in the four-state simulator, the resets run over seeds 1 to 20, synthesis, the layout through global placement with its checks, the equivalence proof, the reset check and the scan flush of the placed netlist, and the early sign-off on the placed DEF. It ends with a line of passed and failed steps. The layout beyond global placement, the whole sign-off and the hand-off run in make signoff only.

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
