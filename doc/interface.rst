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

``pix_in_ready`` depends only on the block's state, never on the word offered.
It is low in core reset and during a BIST run, while a further row start could
not be taken (the next row's place holds a needed row, the row-time ring is
full or the subframe queue is full), and for six cycles after each accepted
gyroscope sample and up to nine after each subframe start, so any word of a row
may wait. A sample and a subframe start accepted in the same cycle take their
cycles one after the other. ``gyro_ready`` is low in core reset and for the same
cycles after each accepted sample or subframe start.

Registers
---------

The registers are 32-bit words on ``hclk``. Every transfer completes with zero
wait states and an OKAY response; the size is ignored, so a byte or halfword
write writes the whole word. Unmapped addresses read 0 and ignore writes, and
``APPLY`` and ``BIST_CTRL`` read 0.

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
0x020    ``IFX``          RW      0x0EE5_00EE   [30:0] round(2^38 / fx), for fx > 128 px
                                                (``FX`` at least 0x0801)
0x024    ``IFY``          RW      0x0EE5_00EE   [30:0] round(2^38 / fy), for fy > 128 px
                                                (``FY`` at least 0x0801)
0x028    ``OFFSET``       RW      0             [31:0] signed time offset in ticks
0x040    ``BIST_CTRL``    WO                    [0] write 1: start
0x044    ``BIST_STATUS``  RO      0             [0] busy, [1] done, [2] pass, [3] refused
0x048    ``BIST_FAIL``    RO      0             [m] macro m failed
0x04C    ``BIST_DIAG``    RO      0             first failure, from release 1.1 (below)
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
or finished the run, which sets ``done``, sets ``pass`` when no macro failed and
loads ``BIST_FAIL``.
A start written while a run is busy or the core is in reset is refused at
once, which sets ``refused`` and changes nothing else. The core refuses a start
while the aligner holds rows that an output row still to be issued needs, has
output in flight or a subframe queued. A core reset clears ``busy`` and every
result but ``refused``.

Diagnosis
~~~~~~~~~

From release 1.1, ``BIST_DIAG`` gives the first failure of the last run, so
that a failing part can be diagnosed down to one bit cell. It is loaded with
``BIST_FAIL`` when the run finishes and is cleared with it.

=======  ==============  ===================================================
Bits     Field           Meaning
=======  ==============  ===================================================
[7:0]    ``WORD``        word address of the failing read, 0 to 255
[14:8]   ``BIT``         lowest failing bit of the 128-bit word, 0 to 127
[20:16]  ``MACRO``       failing macro m, the bit of ``BIST_FAIL``
[26:24]  ``ELEMENT``     March C- element of the read, 1 to 5
[27]     ``BACKGROUND``  0 solid, 1 checkerboard
[31]     ``VALID``       the run saw a mismatch, and the fields hold its
                         first one
=======  ==============  ===================================================

The other bits read 0. The elements are numbered as the run issues them: 0
w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 r0. Element 0 only
writes, so ``ELEMENT`` never reads 0 with ``VALID`` set. A run makes two
passes of the six elements, first with the solid background and then with the
checkerboard, and ``WORD`` is the address of the read as issued (counting
down in elements 3 and 4).

The first failure is the first read, in issue order, at which any macro
miscompares. These cases have a fixed outcome:

==========================================  ==================================================
Case                                        ``BIST_DIAG`` after the run
==========================================  ==================================================
no mismatch in the run                      0, with ``pass`` set
two or more macros miscompare on the same   ``MACRO`` is the lowest failing index, and
read                                        ``BIT`` is that macro's lowest failing bit
a macro fails again later, or another       unchanged: only the first failing read is kept
macro fails on a later read
the first mismatch is in a later element    ``ELEMENT`` and ``BACKGROUND`` name that element,
or in the checkerboard pass                 and ``WORD`` is counted as that element issues
the first mismatch is on the last read of   captured as any other: ``done`` rises only after
the run (word 255 of element 5,             the last read's compare, with ``BIST_DIAG`` valid
checkerboard)
==========================================  ==================================================

``BIST_DIAG`` follows the results in every other case as well:

==========================================  ==================================================
Event                                       ``BIST_DIAG``
==========================================  ==================================================
accepted start                              0 at once, with ``done``, ``pass`` and
                                            ``BIST_FAIL``
start refused at once (busy or core in      unchanged, with the other results
reset)
start refused by the core (not idle)        stays 0 from the accepted write, with ``done``
                                            low and ``refused`` set
``core_rst_n`` low during a run, or         0, with the other results; a new start is
between the core's done and the fabric's    needed
load of the results
``hresetn`` low                             0; the register side loses the run's results
first AHB read after ``hresetn`` rises      0
``scan_mode`` or ``scan_en`` high           not defined; after test both resets are needed,
                                            then a new run
==========================================  ==================================================

The captured fields reach ``hclk`` by the same handshake as ``BIST_FAIL``: the
core holds them from the cycle in which it raises ``done`` until the next
accepted start, and the register side takes them only once the synchronised
``done`` has risen. They need no crossing of their own. A core reset that
lands in the ``hclk`` cycle in which the register side loads the results can
leave a mixed value in ``BIST_DIAG`` and ``BIST_FAIL`` for up to three ``hclk``
cycles, until the synchronised core reset clears both.

Resets
------

==============================  ======================================================
Event                           What is seen
==============================  ======================================================
``core_rst_n`` low              ``pix_in_ready`` and ``gyro_ready`` low; output
                                stops mid-row; ``STATUS[0]`` high; BIST results clear;
                                ``STATUS`` and ``BIST_STATUS`` show the reset in every
                                read that ends 4 or more ``hclk`` cycles after
                                ``core_rst_n`` falls
``core_rst_n`` rises            the applied set is sent again; pixel words are accepted
                                and discarded until a reference subframe starts with
                                the set held
``hresetn`` low                 ``ahb_hreadyout`` high; the core keeps running with its
                                set
``hresetn`` rises               registers at reset values; an AHB transfer in the first
                                cycle is served
==============================  ======================================================

A read that ends sooner can still show the state before the reset,
``STATUS[1]`` included. Software that resets the core and then polls
``STATUS[1]`` for the resent set must start polling no sooner. Otherwise it can
take the old state for the resent set and send its reference subframe before
the set has arrived, and the aligner then discards that frame.

The video pass-through has no reset. ``vid_out_*`` equals ``vid_in_*`` of two
``core_clk`` cycles earlier in every cycle in which the clock runs.
