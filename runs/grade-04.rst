grade-04: the causes of the grade's tap spread and slice SLVT share
====================================================================

Two figures of the grade rose against release 1.3 without a known cause:
the H-tree's tap spread (2.1 to 9.2 ps at SS, flat) and the slice's SLVT
share (7.7% to 13.1%). Both stay inside their targets (15 ps and 28%). We
read them from the clean-checkout build of release 1.4, whose final DEFs
equal those of the record runs, and changed nothing.

Tap spread
----------

The top alone was timed at SS on its routed database and extracted wires,
with the slice's timing view, and the clock arrival read at each H-tree
buffer (late arrival, in ps):

==============================  ============  ============
Pin                             release 1.3   grade
==============================  ============  ============
root buffer output              182.3         156.1
north tap buffers' inputs       203.8, 203.9  177.4, 177.5
south tap buffers' inputs       202.2, 202.2  184.0, 184.0
slice clock pins, north         243.3, 243.0  218.0, 218.0
slice clock pins, south         241.3, 241.2  227.2, 226.8
==============================  ============  ============

The whole difference comes from the trunk net ``clk_htree_root_out``,
between the root buffer and the four tap buffers. The H-tree stage places
the buffers and leaves the trunk to the router under its non-default rule,
and the router jogs it between M7 tracks. Its routed length by branch,
summed from the final DEFs:

================  ======================  ======================
Branch and layer  release 1.3 (um)        grade (um)
================  ======================  ======================
north M7 / M6     85.6 / 15.0             87.7 / 15.9
north M5          2.5                     0.0
south M7 / M6     76.5 / 13.7             75.6 / 31.7
south M5          11.0                    12.1
================  ======================  ======================

In the grade the south branch carries 18 um more M6 in its jogs, so the
south taps see 6.6 ps more wire delay at SS. The H-tree stage balances the
taps on estimated wires (spread 0.6 ps there), so it does not see this. A
trunk drawn as fixed wires on its reserved tracks would remove the jogs; we
leave the tree as it stands, since the spread is within its target and the
flat hold and skew checks pass with it.

Slice SLVT share
----------------

SLVT cells counted in the slice's DEF after each stage (cells without taps,
fill and macros):

================  ======================  ======================
Stage             release 1.3             grade
================  ======================  ======================
placement         1,368 of 25,560 (5.4%)  1,592 of 25,561 (6.2%)
repair            1,948 (7.5%)            2,662 (10.2%)
clock tree        1,549 (5.8%)            2,387 (8.9%)
global route      2,068 (7.7%)            3,600 (13.1%)
ECO stage         (none)                  3,597 (13.1%)
================  ======================  ======================

The rise is at the global-route stage. There the setup repair found two
endpoints inside its 5 ps margin (``u_slot_pool.free_slot[0]`` at 2.9 ps
below the margin), and the repair, which sizes every cell together once an
endpoint fails, resized 2,149 cells, 1,548 of them by Vt. Most of these lie
on paths that had met. The repair can be held to the failing paths' cells,
which would keep the share near the clock-tree stage's 8.9%; we did not
rebuild with it, since 13.1% is inside both the plan's 15% and the
specification's 28%.

Not run
-------

No build with a fixed trunk or with the narrower repair was made, so their
effect is not measured.
