Verification
============

Zunyite-SFA is verified against a bit-exact reference model. The model turns
each test case into port events and the output words that the block must give,
and the top-level testbench plays the events and compares every output word bit
for bit. Unit benches check each unit against a model of its own, sign-off
measures coverage and mutants on the RTL and runs the bench on the netlists,
and the project's own checks and the equivalence proofs cover the
scan-inserted and laid-out netlists. The findings R1 to R10 and the cases S1
to S6 are those of :doc:`design_review`.

Reference model and vectors
---------------------------

``model/sfa_model.py`` follows :doc:`specification` to the bit. It holds the
integrator, the builder's row program, the lane steps, the row buffer's place
and discard rules and the register file with ``APPLY``, and it gives the
expected output words. ``model/test_sfa_model.py`` checks the model against
values worked out by hand.

==========================  =========================================================
Self-check                  What must hold
==========================  =========================================================
constants                   seed table entries, ``IFX`` of 1100 px, and the
                            reciprocal of 1.0 being 2^17 - 2
identity                    with zero rotation every pixel is in view, its value
                            is 4q, and its source is at most 6/256 px up and left
yaw                         a pure yaw moves the centre column by f x angle
reference pose              row 0 of a reference subframe gets exactly zero rotation
early end                   a subframe cut at 29 rows ends there, with yhi = 28
input rules                 words are discarded until a reference start with a set
                            held, and words past 320 and rows past 960 are dropped
configuration               writes wait for ``APPLY``, and an applied set waits for
                            the next reference subframe
==========================  =========================================================

``model/make_cases.py`` generates the cases under ``tests/cases/`` from fixed
seeds, and for the roll case also the G1a issue cycles of every output group
under the rules of the specification, section Gather. CI runs the self-checks,
generates the cases again and fails if any file differs from the committed one,
so the vectors always match the model.

.. list-table::
   :header-rows: 1
   :widths: 13 10 10 67

   * - Case
     - Events
     - Expected words
     - Content
   * - workload
     - 44,862
     - 44,800
     - A non-default configuration, then two frames of a reference and a
       second subframe, back to back, of 32 to 39 rows. Gyroscope samples come
       every few rows at up to about 2.4 rad/s on each axis. The image has
       saturated pixels and noise in the ignored bits 15:12.
   * - edges
     - 42,293
     - 42,240
     - ``IFX`` three times the consistent value with a strong roll, subframes
       of 29 and 37 rows, a sample stamped before its predecessor, ``APPLY``
       in mid-subframe, sources exactly on x = 1279 and y = yhi, a sof
       without sol, and saturation of the rotation.
   * - config
     - 41,667
     - 41,600
     - Set A, then set B applied between two rows of a non-reference
       subframe, then set C written without ``APPLY``, which must never reach
       the core.
   * - roll
     - 43,583
     - 43,520
     - Two frames of a 4-row reference and two rolled 20-row subframes, first
       with x zoomed 3.3 times, then with fy twice fx, so that groups span up
       to six places and take several issue cycles. Then two frames of a
       reference and one 20-row subframe under a pure roll of -0.25 and
       -0.5 rad, with ``IFY`` set so that one lane falls exactly on row
       ``yhi`` and a later lane two rows below it, where the clamp lets
       them join (lanes 0 and 3 in 20 groups, 0 and 1, 1 and 2, 2 and 3 in
       5 each). Each of these references pauses 9,000 cycles after its first
       word, so that the frame before drains with no input.
   * - after_reset
     - 29,485
     - 26,880
     - Rows that must be discarded after a core reset, a wait until
       configured, then a reference frame of two subframes with the workload's
       applied set.
   * - resync
     - 15,389
     - 15,360
     - Three samples and a marker for a core reset, then a reference subframe
       before any new sample, so that the first dt clamps, and a subframe yawed
       by about 0.07 rad.

Top-level testbench
-------------------

``tb/zunyite_sfa_tb.sv`` runs ``core_clk`` at 709.2 ps and ``hclk`` at
2,857 ps from an odd phase. Each run releases both resets, reads the reset
values of every register and an unmapped word that must ignore a write, and
then plays its case. Every AHB transfer has a random ``hsize``, and idle bus
cycles either deselect the slave or show IDLE. Besides the checks of its own,
every run checks in every cycle that

