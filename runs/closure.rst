closure: the frozen outlines, release bars and other draws
===========================================================

These runs hold slice-12 and top-19 to the outlines frozen at RTL freeze and
to the release bars, and draw other windows and mutants on them. Every run
used the layouts that the flow rebuilt from the committed scripts at the
start of the work, with final DEFs identical to those of slice-12 and top-19
(sha256 ``21a10fb6de29fd2e...`` and ``2bf3d75eec86a875...``). The H-tree
stage now finds the slices by query, and the rebuilt top's final DEF did not
change.

Limits at the frozen outlines
-----------------------------

The locked limits now hold a goal on ``die_area_um2`` at each frozen outline
and read ``cells`` as a ceiling on the synthesized count. The
``locked_cells`` row left ``signoff/pending``, which is empty. ``signoff
lock`` passes on both files.

Whole runs with ``--record`` (runs/signoff.csv), then under ``--release``
(``-j 4`` to ``-j 5`` each, 30 to 90 minutes on a loaded machine):

.. code-block:: text

   SIGNOFF PASS rde_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rde_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS rde_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults    (--release)
   SIGNOFF PASS rde_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults              (--release)

=========  ==================  =====================
Level      die_area_um2        Goal
=========  ==================  =====================
slice      20,577              at most 20,578, met
top        99,628              at most 99,628, met
=========  ==================  =====================

The record rewrote runs/signoff.csv with the figures it already held, so
the file did not change. A release run compares its figures with that
record, so ``--release`` and ``--record`` cannot share a run.

Other draws of windows and mutants
----------------------------------

Each level ran ``--only drc,mutants`` with the seeds 101, 102 and 103,
each into its own folder, on the same layouts.

.. list-table::
   :header-rows: 1

   * - Level
     - Seed
     - drc
     - mutants, all
     - mutants, control
   * - slice
     - default
     - pass, 45 of 221 windows
     - 29 of 30
     - 18 of 20
   * - slice
     - 101
     - pass, 45 of 221 windows
     - 24 of 30, fail
     - 18 of 20
   * - slice
     - 102
     - pass, 45 of 221 windows
     - 25 of 30, fail
     - 17 of 20
   * - slice
     - 103
     - pass, 45 of 221 windows
     - 21 of 30, fail
     - 17 of 20
   * - top
     - default
     - pass, 210 of 1,050 windows
     - 30 of 30
     - 18 of 20
   * - top
     - 101
     - pass, 210 of 1,050 windows
     - 25 of 30, fail
     - 18 of 20
   * - top
     - 102
     - pass, 210 of 1,050 windows
     - 26 of 30
     - 18 of 20
   * - top
     - 103
     - pass, 210 of 1,050 windows
     - 24 of 30, fail
     - 18 of 20

The mutant figures are those of the bench as it stood before this work; the
reruns with the new bench are below.

