Design review
=============

The plan was reviewed against the requirements before design work, and
again when later work changed the architecture. Each row is a fault shown with a concrete case, the fix that the
specification now carries, and the test or run that covers it. Bench runs are
named by their plusargs (``sc_tb``), and runs of the flow by their record in
``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A ring reset alone after an odd number of image transfers flips the
       ring's toggle back, so the core sees a transfer that never happened.
       After an even number nothing happens. A core reset alone makes the core
       replay the last transfer.
     - high
     - Each reset is synchronized into the other domain and clears both ends
       of the handshakes. After either reset ends the ring stop resends its
       whole image.
     - ``test=ring_resets`` and ``test=core_resets``: each reset alone after odd and even transfer
       counts and in every core cycle of one transfer, enables and seeds
       checked through the predictions
   * - R2
     - A column of 106 um tall clusters is 460 um, and a band of at least
       37 um leaves the top's own logic at 23% to 44% in outline B.
     - high
     - The outline's height is derived from the band. Clusters are short and
       wide, channels are blocked and at most 12 um, and band wires run over
       the SRAMs.
     - Floorplan derivation in the floorplan document and the floorplan
       check on the placed top
   * - R3
     - ``rst_n`` falls 300 ps after an edge with ``req_valid`` high. A
       synchronous reset keeps ``req_ready`` high to the next edge, and fetch
       counts a request that is dropped. The ring cannot refuse in the two
       ring cycles after reset.
     - high
     - Both readies are gated by the asynchronously asserted reset. A ring
       stop in reset leaves the response bit clear. Reset lengths count the
       synchronizer cycles of both clocks.
     - ``test=random_resets``: resets at random phases under full traffic, and
       a request, a resolve and a ring access in each of the first three
       cycles after each reset ends
   * - R4
     - A flush leaves younger requests in flight whose history updates land
       on top of the restore. After an inversion that moves the first taken
       slot their updates also land. A checkpoint taken at acceptance misses
       older blocks in flight.
     - high
     - A flush squashes every request in flight, an inversion that moves the
       first taken slot squashes the seven younger ones, and the restore comes
       from the committed history, which holds every older block.
     - ``test=flushes``: a flush with the pipeline full, a flush of the oldest
       entry, two flushes back to back, an inversion followed by fall-through
       requests
   * - R5
     - A one-block loop reads slot 0's SRAM every cycle, so its writes never
       drain, and more than half of slot 0's writes are dropped.
     - high
     - Slot rotation by address bits, the write queue doubles as the bypass,
       one entry per row, and a hit frees the SRAM for a write. Drops are
       counted.
     - ``test=loop`` and the drop rate printed by ``test=workload``
   * - R6
     - A base predictor that times from the offer instead of the acceptance
       sends a stalled request's base in the wrong cycle.
     - medium
     - ``base_*`` belongs to the request accepted two cycles earlier.
     - ``test=stalls``: stall-heavy traffic with distinct base values
   * - R7
     - Speculative histories kept only in a bypass would need 64 entries per
       slot, about 21,000 flops.
     - medium
     - The SRAM holds the speculative histories, so the queue needs only the
       writes that are not yet in it.
     - Cell count of the top's first synthesis (sizes table of the floorplan
       document)
   * - R8
     - A request pin hashed straight into a local-history SRAM leaves about
       76 ps at SS, and the stock tree clocks SRAMs about 150 ps early.
     - medium
     - Every input lands in a flop first, the local-history SRAMs read in
       cycle 1, cluster buses land in flops, and SRAM clock pins hang on the
       register tree.
     - Timing of the first placed databases of both levels
       (``runs/cluster_cts_sram_clocks.rst``, ``runs/top_place_paths.rst``)
       and flat timing across the hierarchy (``runs/flat_timing.rst``)
   * - R9
     - M7 over a cluster cannot reach its pins, and in outline B a ring pin
       in front of a cluster has no way in.
     - medium
     - The band is sized for its vertical tracks, and the ring pins face the
       middle channel in both outlines.
     - Global route of outline B with the cluster views: all 88 ring nets
       in the middle channel (``runs/top_b_groute.rst``)
   * - R10
     - With ``scan_en`` held high in the flow's constraints, gated registers
       pass no clock in the flow's timer, and shift-mode hold on them is never
       repaired.
     - medium
     - The flow's constraints leave ``scan_en`` free, and the sign-off modes
       fix it by case analysis.
     - Shift-mode hold in the whole sign-off runs of each level
       (``hold/shift/FF``, ``runs/signoff_cluster.rst``,
       ``runs/signoff_top_a.rst``, ``runs/signoff_top_b.rst``)

