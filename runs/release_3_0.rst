Release 3.0: every level at 909 ps
==================================

Release 3.0 is the 1.10 GHz grade. ``clk`` runs at 909 ps at SS at both
levels, 43 ps less than release 2.0's 952 ps, and every other limit, the RTL
(the freeze at ``f30dd85``), the outlines, the pins and the function stay
those of 2.0. Each SDC sets the period once (``core_period``), and the reset
and ring-to-core bounds follow it. The port budgets stay in picoseconds, so
the cycles of the ports and of the crossings lose the whole 43 ps.

Every build below ran at 8 threads. Figures at placement and global route are
those of the stage reports (``make LEVEL-STAGE-report``: setup at SS and hold
at FF in the functional mode, on placement or global-route parasitics); final
figures without a name are the stage report of the final layout on the
flow's own extraction. Overflow is the router's count of gcell edges over
capacity at the end of global route (``GRT-9010``). The slack classes come
from ``scripts/slack_classes.py``, which sorts the worst path to every
endpoint within 50 ps into the pipeline's classes and splits the worst path
of each class.

Release 2.0 at 909 ps
---------------------

We timed the 2.0 layouts (commit ``b83c5bf``) at 909 ps before changing
anything: sign-off's timing group with ``--only timing`` at each level, flat
timing of both outlines, and the cluster's final layout on its own
extraction.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS
     - Hold at FF
     - What misses
   * - ``sc_cluster``, sign-off
     - -20.7 ps
     - +15.1 ps
     - 17 of 4,253 endpoints, all the adder of cycle 4 into
       ``partial[10]`` to ``partial[12]`` of the eight slots
   * - ``sc_top`` A, sign-off
     - +0.8 ps
     - +15.3 ps
     - the cluster's timing model: shortest period 929 ps (-20.3 ps)
   * - ``sc_top`` B, sign-off
     - -3.9 ps
     - +15.2 ps
     - two inputs of cycle 0 (``req_slot_pos[2]`` into ``band_sel``) and
       the cluster's model as in A
   * - ``sc_top`` A, flat
     - -21.4 ps
     - +14.6 ps
     - the adder of cycle 4 in every cluster, one local-history bit into
       ``u_cluster0`` (cycle 3) and one write into the metadata SRAM
   * - ``sc_top`` B, flat
     - -20.3 ps
     - +13.1 ps
     - the adder of cycle 4 in every cluster

The cluster on its own extraction, worst path to each endpoint within 50 ps,
by class (ps; the launch and capture clocks are the latencies at the two
registers, credit is the clock reconvergence pessimism given back, derates
the share of the 1.05 and 0.95 factors in the path and its clocks, library
the setup or hold time, and the port budget the external delay of a path
from or to a port). Each path's parts add up to its slack within 0.1 ps:

.. list-table::
   :header-rows: 1

   * - Class
     - Missing
     - Within 50 ps
     - Worst (ps)
     - Cells (stages)
     - Wires
     - Launch clock
     - Capture clock
     - Credit
     - Derates
     - Uncertainty
     - Library
     - Port budget
   * - hold
     - 0
     - 1261
     - +15.4
     - 42.1 (3)
     - 2.6
     - 111.8
     - 127.3
     - 0.0
     - 14.3
     - 8.0
     - 5.6
     - none
   * - SRAM read or write
     - 0
     - 56
     - +12.3
     - 765.6 (15)
     - 51.1
     - 164.1
     - 144.2
     - 19.9
     - 64.7
     - 30.0
     - 50.0
     - none
   * - band to cluster (cycles 1 and 3)
     - 0
     - 1
     - +43.5
     - 220.7 (3)
     - 53.6
     - 210.9
     - 197.6
     - 0.0
     - 33.5
     - 30.0
     - 67.9
     - 480.0
   * - cluster's sums, cycle 3
     - 0
     - 3
     - +38.1
     - 764.9 (20)
     - 20.5
     - 211.5
     - 178.8
     - 8.7
     - 56.9
     - 30.0
     - 31.3
     - none
   * - cluster's sums, cycle 4
     - 18
     - 29
     - -20.3
     - 827.0 (34)
     - 12.2
     - 211.3
     - 175.8
     - 8.7
     - 59.3
     - 30.0
     - 33.4
     - none