No draw of the slice found a DRC marker outside the rules that stock blocks
break too. The four draws together covered 86 of the slice's 221 windows of
about 10 um, so 135 windows were never drawn. We placed each drawn window
on the 13 x 17 grid by the median position of the shapes in its clip, so the
map below is an estimate (``#`` drawn at least once, north up):

.. code-block:: text

   ...........#.
   ...........#.
   ........#....
   ........#....
   .............
   ............#
   .............
   ...#.......##
   ...#...#...##
   .#####..#####
   #########.###
   ############.
   ##########...
   #....#.######
   #..#..#######
   ..#...#######
   .......##.###

The draws favour the southern half; the northern rows were seldom drawn,
for a reason we did not find.

No draw of the top found a marker either, so the V0.M1.AUX.3 marker of
top-13 to top-18 did not appear in any of the 427 windows of 1,050 that the
four draws covered; 623 windows were never drawn. The arm was drawn almost
whole, and the slices' areas sparsely (same estimate, 30 x 35 windows):

.. code-block:: text

   ##......#.....#####...#....##.
   ...........#.####...##.###....
   .##..#.....#..#####..##....#..
   #..#..........###...#....##...
   ....#.#.##...####.#..#..#.....
   .#.#...#.....####.#...........
   .#....##.....####.#.#.#.....#.
   ..#.#.#....#.######..#..#.#.#.
   .............####......#......
   ...#..#..#...####......#..#...
   ..##.#.......####........##...
   #......#....#########.#...#...
   ...#.#..#.##.####.....#...#..#
   ###......#...#####..#........#
   .###....#....####..##.....#...
   ###.....#..########...#.###...
   #...#.....########....#..#.###
   ###..#.#.###################.#
   #..#.###.#...####..##..#...#.#
   ###..#...#..#######.....##...#
   ##.#.#....##.########.....#.#.
   #..##..###...#####.........###
   ##..#...#....####.#..#.#...#.#
   .....#.......#####.....##..###
   .#.#.#..#...######.....#....#.
   ####.....#..#####...###...#.#.
   #......#...########.#...#..###
   #.#.###....#.####....#.#......
   ........#..#.####.....#...#...
   ##..##..#...#######....##.##..
   ...#....#..#.####...#...#....#
   ....#......##.###...#..#.#...#
   .....#.......#####.........#.#
   .....##.##.######.#..####.#.##
   #...#.#........##.#........##.

The other mutant draws showed that the bench was weaker than the default
draw said: each of the three failed the bar of 26 of 30. Their 28 survivors
were worked through one by one (below).

Survivors of the slice draws
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

New checks in existing runs (commit ``13c7f22``) catch 22 of the 28. Each
was shown on the sign-off's own mutant bench, rebuilt with the new bench and
run with that mutant selected; the frozen RTL passes all twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - Mutants (seed-number)
     - Check, run
     - What it does
   * - 101-1, 102-1
     - ``command_slot_sweep``, ``command_phase_sweep``; fence
     - quiets of all 32 contexts over every slot and at every phase of the
       command's arrival
   * - 101-12, 101-26, 103-23
     - ``released_during_retransmission``; exhaust
     - a retransmission held in the transmit pipeline while its packet is
       acknowledged and every other slot is in use; a slot that returns
       early carries the next store's payload
   * - 101-15, 102-27
     - ``beyond_at_nxt``, ``refill_after_oldest``; ack_rules
     - a selective bit exactly at ``nxt``, and the store that refills a
       released position, must leave the window as it is
   * - 101-17
     - ``full_window_word_pairs``; full_window
     - a word that leaves ``una`` in place, followed by one that
       acknowledges the whole window, at every ring position
   * - 101-28, 102-30, 102-94, 102-99, 103-18, 103-21, 103-27
     - ``admission_after_reset``; reset_core
     - every local destination must take exactly its window of stores after
       a core reset
   * - 101-92, 101-101
     - ``sack_beyond_count``; ahb
     - 16,400 counted words, then SACK_BEYOND is read
   * - 102-92, 103-12, 103-15
     - ``timer_every_slot``; loss
     - a lost packet in every slot, which the timer must resend
   * - 103-4
     - ``queued_release_all_slots``; exhaust
     - all 64 slots acknowledged while their packets wait for the MAC
   * - 103-24
     - ``queued_fast_retransmissions``; exhaust
     - one to four fast retransmissions waiting together

Rerun with the new bench, the three draws pass:

.. code-block:: text

   seed 101: all 30 of 30, control 20 of 20
   seed 102: all 28 of 30, control 20 of 20   survivors 18, 22
   seed 103: all 29 of 30, control 17 of 20   survivors 11, 93, 94, 99

The six that stay, by reading the RTL (no proof):

- 102-18: ``fast_slot`` is built from a one-hot ``una``; the mutated bit is
  the value gathered from entries 0 to 4, which is 0 whenever entry 5 is the
  one selected.
- 102-22: the write buffer's entry 0 is freed only when entry 1 is written.
  This costs throughput only; the 400G run shows no stall and the workload
  figure does not change, and the specification gives no throughput bound
  a slice that a test could hold it to.
- 103-11: the metadata macro's write clock inverted writes half a cycle
  early, and no read ever meets a row in the cycle it is written.
- 103-93, 103-99: both differ only when a first half arrives while the
  slice waits for a high half, which the top's ingress lanes never send
  (the slice's own assertion against it never fires).
- 103-94: bit 14 of RETX_DROPPED needs 16,384 dropped retransmission
  requests in one slice, far beyond a run's time.

Survivors of the top draws
~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's draws share most of their mutants with the slices inside it. With
the new bench, and the test-mode fabric reset check (commit ``5ac7966``),
which catches the two mutants that break the reset synchronizer's bypass
(101-23, 103-19), the reruns give:

.. code-block:: text

   seed 101: PASS  mutants      2 of 2 items passed   survivors 5, 30, 102
   seed 102: PASS  mutants      2 of 2 items passed   survivors 13, 27, 29, 97, 98
   seed 103: PASS  mutants      2 of 2 items passed   survivors 1, 8, 17, 23, 102, 108

Four more checks (commit ``9b375ff``) catch 101-5, 101-30, 101-102 and
103-1:

- ``window_every_dest`` (rate400): exactly ``W`` packets in flight for each
  of the 512 destinations until an acknowledgment arrives.
- ``peer_reads_in_lookup_burst`` (ahb): peer-table reads over AHB-Lite keep
  their bound while the south slices release 96 packets back to back.
- ``retransmit_labels_in_traffic`` (loss): path labels of retransmissions
  while every slice's sequence writes are busy.
- ``command_slots_per_slice`` (fence): quiets with one slice loaded at a
  time, over every slot, with the context bits and their complements.

Rerun with that bench:

.. code-block:: text

   seed 101: all 30 of 30, control 20 of 20
   seed 102: all 27 of 30, control 18 of 20   survivors 13, 27, 29, 97, 98
   seed 103: all 27 of 30, control 18 of 20   survivors 8, 17, 23, 102, 108

By reading the RTL, these change no port, or only what the interface
leaves free (no proof):

- 103-17: the timer fires when the age equals TIMEOUT x 16 rather than one
  cycle later. The interface states "older than TIMEOUT x 16 cycles" and no
  latency from the timer to the MAC port, which also grows under
  backpressure, so a check to the cycle would be fitted to the RTL.
- 103-8 and 103-108: HRDATA changes only at the end of a write, after an
  ERROR response or between transfers, where AHB-Lite leaves it undefined.
- 103-23: extra reads of a ring memory whose data nothing uses in those
  cycles.
- 103-102: needs a half outside an open store, which the top never sends.
- 102-13: a write-buffer clock gate clocked on the falling edge captures
  the same data half a cycle early, and nothing reads the entry meanwhile.
- 102-27: the same one-hot argument as slice 102-18.
- 102-97: the acknowledgment queue never holds four words, by a count of
  its arbitration (the RTL asserts at most four).
- 102-98: the AHB-Lite bridge's address changes only after the core side
  has captured it.

102-29 (slot 58 counted as sent from its allocation) can show as a timer
retransmission ahead of the first transmission; a directed try with all
slots held behind a stalled MAC did not catch it, and it stays open.

Cell counts and hold cells
--------------------------

``make cell-counts`` counts each level as synthesized and as placed and
traces the top's hold cells to their paths (``runs/cell-counts.rst``).
Hold cells are 9.2% of the top's cell area. Most sit on scan hops and short
pipeline paths between registers under different clock gates, and most are
surplus on the routed layout, because the global-route stage repaired hold
on estimated wires. The cause is in the flow and the scan order, not in the
clock structure, so no change was made: the fix it points to (hold repair
on the extracted routes in the ECO, and scan stitching by clock gate) is
recorded there. Hold stays met flat at SS (+8.6 ps) and FF (+8.1 ps).

Not done
--------

- No proof settles the survivors that are thought to change no port.
- The windows that no draw reached were not checked.
- The bench checks of commit ``9b375ff`` came after the release run of
  ``5ac7966``. They passed CI's function checks (bench, coverage and the
  default mutant draw) and the gate-level runs of both levels (``--only
  bench,gatesim``, 24 of 24 each); no whole sign-off run has used them.
