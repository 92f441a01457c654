Ruvuma-RDE integration notes
============================

Ruvuma-RDE is delivered as the hardened block ``rde_top``, which contains four
placed copies of the hardened slice ``rde_slice``. The NIC carries two blocks,
one per 400G port. The block runs on ``clk`` at 1.0625 GHz (941 ps), with its
AHB-Lite slave on ``hclk`` at 400 MHz. The die of the routed block is
291.924 x 341.280 um and the slice 125.766 x 163.616 um (run repair-01). Both
outlines are frozen at RTL freeze. The ports, registers and reset behaviour
are specified in the Ruvuma-RDE interface. Both grades of the
block (this one and the 1.125 GHz grade below) are built from one RTL, and
``make signoff`` builds the slice and the top from it and signs off both.

Hand-off views
--------------

``make handoff`` builds both levels and collects their views in
``build/handoff``. Nothing it writes is kept in the repository.

=================  ==============================  ============================
View               ``rde_slice``                   ``rde_top``
=================  ==============================  ============================
GDS                routed slice                    whole block, slices merged
abstract LEF       outline, pins, obstructions     outline, pins, the bump
                   with every third M6 track open  landings on M9 as supply
                                                   pins, obstructions
Liberty            SS, TT and FF, ``func``         SS, TT and FF, ``func``
netlist            scan stitched                   scan stitched, slices as
                                                   instances
SPEF               one extraction, every corner    one extraction, every corner
SDC                ``func`` and ``shift``, one     ``func`` and ``shift``, one
                   file a corner, stand-alone      file a corner, stand-alone
H-tree script                                      ``htree/flow/top/htree.tcl``
                                                   with the files it sources
                                                   and the routing stages
=================  ==============================  ============================

The corners are SS (0.63 V, 100 C) and FF (0.77 V, 0 C), each with 5% OCV.
The block is timed flat across both levels, so the slice views are for
reference and for an integrator who rebuilds the top. A chip needs the block
views only.

Hand-off constraints
--------------------

The project's SDCs count every port budget from the clock at one register
near the mean clock arrival of the level's registers. The sign-off
command's SDC procedure finds that register in the layout, so an
integrator's session cannot read those files. ``make handoff-sdc`` writes a stand-alone SDC for each level, mode and
corner into ``build/handoff/rde_slice`` and ``build/handoff/rde_top``
(``rde_top_func_ss.sdc``, ``rde_top_func_tt.sdc``, ``rde_top_func_ff.sdc``,
the same for ``shift`` and for the slice). Each file is the project's SDC with
its comments and exceptions, the clocks propagated, and the port budgets
written as plain delays against the rising edge at the level's own clock port
(``clk``, or ``hclk`` for the AHB-Lite ports and scan chain 39).

The generator reads the routed layout in openroad, one mode and one corner a
session as sign-off does, asks that procedure for its reference register and
reads that register's clock arrival. The timer takes a reference pin's late
arrival for ``-max`` and its early arrival for ``-min``, and gives such paths
no common-path credit. The plain delays are therefore:

- input delay: the budget plus the reference's arrival,
- output delay: the budget less the reference's arrival.

The arrivals differ by corner, so there is one file per corner. Each file
names its reference registers and their arrivals in its port budget section.
In every mode and corner the generator chose the register that sign-off's own
run chose.

=========  ======  ============  ============  ============
Level      Clock   SS (ps)       TT (ps)       FF (ps)
=========  ======  ============  ============  ============
rde_slice  clk     175.7/214.0   128.9/155.1   103.4/123.4
rde_top    clk     340.0/396.4   261.4/304.8   219.6/254.6
rde_top    hclk    221.9/253.3   167.5/191.0   136.5/155.3
=========  ======  ============  ============  ============

The table gives the early and late clock arrival at the reference register,
the same in ``func`` and ``shift``, in the files written from the repair-01
layouts. The top's ``func`` input budget of 470 ps on ``host_*`` thus
becomes an input delay of 866.4 ps at SS and 724.6 ps at FF.

In ``shift``, ``scan_en`` holds the SE pin of every ICG at 1, and OpenSTA
then passes no rising edge through the gate. A plain session would leave the
registers behind those gates untimed. The ``shift`` files therefore set those
gates' SE to 0, with a comment, which times them as open gates with ENA free.

Read-back
~~~~~~~~~

