Release 1.2: new base layers from the 1.1 RTL
=============================================

Release 1.2 builds every level again from the RTL at the freeze of
``f30dd85``: the cluster (its RTL is release 1.0's) and both outlines of
``sc_top``, which release 1.1 had made in metal on the 1.0 layouts. The
outlines, the pin order and every pin of the tops stay as in 1.1. The base
layers change in four ways, each at a cause that release 1.1 left open:

- one dont-use list, applied in synthesis and in every layout session that
  chooses or sizes cells;
- a new cluster floorplan and a new arrangement of the top's band SRAMs,
  judged at global route with congestion maps;
- spare sites placed within the reach that routed detours measured, with a
  spare flop on ``ring_clk`` and tie cells with a fanout bound;
- the metal-only stage takes a later change as a patch with its own sign-off
  configuration, shown with a case change on outline A.

All builds below ran at 8 threads unless a row says otherwise. Figures at
global route are those of ``make LEVEL-groute-report`` (SS setup and FF hold
on global-route parasitics, functional and shift modes together) and of the
router's log, whose "edges over" are the gcell edges one or more tracks
over capacity at the end of the stage.

Dont-use list
-------------

In release 1.1 the setup repair that runs after detailed placement (the
stock detail-place step, which sets no dont-use cells, sources our hook) chose
fractional-drive cells that synthesis is barred from: 4,778 in the cluster,
12,986 in outline A and 11,933 in B, and it resized 422 of the cluster's
scan flops away from the scan swap's cells, 102 of them to ``SDFHx4``. The
list now stands in ``flow/dont_use.txt`` with a reason for each class, and
``flow/dont_use.tcl`` applies it in the floorplan step and in every hook and
script of ours that chooses or sizes cells. ``make check-dont-use`` reads
each level's final DEF and fails on any cell of the list other than the scan
flops the swap placed, the spare flops and the RTL's clock gates.

Built on the 1.1 cluster floorplan at 3 threads, the list cost the cluster
setup: 31.2 ps at the final report became 1.3 ps, area rose by 2.4%, and
hold improved. Most of the loss came from the fractional drives (a variant
with the scan flops free ended at 5.8 ps). The new cluster floorplan below
gave that back.

Cluster floorplan
-----------------

``runs/cluster_1_1_congestion.png`` is the congestion map of the 1.1
cluster at global route (``make cluster-congestion-map``). Its horizontal
layers stand at their capacity in the channel between the SRAM rows from
x = 21 to 114 um, where the fifth weight SRAM narrows the channel to 10 um,
and its vertical layers are full in the two north access channels, where
the pins of 1,042 SRAM pins a channel turn towards the middle channel. Four
of the six edges over lie in the middle channel, two at the mouth and in the
channel of the second north pair.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Edges over
     - Setup SS (ps)
     - Hold FF (ps)
     - Cells
     - Result
   * - 1.1 layout
     - 6
     - -6.6
     - 17.5
     - 23,470
     - signed off in 1.0 and 1.1
   * - C1: the fifth SRAM at the east end of the south row, with an 8 um
       channel of its own
     - 16
     - -17.7
     - 17.5
     - 24,005
     - the hot spots moved into the first north channel, along the pin edge
       of weight SRAM 0 (x = 57 um, y = 57 to 97 um); not kept
   * - C2: pairs back to back, north channels 12 to 14 um, counter pairs back
       to back, the fifth SRAM where it was
     - 8
     - +15.6
     - 12.7
     - 23,057
     - better timing, edges at the corner of the fifth SRAM and the mouths
   * - C3: C2 with the fifth SRAM at the west edge in MY, pins east, and a
       block of logic between it and the counters
     - 2
     - +25.2
     - 18.5
     - 22,777
     - kept; detailed routing left 6 spacing violations between abutted
       SRAM backs, cured by 1 um between backs (3 edges, +25.6 ps, 16.5 ps,
       0 violations)
   * - C4: C3 with 15 um north channels
     - 3
     - +18.2
     - 12.0
     - 22,717
     - not kept

C1 to C4 ran on the flow of commit ``a8d09ba`` (1.1's dont-use handling, 1.1
spares). C3 is the 1.2 floorplan. In the 1.2 flow, with the dont-use list and
the new spares, it gives 2 edges at the end of the stage (first route 23,091
tracks over on 10,000 edges, against 35,708 on 15,414 in 1.1), setup
+23.2 ps and hold +15.8 ps at global route, and +34.3 ps and +14.8 ps after
the ECO stage. ``runs/cluster_1_2_congestion.png`` shows the middle channel
below capacity along its whole length. The two edges left lie at the lower
corners of the two north channels' pin edges (x = 56.4 and 137.9 um,
y = 57.0 um), one track over on a vertical layer, where the channels' wires
meet the middle channel. Three attempts at the cause leave them, so they
stay in ``signoff/pending``.