Flat timing of outline A at SS:

.. list-table::
   :header-rows: 1

   * - Class
     - Missing
     - Within 50 ps
     - Worst (ps)
     - Cells (stages)
     - Wires
     - Launch clock
     - Capture clock
     - Credit
     - Derates
     - Uncertainty
     - Library
     - Port budget
   * - ports
     - 0
     - 14
     - +37.8
     - 341.2 (15)
     - 51.0
     - 328.5
     - 287.4
     - 0.0
     - 49.4
     - 30.0
     - 27.9
     - 380.0
   * - SRAM read or write
     - 1
     - 226
     - -10.4
     - 611.0 (8)
     - 192.0
     - 336.4
     - 284.5
     - 15.4
     - 69.2
     - 30.0
     - 50.0
     - none
   * - band to cluster (cycles 1 and 3)
     - 1
     - 15
     - -21.4
     - 756.0 (10)
     - 79.4
     - 330.2
     - 293.4
     - 7.2
     - 70.9
     - 30.0
     - 35.5
     - none
   * - cluster's sums, cycle 3
     - 0
     - 12
     - +38.1
     - 764.9 (20)
     - 20.5
     - 342.3
     - 295.6
     - 22.6
     - 69.3
     - 30.0
     - 31.3
     - none
   * - cluster's sums, cycle 4
     - 72
     - 116
     - -20.3
     - 827.0 (34)
     - 12.2
     - 318.8
     - 272.0
     - 20.0
     - 69.5
     - 30.0
     - 33.4
     - none
   * - combine's sum (cycle 6)
     - 0
     - 86
     - +16.3
     - 815.2 (20)
     - 17.3
     - 327.1
     - 287.3
     - 26.5
     - 70.3
     - 30.0
     - 16.9
     - none
   * - other band logic
     - 0
     - 11
     - +28.0
     - 669.7 (9)
     - 121.5
     - 329.0
     - 283.9
     - 15.4
     - 68.3
     - 30.0
     - 30.0
     - none

Outline B's flat timing missed only in the sums of cycle 4 (72 endpoints,
the same -20.3 ps); its closest other classes were the combine's sum
(+8.3 ps), the SRAM reads (+12.3 ps) and the ports (+13.8 ps). The
cluster-to-band crossing of cycle 5, the history update of cycle 7 and the
reset and ring bounds had no endpoint within 50 ps in either outline. Hold at
FF met in both (worst +14.6 ps in A and +13.1 ps in B).

The cause in cycle 4 is the clock, not the logic. All but one cell on the
worst path are already SLVT, and the path runs from registers behind the
gates ``u_gate_sum`` and ``u_gate_local`` into ``partial`` behind
``u_gate_partial``. Its launch clock arrived at 211 ps (late) and its capture
clock at 176 ps (early), and the common part of the two clock paths gave back
only 9 ps, because they part at the root's leaf buffers, above the gates.
The band-to-cluster bit (``u_local_hist.s3_word[67]`` to
``u_cluster0/s4_local[59]``) drove its wire with an ``INVx1`` at 178 ps of
slew, which the top's repair had left at 952 ps, and the metadata write went
over 192 ps of wire. Both were the top's own repair to do at 909 ps. Sign-off
of the tops, which reads the clusters through their timing model, saw these
crossings 20 ps better than flat timing, because the model carries no
derate on the cluster's own clock tree.

Attempts
--------

