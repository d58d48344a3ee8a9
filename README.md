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

Figures come from the whole sign-off run r13 on commit `9ebdfc5` (recorded in
`runs/signoff.csv`), unless the row names another run. The layout of r13 was
built from that commit, whose flow is unchanged since commit `b004cd6`, and it
gave the same slacks and areas as run r12. The runs are listed in
`runs/runs.csv`.

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Core clock | 709.2 ps (1.41 GHz), setup at SS in `func`, `bist`, `shift` | worst setup slack +9.2 ps (`func` and `bist` at SS) | r13, `9ebdfc5` |
| Hold | no negative slack at SS and FF | worst hold slack +11.9 ps (FF) | r13, `9ebdfc5` |
| Fabric and scan clocks | 350 MHz `hclk`, 100 MHz shift | met in every mode and corner (66 of 66 slack items) | r13, `9ebdfc5` |
| Margins | 21 ps setup, 8 ps hold uncertainty, 5% OCV | SDC check passed | r13, `9ebdfc5` |
| Port timing | budgets from the mean clock arrival | port-register skew 17.5 ps against 35.5 ps allowed | r13, `9ebdfc5` |
| Throughput | at least 3.5 pixels per cycle | 3.90 pixels per cycle (workload run) | r13, `9ebdfc5` |
| Memory BIST | all 32 macros in under 20,000 core cycles | 5,146 cycles (RTL bench), 5,148 (gate level, routed netlist) | r13, `9ebdfc5` |
| Scan | 16 chains within 10% of the mean | 16 chains of 1,290 or 1,291 flops, 41,452 bits shifted and compared | r13, `9ebdfc5` |
| Read path | no test logic between SRAM read data and functional flops | none found in the routed netlist | r13, `9ebdfc5` |
| Pass-through | exactly two core cycles | two cycles in every bench cycle and at gate level | r13, `9ebdfc5` |
| Size | about 85,000 cells, 32 macros | 91,422 cells after synthesis, 114,816 placed | r13, `9ebdfc5` |
| Outline | 3:2, long side east-west, 62% at the start | die 378.162 x 252.720 um (1.496), core 376.434 x 251.640 um, 61.8% as sized, 65.9% routed | r13, `9ebdfc5` |
| Layers | signals M1 to M7, power M8 and M9 | routing check passed, no signal above M7 | r13, `9ebdfc5` |
| SLVT | at most 25% of cells | 10.9% | r13, `9ebdfc5` |
| IR drop | 2% per rail, 2.5 mW per macro | VDD 1.90%, VSS 1.93% (estimates, see below) | r13, `9ebdfc5` |
| Slew, capacitance | Liberty and SDC limits | electrical check passed (19 of 19 items) | r13, `9ebdfc5` |
| Power | (no limit) | 267.4 mW on the workload at TT, 205.7 mW of it in the macros' Liberty (estimate) | r13, `9ebdfc5` |
| DRC, LVS | no error beyond a stock block's | 0 violations in the 198 of 988 windows that the deck samples; LVS passed (metal traced to pins, no device extraction on ASAP7) | r13, `9ebdfc5` |
| Coverage | 90% of lines and branches | 99.2% of lines, 98.0% of branches | r13, `9ebdfc5` |
| Mutants | 85% overall, 70% in control | 28 of 30 (93.3%), 19 of 20 (95%); 27 and 19 in r13 | r14, `8912920` |
| Equivalence | final netlist equal to the RTL | proved by the equivalence checker (synthesized and final netlists); sign-off equiv and rtl passed | r13, `9ebdfc5` |

## Status

The design is signed off: the whole sign-off run r13, on the layout built
from commit `9ebdfc5` in an empty build folder, ended in SIGNOFF PASS (28
checks passed, six not applicable to this block), and the project's own checks and both equivalence proofs
passed on the same layout. Run r12, the same layout on the machine before,
also passed. Since r13 only the testbench, its vectors and the documents
changed; the function checks ran again on them as run r14.

