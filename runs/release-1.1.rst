release-1.1: the recovered hold cells under sign-off
====================================================

Release 1.1 is commit ``30d168e``. It holds the layouts of slice-16 and
top-23 (``runs/hold-recovery.rst``): hold repaired once at the top on the
extracted routes, scan chains ordered by clock gate and leaf at both levels,
the arm at its frozen width and the top's detailed routes from M2. The RTL,
the testbench, the outlines and the locked limits are those of release 1.0.
``signoff lock`` passes, with the testbench's eight files now among the
locked ones.

Whole runs with ``--record``
----------------------------

Each level ran whole with ``--record`` into its default folder, the slice
first, since the top's levels and power checks read the slice's own run
from there. An earlier pair of runs had put the slice's run into a folder
of its own name; the top's run then failed levels and took the slices' power
from their Liberty views (``runs/hold-recovery.rst``, top-22).

.. code-block:: text

   signoff run signoff/rde_slice.toml -j 4 --record
   SIGNOFF PASS rde_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff run signoff/rde_top.toml -j 8 --record
   SIGNOFF PASS rde_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The record rewrote the figures of both levels in ``runs/signoff.csv``.

Release run from a clean checkout
---------------------------------

A first clean checkout, of commit ``ab8354c``, rebuilt both levels to
final DEFs identical to those of the record runs (sha256
``b66d2a567b65bb0e...`` and ``838fe85261f53e2b...``), and the sign-off
command gave SIGNOFF PASS at both levels under ``--release``. Flat timing and
its bad-input run passed. ``make signoff`` still ended with status 2,
because one of the project's checks failed:

.. code-block:: text

   SCAN CHAINS FAIL rde_top: chain 35 is broken after
     u_host_ingress.g_lane[0].u_lane.g_entry[1].data[107]$_DFF_P_: net _06511_
     reaches no scan input or scan_out
   CHECKS FAILED: scan-shift-top-routed

The chain was whole. The setup repair had put a ``CKINVDCx20`` and an
``INVx6`` between the chain's last flop and the ``scan_out[35]`` buffer, and
the trace knew ``INV`` and ``BUF`` cells alone. It now takes ``CKINVDC``
cells for inverters (commit ``30d168e``), and the routed top's 40 chains
flush in 2,387 cycles.

Release 1.1 is that commit. A clean checkout of it with an empty ``build/``
ran ``make signoff`` in 71 minutes and then ``make handoff`` in 12
minutes, and both ended with status 0. The final DEFs are again those of the
record runs.

.. code-block:: text

   SIGNOFF PASS rde_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rde_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   CHECK setup_wns_SS        11.6  >=  0.0  PASS
   CHECK hold_wns_SS          5.8  >=  0.0  PASS
   CHECK hold_wns_FF          3.1  >=  0.0  PASS
   CHECK skew_SS             83.7  <=  100.0  PASS
   CHECK slice_insertion_SS 448.4  <=  595.0  PASS
   CHECK tap_spread_SS        2.1  <=  15.0  PASS
   CHECKS PASSED

The cut slice SPEF failed flat timing as it must, and each of the project's
checks failed on its bad input (eight such runs). The hand-off SDCs read
back on the hand-off files alone gave sign-off's setup and hold to 0.01 ps
at both levels, modes and corners (``doc/integration.rst``), and the two
spoilt SDCs failed the read-back. CI (``.ci/run`` with an empty ``HOME``)
passed from a fresh clone of ``ab8354c`` in 13 minutes; ``30d168e`` changes
only the scan trace, which CI does not run.

DRC draws
---------

The drc check runs its deck on a fifth of each level's windows, drawn by a
seed. On the release layouts we ran the default draw (in the record runs)
and the seeds below, each with ``--only drc`` into a folder of its own.

========  ====  ========================  ======================
Level     Seed  drc                       markers not judged
========  ====  ========================  ======================
slice     -     pass, 45 of 221 windows   20,814 in 12 rules
slice     101   pass                      21,322 in 10 rules
slice     102   pass                      19,885 in 10 rules
slice     103   pass                      21,477 in 12 rules
slice     104   pass                      20,515 in 12 rules
slice     105   pass                      19,789 in 12 rules
slice     106   pass                      20,774 in 12 rules
slice     107   pass                      20,847 in 11 rules
slice     108   pass                      20,882 in 12 rules
top       -     pass, 210 of 1,050        169,799 in 17 rules
top       101   pass                      171,927 in 17 rules
top       102   pass                      171,438 in 18 rules
top       103   pass                      166,379 in 17 rules
top       104   pass                      171,281 in 18 rules
top       105   pass                      170,250 in 17 rules
top       106   pass                      169,916 in 17 rules
top       107   pass                      169,108 in 18 rules
top       108   pass                      174,324 in 18 rules
========  ====  ========================  ======================

Every draw judged its windows clean: no marker outside the rules that stock
blocks also break. The slice's draws took 11 to 17 minutes each with ``-j
2`` and the top's 46 to 73 minutes with ``-j 3``, on a loaded machine.

Which windows a draw took is not reported. We placed each drawn window on
the die by the median of its layers' box centres in the window's clip
(``window*.gds``), on a grid of 13 x 17 windows for the slice and 30 x 35
for the top, so the maps below are estimates: two windows of one draw can
fall on one grid place.

The slice's nine draws covered 95 of its 221 windows (``#`` drawn, ``.``
never drawn, north at the top):

.. code-block:: text

   ...........#.
   ...........#.
   ..........#..
   ..........#..
   ..........##.
   ...........##
   ...........##
   ...........##
   ...........##
   ######.######
   #############
   #############
   #############
   ###.#########
   .......######
   .......######
   .......######