- ``vid_out_*`` equals ``vid_in_*`` of two ``core_clk`` cycles earlier, with
  ``vid_in_*`` random in every cycle and through every reset,
- ``ahb_hreadyout`` is high and ``ahb_hresp`` is OKAY on every ``hclk`` edge,
- ``pix_in_ready``, ``gyro_ready`` and ``pix_out_valid`` are known outside core
  reset and low from the first edge of ``core_rst_n`` low,
- an output word is known while valid and held while stalled,
- some word moves at least every 50,000 core cycles, and the run ends within
  its cycle limit.

Every run therefore covers R2 for the pass-through. The ten runs below are
those of ``design.json``, which sign-off and CI run.

.. list-table::
   :header-rows: 1
   :widths: 12 34 34 20

   * - Run
     - Stimulus
     - Checks
     - Covers
   * - ``workload``
     - workload case, ``pix_out_ready`` high
     - output bit-exact, at least 3.5 pixels per cycle (``FIGURE
       pixels_per_cycle``)
     - R3, R5, R9, S1
   * - ``backpressure``
     - workload case, seed 1, ``pix_out_ready`` high in 70% of cycles at
       random, and gaps of 1 to 6 cycles before 12% of the input words and
       samples
     - output bit-exact, ``pix_out_ready`` low in at least a fifth of the
       cycles
     - R8
   * - ``holdout``
     - workload case, ``pix_out_ready`` held low from the first valid word
       until ``pix_in_ready`` has been low for 300 cycles
     - the buffer stops the input before the events end, and the output is
       bit-exact after the release
     - R9, S5
   * - ``edges``
     - edges case
     - output bit-exact
     - S1, S2
   * - ``config``
     - config case
     - output bit-exact, so the first frame keeps set A, the next uses set B
       and set C never takes effect
     - R10
   * - ``roll``
     - roll case
     - output bit-exact. Within a row, with no input word accepted and
       ``pix_out_ready`` high for 32 cycles before the previous word was
       taken, a word follows the one before after exactly its group's G1a
       issue cycles (23,900 words); elsewhere, with ``pix_out_ready`` high,
       no sooner. The run fails if no word gets the exact check.
     - the specification, section Gather
   * - ``core_reset``
     - workload case to 40% of its events, ``FX`` written without ``APPLY``,
       then ``core_rst_n`` low for 5 cycles while a word is offered in
       mid-row, and the after_reset case
     - no output word from the reset until the next case, ports closed in
       reset, after_reset bit-exact with the old applied set
     - R1, R2, S3, S4
   * - ``resync``
     - resync case, ``core_rst_n`` pulsed at its marker
     - output bit-exact against the model restarted at the marker with the
       applied set held
     - the integrator's state after a core reset (not in the review)
   * - ``fabric_reset``
     - workload case, with a new configuration and an ``APPLY`` whose data
       phase ``hresetn`` cuts, and transfers from the first cycle after the
       release
     - registers at their reset values, the write of the first cycle taken,
       ``STATUS`` 2 (the core keeps its set), output bit-exact
     - R1, R2
   * - ``bist``
     - BIST start before any traffic, a second start while busy, then 8 rows
       held and another start, then the rest of the workload case
     - ``busy`` in the very next transfer, the second start refused (``0x9``),
       done with pass and ``BIST_FAIL`` 0 within 5,400 core cycles,
       ``pix_in_ready`` low during the run, the start with rows held refused
       (``0x8``), traffic bit-exact after it
     - R1, R4, S6

