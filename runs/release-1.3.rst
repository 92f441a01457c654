release-1.3: a functional ECO on the released top
=================================================

Release 1.3 is commit ``0c02d65``. It ships the slice of release 1.2 and the
top after a functional ECO on release 1.2's routed top. The frozen design
still builds as it was: no file under ``rtl/``, ``tb/``, ``constraints/`` or
``flow/`` changed, and ``make route-top`` rebuilds the top's final DEF of
releases 1.1 and 1.2 (sha256 ``838fe85261f53e2b...``).

The fault and the fix
---------------------

In test mode a core reset can be a single ``clk`` edge. Between two ``hclk``
edges during a register access it reset the core half of the bridge while
the fabric half never saw it, and ``ahb_hreadyout`` stayed low for good.
The bench patch and the new proof both show it on the frozen RTL
(``runs/eco-frozen-hang.rst``). The fix: the core half drives
``core_ready``, low from a core reset until it has seen the request low, and
the fabric half synchronizes that in place of the reset, so the fabric half
sees every reset that cut an access, however short, and ends the access with
ERROR.

The review of the patched bridge, by reading only, found no hang, double
completion, stale response or mixed bits. It found four minor points, now
DR-29 to DR-32 in the design review: an access can end with ERROR and still
have taken effect after a reset shorter than the minimum (DR-29) or with
skew between two synchronizers (DR-31), the reset table's window was one
``clk`` cycle short (DR-30), and the slave relies on the master's IDLE during
a fabric reset (DR-32). The interface's reset table now states all four.

The ECO
-------

