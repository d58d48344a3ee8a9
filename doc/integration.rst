Integration notes
=================

Zunyite-SFA is placed between the sensor receiver (west), the depth
demodulator (east) and the passthrough ISP and compositor (north and south).
This page lists what the chip's floorplan, clocking, power and test plans must
provide. Ports and registers are in :doc:`interface`.

Clocks and resets
-----------------

=============  ===========  ===========================================================
Clock          Period       Source
=============  ===========  ===========================================================
``core_clk``   709.2 ps     core PLL, enters at the south end of the west pins
``hclk``       2,857 ps     fabric clock, asynchronous to ``core_clk``
both in shift  10 ns        tester, through the chip's scan clock mux
=============  ===========  ===========================================================

``core_rst_n`` may be asserted asynchronously and is synchronised inside the
block. ``hresetn`` must be released on an ``hclk`` edge, as AHB-Lite requires,
because it is used as a synchronous reset of the register bus. The two resets
are independent, and either may be asserted alone while the other domain runs.

Port timing
-----------

Input and output delays are budgets outside the block, counted from the mean
clock arrival at the block's registers. The block meets them with the outside
delays below at the slow corner.

==================  =========  ===========
Interface           Edge       Budget
==================  =========  ===========
Pixel input         West       250 ps
Gyroscope           West       390 ps
AHB-Lite            West       1,300 ps
Pixel output        East       280 ps
Video pass-through  North in,  320 ps
                    south out
Scan                West in,   30% of 10 ns
                    east out
==================  =========  ===========

Every port expects a driver no stronger than ``BUFx4_ASAP7_75t_R`` and a load
of 4 fF. The video pass-through must be cycle-exact: ``vid_out_*`` is
``vid_in_*`` delayed by exactly two ``core_clk`` cycles, with no reset, so the
compositor's cycle count is never disturbed by a core reset.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, on M8 and M9 straps. The
chip grid must feed the M9 straps at points no more than 50 um apart, as the
IR analysis assumes. The static IR-drop limit of 2% per rail is for the block
alone, from those points down to the cells and macros. The chip's own drop
above the feed points comes on top and must be budgeted at the chip level.

Test
----

Scan has 16 chains, ``scan_in[i]`` to ``scan_out[i]``, shifted at 10 ns with
``scan_en`` high and ``scan_mode`` high. ``scan_mode`` bypasses the core reset
synchroniser so that ``core_rst_n`` is controllable in test. Scan flops have
only an inverted output, so each chain inverts an odd or even number of times
as listed with the hand-off views. Memory BIST is run over AHB
(``BIST_CTRL``, ``BIST_STATUS``, ``BIST_FAIL``) at the functional clocks and
needs no tester pins.

Hand-off views
--------------

``make handoff`` writes the GDS, the final netlist, the SPEF at each corner,
the SDC of each mode, the LEF abstract and the Liberty timing models at SS and
FF. The abstract keeps the pin order that the neighbours are built for. On the
west and east edges the ports follow the order of :doc:`interface` from south
to north, grouped by interface, with each bus from bit 0 at its south end, on
M4 tracks that stay the same from one netlist to the next (the specification's
pin table gives them). The scan ports are on M6 between them. ``vid_in`` is in
bit order from west to east on the north edge, and each ``vid_out`` pin is
directly below its ``vid_in`` pin on the south edge.