``make handoff-readback`` reads each hand-off SDC at SS and FF in a plain
openroad session with nothing but the level's hand-off netlist and SPEF, the
kit's cell views and the SRAMs' views (the top reads the slice's hand-off
abstract and Liberty for its four slices). The run fails when a file is
missing, when the SDC names something that does not exist, when
``check_setup`` finds an unconstrained endpoint or a port without a delay, or
when a loaded net has no parasitics. The asynchronous resets ``rst_n`` and
``hresetn`` are expected exceptions. They are bounded by ``set_max_delay``
and have no input delay, and in ``shift`` the registers that only they reach
through the bypass have no hold check. ``make
handoff-readback-fails`` shows the check failing on two spoilt slice SDCs,
one without its output delays (590 outputs unconstrained) and one that names
a port ``scan_enable``.

The read-back was last run on the repair-01 layouts of the 1.0625 GHz
grade. The sign-off figures in the table are those of the whole sign-off
runs of ``runs/release-1.5.rst`` on the same layouts.

=========  =====  ======  ===============  ==============  ==============  =============
Level      Mode   Corner  Setup read-back  Setup sign-off  Hold read-back  Hold sign-off
=========  =====  ======  ===============  ==============  ==============  =============
rde_slice  func   SS      +18.76 ps        +18.77 ps       +30.25 ps       +30.25 ps
rde_slice  func   FF      +140.79 ps       +140.79 ps      +10.58 ps       +10.58 ps
rde_slice  shift  SS      +7,142.76 ps     +7,142.8 ps     +30.25 ps       +30.25 ps
rde_slice  shift  FF      +7,264.79 ps     +7,264.8 ps     +10.58 ps       +10.58 ps
rde_top    func   SS      +21.26 ps        +21.26 ps       +12.06 ps       +12.06 ps
rde_top    func   FF      +78.21 ps        +175.80 ps      +8.00 ps        +8.00 ps
rde_top    shift  SS      +559.33 ps       +559.33 ps      +12.06 ps       +12.06 ps
rde_top    shift  FF      +754.52 ps       +754.52 ps      +8.00 ps        +8.00 ps
=========  =====  ======  ===============  ==============  ==============  =============

The read-back gives sign-off's worst paths and slacks, with one exception.
At the top in ``func`` at FF its worst setup path is the 80 ps bound on
``rst_n`` to the core reset synchronizer, which sign-off reports among its
recovery checks rather than in its setup slack. The last digit differs only by rounding, because sign-off
reports in ns to five significant digits. The plain delays lose nothing
against the reference pin, since the timer gives the reference's clock path
no common-path credit either.

Parasitics by corner
~~~~~~~~~~~~~~~~~~~~

Each level is handed over with one SPEF, which serves every corner. Sign-off
extracts slow corners with maximum RC and fast ones with minimum RC where the
kit has such rules, but ASAP7 has one rule set (``signoff help timing``,
"corners, parasitics"). The kit's OpenRCX rules hold a single corner, and our
limits name no corner of their own, so no other RC applies. In the sign-off
runs above, sign-off extracted each level once, and its SS, TT and FF SPEF
files are identical. Each equals our own extraction of that level apart from
its date line.

Arcs through the SRAMs
~~~~~~~~~~~~~~~~~~~~~~

The SRAMs have typical views alone, so any arc of a level's Liberty view that
an SRAM path sets is an estimate. ``make handoff-sram-arcs`` marks each arc
of each view, in ``func``, as set by an SRAM when the worst path behind it at
that corner starts or ends at an SRAM (at the top, also at a slice pin whose
own arc is so marked), and as reached when an SRAM lies on a slower path of
that arc.

=========  =============  ==============  ========  ========  ========  ========================
Level      Pin            Arc             SS        TT        FF        SRAM
=========  =============  ==============  ========  ========  ========  ========================
rde_slice  ``eg_ready``   setup           reached   set       set       payload banks (address)
rde_slice  ``eg_ready``   hold            reached   reached   reached   payload banks (address)
=========  =============  ==============  ========  ========  ========  ========================

Every other arc has no SRAM on its paths in the views of the repair-01
layouts: 1,314 of the slice's 1,316 arcs at every corner, and all 2,043 of
the top's, counting an arc's early and late groups once. A minimum period
is judged by the worst register-to-register path of its clock. The clock
pins' tree-latency and pulse-width arcs come from the clock network and the
flops, and were not traced further. No top arc passes the slice's
``eg_ready``. The unregistered ``eg_ready`` input is the only port whose budget rests on
an SRAM's typical view. The top's ``mac_ready`` does not reach the
peer-table banks.

