ECO of release 1.1: the BIST diagnosis register
================================================

Runs r23 (eleven ECO trials), r24 and r25 (whole sign-off runs) and r26 (the
release run) put ``BIST_DIAG`` into
release 1.0's routed database as an ECO (Specification, ECO of release 1.1).
Every trial started from release 1.0's final database, rebuilt on this
machine from ``c00a465``'s flow: its final DEF and netlist matched the
release run's checksums (``runs/release_1_0.md5``), and the ECO's make rule
checks them before each start. The trials ran from the working tree between
commits ``870264f`` and ``fd10153``; figures are the flow's final stage on
its own extraction, with eight threads.

The change
----------

The patch adds, per macro, a register of the lowest failing bit of its first
failing read with a 128-bit tree encoder in front, and a capture of the
first failure (macro, word, element, background) in the BIST controller, and
``BIST_DIAG`` on the register side. Synthesis of the patched RTL gives 98,268
cells against 84,046. ``eco/eco_patch.py`` took the cones of 486 new
registers and 26 changed register inputs (25 bits of ``hrdata_q`` and
``apply_pending_q``): 12,918 gates, after 424 gates were found in the layout,
and 164 dead gates of release 1.0 were removed.

.. code-block:: text

   eco: 13404 cells added, 26 register inputs moved to new cones
   eco: 164 dead gates removed
   eco: 486 registers stitched, chains of 1312/1369/1342/1312/1293/1290/1293/1304/
        1319/1303/1332/1323/1335/1342/1357/1304 (at most 1452)
   eco: start cells kept 123907, removed 164, resized or moved 0, lost 0

Trials
------

======  =================================================  ===========  ==========  ======
Trial   What changed                                       Setup SS ps  TNS ps      DRC
======  =================================================  ===========  ==========  ======
E1      first version, registers on the gated tree's       stopped      (no clock leaf left)
        leaves
E2      first-bit registers on the free clock              -200 *       -32,722 *   1,960
E3      expected-bit and check copies beside each macro;   -59.5 **     -1,015 **   0
        no leaves feeding clock gates; global routes
        before the repair; padding, density 0.70
E4      scan enable nets free while routed (three loops    -52.8        -1,009      0
        gone); the flow's final stage
E5      gates shared with the layout                       -33.8        -1,423      0
E6      free-clock leaves fed from leaves                  -154.3       -1,274      0
E7      as E5, diagnosis cleared from the registered       -132.7       -1,578      0
        accept, repair margin 20 ps
E8      failing bit a cycle later; free-clock leaves one   -27.2        -296        0
        buffer deeper, fed from branches
E9      two expected-bit copies per macro; untouched       -3.1         -7.2        0
        nets held through the repair; routing again
        where the router stops short
E10     only the first-bit registers one buffer deeper     (router did not close: 527 left)
E11     as E9, with new registers' names escaped and       -0.25        -0.25       0
        port inputs taken behind their input buffers
======  =================================================  ===========  ==========  ======

\* global route estimate. \*\* the router's quick extraction.

E2 put the first-bit registers on the nearest leaves of the free tree. The
paths from the read registers lost 50 ps to skew, since those registers sit
behind the banks' clock gates, and the leaves it took fed clock gates and
arrived early. The expected bits fanned out from one register to 4,096
exclusive ORs through ten buffers (330 ps). E4's worst path then ran from
``core_rst_n``: the patch had copied the reset synchroniser's bypass gate and
hung it on the raw reset, which slowed the raw reset's paths to
``gyro_ready`` and ``pix_out_valid`` by 40 ps. Sharing gates that compute the
same function on the same nets removed that copy (E5).

E6 fed the new free-clock leaves from existing leaves; the extra loads moved
the start cells' clocks and put about 150 of release 1.0's integrator and
gather endpoints under zero. E7 showed the macro select into the captured bit as the worst
path (fail bits to the failing bit through five levels across the die), and
E8 split it: the bit now follows a cycle later from the captured macro. E8
also let the repair on estimates put hold buffers on release 1.0's crossings,
one of which then missed its maximum delay by 1.2 ps; E9 holds the nets that
the patch did not touch through that repair.

