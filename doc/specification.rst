Torsk-SC specification
======================

Torsk-SC is the branch statistical corrector of our wide server core. Fetch
sends one 64-byte block a cycle with up to eight conditional-branch slots, the
base predictor follows two cycles later with a direction and a 3-bit
confidence per slot, and seven cycles after the request we return the final
direction of every slot. We invert a base prediction when the sum of our
counter tables, the perceptron weights and the base confidence crosses the
threshold of its PC bucket. The block is built for ASAP7 at 1.10 GHz (909 ps)
at SS, 0.63 V, 100 C, which serves the 1.05 GHz grade (952 ps) as well, and holds four hardened table clusters and the top's own
logic with ten SRAMs. At the built size of 80 perceptron inputs each cluster
holds eleven SRAMs, 54 in all.

What is seen at the ports, and every rule that the testbench needs, is in the
interface document. This document explains how the design does it and why.

Names
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - Top level (RTL module and sign-off configuration)
     - ``sc_top``, in outline A (base) and outline B (east strip removed)
   * - Partition
     - ``sc_cluster``, instances ``u_cluster0`` (north) to ``u_cluster3``
       (south)
   * - Core clock and reset
     - ``clk``, ``rst_n``
   * - Ring clock and reset
     - ``ring_clk``, ``ring_rst_n``
   * - Modes
     - ``func``, ``shift``
   * - Size parameter
     - ``PERC_INPUTS``, perceptron inputs per slot, 80 as built (64 first
       planned), 16 to 80 in steps of 16. The cluster is hardened with its own default, so both
       ``sc_top`` and ``sc_cluster`` must be built with the same value.

Pipeline
--------

A request is accepted in cycle 0. Every input port lands in a flop in the west
band, and every crossing between the band and a cluster gets a whole cycle
between flops, so the clusters can be timed alone and placed anywhere in their
column.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Place
     - Work
     - Budget at SS (909 ps)
     - Left for setup, skew and derates
   * - 0
     - west band
     - Index hashes for the twelve counter tables, the weight SRAMs and the
       local-history store, from the request pins and the history registers,
       into the band flops
     - 380 ps input delay, 420 ps of logic, 30 ps of uncertainty
     - 79 ps
   * - 1
     - band to clusters
     - Group A buses cross to the clusters' pin flops. Local-history queues
       are searched and the banks that missed are read.
     - band flop 50 ps, 430 ps of wire and repeaters to the cluster pins,
       399 ps in the cluster to its pin flops, 30 ps of uncertainty
     - none: the cluster's 399 ps hold its own setup and skew
   * - 2
     - cluster, band
     - Cluster SRAMs read. Local history merged with the queue insert and the
       five requests in flight, and registered. Base prediction captured.
     - SRAM out 240 ps, 550 ps of merge, 30 ps of uncertainty
     - 89 ps
   * - 3
     - cluster, band to clusters
     - Counter select and sum, global-input weight terms, plain sum of the
       local weights. Local inputs cross to the clusters. Metadata written.
     - SRAM out 240 ps, 550 ps of sum, 30 ps of uncertainty
     - 89 ps
   * - 4
     - cluster
     - Local-input terms as twice the sum of xw less the sum of w, then the
       carry-propagate add into the partial-sum flops at the cluster pins
     - 800 ps, 30 ps of uncertainty
     - 79 ps
   * - 5
     - clusters to band
     - Partial sums cross back into the combine. Bucket thresholds read.
     - 399 ps from the partial-sum flops out of the cluster, 480 ps of
       wire, repeaters, the combine's first carry-save level and setup in
       the band, 30 ps of uncertainty
     - none: each side's budget holds its own
   * - 6
     - west band
     - Six-operand sum of four partials, base confidence and the threshold,
       in two signs (invert and confident) from one carry-save tree
     - 650 ps, 30 ps of uncertainty
     - 229 ps
   * - 7
     - west edge
     - ``pred_*`` driven from flops. Speculative history update, local-history
       insert, resolve info written, redirect squash.
     - 800 ps, 30 ps of uncertainty
     - 79 ps