Closed: the full-size RTL, reference model and testbench; LANES = 4 from the
trial synthesis (run r01); constraints for `func`, `shift` and `bist`; the flow
from synthesis to GDS and the hand-off views; scan with 16 balanced chains and
lockup latches; clock trees from the die centre; routing on M2 to M7 with no
router violation; whole sign-off runs in every mode (r02, r08, r12, r13); the
project's own checks (scan shift, four-state reset, gate-level BIST and
pass-through, read path, SLVT share, utilization, clock arrivals), each seen
to fail on a damaged input; equivalence proofs in CI; the static drop on both
rails under 2% since the die margin and the west strap (run r12, record
`runs/r09_die_margin.rst`). No pending row remains.

Open:

- Mutants 3, 25 and 92 survive. From the RTL each is read as unable to
  change a port, and a simulation of all ten runs showed no port differing,
  but sign-off's proof did not decide them and no test can catch them if the
  reading holds. The verification document, section Coverage and mutants,
  gives the reasoning.
- CI aims at 30 minutes. On this machine a clean run took 56 minutes
  (3,381 s) with seven jobs for the function checks and six for the layout
  checks (commit `c54e937`), and 60 minutes (3,583 s) with four for both
  (commit `2406865`). The layout checks' routing and slack runs set the
  length: routing ended after 2,345 s and 2,619 s of the layout checks. CI
  now uses seven and six jobs, and its last clean run, on commit `cdec34e`,
  passed in 52 minutes (3,127 s).
- Power, IR drop and timing through the macros rest on the typical-only
  Liberty view of `fakeram_256x128`, so they are estimates. Both rails'
  drop is within 0.7 mV of the 14 mV limit.
- The deck samples 198 of the die's 988 DRC windows, and ASAP7 has no LVS
  deck, so LVS traces metal to pins without device extraction.

RTL freeze: the RTL is frozen as of commit `542e427` (unchanged since commit
`7e28139`). The outline is fixed from the synthesized cell area of
13,620.6 um2 and the macro area of 44,943.4 um2 (32 macros of 16.72 x 84.00 um)
at 62% and 3:2. Later RTL changes need a reason from a report, a review or a
failing test.


## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the function sign-off (lock, design, bench, coverage and mutants)
beside the flow at full size to GDS, then the reference model's self-checks
and regenerated vectors, the unit benches, the early sign-off on the placed
DEF, the floorplan and scan check, the layout sign-off groups on the routed
design (placement, macros, grid, routing, antenna and slack in every mode),
the equivalence proofs, and the project's own netlist and layout checks, each
also once on a damaged input.

`make signoff` rebuilds everything from the RTL to GDS and the hand-off views
and runs the whole sign-off, then the own checks and the final equivalence
proof. Other targets: `make synth`, `place`, `cts`, `groute`, `route`,
`final`, `gds`, `handoff`, `checks`, `units`, `equiv-synth` and
`equiv-layout`. Results go to `build/`, which every target creates.

The project needs the installed sign-off command `signoff`, which judges the
design against the specification's limits in `signoff/`. Synthesis, layout,
simulation and equivalence checking run on the team's tools, whose versions,
command lines and the step each one runs are in [tools/](tools/README.rst).
OpenROAD draws the pictures and KLayout writes the GDS.

## Repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/`, `design.json` | top-level testbench and the design description that sign-off reads |
| `model/` | bit-exact reference model, its self-checks and the vector generator |
| `tests/` | generated vectors (`cases/`), unit benches, scan, BIST and reset checks |
| `sim/` | simulation models of the SRAM macro and the clock gate cell |
| `constraints/` | SDC by mode: `func`, `bist`, `shift` |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing and final scripts |
| `scripts/` | own checks and helpers |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `doc/` | specification, interface, microarchitecture, integration notes, verification, design review |
| `runs/` | table of runs, sign-off records and run notes |
| `tools/` | tool-specific make include, synthesis script and notes |
