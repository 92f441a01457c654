grade-02: the grade's first builds, from overflow to closure
============================================================

Five builds of both levels from synthesis, each at 888 ps, each read at
global route or after routing before the next. The settings that came of
them are the grade's own (``mk/grade_1125.mk``) and leave the 1.0625 GHz
grade unchanged.

Build 1: global route overflow in the slice
--------------------------------------------

With the 1.0625 GHz grade's settings the slice synthesized to 23,458 cells
(23,501 at 941 ps) and placed at +18.0 ps, but its global route stopped:

.. code-block:: text

   [INFO GRT-9038] Overflow of the first routes: 5169 tracks on 3148 gcell edges
   [INFO GRT-9010] 16 gcell edges exceed the adjusted capacity by 16 tracks; all have free tracks.
   Error: groute.tcl, 23 global route overflows on 16 gcell edges

Release 1.3's slice had 2,889 tracks of first-route overflow. All 16 edges
lie in two columns of gcells (x = 43.9 to 45.0 um and 49.6 to 50.2 um,
y = 57 to 71 um), where M5 straps take horizontal tracks, just south of the
two banks that meet back to back. The new netlist placed differently: the
slot pool moved from the west to the middle, the low half of the ingress
rows west of x = 47 um, and 583 nets crossed x = 47 um in that band against
487 in release 1.3, most of them ingress write data going west to the first
channel and its read data coming east.

Tried on that placement, without a fix: a density of 0.62 (the placer
raised it to 0.65, GPL-0302), a global-route reserve of 20% in place of 25%
(7 edges over), a routability target of 0.9 (14 edges), and weaker timing
weights in placement (35 and 38 edges). A density cap of 50% over the band
under the back-to-back banks, held while the cells spread and removed before
legalization, cut the first-route overflow to 2,406 tracks and left 4 edges
at x = 50 um just north of the state file's channel, where its wires turn.
With the same cap over that channel's mouth 1 edge stayed. The global route
weighted by slack keeps the critical nets on direct routes, and at 888 ps
enough of them crossed those edges to hold them full; routed on congestion
alone (``-critical_nets_percentage 0``) the banded placement ended with no
overflow.

Build 2: eg_ready
-----------------

With both bands and the congestion-only route the slice routed with no DRC,
and missed setup by 13.4 ps on 28 endpoints (TNS -244.7 ps), all from
``eg_ready`` to the banks' address and control pins. Every other class kept
at least 35 ps: the loop +47.2 ps, memory paths +35.7 ps.

.. code-block:: text

   533.0  762.8 v input external delay
                956.7 v g_payload[0].u_payload_mem.u_macro/addr_in[3]
         1021.3   clock network delay (propagated)   (the bank's clock, 96 ps ahead of the reference)
          -50.0  943.3   library setup time
                -13.4   slack (VIOLATED)

``eg_ready`` is the one slice input that no register takes. The bank's
early clock and 50 ps setup leave about 187 ps for 177 to 194 ps of logic
and wire, so the path passes or fails by placement. The top drives it from
a register next to the slice and used about 70 ps of its 533 ps on the
released layout, so the slice now takes it at 433 ps.

Build 3: scan inputs
--------------------

The slice then routed at +27.2 ps. The top missed by 36.6 ps on 26
endpoints, every one a top ``scan_in`` port into a slice's ``scan_in`` pin in
functional mode: 444 ps at the port, 142 ps of buffers up the arm, and a
slice setup time of +64.7 ps at ``scan_in[3]``, against -19.8 ps in release
1.3's slice. The chains' first flops lie wherever the scan order puts them,
and the slice's 533 ps budget let them stay far from their pins. The slice
now takes ``scan_in`` at 660 ps and ``scan_out`` at 660 ps.

Build 4: scan output and a clock gate's enable
----------------------------------------------

The slice missed by 4.8 ps on ``scan_out[7]``, whose chain ends on an
ingress row flop 60 um from the pin; ``scan_out`` went to 620 ps, which
still leaves the top's 444 ps and 140 ps of wire 36 ps. The top missed by
26.0 ps on four endpoints, ``host_valid`` into the enables of the ingress
head and skid clock gates:

.. code-block:: text

   444.0  859.9 ^ input external delay
    40.6  900.5 ^ host_valid (in)              35.2 fF of wire from the west pin
   112.1 1012.5 ^ max_length9385/Y (BUFx2_ASAP7_75t_R)   153 ps slew in
    16.6 1029.2 ^ remap12247/Y (AO21x1_ASAP7_75t_SL)
   -60.6 1003.2   library setup time (ICG clock at 203.8 ps)
                -26.0   slack (VIOLATED)

The port's buffer is kept by the repairs and was RVT. Swapped in a trial
session: RVT ``BUFx4f`` -20.2 ps, LVT ``BUFx4f`` +2.5 ps, SLVT ``BUFx2``
+10.8 ps, SLVT ``BUFx4f`` +13.9 ps. Every input port buffer of the grade's
top is now an SLVT ``BUFx4f`` (696 cells).

Build 5
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top (flow's final stage)
     - Flat
   * - setup, SS
     - +23.2 ps
     - +10.1 ps
     - +13.3 ps
   * - hold, SS / FF
     - +19.7 / +4.3 ps
     - +7.8 ps
     - +19.6 / +7.2 ps
   * - skew, SS / FF
     - 66.9 / 38.5 ps
     -
     - 90.3 / 69.5 ps
   * - tap spread, insertion at slice flops (SS)
     -
     - 2.3 ps
     - 2.6 ps, 398.8 ps
   * - hold cells
     - 1.9% of area
     - 1.4% of area
     -
   * - SLVT
     - 8.7%
     - 11.2%
     -
   * - cells, cell area
     - 27,461, 4,342.8 um2
     - 38,978, 8,085.9 um2
     -
   * - DRC after routing
     - 0
     - 0
     -

Every flat check passes at both corners. Flat skew at SS rose from 83.7 ps
to 90.3 ps and is the nearest figure to its limit. The figures come from
the project's own reports; sign-off's follow in the release record.
