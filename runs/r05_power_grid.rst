Power grid against the metal width rules and the IR-drop limit
==============================================================

Runs r05 to r08. The first whole sign-off (r02) found 5,831 DRC markers on
M6 and M7 (maximum width 0.64 um). They came from the power grid: the stacked
vias from the M2 rails to the M9 straps, and from the macros' M5 straps to
M8, took the full 1.6 um width of the strap above, so their pads on M6 and M7
were 1.6 um wide or tall.

r05 limited the stacks to five cuts across (0.51 um pads). It routed clean
and met timing, but a sign-off run of the power and IR checks on it
(``--only drc,power,ir``) failed the drop:

.. code-block:: text

   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 2.1521 % (at most 2), 15.1 mV at input23810 (0.189, 103.95)
         fail drop/VSS: 3.3359 % (at most 2), 23.4 mV at input23792 (0.135, 130.14)

The worst points were the west ports' input buffers, whose rails were fed
from one side only, 9 to 12 um from the first strap pair. Away from that edge
VSS still dropped 18.4 mV (2.6%) in the middle band, against 13.8 mV with the
14-cut stacks of r02. So the stacks' resistance was a large share of the drop,
and a strap pair at the west edge alone could not bring it under the limit.

Two variants were tried from the same commit, both with an extra M9 pair at
the west edge:

- r06, five cuts: routed clean at +5.4 ps. Its drop was not measured, since
  the middle band alone already missed.
- r07, single cuts at the stacks' full count on M6 and M7 (``-split_cuts``):
  the router reported 510,735 end-of-line keep-out violations on the small
  M6 pads, so single cuts were dropped.

r08 (commit ``859251a``) doubles the M9 pairs instead: 1.2 um straps with
1.2 um spacing at 5.88 um, an eighth of the channel pitch, and six cuts per
stack (0.62 um pads, under the 0.64 um limit). Each rail is fed from twice as
many stacks, 2.9 um apart at most, so the west-edge pair is not needed. The
denser stacks did not crowd routing: global routing ended 764 tracks over the
adjusted capacity after repair, against 1,511 in r04, and the router finished
clean.

====================================  ===========  ===========  ===========
Figure                                r02          r05          r08
====================================  ===========  ===========  ===========
cuts per stack                        14           5            6
M9 pairs per 47.05 um                 4            4            8
DRC markers judged                    5,831        10,550       0
IR drop, VDD                          1.75%        2.15%        1.80%      
IR drop, VSS                          1.97%        3.34%        2.45%      
final setup WNS, func SS (flow)       +6.0 ps      +6.9 ps      +5.1 ps
final setup WNS, bist SS (flow)       +6.0 ps      +6.9 ps      +3.1 ps
final hold WNS, FF (flow)             +10.0 ps     +12.0 ps     +12.1 ps
====================================  ===========  ===========  ===========

The drop figures and DRC counts are sign-off's; the DRC deck runs on a sample
of 198 of the die's 988 windows. The 10,550 markers of r05 were a new rule,
M5.W.3 (an M5 width that is an even multiple of the minimum), on the
five-cut pads; the six-cut pads of r08 are 0.59 um on M5 and pass.

r08's whole sign-off run still misses the drop on VSS:

.. code-block:: text

   FAIL  ir           1 of 2 items passed
         fail drop/VSS: 2.4503 % (at most 2), 17.2 mV at clkbuf_macro_528154 (122.904, 251.64)

Only 32 of 1.13 million supply pins exceed 14 mV, all in the top rows of two
north pin channels (x 100 to 140 um, y above 240 um), where the input buffers
of the north ports and the macros' clock buffers sit at the die edge. VDD's
worst point, 12.6 mV, is in the same place. The macros draw 205.7 of the
266.8 mW in the power analysis, through their own M4 supply pins and the macro grid, so
the next step is a denser macro grid (M5 and M8 straps) around the channel
tops. The miss stands in the pending list with this figure.

The cause proved to be the die's edge rather than the macro grid: the rails
of the outermost rows had lost most of their stacked vias. Runs r10 to r12
(``r09_die_margin.rst``) moved the core inside a margin of the die and added a
VDD strap at the west edge, and r12 passed the drop on both rails.