Second review and architecture changes
--------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - One request and one resolve every cycle, all correct and confident:
       each committed branch would need its 32-bit history written, which the
       resolve cannot carry and a metadata read per resolve cannot fetch at
       full rate.
     - high
     - The SRAMs hold speculative histories, written in cycle 7 from the word
       the request merged, so no committed write exists and a resolve reads
       no metadata.
     - ``test=workload`` at one request and one resolve a cycle
   * - S2
     - A loop of 20 blocks, each with one branch in bank 0, resolving 40
       cycles after the request: an eight-entry bypass of speculative
       histories has lost block 1's entry before it is requested again.
     - high
     - None. Bank 0 is read in every cycle of the loop, so its queue never
       drains: each write past the eighth drops the oldest entry and counts
       it, and those blocks' local histories never advance. The banks are
       single-port and read in every cycle, and predictions never stall.
     - ``test=local_hazard``
   * - S3
     - Fetch reuses the id of a resolved block while its table update is
       deferred, and the update reads the new block's metadata.
     - high
     - A writing update reads its metadata into a held entry in the cycle
       after the resolve, and ``rslv_ready`` stays low while two are held.
     - ``test=workload`` with immediate id reuse
   * - S4
     - After a corrector redirect, ``pred_*`` reaches fetch too late in cycle
       7 for the request of that cycle, which is on the wrong path.
     - high
     - Requests accepted in ``p+1`` to ``p+7`` are squashed, and fetch offers
       only the corrected path from ``p+8``.
     - ``test=flushes`` and the fetch model of every run
   * - S5
     - The top's IR check has no load for the clusters.
     - medium
     - None needed: the sign-off command adds each hardened block's own
       sign-off power to its instances in the top's IR analysis. The top's
       first run drew 241 mW in its macros, the four clusters included, and
       its worst drop sat at ``u_cluster0``.
     - IR drop of outline A's sign-off runs (``runs/signoff_top_a.rst``)
   * - S6
     - A checkpoint of every history per metadata entry (the 96-bit global
       history and the folded registers) does not fit the 512-bit entry next
       to the update's fields.
     - medium
     - Restore from the committed copy, which equals the checkpoint because
       resolves come in program order. The resolve carries the block address
       for the committed path and IMLI updates.
     - ``test=flushes``
   * - S7
     - The history update behind the six-operand adder in cycle 6 adds a
       variable shift to the tightest stage.
     - medium
     - The update works from the ``pred_*`` flops in cycle 7. The squash
       windows are set by that cycle.
     - Timing of cycle 6 and 7 paths at the top's placement

Review of the resize to 80 inputs
---------------------------------

