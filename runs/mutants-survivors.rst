Mutant survivors of the default draw
====================================

Five mutants survived the sign-off mutants check on top-19's sources (slice
21, 97 and 98, top 99 and 108). We reran the check on each level to read
their exact changes from ``mutants/mutants.csv``:

.. code-block:: text

   signoff run signoff/rde_slice.toml --only mutants -j 2 --out build/signoff/slice-mutants
   PASS  mutants      2 of 2 items passed, 405 s
   signoff run signoff/rde_top.toml --only mutants -j 2 --out build/signoff/top-mutants
   PASS  mutants      2 of 2 items passed, 922 s

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Mutant
     - Change, as the check gives it
     - Outcome
   * - slice 21
     - ``retx_timer.sv:35``: ``waiting`` stuck at 0 in ``!waiting``, in the
       logic of ``read_valid``
     - open, proof undecided
   * - slice 97
     - ``dest_pipe.sv:286``: ``!head_valid`` stuck at 0 in ``pick_store``
     - caught by ``+test=ack_latency`` (store latency)
   * - slice 98
     - ``dest_pipe.sv:250``: ``admit_valid`` inverted as the condition that
       clears ``list_done``
     - open, proof undecided
   * - top 99
     - ``ctx_complete.sv:69``: ``rst_n`` stuck at 1 in the reset of
       ``u_ctx_complete.reported``
     - proved unobservable
   * - top 108
     - ``slice_regs.sv:82``: ``u_slice_2.u_regs.stale[29]`` stuck at 0
       (register output)
     - caught by ``make counter-carry``

Each mutant that a test or proof handles is also made by a small edit of a
copy of its RTL file (``tests/cases`` or the case table of
``scripts/prove_mutant.py``), so the project's checks do not depend on the
sign-off's build folders. The edits were compared with the sign-off's
mutated netlist (``mutated.v``), where each mutant is one gate on its select
bit.

Slice 97: store latency
-----------------------

The mutant does change the ports. A store that finds no acknowledgment
waiting still waits for ``store_turn``, so it leaves arbitration one cycle
late and reaches the MAC port one cycle late. The earlier reading (a slice
takes a store at most every second cycle) holds for throughput, not for
latency.

The ``ack_latency`` run now starts with two one-beat stores to an idle
destination of each slice and times the second one from the host-port
transfer to the MAC-port transfer. The first store of each slice only turns
its egress half's owner register, which otherwise adds a cycle on slices 1
and 3. The expected value is 19 cycles, which the frozen RTL gives for all
four slices with seeds 1, 2, 3, 5 and 8.

.. list-table::
   :header-rows: 1

   * - Design
     - ``+test=ack_latency +seed=2``
   * - frozen RTL
     - ``store latency, slice 0..3: 19 cycles``, BENCH PASS
   * - 97 (``tests/cases/store_waits_turn.py``)
     - ``store latency, slice 0: 20 cycles from host port to MAC port,
       expected 19`` on all four slices, BENCH FAIL

The slice's mutants check, rerun with the changed bench (``signoff run
signoff/rde_slice.toml --only mutants -j 2 --out
build/signoff/slice-mutants-after``, 318 s), now catches 97 in
``test=ack_latency,seed=2``:

.. list-table::
   :header-rows: 1

   * - Slice draw
     - Before (``build/signoff/slice-mutants``)
     - After (``build/signoff/slice-mutants-after``)
   * - all
     - 29 of 30 caught
     - 29 of 30 caught
   * - control
     - 18 of 20 caught
     - 19 of 20 caught

Commands: ``make bench`` (12 runs pass, 29 s in the simulator) and
``make store-latency-fails``. The sign-off bench check passes with the new
run (``signoff run signoff/rde_top.toml --only bench``, 16 of 16 items,
RTL simulation 4.8 s for all runs in Verilator). The run stays inside the
existing ``ack_latency`` entry, so the bench still has twelve runs.

Top 108: counter carry
----------------------

A new testbench, ``tb/counter_carry_slice_tb.sv``, runs outside the sign-off
bench because it presets registers inside the slice. For every bit from 1
to 31, and for the wrap to zero, it forces ``ACK_STALE`` and
``ACK_RETIRED`` to one below the power of two, releases them, sends one
stale word (cum 0xFFFF to a destination whose ``una`` is 0) and reads both
counters on the register bus. The counters' own adders take the carry.

.. list-table::
   :header-rows: 1

   * - Design
     - ``make counter-carry``
   * - frozen RTL
     - ``CARRY PASS: ACK_STALE and ACK_RETIRED carry into bits 1 to 31 and
       wrap to zero`` (about 1 s)
   * - 108 (``tests/cases/stale_bit29.py``)
     - ``CARRY FAIL: from 1fffffff one stale word reads ACK_STALE 00000000,
       ACK_RETIRED 20000000, expected 20000000``, and the same from
       3fffffff, 7fffffff and ffffffff

``make counter-carry-fails`` runs the second row and requires that line.
The mutant sits in slice 2 of the top, and the testbench runs one slice, so
the edit puts the same fault into the slice's ``slice_regs``. The top's own
mutated netlist was not run with this testbench, since its registers carry
generated names.

Proofs
------

