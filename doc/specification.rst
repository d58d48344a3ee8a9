Zunyite-SFA specification
=========================

Zunyite-SFA is the subframe aligner of the headset's iToF depth processor. It
takes each raw correlation subframe from the sensor receiver (1,280 x 960
samples of 12 bits, read out row by row), resamples it onto the pose of the
frame's reference subframe, and hands the result to the depth demodulator.
The pose change comes from the gyroscope: an integrator folds the samples into
one rotation per subframe, a serial builder turns the rotation into one 3x3
homography per output row, and four lanes map every output pixel through that
homography and interpolate it bilinearly from a 48-row buffer of 32 SRAM
macros. A 265-bit video bus of the passthrough ISP crosses the block from north
to south in two register stages and has no other connection to the aligner.

The block is one flat level in ASAP7 at 1.41 GHz (709.2 ps). It carries full
scan in 16 chains and a memory BIST, and neither adds logic between a macro's
read data and the functional registers. The interfaces are described in
:doc:`interface`, the floorplan, clocking and power grid in the last sections
of this document, and the integration rules in :doc:`integration`.

Data flow
---------

.. code-block:: text

   pix_in --> write path --> write queue --> 32 macros --> G3 --> bank select --> lane taps --> interpolate --> pix_out
                  |                                                                  ^
                  +--> subframe start --> integrator --> subframe queue --+          |
                  +--> row time ---------------------> row-time ring ----+--> builder --> lane map and divide
   gyro ---------------------------------> integrator
   ahb <--> registers <==four-phase==> core
   vid_in --> stage 1 --> stage 2 --> vid_out

Units
-----

=====================  ==========================================================
Module                 Function
=====================  ==========================================================
``sfa_integrator``     Gyroscope integration, reference pose, subframe entries
``sfa_homography``     Subframe queue, row-time ring, serial homography builder
``sfa_rowbuf``         Input port, write path, write queue, row accounting,
                       output row sequencing, 32 ``sfa_bank`` slices
``sfa_bank``           One macro with its address register (G2) and read
                       register (G3)
``sfa_gather``         Issue (G1a, G1b), write conflicts, bank select (G4)
``sfa_lane``           Map, reciprocal, divide, tap address, interpolation
``sfa_outpack``        Per-lane output FIFOs, word packing, skid buffer
``sfa_mbist``          March C- controller and 32 comparators
``sfa_regs``           AHB-Lite registers, configuration and BIST crossings
``sfa_passthru``       Two-stage video pass-through
``sfa_clock_gate``     Integrated clock gate wrapper (``ICGx1_ASAP7_75t_R``)
``sfa_sync``           Two-stage synchronizer wrapper
``sfa_reset_sync``     Reset synchronizer with scan bypass
``sfa_sram_256x128``   Wrapper of ``fakeram_256x128``
=====================  ==========================================================

``LANES`` is the top's sizing parameter (4). Lane ``l`` serves output columns
``u = LANES * k + l`` for ``k = 0, 1, ...`` while ``u < 1280``.

Number formats
--------------

Every quantity is fixed point and the RTL is bit-exact against the reference
model. ``Qm.n`` is a two's complement number with ``n`` fraction bits, and
``>>>`` is an arithmetic shift right, which rounds towards minus infinity.
``sat32`` clamps to the signed 32-bit range.

=====================  ===================  ====================================
Quantity               Format               Notes
=====================  ===================  ====================================
Timestamp              48-bit unsigned      ticks of 2^-24 s (59.6 ns)
Time offset            32-bit signed        ticks, added to every row time
Gyroscope rate         16-bit signed        2^-12 rad/s per LSB (+-8 rad/s)
Rotation angle         Q1.30, 32 bits       radians
Focal length fx, fy    16-bit unsigned      pixels, 4 fraction bits
Principal point        16-bit unsigned      pixels, 4 fraction bits
Inverse focal length   31-bit unsigned      ``round(2^38 / f)``, for f > 128 px
                                            (``FX`` and ``FY`` at least
                                            0x0801)
Pixel sample           16 bits              bits 11:0 used, 15:12 ignored
H00 H01 H10 H11        Q3.28, 32 bits
H02 H12, XS YS         Q14.17, 32 bits      pixels
H20 H21 H22, WS        Q1.30, 32 bits
Source position x, y   unsigned, 8          after the divide
                       fraction bits
Output pixel           16 bits              bit 15 out of view, bit 14
                                            saturated, 13:0 value with 2
                                            fraction bits
=====================  ===================  ====================================

Software provides ``IFX`` and ``IFY`` with the focal lengths, so that no divider
is needed. The defaults are fx = fy = 1100 px, cx = 640 px, cy = 480 px,
``IFX = IFY = 249889006`` and a time offset of 0.

Input subframes and rows
------------------------

A word is accepted on a cycle with ``pix_in_valid`` and ``pix_in_ready`` high.
Word ``j`` of a row carries pixels ``4j`` to ``4j+3``, pixel ``4j+i`` in bits
``16i+15:16i``. ``pix_in_sol`` marks word 0 of a row, and that word's
``pix_in_time`` is the row's readout time. ``pix_in_sof`` (with ``pix_in_sol``)
marks row 0 of a subframe, and ``pix_in_ref`` with ``pix_in_sof`` marks the
reference subframe that starts a frame. ``pix_in_time`` and ``pix_in_ref`` are
ignored on other words.

- A subframe ends with the last word of its 960th row, at the next row start
  after its 960th row, or at the next ``pix_in_sof``, whichever comes first.
  Rows after the 960th without a new ``pix_in_sof`` are discarded.
- Words beyond 320 in a row are discarded. A row ends at the next
  ``pix_in_sol``. Output pixels whose taps fall in words that a short row did
  not send are undefined. The bench always sends whole rows of 320 words.
- ``pix_in_sol`` is implied by ``pix_in_sof``. A word with ``pix_in_sof`` and
  not ``pix_in_sol`` is still taken as a row start, and its ``pix_in_time`` is
  the row's readout time.
- After a core reset and after a BIST run the aligner is unsynchronised. It
  accepts and discards words until a word with ``pix_in_sof`` and
  ``pix_in_ref`` arrives while the core holds a configuration set received from
  the register file. That subframe is stored, and the aligner is synchronised
  from then on. This keeps rows that have no subframe entry, rotation or
  configuration out of the buffer.

Discarded words are accepted (``pix_in_ready`` high) and have no effect.

Row buffer
----------

The buffer has 48 row places. Stored rows take places in order, counting on
across subframes: the first stored row after a reset takes place 0, and each
following stored row the next place modulo 48. A subframe keeps the place of
its row 0 (its base ``B``), so row ``r`` of it lives at place
``P = (B + r) mod 48``. Place ``P`` is in row bank ``P mod 8`` at slot
``P div 8``.

Two consecutive input words ``2w`` and ``2w+1`` form macro word ``w`` (eight
pixels, pixel ``8w+i`` in bits ``16i+15:16i``). Macro word ``w`` is in column
bank ``w mod 4`` at address ``40 * slot + w div 4``. Macro ``m`` is
``4 * row bank + column bank``. A macro word is written when its odd input word
is accepted. Addresses 240 to 255 are never written by the aligner.

Output row ``v`` of a subframe needs rows ``ylo = max(0, v - 20)`` to
``yhi = min(N - 1, v + 21)``, where ``N`` is the subframe's row count once it
has ended and is taken as large before that. It starts once input row ``v+21``
of the subframe is complete, or once the subframe has ended and all its rows are
complete. A row is complete when a later row has started or its subframe has
ended, and its last macro write has reached the macro.

The input never overwrites a row that an unfinished output row still needs.
The oldest needed row is row ``max(0, v - 20)`` of the subframe whose row ``v``
is the lowest unfinished output row; when every output row of that subframe has
been issued, it is row 0 of the next subframe. A further row start cannot be
taken while its place would hold a needed row, that is while 48 places are
held from the oldest needed row to the newest stored one (``pix_in_ready`` in
:doc:`interface`, section Ports).

Rotation
--------

The integrator keeps a rotation vector ``theta`` (three Q1.30 angles), the latest
rate ``omega`` and the latest sample time ``ts``, all zero after a core reset.
Gyroscope samples and subframe starts are taken in the order in which they are
accepted. A sample accepted in the same cycle as a subframe start is taken
first. ``gyro_data`` holds rate x in bits 15:0, rate y in 31:16, rate z in
47:32 and the timestamp in 95:48.

For a sample with rates ``w`` and time ``t``::

   dt = clamp(t - ts, -2^20, 2^20 - 1)
   theta_i = sat32(theta_i + ((w_i * dt) >>> 6))
   omega = w ; ts = t

At the start of a subframe at row time ``t0`` the integrator first, for a
reference subframe only, takes the received configuration as the frame's active
set and aligns the zero pose with the reference subframe's row 0::

   dt = clamp(t0 + offset - ts, -2^20, 2^20 - 1)
   theta_i = -((omega_i * dt) >>> 6)

with ``offset`` from the new active set. Extrapolating this entry to row 0 gives
exactly zero, so the reference pose no longer depends on where the last sample
fell. It then pushes a subframe entry ``{theta, omega, ts, ref, active set}``
into the two-entry subframe queue. A subframe start cannot be taken while the
queue is full or the integrator is busy (``pix_in_ready`` in :doc:`interface`,
section Ports). A subframe that starts before any reference subframe since
synchronisation cannot occur.

Homography builder
------------------

The builder takes row times from the 28-entry row-time ring in order. Each
stored row pushes its time at its row start, with a flag for row 0. A row start
cannot be taken while the ring is full (``pix_in_ready`` in :doc:`interface`,
section Ports). At a row-0 entry the builder pops the subframe queue (waiting
while it is empty) and sets ``v = 0``; otherwise ``v`` counts up. For each row
it runs the program below on signed 32-bit values with one shared multiplier,
and offers the result to the sequencer through a one-row buffer, so that row
``v+1`` is built while the lanes run row ``v``.

