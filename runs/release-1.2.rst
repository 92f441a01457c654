release-1.2: an answer for every surviving mutant
=================================================

Release 1.2 is commit ``3566463``. The RTL, the constraints, the flow, the
outlines and the layouts are those of release 1.1: no file under ``rtl/``,
``constraints/`` or ``flow/`` changed, and the final DEFs are identical to
those of slice-16 and top-23 (sha256 ``b66d2a567b65bb0e...`` and
``838fe85261f53e2b...``). What changed is the testbench, the project's own
checks and the interface document. Every mutant that survived a draw of the
sign-off's mutants check, with the default seed or with seeds 101 to 105,
now has a test that catches it, a finished proof that it changes no output
of its unit, or a clause of the interface that leaves its difference free.
The few for which none of these was reached are listed with what was tried.

Bench changes by test
---------------------

The bench still has twelve runs. Each new test runs inside an existing run,
and no test, assertion or check was removed or loosened.

.. list-table::
   :header-rows: 1
   :widths: 16 24 40 20

   * - Run
     - Test
     - What it checks
     - Mutants it catches
   * - ``ack_latency``
     - ``timer_latency``
     - The first timed resend of an unacknowledged one-beat store on an
       idle engine comes 16 x ``TIMEOUT`` + 23 to + 87 cycles after the host
       port took the store; 65 trials reach every phase of the timer's walk
       on every slice
     - top 103-17
   * - ``ack_latency``
     - ``store_beside_open_store``
     - A store to one slice leaves as fast as a lone one while the host
       pauses inside a store to the next slice, and the paused store, cut by
       a new first beat, still leaves
     - top 104-94, 105-94
   * - ``ack_latency``
     - ``window_latency``
     - A destination with W - 1 packets in flight takes a store right behind
       another destination's as fast as an idle one, at every phase of the
       store list
     - slice 105-25
   * - ``full_window``
     - ``fast_thresholds``
     - For every ``FR_THRESH`` from 1 to 15, one word marks threshold - 1
       later positions and the next the threshold; exactly one fast
       retransmission follows
     - slice 104-21
   * - ``ack_rules``
     - ``selective_bit_sweep``
     - Every selective bit alone in a stale word to an idle destination of
       each slice, landing on ``nxt``, counted in ``SACK_BEYOND``
     - top 104-20
   * - ``ack_rules``
     - ``dropped_word_pairs``
     - A dropped word followed 1 to 3 cycles later by a word that
       acknowledges the window; a quiet must then complete
     - slice 105-94
   * - ``rate400``
     - ``one_slice_rate``
     - Stores of one size to one slice alone enter at no less than the rate
       that the interface now gives (500, 478, 429 and 400 beats per 1,000
       cycles for 1 to 4 beats)
     - slice 102-22
   * - ``exhaust``
     - ``queued_slot_reuse``
     - A full pool acknowledged behind a held ``mac_ready``; no store may
       take a slot whose first transmission still waits
     - top 105-8
   * - ``exhaust``
     - ``window_list_phases``
     - The W-th store and the one after it at every phase of the store list;
       the second waits for an acknowledgment
     - top 104-28
   * - ``fence``
     - ``reports_of_other_contexts``
     - Half the contexts wait on one slice for a store each while the other
       half's quiets complete there, then the halves swap, on every slice
     - top 105-95
   * - ``reset_core``
     - ``timer_before_first``
     - The timer reads slot 58 of each slice between its allocation and its
       sequencing, with the previous packet's header still in the row
     - top 102-29
   * - ``reset_core``
     - one-edge reset in ``test_mode_resets``
     - A core reset of one edge in test mode on a stalled engine leaves no
       stale packet or slot
     - slice 105-24, 105-98
   * - every run
     - scoreboard
     - A retransmission of a packet that has not yet been sent for the first
       time is judged before any payload check
     - top 102-29

The new ``ack_latency`` tests rest on rules that the interface now states:
the timer's latency on an idle engine (Timed retransmission), one slice's
own store rate and the pause inside a store (Host store stream), and the
completion's context defined only with its valid (Fence and quiet). The
specification's Throughput section gives the reason for the one-slice rate.

