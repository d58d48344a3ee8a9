Interface
=========

This page gives what is seen at the ports and registers of ``zunyite_sfa``. The
arithmetic behind the pixel values is in :doc:`specification`.

Ports
-----

Every valid/ready port transfers on a rising ``core_clk`` edge at which both
are high. Valid never waits for ready, and the data is held while valid is high
and ready is low.

===================  =====  =====  ========  ======  =========================================
Port                 Dir    Bits   Clock     Edge    Meaning
===================  =====  =====  ========  ======  =========================================
``core_clk``         in     1                West    core clock, 709.2 ps
``core_rst_n``       in     1      async     West    core reset, active low
``hclk``             in     1                West    register bus clock, 2,857 ps
``hresetn``          in     1      hclk      West    register bus reset, active low
``pix_in_valid``     in     1      core      West
``pix_in_ready``     out    1      core      West
``pix_in_data``      in     64     core      West    four 16-bit samples
``pix_in_sol``       in     1      core      West    first word of a row
``pix_in_sof``       in     1      core      West    first word of a subframe
``pix_in_ref``       in     1      core      West    with sof: reference subframe
``pix_in_time``      in     48     core      West    with sol: row readout time
``gyro_valid``       in     1      core      West
``gyro_ready``       out    1      core      West
``gyro_data``        in     96     core      West    x, y, z rates and timestamp
``ahb_hsel``         in     1      hclk      West    AHB-Lite slave
``ahb_haddr``        in     12     hclk      West
``ahb_htrans``       in     2      hclk      West
``ahb_hwrite``       in     1      hclk      West
``ahb_hsize``        in     3      hclk      West
``ahb_hwdata``       in     32     hclk      West
``ahb_hready``       in     1      hclk      West
``ahb_hreadyout``    out    1      hclk      West    always high
``ahb_hresp``        out    1      hclk      West    always OKAY
``ahb_hrdata``       out    32     hclk      West
``pix_out_valid``    out    1      core      East
``pix_out_ready``    in     1      core      East
``pix_out_data``     out    64     core      East    four 16-bit output pixels
``pix_out_sol``      out    1      core      East
``pix_out_sof``      out    1      core      East
``pix_out_ref``      out    1      core      East
``vid_in_valid``     in     1      core      North
``vid_in_tag``       in     8      core      North
``vid_in_data``      in     256    core      North
``vid_out_valid``    out    1      core      South   ``vid_in_valid`` two cycles later
``vid_out_tag``      out    8      core      South
``vid_out_data``     out    256    core      South
``scan_en``          in     1      both      West    shift enable
``scan_mode``        in     1      both      West    test mode, bypasses reset synchronisers
``scan_in``          in     16     both      West
``scan_out``         out    16     both      East
===================  =====  =====  ========  ======  =========================================

Registers
---------

The registers are 32-bit words on ``hclk``. Every transfer completes with zero
wait states and an OKAY response; the size is ignored, so a byte or halfword
write writes the whole word. Unmapped addresses read 0 and ignore writes.

=======  ===============  ======  ============  ================================================
Offset   Name             Access  Reset         Fields
=======  ===============  ======  ============  ================================================
0x000    ``ID``           RO      0x53464131    identification
0x004    ``STATUS``       RO      0             [0] core in reset, [1] core holds a set,
                                                [2] transfer pending
0x008    ``APPLY``        WO                    [0] write 1: applied set := configuration
0x010    ``FX``           RW      0x44C0        [15:0] fx, 4 fraction bits
0x014    ``FY``           RW      0x44C0        [15:0] fy
0x018    ``CX``           RW      0x2800        [15:0] cx
0x01C    ``CY``           RW      0x1E00        [15:0] cy
0x020    ``IFX``          RW      0x0EE5_00EE   [30:0] round(2^38 / fx)
0x024    ``IFY``          RW      0x0EE5_00EE   [30:0] round(2^38 / fy)
0x028    ``OFFSET``       RW      0             [31:0] signed time offset in ticks
0x040    ``BIST_CTRL``    WO                    [0] write 1: start
0x044    ``BIST_STATUS``  RO      0             [0] busy, [1] done, [2] pass, [3] refused
0x048    ``BIST_FAIL``    RO      0             [m] macro m failed
=======  ===============  ======  ============  ================================================

Configuration
~~~~~~~~~~~~~

``FX`` to ``OFFSET`` are the configuration. A write to them changes nothing in
the core until ``APPLY``. ``APPLY`` copies them into the applied set and sends
it to the core, and ``STATUS[2]`` is high from that write until the core has
acknowledged the set. An ``APPLY`` during a transfer is sent once that transfer
ends. The core uses the set that it holds from its next reference subframe on.
Where an ``APPLY`` and a subframe start meet, the order is free at the ports:
the new set is used from the first reference subframe that starts after the
core has acknowledged it.

BIST
~~~~

A write of 1 to ``BIST_CTRL[0]`` is accepted when no run is busy and the core
is out of reset. An accepted start sets ``busy`` and clears ``done``, ``pass``,
``refused`` and ``BIST_FAIL`` at once, so that a status read in the next
transfer never shows an older run's result. ``busy`` stays high until the core
has either refused the start, which sets ``refused`` and leaves ``done`` low,
or finished the run, which sets ``done`` and ``pass`` and loads ``BIST_FAIL``.
A start written while a run is busy or the core is in reset is refused at
once. The core refuses a start while the aligner holds rows, has output in
flight or a subframe queued.

Resets
------

==============================  ======================================================
Event                           What is seen
==============================  ======================================================
``core_rst_n`` low              ``pix_in_ready`` and ``gyro_ready`` low; output
                                stops mid-row; ``STATUS[0]`` high; BIST results clear
``core_rst_n`` rises            the applied set is sent again; pixel words are accepted
                                and discarded until a reference subframe starts with
                                the set held
``hresetn`` low                 ``ahb_hreadyout`` high; the core keeps running with its
                                set
``hresetn`` rises               registers at reset values; an AHB transfer in the first
                                cycle is served
==============================  ======================================================

The video pass-through has no reset. ``vid_out_*`` equals ``vid_in_*`` of two
``core_clk`` cycles earlier in every cycle in which the clock runs.
