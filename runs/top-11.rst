top-11: the whole sign-off of top-10 and the slice's pin-edge strip
===================================================================

A whole sign-off of top-10 (``signoff run signoff/rde_top.toml -j 2``) was
stopped after lvs, once its result had decided the next change; drc, power,
ir, routing, the bench checks and levels had not reported.  What had:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, grid, design, placement, equiv, rtl, parasitics, corners
     - pass
   * - structure
     - fail: ``ahb_htrans[0]`` unread (now under ``[[allow]]``, since only
       bit 1 tells NONSEQ and SEQ from IDLE and BUSY)
   * - crossings
     - fail: ``rst_n`` reaches 535 registers that the check takes as first
       synchronizer stages
   * - slack
     - setup met at every corner; hold -1.1 ps at FF on 2 shift paths
   * - electrical
     - slew 0.331 ns at the moved host clock gate's SE pin (limit 0.32);
       12 ``host_data`` inputs without a port buffer
   * - lvs
     - 85 shorts, such as ``_18161_`` to ``host_ctx[3]``

The shorts lie in the 0.132 um strip along each slice's pin edge, where the
abstract stopped its M1 to M5 obstructions 0.048 um short of the pins: the
top routed M2, M3, M4 and M5 there (``host_ctx[3]`` on M5 at x = 126.876,
``net13931`` on M2 and M3 at x = 126.765 to 126.837, inside the west
slice's edge at 126.90), over the slice's rails, cells and pin stubs.  The
router could not see them, so it reported no violation.

Closing every layer to the edge cut off the pins of the mirrored copies
(970 pins of ``u_slice_2`` and ``u_slice_3`` with no access point,
DRT-0073), which lie 0.008 um off the die's M4 tracks and are reached from
M5 in the strip.  The abstract now closes M1 to M3 to the edge and keeps the
strip open on M4 and M5 only.

A first ECO on that layout also repaired hold to 2 ps and put a new buffer
on every input port whose net reached logic: it added 192 port buffers,
took hold cells to 10.0% of cell area and setup to -48.5 ps at the top
alone, and its detailed route needed 18 minutes to reach no violation.  Both
were taken out again; the ECO keeps the electrical repair without the
scan_en case analysis (for the moved gate's SE slew) and the second
detailed-route pass.  Each failure above stands in ``signoff/pending``
until a whole run of the final state confirms or clears it.
