Replay protocol model
~~~~~~~~~~~~~~~~~~~~~

``model/replay.m`` holds the engine side of one slice as whole operations, one
rule per event. Each destination has its state row (``una``, ``nxt - una``,
the ring-ordered acknowledged map and the fast-retransmit flag) and its replay
ring. The slot pool keeps each slot's use, metadata, context epoch, queued bit
and acknowledged bit. One retransmit request is held at a time. The host issues
stores, fences and quiets for one context, and software may reset the core and
move to the next generation. A receiver for each destination delivers in
order, holds out-of-order packets inside the window and answers every data
packet with a cumulative point and a selective bitmap. The fabric between them
holds two messages and can lose, reorder and duplicate them.

A message that a state does not expect is an error: a word whose ``cum`` lies
beyond ``nxt``, a selective bit at or beyond ``nxt``, or data beyond the
receiver's window. The model also checks:

- every position in ``[una, nxt)`` holds a live slot whose metadata is that
  store, and every live slot is held by exactly one position
- a free slot is neither queued nor tagged, and a queued slot is never released
- the receiver has every position that the engine has retired or marked
- the payload that the receiver takes matches the header (destination and
  sequence number) of the store it was stored for, and delivery is contiguous
- a fence or quiet completes only when no store issued before it is still
  ahead of ``una`` (checked against a count kept beside the epochs)
- no deadlock, and from every state the engine can retire every store and free
  every slot (a liveness property)

Covers make the full window with its oldest packet missing and the rest
acknowledged (DR-02), its retirement by one word, a stale word whose selective
bits fall inside the window (DR-06), and a fence pending with stores in flight
reachable. An unreached cover fails the run.

``make model`` runs four copies of the file.

=====================  ============  ===  =====  =======  ======
Copy                   Destinations  W    Slots  Modulus  Resets
=====================  ============  ===  =====  =======  ======
``replay``             1             4    4      16       yes
``replay_steady``      1             4    4      16       no
``replay_two``         2             2    3      8        yes
``replay_two_steady``  2             2    3      8        no
=====================  ============  ===  =====  =======  ======

A run with two destinations at ``W`` = 4 passed 15 million states in 6.5
minutes with its queue still growing, so that size is split in two. The
``W`` = 4 copies carry DR-02 and DR-06, and the two-destination copies carry
slot reuse between destinations and fences over two destinations. A core reset
drains the engine from any state, so the liveness property is only checked in
the copies without resets.

We had to decide the following while writing it:

- Packets, acknowledgments and retransmit requests live shorter than half the
  sequence space. The model allows a store only while nothing of its
  destination in the fabric or the request queue lags ``HALF`` or more behind
  the new ``nxt``. This stands for the 2^15 of the design.
- Software reuses a generation only after none of its messages can arrive, and
  restarts every receiver with the reset. A receiver that learns the new
  generation later acts as one that loses the new packets until then, which
  the fabric's loss already covers.
- The timer fires only while nothing of the destination is in the fabric. An
  earlier timeout sends the same packet that a duplicate in the fabric gives.
- A retransmit request that finds the queue full is lost, and the timer covers
  it. The design queues it instead.
- A store takes any free slot, of which the lowest-free choice is one.
  First transmissions of a destination leave in sequence order.
- Every sequence number of a destination is shifted by a multiple of ``W`` so
  that ``una`` stays below ``W``. Every compare is an offset from ``una`` and
  the ring position is ``seq mod W``, so the shift changes no behaviour. It
  divides the states by up to ``MOD / W`` for each destination. The window
  itself then never crosses the modulus, but numbers behind ``una`` do,
  through the same offset arithmetic. Messages of an old generation are
  dropped at both ends and carry no numbers.

It leaves out the payload banks, egress backpressure, the path index, timer
ages, malformed words and words beyond ``nxt`` (no correct receiver sends
them), more than one context, the four slices' completion in the top, and the
receiver's own choice of when a generation is new.

What it found:

- The retransmit request is checked against the slot's destination and
  sequence number only. In a first version, which let a request wait without
  limit, the request met a later store of the same destination in the same
  slot after a wrap. It then sent that store ahead of its first transmission,
  and the acknowledgment released the slot while it was still queued. The data
  was right, and the queued-bit hold kept the slot until the first transmission
  ended. With requests under the same lifetime as packets, no well-formed
  acknowledgment releases a queued slot, so the hold is a safeguard only. The
  retransmit FIFO must therefore drain well inside the packet lifetime.
- That first version also showed that a released slot still queued must leave
  before any later store of its destination, as the FIFO gives. Sent later, its
  old number falls outside the receiver's window.
- DR-02, DR-06, the generation check and the retransmit match are each needed.
  The fault copies below fail without them.

Pipeline model
~~~~~~~~~~~~~~

``model/dest_pipe.m`` runs the slice's ``dest_pipe`` cycle by cycle. Every
cycle is one rule, and the stores and acknowledgments waiting for arbitration
are set by rules between cycles.

=====  ============================================================
Cycle  Work in the model
=====  ============================================================
A      arbitration, acknowledgments first and a store that lost last
       cycle wins; state row read; ring row read for an acknowledgment
B      read data registered
C      forward, merge, find-first-zero, new ``una``, state write;
       a store's ring write or its holding
D      released ring entries to release mask
E      slots into the free map
=====  ============================================================

The tables are the state rows, the ring rows, the free map, the ring holding
register and the two forwarding registers (the state words written one and two
cycles before). The state and ring memories are 1R1W with one write a cycle,
and a read of a row written in the same cycle returns undefined data. The model
makes any use of undefined data an error, which covers every value the memory
could return. The merge stage takes the word written one cycle before when it
is of its destination, else the word written two cycles before, else the read
data. A store writes its ring entry through the plan's holding register
(``RING_WRITE`` = 2).

The copy ``dest_pipe_stall`` follows the slice as built. Its state write moves
to cycle D (``LATE_WRITE``), a read collides with the write of the operation
three cycles ahead, and the merge stage takes the nearest of three forwarded
words (``FORWARD_DEPTH`` = 3). A store writes its ring entry at once
(``RING_WRITE`` = 3). An acknowledgment whose destination matches a store in
cycle C waits in arbitration, nothing enters in its place, and the waiting
store takes its turn in the next cycle as in the slice. A store's entry is
merged into the ring data of an acknowledgment one cycle behind it. The model
counts the cycles an acknowledgment waits and checks them against
``ACK_WAIT_LIMIT`` (3). The fast-retransmit flag is computed with the merge,
since its stage-later forwarding in the slice follows the same three
distances.

A sequential reference applies every operation alone in arbitration order.
At the merge stage the model checks that the state word, the released slots
and the fast-retransmit request equal the reference's. It also checks that
every slot is in exactly one place (free map, a release stage, a store on its
way, or a window position of the reference), so no slot is freed twice or
while it is held.

The model uses two destinations, ``W`` = 2, three slots and sequence numbers
modulo 8. ``W`` = 2 is the smallest window in which a store writes one entry
of a ring row while an acknowledgment needs another, and three slots force
slots to be reused across destinations. A stale word can fall at most
``W`` + 1 behind ``una`` by the time it reaches the merge stage, which the
modulus of 8 still tells apart. At ``W`` = 4 the model passed 20 million
states in 5 minutes without finishing.

Decisions and what the model leaves out:

- A store is offered only while its window has room after the stores already
  in the pipe, so the model never refuses a store. The refusal and re-offer of
  a store whose window is full is not covered. It needs care in the RTL: a
  later store of the same destination must not reach the merge stage before
  the refused one has its number, or it would take that number.
- An acknowledgment only covers positions whose ring entries are in the
  memory, since a packet leaves long after its ring write. It may still reach
  the merge stage stale, after later words have moved ``una``.
