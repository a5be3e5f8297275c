sc_cluster: SRAM clocks on the register tree
============================================

The tree is built with the ten SRAM clock pins taken off (``cts_pre.tcl``)
and clock wires estimated on M5. The builder then gives the register tree a
latency of 302 to 323 ps with 21 ps of skew. Afterwards ``cts_post.tcl``
joins the SRAMs to this tree and runs setup and hold repair with the port
budgets sourced again.

The first version hung each SRAM on the leaf net of the nearest register
that has the same ungated clock. Only about 150 registers have it, all in
the west, so the SRAMs went on long leaf nets, three on one ``BUFx4``, and
each clock pin loads 25 fF. The SRAMs were clocked 430 to 550 ps after the
root, against 272 to 320 ps for the registers. Hold into the SRAMs then
missed by up to 102 ps at 1,438 endpoints. Repair spent 3,155 hold buffers,
still left -34.8 ps at the fast corner, and had to undo its setup repair.

In the present version each SRAM gets a ``BUFx8`` of its own at its clock
pin. The buffer is tried on the 16 nearest nets of the ungated tree that
arrive 30 to 150 ps before the registers' mean clock arrival. Each try is
timed, and the net that brings the SRAM closest to that mean is kept. Trying
the 12 nearest nets without the arrival window gave a spread of 263 to
391 ps on one placement, because the nearest nets are late leaves. With the
window every SRAM lands 25 to 62 ps after the mean (flow log)::

    g_table[0].u_counters.g_sram[0] on clknet_2_0__f_clk: clock at 353.3 ps, registers 326.5 ps
    u_weights.g_sram[0] on clknet_2_1__f_clk: clock at 358.7 ps, registers 327.1 ps
    u_weights.g_sram[3] on clknet_2_2__f_clk: clock at 389.7 ps, registers 327.5 ps

The ungated tree is small, and its level-two buffers slow down under the
extra inputs, so no net comes closer. The late SRAM clock costs setup on the
read paths. The worst of them still meets the period by 42 ps at the tree
stage.

.. list-table::
   :header-rows: 1

   * - After the tree, slow corner
     - WNS (ps)
     - Hold slow / fast (ps)
     - Hold buffers
     - Cells
     - Cell area (um2)
   * - SRAMs on register leaf nets
     - -13.7
     - 16.1 / -34.8
     - 3,155
     - 22,481
     - 2,563.8
   * - Own buffer, nearest net by a fixed estimate
     - +7.3
     - 22.3 / 10.3
     - 985
     - 19,663
     - 2,306.5
   * - Own buffer, timed tries in the arrival window (hold margin 20 ps)
     - +8.8
     - 36.9 / 20.0
     - 1,261
     - 19,850
     - 2,307.8

One try in between kept the SRAMs' own buffer nets among the candidates. A
buffer then fed another SRAM's buffer, and the flow-mode WNS fell to
-22.8 ps. Its worst path was ``scan_en`` into the SE pins (72.6 ps of setup
at the SDFH), which the flow SDC times at the group A budget. Sign-off's
functional mode holds ``scan_en`` low, so the stage reports give both
figures (``setup_wns_*`` for the flow SDC, ``func_setup_wns_*`` with
``scan_en`` and ``test_mode`` held low).

Not checked: the SRAM clock arrival at the fast corner, which sign-off's
slack check covers only through the paths.
