slice-10: the slice signed off
==============================

The whole sign-off run on the routed slice of slice-09, with the bench that
catches every mutant of the top's draw and the slice's unread register-bus
bits listed with their reason, ended in a pass:

.. code-block:: text

   signoff run signoff/rde_slice.toml -j 4 --record
   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS rde_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-09 (first whole run)
     - slice-10
   * - Verdict
     - FAIL (bench, coverage, mutants, gatesim, structure)
     - PASS
   * - Setup / hold slack (ps)
     - +44.8 / +5.2
     - +44.8 / +5.2
   * - Clock skew / latency at SS (ps)
     - 27.6 / 189
     - 27.6 / 189
   * - IR drop (estimate)
     - 0.74%
     - 0.74%
   * - Power on the workload (estimate)
     - 67.3 mW
     - 67.3 mW

The layout is that of slice-09; what changed is the bench (every run
passes, the random-start run with the design's own checks held off until
reset has acted) and the ``[[allow]]`` entry for ``rb_wdata[31:16]`` and
``test_mode``. The DRC deck ran on 45 of the die's 221 windows, as the
command draws them, and 20,052 markers in rules that stock blocks also break
were not judged. The macros have no layout in the kit and are taken as their
LEF pins in DRC and LVS. Power and IR drop rest on the typical-only macro
views and are estimates.
