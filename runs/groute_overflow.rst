Global-route overflow: cause and further attempts
=================================================

Global routing of every level ends with a few gcell edges one track over the
capacity left after the layer reserves (cluster 8, outline A 23, outline B
10), all with free tracks, and detailed routing ends with no violation. The
runs below looked for the cause at each level and tried four more changes.
None reached zero without a worse layout, so the signed-off layouts stay as
they are and the miss stands in ``signoff/pending``.

All runs started from the flow at commit ``598be35``, in folders of their
own, most at 3 or 4 threads. Up to global routing the flow gave the same
figures at 4 threads as at 8 (the top's edges over at each step: 18, 34, 88,
32, 23 in both), so the global-route counts below compare directly. From
detailed routing on, the result depends on the thread count: the unchanged
cluster flow at 3, 4 or 6 threads gave the layout that the first change
below gives at 8. Final figures are therefore quoted only from 8-thread
runs.

Cluster
-------

Every edge over lies in the channel between the SRAM rows, just where the
first north pair's access channel (x = 57.8 to 69.8 um) opens into it, or at
the pin edges of that pair's two SRAMs. West of the opening the fifth weight
SRAM narrows the channel to 10 um of M2 and M4 (y = 47.8 to 57.8 um). All
the weight traffic between the west strip and the north row crosses here,
for example::

    _05145_: AO33x2_ASAP7_75t_SL/Y(22,55) BUFx2_ASAP7_75t_SL/A(84,55)
    _01727_: fakeram7_64x256/rd_out[228](152,58) ... MAJx2_ASAP7_75t_SL/A(50,55)

and the placer puts the drivers and repeaters of these nets in the same
channel, at y = 55 um. The incremental reroute after the stage's timing
repair left 1 edge; the full route after the repairs, which the flow runs
since the resize, left 8. A full route with 100 rounds stops after 27 with
7, so more rounds do not help.

.. list-table::
   :header-rows: 1

   * - Change to the cluster's flow
     - Edges over, first route
     - Edges over, end of stage
     - Setup at global route (ps)
   * - none (signed-off layout)
     - 2
     - 8
     - +27.3
   * - no full route after the repairs
     - 2
     - 1
     - +27.3
   * - soft placement blockage over the channel above the fifth SRAM
     - 12
     - 4
     - +15.3
   * - placer's routability target 0.9 (0.8)
     - 11 (9)
     - 3 (2)
     - +10.1 (+10.3)
   * - both SRAM rows moved to the die's edges (channel 1.9 um taller)
     - 3
     - 9
     - +23.8

A hard blockage over the channel failed the placement check, because the
tap cells lie under it. Dropping the full route gave the best cluster: 1
edge, final setup +28.9 ps and hold +20.1 ps, and a whole sign-off run on it
passed (setup +30.1 ps, hold +19.6 ps). Its timing views differ from the
signed-off cluster's by up to 30 ps at a few inputs, and the tops built on
them at 8 threads came out worse:

- Outline A: 24 edges at the end of the stage, setup +15.9 ps, and the ECO
  stage's incremental route left two end-of-line violations on M2 at the pin
  of one flop. Routing that flop's five nets again from scratch, twice, left
  the same two.
- Outline B: 23 edges, 61,960 cells instead of 56,909, setup +48.2 ps. The
  ECO stage's hold repair added 4,308 buffers for 126 endpoints that stood
  between 11 and 20 ps, under its 20 ps margin.

The change was taken back, and every level was built again from the
signed-off flow.

Top
---

The edges over lie on M3, M5 and M7 at x = 19 to 47 um, inside the band.
The vertical buses between the top's logic and the four clusters run in the
logic column east of the local-history SRAMs (x = 27 to 45 um), next to the
clusters' pins, and the placer stacks the repeaters of parallel long nets
there. For example, group-A inverter chains run from y = 60 to 145 um at
x = 43 to 44 um. The edges sit where the column meets a gap between SRAM
pairs or the channel between two clusters.

.. list-table::
   :header-rows: 1

   * - Change to the top's flow
     - A: first route / end
     - B: first route / end
     - Result
   * - none (signed-off layouts)
     - 18 / 23
     - 11 / 10
     - A setup +64.9 ps, B +67.9 ps (final report)
   * - M7 reserve 0.10 instead of 0.20
     - 10 / 8
     - 3 / 3
     - B at 4 threads: setup +22.9 ps, 61,539 cells
   * - M7 reserve 0.10 and M5 0.15
     - 5 / 3
     - 4 / 3
     - A at 4 threads: two router violations left after the ECO stage
   * - placer's routability target 0.9
     - 24 / 37
     -
     - not taken further

Lower reserves on the vertical layers move the shortage from global into
detailed routing, and the tightest area grew from 110% to 115-118% of what
detailed routing can fill. They were not kept.

Status
------

The signed-off layouts keep their overflow: cluster 8, A 23 and B 10 edges,
each one track over, all with free tracks. The one-edge cluster is left for
when the top is re-closed for another reason. The top's hold repair in the
ECO stage is fragile: in two of these builds of B it added about 4,000
buffers for some 130 endpoints.

Two faults of the build came to light on the way. Under ``make -j2`` the
stock flow's steps of one stage ran side by side and read databases that
were not yet written, and the flow-results check counted only the flow's
own route, not the ECO stage's. Both are fixed (``tools/tools.mk``,
``scripts/check_flow.py``), and the thread count is now named as an input
of the layout in the README.
