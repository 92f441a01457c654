slice-07: clock tree and routing on the turned floorplan
========================================================

The slice of slice-06 got its clock tree, timing repair at SS and FF, and a
global route on M2 to M6 with the kit's quarter taken off every layer.  The
route kept the overflow of the trial route, and the cause was not at the
channel mouths but over the middle banks:

.. code-block:: text

   M6   233954 resource   52232 demand   22.33%   overflow 15
   (84.36, 42.18) - (84.93, 42.75)  capacity 4 usage 5
   ... 15 gcell edges at x = 83.2 to 84.9 um, y = 42 to 64 um

Every overflowing edge lay on M6 over the east end of the two middle banks,
which stand back to back between the channels.  The nets on those edges
joined bank pins in a channel to cells placed level with the banks' backs:
the read data of banks 1 and 2 to the egress skid registers (y = 42 to
63 um, pulled there by the egress pins), and the banks' write-data drivers,
which the legalizer had lined up against the banks' east ends.  Over a bank
M6 is the only horizontal layer, and a third of it is reserved, so those
wires had no other way east.  The soft channel blockages also held 456
cells after the tree (tie cells, repair buffers, four clock gates), which
took M1 and M2 from the channels.

Fixes, each judged at global route
----------------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Overflow
   * - as built (slice-06 floorplan)
     - 15
   * - soft blockages 6 um into the logic at the channel mouths
     - 15
   * - hard channel blockages, rows in the channels cut
     - 11
   * - upper bank of each pair MXR90, so clock and address pins sit at the mouth
     - 12
   * - blockages 12 um deep in front of the banks' ends
     - 1
   * - rows between the bank pairs instead of between the macro stacks
     - 0

With the last floorplan the route closed without overflow on the kit's
adjustment, and setup and hold were met after the tree (1,195 hold buffers).
The mouth blockages did nothing, since no overflow was at the mouths.

What failed
-----------

Detailed routing stopped at pin access:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_tx_sched.u_meta_mem.u_macro/rdata_out[0]
   (fakeregfile_64x64). 1691 pins have none (fakeram_256x128/addr_in[0] E: 2, ...

That is every signal pin of every macro.  The macros' pins are 24 nm
squares on M4 at the macro's edge, inside an M4 obstruction that covers the
macro, and the router enters such a pin only by a planar M4 wire along M4's
own direction.  A turned macro puts its pin edge across M4's direction, so
no pin can be reached.  A one-bank check confirmed it: bank 0 placed upright
(R0 or MY, snapped to the tracks) left 0 of its 267 pins without access, and
the same bank turned R270 left all 267.  The turned floorplan of the plan
cannot be routed with these macro views, and slice-08 stands the macros
upright.  The timing of this run rests on placement estimates and was not
extracted.
