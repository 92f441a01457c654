top-07: global route across the slices
======================================

The global route of the placed top (top-06b, on the slice's real abstract)
left 13,998 tracks of overflow after 16 rounds, all of it over the slices,
and the router counted 461,719 tracks of M6 over the whole die, about what
the arm and the channel hold alone:

.. code-block:: text

   Layer   Resource   Demand   Usage   Max H / Max V / Total
   M6        461719   191641  41.51%   2 / 0 / 8555
   [INFO GRT-9011] Tightest area (288.4, 187.0) (290.7, 189.2) um: 257% ...

The abstract already drew its M6 obstruction as strips between the reserved
tracks, 0.096 um high from 0.048 to 0.144 um above each reserved track.  We
placed a 20 x 20 um block with the same obstructions in a small test die and
read the router's M6 capacity for each way of drawing them (no obstruction
48,777 tracks, a full-layer obstruction 37,437; a third of the block's tracks
open would give about 41,200):

.. list-table::
   :header-rows: 1

   * - M6 obstruction per 0.192 um period (um above the reserved track)
     - M6 capacity
   * - one strip, 0.048 to 0.144 (the old abstract)
     - 37,509
   * - one strip, 0.056 to 0.136
     - 37,509
   * - two strips, 0.048 to 0.080 and 0.112 to 0.144 (the slice's wires)
     - 37,545
   * - two strips, 0.052 to 0.080 and 0.112 to 0.140
     - 37,545
   * - two strips, 0.056 to 0.080 and 0.112 to 0.136
     - 41,289
   * - the old strip with ``SPACING 0.032`` or ``DESIGNRULEWIDTH 0.032``
     - 37,544

Two rules close the reserved tracks.  A strip over both slice tracks is
wider than 0.033 um, and M6's spacing table keeps 0.072 um between wide
metal and any wire, while the strip stops 0.032 um from the reserved
track's wire.  Narrow strips need 0.040 um to a wire (the router takes M6's
tip-to-tip value), and 0.036 um was still too little.  The router reads the
block's obstructions shape by shape, so it is their width and clearance, not
their number, that counts.

The fix is in the slice's abstract script (``flow/slice/abstract.tcl``, a
change reported to the slice flow): each slice track is its own strip,
0.024 um high, on the side away from the reserved track, so every reserved
track keeps 0.040 um to the obstruction.  The slice's own wires there keep
0.032 um to a wire on a reserved track, which is the checking deck's M6
spacing (M6.S.1); M6 is routed on its tracks only, so no top wire can reach
the 0.008 um that the strips leave out.

.. list-table::
   :header-rows: 1

   * - Figure
     - old abstract
     - strips 0.040 um clear
   * - M6 capacity (tracks)
     - 461,719
     - 1,217,037
   * - Overflow at the end (tracks)
     - 13,998
     - 0
   * - Gcells over 100% of what detailed routing can fill
     - 7.3%
     - 5.1%

The west host bus and the east egress and acknowledgment buses now cross
the slices on the reserved M6 tracks, and the routed top (top-09) kept to
them with no router violation.
