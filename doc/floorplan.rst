Floorplan
=========

Both outlines are derived from the first synthesis of each level, cluster
first, and checked against the layouts. Utilization here is standard-cell
area over the core area (the die, at both levels) less the union of the
macros with their 2 um halos and the hard placement blockages, inside the
core, which is how ``make check-floorplan-*`` counts it. Before release 1.2
the check added up the halos one by one, past the core's edge and where they
overlap, which read the 1.1 cluster 4 points and the 1.2 cluster 10 points
too high. The sign-off command reports
its own figure (cells, taps and macros over the whole core), which is higher.

Sizes from the first synthesis
------------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - First estimate
     - Synthesized cells
   * - ``sc_cluster``
     - 60,000
     - 18,997
   * - ``sc_top`` own logic
     - 35,000
     - 46,628

Synthesized cells are sign-off's ``synth_cells`` of the runs that wrote
``runs/signoff.csv`` for release 1.0.
Placed cells, cell area and utilization of the final layouts are in the
README's targets table, which names their runs.

``PERC_INPUTS`` is 80, the top of its range and the value nearest the first
estimate of about 275,000 placed instances. At 64 the cluster synthesized to
16,542 cells and the design placed about 137,000 instances; at 80 each
cluster gets a fifth 64x256 weight SRAM and about 2,500 more cells, and the
top's own logic hardly changes, because only the global-history buses get
wider. The design is about 154,000 placed instances plus 54 SRAMs (README),
so the planned sizes are now 19,000 cells for the cluster and 47,500 for the top's
own logic. No function was added or removed to move that figure.

Cluster
-------

The cluster's outline is set by its SRAMs. Each of the 64x256 weight SRAMs
(33.25 x 46.8 um) has its 521 pins on one edge, so two of them face each
other across a 14 um access channel. Each table's pair of 256x64 counter
banks (16.72 x 42.0 um) faces across a 4.5 um channel. Every SRAM is in R0 or
MY because its M4 pins and supply bars are horizontal. Pairs stand back to
back, 1 um apart: their backs carry no pins, the halos would leave no row
between them anyway, and abutted SRAMs broke the metal spacing rule between
their obstructions on M1 to M4.

The north row holds the two pairs of weight SRAMs and ends at the east edge,
which leaves a strip of 16 um on the west side for the pin logic and the
adder trees. The south row holds the fifth weight SRAM at the west edge, in
MY with its pins facing east, and the three pairs of counter banks at the
east edge. Between them lies a block of logic about 24 um wide, right under
the mouth of the first north channel. The fifth SRAM narrows the channel
between the rows to 10 um wherever it stands. At the west edge that narrow
part lies under the west strip, and the traffic between the north channels
and the west strip crosses no narrow part. In release 1.1 the fifth SRAM
stood next to the west strip with its pins facing west, and the edges over
capacity lay where that traffic crossed the narrow part
(``runs/release_1_2.rst`` has the attempts and the congestion maps).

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
     - the free area that gives 62% to the cells of the release 1.2 layout
       (2,828.8 um2 needs 4,563 um2), within the limit of 18,900 um2 of die
       area, on the site grid
     - 178.956 um
   * - SRAMs and halos
     - five 64x256 (37.25 x 50.8 um with halos) and six 256x64 (20.72 x
       46.0 um), as their union inside the die
     - 14,310 um2
   * - Free area
     - 18,897.8 um2 of die less the SRAMs and halos
     - 4,588 um2
   * - Utilization
     - cells at the final layout, by ``make check-floorplan-cluster``
     - see the README's targets (target 62% +/- 3)

Release 2.0 took the cluster from 186.516 to 178.956 um. Because the SRAMs
and halos block the same area wherever they stand, every micrometre off the
width takes 105.6 um2 of free area, and the only choice is where. The north
row stays anchored at the east edge, so the whole 7.56 um comes out of the
west strip there. In the south row the counter channels gave 4.5 um of it
and the logic block 3 um, which keeps the block under the mouth of the first
north channel. The free area went as follows (``scripts/free_area.py`` on
the floorplan DEFs of releases 1.2 and 2.0):