Clocks and resets
-----------------

=============  ========  =================================================
Port           Edge      Notes
=============  ========  =================================================
``clk``        centre    area pin at the die centre, the H-tree's root
``hclk``       north     asynchronous to ``clk``
``rst_n``      south     core reset, at least 16 ``clk`` cycles
``hresetn``    south     fabric reset, at least 4 ``hclk`` cycles
=============  ========  =================================================

- Both resets are active low, asserted asynchronously and released through
  synchronizers inside the block. They may be asserted alone or together, in
  any order. No port takes a transfer while the logic behind it is in reset.
  The top's logic enters reset at the second edge of its clock at which the
  reset input is low, and the slices' logic at the third, since the slices
  take a registered copy of the core reset. The reset discards the transfers
  that the ports took at the first two edges, except a write that has already
  reached the peer table or a core register.
- In ``test_mode`` both synchronizers are bypassed, so each of these edges
  comes one earlier, and a reset input must meet setup and hold to its clock.
- The neighbours on ``clk`` (host interface, MAC and receive pipeline) must
  share ``rst_n``.
- The AHB-Lite master must drive IDLE on ``ahb_htrans`` while ``hresetn`` is
  low. A register access that a core reset cuts ends within 24 ``hclk``
  cycles, but can end with ERROR after the write took effect, so software
  reads back what it wrote across a core reset.
- After each core reset, software writes a new ``CTRL.gen`` before it sets
  ``CTRL.enable``, and the receivers restart on the new generation. ``CTRL``
  resets to 0, so software keeps the last generation itself.
- In ``shift`` both clocks run at 10 ns and ``scan_en`` and ``test_mode`` are
  1. In ``func`` both are 0.

Inside the block the insertion delay to slice flops is at most 595 ps and the
skew at most 100 ps, port registers included. The Liberty views carry the
block's clock latency, so the chip tree only has to reach the ``clk`` pin.

Slice pins
----------

The slice's 972 signal pins all lie on one edge, the east edge in ``R0``,
which faces the arm in every copy: 485 on M4 and 487 on M6, with the 256-bit
ingress and 512-bit egress links nearest the inner corner. Its supply pins
are M6 straps between the reserved tracks. The block's own pins and sides
are in the table below.

Port budgets
------------

Budgets at the block boundary in ``func``, against ``clk`` at the pin (``hclk``
for AHB-Lite). Every port is registered inside the block.

============================================  =========  ========  ===========
Ports                                         Edge       Clock     Delay
============================================  =========  ========  ===========
``host_*`` and ``host_done_*``, in and out    west       ``clk``   470 ps
``mac_*``, in and out                         east       ``clk``   376 ps
``ack_*``, in and out                         east       ``clk``   423 ps
``ahb_*``, in and out                         north      ``hclk``  1,375 ps
``scan_*``, ``test_mode``                     south      ``clk``   2.5 ns in
                                                                   ``shift``
============================================  =========  ========  ===========

The host pins lie around the middle of the west edge, and the egress and
acknowledgment pins around the middle of the east edge, level with the
channel between the north and south slices.

The slack that each group met in flat timing of both levels (``make
flat-timing`` on the repair-01 layouts) is below. Flat timing counts the port
budgets from the top register nearest the mean clock arrival of the top's own
registers, as the top's sign-off does (397.2 ps at SS, 254.4 ps at FF). Setup
is least at SS. Hold is given at both corners, because the host and
acknowledgment inputs have their least hold at SS and the other groups at FF.

=====================  =========  ============  ===========  ==========  ==========
Block port group       Direction  Budget        Setup (SS)   Hold (SS)   Hold (FF)
=====================  =========  ============  ===========  ==========  ==========
host ingress           in         470 ps        +33.2 ps     +11.0 ps    +23.8 ps
``host_ready``, done   out        470 ps        +73.2 ps     +186.4 ps   +79.7 ps
acknowledgments        in         423 ps        +230.8 ps    +10.7 ps    +27.5 ps
``ack_ready``          out        423 ps        +170.6 ps    +186.0 ps   +72.8 ps
``mac_ready``          in         376 ps        +53.1 ps     +143.5 ps   +93.3 ps
egress to the MAC      out        376 ps        +69.6 ps     +129.6 ps   +52.5 ps
AHB-Lite inputs        in         1,375 ps      +688.8 ps    +37.9 ps    +8.1 ps
AHB-Lite outputs       out        1,375 ps      +900.3 ps    +131.7 ps   +58.5 ps
=====================  =========  ============  ===========  ==========  ==========

