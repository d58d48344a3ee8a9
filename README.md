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

Release 1.1 adds the BIST diagnosis register `BIST_DIAG` (Interface,
section Diagnosis) as an ECO on release 1.0's routed database
(Specification, ECO of release 1.1). It is **not signed off**: the whole sign-off
run r24 found two faults, which commit `df7da5b` mends, and no whole run of
that commit has been made yet (see Status). The second table gives release 1.1's figures where they differ;
the first table is release 1.0's and stays as it was.

Release 1.0 (see the [Release notes](doc/release_notes.rst)) is the layout
of commit `c00a465`. Figures come from the release run r22
(`make signoff SIGNOFF_ARGS=--release`, a fresh clone of `c00a465` built from
the RTL in an empty build folder), unless the row names another run. r21,
the whole sign-off run that wrote `runs/signoff.csv`, ran on the layout of
commit `e523b98`, whose synthesized netlist, DEFs and final netlist are
identical to r22's; the two commits differ only in that record and the
Makefile's sign-off arguments. The runs are listed in the runs table in
`runs/`; the run records Clock gates, pin order and the fixed outline (r15 to
r18) and Kept cells (r19 to r22) describe the last ones.

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Core clock | 709.2 ps (1.41 GHz), setup at SS in `func`, `bist`, `shift` | worst setup slack +19.0 ps (func at SS, bist at SS) | r22, `c00a465` |
| Hold | no negative slack at SS and FF | worst hold slack +11.9 ps (FF) | r22, `c00a465` |
| Fabric and scan clocks | 350 MHz `hclk`, 100 MHz shift | met in every mode and corner (66 of 66 slack items) | r22, `c00a465` |
| Margins | 21 ps setup, 8 ps hold uncertainty, 5% OCV | SDC check passed | r22, `c00a465` |
| Port timing | budgets from the mean clock arrival | port-register skew 12.9 ps against 35.5 ps allowed | r22, `c00a465` |
| Throughput | at least 3.5 pixels per cycle | 3.90 pixels per cycle (workload run) | r22, `c00a465` |
| Memory BIST | all 32 macros in under 20,000 core cycles | 5,146 cycles (RTL bench), 5,148 (gate level, routed netlist) | r22, `c00a465` |
| Scan | 16 chains within 10% of the mean | 16 chains of 1,290 or 1,291 flops, 41,452 bits shifted and compared | r22, `c00a465` |
| Read path | no test logic between SRAM read data and functional flops | none found in the routed netlist | r22, `c00a465` |
| Macro inputs | test muxes add at most one level | one level on every input pin of the 32 macros (4,416 pins) | r22, `c00a465` |
| Clock gates | on lanes, gather and buffer control; floors 94%, 67%, 72% of flip-flops (specification, Clock gating) | 97.2% of the lanes' flip-flops, 69.4% of the gather's, 74.3% of the row-buffer control's; 247 gates | r22, `c00a465` |
| Pass-through | exactly two core cycles | two cycles in every bench cycle and at gate level | r22, `c00a465` |
| Size | about 85,000 cells, 32 macros | 84,046 cells after synthesis, 116,735 placed | r22, `c00a465` |
| Outline | fixed at RTL freeze: die 378.162 x 252.720 um (95,560 to 95,570 um2), 3:2, 62% at the start | die 95,569.1 um2, core 376.434 x 251.640 um, 61.2% as sized, 66.2% routed | r22, `c00a465` |
| Pin order | one fixed order for both neighbours | west and east pins placed by script in the specification's order, checked on the layout and on the abstract | r22, `c00a465` |
| Layers | signals M1 to M7, power M8 and M9 | routing check passed, no signal above M7 | r22, `c00a465` |
| SLVT | at most 25% of cells | 11.8% of logic cells | r22, `c00a465` |
| IR drop | 2% per rail, 2.5 mW per macro | worst rail 1.76% (12.3 mV of 14 mV), an estimate (see Status) | r22, `c00a465` |
| Slew, capacitance | Liberty and SDC limits | electrical check passed, 19 of 19 items | r22, `c00a465` |
| Power | (no limit) | 259.6 mW on the workload at TT, 205.7 mW of it in the macros' Liberty (estimate); 267.4 mW in r13 before the new gates | r22, `c00a465` |
| DRC, LVS | no error beyond a stock block's | 0 violations in the 198 of 988 windows that the deck samples; LVS passed (metal traced to pins, no device extraction on ASAP7) | r22, `c00a465` |
| Coverage | 90% of lines and branches | 99.3% of lines, 98.2% of branches | r22, `c00a465` |
| Mutants | 85% overall, 70% in control | 28 of 30 (93.3%), 20 of 20 in control (100%); the two survivors' invariants proved (`make formal`) | r22, `c00a465` |
| Equivalence | final netlist equal to the RTL | proved by the equivalence checker (synthesized netlist against the RTL, final netlist against the synthesized one); sign-off equiv and rtl passed | r22, `c00a465` |
| Hand-off views | GDS, netlist, abstract, timing models, SPEF, SDC | read back against the layout (`make handoff-check`), largest model difference 10.2 ps against 12.9 ps allowed | r22, `c00a465` |

