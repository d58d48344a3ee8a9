Clock gates, pin order and the fixed outline
============================================

Runs r15 to r18 built the layout with the clock gates of the specification
(section Clock gating), the west and east pins placed by script, and the
outline fixed in the settings. Each was built to GDS in an empty build
folder with eight threads.

r15: the RTL reader of sign-off stopped
---------------------------------------

r15 was built from commit ``d8053a3``. The flow met timing (setup +5.8 ps at
SS, hold +12.2 ps at FF), and the stage stops all passed. The whole sign-off
run on it stopped in its RTL check:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 143 s
           error run: read_slang: these cells are in no Liberty file and no
           [[macro]]: $mem_v2

The request store, the weight FIFO and the ring were unpacked arrays, and
with one gated clock for each entry the reader took them for memories with
many write clocks, which it cannot map. The same cells kept sign-off's
mutant check from trying its survivors for equivalence. Commit ``e11f4e9``
declares the three as packed arrays, which are plain registers to every
reader. The bench, the port traces and the proofs passed unchanged. The rest
of r15's sign-off passed as far as it ran (slack 66 of 66 items, power,
electrical, LVS and DRC), and it was stopped to make room for r16.

r16: the layout of commit ``c97f6c0``
-------------------------------------

The packed arrays changed synthesis a little, and placement came out worse
(WNS -53.0 ps, against +14.2 ps in r15), but the tree and repair recovered
it. The table compares r13, the last layout without the new gates, with r16
and r17 (below). Figures are the flow's own.

==========================================  =========  =========  =========
Figure                                      r13        r16        r17
==========================================  =========  =========  =========
cells after synthesis                       91,422     84,046     84,046
cell area after synthesis (um2)             13,620.6   13,060.6   13,060.6
utilization as sized at the floorplan       61.8%      61.2%      61.2%
clock gates                                 34         247        247
clock tree buffers (``clkbuf_*``)           1,202      1,991      1,951
placement WNS, ``func`` SS                  -11.0 ps   -53.0 ps   -72.9 ps
final setup WNS, ``bist`` SS                +8.2 ps    +2.8 ps    +8.0 ps
final hold WNS, FF                          +12.0 ps   +10.2 ps   +11.1 ps
design area, final (um2)                    62,397     62,728     62,495
SLVT share of logic cells (check)           10.9%      6.3%       20.8%
``core_clk`` SS mean arrival, routed        329.4 ps   349.8 ps   386.4 ps
``core_clk`` SS spread, routed              37.8 ps    39.9 ps    44.6 ps
port register farthest from mean, SS        18.3 ps    21.9 ps    20.7 ps
port register farthest from mean, FF        14.0 ps    14.3 ps    16.4 ps
==========================================  =========  =========  =========

The 213 new gates each drive one short subtree, so the tree grew by 750 to
790 buffers and its mean insertion delay by 20 to 57 ps at SS. The gates are
moved to the centre of their registers before the tree is built
(``flow/cts.tcl``). The spread of the port registers' arrival, which the port
budgets depend on, stayed inside the 20 ps skew target at both corners,
although 1,372 of the 3,624 port registers, the ring entries, now sit behind
gates (design review G1).

r16's whole sign-off (``signoff run ... -D layout=build/r16 --record``)
passed every group that it reached, rtl, mutants, gatesim, slack (66 of 66),
power, IR drop, DRC and LVS among them, but failed one:

.. code-block:: text

   FAIL  electrical   9 of 19 items passed, 2091 s
           fail slew/func/SS: 396 pins over; worst
           u_passthru.stage2_q[1]$_DFF_P_/SE 0.5194 ns (at most 0.32)
           fail port_buffers: 1 ports meet logic with no buffer or pad
           between: pix_in_sof

A first-level buffer of the scan enable tree drove 33 loads along a chain
that runs east-west over the video registers, from x = 4.5 to 350.8 um. The
tree groups runs of flops along each chain by count alone, and the clock
gates were appended unsorted. The port buffer of ``pix_in_sof`` had been
taken away by rebuffering during repair. The run was stopped after these
results, before its routing and clock groups had reported.

r17: the layout of commit ``76f11cc``
-------------------------------------

Commit ``53fde39`` closes a first-level group of the scan enable tree where
the next load lies more than 40 um from the group's first, joins the clock
gates west to east in 40 um bands, and marks the nets between the ports and
their buffers do-not-touch, so that no repair removes a port buffer. The
first build of r17 then ended with the flow's own stop:

.. code-block:: text

   FAIL slack setup/func/SS: -0.95 ps
   FAIL slack setup/bist/SS: -1.11 ps

The worst paths ran from ``gyro_data`` into the integrator's sample
registers, through an input buffer and five hold buffers. The routed
repair had kept its second round at +6.35 ps on its quick extraction
(RCX-0911), 7.3 ps better than the final extraction. The routed repair now
aims at 15 ps, in a setting of its own (commit ``76f11cc``), and its first
round kept +11.5 ps. The route and later stages were then run again in the
same folder; the earlier stages do not read that setting. The final setup
slack is +8.0 ps. The repair used more SLVT cells than in r16 (20.8% of
logic cells against 6.3%, within the 25% limit), after a placement that
ended 20 ps worse.

Pin order and outline
---------------------

The floorplan now takes die and core from the settings and places the 307
west and 69 east pins in the listed order, south to north, on every fifth and
every 22nd M4 track of the band's pin range. ``make check-floorplan`` holds
the order. On a copy of the placed DEF with ``pix_in_data[7]`` and
``pix_in_data[8]`` swapped it fails with
``FAIL west pins in the specification's order``, and on r12's DEF, whose pins
the pin placer had ordered, it fails on order and layer on both edges. The
outline of r16 is the frozen one (die 378.162 x 252.720 um), and the
utilization as sized moved from 61.8% to 61.2% with the smaller netlist.

r18 rebuilt commit ``76f11cc`` in an empty build folder, from synthesis to
the final database. Its synthesized netlist, placed DEF, final DEF and final
netlist are identical to r17's (equal checksums), so r17 stands for a layout
built from that commit alone.

On r17 the project's own macro-input check failed, where it had passed on the
netlist of r16, which comes from the same synthesis:

.. code-block:: text

   u_rowbuf.g_row[0].g_col[0].u_bank.u_sram.u_macro/addr_in[3]: 2 test levels:
       remap26218 (OR2x2_ASAP7_75t_SL), remap26217 (AND2x2_ASAP7_75t_SL)
   FAIL macro inputs: 16 violations in build/checks17/6_final.v (4 s)

The setup repair after the clock tree rebuilt the BIST mux of address bit 3
into two cells, each with a test side input, and the rebuilt logic feeds the
16 slices of rows 0 to 3. The miss stands in ``signoff/pending``. Keeping repair off the
slices' BIST mux, for example by marking those cells do-not-touch after
synthesis, needs a new layout and was not run.

r17's whole sign-off
--------------------

The whole sign-off run on r17 (``signoff run ... -D layout=build/r17
--record``, 95 minutes with eight jobs) fixed the two failures of r16, but
the scan enable tree still breaks the slew limit at SS on 21 pins:

.. code-block:: text

   FAIL  electrical   16 of 19 items passed, 2278 s
           fail slew/func/SS: 21 pins over; worst rebuffer1557/A 0.3963 ns
           (at most 0.32), g_lane[3].u_lane.u_s7_gate.u_icg/SE 0.3958 ns
   PASS  slack        66 of 66 items passed, 2297 s
   SIGNOFF FAIL zunyite_sfa (not signed off): 27 passed; failed: electrical

The net is one first-level group of the scan enable tree, with nine clock
gates' test enables in lanes 2 and 3 over 56 x 30 um, which the setup repair
at placement had put behind an INVx1 (``rebuffer9``). The flow's own repair
reported no pin over its limits. The miss stands in ``signoff/pending``.
Making scan enable nets do-not-touch after the tree is built, as the port
nets now are, is the likely fix; it was not run.

==========================================  =========  =========
Sign-off figure                             r13        r17
==========================================  =========  =========
worst setup slack                           +9.2 ps    +7.9 ps
worst hold slack (FF)                       +11.9 ps   +10.3 ps
port-register skew                          17.5 ps    21.1 ps
clock slew                                  33.6 ps    34.7 ps
worst IR drop                               1.93%      1.78%
workload power at TT                        267.4 mW   259.7 mW
of it in the macros (estimate)              205.7 mW   205.7 mW
coverage, lines and branches                99.2/98.0  99.3/98.2
mutants caught, all and control             27/30,     28/30,
                                            19/20      20/20
==========================================  =========  =========

The clock gates took 7.7 mW (3%) off the workload power. Nearly all of it is
outside the macros, whose estimate stays at 205.7 mW, so the logic and clock
power fell from 61.7 to 54.1 mW.