Release 1.1's testbench is ``tb/zunyite_sfa_tb.sv`` with ``eco/tb.patch``
applied (``make eco-sources``), and its design file ``eco/design.json`` adds
two runs to the ten above. Faults are planted in the macro model of the ECO's
configuration, ``sim/fakeram_256x128_faults.v``, through a package that the
bench writes, since the bench may not reach inside the design.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Run
     - Stimulus
     - Checked
   * - ``bist_diag``
     - a clean run, then runs with stuck-at and coupling faults: one bit
       stuck, two macros failing on one read, faults first seen in elements
       3, 4 and 5 or only in the checkerboard pass, a fault seen only on the
       last read, a sweep with each macro once the first failure, and a
       start while busy
     - ``BIST_DIAG``, ``BIST_STATUS`` and ``BIST_FAIL`` equal to the bench's
       March C- model of each fault; 0 after each accepted start
   * - ``bist_reset``
     - a start the core refuses after a failing run; core reset after a run,
       during a run and with a start; ``hresetn`` during and after a run
     - ``BIST_DIAG`` 0 in the first read after each reset and after each
       accepted start, and exact again on the next run

Release 1.3's testbench adds ``eco2/tb.patch`` after ``eco/tb.patch`` (``make
eco2-sources``), and its design file ``eco2/design.json`` keeps the twelve runs
above, since the sign-off command allows no more. The ``bist_reset`` run goes
on, after its own cases and a reset of both domains, with the two cases of the
BIST start:

- a start written while word 201 of the second of three plain rows is on the
  port of an unsynchronised aligner, one word a cycle: ``busy`` in the next
  transfer, then 0x6 with ``BIST_FAIL`` and ``BIST_DIAG`` 0, every word before
  the start taken at once, the word on the port held for at least 5,120
  cycles, and every word after the run taken at once;
- for each offset of 0 to 19 core cycles after a start write's data phase,
  ``core_rst_n`` low for two cycles: two plain rows from 40 cycles after the
  release taken at once, ``BIST_STATUS`` 0 in every read, and after the sweep a
  new start that runs to 0x6.

Both cases failed on release 1.1's RTL (0x8 after 28 cycles; words held for
5,090 cycles after the release at offsets 0 to 13, 15 and 16) and pass on release 1.3's,
in Verilator and in the four-state simulator (run record ECO of release 1.3).
Each check of the two cases was also seen to fail on a damaged copy of the
bench or the RTL (no reset pulse, a planted stuck-at fault, a late start, a
``pix_in_ready`` dropped one cycle in 16, a ``busy`` bit read as 0).

R5 is also covered by the run record Trial synthesis and the lane count. R6
and R7 are layout findings, covered by sign-off timing and by the SLVT share
and clock checks below. In the whole sign-off runs r02, r08, r12, r13,
r17 and r21, and in the function run r14 with the present roll case, all ten runs
passed, on the RTL and, from three random start states and from all ones, on
the synthesized and final netlists. The workload run gave 3.90 pixels per
cycle, and the BIST run took 5,146 core cycles from the start to the done
read.

Unit benches
------------

Each unit bench checks one unit against a model in the bench. All nine passed
at commit b7dbda7 and in CI at commit 71b6c97 (``make units``), with the counts
below.

.. list-table::
   :header-rows: 1
   :widths: 22 18 30 30

   * - Bench
     - Unit
     - Reference
     - Last run
   * - ``sfa_integrator_tb``
     - ``sfa_integrator``
     - behavioural model of the rotation rules
     - 3,935 samples, 2,400 subframe starts, 7 resets, 863 clamped dt
   * - ``sfa_homography_tb``
     - ``sfa_homography``
     - straight-line model of the row program
     - 5,990 rows of 120 subframes, 72 cycles a row
   * - ``sfa_rowbuf_tb``
     - ``sfa_rowbuf`` with its banks
     - model of the input side, stand-ins for the neighbours
     - 19 subframes, 350,132 writes and 945,115 reads checked
   * - ``sfa_gather_tb``
     - ``sfa_gather``
     - cycle model of issue and a model of the 32 banks
     - 200 rows, 34,166 taps checked (LANES 4)
   * - ``sfa_lane_tb``
     - ``sfa_lane``
     - wide-integer model of the lane steps
     - 163,840 pixels checked
   * - ``sfa_outpack_tb``
     - ``sfa_outpack``
     - word order, flags and rate, with stalls
     - 3,840 words for each of LANES 2 to 6
   * - ``sfa_mbist_tb``
     - ``sfa_mbist``
     - March C- sequence, planted faults
     - clean, stuck-at-0, stuck-at-1 and after-reset runs of 5,125 cycles
   * - ``sfa_regs_tb``
     - ``sfa_regs``
     - register model, the sets the core may hold
     - 8 BIST starts, 30 sets taken, ``hresetn`` during transfers
   * - ``zunyite_sfa_bist_tb``
     - whole block
     - BIST over the register port
     - 3 runs of 5,125 cycles

