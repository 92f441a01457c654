Release 1.5: the top's verdict and the hand-off views
======================================================

The layouts of ``runs/repair-01.rst`` are not changed here. In that record
the whole ``rde_top`` run at 1.0625 GHz started while the slice's run was
still writing the slice report, so its power, IR and levels checks failed,
and only those three were run again. No hand-off views were written from
the repaired layouts either. This record holds one whole run of each
1.0625 GHz level and the hand-off of both grades with its read-back.

Layout inputs
-------------

The build folder kept repair-01's databases. The working tree was a fresh
checkout, though, and the make rules that go by file dates (extraction, the
timing views and the GDS merge) ran again, and so did the top's ECO and
final stages, since the SPEF they are keyed on carries its date. Every
result that sign-off reads came out byte for byte as in repair-01 except the
GDS files, which carry the stream's write time:

===========================================  =========================================
File                                         Against repair-01's sign-off inputs
===========================================  =========================================
``rde_top`` final DEF, both grades           same SHA-256
``rde_slice`` final DEF, both grades         same SHA-256
slice abstract and Liberty views, both       same SHA-256
GDS files, 1.125 GHz                         new bytes; ``strmcmp`` finds no difference
GDS files, 1.0625 GHz                        new bytes; the old files were not kept
===========================================  =========================================

``strmcmp`` reports no difference between the 1.125 GHz slice and top GDS
files signed off in repair-01 and those merged again here. The same command
reports differences when given the slices of the two grades. The levels
check asks for the slice's run on the same GDS, and the 1.0625 GHz slice
GDS was new. The slice was therefore signed off again first, and then the
top, one run at a time.

Verdicts
--------

.. code-block:: text

    signoff run signoff/rde_slice.toml -j 8 --record
    SIGNOFF PASS rde_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff run signoff/rde_top.toml -j 8 --record
    PASS  power        4 of 4 items passed, 2179 s
    PASS  ir           2 of 2 items passed, 2496 s
    PASS  mutants      2 of 2 items passed, 3173 s
            note: survivor 100 (control): rtl/top/ctx_complete.sv:69: ...rst_n stuck at 1
            note: survivor 110 (control): rtl/slice/slice_regs.sv:82: u_slice_2.u_regs.stale[29] stuck at 0
    PASS  drc          3 of 3 items passed, 3224 s
            note: the deck ran on 210 of the die's 1050 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS rde_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both runs wrote the same figures to ``runs/signoff.csv`` as repair-01's
record runs, so the file is unchanged:

==============================  ==============  ===============
Figure                          ``rde_slice``   ``rde_top``
==============================  ==============  ===============
setup slack at SS               +18.8 ps        +21.3 ps
hold slack                      +10.6 ps        +8.0 ps
power (estimate)                67.6 mW         300.9 mW
IR drop, VDD / VSS (estimate)   0.74% / 0.74%   0.90% / 1.07%
lines / branches covered        99.7% / 99.0%   99.8% / 99.4%
mutants caught, all / control   29 of 30 /      30 of 30 /
                                16 of 20        18 of 20
==============================  ==============  ===============

The top run took 54 minutes. The mutant survivors are those of repair-01:
slice 21, 98, 106, 108 and 109, which proofs and ``make timer-marks``
answer, and top 100 and 110, which nothing answers yet.

Hand-off
--------

``make handoff`` and ``make handoff-1125`` ended with status 0 and wrote
``build/handoff`` and ``build/handoff-1125``: the slice's GDS, abstract,
Liberty at SS, TT and FF, netlist and SPEF, the top's GDS, abstract,
Liberty, netlist and SPEF, both levels' SDC by mode and corner, and the
H-tree stage with its files. The 1.0625 GHz files are those that the runs
above read (same SHA-256). Each hand-off SDC at SS and FF was read back in a
plain session on the hand-off files alone, and every read-back check
passed. The worst slacks it reports in functional mode:

=========================  ==============  ==============  ==============  ==============
Read-back, ``func``        1.0625 GHz SS   1.0625 GHz FF   1.125 GHz SS    1.125 GHz FF
=========================  ==============  ==============  ==============  ==============
``rde_slice`` setup        +18.76 ps       +140.79 ps      +10.63 ps       +107.63 ps
``rde_slice`` hold         +30.25 ps       +10.58 ps       +17.07 ps       +6.95 ps
``rde_top`` setup          +21.26 ps       +78.21 ps       +40.69 ps       +28.85 ps
``rde_top`` hold           +12.06 ps       +8.00 ps        +11.42 ps       +6.67 ps
=========================  ==============  ==============  ==============  ==============

The top's read-back times the slices by their hand-off Liberty, so it leaves
out paths inside them. ``handoff-readback-fails`` failed the read-back, as it
must, on a slice SDC without output delays and on one that names a missing
port. Flat timing ran again inside the hand-off and gave repair-01's
figures: setup +4.9 ps (1.0625 GHz) and +8.8 ps (1.125 GHz) at SS, hold
+7.7 ps and +6.0 ps at FF.

Clean checkout
--------------

A clone of ``2b0d5b8`` with an empty ``build/`` ran ``make signoff`` (2 h
14 min) and then ``make handoff`` (15 min), and beside them ``make
signoff-1125`` (2 h 15 min) and then ``make handoff-1125`` (15 min). Each
ended with status 0:

.. code-block:: text

    SIGNOFF PASS rde_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rde_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS rde_slice-1125: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rde_top-1125: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    PASS  record       17 of 17 items passed
    CHECK setup_wns_SS                                4.9  >=      0.0  PASS
    CHECK hold_wns_FF                                 7.7  >=      0.0  PASS
    CHECKS PASSED

The release bars (``record``) passed at every level, so every recorded
figure equals ``runs/signoff.csv``. Flat timing gave the figures above in
both grades, and ``make checks`` passed every target in both. The final
DEFs of both levels in both grades are those of the working tree, byte for
byte. In the clone every hand-off GDS is the file that its level's sign-off
run read (same SHA-256) in both grades. The clone has no locked limits beside
it, so its lock check was not applicable, and the working tree's runs above
passed it.

What was not run
----------------

- The working tree's 1.125 GHz levels were not signed off again. Their
  reports name GDS hashes that differ from the working tree's hand-off
  files, which ``strmcmp`` finds equal in layout.
- No layout, ECO or metal change was needed, and none was made.
- The drc check still samples windows, and the mutant draws of seeds 101
  to 105 were not run.
