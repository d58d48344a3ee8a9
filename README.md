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

Release 1.3 mends two faults of the BIST start of release 1.1 (a start
refused while discarded pixel words arrive, and a start that runs after a core
reset that should have dropped it) as an ECO on release 1.1's routed database
(Specification, ECO of release 1.3). It is **not signed off** (see Status):
the whole sign-off run r33 on its layout, trial G16, passed every group but
the ECO's own size targets, with 1,737 cells added and 10,036 nets rerouted
against 680 and 4,000 (`SIGNOFF FAIL zunyite_sfa_eco2: 28 passed; failed:
goals`). Setup is met at +2.5 ps and hold at +11.9 ps. Its figures follow
release 1.1's table below.

Release 1.2 is a 1.5 GHz grade in the same outline and pins (Specification,
Speed grade 1.5 GHz). It is **not signed off**: the release run r29 (`make
signoff` on commit `e9ae714`) failed it on one group, clock slew at TT (61.7
ps on 13 pins against 60 ps), with every other group passing (see Release 1.2
below and Status). Its RTL is now release 1.3's.

Release 1.1 adds the BIST diagnosis register `BIST_DIAG` (Interface,
section Diagnosis) as an ECO on release 1.0's routed database
(Specification, ECO of release 1.1). It was **signed off**: the release run
r26 on commit `92418cf` ended in SIGNOFF PASS under the release bars (see
Status). The second table gives release 1.1's figures; the first table is
release 1.0's and stays as it was.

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

### Release 1.1 (ECO), release run r26 on commit `92418cf`

Release 1.1 is the layout that `make signoff` builds from commit `92418cf`,
marked by the annotated tag `v1.1`. Its figures come from the release run r26
(`make signoff`, no arguments: the release bars with eight sign-off jobs, in
a fresh clone of `92418cf` beside the project's lock, with an empty build
folder and an empty HOME), unless the row names r25. r25, the whole sign-off
run that wrote the record in `runs/signoff.csv` (`make signoff
SIGNOFF_ARGS=--record` in a fresh clone of `56e4ac5`), built the same
layout: both rebuilt release 1.0 with the release run's checksums
(`runs/release_1_0.md5`) and gave the same ECO final DEF and netlist (MD5
`583af3a1…` and `2a7a6ff9…`); the two commits differ in the record, the
runs table, the verification notes and a proof with its make targets, none
of which the build reads. Both ran the own checks (`make eco-checks`) and the
ECO's equivalence proof (`make eco-equiv`) on that layout. Release 1.0's rows
above stay as they were; the run record ECO of release 1.1 gives both
side by side.

![Routed layout of release 1.1](doc/layout_eco1.png)

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS under the release bars, the frozen check passing | SIGNOFF PASS, 30 passed (lock, record and goals among them), nothing open; record 16 of 16 figures within 2% of r25's; frozen 6 of 6 | r26, `92418cf`; r25 `56e4ac5` (28 passed, record written) |
| Core clock | 709.2 ps (1.41 GHz), setup at SS in `func`, `bist`, `shift` | worst setup slack +3.8 ps (func and bist at SS), 66 of 66 timing items met | r26 |
| Hold | no negative slack at SS and FF | worst hold slack +11.9 ps (FF) | r26 |
| Port timing | budgets from the mean clock arrival | port-register skew 25.8 ps against 35.5 ps allowed (`core_clk`, SS) | r26 |
| ECO: start cells | none moved or resized, only the dead gates removed (Specification, ECO of release 1.1) | 0 moved, 0 resized, 164 removed | r26 |
| ECO: cells added, nets rerouted | at most 20,100 and 28,800 | 15,926 and 26,362 | r26 |
| Pins, pin order, outline | unchanged from release 1.0 | frozen check passed (ports, pins, pin order, outline, placement) | r26 |
| BIST diagnosis | `BIST_DIAG` as the Interface states | bench runs `test=bist_diag` and `test=bist_reset` pass, at gate level too; `make eco-checks` on the final netlist: a stuck-at-1 at macro 22, word 77, bit 40 reads 0x8116284D, a later-element fault 0x8316284D, a checkerboard fault 0x8916284D, a clean run 0, each in 5,148 core cycles | r26 |
| Memory BIST | all 32 macros in under 20,000 core cycles | 5,146 cycles (RTL bench), 5,148 (gate level) | r26 |
| Throughput, pass-through | 3.5 pixels per cycle; two cycles | 3.90 pixels per cycle; two cycles at gate level | r26 |
| Scan | 16 chains within 10% of the mean | 16 chains of 1,290 to 1,375 flops, within 4.1% of the mean; 44,998 bits shifted and compared | r26 |
| Size | about 85,000 cells, 32 macros | 98,268 cells after synthesis of the patched RTL, 132,497 placed | r26 |
| Utilization, SLVT | at most 25% SLVT | 68.1% after routing (66.2% in release 1.0); SLVT 10.7% of logic cells | r26 |
| IR drop | 2% per rail | worst rail 1.76% (12.3 mV), an estimate | r26 |
| Power | (no limit) | 262.0 mW on the workload at TT (259.6 mW in release 1.0), an estimate | r26 |
| DRC, LVS | no error beyond a stock block's | 0 violations in the 198 of 988 windows that the deck samples; LVS passed (metal only) | r26 |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 99.3% and 98.2%; 28 of 30 (93.3%) and 20 of 20 in control, one more proved equivalent; survivors as in release 1.0, covered by `make formal` | r26 |
| Equivalence | final netlist equal to the RTL | sign-off equiv and rtl passed (reference netlist against the patched RTL: 289 of 68,213 compare points on random cycles, eight jobs); the ECO's final netlist proved equal to the reference netlist (`make eco-equiv`, exit 0) | r26 |
| Hand-off views | read back against the layout | `make eco-handoff` read-back passed, largest model difference 10.2 ps | r26 |

