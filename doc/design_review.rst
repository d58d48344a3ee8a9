Design review
=============

The plan was reviewed before design work by readers who had no part in it and
worked concrete cases through it. A second reading of the plan added cases S1
to S6, the clock-gating change cases G1 to G10, the BIST diagnosis cases D1
to D14 and the 1.5 GHz grade cases V1 to V9. Each row gives the
failing case, its severity, what was done, and the test or run that covers
it. Bench runs are named by their plusargs
(``test=NAME``) in ``tb/zunyite_sfa_tb.sv``.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 28 23

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A toggle handshake sees a one-domain reset as a new request: a fabric
       reset after a BIST run starts BIST, and a core reset during a
       configuration transfer loses the set.
     - serious
     - Four-phase request and acknowledge, idle low, with each domain's reset
       state synchronised into the other. The fabric sends the set again after
       a core reset and refuses BIST start while the core is in reset.
     - ``test=core_reset``, ``test=fabric_reset``, ``test=bist``
   * - R2
     - A synchronised reset drops the AHB transfer in the first cycle after
       ``hresetn`` rises, and a core reset pulse removes beats from
       ``vid_out``.
     - serious
     - The AHB front end is reset by ``hresetn`` directly. The pass-through has
       no reset.
     - ``test=fabric_reset`` (access in the first cycle), every run
       (``vid_out`` checked in every cycle), ``test=core_reset``
   * - R3
     - Subframe parameters handed over at the input's start of subframe are
       used for the previous subframe's last rows.
     - serious
     - Two-entry subframe queue, popped by the builder at output row 0.
     - ``test=workload`` (back-to-back subframes across a frame boundary,
       bit-exact against the model)
   * - R4
     - The platform's SRAM model ORs a write into the old word, so March C-
       fails and stored rows merge.
     - serious
     - Own model of ``fakeram_256x128`` with a plain write, used in RTL and
       gate-level simulation.
     - ``test=bist``; gate-level BIST on the scan-inserted and routed netlists
       (``make check-bist-gates``), with a stuck-at cell planted in one macro
   * - R5
     - The lane-count rule could pick three lanes, below the throughput target.
     - serious
     - LANES takes the value among 4 to 6 nearest 85,000 cells within the
       sign-off machine's capacity.
     - Trial synthesis counts in the runs table (run r01); ``FIGURE
       pixels_per_cycle`` of ``test=workload`` and the sign-off goal on it
   * - R6
     - The fixed read path from the farthest G3 register to a tap register
       misses in LVT by about 4 ps.
     - serious
     - Read path budgeted in SLVT, tap registers at the die centre. As
       built, placement puts the tap registers east of the centre (x 240 to
       270 um) and the read path meets setup with the threshold mix that
       placement and the tree give it.
     - Sign-off slack in every mode at SS and FF on the routed design; the
       read-path netlist script (``make check-read-path``); the SLVT share
       script (``make check-vt-share``)
   * - R7
     - A west clock trunk spreads the port registers' arrivals beyond the
       sign-off window.
     - serious
     - Balanced tree from a root at the die centre.
     - Sign-off clocks check in every mode and corner; the clock report of
       port-register arrivals, skew and insertion delay (``make check-clocks``)
   * - R8
     - The read latency was miscounted, pairing taps with the wrong weights.
     - moderate
     - Every edge from the tap address register is stated, and the lanes pair
       taps with weights through a FIFO in request order.
     - ``test=backpressure`` (random output back-pressure and input gaps,
       bit-exact)
   * - R9
     - An eight-entry row-time ring fills at row 10 and deadlocks.
     - moderate
     - 28-entry ring.
     - ``test=workload`` (watchdog), ``test=holdout``
   * - R10
     - Configuration applied half old, half new across a subframe boundary.
     - moderate
     - Apply register; the whole set crosses once and is used from the next
       reference subframe.
     - ``test=config``

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 28 23

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Clearing the rotation at a reference subframe puts the zero pose at the
       last gyroscope sample, not at the reference's row 0, an error of about
       3 pixels at 200 deg/s that changes from frame to frame.
     - serious
     - At a reference start the rotation is loaded with minus the latest rate
       times the time from the latest sample to row 0, so the extrapolated
       pose at row 0 is exactly zero.
     - Model self-check; ``test=workload`` and ``test=edges`` bit-exact
   * - S2
     - An early ``pix_in_sof`` either hangs the aligner or overwrites rows
       that the previous subframe still needs, because buffer places restart
       at every subframe.
     - serious
     - Places count on across subframes modulo 48, and each subframe keeps its
       base place.
     - ``test=edges`` (subframes of 29 and 37 rows)
   * - S3
     - Pixel traffic resumed after a core reset has no subframe entry,
       reference or configuration.
     - serious
     - After a core reset the aligner discards words until a reference
       subframe starts with a set held by the core.
     - ``test=core_reset``
   * - S4
     - A core reset sends a half-written configuration to the core without an
       ``APPLY``.
     - moderate
     - The fabric keeps an applied set, loaded only by ``APPLY``, and sends it
       after a core reset.
     - ``test=core_reset`` (``FX`` written without ``APPLY`` before the reset)
   * - S5
     - The row-time ring overflows when the output stalls early in a
       subframe, because the input can run 47 rows ahead.
     - moderate
     - ``pix_in_ready`` is also low while the ring is full.
     - ``test=holdout``
   * - S6
     - A status read just after a second BIST start returns the previous
       run's pass.
     - moderate
     - An accepted start sets ``busy`` and clears ``done``, ``pass`` and the
       fail bits in the fabric domain at once.
     - ``test=bist``

