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
     - cells at the final layout, by ``make check-floorplan-cluster``
     - see the README's targets (target 62% +/- 3)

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
the group's inverters on the select. Each group holds 17 cells:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``NAND2x1``, ``NOR2x1`` (LVT)
     - 2 each
     - enables, qualifiers, decode terms
   * - ``INVx2`` (LVT)
     - 2
     - polarity, mux select
   * - ``AOI22x1``, ``OAI22x1`` (LVT)
     - 1 each
     - two-term conditions
   * - ``AO22x1`` (LVT)
     - 2
     - 2:1 multiplexers
   * - ``XOR2x1`` (LVT)
     - 1
     - compares, parity
   * - ``BUFx4`` (LVT)
     - 2
     - driving a long ECO net
   * - ``SDFHx1`` (RVT)
     - 2
     - state bits, pipeline fixes
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - tie for the group's inputs, and a spare tie

Each ``TIELOx1`` holds the group's 36 inputs, about 30 fF of pins and wire.
Neither the library nor the constraints limit a tie cell's load, so this is
not checked.

The gates are LVT because a late change usually lands on a path that was
already closed. The flops are the same scan flop as the design's registers.

How far a spare can be from the logic it serves follows from the period.
``scripts/spare_reach.py`` prices a path from a register's clock pin through
a wire of length L to a spare NAND2 and through another wire of length L to
the capturing register, with the slow Liberty's delays at 20 ps input slew
and the platform's mean signal RC. With the whole cycle such a path reaches
225 um each way. A detour that costs at most 10% of the period (95 ps),
which a closed path can usually give up (only 6.6% of the cluster's
register endpoints and 6.3% of outline A's have less slack than that), is
29 um each way by the model. Timing real detours in the final layouts (a
register wired through its nearest spare NAND2 to its load) gave 62, 90 and
130 ps for legs of 15, 22 and 35 um, 10 to 20% more than the model, because
a slow register output raises the gate's delay. Measured, 10% of the period
allows about 23 um each way. The groups were placed with
``SPARE_REACH`` = 36 um, taken from a first version of the model that left
out the gate's own delay; the README lists this.

The grid pitch must stay below the reach, and the count sets it: a 20 um
grid gives about 1.5% of each level's cells, within the 1 to 2% that a
block of this kind reserves. A group goes on every grid point with a free
pair of rows within half a pitch, then more groups go next to any register
that global placement left farther than ``SPARE_REACH`` from a group. Each
group stands on two adjacent rows, about 5 um wide, so it also fits the
access channels between SRAMs. Groups keep out of the gcells whose global
routing was over capacity, grown by 3 um (``flow/*/spare_keepout.txt``,
written by ``scripts/congestion_keepout.py`` from the congestion reports of
the layouts before the spares). The edges over capacity moved with the
spares, and a few groups now stand within 3 um of one.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Spare cells
     - Share of cells
     - Farthest register from a group
   * - ``sc_cluster``
     - 21
     - 357
     - 1.52% of 23,487
     - 43.1 um (``s3_sel[16]``)
   * - ``sc_top`` A
     - 58
     - 986
     - 1.62% of 60,760
     - 22.4 um
   * - ``sc_top`` B
     - 53
     - 901
     - 1.53% of 58,967
     - 22.4 um

The figures are those of ``make LEVEL-spares`` on the layouts signed off
for release 1.0 (see the README). The cluster's farthest register sits in
the one-micrometre rows along the south edge, under the counter banks,
where no pair of rows has room for a group within 36 um; wiring it through
its nearest group measured 132 ps of detour, 14% of the period. In the tops
every register is within 22.4 um of a group, and the farthest one measured
90 ps (9.5%).

The groups are placed after global placement, after the scan chains are
stitched, so no chain holds a spare flop. They are fixed at once. The gates
and ties are dont_touch, which keeps every repair and the threshold-voltage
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
chains fails them. The spare flops are all on the core clock; a change to
the ring's registers that needs a flop moves a spare's clock pin onto a
``ring_clk`` leaf net, which leaves that flop unbalanced against the ring's
tree, harmless at the ring's 8 ns period. The cost to the tree is one sink
per flop: the cluster's tree has 1,284 sinks for its 1,242 registers, and
the spare flops toggle only their clock pins. The alternative, a clock pin tied and
moved onto a leaf net in the change, leaves sign-off's ``constrained``
check with registers that have no clock, and leaves the leaf unbalanced.

Sign-off needs no setting for the spares. ``structure`` takes tied inputs
and open outputs as they are, ``equiv`` and ``rtl`` see registers that
drive nothing, and ``lvs`` compares every pin that has a net. The placed
list of each level (instance, cell, x, y, orientation and use) is
``build/LEVEL/spares.csv``, written by ``make LEVEL-spares`` from the final
database together with the share, the farthest register and the count of
used and free cells of each kind; the check there fails if a group lost a
cell, a spare is not fixed, or a free spare has an input off its tie or
clock or an output on a net. For a level made by a metal-only change it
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
