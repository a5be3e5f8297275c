sc_top: floorplans of outline A and B
=====================================

The top is synthesized once for both outlines, with the cluster's slow
timing view in place of its RTL. The netlist has 46,160 cells and 10,239
registers. The standard cells take 6,477 um2, and after the scan swap and
placement repair about 7,600 um2.

The four clusters stand in one column on the east side, ``u_cluster0`` in
the north and ``u_cluster3`` in the south, in R0 with their pins facing the
band. Their y positions are on a 0.192 um grid, common to M4 and M6, so
that the clusters' pins stay on the top's tracks. 99.36 + 12 um is a whole
number of that grid, so the three channels are exactly 12 um. Each channel
is under a hard placement blockage, and its rows end at the band.

In the band the two 64x256 metadata SRAMs stand at the north and south ends
and the eight 256x32 local-history banks stand between them as four facing
pairs with 6 um access channels. All of them are on the west edge with
their pins facing east, and each has a 2 um halo. The SRAMs are found by
their masters, not by their names.

Because the SRAMs stand in front of the west pins, those pins are now all
on M6, which the SRAMs do not obstruct. The M6 straps of the grid sit in
every fifth gap between them (pitch 5.76 um). No signal pin comes within
64 nm of a supply shape.

The band was first 47.088 um wide. The floorplan check then read 68.0% of
11,385 um2 in outline B. At 48.816 um (a whole number of 0.432 um, the site
and M5 grids) it reads 62.5% of 12,141 um2. Outline A is B's width / 0.92,
rounded up to the site grid. Its east strip, 19.6 um wide, has every free
site filled with fixed decap and fill cells (26,726 of them), and no logic
cell was placed there.

.. list-table::
   :header-rows: 1

   * - Placement
     - Die (um)
     - Utilization (check)
     - WNS slow (ps)
     - Hold slow / fast (ps)
     - Cells
     - Cell area (um2)
     - Floorplan check
   * - B, band 47.088 um
     - 223.128 x 437.76
     - 68.0%
     - -21.7
     - 19.7 / 5.8
     - 53,726
     - 7,738.4
     - FAIL (utilization)
   * - B, band 48.816 um
     - 224.856 x 437.76
     - 62.5%
     - -60.0
     - 19.9 / 2.9
     - 51,820
     - 7,589.1
     - PASS
   * - A, band 48.816 um
     - 244.458 x 437.76
     - 36.7%
     - -73.1
     - 19.9 / 6.0
     - 51,846
     - 7,601.1
     - PASS

A's utilization counts the strip as free core, because its decap and fill
cells are spacers. The first A had a hard blockage over the strip, and the
detailed placer refused the fixed decap under it.

The power grid was first built with M5 straps joined straight to M7. Both
layers are vertical, so nothing joined them, and the band's cells and SRAMs
were cut off from the grid. M6 straps between the west pins join them now.
The clusters' M6 supply pins meet the M7 straps through V6 arrays at a cut
pitch of 0.078 um, and M8 meets M9 at 0.114 um. M8 and M9 get
``set_layer_rc`` in the grid script.

Timing at placement is not met, and the misses come from wires across the
band. In B the worst path runs from a local-history bank's read data (240 ps
with the SRAM's derate), through four buffers for wire length (147 ps) and
ten AO32 stages, into ``u_local_hist.s3_local``. The flop sits far from its
bank, near the clusters that its value feeds::

    u_local_hist.g_bank[6].u_bank.u_sram.u_macro/rd_out[19] (fakeram7_256x32)  239.8
    max_length10438 .. max_length10441 (BUFx3_ASAP7_75t_R)                     386.8
    _058897_ .. _060263_ (AO32x1_ASAP7_75t_L, ten stages)                     949.1
    u_local_hist.s3_local[246]$_DFF_P_/D                      slack            -60.0

In A the worst path runs from the pin ``req_slot_pos[4]`` (input delay
380 ps), through the stage-0 hash and five buffers on long wires, into
``band_sel[2][17]`` at -73.1 ps. The same local-history path follows at
-66.1 ps. The flow-mode path from ``scan_en`` into the clusters misses by
69 ps, and sign-off's functional mode does not time it.

Not checked: the tree, routing and sign-off of the top.
