Interface
=========

This document gives everything that can be seen at the ports of ``sc_top``
and of ``sc_cluster``: the fields, the cycle in which each event happens and
the state that each prediction sees. The testbench and its reference model are
written from it, so every rule is stated once and exactly. Cycles count edges
of ``clk``. Ring cycles count edges of ``ring_clk`` in the same way. A transfer on a valid/ready port happens in the cycle whose closing
edge sees both high, and "the end of cycle c" is that closing edge.

Conventions
-----------

``A`` stands for the block address ``req_addr[47:6]`` of a request, a 42-bit
value with ``A[0] = req_addr[6]``. Slots are numbered 0 to 7 in program order.
``fold_n(x)`` is the XOR of the consecutive n-bit chunks of ``x`` from bit 0
up, the last chunk padded with zeros. ``rotl_n(x, k)`` rotates an n-bit value
left by ``k``. ``sat8`` clamps to -128..127 and ``sat10`` to 0..1023.

Ports of sc_top
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - west
     - Core clock, active-low core reset (asserted asynchronously)
   * - ``req_valid``, ``req_ready``
     - in, out
     - 1, 1
     - west
     - Prediction request handshake
   * - ``req_addr``
     - in
     - 42 (``[47:6]``)
     - west
     - Block address
   * - ``req_id``
     - in
     - 6
     - west
     - Fetch-queue entry of the block
   * - ``req_slot_valid``
     - in
     - 8
     - west
     - Slot s holds a conditional branch
   * - ``req_slot_pos``
     - in
     - 32
     - west
     - Slot s branch position in the block (word 0 to 15) at ``[4s+3:4s]``
   * - ``base_taken``
     - in
     - 8
     - west
     - Base direction of slot s
   * - ``base_conf``
     - in
     - 24
     - west
     - Base confidence of slot s (0 to 7) at ``[3s+2:3s]``
   * - ``pred_taken``
     - out
     - 8
     - west
     - Final direction of slot s
   * - ``pred_invert``
     - out
     - 8
     - west
     - The corrector inverted the base direction of slot s
   * - ``pred_conf``
     - out
     - 8
     - west
     - The final direction of slot s is confident
   * - ``rslv_valid``, ``rslv_ready``
     - in, out
     - 1, 1
     - west
     - Resolve handshake
   * - ``rslv_id``
     - in
     - 6
     - west
     - Fetch-queue entry of the resolved block
   * - ``rslv_flush``
     - in
     - 1
     - west
     - The block mispredicted and the pipeline is flushed behind it
   * - ``rslv_mask``
     - in
     - 8
     - west
     - Slot s executed (valid and not behind an earlier taken slot)
   * - ``rslv_taken``
     - in
     - 8
     - west
     - Outcome of slot s
   * - ``rslv_addr``
     - in
     - 41 (``[46:6]``)
     - west
     - Block address of the resolved block
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1, 1
     - east
     - Ring clock (125 MHz, asynchronous to ``clk``), active-low ring reset
   * - ``ring_in_valid``, ``ring_in_write``, ``ring_in_ack``
     - in
     - 1, 1, 1
     - east
     - Ring packet in: valid, write, response bit
   * - ``ring_in_addr``, ``ring_in_data``
     - in
     - 8, 32
     - east
     - Ring packet in: register address, data
   * - ``ring_out_valid``, ``ring_out_write``, ``ring_out_ack``
     - out
     - 1, 1, 1
     - east
     - Ring packet out
   * - ``ring_out_addr``, ``ring_out_data``
     - out
     - 8, 32
     - east
     - Ring packet out
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - south
     - Test mode (resets taken from the pins), scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20, 20
     - south
     - Scan chains: 0 to 2 core clock, 3 ring clock, 4k+4 to 4k+7 cluster k

The request payload is 88 bits (42 + 6 + 8 + 32), the base prediction 32, the
final prediction 24 and the resolve payload 64 (6 + 1 + 8 + 8 + 41).

Reset and start-up
------------------

