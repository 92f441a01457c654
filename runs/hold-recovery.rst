hold-recovery: hold repair on the extracted routes and scan order by clock gate
================================================================================

Release 1.0 spent 9.2% of the top's cell area on hold cells (9,758 cells),
and the analysis in ``runs/cell-counts.rst`` found most of them surplus on
the routed layout. These runs rebuilt both levels with two changes to the
flow, at the same outlines, RTL and testbench:

- Hold is repaired at the top once, on the routed database with the
  extraction that sign-off uses, in the ECO stage, at the 8 ps margin. The
  global-route stage no longer repairs hold. The clock-tree stage and the
  ECO give cells only to ends that miss their margin. Before its repair the
  ECO takes out every hold cell whose worst path keeps, at SS and at FF, more
  slack than the margin plus the cell's own delay and 2 ps.
- Each level's scan flops are ordered by clock gate and cut into the same
  chains (``flow/common/scan_order.tcl``). After the clock tree each chain
  is ordered again by leaf inside its gates, at both levels. The flop of a
  chain's last gate run near its ``scan_out`` pin goes last.

Why the ECO padded paths that met hold
--------------------------------------

Release 1.0's ECO put hold cells on ``centre_data[34]`` to ``mac_data[34]``
and on ``g_entry[0].beat[485]`` to ``centre_data[456]``, where the router's
session read 18.7 and 18.8 ps of hold at FF against the 8 ps margin. We
replayed that ECO on release 1.0's routed database and printed both paths
after each of its steps. The clock balance, the electrical repair and the
setup repair left them at 18.7 and 18.8 ps. The hold repair then raised them
to 30.7 and 35.1 ps. The tool's hold repair pads, by default, ends that
already meet the margin, for coupling and variation that sign-off's tables
do not add. The same replay with that padding off gave:

=======================================  ===============  ===============
ECO hold repair on release 1.0's layout  Padding on       Padding off
=======================================  ===============  ===============
ends below the 8 ps margin               172              172
hold cells added                         2,797            179
hold WNS after the repair (top session)  +8.03 ps         +8.03 ps
``centre_data[34]`` to ``mac_data[34]``  18.7 to 30.7 ps  18.7 ps
=======================================  ===============  ===============

The top's hold repairs now run with the padding off. The setting is the
tool's own and stands in ``tools/layout_settings.tcl``. The slice keeps
the padding (810 cells at its global route), since it has no ECO on
extracted wires.

slice-13 and top-20: a tail re-wired through a shared inverter
--------------------------------------------------------------

The first build with both changes gave 1,364 hold cells in the slice
(2.5%) and 1,150 in the top (1.1%), with the top's own session at +9.3 ps
setup and +8.0 ps hold. A first run of our equivalence step on the routed
slice netlist (``make equiv-slice-final``) then failed, and sign-off's own
comparison agreed:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 69 s
           fail registers: 3 of 6406 registers' next states differ from the
           synthesised netlist: u_ctx_track.new_busy, u_ctx_track.walk_busy,
           u_slot_pool.tag_ctx[278]

The re-ordering after the clock tree walked back from each ``scan_out``
buffer to the chain's last flop through buffers and inverters, and joined
the first of them to the new last flop. Where the placement repair had
rebuffered a flop's output with an inverter pair that also drives logic,
that walk re-wired the pair, and with it the logic. The walk now stops at a
repeater whose net has another load, and such repeaters stay. Both levels'
sign-off comparisons passed on the next build (slice-14 and top-21).

slice-14 and top-21: flat setup on the scan outputs
---------------------------------------------------

The top's hold cells fell to 885 (0.9%), but flat timing failed setup at SS
on two ``scan_out`` ports, which are outputs in ``func`` with half the
period as budget:

.. code-block:: text

   CHECK setup_wns_SS         -7.2  >=  0.0  FAIL
   u_slice_0/u_ingress.g_entry[0].low[71]$_DFF_P_ -> scan_out[7]    -7.2 ps
   u_slice_1/u_ingress.g_entry[0].low[71]$_DFF_P_ -> scan_out[15]   -6.6 ps

The path runs from the chain's last flop through the slice's output
buffer, 175 um of the top and the block's port buffer. Ordered by gate, the
slice's chains 0, 1 and 7 ended 136 to 168 um from their ``scan_out`` pins,
and the slice alone spent 246 ps from the clock pin of the last flop to its
pin. We now put last, of the flops of a chain's last gate run, the one
nearest the ``scan_out`` pin.

