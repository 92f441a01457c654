grade-01: first estimate of the 1.125 GHz grade
===============================================

Before any build of the grade, the routed layouts of release 1.3 were timed
under the grade's constraints (``constraints/1125``): the slice, the top
after the ECO with the slice's views, and both levels flat with their
extracted parasitics (``make estimate-1125``). The slack report sorts every
endpoint within 60 ps of failing by path class. The layouts were built for
941 ps, so their repairs had stopped some 20 to 35 ps above that period.

Setup at SS (ps; total and count over failing endpoints):

=========================================  =======  =======  =======
Class                                      Worst    Total    Failing
=========================================  =======  =======  =======
slice: acknowledgment merge and slot loop  +7.0     0        0
slice: memory paths                        -1.3     -1.3     1
slice: ports                               +13.6    0        0
slice: other logic                         +17.9    0        0
top: own logic                             +32.2    0        0
top: peer table                            +32.9    0        0
top: ports                                 -14.9    -19.7    3
flat: slice to top                         +75.6    0        0
flat: top ports                            -14.3    -22.5    5
=========================================  =======  =======  =======

The worst paths of each class:

.. code-block:: text

   slice  ack_loop     +7.0  u_dest_pipe.list_issue[0] -> u_dest_pipe.d_row_valid/D
   slice  memory       -1.3  u_dest_pipe.u_state_mem.u_macro/rdata_out[11] -> u_dest_pipe.m_ack_vector[11]/D
   slice  ports       +13.6  eg_ready -> g_payload[0].u_payload_mem.u_macro/addr_in[2]
   top    ports       -14.9  u_slice_0/scan_out[5] -> scan_out[5]
   top    ports        -4.4  scan_in[1] -> u_slice_0/scan_in[1]
   top    ports        -0.4  host_valid -> u_host_ingress.u_skid_gate.u_icg/ENA
   flat   top_ports   -14.3  u_slice_0/u_ingress.skid_fields[147] -> scan_out[5]
   flat   top_ports    -5.8  scan_in[1] -> u_slice_0/u_slot_pool.tag_ctx[11]/SI
   flat   top_ports    -1.0  host_valid -> u_host_ingress.u_skid_gate.u_icg/ENA

The register-file read path is 609 ps of logic after a 240 ps read
(derated by 10% on the typical-only view), so its figure is an estimate.
Hold does not depend on the period: flat it stays at +5.9 ps at SS and
+3.1 ps at FF, on an egress link bit into the north merge. Flat skew is
83.7 ps at SS, tap spread 2.1 ps, insertion at slice flops 448.4 ps.

Decision
--------

Only port paths fail, all of them the top's test ports in functional mode
(now 444 ps) and one host input into a clock gate's enable. Nothing in the
slice's loop or the top's logic calls for a new structure, so the grade is
built with the same scripts and floorplan at the new constraints, and the
slice keeps 60% of the period as its port budget (533 ps). The plan is the
specification's section on the 1.125 GHz grade.

The estimate run again at release 1.4
-------------------------------------

``make estimate-1125`` was run again in the clean checkout of release 1.4,
on release 1.3's layouts rebuilt there. The top's, the flat and the slice's
loop and memory figures above came out the same. The slice's ports differ,
because the grade's slice constraints now carry the per-port budgets that
grade-02 set (``scan_in`` 660 ps, ``scan_out`` 620 ps, ``eg_ready``
433 ps), which release 1.3's slice was not built for:

.. code-block:: text

   class               wns_ps      tns_ps   failing  under_60
   ack_loop               7.0         0.0         0         9
   memory                -1.3        -1.3         1        17
   ports                -12.4       -34.9         4       781
   slice_logic           17.9         0.0         0        19

       -12.4  scan_in[2] -> u_slot_pool.tag_ctx[274]$_DFFE_PP_/SI
       -11.1  scan_in[1] -> u_slot_pool.tag_ctx[11]$_DFFE_PP_/SI
        -6.6  u_ingress.skid_fields[147]$_DFF_P_/QN -> scan_out[5]

The grade's own slice meets those budgets (grade-03).