The budgets are those of the 1.10 GHz grade: the period less the 30 ps of
setup uncertainty leaves 879 ps, and the last column is what each budget
leaves of it. The port budgets of cycles 0 and 7 stay in picoseconds as the
core's interface gives them, so every cycle has 43 ps less than at 952 ps,
and the crossings of cycles 1 and 5 give the 43 ps from the cluster's side.
The constraints set the period in one place (``core_period``) and derive the
reset and ring bounds from it.

The threshold is read early and enters the adder as the sixth operand, so the
compare costs no carry chain of its own. The history update works from the
``pred_*`` flops in cycle 7 rather than behind the adder in cycle 6, which
keeps cycle 6 to the sum. The cost is one more block in flight that the
histories do not yet hold, and the interface states exactly which blocks a
request sees.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Work
   * - History unit
     - ``sc_history``
     - Speculative and committed global (96 bits), path (16), IMLI (10) and
       last-taken-block (41) registers, the hashes of cycle 0, and the
       restore on a flush
   * - Local-history store
     - ``sc_local_hist``, ``sc_local_bank``
     - Eight 256x32 SRAMs, each with an eight-entry write queue that is also
       the bypass, the merge of cycle 2 and the insert of cycle 7
   * - Combine and thresholds
     - ``sc_combine``
     - Sixteen 10-bit bucket thresholds, the six-operand sum, ``pred_*``
   * - Update scheduler
     - ``sc_update_sched``
     - Resolve info of every fetch-queue entry, training decision, threshold
       adaptation, two held updates, the 64-entry metadata queue in two 64x256
       SRAMs with a two-entry write buffer, and the table update
   * - Register ring stop
     - ``sc_ring_stop``, ``sc_ring_link``
     - Ring registers in the ring clock, both toggle handshakes
   * - Table cluster
     - ``sc_cluster``
     - Three counter tables of two 256x64 banks, ``PERC_INPUTS/16`` weight
       SRAMs of 64x256, the partial sums and the saturating updates

Global history and its restore
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The speculative registers move with every final prediction. Their committed
copies move with every resolve, and resolves come in program order, so when a
flushed block resolves the committed copy is exactly the history before that
block plus the block's own outcomes. A flush therefore restores from the
committed copy in one cycle, and no checkpoint has to be stored per block. We
pay for this with a second copy of 163 bits and the 41-bit block address in the
resolve payload, which the path and IMLI updates need.

The hashes are folded straight from the history registers in cycle 0, which
costs four levels of XOR for the longest history (96 bits into 8) and needs no
folded registers to restore.

Local history
~~~~~~~~~~~~~

Slot s of a block uses bank (s + r) mod 8 with r from three address bits, so a
block always uses one bank per slot and the busy first slots of different
blocks spread over all eight banks. The SRAM holds speculative histories. Each
bank has a write queue of eight entries with one entry per row, which is at the
same time the bypass: a hit takes the entry's word and leaves the SRAM free, so
a queue drains whenever its bank is not needed, even in a one-block loop. When
a queue is full its oldest write is dropped and counted. That costs accuracy
and never throughput.

The five requests in flight at the merge have their base prediction but not
yet their final one. We shift their base directions into the word. For a
request that survives, those equal the final directions, because any
difference up to the first taken slot redirects fetch and squashes every
younger request.

Local histories are not repaired on a flush. A flush would have to undo up to
64 blocks of single-bit shifts on single-port SRAMs inside the two-cycle gap,
and the wrong-path bits age out of the 32-bit histories.

Update scheduler
~~~~~~~~~~~~~~~~

A resolve is decided in the cycle after it is accepted, from the resolve info
of its fetch-queue entry (the ``pred_taken`` and ``pred_conf`` it was given).
A writing update reads its metadata at once into a held entry, so a later
request that reuses the fetch-queue id can never change what the update
trains. The update takes two request cycles, in which no request is accepted,
and uses exactly the SRAM port cycles that those two missing requests would
have used: a read in the first and a read-modify-write in the second. It never
collides with a prediction read, so no port arbitration is needed in the
clusters.

