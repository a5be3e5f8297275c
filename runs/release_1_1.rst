Release 1.1: the bucket change in metal on the 1.0 base layers
================================================================

Release 1.1 changes the threshold bucket of slot s to
``A[9:6] ^ A[13:10] ^ s`` (specification, section Release 1.1). The RTL
change is commit ``f30dd85``. The layouts of both outlines are release 1.0's,
rebuilt by ``make base_a base_b`` from ``rtl/release_1_0/sc_top.sv``, with
the change made on their spare cells by ``flow/metal_eco.tcl`` from the
change file ``eco/release_1_1.eco`` (``make top_a top_b``). The cluster is
not touched.

Base layers
-----------

The base build ran in the working tree at 8 threads, in level folders
``build/base_a`` and ``build/base_b``. Its databases came out
byte-identical to release 1.0's final databases (SHA-256 of
``final.odb``, ``eco.odb`` and ``route.odb``, and of ``synth.v``)::

    c4eb552eb6c4d3de60b032a82d13de34494d387b4ed0df473437f0f508fe63bd  base_a/final.odb
    11c35dd0cbd93e6130e6573ab18c814b45e894ea4d1d5c13eebede29b00ee3b5  base_b/final.odb
    752fff510ea7529985806e6861c3d7d851341439efa73deeab0bb3d056ed9f3b  base_a/synth.v

The change
----------

The edits are eight small circuits, one for each bucket base bit of the
prediction (stage 4, into the bucket flops) and of the resolve (R1, into the
threshold adaptation). Each register has only a QN output.

- Resolve bit k: two inverters give ``A[6+k]`` and ``A[10+k]``, an AOI22
  their XOR and an OAI22 its inverse, each followed by a BUFx4. Every load
  of ``r1_block[k]`` whose fan-out reaches only the threshold registers
  moves to the buffer of its polarity. Bit 3 reaches the adaptation in one
  polarity only. The loads of ``r1_block[k]`` in the history and the scan
  chain stay.
- Prediction bit k: an XOR2 of the two QN outputs gives the new base bit, a
  NOR2 with joined inputs its inverse, and a NOR2 copy of the stage-4 load
  gate (which also feeds ``stage_block[5]``) drives the bucket flops. The
  AND2 load gates of the odd slots read the inverse directly.

Outline B was buffered apart from A in 1.0, and in B the resolve's bits 0
to 2 reach the adaptation only in the QN polarity, so the stage leaves out
the six gates of the other polarity there.

Attempts
--------

Each attempt ran the stage on both outlines, at 8 threads, in about 11 s
each.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Mapping and choice
     - A
     - B
   * - 1
     - XOR2 for every bit, an inverter behind it for the other polarity;
       gates in file order, prediction first; beyond the reach only with
       95 ps on placement wires
     - closed, worst changed path +81.8 ps routed
     - stopped (FLW-1009): the resolve's bit 2 found its XOR2 38.7 um away,
       -0.4 ps on placement wires
   * - 2
     - resolve from inverters, AOI22 and OAI22; prediction from XOR2 and a
       NOR2 as inverter; resolve first
     - stopped: an inverter 26.0 um away with 81.6 ps
     - stopped: an inverter 24.0 um away with 7.9 ps
   * - 3
     - as 2, with a NAND2 with joined inputs for the second inverter;
       margin 40 ps
     - closed, +36.1 ps
     - closed, +32.6 ps (+7.6 ps on placement wires)
   * - 4
     - as 2, every gate of a chain chosen from its loads back
     - closed, +94.9 ps
     - closed, +41.7 ps