- One acknowledgment waits for arbitration at a time. The slice's four-entry
  acknowledgment queue and its rule that acknowledgments win while two or
  more wait (DR-18) are left out, so the model never holds stores back for
  a queue.
- Stores do not read the ring.
- The slot pool's queued hold, the metadata and transmission are left out.

What it found:

- A state read collides with the write of the operation two ahead whenever
  two operations of one destination enter two cycles apart. Forwarding from
  the previous operation alone then reads undefined data (``FORWARD_DEPTH`` = 1
  fails), so both forwarding registers are needed.
- A store's ring write that goes to the macro at once corrupts an
  acknowledgment's read of the same row (``RING_WRITE`` = 0 fails).
- Holding the write one cycle and then writing it fails in two ways. A store
  right behind the held one also writes in that cycle, so the macro would need
  two write ports. With a second port the model goes on to find the held write
  landing in the cycle in which the next acknowledgment of that destination
  reads the row. The plan's holding register, which waits for a cycle that
  does not read its row and takes a new write in its place, passes.
- The slice's stall passes with three-deep forwarding and fails with two
  (``dest_pipe_stall_two_forward``), because the late state write makes the
  operation three cycles ahead collide with the read.
- An acknowledgment can wait three cycles, not one (``dest_pipe_stall_wait_two``
  fails at a limit of 2). Two stores of destination ``d`` leave arbitration in
  cycles ``n`` and ``n + 1``, while no acknowledgment waits. An acknowledgment
  for ``d`` arrives at ``n + 2`` and waits there and at ``n + 3`` for the two
  ring writes. A store of another destination, ready from ``n + 3``, takes its
  turn at ``n + 4``, and the acknowledgment enters at ``n + 5``. Nothing
  enters at ``n + 3`` although a store is ready. Data and slots stay right,
  and no longer wait is found. This is test M9.

Tests from the counterexamples
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cycles count operations entering arbitration (cycle A) in one slice, from
``n``. An acknowledgment reaches arbitration 3 cycles after its transfer on
the acknowledgment port. Where the store's arrival at arbitration cannot be
timed from the ports, the test repeats with the acknowledgment moved a cycle
at a time over 8 cycles either side.

.. list-table::
   :header-rows: 1

   * - Test
     - Destination
     - Operations
     - Expected
   * - M1
     - ``d``
     - ``n``: store S1. ``n + 1``: store S2. ``n + 2``: an acknowledgment for ``d``. Later words retire S1 and S2.
     - Both ring entries are kept, and S1 and S2 free their own slots.
   * - M2
     - ``d``
     - ``d`` has stores in flight. ``n``: store S. ``n + 2``: an acknowledgment that retires an earlier store of ``d``.
     - The acknowledgment frees its own slots and S's slot stays allocated.
   * - M3
     - ``d``
     - ``n``: store S. ``n + 2``: acknowledgment X1 for ``d``. ``n + 3``: acknowledgment X2 for ``d`` that retires an earlier store.
     - X2 frees its own slots, with no unknown ring data.
   * - M4
     - ``d``, ``e``
     - ``n``: acknowledgment X1 for ``d`` that moves ``una``. ``n + 1``: store for ``e``. ``n + 2``: acknowledgment X2 for ``d``.
     - X2 starts from X1's result, and the counters match the reference.
   * - M5
     - ``d``
     - Full window, oldest packet lost, the rest selectively acknowledged, then the retransmission acknowledged.
     - ``una`` moves to ``nxt`` and every slot of ``d`` frees.
   * - M6
     - ``d``
     - Egress held off. A word with ``cum`` = 2 moves ``una`` to 2, then a delayed word with ``cum`` = 1 arrives while the stores at 2 and 3 wait for their first transmission.
     - The word is counted in ``ACK_STALE``, no slot frees, and 2 and 3 are each sent once.
   * - M7
     - ``d``
     - Stores in flight, core reset, new generation, then duplicated acknowledgments from before the reset.
     - The old words are dropped and counted in ``ACK_WRONG_GEN``.
   * - M8
     - ``d``
     - A timeout request for a slot that is retired and taken by a new store before the request is served.
     - The request is dropped and counted in ``RETX_DROPPED``.
   * - M9
     - ``d``, ``e``
     - ``n``: store S1 for ``d``. ``n + 1``: store S2 for ``d``. ``n + 2``: acknowledgment X for ``d``, which waits to ``n + 4``. ``n + 3``: store for ``e`` ready. Later words retire S1 and S2.
     - X enters at ``n + 5``. Its slots and S1's and S2's free as if one at a time, with no unknown ring data.

