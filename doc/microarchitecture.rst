Microarchitecture
=================

This page lists the units' ports and the rules between them. The records
(``cfg_t``, ``sf_entry_t``, ``row_hom_t``, ``row_param_t``, ``tap_req_t``,
``out_tag_t``) are in ``rtl/sfa_pkg.sv``. Every core unit has ``clk``
(``core_clk``), ``rst_n`` (the synchronised core reset, active low, used as a
synchronous reset) and, where it has clock gates, ``scan_en``. A pulse is one
cycle long. Names ending in ``_q`` are registers.

Top level
---------

``zunyite_sfa #(LANES = 4)`` holds the instances below. The names are used by
the floorplan scripts.

==================  ======================  =====================================
Instance            Module                  Notes
==================  ======================  =====================================
``u_core_rst``      ``sfa_reset_sync``      ``core_rst_n`` into ``core_clk``
``u_regs``          ``sfa_regs``            AHB and both crossings
``u_integrator``    ``sfa_integrator``
``u_homography``    ``sfa_homography``
``u_rowbuf``        ``sfa_rowbuf``          holds ``g_row[b].g_col[c].u_bank``
``u_gather``        ``sfa_gather``
``g_lane[l].u_lane`` ``sfa_lane``           ``l = 0 .. LANES-1``
``u_outpack``       ``sfa_outpack``
``u_mbist``         ``sfa_mbist``
``u_passthru``      ``sfa_passthru``
==================  ======================  =====================================

Each bank slice holds ``u_sram`` (``sfa_sram_256x128``), which holds
``u_macro`` (``fakeram_256x128``). The macro of row bank ``b`` and column bank
``c`` is therefore ``u_rowbuf.g_row[b].g_col[c].u_bank.u_sram.u_macro``.