slice-15 and two variants: the choice of the last flop
------------------------------------------------------

With the nearest flop put last, the slice's first global route ended with
one gcell edge over by one track, and the stage stopped. We routed three
choices of the last flop side by side, each in a build of its own:

======================================  ==========  ==========  ============
Last flop of a chain                    Overflow    Hold cells  Longest tail
======================================  ==========  ==========  ============
nearest the pin (slice-15)              1 edge      not routed  not routed
nearest among the last 64 flops         none        1,042       140 um
chain reversed when its head is nearer  none        1,549       129 um
pin distance plus half the new hop      none        690         103 um
======================================  ==========  ==========  ============

The last choice is the one that the flow now makes (slice-16). The spread
of hold cells among the three is the slice's padding at global route, which
follows the layout closely. We did not trace it further.

slice-16 and top-22: hold cells at 1.0%
---------------------------------------

Both levels routed with no overflow and no DRC violation, and the top's ECO
ran as planned:

.. code-block:: text

   CLOCK gap at FF -2.5 ps, 0 stages
   ECO round 1 removed 31 surplus hold cells
   ECO round 2 removed 7 surplus hold cells
   ECO removed 38 surplus hold cells, 111 stay
   [INFO RSZ-0046] Found 1034 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 921 hold buffers.
   [INFO GRT-0752] Incremental routing of 1933 nets left an overflow of 161.
   [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
   CLOCK hold cells, final: 1032, 80.0 um2 of 8063.7 um2 (1.0%)

The ECO changed 1,933 nets. Its incremental global route left two gcell
edges two tracks over the adjusted capacity, within the layers' free
tracks, and its detailed route ended with no violation. The final stage's
own check of the routing rules found none. The clock-tree stage put in 89
hold cells and the setup repair at global route 60 more. Of these 149 the
ECO took out 38.

Flat timing of both levels (``make flat-timing``):

==============================  =========================  ==========================
Check                           top-19 (release 1.0)       top-22
==============================  =========================  ==========================
setup WNS, SS                   +3.8 ps                    +19.4 ps
hold WNS, SS and FF             +8.6 ps, +8.1 ps           +22.1 ps, +6.2 ps
skew, SS and FF                 80.2 ps, 54.4 ps           87.1 ps, 63.9 ps
tap spread, SS and FF           0.3 ps, 0.2 ps             2.0 ps, 1.9 ps
insertion at slice flops, SS    398.9 ps                   395.3 ps
==============================  =========================  ==========================

The least flat hold at FF (+6.2 ps) runs from an egress register of
``u_slice_3`` into the top's egress merge. The slice alone reads +4.2 ps at FF in the flow's report and +5.1 ps in sign-off's
terms (hand-off read-back), against +6.1 ps in release 1.0. Skew grew by
7 ps at SS and stays within the 100 ps limit. It runs from the slices'
register files, clocked early on purpose (328.1 ps at SS), to the latest
host ingress register of the top (415.2 ps).

top-22 under sign-off: a wider die and V0.M1.AUX.3
--------------------------------------------------

The whole sign-off run with ``--record`` on top-22 failed three checks:

.. code-block:: text

   FAIL  drc     fail rule/V0.M1.AUX.3: 3 of 'V0 must exactly be the same width as M1 along
                 the direction perpendicular to the M1 length' at (156.14, 157.82) in rde_top,
                 (151.39, 228.56) in rde_top, (148.51, 310.63) in rde_top; stock blocks have none
   FAIL  levels  fail rde_slice: no run of its own has judged this GDS
   FAIL  goals   fail die_area_um2: 99665 (at most 99628)

- **Die area.** The floorplan sized the arm from the synthesized cell area,
  clamped to 36 to 40 um. The top is synthesized against the slice's timing
  views, which changed with the slice, and the new netlist asked for 38.32
  um where release 1.0's had drawn 38.232 um. The die grew by two sites to
  292.032 um. The arm is now fixed at the frozen 38.232 um, and the need is
  only printed (and warned of, since 38.32 um is 0.2% over it at 60%).
- **V0.M1.AUX.3.** All three markers are 18 nm squares, a cell's own V0,
  in ``OAI21x1`` (pin A2, twice) and ``OR2x2`` cells in the arm. At the
  first, the router had set a VIA12 10 nm below the horizontal M1 piece of
  A2 and joined it with M1 patches above and below that piece, so the M1
  around the cell's V0 was wider than the V0. The top's detailed routes were
  the only ones that allowed M1 wires; the slice, and the kit's stock flow,
  start at M2. The top now starts at M2 as well. This marker stood in
  top-13 to top-18, undiagnosed, and missed the drawn windows of top-19.
- **Levels.** The slice's whole run had gone into a folder of its own name,
  while the top's check reads the slice's run from its default folder, which
  still held release 1.0's run of the old GDS. With no run of the slice on
  the new GDS, the top's power also took the slices as their Liberty views
  gave them (30.2 mW for the block against 300.5 mW). Both slice and top
  runs now go to the default folders, slice first.

top-23: the release layout
--------------------------

The top rebuilt on the frozen arm with detailed routes from M2. The die is
291.924 x 341.280 um again, the GDS has the same extent, and the routes and
the ECO ended with no violation.

.. code-block:: text

   arm needs 38.32 um at 60%, drawn 38.232 um
   CLOCK gap at FF 13.0 ps, 1 stages
   ECO removed 57 surplus hold cells, 118 stay
   [INFO RSZ-0046] Found 1296 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1283 hold buffers.
   [INFO GRT-0752] Incremental routing of 2470 nets left an overflow of 118.
   [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
   CLOCK hold cells, final: 1401, 108.7 um2 of 8077.6 um2 (1.3%)

==============================  ==================  ==================  ==================
Flat timing                     top-19 (1.0)        top-22              top-23
==============================  ==================  ==================  ==================
setup WNS, SS                   +3.8 ps             +19.4 ps            +11.6 ps
hold WNS, SS and FF             +8.6 ps, +8.1 ps    +22.1 ps, +6.2 ps   +5.8 ps, +3.1 ps
skew, SS and FF                 80.2 ps, 54.4 ps    87.1 ps, 63.9 ps    83.7 ps, 65.6 ps
tap spread, SS and FF           0.3 ps, 0.2 ps      2.0 ps, 1.9 ps      2.1 ps, 1.8 ps
insertion at slice flops, SS    398.9 ps            395.3 ps            448.4 ps
hold cells, share of area       9.2%                1.0%                1.3%
==============================  ==================  ==================  ==================

The least flat hold at FF (+3.1 ps) runs from ``u_slice_0``'s egress
register ``eg_data[53]`` into the top's ``u_north.g_entry[1].beat[82]``. At
SS it is +5.8 ps, from ``scan_in[32]`` to a scan input in
``u_ack_parse``. The top's own session ended at +3.8 ps of hold against the
ECO's 8 ps aim: the ECO's detailed route of 2,470 changed nets took the
difference, and the router's session reads the slices by their timing views.

Scan chains of slice-16 and top-23 (``make cell-counts``; the hop length is the Manhattan distance
between consecutive flops of a chain, not routed wire):

==============  ==============  ==============  ==============  ==============
Figure          slice, 1.0      slice, now      top, 1.0        top, now
==============  ==============  ==============  ==============  ==============
gate changes    1,240           12              1,972           33
leaf changes    2,537           209             2,242           1,034
hop length      13.1 mm         15.3 mm         38.7 mm         44.6 mm
hold cells      667             94              5,524           63
==============  ==============  ==============  ==============  ==============

The hold cells in this table are those on the nets from one flop's output
to the next flop's scan input, some of which also serve logic, so they
differ from the scan-path class of the hold-cell table below. The chains
keep their count, their lengths (800 or 801 in the slice, 2,131 and 111 in
the top) and their ports. The hop length grew by 2.1 mm in the slice and
5.9 mm in the top, and both levels still routed clean.

Hold cells of top-23 by path class (release 1.0 in brackets):

=========================  ===========  ==============
Class                      Cells        Share of area
=========================  ===========  ==============
inside the top             642 (3,505)  0.60% (3.26%)
slice output into the top  549 (1,783)  0.53% (1.69%)
other input port           82 (42)      0.08% (0.04%)
acknowledgment input port  63 (59)      0.06% (0.05%)
host input port            44 (293)     0.04% (0.25%)
scan path                  21 (4,066)   0.02% (3.86%)
top into slice input       0 (10)       0 (0.01%)
all                        1,401        1.35% (9.16%)
=========================  ===========  ==============

Not run or not judged
---------------------

- The figures of the variants rest on the flow's own reports; none of them
  reached the top or sign-off.
- The slice's hold cells were not traced by path class.
- The hop lengths are not routed wire lengths, and the routed length of
  the scan nets alone was not measured.
