Release 3.1: registers load whole when a reset falls
====================================================

Release 3.1 changes how the top's registers load at the edge where a reset
pin falls. Both resets are asserted between clock edges, and release 3.0
took the outputs of its reset synchronizers, which the pins clear at once,
combinationally into the load enables or selects of registers that those
resets do not clear. At the edge where a pin fell inside their capture
window each such flop could take the old or the new value on its own:

- a ring reset in the core cycle that takes an image left the core's 16
  enable and 40 seed flops part old and part new, and ``image_load`` could
  still set every threshold from that mixed seed, for as long as the ring
  reset lasted;
- a core reset while a status word landed left ``STATUS`` with bits of two
  samples;
- a ring reset at the edge where the stop served a read sent the packet out
  with the response bit of one decision and the data of the other.

The cluster, the outlines, the pins and the 909 ps clock are release 3.0's.
Every build below ran at 8 threads; figures at global route and final are
the stage reports (``make LEVEL-STAGE-report``: setup at SS and hold at FF
in the functional mode), and overflow is the router's count at the end of
global route (``GRT-9010``) unless the text says otherwise.

The check
---------

``scripts/reset_cones.py`` (``make check-reset-cones``) reads a gate-level
netlist with the cells' Liberty functions. For each reset pin it collects
the pin and every flop whose asynchronous clear or preset the pin reaches,
follows them through the combinational cells that can still pass them in
functional mode (``test_mode`` and ``scan_en`` at 0), and evaluates every
register input, macro input, clock-gate enable and output port so reached
with the reset asserted and every other net unknown. An endpoint that is
not then a constant belongs to a register that the reset does not clear.

On the synthesized top of release 3.0 (RTL of ``600b277``) it failed with
731 endpoints in 22 registers (the record of that run):

.. list-table::
   :header-rows: 1

   * - Reset
     - Registers (bits)
     - Reached from
   * - ``rst_n``
     - ``u_ring_link.enable`` (16), ``seed`` (40), ``status_data`` (32);
       ``u_ring.image_data`` (56), ``status`` (32)
     - ``u_core_reset.held``, ``u_core_reset_ring.held``
   * - ``rst_n``
     - ``band_row`` (96), ``band_sel`` (96), ``band_widx`` (24),
       ``band_ghist`` (48), ``band_enable`` (16), ``stage_id[1]`` (6),
       ``stage_slot_valid[1]`` (8), ``stage_block[1]`` (41),
       ``s1_slot_pos`` (32), ``s1_lrow`` (8), ``s1_rotation`` (3)
     - ``req_ready_q`` (cleared by ``u_ready_reset``), through
       ``req_accept``
   * - ``ring_rst_n``
     - ``u_ring_link.enable`` (16), ``seed`` (40), ``status_data`` (32);
       ``u_ring.image_data`` (56), ``ring_out_data`` (32), ``ring_out_ack``
       (1)
     - ``u_ring_reset_core.held``, ``u_ring_reset.held``

The first and third rows are the three cases above and the held data of both
transfers. The second row lies in the core under a core reset, whose valid
flags clear at the next edge, but it is the same pattern. The cluster's
synthesized and final netlists pass: their reset comes registered from the
top. The case ``tests/cases/reset_cones/old_pattern.v`` holds the pattern
in a few cells and must give exactly its two findings; a cut-off netlist and
an unknown cell must stop the check (``make check-reset-cones-case``).

The mend
--------

``5bae029`` changed ``sc_ring_link``, ``sc_ring_stop`` and ``sc_top``:

- The core end decides each transfer in one flop that either reset clears
  (``image_take``, ``status_send``). The enables, the seeds and
  ``image_ack`` follow ``image_take``; the status sample, its toggle and its
  data follow ``status_send``. ``image_load`` takes the core reset alone,
  so a ring reset never parts it from the enables and seeds. The toggle
  flops may still split at the edge where a reset falls, but they reach
  only the decision flop, which the next edge clears. The image is taken,
  and the status word sent, one core cycle later than in 3.0; both stay
  within the interface's bounds (8 ring cycles plus 4 core cycles).