### Release 1.1 (ECO), trial E11 on commit `df7da5b`

E11 rebuilt release 1.0 on this machine (final DEF and netlist equal to the
release run's checksums, `runs/release_1_0.md5`), ran the ECO with eight
threads and the flow's final stage, then `signoff run
signoff/zunyite_sfa_eco1.toml --only frozen,parasitics,electrical,slack`
(six jobs),
`make eco-checks` and `make eco-equiv`. The function figures come from the
sign-off function groups on the bench of commit `4c58785`.

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Core clock | 709.2 ps, setup at SS | sign-off: worst setup slack +3.8 ps, every mode and corner met (66 of 66 timing items); the flow's own final stage reads -0.25 ps on one endpoint (its stop's row in `signoff/pending`) | E11, `df7da5b` |
| Hold | no negative slack | +11.9 ps (FF) | E11, `df7da5b` |
| Parasitics, slew, capacitance | every loaded net extracted; Liberty and SDC limits | parasitics 3 of 3, electrical 19 of 19 items passed | E11, `df7da5b` |
| ECO: start cells | none moved or resized, only the dead gates removed (Specification, ECO of release 1.1) | 0 moved, 0 resized, 164 removed; sign-off frozen check passed | E11, `df7da5b` |
| Pins, pin order, outline | unchanged | frozen check passed (ports, pins, pin order, outline, placement) | E11, `df7da5b` |
| BIST diagnosis | `BIST_DIAG` as the Interface states | gate level on the ECO's final netlist: a stuck-at-1 at macro 22, word 77, bit 40 reads 0x8116284D, a later-element fault 0x8316284D, a checkerboard fault 0x8916284D, a clean run 0; bench runs `test=bist_diag` and `test=bist_reset` pass | E11, `df7da5b`; `4c58785` |
| Scan | 16 chains within 10% of the mean | 16 chains, longest 1,375 flops, within 4.1% of the mean; 44,998 bits shifted and compared | E11, `df7da5b` |
| Size | | 98,268 cells after synthesis of the patched RTL; the patch is 13,404 cells and removes 164 | E11, `df7da5b` |
| Utilization, SLVT | | 68.1% after routing (66.2% in release 1.0), SLVT 10.7% | E11, `df7da5b` |
| Equivalence | final netlist equal to the reference netlist | proved by the equivalence checker (exit 0); sign-off equiv and rtl passed in r24 on E9 | E11, `df7da5b`; r24 |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 99.3% and 98.2%; 28 of 30 (93.3%) and 19 of 20 in control (95%) | `4c58785` |

## Status

**Release 1.1: not signed off.** The whole sign-off run r24
(`make signoff SIGNOFF_ARGS=--record`, a fresh clone of `cfa03cc` with an
empty build folder, ECO trial E9) passed size, structure, design, bench,
placement, crossings, coverage, frozen, equiv, gatesim, grid, rtl, lvs,
corners, macros, mutants and drc, and failed parasitics (1,481 nets of new
registers without full parasitics, since their names reached the DEF with
bare brackets), electrical (12 address ports feeding new logic without their
input buffer) and slack (its pending row matched nothing, on those partial
parasitics). It ended in SIGNOFF FAIL (23 passed; power and IR stopped on the same bracketed names, whose parasitics did not fit the layout; routing, clocks, SDC, constrained, exceptions and goals passed). Commit `df7da5b` mends both causes; on its layout
(trial E11) sign-off's frozen, parasitics and electrical checks passed, and
its slack check met every timing item (setup +3.8 ps at SS) and failed only
on the pending row, under which nothing failed; that row is gone (`e922a1e`).
The flow's own final stage reads -0.25 ps on one endpoint there, an
integrator input whose budget counts from the mean clock arrival that the
new registers' leaves raised, and keeps a row of its own for its stop. The
equivalence proof and every own check passed on E11. A whole sign-off run of
`df7da5b` or later, the release run and the tag `v1.1` are still to come, as
is a clean CI run with the ECO stage in it (not measured in this session).
The run record ECO of release 1.1: the BIST diagnosis register gives the
trials.

**Release 1.0: signed off.** The release run r22 on the layout of commit `c00a465` ended
in SIGNOFF PASS under the release bars (29 checks passed, record 18 of 18
items), with nothing open in
`signoff/pending` (empty) and its figures within 2% of the record of r21.
The project's own checks passed on the same layout, and the final netlist was
proved equal to the synthesized one. The tag `v1.0` marks `c00a465`.

Closed: the full-size RTL, reference model and testbench; LANES = 4 from the
trial synthesis (run r01); constraints for `func`, `shift` and `bist`; the flow
from synthesis to GDS and the hand-off views, read back against the layout;
scan with 16 balanced chains and lockup latches; clock trees from the die
centre; 247 clock gates, 213 of them on the lanes, the gather, the row
buffer's sequencer and the row-time ring, with the ports cycle-exact to the
RTL before them (`make port-traces`); the BIST muxes in front of the macro
inputs and the scan enable tree kept out of timing repair; the west and east
pins in a fixed, checked order; the outline fixed at 378.162 x 252.720 um;
routing on M2 to M7 with no router violation; the flow's own stops on the
conditions that CI must catch, each seen to fire on a damaged input; proofs
of the invariants behind the two mutant survivors; the project's own checks,
each seen to fail on a damaged input; equivalence proofs in CI.

Open or estimated:

- Mutant 92's proof (r14's draw) has one link read from the RTL, not proved;
  that mutant was not drawn again on the gated RTL.
- Power, IR drop and timing through the macros rest on the typical-only
  Liberty view of `fakeram_256x128`, so they are estimates.
- The deck samples 198 of the die's 988 DRC windows, and ASAP7 has
  no LVS deck, so LVS traces metal to pins without device extraction.
- Sign-off's rtl check rests 291 of its 66,755 compare points on 20,000
  random cycles in r22 (`make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=8`,
  eight sign-off jobs); a run with four jobs rested 2,063 of them. It is not a
  proof; the equivalence checker's proofs cover the whole netlist with scan
  held off.

RTL freeze: the RTL was frozen as of commit `542e427`. It changed after
freeze for the clock gates on the lanes, the gather and the buffer control,
a target of the specification that had been unmet (commits `d453314` and
`e11f4e9`), after the change was read as design review G1 to G10. The
outline stays as fixed at freeze, from the synthesized cell area of
13,620.6 um2 and the macro area of 44,943.4 um2 (32 macros of 16.72 x
84.00 um) at 62% and 3:2.

## Hand-off

`make handoff` writes release 1.0's views into `build/handoff/`, and `make
eco-handoff` release 1.1's into `build/eco/handoff/` (read back in r24 with
every item passed, largest model difference 10.2 ps); the Integration notes, section
Hand-off views, give each view's corner, how it is made and what rests on the
macro's typical view.

| View | File |
| --- | --- |
| GDS, macros as black boxes | `zunyite_sfa.gds` |
| Final netlist | `zunyite_sfa.v` |
| LEF abstract | `zunyite_sfa.lef` |
| Liberty timing models, SS and FF | `zunyite_sfa_slow.lib`, `zunyite_sfa_fast.lib` |
| SPEF, SS and FF | `zunyite_sfa_slow.spef`, `zunyite_sfa_fast.spef` |
| SDC by mode | `zunyite_sfa_func.sdc`, `zunyite_sfa_bist.sdc`, `zunyite_sfa_shift.sdc` |
| Scan chain list | `zunyite_sfa_scan_chains.txt` |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the function sign-off (lock, design, bench, coverage and mutants,
and lock, design and bench of release 1.1) beside the flow at full size to
GDS and the ECO of release 1.1 on it. The flow's own stages, the ECO's
included, stop on an SDC
query that matches nothing, an unconstrained endpoint, an illegal macro, a
router DRC violation, an open, a loose supply pin, or negative setup or hold
slack in any mode at SS or FF that `signoff/pending` does not list. CI then
runs the reference model's self-checks and regenerated vectors, the unit
benches, the proofs (`make formal`, and `make eco-formal` on release 1.1's
patched BIST), the early sign-off on the placed DEF,
the floorplan, pin-order and scan check, the equivalence proofs (the ECO's
final netlist against its reference netlist among them), the
project's own netlist and layout checks, and each check and each stage stop
once on a damaged input. The sign-off command's layout groups run in
`make signoff`, not in CI.

A clean run of `.ci/run` on this machine, in a fresh clone of commit
`3bdfb56` with an empty HOME, passed in 1,235 s (20.6 minutes), within the
30-minute aim, and the CI run on landing commit `9f8223d` passed in 1,299 s;
the landing of commit `4812bdd` passed in 891 s. The CI run on landing
commit `56e4ac5`, the first with the ECO stage and its final stage, passed in
1,491 s (24.9 minutes), within the aim; the ECO proofs (`make eco-formal`
and `eco-formal-bad`, about 90 s of one core) came after it and have not
been timed in CI. Before the flow's own stops replaced the sign-off layout
groups in CI, a clean run took 3,127 s (commit `cdec34e`).

`make signoff` rebuilds release 1.0 from the RTL to GDS, checks its final
DEF and netlist against the release run's checksums (`runs/release_1_0.md5`),
runs the ECO of release 1.1 on it (`eco/`: the RTL and testbench patches
applied to copies under `build/eco`, the patched RTL synthesized as the
reference netlist, the ECO stage and the flow's final stage), writes the
ECO's GDS and hand-off views, and runs the whole sign-off on
`signoff/zunyite_sfa_eco1.toml`, then the own checks on the ECO's layout
(`make eco-checks`) and its equivalence proof (`make eco-equiv`). With no
arguments it applies the release bars with eight sign-off jobs, as the
release run did; `SIGNOFF_ARGS=--record` writes the record in
`runs/signoff.csv` instead. Release 1.0 itself is rebuilt with `make final
gds handoff` and signed off with `make signoff-1.0` (same arguments) on
`signoff/zunyite_sfa.toml`. Other targets: `make synth`, `place`, `cts`, `groute`, `route`,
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
| `signoff/` | sign-off configurations of release 1.0 and 1.1, their common part, and the specification's locked limits |
| `eco/` | release 1.1: RTL and testbench patches, the ECO patch script and layout stage, its make include and design file |
| `doc/` | specification, interface, microarchitecture, integration notes, verification, design review |
| `runs/` | table of runs, sign-off records and run notes |
| `tools/` | tool-specific make include, synthesis script and notes |