``scan_out`` is tied low in the RTL, and chains are stitched after placement.
``core_idle`` is the AND of the ``idle`` outputs of the row buffer, gather,
lanes and output packer, of the homography's ``sfq_empty``, and of no row being
stored in that cycle (the row buffer's ``rt_push``), since a stored row start
would open a row under the run. Discarded words do not count.

sfa_integrator
--------------

================  =====  ===============  =========================================
Port              Dir    Type             Meaning
================  =====  ===============  =========================================
``gyro_valid``    in     1
``gyro_ready``    out    1                from registers only; low in reset
``gyro_data``     in     96
``sof_valid``     in     1                pulse: a stored subframe start accepted
``sof_time``      in     48               its row time
``sof_ref``       in     1                it is a reference subframe
``sof_ready``     out    1                registered; a subframe start can be taken
``cfg_rx``        in     ``cfg_t``        the set received from the registers
``sfq_push``      out    1                pulse
``sfq_entry``     out    ``sf_entry_t``
``sfq_full``      in     1                registered, from the homography
================  =====  ===============  =========================================

At a reference start the integrator takes ``cfg_rx`` in the cycle of
``sof_valid``. ``sof_ready`` stays low while a sample or a subframe start is being processed
and while the queue, counting an entry still being computed, is full. A sample
and a subframe start in the same cycle are taken sample first.

sfa_homography
--------------

================  =====  ===============  =========================================
``sfq_push``      in     1
``sfq_entry``     in     ``sf_entry_t``
``sfq_full``      out    1                registered: two entries held
``sfq_empty``     out    1                registered
``rt_push``       in     1                pulse: a stored row started
``rt_time``       in     48
``rt_first``      in     1                row 0 of a subframe
``rt_full``       out    1                registered: 28 entries held
``hom_valid``     out    1                the next row's homography is ready
``hom``           out    ``row_hom_t``
``hom_take``      in     1                pulse: the sequencer took it
================  =====  ===============  =========================================

Each of the 28 row-time ring entries is clocked through a gate of its own,
which opens while the write pointer points at it. ``rt_push`` stays in front of
the entry, because it follows from the pixel input in the same cycle.

sfa_rowbuf
----------

=====================  =====  ===================  ================================
``pix_in_*``           both                        the pixel input port
``sof_valid``          out    1                    to the integrator
``sof_time``           out    48
``sof_ref``            out    1
``sof_ready``          in     1
``rt_push``            out    1                    to the homography
``rt_time``            out    48
``rt_first``           out    1
``rt_full``            in     1
``cfg_rx_valid``       in     1                    the core holds a set
``hom_valid``          in     1
``hom``                in     ``row_hom_t``
``hom_take``           out    1
``row_start``          out    1                    pulse to every lane
``row_param``          out    ``row_param_t``      valid with ``row_start``
``lanes_ready``        in     1                    AND of the lanes' ``ready``
``row_done``           in     1                    the gather issued a row's last
                                                   request
``wq_valid``           out    1                    oldest queued write
``wq_full``            out    1
``wq_macro``           out    5
``wq_addr``            out    8
``wq_pop``             in     1                    G1b takes the oldest write
``bc_row_en``          in     8                    G1b broadcast, per row bank
``bc_row_slot``        in     8 x 3
``bc_col_en``          in     4                    per column bank
``bc_col_word``        in     4 x 6                word div 4, 0 to 39
``bc_wr_en``           in     1
``bc_wr_macro``        in     5
``bc_wr_addr``         in     8
``rd_data``            out    32 x 128             the G3 registers
``bist_active``        in     1
``bist_addr``          in     8
``bist_we``            in     1
``bist_ce``            in     1
``bist_wd``            in     128
``idle``               out    1                    no row held for output
=====================  =====  ===================  ================================

``sof_valid`` and ``rt_push`` are asserted in the cycle in which their word is
accepted. ``pix_in_ready`` is the AND of the row buffer's ready register,
``sof_ready``, not ``rt_full`` and not ``bist_active``, so it depends on
registers only, never on the word offered. It is
low in reset and during BIST, and low while a row start could not be taken
(no free place, ring full, or ``sof_ready`` low), so that a word is never
refused for what it carries. Macro ``m`` reads when ``bc_row_en[m/4]`` and
``bc_col_en[m%4]`` are set, at address ``40 * bc_row_slot[m/4] +
bc_col_word[m%4]``, and writes when ``bc_wr_en`` and ``bc_wr_macro == m``. The
write data of ``wq_pop`` is registered at the root with the broadcast and again
with G2, through the single BIST mux. Each slice registers address, chip enable
and write enable (G2, with the BIST mux in front) and the read data (G3, behind
a clock gate that opens two cycles after a read). The layout keeps the cell at
each G2 register's D input as synthesis built it (do-not-touch from placement
on), so that timing repair cannot fold the BIST mux into shared logic with a
second test level, as it did on ``addr_in[3]`` in run r17. The output sequencer's row
counts sit behind one more gate, which opens on ``row_start``, ``row_done`` or
reset. The write queue and the input tracking stay on the free-running clock.

sfa_gather
----------

==================  =====  ===================  ================================
``req_valid``       in     LANES
``req``             in     LANES x ``tap_req_t``
``req_pop``         out    LANES                this cycle's issue took the
                                                request
``out_room``        in     1                    registered, from the packer
``wq_*``            in                          from the row buffer
``wq_pop``          out    1
``bc_*``            out                         registered G1b broadcast
``rd_data``         in     32 x 128
``tap_valid``       out    LANES                the lanes' tap registers
``tap_q``           out    LANES x 4 x 12       q00, q01, q10, q11
``row_done``        out    1
``bist_active``     in     1                    no issue during BIST
``idle``            out    1
==================  =====  ===================  ================================

Requests are issued in order in each lane. An out-of-view request is issued
like the others and returns a ``tap_valid`` with any tap value. The G1a choice
is registered, so G1b broadcasts in the cycle after ``req_pop``, and
``tap_valid`` follows ``req_pop`` by six cycles while the write queue is not
full. ``row_done`` pulses in the second cycle after the cycle whose ``req_pop``
issues the last request of a row. A lane that is still owed a request but has
none ready ends the group, and ``bist_active`` is registered in the gather
before it blocks issue.