.. list-table::
   :header-rows: 1

   * - Region
     - 1.2 (um2)
     - 2.0 (um2)
   * - West strip
     - 1,070.4
     - 693.8
   * - Logic block under the first north channel
     - 1,210.8
     - 1,074.7
   * - Counter channels (three)
     - 271.8
     - 67.8
   * - Channel between the rows
     - 1,837.3
     - 1,755.7
   * - North access channels (two)
     - 996.2
     - 996.2
   * - Total
     - 5,386.5
     - 4,588.2

No halo and no north channel is narrower than in 1.2. Between the counter
banks' halos 0.5 um is left, so those channels carry wires and hardly any
cells. Their 141 pins a side are on M4, and at global route the channels'
vertical layers stay within a track of capacity at their mouths.

The placer counts its own utilization at 55% in this outline. At the
placement density of release 1.2 (0.66) it packed the logic beside the
channels' mouths and left 7 gcell edges over at global route. At 0.60 it
spreads the cells over the free rows and leaves one edge, on a horizontal
layer at the north mouth of the first counter channel, one track over. The
19 nets across it run east and west along the top of the counter row
between the logic block and the eastern banks, two of them the SRAM clocks
of the third table's banks, whose buffers stand near x = 73 um. The candidates and their maps are in
``runs/release_2_0.rst``.

All 332 signal pins are on the west edge, on M4 and M6, and the supply pins
are on M6. Up to release 1.2 the pin placer put them where the placed logic
drew them, so each new floorplan came with new places. From release 2.0 the
pins keep the layer, shape and place of release 1.2: ``flow/sc_cluster.pins``
was written from the 1.2 abstract by ``scripts/pin_order_from_lef.py``, the
floorplan step draws every pin from it, and ``make check-abstract-pins``
compares the cluster's abstract with the place list ``flow/sc_cluster.pin_places``.
In front of the fifth SRAM the pins reach the logic over it on M5 and M6,
which the SRAM does not obstruct.

Top
---

The four clusters stand in one column on the east side, ``u_cluster0`` in the
north, in R0 with their pins facing the band. Their y positions are on a
0.192 um grid common to M4 and M6, so their pins land on the top's tracks.
The cluster's height (550 steps of that grid) and the 11.904 um channels
(62 steps) keep every channel the same and below the 12 um limit. Each
channel is under a hard placement blockage. The band along the west edge
holds the top's own logic, the two 64x256 metadata SRAMs at its north and
south ends and the eight 256x32 local-history banks (8.36 x 42.0 um) between
them in one column against the west edge, in MY with their pins facing east.
The west pins are all on M6, which the band SRAMs do not obstruct.

The band is the top's narrow resource. Every bus to the clusters runs north
and south in it, and M7 over a cluster cannot reach the cluster's pins,
because no horizontal layer is free over the cluster to turn east. The
congestion map of the global route shows the band's vertical layers near
their capacity over most of its height, and the clusters' M7 nearly unused.
As four facing pairs the banks took 25 um of the band's width. In one column
they take 12.4 um with halos, and the logic column beside them, which
carries the buses, widened from about 18 to 32 um. Over the column itself the
vertical layers carry few wires, since no pin lies west of it. The buses run
on M3 as well as M5 and M7 (about a quarter of their vertical wire is M3),
and turn east into the clusters on M4 and M6.