In attempt 1 the path of B's bit 2 ran from ``r1_block[6]`` through the far
XOR2, the new inverter and then the four repair inverters that 1.0's layout
had put on ``r1_block[2]``. Attempt 2 took the XOR off the path, but the
first gates of each chain then chose their groups one by one, and inverters
are two to a group. In attempt 3 the NAND2 doubled the load on the QN
output, and the NAND2 and its OAI22 stood in groups 25 um apart. Attempt 4
chooses the buffers next to the moved pins first, then their drivers next
to them, which kept each chain inside one or two groups. Its result is the
release. The margin for a spare beyond the reach is 50 ps: routing moved a
changed path by up to 20 ps from its placement-wire figure in these runs,
and sign-off read paths of long wires up to 27 ps below the flow in release
1.0. Attempt 4 took three spares beyond 23 um (A: one BUFx4 at 23.6 um with
168 ps; B: two inverters at 23.4 and 26.6 um with 177 ps and more).

Two faults of the stage were found on the way and fixed. In B the flow's
global route had left 23 congestion markers in the database, which the
change's incremental route reported again as its own; the stage now drops
them first. In the first build of attempt 4, B moved a scan input: the QN
of ``stage_block[4][2]`` also drives the SI pin of a bucket register, which
matched the move's pattern. The scan check found chain 1 broken (it started
at the new NOR2, with 3,050 flops out of every chain). Scan pins now never
move, and the rebuilt layouts shift through every chain.

Changed paths
-------------

Worst slack of the paths through each gate's output and through the pins
that moved onto it, at SS (setup) and FF (hold), from the stage's report
(``build/top_*/metal_eco.rpt``). "Before" is the same pins in the base
layout; the new gates have no "before".

.. list-table:: Outline A (ps)
   :header-rows: 1

   * - Gate
     - Spare, distance
     - Placed before
     - Placed after
     - Routed before
     - Routed after
   * - r0_qb, r0_qnb
     - g039 buffers, 8.0 and 8.5 um
     - +199.7 / +152.5, +235.4 / +115.3
     - +180.6 / +152.1, +102.2 / +155.8
     - +196.9 / +152.8, +241.0 / +116.0
     - +167.1 / +156.5, +94.9 / +160.0
   * - r1_qb, r1_qnb
     - g042, 15.0 and 15.4 um
     - +164.8 / +158.7, +226.9 / +98.6
     - +187.2 / +145.6, +165.7 / +142.5
     - +162.2 / +159.9, +227.4 / +98.7
     - +191.9 / +145.3, +172.5 / +142.4
   * - r2_qb, r2_qnb
     - g040, 21.0 and 19.0 um
     - +276.3 / +143.9, +209.1 / +88.9
     - +268.3 / +135.2, +133.7 / +140.7
     - +267.0 / +146.3, +207.3 / +89.2
     - +253.6 / +139.0, +118.3 / +145.3
   * - r3_qb
     - g038, 23.6 um
     - +249.9 / +120.6
     - +168.1 / +148.6
     - +247.8 / +119.9
     - +165.5 / +148.9
   * - p0_inv, p0_load
     - g035, 6.9 and 5.0 um
     - +677.1 / +66.6, +564.3 / +75.9
     - +572.6 / +85.9, +549.5 / +85.9
     - +681.5 / +64.9, +574.1 / +72.2
     - +571.9 / +84.9, +543.9 / +84.9
   * - p1_inv, p1_load
     - g038, 9.8 and 13.0 um
     - +676.7 / +66.3, +552.3 / +75.6
     - +569.9 / +84.6, +522.9 / +94.6
     - +678.0 / +66.1, +562.7 / +75.3
     - +575.2 / +82.7, +518.0 / +93.5
   * - p2_inv, p2_load
     - g036, 20.9 and 14.3 um
     - +641.9 / +75.2, +333.6 / +88.9
     - +509.4 / +94.7, +311.6 / +104.3
     - +639.9 / +75.5, +342.3 / +89.1
     - +506.0 / +95.8, +291.3 / +108.9
   * - p3_load
     - g039, 19.4 um
     - +438.8 / +132.0
     - +430.6 / +132.0
     - +452.3 / +128.2
     - +431.5 / +129.8