``PERC_INPUTS`` went from 64 to 80, which adds a fifth weight SRAM to each
cluster and widens the global-history buses, so the requirements, the
specification and the new floorplan derivation were reviewed again by a
reviewer with no part in the change.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The requirements count 50 SRAMs at the planned 64 inputs; the design
       now has 54, and at about 154,000 placed instances (README) it is still half
       the estimate of 275,000.
     - high
     - None in the design. The requirements accept 16 to 80 inputs, give
       one 64x256 per four inputs and ask for the size parameter to bring
       the design towards the estimate; 80 is the nearest value in range.
       The 50 SRAMs and four 64x256 per cluster follow from 64 and are
       restated for 80 in the specification. No function was added beyond
       what the parameter builds.
     - ``tests/param_throughput.sh`` at 16, 64 and 80; sign-off of every
       level at 80
   * - T2
     - The cluster's width does not follow its own rule: 62% of the expected
       2,717 um2 needs 185.27 um, and the core is 19,696.1 um2, not 19,690.5.
     - medium
     - The derivation gives the core figure that the check reads (the rows,
       19,690.5 um2) and states that the width was set for 62% at the final
       layout after the middle channel grew by 1.92 um; the measured final
       figure is 59.8% to 61.0%, inside the 62% +/- 3 of the floorplan check.
     - ``make check-floorplan-cluster``
   * - T3
     - The free area subtracts whole 2 um halos although SRAMs stand 1 um
       from the edge, so some 186 um2 of halo lies outside the core and the
       utilization by the plain definition is lower.
     - medium
     - The floorplan document states the definition that the check uses
       (whole halos subtracted) and that the plain figure is lower by about
       2.5 points.
     - ``make check-floorplan-cluster``
   * - T4
     - The floorplan shows no pin count against the cluster's west edge.
     - medium
     - The floorplan document gives it: 332 signal pins on M4 and M6 along
       105.6 um, about one track in ten of each layer.
     - Detailed routing of the cluster with 0 violations (``runs/``)
   * - T5
     - The partial-sum width is not stated; at 80 inputs a cluster's sum
       needs 13 signed bits and the combined sum 15.
     - medium
     - The specification states both ranges and widths (13 bits in each
       ``partial`` field, 16 in the combine).
     - ``test=loop`` (counters and weights driven to their limits)
   * - T6
     - No threshold-voltage policy or per-level SLVT cap is given.
     - medium
     - The specification states the policy (SLVT clock buffers, ECO
       recovery of SLVT cells with 150 ps of slack) and the 32% cap per
       level.
     - ``make check-targets-slvt``
   * - T7
     - The 850 ps crossing budget leaves too little for clock-to-output,
       setup, uncertainty and OCV at SS.
     - medium
     - The pipeline table now gives the split that the constraints use:
       50 ps launch, 430 ps of wire in the top, 442 ps in the cluster and
       30 ps of uncertainty.
     - Port budgets of ``constraints/sc_cluster.sdc``; flat timing of both
       outlines (``runs/flat_timing.rst``)
   * - T8
     - The floorplan's table gives planned cells of 60,000 and 35,000 while
       its text gives 19,000 and 47,500.
     - low
     - The table gives the first estimate and the corrected plan in
       separate columns.
     - None (document)
   * - T9
     - The band width of 47.088 um has no measured utilization behind it.
     - low
     - The floorplan document gives the measured figures of outline B at
       placement and at the final layout.
     - ``make check-floorplan-top_b``
   * - T10
     - The west strip is about 24 um only in the north row; the south row
       leaves 20.9 um.
     - low
     - The floorplan document gives both.
     - None (document)

Review of the spare cells and the hand-off
------------------------------------------

Release 1.0 adds spare-cell groups at every level and a fuller hand-off.
A reviewer with no part in the change was given the requirements, the
specification, the floorplan document and the spare-cell derivation, and
worked concrete cases on copies of the final layouts.

