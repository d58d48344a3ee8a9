Release notes
=============

Release 1.3 (not signed off)
----------------------------

Release 1.3 mends two faults of the BIST start in release 1.1, which showed at
the ports. A start written while an unsynchronised aligner was taking and
discarding pixel words at full rate was refused, since any word taken in the
start's cycle counted as activity; now only a row that the row buffer stores
does. And a start followed within about 20 core cycles by a core reset ran
its March C- test after the reset, with ``pix_in_ready`` low for 5,127 cycles
and ``BIST_STATUS`` reading 0; now a request raised before a core reset is
never taken after it, for the configuration as well as for a start (Interface,
sections BIST and Resets; Specification, Configuration and resets). Nothing
else changes at the ports or registers.

Release 1.3 is an ECO on release 1.1's routed database, with the RTL,
constraints and flow of releases 1.0 and 1.1 unchanged (Specification, ECO of
release 1.3). The bench's ``bist_reset`` run gained both cases, each of which
fails on release 1.1's RTL. It is **not signed off**, and no tag marks
it.

The whole sign-off run r31 on the ECO's trial G9 failed equivalence on 37
registers of the BIST controller's start logic: the ECO patch had taken a
layout net of a sparse function for one of the reference, since the two
agreed on every random pattern. The patch now has the SMT solver z3 prove
each net that it takes from the layout, each compared register that it leaves
unchanged and every register input of ``u_mbist`` and ``u_regs`` in the
patched layout. Its layout, trial G16, copies 912 gates, and a fix stage on
the ECO's routed database moves seven new loads off held outputs on failing
paths (two compare gates of one SRAM read register and the buffers of four
others, and a buffer on the reset path to ``gyro_ready``) onto buffered copies
of the same signals that the layout already had, so that the read paths into
``u_gather.tap_q`` meet setup again.

The whole sign-off run r33 on that layout passed every group but one:
``SIGNOFF FAIL zunyite_sfa_eco2: 28 passed; failed: goals``. Setup is met at
+2.5 ps at SS and hold at +11.9 ps at FF (66 of 66 timing items), equivalence
and the frozen check pass with no start cell moved or resized, IR drop is
1.76% and power 262.1 mW (both estimates), and the hand-off views read back.
The ECO adds 1,737 cells and reroutes 10,036 nets, over its targets of 680
and 4,000, which were set from trial G9's smaller but wrong patch; both
misses are listed in ``signoff/pending``.

Release 1.2 (not signed off)
----------------------------

Release 1.2 is a 1.5 GHz grade of release 1.1 for the SoC's next product: the
same function, ``BIST_DIAG`` included, the same outline, pins, port budgets,
modes, scan and memory BIST, with ``core_clk`` at 666.6 ps (Specification,
Speed grade 1.5 GHz). It is **not signed off**, and no tag marks it.

The grade is laid out afresh from release 1.1's RTL with one patch
(``grade/rtl.patch``), which keeps the BIST mux the only test level on every
macro pin. Its settings raise synthesis and repair effort, build the clock
tree from SLVT buffers, keep 25 ps of setup margin at the clock tree stage,
set the output port drivers beside their pins and each macro's clock buffer
beside its macro's clock pin, and time the final stage on OpenROAD's
extraction as sign-off does.

The release run r29 (``make signoff`` with no arguments in a fresh clone of
commit ``e9ae714`` beside the project's lock, with an empty build folder and
an empty HOME) signed off release 1.1 again and then failed the grade on one
group: ``SIGNOFF FAIL zunyite_sfa_1500: 29 passed; failed: clocks``. Thirteen
clock pins reach 61.7 ps of slew at TT against the limit of 60 ps: the
registers of one leaf buffer (BUFx4) that trial F11, the layout in r29,
loads with about 245 um of wire to three macro clock buffers at their macros'
pins. Every other group passed under the release bars, the lock and the
record among them: setup +16.1 ps at SS, hold +10.9 ps at FF, 66 of 66 timing
items, IR drop VDD 1.36% and VSS 1.69% (2.66 mW a macro), power 277.8 mW
(estimate), port-register skew 13.6 ps, frozen pins, pin order and outline,
routing, DRC, LVS, bench, coverage and mutants. The grade's hand-off views
were read back in r29 (abstract equal to release 1.1's pin by pin, largest
model difference 4.2 ps). Its own checks and equivalence proofs passed on
F11's identical layout in the trial, not in r29, where make stopped at the
verdict.