The gather has 12 clock gates. The G1a request registers and the tap registers
have one per lane, and the G1b read registers, the G1b write registers, G2 and
the macro read stage of the delay line have one each. Every gate opens on the
valid bits of the lanes entering its stage. The G3 selects stay on the
free-running clock because they launch the G4 path.

sfa_lane
--------

==================  =====  ===================  ================================
``row_start``       in     1
``row_param``       in     ``row_param_t``
``ready``           out    1                    registered; can take a new row
``req_valid``       out    1
``req``             out    ``tap_req_t``
``req_pop``         in     1
``tap_valid``       in     1
``tap_q``           in     4 x 12
``px_valid``        out    1
``px_data``         out    16
``px_tag``          out    ``out_tag_t``
``idle``            out    1
==================  =====  ===================  ================================

Parameters ``LANES`` and ``LANE``. The lane keeps the weights and flags of
issued requests in a FIFO that the taps pop in order. It gives ``px_valid``
five cycles after ``tap_valid``, so an issue reaches ``px_valid`` within
twelve cycles.

The lane's data registers are clocked through 43 gates: the row registers, the
W accumulator, the X and Y accumulators, the head, one gate per front-end and
interpolator stage, and one per entry of the request store and of the weight
FIFO. A stage's gate opens on the valid of the pixel entering it, so a stage
without a pixel keeps stale values that nothing reads. Valid bits, pointers and
fills stay on the free-running clock.

sfa_outpack
-----------

==================  =====  ===================  ================================
``px_valid``        in     LANES
``px_data``         in     LANES x 16
``px_tag``          in     LANES x ``out_tag_t``
``pix_out_*``       both                        the output port
``out_room``        out    1                    registered; room for every pixel
                                                in flight
``idle``            out    1
==================  =====  ===================  ================================

The flags of word ``k`` are the tag of pixel ``4k`` when lane 0 holds it and
zero otherwise. ``out_room`` is high while every lane FIFO holds at most its
depth less 13 pixels, which covers the twelve cycles from an issue to
``px_valid`` and one issue in the same cycle.

sfa_mbist
---------

=======================  =====  =========  ========================================
``bist_start``           in     1          pulse from the crossing
``bist_start_ack``       out    1          pulse, answers ``bist_start``
``bist_start_accepted``  out    1          with the ack
``core_idle``            in     1
``bist_active``          out    1          the controller owns the macros
``bist_addr``            out    8          registered
``bist_we``              out    1
``bist_ce``              out    1
``bist_wd``              out    128
``rd_data``              in     32 x 128   the G3 registers
``bist_running``         out    1
``bist_done``            out    1
``bist_pass``            out    1
``bist_fail``            out    32
=======================  =====  =========  ========================================

sfa_regs
--------

Ports: the AHB-Lite slave on ``hclk`` and ``hresetn``; ``clk`` and ``rst_n`` of
the core; ``cfg_rx`` (``cfg_t``) and ``cfg_rx_valid``; ``bist_start``,
``bist_start_ack``, ``bist_start_accepted``, ``bist_running``, ``bist_done``,
``bist_pass`` and ``bist_fail`` as above. All synchronisers are ``sfa_sync``
instances inside it.

Wrappers
--------

- ``sfa_clock_gate``: ``clk``, ``enable``, ``scan_en``, ``gclk``.
- ``sfa_sync #(WIDTH)``: ``clk``, ``d``, ``q``; two stages, no reset.
- ``sfa_reset_sync``: ``clk``, ``rst_in_n``, ``scan_mode``, ``rst_out_n``.
- ``sfa_sram_256x128``: ``clk``, ``ce``, ``we``, ``addr[7:0]``, ``wd[127:0]``,
  ``rd[127:0]``.
- ``sfa_passthru``: ``clk`` and the ``vid_in_*`` and ``vid_out_*`` ports.