Global routing still ends with edges over: 24 in outline A and 20 in B in
release 2.0 (23 and 17 in 1.2), one track over but for one edge two over in
each, on the vertical layers of the band beside the cluster column. Half of
A's lie where the middle channel meets the band (y = 235 to 238.5 um), where
the band's north-south traffic passes the channel's mouth and the nets into
``u_cluster1``'s lowest pins turn east; 8 of the 23 gcells of the router's
report carry a ring or east-strip net. The count moves by ten edges or more
with small changes elsewhere: the same floorplan gave 13 to 28 edges in A and
8 to 25 in B as the cluster's timing views, the M7 grid or a halo changed
(``runs/release_2_0.rst``).
Part of the demand is avoidable: the flops that launch every cluster's buses
also feed the metadata copy at the north end, which draws some of them
there (in outline A of release 2.0, 28 of the 146 registers that feed
``u_cluster3``'s pins stand at y = 350 to 400 um), and their buses run the
band's length twice.
Holding them beside their clusters took outline A to 5 edges but outline B to
27, with 42 ps less setup margin, so it is not used (``runs/release_1_2.rst``).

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
     - band + cluster column (178.956 um) + 2.16 um east margin
     - 228.204 um
   * - Outline A width
     - B's width / 0.92, on the site grid
     - 248.076 um

In outline A the east strip, 8% of A's width, holds the power grid, fixed
decap and fill cells and the ring wires. Its rows level with the middle
channel are kept for the ring pins' port buffers, and the placer puts the
ring stop there as well. East of x = 228.204 um the 2.0 layout holds 270
registers (216 of the ring, 32 of the ring link, 16 of the scheduler's ring
side, 2 of the local history, 2 of the ring reset and 2 spare flops) and 595
other cells (293 buffers and inverters, 286 other logic cells and 16 spare
gates and ties). The plan gives the strip no logic,
and the ring stop stays there for three reasons. The ring stop sits beside the
ring pins, so the wires from those pins stay inside the strip. Filling those rows
with decap in release 1.2 pushed the ring stop into the band's middle and
took global routing from 23 to 52 edges (``runs/release_1_2.rst``), because
the band's vertical tracks are its narrow resource. Outline B, which has no
strip, holds the ring stop in the band. The strip's ring stop is therefore the planned
arrangement of outline A, and the specification says so. In outline B the
ring stop sits in the band. West, north and south pins are identical in both outlines; the ring
pins on the east edge, level with the middle channel, move with the edge in
the same order. The pin order is committed in ``flow/sc_top.pins``, written
by ``flow/sc_top/make_pins.py``, and ``make check-pins`` compares the pins of
both final layouts with each other and with that file. Its offsets are the
requested ones, which pin placement moves onto the layer's tracks (the east
M6 pins by 0.016 um, the south M5 pins by up to 0.034 um). The exact shapes
are in ``flow/sc_top.pin_places``, written from the 1.2 abstracts, and
``make check-abstract-pins`` holds every abstract to them.

Outlines as goals
-----------------

From the RTL freeze on, the outlines above are upper bounds in sign-off:
``die_width_um`` and ``die_height_um`` are goals of ``signoff/sc_cluster.toml``
and, for each outline of the top, of ``signoff/sc_top.outline_a.toml`` and
``signoff/sc_top.outline_b.toml``. A level that grows past its outline then
fails ``goals``, and the floorplan must be derived again here.

Spare cells
-----------

Late functional changes are expected up to tapeout, and the last one a chip
can afford is metal-only: it can use only cells that are already in the base
layers. Every level therefore carries groups of spare cells, named
``spare_gNNN``, spread over its standard-cell area.

The mix follows the logic that late changes are likely to touch: the update
scheduler's control and the combine's compare and threshold adaptation in
the top, the ring's registers, and the cluster's update path. That logic is
mostly two-input gates, inverters and AND-OR terms around registers, with
XOR for compares. ASAP7 has no MUX2, so a multiplexer is an AO22 with one of
the group's inverters on the select. Spares stand in sites of two groups,
named ``spare_gNNN`` with an even number and the next odd one, and each group
has a tie cell of its own:

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Inputs on its tie
   * - even
     - ``SDFHx1`` (RVT) x2, ``AO22x1`` x2, ``INVx2`` x2, ``NAND2x1``,
       ``TIEHIx1``, ``TIELOx1``
     - 18
   * - odd
     - ``NAND2x1``, ``NOR2x1`` x2, ``AOI22x1``, ``OAI22x1``, ``XOR2x1``,
       ``BUFx4`` x2, ``TIELOx1``
     - 18

