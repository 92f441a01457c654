synthesis: cell counts and the window
=====================================

The first full-size synthesis of each level set the window ``W`` and gives the
cell counts that the floorplan is sized from. Counts are standard cells, with
the macros and the four slice instances left out.

Window
------

The slice was synthesized at each accepted window, at SS with the quick
constraints of the slice's own synthesis runs:

.. list-table::
   :header-rows: 1

   * - ``W``
     - Slice cells
     - Registers
     - Macros
   * - 8
     - 21,486
     - 6,181
     - 7
   * - 16
     - 23,114
     - 6,406
     - 8
   * - 32
     - 26,484
     - 6,855
     - 10

``W`` = 16 comes nearest the planned 24,000 cells a slice (886 under it,
against 2,514 and 2,484 for the other two), and it is the window the design
is built with.

Both levels
-----------

From ``make synth-slice synth-top`` on the RTL as it stands at the routed
runs (slice-09, top-12):

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Estimate
   * - ``rde_slice``, one copy
     - 23,493
     - 6,406
     - 24,000
   * - ``rde_top`` alone
     - 29,681
     - 15,033
     - 15,000
   * - unique (one slice and the top)
     - 53,174
     - 21,439
     - 39,000
   * - all levels (four slices and the top)
     - 123,653
     - 40,657
     - 111,000

The slice lies within 2% of its estimate. The top is twice its estimate, and
its registers are the cause. The ingress buffering holds four beats of 528
bits (payload and descriptor) for each of the four slices, 8,448 flops, and
with the head, skid and link registers the host side comes to 10,644. The
egress merge adds 3,323 in its two merge levels and port register. The plan
counted about 9,000 scan flops for the whole top. Nothing was cut or added to
reach the estimate, and the arm width (38.3 um, run top-06) and the top's
placement were sized from these counts. Both counts stay well inside the
locked bounds of 1.5 times the planned cells (72,000 for the slice and 45,000
for the top).
