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
tracks over. ``runs/top_a_2_0_congestion.png`` is the map of outline A's
final layout (drawn again from its global route for release 3.0; the same
picture as before, which an earlier version of this record took for T6's).
Its title counts the 23 gcells of the router's overflow report, one of them
two tracks over, where the router's own count is 24 edges.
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

Metal-only change on the 2.0 base
---------------------------------

``make change-case`` made the case change of ``tests/cases/metal_change``
(the threshold bucket's extra address bits) on the 2.0 layout of outline A:
7 ``BUFx4`` and 3 ``INVx2`` spares, 35 nets rerouted, 0 router violations,
no cell added, removed, resized or moved, the worst changed path at
+93.7 ps setup and +117.4 ps hold on routed wires, and the result equal to
the patched RTL (by the equivalence checker). Sign-off's ``frozen`` check on it passed 11 of 11
items (``signoff run tests/cases/metal_change/sc_top.toml --only frozen``).

Sign-off
--------

Whole runs with ``--record`` on the layouts of commit ``d1549b5`` (8
threads) wrote ``runs/signoff.csv``: ``sc_cluster`` SIGNOFF PASS (28 passed,
+22.3 / +15.1 ps), ``sc_top`` A SIGNOFF PASS (29 passed, +43.8 / +15.3 ps),
``sc_top`` B SIGNOFF PASS (29 passed, +39.1 / +15.2 ps). A first record run
of A on the layout before T6 also passed (29 passed, +62.2 / +13.7 ps); B's
first run was stopped for T6.

Release run
~~~~~~~~~~~

A clean clone of ``d1549b5`` with an empty ``build/`` built every level with
``make`` in 9 minutes, byte-identical to the record layouts (final databases
and GDS). Brought to ``651a284`` (the record only), ``make signoff`` under
the release bars passed every step in 51 minutes: ``sc_cluster`` SIGNOFF
PASS (29 passed), ``sc_top`` A SIGNOFF PASS (30 passed), ``sc_top`` B
SIGNOFF PASS (30 passed), each with ``record`` compared; flat timing of both
outlines (A +21.6 / +14.6 ps, B +22.7 / +13.1 ps, worst of the eight
sessions), clock, scan, power and IR reports made again (IR split at most
1.67% per rail, cluster and top together), and the hand-off
(``doc/release_notes.rst`` has its sums).

Before and after
----------------

Release 1.2's figures are those of its record and release runs (layouts of
commit ``22754ea``, ``runs/release_1_2.rst``); its utilization by sign-off's
count comes from ``signoff run --only size,placement`` on the 1.2 layouts
(commit ``f6c1c55``), and its farthest registers from ``make LEVEL-spares``
there. Release 2.0's figures come from the record runs above and the same
layouts.

.. list-table::
   :header-rows: 1

   * - Figure
     - cluster 1.2
     - cluster 2.0
     - A 1.2
     - A 2.0
     - B 1.2
     - B 2.0
   * - Die area (um2)
     - 19,696.1
     - 18,897.8
     - 118,489.3
     - 114,694.5
     - 109,002.2
     - 105,506.9
   * - Utilization, project's count
     - 52.5%
     - 61.5%
     - 37.4%
     - 38.5%
     - 63.9%
     - 65.6%
   * - Utilization, sign-off's count
     - 75.7%
     - 78.8%
     - 82.8%
     - 82.7%
     - 90.2%
     - 595.4%
   * - Global-route edges over
     - 2
     - 1
     - 23
     - 24
     - 17
     - 20
   * - Setup SS / FF (ps)
     - +35.1 / +299.0
     - +22.3 / +277.9
     - +29.2 / +224.7
     - +43.8 / +244.6
     - +54.0 / +233.7
     - +39.1 / +236.7
   * - Hold SS / FF (ps)
     - +38.2 / +14.7
     - +38.8 / +15.1
     - +38.0 / +15.4
     - +39.3 / +15.3
     - +40.4 / +16.4
     - +36.4 / +15.2
   * - Flat timing, setup / hold (ps)
     - n/a
     - n/a
     - +27.9 / +15.1
     - +21.6 / +14.6
     - +34.3 / +16.3
     - +22.7 / +13.1
   * - Placed cells
     - 23,025
     - 23,169
     - 58,760
     - 58,622
     - 57,991
     - 57,277
   * - Wire length (mm)
     - 245.9
     - 256.8
     - 633.3
     - 644.8
     - 626.8
     - 629.5
   * - Static drop, worst rail
     - 0.41%
     - 0.50%
     - 1.33%
     - 1.17%
     - 1.35%
     - 1.16%
   * - Spare share
     - 1.80%
     - 1.79%
     - 1.81%
     - 1.81%
     - 1.80%
     - 1.82%
   * - Farthest register from a free NAND2 (um)
     - 16.0
     - 15.0
     - 16.9
     - 15.1
     - 16.8
     - 15.3
   * - Farthest register from a free NOR2 (um)
     - 16.5
     - 15.2
     - 17.3
     - 15.2
     - 16.3
     - 14.9
   * - Farthest register from a free INV (um)
     - 16.2
     - 14.7
     - 17.0
     - 15.7
     - 17.2
     - 15.0
   * - Farthest register from a free AOI22 (um)
     - 17.4
     - 15.6
     - 17.6
     - 15.5
     - 17.0
     - 15.4
   * - Farthest register from a free OAI22 (um)
     - 16.8
     - 15.0
     - 17.2
     - 16.1
     - 17.0
     - 15.6
   * - Farthest register from a free AO22 (um)
     - 16.5
     - 15.1
     - 17.3
     - 15.8
     - 16.8
     - 15.4
   * - Farthest register from a free XOR2 (um)
     - 16.5
     - 14.7
     - 17.0
     - 15.8
     - 17.0
     - 15.2
   * - Farthest register from a free BUF (um)
     - 17.1
     - 15.3
     - 17.2
     - 15.1
     - 16.5
     - 14.8
   * - Farthest register from a free flop, clk (um)
     - 16.7
     - 15.0
     - 16.7
     - 15.7
     - 17.3
     - 15.9
   * - Farthest register from a free flop, ring_clk (um)
     - n/a
     - n/a
     - 16.5
     - 14.7
     - 18.0
     - 15.1

.. list-table::
   :header-rows: 1

   * - Power (mW, TT, workload)
     - cluster 1.2
     - cluster 2.0
     - A 1.2
     - A 2.0
     - B 1.2
     - B 2.0
   * - internal
     - 33.76
     - 33.79
     - 42.98
     - 42.36
     - 42.56
     - 42.67
   * - switching
     - 2.41
     - 2.42
     - 8.78
     - 8.80
     - 8.64
     - 8.71
   * - leakage
     - 1.50
     - 1.50
     - 1.36
     - 1.35
     - 1.34
     - 1.36
   * - clock
     - 1.10
     - 1.14
     - 5.05
     - 4.68
     - 4.79
     - 4.98
   * - sequential
     - 1.46
     - 1.45
     - 11.32
     - 11.34
     - 11.28
     - 11.34
   * - combinational
     - 2.34
     - 2.35
     - 6.78
     - 6.48
     - 6.46
     - 6.41
   * - macro
     - 49.98
     - 49.98
     - 259.88
     - 260.09
     - 259.91
     - 260.08
   * - total
     - 54.88
     - 54.92
     - 283.02
     - 282.60
     - 282.45
     - 282.82

Timing is sign-off's in the functional mode. Sign-off counts utilization as
cells, taps and macros over the rows' bounding box. In outline B of 2.0 that
box is the band alone (32.67 um wide), because the rows under
``u_cluster3`` that stretched it across the die in 1.2 are gone (T6), so its
figure counts the clusters over the band's rows and reads 595%. The
project's count (the die less the union of halos and blockages) is the one
the targets use. Power is sign-off's at TT on the workload, the tops' with
their four clusters; the SRAMs' figures rest on their typical-only views.

A chip carries 96 correctors, each one ``sc_top`` with four clusters. Outline
A gives up 3,794.9 um2 (118,489.3 to 114,694.5 um2) and B 3,495.3 um2
(109,002.2 to 105,506.9 um2), so a chip of 96 saves 0.364 mm2 in outline A
and 0.336 mm2 in B. The clusters' own share is 798.3 um2 each, 0.307 mm2 for
the chip's 384.

What was not run
----------------

The congestion attempts of the tops were judged on global route and the
ECO stage only; no attempt but T6 was signed off (T3 of A was, before T6).
The spare reach per kind rests on one seed per level; seeds 2 and 3 on the
1.2 layouts moved each figure by about 1 um.