Coverage and mutants
--------------------

Sign-off builds the bench with coverage and requires its ten runs together to
reach 90% of the RTL's lines and of its branches. It also plants mutants, one
flipped or stuck bit of an operator, condition, constant or register, or a lost
reset, and requires the runs to catch 26 of 30 drawn over the whole design and
14 of 20 more in control logic. CI runs both.

In the whole sign-off runs r08 (commit ``859251a``) and r13 (commit
``9ebdfc5``) the ten runs covered 99.2% of the lines (1,164 of 1,173) and
98.0% of the branches (537 of 548). The points never reached are mostly clamp
and saturation arms, default branches and the scan bypass of the reset
synchroniser. In both runs the bench caught 27 of the 30 drawn mutants (90%)
and 19 of the 20 in control logic (95%), and four survived: 3, 25, 28 and 92.

Mutant 28 made the gather never join two lanes whose rows are two apart
downwards when the upper lane sits on the clamped row ``yhi``
(``sfa_gather.sv``, the ``distance == -2`` term of the place test). The
output stays bit-exact and only the issue cycles grow, which the roll run
then checked only as a lower bound, and its frames never gave that distance.
The roll case now has two pure-roll frames that give it, and the roll run
checks the spacing exactly where nothing else can delay a word (section
Top-level testbench). In the function run r14 (commit ``8912920``) the
roll run caught mutant 28, and the bench caught 28 of 30 (93.3%)
and 19 of 20 in control logic (95%). Before that, the new check
was seen to fail on an ``issue.hex`` with one group's cycles lowered from 2
to 1.

In r14 three mutants survived: 3, 25 and 92. Sign-off's proof of
equivalence did not decide them within its time. We read each from the RTL as
unable to change any port, and the invariant that each reading rests on is now
proved on its unit by k-induction with SymbiYosys (``make formal``, seven
proofs, in CI). Every proof is also run on a damaged copy of its unit, where it
must fail (``make formal-bad``), and the bank proof fails on mutant 3 itself
(``make formal-mutants``). Mutant 92's chain has one link that is read from
the RTL and not proved, given in the table.

