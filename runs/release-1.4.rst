Release 1.4: the 1.125 GHz grade
================================

Release 1.4 adds a second speed grade of the block, with ``clk`` at 888 ps
(1.125 GHz), built from release 1.3's RTL with the bridge fix in its
synthesis. The function, memories, outlines, floorplan, pins, power grid and
clock structure are those of release 1.3, which stays buildable and
unchanged. The grade has its own constraints, settings, build tree and
sign-off configurations (``rde_slice-1125``, ``rde_top-1125``).

First estimate
--------------

Release 1.3's routed layouts timed at 888 ps (grade-01) failed only port
paths: the top's scan ports in functional mode at their new 444 ps (worst
-14.9 ps at the top, -14.3 ps flat), ``host_valid`` into an ingress clock
gate's enable (-1.0 ps flat), and one register-file read in the slice
(-1.3 ps). The slice's loop kept +7.0 ps, its ports +13.6 ps, the top's own
logic +32.2 ps, and the paths across the boundary +75.6 ps. The grade was
therefore built with the same scripts and floorplan.

Main decisions of the plan
--------------------------

- Slice budgets stay at 60% of the period (533 ps), with 160 ps kept for the
  skew and derate between the trees, except three port groups that the
  builds showed need their own: ``eg_ready`` 433 ps (it gates the payload
  read without a register), ``scan_in`` 660 ps and ``scan_out`` 620 ps (the
  top's scan pins are timed at half the period at the south end of the arm).
- The top's input port buffers are SLVT ``BUFx4f``.
- The slice spreads at half density in the two bands where its channels'
  wires turn, and routes globally on congestion alone.
- The slice keeps the core frozen at RTL freeze, and its flow ends with an
  ECO stage on the routed database.

Each setting is off for the 1.0625 GHz grade (grade-02, grade-03).

Review
------

One reviewer, given only the requirements, the specification and the
grade's section, recomputed the budgets across the boundary at SS and FF
and worked each class of the estimate through the plan. The reviewer found
no serious fault and six minor ones (DR-33 to DR-38): the new input buffer's
delay was not stated, the faster buffers' cost to hold at FF was not stated,
two failing flat endpoints were not named, the reset chain at 888 ps is 13
edges rather than 12, the IR room was quoted from the other grade, and one
sentence named the wrong link. Each is answered in the section and covered
by a run.

Verdicts
--------

.. code-block:: text

   signoff run signoff/rde_slice_1125.toml -j 6 --record
   SIGNOFF PASS rde_slice-1125: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff run signoff/rde_top_1125.toml -j 8 --record
   SIGNOFF PASS rde_top-1125: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Flat timing of both levels passes at SS and FF: setup +29.7 ps at SS, hold
+17.7 ps at SS and +7.4 ps at FF, skew 80.1 ps at SS, tap spread 9.2 ps,
insertion at slice flops 429.6 ps. ``make checks-1125`` passed every target.

The 1.0625 GHz grade against the 1.125 GHz grade
-------------------------------------------------

Sign-off figures of each level (setup at SS, hold at FF, in ps), the
project's flat timing, and the flows' final stages for hold cells and SLVT.

==================================  ====================  ====================
Figure                              1.0625 GHz (1.3)      1.125 GHz (1.4)
==================================  ====================  ====================
period                              941 ps                888 ps
slice setup SS / hold SS / hold FF  +34.9 / +14.7 / +5.1  +16.9 / +33.8 / +8.8
top setup SS / hold SS / hold FF    +20.1 / +5.6 / +7.1   +30.4 / +19.4 / +7.7
flat setup, SS / FF                 +11.7 / +186.3        +29.7 / +135.0
flat hold, SS / FF                  +5.9 / +3.1           +17.7 / +7.4
skew, SS / FF                       83.7 / 65.6           80.1 / 60.3
insertion at slice flops, SS        448.4                 429.6
tap spread, SS                      2.1                   9.2
hold cells, slice / top             1.3% / 1.3%           1.9% / 0.8%
SLVT, slice / top                   7.7% / 9.3%           13.1% / 11.1%
IR drop, slice / top (estimate)     0.74% / 1.00%         0.78% / 1.17%
power, slice / block (estimate)     67.3 / 299.4 mW       69.9 / 311.7 mW
cells synthesized, slice / top      23,493 / 29,650       23,594 / 29,594
cells placed, slice / top           26,996 / 39,166       27,423 / 38,341
cell area, slice / top (um2)        4,285.6 / 8,078.4     4,348.1 / 8,016.6
DRC                                 0                     0
LVS                                 pass                  pass
==================================  ====================  ====================

The top's figures for release 1.3 are those after its ECO. Release 1.3's
slice figures come from release 1.1's layout, which 1.2 and 1.3 rebuild.
The grade's slice uses 13.1% SLVT and its top 11.1%, within the plan's 15%
at each level; the cause of the slice's rise from 8.7% in grade-02's build 5
was not traced.