.. list-table:: Outline B (ps)
   :header-rows: 1

   * - Gate
     - Spare, distance
     - Placed before
     - Placed after
     - Routed before
     - Routed after
   * - r0_qnb
     - g040, 10.7 um
     - +193.2 / +128.2
     - +109.7 / +146.8
     - +197.5 / +126.4
     - +112.2 / +147.5
   * - r1_qnb
     - g037, 10.0 um
     - +192.7 / +128.2
     - +137.6 / +144.1
     - +197.4 / +127.7
     - +130.3 / +148.9
   * - r2_qnb
     - g036, 9.9 um
     - +143.5 / +124.4
     - +22.0 / +163.5
     - +152.9 / +123.8
     - +41.7 / +159.2
   * - r3_qb
     - g037, 1.3 um
     - +236.2 / +105.6
     - +176.5 / +124.6
     - +226.1 / +107.2
     - +137.0 / +131.4
   * - p0_inv, p0_load
     - g033, 6.9 and 6.7 um
     - +664.9 / +65.3, +500.5 / +84.9
     - +565.7 / +83.8, +538.7 / +89.4
     - +663.7 / +66.6, +507.8 / +79.5
     - +563.0 / +86.2, +536.1 / +88.5
   * - p1_inv, p1_load
     - g036, 13.9 and 14.2 um
     - +683.4 / +58.9, +492.8 / +76.2
     - +559.5 / +75.2, +512.2 / +85.5
     - +682.9 / +60.0, +491.2 / +76.2
     - +564.9 / +75.3, +505.1 / +85.5
   * - p2_inv, p2_load
     - g034, 19.1 and 15.6 um
     - +681.3 / +58.8, +512.2 / +71.2
     - +517.5 / +88.2, +517.5 / +98.5
     - +676.8 / +61.8, +499.3 / +75.8
     - +515.6 / +90.8, +511.2 / +100.3
   * - p3_load
     - g037, 22.8 um
     - +581.1 / +68.9
     - +525.0 / +101.1
     - +577.5 / +71.1
     - +523.1 / +101.9

B's resolve bit 2 is the tightest changed path: 1.0's layout reaches the
adaptation through four repair inverters, and the change puts an inverter,
an OAI22 and a buffer ahead of them (152.9 ps before, 41.7 ps after).

Layout checks of the change
---------------------------

- Router: 0 violations, 0 antenna violations, 0 overflow in both outlines
  (the first pass left 9 and 10 violations, which the router cleared).
