slice-11: M4 tracks for mirrored copies, scan pins at the inner corner
=====================================================================

The top's sign-off run top-13 found 1,608 DRC markers and 12 LVS shorts along
the slices' arm-facing edges. The cause lies in the slice: with the kit's M4
tracks (0.012 um up, 0.048 um pitch) and the reserved M6 tracks (0.016 um up,
0.192 um pitch), no place of a copy mirrored about x puts both its M4 pins and
its reserved M6 tracks on the die's tracks. The south copies' M4 pins sat
0.008 um off track, M4 is on grid only in its own direction, so the abstract
left M4 and M5 open in a strip along the pin edge, and the top reached those
pins from M5 through it.

Fix
---

- The slice's M4 tracks start 0.024 um up. A copy mirrored about x then has
  both its M4 pins and its reserved M6 tracks on the die's tracks when its top
  edge lies at 0.096 um modulo 0.192 um.
- Each window of 0.192 um holds its M4 pin on the track 0.104 um past the
  reserved M6 track (0.092 um before).
- The abstract closes V4, M5 and V5 to the edge, so the top reaches every pin
  along its own layer from the arm.
- The reset and test pins come first at the inner corner (the master's south
  end). At the outer corner the north copies' scan inputs were about 300 um
  from the test pins, and missed the functional mode's port budget by
  14.2 ps in top-13.

The slice was placed and routed again from its floorplan, and sign-off ran on
it with every logic, layout, deck and timing check:

.. code-block:: text

   signoff run signoff/rde_slice.toml -j 4 --only logic,layout,decks,timing
   SIGNOFF PARTIAL rde_slice (not signed off): 21 passed; not applicable: frozen, antenna

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-10
     - slice-11
   * - Setup slack at SS (ps)
     - +44.8
     - +26.6 (eg_ready to u_dest_pipe)
   * - Hold slack at FF (ps)
     - +5.2
     - +6.1
   * - Clock skew / latency at SS (ps)
     - 27.6 / 189
     - 23.5 / 193
   * - Wire length (um)
     - 298,015
     - 293,724
   * - Cells placed, cell area (um2)
     - 27,517, 4,346.9
     - 27,731, 4,351.7
   * - IR drop (estimate)
     - 0.74%
     - 0.74%
   * - DRC, LVS
     - clean
     - clean

A whole run followed once the bench had taken the new reset timing:

.. code-block:: text

   signoff run signoff/rde_slice.toml -j 4
   PASS  coverage     3 of 3 items passed   lines 99.697 %, branches 98.962 %
   PASS  mutants      2 of 2 items passed   all 28 of 30, control 17 of 20
   PASS  record       16 of 16 items passed
   SIGNOFF PASS rde_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The setup slack fell by 18 ps, within the spread of one routing; the worst
path is now the unregistered ``eg_ready`` input, whose budget the interface
states. The DRC deck ran on 45 of the die's 221 windows, as the command
draws them. Power and IR drop rest on the typical-only macro views
and are estimates.