Clock gating
------------

The clock gates on the lanes, the gather, the row buffer's sequencer and the
row-time ring (specification, section Clock gating) changed the design after
RTL freeze, so the change was read the same way before its RTL was written:
two readers who had only the specification and the change worked the cases
below through it. They found no enable that misses a load. Cases G1 to G5 are
their findings, and G6 to G10 are the cases they worked without a fault.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 28 23

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The ring entries take ``pix_in_time`` from the port, so 1,372 port
       registers sit behind 28 gates, and the gate's delay would come off the
       port budgets and the input hold unless the tree balances it.
     - moderate
     - The tree builder takes each gate as a node of the tree and balances
       its registers with the rest. The ring registers count as port
       registers in every arrival and skew figure.
     - Sign-off ``ports`` (port-register skew) and ``slack`` at SS and FF;
       ``make check-clocks``
   * - G2
     - Gated registers launch into free-running ones (a lane's head into the
       G1a flags) and free-running registers feed gated ones over short
       paths, so a gate's delay costs setup on one side and hold on the
       other.
     - moderate
     - The gates are placed at the centre of their registers before the
       tree is built, and setup and hold are repaired across them at both
       corners.
     - Sign-off ``slack`` in every mode at SS and FF on the routed layout
   * - G3
     - The testbench compares values with the reference model, not the cycle
       in which they appear, so a gate that delays a load by a cycle could
       pass.
     - moderate
     - Every output port is hashed in every cycle, and the ten runs are
       compared with the RTL before the gates.
     - ``make port-traces`` (all ten runs, equal hashes)
   * - G4
     - The sequencer's gate enable holds ``~rst_n``, which falls
       asynchronously, like the BIST controller's.
     - minor
     - None needed: the reset stays low for two more edges, so the counts
       clear at the next edge in any case, and the reset's timing is the
       synchroniser's.
     - ``test=core_reset``; sign-off ``crossings`` and ``slack``
   * - G5
     - A chain that ends on a gated flop makes ``scan_out`` differ from the
       design without gates in functional cycles.
     - minor
     - None needed: ``scan_out`` has no meaning outside test, and the RTL
       ties it low, so the port comparison is unaffected.
     - ``make port-traces`` (RTL), ``make check-scan-shift``
   * - G6
     - A gather stall across a row start: the G1a choice must hold, and the
       write must still retire.
     - none found
     - The G1a and G1b read gates close with the hold, the write gate stays
       open on ``wq_valid``.
     - ``test=backpressure``, ``test=holdout``, ``make port-traces``
   * - G7
     - A core reset in the middle of a row, and the first cycles after it.
     - none found
     - Gated registers have no reset. Their valid bits do, so every gate
       closes until new work arrives.
     - ``test=core_reset``, ``make port-traces``
   * - G8
     - BIST entry and exit during traffic.
     - none found
     - A start needs an idle aligner, so no gated register loads during the
       run, and the first row start afterwards reloads the lanes.
     - ``test=bist``, ``make port-traces``
   * - G9
     - Scan shift and capture through gated flops.
     - none found
     - ``scan_en`` opens every gate in shift. In capture each enable comes
       from scan flops.
     - ``make check-scan-shift`` on the routed netlist
   * - G10
     - Full FIFOs, and a pop and a push in one cycle, in the request store,
       the weight FIFO and the ring.
     - none found
     - Each entry's gate opens on its write pointer with the push held in
       front of the entry.
     - ``test=backpressure``, ``make port-traces``

BIST diagnosis
--------------

