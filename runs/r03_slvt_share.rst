Placement slack and the SLVT share
==================================

Runs r03 and r04. The first full pass (r02) placed the design with threshold
swaps kept out of the placement repair, and the placed setup slack in ``func``
and ``bist`` at SS came out at -54.7 ps, beyond the -35 ps that placement is
held to. The worst paths were multiplier stages:

.. code-block:: text

   u_integrator.prod_q[35]$_DFF_P_/D                  646.10  700.79  -54.70 (VIOLATED)
   u_homography.u_engine.pp_lh_q[27]$_DFF_P_/D        670.11  724.02  -53.91 (VIOLATED)
   g_lane[0].u_lane.s5_r1_q[15]$_DFF_P_/D             662.22  714.58  -52.36 (VIOLATED)

The repair reported that it had stopped early because the target looked out
of reach by sizing alone. With threshold swaps allowed at placement (r03) the
same floorplan placed at +13.8 ps, and SLVT rose only from 11.1% to 13.2% of
the cells.

r03 then routed at +5.9 ps, but the final layout held 32.7% SLVT, over the
25% leakage budget. The share doubled in the repair before detailed routing,
which sizes every cell at once. Four variants of that stage were run from
r03's clock tree (4 threads, so their figures differ slightly from an 8-thread
run):

=========================================  ==================  ==========
Global-route repair                        Setup WNS, SS (ps)  SLVT share
=========================================  ==================  ==========
as in r02                                  +5.6                32.7%
setup repair without threshold swaps       +8.4                30.7%
power recovery after the repair            +6.0                32.7%
setup repair on few cells only             +8.7                33.9%
SLVT cells barred in the stage             +4.0                9.0%
=========================================  ==================  ==========

Only barring SLVT at that stage holds the share, so the other knobs do not
control where the global sizing puts SLVT. The paths that need SLVT keep what
placement and the tree gave them; the stage even moved some 5,000 SLVT cells
back to LVT where slack allowed. Commit ``9248689`` makes both changes.

r04 is that commit's flow at 8 threads:

=========================  ==========  ==========
Figure                     r02         r04
=========================  ==========  ==========
placed setup WNS, SS       -54.7 ps    +13.8 ps
final setup WNS, func SS   +6.0 ps     +4.1 ps
final setup WNS, bist SS   +6.0 ps     +3.7 ps
final hold WNS, FF         +10.0 ps    +12.0 ps
router DRC                 0           0
SLVT share (final)         15.9%       8.9%
=========================  ==========  ==========

These figures are the flow's own (its extraction and timer). The sign-off
figures of r04 are in ``signoff.csv`` and the README.
