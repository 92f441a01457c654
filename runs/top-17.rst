top-17: abstract strips clear of the end-of-line keep-out
=========================================================

Top-16's router check found 3,880 end-of-line keep-out markers on each of M4
and M6, one pair at every slice pin. The top's wire ends on the inner end of
the pin, and the M4 and M6 rules keep 0.048 um ahead of a line end free of
any corner. The abstract's strip on the pin's own track began right there.
The strips now stop 0.048 um short of the pin, as the strips beside a pin
already did, and the top was routed again on the new abstract.

.. code-block:: text

   signoff run signoff/rde_top.toml --only routing,lvs --out build/signoff/rde_top-rt
   PASS  lvs          7 of 7 items passed
   FAIL  routing      5 of 7 items passed
         fail pending/rules/Lef58EolKeepOut/M4: nothing fails under the pending row
         fail pending/rules/Lef58EolKeepOut/M6: nothing fails under the pending row

   signoff run signoff/rde_top.toml --only timing,electrical --out build/signoff/rde_top-tm
   FAIL  electrical   slew/func/SS: 1 pins over; worst max_length11085/Y 0.3396 ns (at most 0.32)
   FAIL  slack        pending/setup/func/SS: nothing fails under the pending row

Both keep-out rows and the scan port's setup row can go. Two new faults came
with the new routes:

- Slew of 340 ps on ``mac_data[454]``. The output's port net is kept whole,
  and its driver was a BUFx2 that the electrical repair had put there as a
  repeater before the port nets were locked. It drives 178 um of wire across
  a slice. With a BUFx4 the same wire reads 178 ps.
- The flow's final setup is -1.3 ps at ``u_egress_merge.mac_path[2]``, from
  the far peer-table bank 250 um away. Three hold buffers sit on that path at
  the flop's input, and the routed design leaves 52.6 ps of hold slack
  through them at FF. Another 14 such buffers stand on the 18 endpoints below
  the ECO's setup margin, each with 60 to 80 ps of hold slack.

Flat timing (``make flat-timing``) on this layout:

.. list-table::
   :header-rows: 1

   * - Check
     - top-16
     - top-17
   * - setup WNS, SS
     - +0.8 ps
     - -1.3 ps (``mac_path[2]``)
   * - hold WNS, SS and FF
     - 0.0 ps (SS)
     - +3.2 ps, +3.8 ps
   * - skew, SS and FF
     - 102.6 ps (SS)
     - 80.9 ps, 60.2 ps
   * - tap spread, insertion at slice flops (SS)
     - 2.8 ps, 397.2 ps
     - 1.0 ps, 418.9 ps

The flat script now also prints the earliest and latest register of each
level. At SS the earliest is a ring register file's read clock in each slice
(358 ps, on the early SRAM branch) and the latest a slice ingress flop
(419 ps).

Fixes for the next run: every output port is driven by a BUFx4 at least,
and the ECO takes out hold buffers on setup paths while the hold slack
through each stays above the margin plus its own delay. Not run here: drc,
power, ir, levels.