Slice budgets
~~~~~~~~~~~~~

Every slice port except ``eg_ready`` and ``rst_n`` is registered inside the
slice. ``eg_ready`` gates the payload read of the egress link directly, and
``rst_n`` drives the synchronous reset of every slice register. Every slice
port meets a register in the top. The slice is closed alone with 565 ps of
input and output delay on every port (60% of the period), against the slice
register nearest the mean clock arrival of its own registers. In repair-01
that register is ``u_dest_pipe.g_queue[3].entry[24]`` at 213.1 ps at SS and
``u_slot_pool.free[48]`` at 122.0 ps at FF, from the slice's clock pin.
That 60% is the top's share, for its register, the 2:1 merge on the egress
links, and the skew and derate of the two trees, and the slice closes its
side in the other 40%. Flat timing is the final word, so the table gives
both: the slack that each group met in the slice alone (``make
slice-budgets``) and through the pins of all four copies in flat timing,
both on the repair-01 layouts.

.. list-table::
   :header-rows: 1

   * - Slice port group
     - Direction
     - Pins
     - Alone, setup (SS)
     - Alone, hold (FF)
     - Flat, setup (SS)
     - Flat, hold (FF)
   * - ingress link (``in_``)
     - in
     - 273
     - +138.0
     - +14.7
     - +164.8
     - +58.6
   * - ``in_ready``
     - out
     - 1
     - +190.7
     - +33.5
     - +161.3
     - +76.0
   * - egress link (``eg_``)
     - out
     - 542
     - +147.3
     - +20.6
     - +241.5
     - +7.7
   * - ``eg_ready``
     - in
     - 1
     - +19.7
     - +26.3
     - +326.2
     - +51.4
   * - acknowledgments (``ak_``)
     - in
     - 56
     - +150.6
     - +16.9
     - +513.0
     - +30.5
   * - completions (``done_``)
     - out
     - 6
     - +204.5
     - +28.2
     - +324.6
     - +32.6
   * - register bus (``rb_``)
     - in
     - 38
     - +154.9
     - +17.9
     - +135.6
     - +55.6
   * - register read data
     - out
     - 33
     - +160.8
     - +20.3
     - +128.7
     - +69.7
   * - ``rst_n``
     - in
     - 1
     - +42.6
     - +31.8
     - +356.6
     - +71.5

All figures are in ps. The scan ports are timed in ``shift`` and are left out
here.

Power
-----

The block's supply is on M8 and M9 over the whole die and is fed from a bump
array on M9: VDD and VSS bumps alternate on a 30 um grid, with 16 um pads
over the M9 straps of their rail. The block's supply pins are those straps'
stretches under the pads, so the chip's bumps must land there. Each slice
has its own grid on M1, M5 and M6 with supply pins on M6, joined to the top
grid through M7. The block draws 300.9 mW on the workload at the typical
corner (release-1.5, an estimate).

- Static IR drop within the block stays within 3% of the supply on each rail,
  1% inside the slices and 2% in the top grid. The chip's grid above the bumps
  is not part of that budget.
- The sign-off command measures each share alone, as a static drop with
  ideal supplies at the level's own supply pins: the slice from its 672 M6
  pin shapes a rail (0.74% on VDD, 0.74% on VSS, repair-01), and the top from
  its 1,650 M9 pin shapes a rail under the bumps, with each slice's cells
  and macros drawing through the top grid (0.90% on VDD, 1.07% on VSS,
  release-1.5). Both
  rest on the macros' stated power and the workload's activity at the
  typical corner, so both are estimates.
- Macro power is taken as 4 mW per 256x128, 2.5 mW per 256x64 and 1.5 mW per
  register file, about 93 mW for the block's 34 macros.
- The block's layers are M1 to M7 for signals (its router draws wires from
  M2 up, M1 holding the cells' pins and rails) and M8 and M9 for power, so
  the chip may not route signals over it.

Reserved M6 tracks
------------------

