Release 3.2: STATUS loads under a decision flop
===============================================

Release 3.1 left one case of reset assertion open. The ring stop loaded
``status`` when ``status_req_sync ^ status_ack`` was high, and a core reset
clears both flops. Where they parted at the ring edge of the fall, the
next ring edge loaded ``status_data``, which the core end could change at
its own next edge (``status_send``, set at the core edge of the fall, still
fired once). ``STATUS`` then took a word the core never sent, torn when
that core edge had parted the counters too. Release 3.2 closes it. The
cluster, the outlines, the pins and the 909 ps clock are release 3.0's.
Every build ran at 8 threads, and figures at global route and final are
the stage reports (setup at SS and hold at FF, functional mode).

The mend
--------

``008098f`` changes ``sc_ring_stop`` alone. A decision flop,
``status_take``, is set for one ring cycle when the synchronized toggle
differs from ``status_ack``, and either reset clears it. ``status`` loads
under it and ``status_ack`` toggles on it, as ``image_take`` and
``image_ack`` do at the core end. Where the handshake flops part at the
edge of a fall, their difference reaches only ``status_take``, which the
next edge clears, so nothing loads. A word whose toggle arrived before the
fall can still load once, whole, since the core holds it until the
acknowledge.

The flop adds a ring cycle to the status path. The bound is worked out in
the specification (section Clocks, resets and test). In clock edges alone a
word is at most 8 ring cycles plus 4 core cycles old when a read takes it,
the interface's former bound; with the crossing delays at their
``set_max_delay`` (half a ring cycle to the ring, twice, and a core cycle
back) it is 9 ring cycles plus 5 core cycles, which the interface now
gives. Release 3.1's path, one ring cycle shorter, met the former bound
with the delays counted. No way was found to keep it with the decision
flop: the acknowledge cannot leave before ``STATUS`` loads, since the core
may then change ``status_data`` within three core cycles, and a load
decided from the two handshake flops is the case being closed. The image
bound is unchanged.

The check
---------

The reset-cone check cannot see this case, since no reset net reaches the
load. ``make reset-split`` simulates the ring stop and the ring link
together (``tests/reset_split/ring_split_tb.sv``). A second copy of each
module sees every reset one edge late, so at the first core and ring
edges after a fall it holds the value that each flop would have taken
without the reset. At those edges every bit of every flop of the pair
under test takes its own reset value or the late copy's, at random, and
the core's counters tear. It runs 20,000 resets (core, ring or both), a
third just before the core decides to send a status word and a third just
before it takes an image, with ring traffic that writes the image
registers. ``STATUS`` must take only words sent outside a reset, the
enables and seeds only images the stop sent, and each packet to the stop
must leave served whole or refused whole.

.. list-table::
   :header-rows: 1

   * - Ring stop and link
     - Words not sent
     - Images not sent
     - Packets not whole
     - Verdict
   * - release 3.2
     - 0 (62,044 loads)
     - 0 (45,578 loads)
     - 0 (126,487 served, 47,567 refused)
     - PASS
   * - stop of 3.1, link of 3.2 (unchanged since 3.1)
     - 445
     - 0
     - 0
     - FAIL
   * - stop and link of 3.0
     - 1,314
     - 7,471
     - 2,112
     - FAIL

Release 3.0 fails all three cases of the original fault, and 3.1 fails only
the one left open. Both stand in ``tests/cases/reset_split`` for
``make reset-split-case``. The run takes about 4 s. Metastability is not
simulated: a split flop settles at once.

Layouts
-------

Both outlines were laid out again from ``008098f`` by the whole flow,
unchanged.

.. list-table::
   :header-rows: 1

   * - Build
     - A: global route, final (setup / hold, ps)
     - A: overflow
     - B: global route, final (setup / hold, ps)
     - B: overflow
   * - 3.1 (``1de1a35``)
     - -17.5 / -15.2, +34.1 / +13.2
     - 8
     - -6.8 / -20.2, +38.0 / +10.3
     - 23
   * - 3.2 (``008098f``)
     - -12.4 / +5.3, +43.2 / +10.5
     - 22
     - -86.2 / +13.1, +40.5 / +10.5
     - 24

