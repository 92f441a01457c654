release-1.0: make signoff and make handoff from a clean checkout
================================================================

Release 1.0 is commit ``5ac7966``. We cloned it into an empty folder with an
empty ``build/`` and ran ``make signoff`` and then ``make handoff``. Both
ended with status 0.

``make signoff`` rebuilt both levels from RTL to GDS and ran the sign-off
command on each level under the release bars (``--release``, ``-j 8``),
which compare every recorded figure with ``runs/signoff.csv``, then flat
timing, its bad-input run and the project's checks. It took 69 minutes.
The final DEFs are identical to those of slice-12 and top-19 (sha256
``21a10fb6de29fd2e...`` and ``2bf3d75eec86a875...``).

.. code-block:: text

   SIGNOFF PASS rde_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rde_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   CHECKS PASSED

=============================  ==================  ==================
Figure                         ``rde_slice``       ``rde_top``
=============================  ==================  ==================
setup slack (SS)               +26.6 ps            +28.1 ps
hold slack (worst corner)      +6.1 ps             +8.1 ps
die area, goal at the outline  20,577 um2          99,628 um2
cell area                      4,351.7 um2         8,712.8 um2
power (workload, estimate)     67.3 mW             300.5 mW
IR drop (estimate)             0.74%               0.93%
lines, branches                99.7%, 99.0%        99.8%, 99.2%
mutants, all and control       29/30, 19/20        30/30, 18/20
=============================  ==================  ==================

Flat timing of both levels: setup +3.8 ps and hold +8.6 ps at SS, hold
+8.1 ps at FF, skew 80.2 and 54.4 ps, tap spread 0.3 and 0.2 ps, insertion
398.9 ps at SS. The cut slice SPEF failed flat timing as it must. The
checks passed: scan shift and unknown after reset on both levels, the open
M6 tracks, the counter carry, and the mutant proof, each with its bad-input
target.

``make handoff`` then took 12 minutes. It wrote the views of both levels
into ``build/handoff``, with twelve stand-alone SDC files (two levels, two
modes, three corners) and the H-tree stage with the files it sources. Read
back on the hand-off files alone, the SDCs gave sign-off's figures:

.. code-block:: text

   WNS setup rde_slice func SS 26.59 ps, eg_ready to u_dest_pipe.list_beats[4][0]$_DFFE_PP_/D
   WNS hold rde_slice func FF 6.10 ps, ak_cum[9] to u_dest_pipe.port_cum[9]$_DFF_P_/D
   WNS setup rde_top func SS 28.06 ps, mac_ready to u_peer_table.u_peer_mem_1.u_macro/we_in
   WNS hold rde_top func FF 8.06 ps, u_host_ingress.g_lane[2]...data[336]$_DFF_P_/QN to ...g_entry[2].data[106]$_DFF_P_/SI

The two spoilt SDCs failed the read-back as they must (590 outputs without
a delay, a port that does not exist).

The default draw's survivors in this run are slice 21 and 98, and top 99
(proved unobservable, ``make prove-mutants``) and 108 (caught by ``make
counter-carry``, outside the sign-off bench). CI passed from a fresh clone
of the same commit in 14 minutes, and from one of ``9b375ff``, which adds
bench checks, in 15.

Commits after ``5ac7966`` add records, documents and ``signoff/pending``
rows of the project's own (no sign-off key). A whole slice run under
``--release`` with such a row gave SIGNOFF PASS, so the rows do not change
the verdicts.
