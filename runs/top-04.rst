top-04: top on the slice's first outline
========================================

The slice flow's first floorplan gave a 125.82 x 163.616 um slice, with its
pins on M4 and M6 in 0.192 um windows above the free M6 tracks.  We rebuilt
the stand-in abstract to that outline and pin scheme (still not the slice's
own views, and not committed) and ran the top again from the floorplan.

The taller slice gives the arm more length, so at 60% the top's cells now
need 38.1 um, and the floorplan script draws 38.124 um (706 sites).

.. list-table::
   :header-rows: 1

   * - Figure
     - top-03
     - top-04
   * - Die (um)
     - 276.1 x 318.1
     - 291.9 x 341.3
   * - Arm (um)
     - 40.014
     - 38.124
   * - Channel (um)
     - 11.81
     - 11.74
   * - Row utilization in the arm
     - 70.0%
     - 68.6%
   * - WNS / TNS (ps)
     - -16.4 / -121.6
     - +9.1 / 0.0
   * - Hold, ideal clocks (ps)
     - -2.2
     - +9.7
   * - Cells after repair
     - 34,938
     - 35,405

The worst register paths at placement (SS, ideal clocks, placement
parasitics):

.. code-block:: text

   slack  cells  path
     9.1   13   u_host_ingress.g_lane[1].u_lane.high_half -> g_lane[1].u_lane.in_data[94]
    46.9   13   u_ahb_bridge_core.access_address[6] -> u_top_regs.reply_valid
    81.9   17   u_host_ingress.port_read_pointer -> g_lane[2].u_lane.count[2]
   138.5   23   u_top_regs.counter[3][0] -> u_top_regs.counter[3][30]

The first is a 256-way select on one register's output; it has no room left
for the clock tree's skew and will need the select duplicated or decoded a
cycle earlier.  The last is the longest chain of logic in the top (a 32-bit
counter's carry).

The early sign-off on ``9_repair.def`` gave SIGNOFF PARTIAL, with lock,
placement (taps), sdc, constrained and exceptions passing in both modes.

A global route of this placement, tried outside the flow, left 7,095 tracks
of overflow.  Of the 4,916 congested gcells it listed, 4,900 lie over the
slices, 16 in the channel and none in the arm.  The
router counts no free M6 capacity over a slice whose abstract leaves open
only every third track between thin obstructions, so the west and east buses
find no way across.  Routing is not part of this stage; the slice's real
abstract must be tried the same way before the top is routed.