Both resets are asserted asynchronously and released through two flip-flops in
their own clock. The end of a reset is the rise of its pin. ``req_ready`` and ``rslv_ready`` are forced low while the
core reset is asserted, in the same cycle as ``rst_n`` falls, and stay low
after it ends until

1. every row of every SRAM has been written with zeros (256 cycles from the
   first ``clk`` edge after ``rst_n`` rises), and
2. the register image of the ring stop has arrived since the core reset ended.

Both then rise together, within four cycles of the later of the two. Predictions in flight when ``rst_n`` falls are
lost, and ``pred_*`` is zero from the second ``clk`` edge after ``rst_n``
falls. A core reset clears the histories, the thresholds
(to the seeds of the image that arrives next), the local-history queues, the
update scheduler and all counters. Tables and SRAMs read zero after the clear.

The minimum length of either reset is 40 ns, in which ``ring_clk`` must rise
at least four times. This covers the two-flop synchronizers of both clocks and the crossing of each reset into
the other domain. A core reset alone does not change the ring stop's
registers. The ring stop sends its whole image to the core again after it sees
the core reset end, so the core's enables and seeds are always the ring stop's
registers. A ring reset alone returns the ring stop's registers to their reset
values and clears the handshake at both ends. The core keeps predicting with
its old enables and thresholds until the resent image arrives, which then
loads them (see `Register ring`_).

Prediction
----------

Acceptance and timing
~~~~~~~~~~~~~~~~~~~~~

A request accepted in cycle ``a`` receives its base prediction in cycle
``a+2``: ``base_*`` sampled at the end of ``a+2`` belongs to it. ``base_*`` in
any cycle that is not two cycles after an acceptance is ignored. The final
prediction is driven from flip-flops during cycle ``a+7`` only. In every other
cycle ``pred_*`` is zero. For a slot whose ``req_slot_valid`` bit is zero all
three ``pred_*`` bits are zero.

``req_ready`` is low in these cycles and high otherwise:

- while in reset and start-up (above);
- cycles ``f+1`` and ``f+2`` after a resolve with ``rslv_flush`` set is
  accepted in cycle ``f``;
- cycles ``D+1`` and ``D+2`` of every table update that starts in cycle ``D``
  (see `Table updates`_).

Hashes
~~~~~~

The request uses the histories as they stand at the start of cycle ``a``
(``GH``, ``PH``, ``IMLI``; see `Histories`_). With ``t`` the table number:

.. list-table::
   :header-rows: 1

   * - Value
     - Definition
   * - Counter-table row ``row_t``, t = 0 to 11
     - ``fold8(A) ^ rotl8(fold8(H_t), t mod 8)``
   * - ``H_t``
     - t=0: 0; t=1 to 8: ``GH[L-1:0]`` with L = 4, 8, 12, 16, 24, 32, 48, 64;
       t=9: ``PH``; t=10: ``IMLI``; t=11: ``GH[95:0]``
   * - Bank select ``sel_t[s]``
     - ``req_slot_pos[4s + (t mod 4)]``
   * - Weight row ``widx_k`` of cluster k
     - ``fold6(A >> k)``
   * - Local-history row ``lrow``
     - ``fold8(A >> 3)``
   * - Local-history rotation ``r``
     - ``A[2:0]``
   * - Threshold bucket ``b(s)``
     - ``A[3:0] ^ A[7:4] ^ s``. Release 1.0 uses ``A[3:0] ^ s``.
   * - Global inputs ``G``
     - ``GH[4*NG-1:0]`` (``GH[31:0]`` at P = 64)

Counter tables 3k to 3k+2 and weight row ``widx_k`` belong to cluster k.

Release 1.1 folds ``A[7:4]`` (``req_addr[13:10]``) into the threshold
bucket. In release 1.0 the bucket is ``A[3:0] ^ s``, so blocks a multiple of
1 KB apart always share their buckets. From release 1.1 two blocks share a
bucket only when ``A[3:0] ^ A[7:4]`` agrees. For example, slot 0 of the blocks
with ``A[7:0]`` = 0x35 and 0x45, which are 1 KB apart, uses buckets 6 and 1,
and slot 0 of 0x9C and 0x27 uses bucket 5 in both. The seeds, the sixteen
thresholds and their adaptation are those of release 1.0.

