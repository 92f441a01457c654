slice-08: upright macros
========================

Since the router reaches the macros' M4 pins only along M4 (slice-07), every
macro now stands upright with its pin edge vertical.  The four banks
(16.72 x 84 um) cannot stack in a 160 um core, so they stand in a row along
the north edge, in two pairs across 18 um channels that open south: R180
(pins east) west of MX (pins west), both with the address, control and clock
pins at the south end, at the mouth.  A channel carries about 535 wires
south on M3 and M5, and M5 is free over the banks as well.  The register
files stand in the south-west corner across 16 um channels that open north.

First route
-----------

.. code-block:: text

   M6   233954 resource   62916 demand   26.89%   overflow 1171
   Total                                 28.61%   overflow 1341
   Tightest area (100.3, 132.2) (102.6, 134.5) um: 112% of what detailed routing can fill

The placer had filled the strip east of the banks (x = 104 to 125 um,
y = 78 to 162 um) with logic, and the wires from the eastern channel to it
ran east over bank 3 on M6.  With no logic in that strip above the pins
(y > 96 um) the channels' wires leave through the mouths, and the overflow
fell to 6.

Pin phase
---------

Detailed routing of that floorplan ended with 391 spacing faults, all at the
east pins of the state file:

.. code-block:: text

   Violations left: 185 Metal Spacing on M4, 93 Lef58SpacingEndOfLine on M4,
   47 Corner Spacing on M4, 45 Lef58EolKeepOut on M4, ...
   40.06 to 40.20 um: an obstruction takes the tracks

The register files' pins stand 0.144 or 0.096 um apart, and only some
placements against the M3 and M5 tracks could be cleared.  Files whose pin
edge lay 0.112 um (west-edge pins) or 0.080 um (east-edge pins) past a
multiple of 0.144 um routed clean; others left 311 to 391 faults.  The
floorplan now moves each file east by less than 0.144 um to that phase.

Metadata file
-------------

The metadata file faced west into the second channel, but the transmit
scheduler's logic lies east of it, and its wires crossed it on M6 (4 gcell
edges over, at x = 58 to 60 um).  It now faces east (MY), straight at that
logic, and the state file faces its back across the channel.

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Overflow
     - Detailed route faults
   * - upright, logic east of the banks
     - 1,341
     - not run
   * - strip east of the banks kept free
     - 6
     - 391
   * - register files on the track phase
     - 4
     - 0
   * - metadata file facing east
     - 0
     - 0

These runs were on the netlist of slice-06; the RTL changed before the next
run (slice-09).
