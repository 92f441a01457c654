top-16: whole sign-off after the reset bypass and the slice's pin pieces
=======================================================================

The top of top-15 with the reset bypass as kit cells, the slice's supply
pins cut at the top's M7 joins, the abstract's pin tracks closed up to the
pins, and the ECO's margins. The flow's final stage read setup +14.9 ps,
hold +7.9 ps and hold cells at 9.3% of cell area, with no router violation.

.. code-block:: text

   signoff run signoff/rde_top.toml -j 8 --record
   PASS  crossings, electrical, lvs     (their top-15 items now pass)
   OPEN  slack        setup/func/SS -0.000745 ns, scan_in[4] to u_slice_0/scan_in[4]
   FAIL  routing      rules/Lef58EolKeepOut/M4 3880, rules/Lef58EolKeepOut/M6 3880
   OPEN  drc          rule/V0.M1.AUX.3: 2 in the arm
   ERROR power, ir, levels   no file build/signoff/rde_slice/report.json
   SIGNOFF FAIL rde_top (not signed off): 20 passed

- The reset crossing, the port buffers and the LVS shorts pass, so their
  pending rows are gone.
- power, ir and levels did not run: the slice's own whole run (slice-12,
  SIGNOFF PASS) was emptying its folder at the time. This was a fault of the
  schedule, not of the design, and the three checks must be run again alone.
- The fresh router check finds an end-of-line keep-out fault at every slice
  pin on M4 and M6, between the top's wire ending on the pin and the
  abstract's track strip that now reaches the pin. The flow's own router
  reported none.
- Flat timing at SS read skew 102.6 ps against 100 ps; the FF corner was not
  reached.

Not done: a repeat of power, ir and levels; the abstract fix for the
keep-out faults; flat timing at FF. Figures that pass through a macro rest on
typical-only views and are estimates.
