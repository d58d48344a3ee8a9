First pass to GDS and the first whole sign-off run
==================================================

Run r02 took the full-size design from the RTL to GDS at commit ``b7dbda7``
(8 threads) and ran the whole sign-off on it, in every mode and group. The
flow itself took about six minutes: synthesis 10 s, placement 37 s, clock
trees and repair 75 s, global routing and repair 63 s, detailed routing and
repair 79 s, final views 32 s, GDS 2 minutes. The sign-off run took 108
minutes, partly beside other jobs.

The flow's own figures:

============================  ==========  ==========  ==========
Stage                         Setup, SS   Hold, FF    Area (um2)
============================  ==========  ==========  ==========
placement (func)              -54.70 ps               61,532
clock trees, repaired         +1.64 ps    +9.97 ps    61,990
global route, before repair   -36.42 ps   -16.40 ps
global route, repaired        +7.97 ps    +10.03 ps   62,247
detailed route, extracted     +5.33 ps    +9.98 ps    62,319
============================  ==========  ==========  ==========

Global routing ended 1,495 tracks over the adjusted capacity on 1,412 gcell
edges (0.3% of the die above 100%), with free tracks on every edge, and the
router finished with no violation. The placed slack missed the -35 ps that
placement is held to; run r03 deals with that.

The sign-off verdict was ``SIGNOFF FAIL``, with 25 checks passed and three
failed:

.. code-block:: text

   FAIL  structure    3 of 6 items passed
         fail latch: 5 latches not listed under [[allow]] what = "latch": scan_lockup_5, ...
         fail constant_output: 2 constant outputs not listed ...: ahb_hreadyout, ahb_hresp
         fail unread_input: 6 unread inputs not listed ...: ahb_haddr[0], ahb_haddr[1], ahb_hsize[0] ...
   FAIL  crossings    2 of 4 items passed
         fail unlisted/func: 1266 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to ...
   FAIL  drc          3 of 5 items passed
         fail rule/M6.W.2: 193 of 'Max. vertical width of M6 : 640nm' ...
         fail rule/M7.W.2: 5638 of 'Max. horizontal width of M7 : 640nm' ...
   PASS  slack        66 of 66 items passed
   PASS  clocks       24 of 24 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed

Signed-off figures of r02: setup slack +8.8 ps, hold slack +9.9 ps, power
266.9 mW on the workload, IR drop 1.75% on VDD and 1.97% on VSS against the
2% limit.

Causes and fixes:

- Structure: the lockup latches of the scan chains, the two AHB outputs that
  are constant by design (zero wait states, OKAY) and the AHB address and size
  bits that word access leaves unread. Each is now listed with its reason in
  the sign-off configuration.
- Crossings: the handshake flags, the two reset synchronisers, three held-data
  crossings and the raw core reset had no entry. Each now has its scheme and
  reason (commit ``1e48ad8``).
- DRC: the power grid's stacked vias from the M2 rails to the M9 straps, and
  from the macros' M5 straps to M8, spanned the full 1.6 um strap width, and
  their pads on M6 and M7 broke the 0.64 um maximum width rules. The stacks now
  have five cuts across (0.51 um pads), commit ``6686822``; run r05 checks the
  drop again, since fewer cuts raise the stack's resistance.

The sign-off ran the DRC deck on 198 of the die's 988 windows, as it does by
default, so markers in the other windows were not seen in this run.