Sum and decision
~~~~~~~~~~~~~~~~

Each counter table t has two banks of 256 rows, each row eight signed 8-bit
counters, counter s at bits ``[8s+7:8s]``. Slot s takes ``c_t[s]`` from bank
``sel_t[s]`` of row ``row_t``.

``PERC_INPUTS`` (P, 16 to 80 in steps of 16, 64 planned) sets the perceptron
inputs of a slot. Each cluster takes a quarter of them: ``NL = min(8, P/8)``
local and ``NG = P/4 - NL`` global inputs (8 and 8 at P = 64). Cluster k holds
``P/16`` weight SRAMs of 64 rows, read at ``widx_k``. Its inputs are numbered
globals first, ``G[k*NG + i]`` for i below NG, then locals, ``L[s][k*NL + i]``
for i below NL, where ``L[s]`` is the 32-bit local history of slot s (see
`Local history`_). SRAM j holds the cluster's inputs 4j to 4j+3, the weight of
slot s and input 4j+q at bits ``[8(4s+q)+7:8(4s+q)]``. An input x contributes
``+w`` when it is 1 and ``-w`` when it is 0.

The partial sum of slot s in cluster k is

``P_k[s] = sum over its tables t of en_t * c_t[s]
+ enw_k * sum over its inputs of (±w)``

where ``en_t`` and ``enw_k`` are the enables of the register image (1 or 0).
``P_k[s]`` fits 13 bits over the whole range of P. With ``d = +1`` if ``base_taken[s]`` else ``-1``,
``K = 16 * base_conf[s]`` and ``T = T[b(s)]``, the threshold as it stands at
the start of cycle ``a+5``:

``M = d * (P_0 + P_1 + P_2 + P_3) + K``

.. list-table::
   :header-rows: 1

   * - Output for a valid slot
     - Value
   * - ``pred_invert[s]``
     - ``M + T < 0``
   * - ``pred_taken[s]``
     - ``base_taken[s] XOR pred_invert[s]``
   * - ``pred_conf[s]``
     - ``pred_invert[s] OR M - T >= 0``

The counters and weights that a prediction reads are those in the tables at
the end of cycle ``a+1``: a table update whose write happens in cycle ``a+1``
or earlier is seen, and one whose write happens later is not.

Squashed requests
~~~~~~~~~~~~~~~~~

A request is squashed when

- a resolve with ``rslv_flush`` set is accepted in cycle ``f`` and the request
  was accepted in cycles ``f-6`` to ``f``; or
- the final prediction of an earlier request P, accepted in cycle ``p``,
  redirects fetch, and the request was accepted in cycles ``p+1`` to ``p+7``.
  P redirects when, among its valid slots, the first slot with ``pred_taken``
  set differs from the first slot with ``base_taken`` set ("none" counts as a
  slot). A squashed request never redirects.

A flush squashes from the end of cycle ``f`` and a redirect from the end of
cycle ``p+7``, in which P's ``pred_*`` is driven: a rule that asks whether a
request is squashed at the start of a cycle counts every squash of earlier
cycles. A squashed request still receives its ``pred_*`` in cycle ``a+7``. It makes no
history update, no local-history write and no entry for its resolve. Its
fetch-queue id is free again, and fetch never resolves it. After a redirect,
fetch offers only the corrected path from cycle ``p+8`` on.

Histories
---------

The speculative histories are ``GH`` (96 bits, ``GH[0]`` newest), ``PH`` (16
bits), ``IMLI`` (10 bits) and ``LT`` (41 bits, the address ``A[40:0]`` of the
last block that ended taken). A block with direction vector ``v`` over slot
set ``m`` updates them as follows. Let ``n`` be the number of slots in ``m`` up
to and including the first slot of ``m`` with ``v`` set (all of ``m`` if none).

- ``GH`` shifts left by ``n`` and takes those slots' directions, the earliest
  slot in the highest new bit.
- If a slot of ``m`` has ``v`` set: ``PH = {PH[13:0], A[1:0]}``;
  ``IMLI = sat10(IMLI + 1)`` if ``A[40:0] == LT`` else 0; ``LT = A[40:0]``.

