slice-06: register files turned to face the pipeline
====================================================

In slice-05 the four register files stood upright in the north-west corner,
in two pairs facing each other across 10 um channels that opened south.
The placer put the destination pipeline east of them, not south: its
registers averaged (86.2, 126.2) um, 35 to 60 um from the channel mouths,
and the worst path (+17.7 ps) ran through it.

We turned the files like the payload banks: each pair is R270 below R90
across a 10 um channel that opens east, the ring files at the top and the
state and metadata files below them, flush with the west edge.  The M4
supply pins of every macro now run north-south, so the M6 straps join all
eight macros with VIA45 and VIA56 stacks, and the register files' own grid
of M4 to M5 vias is gone.  The stacks leave 14.6 um of rows between them.

The netlist is the same in both runs.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - Cells
     - Cell area (um2)
     - Pipeline registers' centre (um)
   * - slice-05
     - +17.7
     - 25,407
     - 4,131.3
     - (86.2, 126.2)
   * - slice-06
     - +51.9
     - 25,465
     - 4,141.3
     - (78.6, 116.5)

Both use ideal clocks and placement parasitics at SS.  A trial global
route of slice-06 on M2 to M6 (every layer reduced by a quarter, outside
the flow) left an overflow of 7 tracks, all on M6 at x = 84 to 85 um, where
the bank channels open east:

.. code-block:: text

   M6   233954 resource   51218 demand   21.89%   overflow 7
   Total                                 22.40%   overflow 7

The reserved tracks and straps take 32.9% of M6.  Detailed routing is not
run.
