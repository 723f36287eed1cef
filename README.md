# Lewisia-ZRE

Lewisia-ZRE is the triggered zoom replay engine of a real-time signal analyzer's acquisition ASIC. It writes the live IQ stream (one complex 16-bit sample per cycle at 1.2288 GHz) into a circular history of eight 256x128 SRAM banks, takes trigger events on a 64-bit valid/ready port, and replays each triggered record on one of two channels through a 16-tap, 64-phase polyphase resampler (ratio 1 to 2) to a 32-bit AXI4-Stream port, with setup and coefficients from the chip's register ring. It is one flat ASAP7 block with 12 SRAM macros, in two revisions with one outline and set of pins: the base revision (the first stepping) and the final revision, which adds IQ gain and phase correction with DC removal on each channel's output. Each revision also has a fast grade for a clk of 1.47456 GHz in the same outline and pins. All four layouts carry RECORD_MISSES and read ID fix level 2.

![Routed base revision](doc/layout_routed.png)

The routed base revision, with the bank band of four facing pairs along the south edge and four coefficient macros on the north edge at the east end. Replay pins are on the east edge, capture and trigger pins on the west, and ring, clock and scan pins on the north.

## Targets and results

Figures are from the recording run of c8c495e (`SIGNOFF_RECORD=1 make signoff`, runs/ring_mends.rst), the first in which every configuration is laid out from sources that carry RECORD_MISSES and the register ring's mends. Timing is at SS (0.63 V, 100 C) with 5% OCV and 25 ps setup uncertainty, hold at FF, power at TT on the sustained part of the bench's workload run.

| Configuration | Setup func, shift (ps) | Hold (ps) | Power, goal (mW) | IR drop | SLVT | Utilization, with spares | Insertion SS, mean, skew SS, FF (ps) |
|---|---|---|---|---|---|---|---|
| Target | 0 or more at 813.8 ps, fast 678.1 ps | 0 or more | at most the goal | 3% per rail | at most 25% | base 51%, final about 55%, fast grade 53%, final fast grade 57% | at most 350, mean 270 to 350, skew at most 80 |
| Base, 1.2288 GHz | +27.9, +104.6 | +10.2 | 54.1, 56 | 1.76% | 8.1% | 51.0%, 52.01% | 286.1 to 317.2, 302.3, 31.1, 24.0 |
| Final, 1.2288 GHz | +31.6, +114.1 | +6.6 | 55.3, 57 | 1.54% | 11.1% | 55.7%, 56.66% | 288.0 to 320.2, 303.9, 32.1, 22.3 |
| Fast grade, 1.47456 GHz | +3.9, +91.4 | +7.7 | 67.8, 68 | 1.80% | 12.6% | 54.1%, 55.03% | 281.6 to 317.9, 301.2, 36.3, 29.4 |
| Final revision, fast grade | +5.3, +52.4 | +8.2 | 68.1, 70 | 1.87% | 11.0% | 56.4%, 57.39% | 283.1 to 319.6, 296.6, 36.4, 27.9 |

| Configuration | Cells synthesized | Bench runs bit-exact | Spare cells | Sign-off |
|---|---|---|---|---|
| Target | about 48,000, final about 8% more | all, at most 16 tap-cycles an output | 1 to 2% of cell area, a cluster within 40 um of each listed register group | SIGNOFF PASS |
| Base | 45,621 | 12 of 12, 16 | 21 clusters, 1.9%, farthest register 40.2 um | PASS |
| Final | 50,174 | 12 of 12, 16 | 21 clusters, 1.9%, farthest register 32.8 um | PASS |
| Fast grade, 1.47456 GHz | 47,461 | 12 of 12, 16 | 21 clusters, 1.9%, farthest register 36.4 um | PASS |
| Final revision, fast grade | 51,300 | 12 of 12, 16 | 21 clusters, 1.9%, farthest register 44.9 um | PASS |