The twelve runs take longer but stay well inside the sign-off's bound of
40 s together. Measured side by side in the sign-off's bench check on the
same machine, RTL simulation went from 9.2 to 12.0 s at the top and from
10.1 to 12.2 s at the slice once the rate, timer and slot tests were in; the
whole record runs below, on a loaded machine, gave 11.1 s and 13.2 s with
every new test. Coverage did not fall. It is the same as in release 1.1 at
both levels: slice 99.697% of lines (659 of 661) and 98.962% of branches
(286 of 289), top 99.819% (1,105 of 1,107) and 99.189% (489 of 493). The
lines not reached are the same two of ``slice_ingress``.

Checks added to ``make checks``
-------------------------------

Each check has a run on a bad input that must fail, and every proof that
ends undecided or by a time limit fails.

.. list-table::
   :header-rows: 1
   :widths: 28 50 22

   * - Target
     - What it does
     - Bad input that must fail
   * - ``counter-carry-retx``
     - SENT and RETX of a slice preset below each power of two, then two
       stores and one fast retransmission
     - RETX adder without bit 30
   * - ``retx-dropped-carry``
     - RETX_DROPPED preset below each power of two, then one dropped fast
       retransmission
     - counter without bit 14
   * - ``timer-before-first-fails``, ``one-slice-rate-fails``,
       ``timer-latency-fails``, ``open-store-fails``,
       ``one-edge-reset-fails``, ``bench-faults-fails``
     - The bench run on a copy of one RTL file with a survivor's edit
     - the copy itself
   * - ``reread-properties``, ``reread-mutant``, ``reread-unit``
     - Slice 21 (below)
     - a timer grant during a write, a timer that moves at its grant
   * - ``link-framing``
     - The slice link's half and packet rules on one ingress lane and on
       ``host_ingress`` with its four lanes, and the ingress order under
       them at ``slice_ingress``
     - a lane that ends a store on a low half, an ingress that admits
       without room
   * - ``prove-slice-98``
     - Slice 98 (below)
     - no admission spacing, a completion at the tail, a second reader
   * - ``prove-mutants``
     - Seventeen proofs (sixteen new) at the smallest unit whose outputs
       are all compared, six at a time
     - slice-17, 103-93 without the link rules, and a broken case of each
       unit
   * - ``bridge-ack``
     - Every done of the register bridge answers an acknowledge raised for
       its own request, on the RTL and on top 104-14
     - a bridge that keeps its request up; 104-14 with a slow ``clk``

Slice 21 and slice 98
---------------------

Slice 21 (the timer asks again for its row in its waiting cycle) is proved
equal to the RTL at the transmit unit, ``tx_sched`` with ``retx_timer`` and
the metadata register file's model. The argument is four checks in
``tb/meta_reread_check.sv``: a metadata read never meets a write of its row,
the timer waits only on a row that the previous cycle read and did not
write, a second read of such a row returns the data already read, and
nothing uses the read data in the cycle after the waiting cycle. SymbiYosys
proves them by 4-induction with every input free, and a second 4-induction
proves the mutant's unit equal to the RTL's, every register and output
compared in every cycle:

.. code-block:: text

   make reread-properties
   PROVE PASS reread-properties: base case and induction at depth 4 hold
   make reread-mutant
   PROVE PASS reread-mutant: base case and induction at depth 4 hold (486 s)

At depth 2 the induction step fails, so that depth is undecided. The
sign-off refuses the checks in its bench, since a bind reaches inside the
design (``fail bench/inside: 1 places where the bench reaches inside the
design``), so they run in a unit testbench (``make reread-unit``, 40,000
cycles, 240 waiting cycles, 51 repeated reads).