At the end of cycle ``a+7`` every request that is not squashed updates the
speculative histories with ``v = pred_taken``, ``m = req_slot_valid``.

A committed copy of all four is updated at the end of cycle ``f+1`` for every
resolve accepted in cycle ``f``, with ``v = rslv_taken``, ``m = rslv_mask`` and
``A = rslv_addr``. For a flush, the speculative histories take the committed
copy's new values at the end of ``f+1``, and this restore overrides any update
in that cycle. Resolves arrive in program order, so the committed copy is the
history just before the flushed block plus the flushed block's own outcomes.

Local history
-------------

The store has eight banks (256 rows of 32 bits). Slot s of a request uses
bank ``B(s) = (s + r) mod 8`` and row ``lrow``. Every bank has a write queue of
up to eight entries (row, word) in age order, with at most one entry per row.

For every valid slot of a request accepted in cycle ``a``, squashed or not
(a squashed request still searches and reads in cycle ``a+1``):

1. In cycle ``a+1`` the queue of bank ``B(s)`` is searched for ``lrow``. On a
   hit the entry's word is taken and the bank's SRAM is not read. On a miss the
   SRAM row is read.
2. In cycle ``a+2`` an entry for ``lrow`` inserted into that queue at the end
   of ``a+1`` replaces the word. Then, for each request accepted in ``a-5``,
   ``a-4``, ... ``a-1`` in that order which is not squashed at the start of
   ``a+2`` and has a valid slot s' with ``B(s') = B(s)``, row ``lrow`` and s' no
   later than its first valid slot with ``base_taken`` set, the word shifts left by
   one and takes that request's ``base_taken[s']``. The result is ``L[s]``.

``L[s]`` is zero for an invalid slot.

At the end of cycle ``a+7`` every request that is not squashed writes, for
every valid slot up to and including its first slot with ``pred_taken`` set,
the word ``{L[s][30:0], pred_taken[s]}`` to row ``lrow`` of bank ``B(s)``:

- if the queue has an entry for that row, the entry takes the new word and
  keeps its place;
- otherwise the entry is appended, and if the queue then holds nine entries
  its oldest entry is dropped and the drop counter (16 bits, saturating) counts
  one.

In every cycle in which a bank's SRAM is not read (step 1 hit, or no slot
used it) and its queue is not empty, the oldest entry is written to the SRAM
and leaves the queue, before the insertions at the end of that cycle.
Local histories are not repaired on a flush. A wrong-path block leaves its
predicted directions in them, which costs some accuracy and no port cycle.

Resolve and training
--------------------

A block accepted in cycle ``a`` may be resolved from cycle ``a+8`` on. Every
block that is not squashed and not younger than a flushed block is resolved
exactly once, in program order. A resolved block's fetch-queue id may be given
to a new request from the cycle in which its resolve is accepted.

``rslv_ready`` is low in reset and start-up, and in cycle ``c+1`` when the
number of held updates at the end of cycle ``c`` plus one for a resolve
accepted in cycle ``c`` is two or more. A held update counts at the end of
every cycle from ``f+1``, the cycle after its resolve is accepted, to ``D+4``
of its table update.

For a resolve accepted in cycle ``f``, in cycle ``f+1``, with ``final`` and
``conf`` the ``pred_taken`` and ``pred_conf`` given to that block:

- ``train[s] = rslv_mask[s] AND (final[s] != rslv_taken[s] OR NOT conf[s])``
- For every slot in ``rslv_mask``, bucket
  ``b = rslv_addr[9:6] ^ rslv_addr[13:10] ^ s`` takes
  ``T[b] = sat10(T[b] + 1)`` if ``final[s] != rslv_taken[s]``, else
  ``sat10(T[b] - 1)`` if ``conf[s]`` is 0, at the end of ``f+1``. An image
  load in the same cycle wins. Release 1.0 uses ``b = rslv_addr[9:6] ^ s``.
- If any ``train`` bit is set, the resolve is a writing update: it becomes a
  held update, its metadata is read, and the update counter (16 bits,
  saturating) counts one.