M1 to M4 come from the pipeline model (held write and a store behind it,
direct write, held write and a following read, one-deep forwarding), and M9
from its copy of the slice's stall. M5 to M8
come from the protocol model's fault copies. In the testbench, ``+test=full_window``
sweeps a store against an acknowledgment of one destination (M2) and then
runs M1 with M9 (four stores held back by words for another destination, then
the acknowledgment), M3 and M4, each with the acknowledgments moved over 8
cycles either side. M5 is the same run's full window and M7 is in ``+test=reset_core``. M6 and
M8 have no directed case yet.

Runs
~~~~

Every run used rumur 2025.02.02 with ``--threads 4``, its C compiled with
``cc -O2 -mcx16`` (GCC 12.4), on a 15-core machine shared with other jobs.
``make model`` gives up on a copy after 300 s.

=====================  ==========  ===========  ======  ========
Copy                   States      Rules fired  Time    Result
=====================  ==========  ===========  ======  ========
``replay``             3,968,436   24,349,784   97 s    pass
``replay_steady``      1,956,248   10,089,952   103 s   pass
``replay_two``         1,501,870   9,182,436    28 s    pass
``replay_two_steady``  612,534     3,237,720    26 s    pass
``dest_pipe``          10,036,417  22,130,209   70 s    pass
``dest_pipe_stall``    25,242,888  54,408,040   178 s   pass
=====================  ==========  ===========  ======  ========

Both pipeline copies clear a forwarding register once no operation in the
pipe can take it, which changes no behaviour.

``make model-faults`` builds copies with one constant changed, and each must
fail on the named check:

=========================  ===================================  ===========================================
Copy                       Change                               Fails on
=========================  ===================================  ===========================================
``replay_full_window``     no ``una = nxt`` when all are        deadlock: full window, 0
                           marked, no resets                    lost, 1 to 3 selectively acknowledged, 0
                                                                resent and acknowledged, ``una`` stays
``replay_offset``          ``cum`` compared as a plain number   a queued slot is never released: a stale
                                                                ``cum`` behind ``una`` is taken to cover
                                                                the window and retires unsent stores
``replay_generation``      no generation check                  acknowledgment beyond ``nxt``: a duplicated
                                                                word from before a reset arrives after it
``replay_retx_match``      retransmit request not checked       payload differs: a request for sequence 0
                                                                sends the slot's new store (3) under 0
``dest_pipe_direct``       ``RING_WRITE`` = 0                   read of undefined value (M2)
``dest_pipe_held_once``    ``RING_WRITE`` = 1                   two ring writes in one cycle (M1)
``dest_pipe_held_read``    ``RING_WRITE`` = 1, two write ports  read of undefined value (M3)
``dest_pipe_one_forward``  ``FORWARD_DEPTH`` = 1                read of undefined value (M4)
``dest_pipe_stall_two_``   ``dest_pipe_stall`` with             read of undefined value
``forward``                ``FORWARD_DEPTH`` = 2
``dest_pipe_stall_wait_``  ``dest_pipe_stall`` with             an acknowledgment waits at most the
``two``                    ``ACK_WAIT_LIMIT`` = 2               limit (M9)
=========================  ===================================  ===========================================

The traces run from 7 to 19 rules, and their length varies from run to run
because the verifier's threads reach a failing state in different orders.
They are written to ``build/model/NAME.trace``. Run times nearly double
when the machine is busy, so a copy near the 300 s limit is a sign to cut it
down.
