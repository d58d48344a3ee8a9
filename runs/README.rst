Runs
====

``runs.csv`` holds one row for each stage of a run that decided something.
Slacks are the flow's own figures in ps (its extraction and timer), taken in
``func`` and ``bist`` at SS for setup and at FF for hold. The overflow is
global routing's, after repair, counted against the capacity that the layer
adjustments leave; every run so far had free tracks on every edge. The router
DRC count is that of detailed routing's last iteration. The area is the
flow's design area, macros included (the synthesis rows give logic cells
only), and the utilization is that area over the core. Each row names the
record that explains it.

The overflow is left empty on the synthesis and placement rows, which come
before global routing, and on the final rows of r02 and r04, whose figure
stands on their global route row. The other empty cells (r03, r06, r09 to r17
and r19) have no figure because the global-route log of that run is not kept
on this machine, and r17's was overwritten in its build folder by a later
rebuild. The figures of r20 to r22 come from each run's own log. They agree
because r21 and r22 rebuilt r20's global-route DEF exactly (equal checksums).

``signoff.csv`` holds the figures of the last whole sign-off run, written by
the sign-off command itself.

``release_1_0.md5`` and ``release_1_1.md5`` hold the checksums of the final
DEF and netlist of each release's layout, as its release run wrote them. An
ECO's make rule checks its start against the previous release's file.
