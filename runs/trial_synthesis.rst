Trial synthesis and the lane count
==================================

Run r01. The lane count is set from the first synthesis of the full RTL, as
finding R5 of the design review asks. The top was synthesised at the slow
corner with ``LANES`` set to 4, 5 and 6 (``make synth LANES=N``). The RTL,
constraints and synthesis script were those of commit ``5c64c7f``.

=====  =======  ================  ==========
LANES  Cells    Cell area (um2)   SLVT cells
=====  =======  ================  ==========
4      90,463   13,531            7.9%
5      110,407  16,331            10.1%
6      124,200  18,338            9.6%
=====  =======  ================  ==========

Only 4 to 6 lanes meet the throughput target, and the sign-off machine holds
about 110,000 synthesised cells in one level. Four lanes come nearest the
85,000-cell estimate, so ``LANES`` stays at 4. Five lanes sit right at the
machine's capacity and six are beyond it.

The workload run of the bench gives 3.90 output pixels per cycle at four
lanes, against the target of 3.5, so the fourth lane is not a bottleneck. Each
lane synthesises to about 12,300 to 13,400 cells. That is more than planned,
because every product is cut into 4-bit slices to fit 709.2 ps at SS.
