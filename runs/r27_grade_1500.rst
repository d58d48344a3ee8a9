Release 1.2: the 1.5 GHz grade
==============================

Run r27 is the series of trials F1 to F11 that took release 1.1's RTL to a
routed layout at a ``core_clk`` period of 666.6 ps (Specification, Speed
grade 1.5 GHz). Every trial built the grade afresh from synthesis in a folder
of its own under ``build/``, with eight threads (F10 with six), from the
working tree between commits ``773cd45`` and ``fab97be``; trial F9's settings
are those of ``cddfcbc``, F10's those of ``75d79e6`` and F11's those of
``fab97be``. Run r28 is the whole
sign-off of the grade on ``cddfcbc``, the layout of F9, and run r29 the
release run on ``e9ae714``, whose grade is F11's layout.
Figures are the flow's own unless a line names sign-off. The path classes
are those of ``scripts/path_classes.tcl`` (``make path-classes``), one corner
a session.

Trials
------

===== ============================================== ============ ============ =========== ==========
Trial What changed                                   Clock tree   Global route Final setup Final hold
                                                     setup (ps)   setup (ps)   SS (ps)     FF (ps)
===== ============================================== ============ ============ =========== ==========
F1    release 1.0's settings and medium synthesis    -15.8        -24.3        not routed
      at 666.6 ps
F2    synthesis at high effort                       -12.7        -14.8        not routed
F2b   synthesis at the highest effort                -34.5        -33.8        not routed
F3    as F2, SLVT clock buffers, layout effort high  +2.1         -28.0        not routed
F4    as F3, setup margin 25 ps at the clock tree    +2.0         +14.6        not routed
F5    F4 in the grade's folder, routed; final        +2.0         +14.6        +14.1       +12.1
      stage on OpenROAD's extraction
F6    as F5, one gate input at a time in every       +5.6         -15.4        +10.5       +10.9
      stage
F7    as F6, the cones ahead of the BIST muxes kept  -14.9        -28.3        +14.4       +7.9
F9    as F7 with the grade's RTL patch, rings of     +1.2         -8.8         +10.1       +10.0
      wire opened after the routed repair
F10   as F9, output port drivers beside their pins   +4.2         -4.9         +15.5       +11.7
F11   as F10, each macro's clock buffer beside the   +7.2         +0.1         +16.2       +10.9
      macro's clock pin
F12   as F11, each leaf driver that feeds a macro    +1.6         +19.1        +16.6       +11.6
      clock buffer sized to BUFx12f
===== ============================================== ============ ============ =========== ==========

