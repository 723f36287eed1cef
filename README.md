# Lewisia-ZRE

Lewisia-ZRE is the triggered zoom replay engine of a real-time signal analyzer's acquisition ASIC. It writes the live IQ stream (one complex 16-bit sample per cycle at 1.2288 GHz) into a circular history of eight 256x128 SRAM banks, takes trigger events on a 64-bit valid/ready port, and replays each triggered record on one of two channels through a 16-tap, 64-phase polyphase resampler (ratio 1 to 2) to a 32-bit AXI4-Stream port, with setup and coefficients from the chip's register ring. It is one flat ASAP7 block with 12 SRAM macros, in two revisions with one outline and set of pins: the base revision (the first stepping) and the final revision, which adds IQ gain and phase correction with DC removal on each channel's output. Each revision also has a metal fix and a fast grade for a clk of 1.47456 GHz in the same outline and pins, and since release 1.6 each fast grade has the metal fix too.

![Routed base revision](doc/layout_routed.png)

The routed base revision of releases 1.3 to 1.6, with the bank band of four facing pairs along the south edge and four coefficient macros on the north edge at the east end. Replay pins are on the east edge, capture and trigger pins on the west, and ring, clock and scan pins on the north.

## Targets and results

Figures are from the release run of 1.5 (`SIGNOFF_RELEASE=1 make signoff` on a clean checkout of c264856, runs/release_1_5.rst), and for the two fast fixes from their recording runs (runs/metal_fix_1_fast.rst). Timing is at SS (0.63 V, 100 C) with 5% OCV and 25 ps setup uncertainty, hold at FF, power at TT on the sustained part of the bench's workload run. The metal fixes keep their parent's cells and clock tree.

| Configuration | Setup func, shift (ps) | Hold (ps) | Power, goal (mW) | IR drop | SLVT | Utilization, with spares | Insertion SS, mean, skew SS, FF (ps) |
|---|---|---|---|---|---|---|---|
| Target | 0 or more at 813.8 ps, fast 678.1 ps | 0 or more | at most the goal | 3% per rail | at most 25% | base 51%, final about 55%, fast grade 53%, final fast grade 57% | at most 350, mean 270 to 350, skew at most 80 |
| Base, 1.2288 GHz | +26.2, +157.6 | +7.0 | 54.1, 56 | 1.56% | 9.5% | 50.8%, 51.7% | 270.4 to 313.9, 288.4, 43.5, 31.3 |
| Base, metal fix 1 | +26.2, +116.0 | +6.9 | 54.1, 56 | 1.56% | base | base | base |
| Final, 1.2288 GHz | +24.9, +131.8 | +9.8 | 54.7, 57 | 1.64% | 10.0% | 55.5%, 56.5% | 273.9 to 316.5, 293.1, 42.6, 40.7 |
| Final, metal fix 1 | +24.9, +60.0 | +9.8 | 54.7, 57 | 1.64% | final | final | final |
| Fast grade, 1.47456 GHz | +4.7, +59.3 | +9.1 | 67.2, 68 | 1.87% | 10.4% | 54.0%, 54.9% | 272.2 to 311.8, 287.1, 39.5, 31.4 |
| Final revision, fast grade | +7.2, +67.1 | +6.5 | 68.3, 70 | 1.84% | 8.3% | 56.2%, 57.2% | 271.7 to 306.8, 289.4, 35.1, 24.1 |
| Fast grade, metal fix 1 | +6.1, +18.9 | +9.1 | 67.2, 68 | fast | fast | fast | fast |
| Final fast grade, metal fix 1 | +5.4, +43.6 | +6.5 | 68.3, 70 | final fast | final fast | final fast | final fast |

| Configuration | Cells synthesized | Bench runs bit-exact | Spare cells, metal fix | Sign-off |
|---|---|---|---|---|
| Target | about 48,000, final about 8% more | all, at most 16 tap-cycles an output | 1 to 2% of cell area, a cluster within 40 um of each listed register group | SIGNOFF PASS |
| Base | 44,949 | 11 of 11, 16 | 21 clusters, 1.9%, farthest register 37.8 um | PASS |
| Base, metal fix 1 | 45,224 | 12 of 12, 16 | 85 spares used, 188 nets rerouted | PASS |
| Final | 50,113 | 12 of 12, 16 | same plan, farthest 33.0 um | PASS |
| Final, metal fix 1 | 50,320 | 12 of 12, 16 | 89 spares used, 221 nets rerouted | PASS |
| Fast grade | 47,481 | 11 of 11, 16 | same plan, farthest 36.3 um | PASS |
| Final revision, fast grade | 50,557 | 12 of 12, 16 | same plan, farthest 34.5 um | PASS |
| Fast grade, metal fix 1 | 47,284 | 12 of 12, 16 | 92 spares used, 226 nets rerouted | PASS |
| Final fast grade, metal fix 1 | 50,937 | 12 of 12, 16 | 96 spares used, 206 nets rerouted | PASS |