The slice routes M1 to M6 and leaves every third M6 track open from edge to
edge (y = 0.016 + 0.192 k um from the slice's origin). Its abstract obstructs
the two slice tracks between each pair of reserved ones and leaves 853 of the
2,557 M6 tracks open, exactly the reserved set (``make open-tracks``, which
fails if any reserved track is closed). The top routes on them, and on M7,
over the slices: the host, egress and acknowledgment buses between the die's
east and west pins and the arm. The H-tree's legs stay in the arm and end at
the slices' clock pins on its edge. A chip may not route over the block at
all, since M8 and M9 carry its supply.

Clock tree script
-----------------

The H-tree is the top's clock stage, ``flow/top/htree.tcl`` (``make
htree-top`` runs it alone on the placed database of the previous stage). It
finds the slices as the instances of ``rde_slice``, takes the arm and the
channel from their places, and finds the four slice clock pins as that
block's pins on the ``clk`` net. It then builds the tree from the ``clk`` pin
at the centre of the cross:

.. list-table::
   :header-rows: 1

   * - Part
     - Setting
   * - Root
     - three buffers at the centre, fed by the ``clk`` pin: ``BUFx24`` for the
       H-tree, ``BUFx16f`` for the top's own tree and ``BUFx16f`` for the
       peer-table banks (LVT)
   * - Trunk
     - one M7 track of the arm's centre line, from the taps level with the
       south slices' clock pins to those level with the north ones, 88 um
       either side of the root, with M6 stubs of 1 to 1.5 um to the root and
       to each tap
   * - Taps and legs
     - one ``BUFx16f`` per slice, 1 um either side of the centre line; each
       drives a leg that runs straight on its slice clock pin's M6 track,
       19 um to a west slice and 17 um to an east one
   * - Wires
     - twice the layers' spacing, at their own width (the kit allows no even
       multiple of the least M6 and M7 width); the core grid's via stacks
       whose M6 pads would lie on a leg's track (six, on the south legs) are
       left out
   * - Routing
     - the script draws the trunk and the legs, and global routing leaves
       them; the global route stage (``flow/top/groute.tcl``) gives their nets
       guides of their own, and the detailed route stage
       (``flow/top/droute.tcl``) routes them first, draws the trunk again on
       its track from the ways into its pins and keeps the tree as it is
       while it routes the rest
   * - Balance
     - ``BUFx4`` stages ahead of the trunk or of the top's head buffer, until
       the slices' registers (tap plus the slice's own latency from its
       timing views) and the top's registers agree within 5 ps at FF; four
       stages stand ahead of the trunk in repair-01, two from the clock tree
       and three from the global routes, less one that the top's ECO stage
       took out
   * - Banks
     - their own branch, about 50 ps ahead of the top's registers at FF, for
       the banks' 50 ps input hold
   * - Kept
     - every tree cell and net is set don't-touch for the later repairs
   * - Checked
     - ``make route-top`` reads the tree's nets in the final DEF
       (``scripts/htree_wires.py``): no piece on M5 or below longer than a
       way into a pin (0.5 um), the trunk on one M7 track and each leg on
       one M6 track; ``make htree-wires-fails`` shows the check failing on a
       trunk with an M5 piece

The tap arrivals lie within 1.9 ps of each other at SS and 1.6 ps at FF in
flat timing (repair-01), against the 15 ps allowed. The latest slice register
sees the clock 415.1 ps after the ``clk`` pin at SS and 254.2 ps after it at
FF, and the top's registers lie between 371.7 and 418.1 ps at SS. The skew
across all registers is 61.5 ps at SS and 61.6 ps at FF. The chip's tree
therefore only has to reach the ``clk`` pin, and the Liberty views of the
block carry this latency. An integrator who moves the block keeps the tree,
because it depends only on the block's own outline.

Scan and test
-------------

The block has 40 scan chains, all on ``scan_in[39:0]`` and
``scan_out[39:0]`` on the south end of the arm. Their lengths (``make
cell-counts`` on repair-01) are the same at both grades:

=========  ===============  ===================  ==================
Chains     Clock            Where                Flops a chain
=========  ===============  ===================  ==================
0 to 31    ``clk``          8 in each slice      818
32 to 38   ``clk``          top                  2,131 or 2,132
39         ``hclk``         top, AHB-Lite half   111
=========  ===============  ===================  ==================

The flops are ``SDFHx1``, which have only an inverted output, so each chain
inverts at every stage (the shift check traces the inversions). In ``shift``
both clocks run at 10 ns, and ``scan_en`` and ``test_mode`` are held at 1.
``scan_en`` opens every clock gate through its test enable, and
``test_mode`` bypasses both reset synchronizers, so the tester holds
``rst_n`` and ``hresetn`` steady while it shifts. A load takes 2,132 shift
cycles (21.3 us). No chain ends on a synchronizer's first stage.

