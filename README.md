# Zunyite-SFA

Zunyite-SFA is the inertially compensated subframe aligner of a headset iToF
depth processor. It sits between the sensor receiver and the depth demodulator
and resamples every raw correlation subframe (1,280 x 960 12-bit samples,
rolling readout) onto the pose of the frame's reference subframe. An integrator
folds the gyroscope samples into one rotation per subframe, a serial engine
builds each sensor row's 3x3 homography, a 48-row buffer in 32 SRAM macros
holds the input, and four lanes map, divide and interpolate one output pixel
each per cycle. The passthrough ISP's video bus crosses the block in exactly
two register stages. The block is one flat ASAP7 level at 1.41 GHz with full
scan in 16 chains and a memory BIST over all 32 macros.

![Routed layout](doc/layout.png)

The picture shows the routed block (die 378.2 x 252.7 um): the two macro rows on
the north and south edges with their pin channels, and the logic in the band
between them.

## Targets and results

Figures come from the whole sign-off run r17 on the layout of commit
`76f11cc` (recorded in `runs/signoff.csv`), unless the row names another run.
The project's own checks, the final equivalence proof and the hand-off
read-back ran on r18, a rebuild of the same commit in an empty build folder
whose netlists and DEFs are identical to r17's. The runs are listed in
`runs/runs.csv`, and `runs/r15_clock_gating.rst` describes r15 to r17.

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Core clock | 709.2 ps (1.41 GHz), setup at SS in `func`, `bist`, `shift` | worst setup slack +7.9 ps (func at SS, bist at SS) | r17, `76f11cc` |
| Hold | no negative slack at SS and FF | worst hold slack +10.3 ps (FF) | r17, `76f11cc` |
| Fabric and scan clocks | 350 MHz `hclk`, 100 MHz shift | met in every mode and corner (66 of 66 slack items) | r17, `76f11cc` |
| Margins | 21 ps setup, 8 ps hold uncertainty, 5% OCV | SDC check passed | r17, `76f11cc` |
| Port timing | budgets from the mean clock arrival | port-register skew 21.1 ps against 35.5 ps allowed | r17, `76f11cc` |
| Throughput | at least 3.5 pixels per cycle | 3.90 pixels per cycle (workload run) | r17, `76f11cc` |
| Memory BIST | all 32 macros in under 20,000 core cycles | 5,146 cycles (RTL bench), 5,148 (gate level, routed netlist) | r17, `76f11cc` |
| Scan | 16 chains within 10% of the mean | 16 chains of 1,290 or 1,291 flops, 41,452 bits shifted and compared | r18, `76f11cc` |
| Read path | no test logic between SRAM read data and functional flops | none found in the routed netlist | r18, `76f11cc` |
| Macro inputs | test muxes add at most one level | **missed**: two levels on `addr_in[3]` of 16 macros, where repair rebuilt the BIST mux; one level on the other 4,400 pins (pending) | r18, `76f11cc` |
| Clock gates | on lanes, gather and buffer control; floors 94%, 67%, 72% of flip-flops (specification, Clock gating) | 97.2% of the lanes' flip-flops, 69.4% of the gather's, 74.3% of the row-buffer control's; 247 gates | r18, `76f11cc` |
| Pass-through | exactly two core cycles | two cycles in every bench cycle (r17) and at gate level (r18) | r17, r18, `76f11cc` |
| Size | about 85,000 cells, 32 macros | 84,046 cells after synthesis, 113,471 placed | r17, `76f11cc` |
| Outline | fixed at RTL freeze: die 378.162 x 252.720 um (95,560 to 95,570 um2), 3:2, 62% at the start | die 95,569.1 um2, core 376.434 x 251.640 um, 61.2% as sized, 66.0% routed | r17, `76f11cc` |
| Pin order | one fixed order for both neighbours | west and east pins placed by script in the specification's order, checked on the layout and on the abstract | r17, `76f11cc` |
| Layers | signals M1 to M7, power M8 and M9 | routing check passed, no signal above M7 | r17, `76f11cc` |
| SLVT | at most 25% of cells | 20.8% of logic cells | r18, `76f11cc` |
| IR drop | 2% per rail, 2.5 mW per macro | worst rail 1.78% (12.4 mV of 14 mV), an estimate (see Status) | r17, `76f11cc` |
| Slew, capacitance | Liberty and SDC limits | **missed**: 16 of 19 items; 21 pins on the scan enable tree over 0.32 ns at SS, worst 0.396 ns (pending) | r17, `76f11cc` |
| Power | (no limit) | 259.7 mW on the workload at TT, 205.7 mW of it in the macros' Liberty (estimate); 267.4 mW in r13 before the new gates | r17, `76f11cc` |
| DRC, LVS | no error beyond a stock block's | 0 violations in the 198 of 988 windows that the deck samples; LVS passed (metal traced to pins, no device extraction on ASAP7) | r17, `76f11cc` |
| Coverage | 90% of lines and branches | 99.3% of lines, 98.2% of branches | r17, `76f11cc` |
| Mutants | 85% overall, 70% in control | 28 of 30 (93.3%), 20 of 20 in control (100%); the two survivors' invariants proved (`make formal`) | r17, `76f11cc` |
| Equivalence | final netlist equal to the RTL | proved by the equivalence checker (synthesized netlist, and the final netlist of r18); sign-off equiv and rtl passed (r17) | r17, r18, `76f11cc` |
| Hand-off views | GDS, netlist, abstract, timing models, SPEF, SDC | read back against the layout (`make handoff-check`) | r18 (identical rebuild of `76f11cc`) |

