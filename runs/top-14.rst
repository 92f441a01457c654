top-14: the top's power mesh and bump pitch
===========================================

top-13 dropped 19.4% on VDD and 18.4% on VSS against the top's 2%. The mesh
then had 1.6 um straps every 21.6 um on M8 and M9 (7% of each layer) and the
bumps alternated on a 50 um grid, with one 1.6 um feed point each.

These runs analysed the grid alone, on the top's database after its pins
(stage 3_pins of top-13) with the grid stage of each candidate: the static
drop of each net with the four slices at 67.3 mW each (their own sign-off
run's power) and the two peer-table banks at 5.5 mW as the loads, 280 mW in
all. The top's own cells were not yet placed and are left out, and the
analysis took the SS cells' 0.63 V as the supply. Each bump is a 16 um pad
over the M9 straps of its rail, and its feed is those straps' stretch under
the pad.

Every candidate has 1.6 um straps every 5.4 um for each rail on M8 and M9
(30% of each layer). Wider straps need 1.0 um of wide-metal spacing, so 1.6 um
is the widest that fits twice in that pitch; a 4.32 um pitch breaks that
spacing and was not kept.

.. list-table::
   :header-rows: 1

   * - Bump grid
     - Pad
     - Bumps a rail
     - VDD drop
     - VSS drop
   * - 50 um
     - 16 um
     - 21
     - 2.43%
     - 1.84%
   * - 50 um
     - 24 um
     - 21
     - 2.08%
     - 1.57%
   * - 40 um
     - 16 um
     - 27
     - 2.25%
     - 1.85%
   * - 40 um
     - 20 um
     - 27
     - 2.17%
     - 1.80%
   * - 35 um
     - 16 um
     - 36
     - 2.11%
     - 1.38%
   * - 30 um
     - 16 um
     - 55
     - 1.48%
     - 1.31%

The drop is the mesh's own: of the power lost in the grid, M8 and M9 take
1.4 mW and M7 and every via below it under 0.3 mW (50 um case). The slices
draw nine tenths of the current, so the drop follows where each slice's
centre lies in the bump lattice more than the pitch alone. On the sign-off
command's 0.7 V the same power drops 0.81 times as much: 1.97% for the 50 um
grid, before the top's own cells, and 1.20% for the 30 um grid.

Decision: the 30 um grid (each rail on a lattice of about 42 um) with 16 um
pads, as ``flow/top/grid.tcl`` builds it. The top's supply pins are the
strap stretches under the pads, so sign-off feeds each net at its pins and
``signoff/rde_top.toml`` lists no sources. The figures rest on the slice's
and the macros' typical-only power and are estimates; the sign-off figure is
in top-15.
