Verification
============

The reference model (``tb/sc_model.sv``) and the self-checking testbench
(``tb/sc_tb.sv``) were written from the interface document before they were
run against the RTL. The model keeps every piece of state that the interface
names (histories and their committed copies, the local-history banks and
queues, tables, thresholds, held updates, resolve info, ring registers) and
predicts every output in every cycle. The bench drives a fetch model with a
64-entry fetch queue, a base predictor, a back end that resolves in program
order, and a ring master, and compares ``req_ready``, ``rslv_ready``,
``pred_*`` and ``ring_out_*`` with the model each cycle. The only outputs it
leaves unchecked are the predictions that the interface lets see either ring
image while one may be arriving.

The same bench covers the clusters where they stand, so ``sc_cluster`` is
signed off with the top's bench and ``dut.u_cluster0`` as its instance. A
fifth cluster outside the design (``port_cluster``) takes the sequences of
the cluster's port rules that the top never sends (see `Surviving mutants`_).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
   * - ``test=workload``
     - A request offered every cycle with realistic slot mixes, resolves,
       flushes and writing updates. Prints ``FIGURE throughput_pct`` (100 x
       accepted requests over the cycles with a request offered, less two for
       each writing update) and ``FIGURE drop_rate_pct`` (local-history drops
       per 100 writes, read from ``STATUS`` at the end)
   * - ``test=ring_resets``, ``test=core_resets``
     - Each reset alone, in each of 77 core cycles from a ring write onwards,
       after odd and even transfer counts, with enables and seeds checked
       through the predictions and ring reads. ``core_resets`` also drives
       ``port_cluster`` at its own ports and checks its ``partial`` in every
       cycle
   * - ``test=random_resets``
     - Resets of either or both domains at random phases under traffic, and
       requests, resolves and ring accesses in the first cycles after each
       reset ends
   * - ``test=flushes``
     - A flush with the pipeline full, a flush at ``a+8``, with the fetch
       queue full, back to back, and an inversion ahead of younger requests
   * - ``test=loop``
     - A one-block loop at full rate
   * - ``test=local_hazard``
     - The same branch in consecutive requests and in loops longer than the
       queue
   * - ``test=stalls``
     - Stall-heavy traffic with a distinct base prediction per request
   * - ``test=min_resets``
     - Resets at their 40 ns minimum from power-up, alone and together,
       a read right after a ring write, and a ring reset that ends after
       the start-up clear
   * - ``test=update_banks``
     - One block trains all eight slots of all twelve tables 40 times, and
       then the block and a twin with the same rows and the other bank
       selects are each predicted once, with thresholds placed half a
       training count from the full sum
   * - ``test=bucket_hash``
     - Two pairs of one-slot blocks, with every table and weight off and the
       thresholds seeded at 0, so that slot 0 is confident exactly while its
       bucket reads 0. One block of each pair is taken twice against its
       prediction, which raises its bucket to 2, and the other is predicted
       before and after. Blocks 0x35 and 0x45 (``A[7:0]``, 1 KB apart) share
       a bucket only under the release 1.0 rule, and 0x9C and 0x27 only under
       that of release 1.1. The bench gives the ``pred_*`` of each of these
       predictions itself and checks them at the falling edge of ``a+7``,
       ahead of the model's check

The ``bucket_hash`` run was also made with the release 1.0 top (kept at
commit ``0f956f4`` as ``rtl/release_1_0/sc_top.sv``) in place of
``rtl/sc_top.sv`` and with the
release 1.1 bench and model. It fails at the last prediction of the first
pair::

    BENCH FAIL cycle 710: bucket hash: block 3da55822145 pred taken=00 invert=00 conf=00 expected taken=00 invert=00 conf=01 (Hashes)

With the first pair left out it fails at the last prediction of the second,
with ``conf=01`` where ``conf=00`` is expected. Every other run but
``update_banks`` fails on the release 1.0 top too, at the model's check of a
prediction, because the model then adapts other buckets than the design.

