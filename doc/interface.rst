Ruvuma-RDE interface
====================

Ruvuma-RDE connects the host store stream of one 400G port to its MAC. It
numbers each store per destination, keeps the payload until the destination
acknowledges it, and retransmits from selective acknowledgments. This note
gives everything that is seen at the ports and registers of the two levels,
``rde_top`` and the hardened ``rde_slice``. Sizes follow the in-flight window
``W`` = 16 unless a row says otherwise.

Conventions
-----------

- Every port except those of the AHB-Lite slave is on ``clk``. The AHB-Lite
  slave is on ``hclk``, which is asynchronous to ``clk``.
- A valid/ready interface transfers in a cycle where both are 1 at the rising
  edge of its clock. Once a sender raises valid it holds valid and every field
  stable until the transfer. Ready may change at any time.
- Sequence numbers are 16 bits and wrap modulo 2^16. Every comparison of two
  sequence numbers is an offset from the destination's ``una`` modulo 2^16.
- A destination ``d`` (9 bits) is owned by slice ``d[1:0]`` and is local
  destination ``d[8:2]`` in that slice.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Main clock, 1.0625 GHz (941 ps)
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asserted asynchronously
   * - ``hclk``
     - in
     - 1
     - Fabric clock for AHB-Lite, 400 MHz (2.5 ns)
   * - ``hresetn``
     - in
     - 1
     - Fabric reset, active low, asserted asynchronously
   * - ``host_valid``
     - in
     - 1
     - Store stream beat valid
   * - ``host_ready``
     - out
     - 1
     - Engine takes the beat
   * - ``host_data``
     - in
     - 512
     - Beat payload, 64 bytes, byte ``i`` at bits ``8i+7:8i``
   * - ``host_first``
     - in
     - 1
     - First beat of a packet; the descriptor is valid with it
   * - ``host_last``
     - in
     - 1
     - Last beat of a packet
   * - ``host_op``
     - in
     - 2
     - Descriptor: operation (see below)
   * - ``host_dest``
     - in
     - 9
     - Descriptor: destination of a store
   * - ``host_ctx``
     - in
     - 5
     - Descriptor: issuing context
   * - ``host_done_valid``
     - out
     - 1
     - One-cycle pulse: a fence or quiet has completed
   * - ``host_done_ctx``
     - out
     - 5
     - Context of the completed command
   * - ``host_done_kind``
     - out
     - 1
     - 0 fence, 1 quiet
   * - ``mac_valid``
     - out
     - 1
     - Egress beat valid
   * - ``mac_ready``
     - in
     - 1
     - MAC takes the beat
   * - ``mac_data``
     - out
     - 512
     - Egress payload, same byte order as ``host_data``
   * - ``mac_first``
     - out
     - 1
     - First beat of a packet
   * - ``mac_last``
     - out
     - 1
     - Last beat of a packet
   * - ``mac_dest``
     - out
     - 9
     - Header: global destination
   * - ``mac_seq``
     - out
     - 16
     - Header: sequence number
   * - ``mac_retx``
     - out
     - 1
     - Header: 1 for a retransmission
   * - ``mac_path``
     - out
     - 6
     - Header: path label from the peer table
   * - ``mac_hdr``
     - out
     - 16
     - Header: header field from the peer table
   * - ``mac_gen``
     - out
     - 3
     - Header: connection generation (``CTRL.gen``)
   * - ``ack_valid``
     - in
     - 1
     - Acknowledgment word valid
   * - ``ack_ready``
     - out
     - 1
     - Engine takes the word
   * - ``ack_data``
     - in
     - 64
     - Acknowledgment word (see below)
   * - ``ahb_hsel``
     - in
     - 1
     - AHB-Lite slave select
   * - ``ahb_haddr``
     - in
     - 16
     - Byte address
   * - ``ahb_htrans``
     - in
     - 2
     - Transfer type; NONSEQ and SEQ are served, IDLE and BUSY are not
   * - ``ahb_hwrite``
     - in
     - 1
     - 1 write, 0 read
   * - ``ahb_hsize``
     - in
     - 3
     - Only 3'b010 (32 bits) is served
   * - ``ahb_hwdata``
     - in
     - 32
     - Write data, in the data phase
   * - ``ahb_hready``
     - in
     - 1
     - Previous transfer on the bus has ended
   * - ``ahb_hreadyout``
     - out
     - 1
     - This slave ends the data phase
   * - ``ahb_hrdata``
     - out
     - 32
     - Read data
   * - ``ahb_hresp``
     - out
     - 1
     - 0 OKAY, 1 ERROR (two-cycle response)
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable
   * - ``test_mode``
     - in
     - 1
     - Test mode: reset synchronizers bypassed (clock gates open on ``scan_en``)
   * - ``scan_in``
     - in
     - 40
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 40
     - Scan chain outputs