Cluster
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Placed setup / hold
     - Global route setup / hold, overflow
     - SLVT at global route
     - Final setup / hold, SLVT
   * - C1
     - the flow as it stood, with synthesis and every repair at 909 ps
     - -3.3 / +3.0 ps
     - -37.1 / +1.6 ps, 1 edge
     - 30.7%
     - not routed
   * - C2
     - one ``BUFx4`` behind ``u_gate_partial`` (19.0 ps later)
     - -3.3 / +3.0 ps
     - -13.3 / +11.5 ps, 2 edges
     - 29.5%
     - not routed
   * - C3
     - two buffers (41.5 ps later)
     - -3.3 / +3.0 ps
     - -3.4 / +14.2 ps, 1 edge
     - 34.7%
     - +17.0 / +14.4 ps, 23.0%

C1 missed by 37 ps at global route on 25 endpoints of cycle 4, all with the
same cause: launch at 247 ps behind ``u_gate_local``, capture at 189 ps
behind ``u_gate_partial``. Placement sees ideal clocks, so the three
attempts share it. The partial-sum registers launch only into the
``partial`` pins, whose paths kept more than 50 ps at 909 ps, so they can
take the delay. ``flow/cts_post.tcl`` puts a buffer behind each gate that
``CLOCK_DELAY_GATES`` names, ahead of the gate's subtree, before the SRAM
clocks are hung on the tree and before repair. C3's two buffers brought
cycle 4 to -3.4 ps at global route, and its route and ECO stage closed at
+17.0 ps. Sign-off's timing group on C3 read +12.9 ps and +14.2 ps. The ECO
stage returned 2,684 SLVT cells to LVT.

Tops
~~~~

The tops need no change of their own at 909 ps: synthesis and repair aim at
the new period, and the top balances its tree to the cluster's new model. The
three builds differ in the spare sites alone, because each kind's reach is a
tenth of the period and had to be measured again (section Spares below).