``scripts/prove_mutant.py CASE`` compares the frozen RTL with the mutated
copy at the ports of the case's level. Both sides are read by Yosys
(read_slang), flattened and joined by ``miter -equiv``, so every output is
compared in every cycle. The checker (ABC) first merges what both sides share
by signal correspondence (``&scorr``), then searches for a counterexample by
BMC and, if none is found, runs PDR. Only an invariant from PDR counts as a
proof, and every other end (counterexample, time limit, tool failure) exits
with status 1.

The model rests on these choices, the same on both sides:

- Every register starts at zero, and ``rst_n`` is a free input like every
  other, so a reset in any cycle (including a mid-run reset) is covered.
- Each clock gate is replaced by its enable (``en || test_en``) on the
  registers it clocks. The gate's latch holds the enable seen before the
  rising edge, so this is the same cycle behaviour.
- At the slice level the macros are cut out. Their input pins become
  compared outputs and their read data a free input that both sides share.
  Once the pins are shown equal in every cycle, the read data are equal too,
  so sharing them is sound. The slice-21 case keeps the metadata register
  file as its model, because the mutant changes its read pins.

Top 99 was proved at the level of ``ctx_complete``, whose own outputs
(``ctx_pending``, ``ctx_fence``, ``host_done_valid``, ``host_done_ctx``,
``host_done_kind``) are all compared, with every input free. The mutant's
``reported`` bits take the updates of normal operation while the reset is
asserted, instead of clearing.

.. code-block:: text

   python3 scripts/prove_mutant.py top-99
   PROVE PASS top-99: outputs equal in every cycle (invariant found) (33 s)

(``make prove-mutants``; PDR alone took 17 s.) The bits only matter while
their context is pending, and a fence or quiet clears them as it becomes
pending, which is the invariant PDR found.

The script was seen to fail on a mutant that the bench catches. Slice 17 was
made as bit 2 of ``fast_slot`` inverted where ``dest_pipe`` hands it to
``tx_sched``. The sign-off's mutant inverts that bit at one input of the OR
chain that builds ``fast_slot``, so the edit is a close stand-in rather than
the same gate:

.. code-block:: text

   python3 scripts/prove_mutant.py slice-17 --depth 12 --timeout 900
   PROVE FAIL slice-17: counterexample found, see bmc.log (334 s)
   Output 0 of miter ".../slice-17/proof" was asserted in frame 9.

(``make prove-mutants-fails``.) The slice miter has 1,148 inputs and
12,371 registers after signal correspondence.

Slice 90 (``m_near2`` stuck at 1, the same edit as the sign-off's) fails
the same way:

.. code-block:: text

   python3 scripts/prove_mutant.py slice-90 --depth 12 --timeout 900
   PROVE FAIL slice-90: counterexample found, see bmc.log (172 s)
   Output 0 of miter ".../slice-90/proof" was asserted in frame 8.

Open: slice 21 and slice 98
---------------------------

Neither proof finished, so both stay survivors.

- Slice 21. In the waiting cycle the mutant's timer asks again for the row
  it has just read. The grant needs the same free metadata port and no write
  to that row in either cycle, so the second read returns the data already in
  the read register, and nothing else reads that register in the next cycle.
  That argument was not confirmed. BMC found no difference within 6 cycles
  (7 s), and signal correspondence merged almost nothing (18,652 to 18,611
  registers, also with two frames), and PDR ended undecided after 2,400 s in
  frame 8 (``python3 scripts/prove_mutant.py slice-21 --depth 6 --timeout 2400``).
- Slice 98. The stale ``list_done`` bit of a list entry is cleared at
  admission in the RTL and in every idle cycle in the mutant, so they differ
  only when two stores are admitted in consecutive cycles. That needs a store
  sent as one link transfer, or a new packet right after a store's first
  transfer. The ingress lane sends each store beat as a low and a high half,
  with the first flag only on a low half and the last flag only on a high
  half, so neither happens. The proof constrains the slice link that way (a
  monitor in the proof wrapper, reset with the slice). BMC found no
  difference within 6 cycles (8 s), and PDR ended undecided after 2,400 s
  in frame 9 (``python3 scripts/prove_mutant.py slice-98 --depth 6 --timeout 2400``). The constraint itself was not yet proved on ``ingress_lane``.
  Note also that the slice's reset follows the lanes' by one cycle
  (``slice_reset_n``), which such a proof must allow for.

For 21 we also tried the smaller unit: ``tx_sched`` with ``retx_timer``
(case ``transmit-21``), with every output to the rest of the slice and to
the ports compared and every input from the slice free. It has 9,424
registers after signal correspondence, 8,192 of them the two copies of the
metadata register file. BMC found no difference within 4 cycles, and PDR
ended undecided after 1,500 s in frame 15
(``python3 scripts/prove_mutant.py transmit-21 --depth 4 --timeout 1500``).
For 98 the same step would take ``slice_ingress`` with ``dest_pipe``, and
the framing constraint would be proved on ``ingress_lane`` on its own. An
attempt with Yosys's own ``equiv_induct -seq 2`` on the whole slice for 21
did not end within 15 minutes.

Not checked
-----------

- Gate-level runs of the changed ``ack_latency`` run were not made. The
  timed store sees only clock-cycle behaviour, which the netlists keep.
- The counter testbench was run on the RTL only.
- The proofs cover the RTL as Yosys reads it, with the clock gates replaced
  as above.
- The top's mutants check was not rerun after the bench change. Neither 99
  nor 108 can be caught by the sign-off bench.
