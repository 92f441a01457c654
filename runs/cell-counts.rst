cell-counts: cells by level, and where the top's hold cells sit
===============================================================

The block is the top with four placed copies of the slice. We counted the
cells of each level in its synthesized netlist and in its final database,
sorted what the layout added, and traced the top's 9,758 hold cells to the
paths they serve. The layouts are those of the current build, which match
top-19 (47,363 top cells, hold cells 9.2% of cell area, flat hold +8.1 ps at
FF).

Counts
------

``make cell-counts`` runs ``scripts/count_cells.py`` on the synthesized
netlists, the final DEFs and the LEFs of the kit, the SRAMs and the slice. It
stops with an error on a file it cannot read, a master that no LEF defines,
a net pin on an unknown instance or an added cell of no known kind.
``make cell-counts-fails`` gives one buffer of the slice's DEF an unknown
master (``tests/cases/unknown_master.py``) and passes only if the count
refuses it::

   count_cells: build/counts/spoilt/rde_slice.def: component _40739_ of unknown master BUFx2_ASAP7_75t_Q

Logic is every standard cell except ties, taps, fill and decap. SRAMs and
the slice instances are counted apart. The last column is the count that
synthesis and the flow's final stage report.

======================  ===========  =======  ===  =====  =======  =====  ====  =========
Level                   Stage        Logic    Tie  Tap    Fill     Decap  SRAM  Logic+tie
======================  ===========  =======  ===  =====  =======  =====  ====  =========
``rde_slice``           synthesized   23,491    2      0        0      0     8     23,493
``rde_slice``           placed        27,603  128  1,621  144,650      0     8     27,731
``rde_top``             synthesized   29,656    2      0        0      0     2     29,658
``rde_top``             placed        47,360    3  2,981   72,382      0     2     47,363
block (top + 4 slices)  synthesized  123,620   10      0        0      0    34    123,630
block (top + 4 slices)  placed       157,772  515  9,465  650,982      0    34    158,287
======================  ===========  =======  ===  =====  =======  =====  ====  =========

Against the estimates of the specification (24,000 a slice, 15,000 in the
top, 111,000 in all), the placed slice is 16% over, the placed top three
times its estimate and the block 43% over. The top was already twice its
estimate at synthesis because of its registers (the synthesis record). The
synthesized top now has 29,658 cells, not the 29,681 of the first synthesis
that the README quotes.

Cells added after synthesis
---------------------------

A placed cell whose name is in the synthesized netlist is kept from
synthesis, even when its master changed. Every other cell is sorted by its
name and master:

- hold: ``hold<N>``, from the hold repairs.
- port: ``input<N>`` and ``output<N>``, the port buffers.
- repair: ``rebuffer<N>``, ``split<N>``, ``load_slew<N>``, ``max_length<N>``
  and ``wire<N>``, from the electrical and setup repairs.