.. list-table::
   :header-rows: 1

   * - Build
     - Level
     - Placed setup / hold
     - Global route setup / hold, overflow
     - Final setup / hold, SLVT
     - Flat setup / hold
   * - T1 (2.0's spare sites)
     - cluster (C3)
     - -3.3 / +3.0 ps
     - -3.4 / +14.2 ps, 1 edge
     - +17.0 / +14.4 ps, 23.0%
     -
   * -
     - A
     - +41.0 / +4.8 ps
     - -33.4 / +3.1 ps, 29 edges
     - +15.4 / +17.1 ps, 4.8%
     - +15.4 / +14.4 ps
   * -
     - B
     - +48.0 / +6.9 ps
     - +10.4 / +9.9 ps, 26 edges
     - +30.8 / +10.7 ps, 9.1%
     - +17.0 / +12.0 ps
   * - T2 (sites for T1's reach)
     - cluster
     - -3.4 / +3.2 ps
     - -2.4 / +17.7 ps, 4 edges
     - +15.1 / +15.3 ps, 21.8%
     -
   * -
     - A
     - +54.6 / +4.6 ps
     - -0.5 / +6.0 ps, 10 edges
     - +29.9 / +14.4 ps, 9.8%
     - not run
   * -
     - B
     - +49.3 / +8.2 ps
     - -7.8 / +10.4 ps, 12 edges
     - +15.2 / +10.5 ps, 3.2%
     - not run
   * - T3
     - cluster
     - -2.7 / +3.0 ps
     - -3.9 / +18.2 ps, 2 edges
     - +18.8 / +18.5 ps, 29.1%
     -
   * -
     - A
     - +44.2 / +4.8 ps
     - +2.3 / +16.9 ps, 13 edges
     - +28.6 / +16.4 ps, 9.0%
     - +18.8 / +16.4 ps
   * -
     - B
     - +50.9 / +7.3 ps
     - -51.0 / -62.1 ps, 18 edges
     - +19.4 / +11.0 ps, 6.3%
     - +18.8 / +10.9 ps
   * - T4 (release 3.0)
     - cluster, A
     - as T3
     - as T3
     - as T3
     - as T3
   * -
     - B
     - +50.9 / +7.3 ps
     - +36.6 / +16.6 ps, 27 edges
     - +46.3 / +15.0 ps, 7.9%
     - +18.8 / +15.0 ps

T1's global route in A missed by 33 ps in the combine's sum and the ports,
and its detailed route started with 29 edges over against 2.0's 24. The
count moves by ten edges and more between builds that differ only in the
spare sites, as in release 2.0.

T3's sign-off passed the cluster and outline A, and failed outline B on one
clock pin: ``clkbuf_leaf_2_clk/A`` at 336.8 ps against the 320 ps slew limit
(every other check of B passed). One ``BUFx12`` of B's tree at (32.4,
274.9) um fed three buffers in the band at 174, 204 and 410 um over 509 um
of routed wire, and the tree builder had balanced the rest of B's tree to
that slow branch: the subtree below it arrived about 86 ps later than it
would with a sharp edge. That is why T3's outline B read -51.0 ps setup and
-62.1 ps hold at global route on the crossings to ``u_cluster3``, with the
band's registers at 675 ps of clock latency. A buffer halfway to each far
load, tried as an ECO on the routed layout, cut the slew to 77 ps but moved
that subtree 86 ps early against the rest and left setup at -13.0 ps on a
crossing into ``u_cluster0``, so the tree itself had to change. T4 builds
B's tree with no cell driving another more than 80 um away
(``CTS_BUF_DISTANCE``): 338 buffers against 312, the largest clock slew
192 ps (the ring clock's root), the registers' mean clock arrival 418 ps
against 598 ps, and setup and hold with 46.3 and 15.0 ps. Its global route
ended with 27 edges over, above 2.0's 20. T4 is the release; A and the
cluster are T3's layouts, unchanged.

Slack classes at 3.0
--------------------

The release layouts (T3 for the cluster and A, T4 for B) have no endpoint
that misses, on the flow's own extraction or in flat timing. The cluster on
its own extraction:

.. list-table::
   :header-rows: 1

   * - Class
     - Missing
     - Within 50 ps
     - Worst (ps)
     - Cells (stages)
     - Wires
     - Launch clock
     - Capture clock
     - Credit
     - Derates
     - Uncertainty
     - Library
     - Port budget
   * - hold
     - 0
     - 1231
     - +18.5
     - 50.7 (1)
     - 0.4
     - 116.1
     - 142.1
     - 5.2
     - 15.6
     - 8.0
     - 3.8
     - none
   * - SRAM read or write
     - 0
     - 1
     - +48.1
     - 773.1 (15)
     - 30.2
     - 190.1
     - 183.1
     - 9.0
     - 67.3
     - 30.0
     - 29.7
     - none
   * - cluster's sums, cycle 3
     - 0
     - 4
     - +36.2
     - 795.1 (23)
     - 10.5
     - 204.1
     - 187.5
     - 9.0
     - 57.9
     - 30.0
     - 29.7
     - none
   * - cluster's sums, cycle 4
     - 0
     - 26
     - +18.8
     - 832.5 (34)
     - 12.3
     - 211.9
     - 216.8
     - 9.0
     - 61.7
     - 30.0
     - 29.3
     - none

Flat timing of outline A at SS:

.. list-table::
   :header-rows: 1

   * - Class
     - Missing
     - Within 50 ps
     - Worst (ps)
     - Cells (stages)
     - Wires
     - Launch clock
     - Capture clock
     - Credit
     - Derates
     - Uncertainty
     - Library
     - Port budget
   * - ports
     - 0
     - 2
     - +37.9
     - 248.4 (8)
     - 4.5
     - 420.0
     - 373.7
     - 0.0
     - 51.7
     - 30.0
     - 22.0
     - 520.0
   * - SRAM read or write
     - 0
     - 5
     - +41.2
     - 639.2 (19)
     - 85.5
     - 407.8
     - 336.3
     - 8.4
     - 71.6
     - 30.0
     - 50.0
     - none
   * - cluster's sums, cycle 3
     - 0
     - 16
     - +36.1
     - 795.1 (23)
     - 10.5
     - 339.1
     - 308.8
     - 22.7
     - 70.8
     - 30.0
     - 29.7
     - none
   * - cluster's sums, cycle 4
     - 0
     - 104
     - +18.8
     - 832.5 (34)
     - 12.3
     - 346.9
     - 338.1
     - 22.7
     - 74.5
     - 30.0
     - 29.3
     - none
   * - combine's sum (cycle 6)
     - 0
     - 13
     - +28.6
     - 775.8 (18)
     - 9.9
     - 434.3
     - 376.5
     - 37.0
     - 77.9
     - 30.0
     - 43.8
     - none

Flat timing of outline B at SS:

.. list-table::
   :header-rows: 1

   * - Class
     - Missing
     - Within 50 ps
     - Worst (ps)
     - Cells (stages)
     - Wires
     - Launch clock
     - Capture clock
     - Credit
     - Derates
     - Uncertainty
     - Library
     - Port budget
   * - ports
     - 0
     - 1
     - +47.5
     - 221.8 (7)
     - 6.1
     - 417.7
     - 368.0
     - 0.0
     - 50.1
     - 30.0
     - 34.0
     - 520.0
   * - SRAM read or write
     - 0
     - 4
     - +48.1
     - 773.1 (15)
     - 30.2
     - 356.7
     - 332.4
     - 26.4
     - 83.1
     - 30.0
     - 29.7
     - none
   * - cluster's sums, cycle 3
     - 0
     - 16
     - +36.2
     - 795.1 (23)
     - 10.5
     - 370.8
     - 336.8
     - 26.4
     - 73.7
     - 30.0
     - 29.7
     - none
   * - cluster's sums, cycle 4
     - 0
     - 104
     - +18.8
     - 832.5 (34)
     - 12.3
     - 396.4
     - 381.4
     - 28.9
     - 79.2
     - 30.0
     - 29.3
     - none
   * - combine's sum (cycle 6)
     - 0
     - 2
     - +46.4
     - 795.2 (19)
     - 2.4
     - 417.4
     - 366.0
     - 36.7
     - 77.1
     - 30.0
     - 20.3
     - none

Hold at FF, flat: +16.4 ps in A and +15.0 ps in B, worst of every endpoint.
Cycle 4 now closes at +18.8 ps in every view, with the partial-sum
registers' capture clock level with the launch (212 and 217 ps in the
cluster alone). The band-to-cluster crossings of cycles 1 and 3, the
cluster-to-band crossing of cycle 5, the history update of cycle 7 and the
reset and ring bounds keep more than 50 ps in both outlines.

The partial-sum registers are the cluster's latest clock sinks now, so the
cluster's model gives a longest clock-tree path 23 ps longer at SS (232 ps
against 209 at the smallest slew). The top's tree is balanced against it,
and outline A's registers arrive at 420 ps on average against 329 ps in 2.0.
Outline B's, with its new tree, arrive at 418 ps against 482 ps in 2.0.