Slice 98 (``list_done`` at the tail cleared in every cycle without an
admission) is proved in two steps. First the slice link's framing:
``make link-framing`` proves on one ingress lane, and on ``host_ingress``
with its four lanes and every host input free, that a store's low half is
followed by its own high half, that only a high half ends a store, that any
other transfer is a whole packet, and that packets neither nest nor start
inside a store. Each slice's reset follows the lanes' by one cycle, as in
``rde_top``, and the proofs model that lag and a reset in any cycle. Under
those rules ``slice_ingress`` never admits in two cycles running, admits
only with room in the store list, and completes only outstanding stores.
Then, with that order assumed at ``dest_pipe``'s inputs, the mutant's
``list_done`` is carried beside the RTL's, and a 4-induction shows that
``store_ready``, its only reader, is the same from both in every cycle
(``make prove-slice-98``, under 1 s). The script refuses a ``dest_pipe``
with a second reader of ``list_done``. This is not a miter of two whole
copies: that all outputs are then equal rests on that one reader. The
earlier attempts, on the whole slice and on ``slice_ingress`` with
``dest_pipe``, stayed undecided after 1,200 to 2,400 s.

Every survivor
--------------

Caught means that the test fails on the sign-off's own mutant bench with
that mutant selected and passes with none. Proved means a finished proof at
the named unit, every output of which is compared in every cycle unless the
line says otherwise. The proofs read the RTL as Yosys reads it, with clock
gates replaced by their enables and ``scan_en`` at 0.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Mutant
     - Change
     - Answer
   * - slice 21
     - timer asks again in its waiting cycle
     - proved, ``reread-mutant``
   * - slice 98
     - ``list_done`` cleared in idle cycles
     - proved, ``prove-slice-98``
   * - slice 102-18, top 102-27
     - one bit of ``fast_slot``'s OR chain stuck at 0
     - proved, ``pipe-18`` and ``pipe-27`` at ``dest_pipe``, with
       ``fast_slot`` compared whenever the release stage holds an operation
   * - slice 102-22
     - write buffer entry 0 freed late
     - caught, ``one_slice_rate`` (rate400)
   * - slice 103-11
     - metadata write clock inverted
     - open, reading only: the write lands half a cycle early, and the one
       read that could see it (same row at the next edge) returns unknown
       data in both designs
   * - slice 103-93, 103-99
     - high-half selection in ``slice_ingress``
     - proved, ``slice-103-93`` and ``slice-103-99`` under the half rule
   * - slice 103-94
     - RETX_DROPPED bit 14
     - caught, ``make retx-dropped-carry``
   * - top 102-13
     - write buffer gate clocked on the falling edge
     - proved, ``ingress-13`` at ``slice_ingress``; the gate's cycle
       behaviour is read from its model
   * - top 102-29
     - slot 58 counted as sent from its allocation
     - caught, ``timer_before_first`` (reset_core)
   * - top 102-97
     - acknowledgment queue entry 2 written without a push
     - proved, ``pipe-queue-bound`` (the queue never holds four words) and
       ``queue-97`` under that bound
   * - top 102-98
     - bridge holding registers loaded in every ``hclk`` cycle
     - proved, ``bridge-98``, two clocks with ``clk`` rising two or three
       times per ``hclk`` cycle
   * - top 103-8, 103-108
     - register read data of a write; ``ahb_hrdata`` loaded outside a
       read's end
     - proved, ``bridge-8`` and ``bridge-108``, ``ahb_hrdata`` compared at
       every OKAY read completion, where AHB-Lite defines it
   * - top 103-17
     - timer fires one cycle early
     - caught, ``timer_latency`` (ack_latency)
   * - top 103-23
     - ring macro 1 read in every cycle
     - open: ``pipe-23`` proved it once in 989 s, but the committed case was
       undecided after 1,822 s, so it is not in ``prove-mutants``
   * - top 103-102
     - a stray half taken as a high half
     - proved, ``top-103-102`` under the packet rule
   * - slice 104-3
     - RETX bit 30
     - caught, ``make counter-carry-retx``
   * - slice 104-17, top 104-107
     - ``in_store`` set at every admission; ``take_low`` stuck at 1
     - proved, ``slice-104-17`` and ``top-104-107`` under the link rules
   * - slice 104-21
     - ``marked[3]`` stuck at 0
     - caught, ``fast_thresholds`` (full_window)
   * - slice 104-99
     - a timed retransmission queued like others
     - open: the timed request is queued behind a fast one instead of
       dropped and resent on the timer's next pass, which the interface
       leaves free ("checked at least once every 256 cycles", Timed
       retransmission); but a timed request that meets a full retransmit
       FIFO overwrites its head, and that corner (the head slot's row
       written in two cycles running) was not shown unreachable
   * - slice 105-8
     - ring write clock inverted
     - open, reading only, as slice 103-11; PDR undecided after 900 s and
       k-induction not inductive at depths 2 and 3
   * - slice 105-13
     - timer read granted during a write of its row
     - open: proved equal at the transmit unit under the rule that a new
       packet is never sequenced into a live, transmitted slot
       (``prove_seq_slot.py unit``, induction at depth 2, 830 s); the rule
       on the slice was undecided (PDR frame 7 after 1,080 s, BMC clean to
       23 frames), so ``make seq-slot`` fails and stays out of ``make
       checks``
   * - slice 105-24, 105-98
     - skid registers lose their reset
     - caught, one-edge reset (reset_core)
   * - slice 105-25
     - store list entry 1 matched for every destination
     - caught, ``window_latency`` (ack_latency)
   * - slice 105-94
     - a dropped word leaves the retiring word's window
     - caught, ``dropped_word_pairs`` (ack_rules)
   * - top 104-14
     - fabric half skips WAIT_LOW after an access
     - left free by the interface: only wait states change, and "An access
       ends within 24 ``hclk`` cycles" (Registers, AHB-Lite timing). The
       stale acknowledge that skipping WAIT_LOW could cause is ruled out by
       ``bridge-ack`` at the interface's clocks
   * - top 104-20
     - ``sack[29]`` of slice 3 stuck at 0
     - caught, ``selective_bit_sweep`` (ack_rules)
   * - top 104-28
     - store list entry 5 compared with entry 4's destination
     - caught, ``window_list_phases`` (exhaust)
   * - top 104-94, 105-94
     - lane ``tail_open`` from every beat; never set
     - caught, ``store_beside_open_store`` (ack_latency)
   * - top 105-8
     - slot 50 loses its queued bit
     - caught, ``queued_slot_reuse`` (exhaust)
   * - top 105-10
     - bridge ``access_write`` loaded in every ``clk`` cycle
     - proved, ``access-10``, with the core's registers and the peer table
   * - top 105-92
     - bridge holding registers' load condition inverted
     - proved, ``bridge-92``
   * - top 105-95
     - slice 1's report taken for any context
     - caught, ``reports_of_other_contexts`` (fence)
   * - top 105-96
     - ``host_done_ctx`` loaded in every cycle
     - proved, ``completion-96``, with the context compared while
       ``host_done_valid`` is 1, as the interface now states

