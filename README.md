# Lewisia-ZRE

Lewisia-ZRE is the triggered zoom replay engine of a real-time signal analyzer's acquisition ASIC. It writes the live IQ stream (one complex 16-bit sample per cycle at 1.2288 GHz) into a circular history of eight 256x128 SRAM banks, takes trigger events on a 64-bit valid/ready port, and replays each triggered record on one of two channels through a 16-tap, 64-phase polyphase resampler (ratio 1 to 2) to a 32-bit AXI4-Stream port. Setup and coefficients arrive over the chip's register ring. It is one flat block in ASAP7 with 12 SRAM macros.

![Placed layout](doc/layout_placed.png)

The picture shows the placed design (commit 038f6e4): the bank band of four facing pairs along the south edge, the four coefficient macros along the north edge at the east end, and the logic between them.

## Targets and results

Figures are from the run named in each row. Timing is at SS (0.63 V, 100 C) with 5% OCV and 25 ps setup uncertainty.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Main clock | 1.2288 GHz (813.8 ps) | setup WNS +8.6 ps after placement, ideal clocks, no tree yet | `make layout`, 038f6e4 (runs/layout_first_netlist.rst) |
| Size | about 48,000 cells | 45,962 cells synthesized at TAPS_PER_CYCLE 2 (42,807 at 1, 55,600 at 4) | `make synth-taps`, 9e2078e (runs/synth_taps.rst) |
| Throughput | one output every 16/TAPS_PER_CYCLE cycles, tap-cycles per output at most 16 | 8.0 cycles per output at TAPS_PER_CYCLE 2, so 16 tap-cycles per output | bench run `workload` under `signoff run --only lock,design,bench`, 12d06d6 |
| Records bit-exact to the reference model | every record of the sustained two-channel workload | all 11 bench runs pass in Verilator (2.9 s) and in the four-state simulator (3.2 s) | `signoff run --only lock,design,bench` and `make sim-bench`, 12d06d6 |
| Coverage | 90% of lines and branches | 99.6% of lines, 99.2% of branches | `signoff run --only coverage`, ce0eadf |
| Mutants | 85% of 30 drawn, 70% of 20 in control logic | 27 of 30 (90%), 20 of 20 (100%); the three left cannot be seen at the ports (tb/README.rst) | `signoff run --only mutants`, 12d06d6 |
| Utilization of the placed scan netlist | 51% | 51.3% (core 212.54 x 151.20 um, aspect 1.41) | `make layout`, 038f6e4 |
| Region density (R9) | each region below 65% at the final drop | at most 57.6% placed, 63.2% with a hold repair trial | `make layout`, 038f6e4 |
| SLVT share | at most 25% of cells | 9.0% of synthesized cells (4,123 of 45,962); not yet measured on a final layout | `make synth-taps`, 9e2078e |
| Global-route overflow | none | 0 at 20.4% usage | `make layout`, 038f6e4 |
| Pins | capture and trigger west, replay east, ring, clocks and scan north, M4 to M7 | met | floorplan check, 038f6e4 |
| Insertion delay and skew | at most 350 ps and 80 ps at every flip-flop and macro clock pin, mean 270 to 350 ps | open: no clock tree yet | none |
| Static IR drop | 3% per rail | 2.66% VDD, 2.73% VSS, own estimate with inputs toggling at 0.2 (not the sign-off figure) | `make layout`, 038f6e4 |
| Signals on M1 to M7 | M1 to M7 | set in the flow; no routing yet | none |
| Sign-off | SIGNOFF PASS in both modes at every corner | not run: the flow ends at placement | none |

## What is closed and what is open

Closed: the specification (doc/), the protocol models, the RTL at full size, the testbench with its reference model and the mutant check, the first synthesis and the choice of TAPS_PER_CYCLE, the constraints of both modes, the flow through placement with scan flops swapped in and stitched, the floorplan check, the proof that the placed netlist equals the RTL, and the early sign-off on the placed layout (lock, taps, sdc, constrained and exceptions pass).

Open: the clock tree, routing, GDS and the full sign-off, the own clock-tree and scan flush checks, RTL freeze, and the final RTL drop. The four-state reset check runs on the placed netlist in CI. signoff/pending lists what the sign-off command would fail today, each with its figure or reason.

The block is flat, so no timing across a hierarchy of hardened partitions applies.

## Building and testing

The test command, which `.ci/run` calls, is

    .ci/run

It runs the sign-off command's function checks (`signoff run signoff/lewisia_zre.toml --only lock,design,bench,coverage,mutants`), synthesis, the layout through global placement with its checks (`make layout-ci`), the equivalence proof of the placed netlist (`make equiv NETLIST=build/layout_ci/place.v`) and the early sign-off on the placed DEF.

Other targets: `make synth`, `make synth-taps`, `make synth-timing`, `make layout` (floorplan to detailed placement with reports and checks), `make model` (the protocol models, outside CI), `make early`.

The project needs the installed sign-off command `signoff`, which judges every result, and the tools listed in tools/README.rst, which says which tool runs each step. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`. build/ holds every generated file and is not committed.

## Documents

- doc/specification.rst: the design, its sizes and margins, floorplan and clocking
- doc/interface.rst: ports, resets, records, the ring protocol and the register map
- doc/integration.rst: notes for the chip team
- doc/design_review.rst: the review table
- doc/protocol_model.rst: the protocol models and what they found
- tb/README.rst: the test plan
- runs/: the table of runs and a record of each run that decided something