## Status

The design is not signed off. The whole sign-off run r17, on the layout of
commit `76f11cc`, ended in SIGNOFF FAIL: 27 checks passed and the
electrical check failed, where 21 pins on the scan enable tree exceed the
0.32 ns slew limit at SS (worst 0.396 ns). Its row was added to
`signoff/pending` while the run was going. The project's own checks passed on the same layout
(rebuilt as r18 with identical files), but the macro-input check, which finds
two test levels on `addr_in[3]` of 16 macros. Both misses stand in
`signoff/pending` with their figures, and `runs/r15_clock_gating.rst` gives
their causes. Both come from timing repair in the flow (an INVx1 on a scan
enable net at placement, and the BIST mux of one address bit rebuilt after
the clock tree); the fixes need a new layout and a new sign-off run. The last
signed-off layout is r13 (commit `9ebdfc5`), before the clock gates.

Closed: the full-size RTL, reference model and testbench; LANES = 4 from the
trial synthesis (run r01); constraints for `func`, `shift` and `bist`; the flow
from synthesis to GDS and the hand-off views, read back against the layout;
scan with 16 balanced chains and lockup latches; clock trees from the die
centre; 247 clock gates, 213 of them on the lanes, the gather, the row
buffer's sequencer and the row-time ring, with the ports cycle-exact to the
RTL before them (`make port-traces`); the west and east pins in a fixed,
checked order; the outline fixed at 378.162 x 252.720 um; routing on M2 to M7
with no router violation; the flow's own stops on the conditions that CI must
catch, each seen to fire on a damaged input; proofs of the invariants behind
the two mutant survivors; the project's own checks, each seen to fail on a
damaged input; equivalence proofs in CI.

Open:

- The two pending misses above.
- Mutant 92's proof (r14's draw) has one link read from the RTL, not proved;
  that mutant was not drawn again on the gated RTL.
- Power, IR drop and timing through the macros rest on the typical-only
  Liberty view of `fakeram_256x128`, so they are estimates.
- The deck samples 198 of the die's 988 DRC windows, and ASAP7 has
  no LVS deck, so LVS traces metal to pins without device extraction.
- Release 1.0 has not been made.

RTL freeze: the RTL was frozen as of commit `542e427`. It changed after
freeze for the clock gates on the lanes, the gather and the buffer control,
a target of the specification that had been unmet (commits `d453314` and
`e11f4e9`), after the change was read as design review G1 to G10. The
outline stays as fixed at freeze, from the synthesized cell area of
13,620.6 um2 and the macro area of 44,943.4 um2 (32 macros of 16.72 x
84.00 um) at 62% and 3:2.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the function sign-off (lock, design, bench, coverage and mutants)
beside the flow at full size to GDS. The flow's own stages stop on an SDC
query that matches nothing, an unconstrained endpoint, an illegal macro, a
router DRC violation, an open, a loose supply pin, or negative setup or hold
slack in any mode at SS or FF that `signoff/pending` does not list. CI then
runs the reference model's self-checks and regenerated vectors, the unit
benches, the proofs (`make formal`), the early sign-off on the placed DEF,
the floorplan, pin-order and scan check, the equivalence proofs, the
project's own netlist and layout checks, and each check and each stage stop
once on a damaged input. The sign-off command's layout groups run in
`make signoff`, not in CI.

A clean run of `.ci/run` on this machine, in a fresh clone of commit
`3bdfb56` with an empty HOME, passed in 1,235 s (20.6 minutes), within the
30-minute aim. Before the flow's own stops replaced the sign-off layout
groups in CI, a clean run took 3,127 s (commit `cdec34e`).

`make signoff` rebuilds everything from the RTL to GDS and the hand-off views
and runs the whole sign-off, then the own checks and the final equivalence
proof. Other targets: `make synth`, `place`, `cts`, `groute`, `route`,
`final`, `gds`, `handoff` (with its read-back), `checks`, `units`, `formal`,
`port-traces` (the bench's port hashes against an earlier commit's RTL),
`equiv-synth` and `equiv-layout`. Results go to `build/`, which every target creates.

The project needs the installed sign-off command `signoff`, which judges the
design against the specification's limits in `signoff/`. Synthesis, layout,
simulation and equivalence checking run on the team's tools, whose versions,
command lines and the step each one runs are in [tools/](tools/README.rst).
OpenROAD draws the pictures, KLayout writes the GDS, SymbiYosys runs the
proofs and Verilator builds the port-trace bench.

## Repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/`, `design.json` | top-level testbench and the design description that sign-off reads |
| `model/` | bit-exact reference model, its self-checks and the vector generator |
| `tests/` | generated vectors (`cases/`), unit benches, proofs (`formal/`), scan, BIST, reset and hand-off checks |
| `sim/` | simulation models of the SRAM macro and the clock gate cell |
| `constraints/` | SDC by mode: `func`, `bist`, `shift` |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing and final scripts |
| `scripts/` | own checks and helpers |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `doc/` | specification, interface, microarchitecture, integration notes, verification, design review |
| `runs/` | table of runs, sign-off records and run notes |
| `tools/` | tool-specific make include, synthesis script and notes |
