top-19: ECO on sign-off's extraction
====================================

The top rebuilt from synthesis on the slice's new timing views, which now
read the slice's wires as sign-off extracts them. The ECO reads the routed
stage's parasitics from the same extraction, takes out hold buffers that
setup paths no longer need (none were found this time), and gives the inputs
on ``clk`` 12 ps more hold margin. The first ECO of this layout, without
that margin, left flat timing at -3.5 ps of hold on ``host_data[195]`` at SS
against +8.0 ps in the flow's own session. With it, 129 endpoints got hold
repair and the flow's final stage read setup +12.1 ps and hold +8.0 ps, with
hold cells at 9.2% of cell area and SLVT at 7.1% of the 47,363 logic cells.

Flat timing (``make flat-timing``):

.. list-table::
   :header-rows: 1

   * - Check
     - top-18
     - top-19
   * - setup WNS, SS
     - -1.6 ps
     - +3.8 ps
   * - hold WNS, SS and FF
     - -1.7 ps, +3.4 ps
     - +8.6 ps, +8.1 ps
   * - hold across each slice's boundary, FF
     - +13.9 ps at least
     - +18.5 ps at least
   * - skew, SS and FF
     - 74.9 ps, 57.5 ps
     - 80.2 ps, 54.4 ps
   * - tap spread, SS and FF
     - 1.4 ps, 1.1 ps
     - 0.3 ps, 0.2 ps
   * - insertion at slice flops, SS
     - 418.1 ps
     - 398.9 ps

The top-18 column is timed with the flat script's new port reference.

First whole run:

.. code-block:: text

   signoff run signoff/rde_top.toml -j 8 --record
   PASS  slack        42 of 42 items passed
   PASS  electrical   13 of 13 items passed
   PASS  routing, power, ir, clocks, lvs, gatesim, mutants, coverage, levels, ...
   FAIL  drc          pending/rule/*: nothing fails under the pending row rde_top:drc:rule/*: remove the row
   SIGNOFF FAIL rde_top (not signed off): 28 passed; failed: drc
   figures: setup_slack_ns=0.028063 hold_slack_ns=0.008058 power_mw=300.47 cell_area_um2=8712.8

The V0.M1.AUX.3 marker of earlier layouts is not in this one, so the row
went and the run was repeated whole on the same layout:

.. code-block:: text

   signoff run signoff/rde_top.toml -j 8 --record
   PASS  drc          3 of 3 items passed
         note: the deck ran on 210 of the die's 1050 windows; --seed draws others
   PASS  ir           VDD 0.84%, VSS 0.93% over 1,650 bump pads a rail
   SIGNOFF PASS rde_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: setup_slack_ns=0.028063 hold_slack_ns=0.008058 power_mw=300.47 cell_area_um2=8712.8

Figures that rest on the SRAMs' typical-only views (paths through a macro,
power and IR drop) are estimates.

Checks with their limits met but still open:

- The drc check runs its deck on 210 of the die's 1,050 windows, drawn by a
  seed. A V0.M1.AUX.3 marker (a cell's V0 under two M1 pieces of the router)
  stood in every layout from top-13 to top-18, and its cause was not found.
  Windows outside the draw were not checked.
- Mutants that survive the bench, although both draws pass their bars. At
  the slice, 17 (bit 2 of ``u_dest_pipe.fast_slot`` inverted) and 90
  (``u_dest_pipe.m_near2`` stuck at 1) are now caught by the ``full_window``
  run, which makes a fast retransmission at every ring position with two
  destinations' words 0 to 3 cycles apart (slice draw 29 of 30 and 18 of 20
  after that change). Five stay. Reading the RTL gives these reasons why no
  test at the ports catches them, which no proof has confirmed:

  - 21 (``u_retx_timer.waiting`` stuck at 0): the timer reads the same
    metadata row again in its waiting cycle, and nothing uses that read.
  - 97 (``!head_valid`` stuck at 0 in ``pick_store``): a store is sequenced a
    cycle later, which the ports can't show, since a slice takes a store at
    most every second cycle.
  - 98 (``admit_valid`` inverted in ``list_done``): only a store sent as a
    single link transfer would show it, which the slice's link never carries.
  - 99 (reset of ``u_ctx_complete.reported`` stuck inactive): every fence or
    quiet clears the bits as it becomes pending, so stale bits never reach
    an output.
  - 108 (bit 29 of a slice's stale-acknowledgment counter stuck at 0): the
    read-only counter needs 2^29 stale words to reach that bit.

  The bench already has the twelve runs that the sign-off bench check
  allows, so the new checks run inside ``full_window``; ``+test=fast_retransmit``
  runs them alone outside the check.