The host, egress and acknowledgment interfaces use ``clk`` and the core reset
``rst_n``. In functional mode ``scan_en`` and ``test_mode`` are 0.

Host store stream
-----------------

A packet is one to four beats from a beat with ``host_first`` = 1 to a beat
with ``host_last`` = 1 (a one-beat packet has both). The descriptor
(``host_op``, ``host_dest``, ``host_ctx``) is read on the first beat only.

.. list-table::
   :header-rows: 1

   * - ``host_op``
     - Operation
     - Beats
   * - 2'b00
     - Store of 64 to 256 bytes to ``host_dest``
     - 1 to 4
   * - 2'b01
     - Fence for ``host_ctx``
     - 1
   * - 2'b10
     - Quiet for ``host_ctx``
     - 1
   * - 2'b11
     - Reserved: the packet is dropped and counted in ``HOST_DROPPED``
     - any

Beats that the engine takes but does not forward are dropped and counted in
``HOST_DROPPED`` (one count per beat):

- the fifth and later beats of a store (the store is sent with its first four),
- the second and later beats of a fence or quiet,
- every beat of a reserved operation,
- after a core reset, or while ``CTRL.enable`` was 0, beats up to the next
  beat with ``host_first`` = 1.

``host_ready`` is 0 while the core is in reset, while ``CTRL.enable`` is 0, and
whenever the engine cannot take a beat. It comes from a register, so it falls
one cycle after the condition that stops the stream, and the beat taken in that
cycle waits in the port register. A store waits there at once while a fence is
pending for its context. A store that waits for its window (``W`` packets in
flight to its destination) or for a free payload slot waits in its slice's
buffering instead, and the port goes on passing beats for other slices until a
beat for that slice finds the buffering full. A fence or quiet waits in the
port register while another fence or quiet of the same context is pending.
These are head-of-line stalls: later beats for other destinations or contexts
wait too.

Stores of one size whose destinations take the four slices in a fixed
rotation, in any order, enter at one beat a cycle while no store waits for its
window or a payload slot. Stores of mixed sizes in such a rotation can enter
more slowly, since a slice whose stores are longer than the others' can fall
behind on its link. Each slice takes
half a beat a cycle on its link and writes and reads every beat through one
payload bank, so stores whose destinations all belong to one slice enter more
slowly. The following rates hold with ``mac_ready`` held at 1, each packet
acknowledged once, no two acknowledgments to the slice in consecutive cycles,
and no store waiting for its window or a payload slot. A stream of one-beat
stores to one slice then enters at one beat every two cycles, and a stream of
stores of any one size at no less than two beats every five cycles (the rate
of four-beat stores).

A store that is cut short, by a beat with ``host_first`` = 1 before its
``host_last`` or by ``CTRL.enable`` falling, is sent with the beats already
taken, the last of them marked ``mac_last``. The host may pause inside a store
for any number of cycles. Until its next beat comes, the store holds back only
the link of its own slice, and stores taken before it for other slices leave
as if it had ended.