Top floorplan
-------------

``runs/top_a_1_1_congestion.png`` (the 1.1 base layout of outline A) and
``runs/top_a_1_2_congestion.png`` show the same picture: the band's vertical
layers are near their capacity over most of its height, and M7 over the
clusters is nearly unused, because no horizontal layer is free over a cluster
to turn a wire east to its pins. The band's width is set by the frozen
outline. The attempts change what stands in it.

.. list-table::
   :header-rows: 1

   * - Attempt (outline A)
     - Edges over
     - Setup SS (ps)
     - Hold FF (ps)
     - Cells
     - Result
   * - T0: the 1.1 arrangement (four facing pairs of local-history banks) in
       the 1.2 flow
     - 33
     - +3.0
     - -4.7
     - 61,098
     - reference for the rows below
   * - T1: a 6 um bus column between the band and the clusters, kept free of
       cells by the clusters' halos (5 threads, 1.1 flow)
     - 58
     - +11.0
     - 13.6
     - 58,827
     - the cells it displaced crowded the band's middle; not kept
   * - T2: the eight banks in one column against the west edge
     - 23
     - -4.1
     - 17.4
     - 58,758
     - kept; outline B 17 edges, +41.3 ps, 15.0 ps
   * - T3: the bank column in the middle of the band, at x = 14 um
     - 12
     - -63.2
     - -37.4
     - 60,187
     - the tree's mean register latency grew from 442.8 to 506.8 ps, out of
       balance with the clusters; not kept
   * - T3 at x = 22 um
     - 99
     - -43.5
     - 14.9
     - 57,925
     - the logic beside the clusters' pins too narrow; not kept
   * - T4: T2 with each cluster's band flops (``band_*[k]``) held by a
       region 3 um wide beside the cluster, over its height
     - 5
     - -19.4
     - 5.4
     - 58,250
     - final +23.7/+17.0 ps; outline B 27 edges and final setup +17.3 ps
       (T2: 17 edges, +59.3 ps); not kept

T1 showed that keeping cells off the clusters' pins only moves them into the
band. T2 widens the logic column from about 18 to 32 um. The map of T2 shows
the column over the banks nearly empty on the vertical layers (0.00 to 0.14
of capacity over x = 2.5 to 7.5 um, 0.72 to 0.96 over the logic column at
y = 150 to 300 um), because no pin lies west of it. T3 put the column where
wires could pass over it (``runs/top_a_bank_column_middle_congestion.png``)
and halved the edges, but broke the clock tree's balance with the clusters.

The review of the 1.2 layouts found the flops that launch each cluster's
buses all placed at the north end, beside the metadata copy that they also
feed, so the buses of the southern clusters run the band's length twice
(a ``u_cluster3`` bit of ``band_row`` travels about 620 um between pins 55 um
apart). T4 holds them level with their cluster. The placer keeps every other
cell out of a region, so the region must be narrow. Outline A fell to 5
edges, but outline B rose to 27 and lost 42 ps of setup margin, which
sign-off's reading of long wires (up to 27 ps below the flow's) does not
leave. T2 is the 1.2 floorplan of both outlines. Its edges stay in
``signoff/pending`` with the cause: the band's vertical tracks, fixed by the
outline, and the metadata copy that draws every cluster's band flops north.

Outline A's east strip
~~~~~~~~~~~~~~~~~~~~~~

The plan gives outline A's east strip the grid, decap and the ring wires, and
no logic. The strip's rows level with the middle channel are kept free for
the ring pins' port buffers, and the placer fills them with the ring stop:
265 registers (204 of the 241 on ``ring_clk``, the rest the ring link, the
status counters and the core reset synchronizer), 753 buffers and inverters
and 334 other cells in the 1.2 layout. Filling those rows with decap except a
4.32 um column at the edge left 54 registers and 51 other cells there (on T2:
52 edges at global route, final +43.5/+16.1 ps; on T4: 107 edges), because
the ring stop's thousand cells then crowd the band's middle. The strip keeps
the ring stop in outline A, and the README lists this.

