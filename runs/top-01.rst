top-01: first top floorplan and placement
=========================================

The first synthesis of ``rde_top``, with the four slices as black boxes, gave
28,498 standard cells, 15,034 of them registers, and 5,808 um2 of cell area.
The plan expected about 15,000 cells and 9,000 flops.  Most registers are in
the ingress buffering (four lanes of four 528-bit entries, 8,448 flops, and a
530-bit port register held twice) and in the egress merge (3,323).  The
count is inside the locked size (30,000 cells, 1.5 times that in synthesis).

After the scan swap the top's cells need about 6,900 um2.  At 60% in the arm's
rows, with the two peer-table banks, that asks for a 40.9 um arm on a 117 x
152 um slice, so we drew the arm at the plan's largest width, 40 um.  The die
came to 276.1 x 318.1 um with an 11.81 um channel.

The slices were a stand-in abstract and timing model of the planned outline,
with the slice budget (348 ps inside each port) as setup and clock-to-output
time.  These are not committed, and the figures below are estimates.

Three runs at placement, SS, 5% derates and 28 ps uncertainty, with ideal
clocks:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - TNS (ps)
     - Worst path
   * - top-01
     - first placement
     - -102.3
     - -154.1
     - ``u_ahb_bridge_core.access_address[0]`` to ``scan_out[38]``
   * - top-02
     - rst_n bound, repeaters on long wires
     - -50.1
     - -156.3
     - ``u_ahb_bridge_core.access_address[15]`` to ``scan_out[38]``
   * - top-03
     - scan chains in U-shaped lanes
     - -16.4
     - -121.6
     - ``u_slice_0/scan_out[5]`` to ``scan_out[5]``

In top-01 the last flop of chain 38 lay at the north end of the arm, 300 um
from its ``scan_out`` pin at the south end, with no repeater.  The chains had
been cut from one serpentine up the arm.  Chain order now follows lanes in x,
each chain climbing one half of its lane and returning down the other, so
every chain starts and ends beside the test pins.  ``repair_design`` also
gets ``-max_wire_length 150``.

The asserted reset also reached 15,000 synchronous reset inputs through the
synchronizer's clear arc (``rst_n`` to ``u_host_ingress.g_lane[1].u_lane.tail_open``,
17 cells, -34.9 ps against one period).  That path only needs to settle well
inside the 16-cycle reset, so its bound is now two core periods, with the
reason in the constraints.

Hold was not repaired (ideal clocks).  The remaining misses in top-03 are
port paths that the stand-in's slice timing and the channel's unbuffered
130 um wires to the west edge decide (``host_done_ctx``, -15.3 ps).