.. list-table::
   :header-rows: 1

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - A register wired through its nearest spare NAND2 to its load, timed
       at SS: 62, 90 and 130 ps for legs of 15, 22 and 35 um, where the
       reach model gave 40, 55 and 93 ps. The model left out the gate's own
       delay and the slow register output's effect on it.
     - medium
     - The model now counts the gate (57, 75 and 113 ps), and the floorplan
       document gives the measured detours: 10% of the period allows about
       23 um each way. The groups were placed with a reach of 36 um and
       were not rebuilt; listed in the README.
     - ``scripts/spare_reach.py``; open
   * - U2
     - The cluster's register ``s3_sel[16]`` is 43.1 um from a group (132
       ps of detour), and the spare report passes.
     - low
     - Stated in the floorplan document. The report does not yet fail on a
       register beyond the reach; listed in the README.
     - ``make cluster-spares``; open
   * - U3
     - No scripted metal-only change. Made in a scratch session on outline A (one NAND2
       and one inverter gating ``update_start``), the change needed the
       spares' dont_touch cleared, routed on M2 to M7 with no violation and
       moved no cell, but the spare report then flags the used spares and
       ``make handoff`` stops on it.
     - high
     - Release 1.1 adds the metal-only stage (``flow/metal_eco.tcl``) and
       a spare report that reads the change file; see the review of release
       1.1 below.
     - ``make metal-eco-case``, ``make spares-case``
   * - U4
     - A copy of the cluster's netlist with ``spare_g000``'s flops taken off
       their tie still passed the scan description, which left out every
       ``spare_*`` flop.
     - medium
     - The scan checks leave out only spare flops whose D, SI and SE are on
       their tie; the floorplan document says a used flop must be
       stitched.
     - ``make scan-description-case``
   * - U5
     - Every spare flop is on ``clk``; the ring's registers run on
       ``ring_clk``.
     - low
     - The floorplan document gives the change for a ring register (the
       spare's clock pin onto a ``ring_clk`` leaf).
     - None (document)
   * - U6
     - Each tie cell holds 36 inputs (up to 31.5 fF) and nothing limits
       it.
     - low
     - Stated in the floorplan document.
     - None (document)
   * - U7
     - The timing models' setup arcs of ``rst_n`` and ``ring_rst_n`` are
       optimistic by up to the clock latency, and known pulse-width
       differences are accepted up to the clock's latency rather than the
       layout's own reconvergence credit. The integration notes called the
       views functional-mode, but the scan pins carry arcs.
     - medium
     - The integration notes tell the core to time the reset pins to the
       bound of the constraints and describe the views' mode. A tighter
       bound on the pulse-width difference is open.
     - ``make check-models``
   * - U8
     - The keep-out boxes come from the layouts before the spares, and a
       few groups now stand within 3 um of an edge over capacity.
     - low
     - Stated in the floorplan document.
     - None (document)

Review of the release 1.1 change
--------------------------------

Release 1.1 makes the bucket change in metal on the spare cells of both
outlines. A reviewer with no part in the change was given the requirements,
the specification's 1.1 change and the change file, traced the edits for
slot 5 by hand on outline A from the RTL through the 1.0 netlist to the
changed netlist, and ran the stage on 30 cases of their own. The hand trace
found the four bucket bits of slot 5 and bit 0 of the adaptation equal to
the RTL (for example, ``A[7:0]`` = 0x35 gives base 6 and bucket 3 for slot
5). A comparison on 30,720 random vectors of every register and macro input
of both outlines, and a directed check of all 256 values of ``A[7:0]`` in
all eight slots, found no mismatch with the 1.1 rule, where the 1.0 layout
of A showed 4,096. Every scan connection of both outlines was traced and
found unchanged.

.. list-table::
   :header-rows: 1

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The release file without the line that moves the bucket loads of
       ``_058645_`` (a NOR2 that also feeds ``stage_block[5]``) to its copy:
       the stage counted the gate as handled because the copy read one of
       its pins, left the copy out and exited 0. Bit 0 of four buckets kept
       the 1.0 rule.
     - medium
     - A gate that feeds both kinds of register needs a ``move`` of its own
       loads with the same pattern, or the stage stops (FLW-1005).
     - ``make metal-eco-case`` (``no_copy.sed``)
   * - V2
     - A ``gate`` line without the XOR2's second input: the input stayed on
       the group's tie and the stage exited 0. A pin given twice was taken
       silently.
     - medium
     - Each kind takes its inputs once each, checked when the file is read
       (FLW-1001), and the file's header lists them.
     - ``make metal-eco-case`` (``missing_input.sed``)
   * - V3
     - With 120 ps of setup uncertainty added, a changed path ended at
       +1.3 ps routed and the stage passed, though sign-off reads paths of
       long wires up to 27 ps below the flow.
     - medium
     - Every changed path must keep 27 ps of setup and 3 ps of hold after
       routing (FLW-1012).
     - ``make metal-eco-case`` (``tight_clock.sdc``)
   * - V4
     - A copy of the changed layout with its ``eco_gate`` marks removed was
       stopped only by accident (a polarity error, a clash of net names). A
       later change on the 1.1 layout cannot use the stage.
     - low
     - Release 1.2: a start may carry earlier changes. Their gates, used or
       left out, are counted, a gate or ``eco_NAME`` net whose name the
       start already holds stops the stage (FLW-1003), and the spare report
       reads the change files of the layout, earlier ones first.
     - ``make metal-eco-case`` (rerun on the case change's result; second,
       ``second_change.eco`` on that result, passes with its spare report)
   * - V5
     - The distance that the reach is measured against runs from the mean of
       a gate's cells, so a gate whose inputs lie far apart (one case added
       about 270 um of wire at a reported 58 um) and a gate fed only by
       other new gates both read short.
     - low
     - Release 1.2: a gate's distance is its longest leg to any cell it
       joins, spares already chosen for its loads and inputs included.
     - ``make metal-eco-case`` (spread, ``far_inputs.eco``: an XOR2 reads
       68.7 um to its farther input on outline A and stops with FLW-1009).
       A gate fed only by new gates is not exercised on outline A
   * - V6
     - Two ``move`` lines that take the same pins: the second won, the first
       gate was left with no load, and the report's count was 110 for 109
       pins.
     - low
     - A pin moved twice stops the stage (FLW-1004).
     - review case only
   * - V7
     - A misspelt register, a reference to a missing or later gate, or a
       ``Y=`` output pin failed late or with a raw Tcl message; unused gates
       were never checked.
     - low
     - Gates are referred to only after their definition and registers are
       checked with their line before any timing work. A misspelt register
       in a gate left out of a layout is still only reported as left out.
     - review cases only
   * - V8
     - The pattern of a ``move`` is matched against the database's escaped
       names, so ``u_combine.threshold[*]*`` matched nothing.
     - low
     - Release 1.2: patterns are matched against names as the RTL gives
       them, with the database's escapes removed; ``*`` is the only
       wildcard.
     - ``make metal-eco-case`` (copy, ``no_copy.sed``: the pattern
       ``u_combine.bucket[0]*`` finds slot 0 and the stage stops on the
       shared gate with FLW-1005)
   * - V9
     - On a failure the stage's report ends before the failing step, and
       FLW-1009 names only the first far gate.
     - low
     - Release 1.2: a failed run's report ends with the gate table so far
       and a ``stopped:`` line with the failing step, and FLW-1009 names
       every far gate with its distance and slack.
     - ``make metal-eco-case`` (far, at a reach of 5 um: all nine gates are
       named and the report's last line is the stop)
   * - V10
     - The stage times only the changed paths; the remaining loads of a
       register that gained a pin are not timed there.
     - low
     - Sign-off times every path. The reviewer's own timing of the other
       loads of ``r1_block[0]`` and ``r1_block[3]`` found them healthy
       (setup 196.9 to 325.7 ps and 247.8 to 262.5 ps).
     - sign-off ``slack``
   * - V11
     - The committed comment called the far margin a tenth of the period
       while setting 40 ps.
     - low
     - The margin is 50 ps, with its reason in the Makefile.
     - none (comment)

The reviewer also noted that the 1.0 netlists hold 12,983 cells of the
``*xp*`` sizes that synthesis is barred from (inverters and NOR2 gates that
the flow's repair steps chose). Release 1.2 bars them at every step
(``flow/dont_use.txt``), and ``make check-dont-use`` finds none in its
layouts.


Release 1.2 base layers
-----------------------

Release 1.2 builds every level again with new floorplans, spare sites and
one dont-use list. A reviewer with no part in the floorplan changes was given
the requirements, the specification and the floorplan document, and the 1.2
layouts, and worked five cases on them: the congestion map at the former hot
spots, one long bus from the west pins to the far cluster with its
repeaters, the farthest register from each spare kind, the dont-use list
against a final netlist, and the pins. Every figure is the reviewer's own,
from the DEF, the congestion CSV and timing sessions on the final databases.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - ``req_addr[6]`` to ``u_cluster3/a_row[16]``: the pin and the cluster
       pin are 55 um apart in y, but the bit runs north to its band flop at
       y = 372.6 um and back south over 353 um of wire. All 120 ``band_row``
       and ``band_widx`` flops of the four clusters lie at y = 360 to 403 um,
       beside the metadata copy they also feed, and at y = 200 um 178 of the
       band's 1,404 vertical wires are such flop-to-cluster nets.
     - medium
     - Tried: each cluster's band flops held by a region beside the cluster
       (attempt T4). Outline A fell from 23 to 5 edges over, outline B rose
       from 17 to 27 with 42 ps less setup, so it is not used. The cause is
       stated in the floorplan document and the pending row.
     - ``runs/release_1_2.rst`` (T4); open
   * - W2
     - The documents placed the remaining overflow loosely: the cluster's
       busiest stretch of the middle channel is now x = 70 to 114 um (logic
       to logic), the block under the first channel runs at 0.25 to 0.35 of
       capacity, and the tops' edges are on M3 in the strip against the
       cluster column. Outline B had no congestion map.
     - low
     - The floorplan document and the run record give the counts, places
       and layers; ``make LEVEL-congestion-map`` serves every level.
     - ``runs/release_1_2.rst``, ``doc/floorplan.rst``
   * - W3
     - The floorplan check added up halos one by one: in the cluster 450 um2
       past the core's edge and 421 um2 where back-to-back pairs overlap,
       which read 62.7% where the union gives 52.5%.
     - medium
     - The check takes the union inside the core; the cluster's miss of the
       62% target is listed with its cause (outline frozen).
     - ``make -f tests/cases/floorplan/check_floorplan.mk
       check-floorplan-case`` (overlapping blockages); ``signoff/pending``
   * - W4
     - In outline A the strip's rows level with the middle channel hold 265
       registers (204 of the ring's 241) and about 1,100 other cells, where
       the floorplan document said the strip holds no logic.
     - medium
     - Tried: decap in those rows but a 4.32 um column for the port
       buffers; 54 registers stayed, and the band's middle took 52 edges
       over (107 with T4). The document and the README now state the
       placement as it is.
     - ``runs/release_1_2.rst``; open
   * - W5
     - The reach is the NAND2's (20 um); an AOI22 or OAI22 reaches a tenth of
       the period at 14 um, an AO22 at 16 um, and 657 registers of outline A
       are farther than 14 um from a free AOI22.
     - low
     - Not changed: the metal-only stage's slack checks time every changed
       path. Listed in the README.
     - ``make metal-eco-case`` (slack); open
   * - W6
     - The buses use M3 for about a quarter of their vertical wire, while
       the specification named M5 and M7.
     - low
     - The floorplan document names M3, M5 and M7.
     - none (document)
   * - W7
     - No finding: the farthest register from each spare kind, recomputed
       from the DEF, equals the spare report at every level; ring flops and
       tie bounds hold.
     - none
     - none
     - ``make LEVEL-spares``
   * - W8
     - No finding: no barred cell in outline B's final netlist or DEF but the
       scan flops of the swap, the spare flops and the clock gates.
     - none
     - none
     - ``make check-dont-use``
   * - W9
     - No finding: the abstracts' 344 pins equal the 1.1 place list, and the
       cluster's pins are all on the west edge.
     - none
     - none
     - ``make check-abstract-pins``
   * - W10
     - No finding on timing: ``req_addr[6]`` to ``u_cluster0/a_widx[0]``
       keeps +173.7 ps setup and +81.5 ps hold or more on both legs in both
       outlines.
     - none
     - none
     - sign-off ``slack``

Release 2.0 floorplan change
----------------------------

Release 2.0 narrows the cluster to 178.956 um and both outlines of the top
with it. A reviewer with no part in the floorplan change was given the
requirements, the specification and the floorplan document, and the 2.0
layouts, and worked the utilization count by hand for one region, the
congestion map of the narrowed cluster at the former hot spots, the new
abstracts' pins against the pin orders, and the farthest register from each
spare kind. Every figure is the reviewer's own, from the DEF, LEF and
congestion CSV, with scripts of its own.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X1
     - The specification said both outlines of the top narrow by 7.56 um.
       Outline B does; outline A, B's width over 0.92 on the site grid,
       narrows by 8.208 um, and its 88 east pins moved by -8.208 um.
     - medium
     - The specification, the run record, the integration notes and A's
       goal comment give 8.208 um. The locked limit's comment for the top
       says 7.5 um and is left as locked.
     - ``make check-abstract-pins`` prints each outline's east shift
   * - X2
     - The cluster's one edge over is not in the channel between the rows:
       it is horizontal, at the north mouth of the first counter channel
       (x = 80.4 to 80.9 um, y = 44.5 to 45.0 um), with 19 nets that run
       east and west along the top of the counter row, two of them the
       third table's SRAM clocks.
     - medium
     - The floorplan document and the pending row give the place and cause.
       Moving the SRAM clock buffers beside their banks is not tried.
     - ``make cluster-congestion-map``; open in ``signoff/pending``
   * - X3
     - Outline A: 17 of 24 edges lay at y = 235 to 238 um and only 3 carried
       a net of the east strip or a ring port, so the ring stop was not
       their cause. One edge was two tracks over.
     - medium
     - The documents name the band's traffic past the middle channel's
       mouth and the nets into ``u_cluster1``'s lowest pins; the counts are
       those of the final layout (12 of 24 there, 8 of 23 gcells with a
       ring or strip net, one edge two over).
     - ``runs/release_2_0.rst``; open in ``signoff/pending``
   * - X4
     - ``u_cluster3``'s halo of 2.112 um south and 0 north was normalized
       into a north halo, so the 2.112 um under the cluster kept rows, and
       two timing buffers stood there in outline A.
     - medium
     - Fixed: the north side, towards a blocked channel, takes the same
       margin (attempt T6), and the layouts were built and signed off
       again. The rows under the cluster are gone, which also narrows B's
       row extent to the band (sign-off's own utilization figure for B now
       reads the clusters over the band's rows).
     - ``make check-floorplan-top_a check-floorplan-top_b`` (no placed
       cell inside a keep-out)
   * - X5
     - The floorplan document's spare text and table were release 1.2's
       (sites for 18 and 17 um, farthest 17.4 to 18.0 um), and it did not
       state the distance measure.
     - low
     - Updated to the 2.0 figures; distances are Manhattan between cell
       centres.
     - ``make LEVEL-spares``
   * - X6
     - With the 1.2 reaches (AOI22 14 um, AO22 16 um), 8, 297 and 266
       registers lay beyond an AOI22 (cluster, A, B), and OAI22 had no reach
       of its own.
     - low
     - Each kind's reach is measured on routed detours through one input
       (``make LEVEL-spare-reach``); every kind reaches 20 um or more, sites
       are placed for each kind's own reach, and the spare report counts
       and fails on registers beyond it (0 at every level).
     - ``make LEVEL-spares``, ``make spares-case`` (short reach case)
   * - X7
     - The stage reports counted utilization with every halo whole (the
       cluster's final report 76.1%, the check 61.5%).
     - low
     - Fixed: ``flow/report.tcl`` takes the union inside the die, as the
       check does.
     - stage reports ``*.rpt``
   * - X8
     - A's east strip held 274 registers and 1,081 other cells, not "about
       600" (598 logic cells, 228 rebuffers, 100 hold buffers, 87 port
       buffers, 33 clock cells, 34 spare cells and ties), on the layout
       before X4's fix.
     - low
     - The floorplan document gives the census of the final layout (270
       registers and 595 other cells east of x = 228.204 um).
     - ``doc/floorplan.rst``
   * - X9
     - ``flow/sc_top.pins`` gives requested offsets: the east M6 pins lie
       0.016 um below them and the south M5 pins up to 0.034 um off, as in
       1.2.
     - low
     - The floorplan document states that the order is nominal and the
       place list exact.
     - ``make check-abstract-pins``
   * - X10
     - The README still gave the 1.2 outlines, utilization, spares and
       overflow.
     - low
     - Updated to 2.0 with the runs named.
     - ``README.rst``
   * - X11
     - Not all of a cluster's bus flops sit at the north end: in A 74 of the
       146 registers feeding ``u_cluster3`` stand beside it and 28 at
       y = 350 to 400 um.
     - low
     - The floorplan document gives the share.
     - ``doc/floorplan.rst``
   * - X12
     - No finding: every region's free area and the cluster's 61.5% repeat
       by hand (west strip 693.8 um2 free, 450.2 um2 of cells, 64.9%), the
       cluster's halos, channels, back gaps and margins are as documented,
       its 332 pins equal ``flow/sc_cluster.pins``, the top's west and
       south pins are unchanged, the channels are 11.904 um under hard
       blockage, and every free spare distance repeats ``spares.rpt``.
     - none
     - none
     - ``make check-floorplan-cluster``, ``check-abstract-pins``,
       ``LEVEL-spares``

Release 3.0 timing closure
--------------------------

Release 3.0 closes every level at 909 ps. A reviewer with no part in the
closure was given the requirements, the specification, the constraints and
the run records, and the sign-off, flat and stage reports of the first 3.0
layouts (T3 in the run record), and added up one worst path per class by
hand, checked the clock change against the interface's cycles, the SDCs'
period and every bound derived from it, the SLVT share of each level and the
spares' reach. Flat timing was run again by the reviewer with the project's
script and repeated the build's figures exactly.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Y1
     - No finding: the worst path of every class adds up by hand to its
       reported slack within 0.05 ps, cells, wires, clocks, credit,
       uncertainty and library time (cycle 4 +18.8 ps, cycle 3 +36.2 ps,
       crossings +38.5 ps and more, combine +28.6 ps, history +35.3 ps,
       reset bound +217 ps, ring bound +358 ps).
     - none
     - none
     - flat timing in CI; sign-off ``slack``
   * - Y2
     - The class script put the adders of cycle 3 (``u_csa.sum`` and
       ``carry``) into "other cluster logic", so the record had no cycle-3
       row.
     - low
     - They count as cycle 3; the tables were made again.
     - ``make slack-classes-case``
   * - Y3
     - The class script's split did not add up on hold, port, SRAM and
       bound paths: the hold data's derate had the wrong sign, the port's
       own line was skipped, the memory's 10% was applied to its input
       wire, and a ``max_delay`` line stopped it.
     - low
     - Every line is read, and each path's parts must add up to its
       arrival, required time and slack within 0.1 ps or the script fails.
     - ``make slack-classes-case`` (hold, port, SRAM and reset paths, and
       an altered delay that must fail)
   * - Y4
     - Every flat session against the timing views failed (976 and 960
       drivers without parasitics, all spares' open outputs, whose net
       reads ``NULL`` there), and the flat sessions took their reference
       registers from those failed reports.
     - medium
     - An open pin counts as dangling; a flat session refuses a views
       report that did not pass; CI runs the cluster's sessions too.
     - ``make flat-timing-top_a flat-timing-top_b flat-timing-cluster``
   * - Y5
     - No finding: the partial-sum registers' later clock (+33.8 ps at SS,
       +20.6 ps at FF) moves no port's cycle and keeps the 7-cycle latency;
       cycle 5 keeps +61.1 ps (A), scan hold into and out of those
       registers +20.4 and +21.5 ps.
     - none
     - none
     - flat timing in both modes; sign-off hold in shift
   * - Y6
     - The specification gave the delay as about 40 ps and the ``partial``
       pins as the registers' only other paths; the layout measures about
       34 ps, and the scan chain runs through them too.
     - low
     - The specification gives both figures and the scan paths.
     - ``doc/specification.rst``, section Release 3.0
   * - Y7
     - In T3's outline B the four clusters were clocked 386 to 584 ps apart
       at SS, and the crossing into ``u_cluster3`` ran against 295 ps of
       skew.
     - low
     - Outline B's new tree (T4, cells at most 80 um apart) clocks the four
       clusters at 382 to 402 ps (mean at their registers).
     - ``make clock-report-top_b``
   * - Y8
     - No finding: the SDCs set the period once, the reset and ring bounds
       follow it, the port budgets agree with the sign-off configuration,
       and every row of the budget table adds up to 909 ps.
     - none
     - none
     - sign-off ``sdc``; the Makefile's check that both SDCs agree
   * - Y9
     - The cycle-5 row called the band side "wire, repeaters and setup",
       but the combine's first carry-save level is there too; the band side
       measures 536 ps (A), and the band flop of cycle 1 takes 112 ps, not
       50.
     - low
     - The row names the carry-save level. The 480 and 399 ps split
       constrains the cluster's side; flat timing judges the whole path.
     - ``doc/specification.rst``; flat timing
   * - Y10
     - The reset bound counts from the reference registers' clock arrival,
       so in B the pins keep about 475 ps of the 909.
     - low
     - Listed as a known weakness with its figure.
     - ``README.rst``
   * - Y11
     - SLVT is 29.15%, 9.03% and (T3's B) 6.28%, matching the records, but
       the README and the specification still gave 2.0's shares; the
       cluster's margin to 32% is smaller than the spread between builds.
     - low
     - Documents updated (B's T4 is 7.87%); the cluster's margin is a known
       weakness.
     - ``make check-targets-slvt``
   * - Y12
     - The metal-only stage took 19 um for every kind while the NAND2's own
       reach is 18 um, so an 18 to 19 um NAND2 escaped its far check.
     - low
     - The stage's reach is 18 um, the shortest kind's. A per-kind far check
       is not built.
     - ``make change-case`` (three gates now past the reach, each with over
       400 ps)
   * - Y13
     - The bench applies the period on an 8 ps grid, so sign-off's workload
       ran at 912 ps; the cycle-count bench still toggles at 952 ps.
     - low
     - The bench is locked; both are listed as known weaknesses.
     - ``README.rst``
   * - Y14
     - The README, the floorplan document and a reset weakness still gave
       2.0's 952 ps and 20 um, and the run record's sign-off section was
       empty.
     - low
     - Updated for 3.0.
     - ``README.rst``, ``doc/floorplan.rst``, ``runs/release_3_0.rst``
   * - Y15
     - T3's outline B failed sign-off's ``electrical``: 336.8 ps of slew at
       ``clkbuf_leaf_2_clk/A`` against 320, behind one buffer driving
       509 um of routed wire; the flow's own extraction read 334 ps, but no
       stage checks clock-net slew before sign-off.
     - high
     - Outline B's tree keeps each cell within 80 um of the next (T4, 192 ps
       worst clock slew); B signed off again. Each stage report now gives
       the worst slew on a clock pin, and ``make check-flow`` fails a routed
       stage over 288 ps.
     - ``make check-flow check-flow-case``; sign-off ``electrical``
