RTL freeze
==========

The RTL is frozen at commit ``27e2b01`` (reset bypass as kit cells inside the
synchronizer), the last change to ``rtl/``. Every later run of both levels,
from slice-12 and top-16 on, is built from that RTL. A later RTL change needs
a reason from a report, a review or a failing test, and is then made as an
ECO patch.

Frozen outlines
---------------

.. list-table::
   :header-rows: 1

   * - Level
     - Outline
     - Area
     - Utilization
     - Run
   * - ``rde_slice``
     - 125.766 x 163.616 um, 1.301 high to 1 wide
     - 20,577.3 um2
     - 54.0% at the floorplan (cells, taps and the eight macros over the
       core), 55.9% routed as sign-off measures it
     - floorplan check (``make check-floorplan``); slice-12 whole sign-off
   * - ``rde_top``
     - 291.924 x 341.280 um
     - 99,627.8 um2
     - four slices (82,309.3 um2) and two peer-table banks; the top's own
       cells take 8,712.8 um2 of the 12,233 um2 core area that sign-off
       counts (71.2%)
     - top-19 whole sign-off

The channel between north and south slices is 11.62 um (at most 12 um) and
the arm between west and east slices 38.23 um, as the macro stage of the top
places them.

Coverage at freeze
------------------

The bench passes on RTL and on both levels' netlists (gatesim), and the
coverage and mutant checks pass at both levels (slice-12 and top-19).
Coverage of lines and branches runs in CI from this point on, through the
``coverage`` check of each level's function run.