Release 1.1 adds the register ``BIST_DIAG`` (Interface, sections Registers,
BIST and Diagnosis) as an ECO. Before its RTL was final, the change was read
by one reader who had only the specification and the change, and who worked
the cases below through it in simulation. The reader found no serious or
moderate fault. D1 and D2 are the two minor faults, both fixed in the
Interface text, and the other rows are cases worked without a fault. The RTL
then changed for layout timing in two ways the reader did not see, with the
per-macro first-bit registers moved to the free clock beside local copies of
the check flag and expected bits, and the diagnosis registers cleared one
cycle after an accepted start (from the registered accept) instead of at the
start itself. The bench runs below, of the patched testbench, cover both
changes, and the gate-level checks run on the ECO's final netlist with
``make eco-checks``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 28 23

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The Interface text claimed that a new run is enough after test. State
       left by a scan shift in the read flags and the expected-data pipeline
       makes a fault-free run fail with an ``ELEMENT`` of 7, and with the
       element counter at 0 the run never ends.
     - minor
     - Text only. After test both resets are needed, then a new run.
     - Not tested, because the specification leaves the behaviour under
       ``scan_mode`` and ``scan_en`` undefined
   * - D2
     - A core reset that lands in the ``hclk`` cycle in which the register
       side loads the results can leave a mixed value in ``BIST_DIAG`` and
       ``BIST_FAIL`` for up to three ``hclk`` cycles before the synchronised
       reset clears both. ``BIST_FAIL`` and ``pass`` already had the same
       race.
     - minor
     - Text only. The Interface now states the transient, and the RTL is
       unchanged.
     - Not tested. The final value 0 after a core reset is covered by
       ``test=bist_reset``
   * - D3
     - A clean run.
     - none
     - None needed
     - ``test=bist_diag`` (reads 0); the clean run of ``check-bist-gates``
   * - D4
     - A single stuck bit, which later fails again in the same run.
     - none
     - None needed
     - ``test=bist_diag`` (stuck-at-0 at macro 13, word 0x5A, bit 77, first
       seen in element 2 on the solid background, and stuck-at-1 at macro 0,
       word 0, bit 0); ``check-bist-gates`` (stuck-at-1 at macro 22, word 77,
       bit 40 reads 0x8116284D)
   * - D5
     - Two macros fail on one read, and a lower macro fails on a later read.
     - none
     - None needed
     - ``test=bist_diag`` (macro 9 at bits 70 and 101 with macro 22 at bit 6,
       then macro 2, reads macro 9 and bit 70, and a sweep in which every
       macro is once the first failure)
   * - D6
     - The first failure lies in a later element or only in the checkerboard
       pass.
     - none
     - None needed
     - ``test=bist_diag`` (coupling faults first seen in elements 3, 4 and 5,
       back-to-back reads in element 5, and a fault at macro 11 seen only in
       element 2 of the checkerboard); ``check-bist-gates`` (a cell that stays
       low after a write reads element 3 as 0x8316284D, and a bridge reads the
       checkerboard as 0x8916284D)
   * - D7
     - The only failure is on the last read of the run.
     - none
     - None needed
     - ``test=bist_diag`` (macro 31, word 255, bit 126, element 5 of the
       checkerboard)
   * - D8
     - A start refused while busy, while the core is in reset, or by a core
       that is not idle.
     - none
     - None needed
     - ``test=bist_diag`` (refused while busy, result unchanged);
       ``test=bist_reset`` (refused by the core with rows held after a
       failing run, and a start during core reset)
   * - D9
     - A core reset during a run or after a finished run, and a read in the
       first ``hclk`` cycle after ``core_rst_n`` rises.
     - none
     - None needed
     - ``test=bist_reset`` (reset mid-run followed by a new start, reset after
       a finished run, and the read in the first cycle)
   * - D10
     - A fabric reset during a run or during the hand-over of the results, and
       an AHB read in the first ``hclk`` cycle after ``hresetn`` rises.
     - none
     - None needed
     - ``test=bist_reset`` (``hresetn`` mid-run followed by a new start, and
       after a finished run, with ``BIST_DIAG`` read 0 in the first cycle);
       ``test=fabric_reset`` (0 in the transfers that follow the release).
       No test lands the reset in the hand-over itself
   * - D11
     - A BIST start in the first cycle after a core reset.
     - none
     - None needed
     - ``test=bist_reset`` starts a run after a core reset once the core
       holds its set again, not in the first cycle
   * - D12
     - Scan shift through the new flops.
     - none
     - None needed
     - ``make check-scan-shift`` and ``make check-scan-chains`` (all 16
       chains)
   * - D13
     - The fields cross to ``hclk`` by the handshake of ``BIST_FAIL`` and
       need no crossing of their own.
     - none
     - None needed
     - Every result read of ``test=bist_diag`` and ``test=bist_reset``. D2
       is the exception
   * - D14
     - Field widths and packing, element numbering, ``WORD`` counting down in
       elements 3 and 4, and the reset value.
     - none
     - None needed
     - ``test=bist_diag`` (every value compared with the testbench's March
       C- model); ``test=fabric_reset`` (reset value)

Speed grade 1.5 GHz
-------------------

