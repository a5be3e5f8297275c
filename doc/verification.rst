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
signed off with the top's bench and ``dut.u_cluster0`` as its instance.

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
       through the predictions and ring reads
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

The runs take about 10 s together in Verilator. The four-state simulator
of ``tools/README.rst`` stops the bench at time 0 ("processes wake each other
without end"), on the frozen RTL and on the RTL before the last change
alike, so the bench runs in Verilator only; the X check after reset runs in
the four-state simulator on its own bench.

Other checks
------------

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - What it shows
   * - Throughput across the size range
     - ``tests/param_throughput.sh``
     - The workload at ``PERC_INPUTS`` 16 and 80 gives 100 percent or more;
       a size of 24 is rejected at elaboration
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
       document assigns them (20 chains, 15,291 scan flops)
   * - Equivalence
     - ``make equivalence-cluster equivalence-top``
     - The synthesized netlists equal the RTL, scan held off
   * - Floorplan and scan targets
     - ``make check-floorplan-LEVEL``
     - Utilization, channels, keep-outs, pin sides, macro orientation, chains
       and routing layers of a placed level
   * - Flat timing
     - ``make flat-timing-top_a flat-timing-top_b``
     - Setup and hold of each top with the four clusters as routed netlists
       and SPEF, at SS and FF in both modes, one corner a session; port
       budgets keep the top's own reference registers
       (``runs/flat_timing.rst``)
   * - SRAM activity and partial-sum hold
     - ``make activity``
     - The bench's nine runs with monitors bound to every SRAM model and
       cluster: between quiet points each of the 50 SRAMs makes exactly the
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

Each of these is seen to fail on a broken input kept in ``tests/cases/``.

Surviving mutants
-----------------

The last whole sign-off runs leave five control mutants of the cluster
(15 of 20 caught, the bar is 14) and two of the top (29 of 30 and 19 of 20)
uncaught. Each was run alone and traced. None changes an output of
``sc_top`` in a cycle that the interface defines:

.. list-table::
   :header-rows: 1

   * - Mutant
     - What it changes
   * - Cluster, ``|s3_train`` stuck at 1 in the weights' write enable
     - An update with an empty train mask would write the weights back
       unchanged. The top sends an update only for a held update, whose
       train mask is never empty, so inside the top it is equivalent.
   * - Cluster, ``s2_predict`` of table 0 stuck at 1; the weights' read
       enable stuck at 1 (two draws)
     - Extra SRAM reads in idle and update cycles, whose data nothing uses.
   * - Cluster, ``s4_predict`` stuck at 1
     - ``partial`` reloads every cycle from the stage-4 sums, which hold
       between predicts, so at every ``a+5`` it is unchanged; it differs only
       after a reset that cuts a predict short, in cycles the top never reads.
   * - Top, local-history metadata SRAM ``ce`` stuck at 1 in idle cycles
     - Rewrites the entry of the last request with the data it already holds.
   * - Top, reset of the image-request synchronizer lost
     - The ring stop clears its request toggle early in any reset, and the
       core side leaves reset before the toggle can change again, so the
       chain holds 0 at release either way.

The activity check (``make activity``) binds monitors to the SRAM models
and the clusters, counts every read and write against the reference model,
and matches the RTL exactly in all nine runs. Run as sign-off's bench in one
trial, it caught five of these seven (all but the write-enable and
synchronizer mutants), raising the cluster's control draw to 19 of 20 and
the top's to 20 of 20. It cannot be part of sign-off's bench, because the
design check does not let a bench reach inside the design
(``bench/inside``), so sign-off's figures above still count these mutants
as survivors. A bench of the cluster alone, driving an update with an
empty train mask, would catch the write-enable mutant; none is written
yet, and the synchronizer mutant is not observable at any port.