What was run on the hand-off views
----------------------------------

``make handoff`` builds the views and then runs these on the hand-off files
alone:

- the read-back of every hand-off SDC at SS and FF with the level's netlist,
  SPEF, abstract and Liberty (``make handoff-readback``), and its two
  bad-input runs,
- the search for Liberty arcs that an SRAM sets (``make handoff-sram-arcs``).

``make checks`` counts the open M6 tracks in the same slice abstract (``make
open-tracks``).

The sign-off command ran on the same GDS, DEF and netlists, and flat timing
read the same netlists and SPEF files. The following were not run: a chip
session that places the block's abstract and times it by its Liberty views
against a parent design, any comparison of the top's Liberty view with flat
timing, and the H-tree script on any placement other than the block's own.

Estimates
---------

The macros' Liberty views are typical-only. Every figure that rests on them is
an estimate:

- timing through the payload banks, register files and peer table, at both
  corners,
- the SRAM clock branch about 50 ps ahead of the flops for the macros' 50 ps
  hold,
- macro power and the static IR drop that follows from it.

The README's table of targets gives the measured figures and the run that
made each.

The 1.125 GHz grade
-------------------

The block also comes in a faster grade, with ``clk`` at 888 ps (1.125 GHz)
and the same RTL, die, slice outline, pins, power grid, clock structure and
function. ``make signoff-1125`` builds it from synthesis to GDS in its own
tree (``build/grade-1125``) and signs it off, and ``make handoff-1125``
writes the same views as ``make handoff``, from the grade's own layouts, into
``build/handoff-1125``. The 1.0625 GHz views above are unchanged.

The block's budgets keep their share of the period, rounded up to the ps:

============================================  =========  ========  ===========
Ports                                         Edge       Clock     Delay
============================================  =========  ========  ===========
``host_*`` and ``host_done_*``, in and out    west       ``clk``   444 ps
``mac_*``, in and out                         east       ``clk``   355 ps
``ack_*``, in and out                         east       ``clk``   400 ps
``ahb_*``, in and out                         north      ``hclk``  1,375 ps
``scan_*``, ``test_mode``                     south      ``clk``   444 ps in
                                                                   ``func``,
                                                                   2.5 ns in
                                                                   ``shift``
============================================  =========  ========  ===========

Every input port's buffer in the top is an SLVT ``BUFx4f``, which the
integrator should keep: it stands at the end of about 130 um of wire from a
side pin, and the host inputs' setup rests on it.

Most slice ports keep 533 ps of input and output delay, the top's 60% of the
period. ``eg_ready``, which gates the payload read without a slice register,
takes 433 ps, and the scan ports take 660 ps in and 620 ps out in ``func``,
since the top's scan pins at the south end of the arm are timed at half the
period there.

Flat timing of both levels of the grade (``make flat-timing`` in the
grade's tree, run repair-01) is below, with the corners read as above:

=====================  =========  ============  ===========  ==========  ==========
Block port group       Direction  Budget        Setup (SS)   Hold (SS)   Hold (FF)
=====================  =========  ============  ===========  ==========  ==========
host ingress           in         444 ps        +41.5 ps     +12.7 ps    +19.1 ps
``host_ready``, done   out        444 ps        +68.2 ps     +172.5 ps   +83.0 ps
acknowledgments        in         400 ps        +104.9 ps    +11.8 ps    +18.2 ps
``ack_ready``          out        400 ps        +141.4 ps    +192.7 ps   +105.8 ps
``mac_ready``          in         355 ps        +52.6 ps     +95.6 ps    +59.1 ps
egress to the MAC      out        355 ps        +48.2 ps     +130.9 ps   +51.6 ps
AHB-Lite inputs        in         1,375 ps      +687.2 ps    +41.7 ps    +8.0 ps
AHB-Lite outputs       out        1,375 ps      +902.6 ps    +120.3 ps   +51.4 ps
=====================  =========  ============  ===========  ==========  ==========

Through the slice pins of all four copies the least slack is +105.5 ps of
setup at SS (register bus) and +6.0 ps of hold at FF (egress link).

In the grade's Liberty views the slice's ``eg_ready`` arcs are marked as in
the 1.0625 GHz views, and the top's minimum period at SS is set by a path to
a peer-table bank's address, so it is an estimate. No other top arc has an
SRAM on its paths.
