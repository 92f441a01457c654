top-15: the top on the new mesh, slices on track, port buffers kept
===================================================================

The top was built again with the slice of slice-11, the mesh and bumps of
top-14, and reset synchronizers that clear only their first flop. Three
layouts came before the one that was signed:

- The first left three knots in detailed routing in the middle of the arm
  (two M4 end-of-line faults and one M5 short); a second pass on its wires
  closed them, and the stage now runs up to two more passes when any are
  left.
- With the port nets held, setup repair moved the scan inputs' buffers
  177 um from their pins, which left the held port nets unbuffered
  (scan_in[8] to u_slice_1, -28.0 ps). The port buffers are now held too.
- Held where ``buffer_ports`` puts them, the 1,100 buffers of the side pins
  stood in the arm's first column beside the slices' pins; global routing
  left an overflow of 3,843 there and detailed routing still had 1,223 faults
  after nine passes, so the run was stopped. Those buffers now go to their
  logic before the repairs, and the overflow fell to 182, which detailed
  routing closed.

The routed top then had setup +5.0 ps at SS, hold +3.7 ps at FF and hold
cells at 8.2% of cell area in the flow's own timing, and flat timing of both
levels passed at both corners (setup +5.0 ps, hold +2.6 ps, tap spread
1.5 ps, slice insertion 410.5 ps, skew 89.4 ps at SS).

.. code-block:: text

   signoff run signoff/rde_top.toml -j 8
   OPEN  crossings    9 of 10    reset/rst_n: rst_n to slice_reset_n[0] ... and 537 more
   FAIL  electrical   11 of 14   slew/func/SS: max_length11055/Y 0.322 ns (at most 0.32);
                                 pending/port_buffers: nothing fails, remove the row
   FAIL  slack        37 of 42   hold/func/SS -0.003949 ns, host_data[359] to u_host_ingress.skid_data[359];
                                 setup/func/SS -0.004602 ns, mac_ready to u_peer_table.u_peer_mem_1/addr_in[0]
   OPEN  lvs          6 of 7     shorts: _16980_ to host_data[46], _15339_ to net10589
   OPEN  ir           0 of 2     drop/VDD 3.0397 %, drop/VSS 8.3723 % (at most 2)
   OPEN  drc          3 of 5     rule/M6.S.2: 8 at the south-west slice's edge;
                                 rule/V0.M1.AUX.3: 3 in the arm
   PASS  levels, clocks, routing, gatesim, mutants, coverage, equiv, rtl, sdc ...
   SIGNOFF FAIL rde_top (not signed off): 23 passed; failed: slack, electrical;
                open: crossings, ir, drc, lvs, record

Against top-13 the DRC markers fell from 1,608 to 11, the LVS shorts from 12
to 2, the IR drop from 19.4% to 3.0% on VDD, and the port buffers and the
north slices' scan setup passed.

Diagnosis and fixes
-------------------

- **Crossings.** The reset pin still reached every register behind the
  synchronizer, through its test-mode bypass: synthesis had built the bypass
  as a consensus OA222, in which ``test_mode`` at 0 does not cut the pin's
  arc. The bypass is now an AO22 and an inverter of the kit, instanced in the
  synchronizer, as the clock gate is.
- **IR drop.** The sign-off command's analysis feeds a block's supply pin at
  the centre of each pin shape. The slice's supply pins were whole M6 straps,
  so each strap drew its current at the slice's centre line, where VDD had an
  M7 join 0.8 um away and VSS none nearer than 4.6 um; along the one-track M6
  strap that cost 58 mV on VSS. The slice's pins are now cut into pieces
  between the top's M7 joins, and the top's joins sit at each piece's centre
  (VSS at 3.483 + 10.8 k um, VDD 5.4 um further, from the slice's origin).
  The same analysis on the next layout read 0.13% on both rails with the
  slices as the loads.
- **LVS and the M6 markers.** Both shorts and the M6 markers lie where the
  top's M6 wires entered the stretch of a slice pin's track between the end
  of the abstract's M6 obstruction and the pin. The abstract now closes every
  slice track on M4 and M6 up to its pin, or to the edge where it has none.
- **Slack and slew.** Sign-off's extraction read the worst port hold 7.6 ps,
  the worst setup 9.6 ps and one slew 2 ps worse than the flow's final stage;
  the routed ECO now repairs with 8 ps of hold margin, 10 ps of setup margin
  and a 20% slew margin.
- **V0.M1.AUX.3.** Three vias of the router on M1 in the arm; not yet
  diagnosed.

The figures rest on the typical-only macro views where they pass through a
macro, and on the slices' own power, and are estimates there.
