Ruvuma-RDE specification
========================

Ruvuma-RDE is the reliable-delivery engine between the host store stream and
the MAC of one 400G port. It gives every store the next sequence number of its
destination, sends it over one of eight fabric paths, keeps its payload until
the destination acknowledges it, and retransmits from selective
acknowledgments. It also completes fence and quiet commands for 32 issuing
contexts. The NIC carries two engines, one per port.

The engine is four identical hardened slices, each owning 128 of the 512
destinations, around a central cross of top logic. It is built in ASAP7 for a
main clock of 1.0625 GHz (941 ps). What is seen at the ports and registers is
fixed in the Ruvuma-RDE interface. This note gives the structure behind it and
derives the sizes and margins that the implementation rests on.

Levels and names
----------------

================  =============  ================================  =============
Level             Module         Instances                         Sign-off name
================  =============  ================================  =============
top               ``rde_top``    one                               ``rde_top``
slice (hardened)  ``rde_slice``  ``u_slice_0`` to ``u_slice_3``    ``rde_slice``
================  =============  ================================  =============

Destination ``d`` (9 bits) belongs to slice ``d[1:0]`` and is local
destination ``d[8:2]`` there, so consecutive peer numbers fall in different
slices. A slice carries no identity of its own. The top rebuilds the global
number on egress from the link that a packet came on.

Clocks and modes
----------------

=========  ========  ========  ================================================
Clock      Port      Period    Domain
=========  ========  ========  ================================================
``clk``    ``clk``   0.941 ns  everything except the AHB-Lite slave
``hclk``   ``hclk``  2.5 ns    AHB-Lite slave and the fabric half of the bridge
=========  ========  ========  ================================================

The two clocks are asynchronous. The only crossing is the AHB-Lite bridge, a
four-phase request and acknowledge in which address and data are held stable
while the request is up. Each direction of the handshake passes a two-flop
synchronizer.

There are two modes. In ``func`` both ``scan_en`` and ``test_mode`` are 0. In
``shift`` both are 1 by case analysis and both clocks run at 10 ns. Every clock
carries 28 ps of setup and 8 ps of hold uncertainty. Timing is signed at SS
(0.63 V, 100 C) with 5% OCV, and hold also at FF.

Resets
------

Both resets are active low and asserted asynchronously. Each is released
through a two-flop synchronizer in the top, and every register takes a
synchronous reset from the synchronizer output, because ASAP7 has no scan flop
with an asynchronous reset. The slices get a registered copy of the core reset
on their ``rst_n`` port, which drives their registers' synchronous resets
directly. ``test_mode`` bypasses both synchronizers.

A core reset (``rst_n``) restarts every destination at sequence 0 and frees
every slot. The register files keep their contents, so each slice holds a
128-bit row-valid vector that reset clears. A state row read while its bit is
clear is taken as all zero, and the first write-back of the row sets the bit.
After release the engine drops host beats up to the next ``host_first``. The
host interface, the MAC and the receive pipeline run on ``clk`` and share
``rst_n``. A fabric reset (``hresetn``) returns the AHB-Lite slave and both
halves of the bridge to idle and leaves the core untouched. The port behaviour
in each reset is given in the Ruvuma-RDE interface, Resets.

The bridge's address, write-data and read-data holding registers have no
reset. After either reset the fabric half waits to see the acknowledge low
before it raises its first request, so a transfer cut by a reset takes effect
at most once and never with mixed bits.

The fabric half learns of a core reset from the core half's ``core_ready``
flag, which the core reset clears and which rises only once the core half has
seen the request low. The flag stays low while an access is outstanding, so a
core reset of any length ends that access with ERROR. This includes a single
``clk`` edge in test mode, where ``rst_n`` must meet setup and hold to
``clk``, as the interface requires of a reset input in test mode. The fabric
half does not sample the core reset itself, because a pulse between two
``hclk`` edges would then go unseen and leave the access waiting for good.

Core reset length
~~~~~~~~~~~~~~~~~

We count ``clk`` edges from the assertion of ``rst_n`` in functional mode.
Only the synchronizer's first flop is cleared asynchronously.

- Edge 1 clears the synchronizer's second flop, and its output falls.
- Edge 2 clears every top register. This includes the port registers behind
  ``host_ready``, ``ack_ready`` and ``mac_valid``, the core half of the bridge
  with its ``core_ready`` flag, the core-in-reset flag and the reset copies
  sent to the slices.
- Edge 3 clears every slice register, since the slices take their ``rst_n``
  port straight into their synchronous resets. Every pipeline register takes
  the reset directly, so no pipeline has to drain.
- The fabric half learns of the reset when ``core_ready`` has crossed its
  two-flop synchronizer on ``hclk``. Until then it can still take an access,
  and it raises that access's request one ``hclk`` cycle later, up to three
  ``hclk`` periods (7.5 ns, 8 ``clk`` cycles) after edge 2, so by edge 10. It
  then ends the access with ERROR and drops the request.
- The core half must see that request before it leaves reset. Otherwise it
  could find the request still low, raise ``core_ready`` and serve the access
  after the release. The request crosses a two-flop synchronizer on ``clk`` in
  up to three edges, which gives edge 13.

The core half leaves reset at the third edge at which ``rst_n`` is high, edge
``N + 3`` for a reset of ``N`` cycles, so the chain needs 10 cycles. In
``test_mode`` the top's registers take ``rst_n`` directly, so ``core_ready``
clears at edge 1, the core half sees the request by edge 12 and leaves reset
at edge ``N + 1``, which needs 11 cycles. We specify 16 ``clk`` cycles, so that
one more register in the slices' reset distribution or a third synchronizer
stage does not change the figure.

Fabric reset length
~~~~~~~~~~~~~~~~~~~

We count ``hclk`` edges from the assertion of ``hresetn``.

- Edge 1 clears the synchronizer's second flop, and its output falls.
- Edge 2 clears the AHB-Lite slave and the fabric half. The request falls.
- The core half sees the request low within three ``clk`` edges (2.8 ns) and
  drops its acknowledge one ``clk`` cycle later, 3.8 ns after edge 2, which is
  between ``hclk`` edges 3 and 4.
- The fabric half's synchronizer samples the low acknowledge at edge 4 and
  presents it at edge 5.