The top's nine draws covered 462 of its 1,050 windows:

.. code-block:: text

   ......#....#..#####...........
   ...........##.###.#....#......
   ...........#..#####...........
   ............#.###...##........
   ........##.######.#..#........
   ........#....######...........
   ...........#.######.#.........
   ...........########...........
   .##....#..##.####.#..##...###.
   ####.##..##.######.....##.####
   ..##.##....#######.##..#.##.#.
   ##.##.##.#..#########.#...##.#
   #.##.#..####.####....##...#..#
   ######...#...#####..#..#.###.#
   .#....#.#.########.###......#.
   .......##.#########.###.....#.
   ......#############.####......
   ###...####.########.####...###
   ......###############.##......
   .#.....###.########..##.......
   .#....##.############.##....#.
   ######.###...######..##..#.###
   ###.#..###...######..#.#####.#
   ...#.#.#.#..#######....#######
   ####.#.##...######..#.##....#.
   ####.#.###..#####.#.##########
   ..##...##..#########.##....#..
   .........#.######.............
   ........##.#.####.#.#.........
   ........#..########..#........
   ........##.#.######.#.........
   ........#..##.###.#.#.........
   ...........##.#####...........
   ...........##.###.#....#......
   ...........##..##.#...........

In the slice, the windows that no draw took lie mostly in its north-west,
where the payload banks stand; in the top, mostly over the slices, and the
draws favour the arm. We did not find how the draw weighs the windows.

What the checks left out
------------------------

Every ``note:`` of the two whole record runs that says what a check left
out, sampled or estimated, with the project's own check that covers it:

.. list-table::
   :header-rows: 1

   * - Level
     - Check and note
     - Covered by
   * - both
     - equiv, rtl: compared only with ``scan_en`` = 0; the ``scan_out`` ports not compared
     - ``make checks``: scan shift through every chain of the placed and the routed netlists of both levels (no proof of the shift paths)
   * - slice
     - rtl: not a full proof, 7 of 20,938 compare points rest on 20,000 random cycles (``u_slot_pool.slots_free[0]`` to ``[5]`` and ``u_dest_pipe.u_state_mem.u_macro/wdata_in[22]``)
     - ``make equiv-slice-final`` proves the routed slice netlist equal to the RTL at every output and macro pin (full proof, exit 0). ``slots_free`` is the registered popcount of the 64-bit free map, which synthesis builds as an adder tree of its own shape; random cycles stand in where two such trees are hard to match bit by bit
   * - slice
     - bench: tested through a level above, as the four slice copies of the top bench
     - the top bench, which reaches every copy; the slice has no bench of its own
   * - both
     - mutants: survivors (slice 21 and 98, top 99 and 108), and 7 slice mutants set aside by rule without proof
     - top 99 by ``make prove-mutants``, top 108 by ``make counter-carry``; slice 21 and 98 none (``signoff/pending``, ``mutant_proofs``); the set-aside mutants none
   * - both
     - coverage: one point in constant functions not counted
     - none
   * - both
     - crossings: mode ``shift`` was not searched
     - none; the chains never mix clocks by construction, and the scan trace refuses a chain that ends on a synchronizer
   * - top
     - crossings: ``rst_n`` listed with a reason and not verified; Gray coding, pulse widths and data stability left to the bench
     - the bench's resets in each cycle of an AHB-Lite transfer and ``make checks``' four-state reset runs; no formal check
   * - both
     - crossings: an input timed against a clock is taken as synchronous
     - none; every such port is synchronous to its clock by the interface
   * - top
     - macros: the slice's SRAMs are not placed at the top, so their views were not compared
     - the slice's own run, whose macros check passed on the same GDS
   * - top
     - slack: the slices timed by their Liberty views, not flat
     - ``make flat-timing`` on both levels' netlists and SPEF at SS and FF
   * - top
     - lvs: the slices traced to their pins, not checked inside
     - the slice's own lvs on the same GDS
   * - both
     - lvs: no device extracted (ASAP7 has no LVS deck); SRAMs taken as their LEF pins
     - none
   * - both
     - drc: the deck ran on a fifth of the windows; SRAMs taken as their LEF pins; markers in rules that stock blocks break are not judged
     - the eight other draws a level below; the rest none
   * - both
     - power: no glitch power; the SRAMs' power from their typical views and the given figures (estimates)
     - none
   * - both
     - ir: static, with ideal supplies at the level's own pins
     - none
   * - both
     - slack: paths through SRAMs rest on typical-only views (estimates)
     - ``make handoff-sram-arcs`` lists the hand-off arcs they set; no other check
   * - both
     - corners: one set of RC rules serves SS and FF
     - none; the kit has one
   * - both
     - routing: nets with a non-default rule held to the LEF's spacing
     - none
   * - both
     - antenna: the kit has no antenna rules
     - none
   * - both
     - electrical: neither Liberty nor the SDC limits fanout
     - none
   * - top
     - constrained: ``rst_n`` and ``hresetn`` timed by ``set_max_delay`` alone
     - flat timing times them by the same bound; the hand-off read-back lists them as expected exceptions

Not run
-------

- In the clean checkouts the lock check was not applicable, since no lock
  lies beside their folder. On the same commits, ``--only lock`` passed at
  both levels in a checkout beside the lock, and ``signoff lock`` passed in
  the work tree.
- The windows that no draw took were not checked (maps above).
- The slice's hold cells were not traced by path class.
- Power, IR drop and every path through an SRAM rest on the macros'
  typical-only views and are estimates.
- The hand-off views were read back on their own files only; no chip
  session placed the block's abstract and timed it by its Liberty views.