Spares
------

The reach was measured again on routed layouts (``flow/spare_detours.tcl``):
397 detours through a free spare NAND2 on the 1.1 layouts fit 31 ps plus
3.1 ps per um, and a tenth of the period is reached at 20.3 um (21.2 um in
the 1.2 cluster, 19.0 um in outline A). The sites are placed where they bring
registers within 18 um of a cell of every kind.

.. list-table::
   :header-rows: 1

   * - Level
     - Spare cells (share)
     - Farthest register from a kind, 1.1
     - Farthest register from a kind, 1.2
     - Largest tie fanout, 1.1 / 1.2
   * - ``sc_cluster``
     - 414 (1.80%)
     - 43.1 um
     - 17.4 um (AOI22)
     - 36 / 18
   * - ``sc_top`` A
     - 1,062 (1.81%)
     - 22.4 um
     - 17.6 um (AOI22), ``ring_clk`` flop 16.5 um
     - 36 / 18
   * - ``sc_top`` B
     - 1,044 (1.80%)
     - 22.4 um
     - 18.0 um (``ring_clk`` flop)
     - 36 / 18

Metal-only change on the new base
---------------------------------

The case change of ``tests/cases/metal_change`` moves the threshold bucket
from block bits [7:4] to [11:8], as a patch of the RTL and the testbench
model, a change file and a sign-off configuration with a ``[frozen]`` table
against the 1.2 layout of outline A. ``make change-case`` applies the patch
to a copy, synthesizes it, makes the change in metal and proves the changed
layout equal to the patched RTL; ``equivalence-change-case`` shows the base
layout not equal to it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Spares used
     - 6 ``BUFx4``, 3 ``INVx2`` (7 gates left out: outline A needs one
       polarity of them)
   * - Farthest gate from its loads and inputs
     - 18.1 um
   * - Worst changed path, routed
     - setup +126.0 ps at SS, hold +105.8 ps at FF
   * - Nets routed again, router and antenna violations
     - 31, 0 and 0
   * - ``frozen`` (``signoff run tests/cases/metal_change/sc_top.toml
       --only frozen``)
     - PASS, 11 of 11 items; cells added, removed, resized, moved 0
   * - Final report of the changed layout
     - setup +26.3 ps, hold +15.1 ps, as the base

``runs/top_a_1_2_change_case.png`` shows the used spares (red), the cells
whose pins moved (blue) and the new wires. ``make metal-eco-case`` shows the
stage stopping on each of its nine faults on the 1.2 base, among them V5 (an
XOR2 whose inputs lie 68.7 um apart) and V9 (a failed run's report ends with
the failing step), and a second change on the case's result passing with its
spare report (V4). The changed layout's spare report lists 372 register and
kind pairs farther than 20 um from a free spare after the change (the
change used the buffers near the R1 registers); it warns and does not fail
on a changed layout.

Sign-off
--------

Whole runs with ``--record`` on the layouts of commit ``22754ea`` (8
threads), which wrote the levels' rows of ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup / hold (ps)
     - Static drop, worst rail
   * - ``sc_cluster``
     - SIGNOFF PASS, 28 passed
     - +35.1 / +14.7
     - 0.41%
   * - ``sc_top`` A
     - SIGNOFF FAIL: 28 passed, ``routing`` ended in an error (see below)
     - +29.2 / +15.4
     - 1.33%
   * - ``sc_top`` B
     - SIGNOFF PASS, 29 passed
     - +54.0 / +16.4
     - 1.35%

Outline A's record run ended with its routing rules check killed by the
machine running out of memory (``openroad exited with -9``) while outline
B's run stood beside it; B's run was stopped and started again alone.
``--only routing`` on the same layout of A then passed (6 of 6 items, 637 s), and
the release run below judged every check of A.

Release run
~~~~~~~~~~~

