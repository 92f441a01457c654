slice-01: first placement of the full slice
===========================================

The slice was synthesized at full size (22,933 cells, 6,364 registers,
10,006 um2 with the macros) and taken through floorplan, scan swap, macros,
taps, grid, pins, timing-driven global placement, chain stitching and
``repair_design``.  Timing at SS with 5% derates and 28 ps of uncertainty,
ideal clocks:

.. code-block:: text

   setup_wns_ps -229.1
   setup_tns_ps -108266.0
   1298 failing endpoints

Failing paths
-------------

We grouped the failing endpoints by start and end.  Almost all start at two
input ports that the slice reads without a port register:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Cells
     - Slack (ps)
   * - ``eg_ready`` (port)
     - ``u_regs.retx[31]``
     - 11
     - -229.1
   * - ``rst_n`` (port)
     - ``u_slot_pool.free_slot[4]``
     - 9
     - -201.1
   * - ``u_slot_pool.free[28]``
     - ``u_slot_pool.slots_free[5]``
     - 13
     - -106.4
   * - ``u_dest_pipe.u_state_mem.u_macro/rdata_out[1]``
     - ``u_dest_pipe.m_ack_vector[3]``
     - 18
     - -53.9
   * - ``u_ctx_track.new_ctx[2]``
     - ``u_ctx_track.new_busy``
     - 19
     - -47.6
   * - ``u_dest_pipe.list_issue[0]``
     - ``u_dest_pipe.d_row_valid``
     - 20
     - -40.4

A port path has 348 ps after the 565 ps budget and the uncertainty.
``eg_ready`` runs through the egress handshake into counters, the payload
bank enables and the transmit state; ``rst_n`` fans out to every register.
The interface note asks for a register behind every slice input, which
these two lack.  The free-slot count (``slots_free``) is a 64-bit population
count, built from ``FAx1`` full adders, ten of them in series at 50 to
136 ps each.

Fix
---

- Synthesis no longer uses ``FAx1`` and the majority cells, and builds every
  path 5% longer than the constraints (slice-02).  On the same RTL the worst
  register-to-register slack went from -65.2 to -34.3 ps, for 0.3% more
  cell area; dropping the adders alone gave -40.5 ps and the margin alone
  -53.7 ps.
- ``repair_timing -setup`` follows ``repair_design`` at placement
  (slice-03).

The two unregistered ports are reported against the RTL; timing repair
closes them at placement (slice-03), but they leave the least margin.