Operations: ``MUL d,a,b,s`` is ``d = sat32((a * b) >>> s)`` on the full 64-bit
product; ``ADD d,a,b`` is ``d = sat32(a + b)``; ``SUB d,a,b`` is
``d = sat32(a - b)``. Operands: ``T = clamp(t_row + offset - ts, -2^20,
2^20 - 1)`` computed in 50 bits; ``TX TY TZ`` the entry's theta; ``WX WY WZ`` its
omega, sign-extended; ``FX FY CX CY IFX IFY`` from its configuration,
zero-extended; ``V = v``; ``ONE = 2^30``.

.. code-block:: text

    1  MUL t1,WX,T,6     ADD PX,TX,t1
    2  MUL t1,WY,T,6     ADD PY,TY,t1
    3  MUL t1,WZ,T,6     ADD PZ,TZ,t1
    4  MUL HXX,PX,PX,31  MUL HYY,PY,PY,31  MUL HZZ,PZ,PZ,31
    5  MUL HXY,PX,PY,31  MUL HXZ,PX,PZ,31  MUL HYZ,PY,PZ,31
    6  SUB t1,ONE,HYY    SUB R00,t1,HZZ
    7  SUB t1,ONE,HXX    SUB R11,t1,HZZ
    8  SUB t1,ONE,HXX    SUB R22,t1,HYY
    9  SUB R01,HXY,PZ    ADD R10,HXY,PZ
   10  ADD R02,HXZ,PY    SUB R20,HXZ,PY
   11  SUB R12,HYZ,PX    ADD R21,HYZ,PX
   12  MUL AX,CX,IFX,12  MUL AY,CY,IFY,12
   13  MUL t1,AX,R00,30  SUB t2,R02,t1  MUL t1,AY,R01,30  SUB M02,t2,t1
   14  MUL t1,AX,R10,30  SUB t2,R12,t1  MUL t1,AY,R11,30  SUB M12,t2,t1
   15  MUL t1,AX,R20,30  SUB t2,R22,t1  MUL t1,AY,R21,30  SUB M22,t2,t1
   16  MUL H20,R20,IFX,38  MUL H21,R21,IFY,38
   17  MUL t1,FX,R00,17  MUL t2,CX,R20,17  ADD t1,t1,t2  MUL H00,t1,IFX,27
   18  MUL t1,FX,R01,17  MUL t2,CX,R21,17  ADD t1,t1,t2  MUL H01,t1,IFY,27
   19  MUL t1,FY,R10,17  MUL t2,CY,R20,17  ADD t1,t1,t2  MUL H10,t1,IFX,27
   20  MUL t1,FY,R11,17  MUL t2,CY,R21,17  ADD t1,t1,t2  MUL H11,t1,IFY,27
   21  MUL t1,FX,M02,17  MUL t2,CX,M22,17  ADD H02,t1,t2
   22  MUL t1,FY,M12,17  MUL t2,CY,M22,17  ADD H12,t1,t2
   23  MUL t1,V,H01,11   ADD XS,H02,t1
   24  MUL t1,V,H11,11   ADD YS,H12,t1
   25  MUL t1,V,H21,0    ADD WS,M22,t1

The program is R = I + [p]x + [p]x^2 / 2 (second-order Rodrigues) for the
extrapolated rotation ``p``, then H = K R K^-1 with K from fx, fy, cx and cy.
It has 38 multiplications and 30 additions, well inside a row's 320 cycles.
The lanes receive ``XS YS WS H00 H10 H20``.

Lanes
-----

At a row start lane ``l`` loads, in 45-bit and 42-bit accumulators::

   X = (XS << 11) + l * H00      Y = (YS << 11) + l * H10      (Q16.28)
   W = WS + l * H20                                             (Q11.30)

and after each of its pixels adds ``LANES * H00``, ``LANES * H10`` and
``LANES * H20``. For each pixel:

1. Out of view unless ``2^29 <= W < 2^31`` (W in [0.5, 2)).
2. If ``W >= 2^30`` then ``m = W[30:13]``, ``e = 0``; else ``m = W[29:12]``,
   ``e = 1``. ``m`` is 18 bits with bit 17 set.
3. ``r0 = SEED[m[16:10]]`` with ``SEED[i] = (2^26 div (257 + 2i) + 1) div 2``.
4. ``p = (m * r0) >> 17``; ``t = 2^18 - p``; ``r1 = (r0 * t) >> 17``.
5. ``x = ((X >>> 16) * r1) >>> (21 - e)`` and ``y`` alike from ``Y``.
6. Out of view unless ``0 <= x <= 1279 * 256`` and
   ``ylo * 256 <= y <= yhi * 256``.
7. ``x0 = x >> 8``, ``ax = x[7:0]``, ``y0 = y >> 8``, ``ay = y[7:0]``,
   ``x1 = min(x0 + 1, 1279)``, ``y1 = min(y0 + 1, yhi)``.
8. Taps ``q00 = (x0, y0)``, ``q01 = (x1, y0)``, ``q10 = (x0, y1)``,
   ``q11 = (x1, y1)``, each the sample's bits 11:0.
9. ``h0 = q00 * (256 - ax) + q01 * ax``, ``h1 = q10 * (256 - ax) + q11 * ax``,
   ``S = h0 * (256 - ay) + h1 * ay``, ``value = (S + 8192) >> 14``.
10. Saturated if a tap with a nonzero weight is 4095: ``q00``; ``q01`` when
    ``ax != 0``; ``q10`` when ``ay != 0``; ``q11`` when both are.