Every configuration meets its port budgets (325 ps capture, 405 ps trigger, 365 ps replay), keeps the die of 33,727 um2 and the pins of release 1.0 with an abstract equal to 1.2's, and routes without a DRC or LVS violation.

## Status

The register ring's two mends of this work (interface document, Node behaviour and Where requests meet) reach every configuration, so each was laid out again from its sources, which now carry RECORD_MISSES, and each gave SIGNOFF PASS in the recording run (runs/ring_mends.rst). A write whose data flit a ring reset cut has no effect, and a ring reset no longer lets a new access word in under a clk side that may still use the old one. The bench has a run for each, and each run fails on the sources without the mend. No release has been declared since 1.5: the layouts of 1.5 and its metal fixes lack both mends.

Earlier releases are 1.5 (c264856), 1.4 (40db5b2), 1.3 (f980212), 1.2 (ab0ea07), 1.1 (57e384c) and 1.0 (c4b957d). The metal fix 1 layouts of 1.3 to 1.5 and of both fast grades are built at 791d295, where their fix stage, patches and sign-off configurations run; they stay in the tree, outside the build and CI. An older release rebuilds as doc/build_and_test.rst (Building older releases) says.

Open:

- The locked cell limit, 96000, misstates the specification's 48,000 or so in both limits files (signoff/pending, locked_limit_cells).
- Our own floorplan check misses three targets by small margins, each listed in signoff/pending and reported as MISS: the fast grade's utilization with spares (55.03% against 55%), and the spare reach of the base (40.2 um) and of the final revision's fast grade (44.9 um) against the plan's 40 um. In the recording run the base's two floorplan steps failed, since its key was listed only after they ran.
- The read-back of the hand-off views puts 14 to 19 ring_in_data ports of every layout 41 to 141 ps below sign-off's setup slack, beyond its 40 ps tolerance, so that step fails in make signoff. The view errs on the safe side, the ports keep more than 5.3 ns of slack, and the cause is not traced (signoff/pending, views_timing_ring_in_data).
- CI takes about 35 minutes against its 20-minute aim (2,073 s on a fresh clone of c8c495e beside a sign-off run), mostly in the bench's Verilator build, whose conversion went from 54 s to 387 s with the two new runs (doc/build_and_test.rst).
- The SRAM wrappers' assertion and the register file's assertions (set_wins, and decode_held in the final revision's fast grade) are checked in our simulator's bench runs (`make sim-bench`, CI), but not in sign-off's, which compile the RTL without assertions.
- The router's timer reads output ports 10 to 32 ps worse than sign-off, so the flow's repair is pessimistic on outputs (runs/fast_grade.rst, Output ports).
- The fast grades' setup margins are a few ps (table above). Few of sign-off's mutants fall in the fast grades' changed logic, which the bench's bit-exact comparison covers (runs/final_fast_grade.rst).

## Building and testing

The test command is `bash .ci/run`. CI runs it on every landing (40 of 40 steps in 2,073 s on a fresh clone of c8c495e beside a sign-off run, doc/build_and_test.rst). CI runs four blocks side by side, through global placement with function checks, equivalence and early sign-off for both revisions and both fast grades. `make signoff` builds all four configurations from a clean checkout to GDS with the sign-off command, our own checks and the hand-off views. The layout beyond global placement and the full sign-off run there only.

The project needs the installed sign-off command `signoff`, which judges every result, and the tools listed in tools/README.rst, which says which tool runs each step. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`. build/ holds every generated file and is not committed.

## Documents

- doc/specification.rst: the design, its sizes and margins, floorplan, clocking, the final revision and the fast grade
- doc/interface.rst: ports, resets, records, IQ correction, the ring protocol and the register map
- doc/integration.rst: notes for the chip team, which layout for which stepping and grade, the hand-off views
- doc/build_and_test.rst: configurations, make targets, CI, sign-off, our own checks, older releases
- doc/design_review.rst: the review table
- doc/protocol_model.rst: the protocol models and what they found
- tb/README.rst: the test plan (other revisions' in their patches)
- runs/: the table of runs and a record of each run that decided something