- The ring stop loads ``image_data`` and ``status`` under the handshake
  flops alone, without the reset net. For ``status`` that is not enough
  (section Review). The served-or-refused decision is one flop (``out_served``),
  which ``ring_out_ack`` and ``ring_out_data`` both follow; the register
  read and the passing data have flops of their own. The ring edges at
  which the stop starts and stops serving are unchanged.
- The band's fields and stage 1 loaded on ``req_valid``; ``band_op`` and
  ``stage_valid``, which the reset clears, still follow the acceptance.

After the mend the check passed on the top. Sign-off's ``lock``,
``design``, ``bench`` (15 of 15) and ``coverage`` passed, and ``mutants``
passed with the survivors of 3.0 under new numbers (set aside 93, survivor
98; at ``1de1a35`` set aside 92, survivor 96: the same two changes).
``crossings`` passed on L1's outline A: the enables and seeds, now loaded
under ``image_take``, still count as data qualified by the image
synchronizer.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Build
     - RTL
     - Synthesized cells
     - A: setup / hold at global route, final (ps)
     - B: setup / hold at global route, final (ps)
   * - 3.0 (record)
     - ``600b277``
     - 47,548
     - final +33.7 / +16.3 (sign-off)
     - final +46.7 / +15.8 (sign-off)
   * - L1
     - ``5bae029``
     - 46,039
     - +5.9 / +13.8, +34.8 / +14.8
     - -13.6 / +13.6, +16.2 / +16.8
   * - L2
     - ``1de1a35``
     - 45,883
     - -17.5 / -15.2, +34.1 / +13.2
     - -6.8 / -20.2, +38.0 / +10.3

L1 is the first layout of the mended RTL, with the whole flow as in 3.0.
Outline B's timing groups (``--only slack,electrical``) passed with +2.8 ps
of setup at SS, against +46.7 ps in 3.0. Its five worst endpoints were
``stage_slot_valid[1]`` (three bits) and ``band_row[3]`` from ``req_valid``:
the pin fanned out to the load enables of about 400 flops, and on
``stage_slot_valid[1]`` the enable mux sat ahead of the five hold buffers
(140 ps) that the ``req_slot_valid`` path needs. ``1de1a35`` lets these
flops load in every cycle that no clear or update takes them, as the
resolve's payload flops do; only the fields of an accepted request are ever
read (``band_op`` and ``stage_valid`` follow the acceptance). The bench and
the reset-cone check passed on it. L2 is the release: the worst functional
setup at the flow's final report is +34.1 ps in A and +38.0 ps in B.

Global route ended with 8 edges over capacity in A (3.0: 13) and 23 in B
(3.0: 27), one track over each, all with free tracks, and detailed routing
left no violation. L1's router lines gave 27 (A) and 24 (B) tracks over on
its last pass. ``runs/top_a_3_1_congestion.png`` and
``runs/top_b_3_1_congestion.png`` (``make top_a-congestion-map
top_b-congestion-map``) show the edges where 3.0's were: the band's vertical
layers beside the clusters' west edges, B's densest. The registers' mean
clock arrival at SS by the stage report is 390.5 ps in A and 457.4 ps in B
(3.0: 420.3 and 418.2 ps).

Other figures of L2: placed cells 60,930 (A) and 58,159 (B); SLVT 9.42% and
9.03% of logic cells (cluster 29.15%, unchanged); spares 1,062 (1.80%) in A
and 1,044 (1.77%) in B, farthest register 16.3 and 16.6 um, none beyond a
kind's reach; utilization by the stage report 39.7% and 66.2%.

Flat timing of L2 (``make flat-timing-top_a flat-timing-top_b``, the routed
clusters' netlists and SPEF): setup at SS +18.8 ps in both outlines (the
cluster's own cycle-4 path, as in 3.0), hold at FF +15.8 ps (A) and +10.3 ps
(B).

Sign-off
--------

The first whole runs of L2 (``--record``, 8 threads) passed every check but
``levels`` at both tops: they started before the cluster's own run had been
made on this machine, so no run judged the cluster's GDS, and each copy of
the cluster counted with no power of its own (66.7 mW for A in place of
293.9). The cluster's run then gave SIGNOFF PASS (29 passed, every figure
equal to its 3.0 record), ``--only levels`` passed at both tops, and the
tops' record runs were made again:

.. list-table::
   :header-rows: 1

   * - Level
     - Layouts of
     - Verdict
     - Setup / hold (ps)
     - Static drop (worst rail)
   * - ``sc_cluster``
     - ``343b411`` (release 3.0, record of 3.0)
     - SIGNOFF PASS, 29 passed
     - +22.7 / +17.2
     - 0.47%
   * - ``sc_top`` A
     - ``1de1a35`` (L2)
     - SIGNOFF PASS, 29 passed
     - +38.3 / +16.3
     - 0.80%
   * - ``sc_top`` B
     - ``1de1a35`` (L2)
     - SIGNOFF PASS, 29 passed
     - +38.9 / +7.8
     - 0.84%

Power at TT on the workload (each cluster copy at its own run's 56.8 mW):
A 293.9 mW, B 293.1 mW. The registers' mean clock arrival at SS: A 366 ps,
B 429 ps. B's worst hold is on the local-history banks' entry registers
behind their clock gates (``held_word`` to ``entry_word``), +7.8 ps at FF;
3.0's B had +15.8 ps.

The project's checks on L2: ``check-reset-cones`` on all five netlists,
equivalence of the synthesized top, dont-use, pins, abstract pins, flow
results and their case, floorplans (cluster 60.6%, B 66.2%), models and
their case, SLVT, latency (7 cycles in 4,001 requests), X after reset,
activity, throughput at 16, 64 and 80 inputs (100.27, 100.26, 100.46),
``change-case`` (7 buffer and 2 inverter spares, 32 nets rerouted, worst
changed path +132.0 / +91.8 ps routed, 0 router violations; ``frozen`` 11 of
11, no cell added, removed, resized or moved), ``metal-eco-case`` and
``gds-stamp-case`` all passed.

Release run
~~~~~~~~~~~

A clean clone of ``1de1a35`` with an empty ``build/`` built every level with
``make`` in 8 minutes; every final database and GDS came out byte-identical
to those of the record runs. Brought to ``f4434cf`` (records and documents
only), ``make signoff`` under ``--release`` with ``record`` compared gave
``sc_cluster`` SIGNOFF PASS (29 passed), ``sc_top`` A SIGNOFF PASS (30
passed) and ``sc_top`` B SIGNOFF PASS (30 passed), then ran every project
check of the target, all passed, in 53 minutes (``time``: 53:08). The
hand-off's sums are in the release notes.

A clean clone of ``f4434cf`` with an empty ``HOME`` ran the test command
(``.ci/run``, ``THREADS=8``) alone on the machine: all 36 steps passed in
12 minutes 53 seconds (CI PASS), the new one being ``reset-cones`` (116 s).

Review
------

A review of the mend after the release run found one case open. The ring
stop loads ``status`` when ``status_req_sync ^ status_ack`` is high, two
flops that the handshake reset clears. At the ring edge where a core reset
falls inside their capture window they can part (one cleared, one not), and
at the next ring edge ``status`` loads ``status_data``, which a core reset
alone does not stop. The core end changes ``status_data`` only when
``status_send`` fires, but that flop, set at the core edge where the reset
falls, can still fire at the next one. The sample it loads is then never
sent, and it is torn if the edge of the fall parted the counters. In a short
simulation of the stop alone (not kept), with the split forced at that edge
and the core reset held, ``STATUS`` went from ``aaaa0001`` to the
``0000a001`` that the core end held. So a core reset can still change
``STATUS`` once, where the interface keeps its last value. The reset-cone
check does not see it, since no reset net reaches the load.

The fix is a decision flop at the ring end, as at the core end, which
``status`` and ``status_ack`` follow. It adds a ring cycle to the status
path, whose bound must then be worked out again against the interface's 8
ring cycles plus 4 core cycles, and it needs both tops laid out and signed
off again. It is left open in this release. The same review found the core
end, the served-or-refused output and the band's fields sound, and both
bounds met at the documented clocks.
