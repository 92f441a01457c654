top-05: current RTL, and the repair kept to synthesis' cells
============================================================

The top's RTL changed after top-04 (the host port's two copies became a head
and a skid register). Synthesis now gives 29,765 standard cells, 15,032 of
them registers, and 5,841 um2; the arm widens to 38.286 um and the die to
292.1 x 341.3 um.

On that netlist the placement missed by 45.4 ps, on
``host_data[42]`` to ``u_host_ingress.head_data[42]``:

.. code-block:: text

   470.0  470.0 ^ input external delay
   205.1  711.9 ^ load_slew5756/Y (HB1xp67_ASAP7_75t_R)
   112.7  875.7 ^ _40993_/Y (AO32x1_ASAP7_75t_R)
  -45.4  slack (VIOLATED)

The repair had put a weak xp buffer on a port with 29 fF of wire across the
slice.  Synthesis bars the xp cells, but the layout stages did not, so
``flow/top/views.tcl`` now sets the same ``set_dont_use`` for every stage.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Cells
     - Cell area (um2)
   * - top-05, xp cells free
     - -45.4
     - -49.3
     - +9.6
     - 36,074
     - 7,346.5
   * - top-05, xp cells barred
     - -1.6
     - -2.3
     - +8.3
     - 35,665
     - 7,414.1

The two misses left are ``u_slice_0/scan_out[5]`` and ``[6]`` to their ports,
whose slack rests on the stand-in's 100 ps clock-to-output for the slice's
scan pins.  The worst register paths:

.. code-block:: text

   slack  cells  path
     7.2    8   u_slice_2/eg_valid -> u_egress_merge.u_south.link_ready[0]
    25.4    8   u_host_ingress.g_lane[0].u_lane.high_half -> g_lane[0].u_lane.in_data[122]
    65.1   15   u_ctx_complete.pending[15] -> u_host_ingress.g_lane[2].u_lane.count[2]
   108.2   21   u_top_regs.counter[0][0] -> u_top_regs.counter[0][31]

The first starts at a slice output with the stand-in's 348 ps (the whole
slice-side budget) and runs eight cells before its register, where the plan
allows the 2:1 merge alone.  All figures use ideal clocks, placement
parasitics, the stand-in slice views and the typical-only peer-table view,
so they are estimates.