Spares
------

Each kind's reach is the distance at which a routed detour through one input
of the kind costs a tenth of the period, so at 909 ps the budget is 90.9 ps,
4.3 ps less than at 952 ps. make LEVEL-spare-reach measured it again:

.. list-table::
   :header-rows: 1

   * - Kind
     - T1 cluster / A / B (um)
     - T2 cluster / A / B (um)
     - Listed (um)
     - Release cluster / A / B (um)
   * - NAND2
     - 22.3 / 19.6 / 19.0
     - 22.7 / 18.7 / 20.0
     - 18
     - 23.7 / 19.2 / 20.5
   * - NOR2
     - 28.2 / 22.5 / 24.1
     - 26.0 / 22.1 / 21.3
     - 21
     - 29.0 / 23.0 / 23.9
   * - INV
     - 32.4 / 27.6 / 29.5
     - 34.2 / 31.0 / 27.7
     - 27
     - 37.9 / 29.1 / 28.0
   * - AOI22
     - 23.2 / 21.8 / 20.6
     - 22.4 / 20.4 / 20.9
     - 20
     - 23.5 / 21.4 / 20.8
   * - OAI22
     - 24.2 / 21.7 / 20.7
     - 22.6 / 20.5 / 21.3
     - 20
     - 23.4 / 21.1 / 20.7
   * - AO22
     - 23.2 / 20.8 / 20.7
     - 24.7 / 21.9 / 20.0
     - 20
     - 25.9 / 20.8 / 20.8
   * - XOR2
     - 22.5 / 20.4 / 19.2
     - 21.3 / 19.4 / 20.0
     - 19
     - 21.9 / 20.3 / 19.2
   * - BUF
     - 35.5 / 25.8 / 27.9
     - 30.5 / 25.4 / 25.6
     - 25
     - 34.9 / 26.7 / 27.9