Mutant draws on the new bench
-----------------------------

Each draw ran ``signoff run ... --only mutants --seed N`` into a folder of
its own (``build/signoff/m12-LEVEL-N``), and the default draw ran inside the
whole record runs. The sign-off's counts are mutants caught by the bench, of
30 over all modules and of 20 in control logic; "before" is the bench of
release 1.1 on the same draw. Every draw passes its bars.

.. list-table::
   :header-rows: 1
   :widths: 10 10 16 16 48

   * - Level
     - Draw
     - Caught before
     - Caught now
     - Survivors now and their answers
   * - slice
     - default
     - 29, 19
     - 29, 19
     - 21 and 98 proved
   * - slice
     - 101
     - 30, 20
     - 30, 20
     - none
   * - slice
     - 102
     - 28, 20
     - 29, 20
     - 18 proved
   * - slice
     - 103
     - 29, 17
     - 29, 17
     - 93 and 99 proved; 94 caught by ``make retx-dropped-carry``; 11 open
   * - slice
     - 104
     - 27, 19
     - 28, 19
     - 17 proved; 3 caught by ``make counter-carry-retx``; 99 open
   * - slice
     - 105
     - 26, 18
     - 28, 20
     - 8 and 13 open
   * - top
     - default
     - 30, 18
     - 30, 18
     - 99 proved; 108 caught by ``make counter-carry``
   * - top
     - 101
     - 30, 20
     - 30, 20
     - none
   * - top
     - 102
     - 27, 18
     - 28, 18
     - 13, 27, 97 and 98 proved
   * - top
     - 103
     - 27, 18
     - 28, 18
     - 8, 102 and 108 proved; 23 open
   * - top
     - 104
     - 27, 18
     - 29, 19
     - 107 proved; 14 left free by the interface
   * - top
     - 105
     - 28, 16
     - 29, 18
     - 10, 92 and 96 proved