B's global route missed by 86.2 ps on one path, ``band_local[1][23]`` into
``u_cluster1``'s ``a_local[23]``, launched behind a clock gate at 561 ps
of clock latency against 198 ps at the cluster, through four inverters
of the timing repair's rebuffering (two of them INVx1) on the long net. The route
stage's repair and the ECO stage closed it: +40.5 ps at the final report.
Global route ended with 22 edges over in A and 24 in B (3.1: 8 and 23),
one or two tracks over each, all with free tracks, and detailed routing
left no violation. The edges stand where 3.1's did, in the band's vertical
layers beside the clusters' west edges (``runs/top_a_3_2_congestion.png``,
``runs/top_b_3_2_congestion.png``). A's count moved from 8 to 22 with one
flop more; it has moved between 8 and 30 with changes this small before.

Other figures of the 3.2 layouts: placed cells 59,367 (A) and 57,346 (B);
SLVT 10.16% and 9.21% of logic cells (cluster 29.15%); spares 1,062
(1.79%) and 1,044 (1.82%), farthest register 15.9 and 16.0 um, none beyond
a kind's reach; utilization 39.1% and 65.9% by the stage report. Flat
timing (``make flat-timing-top_a flat-timing-top_b``): setup at SS +18.8 ps
in both outlines (the cluster's own cycle-4 path, as before), hold at FF
+10.6 ps (A) and +10.8 ps (B).

Sign-off
--------

The cluster's run was made again first, since its report predates the RTL
change and the tops' ``levels`` check reads it (a first run of A, started
before it, failed ``levels`` alone). Record runs (``--record``), 8
threads:

.. list-table::
   :header-rows: 1

   * - Level
     - Layouts of
     - Verdict
     - Setup / hold (ps)
     - Static drop (worst rail)
     - Power at TT
   * - ``sc_cluster``
     - ``343b411`` (release 3.0)
     - SIGNOFF PASS, 28 passed
     - +22.7 / +17.2
     - 0.47%
     - 56.8 mW
   * - ``sc_top`` A
     - ``008098f``
     - SIGNOFF PASS, 29 passed
     - +27.5 / +12.1
     - 1.21%
     - 293.9 mW
   * - ``sc_top`` B
     - ``008098f``
     - SIGNOFF PASS, 29 passed
     - +45.1 / +13.0
     - 1.20%
     - 293.6 mW

A's worst setup is ``req_slot_pos[25]`` into ``band_sel[3][6]``, B's
``req_addr[26]`` into ``band_row[3][20]``; the worst hold at FF is A's
``u_combine.final_conf[2]`` into a scan input of ``stage_block[2][22]`` and
B's ``req_addr[44]`` into ``stage_block[1][38]`` (3.1's B had +7.8 ps on the
local-history entry registers). The static drop, worst on VSS beside
``u_cluster0`` in both outlines, reads as 3.0's record runs did (1.21% and
1.20%); 3.1's record runs read 0.80% and 0.84%, which was not looked into.
With the cluster's 0.47% the split holds (``make check-targets-ir``: at most
1.68% together, against 2.5%). Mutants: 30 of 30 and 19 of 20 at each top,
with the survivors of 3.1 (set aside 92, survivor 96). The port registers'
mean clock arrival at SS is 337 ps (A) and 464 ps (B).

Project checks on the 3.2 layouts: ``reset-split`` and its case, reset
cones on all five netlists, equivalence of the synthesized top, SLVT, pins,
abstract pins, models, dont-use, floorplans, flow results, X after reset,
latency (7 cycles in 4,001 requests), spares and their reach,
``change-case`` (7 buffer and 2 inverter spares, 32 nets rerouted, worst
changed path +115.8 / +107.8 ps routed) and ``metal-eco-case`` all passed.

Release run
~~~~~~~~~~~

A clean clone of ``a337fcb`` (the RTL of ``008098f`` with the records)
with an empty ``build/`` built every level with ``make`` in 8 minutes 35
seconds; every final database and GDS came out byte-identical to those of
the record runs. ``make signoff`` there under ``--release`` with ``record``
compared gave ``sc_cluster`` SIGNOFF PASS (29 passed), ``sc_top`` A
SIGNOFF PASS (30 passed) and ``sc_top`` B SIGNOFF PASS (30 passed), then
ran every project check of the target, ``reset-split`` included, all
passed, in 51 minutes 38 seconds. The hand-off's sums are in the release
notes.

A clean clone of ``b9989cc`` with an empty ``HOME`` ran the test command
(``.ci/run``, ``THREADS=8``) alone on the machine: all 36 steps passed in
13 minutes 20 seconds (CI PASS); ``reset-split`` and its case run inside
the ``rtl-checks`` and ``rtl-check-cases`` steps.
