sc_cluster: setup repair at placement
=====================================

The placed cluster missed the slow corner by 56.6 ps (ideal clocks, 952 ps
period). The stock place stage only repairs slews and loads, so the deep
paths through the slot adders were left as synthesis built them. The worst
one runs from ``s4_local[57]`` through 33 cells, already all SLVT, into
``g_slot[7].u_adder.partial[12]``. One stage on it drives 15.3 fF of wire
with a 92 ps slew, and the flop at its end is an RVT ``SDFHx1`` with 41.7 ps
of setup.

We added a hook after detailed placement (``flow/place_repair.tcl``) that
runs setup repair on the legal placement and legalizes again. It buffers and
resizes the long nets, moves flops and cells to other sizes and Vts, and
rebuilds a few hundred small cones of logic. The repair took about five
seconds. Hold is left for the clock tree stage, where the clocks are real.

.. list-table::
   :header-rows: 1

   * - Placement
     - WNS (ps)
     - TNS (ps)
     - Hold slow / fast (ps)
     - Cells
     - Cell area (um2)
     - Utilization
   * - Before (no repair)
     - -56.6
     - -940.7
     - 18.8 / 4.5
     - 18,525
     - 2,280.4
     - 57.2%
   * - After
     - +29.6
     - 0
     - 19.7 / 5.8
     - 18,382
     - 2,162.9
     - 54.2%

The cell area fell because the repair also sizes down cells on paths with
slack. The worst path after repair, from the stage report::

    g_slot[0].u_adder.partial[11]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_SL)
                      -26.6  895.4   library setup time
                            -865.9   data arrival time
                              29.6   slack (MET)

Rebuilt cones change gates but no register, so the equivalence and RTL
checks of sign-off still pair every register by name. Both passed on the
routed layout.
