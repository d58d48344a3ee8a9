Release 1.3: the fix stage
==========================

Trial G14 (run record ECO of release 1.3) left release 1.3's layout 14.56 ps
short of setup at SS, on SRAM read paths into ``u_gather.tap_q``. Trial G16
mends it on G14's routed database with one more scripted stage,
``eco/eco_fix.tcl``, and run r33 is the whole sign-off run of the result.
G16's development runs started from G14's routed database as the ECO stage
wrote it at four threads (final DEF and netlist identical to the eight-thread
build); their figures are the flow's final stage on OpenROAD's extraction.

Cause
-----

The 13 failing ``core_clk`` endpoints began at four read registers. Each
drove, next to its one old load, either two new compare gates of the BIST
(``g_row[6].g_col[0]``'s ``rd_data[107]``, whose isolation buffer the repair
had taken out again) or an isolation buffer that the legalizer had set 11 to
16 um away, because the registers' rows are full. Against release 1.1's final
layout, on ``tap_q[48]``::

                          release 1.1            G14
   rd_data[64] QN load    1.56 fF, 41 ps slew    4.31 fF, 81 ps slew
   rd_data[64] QN delay   90.6 ps                113.5 ps
   tap_q[48] arrival      1004.9 ps              1032.9 ps (slack -13.87)

No held cell may be resized, so the loads must come off the registers' own
outputs. Every failing read register also drives a held buffer (or a pair of
inverters) towards its old load, which carries the same signal.

The stage
---------

The stage times the routed database on OpenROAD's extraction. For each path
under +2 ps, at each output of a held cell that also feeds new gates off the
path, it collects the outputs of held buffers and inverter pairs up to three
levels below and moves each new gate to one of them, where the gate's own
worst path keeps 5 ps after the later arrival. New cells on paths still under
+3 ps are then sized, and the router wires the changed nets. Cells other than
the patch's are dont_touch and locked throughout, and the stage stops if one
changed.

Which copy a gate takes mattered most:

========  ==========================================================  ============
Trial     Copy taken                                                  Setup at SS
========  ==========================================================  ============
G14       (none)                                                      -14.56 ps
G16a      first copy along the path; paths picked on the router's     -0.93 ps
          own extraction; 9 inputs moved
G16b      first copy off the path, else the last along it             -24.33 ps
G16       nearest copy off the path that meets setup, else the first  +0.27 ps
          along the path; paths picked on OpenROAD's extraction;
          7 inputs moved, one gate sized
========  ==========================================================  ============

In G16b the isolation buffer of ``rd_data[64]`` took the output of
``rebuffer28489``, which drives a 113 um wire to ``_125734_``; the branch
added 9 fF to that net (27.5 to 36.5 fF) and 26 ps to ``tap_q[48]``.

Two faults of the first versions showed in their own reports. Timed on the
router's own extraction, about 8% above OpenROAD's, the stage's worst paths
were held ones (``u_integrator.active_q[14]`` at -23.9 ps, +4.9 ps on
OpenROAD's), and sizing gained nothing. And the modes must read the first
SPEF a second time, as the final stage does: with the read after ``use_mode``
alone, G14 timed at -21.98 ps with 263 failing endpoints instead of -14.56 ps
with 14.

G16 moved the compare gates of ``rd_data[107]`` and five isolation buffers
(``rd_data[64]``, ``[52]``, ``[56]`` of ``g_row[7].g_col[0]``, ``rd_data[21]``
of ``g_row[4].g_col[1]``, and the buffer on the reset path to ``gyro_ready``)
and upsized one OR5 gate on the path into ``u_mbist.fail_q[21]``. The final
stage at four threads, as CI runs it::

   PASS slack setup/func/SS: 0.27 ps
   PASS slack setup/bist/SS: 0.27 ps
   PASS slack hold/func/FF: 11.90 ps

The worst endpoint is now ``gyro_ready`` (a held path from ``core_rst_n``),
then ``u_mbist.fail_q[7]`` (+2.13 ps), ``tap_q[146]`` (+3.47 ps) and
``tap_q[48]`` (+3.53 ps).

Run r33
-------

r33 was ``make signoff-1.3 SIGNOFF_ARGS=--record`` with four layout threads
in the working build folder, on commit ``ad8d1aa``. Release 1.0 and release
1.1 were already built there by the same scripts (release 1.1's checksums
matched), and the ECO stage's output was copied from G14's four-thread build,
so make ran the fix stage, the final stage, the GDS
and the hand-off views, then the sign-off command with eight jobs (2 h 43 min)::

   PASS  slack        66 of 66 items passed, 4290 s
   PASS  frozen       6 of 6 items passed, 947 s
   PASS  equiv        6 of 6 items passed, 1332 s
   FAIL  goals        6 of 8 items passed, 0 s
           fail cells_added: 1737 (at most 680)
           fail nets_rerouted: 10036 (at most 4000)
   SIGNOFF FAIL zunyite_sfa_eco2 (not signed off): 28 passed; failed: goals;
   not applicable: antenna, rebuilt, levels, faults, record

Sign-off reads +2.5 ps of setup at SS (the flow +0.27 ps) and +11.9 ps of
hold at FF; IR drop 1.76%, power 262.1 mW (estimates), 0 cells moved or
resized and 1,014 removed, 16 figures written to ``runs/signoff.csv``. Since
make stopped at the verdict, ``make eco2-checks`` and ``make eco2-equiv`` ran
after it on the same layout: every own check passed, and the equivalence
checker proved the final netlist equal to the reference netlist (EQUIVALENT,
exit 0, 64 s).

The size targets (1.5 times trial G9's 452 cells and 2,659 nets) were set
before the proofs showed G9's patch to be wrong. G12 (whole cones, 1,283
cells), G13 (rewires, 613 cells, -52.52 ps) and G14/G16 (isolation buffers,
1,737 cells) have missed them, so both rows stand in ``signoff/pending``
with their figures. They were added after r33; no sign-off run has ended in
``SIGNOFF OPEN`` with them yet, and r33 was not a fresh clone. A run of
``--only lock,frozen,goals`` on the same layout after they were added (its own
output folder) marked both items open; its goals group could not judge the
locked goals whose figures come from groups left out (``bench_pixels_per_cycle``,
``die_area_um2``), so it ended in FAIL as such a partial run must.

Not run: a release run, a fresh-clone rebuild of G16, and a CI run of this
change (the CI of ``bb828b3`` had failed on a race between its parallel jobs,
which ``17ef057`` mends).