- scan: ``scan_en_port`` and ``test_mode_port``, and the repair buffers
  whose every load, through further buffers, is an SI or SE pin or a
  ``scan_out`` port (traced through the DEF's nets).
- clock, scripted: ``clk_htree_*``, ``clk_core_*`` and ``clk_bank_*`` at
  the top, ``clkbuf_macro_*`` in the slice.
- clock, tree builder: every other ``clkbuf_*`` and ``clkload*``.
- remap: ``remap<N>``, logic gates that the setup repair put in. The
  removed column counts synthesized cells that are gone, mostly gates and
  inverters.
- tie: tie cells not in the netlist, which the layout flow split per load.

=============  =====  ====  ======  ========  =======  ====  ===  =====  ======  =======  =======  =======
Level          Hold   Port  Repair  Clock,    Clock,   Scan  Tie  Remap  Added   Removed  Scan     Resized
                                    scripted  builder                                     swapped
=============  =====  ====  ======  ========  =======  ====  ===  =====  ======  =======  =======  =======
``rde_slice``  1,435   361   1,789        10      208   357  126    168   4,454      216    6,406    5,307
``rde_top``    9,758   796   4,893        24    1,514   650    2    180  17,817      112   15,031    2,405
=============  =====  ====  ======  ========  =======  ====  ===  =====  ======  =======  =======  =======

At the top the scan cells are the two test port buffers and 648 repeaters
on the scan nets, and the repair cells are 2,830 rebuffers, 1,326 slew and
737 wire-length buffers. Hold cells are the largest kind at the top, and
the repairs added more than hold repair in the slice.

Hold cells at the top
---------------------

A chain is a run of hold cells joined output to input. Its start is traced
back through the logic to registers, ports, slice pins or SRAMs, and its
end forward to the same. An end on an SI pin or a ``scan_out`` port makes a
scan path, and a start on a host, acknowledgment or other port makes a port
path, ahead of the slice and top classes.

=========================  ======  =====  =====  ==================
Class                      Chains  Cells  um2    Share of cell area
=========================  ======  =====  =====  ==================
scan path                   1,746  4,066  336.5  3.86%
inside the top              2,002  3,505  283.8  3.26%
slice output into the top     675  1,783  147.2  1.69%
host input port               264    293   22.1  0.25%
acknowledgment input port      41     59    4.7  0.05%
other input port               42     42    3.1  0.04%
top into slice input            9     10    0.7  0.01%
all                         4,779  9,758  798.1  9.16%
=========================  ======  =====  =====  ==================

The scan paths are QN to SI hops. Of the 1,974 hops between flops under
different clock gates, 1,731 carry hold cells, and none of the 12,778 hops
within one leaf does. The paths inside the top are the short stage-to-stage
paths of the ingress and egress pipelines (one or two gates between
registers), each stage under its own clock gate.

We timed the path through the first cell of every chain at SS and at FF,
top level with the final SPEF and the slice's timing views, in OpenROAD.
Every class binds at FF. In the typical paths below, launch and capture are
the derated clock arrivals (ps) at the registers' CLK pins, and "without" is
the hold slack less the chain's own delay:

.. list-table::
   :header-rows: 1

   * - Path (chain cells)
     - Corner
     - Launch
     - Capture
     - CRPR
     - Slack
     - Chain
     - Without
   * - scan: north ``g_entry[1].beat[68]`` to ``g_entry[0].beat[238]`` (1)
     - FF
     - 211.4
     - 239.0
     - -6.7
     - 33.6
     - 19.9
     - 13.7
   * -
     - SS
     - 343.1
     - 381.9
     - -12.6
     - 106.9
     - 44.5
     - 62.4
   * - scan: lane 3 ``g_entry[1].data[403]`` to ``g_entry[0].data[369]`` (2)
     - FF
     - 216.5
     - 246.3
     - -11.0
     - 36.6
     - 32.9
     - 3.7
   * -
     - SS
     - 329.5
     - 382.5
     - -19.3
     - 102.9
     - 73.3
     - 29.6
   * - scan: lane 3 ``g_entry[3].data[86]`` to ``g_entry[1].data[342]`` (2)
     - FF
     - 216.1
     - 241.8
     - -11.0
     - 39.4
     - 29.9
     - 9.5
   * -
     - SS
     - 328.4
     - 376.2
     - -19.3
     - 102.8
     - 65.6
     - 37.2
   * - top: north ``g_entry[0].beat[485]`` to ``centre_data[456]`` (1)
     - FF
     - 206.7
     - 247.5
     - -6.7
     - 35.5
     - 16.3
     - 19.2
   * -
     - SS
     - 325.3
     - 406.5
     - -12.6
     - 86.0
     - 35.2
     - 50.8
   * - top: ``centre_data[34]`` to ``mac_data[34]`` (1)
     - FF
     - 213.9
     - 242.0
     - -13.4
     - 30.8
     - 12.7
     - 18.1
   * -
     - SS
     - 347.8
     - 404.2
     - -23.6
     - 72.8
     - 27.6
     - 45.2
   * - top: lane 1 ``g_entry[1].data[191]`` to ``in_data[191]`` (2)
     - FF
     - 221.8
     - 252.7
     - -6.7
     - 39.1
     - 29.3
     - 9.8
   * -
     - SS
     - 332.3
     - 397.8
     - -12.6
     - 92.6
     - 63.9
     - 28.7

Over all chains, the capture clock less the launch clock plus CRPR has a
median of 24.6 ps at FF and 40.4 ps at SS on the scan paths, and 23.0 ps and
41.3 ps inside the top.

Cause
-----

Neither the slice boundary nor the port constraints drive the two large
classes. Both are top-to-top paths with almost no logic, between registers
on different clock gates. Each of the top's 33 clock gates hangs on a leaf
of the top's tree and drives a tree of its own. The mean register arrival
under the ingress and egress gates runs from 222.6 ps to 256.4 ps at FF
(340.4 ps to 406.5 ps at SS), against 200.4 ps for the ungated registers.
The 5% derate also acts on the clock path below the point where launch and
capture part, which CRPR does not return. In ``centre_data[34]`` to
``mac_data[34]`` the underated arrivals differ by 5 ps, the derate adds 23
ps and CRPR returns 13 ps. Against that, the data path (clock to QN and one
inverter) has 44 ps at FF.

Most of the cells, however, are no longer needed. The chains' hold slack
less their own delay at FF has a median of 16.9 ps inside the top, 17.3 ps
from the slices and 26.9 ps from the host ports, above the ECO's 8 ps
margin. On the scan paths the median is 0.9 ps. The cells came in at three
stages:

==============================  =====  =================
Stage where a cell appears      Cells  In surplus chains
==============================  =====  =================
clock tree (estimated wires)    1,343                108
global route (estimated wires)  5,618              2,973
ECO (extracted wires)           2,797              2,112
==============================  =====  =================

The global-route stage timed the top's own tree on estimated wires, which
put its registers at 216.1 to 296.5 ps at FF. Routed and extracted they lie
at 201.8 to 253.3 ps, so most of the 5,579 hold buffers of that stage
answered skew that the routed tree does not have. The ECO takes out only
hold cells on paths under its setup margin, and found none. We did not find
why the ECO's own repair put cells on ``centre_data[34]`` to
``mac_data[34]`` and on ``g_entry[0].beat[485]`` to ``centre_data[456]``.
The router's own session reads 18.7 ps and 18.8 ps of hold at FF on these
paths in the database ahead of the ECO, with its extraction.

To check the surplus, we removed the 5,193 cells of the chains that read
surplus at both corners and timed the top again with the same SPEF. The
nets joined by a removal lose their parasitics, so the check is pessimistic
for hold. Both columns are top-level figures of our session, not flat
timing.

================================  ========  ================
Figure                            Final     5,193 removed
================================  ========  ================
hold WNS, SS                      +17.3 ps  +8.0 ps
hold WNS, FF                      +8.1 ps   -10.0 ps
endpoints below 8 ps of hold, FF         0  118 (25 below 0)
setup WNS, SS                     +12.9 ps  +12.9 ps
hold cells, share of cell area    9.2%      4.6%
================================  ========  ================

The worst of the new misses run from
``u_host_ingress.g_lane[1].u_lane.read_pointer[0]`` to its lane's
``in_data`` bits, through one chain that served many endpoints.

Fix
---

The analysis points first to the flow, then to the scan order. A change in
the clock structure buys little.

- Repair hold on the extracted routes. The ECO should take out every hold
  cell whose path keeps its slack above the margin plus the cell's own
  delay, not only those on setup paths, and then repair again at 8 ps. The
  hold repair on estimated wires at the global-route stage can then go.
  This removes about 5,000 cells, less those that the 118 endpoints above
  take back, and brings hold cells from 9.2% to about 5% of cell area. The
  clock is unchanged, so skew (80.2 ps at SS), insertion delay (398.9 ps)
  and tap spread (0.3 ps) stay. Setup only gains. The risks are the ECO
  routing of some 5,000 changed nets and the gap between the router's and
  sign-off's extraction, which the 8 ps margin was set to cover.
- Stitch each scan chain by clock gate, then by leaf. The chains change gate
  1,972 times now and would change 171 times at least, so about nine in ten
  of the scan hold cells would go: about 1,670 of the 1,828 that the first
  fix leaves, in proportion to the gate changes. The cost is longer SI
  wiring, since each chain then crosses its lane once for each of its 17 to
  31 gates. It touches neither the clock nor the functional paths. The wire
  length was not estimated.
- Balance the gated trees to one latency, with delay stages ahead of the
  early gates, as the flow already does at the heads. On the final slack
  figures this removes only about 350 more cells, because what remains is
  the derate on the parted tree and the spread within each gate's tree,
  which balancing the means leaves. Aimed at the latest gated tree, it
  moves the earliest gated registers 34 ps later at FF and the ungated ones
  56 ps, which the H-tree's balance must follow with more delay stages
  (insertion at the slice registers is 252.0 ps at FF and 398.9 ps at SS,
  against 595 ps). It narrows the top's part of the skew, leaves the tap
  spread alone, and shifts setup on every path between gates while flat
  setup at SS has only +3.8 ps. We would not take it for hold.

Not run
-------

- None of the fixes was made, and no layout was rebuilt. The estimates rest
  on the final database's timing and on the one removal check above.
- The per-chain timing is top level, with the slice as its timing views,
  not flat. The slice-output class was only counted, since its launch sits
  inside the slice's view.
- The 233 chains whose worst path misses the chain's last cell were counted
  as needed in the estimates.
- The slice's hold cells (1,435, 2.8% of its area) were not traced by class.
- ``make cell-counts`` and ``make cell-counts-fails`` ran on copies of the
  build's final files, with make told not to remake the netlists and
  databases (``-o``); they were not run behind a full flow.