A store is given the next sequence number of its destination. Its payload and
descriptor go out on the egress once, and again on every retransmission, until
the destination's cumulative acknowledgment passes it.

Fence and quiet
---------------

A fence or quiet for context ``c`` completes when every store of context ``c``
that entered before the command has been acknowledged cumulatively: the
destination's ``una`` has passed it. Completion is one ``host_done_valid``
pulse with ``host_done_ctx`` = ``c`` and ``host_done_kind`` for the command.
Both fields are defined only in a cycle with ``host_done_valid`` = 1. While a
fence of context ``c`` is pending, a store of context ``c`` at the head of the
stream waits. A quiet holds nothing. At most one fence or quiet is pending per
context. Completions of different contexts come out one per cycle
in an order that is not specified. A command whose context has no store in
flight completes within 20 cycles. A core reset discards pending commands
without a completion.

Egress to the MAC
-----------------

A packet leaves as one to four beats from ``mac_first`` to ``mac_last``. Once
its first beat has been offered, the following beats are offered in
consecutive cycles unless ``mac_ready`` is 0, and no other packet's beats come
in between. The header fields (``mac_dest``, ``mac_seq``, ``mac_retx``,
``mac_path``, ``mac_hdr``, ``mac_gen``) are valid and constant on every beat of
the packet.

- ``mac_path`` is label ``p`` of the destination's peer-table entry, where the
  path index is ``p = (seq + retransmissions) mod 8``, so every retransmission
  takes the next path.
- ``mac_hdr`` is the header field of the destination's peer-table entry, read
  when the packet's first beat is merged.
- Packets of one destination leave in sequence order on first transmission.
  Packets of different slices are merged packet by packet, round robin. Once
  a slice offers a packet, at most three packets of other slices leave before
  it, besides those the merge has already taken, and while it keeps packets
  waiting it sends at least one of every four. A retransmission may overtake
  first transmissions of its slice.

Acknowledgment word
-------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:62
     - ``kind``
     - 2'b01 for an acknowledgment; any other value is malformed
   * - 61:59
     - ``gen``
     - Connection generation; must equal ``CTRL.gen``
   * - 58:50
     - ``dest``
     - Global destination
   * - 49:34
     - ``cum``
     - Cumulative point: next sequence number the receiver expects
   * - 33:32
     - reserved
     - Must be 0; otherwise malformed
   * - 31:0
     - ``sack``
     - Bit ``i`` set: sequence ``cum + 1 + i`` has been received

``ack_ready`` is 1 whenever the core is out of reset, so the engine takes one
word per cycle. It rises at the third ``clk`` edge at which ``rst_n`` is high
(the first in ``test_mode``). The top drops a malformed word (counted in
``ACK_MALFORMED`` whatever its ``gen``) and a well-formed word whose ``gen``
differs from ``CTRL.gen`` (counted in ``ACK_WRONG_GEN``). Every other word goes
to the slice that owns ``dest``,
which retires it as follows, with ``una`` and ``nxt`` the destination's oldest
unacknowledged and next sequence numbers:

1. ``off = (cum - una) mod 2^16``. If ``off`` >= 2^15 the word is stale: only
   its selective bits are used, and it is counted in ``ACK_STALE``. Otherwise,
   if ``off > nxt - una``, the word is dropped and counted in ``ACK_DROPPED``.
2. Positions ``[una, cum)`` (for a word that is not stale) and each selective
   position that lies in ``[una, nxt)`` are marked acknowledged. A word with a
   selective bit at or beyond ``nxt`` is counted once in ``SACK_BEYOND``, and
   those bits are ignored. This test is an offset from ``cum``, not from
   ``una``. Bit ``i`` counts when ``1 + i >= (nxt - cum) mod 2^16``, so a
   selective bit for a position before ``una`` is ignored and not counted.
3. The new ``una`` is the first unmarked position from ``una``, or ``nxt`` when
   every position in ``[una, nxt)`` is marked.
