Release notes
=============

Release 1.1 (not released)
--------------------------

Release 1.1 adds ``BIST_DIAG`` at 0x04C, the first failure of a BIST run:
the failing macro, word, lowest failing bit, March element and background
(Interface, section Diagnosis), so that a failing part can be diagnosed down
to one bit cell. It is made as an ECO on release 1.0's routed database, with
release 1.0's RTL, constraints and flow unchanged (Specification, ECO of
release 1.1). The whole sign-off run r24 on commit ``cfa03cc`` (``make signoff
SIGNOFF_ARGS=--record`` in a fresh clone with an empty build folder) rebuilt
release 1.0 with the release run's checksums and ran the ECO (trial E9).
Sign-off ended in SIGNOFF FAIL there (23 checks passed; parasitics,
electrical, slack, power and IR failed): the new registers'
names reached the DEF with bare brackets, so 1,481 of their nets had no full
parasitics, and 12 address ports fed new logic without their input buffer.
Commit ``df7da5b`` mends both; on its layout (trial E11) sign-off's frozen,
parasitics, electrical and slack checks met every item (setup +3.8 ps at
SS), and the equivalence proof
against the reference netlist and the project's own checks (gate-level BIST
reading ``BIST_DIAG``, scan shift through the new flops, four-state reset,
pass-through) passed.

Release 1.1 is not released: no whole sign-off run of ``df7da5b`` or later
has been made, so no release run was made and no tag set. What the
ECO keeps, adds and costs, and the trials that led to it, are in the run
record ECO of release 1.1: the BIST diagnosis register.

Release 1.0
-----------

Release 1.0 is the layout of commit ``c00a465``, marked by the annotated
tag ``v1.0``. Its figures come from the release run r22: a fresh clone of
that commit, built from the RTL in an empty build folder with
``make signoff SIGNOFF_ARGS=--release`` (eight threads, eight sign-off jobs),
which ran the flow to GDS and the hand-off views with their read-back, the
sign-off command under the release bars, the project's own checks and the
final equivalence proof. The record that the release bars compare with
(the sign-off record in ``runs/``) was written by the whole sign-off run r21
on the identical layout of commit ``e523b98``. Runs r19 to r22 are described
in the run record Kept cells: the macro inputs' BIST muxes and the scan enable
tree.

The block
---------

Zunyite-SFA is the inertially compensated subframe aligner of a headset iToF
depth processor: it resamples each raw correlation subframe (1,280 x 960
samples of 12 bits) onto the pose of the frame's reference subframe, from
gyroscope samples, with a 48-row buffer in 32 SRAM macros and four
interpolating lanes. A 265-bit video bus crosses it in exactly two register
stages. It is one flat ASAP7 block at 1.41 GHz (709.2 ps), die 378.162 x
252.720 um, with full scan in 16 chains, 247 clock gates and a memory BIST
over all 32 macros run from the AHB-Lite registers.

What is closed
--------------

The sign-off command gave SIGNOFF PASS under the release bars, with nothing
open. In every mode (``func``, ``bist``, ``shift``) at SS and FF:

- setup slack +19.0 ps at 709.2 ps, hold slack +11.9 ps, port-register skew
  12.9 ps, clock slew 34.9 ps;
- no pin over its slew or capacitance limit; routing on M2 to M7 with no
  open, short or rule violation; DRC clean in the deck's windows; LVS passed;
- static IR drop 1.76% (12.3 mV) on the worse rail, workload power 259.6 mW;
- 3.90 pixels per cycle on the workload, BIST over all macros in 5,146 core
  cycles (5,148 at gate level);
- coverage 99.3% of lines and 98.2% of branches, 28 of 30 mutants caught
  (20 of 20 in control logic), the two survivors' invariants proved by
  k-induction.

The project's own checks passed on the same layout: scan shift of 41,452
bits through 16 chains, four-state reset, gate-level BIST with and without a
planted fault, the two-cycle pass-through, no test logic on the SRAM read
path, one test level on every macro input, 11.8% SLVT cells, 61.2%
utilization as sized, and clock gates in front of 97.2%, 69.4% and 74.3% of
the lanes', gather's and row-buffer control's flip-flops. The final netlist
is proved equal to the synthesized one, and the synthesized netlist to the
RTL.

Hand-off views
--------------

``make handoff`` writes, from the routed layout: the GDS (macros as black
boxes), the final netlist, the LEF abstract, Liberty timing models at SS and
FF (each written in a session that loads that corner alone), the SPEF, the
SDC of each mode and the scan chain list. The read-back (``make
handoff-check``) passed: the abstract's 940 pins equal the layout's in name,
direction, layer and shape and keep the neighbours' pin order; the models'
port timing agrees with flat timing within 10.2 ps (2% of the flat figure,
12.9 ps, allowed); and a wrapper around the block links and times at both
corners. The Integration notes, section Hand-off views, list each view, and
their other sections the clocking, power and test rules and the BIST
sequence.

Open or estimated
-----------------

- The SRAM macro ``fakeram_256x128`` has one typical Liberty view for every
  corner, so power, IR drop and the timing of paths through the macros are
  estimates; the constraints pad the macro's delays by 10% each way.
- The DRC deck samples 198 of the die's 988 windows, and ASAP7 has no LVS
  deck with device extraction, so LVS traces metal to pins.
- Sign-off's RTL check rests 291 of its 66,755 compare points on 20,000
  random cycles rather than a proof.
- The chain of reasoning behind an earlier mutant survivor (mutant 92, lanes)
  has one link read from the RTL and not proved; the mutant was not drawn
  again on the present RTL.
- The kit has no antenna rules, so sign-off's antenna check had nothing to
  judge.
