top-08: the H-tree and the top's own trees
==========================================

``flow/top/htree.tcl`` builds the clock of the top after placement.  ``clk``
enters at the die centre and feeds three buffers there: the root of the
H-tree (BUFx24), the head of the top's own tree and the head of the
peer-table branch (BUFx16f each).  The H-tree root drives four tap buffers
on the arm's centre line, level with each slice's clock pin, and each tap
drives an 18 um leg to its slice.  The tree builder gets only the top's own
leaf nets (``-clk_nets``), and the H-tree, the bank branch and the delay
stages at the centre are placed by the script and kept from every repair.
The stage ends with the SDC read again under ``::clock_tree_built`` and
setup and hold repair at SS and FF.  These runs decided its form.

Slice views without a tree
--------------------------

On the views of the placed slice, the taps came 1,085 to 1,153 ps after
``clk`` and the balance loop added 24 stages to both sides in turn.  The
placed slice's clock pin carries every register's clock pin (1.9 pF in its
view), and its view has no tree latency (``max_clock_tree_path`` 0).  The
slice's views are now written from its furthest stage with the tree timed
(``FLOW_TREE_BUILT``, a change in the slice's files): the pin is 9.5 fF and
the slice's tree 197 ps at SS and 123 ps at FF, read from the view's table
at the taps' slew.  The loop also now picks the early side once and stops
when a stage no longer brings the gap down.

Gated branches
--------------

With all 35 leaf nets (``clk_core``, 33 nets behind clock gates, ``hclk``)
in one call, each net got its own balanced tree, but the registers behind
the gates came 260 ps after those on ``clk_core`` (190 to 454 ps at SS).
Building the gated nets and ``hclk`` first and ``clk_core`` in a second call
lets the builder count the gated trees' delay below each gate: the top's
registers then lay within 67 ps at SS (294 to 361 ps) and 58 ps at FF.

Shift paths
-----------

At FF, 4,778 hold misses were left ahead of the hold repair, almost all
shift paths (QN to SI of the next flop, no wire to speak of), and the repair
stopped at its buffer limit after 11,921 buffers.  The chains were stitched
by place before the tree existed, so neighbours in a chain sat on different
leaves.  The stage now orders each of the top's chains (32 to 39) by leaf,
keeping each chain's flops: 645 misses were left, and 449 once the balance
moved to FF.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - FF hold misses (top-top / slice-top)
     - Hold buffers added
   * - htree-20
     - chains by place
     - 4,778 / 283
     - 11,921 (limit reached)
   * - htree-21
     - chains by leaf
     - 645 / 205
     - 3,877
   * - htree-22
     - matched at FF rather than SS
     - 699 / 48
     - 3,063
   * - htree-28
     - hold margin 0, crosstalk buffering off
     - 449 / 3
     - 1,388

The balance is made at FF, where the register-to-register paths across the
slice boundary have the least hold margin either way; at SS the slices' and
the top's registers then lie within 4 ps of each other.

Crosstalk buffering
-------------------

On the first global route the electrical repair added 6,937 buffers,
nearly all on nets into or over the slices, for crosstalk that no limit of
the design asks for; the setup slack fell to -432 ps before the setup
repair.  The place-and-route tool's own setting that stops it is in
``tools/layout_settings.tcl``, which the top's stages from the tree on
source.  With it the same repair added 19 buffers.

Figures of the tree
-------------------

.. code-block:: text

   CLOCK tree, SS: taps 146.2 145.7 146.2 145.7 ps, spread 0.6 ps; top registers 338.5 ps mean, 324.8 to 351.9 ps
   CLOCK tree, FF: taps 91.2 90.7 91.2 90.7 ps, spread 0.5 ps; top registers 213.8 ps mean, 196.6 to 230.1 ps
   HTREE bank u_peer_table.u_peer_mem_1.u_macro: 189.7 ps against 182.3 ps at FF, 8 delay stages

The bank branch leads the top's registers by about 50 ps at FF, as the
banks' input hold asks.  The H-tree's wires have twice the spacing
(``create_ndr``, ``assign_ndr``) but the layers' own width: ASAP7's width
table allows 0.032, 0.160 and 0.288 um on M6 and M7 and no even multiple of
the least width, and a first route with 0.160 um wires left three router
violations on them (M7 spacing on the trunk, the M6 rectangle rule where
the legs meet the slices' pins).  All figures rest on the typical-only views
of the SRAMs and are estimates.
