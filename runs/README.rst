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

``signoff.csv`` holds the figures of the last whole sign-off run, written by
the sign-off command itself.
