top-06: the top on the slice's own views
========================================

The top now reads the views that the slice flow writes (``make slice-views``,
then ``make synth-top place-top early-top``): the abstract and the SS, FF
and typical timing views of the slice, in ``build/rde_slice/views``.  The
stand-in of top-01 to top-05 is gone.

On the first views, of the placed slice, the placement missed by 96.9 ps:

.. code-block:: text

      0.0    0.0   clock clk (rise edge), ideal
    252.2  252.2 ^ u_slice_0/scan_out[5] (rde_slice)
    109.7  508.5 ^ max_length9376/Y (BUFx2_ASAP7_75t_R)   18.6 fF, slew 152 ps
    -96.9  slack (VIOLATED)

The slice's real scan outputs come 252 ps after its clock, against the
stand-in's 100 ps, and the north slices' chains end 300 um from the test pins
at the south end of the arm.  The stage only ran the electrical repair, whose
length rule had left one BUFx2 on that wire, and ``mac_ready`` (-49.3 ps)
crossed the east slice behind a similar BUFx2.  ``flow/top/repair.tcl`` now
runs the setup repair in functional mode after the electrical one.

The early sign-off then stopped on ``sdc``, ``constrained`` and
``exceptions``, because the configuration names a typical view of the slice
that the slice flow did not write.  The slice's view rules now also write
``rde_slice_typical.lib`` (a change in ``mk/slice.mk``, reported to the slice
flow).

.. list-table::
   :header-rows: 1

   * - Run
     - Views
     - WNS (ps)
     - TNS (ps)
     - Hold, ideal (ps)
     - Cells
     - Cell area (um2)
   * - top-06a
     - placed slice, electrical repair only
     - -96.9
     - -375.9
     - +2.5
     - 35,819
     - 7,550.0
   * - top-06b
     - placed slice, setup repair added
     - -3.4
     - -3.4
     - +2.8
     - 35,415
     - 7,541.0
   * - top-06c
     - placed slice with the new abstract (top-07)
     - -16.3
     - -26.4
     - -9.6
     - 36,440
     - 7,591.4

In top-06c the early sign-off gave SIGNOFF PARTIAL, with ``lock``,
``placement``, ``sdc`` (21 items), ``constrained`` (19) and ``exceptions``
(3) passing.  The two misses left at placement are ``u_slice_1/scan_out[6]``
to ``scan_out[14]`` and ``u_slice_0/scan_out[6]`` to ``scan_out[6]``, both
set by the slice's clock-to-output on its scan pins.  Hold was not repaired
(ideal clocks), and the peer-table banks have a typical view alone, so all
figures are estimates.  The picture ``runs/rde_top_placed.png`` was first
drawn from top-06c.
