release-1: make signoff from a clean checkout
=============================================

``make signoff`` ran in a fresh clone of commit ``9466712`` with an empty
``build/``: both levels from RTL to GDS, ``signoff run`` on the slice and
then on the top (``-j 4`` each), flat timing, its bad-input run, and the
project's own checks.

The rebuilt final DEFs are identical to those of slice-12 and top-19
(sha256 ``21a10fb6de29fd2e...`` for the slice and ``2bf3d75eec86a875...``
for the top), so the layouts, the GDS contents and the figures of those runs
stand for this commit.

.. code-block:: text

   SIGNOFF PASS rde_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS rde_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Flat timing then passed at SS and FF (setup +3.8 ps, hold +8.6 ps at SS
and +8.1 ps at FF, skew 80.2 and 54.4 ps), its bad-input run failed as it
must on a cut slice SPEF, and ``make checks`` gave CHECKS PASSED. The whole
target took 102 minutes and ended with status 0.

The bench gained the fast-retransmission checks after this commit
(``7875eac``). Its bench, coverage and mutant checks at both levels passed
in CI from a fresh clone of ``d7f8704`` (13 minutes); the layout does not
depend on the bench.
