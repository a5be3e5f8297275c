sc_cluster: routing, fill, GDS and views
========================================

The cluster was taken from global route through detailed routing, fill
cells (decap and filler in every free site), the GDS merge and the views
for the top. Detailed routing started from a global route with 4 tracks
over the reserve and ended clean after five passes (3,203, 1,012, 697, 277,
223, then 0 violations), in six seconds on 8 threads. The whole flow, from
the netlist to the views, takes under two minutes.

The first routed layout had a hold margin of 10 ps in the flow. Sign-off
then read hold at +3.1 ps. Closing notes that hold inside a block reads 4
to 6 ps worse in flat timing than alone, so we raised HOLD_SLACK_MARGIN to
20 ps. Routing still takes about 10 ps of the hold slack that global
routing showed at the fast corner. The raised margin brought sign-off's
hold to +7.1 ps, with about as many hold buffers as before (1,866 over the
tree and global route, against 1,889).

.. list-table::
   :header-rows: 1

   * - Routed layout
     - Setup slow (ps)
     - Hold slow / fast (ps)
     - Sign-off setup / hold (ps)
     - Cells
     - Cell area (um2)
     - Router violations
   * - Hold margin 10 ps
     - +5.5
     - 24.2 / 6.7
     - +23.2 / +3.1
     - 20,655
     - 2,422.9
     - 0
   * - Hold margin 20 ps (final)
     - +9.3
     - 26.3 / 8.7
     - +14.4 / +7.1
     - 20,662
     - 2,400.2
     - 0

Sign-off's worst hold path in functional mode is a scan shift path into an
SI pin::

    s2_local[15]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R) -> g_slot[5].u_adder.s4_counter_sum[0]$_DFF_P_/SI
                                        0.1911   data required time
                                       -0.1982   data arrival time
                                        0.0071   slack (MET)

A whole sign-off run on the final layout took 5 minutes. Every item of
every check passed except the rows of the pending list that no longer
fail, and gatesim, whose bench stops on an assertion in ``sc_update_sched``
(``held_overflow``) with the synthesized netlist as well as the final one.
Power was 50.2 mW, and the DRC deck found only markers of the rules that
stock blocks also break.

The views are written from the final database in two sessions, each with
one corner's libraries and its own extraction, from the cluster's SDC read
with ``::sdc_views`` set (no driving cell on the clock port). The slow
view's clock-to-output on ``partial[0]`` starts at 437 ps and the fast
view's at 223 ps, so neither took the other's corner. The LEF has the
supply pins as the M6 straps, across the whole block.

Not checked: the views against flat timing of the top, and the M5 supply
straps, which end 23 nm outside the die at the north and south edges. The
core fills the die, and the stripes reach the followpin rails at its edge.
