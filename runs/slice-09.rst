slice-09: routed slice and its first sign-off
=============================================

The RTL changed after slice-08 (3,519.8 um2 of cells at synthesis, 0.27 um
less core height), and the upright floorplan was built again from
synthesis to GDS.  At a placement density of 0.70 the route overflowed by 3
tracks inside the destination pipeline's logic (x = 32 to 40 um,
y = 45 to 47 um); at 0.65 it closed.  Signoff's first whole run then failed
three things that the layout owns:

.. code-block:: text

   FAIL  electrical   fail port_buffers: 3 ports meet logic with no buffer or pad
                      between: ak_valid, eg_ready, in_valid
   FAIL  ir           fail drop/VDD: 1.9273 % (at most 1), 13.5 mV at u_dest_pipe.u_state_mem.u_macro
                      fail drop/VSS: 1.9466 % (at most 1), 13.6 mV at u_dest_pipe.g_ring[1].u_ring_mem.u_macro

Diagnosis and fix
-----------------

- Three inputs drove logic straight from the pin.  The placement stage now
  puts a buffer on every switching input (361 buffers, BUFx3).
- Upright, a register file's M4 supply bars run east-west and meet only the
  core's M5 straps, 5.4 um apart, so each 8.36 um file was fed through one
  or two straps.  The grid now repeats every strap pair over each macro, at
  a quarter of the pitch over the register files and half over the banks,
  with a VIA45 onto each bar; the M6 straps take the new straps as well.
  A via at a strap's very end broke M5's rectangle rule (13 faults), so the
  M6 straps now skip crossings within 0.2 um of a strap's end.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - IR drop (signoff)
     - 1.95%
     - 0.74%
   * - setup slack, SS (signoff)
     - +31.9 ps
     - +44.8 ps
   * - hold slack, FF (signoff)
     - +7.6 ps
     - +5.2 ps
   * - port buffers
     - 3 ports without
     - passed
   * - global route overflow
     - 0
     - 0
   * - detailed route faults
     - 0
     - 0

Routed figures
--------------

From the flow's own report on extracted wires (``make route-report-slice``)
and from signoff:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - setup WNS / TNS
     - +38.9 / 0 ps (signoff +44.8)
     - +152.9 / 0 ps
   * - hold WNS / TNS
     - +14.2 / 0 ps
     - +4.8 / 0 ps (signoff +5.2)
   * - mean register insertion delay
     - 191.9 ps
     - 110.6 ps
   * - spread of register clock arrivals
     - 64.2 ps
     - 35.4 ps
   * - macro clock lead over the registers' mean
     - 34.0 to 49.9 ps
     - 10.9 to 22.5 ps

Cells 27,517 with 4,346.9 um2 (hold buffers 2.5% of it, SLVT 2.1% of the
cells), 0 router faults, GDS merged with the kit's cells.  The whole
sign-off run on this layout passed 22 checks, the layout's all among them:

.. code-block:: text

   setup slack  +44.8 ps SS   +117.1 ps TT   +153.3 ps FF
   hold slack   +15.1 ps SS     +9.7 ps TT     +5.2 ps FF
   clock latency 189.0 ps (SS), skew 27.6 ps, port skew 13.9 ps, clock slew 33.9 ps (TT)
   IR drop 0.74 %, power 67.3 mW, router faults 0, DRC 0 (20,052 markers of stock-block rules)

What failed or went unchecked
-----------------------------

- The bench runs test=fence and test=reset_fabric, and the checks built on
  them (coverage, mutants, gate-level simulation), fail on the RTL and both
  netlists alike; they are not layout faults.  In the last run the bench's
  check that ahb_hreadyout is high in fabric reset also failed in every
  gate-level run from a random start (seed2, seed3, ones); the bench and the
  top's AHB-Lite slave were being changed while it ran.
- The structure check finds 17 unread inputs, among them rb_wdata[31:16],
  which the slice's 16-bit registers never read.
- The macros' Liberty views are typical only, so every path through them is
  an estimate, and so are the IR drop and power, which take their power from
  the specification's figures.
- At FF the macros lead the registers by 11 to 23 ps, not the 50 ps of the
  plan: the lead was tuned at SS, and the wires of the macro branch scale
  less between corners than the tree's cells.  Hold into the macros is met
  with buffers.