E9 was the state of the whole sign-off run r24 (below). Its worst paths at
SS:

.. code-block:: text

   pix_in_valid -> u_integrator.sof_time_q[0]   -7.1 ps  (input budget from the mean arrival)
   gyro_data[32] -> u_integrator.omega_q[2][0]  -7.1 ps
   endpoints under zero: u_integrator 100, u_gather.tap_q 2, u_mbist.first_bit_q 2,
   u_rowbuf.ends_q 2

The port budgets count from the mean clock arrival at the registers, and the
new registers on leaves one buffer deeper raised it. E10 gave only the
first-bit registers the deeper leaves, and its routing did not close, so it
was not kept. The miss stands in ``signoff/pending``.

Before and after
----------------

==============================  ================  ==================
Figure                          Release 1.0 (r22)  ECO trial E9
==============================  ================  ==================
setup, SS                       +19.0 ps          -3.1 ps
hold, FF                        +11.9 ps          +11.9 ps
design area, utilization        62,722 um2, 66%   64,516 um2, 68%
router violations               0                 0
scan chains                     1,290 to 1,291    1,290 to 1,369
==============================  ================  ==================

r24: the whole sign-off of E9
-----------------------------

r24 ran ``make signoff SIGNOFF_ARGS=--record`` (eight threads, eight
sign-off jobs) in a fresh clone of ``cfa03cc`` with an empty build folder.
Release 1.0's final DEF and netlist equalled the release run's checksums, and
the ECO reproduced E9 exactly (final DEF MD5 850d7b48...). Sign-off passed
size, structure, design, bench, placement, crossings, coverage, frozen,
equiv, gatesim, grid, rtl, lvs, corners, macros, mutants and drc, and failed
three checks:

.. code-block:: text

   FAIL  parasitics  SS: 1481 of 141226 loaded nets have no or partial parasitics
                     (unrouted or open?): _000171_, _000311_, _000533_ ...
   FAIL  electrical  port_buffers: 12 ports meet logic with no buffer or pad between:
                     ahb_haddr[10], ahb_haddr[11], ahb_haddr[2] ...
   FAIL  slack       pending/*: nothing fails under the pending row zunyite_sfa_eco1:slack

Every one of the 1,481 nets touched a new register. The ECO had named them as
the reference netlist does, with bare brackets, where the flow's registers
carry escaped ones, and the DEF reader took ``g_compare[26]`` for a bus bit,
so those pins had no parasitics and the slack check, short of their wires,
found nothing failing. The 12 ports fed copies of the read decode directly,
since a port was a cone leaf. Commit ``df7da5b`` escapes the names and takes
a port behind its input buffer. E11 is that state: routed clean, -0.25 ps
at SS on one endpoint, frozen passed, the equivalence proof against the
reference netlist exited 0, and every own check passed (scan shift of
44,998 bits through 16 chains within 4.1% of the mean, gate-level BIST with
``BIST_DIAG`` 0, 0x8116284D, 0x8316284D and 0x8916284D, SLVT 10.7%).
Sign-off's parasitics, electrical and slack groups on E11 (six jobs): 3 of 3,
19 of 19 and 66 of 66 timing items passed, setup +3.8 ps and hold +11.9 ps;
the slack check failed only on the pending row, under which nothing failed,
and the row was removed. The flow's own extraction reads -0.25 ps on one
endpoint, so the flow's stop keeps a row under its own name. r24 ended in
``SIGNOFF FAIL zunyite_sfa_eco1 (not signed off): 23 passed; failed: power,
ir, parasitics, slack, electrical``, power and IR stopping on the same names
(``instance u_mbist.g_compare\[26\].local_even_q\[0\]$_DFF_P_:SI not
found``); routing, clocks, SDC, constrained, exceptions and goals passed.


r25: the whole sign-off of E11, and the record
----------------------------------------------

r25 ran ``make signoff SIGNOFF_ARGS=--record`` (eight threads, eight
sign-off jobs) in a fresh clone of ``56e4ac5`` under ``/var/cache`` with an
empty build folder and an empty HOME, from 22:14 to 00:07 UTC. Release 1.0's
final DEF and netlist equalled the release run's checksums again, and the
ECO reproduced E11: the same chains (1,290 to 1,375 flops), the same
-0.25 ps on the flow's own extraction, 164 gates removed and no start cell
moved or resized. The ECO's final DEF had MD5 583af3a1b4205a38f257213abb3d6181
and its netlist 2a7a6ff95ffd284c4761b16f29c84061. Sign-off's verdict:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  slack        66 of 66 items passed
   PASS  goals        8 of 8 items passed
   N/A   lock         there is no ../shared/lock, so nothing was compared
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS zunyite_sfa_eco1: 28 passed; not applicable: lock, antenna,
   rebuilt, levels, faults, record

The clone lay outside the project's parent folder, so the lock check had no
lock to compare; the release run below ran beside it. ``make eco-checks``
passed every check on the same layout (gate-level BIST with ``BIST_DIAG`` 0,
0x8116284D, 0x8316284D and 0x8916284D in 5,148 core cycles, pass-through two
cycles behind, scan shift of 44,998 bits through 16 chains within 4.1% of the
mean, SLVT 10.7%, utilization 68.1%, clock gating floors met), and ``make
eco-equiv`` proved the final netlist equal to the reference netlist (exit 0,
35 s). Sign-off's goals on the frozen figures:

.. code-block:: text

   cells_moved    0 (at most 0)
   cells_resized  0 (at most 0)
   cells_removed  164 (at most 164)
   cells_added    15926 (at most 20100)
   nets_rerouted  26362 (at most 28800)

Sign-off counts 15,926 cells added where the ECO's patch counts 13,404: the
difference is the ECO stage's own cells, the 99 new clock leaf buffers and
the buffers that its slew, setup and hold repair inserted (over 1,500 in its
log). Mutants 4 and 27 survived (the changes of release 1.0's mutants 3
and 24, whose proofs stand), and sign-off proved control mutant 93, the lost
reset of a macro's local check copy, equivalent; ``make eco-formal`` proves
the same for any value that copy takes in reset.

Before and after, sign-off's figures:

==============================  =================  =================
Figure                          Release 1.0 (r22)  Release 1.1 (r25)
==============================  =================  =================
setup, SS                       +19.0 ps           +3.8 ps
hold, FF                        +11.9 ps           +11.9 ps
timed endpoints                 138,944            141,860
cells after synthesis           84,046             98,268
placed cells                    116,735            132,497
cell area                       17,566 um2         19,358 um2
utilization                     66.2%              68.1%
wire length                     1.300 m            1.411 m
power, workload at TT           259.6 mW           262.0 mW
worst IR drop                   1.76% (12.3 mV)    1.76% (12.3 mV)
DRC, 198 of 988 windows         0                  0
rtl check, random points        291 of 66,755      289 of 68,213
mutants                         28/30, 20/20       28/30, 20/20
==============================  =================  =================

r26: the release run
--------------------

r26 ran ``make signoff`` with no arguments (the release bars, eight threads,
eight sign-off jobs) in a fresh clone of ``92418cf`` beside the project's
lock, with an empty build folder and an empty HOME, from 00:10 to 01:58 UTC.
``92418cf`` differs from r25's ``56e4ac5`` in the record that r25 wrote, the
runs table and the proof ``make eco-formal``, and in nothing that the build
reads. Release 1.0's final DEF and netlist equalled the release run's
checksums, and the ECO's final DEF and netlist equalled r25's (MD5
583af3a1b4205a38f257213abb3d6181 and 2a7a6ff95ffd284c4761b16f29c84061).

.. code-block:: text

   PASS  lock         1 of 1 items passed
   PASS  frozen       6 of 6 items passed
   PASS  slack        66 of 66 items passed
   PASS  goals        8 of 8 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS zunyite_sfa_eco1: 30 passed; not applicable: antenna,
   rebuilt, levels, faults

Every figure equalled r25's (table above). The hand-off read-back, ``make
eco-checks`` and ``make eco-equiv`` passed on the same layout, as in r25.
The annotated tag ``v1.1`` marks ``92418cf``.