The runs take about 13 s together in Verilator, which sign-off uses. They
pass in the four-state simulator of ``tools/README.rst`` too, with the same
cycle counts and figures: every core port has the same value at every
``clk`` edge in both, apart from ``pred_*`` before the first reset, which
the four-state simulator shows as X. The X check after reset runs in the
four-state simulator on its own bench.

Other checks
------------

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - What it shows
   * - Throughput across the size range
     - ``tests/param_throughput.sh``
     - The workload at ``PERC_INPUTS`` 16, 64 and 80 gives 100 percent or
       more; a size of 24 is rejected at elaboration
   * - Unknowns after reset
     - ``make xcheck``
     - No control output is X after a core reset, a ring reset or both, from
       an all-X start
   * - Scan shift
     - ``make scan-cluster scan-top_a scan-top_b``
     - A pattern shifts through every chain of the final netlist, with each
       chain's length, polarity and clock traced from the netlist. At the top
       the cluster's final netlist stands in each of the four copies, and
       chains 4 to 19 must run through the cluster chain that the interface
       document assigns them (20 chains, 15,467 scan flops)
   * - Equivalence
     - ``make equivalence-cluster equivalence-top``
     - The synthesized netlists equal the RTL, scan held off
   * - Floorplan and scan targets
     - ``make check-floorplan-LEVEL``
     - Utilization, channels, keep-outs, pin sides, macro orientation, chains
       and routing layers of a placed level
   * - Flow results
     - ``make check-flow``
     - Setup and hold of each level's last stage are not negative, the router
       left no violation (at the final stage the ECO stage's route counts
       where it ran), and the layout has no illegal placement, open supply
       or unrouted net (``scripts/check_flow.py``)
   * - Flat timing
     - ``make flat-timing-top_a flat-timing-top_b``
     - Setup and hold of each top with the four clusters as routed netlists
       and SPEF, at SS and FF in both modes, one corner a session; port
       budgets keep the top's own reference registers
       (``runs/flat_timing.rst``)
   * - SRAM activity and partial-sum hold
     - ``make activity``
     - The bench's eleven runs with monitors bound to every SRAM model and
       cluster: between quiet points each of the 54 SRAMs makes exactly the
       reads and writes that the model's ops ask for, none in idle cycles,
       and ``partial`` changes only when a predict op lands
       (``tb/sc_activity.sv``, define ``SC_ACTIVITY``)
   * - SLVT share
     - ``make check-targets-slvt``
     - At most 32% of the logic cells of each final layout are SLVT; taps,
       fill and decap cells are left out and their share is printed too
   * - IR split
     - ``make check-targets-ir``
     - The worst static drop of each rail is within 1.0% in the cluster and
       1.5% in the top, and the two add to at most 2.5%, read from the last
       whole sign-off run of each level
   * - Request-to-prediction latency
     - ``make check-targets-latency``
     - In 4,000 requests with redirects, flushes, resolves and stalls, no
       accepted request waits more than seven cycles for its final
       prediction (``tests/latency/latency_tb.sv``, which prints the longest
       and shortest wait)
   * - Pins of the two outlines
     - ``make check-pins``
     - West, north and south pins of outline B stand exactly where they are
       in A (layer, position, order), and east pins keep their order, layer,
       y and offset from the east edge; both layouts agree with
       ``flow/sc_top.pins`` (``scripts/check_pins.py``)
   * - Reset assertion
     - ``make check-reset-cones``
     - On the synthesized netlist of each level and on each final netlist,
       every register input, macro input, clock-gate enable and output port
       that a reset pin, or a flop that the pin clears, reaches in functional
       mode is a constant with that reset asserted and all else unknown: a
       reset net changes between edges when its pin falls, so it may reach
       only registers that it resets (``scripts/reset_cones.py``). It does
       not judge which registers must load together; that rests on the
       design (one decision for each transfer, in one flop where a reset
       could part its registers) and the specification.
       The evaluation is exact for each cell and pessimistic across
       reconvergent logic, so a finding is read by hand
   * - Ring stop and ring link across split reset edges
     - ``make reset-split``
     - The ring stop and the ring link, with ring traffic, image writes and
       the core's status counters, in 20,000 resets (core, ring or both) at
       random times, a third of them just before the core decides to send a
       status word and a third just before it takes an image. At the first
       core and ring edges after each fall, every bit of every flop of the
       two takes its reset value or the value it would have taken without
       the reset, at random (a second copy of each, reset one edge later,
       gives that value), and the counters tear. ``STATUS`` must take only
       words that the core sent outside a reset, the enables and seeds only
       images that the stop sent, and every packet to the stop must leave
       served whole or refused whole
       (``tests/reset_split/ring_split_tb.sv``). ``make reset-split-case``
       runs it on the ring stop of release 3.1, which must fail on
       ``STATUS`` alone, and on the stop and link of release 3.0, which
       must fail on all three (``tests/cases/reset_split``). Metastability
       is not simulated: a split flop settles to one value
   * - Clock arrival across the hierarchy
     - ``make clock-report-top_a clock-report-top_b``
     - Not a pass or fail target: the mean, least and greatest clock arrival
       and the skew of the top's registers, each cluster copy's registers
       and the SRAMs, flat, at SS and FF in both modes. It fails only when a
       group has no sinks or a sink no arrival

