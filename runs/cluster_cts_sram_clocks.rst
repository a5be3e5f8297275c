sc_cluster: SRAM clocks on the register tree
============================================

The tree is built with the ten SRAM clock pins taken off (``cts_pre.tcl``)
and clock wires estimated on M5. The builder then gives the registers a
latency of 302 to 323 ps with 21 ps of skew. Afterwards ``cts_post.tcl``
joins the SRAMs to this tree and runs setup and hold repair with the port
budgets sourced again.

The first version hung each SRAM on the leaf net of the nearest register
with the same ungated clock. Only about 150 registers have that clock, all
of them in the west, so the SRAMs went on long leaf nets, three on one
``BUFx4``, and each SRAM clock pin loads 25 fF. The SRAMs were clocked 430
to 550 ps after the root, against 272 to 320 ps for the registers. Hold
into the SRAMs then missed by up to 102 ps at 1,438 endpoints. Repair spent
3,155 hold buffers, still left -34.8 ps at the fast corner, and undid its
own setup repair.

Each SRAM now gets a buffer of its own. The buffer is tried on the 16
nearest nets of the ungated tree that arrive 30 to 150 ps ahead of the
registers' mean clock arrival. Each try is timed, and the net that brings
the SRAM closest to that mean is kept.

A second version placed that buffer at the SRAM's pin, so the tree net
carried the long wire. The ungated registers behind the loaded level-two
buffers then came late. Sign-off's clock check failed port skew by 3.5 ps
(``s2_local[59]`` at 354 ps against a mean of 303, limit 47.6 ps). The
buffer (``BUFx12``) now stands beside the tree net's sink nearest to the
SRAM and drives the long wire itself. The SRAMs land 9 ps before to 64 ps
after the mean (flow log, slow corner)::

    ... on clknet_2_4_0_clk: clock at 314.1 ps, registers 322.1 ps
    ... on clknet_2_1_0_clk: clock at 320.9 ps, registers 322.3 ps
    ... on clknet_2_2__f_clk: clock at 386.4 ps, registers 322.6 ps

The stage report's port-register figure stays at 16 ps, and sign-off's
clock check passes.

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
   * - Own BUFx8 at the SRAM pin (hold margin 10 ps)
     - +7.3
     - 22.3 / 10.3
     - 985
     - 19,663
     - 2,306.5
   * - Own BUFx12 beside the tree (margins: hold 20, setup 15 ps)
     - +19.7
     - 40.5 / 20.0
     - 1,179
     - 19,715
     - 2,298.8

One try in between kept the SRAMs' own buffer nets among the candidates.
One SRAM's buffer then fed another's, and the flow-mode WNS fell to
-22.8 ps. Its worst path was ``scan_en`` into the SE pins (72.6 ps of setup
at the SDFH), which the flow SDC times at the group A budget. Sign-off's
functional mode holds ``scan_en`` low. The stage reports therefore give
both figures: ``setup_wns_*`` for the flow SDC, and ``func_setup_wns_*``
with ``scan_en`` and ``test_mode`` held low.