Setup is the worse of ``func`` and ``bist`` at SS after each stage's repair,
hold the worst at FF. F1's and F2b's logs were overwritten by later trials;
their figures are from notes taken during the run. Three experiments ran
the clock tree stage alone on F1's or F2's placement: a higher price of area
for period (-19.4 ps against -15.8 ps, rejected), layout effort high
(+0.1 ps, taken into F3), and four clock trees (mean insertion at SS of
354.3 ps with LVT buffers, 309.8 ps with SLVT, 313.9 ps with larger SLVT
buffers, and 293.9 ps with a slew limit of 55 ps, whose clock slew reached
53 ps; SLVT at the release's sizes and limit was taken).

What decided
------------

Synthesis sets the start. At medium effort gatesyn's estimate missed 666.6 ps
by 170 ps, at high effort by 126 ps, at the highest by 106 ps. The highest
effort's netlist fared worst in layout: the repair after the clock tree gave
up at -34.5 ps, over 4% of the period, where the layout tool no longer
prices a miss high.

The layout tool's high effort made the repair after the clock tree close
(F3, F4). It was only after global routing that the bank select fell short:
its wires from the channels to the band were 54 ps longer in delay than the
placement estimate had them in F3 (+26.7 ps after the clock tree, -27.9 ps
after global routing), and global routing's repair, which may not take SLVT,
could not win that back. A setup margin of 25 ps at the clock tree stage
has the repair build the slack while SLVT is still free (F4: +14.6 ps after
global routing).

.. code-block:: text

   F3  read_g3_tap  +26.71 (3_cts, placement)  -27.93 (4_global, global routing)
   F4  read_g3_tap                            +27.01 (4_global, global routing)

The routed repair on extracted parasitics closed what global routing left in
F6, F7 and F9 (-15.4, -28.3 and -8.8 ps after global routing, +10.1 to
+11.5 ps after it). Global routing's own repair was taken back in F6 and made
things worse in F7, so the flow's last two stages carry the closure.

Flow against sign-off
---------------------

Release 1.1's final stage read -0.25 ps where sign-off read +3.8 ps on the
same layout. On that layout (rebuilt with run r26's checksums) the flow's
worst path is a bank-select path, ``g_row[3].g_col[0]`` ``rd_data[75]`` to
``tap_q[167]``, not the integrator input that the pending row named. Two
causes account for it:

* The layout tool's own extraction carried 254.1 pF of wire capacitance over
  the design against 235.5 pF from OpenROAD's extractor, the one sign-off
  uses (8% more on the bank-select nets), so the path's data took 17 ps longer
  (631.5 against 614.6 ps). Sign-off reads that path at +15.4 ps; its worst
  is the ``gyro_ready`` output at +3.76 ps.
* The layout tool times a gate whose inputs share one signal as if they
  switched together, which cost 2.9 ps on ``gyro_ready``.

The grade's final stage therefore extracts with OpenROAD (``flow/extract.tcl``,
the via resistances of the platform's RC settings), and all its stages take
gate inputs one at a time. Run on release 1.1's routed layout, that final
stage read +3.63 ps against sign-off's +3.76 ps, and on trial F6 +10.47 ps
against sign-off's +11.64 ps (its slack group, 66 of 66 items, 1,665 s). The
rest is the reference register that the port budgets count from, which
``/opt/signoff/sdc.tcl`` picks differently in the layout tool's session;
there the flow reads up to 5 ps less on a port path, never more. The grade's
sign-off configuration needs no pending row.

Test levels on the macro inputs
-------------------------------

The grade's own checks failed on F6: 14 macro pins had two test levels. The
check on the netlists before layout showed that synthesis builds them:

======================================  ==========================
Netlist                                 Macro pins with two levels
======================================  ==========================
release 1.0, 709.2 ps, medium           0
release 1.1's RTL, 709.2 ps, medium     13
release 1.1's RTL, 666.6 ps, medium     12
release 1.1's RTL, 666.6 ps, high       14
the same, seeds 1, 2 and 3              12, 12, 14
``sfa_bank`` built once as a module     288
with ``grade/rtl.patch``, high          0
======================================  ==========================

Synthesis folds ``bist_active`` into the write decode of the slices of row
bank 7, so a cell ahead of the BIST mux also has a test input. The grade's
patch names the functional next values of each slice's G2 registers as kept
nets. Layout at high effort also rebuilds those cones, so the grade keeps the
1,350 cells ahead of the BIST muxes as synthesized. The patch is the grade's
only RTL change, and no timing path needed one.

Rings of wire
-------------

F9's first route left a ring of 1.6 um on the scan enable net
``scan_en_buffer_0_600_out``, which the stage's wiring check failed. The
layout tool's finish_route opens such rings, but not on a net marked
dont_touch, as the scan enable tree is. The routed repair's hook now frees
those nets for it when the wiring check finds a fault; a clean route is left
as it is.

.. code-block:: text

   Loop scan_en_buffer_0_600_out M2 (188.901, 161.271)
   FAIL routing: 1 wiring faults, 0 unrouted nets
   ...
   PASS routing: 0 wiring faults, 0 unrouted nets

The first-bit encoders
----------------------

The fan-in of the 224 ``first_bit_q`` registers holds 14,809 gates in trial
F9, spread over the middle band (x 175 to 322 um, y 74 to 177 um for 80% of
them). Of global routing's 1,184 congestion markers, 41% lie in 10 um tiles
with 20 or more of these gates, but the two most congested tiles hold 20 and
none, and global routing ended with no edge short of tracks. The class keeps
33.2 ps at SS, so the encoders do not limit the grade.

Output drivers and the timing model
-----------------------------------

Run r28's hand-off read-back failed on trial F9's layout: the timing model
gave ``pix_out_data[0]`` a clock to output 20.5 ps under flat timing at SS
(485.5 against 506.0 ps) and 10.0 ps under at FF, where 5 ps and 2% are
allowed. The model leaves out most of the wire behind an output's last
driver, and that driver, the port buffer, stood 51.9 um from its pin (18.1 um
in release 1.0). Of the grade's 2,547 port buffers, 1,852 stood over 20 um from
their pins. F10 sets each output port's driver down beside its pin after
placement and holds it there. Its read-back passed every item, with the
largest difference 4.3 ps (``vid_out_data[0]``, SS), and ``pix_out_data[0]``
within 0.3 ps:

.. code-block:: text

   F9   FAIL slow pix_out_data[0] model against flat timing on core_clk: late 485.5 flat 506.0 (-20.5)
   F10  PASS slow pix_out_data[0] model against flat timing on core_clk: late 525.7 flat 525.7 (+0.1)

Worst path of each class
------------------------

Setup at SS in ``func``, release 1.1's final layout at 709.2 ps against the
grade's (trials F9, F10 and F11) at 666.6 ps. The grade's columns already
carry the 42.6 ps cut. F11's column is from ``make path-classes`` on F11's
final database, run after the trial.

======================  ==============  ==============  ==============  ==============
Class                   Release 1.1     Grade, F9       Grade, F10      Grade, F11
======================  ==============  ==============  ==============  ==============
Tap address to G2       +47.1           +33.9           +38.6           +45.5
G2 to macro pins        +80.3           +19.7           +31.8           +36.6
Macro to G3             +310.9          +128.1          +131.8          +128.9
Bank select to taps     -0.25           +53.5           +39.5           +45.5
``gyro_*``              +0.7            +12.2           +18.1           +17.6
``vid_*``               +36.1           +11.0           +15.4           +15.7
``pix_in_*``            +16.1           +16.9           +18.8           +18.6
``pix_out_*``           +32.1           +23.7           +39.1           +36.9
AHB and ``hresetn``     +48.4           +37.3           +34.1           +38.6
Reset release           +20.6           +75.2           +67.6           +70.5
``BIST_DIAG`` cones     +2.7            +33.2           +33.9           +43.9
BIST compare            +29.0           +55.0           +48.9           +55.3
Integrator              +15.2           +24.8           +26.9           +32.2
Homography engine       +13.6           +21.7           +20.9           +27.2
Homography, other       +19.2           +37.7           +33.3           +46.1
Lane divider            +13.6           +21.4           +18.3           +23.0
Lane interpolator       +9.7            +30.6           +30.0           +35.4
Lanes, other            +15.3           +21.7           +28.0           +35.1
Gather                  +46.2           +49.3           +50.7           +43.3
Row buffer              +34.9           +24.4           +24.1           +44.1
Output packer           +34.2           +111.2          +99.6           +104.3
Register file           +15.2           +19.9           +36.7           +18.9
======================  ==============  ==============  ==============  ==============

Hold at FF is at least +10.0 ps in every class in F9 (G2 to macro pins, the
class whose 50 ps macro hold needs padding) and +11.8 ps in F10 (homography
engine). In F11 the least is +10.9 ps (tap address to G2) and every other
class has at least +11.9 ps.

Run r28: the whole sign-off of F9
---------------------------------

``make signoff-1500 SIGNOFF_ARGS=--record`` in a fresh clone of ``cddfcbc``
(outside the project's parent folder, so the lock had nothing to compare)
built release 1.0, release 1.1 and the grade from their RTL, and stopped at
the grade's hand-off read-back (above). The sign-off command then ran on the
same build, ``signoff run signoff/zunyite_sfa_1500.toml -j 8 --record``
(5,643 s), and ended in ``SIGNOFF FAIL zunyite_sfa_1500: 27 passed; failed:
ir``. It wrote the grade's record into ``runs/signoff.csv``. The project's own
checks (``make grade-own-checks``) passed on that layout; its equivalence
proofs ran on F9 in the trials, not in r28.

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 4289 s
   PASS  slack        66 of 66 items passed, 2667 s
   PASS  clocks       24 of 24 items passed, 5642 s
   figures: ... wire_length_um=1.402e+06 power_mw=277.6 period_ns=0.6666 setup_slack_ns=0.013638 hold_slack_ns=0.009919

VDD dropped 2.82% (19.7 mV), VSS 1.64%. Only 50 supply pins lie below 1.93%,
at the north (40) and south (10) ends of the pin channel between x = 253 and
266 um, in the outermost rows, among them three macro clock buffers
(``BUFx12f_ASAP7_75t_SL``) and video port buffers. F10's layout, with its
output drivers at the pins, dropped 2.06% on VDD and 1.66% on VSS (sign-off's
power and ir groups alone, on ``75d79e6``), with nine pins below 1.93%, at the
north end of the same channel (x 265 um, y 247 um), around a leaf clock
buffer. Those pins belong to four macro clock buffers (30 to 37 uW each) that
stood together beside the leaf drivers of their slices' G2 registers, 0.585 mW
in the channel's north end against 0.11 to 0.39 mW at the ends of its
neighbours. F11 sets each macro's clock buffer beside its macro's clock pin
instead. Sign-off's power and ir groups alone then read VDD 1.36% (at an
output port driver, x 265 um, y 1 um) and VSS 1.69% on ``fab97be``'s layout.
F11's own checks, both equivalence proofs and its hand-off read-back (largest
difference 4.2 ps) pass, and releases 1.0 and 1.1 rebuild with their
checksums. The release run r29 (below) is the whole sign-off of F11.

Run r29: the release run
------------------------

``make signoff`` with no arguments (the release bars, eight sign-off jobs) in
a fresh clone of ``e9ae714`` beside the project's lock, with an empty build
folder and an empty HOME, from 10:15 to 13:36 UTC (3 h 21 min). While release
1.1's sign-off ran, ``make grade-layout`` built the grade's layout in the same
clone (12 minutes, eight threads), which ``make signoff`` then found up to
date; its final DEF and netlist are identical to trial F11's (MD5
``1086c2de…`` and ``e17b0f0c…``).