Each of these but the clock report and the flow results is seen to fail on
a broken input kept in ``tests/cases/``. The flow results check was seen to
fail on a layout of outline A built at 6 threads, whose ECO route left two
violations; that layout is not kept, so no case repeats it.

Surviving mutants
-----------------

Sign-off's mutants at ``PERC_INPUTS`` 80 first left five control mutants of
the cluster uncaught (15 of 20, the bar is 14) and three of the top (29 of 30
over all modules, 18 of 20 in control logic). Each was traced in the RTL and
in the netlist that sign-off mutates, to decide whether it can change a port
of its own level in some sequence that the interface allows. Three of the
cluster's can, but only in sequences that the top never sends (an update
with an empty train mask, a reset in the middle of a predict, ``partial``
between predicts), and the top's synchronizer mutant shows only in
predictions made during a ring reset, which the bench used to leave
unchecked.

The bench now checks the predictions made during a ring reset, against the
enables and thresholds that the core held before it, and leaves them
unchecked only when the reset may cut an image transfer short. That catches
the top's synchronizer mutant.

The three cluster mutants that reach ``partial`` are caught by
``port_cluster``, which the ``core_resets`` run drives at its own ports. A
cluster model (``sc_cluster_model`` in ``tb/sc_model.sv``) judges its
``partial`` in every cycle once a predict has landed, because the port rules
define ``partial`` only from then on. The case resets the cluster and clears
all 256 rows, then runs 400 random ops over three rows of each table, with
three in ten updates given an empty train mask. Next it trains one row and
sends it an update with an empty train mask, and cuts a predict with a reset
at each of its first three edges. It ends with a second clear and 200 more
random ops.

