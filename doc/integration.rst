Ruvuma-RDE integration notes
============================

Ruvuma-RDE is delivered as the hardened block ``rde_top``, which contains four
placed copies of the hardened slice ``rde_slice``. The NIC carries two blocks,
one per 400G port. The block runs on ``clk`` at 1.0625 GHz (941 ps), with its
AHB-Lite slave on ``hclk`` at 400 MHz. The die of the routed block is
291.924 x 341.280 um and the slice 125.766 x 163.616 um (runs top-19 and
slice-12). Both outlines are frozen at RTL freeze. The ports, registers and
reset behaviour are specified in the Ruvuma-RDE interface.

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
SPEF               one extraction                  one extraction
SDC                ``func`` and ``shift``          ``func`` and ``shift``
H-tree script                                      ``flow/top/htree.tcl``
=================  ==============================  ============================

The corners are SS (0.63 V, 100 C) and FF (0.77 V, 0 C), each with 5% OCV.
The block is timed flat across both levels, so the slice views are for
reference and for an integrator who rebuilds the top. A chip needs the block
views only.

Clocks and resets
-----------------

=============  ========  =================================================
Port           Edge      Notes
=============  ========  =================================================
``clk``        centre    area pin at the die centre, the H-tree's root
``hclk``       north     asynchronous to ``clk``
``rst_n``      south     core reset, at least 16 ``clk`` cycles
``hresetn``    north     fabric reset, at least 4 ``hclk`` cycles
=============  ========  =================================================

- Both resets are active low, asserted asynchronously and released through
  synchronizers inside the block. They may be asserted alone or together, in
  any order. No port takes a transfer while the logic behind it is in reset.
  The logic enters reset at the second edge of its clock at which the reset
  input is low, and the reset discards the transfers of those two edges.
- The neighbours on ``clk`` (host interface, MAC and receive pipeline) must
  share ``rst_n``.
- After each core reset, software writes a new ``CTRL.gen`` before it sets
  ``CTRL.enable``, and the receivers restart on the new generation. ``CTRL``
  resets to 0, so software keeps the last generation itself.
- In ``shift`` both clocks run at 10 ns and ``scan_en`` and ``test_mode`` are
  1. In ``func`` both are 0.

Inside the block the insertion delay to slice flops is at most 595 ps and the
skew at most 100 ps, port registers included. The Liberty views carry the
block's clock latency, so the chip tree only has to reach the ``clk`` pin.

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

Power
-----

The block's supply is on M8 and M9 over the whole die and is fed from a bump
array on M9: VDD and VSS bumps alternate on a 30 um grid, with 16 um pads
over the M9 straps of their rail. The block's supply pins are those straps'
stretches under the pads, so the chip's bumps must land there. Each slice
has its own grid on M1, M5 and M6 with supply pins on M6, joined to the top
grid through M7. The block draws 300 mW on the workload at the typical
corner (top-19, an estimate). Its static IR drop reads 0.84% on VDD and 0.93%
on VSS in the top grid (top-19, an estimate).

- Static IR drop within the block stays within 3% of the supply on each rail,
  1% inside the slices and 2% in the top grid. The chip's grid above the bumps
  is not part of that budget.
- Macro power is taken as 4 mW per 256x128, 2.5 mW per 256x64 and 1.5 mW per
  register file, about 93 mW for the block's 34 macros.
- The block routes signals on M1 to M7 and leaves M8 and M9 to power, so the
  chip may not route signals over it.

Clock tree script
-----------------

The H-tree is a script of the top's clock stage, handed over with the views.
It finds the four slice clock pins by query and builds the tree from the
``clk`` pin at the centre: a vertical M7 trunk along the arm to two points
level with the slices' middles, and M6 legs to the slice clock pins on the
reserved M6 tracks. It places the tree's buffers itself and routes the tree
with double width and spacing. The tap arrivals lie within 15 ps of each other.
An integrator who moves the block keeps the tree, because it depends only on
the block's own outline.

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