### Release 1.3 (ECO), trial G16 and sign-off run r33: not signed off

Release 1.3's layout is trial G16, which `make eco2-final` builds on release
1.1's rebuilt layout: the ECO stage of trial G14 (commit `f5d31dc`, run
record ECO of release 1.3, trials G1 to G14) and then the fix stage
(`eco/eco_fix.tcl`, commit `17ef057`, run record Release 1.3: the fix stage).
Its figures come from run r33, `make signoff-1.3 SIGNOFF_ARGS=--record` with
four layout threads in the working build folder on commit `ad8d1aa`, in which
make rebuilt only the fix stage, the final stage, the GDS and the hand-off
views. Release 1.0's and release 1.1's layouts there were built earlier by
the same scripts (release 1.1's checksums matched), and the ECO stage's
output was copied from G14's four-thread build, which the same scripts make.
r33 was not a fresh clone. r31, the earlier whole run in a fresh clone, ran on trial
G9 and failed `equiv`; r32 ran lock, frozen and equiv alone on G14.

![Routed layout of release 1.3 (trial G16)](doc/layout_eco2.png)

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS, the frozen check passing | **not met**: `SIGNOFF FAIL zunyite_sfa_eco2: 28 passed; failed: goals`, the ECO's own size targets (rows below, now listed in `signoff/pending`); every other group passed, frozen 6 of 6 and equiv 6 of 6 among them; record written (16 figures) | r33 |
| BIST start | the Interface's rules on refusal and on resets | bench run `bist_reset` with a start on discarded words and a core reset swept over 20 cycles: passes on the patched RTL (bench 16 of 16), fails on release 1.1's | r33; r30 |
| Core clock | 709.2 ps (1.41 GHz), setup at SS in `func`, `bist`, `shift` | sign-off: 66 of 66 slack items met, worst setup +2.5 ps (func and bist at SS); the flow's final stage +0.27 ps (G14: -14.56 ps) | r33 |
| Hold | no negative slack at SS and FF | +11.9 ps (FF) | r33 |
| ECO: start cells | none moved or resized, only the dead gates removed | 0 moved, 0 resized, 1,014 removed (frozen 6 of 6: ports, pins, pin order, outline, placement) | r33 |
| ECO: cells added, nets rerouted | at most 680 and 4,000 | **1,737 and 10,036, over both** (G13: 613 instances added, by the project's own count, with -52.52 ps of setup) | r33; r30 G13 |
| Equivalence | final netlist equal to the RTL | sign-off equiv 6 of 6 and rtl 7 of 7 passed (2,034 of 68,219 compare points rest on random cycles); the flow's own proof of the final netlist against the reference netlist (`make eco2-equiv`): EQUIVALENT, exit 0, in 64 s | r33 |
| Own layout checks | scan, BIST at gate level, read path, macro inputs | `make eco2-checks` on G16: scan shift through 16 chains (44,996 bits, within 4.1% of the mean), BIST_FAIL and BIST_DIAG as expected in 4 gate-level BIST runs of 5,148 core cycles, X propagation, no test cell on the SRAM read paths, one test level on every macro input, SLVT 11.4%, utilization 68.2%, clock gating: all passed | r33 |
| Memory BIST | all 32 macros in under 20,000 core cycles | 5,146 cycles (RTL bench); gate-level runs 5,148 core cycles with `BIST_DIAG` as expected | r33 |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 99.3% and 98.2%; 28 of 30 (93.3%) and 19 of 20 in control (95%); survivors as in release 1.1, covered by `make formal` and `make eco-formal` | r33 |
| IR drop, power | 2% per rail | worst rail 1.76% (12.3 mV), an estimate; 262.1 mW on the workload at TT, an estimate | r33 |
| Utilization, size | (no limit) | 68.2% after routing; 97,246 cells after synthesis of the patched RTL, 133,220 placed | r33 |
| DRC, LVS, routing | no error beyond a stock block's | 0 violations in the 198 of 988 windows that the deck samples; LVS passed (metal only); routing 6 of 6 | r33 |
| Hand-off views | read back against the layout | `make eco2-handoff` read-back passed, every item (abstract, pin order, 940 pins); largest model difference 9.1 ps (`pix_in_ready`, SS) | r33 |

### Release 1.2 (1.5 GHz grade), release run r29 on commit `e9ae714`: not signed off

The grade is release 1.1's RTL with one patch (`grade/rtl.patch`), laid out
afresh at a `core_clk` period of 666.6 ps in `build/g1500` by release 1.0's
stage scripts with the grade's settings (`grade/settings.tcl`). Its trials
are in the run record Release 1.2: the 1.5 GHz grade (run r27, trials F1 to
F11). Its figures come from the release run r29 (`make signoff`, no
arguments: the release bars with eight sign-off jobs, in a fresh clone of
`e9ae714` beside the project's lock, with an empty build folder and an empty
HOME, 3 h 21 min), unless the row names another run. In r29 the grade's
layout was built by `make grade-layout` in the same clone while release
1.1's sign-off ran, and `make signoff` found it up to date; it is trial F11's
layout (identical final DEF and netlist). The record that the release bars
compare with was written by the whole sign-off run r28 on trial F9's layout
(`cddfcbc`); r29's figures lie within its 2% (18 of 18 items).

![Routed layout of the 1.5 GHz grade](doc/layout_1500.png)

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS under the release bars, release 1.1 still passing | **not met**: SIGNOFF FAIL zunyite_sfa_1500, 29 passed, failed `clocks` (listed in `signoff/pending`); lock, record 18 of 18 and frozen passed; release 1.1 SIGNOFF PASS in the same run | r29, `e9ae714` |
| Clock slew | 60 ps at TT | **61.7 ps on 13 of 21,138 clock pins**, the registers of one leaf buffer (BUFx4) that trial F11's macro clock buffers at their pins load with about 245 um of wire | r29 |
| Core clock | 666.6 ps (1.5 GHz), setup at SS in `func`, `bist`, `shift` | sign-off: 66 of 66 slack items met, setup +16.1 ps (SS); the flow's final stage +16.2 ps | r29; r27 F11 |
| Hold | no negative slack at SS and FF | sign-off: +10.9 ps (FF) | r29 |
| IR drop | 2% per rail, 2.66 mW per macro | VDD 1.36%, VSS 1.69% (r28 on F9 had missed with VDD 2.82%) | r29; r28 |
| Power | (no limit) | 277.8 mW on the workload at TT (release 1.1: 262.0 mW), an estimate | r29 |
| Clock tree | port registers within 5% of the period of the mean | mean arrival of the port registers 297.3 ps at SS, port-register skew 13.6 ps against 33.3 ps allowed | r29 |
| Pins, pin order, outline | release 1.1's | sign-off frozen passed (ports, pins, pin order, outline); the hand-off read-back found the abstract equal to release 1.1's pin by pin | r29 |
| Memory BIST, pass-through | under 20,000 cycles; two cycles | 5,144 cycles (RTL bench); 5,148 core cycles at gate level with `BIST_DIAG` 0, 0x8116284D, 0x8316284D, 0x8916284D on planted faults; two cycles | r29 bench; r27 F11 own checks |
| Scan | 16 chains within 10% of the mean | 16 chains of 1,320 or 1,321 flops, 42,406 bits shifted and compared | r27 F10, F11 own checks |
| Macro inputs, read path | one test level; none on the read path | one level on every macro pin (with `grade/rtl.patch`); no test cell on the read path | r27 F11 own checks |
| SLVT, utilization | at most 25% SLVT | 13.0% of logic cells (F11); 67.8% after routing (F9) | r27 F11; r28 |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 99.3% and 98.2%; 28 of 30 (93.3%) and 19 of 20 in control (95%) | r29 |
| Hand-off views | read back against the layout | passed, every item (abstract equal to release 1.1's: size, 940 pins, directions, layers and shapes; pin order); largest model difference 4.2 ps (`vid_out_data[0]`, SS) | r29 |
| Equivalence | final netlist equal to the RTL | sign-off equiv and rtl passed (326 of 68,213 compare points on random cycles); the equivalence checker proved F11's synthesized netlist equal to the patched RTL and its final netlist equal to the synthesized one | r29; r27 F11 |

## Status

**Release 1.3: not signed off.** The BIST start mends (a start refused while
discarded pixel words arrive; a start run after a core reset that should have
dropped it, and the same retake in the configuration receiver) are in
`eco2/rtl.patch`, with both cases in the bench's `bist_reset` run, which fails
on release 1.1's RTL and passes on release 1.3's. The ECO on release 1.1's
routed database rebuilds release 1.1 exactly (`runs/release_1_1.md5`). The
ECO patch proves, with the SMT solver z3, every net it takes from the layout,
every compared register it leaves unchanged and every register input of
`u_mbist` and `u_regs` in the patched layout (`eco/cone_proof.py`), after r31
had failed `equiv` on trial G9. The fix stage (`eco/eco_fix.tcl`) moves the
new loads of held cells on failing paths onto buffered copies of the same
signals, which took trial G14's -14.56 ps of setup at SS to +0.27 ps in the
flow and +2.5 ps in sign-off (trial G16). The whole sign-off run r33
(`make signoff-1.3 SIGNOFF_ARGS=--record` in the working build on
`ad8d1aa`, 2 h 43 min for the sign-off command) ended in `SIGNOFF FAIL
zunyite_sfa_eco2 (not signed off): 28 passed; failed: goals`: the layout adds
1,737 cells and reroutes 10,036 nets against the ECO's targets of 680 and
4,000, which were set at 1.5 times the figures of G9, a patch that r31 found
wrong. Three patches have missed them (G12 copying whole cones, 1,283 cells;
G13 with rewires, 613 cells but -52.52 ps on the start path from
`pix_in_sof`; G14 and G16 with isolation buffers, 1,737), so both are listed
in `signoff/pending` with their figures and cause, and the release goes on
from G16. Every other group passed, frozen (0 cells moved or resized), equiv,
slack (66 of 66), IR drop and the hand-off read-back among them, and the
record of 16 figures was written to `runs/signoff.csv`. The rows were added
after r33, so no run has yet ended in `SIGNOFF OPEN` with them; r33 was not a
fresh clone, and no release run has been made. `make signoff` runs release
1.3's sign-off.

**Release 1.2 (1.5 GHz grade): not signed off.** The release run r29
(`make signoff` with no arguments in a fresh clone of `e9ae714` beside the
project's lock, with an empty build folder and an empty HOME, 3 h 21 min)
signed off release 1.1 again (SIGNOFF PASS, 30 passed; own checks and
equivalence proof passed) and then ended the grade in `SIGNOFF FAIL
zunyite_sfa_1500 (not signed off): 29 passed; failed: clocks`: 13 of 21,138
clock pins reach 61.7 ps of slew at TT against 60 ps, in every mode. Lock,
record (18 of 18 within 2% of r28's), frozen, slack (66 of 66), IR drop
(VDD 1.36%, VSS 1.69%), routing, DRC, LVS and every other group passed, and
the grade's hand-off views read back. The 13 pins are the registers of one
leaf buffer, a BUFx4, that trial F11's change loads with about 245 um of wire
to three macro clock buffers now at their macros' pins; F11 moved them there
to mend the IR drop that r28 (F9) had missed. The flow's own stops judge
setup and hold but not clock slew, so F11's flow passed. Since make stopped
at that verdict, the grade's own checks and equivalence proofs did not run
in r29; they passed on F11's identical layout in the trial. The row
`zunyite_sfa_1500:clocks` in `signoff/pending` lists the miss. Trial F12
(`e96b615`, in `flow/cts.tcl` behind the grade's setting, so releases 1.0
and 1.1 keep their trees) sizes each leaf driver that feeds a macro clock
buffer at its pin to BUFx12f (ten leaves). Its flow passed every stop
(+16.6 ps setup at SS, +11.6 ps hold at FF, identical at six and eight
threads); sign-off's power and ir groups alone passed on it (VDD 1.49%, VSS
1.70%, 278.1 mW) and its slack group passed 66 of 66 items, but its clocks
check had not ended when this was written, so F12's clock slew is not yet
measured. Next: sign-off's clocks check on F12, a whole sign-off with
`--record`, the release run and the tag `v1.2`. The grade's layout that
`make grade-layout` now builds is F12's on release 1.3's RTL (every stop of its
flow passed at six threads, setup +17.7 ps at SS, hold +11.8 ps at FF); the
picture and the figures above are F11's, from r29, on release 1.1's RTL.
`make signoff` no longer runs the grade; `make signoff-1500` does.

**Release 1.1: signed off**, and signed off again in r29 with the same
timing, power, IR and record figures (its mutant run caught 19 of 20 in
control, where r26 had proved the 20th equivalent; `make eco-formal` covers
it). The release run r26 (`make signoff` with no
arguments in a fresh clone of `92418cf` beside the project's lock, with an
empty build folder and an empty HOME, 1 h 48 min) rebuilt release 1.0 with
the release run's checksums, ran the ECO, wrote its GDS and hand-off views
(read back, every item passed) and ended in `SIGNOFF PASS zunyite_sfa_eco1:
30 passed; not applicable: antenna, rebuilt, levels, faults` under the
release bars, with the lock compared, frozen 6 of 6, goals 8 of 8 and the
record 18 of 18 items. `make eco-checks` passed every own check on the same
layout and `make eco-equiv` proved its final netlist equal to the reference
netlist. The record was written by the whole sign-off run r25 on `56e4ac5`
(`SIGNOFF PASS`, 28 passed; its clone lay outside the project's parent
folder, so lock had nothing to compare), which built the identical layout.
The annotated tag `v1.1` marks `92418cf`. Before it, r24 (on `cfa03cc`)
had failed parasitics, electrical, slack, power and IR on bracketed register
names and unbuffered port inputs, which `df7da5b` mended; the run record ECO
of release 1.1: the BIST diagnosis register gives the trials and runs.

The ECO's final stage now times OpenROAD's extraction, as sign-off does, and
reads +0.86 ps of setup at SS on release 1.1's unchanged layout, so its stop
needs no row in `signoff/pending`.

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
  held off. For release 1.1 the figure is 289 of 68,213 in r26 (`make
  signoff`, eight sign-off jobs) and in r25.
- Release 1.2: clock slew at TT missed on 13 pins in r29 (above, and its
  row in `signoff/pending`); crosstalk on the bank-select wires is
  not analysed, since the sign-off timer grounds coupling capacitance;
  capture with both clocks in phase is untimed across `hclk` and `core_clk`,
  as in releases 1.0 and 1.1 (Design review, cases V1 and V4).

RTL freeze: the RTL was frozen as of commit `542e427`. It changed after
freeze for the clock gates on the lanes, the gather and the buffer control,
a target of the specification that had been unmet (commits `d453314` and
`e11f4e9`), after the change was read as design review G1 to G10. The
outline stays as fixed at freeze, from the synthesized cell area of
13,620.6 um2 and the macro area of 44,943.4 um2 (32 macros of 16.72 x
84.00 um) at 62% and 3:2.

## Hand-off

`make handoff` writes release 1.0's views into `build/handoff/`, `make
eco-handoff` release 1.1's into `build/eco/handoff/` (read back in r26 and
r29 with every item passed, largest model difference 10.2 ps), `make
eco2-handoff` release 1.3's into `build/eco2/handoff/` (read back on trial G9 in r31, largest model difference 9.3 ps), and `make
grade-views` the 1.5 GHz grade's into `build/g1500/handoff/` (read back in
r29, largest difference 4.2 ps, abstract equal to release 1.1's pin by pin); the Integration notes, section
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
lock, design and bench of release 1.3, and lock and design of the 1.5 GHz
grade) beside the flow at full size to GDS with the ECOs of releases 1.1 and
1.3 on it, and beside the grade's flow from synthesis to GDS in `build/g1500`, on five
jobs, four threads and six threads. The flow's own stages, the ECO's
included, stop on an SDC
query that matches nothing, an unconstrained endpoint, an illegal macro, a
router DRC violation, an open, a loose supply pin, or negative setup or hold
slack in any mode at SS or FF that `signoff/pending` does not list. CI then
runs the reference model's self-checks and regenerated vectors, the unit
benches, the proofs (`make formal`, and `make eco-formal` on release 1.1's
patched BIST), the early sign-off on the placed DEF,
the floorplan, pin-order and scan check, the equivalence proofs (the ECO's
final netlist against its reference netlist, and the grade's synthesized
netlist against its RTL and its final netlist against that, among them), the
project's own netlist and layout checks, and each check and each stage stop
once on a damaged input. The sign-off command's layout groups run in
`make signoff`, not in CI.

A clean run of `.ci/run` on this machine, in a fresh clone of commit
`3bdfb56` with an empty HOME, passed in 1,235 s (20.6 minutes), within the
30-minute aim, and the CI run on landing commit `9f8223d` passed in 1,299 s;
the landing of commit `4812bdd` passed in 891 s. The CI run on landing
commit `56e4ac5`, the first with the ECO stage and its final stage, passed in
1,491 s (24.9 minutes), within the aim. A clean run of `.ci/run` in a fresh
clone of `2046695` with an empty HOME, the ECO proofs (`make eco-formal` and
`eco-formal-bad`) included, passed in 1,144 s (19.1 minutes). With the 1.5 GHz
grade's flow, equivalence proofs and constraint check added, a clean run of
`.ci/run` in a fresh clone of `b6be7f2` with an empty HOME passed in 1,458 s
(24.3 minutes); `88b943c` adds the bank proof on the grade's RTL (`make
grade-formal`, one second). Before the flow's own stops replaced the sign-off layout
groups in CI, a clean run took 3,127 s (commit `cdec34e`). The CI run on landing commit `7f30490`, with release 1.3's ECO patch,
stage and final stage added to the flow, passed in 4,213 s (70 minutes), over
the 30-minute aim. The CI run on landing commit `bb828b3` failed after 3,577 s:
two of its three parallel jobs made release 1.3's patched sources at once, and
one copied into a folder that the other had just emptied. `make ci` now makes
the patched sources alone first. Release 1.3's fix stage (two extractions and two
router passes) took 6 min 34 s at four threads in r33's build.

`make signoff` runs `make signoff-1.3`: release 1.0 and the ECO of release
1.1 rebuilt as below, release 1.1's final DEF and netlist checked against
its release run's checksums (`runs/release_1_1.md5`), the ECO of release 1.3
on it (`eco2/`: its patches applied after release 1.1's to copies under
`build/eco2`, the patched RTL synthesized as the reference netlist, the ECO
stage, the fix stage and the flow's final stage), the ECO's GDS and hand-off views with
their read-back, the whole sign-off on `signoff/zunyite_sfa_eco2.toml`, the
own checks on its layout (`make eco2-checks`) and its equivalence proof
(`make eco2-equiv`). `make eco2-except` writes the frozen check's list of the
dead gates that the stage removes. `make signoff-1500` signs off the 1.5 GHz grade alone: it builds the grade
from its RTL to GDS in `build/g1500`, release 1.1's views (whose abstract the
grade's read-back compares pin by pin), the grade's hand-off views with their
read-back, runs the sign-off command on `signoff/zunyite_sfa_1500.toml`, then
the project's own checks on the grade's layout (`make grade-own-checks`), its
equivalence proofs (`make grade-equiv`) and the pin comparison once on a
moved pin (`make grade-pins-bad`). Any flow target runs in the grade's folder
as `make grade-TARGET`. `make signoff-1.1` rebuilds release 1.0 from the RTL to GDS, checks its final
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
proofs, Verilator builds the port-trace bench, and the SMT solver z3 (Debian's
package `z3`, which `.ci/run` installs) proves the ECO patch's cone equalities.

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
| `signoff/` | sign-off configurations of releases 1.0, 1.1, 1.2 and 1.3, their common part, and the specification's locked limits |
| `eco/` | release 1.1: RTL and testbench patches, the ECO patch script and layout stage that release 1.3 uses too, release 1.3's fix stage, its make include and design file |
| `eco2/` | release 1.3: RTL and testbench patches on release 1.1's, its make include and design file |
| `grade/` | release 1.2, the 1.5 GHz grade: its settings, RTL patch, make include and design file (constraints in `constraints/g1500`) |
| `doc/` | specification, interface, microarchitecture, integration notes, verification, design review |
| `runs/` | table of runs, sign-off records and run notes |
| `tools/` | tool-specific make include, synthesis script and notes |