A counter's high bit (slice 103-94 and 104-3, top 108) needs a counter
preset near its carry, which the sign-off's bench may not do, since it
never reaches inside the design; the counter-carry testbenches do it and run
in ``make checks``. Across the twelve draws, 27 mutants survive the new
bench: 18 are proved, 3 caught by those checks, 1 left free and 5 open. The
two new draws (seeds 104 and 105) were first run on the bench of release 1.1
(``build/signoff/mut0-LEVEL-N``), and their 21 survivors were answered with
the others.

Whole runs and the release
--------------------------

Each level ran whole with ``--record`` into its default folder, the slice
first, since the top's levels and power checks read the slice's run from
there. These are the gate-level runs of the new tests: the gatesim check ran
all twelve runs on each level's synthesized and routed netlists, from three
random starts and from all ones.

.. code-block:: text

   signoff run signoff/rde_slice.toml -j 8 --record
   PASS  gatesim      24 of 24 items passed, 854 s
   PASS  mutants      2 of 2 items passed, 955 s
   SIGNOFF PASS rde_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff run signoff/rde_top.toml -j 8 --record
   PASS  gatesim      24 of 24 items passed, 1945 s
   PASS  mutants      2 of 2 items passed, 2483 s
   SIGNOFF PASS rde_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both records wrote the figures that ``runs/signoff.csv`` already held, so it
did not change: the layouts, the workload's power and the bench's figures
(1,000 beats per 1,000 cycles, 10 cycles of acknowledgment latency) are
those of release 1.1.

Release run from a clean checkout
---------------------------------

A fresh clone of ``3566463`` with an empty ``build/`` ran ``make signoff``
after both record runs had ended. It took 107 minutes and ended with status
0. It rebuilt both levels to final DEFs identical to those of release 1.1
(sha256 ``b66d2a567b65bb0e...`` and ``838fe85261f53e2b...``), the sign-off
command gave SIGNOFF PASS at both levels under ``--release``, and flat timing,
its bad-input run and every target of ``make checks`` passed, the new proofs
among them.

.. code-block:: text

   SIGNOFF PASS rde_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rde_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   CHECK setup_wns_SS                               11.6  >=      0.0  PASS
   CHECK hold_wns_SS                                 5.8  >=      0.0  PASS
   CHECK hold_wns_FF                                 3.1  >=      0.0  PASS
   CHECKS PASSED

``make checks`` now takes about 40 of those minutes, most of it in the
mutant proofs, which run six at a time. CI (``.ci/run`` with an empty
``HOME``, from a fresh clone of the same commit) passed in 15 minutes.
``make handoff`` was not rerun, since the layouts and views are those of
release 1.1.

Not checked, and weaknesses found
---------------------------------

- The sign-off's mutants check does not know the project's proofs, so its
  figures still count the proved mutants as survivors.
- Every proof reads the RTL as Yosys reads it, with clock gates replaced by
  their enables; the cycle behaviour of an inverted gate or a macro's write
  clock is read from the models, not proved.
- The bridge proofs and ``bridge-ack`` hold for ``clk`` rising two or three
  times per ``hclk`` cycle, and model the synchronizers as two ideal flops.
  With ``clk`` as slow as ``hclk`` top 104-14 breaks ``bridge-ack``, while
  the RTL keeps it.
- By reading only, not run: in test mode a core reset pulse that no ``hclk``
  edge samples, during an access, can leave the bridge's fabric half in
  REQUEST and its core half in WAIT_LOW, so the access never ends. Test mode
  bypasses the reset synchronizers, and the functional reset of at least 16
  cycles cannot do this.
- New gate-level runs of the new tests come from the whole sign-off runs
  only; the counter-carry testbenches ran on the RTL alone.