T1 kept 2.0's list (NAND2 20 um and up), and outline B's NAND2 and XOR2
measured 19.0 and 19.2 um. T2 was placed for T1's least figures, with
SPARE_REACH (the flops' reach) at 19 um, which the Makefile's fit of the
metal-change detours gives at 90.9 ps. In T2 outline A's NAND2 measured
18.7 um, within the fit's scatter of T1's 19.6, so the list took the least
figure of both sets. T3 was placed for that list, and every kind measured at
or above its figure at every level, as it did again on T4's outline B, whose
placement is T3's (the last column: T3's cluster and A, T4's B).

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Spare cells (share)
     - Farthest register from a kind (um)
     - Past a kind's own reach
     - Ties
   * - sc_cluster
     - 46
     - 414 (1.81%)
     - 15.1 (NOR2) to 16.2 (NAND2), flop 16.1
     - 0
     - at most 18 inputs, 2.1 um
   * - sc_top A
     - 122
     - 1,098 (1.81%)
     - 14.6 (AO22) to 16.5 (NOR2), flops 15.1 (clk) and 15.2
       (ring_clk)
     - 0
     - at most 18 inputs, 2.1 um
   * - sc_top B
     - 120
     - 1,080 (1.83%)
     - 13.9 (INV) to 15.0 (AOI22), flops 14.4 and 14.6
     - 0
     - at most 18 inputs, 2.1 um

Sign-off
--------

Whole sign-off runs with ``--record`` at 8 threads wrote ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Level
     - Layouts of
     - Verdict
     - Setup / hold (ps)
     - Static drop (worst rail)
   * - ``sc_cluster``
     - ``343b411`` (T3)
     - SIGNOFF PASS, 28 passed
     - +22.7 / +17.2
     - 0.47%
   * - ``sc_top`` A
     - ``343b411`` (T3)
     - SIGNOFF PASS, 29 passed
     - +33.7 / +16.3
     - 1.21%
   * - ``sc_top`` B
     - ``f95e53f`` (T4)
     - SIGNOFF PASS, 29 passed
     - +46.7 / +15.8
     - 1.20%

T3's outline B ran first and failed ``electrical`` alone (section Tops), and
the run on T4 replaced its figures. The cluster's and A's layouts did not
change between ``343b411`` and ``f95e53f``: the rebuild gave the same
``final.odb`` (SHA-256 ``8301998...`` and ``b385fe9...``).

Release run
~~~~~~~~~~~

A clean clone of ``d7232e1`` with an empty ``build/`` built every level with
``make`` in 8 minutes, and every final database and GDS came out
byte-identical to the record runs'. ``make signoff`` there, under the release
bars with ``record`` compared, gave ``sc_cluster`` SIGNOFF PASS (29 passed),
``sc_top`` A SIGNOFF PASS (30 passed) and ``sc_top`` B SIGNOFF PASS (30
passed) in 45 minutes, and then stopped in the project's checks at
``spares-case``: with ten spare groups taken out, the far-register case's
register fell past the logger's cap of 1,000 lines for one message. The
spare report now prints a plain line for each such register
(``0e77da4``, which changes no input of a layout). The clone was brought to
``0e77da4``, the final databases repeated, and every project check of
``make signoff`` passed in 8 minutes: X after reset, equivalence of every
level and layout, scan shift of every level (1,242 and 15,467 flops), the
SLVT (29.15%, 9.03% and 7.87% of logic cells), IR split (at most 1.68% per
rail, cluster and top together) and latency targets, pins, flat timing of
both outlines (all eight sessions each, with the sessions against the views;
worst +18.8 ps setup and +15.0 ps hold), SRAM activity, flow results and the
clock-slew case, floorplans, the spare cases, the timing-model check and its
case, dont-use, abstract pins against 2.0's places, the change case and the
hand-off.

Release 2.0 (sign-off runs at 952 ps on the layouts of ``d1549b5``) against
release 3.0 (the record runs above at 909 ps). Utilization is the stage
report's count, the die less the union of halos and blockages; clock latency
is the mean arrival at the registers at SS and skew their spread, from
``make clock-report-top_a`` and ``clock-report-top_b`` for the tops (flat,
with the clusters as routed netlists) and from the cluster's final stage
report, with sign-off's skew figure (marked \*):

.. list-table::
   :header-rows: 1

   * - Figure
     - cluster 2.0
     - cluster 3.0
     - A 2.0
     - A 3.0
     - B 2.0
     - B 3.0
   * - Period (ps)
     - 952
     - 909
     - 952
     - 909
     - 952
     - 909
   * - Setup SS / FF (ps)
     - +22.3 / +277.9
     - +22.7 / +249.4
     - +43.8 / +244.6
     - +33.7 / +193.5
     - +39.1 / +236.7
     - +46.7 / +198.3
   * - Hold SS / FF (ps)
     - +38.8 / +15.1
     - +42.2 / +17.2
     - +39.3 / +15.3
     - +45.4 / +16.3
     - +36.4 / +15.2
     - +40.6 / +15.8
   * - Flat timing, setup SS / hold FF (ps)
     - n/a
     - n/a
     - +21.6 / +14.6
     - +18.8 / +16.4
     - +22.7 / +13.1
     - +18.8 / +15.0
   * - SLVT share of logic cells
     - 23.45%
     - 29.15%
     - 5.35%
     - 9.03%
     - 7.01%
     - 7.87%
   * - Placed cells
     - 23,169
     - 22,909
     - 58,622
     - 60,817
     - 57,277
     - 58,898
   * - Cell area (um2)
     - 2,823.8
     - 2,781.4
     - 8,403.3
     - 8,576.7
     - 8,283.4
     - 8,394.2
   * - Die area (um2)
     - 18,897.8
     - 18,897.8
     - 114,694.5
     - 114,694.5
     - 105,506.9
     - 105,506.9
   * - Utilization, project's count
     - 61.5%
     - 60.6%
     - 38.5%
     - 39.3%
     - 65.6%
     - 66.5%
   * - Global-route edges over
     - 1
     - 2
     - 24
     - 13
     - 20
     - 27
   * - Wire length (mm)
     - 256.8
     - 260.4
     - 644.8
     - 661.7
     - 629.5
     - 633.2
   * - Clock latency / skew, SS (ps)
     - 210.7 / 29.3*
     - 217.2 / 47.7*
     - 329.1 / 29.1
     - 420.3 / 41.4
     - 481.7 / 15.3
     - 418.2 / 16.0
   * - Static drop, worst rail
     - 0.50%
     - 0.47%
     - 1.17%
     - 1.21%
     - 1.16%
     - 1.20%
   * - Spare share
     - 1.79%
     - 1.81%
     - 1.81%
     - 1.81%
     - 1.82%
     - 1.83%
   * - Farthest register from a free NAND2 (um)
     - 15.0
     - 16.2
     - 15.1
     - 15.6
     - 15.3
     - 14.1
   * - Farthest register from a free NOR2 (um)
     - 15.2
     - 15.1
     - 15.2
     - 16.5
     - 14.9
     - 14.6
   * - Farthest register from a free INV (um)
     - 14.7
     - 16.0
     - 15.7
     - 14.9
     - 15.0
     - 13.9
   * - Farthest register from a free AOI22 (um)
     - 15.6
     - 15.8
     - 15.5
     - 15.8
     - 15.4
     - 15.0
   * - Farthest register from a free OAI22 (um)
     - 15.0
     - 15.6
     - 16.1
     - 15.8
     - 15.6
     - 14.4
   * - Farthest register from a free AO22 (um)
     - 15.1
     - 15.6
     - 15.8
     - 14.6
     - 15.4
     - 14.2
   * - Farthest register from a free XOR2 (um)
     - 14.7
     - 15.6
     - 15.8
     - 15.4
     - 15.2
     - 14.4
   * - Farthest register from a free BUF (um)
     - 15.3
     - 15.8
     - 15.1
     - 15.3
     - 14.8
     - 14.9
   * - Farthest register from a free flop, clk (um)
     - 15.0
     - 16.1
     - 15.7
     - 15.1
     - 15.9
     - 14.4
   * - Farthest register from a free flop, ring_clk (um)
     - n/a
     - n/a
     - 14.7
     - 15.2
     - 15.1
     - 14.6

.. list-table::
   :header-rows: 1

   * - Power (mW, TT, workload)
     - cluster 2.0
     - cluster 3.0
     - A 2.0
     - A 3.0
     - B 2.0
     - B 3.0
   * - internal
     - 33.79
     - 35.39
     - 42.36
     - 44.86
     - 42.67
     - 44.80
   * - switching
     - 2.42
     - 2.65
     - 8.80
     - 9.56
     - 8.71
     - 9.36
   * - leakage
     - 1.50
     - 1.52
     - 1.35
     - 1.39
     - 1.36
     - 1.37
   * - clock
     - 1.14
     - 1.18
     - 4.68
     - 5.28
     - 4.98
     - 5.28
   * - sequential
     - 1.45
     - 1.54
     - 11.34
     - 11.92
     - 11.34
     - 11.90
   * - combinational
     - 2.35
     - 2.69
     - 6.48
     - 7.38
     - 6.41
     - 7.09
   * - macro
     - 49.98
     - 51.36
     - 260.09
     - 268.66
     - 260.08
     - 268.69
   * - total
     - 54.92
     - 56.76
     - 282.60
     - 293.24
     - 282.82
     - 292.96


Power follows the clock rate: the workload runs 4.7% faster at 909 ps, and
the totals rose 3.3% (cluster), 3.8% (A) and 3.6% (B). The bench applies
the period on its own 8 ps grid, so sign-off's workload ran at 912 ps (the
run's bench item says so), and these power figures are about 0.3% low for
909 ps. The cluster's SLVT share
rose from 23.45% to 29.15%, within the 32% limit, because repair reached for
SLVT on the adder of cycle 4 before its clock was moved. The tops' latency
is discussed in section Slack classes at 3.0.

Metal-only change
-----------------

``make change-case`` made the case change of ``tests/cases/metal_change``
on the 3.0 layout of outline A with the stage's reach at 18 um: 8
``BUFx4`` and 4 ``INVx2`` spares (four gates of the patch drive no load in
this layout and are left out), 13 pins moved, 39 nets rerouted, 0 router and
antenna violations, 0 global-route overflow. Three gates stand past 18 um
(18.3, 18.7 and 19.7 um) with more than 419 ps on placement wires. The worst
changed path keeps +86.0 ps setup and +74.4 ps hold on routed wires, and the
result is equal to the patched RTL (by the equivalence checker). Sign-off's
``frozen`` check on it passed 11 of 11 items (``signoff run
tests/cases/metal_change/sc_top.toml --only frozen``).
