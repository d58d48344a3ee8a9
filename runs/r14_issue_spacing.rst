Exact issue spacing in the roll run
===================================

Run r14 ran the function checks alone (``signoff run ... --only
lock,design,bench,gatesim,coverage,mutants``) on commit ``8912920``, with the
routed layout of r13 for the gate-level runs. It followed the whole sign-off
run r13, in which mutants 3, 25, 28 and 92 survived.

Mutant 28 drops the join of two lanes two rows apart when the upper lane is
on the clamped row ``yhi``. Output data stays the same and groups only take
more issue cycles, so words come later. The roll run checked the spacing of
words only as a lower bound, and its frames never gave the distance. The
roll case gained two pure-roll frames that give it in 35 groups, and the
roll run now checks, within a row and while no input word has been accepted
and ``pix_out_ready`` has been high for 32 cycles, that each word follows the
one before after exactly its group's issue cycles. A copy of ``issue.hex``
with one group's 2 lowered to 1 made the run fail.

.. code-block:: text

   PASS  bench        14 of 14 items passed, 84 s
   PASS  coverage     3 of 3 items passed, 101 s
   PASS  mutants      2 of 2 items passed, 261 s
   PASS  gatesim      20 of 20 items passed, 405 s

====================================  ===========  ===========
Figure                                r13          r14
====================================  ===========  ===========
mutants caught, all                   27 of 30     28 of 30
mutants caught, control               19 of 20     19 of 20
lines covered                         99.2%        99.2%
branches covered                      98.0%        98.0%
roll run, words with exact spacing    (no check)   23,900
ten bench runs together               4.4 s        5.6 s
====================================  ===========  ===========

Mutants 3, 25 and 92 still survive. The verification document, section
Coverage and mutants, gives the reading of each.