At 4 ``hclk`` cycles the fabric half leaves reset at edge 7, the third edge
at which ``hresetn`` is high. Both halves are idle then, so the first access
after release is served without a wait.

Reset wires
~~~~~~~~~~~

The interface counts reset edges at the pins. Each reset input reaches only
the first flop of its synchronizer, so a fall has to pass that flop's clear
and reach the second flop, setup included, before the clock edge that the
pins see arrives there. Otherwise the second flop takes the reset an edge
later, and every figure of the interface's Resets with it. Both
synchronizers therefore stand at their pins at the south end of the arm,
where at FF the clock reaches the second flop at least 215 ps (``clk``) and
145 ps (``hclk``, at the end of its tree's longest branch) after the pins.

=========================================  ===========  ===========
At FF                                      ``rst_n``    ``hresetn``
=========================================  ===========  ===========
clock at the second flop, at least         215 ps       145 ps
setup uncertainty                          28 ps        28 ps
clear, flop output and setup, about        85 ps        67 ps
recovery time that the timer adds, up to   16 ps        16 ps
bound on the wire from pin to clear        80 ps        30 ps
=========================================  ===========  ===========

The final stage times the whole way at SS and FF on the extracted layout
and reports it against the clock at the second flop (``RESET`` lines).

Top units
---------

The top units sit in the cross.

- ``host_ingress`` registers the host port, decodes the descriptor, buffers
  beats ahead of the four slice links and splits each beat into two 256-bit
  halves on the link. Fence and quiet commands are sent to all four slice
  buffers in stream order. A store cut short by a new first beat or by
  ``CTRL.enable`` falling is sent with the beats taken so far.
- ``ack_parse`` registers the acknowledgment port, checks ``kind``, the
  reserved bits and ``gen``, and routes each good word to the owning slice.
- ``egress_merge`` takes the four 512-bit slice egress links packet by packet
  in round robin. The two slices on each side of the channel are merged 2:1 in
  their half of the arm and the halves 2:1 at the centre, so only 512 bits run
  along each half. Each half hands its link over once per packet it takes, and
  the centre takes a second packet in a row from one half only in a cycle in
  which ``mac_ready`` is 1, so packets taken during a stall alternate. It
  looks up the peer table at each packet's first beat, adds the header fields
  and registers the MAC port. A first beat at the centre reads its peer entry
  in every cycle it waits, taken or not, so ``mac_ready`` reaches no input of
  the peer-table banks.
- ``peer_table`` holds two single-port 256x64 banks with each peer's eight path
  labels and header field. Peer bit 1 chooses the bank, so bank 0 holds the
  peers of the north slices and bank 1 those of the south slices. ``egress_merge`` makes at most one lookup a cycle,
  and an AHB-Lite access takes a cycle from it with a bounded wait.
- ``ctx_complete`` completes a fence or quiet once all four slices have
  reported it.
- ``ahb_slave`` (on ``hclk``), ``ahb_bridge`` and ``top_regs`` (configuration,
  counters and a register bus to the slices). The slave's reset is released
  through its synchronizer two cycles after ``hresetn`` rises, and an address
  phase in those two cycles is taken and served.

Slice units
-----------

- ``slice_ingress`` registers the link, decodes the descriptor (header fields
  are taken from the first beat only), assembles two halves into a 512-bit row
  and writes the payload. A store is admitted only while a slot is free and
  ``dest_pipe`` reports room in its destination's window. It holds up to two
  assembled rows while the payload banks are busy with a read.
- ``slot_pool`` keeps the 64-bit free map with lowest-free allocation, releases
  up to ``W`` slots a cycle, and holds each slot's tag (context and epoch), a
  64-bit acknowledged map and a queued bit per slot. The acknowledged map is set
  from the ring entries of newly acknowledged positions, so the timer skips
  them. A released slot reaches the free map one cycle after the release is
  decided. A slot that is still queued for transmission or being read returns
  when that read ends, so no slot is ever in the transmit FIFOs twice.
- ``dest_pipe`` serves sequence assignment for stores and retirement of
  acknowledgments, one operation a cycle. Acknowledgments wait in a
  four-entry queue behind the slice's port register. They go first, and a
  waiting store is served in every second cycle while fewer than two
  acknowledgments wait. With two or more waiting, acknowledgments win every
  cycle, so the queue never overflows (DR-18).
- A store is given its sequence number when its last row reaches the payload
  banks. Admission checks the destination's room before that. Each destination
  keeps a room count (``W - span`` saturated at 7, 3 bits, updated at each
  state write) and ``dest_pipe`` lists up to 6 admitted stores that have not
  yet been written back. A store is admitted while the room exceeds the listed
  stores of its destination and the list has space, so a store that reaches
  the pipe always finds its window open.
- ``tx_sched`` keeps the first-transmission FIFO (64 slot numbers, which with
  the queued bit cannot overflow) and the retransmit FIFO, reads the metadata,
  reads one 512-bit payload row a cycle and registers the egress link. A
  packet's rows leave in consecutive cycles. A retransmit request carries slot,
  destination and sequence number, and it is dropped when the metadata no
  longer matches as it leaves the read stage. A new packet's row written after
  the request's read also drops it. A read waits while its row has a sequence
  write or a transmit update pending, and the retransmit count is taken from
  a transmission of the same slot still in the packet stage or waiting for the
  write port, so no transmission is missed. The path index is
  ``(seq + retransmit count) mod 8``. The
  retransmit FIFO has four entries. A fast retransmission that finds it full
  is dropped without a count, and the timer sends that packet later.
- ``retx_timer`` walks the slots on idle metadata-read cycles and requests a
  retransmission of a live, transmitted, unacknowledged slot whose last
  transmission is older than the timeout. It queues a request only while the
  retransmit FIFO is empty, and it does not read a slot that is in the packet
  stage. The row keeps 20 bits of time, so each slot also counts, up to 3, the
  cycles with time bits 18 to 0 at zero since its last transmission. Two marks
  with age bit 19 clear, or three marks, mean an age of 2^20 cycles or more,
  which is past every timeout.
- ``ctx_track`` keeps each context's epoch and pending bit and reports
  completions to the top.
- ``slice_regs`` holds the timeout, the fast-retransmit threshold and the
  slice's counters. ``ACK_RETIRED`` counts every word that is not dropped,
  stale words included. ``SACK_BEYOND`` counts every such word that has a
  selective bit whose position, counted from ``cum``, lies at or after
  ``nxt``.

Memories
--------

Every macro sits behind a wrapper (``mem_1r1w_128x64``, ``mem_1r1w_64x64``,
``mem_sp_256x128``, ``mem_sp_256x64``) with a behavioral model of our own,
because the kit's register-file models have the wrong ports. The models return
unknown data for a read of a row that is written in the same cycle, so the
design must never use such data.

=========================  ======================  =========  ====
Role                       Macro                   Per slice  Top
=========================  ======================  =========  ====
state and acknowledgment   ``fakeregfile_128x64``  1
replay ring                ``fakeregfile_128x64``  2
metadata and timers        ``fakeregfile_64x64``   1
payload                    ``fakeram_256x128``     4
peer table                 ``fakeram_256x64``                 2
=========================  ======================  =========  ====

That is 8 macros a slice and 34 in all at ``W`` = 16. The macros' Liberty
views are typical-only, so every timing and power figure that rests on them is
an estimate.

State word
~~~~~~~~~~

One row per local destination. At ``W`` = 16 the word is 39 bits, and bits
63:39 are written as zero.

============  =====  ======================================================
Bits          Field  Contents
============  =====  ======================================================
15:0          una    oldest unacknowledged sequence number
21:16         span   ``nxt - una``, 0 to ``W``
22            fr     fast retransmit done for this ``una``
22+W:23       map    acknowledged bit of each position, in ring order
                     (38:23 at ``W`` = 16)
============  =====  ======================================================

Bit ``i`` of ``map`` belongs to the position whose sequence number is ``i``
modulo ``W``. ``nxt`` is ``una + span``.

Replay ring
~~~~~~~~~~~

One row of ``W`` entries per local destination, entry ``seq mod W`` for the
packet with that sequence number. At ``W`` = 16 the row is 128 bits across the
two macros, entries 0 to 7 in the first and 8 to 15 in the second. A store
writes its one entry by byte mask.

======  ==========================
Bits    Field
======  ==========================
5:0     payload slot
7:6     beats minus one
======  ==========================

The beat count is written but never read. The metadata row gives the beats
of every transmission.

Metadata
~~~~~~~~

One row per payload slot, written whole when a store is given its number and
updated by byte mask at each transmission. A slot's context and epoch tags
and its transmitted bit are flops in ``slot_pool``, not part of the row.

========  ==================================================
Bits      Field
========  ==================================================
6:0       local destination
22:7      sequence number
24:23     beats minus one
27:25     retransmit count, modulo 8
47:28     time of last transmission, in cycles (20 bits)
63:48     zero
========  ==================================================

Payload
~~~~~~~

Slot ``s`` is rows ``4s`` to ``4s+3``, beat ``i`` of its store in row
``4s+i``. Bank ``b`` holds bits ``128b+127:128b`` of every row, so one row
access reaches all four banks. The banks are single port, so a row write and a
row read cannot share a cycle. Once a packet's read has started its reads go
first, so its rows leave in consecutive cycles and the packet-atomic merge
loses no cycle. ``slice_ingress`` holds up to two assembled rows meanwhile,
and a row that waits there is written before a packet's first row is read.
With at most one half-beat a cycle on the link, a slice needs a write at most
every second cycle.

Window and sizing
-----------------

The in-flight window ``W`` per destination sets the area. It is planned at 16
and the design builds at 8, 16 and 32. Sequence numbers are 16 bits, and since
``W`` divides 2^16 the ring position ``seq mod W`` is continuous across the
wrap.

===================================  ======  ======  ======
Quantity                             W = 8   W = 16  W = 32
===================================  ======  ======  ======
state word bits (16 + 6 + W + 1)     31      39      55
ring row bits (8 W)                  64      128     256
ring macros per slice                1       2       4
macros per slice                     7       8       10
slots released per acknowledgment    8       16      32
find-first-zero width                8       16      32
===================================  ======  ======  ======

``span`` has 6 bits at every ``W``, so the state word fits a 64-bit row even at
``W`` = 32. The release logic, the find-first-zero and the ring shape follow
``W``. Everything else, the payload pool included, is independent of it.

Payload pool
~~~~~~~~~~~~

A slot is held from allocation to its return to the free map. The pool holds
64 slots of 256 B in each slice, 256 slots or 65,536 B in all. Stores of 256 B
at 400 Gb/s (50 B/ns) arrive every 5.12 ns, so a hold of 1.31 us keeps 256
slots (65,500 B) in use, just inside the pool. The hold includes about 18
cycles of the engine's own latency, so the fabric round trip that the pool
covers is about 1.29 us. The sizing round trip is therefore the hold time, not
the fabric delay.

Throughput
~~~~~~~~~~

The engine takes one 512-bit beat a cycle, 544 Gb/s at 1.0625 GHz, which
leaves 36% over the port rate. Each slice link carries one half-beat a cycle,
so a 4-beat store enters in four cycles and leaves on its link in eight. The
buffering ahead of each link must hold four beats (or a shared pool that gives
the same):

- A beat takes two cycles on the link and starts a cycle after it arrives, so
  during a store's four cycles of entry only one whole beat leaves, and three
  are held at the end of entry.
- ``host_ready`` is registered, so it is decided a cycle ahead on the
  occupancy it sees then, which needs one entry more.

Each slice then takes a whole store while its previous one drains, so stores
of one size whose destinations visit the four slices in a fixed rotation, in
any slice order, enter at one beat a cycle while no store waits for its window
or a payload slot. Stores of mixed sizes in such a rotation can enter more
slowly, because a slice whose stores are longer than the others' falls behind
on its link.

A slice on its own cannot keep its link busy with long stores. Every beat is
written once and read once through the slice's single-port payload bank, and a
packet's rows are read back to back. A waiting row write goes ahead of a
packet's first row, so a read starts with at most one half in the two-row write
buffer. A read of one or two rows never stops the link, but one of three or
four rows can fill the buffer, and the link then waits for up to two cycles.
Acknowledgments to a slice in consecutive cycles can hold a waiting store for
a cycle in ``dest_pipe``, and a stream of one-beat stores, one every second
cycle, never makes that cycle up. The rate that a user can count on for one
slice, and its conditions, are given in the Ruvuma-RDE interface, Host store
stream.

A store holds its window position for the round trip, about 525 cycles in the
workload run. With 4-beat stores and one destination a slice, ``W`` = 16 allows
only about 490 beats per 1,000 cycles (4 x 16 x 4 / 525), so the run spreads
its stores over at least four destinations a slice.

Acknowledgment retirement
-------------------------

The rule seen at the ports is given in the Ruvuma-RDE interface, Acknowledgment
word. The slice carries it out as follows.

1. ``off = (cum - una) mod 2^16``. An offset of 2^15 or more is stale (a
   reordered, older acknowledgment), and only its selective bits are used. An
   offset beyond ``span`` drops the word (``ACK_DROPPED``).
2. Positions ``[una, cum)`` and the selective bits that fall in ``[una, nxt)``
   are marked in the ring-ordered map. The map reads zero outside
   ``[una, nxt)``. A selective bit whose position, counted from ``cum``, lies
   at or after ``nxt`` is ignored and counted in ``SACK_BEYOND``. A selective
   bit for a position before ``una`` is ignored and not counted.
3. A rotating find-first-zero from position ``una mod W`` gives the new
   ``una``. When there is no zero in ``[una, nxt)`` the new ``una`` is ``nxt``.
   Without this case a full window whose oldest packet was lost and then
   acknowledged would never move.
4. Positions ``[old una, new una)`` are released and their map bits cleared.
   Their ring entries give up to ``W`` slots, decoded into a 64-bit release
   mask for ``slot_pool``.
5. If position ``una`` is still unmarked while at least ``FR_THRESH`` later
   positions are marked and ``fr`` is clear, the packet at ``una`` is queued for
   retransmission and ``fr`` is set. ``fr`` clears when ``una`` moves. The
   count and compare run beside the find-first-zero.

Acknowledgment pipeline
~~~~~~~~~~~~~~~~~~~~~~~

A retirement reads the state row and the ring row, merges, and writes the
state row back. The merge stage is a one-cycle loop: destination compare and
forward from the previous operation, bitmap merge, rotating find-first-zero
and new ``una``. The fast-retransmit flag is settled a stage later, so the
state row is written in cycle 7. Released slots reach the free pool a cycle
after that.

=====  =====  ======================================================
Cycle  Level  Work
=====  =====  ======================================================
1      top    ``ack_data`` port register
2      top    decode, route, register to the slice
3      slice  port register
4      slice  arbitration, state and ring read
5      slice  read data registered, forwarding from cycles 7 and 8
6      slice  merge loop
7      slice  fast-retransmit flag, state write, ring entries to
              64-bit release mask
8      slice  slots in the free map
=====  =====  ======================================================

An acknowledgment therefore frees its slots 8 cycles after its transfer,
without contention, against the 10 allowed. The two spare cycles may go to a
further register on the top's route if the floorplan needs it.

An operation reads its row in cycle 4 and is merged in cycle 6. Three
operations ahead of it have not written their rows by the read: the one a
cycle ahead is merged a cycle before it, the one two cycles ahead writes a
cycle after the read, and the one three cycles ahead writes in the very cycle
of the read, which the models return as unknown. Forwarding is by destination
compare at the read, three deep:

- one cycle ahead: the merge result, taken into the merge register
- two cycles ahead: the loop register, which holds that operation's result
- three cycles ahead: the write-back register of the word written in cycle 7

The nearest match wins, and the forwarded word replaces the read word
entirely, so unknown read data never reaches the merge. The fast-retransmit
flag is forwarded the same way in cycle 7. The distance is counted in cycles,
not operations, so a cycle in which nothing enters changes nothing.

Replay-ring collisions
~~~~~~~~~~~~~~~~~~~~~~

A store writes its ring entry by byte mask in the merge stage (cycle 6), and
an acknowledgment reads the whole ring row in arbitration (cycle 4). An
acknowledgment whose destination matches a store in the merge stage would
read the row in the cycle in which it is written. It waits in arbitration for
that cycle instead, and nothing enters the pipe in its place. A store one
cycle ahead writes after the acknowledgment's read, so its entry is merged
into the acknowledgment's registered ring data at the merge. Every ring entry
written before an acknowledgment is therefore in its ring data, and no row is
read while it is written.

The wait repeats while stores of the destination follow each other in the
merge stage. Two stores leave arbitration in consecutive cycles only when no
acknowledgment waits, so an acknowledgment that arrives behind two such stores
waits two cycles. When a store of another destination then takes its turn, the
acknowledgment waits a third cycle. The pipeline model finds no longer wait.
The waits are contention, so the 8 cycles above are unchanged.

The plan placed a one-row holding register for the colliding ring write
instead. The pipeline model checks that scheme in its copies with
``RING_WRITE`` = 2, and the scheme built here, the stall with the late state
write and three-deep forwarding, in its copy ``dest_pipe_stall``.

Fence and quiet
---------------

A fence or quiet for context ``c`` completes once every store of ``c`` issued
before it has been acknowledged, meaning each destination's ``una`` has passed
that store. A fence also holds the context's later stores while it is pending.
This is a head-of-line stall, stated in the Ruvuma-RDE interface. One command
may be pending per context, and a second one for the same context stalls the
stream until the first completes.

Each slot carries a tag of context and epoch (one bit per context in each
slice). The command reaches every slice in stream order, and ``ctx_track``
flips the context's epoch there after every earlier store of that context has
been tagged and before any later one. The slice reports done for ``c`` once no
allocated slot carries ``c`` with the old epoch. ``ctx_complete`` completes the
command when all four slices have reported. One bit of epoch is enough because
only one command per context is pending, so no slot of the epoch before the
old one can still be live when the epoch flips again. A slot counts as
allocated until it returns to the free map, so a slot whose release waits for
its queued read delays the completion rather than advancing it.

Connection generation
---------------------

A core reset restarts every destination at sequence 0, but the receivers keep
their own state. Without a marker the receivers would discard the new packets
as duplicates or wait for numbers that never come, and a delayed
acknowledgment from before the reset could free stores that were never
delivered. The engine therefore carries ``CTRL.gen`` (3 bits) in ``mac_gen``
on every packet, and ``ack_parse`` drops every acknowledgment whose ``gen``
differs (``ACK_WRONG_GEN``). ``CTRL`` itself resets to 0, so software keeps
the generation and writes a new one before it sets ``CTRL.enable`` after each
core reset. A receiver restarts at sequence 0 when it sees a new generation.
An old acknowledgment can be taken for a new one only if it outlives eight
core resets in the fabric.

Ordering at shared resources
----------------------------

The outcome wherever two requests meet on one resource (destination state,
peer-table bank, payload bank and slot, replay-ring row, retransmission,
counters and configuration) is given in the Ruvuma-RDE interface, Where
requests meet. The replay-ring rule above and the bank priority under Payload
are how the slice meets it.

Floorplan
---------

Outline
~~~~~~~

The slice is a portrait rectangle, 1.3 high to 1 wide, at 54% utilization
(cells, taps and macros over the core area). The first outline comes from the
planned cell count.

=====================================================  ==========
Item                                                   Area (um2)
=====================================================  ==========
24,000 cells at about 0.12 um2                         2,880
4 banks of 16.72 x 84 um                               5,618
3 register files of 8.36 x 33.6 um, 1 of 8.36 x 28 um  1,077
core at 54% utilization                                17,730
=====================================================  ==========

A 1.3:1 core of 17,730 um2 is sqrt(17,730 / 1.3) = 117 um wide and 152 um
high.

The outline is recomputed from the first synthesis and frozen at RTL freeze.

The cross is a vertical arm holding all top logic and the peer table, and a
horizontal plain channel of at most 12 um between the north and south slices.
The top is mostly flops (about 9,000 scan flops in ingress buffers, link
registers and egress stages at about 0.36 um2 each), so its area is estimated
from flop area rather than from a cell count:

- flops 3,240 um2, about 6,000 other cells 720 um2, peer-table banks
  2 x 702 um2, 5,360 um2 in all,
- at 54% that is 9,930 um2, or 31 um across the 316 um arm,
- each half of the arm also carries about 1,100 vertical bus wires (512
  egress bits, two 256-bit ingress links and the acknowledgment links).

We plan the arm at 36 to 40 um. At 36 um it offers about 2,300 vertical tracks
on M3, M5 and M7, which leaves room for the buses over the logic. The first
die estimate is 2 x 117 + 40 = 274 um wide and 2 x 152 + 12 = 316 um high.
At RTL freeze the arm was drawn at 38.232 um (708 sites) and the die at
291.924 x 341.280 um, and both stay so.

Size
~~~~

The estimates were 24,000 cells a slice, 15,000 in the top and about 111,000
in all as placed. The routed levels count as below (``make cell-counts`` on
the release 1.1 layouts, with taps, fill and decap left out and tie cells in;
the 34 SRAMs are not cells).

=========================  ========  ===========  ======
Level                      Estimate  Synthesized  Placed
=========================  ========  ===========  ======
``rde_slice``, one copy    24,000    23,493       26,996
``rde_top`` alone          15,000    29,421       38,299
block (top and 4 slices)   111,000   123,393      146,283
=========================  ========  ===========  ======

The slice meets its estimate at synthesis, and the layout adds 15% (690 hold
cells, 1,748 repair buffers, 361 port buffers, 210 clock tree cells and 347
scan repeaters and buffers). The top's planned size is corrected to about
30,000 cells as synthesized and 38,000 as placed. Its registers set it: the
host ingress holds four beats of 528 bits for each slice (8,448 flops), the
host side comes to 10,644 registers with the head, skid and link registers,
and the egress merge adds 3,323, about 15,000 registers in all where the plan
counted 9,000. The layout then adds 9,104 cells to the top: 4,740 repair
buffers, 1,488 clock tree cells, 1,032 hold cells, 808 port buffers and 682
scan repeaters, with the rest remapped logic and ties. The top's synthesized
count moves a little with the slice, because synthesis reads the slice's
timing views (29,658 cells in release 1.0). Nothing was cut or added to meet
an estimate.

Slice placement and pins
~~~~~~~~~~~~~~~~~~~~~~~~

=============  ===========
Slice          Orientation
=============  ===========
north-west     ``R0``
south-west     ``MX``
north-east     ``MY``
south-east     ``R180``
=============  ===========

In ``R0`` all slice pins lie on the east edge, facing the arm, and the
master's south end becomes each copy's inner corner. The reset and test pins
come first at that corner, so every copy's scan chains start and end within
about 175 um of the test pins at the south end of the arm. The other pins
follow in the order of the top logic opposite them, with the 256-bit ingress
and 512-bit egress pins nearest the inner corner. The edge carries about 970
signal pins on 152 um, on M4 and M6, well inside their tracks.

The top reaches the pins from the arm along their own layers, and M4 is on
grid only in its own direction, so a copy's M4 pins must lie on the die's M4
tracks while its reserved M6 tracks lie on the die's M6 tracks. With the
kit's M4 tracks (0.012 um up, 0.048 um pitch) no place of a copy mirrored
about x gives both, since the two pitches meet every 0.192 um at the wrong
phase. Both levels therefore start their M4 tracks 0.024 um up. Upright
copies then sit at a multiple of 0.192 um, and mirrored ones with their top
edge at 0.096 um modulo 0.192 um.

Die pins follow the data flow. Host pins are on the west edge around the
channel, egress and acknowledgment pins on the east edge around it, AHB-Lite
on the north end of the arm, test pins on the south end, and ``clk`` at the
centre.

Macros in the slice
~~~~~~~~~~~~~~~~~~~

The payload banks have all their pins on one long edge on M4. A row of four
upright banks side by side leaves three pin edges facing the backs of their
neighbours, so about 800 nets would have to cross the banks on M5 and M6. The
plan turned the banks ``R90`` and ``R270`` to avoid that, but the macros'
signal pins are M4 squares that the router enters only along M4's own
direction, and a turned macro leaves none of them reachable (review row
DR-19). Every macro therefore stands upright.

- The four banks stand in a row along the north edge in two facing pairs,
  ``R180`` (pins east) west of ``MX`` (pins west), with the address, control
  and clock pins at the south end. Each pair shares an 18 um channel that
  opens south toward the logic and carries about 535 wires on M3 and M5. No
  pin edge faces a bank's back.
- The strip east of the banks, above the pin rows, holds no logic, so the
  channels' wires leave through the mouths rather than east over the banks
  on M6, the only free horizontal layer there.
- The ring, state and metadata register files stand in the south-west corner
  across 16 um channels that open north, each moved east by less than
  0.144 um so that its pins lie on the phase of the M3 and M5 tracks that the
  router can clear. The metadata file faces east, toward the transmit
  scheduler.

The banks' M4 supply pins are joined by the slice's macro grid with M6 straps.
Data-path logic lies between the macros and the pin edge.

Routing layers
~~~~~~~~~~~~~~

The slices route M1 to M6 and leave every third M6 track free, and their
abstract shows those tracks open. The top routes M1 to M7 and crosses the
slices only on the free M6 tracks and on M7. The host, egress and
acknowledgment buses reach the arm over the slices that way (about 120 um of
M6, about 20 ps of wire). M8 and M9 carry power.

Clocking
--------

``clk`` enters at the die centre. A scripted H-tree draws its trunk on one M7
track of the arm's centre line, 88 um north and south of the root, to four tap
buffers level with the slices' clock pins, each at the middle of the slice's
arm-facing edge. Each tap drives a leg drawn on its slice pin's M6 track,
19 um to a west slice and 17 um to an east one, so the legs stay in the arm.
The taps lie at the same distance from the root along the trunk and differ
only by leg, placement and load, and the slices are identical. The tree's
wires keep twice the layers' spacing at their own width, because the kit
allows no even multiple of the least M6 and M7 width, and the core grid's via
stacks whose M6 pads would lie on a leg's track are left out. The script
places the tree's buffers, and the tree builder is kept off it. Global
routing leaves the drawn wires, and detailed routing routes the tree's nets
first and keeps them while it routes the rest. ``make route-top`` checks the
final DEF: no piece of the tree on M5 or below longer than a way into a pin,
the trunk on one M7 track and each leg on one M6 track.

- Tap arrivals lie within 15 ps of each other.
- Insertion delay at slice flops is at most 595 ps.
- Skew is at most 100 ps, port registers included, measured flat.
- The top's own registers hang on a separate tree from the root, balanced to
  the slices' register latency, because hold must close on every slice-to-top
  path.
- The SRAM clock pins take their own branch about 50 ps ahead of the flops.
  The macros' 50 ps input hold is then met by the tree rather than by buffers,
  and the macro inputs give up the same 50 ps of setup.

``hclk`` gets an ordinary tree in the arm's north end.

Timing budgets at the slice
---------------------------

Every slice port is registered on the slice side, except ``eg_ready``, which
gates the payload read of the egress link directly, and ``rst_n``, which
drives the registers' synchronous resets. In the top, an input to a
slice is driven straight from a register, and an egress link passes only the
2:1 merge before its register. The slice budgets let each level close alone
first, and flat timing on extracted parasitics across both levels is the final
check.

A port path between the levels crosses two clock trees. Flat timing adds up to
100 ps of skew between them and about 60 ps of derate (5% of about 595 ps of
insertion delay on launch and on capture). A 50/50 split would leave none of
that margin. We give it to the top side, whose share of the work is short:

===========================================  ======
Share of the 941 ps period                   ps
===========================================  ======
setup uncertainty                            28
skew and derate between the trees            160
top work (register, wire, 2:1 merge)         405
slice work (pin to port register)            348
===========================================  ======

Input and output delays at the slice are therefore 565 ps (60% of the period)
against the mean clock arrival, which holds the top's 405 ps and the 160 ps
margin, and the slice closes its side in the remaining 348 ps after
uncertainty.

Cell mix and hold
-----------------

We estimate the merge loop at about 22 gate levels, near 890 ps in RVT and
765 ps in LVT at the slow corner. The period less uncertainty and the
register's own overhead leaves less than 890 ps, so the loop is built in LVT.
SLVT is kept for the paths that still fail after placement, and the limit of
28% of cells leaves wide room for that.

Hold buffers stay under 10% of cell area because the two large sources of hold
are met by the clock structure: the SRAM inputs by the early branch, and the
slice-to-top paths by the top tree balanced to the slices. What remains is
short register-to-register paths at the fast corner. The top repairs those
once on the extracted routes, since estimated wires put its tree up to 43 ps
late at FF, and the scan chains follow the clock gates and the leaves of the
tree, so that a shift path seldom spans two branches.

Power and IR drop
-----------------

Static IR drop stays within 3% of the supply on each rail. The slice and top
drops add, so the budget is shared as 1% inside the slice grid and 2% in the
top grid. Macro power is taken as 4 mW per 256x128, 2.5 mW per 256x64 and
1.5 mW per other shape, which gives each slice about 22 mW in macros alone
(16 + 4 x 1.5) and the top 5 mW.

The slice grid is M1 rails with M5 and M6 straps, its supply pins on M6 between
the reserved tracks. The top grid is M8 and M9 over the whole die, joined to
the slice pins through M7 with a macro grid, and fed from a bump array on M9.

The first routed top drew about 300 mW on the workload (67 mW in each slice,
about 3 W/mm2), and its first mesh, 1.6 um straps every 21.6 um (7% of each
layer), dropped 19% (runs/top-13). Each rail now has 1.6 um straps every
5.4 um on both M8 and M9, 30% of each layer; 1.6 um is the widest strap whose
1.0 um wide-metal spacing still fits twice in that pitch.

The bump pitch was chosen by static analysis of that grid, with the slices
(67.3 mW each, from the slice's own run) and the peer-table banks as the loads
and the top's own cells left out (runs/top-14). VDD and VSS bumps alternate on
a square grid, and each bump's 16 um pad feeds the M9 straps of its rail
under it. The worst drop, at 0.63 V:

=========  ========  ========
Grid       VDD       VSS
=========  ========  ========
50 um      2.43%     1.84%
40 um      2.25%     1.85%
35 um      2.11%     1.38%
30 um      1.48%     1.31%
=========  ========  ========

The power analysis runs at the typical corner's 0.7 V, where the same power
drops (0.63 / 0.7)^2 = 0.81 times as much. The drop does not fall evenly with
the pitch because the slices draw nine tenths of the current, and the worst
slice is the one whose centre lies between bumps of its rail. We use the 30 um
grid, which puts each rail on a lattice of about 42 um and leaves about 40% of
the top's 2% for the top's own cells and the error of the estimate. The
figures rest on the typical-only macro views and are estimates.

Test
----

The design has full scan with synchronous-reset scan flops (``SDFHx1``, which
has only QN, so chains invert). Each slice has 8 chains on ``clk``. The top has
7 on ``clk`` and 1 on ``hclk`` and brings all 40 out on ``scan_in`` and
``scan_out``. Chains never mix domains and never end on a synchronizer's first
stage. They are stitched after the first global placement: each level's
flops are grouped by the clock gate that drives them, the groups run from
south to north, and the order is cut into chains of equal length. After the
clock tree each chain is ordered again by leaf within its gates, and each
chain ends on a flop near its ``scan_out`` pin.

Clock gates sit behind a wrapper (``clock_gate``, on ``ICGx1``) whose test
enable is ``scan_en``, so every gate is open during shift. Two simulations of
our own check the test structure. A shift simulation flushes a pattern through
every chain, and a short four-state simulation shows no control output unknown
after reset.

The 1.125 GHz grade
-------------------

The block also has a faster speed grade, with ``clk`` at 888 ps (1.125 GHz)
and the same 28 ps setup and 8 ps hold uncertainty. The function, memories,
outlines, floorplan, pins, power grid and clock structure are those of the
1.0625 GHz grade, and both grades are built from the same RTL. The top's
ports on ``clk`` keep their share of the period, rounded up to the ps, and the
AHB-Lite ports and scan shift keep their own clocks:

=========================  =========  ==========
Ports                      941 ps     888 ps
=========================  =========  ==========
host store stream          470        444
acknowledgments            423        400
egress to the MAC          376        355
other ports on ``clk``     470 (50%)  444 (50%)
AHB-Lite on ``hclk``       1,375      1,375
=========================  =========  ==========

First estimate
~~~~~~~~~~~~~~

Before building the grade we timed the released 1.0625 GHz layouts (the
slice, the top, and both flat) under the grade's constraints (runs/grade-01).
Only the top's scan ports in functional mode and one register-file read in
the slice fail, and the slice's loop keeps some slack:

==========================================  ==========  ==========  =========
Class (setup at SS)                         Worst (ps)  Total (ps)  Failing
==========================================  ==========  ==========  =========
slice: acknowledgment merge and slot loop   +7.0        0           0
slice: memory paths                         -1.3        -1.3        1
slice: ports (565 ps budget read at 533)    +13.6       0           0
slice: other logic                          +17.9       0           0
top: own logic                              +32.2       0           0
top: peer table                             +32.9       0           0
top: ports                                  -14.9       -19.7       3
flat: slice to top                          +75.6       0           0
flat: top ports                             -14.3       -22.5       5
==========================================  ==========  ==========  =========

The failing top ports are ``scan_out[5]``, the end of a chain in the
north-west slice that runs down the arm to the south pins, ``scan_in[1]``
into the same slice, and ``host_valid`` into the enable of the ingress skid
buffer's clock gate. Flat, two more scan paths through the slices at the
other north-east and south-east corners miss by less than 1 ps. Hold does not depend on the period and stays where it
was: +5.9 ps at SS and +3.1 ps at FF flat, the latter on an egress link bit
into the north merge. The layouts were built for 941 ps, so their repair
stopped at about +20 ps against that period. A build at 888 ps therefore
needs more of the same repair, not a new structure.

Budgets at the slice
~~~~~~~~~~~~~~~~~~~~

Most slice ports keep 60% of the period as their input and output delays,
now 533 ps against the mean clock arrival. The skew and derate margin
between the two trees is kept at 160 ps, so the top's share of the work
shrinks by 32 ps and the slice's by 21 ps:

===========================================  ======  ======
Share of the period                          941 ps  888 ps
===========================================  ======  ======
setup uncertainty                            28      28
skew and derate between the trees            160     160
top work (register, wire, 2:1 merge)         405     373
slice work (pin to port register)            348     327
===========================================  ======  ======

The sum holds across the boundary with the clock as built. The H-tree puts
the mean arrival at the top's registers at 438 ps at SS and 279 ps at FF, and
at the slices' registers at about 436 ps and 265 ps (the tap plus the slice's
own mean latency of 195 ps at SS and 113 ps at FF). The two means therefore
lie 2 ps apart at SS and 14 ps apart at FF, far inside the 100 ps of skew
allowed for. The derate on about 440 ps of insertion on each side is
2 x 22 ps at SS, so the measured skew of 84 ps at SS leaves the 160 ps margin
some room. On the released layouts the tightest group of paths across the boundary,
the ingress link from the top into the slices, keeps +75.6 ps of setup flat
at 888 ps. A flat path's slack does not depend on how the budget is split;
it lost the whole 53 ps of the shorter period.

Three groups of slice ports get budgets of their own at this grade, because
the first builds showed that the even split does not fit them
(runs/grade-02):

=============  =========  ==========  ==========================================
Port           Direction  Delay (ps)  Reason
=============  =========  ==========  ==========================================
``eg_ready``   in         433         No slice register takes it: it gates the
                                      payload read straight to the banks,
                                      whose clock leads the flops by 40 to
                                      70 ps and which need 50 ps of setup.
                                      The top drives it from a register
                                      beside the slice and used about 70 ps of
                                      its 533 ps on the released layout.
``scan_in``    in         660         The top's scan inputs are timed in the
                                      functional mode at 444 ps, and reach a
                                      slice after about 140 ps more of wire
                                      from the south end of the arm.
``scan_out``   out        620         The same wire back to the south pins.
=============  =========  ==========  ==========================================

With ``eg_ready`` at 433 ps the slice has 888 - 433 - 28 - 50 - 70 = 307 ps
for the path from the pin to a bank's address, which took 177 to 220 ps in
the builds. At 533 ps that room was 207 ps, and the first build missed by
13 ps.

In the build before these budgets the top's path from a south scan pin to a
slice's ``scan_in`` pin took 142 ps (derated), 52 ps of it in the RVT port
buffer at the end of the pin's slow edge. With the SLVT port buffer below,
about 40 ps less, the top's side comes to 444 + 102 = 546 ps after its mean
arrival. A chain's first flop may lie anywhere in the slice, so 660 ps leaves
the slice 888 - 660 - 28 = 200 ps from the pin, and the 114 ps between the
two covers the 2 ps between the two trees' means and the tap's derate. The
same sum out of the slice, to a south ``scan_out`` pin, leaves 888 - 620 -
28 = 240 ps to the slice and 620 - 546 = 74 ps of margin.

Cells, sizing and placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Synthesis runs at 888 ps with the same cell choice. It picks each gate's
  threshold from all three flavours by path, with SLVT's leakage priced in,
  so the merge loop and the memory read paths come out mostly LVT and the
  layout's repair adds SLVT only where a path still fails. Flops stay RVT.
- The 1.0625 GHz grade used SLVT for 7.7% of the slice's cells and 9.3% of
  the top's in release 1.3. We expect the grade to stay under 15% at each level, against the
  limit of 28%, the input buffers below included.
- Floorplan, macro places, pin order, grid and the H-tree are unchanged. No
  useful skew is planned at the port registers, since the trees' means lie
  within 14 ps of each other.
- The top's input ports each keep a buffer of their own, which the repairs
  leave alone. At this grade it is an SLVT ``BUFx4f``: it stands in the arm
  at the end of about 130 um of wire from a side pin, where an RVT
  ``BUFx2`` took 112 ps to pass a 153 ps edge and ``host_valid`` missed the
  ingress clock gates' enable by 26 ps; the SLVT ``BUFx4f`` takes about
  72 ps there. These 696 cells add about 1.8% of the top's cells to its
  SLVT share. Every input's minimum delay is 0 ps, so the faster buffer
  takes hold margin from the input paths at FF (about 15 ps). The top's hold
  repair runs after the swap and covers them; the AHB-Lite and scan inputs
  get the same cell only so that every port keeps one rule.
- The slice's logic south of the banks spreads at half density in two bands
  where the channels' wires turn (under the back-to-back banks, and north
  of the state file's channel) while the cells spread, and the global route
  weighs congestion alone. Without both, the grade's slice overflowed the
  global route by one track on 16 gcell edges.
- Hold is repaired as before, at SS and FF on the extracted routes, and we
  expect hold cells to stay near 1.3% of cell area. The grade's slice adds
  a scripted ECO stage on its routed database for what detailed routing
  leaves, since it has no later repair of its own.
- The slice's core is the one frozen at RTL freeze (123.606 x 160.650 um),
  not sized again from the grade's own synthesis, which would have made
  the die 0.054 um wider.

The narrowest margin that implementation alone must keep is the slice's
loop, at +7 ps on a layout built for 941 ps. The grade's run records follow
it at placement and after routing.

The reset lengths stay as specified. At 888 ps the three ``hclk`` periods
of the fabric half's synchronizer are 8.45 ``clk`` cycles, so the request is
raised by edge 11 and the core half sees it by edge 14. The chain then needs
a core reset of 11 cycles (12 in ``test_mode``), inside the 16 cycles.
The fabric reset's chain takes 3.6 ns and stays inside 4 ``hclk`` cycles.
The core and fabric reset runs of the bench run at 888 ps at this grade.

The power grid and the bump pitch are unchanged. The grade's dynamic power
rises with the clock by about 6%, and the top's drop figure above (1.48%,
for the slices alone) would rise with it to about 1.57%, which leaves
about a fifth of the top's 2% for its own cells. The sign-off's static IR
check at each level measures the grade itself.

