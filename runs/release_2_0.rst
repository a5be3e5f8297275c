Release 2.0: the cluster at 62% in a smaller outline
====================================================

Release 2.0 gives the cluster the outline that the specification's 62%
utilization needs and narrows both outlines of ``sc_top`` with it. The RTL
is that of the freeze at ``f30dd85`` and every level is built again from it
by the full flow. Release 1.2 held the cluster at 52.5% of its free area
(2,828.8 um2 of cells over 5,387 um2), because its outline had been sized
with a count that took overlapping halos twice.

All builds below ran at 8 threads unless a row says otherwise. Figures at
global route are those of ``make LEVEL-groute-report`` (SS setup and FF hold
on global-route parasitics) and of ``make LEVEL-congestion-map``, whose
"router edges" are the gcell edges one or more tracks over the reserved
capacity at the end of the global route stage.

Cluster outline
---------------

62% of the 1.2 cells needs 4,563 um2 of free area, 824 um2 less than 1.2's.
The SRAMs and their halos block the same area in any arrangement that keeps
their halos and channels, so every micrometre taken off the width at the
fixed height of 105.6 um (which keeps the top's cluster column and its west
pins) takes 105.6 um2 of free area. The locked die area of 18,900 um2 allows
178.977 um, and the site grid 178.956 um (3,314 sites), which leaves
4,588 um2 free: 61.7% at the 1.2 cells.

The north row is anchored at the east edge, so the narrower outline takes its
7.56 um out of the west strip. In the south row the fifth weight SRAM stands
at the west edge and the counter banks at the east edge, so the same
7.56 um comes out of the logic block between them and the counter channels.
The candidates differ in how the south row shares it.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Router edges
     - Setup SS (ps)
     - Hold FF (ps)
     - Result
   * - C1: counter channels 6.0 um, the logic block 19.4 um wide, pins
       placed by the pin placer as in 1.2
     - 5
     - -11.1
     - +1.2
     - the channel between the rows is crowded east of the first north
       channel, where the block's cells spill over; not kept
   * - C2: counter channels 4.5 um, the block 23.9 um wide, placed pins
     - 2
     - +9.6
     - +19.3
     - the edges move to the first counter channel's mouth
   * - C3: counter channels 5.0 um, placed pins
     - 7
     - +4.6
     - +16.9
     - edges in the first north channel and the channel between the rows;
       not kept
   * - C2 with the cluster pins at their 1.2 places
     - 7
     - -0.9
     - +12.9
     - edges at the counter channels' mouths and the north channels
   * - C1 with the 1.2 pins
     - 4
     - -13.2
     - +7.1
     - not kept
   * - C3 with the 1.2 pins
     - 13
     - -10.7
     - +17.4
     - not kept
   * - C4: C2 with the 1.2 pins and a placement density of 0.60 (0.66
       before)
     - 1
     - +2.5
     - +14.7
     - kept: +22.7 / +15.5 ps after the ECO stage, 61.5% utilization
   * - C2 with the 1.2 pins and a density of 0.72
     - 5
     - +17.1
     - +18.3
     - not kept

The pin placer of releases 1.0 to 1.2 placed the cluster's pins where the
placed logic drew them, so every new cluster floorplan came with new pin
places: in C2, 331 of the 332 pins changed their order along the edge and
156 their layer. The top's band routing and the chip's integration read those
places, and this release keeps every pin's edge, layer and order at both
levels, so the cluster's pins now come from a pin order written from the 1.2
abstract (``flow/sc_cluster.pins``, by ``scripts/pin_order_from_lef.py``) and
are drawn by the floorplan step with exactly the 1.2 shapes. With the
cluster's own pins placed, outline A took 40 edges and B 28 at global route;
with the 1.2 pins A took 13.

With the 1.2 pins C2 ended at 7 edges. The placer's own utilization is 55%
(``GPL-0019``), and at a target density of 0.66 it packed the logic beside
the counter channels' and the north channels' mouths, where the map shows the
vertical layers at capacity. A target of 0.60 spreads the same cells over the
free rows: one edge is left, in the channel between the rows, and setup at
global route is +2.5 ps. The counter channels' vertical layers stay within a
track of capacity at their mouths; 6 um channels (C1) gave back no edges and
cost setup, because the logic block then lost its width.

Free area by region, by ``scripts/free_area.py`` on the floorplan DEFs of
release 1.2 (commit ``f6c1c55``) and of C4:

.. list-table::
   :header-rows: 1

   * - Region
     - 1.2 (um2)
     - 2.0 (um2)
     - Change (um2)
   * - West strip
     - 1,070.4
     - 693.8
     - -376.6
   * - Logic block under the first north channel
     - 1,210.8
     - 1,074.7
     - -136.1
   * - Counter channels (three)
     - 271.8
     - 67.8
     - -204.0
   * - Channel between the rows
     - 1,837.3
     - 1,755.7
     - -81.6
   * - North access channels (two)
     - 996.2
     - 996.2
     - 0
   * - Total
     - 5,386.5
     - 4,588.2
     - -798.3

The halos, the back gaps and the north channels are those of 1.2. The
counter channels' free area is what lies between their halos, 0.5 um wide
at 4.5 um, so those channels now carry wires and hardly any cells.

Top floorplan
-------------

