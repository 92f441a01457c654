top-18: whole sign-off with the keep-out fixed
==============================================

The layout of top-17 with every output port driven by a BUFx4 (322 port
drivers were weaker) and the ECO's removal of surplus hold buffers on setup
paths (10 removed, each with 24 to 51 ps of hold slack left). The flow's
final stage read setup +9.7 ps, hold +8.1 ps and hold cells at 8.3% of cell
area, with no router violation.

.. code-block:: text

   signoff run signoff/rde_top.toml -j 8 --record
   PASS  routing, power, ir, levels, lvs, gatesim, mutants, coverage, clocks, crossings, ...
   FAIL  slack        hold/func/SS: -0.017082 ns, host_data[371] to u_host_ingress.skid_data[371]$_DFF_P_/D;
                      6 of 31681 endpoints miss (TT -0.009101 ns, FF -0.00375 ns; shift alike)
   FAIL  electrical   slew/func/SS: 3 pins over; worst u_egress_merge.u_north.g_entry[1].beat[360]$_DFF_P_/D
                      0.3661 ns (at most 0.32)
   OPEN  drc          rule/V0.M1.AUX.3: 1 at (156.14, 329.53) in rde_top
   SIGNOFF FAIL rde_top (not signed off): 26 passed; failed: slack, electrical; open: drc

- The end-of-line rows, the scan port's setup, power, IR drop and levels all
  pass. IR drop reads 0.84% on VDD and 1.08% on VSS over the 1,650 bump pads
  of each rail, with each slice drawing the 67.32 mW of its own run and
  300.15 mW in all (an estimate, since the SRAMs' power views are typical
  only). Setup is +22.9 ps.
- The hold misses are all at input ports. The flow's session read the same
  path at +16.8 ps. Its input buffer took 64.5 ps in the flow and 28.3 ps in
  sign-off, because the port net that crosses the slice had 34.2 fF in the
  flow's extraction and 16.9 fF in sign-off's. The place-and-route tool's
  extraction doubles the capacitance of wires over the slices.
- OpenROAD, run on the DEF with the kit's extraction rules and the cut
  resistances that sign-off sets, gave 16.9 fF on that net, exactly
  sign-off's figure.
- The DRC marker lies on a cell's V0 over which the router has drawn two
  M1 pieces of the cut's own width. The cause was not found further.

Flat timing read setup -6.0 ps (slice scan outputs to ``scan_out``) and hold
-6.1 ps (``ack_data`` at SS, ``scan_in`` at FF), all on port paths. Flat,
the SDC's ``at_mean_arrival`` takes the mean over the slices' registers as
well, and the reference register's early arrival at FF came out 27 ps
earlier than over the top's own registers. The top's sign-off times the
slices by their views, so its mean covers the top's registers alone. The
flat script now times the ports against the top register nearest that mean,
and then read setup -1.6 ps and hold -1.7 ps at SS and passed at FF.

Fixes for the next run: the ECO and the final reports read the routed
stage's parasitics extracted as sign-off extracts them
(``flow/common/extract.tcl``), and so do the slice's timing views and the
flat timing of both levels.
