Scan-enable buffers, edge rows and the die margin
=================================================

Runs r09 to r13. Each ran the flow at full size from synthesis to GDS with
eight threads. The slacks are the flow's own (``func`` and ``bist`` at SS for
setup, FF for hold), and the drop figures are sign-off's, from
``signoff run ... --only power,ir`` on the routed layout.

r09: scan-enable tree
---------------------

r08's whole sign-off run failed the electrical check on 25 input slews of the
``scan_en`` buffers, up to 44 ps over the 320 ps limit. r09 (commit
``542e427``) builds the upper levels of the tree from ``BUFx12f_ASAP7_75t_R``.
The flow ended at +7.49 ps setup in ``func`` and ``bist`` and +12.24 ps hold,
with no router violation, and ``--only electrical`` on it passed. Its whole
sign-off run was started, but the machine stopped before the run ended, so it
has no verdict and no figures of its own.

r10: soft blockages over the edge rows (not kept)
-------------------------------------------------

r08's drop on VSS, 2.45%, lay in the top rows of the north pin channels. The
floorplan DEF showed why. With the core as the whole die, the VSS rails on the
north and south edges carried 2 stacked vias of six cuts and 5 single-cut
stacks each, against 16 six-cut stacks on every inner rail, because the
remaining stacks would have stood out of the die. The cells of the top row
were fed from the next rails down.

r10 put soft placement blockages over the top and bottom rows. The flow ended
at +5.12 ps setup and +12.25 ps hold, with no router violation, but 45 small
cells and the macros' clock buffers still stood in those rows, and VSS dropped
2.30% (16.1 mV at ``clkbuf_macro_125737``, 112.6, 251.64 um). The change was
not kept.

r11: the core inside a die margin
---------------------------------

r11 (commit ``b004cd6`` without its west VDD strap) places the core inside a
margin of the die, 0.540 um north and south and 0.864 um west and east, and
runs the M9 straps to the die's edge. The outer rails then carry 16 six-cut
stacks like the rest. The flow ended at +6.78 ps setup and +11.79 ps hold,
with no router violation.

.. code-block:: text

   FAIL  ir           1 of 3 items passed, 1009 s
         fail drop/VDD: 2.0467 % (at most 2), 14.3 mV at u_integrator.sample_time_q[19]$_DFFE_PP_ (1.539, 126.63)

VSS fell to 12.5 mV (1.78%). VDD now missed at the west edge of the middle
band: the regular M9 pattern starts with a VSS strap 4.1 um from the core's
west edge, and the first VDD strap leaves the west ends of the VDD rails
5.9 um unfed. The ``core_clk`` input buffer, ``clkbuf_0_core_clk``, stands
there at (2.0, 126.6 um). Five supply pins were over 14 mV, all on that rail.

r12: a VDD strap at the west edge
---------------------------------

r12 (commit ``b004cd6``) adds one 1.2 um VDD strap on M9 from the core's west
edge, with the stacks of every middle-band VDD rail (152) beneath it. Its feed
points come from the same script as the others'. The router again finished
with no violation.

===================================  ===========  ===========  ===========
Figure                               r10          r11          r12
===================================  ===========  ===========  ===========
placed setup WNS, func SS (flow)                               -11.0 ps
final setup WNS, func SS (flow)      +5.1 ps      +6.8 ps      +8.2 ps
final setup WNS, bist SS (flow)      +5.1 ps      +6.8 ps      +8.2 ps
final hold WNS, FF (flow)            +12.3 ps     +11.8 ps     +12.0 ps
IR drop, VDD                                      2.05%        1.90%
IR drop, VSS                         2.30%        1.78%        1.93%
SLVT share of logic cells                         9.8%         10.9%
utilization, routed                               66.1%        65.9%
===================================  ===========  ===========  ===========

.. code-block:: text

   PASS  power        4 of 4 items passed, 577 s
   FAIL  ir           2 of 3 items passed, 1021 s
         fail pending/drop/VSS: nothing fails under the pending row zunyite_sfa:ir:drop/VSS: remove the row

Both rails passed: VDD 13.30 mV (1.90%) at ``clkbuf_macro_2827837`` (76.6,
4.1 um, a macro clock buffer in the south-west pin channel) and VSS 13.51 mV
(1.93%) at ``input21807`` (1.0, 129.1 um, a west port's input buffer). The
only failure was the pending row that r08 had left, which was removed.

The layout was then built once more from the same commit, because make saw a
flow script newer than the floorplan after an edit to a comment. That build
gave the same slacks and areas, and the whole sign-off run r12 ran on it. It
read the same drop, 13.3 mV on VDD and 13.5 mV on VSS, at cells of other
names in the same places (``clkbuf_macro_1627825`` at 76.41, 4.05 um and
``hold36322`` at 0.999, 129.06 um). Both rails
are within 0.7 mV of the 14 mV limit, so a change of the grid, the feed points or
the workload's activity needs this check again. The IR drop rests on the
typical-only Liberty view of ``fakeram_256x128`` and is an estimate.

r13: the same layout on a new machine
-------------------------------------

r13 built the layout again from commit ``9ebdfc5``, whose flow scripts and
settings are those of ``b004cd6``, on a freshly installed machine with eight
threads. Every stage gave the figures of r12: placement at -11.00 ps, final
+8.16 ps setup and +12.00 ps hold, no router violation, 62,397 um2 and 10.9%
SLVT. The whole sign-off run r13 (``signoff run signoff/zunyite_sfa.toml -j 8
-D layout=... --record``) ended as follows, in 99 minutes, most of them in the
timing runs at SS:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 826 s
   PASS  lvs          7 of 7 items passed, 1842 s
   PASS  drc          3 of 3 items passed, 1845 s
   PASS  ir           2 of 2 items passed, 2398 s
   PASS  slack        66 of 66 items passed, 2361 s
   SIGNOFF PASS zunyite_sfa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal those of r12 (setup +9.2 ps, hold +11.9 ps, 267.39 mW). The
project's own checks and the layout equivalence proof passed on the same
layout.