Verification
------------

The specification and a reference model come before the RTL. The reference
model is a transaction-level model of the engine, from host stores and
acknowledgments to the packets and completions expected at the MAC and host
ports. The testbench scoreboard compares the design against it.

One self-checking top-level testbench, written from this specification and
the interface independently of the RTL, tests the slices where they stand. Its
fabric model delivers the engine's packets with a set round trip and can lose,
reorder and duplicate them and their acknowledgments.

======================  ==========================================================
Run                     What it covers
======================  ==========================================================
workload                one beat a cycle, 4-beat stores to at least four
                        destinations a slice rotating over the slices, 500-cycle
                        round trip. Prints ``FIGURE ingress_beats_per_kcycle N``
                        over at least 4,000 cycles after the first 1,000, and
                        gives the activity for power
ack_latency             alone, the worst time from the acknowledgment port to
                        freed slots without contention. Prints
                        ``FIGURE ack_latency_cycles N``
loss                    loss, reordering and duplication, counting retransmissions
full_window             a full window whose oldest packet is lost
stale_wrap              stale acknowledgments behind ``una`` and sequence wrap
rate_400g               1.31 us slot hold at 400 Gb/s with no ingress stall
exhaust_backpressure    window and slot exhaustion, egress backpressure with
                        acknowledgments for queued packets