Metadata reads take the port first. A metadata write that meets a read waits
in a two-entry buffer. The buffer cannot overflow: it grows only in a cycle
with both a read and a write, every read belongs to a held update, at most two
updates are held, and each held update is kept until its own two write-free
cycles (``D+4`` and ``D+5``) have drained the buffer.

Metadata entry
~~~~~~~~~~~~~~

The entry holds what an update needs and nothing it can recompute: twelve
8-bit rows (96 bits), four 6-bit weight rows (24), the slot positions for the
bank selects (32), the global inputs (32, or 48 at 80 inputs) and the eight
32-bit local histories (256). That is 440 bits at 64 inputs and 456 at 80,
within the 512 bits of two 64x256 SRAMs.

Clocks, resets and test
-----------------------

``clk`` drives the core logic and the four clusters. ``ring_clk`` drives the
ring stop alone. The two are asynchronous. The ring image crosses into the
core over a toggle handshake whose data is held stable until the toggle has
been seen, and the status counters cross back the same way. The crossings are
bounded by ``set_max_delay`` rather than clock groups, so they stay timed.

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain. Inside a domain all resets are synchronous,
because ASAP7's scan flops have no asynchronous reset. A reset net therefore
changes between clock edges when its pin falls, so it reaches the next state
only of registers that it resets: a register that it does not reset (the
core's enables and seeds, ``STATUS``, the held transfer data, the ring stop's
output data, the band's fields) loads under flops alone, and the registers
that one transfer loads together follow the same decision. Where a reset
could part them (the ring link's image and status transfers, the ring stop's
status load and its served-or-refused choice) that decision is one flop. At
the edge where a reset falls they then load whole or not at all.
``make check-reset-cones`` checks the rule on every netlist. It cannot see a
load under two handshake flops that a reset clears, since no reset net
reaches it, yet the two can part at that edge. The ring stop therefore loads
``STATUS`` under its own decision flop (``status_take``), which
``status_ack`` follows. ``make reset-split`` simulates the ring stop and
the ring link with every flop parted at random at the first edges after a
fall. While either
reset holds the handshake, the stop reloads ``image_data`` from its
registers; the core can still take the held image one core edge after the
fall, before the stop's second ring edge, because ``clk`` is faster than
``ring_clk``. ``test_mode`` selects the reset pins past the synchronizers.
Each reset is also synchronized into the other domain and clears that
domain's end of both handshakes.

A status word is sampled at the core edge where ``status_req`` toggles, and
``STATUS`` holds it until the next word loads. The toggle reaches the stop
within half a ring cycle (its ``set_max_delay``), and ``STATUS`` loads at the
fourth ring edge after that at most: two synchronizer flops, the decision
flop, then the load, as the acknowledge leaves. The acknowledge reaches the
core within a core cycle, and the next word is sampled at the fourth core
edge after that at most. A word is therefore at most 8 ring cycles plus 4
core cycles old when a read takes it, plus two crossings to the ring and
one back, which is 9 ring cycles plus 5 core cycles, the interface's bound.

.. list-table::
   :header-rows: 1

   * - Reset
     - Alone it clears
     - Minimum length
   * - ``rst_n``
     - All core state, the core end of both handshakes and, through its
       synchronizer in the ring domain, the ring end. The ring registers stay.
       The ring stop resends its image after the reset ends.
     - 40 ns, in which ``ring_clk`` must rise at least four times: two
       edges to be seen in the ring domain and two more to clear the ring end
   * - ``ring_rst_n``
     - The ring registers (to their reset values), the ring end of both
       handshakes and, through its synchronizer in the core, the core end. The
       core keeps predicting and loads the resent image.
     - 40 ns, in which ``ring_clk`` must rise at least four times, which also
       covers the two core cycles of its synchronizer in the core

Scan shift runs both clocks at 100 MHz from the tester with ``scan_en`` and
``test_mode`` high. The top has four chains of its own (three on ``clk``, one on
``ring_clk``) and each cluster four behind its own scan ports, so no chain mixes
clocks. Clock gates take ``scan_en`` as their test enable. The flow's
constraints leave ``scan_en`` free, so that shift paths and gated registers are
timed and repaired, and the sign-off modes fix it by case analysis.

Floorplan
---------

The four clusters stand in one column on the east side, each with its pins on
its west edge. The top's logic, its ten SRAMs and the ring stop fill a band
along the west edge, where the core interfaces are. The buses to the clusters
run north and south in the band on M5 and M7 and turn east into each cluster
on M4 and M6. M7 over a cluster cannot reach its pins, so the band is sized for
its vertical tracks as well as its cells. Channels between clusters are just
wide enough for what crosses them, at most 12 um, and are blocked for
placement. The ring pins sit on the east edge level with the middle channel.
Test pins sit on the south edge within the band. In outline A the ring stop
stands in the east strip beside the ring pins, and in outline B in the band.

The floorplan document derives both outlines from the first synthesis.

Sum widths
----------

A cluster's partial sum per slot adds three 8-bit counters and
``PERC_INPUTS/4`` signed 8-bit weight terms (20 at 80 inputs), so it lies in
-2,944 to 2,941 (3 x 127 + 20 x 128: a weight of -128 on an input at 0
contributes +128) and fits the 13-bit ``partial``
fields, which hold -4,096 to 4,095 up to the 80-input limit. The combine adds
four partials, the base confidence and the threshold in 16 bits, one more
than the 15 that the extremes of M + T and M - T (-12,799 to 12,911) need. The ``loop`` test drives counters and weights to their
limits.

Threshold voltages
------------------

Every level may use RVT, LVT and SLVT cells, with SLVT at most 32% of the
logic cells of each level. Synthesis maps mostly to RVT and LVT, and the
repairs reach for SLVT where a path is short. Clock tree buffers are SLVT at
both levels, so the trees match across corners. After routing, the ECO stage
returns SLVT cells with at least 150 ps of setup slack to LVT, which leaves
the cluster at 29% and the tops at 9% (A) and 8% (B) at 909 ps. ``make
check-targets-slvt`` fails a level over 32%.

Power and IR
------------

Partitions route signals and power on M1 to M6, with their supply pins on M6.
The top routes signals on M1 to M7 and power on M8 and M9, and reaches the
clusters' M6 pins through M7 straps. The static IR budget of 2.5% per rail is
split into 1.0% inside a cluster and 1.5% in the top, because the drops of the
two levels add. SRAM power for IR is taken as 1.2 mW per 256x64, 2.0 mW per
64x256 and 0.8 mW per 256x32, which are estimates.

RTL freeze
----------

The RTL is frozen at commit ``008098f`` (release 3.2). From the freeze at
``f30dd85``, the specification change for release 1.1 (section Release 1.1),
``5bae029`` and ``1de1a35`` changed ``sc_top``, ``sc_ring_stop`` and
``sc_ring_link`` alone (section Release 3.1), and ``008098f`` changed
``sc_ring_stop`` alone (section Release 3.2); the cluster's RTL is that of
``f30dd85``. Release
1.0 was frozen at commit ``0d5af1a``. That commit gave each chain variable of
``sc_local_hist`` one driver, because IEEE 1800-2017 (section 9.2.2.2) lets
no other process write a variable that an ``always_comb`` writes; the
synthesized netlist is byte-identical to that of ``02f5e27``, which set
``PERC_INPUTS`` to 80, and was proved equal to it. ``02f5e27`` reopened the freeze at ``a7d8b90`` (the size at 64) to bring the design
nearer the estimate of about 275,000 placed instances. A later change
to ``rtl/`` must give its reason in the commit message: a sign-off or flow
report, a design-review finding or a failing test. From the freeze on, the
outline of each level is held as a goal of its sign-off run, as derived in
the floorplan document:

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
   * - ``sc_cluster``
     - 178.956 x 105.6
   * - ``sc_top``, outline A
     - 248.076 x 462.336
   * - ``sc_top``, outline B
     - 228.204 x 462.336

Release 2.0 narrowed the cluster by 7.56 um from 186.516 um, the width of
releases 1.0 to 1.2, so that its cells reach 62% of its free area. Outline B
narrows by the same 7.56 um (235.764 um before) and outline A, B's width
over 0.92 on the site grid, by 8.208 um (256.284 um before). The height, the
pin order and every pin's edge, layer and place at both levels stay, except
that the top's east pins move with the east edge.

Release 1.1
-----------

Release 1.1 changes the threshold bucket of slot s from ``A[3:0] ^ s``, the
rule of release 1.0, to ``A[3:0] ^ A[7:4] ^ s``, where ``A`` is the block
address (``req_addr[47:6]`` or ``rslv_addr[46:6]``). Under the old rule blocks
a multiple of 1 KB apart always shared their buckets, and now they share one
only when ``A[3:0] ^ A[7:4]`` agrees. The seeds, the sixteen thresholds and
their adaptation stay as they were.

The change is in ``sc_top`` alone, which forms the bucket base of a
prediction from the stage-4 address before the bucket flops of the combine,
and that of a resolve from the address in the resolve stage before the
threshold adaptation, each with one XOR of two 4-bit fields. ``sc_combine``,
``sc_update_sched``, the cluster and every other RTL file are as in release
1.0. Release 1.1 made the change in metal alone on the 1.0 layouts, and is
built from its own commit (``0f956f4``), which keeps the 1.0 top. Release 1.2
builds every level from this RTL.

Release 1.2
-----------

Release 1.2 changes no function. The RTL is that of release 1.1, and every
level's layout is built from it again with new floorplans and spare cells
(floorplan document; release notes, section Release 1.2).

Release 3.0
-----------

Release 3.0 is the 1.10 GHz grade: ``clk`` runs at 909 ps at SS at both
levels, and every other limit, the RTL (the freeze at ``f30dd85``), the
outlines, the pins and the function stay those of release 2.0. A layout
that closes at 909 ps closes at 952 ps too, so the block serves the 1.05 GHz
grade as well; release 2.0 stays buildable from its own commit
(``b83c5bf``).

The cluster's clock tree clocks the partial-sum registers (the gate
``u_gate_partial``) two buffers later than the tree alone would: 41.5 ps
by the tree's estimate when the buffers go in, and about 34 ps at SS on the
routed layout. The carry-propagate add of cycle 4 runs from registers behind
the other clock gates into them, and their other paths go to the
``partial`` pins, whose budget keeps 50 ps and more at 909 ps, and along
the scan chain, whose hold is timed in both modes. The pipeline keeps its
cycles, and the request-to-prediction latency stays at seven.

Release 3.2
-----------

Release 3.2 loads ``STATUS`` under a decision flop of the ring stop
(``status_take``), which ``status_ack`` follows, so that a core reset whose
ring edge parts the status handshake flops loads no word that the core did
not send (section Clocks, resets and test). The flop adds a ring cycle to
the status path, and the interface's bound on the age of ``STATUS`` becomes
9 ring cycles plus 5 core cycles. Nothing else that the interface defines
changes. The cluster's RTL and layout, the outlines, the pins and the
909 ps clock are those of release 3.0, and both outlines of ``sc_top`` are
laid out again from the new RTL.

Release 3.1
-----------

Release 3.1 changes how the top's registers load at the edge where a reset
falls, and nothing that the interface defines: a register that a reset
does not clear now loads under flops alone (section Clocks, resets and
test). The ring link takes an image, and sends a status word, one core
cycle later than 3.0 did, within the interface's bounds; the ring stop's
response bit and data follow one flop; the band's fields and stage 1 load in
every cycle that no clear or update takes them. The cluster's RTL and
layout, the outlines, the pins and the 909 ps clock are those of release
3.0, and both outlines of ``sc_top`` are laid out again from the new RTL.