Outline B narrows by the cluster's 7.56 um to 228.204 um (band, cluster
column and the 2.16 um east margin), and outline A by 8.208 um to 248.076 um
(B / 0.92 on the site grid), at the height of 462.336 um. The east pins move
along x by the same 7.56 and 8.208 um (``make check-abstract-pins``). The band, the channels and A's east
strip keep their widths, and the clusters keep their x position, so the
top's logic sees the same floorplan as in 1.2 with the clusters' east edge
and the east pins 7.56 um further west.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Edges over A / B
     - Setup SS A / B (ps)
     - Hold FF A / B (ps)
     - Result
   * - T1: the 1.2 floorplan on the C2 cluster with its own placed pins
     - 40 / 28
     - not reported
     - not reported
     - the cluster's pins had moved; not kept (+60.0 / +17.0 ps in A
       after the ECO stage)
   * - T2: the same on the C2 cluster with the 1.2 pins (A only)
     - 13 / -
     - +32.2 / -
     - +13.3 / -
     - the cluster was then changed to C4
   * - T3: the 1.2 floorplan on the C4 cluster
     - 25 / 26
     - +24.1 / +36.2
     - +18.3 / +15.9
     - B's route left five violations: four M6 spacing faults between
       ring pins and VSS beside an M7 VDD strap that B's east edge cut, and
       one short on M7
   * - T4: T3 with a placement density of 0.64 (0.68 before), A only
     - 14 / -
     - -14.9 / -
     - -12.0 / -
     - the spread logic lengthened the band's paths; not kept
   * - T5: T3 with the M7 straps 2 um from the west edge (1 um before)
     - 30 / 8
     - +5.8 / +25.3
     - -23.1 / +9.1
     - B routed clean (+36.0 / +13.6 ps after the ECO stage); A lost
       setup and hold (+15.1 / +13.4 ps after the ECO stage). The grid now
       moves only where the east edge would cut a pair, which keeps A at
       T3 and B at T5
   * - T6: T5's rule with ``u_cluster3``'s south margin kept out (its halo
       box had been normalized into a north halo, which left rows with
       logic under the cluster)
     - 24 / 20
     - +32.1 / +28.5
     - +17.1 / +10.8
     - kept: +20.3 / +14.6 ps (A) and +51.3 / +13.4 ps (B) after the ECO
       stage, 0 router violations

Edges over are the router's count at the end of the stage (``GRT-9010``),
as in release 1.2. The same floorplan gave 13 to 30 edges in A and 8 to 26
in B as the cluster's views, the M7 grid or a halo changed, so a change of a
few edges says little. Neither outline reaches its 1.2 count (A 23, B 17).
The edges lie on the band's vertical layers beside the cluster column. In
T6, half of A's lie where the middle channel meets the band (y = 235 to
238.5 um), where the band's north-south traffic passes the channel's mouth
and the nets into ``u_cluster1``'s lowest pins turn east; 8 of the 23 gcells
in the router's report carry a ring or east-strip net, one edge is two
tracks over. ``runs/top_a_2_0_congestion.png`` is T6's map of outline A.
The band, the channels and A's east strip keep their 1.2 widths in this
release, and the band's vertical tracks remain the cause that releases 1.1
and 1.2 traced.

Outline A's east strip
----------------------

The ring stop stays in A's east strip, in the rows level with the middle
channel that are kept for the ring pins' port buffers: 270 registers and
595 other cells east of x = 228.204 um in T6. Release 1.2 filled those rows
with decap and pushed the ring stop into the band's middle, which took
global routing from 23 to 52 edges. The floorplan document and the
specification now give the strip's ring stop as outline A's arrangement,
with these reasons.

Spares
------

Each gate kind's reach is measured on routed detours through one of its
inputs, the others open (``make LEVEL-spare-reach``). Up to 1.2 the detour
held every input on the register's QN, which adds the other input pins'
load and times the slowest input; that gave the AOI22 and OAI22 8 to 13 um
and would have needed about 1,400 sites in outline A to keep every register
within their reach. On the final 2.0 layouts every kind reaches 21 um or
more at every level (NAND2 23.1, 21.5 and 21.1 um in the cluster, A and B;
AOI22 26.7, 22.6 and 22.6 um; the floorplan document has the table), so the
sites that ``SPARE_REACH`` gives hold every register within each kind's own
reach, and the spare report counts 0 beyond it at every level. The sites were
placed for 16 um (the reach less 4 um): a register in the first north
channel of the narrower cluster had moved 2.4 um and then 3.6 um in
legalization after siting with margins of 2 and 3 um. Both tops reach the 2%
bound with the first pass (59 sites in A, 58 in B), so the second pass, for
a reach 1 um shorter, placed none there.

.. list-table::
   :header-rows: 1

   * - Level
     - Spare cells (share)
     - Farthest register (kind)
     - Beyond a kind's own reach
     - ``ring_clk`` spare flops
   * - ``sc_cluster``
     - 414 (1.79%)
     - 15.6 um (AOI22)
     - 0
     - none (one clock)
   * - ``sc_top`` A
     - 1,062 (1.81%)
     - 16.1 um (OAI22)
     - 0
     - 3
   * - ``sc_top`` B
     - 1,044 (1.82%)
     - 15.9 um (core-clock flop)
     - 0
     - 4