- Cells: none added, removed, resized or moved (the stage's own comparison
  and sign-off's ``frozen``). The stage rerouted 71 nets in A and 58 in B;
  sign-off's ``frozen`` counts 74 and 58, the router having moved three
  neighbours in A.
- Scan: ``make scan-top_a scan-top_b`` passes (15,467 flops in 20 chains);
  no spare flop is used, so the scan description is unchanged.
- Equivalence: ``make equivalence-top-layout`` proves both changed layouts
  equal to the 1.1 RTL (the equivalence checker exited 0, 10 s each), and
  ``equivalence-top-layout-case`` shows the 1.0 layout of A not equal to it
  (exit 1).
- Spares: ``make top_a-spares top_b-spares`` lists the used spares against
  the change file and the base place lists, with 0 faults.

Sign-off
--------

Whole runs with ``--record`` on the layouts of commit ``6e717af``, which
wrote the tops' rows of ``runs/signoff.csv``, and a whole run of the cluster
on its 1.0 layout, whose GDS now carries the fixed time stamp, with
``record`` compared against its 1.0 rows. A first pair of top runs failed
``levels`` (the cluster's own run had judged the GDS before its time stamp
was fixed) and, in B, the checks that read the 1.1 synthesized netlist,
which ``make top_b`` did not then build. A second run of A was ended by the
machine running out of memory with a clean clone building beside it.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup / hold (ps)
     - Static drop VDD / VSS
     - Power (mW)
     - ``frozen``
   * - ``sc_cluster`` (1.0 layout)
     - SIGNOFF PASS, 29 passed
     - +37.7 / +10.9
     - 0.71% / 0.66%
     - 55.1
     - N/A
   * - ``sc_top`` A
     - SIGNOFF PASS, 30 passed
     - +39.6 / +16.0
     - 1.34% / 1.12%
     - 283.7
     - 11 of 11; cells added, removed, resized, moved 0; 74 nets rerouted
   * - ``sc_top`` B
     - SIGNOFF PASS, 30 passed
     - +54.6 / +15.4
     - 1.36% / 1.30%
     - 283.5
     - 11 of 11; cells 0; 58 nets rerouted

Against release 1.0, A's setup rose from +38.7 to +39.6 ps and B's fell
from +74.5 to +54.6 ps, hold is unchanged, and power and drop moved by under
0.1%. The throughput on the workload is 100.62 (1.0: 100.22), because the
bench's traffic meets the thresholds of other buckets. ``equiv`` and
``rtl`` compared the changed layouts with the 1.1 synthesized netlist and
RTL, and ``gatesim`` ran the bench on the changed netlists. The verdict
lines as printed were::

    SIGNOFF PASS sc_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sc_top-a: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS sc_top-b: 30 passed; not applicable: antenna, rebuilt, faults, record

Release runs from a clean clone
-------------------------------

A clean clone of commit ``6e717af`` with an empty ``build/`` ran ``make
cluster top_a top_b`` at 8 threads in 14 minutes. Its final databases of
every level, the base layouts of both outlines and the three GDS files came
out byte-identical to the working tree's, where the record runs ran (the
GDS sums repeat now that their headers carry a fixed time). The clone was
brought to ``7638a27`` (the record and documents; no input of a layout
changed) and ``make signoff`` ran with ``--release``, ``record`` compared:

    SIGNOFF PASS sc_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sc_top-b: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS sc_top-a: 31 passed; not applicable: antenna, rebuilt, faults

A's run in ``make signoff`` was ended by the machine running out of memory
(B's run and a CI run beside it) and was run again alone with the same
command. The figures equal the record runs'.

The rest of ``make signoff`` passed in the same clone: the project's
checks (X after reset, equivalence of every level and of both changed
layouts, scan shift of every level), the SLVT, IR split (at most 2.07%) and
latency targets, pins, flat timing of both outlines (all eight sessions each;
worst setup +31.2 ps and hold +12.0 ps, inside a cluster, as in release
1.0), SRAM activity, flow results of every level including the change's
route, floorplan of every level, the spare cases, the timing-model check
and its case, and ``make handoff``.

Against release 1.0's hand-off: the scan descriptions are unchanged (no
spare flop is used; only the netlist's sum in the header differs), the
clock figures of A moved by 0.1 ps (mean top arrival 358.1 to 358.2 ps at
SS, SRAM skew 31.4 to 31.3 ps) and B's not at all, power on the workload
rose by 0.03 mW in A and 0.01 mW in B (the workload itself runs 7.6 ns
longer, 14,205 ns, as its traffic meets other buckets), and the static drop
is unchanged in both outlines; the cluster's drop reads 0.714% (0.718% in
1.0) on the new workload. The cluster's Liberty and LEF views are release
1.0's, byte for byte.


A clean-clone CI run (``.ci/run``, empty HOME, 8 threads) of ``c93e6bc``
passed every step (CI PASS); its steps took 3,022 s in all beside the
release run of A. An earlier one of ``6e717af`` failed only the top's
equivalence step, which had no synthesized netlist in a clean clone; that
is fixed in ``c93e6bc``.

Picture
-------

``runs/top_a_1_1_change.png`` and ``runs/top_b_1_1_change.png`` show the
band's west corner (x 0 to 50 um, y 275 to 335 um) after the change: the
used spares in red, the cells whose pins moved in blue, and the new nets'
wires by layer (``make build/top_a/change.png``).
