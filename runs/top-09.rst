top-09: routing, the extracted balance and the final top
========================================================

From the tree the top goes through four more stages: ``11_groute`` (global
route, balance on the routed estimate, repair), ``12_droute`` (fill, detailed
route M1 to M7), ``13_eco`` (extraction, balance and repair on it, detailed
route again) and ``final`` (checks, database, DEF, netlist, SPEF, reports).
``make gds-top`` streams the final DEF with the kit's cells and the slice's
GDS, and ``make flat-timing`` times both levels flat (``scripts/flat_timing.tcl``).

Balance on wires
----------------

Each estimate put the top's own tree at a different latency against the
H-tree, whose wires change little:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Taps at FF (ps)
     - Top registers at FF, mean (ps)
     - Gap, slices minus top (ps)
   * - placement estimate (tree stage, balanced)
     - 91
     - 214
     - 0
   * - global-route estimate
     - 96
     - 255
     - -37
   * - extraction of the routed top
     - 136 (after 3 stages added on global routes)
     - 224
     - +31

On the global routes the stage added three BUFx4 stages ahead of the
H-tree, and the extraction then showed the global-route estimate 31 ps too
late for the top's tree.  ``13_eco`` judges the gap on the extraction and
took two stages out again (about 14 ps each at FF) before its hold repair.
The extracted balance is the one that stands.

Routing
-------

The detailed router ended with no violation in ``12_droute`` and
``13_eco``; the one run with 0.160 um wide clock wires (see top-08) had
three.  The reserved M6 tracks carried the host and egress buses across the
slices as the abstract draws them (top-07).

Results
-------

On the views of the routed slice and the extraction of the routed top (the
top timed alone, the slices by their views):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS / TNS at SS (ps)
     - -25.7 / -41.7
   * - Hold WNS at SS and FF (ps)
     - +3.8
   * - Router violations
     - 0
   * - Tap arrivals at SS (ps)
     - 174.2, 174.2, 170.2, 169.8 (spread 4.4)
   * - Top registers at SS (ps)
     - 329.6 to 382.2, mean 350.7
   * - Hold cells
     - 8,657 cells, 698.6 um2, 8.2% of 8,566 um2
   * - Cells (no fill or taps) / SLVT share
     - 45,387 / 8.4%

The misses at SS:

.. code-block:: text

   host_valid (in)  -> u_host_ingress.u_head_gate.u_icg/ENA   -25.7
   u_slice_1        -> scan_out[10]                            -8.9
   u_slice_0        -> scan_out[2]                             -5.1
   host_valid (in)  -> u_host_ingress.u_skid_gate.u_icg/ENA    -2.0

``host_valid`` drives the enable of the clock gates of the host port's head
and skid registers.  The tree clocks those gates about 245 ps ahead of the
registers' mean, which the port's 470 ps budget counts from, so 137 ps are
left for the 125 um across the west slice's channel and one gate, and the
path needs 165.  The scan outputs miss by the slice's own clock-to-output on
its scan pins (a request to the slice flow).  Neither was mended here.

Flat timing
-----------

``make flat-timing`` links both final netlists, reads the top's SPEF and the
slice's once for each copy (``read_spef -path``), and times the top's
functional constraints at SS and at FF, one corner a session:

.. list-table::
   :header-rows: 1

   * - Check
     - SS
     - FF
     - Limit
   * - Setup WNS (ps)
     - -28.3 (the gate enable above)
     - +167.1
     - >= 0
   * - Hold WNS (ps)
     - +16.7
     - +3.8
     - >= 0
   * - Worst hold across a slice boundary (ps)
     - +32.6
     - +13.6
     - >= 0
   * - Worst setup across a slice boundary (ps)
     - +15.0
     - +197.0
     - >= 0
   * - Tap spread, first cell inside each slice (ps)
     - 4.8
     - 4.5
     - <= 15
   * - Latest clock at a slice register (ps)
     - 391.0
     - 240.7
     - <= 595
   * - Spread of the clock over every register of clk (ps)
     - 83.4
     - 56.8
     - <= 100
   * - Drivers with loads and no parasitics
     - 0
     - 0
     - 0

Flat, the port budget counts from the mean over every register of both
levels, which lies 17 ps later than the top's own, so the gate enable misses
by 2.6 ps more than at the top alone.  ``make flat-timing-fails`` runs the
same script on a slice SPEF cut after its first 1,000 nets and must see
``CHECK unannotated_drivers`` fail.

The figures rest on the typical-only SRAM views and on the slice's views
as they stood at the time of the run, so they are estimates.  The GDS was
streamed (``build/rde_top/final.gds``, 135 MB); its decks were not run here.
