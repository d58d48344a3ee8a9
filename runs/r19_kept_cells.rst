Kept cells: the macro inputs' BIST muxes and the scan enable tree
=================================================================

Runs r19 and r20 mend the two misses of r17: two test levels on
``addr_in[3]`` of 16 macros, and 21 scan enable pins over the 0.32 ns slew
limit at SS. Both were built with eight threads from r18's floorplan, whose
inputs (synthesized netlist, constraints, floorplan scripts) these commits do
not change; the synthesized netlist is r18's. Figures are the flow's own,
unless a line names sign-off.

Cause
-----

The scan enable port is held by case analysis in every mode of the flow
(0 in ``func`` and ``bist``, 1 in ``shift``), so the timer computes no slew
on the scan enable tree and no repair sees its limits. In r18 (the rebuild of
r17) setup repair at placement treated the tree as free area: it downsized
the top buffer from BUFx12f to BUFx2, shrank most others, and rebuilt parts
of the tree with small cells; its final tree has 1,327 buffers, against 2,046
that r19 keeps. One of those cells, an INVx1, left nine clock gates' test
enables at 0.396 ns in sign-off. The setup repair after the clock
tree rebuilt logic of its own choice, and on address bit 3 it replaced the 16
slices' BIST muxes by one shared AND2 and OR2, each with a test side input.

Change
------

``flow/keep.tcl`` (commit ``dac57cd``) marks cells do-not-touch, which every
later stage keeps:

- the cell at the D input of each of the 448 G2 registers in front of a macro
  input (``u_bank`` ``addr_q``, ``ce_q``, ``we_q`` and ``u_rowbuf.wd_g2_q``),
  from the start of placement; each has that register as its only load;
- the scan enable tree from the port to the 20,891 enable pins, buffers and
  nets, right after the first electrical repair at placement, which sizes it.

r19: the kept cells alone
-------------------------

Placement ended at +19.0 ps (r18: -72.9 ps), since setup repair no longer
spent its steps on the tree. The final slack was +14.8 ps setup and +12.2 ps
hold. The project's own checks all passed, the macro-input check with one
test level on every pin, and the layout's equivalence proof exited 0 in 24 s.
Sign-off's electrical check (``--only slack,electrical``) still found three
pins over the limit:

.. code-block:: text

   fail slew/func/SS: 3 pins over; worst scan_en_buffer_1_22/A 0.3344 ns
        (at most 0.32), scan_en_buffer_1_21/A 0.3324 ns (at most 0.32)

One BUFx12f at the die's centre drove all 23 second-level buffers along the
die's width, and the farthest inputs saw the wire's slew. In r18 the repairs
had rebuilt the tree's upper levels, so this net did not stand as built.

r20: six loads a buffer above the first level
---------------------------------------------

Commit ``50e539d`` gives the tree's upper levels six loads a buffer, so the
tree has five levels (715 first-level BUFx4, then BUFx12f). Placement ended
at +6.4 ps, the final slack at +15.7 ps setup and +11.9 ps hold, router DRC 0.
On the extracted wires at SS with no case analysis the worst input slew on
the tree's buffers is 0.171 ns. Sign-off's ``--only slack,electrical`` on r20:

.. code-block:: text

   FAIL  electrical   19 of 20 items passed, 1613 s
           fail pending/slew/*/SS: nothing fails under the pending row
           zunyite_sfa:electrical:slew/*/SS: remove the row
   PASS  slack        66 of 66 items passed, 1615 s
   figures: period_ns=0.7092 setup_slack_ns=0.018983 hold_slack_ns=0.011904

The only item left was the pending row, which commit ``e523b98`` removed
with the macro-input row. The own checks on r20 all passed (scan shift of
41,452 bits, chains, four-state reset, gate-level BIST with and without the
planted fault, read path, macro inputs, SLVT 11.8%, utilization 61.2% as
sized and 66.2% routed, clock report, clock gating 97.2%, 69.4% and 74.3%).

==========================================  =========  =========  =========
Flow figure                                 r17        r19        r20
==========================================  =========  =========  =========
placement setup WNS                         -72.9 ps   +19.0 ps   +6.4 ps
final setup WNS (func, SS)                  +8.1 ps    +14.8 ps   +15.7 ps
final hold WNS (FF)                         +11.1 ps   +12.2 ps   +11.9 ps
design area                                 62,495     62,498     62,722
SLVT share of logic cells                   20.8%      11.5%      11.8%
scan enable tree buffers                    1,327      2,046      2,167
test levels on macro inputs, worst          2          1          1
==========================================  =========  =========  =========

The tree counts are of the final layouts, every buffer and inverter between
the port and the enable pins; r17's is that of r18, its identical rebuild.

r21: whole sign-off on the layout of commit ``e523b98``
--------------------------------------------------------

A fresh clone of commit ``e523b98`` was built from synthesis to the hand-off
views in an empty build folder (``make signoff``, eight threads), with the
hand-off read-back passing. Its synthesized netlist, DEFs and final netlist
are identical to r20's (equal checksums). The whole sign-off run on it
(``signoff run signoff/zunyite_sfa.toml -j 8 --record``, 89 minutes):

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 2400 s
   PASS  slack        66 of 66 items passed, 2405 s
   PASS  routing      6 of 6 items passed, 5311 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS zunyite_sfa: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

Then, on the same layout, the project's own checks all passed and the final
netlist was proved equal to the synthesized one (exit 0). ``runs/signoff.csv``
holds the run's record (commit ``c00a465``).

==========================================  =========  =========  =========
Sign-off figure                             r13        r17        r21
==========================================  =========  =========  =========
verdict                                     PASS       FAIL       PASS
worst setup slack (func, bist at SS)        +9.2 ps    +7.9 ps    +19.0 ps
worst hold slack (FF)                       +11.9 ps   +10.3 ps   +11.9 ps
port-register skew                          17.5 ps    21.1 ps    12.9 ps
clock slew                                  33.6 ps    34.7 ps    34.9 ps
worst IR drop                               1.93%      1.78%      1.76%
workload power at TT                        267.4 mW   259.7 mW   259.6 mW
of it in the macros (estimate)              205.7 mW   205.7 mW   205.7 mW
clock tree buffers (``clkbuf_*``)           1,202      1,951      1,970
placed cells                                114,816    113,471    116,735
coverage, lines and branches                99.2/98.0  99.3/98.2  99.3/98.2
mutants caught, all and control             27/30,     28/30,     28/30,
                                            19/20      20/20      20/20
==========================================  =========  =========  =========

The kept scan enable tree adds about 840 buffers to r17's, and the placed
cell count rises by 3,264. The SLVT share falls from 20.8% to 11.8%, with
placement ending at +6.4 ps instead of -72.9 ps.

r22: release run on commit ``c00a465``
--------------------------------------

A fresh clone of commit ``c00a465`` (r21's record committed) was built from
the RTL in an empty build folder with ``make signoff SIGNOFF_ARGS=--release``
(eight threads, eight sign-off jobs). Its final DEF is identical to r21's
(equal checksums), and the hand-off read-back passed. The sign-off command
under the release bars (76 minutes):

.. code-block:: text

   PASS  routing      6 of 6 items passed, 4549 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS zunyite_sfa: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

Every figure equals r21's. The own checks then all passed on the same layout,
and the final netlist was proved equal to the synthesized one (exit 0).
