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

``core_rst_n`` may be released asynchronously and is synchronised inside the
block. ``pix_in_ready``, ``gyro_ready`` and ``pix_out_valid`` fall as soon as
``core_rst_n`` falls, so ``core_rst_n`` must be asserted together with the
resets of the sensor receiver, the sensor hub and the depth demodulator, or
synchronously to ``core_clk``. ``hresetn`` must be released on an ``hclk``
edge, as AHB-Lite requires, because it is used as a synchronous reset of the
register bus. The two resets are independent, and either may be asserted alone
while the other domain runs.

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
as listed with the hand-off views. Memory BIST is run over AHB at the
functional clocks and needs no tester pins. The registers are in
:doc:`interface`, section Registers. A run is started by writing 1 to
``BIST_CTRL``, and ``BIST_STATUS`` is then read until ``busy`` (bit 0) falls.
A finished run reads 0x6 (``done`` and ``pass``) or 0x2 (``done`` with a
failed macro), with bit 3 also set if a start was refused while the run was
busy. ``BIST_FAIL`` then has bit m set for each failed macro m.
From release 1.1, ``BIST_DIAG`` then gives the first failing macro, word,
bit, March element and background, which the test floor logs for diagnosis.
A start that the core refuses, or one written while the core is in reset,
reads 0x8. On a routed netlist the gate-level BIST check read ``done`` 5,148
``core_clk`` cycles after the start, which is 3.65 us at the nominal clock.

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

==========================  ======  ==================================================
View                        Corner  Made by
==========================  ======  ==================================================
GDS                         all     the routed layout merged with the kit's cell GDS
                                    (``flow/gds.py``), macros as black boxes
Netlist                     all     the final layout stage (``flow/final.tcl``)
LEF abstract                all     ``flow/abstract.tcl``, obstructions on M1 to M9
Liberty model               SS      ``flow/timing_model.tcl``, slow cell libraries
Liberty model               FF      ``flow/timing_model.tcl``, fast cell libraries
SPEF                        SS, FF  one extraction of the routed layout, copied for
                                    both corners
SDC                         func,   the final layout stage, one file a mode
                            bist,
                            shift
Scan chain list             all     the scan stitch of the placement
                                    (``flow/scan_stitch.tcl``)
==========================  ======  ==================================================

The models are written from the routed layout with the functional mode's
constraints and no driving cell at the ports. Their setup and hold figures
include the block's own derates but no clock uncertainty, and their clock to
output delays carry no derate, because the top applies its own (0.95 early and
1.05 late in our constraints). The models hold the block's clock tree, so the
top must time them with propagated clocks. With an ideal clock the timer
takes the tree's delay off again.

The SRAM macro has one typical view for every corner. Its read delay of 218 ps
and setup of 50 ps are the same at SS and FF, and the block's constraints pad
its delays by 10% each way (about 22 ps). This rests on the macro view alone:
the read path from ``rd_out`` to the first register in every lane and the
BIST, and the setup at the macro inputs. No port arc of the models passes a
macro, since every port path starts or ends at a register.

The 1.5 GHz grade (release 1.2) has views of its own, written by ``make
grade-views`` into ``build/g1500/handoff/`` with the same names. Its abstract
is release 1.1's pin for pin, which the grade's read-back checks, so a top
floorplanned for release 1.1 takes the grade unchanged. Its timing models
and SDC are for a ``core_clk`` period of 666.6 ps, and its output ports'
last drivers stand beside their pins.

``make handoff`` ends with ``make handoff-check``, which reads the views back
against the routed layout and fails on any mismatch:

- the abstract's pins must equal the final DEF's pins in name, direction,
  layer and shape, in the order given above, with ``VDD`` and ``VSS`` on M9
  alone and obstructions over the whole block on M1 to M7,
- both models must list every port of the final netlist with its direction,
  and each bus with its width,
- at each corner the models' setup, hold and clock to output figures of the
  ports below must agree with flat timing of the routed layout, taken with
  the final SPEF and the same conditions, within 5 ps or 2% of the flat
  figure, whichever is larger (clock to output at a 4 fF load),
- the timer must time one path into and one out of a wrapper that holds the
  block and a register on each side, at each corner, and the layout tool
  must link the wrapper from the abstract and the slow model.

===============  =========  ==============================================
Interface        Clock      Ports compared
===============  =========  ==============================================
Pixel input      core_clk   ``pix_in_data[0]``, ``pix_in_ready``
Gyroscope        core_clk   ``gyro_data[0]``, ``gyro_ready``
AHB-Lite         hclk       ``ahb_hwdata[0]``, ``ahb_hrdata[0]``
Pixel output     core_clk   ``pix_out_ready``, ``pix_out_data[0]``
Video            core_clk   ``vid_in_data[0]``, ``vid_out_data[0]``
===============  =========  ==============================================

On the views of the layout of commit ``e523b98``, built in an empty build
folder for runs r21 and r22, the largest difference was 10.2 ps, at the late
clock to output of ``pix_in_ready`` at SS, within its 2% (12.9 ps). Every
setup and hold figure agreed to 0.1 ps. In the wrapper, where the top's clock
reaches the outside registers with no delay, the input path missed hold by
98.6 ps at SS and 103.1 ps at FF. The models ask ``pix_in_data`` to stay
valid for 186.2 ps (SS) and 142.7 ps (FF) after the clock edge at the port,
because the block's own ``core_clk`` tree is 338 to 370 ps deep at SS (204 to
227 ps at FF) on the extracted wires, so the chip's clock tree must balance
the block's insertion delay.