Release 1.1 passed again: ``SIGNOFF PASS zunyite_sfa_eco1: 30 passed`` with
the lock, frozen (6 of 6), goals (8 of 8) and record (18 of 18) passing, the
same setup (+3.8 ps), hold (+11.9 ps), power (261.97 mW) and wire length as
r26; IR VDD 1.56%, VSS 1.76%. Its own checks (``make eco-checks``) and its
equivalence proof (``make eco-equiv``, exit 0) passed. Its mutant run caught
19 of 20 in control (95%), where r26 had proved the 20th, the lost reset of a
macro's local check copy, equivalent; ``make eco-formal`` covers it.

The grade failed one group:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        66 of 66 items passed, 1980 s
   PASS  ir           2 of 2 items passed, 3591 s
   FAIL  clocks       21 of 24 items passed, 4248 s
           fail slew/func/TT: 61.696 ps (at most 60), u_rowbuf.g_row[1].g_col[0].u_bank.addr_q[2]$_DFF_P_/CLK; 13 of 21138 pins over
   PASS  routing      6 of 6 items passed, 4808 s
   SIGNOFF FAIL zunyite_sfa_1500 (not signed off): 29 passed; failed: clocks; not applicable: antenna, rebuilt, levels, faults

Every other group passed under the release bars: setup +16.1 ps (SS,
``vid_in_data[145]``), hold +10.9 ps (FF), IR VDD 1.36% and VSS 1.69%, power
277.8 mW, port-register skew 13.6 ps against 33.3 ps allowed (mean arrival
297.3 ps at SS), record 18 of 18 figures within 2% of r28's, frozen ports,
pins, pin order and outline unchanged, mutants 28 of 30 and 19 of 20 in
control, coverage 99.3% and 98.2%. The grade's own checks and equivalence
proofs did not run in r29, since make stopped at the sign-off verdict; they
passed on trial F11's identical layout (above).

