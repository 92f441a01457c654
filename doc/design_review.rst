Ruvuma-RDE design review
========================

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. They worked concrete
cases through it step by step, recomputed its budgets, and reported only
faults that they could show with a failing case. The plan was then fixed, and
the specification carries every fix. DR-16 and DR-17 come from a second review
of the fixed plan, made the same way, DR-18 and DR-19 from the review of
changes made while the slice was built, DR-20 to DR-22 from the top's
first whole sign-off run, DR-23 from the mutants that no test caught
after RTL freeze, DR-24 to DR-27 from the survivors of further mutant
draws after release 1.1, where the interface was silent on a behaviour that
users rely on, and DR-28 from a fault of release 1.2 found by reading.
DR-29 to DR-32 come from the review of its fix by a reviewer given only the
interface and the changed bridge, who worked the handshake through both
resets in both modes at every phase. DR-33 to DR-38 come from the review of
the 1.125 GHz grade's plan by a reviewer given only the requirements, the
specification and the grade's section, who recomputed its budgets across the
boundary at SS and FF and worked the worst path classes of the grade's first
estimate through it. It found no serious fault. DR-39 to DR-44 are faults of
the RTL, each shown by a bench test that fails on the RTL without its fix.
DR-45 and DR-46 are faults of the top's layout against the interface and the
specification.

Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-01
     - With writes first on the single-port payload banks and stores
       alternating over two slices, a packet's rows leave every second cycle.
       The packet-atomic merge cannot fill the gaps, so egress falls near 670
       beats per 1,000 cycles and ingress stalls once the slots fill.
     - serious
     - Once a packet's read has started, its reads go first.
       ``slice_ingress`` holds two assembled rows, and a row that waits there
       is written before a packet's first row is read (DR-43).
     - ``+test=workload``, and the no-gap check on slice egress in every run
   * - DR-02
     - A full window of 16 whose oldest packet is lost and later acknowledged
       sets every map bit. Find-first-zero finds no zero, ``una`` never moves
       and the host stream stalls for good.
     - serious
     - The map reads zero outside ``[una, nxt)``, no zero gives
       ``una = nxt``, and released positions are cleared.
     - ``+test=full_window``, Murphi replay model
   * - DR-03
     - Only flops were reset. After a core reset in mid-traffic a state row
       still holds old ``una``, ``nxt`` and ring slots, so a later
       acknowledgment frees slots that new stores own. A random power-up row
       can hold ``in_ready`` low for good.
     - serious
     - A 128-bit row-valid vector per slice, cleared by reset. A row whose bit
       is clear reads as zero, and every destination restarts at 0.
     - ``+test=reset_core``, from a random start state
   * - DR-04
     - A fabric reset clears the bridge's request, address and data one
       ``hclk`` edge late while the core half captures them, giving a write
       of mixed bits. An access just after reset can complete on the old
       acknowledge.
     - serious
     - Holding registers have no reset. After either reset the fabric half
       waits for the acknowledge low before its first request.
     - ``+test=reset_fabric``, ``+test=reset_core``
   * - DR-05
     - With ``mac_ready`` low, an acknowledgment frees slots still queued for
       first transmission. New stores reuse and queue them again, the FIFO
       overflows, and packets go out twice or from freed slots.
     - serious
     - Per-slot queued bit. A released slot returns only when its queued read
       ends. The timer skips untransmitted slots.
     - ``+test=exhaust``
   * - DR-06
     - With ``una`` = 100 and ``nxt`` = 110, ``cum`` = 108 retires before
       ``cum`` = 104. A signed compare accepts the second, the range wraps,
       and 108 and 109 are freed unacknowledged.
     - serious
     - Every compare is an offset from ``una`` modulo 2^16. An offset of 2^15
       or more is stale, and only its in-window selective bits are merged.
     - ``+test=ack_rules``, Murphi replay and dest_pipe models
   * - DR-07
     - Upright payload banks stood in a row, three pin edges facing the next
       bank's back. About 800 nets crossed the banks on M5 and M6, filling 92%
       of the free M6 tracks.
     - serious
     - Banks turned ``R90`` and ``R270`` in two facing pairs, each pair
       sharing a channel open toward the logic, supply pins joined by M6
       straps.
     - floorplan check in CI, slice global route with no overflow
   * - DR-08
     - The top's registers come to about 9,000 scan flops, 3,300 um2 of flops
       against 1,800 um2 estimated for the whole top. A 30 um arm has no
       room for them and the vertical buses.
     - serious
     - Top area estimated from flop area, egress merged 2:1 per half then 2:1
       at the centre, arm planned at 36 to 40 um.
     - first synthesis cell count, top placement with no overflow
   * - DR-09
     - Two beats of ingress buffering per slice with a registered
       ``host_ready`` stall every 4-beat store a cycle, capping the stream
       at 800 beats per 1,000 cycles.
     - minor
     - At least four beats per slice, or a shared pool that gives the same.
     - ``+test=workload``
   * - DR-10
     - With one destination per slice, a window of 16 held for about 525
       cycles allows only about 490 beats per 1,000 cycles.
     - minor
     - The workload rotates over at least four destinations per slice.
     - ``+test=workload``
   * - DR-11
     - At ``W`` = 32 the state word needs 65 bits in a 64-bit row, and one
       acknowledgment can release 32 slots.
     - minor
     - ``nxt - una`` kept in 6 bits (55 bits at ``W`` = 32), release width
       following ``W``.
     - builds at ``W`` = 8, 16 and 32
   * - DR-12
     - Slots stay live until ``una`` passes them, so when a hole's
       retransmission is lost too, the timer resends up to 15 packets the
       receiver already has.
     - minor
     - A 64-bit acknowledged map, and the timer skips acknowledged slots.
     - ``+test=loss``, counting retransmissions
   * - DR-13
     - Streams framed by ``last`` alone turn beat 3 of a packet cut by a core
       reset into a descriptor.
     - minor
     - ``host_first`` added. After a core reset beats are dropped up to the
       next first beat, and the neighbours on ``clk`` share ``rst_n``.
     - ``+test=reset_core``, in mid-packet
   * - DR-14
     - 400 Gb/s over 1.3 us is 65,000 B against a 65,536 B pool, and slots
       are also held about 18 cycles inside the engine, so a 1.3 us fabric
       delay runs out of slots.
     - minor
     - The sizing round trip is the slot hold time from allocation to return,
       1.31 us.
     - ``+test=rate400``
   * - DR-15
     - Slice port delays split 50/50 leave flat timing no room for up to
       100 ps of skew and about 60 ps of derate across the two trees.
     - minor
     - Slice input and output delays of 565 ps (60%). The top's side is a
       register and the 2:1 merge.
     - flat timing at both corners
   * - DR-16
     - A core reset restarts sequence numbers at 0 but the remote receivers
       do not, so stores are lost or never complete, and delayed
       acknowledgments from before the reset can free undelivered stores.
     - serious
     - Connection generation in every header and acknowledgment. Software
       sets a new ``CTRL.gen`` after each core reset before ``CTRL.enable``,
       receivers restart on a new generation, and the engine drops
       acknowledgments of any other generation.
     - ``+test=reset_core``, ``+test=ack_rules``, Murphi replay model
   * - DR-17
     - An acknowledgment can read a replay-ring row in the cycle a store
       writes it, which only the memory model's old-data behaviour made safe.
     - serious
     - An acknowledgment whose ring read would meet a store's write of the
       same row waits (at most three cycles), so no row is read while it is
       written. The
       memory models return unknown data on such a collision.
     - Murphi dest_pipe model, every four-state bench run
   * - DR-18
     - The plan serves a waiting store at least every second cycle, yet a
       slice takes one acknowledgment every cycle with no ready. Under a
       sustained acknowledgment stream to one slice, the slice's acknowledgment
       queue would overflow.
     - minor
     - Acknowledgments win whenever two or more wait, so the four-entry queue
       never overflows; stores are served in every other cycle. The interface
       states that a sustained acknowledgment stream holds stores back.
     - slice queue assertion in every bench run, ``+test=workload``
   * - DR-19
     - The DR-07 fix turns the payload banks and register files R90 and R270.
       Their signal pins are M4 squares that the router enters only along
       M4's own direction, so a turned macro's pins cannot be reached: 1,691
       of 1,691 macro pins had no access point in the first routed slice.
     - serious
     - Every macro stands upright. The banks stand in a row along the north
       edge in two pairs, R180 west of MX, whose pins face each other across
       18 um channels that open south toward the logic, so no pin edge faces
       a bank's back. The register files stand the same way in the
       south-west corner on the M3 and M5 track phase.
     - slice runs slice-07 and slice-08 (detailed route with no fault),
       floorplan check in CI
   * - DR-20
     - The plan mirrors the south copies about x. With the kit's M4 tracks no
       place of a mirrored copy keeps both its M4 pins and its reserved M6
       tracks on the die's tracks, and M4 is on grid only in its own
       direction. The top reached the south copies' pins off track through a
       strip left open on M4 and M5, which broke spacing against the slice's
       own wires (1,608 DRC markers, 12 LVS shorts).
     - serious
     - Both levels start their M4 tracks 0.024 um up, which puts a mirrored
       copy's pins and reserved tracks on track together; the abstract closes
       M5 and its cuts to the edge, so every pin is reached along its own
       layer from the arm.
     - top sign-off drc and lvs (runs/top-15), slice-11
   * - DR-21
     - The plan's bump estimate took the logic at the macros' power. The first
       routed top drew 300 mW, about 3 W/mm2, and its M8 and M9 mesh at 7% of
       each layer, fed on a 50 um bump grid, dropped 19% against the top's
       2%.
     - serious
     - 1.6 um straps every 5.4 um for each rail on M8 and M9 (30% of each
       layer) and VDD and VSS bumps alternating on a 30 um grid, chosen by
       static analysis of the grid; each bump feeds the straps of its rail
       under its 16 um pad.
     - top sign-off ir (runs/top-15), grid analysis (runs/top-14)
   * - DR-22
     - Both flops of each reset synchronizer were cleared asynchronously, so
       the assertion reached every register's synchronous reset directly
       from the reset pin, asynchronous to its clock (535 registers on
       ``rst_n``).
     - serious
     - Only the first flop is cleared asynchronously; the logic resets one
       edge after the reset input is first seen low. The interface states the
       new timing and the transfers that the reset discards.
     - top sign-off crossings, ``+test=reset_core``, ``+test=reset_fabric``
   * - DR-23
     - None at the ports. The reset of ``u_ctx_complete.reported`` can be lost
       with no change at any output, because the bits are read only while
       their context is pending and every fence or quiet clears them as it
       becomes pending. The logic serves no observable function.
     - none
     - The reset is kept, so the bits are known from reset in four-state runs
       and for debug, at the cost of 128 flop resets.
     - sequential equivalence proof of the mutant at the ``ctx_complete``
       ports (``make prove-mutants``, runs/mutants-survivors.rst)
   * - DR-24
     - The interface gave no rate for stores whose destinations all belong
       to one slice. A write buffer that frees its first entry one row late
       takes one-beat stores to one slice from 500 to 395 beats per 1,000
       cycles, and no test saw it.
     - minor
     - The interface states one slice's own rates and the conditions under
       which they hold. The specification gives the reason.
     - ``one_slice_rate`` in ``+test=rate400``, ``make one-slice-rate-fails``
   * - DR-25
     - The interface gave no latency for timed retransmission. A timer that
       resends a packet at exactly ``TIMEOUT`` x 16 cycles old, one cycle
       early, went unseen.
     - minor
     - The interface gives the first resend on an idle engine as
       16 x ``TIMEOUT`` + 23 to 16 x ``TIMEOUT`` + 87 cycles after the host
       port took the store.
     - ``timer_latency`` in ``+test=ack_latency``, ``make timer-latency-fails``
   * - DR-26
     - The interface did not say what a pause inside a store holds back. A
       lane that holds stores for other slices behind a paused store, or
       loses the end of a store cut after a pause, went unseen.
     - minor
     - The interface states that a paused store holds back only the link of
       its own slice.
     - ``store_beside_open_store`` in ``+test=ack_latency``, ``make
       open-store-fails``
   * - DR-27
     - ``host_done_ctx`` between completions was not specified, so a
       completion unit that loads it in every cycle changes the port without
       a rule being broken.
     - none
     - The interface states that both completion fields are defined only
       with ``host_done_valid`` = 1.
     - proof of the mutant at the ``ctx_complete`` ports (``make
       prove-mutants``, case ``completion-96``)
   * - DR-28
     - In test mode a core reset reaches the logic directly, so it can be a
       single ``clk`` edge. Such a pulse between two ``hclk`` edges during a
       register access resets the core half of the bridge, which restarts in
       WAIT_LOW and waits for the request to drop, while the fabric half's
       synchronizer of the core reset never sees it and the fabric half
       waits in REQUEST for an acknowledge. ``ahb_hreadyout`` stays low for
       good (read placement 13 of ``reset_core``, 9.04 ns after the address
       phase).
     - serious
     - The core half drives ``core_ready``, low from the core reset until it
       has seen the request low, and the fabric half synchronizes it in
       place of the reset. An access cut by a core reset of any length then
       ends with ERROR, and the bridge is idle for the next one.
     - ``+test=reset_core`` (one-edge core and fabric resets swept over a
       read and a write), ``make bridge-bench-fails``, ``make
       bridge-response`` and ``bridge-response-fails`` (every access ends
       within 15 ``hclk`` cycles with one done; the bridge without
       ``core_ready`` fails)
   * - DR-29
     - After a core reset shorter than 11 ``clk`` cycles, a request that the
       fabric half sent on its older view of the core reaches the core half
       after it has seen the request low. The core half serves it, while the
       fabric half sees ``core_ready`` low for one cycle and ends the access
       with ERROR. A write then takes effect with an ERROR response.
     - minor
     - None in the RTL. It needs a core reset under the minimum length (test
       mode, or a shorter functional pulse), and the access still takes
       effect at most once. A wait of 13 ``clk`` cycles after every core
       reset would close it, but would make every access in the first
       14 ``clk`` cycles after a reset end with ERROR, which the interface's
       reset windows do not allow. The interface states that a cut access
       can end with ERROR and still have taken effect.
     - ``+test=reset_core`` accepts either value after a cut write, and
       checks that no bits are mixed
   * - DR-30
     - ``core_ready`` comes from a register behind the reset synchronizer,
       so it rises one ``clk`` cycle after the old synchronized reset did.
       An access whose address phase falls 2 ``clk`` plus 2 ``hclk`` cycles
       after ``rst_n`` rises can still end with ERROR.
     - minor
     - The interface's reset table gives 2 ``clk`` plus 2 ``hclk`` cycles
       after ``rst_n`` falls and 3 ``clk`` plus 2 ``hclk`` cycles after it
       rises.
     - by reading only; ``+test=reset_core`` accepts ERROR or OKAY for an
       access in the first cycle after the reset ends, and no test measures
       the window's end
   * - DR-31
     - The acknowledge and ``core_ready`` fall at the same ``clk`` edge and
       cross on separate synchronizers. With skew between them, one ``hclk``
       edge can see the acknowledge high and ``core_ready`` low, and an
       access that the core half completed ends with ERROR.
     - minor
     - None in the RTL. The response would be taken correctly, but every
       ``ahb_hrdata`` register's cone would change with it, far beyond the
       fault. The interface rule of DR-29 covers it.
     - none; it needs skew between two synchronizers, which the bench and
       the proofs do not model
   * - DR-32
     - The slave cannot tell the start of a fabric reset from its release.
       An address phase that it samples at the first two edges of a reset
       leaves ``ahb_hreadyout`` low after the second edge, against the
       reset table, and a write so taken ends with OKAY but never reaches
       the bridge.
     - minor
     - None in the RTL: an AHB-Lite master drives IDLE on ``ahb_htrans``
       while the reset is asserted. The interface now states that rule.
     - ``make bridge-response`` (address phases in the reset window are
       free there, and every access still ends within 15 cycles)
   * - DR-33
     - The grade's section did not give the delay of the new SLVT input
       port buffer, on which both top-port fixes rest. With that buffer at
       50 to 86 ps, ``host_valid`` closes but ``scan_in[1]`` into the
       north-west slice can still miss by up to 36 ps.
     - minor
     - The section now gives the buffer's delay (about 72 ps, 40 ps less
       than the RVT ``BUFx2``) and derives the 660 ps and 620 ps scan
       budgets from the measured 142 ps path.
     - grade-02 (build 5) and grade-03: top and flat setup at SS, with
       every scan port met
   * - DR-34
     - The section said hold stays where it was, while all 696 input port
       buffers become faster SLVT cells. At FF that takes about 15 ps from
       input paths whose minimum delay is 0 ps, against +3.1 ps of flat
       hold.
     - minor
     - The section now states the loss, and the top's hold repair runs
       after the swap. The inputs' least hold at FF is +8.0 ps (AHB-Lite)
       and +12.3 ps (acknowledgments).
     - grade-03 flat timing at FF; ``rde_top-1125`` hold at FF
   * - DR-35
     - Five flat top-port endpoints failed in the first estimate and only
       three were named.
     - minor
     - The other two are scan paths through the north-east and south-east
       slices, under 1 ps short, which the scan budgets cover. The section
       names them.
     - grade-03 flat timing at SS
   * - DR-36
     - The reset chain depends on the period. At 888 ps 7.5 ns is 8.45
       ``clk`` cycles, so the core reset's longest chain is 13 edges, not
       12, and one more synchronizer stage would bring it to the 16-cycle
       minimum.
     - minor
     - The 16 cycles stand; the section restates the chain at 888 ps.
     - ``+test=reset_core`` and ``+test=reset_fabric`` at 888 ps in
       ``rde_slice-1125`` and ``rde_top-1125`` (bench and gate simulation),
       and ``make checks-1125``
   * - DR-37
     - The IR room quoted for the top came from the 1.0625 GHz grade, and
       the grade draws about 6% more dynamic power.
     - minor
     - The section states the scaled figure; the sign-off's static IR check
       runs on the grade at each level.
     - ``rde_slice-1125`` and ``rde_top-1125``, check ir
   * - DR-38
     - The section named the ingress link, which runs from the top into the
       slices, as slice to top, and tied its flat slack to the new budget
       split, on which a flat path's slack does not depend.
     - minor
     - Wording corrected.
     - by reading only
   * - DR-39
     - A retransmit request that waited in the metadata stage behind a
       stalled packet stage was judged on the row that it had read. When its
       slot was released, given to a new store and sequenced meanwhile, the
       request sent the new store's payload under the old header and wrote
       its retransmit count into the new packet's row (60 of the sweep's
       1,500 trials).
     - serious
     - ``tx_sched`` judges a request on the slot's current row when it leaves
       the read stage. A request whose slot gets a new packet's row after
       its read is dropped and counted in ``RETX_DROPPED``. The interface
       states that a request is judged when it leaves for the egress.
     - ``reused_slot_behind_stall`` in ``+test=exhaust`` (every slice under
       every background of other slices' packets, 1,500 trials)
   * - DR-40
     - The timer's age was the 20-bit difference of the time and the row's
       time of last transmission, so it wrapped at 2^20 cycles. With
       ``TIMEOUT`` = 0xFFFF a slot was due only in a 15-cycle window that
       the walk missed in every lap, and a slot older than 2^20 cycles read
       as young for any ``TIMEOUT`` written later.
     - serious
     - ``retx_timer`` keeps age marks per slot: each slot counts, up to 3,
       the cycles with time bits 18 to 0 at zero since its last
       transmission. Two marks with age bit 19 clear, or three marks, mean
       an age of 2^20 cycles or more, which is past every timeout. The
       interface states that the age does not wrap.
     - ``+test=timer_wrap`` in ``make bench-long`` (``TIMEOUT`` = 0xFFFF on
       an idle engine, and a timeout written 1,050,107 cycles after a
       transmission), ``make timer-marks`` and ``timer-marks-fails``
   * - DR-41
     - A timed and a fast retransmission of one packet close together took
       the same path label, one cycle apart, because the second read the
       retransmit count before the first had written it back. Later
       retransmissions of the packet then followed a label behind.
     - minor
     - A read waits while its row has an update held off the write port,
       and the retransmit count is taken from a transmission of the same
       slot still in the packet stage or waiting for the write port. The
       timer's read waits while its slot is in the packet stage.
     - ``timed_and_fast_paths`` in ``+test=loss`` (144 trials)
   * - DR-42
     - The egress merge was not round robin. Each half handed its link over
       in every cycle with no packet open, so the link that owned the cycle
       in which room appeared won each packet boundary, and during a stall
       the centre took two packets in a row from one half. With every slice
       loaded, four-beat stores under ``mac_ready`` 1, 0, 1, 0 left as
       0202...1313, slices 1 and 3 sending none of the first 24.
     - minor
     - ``egress_half`` hands its link over once per packet, and the centre
       takes a second packet in a row from one half only in a cycle with
       ``mac_ready`` at 1, so packets queued behind a stall alternate halves.
       The interface states the round-robin promise. A half that sends
       alone can leave one empty cycle at the MAC port after a stall.
     - ``merge_order`` in ``+test=exhaust`` (one- and four-beat stores,
       ``mac_ready`` held at 1 and alternating)
   * - DR-43
     - One slice's store rate was below the interface's figure. A waiting
       row was written ahead of a packet's rows only with both write-buffer
       entries full, so a four-row read that started with a row waiting
       stopped the link for up to four cycles. Over 64 destinations with
       prompt acknowledgments one slice took one-beat stores at 466 and
       four-beat stores at 375 beats per 1,000 cycles, against 500 and 400.
     - minor
     - ``slice_ingress`` writes a waiting row before a packet's first row
       read, so a read starts with at most one half in the buffer. The
       interface gives the payload bank's order.
     - ``one_slice_rate_spread`` in ``+test=rate400`` (64 destinations a
       slice, acknowledgments 4 cycles after each packet)
   * - DR-44
     - A one-edge core reset in test mode with acknowledgments retiring
       loaded the retirement then in ``dest_pipe``'s merge stage into its
       release stage, which had no reset. Its slots were released in the
       first cycle after the reset into a pool that the reset had already
       freed, and the slot pool's 'slot released twice' check fired after 3
       of 12 such resets.
     - serious
     - ``dest_pipe``'s release stage takes the reset, its release and
       acknowledged masks are qualified by the stage's valid bit, and an
       assertion checks that no mask bit is set without a retirement.
     - ``one_edge_resets_in_traffic`` in both ``+test=reset_core`` runs
       (twelve one-edge resets with stores and acknowledgments flowing)
   * - DR-45
     - The constraints allowed 1,882 ps from ``rst_n`` and 2,500 ps from
       ``hresetn`` to reset synchronizers that stood 330 um of wire from
       their pins. ``rst_n`` reached the first flop's clear 610 ps after
       its pin at SS, so a fall could reach the second flop after the clock
       edge that the interface counts, and the logic then reset an edge
       later than the interface's reset figures state.
     - minor
     - Each synchronizer stands at its pin, and the wire from the pin to the
       first flop's clear is bounded to 80 ps (``rst_n``) and 30 ps
       (``hresetn``), which the specification derives in Reset wires from
       the edges that the interface's reset figures count.
     - sign-off timing of both bounds; the top's final stage times the whole
       way to the second flop at SS and FF and reports it (``RESET``
       lines), but a shortfall there does not stop the flow
   * - DR-46
     - The clock stage placed the H-tree's buffers and left its wires to the
       router. The routed trunk took 48.9 um of M5 and nine M7 tracks with
       M6 jogs, and two legs jogged round the core grid's via stacks, so the
       tree was not the straight M7 trunk and M6 legs that the specification
       gives.
     - minor
     - The clock stage draws the trunk on one M7 track of the arm's centre
       line and each leg on its slice pin's M6 track, and takes out the six
       grid stacks on the south legs' track. Global routing leaves the
       drawn wires, and detailed routing routes the tree's nets first and
       keeps them.
     - ``scripts/htree_wires.py`` on the final DEF in ``make route-top``,
       ``make htree-wires-fails`` (a trunk moved to M5)