An out-of-view pixel is ``0x8000``. Every other pixel is
``{1'b0, saturated, value[13:0]}``.

Note that step 4 gives ``r1 = 2^17 - 2`` for ``W = 2^30``, because the
Newton-Raphson step approaches the reciprocal from below and truncates. With
zero rotation, output pixel ``(u, v)`` is therefore sampled up to 6/256 px left
of ``u`` and 1/256 px above ``v``. This is far inside the alignment error that
the depth demodulator tolerates, and we keep it rather than add a rounding
stage.

Gather
------

Each lane's taps lie in two rows and two macro words. G1a takes the lanes in
order, starting with the lowest lane that has not been issued, and adds lanes
while the union of their rows spans at most three places and their words at
most two; an out-of-view lane always fits. The chosen lanes are issued together,
and the rest wait for the next cycle. A group of three rows and two words reads
at most six macros. In every issue cycle, G1b also retires the oldest queued
write if its macro is not read. When the write queue is full, the oldest write
retires and no read issues in that cycle. The read is fixed at two cycles after
G2, so taps reach a lane's tap register three edges after its address
register loads.

Output
------

Each output row carries 1,280 pixels in 320 words of four. Pixel ``4k+i`` is in
bits ``16i+15:16i`` of word ``k``. ``pix_out_sol`` marks word 0 of every row,
``pix_out_sof`` word 0 of row 0, and ``pix_out_ref`` word 0 of row 0 of a
reference subframe. Output rows of a subframe follow in order, ``N`` of them,
and subframes follow in input order. With ``pix_out_ready`` held high and no
conflicts the block gives ``LANES`` pixels a cycle within a row, up to four,
and pauses eight cycles between rows, so four lanes give a row in 328 cycles,
3.90 pixels a cycle over whole rows.

Memory BIST
-----------

The controller runs March C- (w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0;
r0) over all 256 addresses of all 32 macros in parallel, first with a solid
background (0 is all zeros) and then with a checkerboard (0 is
``0xAAAA...`` at even addresses and ``0x5555...`` at odd ones). One operation
issues per cycle, 5,120 in all, and a run takes under 5,300 core cycles from
start to done. Each macro's read data is compared in its G3 register two cycles
after the read, and a mismatch sets that macro's fail bit. A run is refused
while the aligner holds rows that an output row still to be issued needs, has
output in flight or a subframe entry queued, while a run is going, or while the
core is in reset. During a run ``pix_in_ready`` is low, and afterwards the
aligner is unsynchronised.

From release 1.1 the controller also keeps the first failure of a run for
``BIST_DIAG`` (:doc:`interface`, section Diagnosis). Beside each macro, a
register takes the lowest failing bit of every checked word, found by a tree
of pairs over the 128 compare results, until that macro first fails. It runs
on the free clock with local copies of the check flag and the expected bits,
since the gated tree of the controller lies in the middle of the die. In the
cycle after the first failing check, ``fail_q`` holds exactly the macros that
failed there, so a second tree over the fail bits picks the lowest failing
macro, and the word, element and background of that read come down a pipeline
beside the check flags. ``done`` rises in that same cycle at the latest. The
failing bit is read from the captured macro's register one cycle later, on
the free clock, and so is settled long before the register side takes the
results behind the synchronised ``done``.

Configuration and resets
------------------------

Software writes the configuration registers and then ``APPLY``, which copies
them into the applied set in the ``hclk`` domain. The applied set crosses to
the core as a whole through a four-phase request and acknowledge, and the core
uses it from the next reference subframe, for every subframe of that frame. The
applied set is sent whenever the core reports that it holds no set (after any
core reset) and after every ``APPLY``. A core reset therefore brings back the
last applied set, never values written without ``APPLY``.

A request of the register side (the set, or a BIST start) that was raised
before a core reset can still reach the core after it, because the register
side learns of the reset only from the core's synchronised report. The
register side drops both requests when the report arrives, and a set on its
way is sent again once the core is out of reset, while a BIST start is lost.
The core's receivers take a request only after they have seen it low since the
register side answered the report, so no request from before a reset is taken
after it.

======================  ==========================================================
Reset                   Effect
======================  ==========================================================
``core_rst_n`` alone    Pipelines, buffer, queues, integrator and BIST results
                        clear. The core holds no set and the register file sends
                        the applied set again. The aligner is unsynchronised.
                        ``pix_in_ready`` and ``gyro_ready`` are low in reset.
``hresetn`` alone       Registers, the applied set and BIST status return to
                        defaults. The core ignores the crossings while the fabric
                        is in reset and keeps the set that it holds.
Both                    As both rows. The defaults are sent once both are out of
                        reset.
======================  ==========================================================

The pass-through has no reset, so ``vid_out`` equals ``vid_in`` of two
``core_clk`` cycles earlier in every cycle.

Floorplan
---------

The block is a rectangle of 378.162 x 252.720 um with its long side east-west,
and its core of 376.434 x 251.640 um sits inside a margin of 0.864 um west and
east and 0.540 um north and south.
The 32 macros stand in two rows along the north and south edges, with their
pin edges facing narrow channels, and the rest of the logic fills the band
between the two rows. Sizes below follow from the flow settings. Figures said
to be measured come from run r02 of the runs table (commit b7dbda7), the first
layout to reach GDS. Its floorplan and trees are those of the signed-off
layout; only the power grid's straps and stacks changed since.

Die size
~~~~~~~~

The outline was fixed at RTL freeze, and the flow settings hold it as numbers:
the die is 378.162 x 252.720 um (95,569.1 um2), and the core is
376.434 x 251.640 um with its south-west corner at (0.864, 0.540) um. The
floorplan no longer sizes anything. It prints the utilization that the current
netlist gives in this core, so a change of the RTL shows up there and not in
the outline.

The outline was derived from the netlist synthesized at freeze, which had
13,620.6 um2 of standard cells. A ``fakeram_256x128`` is 16.72 x 84.00 um in its
LEF view, so the 32 macros take 44,943.4 um2. The synthesis summary lists
44,030.1 um2 for them, which is their Liberty area, and was not used. The core
was sized for a starting utilization of 62% at 3:2 and rounded to the placement
grid, and the die adds the margin below.

==========================  ==========================================  =====================
Step                        Arithmetic                                  Result
==========================  ==========================================  =====================
Area to place               13,620.6 + 44,943.4                         58,564.0 um2
Core area                   58,564.0 / 0.62                             94,458.1 um2
Width                       sqrt(1.5 x 94,458.1) = 376.41 um, in        376.434 um
                            whole sites of 0.054 um (6,971)
Height                      376.434 / 1.5 / 0.27 = 929 rows, raised     251.640 um
                            to 932 rows
Core                        376.434 x 251.640                           94,725.9 um2
Utilization                 58,564.0 / 94,725.9                         61.8%
Die                         (376.434 + 2 x 0.864) x                     95,569.1 um2
                            (251.640 + 2 x 0.540)
==========================  ==========================================  =====================

The three extra rows put the pins of the north row on the same M4 tracks (48 nm
pitch) as those of the flipped south row, so that every macro pin is on track.
The core is therefore 1.496:1 rather than exactly 3:2, and so is the die.

The margin holds the power grid's stacked vias on the rails of the outermost
rows. With the core as the whole die, as up to run r10, most of those stacks
would have stood out of the die, so the flow left them out or cut them to a
single cut, and the top row's VSS rail was fed from far away: it dropped
17.2 mV, 2.45% (run r08). The margin is two rows high, and 16 sites (24 M3
pitches) wide so that the die keeps the core's ratio and the cells keep their
phase to the tracks. The M9 straps run through it to the die's edge.

With the outline fixed, the bound is on the netlist instead. Its standard
cells, with scan flops counted at the size of the plain flops that synthesis
gives, and its macros must fill the core to 62% within 2 points, that is
between 60% and 64% (56,836 to 60,625 um2). Two points are 1,895 um2, or 14%
of the standard-cell area at freeze. The changes expected after freeze, such as
added clock gates or a few percent more or fewer cells, move the figure by less
than a point, because the macros make up three quarters of the area to place.
A netlist outside the band no longer matches the starting utilization that the
outline was derived for, and the outline is then derived again from the
table above rather than carried along. Scan flops, taps, clock trees and
repair add area after the floorplan, and the measured utilization grows as
below.

==================================  ==============  ===========
Stage                               Area (um2)      Utilization
==================================  ==============  ===========
Floorplan, as sized                 58,564          61.8%
Floorplan, scan flops and taps      60,282          64%
Placed and repaired                 61,532          65%
Clock trees, repaired at SS and FF  61,990          65%
Routed and repaired                 62,319          66%
==================================  ==============  ===========

Macro rows
~~~~~~~~~~

The north row holds row banks 0 to 3 and the south row row banks 4 to 7, each
flush with its edge. Each row is cut into four quarters of 94.108 um, one per
column bank, and a quarter holds the four macros of its column bank as two
pairs. The two macros of a pair turn their pin edges towards each other across
a pin channel, for which the west one is mirrored. The pairs meet back to back,
so a quarter reads macro, channel, macro, macro, channel, macro. The channel
takes what the macros leave of the width, (376.434 - 16 x 16.72) / 8 =
13.614 um, rounded down to 2 nm. The south row is the north row flipped about
the x axis, so the read-data end of every macro faces the middle band.

=====  =====================  ===================  =====================
Slot   Row banks              x in the quarter     Orientation
       (north, south)         (from its west end)  (north, south)
=====  =====================  ===================  =====================
0      0, 4                   0.000 um             MY, R180
1      1, 5                   30.334 um            R0, MX
2      2, 6                   47.054 um            MY, R180
3      3, 7                   77.388 um            R0, MX
=====  =====================  ===================  =====================

The quarters start at the core's west edge, x = 0.864 um, and the channels of
a quarter run from 16.720 to 30.334 um and from 63.774 to 77.388 um of it. The macro of row bank ``b`` and column bank ``c`` is placed by its
instance name, ``u_rowbuf.g_row[b].g_col[c].u_bank.u_sram.u_macro``, and no
standard cell may come within 1 um of a macro.

=================  ====================  ==============================================
Region             y (um)                Contents
=================  ====================  ==============================================
North macro row    168.180 to 252.180    16 macros, 8 pin channels of 13.614 um
Middle band        84.540 to 168.180     the rest of the logic, the west and east pins
South macro row    0.540 to 84.540       16 macros, 8 pin channels of 13.614 um
=================  ====================  ==============================================

The middle band is 251.640 - 2 x 84.000 = 83.640 um tall. The bank slices are
not fenced, but placement puts most of each slice in the channel that its
macro faces. In the measured run, 2,655 of the 4,096 G3 read-data registers lie
in their own macro's channel and the rest in neighbouring channels or the
band. In the band, the integrator, builder, register file and the row
buffer's control sit in the west part near their pins, the lanes across the
middle, the gather with the lane tap registers east of the centre (x 240 to
270 um), and the output packer in the east part.

Pins
~~~~

Each interface is on the edge that :doc:`interface` gives for it. The west and
east pins are placed by the floorplan script, not by the pin placer, so that
their order stays the same from one netlist to the next for the sensor
receiver, the sensor hub, the fabric and the demodulator. On each of these
edges the ports follow the order of the port table in :doc:`interface` from
south to north, grouped by interface, and each bus runs from bit 0 at its south
end. They sit on M4 tracks, one pin a track, with a fixed number of tracks from
one pin to the next, and each set is centred in the band's pin range of 88.540
to 164.180 um. M4 track k lies at y = 0.048 k um. The scan ports keep their M6
places, on tracks of their own.

=====  =====================================================  =====  ==============  ======================
Edge   Pins, from south to north                              Layer  M4 tracks       y (um)
=====  =====================================================  =====  ==============  ======================
West   ``core_clk``, ``core_rst_n``, ``hclk``, ``hresetn``    M4     1,867 to 1,882  89.616 to 90.336
West   pixel input: ``pix_in_valid``, ``pix_in_ready``,       M4     1,887 to 2,467  90.576 to 118.416
       ``pix_in_data[0]`` to ``[63]``, ``pix_in_sol``,
       ``pix_in_sof``, ``pix_in_ref``,
       ``pix_in_time[0]`` to ``[47]``
West   gyroscope: ``gyro_valid``, ``gyro_ready``,             M4     2,472 to 2,957  118.656 to 141.936
       ``gyro_data[0]`` to ``[95]``
West   AHB-Lite: ``ahb_hsel``, ``ahb_haddr[0]`` to ``[11]``,  M4     2,962 to 3,387  142.176 to 162.576
       ``ahb_htrans[0]`` to ``[1]``, ``ahb_hwrite``,
       ``ahb_hsize[0]`` to ``[2]``, ``ahb_hwdata[0]`` to
       ``[31]``, ``ahb_hready``, ``ahb_hreadyout``,
       ``ahb_hresp``, ``ahb_hrdata[0]`` to ``[31]``
West   ``scan_en``, ``scan_mode``                             M4     3,392 to 3,397  162.816 to 163.056
West   ``scan_in[0]`` to ``[15]``                             M6                     90.896 to 161.808
East   pixel output: ``pix_out_valid``, ``pix_out_ready``,    M4     1,884 to 3,380  90.432 to 162.240
       ``pix_out_data[0]`` to ``[63]``, ``pix_out_sol``,
       ``pix_out_sof``, ``pix_out_ref``
East   ``scan_out[0]`` to ``[15]``                            M6                     level with ``scan_in``
North  ``vid_in`` in bit order west to east                   M7                     x 5.58 to 372.62,
       (``data[0]`` to ``data[255]``, ``tag[0]`` to                                  1.39 um apart
       ``tag[7]``, ``valid``)
South  ``vid_out``, each below its ``vid_in``                 M7                     as ``vid_in``
=====  =====================================================  =====  ==============  ======================

The 307 west pins take every fifth M4 track (0.240 um) and the 69 east pins
every 22nd (1.056 um). The scan ports are spread over the band, chain i at the
same height on both edges and 4.7 um apart. The band's pin range keeps 4 um
off the macro rows, and the 265 video bits share the core's width less 4 um at
each end. The floorplan check reads the placed layout and fails when a west or
east pin leaves this order, its layer or its track, or shares a track.

Routing layers and taps
~~~~~~~~~~~~~~~~~~~~~~~

Signals are routed on M2 to M7 and clocks on M4 to M7. M1 holds the cell pins
and rails and no routed wire, and M8 and M9 hold only the power grid. This
keeps within the specification's limit of signals on M1 to M7 and supplies on
M9 at most. Global routing takes 25% off the capacity of every signal layer to
leave room for detailed routing. In the measured run, detailed routing ended
with no DRC violation and no antenna violation.

=======  ====================
Layer    Routed wire (um)
=======  ====================
M2       169,512
M3       229,498
M4       258,211
M5       193,072
M6       318,636
M7       129,561
Total    1,298,492
=======  ====================

Tap cells (``TAPCELL_ASAP7_75t_R``) are placed every 25 um along the rows and
1 um off the macros. The measured run has 2,280 in the full rows and 5,024 more
in the rows that the macros cut short.

Scan chains
~~~~~~~~~~~

At the floorplan every flip-flop is swapped for its scan twin (``SDFHx`` for
``DFFHQNx``, same size and threshold) with the same D, CLK and QN nets and SE
on ``scan_en``. The two flip-flops of the core reset synchroniser
``u_core_rst`` stay plain. The measured run swapped 20,644 flip-flops.

The chains are stitched after global placement, by location. The scan flops
are sorted from south to north into 16 stripes of equal count, so that chain
``i`` runs from ``scan_in[i]`` on the west edge to ``scan_out[i]`` at the same
height on the east edge. Within a chain the ``hclk`` flops come first and the
``core_clk`` flops follow, each domain snaking west to east in columns 4 um
wide. The first stage of a synchroniser always travels with its second, so no
chain ends on a first stage. Where a chain passes from ``hclk`` to
``core_clk``, a lockup latch (``DLLx1_ASAP7_75t_R``, open while ``hclk`` is
low) holds the last ``hclk`` bit for half a cycle longer, because the first
``core_clk`` flop may be clocked later. A chain never passes the other way.
``scan_en`` reaches the scan flops and clock gates through a tree built
with the chains: ``BUFx4_ASAP7_75t_R`` over at most 32 enable pins that lie
within 40 um of the group's first, then ``BUFx12f_ASAP7_75t_R`` over six
buffers a level, five levels deep in run r20. ``scan_en`` is constant in every
mode of the flow, so no timing repair sees these nets' slew: the tree is
marked do-not-touch once the first electrical repair at placement has sized
it (2,167 buffers in r20), and its buffers' inputs stay within 0.171 ns at SS
on the extracted wires of r20 (limit 0.32 ns).

=============================  =============  ==========  ==============
Chains                         Scan flops     hclk flops  Lockup latches
=============================  =============  ==========  ==============
0, 4, 12                       1,291          0           0
8                              1,291          95          1
1, 2, 3, 10, 11, 13, 14, 15    1,290          0           0
5, 6, 7, 9                     1,290          100, 191,   1 each
                                              168, 13
Total                          20,644         567         5
=============================  =============  ==========  ==============

The chains must stay within 10% of their mean length, and the measured ones
are within 0.1% of 1,290.25. Every scan flop passes its QN on, so the polarity
of each element along a chain is given by the chain listing handed off with
the views.

Clocking
--------

``core_clk`` drives the whole aligner, the macros and the pass-through, and
``hclk`` drives the register bus side of ``u_regs``. In shift mode the tester
drives both at 10 ns and in phase, so they form one timing domain.

=============  ==========  ====================================================
Clock          Period      Tree in run r02 (commit b7dbda7)
=============  ==========  ====================================================
``core_clk``   709.2 ps    20,079 sinks, 1,003 buffers, 9 to 11 levels
``hclk``       2,857 ps    572 sinks, 44 buffers, 3 levels
both (shift)   10 ns       one domain, the clocks in phase
=============  ==========  ====================================================

Clock tree
~~~~~~~~~~

The ``core_clk`` tree grows from a root buffer (``BUFx16f_ASAP7_75t_L``) placed
at the die centre, (188.2, 125.8) um, although the clock pin is on the west
edge. There are two reasons. The port budgets of :doc:`integration` count from
the mean clock arrival at the block's registers, so the registers behind the
ports must see the clock close to that mean, and a trunk from the west pin
would give the ones near it an early clock (:doc:`design_review`, finding R7).
Also, the read is the critical path of the block. It has two cycles from G2
through the macro to G3, and the bank select G4 then carries the G3 data of any
of the 32 macros to the lane tap registers in one cycle (finding R6). That path
spans the die, so the G3 registers in the channels and the tap registers in the
band must see nearly the same clock.

The tree uses the LVT buffers ``BUFx4``, ``BUFx6f``, ``BUFx8`` and ``BUFx12f``
with a skew target of 20 ps and a slew limit of 40 ps. Clock nets are routed on
M4 to M7, and before routing their wires are estimated with the RC of M5.

The macros are kept out of the tree builder, which would otherwise give them a
tree of their own. Each macro is then hung on the leaf that drives its own
slice's G2 registers (``addr_q``, ``ce_q``, ``we_q``), taking the leaf whose
driver is nearest, through a ``BUFx12f_ASAP7_75t_L`` of its own placed beside
that driver. The buffer keeps the macro's 25 fF clock pin and up to 50 um of
wire off the leaf, which would otherwise slow the leaf's registers by up to
150 ps. In the measured run the macro buffers sit 5.1 to 56.0 um from their
macros.

Before the tree is built, each clock gate is moved to the centre of the
registers that it clocks, so that its branch starts beside them. The tree
builder takes a gate as a node of the tree and balances its registers with
the free-running ones. With the 247 gates of run r16 the tree has 1,991
buffers, against 1,202 with 34 gates in run r13, and the mean routed
arrival at SS rose from 329.4 to 349.8 ps.

Clock gating
~~~~~~~~~~~~

Apart from the bank read gates, the configuration load and the BIST
controller, the lanes, the gather, the row buffer's output sequencer and the
row-time ring clock their data registers through ``sfa_clock_gate``, with the test enable on
``scan_en``. A gate opens in the cycles in which its registers must load. Its
enable is built from registers only (valid bits, pointers and flags), never
from a port or from the gather's choice of the same cycle, so that it settles
long before the gate's setup at 709.2 ps. Where a load condition contains such
a late signal (``req_pop``), the gate opens on a wider condition made of
registers, and the register keeps its hold multiplexer behind the gate. Valid
bits, pointers and counters with a reset, registers that must follow every
cycle, and registers on paths from or to a port stay on the free-running
clock, apart from the entries of the row-time ring. Note that a pipeline
stage loads with the valid of the pixel entering it, so the gate of stage Sk
opens on ``valid_q[k-1]``, not on the valid that the stage already holds.

A closed gate keeps a register's old value where the free-running design
loaded one that nothing reads: a stage with no valid pixel, the free slot of
the weight FIFO, a lane's head while it holds no request, and the taps of a
lane that gets none. These registers therefore differ from the free-running
design in such cycles, and only the ports stay bit-exact, which the testbench
checks against the reference model. There are 213 gates in all: 43 in each
lane, 12 in the gather, one in the row buffer and 28 on the row-time ring.

Each lane has the gates below. ``issue`` is ``active_q & ~full_q``, and
``row_start`` is the AND of the sequencer's ``start_ok_q``, the builder's
``hom_valid_q`` and the four lanes' ``ready_q``. The flags ``last_q``,
``sol_q``, ``shift_q`` and ``view_q`` are split by bit, bit ``k`` going with
stage Sk. A stage is read by the next stage, by the request queue or by the
output packer, each of which takes it only under its valid.

.. list-table::
   :header-rows: 1
   :widths: 34 26 8 32

   * - Registers (``g_lane[l].u_lane``)
     - Gate enable
     - Bits
     - Why the enable is enough
   * - ``first_q``, ``ref_frame_q``, ``ylo_q``, ``base_q``, ``span_q``,
       ``step_x_q``, ``step_y_q``, ``step_w_q``
     - ``row_start``
     - 129
     - They load only at a row start.
   * - ``w_q``
     - ``row_start | issue``
     - 42
     - Its load condition.
   * - ``x_q``, ``y_q``
     - ``row_start | valid_q[5]``
     - 90
     - Their load condition.
   * - S1: ``s1_m_q``, ``s1_r0_q``, flag bit 1
     - ``issue``
     - 39
     - A pixel enters S1 only on an issue.
   * - S2: ``s2_r0_q``, ``s2_part0_q`` to ``s2_part4_q``, flag bit 2,
       ``place_q``
     - ``valid_q[1]``
     - 117
     - ``place_q`` depends on ``base_q`` and ``ylo_q`` only. They hold from a
       row start until the row's last pixel has left S7, and every pixel of
       the row passes S1 after them.
   * - S3: ``s3_r0_q``, ``s3_deviation_q``, flag bit 3
     - ``valid_q[2]``
     - 32
     -
   * - S4: ``s4_r0_q``, ``s4_part0_q`` to ``s4_part2_q``, flag bit 4
     - ``valid_q[3]``
     - 83
     -
   * - S5: ``s5_r1_q``, flag bit 5
     - ``valid_q[4]``
     - 20
     -
   * - S6: ``s6_x_part_q``, ``s6_y_part_q``, ``s6_x_top_q``,
       ``s6_y_top_q``, flag bit 6
     - ``valid_q[5]``
     - 277
     -
   * - S7: ``s7_x_q``, ``s7_dy_q``, flag bit 7
     - ``valid_q[6]``
     - 46
     - The empty-store bypass also reads S7 with ``valid_q[7]`` low, but then
       the head stays invalid.
   * - ``store_q[i]``, a gate per entry
     - ``valid_q[7] & (store_wr_q == i)``
     - 11 x 39
     - Its load condition.
   * - ``head_q``
     - ``head_valid_q | valid_q[7] | (store_fill_q != 0)``
     - 55
     - The head loads on ``head_free``, which holds ``req_pop``. The gate is
       open while a pop or a new request can come, and the multiplexer on
       ``head_free`` stays. Closed, it skips only loads that leave the head
       invalid.
   * - ``weight_q[i]``, a gate per entry
     - ``head_valid_q & (weight_wr_q == i) & ((weight_fill_q != 16) | tap_valid)``
     - 16 x 20
     - The copy in the slot at the write pointer is kept only on ``req_pop``,
       which needs ``head_valid_q``. I1 reads a free slot only while the FIFO
       is empty, with ``tap_valid`` low.
   * - I1: ``i1_ax_q``, ``i1_ay_q``, ``i1_q00_q``, ``i1_dx_q``, ``i1_dy_q``,
       ``i1_cross_q``, bit 1 of ``i_view_q``, ``i_sat_q``, ``i_tag_q``
     - ``tap_valid``
     - 73
     - ``tap_valid`` is the gather's register.
   * - I2: ``i2_*``, bit 2 of the three flags
     - ``tap_stage_q[1]``
     - 108
     -
   * - I3: ``i3_*``, bit 3 of the three flags
     - ``tap_stage_q[2]``
     - 54
     -
   * - I4: ``i4_*``, bit 4 of the three flags
     - ``tap_stage_q[3]``
     - 75
     -
   * - I5: ``px_data_q``, ``px_tag_q``
     - ``tap_stage_q[4]``
     - 19
     - The output packer takes them only with ``px_valid``.

In the gather, the lane valid bits move down the delay line in every cycle and
never stall, so a stage that holds a valid lane was loaded in the cycle in
which that lane entered it. A stage without a valid lane keeps stale codes and
banks, and these reach only the taps of lanes without ``tap_valid``.

.. list-table::
   :header-rows: 1
   :widths: 34 26 8 32

   * - Registers (``u_gather``)
     - Gate enable
     - Bits
     - Why the enable is enough
   * - G1a: ``issue_req_q[l]``, a gate per lane
     - ``req_valid[l] & ~hold``
     - 4 x 36
     - G1b reads a lane's request only with ``issue_take_q[l]``, which is set
       only for a lane with ``req_valid``. ``hold`` is
       ``|issue_take_q & wq_full``.
   * - G1b read: ``bc_row_slot``, ``bc_col_word``, ``bc_lane_q``
     - ``~wq_full & |issue_take_q``
     - 96
     - A bank reads, and a lane code moves on, only after a choice with the
       queue not full. A bank with no read ignores its address.
   * - G1b write: ``bc_wr_macro``, ``bc_wr_addr``
     - ``wq_valid``
     - 13
     - They are used only with ``bc_wr_en``, the registered ``wq_pop``, which
       needs ``wq_valid``.
   * - G2: ``g2_lane_q``, ``g2_row_q``, ``g2_col_q``
     - ``|bc_lane_valid_q``
     - 60
     - A read (``bc_row_en`` set) always has a valid lane.
   * - Macro read: ``rd_lane_q``, ``rd_row_q``, ``rd_col_q``
     - ``|g2_lane_valid_q``
     - 60
     -
   * - G4: ``tap_q[l]``, a gate per lane
     - ``sel_valid_q[l]``
     - 4 x 48
     - The lane reads its taps only with ``tap_valid``.

In the row buffer, the output sequencer's row counts and the entries of the
row-time ring are gated. The row counts have a synchronous reset, so their
enable includes ``~rst_n``, as the BIST controller's does. ``advance``
(``row_done & last_q``) and the other load conditions stay in front of the
registers. A ring entry takes ``pix_in_time`` in the cycle of a stored row
start, which follows from the port, so its gate opens on the write pointer
alone and the push stays in front of the entry. Only the entry at the write
pointer is clocked, and the pointer moves once a row.

.. list-table::
   :header-rows: 1
   :widths: 34 26 8 32

   * - Registers (``u_rowbuf``)
     - Gate enable
     - Bits
     - Why the enable is enough
   * - ``out_first_q``, ``out_base_q``, ``start_row_q``, ``done_row_q``,
       ``oldest_q``
     - ``row_start | row_done | ~rst_n``
     - 48
     - They change only on ``advance``, ``row_start`` or ``row_done``.
   * - ``u_homography``: ``ring_time_q[i]``, ``ring_first_q[i]``, a gate per
       entry
     - ``ring_wr_q == i``
     - 28 x 49
     - An entry loads only on a push at the write pointer.

Everything else in these groups stays on the free-running clock.

.. list-table::
   :header-rows: 1
   :widths: 52 8 40

   * - Registers
     - Bits
     - Reason
   * - Lanes: ``valid_q``, ``tap_stage_q``
     - 4 x 12
     - Valid bits with a reset.
   * - Lanes: ``active_q``, ``pixel_q``, ``count_q``, ``full_q``,
       ``ready_q``, ``head_valid_q``, ``store_wr_q``, ``store_rd_q``,
       ``store_fill_q``, ``weight_wr_q``, ``weight_rd_q``, ``weight_fill_q``
     - 4 x 42
     - Issue control, pointers and fills with a reset, moved by ``req_pop``
       and ``tap_valid``.
   * - Gather: ``issued_q``, ``done_q``, ``taken_q``, ``finished_q``,
       ``row_done``, ``bist_q``, ``issue_take_q``
     - 22
     - Group and row bookkeeping with a reset, loaded every cycle.
   * - Gather: ``bc_row_en``, ``bc_col_en``, ``bc_wr_en``,
       ``bc_lane_valid_q``, ``g2_lane_valid_q``, ``rd_lane_valid_q``,
       ``sel_valid_q``, ``tap_valid``
     - 33
     - Valid bits and enables with a reset.
   * - Gather: ``macro_sel_q``, ``pixel_sel_q``, ``channel_sel_q``
     - 192
     - The G3 selects launch the G4 path, the slowest of the block. A gate
       would add its insertion delay on the launch side.
   * - Row buffer: ``synced_q``, ``open_q``, ``word_q``, ``row_q``,
       ``row_bank_q``, ``slot_base_q``, ``next_place_q``, ``stored_q``,
       ``ends_q``, ``ends_count_q``, ``store_q``, ``ready_q``
     - 115
     - Port registers. They load on the word accepted in the same cycle, and
       ``ready_q`` drives ``pix_in_ready``.
   * - Row buffer: ``head_q``, ``tail_q``, ``head_valid_q``,
       ``tail_valid_q``
     - 306
     - Port registers. The write queue takes ``pix_in_data`` on a push,
       which follows from the port in the same cycle.
   * - Row buffer: ``drained_q``, ``complete_q``, ``ylo_q``, ``yhi_q``,
       ``more_q``, ``settle_q``, ``start_ok_q``, ``last_q``, ``held_q``
     - 52
     - Start check and held count, loaded every cycle.
   * - Builder: ``ring_wr_q``, ``ring_count_q``, ``ring_full_q``,
       ``ring_empty_q``
     - 13
     - Pointer, count and flags with a reset. ``ring_full_q`` reaches
       ``pix_in_ready``.
   * - Builder: ``ring_rd_q``
     - 5
     - Pointer with a reset, too small for a gate of its own.

No gated register of the lanes or the gather has a reset. The valid bits that
qualify them do, so after a core reset every one of these gates is closed
until new work arrives. In shift, ``scan_en`` opens every gate, so the chains
pass through gated flops like any other. In capture the gates follow their
functional enables. The tree must balance the gated flops with the
free-running ones they exchange data with. This matters most for the G1a
choice, which the gated lane heads launch and free-running flags capture, and
for the G4 read, whose selects stay free-running and whose taps are gated.

The share of flip-flops behind a gate is checked on the flat netlist, per
group. A flip-flop is any sequential cell but a latch or a clock gate, and it
counts as gated when its clock pin is driven from an ``ICGx1_ASAP7_75t_R``
through buffers and inverters only. The groups are given by instance-name
prefix, with the escape removed:

- Lanes: ``g_lane[l].u_lane.``
- Gather: ``u_gather.``
- Row-buffer control: ``u_rowbuf.`` and ``u_homography.ring_``, less
  ``u_rowbuf.g_row[`` (the bank slices, whose read data is already gated) and
  ``u_rowbuf.even_q[``, ``u_rowbuf.wd_g1b_q[`` and ``u_rowbuf.wd_g2_q[`` (the
  macro write data, which is data and not control)

The register names above must stay as they are, so that the prefixes hold.
The shares below are counted from the RTL widths, and each floor is the share
less 3% of it for synthesis, rounded down to a whole percent.

======================  ========================================  ======  =====
Group                   Gated bits / all bits                     Share   Floor
======================  ========================================  ======  =====
Lanes                   4 x 2,008 / 4 x 2,062 = 8,032 / 8,248     97.4%   94%
Gather                  565 / (565 + 55 + 192) = 565 / 812        69.6%   67%
Row-buffer control      1,420 / (521 + 1,390) = 1,420 / 1,911     74.3%   72%
======================  ========================================  ======  =====

The margin covers synthesis, which removes constant and unused bits and may
copy registers for fanout. The netlist of the design before gating shows the
first effect. Under the same prefixes it has 7,844 lane flip-flops rather than
8,248, because lanes 1 to 3 lose the tags that the output packer never reads
and some product bits are constant, 808 in the gather, where ``issue_req_q``
loses its ``last`` bits, and 1,911 in the row-buffer control. The registers
listed as gated come to 7,628, 561 and 1,420 of these, which is 97.2%, 69.4%
and 74.3%.

The write queue and the input tracking of the row buffer stay free-running.
They load on the word accepted in the same cycle, in most cycles of a
streaming row, so no register-built enable would close their gate for long.

Clock arrival
~~~~~~~~~~~~~

Arrival is taken midway between the early and late arrival, as the port
budgets take it. The port registers are the 3,621 ``core_clk`` and 403 ``hclk``
registers on paths from or to a port. Figures are in ps, from run r02 (commit
b7dbda7), after the clock trees and after routing.

===========================  ======  ======  ======  ======  ==============  ================
Clock, corner, stage         Mean    Min     Max     Spread  Port register   Macros against
                                                             farthest from   the mean
                                                             the mean
===========================  ======  ======  ======  ======  ==============  ================
``core_clk`` SS, tree        352.3   343.8   370.0   26.3    17.4            +30.0 to +89.0
``core_clk`` FF, tree        216.3   205.8   229.2   23.4    12.5            +15.7 to +67.6
``hclk`` SS, tree            115.8   115.4   116.7   1.4     0.9
``hclk`` FF, tree            65.9    65.3    66.8    1.5     0.9
``core_clk`` SS, routed      334.0   314.9   350.7   35.8    19.1            +25.8 to +61.3
``core_clk`` FF, routed      204.2   191.3   215.0   23.7    12.9            +13.3 to +41.1
``hclk`` SS, routed          111.0   109.5   112.3   2.8     1.4
``hclk`` FF, routed          63.4    62.2    64.6    2.3     1.2
===========================  ======  ======  ======  ======  ==============  ================

The macros see the clock later than the registers because of their own buffer.
This gives the address and write data from G2 more time and takes the same
time from the read into G3, which the timing at both corners includes.

Margins and crossings
~~~~~~~~~~~~~~~~~~~~~

Every clock carries an uncertainty of 21 ps for setup and 8 ps for hold in
every mode. Cell and net delays are derated by 5% each way (0.95 early, 1.05
late). The macro has one timing view for every corner, so its own delays take
10% each way instead. Repair after the clock trees and after global routing
aims at a further 5 ps of setup and 10 ps of hold slack. Timing is checked in
the functional, BIST and shift modes at SS and FF on extracted parasitics.

=====  ==============  ============  ==============  ============
Mode   Setup WNS, SS   Hold WNS, SS  Setup WNS, FF   Hold WNS, FF
=====  ==============  ============  ==============  ============
func   +6.00 ps        +27.51 ps     +138.15 ps      +9.98 ps
bist   +6.00 ps        +27.51 ps     +138.99 ps      +9.98 ps
shift  +3,555.55 ps    +27.51 ps     +3,740.41 ps    +9.98 ps
=====  ==============  ============  ==============  ============

The table gives the flow's final views of run r02 (commit b7dbda7). No path
fails in any mode or corner. The signed-off figures of the current layout are
in the README.

Between ``hclk`` and ``core_clk`` every functional path ends in ``u_regs``,
either on the first stage of an ``sfa_sync`` or on data that the four-phase
handshake holds stable for two synchroniser cycles before it is sampled. The
scan chains also cross, but they do not shift in the functional mode. These
paths are bounded in both directions by ``set_max_delay`` of one core period
(709.2 ps) without clock latency, and their hold is not timed, because the
clocks are asynchronous. ``hresetn`` also enters the core through the
synchroniser ``u_regs.u_fabric_reset_sync``, and is bounded at 1,300 + 709.2 =
2,009.2 ps from the port, one core period beyond its bus budget. While
``scan_mode`` is low, ``core_rst_n`` drives the clear pins of ``u_core_rst``,
whose output also closes ``pix_in_ready``, ``gyro_ready`` and ``pix_out_valid``
through logic alone. Paths from ``core_rst_n`` are bounded by one core period
like a crossing, but those three ports fall as soon as ``core_rst_n`` falls,
with no clock edge between (:doc:`integration`, section Clocks and resets). In
shift mode the clocks form one domain, so the lockup latches are timed.

Power grid
----------

The block has one supply pair, ``VDD`` and ``VSS``. The cell rows are fed by
rails on M1 and M2, the rails climb in stacked vias to straps on M9, and the
chip grid feeds the M9 straps from above. The macros take their supply on M4
pins, which straps on M5 and M8 join to M9.

=======  =====================  ==========  ========================  ==========================
Layer    Use                    Width       Pitch                     Where
=======  =====================  ==========  ========================  ==========================
M1, M2   rails                  0.018 um    one pair per row,         every row
                                            0.27 um
M5       macro straps           0.12 um     2.4 um                    over the macros
M8       straps                 1.6 um,     10 um                     over the macros only
                                1.6 um
                                apart
M9       strap pairs            1.2 um,     5.882 um                  whole die, 63 pairs and
                                1.2 um                                one more VSS strap in the
                                apart                                 east
M9       west VDD strap         1.2 um      one                       core's west edge
=======  =====================  ==========  ========================  ==========================

The M9 pitch is an eighth of the channel pitch, (2 x 16.72 + 13.614) / 8 =
5.882 um, so a strap pair falls over every pin channel, every macro's middle
and every seam between two macros, and one more between each of these. The M8
straps stay over the macros, because the core rails reach M9 through stacked
vias that an M8 strap of the other net would cut off. The regular pattern
starts 4.1 um from the core's west edge with a VSS strap, which left the west
ends of the VDD rails 5.9 um beyond the first VDD strap, where the
``core_clk`` input buffer stands. One more VDD strap from the core's west edge
to 1.2 um in feeds them (runs r11 and r12). The M9 straps run through the
die's margin to its edge, so that the stacks on the outermost rails are whole.

Each stacked via from a rail to M9 has six cuts across at a pitch of
0.114 um, the widest of the layers it passes (V8), since the default pitch
breaks the ASAP7 via rules. Six cuts make pads of 0.62 um on M3 to M8, under
the 0.64 um maximum width of M6 and M7. A stack the full width of its strap
broke that rule, and fewer cuts on the earlier pitch of 11.76 um raised the
drop over the limit, which is why the pairs stand twice as dense (the runs
table, runs r02 to r08). The platform gives M8 and M9 no resistance, so the
flow sets one for its own analysis.

The chip grid must feed every M9 strap at points no more than 50 um apart
(:doc:`integration`, section Power). The sign-off configuration lists them as
the supply sources, on every M9 strap at y = 25, 75, 125, 175 and 225 um,
50 um apart from 25 um above the south edge: 320 points on each rail.

The specification's limit on static IR drop is 2% per rail, for the block
alone from those points down to the cells and macros. The analysis takes each
macro at 2.5 mW, 80 mW for the 32, and the cells at the activity of the bench's
workload run. The chip's drop above the feed points comes on top and belongs
to the chip budget. In run r08, with the core as the whole die, the drop was
1.80% on ``VDD`` and 2.45% on ``VSS`` at the north edge. With the margin and
the west strap, runs r12 and r13 dropped 1.90% on ``VDD`` (at a macro clock
buffer in the south-west pin channel) and 1.93% on ``VSS`` (at the west edge
of the middle band), within the limit by 0.7 and 0.5 mV.

ECO of release 1.1
------------------

Release 1.1 adds ``BIST_DIAG`` after release 1.0 was signed off, so it is made
the way a change after freeze is made: the RTL of release 1.0, its
constraints and its flow stay as they are, and ``make`` still rebuilds release
1.0's routed database, whose final DEF and netlist must match the checksums of
the release run (``runs/release_1_0.md5``). The change is a patch of the RTL
and one of the testbench in ``eco/``, applied to copies under ``build/eco``.
The patched RTL, synthesized with release 1.0's settings, is the reference
netlist of the ECO.

The ECO stage (``eco/eco.tcl``) starts from release 1.0's final database. For
every new register, and for every register whose cone now reads a new one
(the 25 bits of the read data register ``hrdata_q`` that ``BIST_DIAG`` sets, and ``apply_pending_q``, whose cone the new synthesis draws from other registers),
``eco/eco_patch.py`` takes the fan-in cone from the reference netlist, down to
registers, macros and ports, which keep their names in both netlists. A gate
whose function the layout already computes on the same nets is taken from
the layout instead of being copied. The old cones behind the moved register
inputs are removed where they lost their last load. The new cells are placed
in the room between the start cells, which are held in place and keep their
masters, and every new register is a scan flop on a leaf of its clock's tree,
stitched in front of the nearest chain element of its clock domain. The
repairs, global and detailed routing, fill and the flow's final stage with
its stops follow.

The ECO's targets follow from the patch's size. Synthesis of the patched RTL
gives 98,268 cells against release 1.0's 84,046. The patch itself is 486
registers and 12,918 gates, after 424 gates of the reference were found in
the layout, and removes 164 gates of release 1.0. Release 1.0's flow grew its
netlist by a factor of 1.39 from synthesis to routing (84,046 to 116,735
cells), with buffers, the clock tree and hold repair, so the targets allow
1.5 times the patch. The patch's nets are its 13,404 new nets, the 4,706 nets
of release 1.0 that its cones read, and about 1,000 clock leaf, scan and scan
enable nets that take the new registers, 19,200 in all:

=======================================  ==============================
Figure (sign-off ``frozen`` check)       Target
=======================================  ==============================
start cells moved                        0
start cells removed                      at most 164 (the dead gates)
cells added                              at most 20,100 (1.5 x 13,404)
nets rerouted                            at most 28,800 (1.5 x 19,200)
pins, pin order, outline                 unchanged
=======================================  ==============================

The ECO costs 1,570 um2 of new cells on the 94,726 um2 core, and the
utilization after routing goes from 66% to 68%.

ECO of release 1.3
------------------

Release 1.3 mends two faults of the BIST start after release 1.1 was signed
off, so it is made as an ECO on release 1.1's routed database, the way release
1.1 was made on release 1.0's. A start no longer counts a discarded pixel word
as activity: ``core_idle`` reads the row buffer's ``rt_push`` (a row stored in
that cycle) in place of any word taken. And a request of the register side
that was raised before a core reset is not taken after it (Configuration and
resets): the register side drops the set's request as well as the start's when
the core's reset report arrives, and keeps the set pending, and both receivers
of the core hold a flag from reset until they have seen their request low
after the report was answered. The change is ``eco2/rtl.patch`` and
``eco2/tb.patch``, applied after release 1.1's patches to copies under
``build/eco2``, and the patched RTL synthesized with release 1.0's settings is
the reference netlist. ``make`` rebuilds release 1.0 and release 1.1 first,
and release 1.1's final DEF and netlist must match the checksums of its
release run (``runs/release_1_1.md5``).

A change this small would be lost in whole cones, so ``eco/eco_patch.py``
compares the two netlists on 512 random patterns. Ports and the outputs of
registers, clock gates and macros, which keep their names in both netlists,
take the same random values, and every gate is evaluated from its Liberty
function. A layout net is offered for sharing only where its function takes
each value on at least 32 of the 512 patterns. The patterns only find
candidates: every decision rests on a proof by the SMT solver z3
(``eco/cone_proof.py``) over the same cone leaves, and a query that the
solver does not decide counts as not proven. Each register of ``u_mbist`` and
``u_regs`` that the patterns leave unchanged is proven unchanged; 203
register inputs change (one of them, ``u_regs.hrdata_q[2]``, differs only on
inputs that the patterns never drew). 119 of them need no new cone: in two
places, the loads of one layout net on its paths to changed registers move to
one net of the reference (the enable of 116 ``transmit_q`` registers, for
example, now follows the new ``cfg_raise``). The other 84 register inputs
take their cones from the reference, where a net is taken from the register's
old cone only once the solver has proven it equal in the patched layout.
Last, every data input of the 1,311 registers of ``u_mbist`` and ``u_regs``
in the patched layout is proven equal to the reference's, and the patch is
planned again until all hold. That leaves 912 gates (mostly the compare trees
under the BIST start, whose clear term now reads the row buffer's store term)
and the two new flags, and 1,014 gates of release 1.1 lose their last load
and are removed. The flow's own equivalence proof of the final netlist
against the reference netlist passes. The new cells are set at the centres of
their nets and legalized among the held start cells. Each net of the start
database that gains loads in new gates keeps its old loads on its own wire,
and one buffer beside its driver takes the new ones, so that the repair
does not put buffers in series with the old loads (the repair may still take
such a buffer out, and did on the worst read path). The repair may use SLVT
cells here, because the start path that the patch rebuilds ran through SLVT
cells in release 1.1.

The legalizer had to set many of those buffers 10 to 16 um from their read
registers, whose rows are full, and the wire to them more than doubled the
load on the registers' outputs (1.6 fF in release 1.1, 4.3 to 5.7 fF). The
ECO stage's routed database therefore goes through one more stage,
``eco/eco_fix.tcl``, which times it on OpenROAD's extraction, as the final
stage and sign-off do. On each path under +2 ps, a held cell whose output
also feeds new gates off the path hands those gates the same signal from a
held buffer, or pair of inverters, below it: the nearest such copy off the
path that meets setup by 5 ps, or else the first copy along the path. A gate
moves only where its own worst path keeps 5 ps after the later arrival. The
stage then sizes new cells on paths still under +3 ps, and the router wires
the changed nets. Every cell but the patch's keeps its master and place, or
the stage stops. On this layout it moves seven gate inputs (the two compare
gates on ``g_row[6].g_col[0]``'s ``rd_data[107]`` and five buffers) and sizes
one gate, and the final stage reads +0.27 ps of setup at SS (run record
Release 1.3: the fix stage).

With ``--rewire-refuted``, the patch also takes each layout net that the
solver refutes against a reference net of equal values as that net's old
version, and moves its loads on the paths to the changed registers to the
reference net wherever the solver proves that this rewire alone makes the
registers right. Trial G13 so copied 438 gates, with nine such rewires
mending 29 register inputs (27 ``fail_q`` among them), but the rewired start
term then enters release 1.1's held start logic where its old, faster term
did, and the path from ``pix_in_sof`` to ``u_mbist.fail_q[4]`` read -52.52 ps.

Trial G9, an earlier layout of the same change with 120 patch cells whose
shared nets were not proven, added 452 cells and rerouted 2,659 nets in
sign-off's frozen check, because the repair of the touched nets added 214
hold buffers and about 120 other buffers, each of which splits a net. The
targets were set at 1.5 times G9's figures, before the proofs showed that
G9's patch was wrong. Trial G16, this release's layout, adds 1,737 cells and
reroutes 10,036 nets in sign-off's frozen check (run r33), so it exceeds both
targets, which ``signoff/pending`` lists (G13 adds 613 instances by the
project's own count, but misses setup):

=======================================  ==============================
Figure (sign-off ``frozen`` check)       Target
=======================================  ==============================
start cells moved or resized             0
start cells removed                      at most 1,014 (the dead gates)
cells added                              at most 680 (1.5 x 452)
nets rerouted                            at most 4,000 (1.5 x 2,659)
pins, pin order, outline                 unchanged
=======================================  ==============================

Speed grade 1.5 GHz
-------------------

Release 1.2 is a faster grade of release 1.1 for the SoC's next product. It is
release 1.1's RTL, ``BIST_DIAG`` included, synthesized and laid out afresh for
a ``core_clk`` period of 666.6 ps, and it drops into the place of release 1.1:
the same outline, the same pins on the same layers, sides, positions and
order, the same port budgets in picoseconds, the same 21 ps and 8 ps
uncertainty, 5% derates and corners, and the same modes, reset and crossing
behaviour. ``hclk`` stays at 2,857 ps and scan shift at 10 ns. The macro power
used for IR drop rises with the access rate to 2.66 mW (2.5 mW x 1500 / 1410).

The grade runs release 1.0's stage scripts in a folder of its own
(``build/g1500``), with its constraints in ``constraints/g1500`` and the
settings that differ in ``grade/settings.tcl``. The outline, macro rows,
channels, pins and power grid are release 1.0's. Releases 1.0 and 1.1 keep
their files and are rebuilt as before.

Budgets at 666.6 ps
~~~~~~~~~~~~~~~~~~~

Every figure here is at SS, where data and launching clocks take the late
derate of +5% and capturing clocks the early one of -5%. A cycle leaves
666.6 - 21 = 645.6 ps for clock-to-output, logic, wire, setup and skew, 42.6 ps
less than release 1.1's 688.2 ps, and the cut comes off every path class in
full. Release 1.1's figures are from its final layout (run r26's, rebuilt
here with equal checksums), and the grade's from its final layout, trial F10
of run r27, both on the flow's final parasitics and one corner a session.

Port budgets count from the mean clock arrival at the registers, and the
timer takes the reference register's clock late and the capturing register's
clock early, with no reconvergence credit between them. Each port path
therefore pays 10% of the clock insertion on top of its budget, 35 ps on
release 1.0's routed tree (350.9 ps at SS) and 30 ps on the grade's
(296.1 ps), plus the offset of its own register from the mean (12.5 ps and
12.9 ps at most).

=======================  ==========  ==========================  ==========================
Port path                Budget      Inside at 709.2 ps          Inside at 666.6 ps
                                     (709.2 - budget - 21 -      (666.6 - budget - 21 -
                                     35 - 12.5)                  30 - 12.9)
=======================  ==========  ==========================  ==========================
``gyro_*`` in and out    390 ps      251 ps                      213 ps
``vid_*`` at each edge   320 ps      321 ps                      283 ps
``pix_in_*``             250 ps      391 ps                      353 ps
``pix_out_*``            280 ps      361 ps                      323 ps
=======================  ==========  ==========================  ==========================

The inside share holds the port buffer, the logic, any hold padding and the
register's setup or clock-to-output. The ``gyro_*`` inputs are the tightest.
``gyro_valid`` enables the integrator's state and sample registers through
an AND, an OA332 and a NOR, and the gyro words load the rate registers
directly. At FF the hold check pays the same 10% of the fast tree (20 ps) the
other way, so these paths also carry hold padding, which at SS costs about
30 ps a buffer. The grade's shorter tree is what makes room for both.

The read path of the farthest macro runs over three cycles: the tap address
into G2, G2 through the macro into G3, and the bank select from G3 into the
lane tap register (G4). At release 1.1 its worst paths are:

=========================  ==========  ============================================  ==========  ========  ==========
Stage                      Launch      Data                                          Capture     Setup     Slack at
                           clock                                                     clock                 709.2 ps
=========================  ==========  ============================================  ==========  ========  ==========
Tap address to G2          reset       through the reset synchroniser to ``we_q``                          +47.1 ps
G2 to the macro's pins     373.4 ps    556.3 ps: 46.5 clock-to-output, 355.6 of      357.2 ps    50.0 ps   +80.3 ps
                                       buffers over the write data's fanout of 32,
                                       133.0 of hold padding, 21.1 of wire
Macro access to G3         428.2 ps    260.6 ps: 239.8 access (218 derated by 10%),  321.1 ps    34.7 ps   +310.9 ps
                                       20.8 of wire
G3 to the lane tap         378.1 ps    631.5 ps: 92.6 clock-to-output, 161.6 of      329.3 ps    22.9 ps   -0.25 ps
register (bank select)                 inverters to the band, 349.0 of select
                                       logic, 28.4 of hold padding
=========================  ==========  ============================================  ==========  ========  ==========

The capture clocks are given after the period, and the uncertainty of 21 ps
and the reconvergence credit (14.7 ps on the G2 and G3 paths, 25.0 ps into
G3) complete each sum. The macro's clock comes 23 to 58 ps after the mean
(release 1.0's routed tree), which gives the write data more time and takes
the same from the read.

At 666.6 ps the bank select is 42.9 ps short and the G2 stage keeps 37.7 ps,
while the macro access keeps 268 ps. The bank select's launch clock comes
49 ps after its capture clock, because the G3 registers sit behind each
slice's read gate and the tap registers behind the lane's gate, and its wires
from the channels to the band load 14 to 35 fF. These wires were estimated
short at placement: in trial F3 the stage read +26.7 ps after the clock tree
and -27.9 ps after global routing, so its slack must be built before the
routes exist.

The internal classes at release 1.1's final layout, with the whole cut
applied, are:

=======================  ============================================  ==========  ===========
Class                    Worst path at release 1.1                     Slack at    Slack at
                                                                       709.2 ps    666.6 ps
=======================  ============================================  ==========  ===========
Integrator               ``active_q`` to ``dt_q``, the rate products   +15.2 ps    -27.4 ps
Homography engine        ``opa_q`` to the partial products ``pp_*_q``  +13.6 ps    -29.0 ps
Lane divider             ``s1_m_q`` to ``s2_part3_q``                  +13.6 ps    -29.0 ps
Lane interpolator        ``i4_low_q`` to ``px_data_q``                 +9.7 ps     -32.9 ps
``BIST_DIAG`` cones      compare copies to ``first_bit_q``             +2.7 ps     -39.9 ps
BIST compare             G3 to ``fail_q``                              +29.0 ps    -13.6 ps
Reset release            ``core_rst_n`` to ``diag_bit_q``              +20.6 ps    -22.0 ps
=======================  ============================================  ==========  ===========

The reset and crossing bounds are one core period, so they shrink with it.
The clock gates' enables are timed against the gate's own clock pin, which
lies upstream in the tree, and they count in the lane and gather classes.

Clock, Vt and hold
~~~~~~~~~~~~~~~~~~

The tree keeps release 1.0's structure (root at the die centre, macros on
buffers of their own, skew target 20 ps, slew limit 40 ps) but is built from
SLVT buffers, and each macro's buffer stands beside the macro's clock pin,
not beside its slice's G2 leaf (section IR drop). The clock gates stay RVT
(``ICGx1_ASAP7_75t_R``), the only size the library has.

=======================  ===========================  ===========================
Routed tree              Release 1.0 (r22 layout)     Grade (trial F10)
=======================  ===========================  ===========================
Mean insertion, SS       350.9 ps                     296.1 ps
Mean insertion, FF       214.2 ps                     191.1 ps
Spread, SS / FF          31.0 / 22.0 ps               23.4 / 21.4 ps
Port registers from      12.5 / 12.3 ps               12.9 / 9.9 ps
the mean, SS / FF
Macros after the mean,   +22.9 to +58.4 ps            +23.1 to +63.7 ps
SS
=======================  ===========================  ===========================

Sign-off holds the port registers within 5% of the period of the mean,
33.3 ps for the grade.

The SLVT share of the grade's final layout is 11.7% of 129,553 logic cells,
under the 25% limit. Global routing's repair keeps SLVT barred, as in
release 1.0, because it sizes every cell at once, and the share comes from
placement and the clock tree's repair.

Hold is met at FF with padding on the port paths and on the macro inputs,
whose 50 ps of hold at every corner needs about five buffers an input.

IR drop
~~~~~~~

Release 1.1 dropped 1.76% on its worst rail (run r26) at 262.0 mW, 80 mW of
it in the macros. At 1.5 GHz the cells' switching rises by 1500 / 1410, which
takes the cells from 182.0 to 193.6 mW, and the macros take 85.1 mW, so by the
frequency alone the drop scales to 1.76 x 278.7 / 262.0 = 1.87%. The grade has
3% more cell area than release 1.1, so we expected 1.9%, close to the limit of
2%, with the grid as it is.

Sign-off read otherwise on trial F9's layout (run r28): 278 mW in all, VSS
dropping 1.64%, but VDD 2.82% (19.7 mV). The drop is local. Only 50 supply
pins lie below 1.93%, all at the north and south ends of the pin channel
between x = 253 and 266 um, in the outermost rows, where three macro clock
buffers (``BUFx12f_ASAP7_75t_SL``, each placed beside the G2 leaf driver
nearest its macro) and video port buffers stand together. The fix belongs there: the
macro clock buffers spread along their channel, or a stronger grid at the
channel ends. A denser M9 pattern would change the feed points of every
release, and M8 cannot help over the middle band, because an M8 strap of the
other net would cut the core rails' stacked vias.

The cause was four macro clock buffers of 30 to 37 uW each, which stood
together beside the leaf drivers of their slices' G2 registers. The grade
therefore sets each macro's clock buffer beside its macro's clock pin, where
the buffers spread over the channels. On that layout (trial F11) sign-off's
power and ir groups read VDD 1.36% and VSS 1.69%, with the grid unchanged.
The wire from each leaf driver to its macros' buffers then loads that
driver: in the release run r29 on F11's layout, one BUFx4 leaf with three
macro buffers 55 to 102 um away gave 13 of its registers 61.7 ps of clock
slew at TT, over the limit of 60 ps. Each leaf driver that feeds a macro
clock buffer at its pin is therefore sized to the macro buffer's BUFx12f
(trial F12).

Short paths and their fixes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each class that falls short at 666.6 ps by release 1.1's figures was followed
from the grade's first placement to its final layout. Each fix was judged
after the clock tree and after global routing, and the trials are recorded
in ``runs/r27_grade_1500.rst``. Trial F1 is release 1.0's settings at the
grade's period with medium synthesis effort.

=======================  ==========  ==========  =============================================  ==========
Class                    Release     F1, global  Fix                                            F10, final
                         1.1 at      route
                         666.6 ps
=======================  ==========  ==========  =============================================  ==========
Bank select (G3 to G4)   -42.9 ps    +16.7 ps    25 ps setup margin at the clock tree stage,    +39.5 ps
                                                 where repair may still take SLVT
``BIST_DIAG`` cones      -39.9 ps    +10.3 ps    same margin                                    +33.9 ps
Lane interpolator        -32.9 ps    -3.9 ps     synthesis and repair at high effort            +30.0 ps
Homography engine        -29.0 ps    -24.2 ps    synthesis at high effort                       +20.9 ps
Lane divider             -29.0 ps    -5.3 ps     synthesis and repair at high effort            +18.3 ps
Integrator               -27.4 ps    -16.1 ps    synthesis and repair at high effort            +26.9 ps
Reset release            -22.0 ps    +36.2 ps    none needed                                    +67.6 ps
BIST compare             -13.6 ps    +37.7 ps    none needed                                    +48.9 ps
``gyro_*`` inputs        -41.9 ps    -19.4 ps    SLVT clock tree, repair at high effort         +18.1 ps
``pix_in_*``             -26.5 ps    -10.2 ps    SLVT clock tree                                +18.8 ps
Tap address to G2        +4.5 ps     not read    none needed                                    +38.6 ps
=======================  ==========  ==========  =============================================  ==========

The tap address was not yet a class of its own when trial F1 ran. No class
needed an RTL change for its timing. The ``BIST_DIAG`` cones, whose first-bit
encoders set the worst paths of release 1.1's ECO, keep 33.9 ps in the grade,
where synthesis builds them with the rest of the design. Their 14,809 gates
spread over the middle band, and 41% of global routing's congestion markers
lie in 10 um tiles that hold 20 or more of them, but the two most congested
tiles hold 20 and none, and the routes ended with no edge short of tracks
(trial F9). They do not limit the grade.

RTL change of the grade
~~~~~~~~~~~~~~~~~~~~~~~

Synthesis of release 1.1's RTL puts two test levels on 12 to 14 macro pins:
it folds ``bist_active`` into the write decode of a few slices (those of row
bank 7 in every build), so that a cell ahead of the BIST mux also has a test
input. This happens at every effort and seed that was tried, and also at
709.2 ps; release 1.1 did not show it because its ECO kept release 1.0's
slices. Placement, Vt and sizing cannot undo a structure that synthesis
builds, so the grade carries one patch of the RTL (``grade/rtl.patch``,
applied after ``eco/rtl.patch``). In ``sfa_bank`` the functional next values
of chip enable, write enable and address are named nets with the ``keep``
attribute, and the BIST mux selects between them and the BIST values. The
function, the read latency, the ports and the register map are those of
release 1.1, which the equivalence proof against the patched RTL and the
locked testbench confirm. The layout keeps the 1,350 cells ahead of the 448
BIST muxes as synthesized (``keep_macro_input_cones``), since repair at high
effort would otherwise write them anew.

Hand-off views of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's abstract must equal release 1.1's pin by pin, so its hand-off
read-back compares the two abstracts in name, direction, layer and shape,
besides the usual comparison with the layout. The timing model leaves out
most of the wire behind an output port's last driver. Where that driver stood
52 um from its pin (trial F9), the model read ``pix_out_data[0]``'s clock to
output 20.5 ps under flat timing, beyond the read-back's tolerance, so the
grade sets every output port's driver down beside its pin after placement
and holds it there. In trial F10 the largest difference between model and
flat timing is 4.3 ps (``vid_out_data[0]`` at SS).