4. The slots of positions ``[old una, new una)`` return to the free pool.
5. If ``una`` is still unmarked and at least ``FR_THRESH`` later positions are
   marked, the packet at ``una`` is retransmitted once. It is not fast
   retransmitted again until ``una`` moves. ``FR_THRESH`` = 0 turns this off.
   A fast retransmission that finds the slice's retransmit queue (four
   entries) full is not made, and the timer sends the packet later.

A duplicate word changes nothing. The time from a word's transfer on the
acknowledgment port to its slots being free for new stores is at most 10
cycles without contention (8 in this design).

Timed retransmission
--------------------

Each slice checks its transmitted, unacknowledged slots in turn. A slot whose
last transmission is older than ``TIMEOUT`` x 16 cycles is retransmitted. A
slot whose position is selectively acknowledged is not. ``TIMEOUT`` = 0 turns
timed retransmission off. A slot is checked at least once every 256 cycles
while egress is not saturated. The age does not wrap: a slot whose last
transmission is more than 2^20 cycles old is due at every ``TIMEOUT`` but 0.

The age counts from the cycle in which the engine starts to send the packet.
On an idle engine (no other traffic, ``mac_ready`` held at 1) the packet of a
one-beat store that is never acknowledged is first resent no sooner than
16 x ``TIMEOUT`` + 23 cycles and no later than 16 x ``TIMEOUT`` + 87 cycles
after the host port took the store. The spread of 64 cycles is the timer's walk
over the slots.

Registers
---------