The case drives the cluster's pins at the falling clock edge. Pins set with
nonblocking assignments just after the rising edge race the cluster's input
registers. Verilator then gives the new value to the RTL registers and to
the model at that edge, but the old one to the flops of the routed netlist,
so in sign-off's gate-level simulation the cluster runs a cycle behind the
model and fails at the first predict after the clear. The case also draws
each random word in a statement of its own, so the two simulators give it
the same sequence.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reaches a port
     - Caught by, or why it cannot be
   * - Cluster 91, ``|s3_train`` stuck at 1 in the weights' write enable
     - Yes (``partial``)
     - An update with an empty train mask reads nothing and then writes the
       weight row with the SRAM output of an idle edge, which shows at the
       next predict of that row. The top never sends such an update.
       Caught by ``port_cluster``.
   * - Cluster 96, ``s2_predict`` stuck at 1
     - Yes (``partial``)
     - In the mutated netlist this net also drives the stage-3 valid, so the
       stage-4 registers and ``partial`` load in every cycle. The value at
       ``a+5`` of a predict is still right, so the top never sees it, but
       ``partial`` changes in idle cycles. Caught by ``port_cluster``.
   * - Cluster 102, ``s4_predict`` stuck at 1
     - Yes (``partial``)
     - ``partial`` reloads in every cycle from the stage-4 registers. These
       load only with a predict in stage 3, so the value differs only after a
       reset at the end of a predict's third cycle, when the mutant shows the
       cut predict's sum. Caught by the reset cuts of ``port_cluster``.
   * - Cluster 100 and 108, the weights' read enable stuck at 1
     - No
     - The weight SRAMs are read in every cycle that has no update write.
       The extra data reaches only the stage-3 sum of a cycle without a
       predict, which nothing loads, or the weight sum of a predict with the
       weight enable off, which stage 4 masks to zero. An update writes only
       rows it has read. ``partial`` is equal in every sequence.
   * - Top 18, reset of the image synchronizer stuck off
     - Yes (``pred_*``)
     - In the netlist this is the whole handshake reset of the ring link. A
       ring reset after an odd number of image transfers then makes the core
       take the old image again while the reset is still asserted, which sets
       every threshold back to its seed. Predictions during the reset differ
       where a threshold had adapted. Caught in ``random_resets``.
   * - Top 92, reset of the local-history stage valids stuck off
     - No
     - These bits only clock the data words of stages 3 to 7. A core reset
       holds the stage-1 valid low, so they shift out within five cycles,
       and no request is accepted during the 256-cycle clear that follows.
       Every word a request uses was loaded by its own valid.
   * - Top 96, metadata SRAM ``ce`` stuck at 1
     - No
     - Idle cycles write the entry of the last request to pass stage 3 with
       the fields it already wrote there, because those flops load only with
       a stage-3 valid. After a reset the write goes to an entry that its next
       owner writes at its own ``a+3``, before any resolve reads it.

Sign-off's draws now stand as follows, against bars of 26 of 30 over all
modules and 14 of 20 in control logic.

.. list-table::
   :header-rows: 1

   * - Draw
     - Before the two bench changes
     - Now
   * - ``sc_cluster``, all modules
     - 30 of 30
     - 30 of 30
   * - ``sc_cluster``, control logic
     - 15 of 20
     - 18 of 20
   * - ``sc_top``, all modules
     - 29 of 30
     - 30 of 30
   * - ``sc_top``, control logic
     - 18 of 20
     - 19 of 20

In the top's draw sign-off set 92 aside by its rule for changes that no
output uses, and drew another mutant in its place, which the bench caught.
The analysis behind that rule takes about 28 s of the 37 s of CPU time that
sign-off allows it. When it runs out of time, 92 stays a survivor and the
top reads 18 of 20, still above the bar.

Top mutant 8 inverts the bank select that an update gives slot 4 of table
8, so the update trains the counter in the bank that the slot does not use.
In random traffic that moves one slot's sum by one, which shows only when
the sum lies on a threshold. The earlier bench caught it by chance, and
after the request generator was recoded (``tools/README.rst``) it survived.
The ``update_banks`` run trains one block until every trained counter sits
40 steps from zero, with only the counter tables enabled. It then predicts
that block with the thresholds at 460, half a count below the full sum of
480, and a twin block that reads the other banks with the thresholds at 20.
A counter written to the wrong bank takes its slot across the threshold in
one of the two predictions, and ``pred_conf`` differs from the model. The
run catches this mutant and any other wrong bank select of an update.

The survivors left (cluster 100 and 108, top 96, and 92 when it is not set
aside) are equivalent at their ports. The case at the cluster's ports also
passes sign-off's gate-level simulation of the synthesized and routed
cluster, from three random starts and from all ones.
