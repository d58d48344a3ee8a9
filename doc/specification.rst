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
:doc:`interface`, the floorplan and clocking in :doc:`floorplan`, and the
integration rules in :doc:`integration`.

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
Inverse focal length   31-bit unsigned      ``round(2^38 / f)``; ``f >= 128``
Pixel sample           16 bits              bits 11:0 used, 15:12 ignored
Matrix H00 H01 H10     Q3.28, 32 bits
H11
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
  ``pix_in_sol``. The bench always sends whole rows of 320 words.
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
been issued, it is row 0 of the next subframe. ``pix_in_ready`` is low for a
row-start word whose place would hold a needed row, that is when 48 places are
already between the oldest needed row and the new row.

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
into the two-entry subframe queue. ``pix_in_ready`` is low for a subframe-start
word while the queue is full or the integrator is busy. A subframe that starts
before any reference subframe since synchronisation cannot occur.

Homography builder
------------------

The builder takes row times from the 28-entry row-time ring in order. Each
stored row pushes its time at its row start, with a flag for row 0, and
``pix_in_ready`` is low for a row-start word while the ring is full. At a
row-0 entry the builder pops the subframe queue (waiting while it is empty) and
sets ``v = 0``; otherwise ``v`` counts up. For each row it runs the program
below on signed 32-bit values with one shared multiplier, and offers the result
to the sequencer through a one-row buffer, so that row ``v+1`` is built while the
lanes run row ``v``.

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
conflicts the block gives ``LANES`` pixels a cycle, up to four.

Memory BIST
-----------

The controller runs March C- (w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0;
r0) over all 256 addresses of all 32 macros in parallel, first with a solid
background (0 is all zeros) and then with a checkerboard (0 is
``0xAAAA...`` at even addresses and ``0x5555...`` at odd ones). One operation
issues per cycle, 5,120 in all, and a run takes under 5,300 core cycles from
start to done. Each macro's read data is compared in its G3 register two cycles
after the read, and a mismatch sets that macro's fail bit. A run is refused
while the aligner holds rows, has output in flight or a subframe entry queued,
while a run is going, or while the core is in reset. During a run
``pix_in_ready`` is low, and afterwards the aligner is unsynchronised.

Configuration and resets
------------------------

Software writes the configuration registers and then ``APPLY``, which copies
them into the applied set in the ``hclk`` domain. The applied set crosses to
the core as a whole through a four-phase request and acknowledge, and the core
uses it from the next reference subframe, for every subframe of that frame. The
applied set is sent whenever the core reports that it holds no set (after any
core reset) and after every ``APPLY``. A core reset therefore brings back the
last applied set, never values written without ``APPLY``.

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
