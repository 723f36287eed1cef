# Lewisia-ZRE

Lewisia-ZRE is the triggered zoom replay engine of a real-time signal analyzer's acquisition ASIC. It writes the live IQ stream (one complex 16-bit sample per cycle at 1.2288 GHz) into a circular history of eight 256x128 SRAM banks, takes trigger events on a 64-bit valid/ready port, and replays each triggered record on one of two channels through a 16-tap, 64-phase polyphase resampler (ratio 1 to 2) to a 32-bit AXI4-Stream port. Setup and coefficients arrive over the chip's register ring. It is one flat block in ASAP7 with 12 SRAM macros.

![Routed layout](doc/layout_routed.png)

The picture shows the first routed layout: the bank band of four facing pairs along the south edge, the four coefficient macros along the north edge at the east end, and the logic between them.

## Targets and results

Figures are from the run named in each row. Timing is at SS (0.63 V, 100 C) with 5% OCV and 25 ps setup uncertainty. The routed layout was built with the stages of 4f03f05 (runs/layout_route.rst) from the synthesized netlist that the current RTL gives: the resampler fix of 94b6a4c left the netlist unchanged, byte for byte.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Main clock | 1.2288 GHz (813.8 ps) | setup WNS +27.3 ps func SS, +128.6 ps shift SS; hold WNS +3.4 ps at FF; TNS 0 | whole sign-off on the routed layout (runs/layout_route.rst) |
| Size | about 48,000 cells | 45,962 cells synthesized at TAPS_PER_CYCLE 2 (42,807 at 1, 55,600 at 4) | `make synth-taps`, 9e2078e (runs/synth_taps.rst) |
| Throughput | one output every 16/TAPS_PER_CYCLE cycles, tap-cycles per output at most 16 | 8.0 cycles per output at TAPS_PER_CYCLE 2, so 16 tap-cycles per output | bench run `workload` under `signoff run --only lock,design,bench`, 12d06d6 |
| Records bit-exact to the reference model | every record of the sustained two-channel workload | all 11 bench runs pass in Verilator (2.9 s) and in the four-state simulator (3.2 s) | `signoff run --only lock,design,bench` and `make sim-bench`, 12d06d6 |
| Coverage | 90% of lines and branches | 99.6% of lines, 99.2% of branches | `signoff run --only coverage`, ce0eadf |
| Mutants | 85% of 30 drawn, 70% of 20 in control logic | 27 of 30 (90%), 20 of 20 (100%); the three left cannot be seen at the ports (tb/README.rst) | `signoff run --only mutants`, 12d06d6 |
| Utilization of the placed scan netlist | 51% | 51.3% (core 212.54 x 151.20 um, aspect 1.41) | `make layout`, 038f6e4 (runs/layout_first_netlist.rst) |
| Region density (R9) | each region below 65% at the final drop | at most 57.6% placed, 63.2% with a hold repair trial | `make layout`, 038f6e4 |
| Insertion delay and skew | at most 350 ps and 80 ps at every flip-flop and macro clock pin, mean at SS 270 to 350 ps | SS 299.0 to 316.5 ps, mean 307.0 ps, skew 17.5 ps; FF 167.5 to 185.8 ps, skew 18.3 ps; macros included | clock check on the final layout, 4f03f05 |
| SLVT share | at most 25% of cells | 9.0% of synthesized cells (4,123 of 45,962); not yet measured on the routed layout | `make synth-taps`, 9e2078e |
| Global-route overflow | none | none against real capacity | routed layout, 4f03f05 |
| Routing and DRC | no violation | 8 routing items (3 M6 shorts) at the mouth of bank channel 2; the DRC deck passes on the final GDS | partial sign-off on the final layout (runs/layout_route.rst) |
| Pins | capture and trigger west, replay east, ring, clocks and scan north, M4 to M7 | met | floorplan check, 038f6e4 |
| Static IR drop | 3% per rail | 0.64% (4.5 mV) at 88.8 mW | whole sign-off on the routed layout |
| Sign-off | SIGNOFF PASS in both modes at every corner | FAIL: routing and lvs (M6 shorts at the mouth of bank channel 2), electrical (3 slew pins), record; every other check passes, rtl after a rerun with the resampler registers under [[retimed]] | whole sign-off on the routed layout (runs/layout_route.rst) |

## What is closed and what is open

Closed: the specification (doc/), the protocol models, the RTL at full size, the testbench with its reference model, coverage and the mutant check, the first synthesis and the choice of TAPS_PER_CYCLE, the constraints of both modes, the flow through placement with scan flops swapped in and stitched, the floorplan check, the proof that the placed netlist equals the RTL, the four-state reset check, the scan flush through all 16 chains and the early sign-off on the placed layout, the clock tree and its own check.

Open: the M6 shorts at the mouth of bank channel 2, three slew pins, a whole sign-off of the final layout and its record, RTL freeze and the outline, the hand-off views and the final RTL drop. The design is not signed off. signoff/pending lists each open item with its figure.

The block is flat, so no timing across a hierarchy of hardened partitions applies.

## Building and testing

The test command is `bash .ci/run`, which CI runs on every landing in about eight minutes. It runs, in order:

- the sign-off command's function checks, `signoff run signoff/lewisia_zre.toml --only lock,design,bench,coverage,mutants`
- every bench run in the four-state simulator, `make sim-bench`
- synthesis, `make synth`
- the layout through global placement with its checks, `make layout-ci`
- the equivalence proof of the placed netlist, `make equiv NETLIST=build/layout_ci/place.v`
- the four-state reset check and the scan flush of the placed netlist, `make reset-check` and `make scan-flush` with the same NETLIST
- the early sign-off on the placed DEF, `signoff run signoff/lewisia_zre.toml --early build/layout_ci/place.def`

and ends with a line of passed and failed steps.

Other targets: `make synth-taps`, `make synth-timing`, `make layout` (floorplan to detailed placement with reports and checks), `make layout-final` (clock tree, routing, final DEF, GDS and the clock check), `make model` (the protocol models, outside CI), `make early`.

The project needs the installed sign-off command `signoff`, which judges every result, and the tools listed in tools/README.rst, which says which tool runs each step. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`. build/ holds every generated file and is not committed.

## Documents

- doc/specification.rst: the design, its sizes and margins, floorplan and clocking
- doc/interface.rst: ports, resets, records, the ring protocol and the register map
- doc/integration.rst: notes for the chip team
- doc/design_review.rst: the review table
- doc/protocol_model.rst: the protocol models and what they found
- tb/README.rst: the test plan
- runs/: the table of runs and a record of each run that decided something
