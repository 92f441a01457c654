top-13: the top's first whole sign-off run
==========================================

The whole run on the final state of top-12, with the slices by their routed
views:

.. code-block:: text

   signoff run signoff/rde_top.toml -j 4
   OPEN  slack        41 of 42 items passed   setup/func/SS -14.2 ps, scan_in[3] to u_slice_0/scan_in[3]
   OPEN  electrical   12 of 13 items passed   port_buffers: 15 host_data inputs
   OPEN  lvs          6 of 7 items passed     shorts: 12
   OPEN  crossings    9 of 10 items passed    reset/rst_n: 535 registers taken as first stages
   FAIL  ir           0 of 2 items passed     drop/VDD 19.449 %, drop/VSS 18.424 % (at most 2)
   FAIL  drc          3 of 10 items passed    1,608 markers on M4, M5, M6, V0 and V4 at the slices' edges
   FAIL  levels       0 of 1 items passed     build/signoff/rde_slice-full2/report.json says FAIL
   ERROR record       0 of 1 items passed     runs/signoff.csv has no row for rde_top
   SIGNOFF FAIL rde_top (not signed off): 22 passed; failed: ir, drc, levels, record;
                open: crossings, lvs, slack, electrical

Twenty-two checks pass, among them clocks (skew 52.5 ps, latency 370 ps, port
skew 26.8 ps, clock slew 25.6 ps), the gate-level runs, coverage (99.8% lines,
99.2% branches), mutants, routing, equivalence with the RTL, sdc, constrained
and exceptions.

Diagnosis
---------

- **IR drop.** The worst points lie inside the east slices, 136 mV below the
  supply. The block draws 300 mW (an estimate: the slices count with the
  67.3 mW of their own runs, and the macros with their typical views) on
  0.0996 mm2, about 3 W/mm2. The mesh above the slices is 1.6 um straps on M8
  and M9 at a 21.6 um pitch, about 7% of each layer, and each rail has 21 feed
  points on the 50 um bump grid. Both the straps' share and the feed points
  are far below what that density needs.
- **DRC and LVS.** Every marker and the shorts lie along the slices'
  arm-facing edges (x = 126.8 and 165.2 um). The slice abstract closes M1 to
  M3 to the edge but leaves M4 and M5 open there, because the mirrored copies'
  M4 pins sit 0.008 um off the die's tracks (top-07), and the top's wires
  come too close to the slice's own metal in that strip.
- **levels.** The check read the slice's second whole run, made while the
  bench was being changed. The slice's next run (slice-10) passes, and
  ``signoff/rde_top.toml`` now names its report.
- **record.** The top's figures have not been recorded yet.

Not done in this run: any fix. The items stand in ``signoff/pending`` with
these figures. All figures rest on the typical-only SRAM views where they
pass through a macro, and are estimates there.
