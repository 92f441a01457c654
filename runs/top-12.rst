top-12: the final state, with the slice's edge closed on M1 to M3
=================================================================

The whole flow ran again on the abstract of top-11 (M1 to M3 closed to the
slice's edge, M4 and M5 open 0.048 um short of the pins) and the ECO of
top-11 without the port re-buffering and the 2 ps hold margin.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-10
     - top-12
   * - Setup WNS / TNS at SS, top alone (ps)
     - -11.6 / -14.7
     - -9.9 / -9.9
   * - Hold WNS, top alone (ps)
     - +1.6
     - +4.3
   * - Router and checker violations
     - 0
     - 0
   * - Hold cells (share of cell area)
     - 7.9%
     - 9.8% (10,716 cells, 855.3 um2)
   * - Cells, area (um2), SLVT share
     - 45,687, 8,550.0, 8.1%
     - 47,827, 8,722.4, 7.1%
   * - Flat setup WNS SS / FF (ps)
     - +3.8 / +172.0
     - -7.0 / +182.8
   * - Flat hold WNS SS / FF (ps)
     - +3.4 / +1.6
     - +7.1 / +3.8
   * - Flat tap spread SS / FF (ps)
     - 0.9 / 0.8
     - 6.1 / 5.9
   * - Flat latest slice-register clock SS / FF (ps)
     - 386.6 / 236.9
     - 391.9 / 242.0
   * - Flat clock spread over all registers SS / FF (ps)
     - 75.4 / 57.5
     - 90.1 / 63.6

The misses left are all scan ports of the north slices in the functional
mode, whose 50% port budget has to cover 300 um between the slices' far
pin ends and the test pins at the south end of the arm:

.. code-block:: text

   top alone  scan_in[3] (in) -> u_slice_0 (scan_in)                      -9.9
   flat       u_slice_0/u_dest_pipe.m_map[13] -> scan_out[2]              -7.0
   flat       u_slice_1/u_dest_pipe.m_map[13] -> scan_out[10]             -6.4

Hold cells stand at 9.8% of cell area, just under the 10% limit, against
7.9% in top-10: the taps now spread 6 ps (north against south), and the
balance at FF leaves the south slices' boundary tighter.  A partial sign-off of this state (``--only lvs,slack,electrical,structure``)
passed structure and left 12 LVS shorts, down from 85.  Some lie in the
strip that is still open on M4 and M5 for the mirrored copies' off-track
pins (``_18493_`` to ``mac_data[220]``, both on M5 at x = 165.132, the east
slices' edge); others, such as ``_16731_`` to ``mac_data[15]``, have no wire
near a slice edge and are not yet placed.

The partial sign-off of this state:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - structure
     - pass (7 items)
   * - lvs
     - 12 shorts, in ``signoff/pending``
   * - electrical
     - slew and the other limits pass; 15 ``host_data`` inputs without a
       port buffer, in ``signoff/pending``
   * - slack
     - hold met at every corner (+1.1 ps); setup -14.2 ps at SS on
       ``scan_in[3]`` to ``u_slice_0/scan_in[3]`` (5 endpoints), in
       ``signoff/pending``

The hold miss and the SE slew of top-11 are cleared, and their rows have
left ``signoff/pending``.  drc, power, ir, routing, crossings, the bench
checks and levels were not run on this state.
