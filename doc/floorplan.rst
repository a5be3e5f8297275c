Floorplan
=========

Both outlines are derived from the first synthesis of each level, cluster
first, and checked against the layouts. Utilization here is standard-cell
area over the core area (the rows) less macros, their whole 2 um halos and
placement blockages, which is how ``make check-floorplan-*`` counts it. Halos
that reach past the core's edge are subtracted too, so the figure is about
2.5 points above the plain ratio in the cluster. The sign-off command reports
its own figure (cells, taps and macros over the whole core), which is higher.

Sizes from the first synthesis
------------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - First estimate
     - Synthesized cells
     - Placed cells (final)
     - Cell area (um2, final)
   * - ``sc_cluster``
     - 60,000
     - 19,008
     - 23,482
     - 2,751
   * - ``sc_top`` own logic
     - 35,000
     - 47,468
     - see ``runs/signoff.csv``
     - see ``runs/signoff.csv``

``PERC_INPUTS`` is 80, the top of its range and the value nearest the first
estimate of about 275,000 placed instances. At 64 the cluster synthesized to
16,542 cells and the design placed about 137,000 instances; at 80 each
cluster gets a fifth 64x256 weight SRAM and about 2,500 more cells, and the
top's own logic hardly changes, because only the global-history buses get
wider. The design is about 146,000 placed instances plus 54 SRAMs, so the
planned sizes are now 19,000 cells for the cluster and 47,500 for the top's
own logic. No function was added or removed to move that figure.

Cluster
-------

The cluster's outline is set by its SRAMs. Each of the 64x256 weight SRAMs
(33.25 x 46.8 um) has its 521 pins on one edge, so two of them face each
other across a 12 um access channel. Each table's pair of 256x64 counter
banks (16.72 x 42.0 um) faces across a 6 um channel. Every SRAM is in R0 or
MY because its M4 pins and supply bars are horizontal.

Both rows of SRAMs end at the east edge. The north row holds two pairs of
weight SRAMs. The south row holds the three pairs of counter banks and, west
of them, the fifth weight SRAM in R0 with its pins facing west. The strip
that is left on the west side, 23.5 um wide in the north row and 20.9 um in
the south row, holds the pin logic and the
adder trees, which sit between the SRAM outputs and the ``partial`` pins on
the west edge. The logic also fills the access channels and the channel
between the rows.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - Height
     - two rows of 46.8 um + 10.0 um between them + 1 um at each edge, a
       whole number of the 0.192 um pin grid
     - 105.6 um
   * - Width
     - the free area that gives 62% for the expected final cell area
       (the synthesized 2,063 um2 grown by the 32% seen at 64 inputs, about
       2,720 um2), first over 103.68 um; kept when the height grew, since the
       final layouts came out lower than expected
     - 186.516 um
   * - SRAMs and halos
     - five 64x256 (37.25 x 50.8 um with halos) and six 256x64 (20.72 x
       46.0 um)
     - 15,180 um2
   * - Free area
     - 19,690.5 um2 of rows less the SRAMs and halos
     - 4,510 um2
   * - Utilization
     - cells at the final layout (see ``runs/signoff.csv``)
     - 59.8% to 61.0% (target 62% +/- 3)

A first outline with 8.08 um between the rows (103.68 um high) left 9 gcell
edges over capacity in global routing, all in the channel between the rows
where the north pairs' access channels open into it. Two more micrometres
there, paid for by a narrower outline, brought the first global route to 2
edges.

All 332 signal pins are on the west edge, on M4 and M6, about one track in
ten of each layer along the 105.6 um edge, and the supply pins are on M6.

Top
---

The four clusters stand in one column on the east side, ``u_cluster0`` in the
north, in R0 with their pins facing the band. Their y positions are on a
0.192 um grid common to M4 and M6, so their pins land on the top's tracks.
The cluster's height (550 steps of that grid) and the 11.904 um channels
(62 steps) keep every channel the same and below the 12 um limit. Each
channel is under a hard placement blockage. The band along the west edge
holds the top's own logic, the two 64x256 metadata SRAMs at its north and
south ends and the eight 256x32 local-history banks (8.36 x 42.0 um) between them as four
facing pairs with 6 um access channels. The west pins are all on M6, which
the band SRAMs do not obstruct.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - Height (both outlines)
     - four clusters of 105.6 um + three 11.904 um channels + 2.112 um at
       each end
     - 462.336 um
   * - Band width
     - the 33.25 um metadata SRAMs with halos, widened until the top's own
       logic is near 64% of the band's free area in outline B at the final
       layout (48.816 um gave 57.9% at placement)
     - 47.088 um
   * - Outline B width
     - band + cluster column + 2.16 um east margin
     - 235.764 um
   * - Outline A width
     - B's width / 0.92, on the site grid
     - 256.284 um

In outline A the east strip, 8% of A's width, holds only the power grid,
fixed decap and fill cells and the ring wires. In outline B the strip is
gone. West, north and south pins are identical in both outlines; the ring
pins on the east edge, level with the middle channel, move with the edge in
the same order. The pin order is committed in ``flow/sc_top.pins``, written
by ``flow/sc_top/make_pins.py``, and ``make check-pins`` compares the pins of
both final layouts with each other and with that file.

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
