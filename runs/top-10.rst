top-10: port buffers, the host clock gates and the final top
============================================================

A partial sign-off of top-09 (``signoff run signoff/rde_top.toml --only
slack,clocks,electrical,sdc``) passed ``clocks`` (16 items) and ``sdc`` (21)
and failed three items:

.. code-block:: text

   fail setup/func/SS: -0.050261 ns, host_valid to u_host_ingress.u_head_gate.u_icg/ENA; 2 of 31688 endpoints miss
   fail slew/func/SS: 1 pins over; worst _33439_/A 0.3703 ns (at most 0.32)
   fail port_buffers: 91 ports meet logic with no buffer or pad between: ack_valid, ahb_haddr[0], ...

Three changes followed:

- The placement repair (``flow/top/repair.tcl``) now puts a buffer on every
  port (``buffer_ports``), which the later repairs keep: 173 input and 649
  output buffers.
- The tree stage moves the host port's two clock gates, and the cells that
  drive their enables, to the channel's mouth on the arm's west side, where
  ``host_valid`` arrives.  The head gate had stood 107 um further north,
  among the 530 registers that it gates, and its enable had about 140 ps
  from the pin.
- The extracted ECO runs the electrical repair before the timing repairs,
  and a second detailed-route pass where the first leaves violations (one V6
  cut-spacing marker on ``mac_data[150]`` at the east arm edge had stayed).

Results
-------

The top timed alone on the extraction of its routed database, the slices
by their views:

.. list-table::
   :header-rows: 1

   * - Figure
     - top-09
     - top-10
   * - Setup WNS / TNS at SS (ps)
     - -25.7 / -41.7
     - -11.6 / -14.7
   * - Hold WNS (ps)
     - +3.8
     - +1.6
   * - Router and checker violations
     - 0
     - 0
   * - Tap spread at SS / FF (ps)
     - 4.4 / 4.1
     - 0.8 / 0.7
   * - Hold cells (share of cell area)
     - 8.2%
     - 7.9% (8,414 cells, 674.8 um2)
   * - Cells, area (um2), SLVT share
     - 45,387, 8,566.2, 8.4%
     - 45,687, 8,550.0, 8.1%

The two misses left at the top alone are scan outputs of the north slices
(``scan_out[2]`` -11.6 ps, ``scan_out[10]`` -3.2 ps), whose clock-to-output
lies in the slice.

Flat timing of both levels (``make flat-timing``), every check passing:

.. code-block:: text

   CHECK unannotated_drivers                         0.0  <=      0.0  PASS
   CHECK setup_wns_SS                                3.8  >=      0.0  PASS
   CHECK hold_wns_SS                                 3.4  >=      0.0  PASS
   CHECK setup_u_slice_0_SS                          3.8  >=      0.0  PASS
   CHECK hold_u_slice_0_SS                          64.8  >=      0.0  PASS
   CHECK tap_spread_SS                               0.9  <=     15.0  PASS
   CHECK slice_insertion_SS                        386.6  <=    595.0  PASS
   CHECK skew_SS                                    75.4  <=    100.0  PASS
   CHECK setup_wns_FF                              172.0  >=      0.0  PASS
   CHECK hold_wns_FF                                 1.6  >=      0.0  PASS
   CHECK hold_u_slice_1_FF                          21.4  >=      0.0  PASS
   CHECK tap_spread_FF                               0.8  <=     15.0  PASS
   CHECK slice_insertion_FF                        236.9  <=    595.0  PASS
   CHECK skew_FF                                    57.5  <=    100.0  PASS

Every slice's boundary has at least 3.8 ps of setup and 21.4 ps of hold at
both corners.  Flat, the scan outputs meet: the port budget counts from the
mean over both levels' registers, which lies later than the top's own.
``make flat-timing-fails`` cuts the slice SPEF after its first 1,000 nets
and sees the run fail (``CHECK unannotated_drivers 106488.0 <= 0.0 FAIL``).

The GDS (``make gds-top``) merges the final DEF with the kit's cells and the
slice's GDS; the memories have no layout in the kit and stay empty cells.
The figures rest on the SRAMs' typical-only views, and on the slice's views
and SPEF as they stood at the time of the run, so they are estimates.
``runs/rde_top_placed.png`` is now drawn from the placement of top-12.