Every configuration meets its port budgets (325 ps capture, 405 ps trigger, 365 ps replay), keeps the die of 33,727 um2 and the pins of release 1.0 with an abstract equal to 1.2's, and routes without a DRC or LVS violation. No metal fix adds, removes, moves or resizes a cell.

## Status

Release 1.5 is commit c264856. Its release run built all six configurations to GDS, each metal fix on its revision's signed-off layout, and each gave SIGNOFF PASS by the release bars with its power goal (runs/release_1_5.rst). Release 1.6 adds metal fix 1 on both fast grades, at 678.1 ps with the fix's address terms decoded into spare flip-flops; both recording runs gave SIGNOFF PASS (runs/metal_fix_1_fast.rst), and the attempt at holding M6 and M7 missed. The bench keeps every reset edge off the clock edges (runs/bench_resets.rst). 1.6 is not yet declared: its release run on b0c74da had passed the six 1.5 configurations as released and the fast fix, and was still on the final fast fix (runs/release_1_6.rst).

Earlier releases are 1.5 (c264856), 1.4 (40db5b2), 1.3 (f980212), 1.2 (ab0ea07), 1.1 (57e384c) and 1.0 (c4b957d). An older release rebuilds as doc/build_and_test.rst (Building older releases) says.

Open:

- The locked cell limit, 96000, misstates the specification's 48,000 or so in both limits files (signoff/pending, locked_limit_cells).
- The SRAM wrappers' assertion and the register file's set_wins assertion are checked in our simulator's bench runs (`make sim-bench`, CI), but not in sign-off's, which compile the RTL without assertions.
- The router's timer reads output ports 10 to 32 ps worse than sign-off, so the flow's repair is pessimistic on outputs (runs/fast_grade.rst, Output ports).
- Metal fix 1 changes wires on M1 to M7 in all four fixes. In the fast grades' attempt to hold M6 and M7, three address bits had no copy without M6 wiring (setup -4.1 ps) and four answer registers' inputs run on M6 (runs/metal_fix_1_fast.rst).
- Our own equivalence proof of the fast fixes' final netlists ends without an answer; make signoff proves their synthesized netlists, and sign-off proves the final ones equal to those.
- The fast grade's 4.7 ps of setup margin is at the trigger's input registers, behind hold buffers; an earlier branch of the tree was not tried. Few of sign-off's mutants fall in the fast grades' changed logic or the fixes' terms, which the bench's bit-exact comparison covers (runs/final_fast_grade.rst, runs/metal_fix_1_fast.rst).

## Building and testing

The test command is `bash .ci/run`. CI runs it on every landing in under 20 minutes (1,126 s on a fresh clone of 962f6f2 beside a sign-off run, doc/build_and_test.rst), as four blocks side by side, through global placement with function checks, equivalence and early sign-off for the revisions and both fast grades, and to synthesis and equivalence for the metal fixes. `make signoff` builds all eight configurations from a clean checkout to GDS with the sign-off command, our own checks and the hand-off views. The layout beyond global placement and the full sign-off run there only.

The project needs the installed sign-off command `signoff`, which judges every result, and the tools listed in tools/README.rst, which says which tool runs each step. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`. build/ holds every generated file and is not committed.

## Documents

- doc/specification.rst: the design, its sizes and margins, floorplan, clocking, the final revision and the fast grade
- doc/interface.rst: ports, resets, records, IQ correction, the ring protocol and the register map
- doc/integration.rst: notes for the chip team, which layout for which stepping, grade and fix, the hand-off views
- doc/build_and_test.rst: configurations, make targets, CI, sign-off, our own checks, older releases
- doc/design_review.rst: the review table
- doc/protocol_model.rst: the protocol models and what they found
- tb/README.rst: the test plan (other revisions' in their patches)
- runs/: the table of runs and a record of each run that decided something
