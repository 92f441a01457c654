slice-03: timing repair at placement
====================================

With the synthesis changes of slice-01, the placed slice still missed by
225.8 ps (slice-02), all of it on the ``eg_ready`` and ``rst_n`` port paths
and 16 register-to-register endpoints (worst -34.3 ps).  We added
``repair_timing -setup`` after ``repair_design`` in the placement stage.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Cells
     - Cell area (um2)
     - SLVT
   * - slice-02
     - -225.8
     - -66474.3
     - 25,603
     - 4,127.2
     - 
   * - slice-03
     - +35.9
     - 0.0
     - 25,664
     - 4,132.5
     - 5.5%
   * - slice-04 (later RTL)
     - +45.4
     - 0.0
     - 25,501
     - 4,138.6
     - 6.4%

The repair resized 13,029 cells (10,834 of them to another Vt), removed 420
buffers and added 429.  The worst paths of slice-04 now hold 45 to 50 ps:

.. code-block:: text

   u_ingress.port_fields[261]  -> u_slot_pool.free_slot[1]   45.4 ps  26 cells
   eg_ready                    -> u_dest_pipe.list_beats[6]  46.4 ps   9 cells
   u_slot_pool.free[24]        -> u_slot_pool.slots_free[4]  46.6 ps  16 cells
   rst_n                       -> u_slot_pool.free_slot[5]   46.7 ps  10 cells
   u_dest_pipe.u_state_mem     -> u_dest_pipe.m_ack_vector   50.9 ps  22 cells

These figures use ideal clocks and placement parasitics; the clock tree,
hold repair and routing are not run yet, and the register files' timing
rests on typical-only views, so the slack is an estimate.  Hold (-6.2 ps
with ideal clocks) is left to the clock tree stage.  The early sign-off on
the placed DEF gave SIGNOFF PARTIAL, with lock, placement (taps), sdc,
constrained and exceptions passing.
