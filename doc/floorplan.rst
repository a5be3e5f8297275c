Floorplan
=========

Both outlines are derived from the first synthesis of each level, cluster
first. Utilization here is standard-cell area over the core area left after
macros, their 2 um halos and placement blockages. The sign-off command
reports its own figure (cells, taps and macros over the whole core), which is
higher.

Sizes from the first synthesis
------------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Synthesized cells
     - Placed cells (final)
     - Cell area (um2)
   * - ``sc_cluster``
     - 60,000
     - 16,542
     - 20,377
     - 2,387
   * - ``sc_top`` own logic
     - 35,000
     - 46,160
     - 51,820 (placed, B)
     - 7,589 (placed, B)

The cluster came out at a quarter of its estimate and the top's own logic
above it, so the planned sizes are now 16,500 and 46,000 synthesized cells.
``PERC_INPUTS`` stays at 64, because the requirements fix four 64x256 weight
SRAMs per cluster and 50 SRAMs in all; 80 inputs would add a fifth per
cluster and about 3,000 cells each, still far from the first estimate. The
design is about 130,000 placed instances plus 50 SRAMs (four clusters of
20,377 and the top's 51,820), not the 275,000 of the first estimate. No
function was added or removed to move that figure.

Cluster
-------

The cluster's outline is set by its SRAMs, not by its logic. Along the north
edge the four 64x256 weight SRAMs (33.25 x 46.8 um) stand as two facing pairs,
each pair sharing a 12 um access channel for its 521 pins a side. Along the
south edge the six 256x64 counter banks (16.72 x 42.0 um) stand as three
facing pairs, one pair per table, with 6 um channels. The west macro of each
pair is mirrored (MY) so that the pins face each other, and every SRAM is in
R0 or MY because its M4 pins and supply stripes are horizontal.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - Width
     - 10 um of logic at the west pins + two pairs of (33.25 + 12 + 33.25) um
       + 4 um between pairs + 1 um edge, on the site grid
     - 173.88 um
   * - Height
     - 46.8 um north row + 42.0 um south row + 8.5 um between + 1 um at each
       edge, on the track grid
     - 99.36 um
   * - Free area
     - 17,276.7 um2 core less 10,437.8 um2 of SRAMs and their halos
     - 3,989 um2
   * - Utilization
     - 2,387 um2 of cells at the final layout
     - 59.9% (target 62%)

All pins are on the west edge, on M4 and M6. The logic fills the middle
channel between the rows and the access channels, and the supply pins are on
M6.

Top
---

The four clusters stand in one column on the east side, ``u_cluster0`` in the
north, in R0 with their pins facing the band. Their y positions are on a
0.192 um grid common to M4 and M6, so their pins land on the top's tracks, and
99.36 + 12 um is a whole number of that grid, so the three channels are
exactly 12 um. Each channel is under a hard placement blockage. The band along
the west edge holds the top's own logic, the two 64x256 metadata SRAMs at its
north and south ends and the eight 256x32 local-history banks between them as
four facing pairs with 6 um access channels. The west pins are all on M6,
which the band SRAMs do not obstruct.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - Height (both outlines)
     - four clusters of 99.36 um + three 12 um channels + 2.16 um at each
       end
     - 437.76 um
   * - Band width
     - the 33.25 um metadata SRAMs with halos, widened until the top's own
       logic is near 64% of the band's free area in outline B (47.088 um gave
       68.0%)
     - 48.816 um
   * - Outline B width
     - band + cluster column + margins
     - 224.856 um
   * - Outline A width
     - B's width / 0.92, on the site grid
     - 244.458 um
   * - Top's own logic, outline B
     - 7,589 um2 of cells over 12,141 um2 of free band area, at placement
     - 62.5%

In outline A the 19.6 um east strip holds only the power grid, fixed decap and
fill cells and the ring wires. In outline B the strip is gone. West, north and
south pins are identical in both outlines; the ring pins on the east edge,
level with the middle channel, move with the edge in the same order. The
pin order is committed in ``flow/sc_top.pins``.

Outlines as goals
-----------------

From the RTL freeze on, the outlines above are upper bounds in sign-off:
``die_width_um`` and ``die_height_um`` are goals of ``signoff/sc_cluster.toml``
and, for each outline of the top, of ``signoff/sc_top.outline_a.toml`` and
``signoff/sc_top.outline_b.toml``. A level that grows past its outline then
fails ``goals``, and the floorplan must be derived again here.

Power grid
----------

The cluster routes signals and power on M1 to M6 with its supply pins on M6.
The top adds straps on M7 that reach the clusters' M6 pins through V6 arrays
at a cut pitch of 0.078 um, and a mesh on M8 and M9 (M8 to M9 vias at a cut
pitch of 0.114 um). In the band, M6 straps sit between the west pins to join
the band's vertical M5 straps to the M7 straps.