Table updates
~~~~~~~~~~~~~

Held updates run in the order of their resolves. An update starts in cycle
``D``, the first cycle that is at least two cycles after its resolve's ``f+1``
and at least two cycles after the previous update's start. ``req_ready`` is low
in ``D+1`` and ``D+2``. The update reads every table row that its block used
and writes it back in cycle ``D+4``, so predictions accepted in ``D+3`` or
later see it. Its group A enters the band flops at the end of ``D+1`` and
reaches the clusters at the end of ``D+2``, which read at the end of ``D+3``
and write at the end of ``D+4``. With ``x`` the block's own inputs (``G`` and ``L`` as recorded
in its metadata) and ``o = rslv_taken[s]``, for every slot with ``train[s]``:

- ``c_t[s] = sat8(c_t[s] + (o ? 1 : -1))`` in the bank that ``sel_t[s]``
  chose, for all twelve tables, enabled or not;
- every weight of the slot, enabled or not: ``w = sat8(w + (o == x ? 1 : -1))``.

All other counters and weights keep their values.

Metadata
~~~~~~~~

The metadata of a request is written to entry ``req_id`` in cycle ``a+3``,
squashed or not: a squashed request's entry is never read, because its id is
free. An entry holds at most 456 of its 512 bits (440 at P = 64).

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[95:0]``
     - ``row_t`` at ``[8t+7:8t]``
   * - ``[119:96]``
     - ``widx_k`` at ``[96+6k+5:96+6k]``
   * - ``[151:120]``
     - ``req_slot_pos``
   * - ``[183:152]``
     - ``G[31:0]``, zero above ``G[4*NG-1]``
   * - ``[439:184]``
     - ``L[s]`` at ``[184+32s+31:184+32s]``
   * - ``[455:440]``
     - ``G[47:32]``, zero below P = 80
   * - ``[511:456]``
     - zero

Bits 0 to 255 are in the first 64x256 SRAM and 256 to 511 in the second.

Register ring
-------------

A ring packet enters on ``ring_in_*`` and leaves on ``ring_out_*`` two ring
cycles later, with its fields unchanged unless the stop serves it. The stop
serves a packet with ``ring_in_valid`` set and ``ring_in_addr[7:2] = 6'h10``
(addresses 0x40 to 0x43) unless the ring domain is in reset. A packet that
enters at the second ring edge after ``ring_rst_n`` rises, or later, is
served, and one that enters at the first is refused (the reset's
synchronizer). A served packet
leaves with ``ring_out_ack`` set and, for a read, the register in
``ring_out_data``, and its other fields leave as they came. A packet that is
not served leaves with ``ring_in_ack`` as it came, so a stop in reset refuses
an access by leaving the bit clear. A packet in the stop when ``ring_rst_n``
falls leaves served or refused, whole. When ``ring_out_valid`` is low the
other ``ring_out`` fields are free.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Access
     - Reset
     - Fields
   * - 0x40
     - ``ENABLE``
     - read, write
     - 0x0000FFFF
     - ``[11:0]`` counter-table enables, ``[15:12]`` weight enable of cluster k
   * - 0x41
     - ``SEED01``
     - read, write
     - 0x00400040
     - ``[9:0]`` seed of buckets 0 to 3, ``[25:16]`` of buckets 4 to 7
   * - 0x42
     - ``SEED23``
     - read, write
     - 0x00400040
     - ``[9:0]`` seed of buckets 8 to 11, ``[25:16]`` of buckets 12 to 15
   * - 0x43
     - ``STATUS``
     - read
     - 0
     - ``[15:0]`` local-history drops, ``[31:16]`` writing updates

Unused bits read zero and writes to them are ignored. A write to ``STATUS`` is
served and changes nothing. A served write takes effect at the end of the ring
cycle after the packet enters, so a read that enters in the next ring cycle
sees it.