fence_quiet             fence and quiet, with and without stores in flight
malformed               malformed, wrong-generation and out-of-window words
ahb_peer                AHB-Lite registers and the peer table during traffic
reset_core              core reset alone and with the fabric reset, in
                        mid-traffic and mid-packet, at its minimum length, from
                        a random start state, with an access in the first cycle
                        after release
reset_fabric            fabric reset alone in each cycle of an AHB-Lite
                        transfer, at its minimum length, with an access in the
                        first cycle after release
======================  ==========================================================

Every run checks that a slice never leaves a gap inside an egress packet. The
memory models return unknown data when a row is read as it is written, so any
collision that the design fails to avoid shows up in the four-state runs.
Every figure that rests on the typical-only SRAM views, timing, power and IR
drop among them, is an estimate.

Protocol models
---------------

The replay protocol (sequence numbers, selective acknowledgment,
retransmission, slot release, fence and quiet) and the ``dest_pipe`` pipeline
with its forwarding and ring holding register are each model-checked in Murphi
before their RTL, at the smallest size at which requests collide. The models
check ownership of slots, payload data, order and freedom from deadlock, and
``make model`` runs them outside CI. Their sizes, what each leaves out, the
decisions their writing forced and the tests drawn from their counterexamples
follow.

.. include:: model_notes.rst