``make eco-route`` applies ``eco/rtl.patch`` to a copy of the RTL under
``build/eco/src``, synthesizes it with the project's synthesis script, and
copies into a copy of the released database the fan-in cones of the two
registers that the patch changes (``u_ahb_bridge_core.core_ready``, new, and
the fabric half's ``u_core_reset_sync.first_stage``), as
``eco/cones.py`` lists them from the patched netlist. Gate names are new,
since the patched netlist's gate names mean other gates in the released
one; the register keeps its name. No gate of the released top went dead.

The new cells are placed as a star around the cells they are wired to and
then on the nearest run of filler sites wide enough; every released cell is
locked and no released cell moved. The new flop is a scan flop, spliced
into its neighbour's chain ahead of ``u_ahb_bridge_core.state[0]``, on the
same clock leaf and the same branch of ``scan_en``. A cone input that a
buffer tree copies (the core reset) is read from the copy nearest the cell.
Only the nets that lost a pin lost their wires, so the released wires of
large nets stay; the detailed router took 3 s and left no violation, and
``check_antennas`` found none.

Every cell that the ECO touched, against release 1.2's netlist
(``make eco-touched``):

.. list-table::
   :header-rows: 1

   * - Cell
     - Master
     - Change
   * - ``u_ahb_bridge_core.core_ready$_SDFFE_PP0P_``
     - ``SDFHx1_ASAP7_75t_R``
     - added: the new register
   * - ``eco44993``
     - ``AND4x1_ASAP7_75t_R``
     - added: WAIT_LOW and the request seen low
   * - ``eco46015``
     - ``OA21x2_ASAP7_75t_R``
     - added: next state of ``core_ready``
   * - ``eco45994``
     - ``INVx1_ASAP7_75t_R``
     - added: ``core_ready`` from the flop's QN, to the synchronizer
   * - ``eco35388``, ``eco35389``
     - ``INVx1_ASAP7_75t_SL``, ``INVx8_ASAP7_75t_SL``
     - added: the core reset into the cone
   * - ``u_ahb_bridge_core.state[0]$_SDFFE_PP0P_``
     - ``SDFHx1_ASAP7_75t_R``
     - rewired: SI from the new flop
   * - ``u_ahb_bridge_fabric.u_core_reset_sync.first_stage$_DFF_P_``
     - ``SDFHx1_ASAP7_75t_R``
     - rewired: D, and SI tied to it, from ``core_ready`` in place of the
       core reset

ECO runs
--------

The ECO stage took four runs, each judged at the stage's own timing report
(``make eco-report``, the tool's timer on the extracted ECO) and the first
sign-off checks:

- eco-01: each new cell at the middle of its placed neighbours, taken once.
  Cells whose neighbours were all new went to the middle of unplaced cells,
  so the cone spread over 54 um of the arm, and the reset pair sat by the
  reset synchronizer at the die's centre. ``core_ready`` to its own D missed
  setup by 252.1 ps at SS through an INVx1 driving 27 um of wire (TNS
  -3,705 ps). Fix: repeated placement as a star, and cone inputs read from
  the nearest copy of a buffered net.
- eco-02: timing met (+15.0 ps setup, +3.7 ps hold in the report), but the
  router cut again 194 nets, and the sign-off's slew check failed on the new
  flop's SE (820 ps at SS against 320 ps): SE hung on the root of
  ``scan_en``. Cause of both: the wires of every net that gained a pin were
  destroyed, ``scan_en`` among them.
- eco-03: only the nets that lost a pin lose their wires; 138 nets rerouted,
  the SE slew unchanged.
- eco-04 (the ECO of release 1.3): SE joins the ``scan_en`` branch of its
  chain neighbour. 17 nets change pins and 32 are rerouted, the slew check
  passes, setup +15.0 ps and hold +3.8 ps in the report, and sign-off reads
  +20.1 ps and +5.6 ps.

Its own sign-off configuration, ``signoff/rde_top_eco.toml`` (named
``rde_top-eco``), includes the locked limits of the top, has the goals
below set from the patch before the sign-off run, and a ``[frozen]`` table
that starts from the released DEF.

The ``frozen`` check of the record run (``build/signoff/rde_top-eco``):

.. list-table::
   :header-rows: 1

   * - Kept
     - Result
   * - ports, pins, pin order, outline
     - 0 changes each
   * - clock tree
     - 0 changes beyond the one listed under ``except``: the new flop
       ``core_ready``, a new sink of the leaf that clocks the core half's
       state flops; no tree cell moved or changed
   * - placement
     - 0 changes: no released cell moved, was removed or resized
   * - M8 and M9 (power layers)
     - 0 changes each
   * - ``except`` names that match no change
     - none

The H-tree's 11 nets (``clk`` and ``clk_htree_*``, from the clock port to
the four taps) keep their wires exactly (``make eco-held-wires``, which
fails on a DEF whose trunk moved by one track). The 30 filler cells under
the new cells were taken out and 3 new fillers fill what the new cells left
of their runs; the sign-off's placement figures do not count fillers.

Before and after
----------------

Release 1.2's whole run of ``rde_top`` against the record run of
``rde_top-eco``, flat timing from ``make flat-timing`` and ``make
eco-flat-timing``, hold cells and SLVT from the flow's final stage and
``make eco-report``. Power and IR drop rest on the macros' typical-only
views and are estimates.

==================================  ======================  ======================
Figure                              Release 1.2             Release 1.3
==================================  ======================  ======================
top setup, SS and FF                +20.5 ps, +187.1 ps     +20.1 ps, +187.1 ps
top hold, SS and FF                 +5.9 ps, +7.6 ps        +5.6 ps, +7.1 ps
flat setup, SS and FF               +11.6 ps, +186.3 ps     +11.7 ps, +186.3 ps
flat hold, SS and FF                +5.8 ps, +3.1 ps        +5.9 ps, +3.1 ps
flat skew, SS and FF                83.7 ps, 65.6 ps        83.7 ps, 65.6 ps
H-tree tap spread, SS               2.1 ps                  2.1 ps
hold cells, top                     1,401 (1.3% of area)    1,401 (1.3%)
SLVT cells, top                     3,648 of 39,160 (9.3%)  3,650 of 39,166 (9.3%)
IR drop, VDD and VSS (estimate)     1.00%, 1.00%            1.00%, 1.00%
power, workload (estimate)          299.4 mW                299.4 mW
cells as synthesized, top           29,421                  29,650
registers, top                      15,033                  15,034
placed cells, top                   39,160                  39,166
cell area, top                      8,077.6 um2             8,078.4 um2
DRC markers judged                  0                       0
LVS (traced to the cells' pins)     pass                    pass
bench coverage, top                 99.82% lines,           99.82% lines,
                                    99.19% branches         99.39% branches
mutants caught, default draw        30 of 30, 18 of 20      30 of 30, 18 of 20
RTL simulation of the 12 runs       11.1 s                  11.5 s
cells added, removed, resized       (none)                  6, 0, 0 (goals 6, 0, 0)
cells moved, nets rerouted          (none)                  0, 32 (goals 0, 40)
==================================  ======================  ======================

The ECO's default mutant draw has the same two control survivors as
release 1.2's top: 99 (a reset of ``reported`` in ``ctx_complete``), proved
equal at its unit by ``make prove-mutants`` (case ``top-99``), and 108 (bit
29 of a slice's stale counter), caught by ``make counter-carry``. Both ran
on the patched sources in ``make eco-checks``.

Every target of the specification is still met: setup and hold at SS and
FF flat across both levels, the port budgets (least +26.0 ps setup on host
ingress, +8.9 ps hold on the AHB-Lite inputs at FF), tap spread 2.1 ps
against 15 ps, insertion 448.4 ps against 595 ps, skew 83.7 ps against
100 ps, hold cells 1.3% against 10%, SLVT 9.3% against 28%, IR drop 1.00%
against the top's 2% share, 1,000 beats per 1,000 cycles and 10 cycles of
acknowledgment latency, inside the frozen outlines.

Verdicts
--------

The first whole run of ``rde_top-eco`` with ``--record`` failed on
``levels`` alone: the slice's GDS had been streamed again in this build
(the same DEF, a new time stamp in the GDS), and no whole run of the slice
had judged that file, so the slices' power was left out too (30.3 mW
against 299.4 mW). After the slice's own whole run (SIGNOFF PASS, 29
passed), the second record run gave::

    PASS  frozen       9 of 9 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        8 of 8 items passed
    SIGNOFF PASS rde_top-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

``equiv`` proves the top after the ECO equal to the patched RTL's netlist,
and ``rtl`` to the patched RTL, register by register with ``scan_en`` at 0.

From a fresh clone of ``0c02d65`` beside the locked limits, with an empty
``build/``, ``make signoff`` ended with status 0 in 113 min. It rebuilt the
slice and the frozen top to final DEFs identical to release 1.2's
(``b66d2a567b65bb0e...``, ``838fe85261f53e2b...``), applied the ECO to the
same DEF as the record run (``554d865ab0a6fa15...``), and gave::

    SIGNOFF PASS rde_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rde_top-eco: 31 passed; not applicable: antenna, rebuilt, faults

under ``--release``, then flat timing of the top after the ECO with the slice
(``CHECK setup_wns_SS 11.7``, ``hold_wns_SS 5.9``, ``hold_wns_FF 3.1``, all
PASS), ``make flat-timing-fails``, and ``ECO CHECKS PASSED``: the held
H-tree wires and their failing case, the bench on the frozen RTL (fails) and
the patched RTL (passes), ``make bridge-response`` and its three failing
cases, and every target of ``make checks`` on the patched sources and the
ECO's database (``CHECKS PASSED``). CI passed on ``0c02d65`` from a fresh
clone with an empty ``HOME`` in 16 min, with the ECO's ``--only
lock,design,bench``. ``make handoff`` then ended with status 0 in the same
clone in 14 min: the top's abstract, Liberty at SS, TT and FF, netlist,
SPEF and GDS from the ECO's database, the stand-alone SDCs of both levels by
mode and corner, their read-back and the SRAM arcs.

What was not run
----------------

- DR-31 (the acknowledge and ``core_ready`` seen apart through skew) and
  the end of the reset window of DR-30 rest on reading; no test or proof
  models skew between two synchronizers.
- The bridge proofs assume ``clk`` rising 2 or 3 times per ``hclk`` cycle,
  ideal synchronizers and a register reply within 7 ``clk`` edges; the bound
  of 15 cycles holds only under that reply bound (with 9 edges it is 16).
- The bench's writes are idempotent, so the ports cannot tell "at most once"
  from twice; the bench checks that no bits mix, and the proof that each
  access takes one done.
- Only the default mutant draw ran on ``rde_top-eco``; seeds 101 to 105
  were drawn on release 1.2's top alone.
- ``make eco-checks`` runs ``make checks`` with the ECO's one database as
  both the placed and the routed top netlist. ``make checks`` on the frozen
  design was not run again for this release, and ``make cell-counts``, which
  classifies the cells that the layout added by the synthesized netlist's
  names, was not run on the ECO; the top's counts are the sign-off's.
- The drc check drew 210 of the top's 1,050 windows in each whole run; the
  others were not checked in this release.
- The five survivors of release 1.2 that have no finished answer stay open
  (``signoff/pending``).