After each served write to ``ENABLE``, ``SEED01`` or ``SEED23``, and after
either reset ends, the stop sends its image to the core over a toggle
handshake. Within 8 ring cycles plus 4 core cycles of the end of the write's
ring cycle, or of the later reset pin's rise, the core has taken the enables
and set every ``T[b]`` to its seed. Writes that come while a transfer is in
flight are sent together when it ends. A prediction accepted while a new image may be arriving may see
either image, so the testbench leaves predictions in that window unchecked.
Each ``STATUS`` field shows its counter as it stood at most 9 ring cycles
plus 5 core cycles before the end of the ring cycle after the read enters.
After a ring reset it reads zero until the first status transfer,
and during and just after a core reset it keeps its last value until the next
one, so the testbench reads it only after traffic has stopped.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Table update writing a row that an in-flight prediction reads
     - A prediction accepted in ``D+3`` or later sees the write; earlier ones
       see the old row. Updates to one row in consecutive updates are applied
       in order, each reading the previous one's result.
   * - Local-history read against queued and in-flight writes
     - As in `Local history`_: queue entry, then the insert of the same
       cycle, then the base directions of the five requests in flight.
   * - Local-history queue full
     - The oldest entry is dropped and counted. Predictions never stall.
   * - Metadata read of a writing resolve against a metadata write
     - The read goes first. The write waits in a two-entry buffer. A block's
       metadata is written by ``a+7`` at the latest and its resolve is read no
       earlier than ``a+9``, so the read always finds its entry in the SRAM.
   * - Flush while an update is held or running
     - The update runs as if there were no flush. Its ``req_ready`` cycles and
       the flush's may overlap.
   * - Flush and the threshold of a bucket
     - A flush resolve trains and adapts like any other resolve.
   * - Ring access against a reset
     - Not served while the ring domain is in reset: the packet leaves with
       ``ring_in_ack`` as it came. A core reset does not stop the ring stop.
   * - Request against a reset
     - ``req_ready`` is low from the cycle ``rst_n`` falls until start-up ends.

Ports of sc_cluster
-------------------

The cluster is driven from flip-flops in the top and its outputs come from
flip-flops at its pins. Group A is launched in cycle ``a+1`` and captured at
the end of it, group L in ``a+3``, and ``partial`` is driven during ``a+5``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - Core clock, synchronous active-low reset from the top
   * - ``a_op``
     - in
     - 2
     - 0 idle, 1 predict, 2 update, 3 clear
   * - ``a_row``
     - in
     - 24
     - Row of table j (0 to 2) at ``[8j+7:8j]``; for a clear the row of all
   * - ``a_sel``
     - in
     - 24
     - Bank select of table j, slot s at ``[8j+s]``
   * - ``a_widx``
     - in
     - 6
     - Weight row
   * - ``a_ghist``
     - in
     - NG (8)
     - Global inputs
   * - ``a_enable``
     - in
     - 4
     - ``[2:0]`` enables of tables 0 to 2, ``[3]`` enable of the weights
   * - ``a_taken``, ``a_train``
     - in
     - 8, 8
     - Update outcome and train mask
   * - ``a_local``
     - in
     - 8*NL (64)
     - Update local inputs, slot s at ``[NL*s+NL-1:NL*s]``
   * - ``l_local``
     - in
     - 8*NL (64)
     - Prediction local inputs (group L), same layout
   * - ``partial``
     - out
     - 104
     - ``P[s]`` at ``[13s+12:13s]``, two's complement
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - in, out
     - 1, 1, 4, 4
     - Test mode and four scan chains

A predict op in group A reads the SRAMs of the tables and weights that
``a_enable`` enables (all ten at P = 64 with every enable set) at the end of
``a+2``, and ``partial`` follows the sum above with the group L inputs. An
update op reads the same rows of the banks and weight SRAMs that its trained
slots select at the end of its cycle 2 and writes them at the end of its cycle
3, with ``a_taken``, ``a_train``, ``a_ghist`` and ``a_local``. A clear op
writes zeros to row ``a_row[7:0]`` of the six counter banks and row ``a_widx``
of the weight SRAMs. ``partial`` holds its value through idle, update and
clear ops and changes only when a predict op lands, although the top reads
it only in ``a+5`` of a predict. An update op is always followed by an
idle op, because its write takes the SRAM port cycle of the next op.
