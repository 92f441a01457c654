grade-03: frozen slice outline, routed-slice ECO, and the grade's sign-off
==========================================================================

The first whole sign-off run of the grade's slice (``--record``) on the
layout of grade-02's build 5 passed every check but one:

.. code-block:: text

   FAIL  goals        0 of 1 items passed
           fail die_area_um2: 20586 (at most 20578)
   SIGNOFF FAIL rde_slice-1125 (not signed off): 27 passed; failed: goals

The slice's floorplan stage sizes the core from the synthesized netlist.
The grade's synthesis came to 3,532.0 um2 of cells against 3,519.8 um2 at
941 ps, so the core grew to 123.660 x 160.920 um and the die to
125.820 x 163.616 um, 0.054 um wider than the outline frozen at RTL freeze.
The grade now sets the frozen core (123.606 x 160.650 um, so the die is
125.766 x 163.616 um) instead of sizing it; utilization at the floorplan is
then 54.0%.

On the frozen outline the slice routed at +16.7 ps of setup at SS and
-1.1 ps of hold at FF, from ``scan_in[2]`` to the first flop of its chain
(``u_dest_pipe.l_seq[1]``, SI), a path of one port buffer whose capture
clock arrives 18 ps after the port's reference. The grade's slice flow now
ends with a scripted ECO stage on the routed database (``flow/slice/eco.tcl``,
``FLOW_SLICE_ECO``): extraction as sign-off extracts, setup and hold repair
at the global-route stage's margins, incremental global route and detailed
route of the changed nets. It found 3 hold endpoints, inserted 10 hold
buffers and resized 4 cells; the routed slice then had no DRC.

The top was built again on the new slice views. Its tap spread grew from
2.3 ps to 8.6 ps at SS (the south taps later), within the 15 ps target.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice, build 5 (grade-02)
     - Slice, frozen outline and ECO
   * - die
     - 125.820 x 163.616 um
     - 125.766 x 163.616 um
   * - setup, SS (flow)
     - +23.2 ps
     - +16.7 ps
   * - hold, SS / FF (flow)
     - +19.7 / +4.3 ps
     - +33.7 / +10.2 ps
   * - skew, SS / FF
     - 66.9 / 38.5 ps
     - 67.7 / 39.1 ps
   * - SLVT
     - 8.7%
     - 13.1%
   * - hold cells
     - 1.9% of area
     - 1.9% of area

Sign-off of the slice, whole, with ``--record``:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           drop/VDD: 0.77657 % (at most 1)
   PASS  mutants      29 of 30 caught; control 19 of 20
   PASS  coverage     lines 99.697 %, branches 98.962 %
   PASS  drc, lvs, equiv, crossings, clocks, electrical, gatesim, ...
   SIGNOFF PASS rde_slice-1125: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: synth_cells=23594 die_area_um2=20577 cell_area_um2=4348.1 power_mw=69.933
            period_ns=0.888 setup_slack_ns=0.016942 hold_slack_ns=0.008771

The slice's control survivor is mutant 98 of the default draw, as at
941 ps, which ``make prove-slice-98`` answers.

Sign-off of the top on that slice, whole, with ``--record`` (the slice's
whole run had judged its GDS first):

.. code-block:: text

   PASS  slack, corners, clocks, electrical, crossings, equiv, lvs, routing, ...
   PASS  ir           drop/VDD: 1.1726 % (at most 2), drop/VSS: 1.1033 %
   PASS  mutants      30 of 30 caught; control 18 of 20
   PASS  drc          0 violations
   PASS  levels       rde_slice: build/signoff/rde_slice-1125/report.json says PASS
   PASS  goals        die_area_um2 99628 (at most 99628), beats 1000, latency 10
   SIGNOFF PASS rde_top-1125: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: synth_cells=29594 cell_area_um2=8016.6 power_mw=311.7 period_ns=0.888
            setup_slack_ns=0.030375 hold_slack_ns=0.007709

The control survivors of the default draw are the same as at 941 ps: top 99
and 108, slice 98, and slice 21 among all mutants. ``make checks-1125``
(every target of ``make checks`` in the grade's tree, 35 minutes) passed,
``make prove-slice-98``, ``make reread-mutant`` and ``make counter-carry``
among them.

Flat timing of both levels (``make flat-timing`` in the grade's tree):

.. code-block:: text

   CHECK setup_wns_SS          29.7  >=   0.0  PASS
   CHECK hold_wns_SS           17.7  >=   0.0  PASS
   CHECK hold_wns_FF            7.4  >=   0.0  PASS
   CHECK tap_spread_SS          9.2  <=  15.0  PASS
   CHECK slice_insertion_SS   429.6  <= 595.0  PASS
   CHECK skew_SS               80.1  <= 100.0  PASS
   CHECK skew_FF               60.3  <= 100.0  PASS

The hand-off of the grade (``make handoff-1125``) read back every SDC; the
least read-back slack is +16.94 ps setup (slice, ``func``, SS) and +7.71 ps
hold (top, ``func``, FF).

Left unchecked in this run: the tap spread's rise from 2 to 9 ps was not
traced to its cause. The top's H-tree stage balances the taps on estimated
wires, and the routed figure stays within the 15 ps target. grade-04 later
traced it to the routed trunk.