Earlier, the whole sign-off run r28 on trial F9's layout (``cddfcbc``) had
failed only ``ir`` (VDD 2.82%), which F11 mended by moving the macro clock
buffers from their leaf drivers, where four stood together, to their macros'
clock pins; that move caused r29's slew miss. Trial F12 (``e96b615``) sizes
each leaf driver that feeds a macro clock buffer at its pin to BUFx12f; its
flow passes every stop, and sign-off's power, ir and slack groups pass on it,
but its clock slew has not yet been measured by sign-off. A whole sign-off
with ``--record``, the release run and the tag ``v1.2`` remain.

The flow now reads release 1.1's disagreement with sign-off as a bank-select
path whose wires the layout tool's own extraction made 8% heavier; the
grade's final stage times sign-off's extraction and needs no row of its own.

Release 1.1
-----------

Release 1.1 adds ``BIST_DIAG`` at 0x04C, the first failure of a BIST run:
the failing macro, word, lowest failing bit, March element and background
(Interface, section Diagnosis), so that a failing part can be diagnosed down
to one bit cell. It is made as an ECO on release 1.0's routed database, with
release 1.0's RTL, constraints and flow unchanged (Specification, ECO of
release 1.1). Release 1.1 is the layout that ``make signoff`` builds from
commit ``92418cf``, marked by the annotated tag ``v1.1``.

Its figures come from the release run r26: a fresh clone of ``92418cf``
with an empty build folder, built with ``make signoff`` and no arguments.
That rebuilt release 1.0 from the RTL (final DEF and netlist equal to the
release run's checksums), ran the ECO (the patched RTL synthesized as the
reference netlist, the ECO stage on release 1.0's final database, the flow's
final stage), wrote the GDS and the hand-off views with their read-back, and
ran the sign-off command on ``signoff/zunyite_sfa_eco1.toml`` under the
release bars: SIGNOFF PASS. The project's own checks and the ECO's
equivalence proof then passed on the same layout. The record that the
release bars compare with was written by the whole sign-off run r25 on
commit ``56e4ac5`` (SIGNOFF PASS, frozen passed), which built the identical
layout.

- The ECO kept every one of release 1.0's cells in place and at its size,
  removed 164 dead gates, added 15,926 cells (at most 20,100) and rerouted
  26,362 nets (at most 28,800); pins, pin order and outline are unchanged.
- Setup +3.8 ps at SS (release 1.0: +19.0 ps), hold +11.9 ps at FF; power
  262.0 mW on the workload at TT (259.6 mW); worst IR drop 1.76%;
  utilization 68.1% (66.2%).
- The 486 new registers sit on leaves of the existing clock trees and in the
  16 scan chains, which stay within 4.1% of their mean length.
- Gate level on the final netlist: a planted stuck-at-1 at macro 22, word
  77, bit 40 reads ``BIST_DIAG`` 0x8116284D; a clean run passes in 5,148
  core cycles with ``BIST_DIAG`` 0; the pass-through keeps its two cycles.
- Bench: twelve runs, two of them new (``bist_diag``, ``bist_reset``);
  coverage 99.3% of lines and 98.2% of branches; 28 of 30 mutants caught and
  20 of 20 in control logic. A control mutant that survived an earlier
  function run (the lost reset of a macro's local check copy) is proved
  unable to reach ``BIST_DIAG`` (``make eco-formal``).

The ECO's final stage, as release 1.3's commits build it, times OpenROAD's
extraction as sign-off does and reads +0.86 ps of setup at SS on release
1.1's unchanged layout (sign-off: +3.8 ps). The estimates of release 1.0
(below) hold for release 1.1 too. The trials
that led to the ECO are in the run record ECO of release 1.1: the BIST
diagnosis register.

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