The clock gates changed the RTL, so sign-off drew its mutants again. In the
whole sign-off runs r16 (commit ``c97f6c0``), r17 and r21 the bench caught 28 of 30 (93.3%)
and 20 of 20 in control logic, and sign-off proved one more drawn mutant
equivalent (a constant bit of a lane's weight FIFO). The two survivors are
mutant 3, the same change as before, and mutant 24, which is r14's mutant 25
(``sfq_full`` stuck at 0 in the integrator's push). Both are covered by the
proofs below. The lane mutant 92 was not drawn again.

.. list-table::
   :header-rows: 1
   :widths: 8 36 56

   * - Mutant
     - Change
     - Proof (``make formal``, each failing on a damaged copy of its unit
       in ``make formal-bad``)
   * - 3
     - The read clock gate of bank [2][2] always enabled, so its G3
       register loads in every cycle.
     - The bank proof shows that the gate of bank [2][2] opens at exactly
       the edges two cycles after the bank's own read (functional or BIST)
       and that G3 holds at every other edge. The gather proof shows that a
       valid tap takes that bank's G3 only in the third cycle after the
       gather enabled its row and column, that a written bank is never
       enabled for a read, and that no read is enabled under BIST, given
       that BIST starts only from an idle gather with no lane request. The
       BIST proof shows that a run starts only after a cycle with the core
       idle, which the top level forms from the idle gather and lanes among
       others, and the lane proof that an idle lane has no request in that
       cycle or the next. The BIST proof also shows that the compare takes
       G3 only in the third cycle after a BIST read. Every use of G3 thus
       follows an edge at which the RTL and the mutant loaded the same read.
       The bank proof fails on the mutant (``make formal-mutants``).
   * - 25
     - The integrator pushes a subframe entry even when the two-entry queue
       is full.
     - The integrator proof shows that the integrator is never in its push
       state with the queue full, given that a start of frame comes only
       while ``sof_ready`` is high and that the full flag is clear after a
       reset and rises only in the cycle after a push. The row buffer proof
       shows the first (``sof_valid`` needs ``pix_in_ready``, which needs
       ``sof_ready``) and the homography proof the second. The same proof
       passes on the mutant, where its port check (no ``sfq_push`` while
       ``sfq_full``) states that the mutant never pushes into a full queue.
   * - 92
     - Lane 0 loads its row parameters in every cycle but the row start,
       instead of at the row start.
     - The lane proof shows that lane 0's place stage takes a pixel only
       while the lane is not ready, and that there the base loaded in every
       cycle but the row start equals the base loaded at the row start. It
       assumes that a row starts only on ready, with the base of the cycle
       before, and that the base changes only while the lane is ready. The
       row buffer proof shows the start condition: the base changes only in
       the cycle after an advance, and no row starts in that cycle, so a row
       starts with the base of the cycle before. That every lane is ready
       when the base changes (the advance follows the gather's ``row_done``
       for the subframe's last row) is read from the RTL and not proved.

Release 1.1 draws its mutants from the patched RTL. In the function run
on commit ``4c58785`` the bench caught 28 of 30 (93.3%) and 19 of 20 in
control logic (95%). The two survivors over the whole design were the same
changes as the mutants 3 and 24 above (the read gate of bank [2][2] always
enabled; ``sfq_full`` stuck at 0 in the integrator's push), which the proofs
above cover: the patch does not touch the bank, the integrator or the
homography, and ``make eco-formal`` runs the BIST proof behind mutant 3 on
the patched ``sfa_mbist`` too, where it passes. The control
survivor was the loss of the reset of a macro's local check copy
(``local_check_q`` in ``sfa_mbist``): the copy then follows ``read2_q``
in reset too. That copy only enables the macro's first-bit register while
the macro has not failed, and the first-bit register reaches nothing but
the failing bit of ``BIST_DIAG``. ``make eco-formal`` proves by k-induction
on the patched unit that the failing bit is the same when the check copy
takes any value at an edge in reset: a macro that has failed holds the same
first bit either way, because its failing check comes after an edge out of
reset, where both copies equal ``read2_q``, and the captured macro has
failed until the clear that follows a start. ``make eco-formal-bad`` runs
the proof on a damaged copy whose first-bit registers keep loading after
their macro failed, where an assertion fails (in the induction step, since a
run's first read lies 256 cycles after its start, beyond the base case), and
on two mutated copies (the check copy following ``read2_q`` in reset, or
holding there), where it passes. Both run in CI. In the whole sign-off run
r25 and in the release run r26 the same change was drawn as control mutant
93 and sign-off's own proof found it equivalent; the bench caught 28 of 30
and 20 of 20 in control logic, and the two survivors were again the changes
of mutants 3 and 24.

Clock gates against the ungated RTL
-----------------------------------

The clock gates must leave every port as it was, in value and in cycle, and
the bench compares values only. The bench therefore folds every output port
into a hash in every cycle of each clock and prints it at the end
(``PORTHASH``). ``make port-traces`` builds the bench on the current RTL and on
the RTL of commit ``6fd40ea``, the last one without the new gates, runs all ten
runs on both, and passes only if every run passes and every hash matches. The
ungated commit is read from the repository's history. Both bad targets change a
copy of the lane: the first opens stage S3's gate a cycle late, and the bench
fails; the second makes the request queue count full two entries early, so the
bench passes and only the hashes differ. On the gated RTL all ten hashes
matched. The comparison starts both designs from all registers at zero, since
registers without a reset reach ``pix_out_data`` from a random start.

Gate-level and own checks
-------------------------

Sign-off runs every bench run again on the synthesized and on the final
netlist, from random start states, with cells from Liberty and no delays. The
checks below cover what sign-off does not, on the netlist of a layout stage
(``6_final`` in CI) or on the RTL. Each has a ``-bad`` target that runs it on a
damaged input and passes only if the check fails there with its own FAIL line,
and ``checks-bad`` runs them all.

.. list-table::
   :header-rows: 1
   :widths: 16 14 40 30

   * - Target
     - Input
     - Check
     - Damaged input that must fail
   * - ``check-scan-shift``
     - scan-inserted netlist, chain listing
     - Both clocks at 10 ns in phase with ``scan_en`` and ``scan_mode`` high.
       A ``1100`` flush of the longest chain, then two chain lengths of random
       bits, shifted through all 16 chains, and every ``scan_out`` bit
       compared with the listing's length and polarity.
     - the scan inputs of two chain elements swapped
   * - ``check-scan-chains``
     - scan-inserted netlist, chain listing
     - Each chain traced from ``scan_in`` to ``scan_out`` through buffers,
       inverters and lockup latches in the listed order, 16 chains within
       10% of their mean length, every scan flop on exactly one chain.
     - as above
   * - ``check-xprop``
     - RTL
     - Four-state run from both resets released apart, through a
       configuration, a 3-row reference subframe and its output with random
       stalls. The control outputs (``pix_in_ready``, ``gyro_ready``,
       ``pix_out_valid``, ``sol``, ``sof``, ``ref``, ``ahb_hreadyout``,
       ``ahb_hresp``) must be known in every cycle once reset has acted, and
       three runs from random start states must give the same trace.
     - the BIST controller's run flag without its reset
   * - ``check-bist-gates``
     - scan-inserted netlist in functional mode
     - BIST started over AHB with ``hclk`` apart from ``core_clk``, done with
       pass on all 32 macros within 20,000 core cycles and ``BIST_FAIL`` 0.
       A second run with one cell stuck at 1 (macro 22, address 77, bit 40)
       must report exactly that macro. ``vid_out`` must equal ``vid_in`` of
       exactly two cycles earlier in every cycle, reset included. On release
       1.1's layout (``make eco-checks``) the runs also read ``BIST_DIAG``: 0
       when clean, 0x8116284D for the stuck cell, and two more faults, a cell
       that stays low after a write (0x8316284D, element 3) and a bridge seen
       only on the checkerboard (0x8916284D).
     - the fault run told to expect no failure, and a netlist with two video
       bits crossed
   * - ``check-read-path``
     - netlist
     - No latch, clock gate, scan flop or cell with an input from
       ``scan_en``, ``scan_mode`` or a BIST register between a macro's
       ``rd_out`` and its G3 register, or between G3 and the lane tap
       registers, and every ``rd_out`` bit reaching its own G3 bit.
     - a G3 input gated with ``scan_mode``, a G3 flop's D and SI swapped, and
       a tap register input gated with the BIST run flag
   * - ``check-macro-inputs``
     - netlist
     - Every input pin of the 32 macros except ``clk`` traced through its
       slice register (G2) and that register's D input back to registers,
       ports, ties and the core reset behind its scan bypass. On no path
       may more than one cell (not a buffer or inverter) have another input
       driven by ``scan_en``, ``scan_mode`` or a BIST register, directly or
       through logic fed only by these, ties and the core reset. Paths from
       the core reset are counted and printed but not judged (see below).
     - one address bit gated with ``scan_en`` in front of the macro
   * - ``check-clock-gating``
     - netlist
     - Flip-flops clocked through buffers and inverters from a clock gate,
       as a share of each group, against the floors of the specification
       (section Clock gating): lanes at least 94%, gather 67% and row-buffer
       control 72%. Latches and clock gates are not counted.
     - every clock gate bypassed by a buffer
   * - ``check-vt-share``
     - layout
     - SLVT at most 25% of the logic cells.
     - every RVT cell renamed SLVT
   * - ``check-utilization``
     - floorplan and stage layouts
     - Utilization at the floorplan within 2 points of 62%.
     - floorplan rows a third longer
   * - ``check-clocks``
     - layout after the clock trees
     - No register on a clock port, arrival by clock and corner, and the
       port registers' distance from the mean arrival.
     - the placed layout, which has no tree
   * - ``check-floorplan``
     - placed layout, chain listing
     - Die at 3:2, utilization, macros flush with their edges and facing the
       band, pin edges on channels of 8 um or more, no cell in a macro halo,
       pin sides and video bit order, routing and supply layers, and the
       chains connected in the listed order with a lockup latch at every
       change of clock.
     - one macro of the north row flipped

On the r13 and r16 netlists the macro-input check finds one test level on
the functional paths of every pin: the BIST mux in front of the slice
register. On r17 it fails: the setup repair after the clock tree rebuilt the
BIST mux of address bit 3 into an AND2 and an OR2, each with a test side
input, so ``addr_in[3]``
of the 16 macros in rows 0 to 3 has two levels. The flow now keeps the cell
at each G2 register's D input as synthesis built it (``flow/keep.tcl``), and
on the layouts of runs r19 and r20 every macro input pin has one level again.
Paths from the core reset
are not judged, because the reset carries no data and synthesis merges it with
the BIST select. On the r13 and r16 netlists those paths reach ``ce_in`` and ``we_in``
through three cells with a BIST side input (the reset ANDed with the BIST run
flag and with the BIST enable, in terms shared by all 32 slices, then the
slice's own mux), which the check prints. Counted with every input that depends
on test logic, the address would also show two levels, because synthesis
spread the BIST select over two cells.

The four-state check found the output flags unknown while ``pix_out_valid``
was low, which is why the output packer's tag register now has a reset. On the
routed layouts of runs r20 and r21 (identical) every check passed: 16 chains shifted with 41,452
``scan_out`` bits compared, control outputs known after reset, BIST passing in
5,148 core cycles and the planted fault found in macro 22, ``vid_out`` two
cycles behind ``vid_in`` for 5,332 cycles, no test cell on the read path,
11.8% SLVT, 61.2% utilization as sized, one test level on every macro input, and
97.2%, 69.4% and 74.3% of the lanes', gather's and row-buffer control's
flip-flops behind clock gates. CI runs each check and its damaged input on
the routed design.

Equivalence
-----------

The equivalence checker proves the synthesized netlist equal to an unoptimised
reference of the RTL, guided by the inner stages of synthesis, and the final
layout netlist equal to the synthesized one. Both proofs hold ``scan_en`` and
``scan_mode`` at 0 and start from both resets asserted. The layout proof takes
``scan_out`` off both sides and the tap and fill cells off the layout netlist.
Each proof has a ``-bad`` target that changes the gate driving ``gyro_ready``
from AND to OR and passes only if the checker then finds a difference.

Because the block has two clocks, the proofs leave out glitches on clocks and
controls and every path between ``hclk`` and ``core_clk``. The scan paths are
also outside them, since scan is held off. Sign-off's crossings check covers
the synchroniser and handshake structure, and the scan checks above cover the
chains. The settings are in Tools, section Equivalence.

The synthesized netlist of the gated RTL was proved equal to the RTL in 33 s,
and the final netlists of runs r16, r18, r19 and r21 equal to the synthesized
one; the damaged copies were found different (exit status 1). Sign-off's
own equiv and rtl checks passed in runs r02, r08, r12, r13, r17 and r21, also with
``scan_en`` and ``scan_mode`` at 0 and without comparing ``scan_out``. Its rtl
check rests some compare points on 20,000 random cycles rather than a proof,
in lane registers such as ``i1_cross_q``: 2,100 of 66,755 in r13, 299 in
r16 and 291 in r21.

The 1.5 GHz grade's synthesized netlist, made from its patched RTL, was
proved equal to that RTL, and its final netlists of trials F6, F7, F9 and F10
equal to the synthesized one (``make grade-equiv``). The grade's own checks
(``make grade-own-checks``: scan shift and chains, four-state reset, gate-level
BIST with the three planted faults, read path, macro inputs, clock gating,
SLVT share, utilization, clock report and floorplan) passed on F9 in run r28
and on F10; on F6 and F7 the macro-input check failed (two test levels on 14
pins), which ``grade/rtl.patch`` mended. The grade runs release 1.1's
testbench unchanged. In r28 it caught 28 of 30 mutants (93.3%) and 19 of 20
in control logic (95%), with coverage of 99.3% of lines and 98.2% of
branches. The survivors were the three changes above: the read gate of bank
[2][2] always enabled (mutant 5 of that draw), ``sfq_full`` stuck at 0 in the
integrator's push (28) and the lost reset of a macro's local check copy
(control mutant 93, which sign-off had proved equivalent in r25 and r26 but
not in r28). The integrator and ``sfa_mbist`` are unchanged in the grade, so
the proofs of ``make formal`` and ``make eco-formal`` cover the last two. The
bank proof behind the first passes on the grade's patched ``sfa_bank`` too
(``make grade-formal``, in CI).

In the release run r29 (``make signoff`` on ``e9ae714``) sign-off's bench,
coverage, mutants, equiv, rtl and gatesim groups passed on the grade (F11's
layout; 28 of 30 mutants and 19 of 20 in control, the same survivors) and on
release 1.1, where the control mutant 93 survived too rather than being
proved equivalent as in r25 and r26. The grade's own checks and equivalence
proofs did not run in r29, since make stopped at the grade's sign-off
verdict; they passed on F11's identical layout in the trial.

Not verified
------------

- The crossings have no formal proof beyond sign-off's structural crossings
  check. Simulation runs the two clocks at fixed periods and models no
  metastability in the synchronisers.
- No gate-level simulation with timing annotation has been run, and no
  power-aware simulation.
- Scan is checked by shift alone. Capture and test patterns are not run, and
  no fault coverage is measured.
- The gate-level BIST run plants one stuck-at-1 cell. Other fault types are
  planted only in the unit bench.
- The macros are simulated with the project's plain-write model of
  ``fakeram_256x128`` (R4), not with a model of a real memory.
- Mutants 3, 25 and 92 of the current draw survive. They are read as unable
  to change a port, with simulation as evidence, but no proof was completed
  (section Coverage and mutants).

Test vector format
------------------

Each case is a folder ``tests/cases/NAME/`` with three files that
``$readmemh`` can read. A first line ``// generated by model/make_cases.py`` is
allowed, since ``$readmemh`` skips comments. The roll case has a fourth file.

================  ===========================================================================
File              Content
================  ===========================================================================
``events.hex``    one event per line, 32 hex digits (128 bits), kind in bits 127:124
``expected.hex``  one output word per line in output order, 20 hex digits, with bit 66 ref,
                  65 sof, 64 sol and 63:0 ``pix_out_data``
``counts.hex``    two lines of 8 hex digits, the number of events and the number of
                  expected words
``issue.hex``     roll only, one hex digit per expected word, the G1a issue cycles of the
                  word's group under the rules of the specification, section Gather
================  ===========================================================================

.. list-table::
   :header-rows: 1
   :widths: 6 18 34 42

   * - Kind
     - Event
     - Fields
     - Bench action
   * - 1
     - pixel word
     - 114 ref, 113 sof, 112 sol, 111:64 time (48 bits), 63:0 data
     - presents it on ``pix_in_*`` and waits for the transfer
   * - 2
     - gyroscope sample
     - 95:0 ``gyro_data``
     - presents it on ``gyro_*`` after the previous event has completed, and
       the next event only after this transfer
   * - 3
     - register write
     - 43:32 byte address, 31:0 data
     - performs the AHB write and goes on
   * - 4
     - idle
     - 31:0 core cycles
     - presents nothing for that many cycles
   * - 5
     - wait until configured
     -
     - polls ``STATUS`` until bit 1 (core holds a set) is 1 and bit 2
       (transfer pending) is 0, then reads the configuration back
   * - 6
     - marker
     - 31:0 an id
     - acted on by a run that uses it (``resync`` pulses ``core_rst_n``),
       ignored by the others
   * - 0
     - end
     -
     -

Samples and pixel words are therefore taken in file order. The expected output
holds every word of every subframe that ends within the events, where a
subframe ends at its 960th row or at the next sof. The events of a case end
with a sof word that closes the last checked subframe, whose own output is not
expected. Rows are always 320 words wide, while subframes may be short. A case
stays under about 45,000 pixel words, so that a run takes a few seconds.