The gates are LVT because a late change usually lands on a path that was
already closed. The flops are the same scan flop as the design's registers.
The ``TIEHIx1`` is a spare tie for a change that needs a constant one.

Reach
~~~~~

How far a spare can be from the logic it serves is measured on routed
layouts by ``flow/spare_detours.tcl``. It feeds a register's D from its own
QN, once directly and once through a free spare at a chosen distance, routes
and extracts both wirings as the metal-only stage does, and takes the slack
lost between them as the detour. The distance at which a detour costs 10% of
the period (95 ps), which a closed path can usually give up, is the reach.

Each gate kind has a reach of its own (``make LEVEL-spare-reach``, fitted by
``scripts/spare_reach.py --by-kind``). There the register drives one input
of the spare, taken in turn over the samples, and the other inputs are left
open, as in a change, where they come from other logic. The figures of the
release 2.0 final layouts (commit ``d1549b5``), 40 detours a kind and level
(23 for the cluster's AOI22, OAI22 and XOR2, which have one cell a group),
are:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cluster (um)
     - A (um)
     - B (um)
     - ``SPARE_KIND_REACH`` (um)
   * - NAND2
     - 23.1
     - 21.5
     - 21.1
     - 20
   * - NOR2
     - 26.4
     - 24.2
     - 25.7
     - 23
   * - INV
     - 35.8
     - 29.9
     - 32.0
     - 28
   * - AOI22
     - 26.7
     - 22.6
     - 22.6
     - 22
   * - OAI22
     - 27.0
     - 22.4
     - 22.7
     - 22
   * - AO22 (multiplexer)
     - 24.8
     - 22.6
     - 23.2
     - 21
   * - XOR2
     - 25.0
     - 21.0
     - 21.6
     - 20
   * - BUF
     - 32.3
     - 28.2
     - 30.2
     - 27

The table gives release 2.0's figures at 952 ps. The reach is a tenth of
the period, so release 3.0 measured it again at 909 ps (90.9 ps), and the
reach of each kind in the Makefile (``SPARE_KIND_REACH``) is now the least
figure of two sets of 3.0 layouts, rounded down: NAND2 18, XOR2 19, AOI22,
OAI22 and AO22 20, NOR2 21, BUF 25 and INV 27 um. The release layouts reach
every one of them (``runs/release_3_0.rst``). A flop has no detour to time,
since it ends one path and starts another, and the flops take
``SPARE_REACH``, 19 um at 909 ps (20 um at 952 ps). Seeds 2 and 3 moved each
figure by about 1 um.

Up to release 1.2 the detour held every input of the spare on QN. That
loads the register with every input pin and times the slowest input, and
it made the complex kinds look far shorter: 8.2 to 12.5 um for the AOI22
and OAI22, 13.6 to 16.1 um for the AO22 on the 1.2 layouts. With those
figures every register within reach would take about 1,400 sites in outline
A, a third of its cells, against the 2% bound. Held that way the NAND2 reads
17.5 to 18.5 um in the tops (``make LEVEL-spare-detours`` keeps that
measurement), which the metal-only stage's slack checks cover.

Placement
~~~~~~~~~

Sites are placed after global placement and scan stitching, so no chain holds
a spare flop, and fixed at once. Registers are taken where a trial
legalization puts them, because global placement leaves some over macros that
later stages move by up to 100 um. Candidate sites stand every 3 um along the
free rows, with each group on one, two or three rows, so the narrowest fits the
channels between counter banks. The candidate that brings the most registers
within the reach less 4 um (for registers that move in legalization; 15 um
at 909 ps) of a cell of every kind takes a site, until every register is
covered, and a second pass does the same 1 um closer while the spares stay
within 2% of the level's cells. A kind whose own reach is shorter than
``SPARE_REACH`` counts its distances longer by the difference, so one bound
covers every kind; at 909 ps the NAND2 (18 um) is the one such kind. A checkerboard at the pitch that the reach
allows reached the 2% bound on outline A with 200 to 1,700 registers still out
of reach, so there is no grid. ``SPARE_KEEPOUT`` can keep sites off given
boxes; no level has one in release 1.2.

In ``sc_top`` the second flop of a site moves to ``ring_clk`` where that brings
ring registers within reach (``SPARE_CLOCK = clk ring_clk``). Three flops in
outline A and four in B serve all 241 ring registers.

A tie cell holds at most 18 inputs, each within 5 um of its output pin. The
library gives tie cells no load limit, so the bound is ours: it halves the 36
inputs (about 31 fF) that one tie held in release 1.1, and it keeps each tie
net inside its group, so the metal-only stage, which reroutes a group's tie
net whenever it takes one of its cells, reroutes only that group's net.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Spare cells
     - Share of cells
     - Farthest register from a free cell of a kind
     - Registers beyond a kind's own reach
     - Largest tie fanout
   * - ``sc_cluster``
     - 46
     - 414
     - 1.79% of 23,169
     - 15.6 um (AOI22)
     - 0
     - 18
   * - ``sc_top`` A
     - 118
     - 1,062
     - 1.81% of 58,622
     - 16.1 um (OAI22)
     - 0
     - 18
   * - ``sc_top`` B
     - 116
     - 1,044
     - 1.82% of 57,277
     - 15.9 um (core-clock flop)
     - 0
     - 18

The figures are those of ``make LEVEL-spares`` on the release 2.0 layouts
(commit ``d1549b5``, 8 threads). Distances are Manhattan, between cell
centres.

The gates and ties are dont_touch, which keeps every repair and the threshold-voltage
recovery off them. Each group's inputs are held by its ``TIELOx1`` on the
net ``spare_gNNN_zero``, and every output is open.

The spare flops are the exception: their clock pins are on the core clock
before the tree is built, so the tree builder takes them as sinks and
balances them with the registers. A change that uses a spare flop then
needs only its D and Q wiring, and the flop is clocked like its neighbours.
The tree builder refuses a dont_touch sink, so the flops are fixed but not
dont_touch; with D, SI and SE tied and Q open they carry no timing path,
so no repair has a reason to touch them. A flop taken by a metal-only change must join a scan chain, or scan cannot
set or observe it and it becomes an unknown state for the test patterns.
That costs one cut link and three connections (SI from the register ahead,
QN to the next SI, SE onto ``scan_en``), and the scan description and the
patterns are then generated again. The scan checks leave out only spare
flops whose D, SI and SE are still on their tie, so a used flop outside the
chains fails them. The cost to the tree is one sink per flop: the cluster's tree has 1,288
sinks for its 1,242 registers, and the spare flops toggle only their clock
pins. The alternative, a clock pin tied and
moved onto a leaf net in the change, leaves sign-off's ``constrained``
check with registers that have no clock, and leaves the leaf unbalanced.

Sign-off needs no setting for the spares. ``structure`` takes tied inputs
and open outputs as they are, ``equiv`` and ``rtl`` see registers that
drive nothing, and ``lvs`` compares every pin that has a net. The placed
list of each level (instance, cell, x, y, orientation and use) is
``build/LEVEL/spares.csv``, written by ``make LEVEL-spares`` from the final
database together with the share, the farthest register from each kind, the
tie figures and the count of used and free cells of each kind. The check there
fails if a group lost a cell, a spare is not fixed, a free spare has an input
off its tie or clock or an output on a net, a register has no free spare of
some kind, or no free flop on its clock, within the reach, a tie is past its
bounds, or the share is outside 1 to 2%. For a level made by a metal-only change it
reads the change file and the base layout's list too, and fails on a wired
spare that the file does not name, a gate of the file on no spare, and a
spare that moved. The hand-off carries the list.

Power grid
----------

The cluster routes signals and power on M1 to M6 with its supply pins on M6.
The top adds straps on M7 that reach the clusters' M6 pins through V6 arrays
at a cut pitch of 0.078 um, and a mesh on M8 and M9 (M8 to M9 vias at a cut
pitch of 0.114 um). In the band, M6 straps sit between the west pins to join
the band's vertical M5 straps to the M7 straps.