The section Speed grade 1.5 GHz of the specification was read by one reader
who had only the specification, in its first version, which gave the grade's
figures up to global routing. The reader worked the cases below through it
by hand and ran no tool. Where the reader found the text short, the section
was rewritten (V1, V2, V6, V7) and the final layout of trial F9 and the
sign-off runs now give the figures. Paths are named by the classes of
``scripts/path_classes.tcl``, and the slacks are those of trial F9's final
layout, one corner a session (run record Release 1.2).

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 28 23

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The farthest macro's read at 666.6 ps, with the pass-through's 265
       bits crossing its channel. The listed parts of each stage did not add
       up to its slack, the tap address kept only 4.5 ps on release 1.1's
       figures and had no fix, and the bank select's evidence stopped at
       global routing. Crosstalk from the video bits onto the bank-select
       wires is not analysed.
     - moderate
     - The stage table now gives launch clock, data, capture clock and setup
       of each worst path, and the fix table has the tap address. Crosstalk
       stays unanalysed: the sign-off timer takes coupling capacitance to
       ground, and the grade's margin on the bank select is the only guard
     - Path classes of trial F9: tap address +33.9 ps, bank select
       +53.5 ps at SS; sign-off's slack group on trial F6 (+11.6 ps setup,
       66 of 66 items); global routing of F9 with no edge short of tracks
   * - V2
     - The ``gyro_*`` port path. The inside budget left out the port
       register's offset from the mean, the 709.2 ps column used an
       insertion that no run gave, and hold at FF had no figure.
     - minor
     - The table now takes the measured trees (350.9 ps and 298.9 ps at SS)
       and the registers' largest offsets (12.5 ps and 10.7 ps)
     - Path classes of trial F9: ``gyro_*`` +12.2 ps setup at SS, +16.1 ps
       hold at FF; sign-off's clocks check (port registers against the
       mean) in the record run
   * - V3
     - Memory BIST at 1.5 GHz over all 32 macros: the cycle count, the
       macros' timing, and the BIST compare and ``BIST_DIAG`` classes, which
       the fix table did not list.
     - minor
     - The fix table lists both classes. The cycle count does not depend on
       the period
     - ``make grade-own-checks``: gate-level BIST of the grade's final
       netlist, clean and with three planted faults, 5,148 core cycles and
       the expected ``BIST_DIAG`` values; path classes of F9 in ``bist``:
       compare +55.0 ps, ``BIST_DIAG`` +33.2 ps at SS, +12.9 and +14.9 ps
       hold at FF. The gate-level runs have no delays, so timing rests on
       the sign-off timer alone
   * - V4
     - Scan shift at 100 MHz with the grade's insertion delay, and capture
       with both clocks in phase, which no mode times across the two
       domains.
     - minor
     - None for shift. Capture across ``hclk`` and ``core_clk`` is untimed in
       the grade as in releases 1.0 and 1.1, and stays a listed weakness
     - Sign-off's ``shift`` mode at SS and FF; ``make grade-own-checks``
       (scan shift through all 16 chains of the final netlist)
   * - V5
     - Hold at FF with the SLVT tree, whose clock gates stay RVT, so that a
       tree balanced at one corner may drift at the other.
     - minor
     - None needed
     - Trial F9: hold +10.0 ps at FF, spread 23.2 ps at SS and 17.0 ps at
       FF; sign-off's hold items in the record run
   * - V6
     - IR drop at 2.66 mW a macro. The scaling factor was not explained,
       and the fallback of M8 straps over the band would cut the core rails'
       stacked vias.
     - minor
     - The section now scales by the frequency alone (1.87%). Sign-off then
       read 2.82% on VDD at the two ends of one pin channel, where macro
       clock buffers and port buffers crowd the outermost rows. Each macro's
       clock buffer now stands beside its macro's clock pin
     - Sign-off's ``ir`` check in run r28 (failed on VDD, 1.64% on VSS);
       its power and ir groups on trial F11 (VDD 1.36%, VSS 1.69%); the
       release run r29 on F11's layout (ir passed; the clocks check failed
       on the slew that the moved buffers' wire gave one leaf, 61.7 ps at
       TT, listed in ``signoff/pending``)
   * - V7
     - Classes that fall short at 666.6 ps without a fix in the table
       (``BIST_DIAG``, BIST compare, reset release, tap address).
     - minor
     - All four are in the table, with their final slack
     - Path classes of trial F9
   * - V8
     - The grade's evidence stopped at global routing.
     - minor
     - Final figures of trial F9 replace the global-routing ones
     - Trial F9's final stage; sign-off's slack group on trial F6; the
       record run
   * - V9
     - The clock gates' enables at 666.6 ps, timed against the gate's own
       clock pin upstream in the tree.
     - none
     - None needed
     - Sign-off's gating items in the slack group; path classes count
       each enable in its gate's class