The cause is trial F11's own change. The 13 pins are the registers on the
leaf net of ``clkbuf_leaf_92_core_clk_root23145``, a BUFx4 at x = 116 um in
the north row, which is the nearest G2 leaf driver for macros [0][0], [1][0]
and [2][0] (101.8, 88.2 and 54.8 um away, by the clock stage's log). Beside
their leaf driver, their macro clock buffers (BUFx12f) took that wire on
their own output nets; at their macros' clock pins, as F11 sets them, about
245 um of wire and three buffer inputs hang on the BUFx4's net. The flow's
stops judge setup and hold, not clock slew, so F11's flow passed. The
planned fix, trial F12, keeps each macro clock buffer at its pin (the IR fix)
and sizes each leaf driver that feeds one to BUFx12f; a whole sign-off and
a release run follow it. The grade's pending row ``zunyite_sfa_1500:clocks``
lists the miss.

Trial F12 (``e96b615``) makes that change. Its clock stage sized ten leaf
drivers (BUFx4 and BUFx6f) to BUFx12f; its flow passed every stop, with
+16.6 ps of setup at SS and +11.6 ps of hold at FF in the final stage, and
gave the identical final DEF at six and eight threads. Sign-off's power and
ir groups alone on F12's layout (``--only power,ir``): power 278.1 mW, VDD
1.49%, VSS 1.70%, both passing. Sign-off's slack group on F12
(``--only clocks,slack``) passed 66 of 66 timing items after 1,550 s; its
clocks check, the one that failed in r29, had not ended when this record was
written, so F12's clock slew is not yet measured by sign-off.

Against release 1.1
-------------------

=========================  ======================  ======================
Figure                     Release 1.1 (r26)       Grade (r29, F11)
=========================  ======================  ======================
Period                     709.2 ps                666.6 ps
Setup slack, SS            +3.8 ps                 +16.1 ps
Hold slack, FF             +11.9 ps                +10.9 ps
SLVT share                 10.7%                   13.0% (F11 trial)
Cells after synthesis      98,268                  97,875
Cells placed               132,497                 128,908 (r28, F9)
Utilization                68.1%                   67.8% (r28, F9)
Wire length                1,411,380 um            1.4021e6 um
Power (TT, workload)       262.0 mW                277.8 mW
IR drop, worst rail        1.76%                   1.69% (VSS)
Mean clock arrival, SS     350.9 ps *              297.3 ps (port registers)
Port-register skew         25.8 ps                 13.6 ps
Clock skew                 not recorded            26.2 ps (r28, F9)
=========================  ======================  ======================

\* Release 1.0's routed tree by the flow's clock report; the ECO of release 1.1
only hung its new registers on that tree. Release 1.1's figures are from its
README table and record (run r26).