A clean clone of commit ``06616e7`` with an empty ``build/`` built every
level with ``make`` at 8 threads, and every final database and GDS came out
byte-identical to those of the record runs. The clone was brought to commit
``fb31fab``, which adds the record and changes no input of a layout, and
``make signoff`` ran there under the release bars, ``record`` compared with
``runs/signoff.csv``: ``sc_cluster`` SIGNOFF PASS (29 passed), ``sc_top`` A
SIGNOFF PASS (30 passed), ``sc_top`` B SIGNOFF PASS (30 passed). Before its
last step the clone was brought to ``50dfe2b``, which drops release 1.1's
change file from the hand-off's inputs. Every other step passed: X after
reset, equivalence of every level and layout, scan shift of every level, the
SLVT, IR split (at most 1.76% per rail, cluster and top together) and
latency targets, pins, flat timing of both outlines (all eight sessions
each; worst +27.9 ps setup and +15.1 ps hold), SRAM activity, flow results,
floorplans (the cluster's utilization open as listed), the spare cases, the
timing-model check and its case, the dont-use check, the abstract pins, the
case change and ``make handoff``, in 3,020 s.

Before and after
----------------

Release 1.1's figures are those of its record runs (layouts of commit
``6e717af``); the overflow, the fractional-drive cells and the spare figures
of 1.1 are those of its layouts as ``runs/release_1_1.rst`` and the review
give them.

.. list-table::
   :header-rows: 1

   * - Figure
     - cluster 1.1
     - cluster 1.2
     - A 1.1
     - A 1.2
     - B 1.1
     - B 1.2
   * - Global-route edges over
     - 6
     - 2
     - 21
     - 23
     - 23
     - 17
   * - Setup SS / FF (ps)
     - +37.7 / +272.2
     - +35.1 / +299.0
     - +39.6 / +226.9
     - +29.2 / +224.7
     - +54.6 / +250.1
     - +54.0 / +233.7
   * - Hold SS / FF (ps)
     - +38.4 / +10.9
     - +38.2 / +14.7
     - +35.6 / +16.0
     - +38.0 / +15.4
     - +41.8 / +15.4
     - +40.4 / +16.4
   * - Flat timing, setup / hold (ps)
     - n/a
     - n/a
     - +31.2 / +12.0
     - +27.9 / +15.1
     - +31.2 / +12.0
     - +34.3 / +16.3
   * - Placed cells
     - 23,487
     - 23,025
     - 60,760
     - 58,760
     - 58,967
     - 57,991
   * - Fractional-drive cells
     - 4,778
     - 0
     - 12,986
     - 0
     - 11,933
     - 0
   * - Spare share
     - 1.52%
     - 1.80%
     - 1.62%
     - 1.81%
     - 1.53%
     - 1.80%
   * - Farthest register from a spare kind
     - 43.1 um (a group)
     - 17.4 um (AOI22)
     - 22.4 um (a group)
     - 17.6 um (AOI22)
     - 22.4 um (a group)
     - 18.0 um (ring flop)
   * - Largest tie fanout
     - 36
     - 18
     - 36
     - 18
     - 36
     - 18
   * - Wire length (mm)
     - 271.0
     - 245.9
     - 653.8
     - 633.3
     - 632.8
     - 626.8
   * - Static drop, worst rail
     - 0.71%
     - 0.41%
     - 1.34%
     - 1.33%
     - 1.36%
     - 1.35%
   * - Power on the workload (mW)
     - 55.12
     - 54.88
     - 283.71
     - 283.02
     - 283.53
     - 282.45

.. list-table::
   :header-rows: 1

   * - Power (mW, TT, workload)
     - cluster
     - top A
     - top B
   * - internal
     - 33.76
     - 42.98
     - 42.56
   * - switching
     - 2.41
     - 8.78
     - 8.64
   * - leakage
     - 1.50
     - 1.36
     - 1.34
   * - clock
     - 1.10
     - 5.05
     - 4.79
   * - sequential
     - 1.46
     - 11.32
     - 11.28
   * - combinational
     - 2.34
     - 6.78
     - 6.46
   * - macro
     - 49.98
     - 259.88
     - 259.91
   * - total
     - 54.88
     - 283.02
     - 282.45

The first table's timing is sign-off's (functional mode; the shift mode's
hold is the same and its setup larger); flat timing is
``make flat-timing-top_a flat-timing-top_b`` on the same layouts. The
fractional-drive cells of 1.1 were counted by ``make check-dont-use`` on the
1.1 layouts. Power is sign-off's at TT on the workload, the tops' with their
four clusters, and the SRAMs' power rests on their typical-only views. In the
second table clock, sequential, combinational and macro add up to the total;
internal, switching and leakage are sign-off's other split and add up to
less (37.7 mW of the cluster's 54.9 mW).
