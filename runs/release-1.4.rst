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

Clean checkout
--------------

A clone of ``f4edd41`` with an empty ``build/`` ran ``make signoff-1125``
and then ``make handoff-1125`` (2 h 16 min), beside ``make signoff`` of
release 1.3 in the same clone (1 h 51 min):

.. code-block:: text

   SIGNOFF PASS rde_slice-1125: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rde_top-1125: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   CHECK setup_wns_SS    29.7  >=  0.0  PASS
   CHECK hold_wns_SS     17.7  >=  0.0  PASS
   CHECK setup_wns_FF   135.0  >=  0.0  PASS
   CHECK hold_wns_FF      7.4  >=  0.0  PASS
   CHECKS PASSED

The grade's final DEFs equal those of the record runs (slice
``eaec70802b09c3b1...``, top ``e9a4bb9741bad46e...``), and the hand-off
read back every SDC with the record's least slacks, +16.94 ps setup (slice,
``func``, SS) and +7.71 ps hold (top, ``func``, FF). Each level's timing
views are written in one session a corner, so the fast views carry the fast
corner's clock-to-output and the top's hold is judged on them.

Release 1.3 rebuilt to the DEFs that its record names (slice
``b66d2a567b65bb0e...``, frozen top ``838fe85261f53e2b...``, top after the
ECO ``554d865ab0a6fa15...``), and both its levels passed under
``--release`` (``rde_slice`` 29 passed, ``rde_top-eco`` 31 passed) with its
flat timing (setup +11.7 ps at SS, hold +5.9 ps at SS and +3.1 ps at FF).
``make eco-checks`` failed there, in seven checks of the scan shift and the
four-state reset:

.. code-block:: text

   SCAN CHAINS FAIL rde_slice: [Errno 2] No such file or directory: 'build/rde_slice/pnr/placed.v'
   CHECKS FAILED: scan-shift-slice scan-shift-top xreset-top-netlist xreset-slice scan-shift-fails scan-shift-top-fails xreset-slice-fails
   ECO CHECKS FAILED: checks

The mended ECO checks hold the slice's placed netlist so that no check
builds it in the ECO's tree, but ``make signoff`` builds it for no other
step, so in a clean checkout it was missing. Commit ``3a22c86`` makes the
held slice files before the ECO's tree is entered. A second clone, of
``3a22c86``, then ran ``make signoff`` again:

.. code-block:: text

   SIGNOFF PASS rde_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rde_top-eco: 31 passed; not applicable: antenna, rebuilt, faults
   CHECK setup_wns_SS    11.7  >=  0.0  PASS
   CHECK hold_wns_SS      5.9  >=  0.0  PASS
   CHECK hold_wns_FF      3.1  >=  0.0  PASS
   CHECKS PASSED
   ECO CHECKS PASSED

It took 2 h 2 min, and the three DEFs, hashed after the checks, again equal
the record's (``b66d2a567b65bb0e...``, ``838fe85261f53e2b...``,
``554d865ab0a6fa15...``), so no check wrote over the ECO's database.

The change touches only the ECO's checks, which the grade does not use, so
the grade's clean-checkout run above stands for ``3a22c86`` as well.

``make estimate-1125`` ran through make in the first clone on release 1.3's
rebuilt layouts and repeated grade-01's figures, but for the slice's ports,
which the later per-port budgets now fail by up to 12.4 ps (grade-01).

``make cell-counts`` ran on the grade in the same clone (with its failing
case): 23,594 and 29,594 cells synthesized, 27,423 and 38,341 placed, and
148,033 placed in the block, taps, fill and macros aside. The top's 817
hold cells take 0.81% of its cell area, 190 of them on the host input port.

CI passed on ``3a22c86`` from a clone with an empty ``HOME`` in 19 min 57 s,
beside the second clone's run, with the grade's ``--only lock,design`` runs
and ``make early-slice-1125``.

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
at each level. The slice's share rises at the global-route stage, whose
setup repair resized 2,149 cells (1,548 by Vt) to mend two endpoints inside
its margin, and the tap spread comes from the router's jogs in the south
branch of the H-tree's trunk (grade-04). Neither was changed.

What was not run
----------------

- Only the default mutant draw ran on the grade's configurations; the
  further seeds were drawn on release 1.2 alone.
- The drc check drew 45 of the slice's 221 windows and 210 of the top's
  1,050 in each whole run; the others were not checked.
- No build tested a trunk drawn as fixed wires or a setup repair held to
  the failing paths' cells (grade-04).
- No chip-level session read the grade's hand-off views.
- DR-29 to DR-32 stay as release 1.3 left them, and the five survivors of
  release 1.2 that have no finished answer stay in ``signoff/pending``.
- The bridge proofs assume 2 or 3 ``clk`` edges per ``hclk`` cycle, which
  still holds at 888 ps (2.82).
