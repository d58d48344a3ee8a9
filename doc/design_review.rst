Design review
=============

The plan was reviewed before design work by readers who had no part in it and
worked concrete cases through it. A second reading of the plan added cases S1
to S6, and the clock-gating change cases G1 to G10. Each row gives the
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