The AHB-Lite slave serves 32-bit aligned accesses only (``ahb_hsize`` =
3'b010 and ``ahb_haddr[1:0]`` = 0). Any other access, an access to an unmapped
address, and any access that starts while the core is in reset end with an
ERROR response and have no effect. An access that a core reset cuts is
described under Resets. A write to a read-only register is ignored with an OKAY
response. Counters are 32 bits, wrap, and clear on core reset. Every register
in this table is on ``clk`` and resets with the core reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0000
     - ``ID``
     - RO
     - 0x5244_4501
     - Design identifier
   * - 0x0004
     - ``CTRL``
     - RW
     - 0
     - [0] ``enable``: host beats are taken only while 1. [6:4] ``gen``:
       connection generation carried in ``mac_gen`` and checked in
       acknowledgments. Other bits read 0.
   * - 0x0010
     - ``HOST_STORES``
     - RO
     - 0
     - Stores, each counted when its first beat leaves the port register for
       its slice
   * - 0x0014
     - ``HOST_DROPPED``
     - RO
     - 0
     - Host beats dropped
   * - 0x0018
     - ``ACK_TAKEN``
     - RO
     - 0
     - Acknowledgment words passed to a slice
   * - 0x001C
     - ``ACK_MALFORMED``
     - RO
     - 0
     - Words dropped for ``kind`` or reserved bits, whatever their ``gen``
   * - 0x0020
     - ``ACK_WRONG_GEN``
     - RO
     - 0
     - Well-formed words dropped for ``gen``
   * - 0x0024
     - ``MAC_PACKETS``
     - RO
     - 0
     - Packets sent on the egress, retransmissions included
   * - 0x0028
     - ``DONE_COUNT``
     - RO
     - 0
     - Fence and quiet completions
   * - 0x0100 + 0x40 s + 0x00
     - ``TIMEOUT``
     - RW
     - 0x0100
     - [15:0] retransmission timeout of slice ``s`` in units of 16 cycles.
       Other bits read 0.
   * - 0x0100 + 0x40 s + 0x04
     - ``FR_THRESH``
     - RW
     - 3
     - [5:0] fast-retransmit threshold of slice ``s``. Other bits read 0.
   * - 0x0100 + 0x40 s + 0x08
     - ``SENT``
     - RO
     - 0
     - First transmissions
   * - 0x0100 + 0x40 s + 0x0C
     - ``RETX``
     - RO
     - 0
     - Retransmissions, fast and timed
   * - 0x0100 + 0x40 s + 0x10
     - ``ACK_RETIRED``
     - RO
     - 0
     - Acknowledgment words retired (every word not dropped, stale words
       included)
   * - 0x0100 + 0x40 s + 0x14
     - ``ACK_DROPPED``
     - RO
     - 0
     - Words dropped for ``cum`` beyond ``nxt``
   * - 0x0100 + 0x40 s + 0x18
     - ``ACK_STALE``
     - RO
     - 0
     - Stale words
   * - 0x0100 + 0x40 s + 0x1C
     - ``SACK_BEYOND``
     - RO
     - 0
     - Words with a selective bit at or beyond ``nxt``, counted from ``cum``
       as in Acknowledgment word, step 2, stale words included
   * - 0x0100 + 0x40 s + 0x20
     - ``RETX_DROPPED``
     - RO
     - 0
     - Retransmit requests dropped because the slot had moved on
   * - 0x0100 + 0x40 s + 0x24
     - ``SLOTS_FREE``
     - RO
     - 64
     - [6:0] free payload slots
   * - 0x1000 + 8 p
     - ``PEER_LO`` (p)
     - RW
     - none
     - Bits 31:0 of peer ``p``'s entry
   * - 0x1004 + 8 p
     - ``PEER_HI`` (p)
     - RW
     - none
     - Bits 63:32 of peer ``p``'s entry

Slice ``s`` runs from 0 to 3 and peer ``p`` from 0 to 511. Words 0x0100 +
0x40 s + 0x28 to + 0x3C read 0, and writes to them are ignored with an OKAY
response.

The peer table keeps its contents through reset and is not initialised. A
write of ``PEER_LO`` is held in a staging register; a write of ``PEER_HI``
writes the whole entry, its low half from the staging register. The staging
register has no reset either and keeps its value through both resets. A read
of either word reads the entry. Entry layout:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``6i+5:6i``, i = 0 to 7
     - Label of path ``i``
   * - 63:48
     - Header field

AHB-Lite timing
---------------

Every served access inserts wait states while it crosses to ``clk`` and back.
An access ends within 24 ``hclk`` cycles; peer-table accesses may wait up to
two further ``clk`` cycles for an egress lookup. The AHB-Lite slave resets with
``hresetn`` alone.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - Destination state in a slice
     - A store and an acknowledgment for one destination in one cycle
     - Acknowledgments go first. A waiting store is served in every second
       cycle while fewer than two acknowledgments wait, so a sustained stream
       of acknowledgments to one slice holds its stores back.
       Back-to-back operations on one destination give the same result as if
       done one at a time in their order.
   * - Peer-table bank
     - An egress lookup and an AHB-Lite access in one cycle
     - The lookup goes first; the access takes the next cycle, and the
       following lookup waits a cycle. A first beat that waits at the merge
       for the MAC looks up its entry in every cycle it waits. A lookup and a write of the same entry
       in one cycle: the lookup sees the old entry.
   * - Payload bank
     - A row write of a store and a row read of a packet in one cycle
     - A row that waits in the slice's write buffer is written before a
       packet's first row is read. Once a packet's read has started, its
       later rows go first. They never address the same slot.
   * - Payload slot
     - A release and an allocation in one cycle
     - A released slot is allocatable from the next cycle. A slot still queued
       for its first transmission, or being read, is released when its read
       ends. A waiting retransmit request does not hold its slot.
   * - Replay-ring row
     - A store's ring write and an acknowledgment's ring read of one row
     - The acknowledgment waits, for at most three cycles, until no store of
       its destination is writing the ring, so no row is read in a cycle in
       which it is written, and the acknowledgment sees the store's entry.
   * - Retransmission of a slot
     - A retransmit request and the release of the slot
     - A request whose slot no longer holds that destination and sequence
       number is dropped and counted in ``RETX_DROPPED``. The request is
       judged when it leaves for the egress, so a slot that was released and
       given to a new store while the request waited drops it too.
   * - Counter
     - An increment and an AHB-Lite read
     - The read returns the value before or after the increment; either is
       correct.
   * - ``TIMEOUT``, ``FR_THRESH``
     - A write during traffic
     - Takes effect within 4 cycles; checks in flight may use either value.

Resets
------

Both resets are asserted asynchronously and released through a two-flop
synchronizer in the top; registers use synchronous reset from the
synchronizer's output. Only the synchronizer's first flop is cleared
asynchronously, so the assertion reaches the logic in step with the clock: the
first edge at which a reset input is low clears the second flop, the top's
logic resets at the next edge and the slices' at the edge after. The ports
still accept transfers at those two edges, and the reset discards them, except
a write that has already reached the peer table or a core register, which
stays.

In ``test_mode`` the synchronizers are bypassed, so a reset input reaches the
registers' synchronous resets directly, untimed at functional clock rates. A
reset input must then meet setup and hold to its clock, as a tester drives it.
A release that misses them can reach some registers an edge before others. If
it splits the state and the ready flag of the core half of the register
bridge, that half can stay not ready, and every register access then ends
with ERROR until the next core reset. With setup and hold met, every ``clk``
or ``hclk`` edge at which a reset input is low resets its domain (the slices at
the next edge), whatever the length of the pulse, the minimum lengths below
apply to functional mode, and the rules for an access that a core reset cuts
hold as given for ``rst_n``.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect of this reset alone
   * - ``rst_n``
     - 16 ``clk`` cycles
     - The core restarts: every destination at sequence 0, every slot free,
       every FIFO empty, pending commands discarded, counters 0, ``TIMEOUT``,
       ``FR_THRESH`` and ``CTRL`` at reset values. ``host_ready``,
       ``ack_ready``, ``mac_valid`` and ``host_done_valid`` are 0 after the
       second ``clk`` edge at which ``rst_n`` is low. After release, host
       beats are dropped up to the next first beat. AHB-Lite accesses to
       registers end with ERROR while the core half of the register bridge
       is not ready: from at most 2 ``clk`` plus 2 ``hclk`` cycles after
       ``rst_n`` falls until up to 3 ``clk`` plus 2 ``hclk`` cycles after it
       rises or, if the reset cut an access, until that access has ended.
       An access that the reset cuts ends with ERROR, or with OKAY and its
       response if the bridge had already taken the acknowledge. It takes
       effect at most once and never with mixed bits, but it can have taken
       effect when it ends with ERROR. This holds for a core reset of any
       length, in either mode, and every such access ends within the
       24 ``hclk`` cycles of AHB-Lite timing. In ``test_mode`` a core reset
       shorter than 16 cycles can also let a cut write take effect after the
       reset, with either response, and the register then keeps the written
       value instead of its reset value. The peer table and register files
       keep their contents.
   * - ``hresetn``
     - 4 ``hclk`` cycles
     - The AHB-Lite slave and its half of the bridge return to idle, with
       ``ahb_hreadyout`` high after the second ``hclk`` edge at which
       ``hresetn`` is low. The core is unaffected. An access cut by the
       reset takes effect at most once and never with mixed bits. The first
       access after release is served normally. The master drives IDLE on
       ``ahb_htrans`` while ``hresetn`` is low, as AHB-Lite requires: the
       slave cannot tell the first edges of a reset from its release, and
       takes an address phase at either.

A core reset restarts sequence numbers, so receivers must learn of it:
software writes a new ``CTRL.gen`` before it sets ``CTRL.enable`` (``CTRL.gen``
resets to 0, so software keeps the last generation it used), receivers
restart at sequence 0 on a new generation, and the engine drops
acknowledgments of any other generation.

The neighbours on ``clk`` (host interface, MAC and receive pipeline) share
``rst_n``.

Slice ports
-----------

``rde_slice`` is instantiated four times as ``u_slice_0`` to ``u_slice_3``.
Every input except ``eg_ready``, ``rst_n`` and the test inputs is captured in
a register at the slice edge, and every output comes from a register.
``eg_ready`` comes from a register in the top and loads the slice's output and
skid registers directly, as a valid/ready sender with registered data must.
``rst_n`` drives the synchronous reset of every slice register directly, so
the slice leaves reset at the first ``clk`` edge at which its ``rst_n`` is
high.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Main clock
   * - ``rst_n``
     - in
     - 1
     - Synchronous core reset, active low, from a register in the top
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable
   * - ``test_mode``
     - in
     - 1
     - Test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - Scan chains
   * - ``in_valid``, ``in_ready``
     - in, out
     - 1, 1
     - Ingress link handshake
   * - ``in_data``
     - in
     - 256
     - Half beat: low half (bits 255:0 of the beat) first, then high half
   * - ``in_first``, ``in_last``
     - in
     - 1, 1
     - First half of a packet, last half of a packet
   * - ``in_op``
     - in
     - 2
     - Operation, as ``host_op``; valid with ``in_first``
   * - ``in_dest``
     - in
     - 7
     - Local destination; valid with ``in_first``
   * - ``in_ctx``
     - in
     - 5
     - Context; valid with ``in_first``
   * - ``eg_valid``, ``eg_ready``
     - out, in
     - 1, 1
     - Egress link handshake
   * - ``eg_data``
     - out
     - 512
     - One beat
   * - ``eg_first``, ``eg_last``
     - out
     - 1, 1
     - Packet framing
   * - ``eg_dest``
     - out
     - 7
     - Local destination
   * - ``eg_seq``
     - out
     - 16
     - Sequence number
   * - ``eg_retx``
     - out
     - 1
     - Retransmission
   * - ``eg_pidx``
     - out
     - 3
     - Path index ``(seq + retransmissions) mod 8``
   * - ``ak_valid``
     - in
     - 1
     - Acknowledgment for this slice (no ready: one per cycle is always taken)
   * - ``ak_dest``
     - in
     - 7
     - Local destination
   * - ``ak_cum``
     - in
     - 16
     - Cumulative point
   * - ``ak_sack``
     - in
     - 32
     - Selective bits
   * - ``done_valid``, ``done_ctx``
     - out
     - 1, 5
     - One pulse per fence or quiet once this slice has no live slot of the
       context from before the command
   * - ``rb_valid``, ``rb_write``
     - in
     - 1, 1
     - Register bus request (one-cycle pulse)
   * - ``rb_addr``
     - in
     - 4
     - Word index within the slice's 0x40-byte block
   * - ``rb_wdata``
     - in
     - 32
     - Write data
   * - ``rb_rvalid``, ``rb_rdata``
     - out
     - 1, 32
     - Response, exactly 2 cycles after each request, for reads and writes.
       A request may follow in the next cycle, and requests in consecutive
       cycles are answered in consecutive cycles.

The header fields ``eg_dest``, ``eg_seq``, ``eg_retx`` and ``eg_pidx`` are
read on the beat with ``eg_first`` = 1 only.

A fence or quiet reaches a slice as a single ingress transfer with
``in_first`` = ``in_last`` = 1 and carries only ``in_op`` and ``in_ctx``. A
store of ``n`` beats is ``2n`` transfers. Once a slice has offered the first
beat of a packet on ``eg_valid``, it offers every later beat of that packet in
consecutive cycles while ``eg_ready`` is 1.

Scan chains
-----------

.. list-table::
   :header-rows: 1

   * - Bits of ``scan_in`` / ``scan_out``
     - Chains
     - Clock
   * - ``8s+7:8s``, s = 0 to 3
     - Eight chains of slice ``s``
     - ``clk``
   * - 38:32
     - Seven chains of the top
     - ``clk``
   * - 39
     - One chain of the top
     - ``hclk``

The chains are stitched after placement. Until then ``scan_out`` is 0.
