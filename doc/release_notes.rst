Release notes
=============

Release 3.2
-----------

Release 3.2 closes the case that release 3.1 left open: a core reset could
still change ``STATUS`` once, because the ring stop loaded it under two
handshake flops that the reset clears and that could part at the ring edge
of the fall (``runs/release_3_2.rst``).

- The ring stop loads ``STATUS`` under a decision flop, ``status_take``,
  which either reset clears and which ``status_ack`` follows, as the ring
  link does at the core end.
- ``make reset-split`` simulates the ring stop and the ring link with every
  flop parted at random at the first edges after a core reset, a ring
  reset or both, in 20,000 resets. It passes on 3.2; the ring stop of 3.1
  fails it on ``STATUS``, and the pair of 3.0 fails it on ``STATUS``, the
  image and the ring packets (``make reset-split-case``).
- The interface's bound on the age of ``STATUS`` becomes 9 ring cycles plus
  5 core cycles (8 plus 4 before): the decision flop adds a ring cycle, and
  the crossing delays are now counted at their constraints. Nothing else
  that the interface defines changes.
- Both outlines of ``sc_top`` are laid out again from ``008098f``. The
  cluster's RTL, layout and views, the outlines, the pins and the clock are
  release 3.0's.

.. list-table::
   :header-rows: 1

   * - Level
     - Record run
     - Setup / hold (ps)
     - Static drop (worst rail)
     - Overflow (edges)
   * - ``sc_cluster``
     - SIGNOFF PASS, 28 passed (release 3.0's layout)
     - +22.7 / +17.2
     - 0.47%
     - 2
   * - ``sc_top`` outline A
     - SIGNOFF PASS, 29 passed
     - +27.5 / +12.1
     - 1.21%
     - 22
   * - ``sc_top`` outline B
     - SIGNOFF PASS, 29 passed
     - +45.1 / +13.0
     - 1.20%
     - 24

The record runs ran on the layouts of ``008098f``, built at 8 threads;
the cluster's on release 3.0's layout, unchanged. Flat timing of both
outlines: +18.8 ps setup at SS in each, +10.6 ps (A) and +10.8 ps (B) hold
at FF.

Open in 3.2: global-route overflow is not zero (cluster 2, A 22, B 24
edges, all cleared by detailed routing).

A clean clone of ``a337fcb`` with an empty ``build/`` built every level with
``make`` in 9 minutes, and every final database and GDS came out
byte-identical to the record runs'. ``make signoff`` there under the
release bars, with ``record`` compared, gave ``sc_cluster`` SIGNOFF PASS
(29 passed), ``sc_top`` A SIGNOFF PASS (30 passed) and ``sc_top`` B SIGNOFF
PASS (30 passed), and every project check passed (reset split and reset
cones with their cases, equivalence, scan, SLVT, IR split, latency, X after
reset, pins, flat timing in every session, activity, flow results,
floorplans, spare cases, models and their case, dont-use, abstract pins,
change case, hand-off), in 52 minutes. A clean clone of ``b9989cc`` with
an empty ``HOME`` passed CI's 36 steps in 13 minutes.

The hand-off's ``SHA256SUMS`` from that run (the cluster's layout files are
release 3.0's; the files that name a commit name ``a337fcb``):

.. code-block:: text

   c938d31cedfa852a2e4bbbc205acb03c1762ce8344c449e03edb42858f9de32b  ./sc_cluster/RELEASE
   95af84733556535927ad9993ab8646c1f5e7a5df0b1f7f8b0d28e8ba6244c49b  ./sc_cluster/sc_cluster.gds
   6a8a76db9d41d03764be1aa1852cc1c2d777dbf50872ec9aa4b6ffd6834f3aa8  ./sc_cluster/sc_cluster.lef
   da006b392c062a5d13c9b0bad62bcade92c05ab6d2028ee8a2b531848f229cf1  ./sc_cluster/sc_cluster.sdc
   dc1db1812d2dec125c48b2cc40a4a05a21c6b006a257b3b7166c8b63433634af  ./sc_cluster/sc_cluster.spef
   3325c05c70a816c3c434ea64fd2ff3172706b5a4d8f16285cfd415bc904a7ec3  ./sc_cluster/sc_cluster.v
   939c2aa10139010359fe9d5133fa09aa7ee0313b73de50a02964fcfff717f94b  ./sc_cluster/sc_cluster_clocks.txt
   bc80eaadaf37807917ffcd31e6460e31bd56bcf8f3f154c4778f44635e888723  ./sc_cluster/sc_cluster_fast.lib
   32ec079a3df183c3650871668c018b22b57ca1023dbd8a0c97d2eadd9c595d0e  ./sc_cluster/sc_cluster_scan.txt
   9dca2c4a914f3c5878e0ee1a021f4050b1a4577127fa1d9cd792ed2b5b8e6496  ./sc_cluster/sc_cluster_signoff.txt
   7c4617062189dcede7f5455575e6dd49506d243e31205aaa997caa0b95d01b60  ./sc_cluster/sc_cluster_slow.lib
   7040b7bc4b5faacba6f7242d45284b195d64a81ea5bae6951f074c611557dd86  ./sc_cluster/sc_cluster_spares.csv
   e9f382bd3dbf53e5f9d2947fd799fd4be1c7d4f871c4af154927e4be57f0d8e2  ./sc_cluster/sc_cluster_typical.lib
   00f1694b5a23cca0210ecd1f66d2eca5f90ae1262410acbf28ae6d1bebec327b  ./sc_top.pins
   df35b51c650cf2eb748edf776652580172f29d83301317516f7b58b83ea6f287  ./sc_top_a/RELEASE
   220017da81fdbc169a59f1a2bd92aa7e3db93222215dd00684f6581ba091d988  ./sc_top_a/sc_top.gds
   3dda906ec7de4b4311f931af2049cf0103ffc2fd9967a8b9c286e7f9f428df87  ./sc_top_a/sc_top.lef
   2bb560156d94c955469494334af90e1178d172d0ed907287a447c916918e539b  ./sc_top_a/sc_top.sdc
   6cb557e019f78e3a8f452494bf7f23d6a08468e3c4332232e7dc8f6aa3e2a589  ./sc_top_a/sc_top.spef
   4c1812c2fe5a0538ee720611475bf61f1afb7f4f0bfde171af29296fd8692452  ./sc_top_a/sc_top.v
   5b67428fda582e5e0d62d8a7e64e40259bfe839a9d5d24c33d722ede573b87ee  ./sc_top_a/sc_top_clocks.txt
   d640cf8a5657fdc9aead5f4a67535fa889d7fb83acf7d4c116d90f9eaf2710e5  ./sc_top_a/sc_top_fast.lib
   d7e875c9df25182d75fe73fff8a01e51b65a26a1974a95075d0919d1c3fcdc2e  ./sc_top_a/sc_top_scan.txt
   40f8221976310a126138e80b03a34700a8e01d1ac7ee91d80ebcf84f6f0cc953  ./sc_top_a/sc_top_signoff.txt
   4e2d6546a3deb5530206006c3095d2dc9319d2e9235016e5683f925573abf10a  ./sc_top_a/sc_top_slow.lib
   7c8a1ffbc8c0d9b7c097ba4f96c2b2658f3cd6ef396f9d1d00faf097b5bbb32f  ./sc_top_a/sc_top_spares.csv
   484dcd45eb7ea626e4f4e7b20e4e2464bedd8c25a0025b2a831a589d0b5fef7f  ./sc_top_a/sc_top_typical.lib
   0439667d97dc20ce5386f61c53c17a24c230e749a2e31c6a1d0e0396e087f182  ./sc_top_b/RELEASE
   0b7a328654839dd2f4039af2773a7b20ed9a07eae28c3ba81c624d96a2de5b37  ./sc_top_b/sc_top.gds
   9f36e043c47a75e20506f3bfa79e22aa63efc8d5fcf1162be53564a5c7282a92  ./sc_top_b/sc_top.lef
   8bc17017355fb81c8d461471061ab3aa80d6c1ba9c43f69ac2f2d20babee0447  ./sc_top_b/sc_top.sdc
   e6e91b6d22971321d48d7d373cf3894c0bc940988d3ecd2c4cf69f74978c09db  ./sc_top_b/sc_top.spef
   fa37179c67ebc7fb65847b9079bc551e6bed0027863b27d2d316de84cece8c16  ./sc_top_b/sc_top.v
   639dbb5da3102a2f65df4bc6169233206579ed3e387c1f9b632cc5cb667c2b59  ./sc_top_b/sc_top_clocks.txt
   242bf3c02a57ac5c860c5126b1a87e74623530d5271ed0fd0e32ceb5db97fba5  ./sc_top_b/sc_top_fast.lib
   5ead145f73c81379b1f84846cca93e46f601ddac5b27f202309a6d052ef09d37  ./sc_top_b/sc_top_scan.txt
   7180f9e2c7d22ab610b032bcda771066033e1e3159e011c41bdb409806bb0c75  ./sc_top_b/sc_top_signoff.txt
   867df2f88d08c6c6f432bc00181fad543245829b24ee1f166bfbf06b0d25e7a4  ./sc_top_b/sc_top_slow.lib
   d1262b849e4104e7ea2fec5fd0143ba03eae93e64e77df8cfde3a1578c9e5b3f  ./sc_top_b/sc_top_spares.csv
   aee970d6b6ca28dbd7a71f1649ae416e0bbbced486cfe3e5848ad29cbd59eee8  ./sc_top_b/sc_top_typical.lib

Release 3.1
-----------

Release 3.1 mends how the top's registers load at the edge where a reset
pin falls (``runs/release_3_1.rst``). Both resets are asserted between
clock edges, and release 3.0 took its reset synchronizers' outputs into the
load enables of registers that those resets do not clear: a ring reset as an
image arrived could leave the core's enables, seeds and thresholds mixed for
the whole reset, a core reset could tear ``STATUS``, and a ring reset could
send a packet out half served. Nothing that the interface defines changes.

- ``make check-reset-cones`` (``scripts/reset_cones.py``) finds every
  register, macro input, clock-gate enable and output that a reset's nets
  reach and that the reset does not clear. On release 3.0's top it found 22
  registers (731 bits); it passes on every netlist of 3.1, and a case holds
  the pattern.
- The ring link decides each transfer in one flop (``image_take``,
  ``status_send``) that the enables, seeds, ``image_load`` and the status
  word follow; ``image_load`` takes the core reset alone. The ring stop
  loads its held data under the handshake flops alone, and one flop holds
  whether a packet is served, which ``ring_out_ack`` and ``ring_out_data``
  both follow. The core takes an image, and sends a status word, one core
  cycle later, within the interface's bounds.
- The band's fields and stage 1 load in every cycle that no clear or update
  takes them; only ``band_op`` and ``stage_valid`` follow the acceptance.
  Loading them on ``req_valid`` instead had left outline B's setup at
  +2.8 ps.
- Both outlines of ``sc_top`` are laid out again from the new RTL
  (``1de1a35``). The cluster's RTL, layout and views, the outlines, the
  pins and the clock are release 3.0's.
- The metal-only stage's blocked case blocks M2 alone over the used spares,
  so that it reaches detailed routing on the new layout.
- Interface, specification and design review: ring cycles, the reset's end
  and minimum length, the ring stop's fields in reset and when idle, the
  bounds of the image and of ``STATUS``, id reuse, the sum ranges, and S2.

Open in 3.1: a core reset can still change ``STATUS`` once. The ring stop
loads it under two handshake flops that the reset clears; where they part at
the ring edge of the fall, ``STATUS`` takes a sample that the core did not
send (``runs/release_3_1.rst``, section Review). A decision flop at the ring
end, as at the core end, would close it with a new layout of both tops.

.. list-table::
   :header-rows: 1

   * - Level
     - Record run
     - Setup / hold (ps)
     - Static drop (worst rail)
     - Overflow (edges)
   * - ``sc_cluster``
     - SIGNOFF PASS, 29 passed (release 3.0's layout)
     - +22.7 / +17.2
     - 0.47%
     - 2
   * - ``sc_top`` outline A
     - SIGNOFF PASS, 29 passed
     - +38.3 / +16.3
     - 0.80%
     - 8
   * - ``sc_top`` outline B
     - SIGNOFF PASS, 29 passed
     - +38.9 / +7.8
     - 0.84%
     - 23

The record runs ran on the layouts of ``1de1a35``, built at 8 threads;
the cluster's on release 3.0's layout, unchanged. Flat timing of both
outlines: +18.8 ps setup at SS in each, +15.8 ps (A) and +10.3 ps (B) hold
at FF.

A clean clone of ``1de1a35`` with an empty ``build/`` built every level with
``make`` in 8 minutes, and every final database and GDS came out
byte-identical to the record runs'. Brought to ``f4434cf`` (the records and
documents), ``make signoff`` there under the release bars, with ``record``
compared, gave ``sc_cluster`` SIGNOFF PASS (29 passed), ``sc_top`` A
SIGNOFF PASS (30 passed) and ``sc_top`` B SIGNOFF PASS (30 passed), and
every project check passed (reset cones on all five netlists and their
case, equivalence, scan, SLVT, IR split, latency, pins, flat timing in
every session, activity, flow results, floorplans, spare cases, models and
their case, dont-use, abstract pins, change case, hand-off), in 53 minutes.

The hand-off's ``SHA256SUMS`` from that run (the cluster's files are its
3.0 layout's; the files that name a commit name ``f4434cf``):

.. code-block:: text

   c938d31cedfa852a2e4bbbc205acb03c1762ce8344c449e03edb42858f9de32b  ./sc_cluster/RELEASE
   95af84733556535927ad9993ab8646c1f5e7a5df0b1f7f8b0d28e8ba6244c49b  ./sc_cluster/sc_cluster.gds
   6a8a76db9d41d03764be1aa1852cc1c2d777dbf50872ec9aa4b6ffd6834f3aa8  ./sc_cluster/sc_cluster.lef
   da006b392c062a5d13c9b0bad62bcade92c05ab6d2028ee8a2b531848f229cf1  ./sc_cluster/sc_cluster.sdc
   dc1db1812d2dec125c48b2cc40a4a05a21c6b006a257b3b7166c8b63433634af  ./sc_cluster/sc_cluster.spef
   3325c05c70a816c3c434ea64fd2ff3172706b5a4d8f16285cfd415bc904a7ec3  ./sc_cluster/sc_cluster.v
   4f9125c37ff57185e2d3765d71ef762ac89b28768d7580e0042399bc60f7bac0  ./sc_cluster/sc_cluster_clocks.txt
   bc80eaadaf37807917ffcd31e6460e31bd56bcf8f3f154c4778f44635e888723  ./sc_cluster/sc_cluster_fast.lib
   32ec079a3df183c3650871668c018b22b57ca1023dbd8a0c97d2eadd9c595d0e  ./sc_cluster/sc_cluster_scan.txt
   3f9d30159eaa390f926a3ff9bc46a9c8776e32deca0907d2f47713ab754e16ee  ./sc_cluster/sc_cluster_signoff.txt
   7c4617062189dcede7f5455575e6dd49506d243e31205aaa997caa0b95d01b60  ./sc_cluster/sc_cluster_slow.lib
   7040b7bc4b5faacba6f7242d45284b195d64a81ea5bae6951f074c611557dd86  ./sc_cluster/sc_cluster_spares.csv
   e9f382bd3dbf53e5f9d2947fd799fd4be1c7d4f871c4af154927e4be57f0d8e2  ./sc_cluster/sc_cluster_typical.lib
   00f1694b5a23cca0210ecd1f66d2eca5f90ae1262410acbf28ae6d1bebec327b  ./sc_top.pins
   639bf43ab7ea9b644be34c4860110089e55be6cad87637b44cfc2c1aa4d07509  ./sc_top_a/RELEASE
   e495101751315a34e63bdafac86ea126b891eaceac8b00a29a727ebfed40a128  ./sc_top_a/sc_top.gds
   3dda906ec7de4b4311f931af2049cf0103ffc2fd9967a8b9c286e7f9f428df87  ./sc_top_a/sc_top.lef
   3174e8b8f0e0c14247ab6d5cc4af195290102af1a3407a7dd4505af4fe5de840  ./sc_top_a/sc_top.sdc
   503eede2c396c00c64bb9e886dc4b56680aed33c97fa0e4a755438b33539ba10  ./sc_top_a/sc_top.spef
   119d7a0d9189c8ba88990519b99c5152eacd7bf33259e7afb20e967e329cee21  ./sc_top_a/sc_top.v
   a8d84e4cab860f085b0bac15026f3cec6c075260dbc881dc50568068614a64d1  ./sc_top_a/sc_top_clocks.txt
   252e2192df93face48b4f7b002e8a96c2631b4a27bae4ba8d8689e19e900bad2  ./sc_top_a/sc_top_fast.lib
   2b1c452df903bd86ea85cf7f8e718bfad2df13a027cf20fe4c05f1b64f06b0b9  ./sc_top_a/sc_top_scan.txt
   66b65f3f488a9f0ac754e7e0ca67b12d18cf2f392e316ba7094b06885f9d607a  ./sc_top_a/sc_top_signoff.txt
   071fcfabd3b5966f1165f3ac5fa7689106dd538353f8ad4a197e7f27a4e36bd7  ./sc_top_a/sc_top_slow.lib
   8eb31b42258612426b5291a04a545edbdc4cbf4f49a09313536360e943b36d61  ./sc_top_a/sc_top_spares.csv
   7fb3b82472da3aaef12849c63462559a29eee3c62b2b8b271b45760392083814  ./sc_top_a/sc_top_typical.lib
   34a9ced409177b65ceace2c3ed0f9d7c711bf9aa26f162764e82ca5a7e409179  ./sc_top_b/RELEASE
   a0401e195b43b80c64bd7718d59864f8da2376348434feb77e609c96ca6638b8  ./sc_top_b/sc_top.gds
   9f36e043c47a75e20506f3bfa79e22aa63efc8d5fcf1162be53564a5c7282a92  ./sc_top_b/sc_top.lef
   1d0e6fd32f0f99567e33c2cdf4cfa803d6031a1d184dadebb3644bac0c807cce  ./sc_top_b/sc_top.sdc
   d241a244c83e28605d13699ba8af890dc6c3deaa1fa7f337fdd066938b05a698  ./sc_top_b/sc_top.spef
   395d0d5458d118cd0823fcf9beb2d00e4ec1731db65d4ffd1a6f1260677b9f86  ./sc_top_b/sc_top.v
   52847c7600e8b26115a6e0b7dce5e5185f3662599128e51ccc53fbb4f0e457f0  ./sc_top_b/sc_top_clocks.txt
   29d6d88e73a38b2ddd9c2f106d33801279bd33dee4e65b7435e437fc67370a53  ./sc_top_b/sc_top_fast.lib
   c4e63e4566804d58a0985a288098d2586617e5e6046fe295267668f665d77529  ./sc_top_b/sc_top_scan.txt
   a782c2db1a660786c6898e41ee05669edd87c116a061ac09767f48ec7626e30b  ./sc_top_b/sc_top_signoff.txt
   cd230d6732d180af75e2cebc8959754a5ca5dce2201ee7303b887c3e3c5c87b5  ./sc_top_b/sc_top_slow.lib
   0742e3551dd9ace552dc7203b2c631ce0591a9bc15b3aff778a8af254753c413  ./sc_top_b/sc_top_spares.csv
   7960333ab80ee581ee9e54ae66300676a32f47dcfc4c799d746ad5023f7dbe15  ./sc_top_b/sc_top_typical.lib

Release 3.0
-----------

Release 3.0 is the 1.10 GHz grade: every level closes at 909 ps at SS in
both outlines, with release 2.0's RTL (the freeze of ``f30dd85``), outlines,
pins and function (``runs/release_3_0.rst``). A layout that closes at 909 ps
closes at 952 ps as well, so 3.0 serves the 1.05 GHz grade too.

- Each SDC sets the period once (``core_period``, 909 ps), and the bounds on
  the reset pins and the ring-to-core crossings follow it. The port budgets
  stay in picoseconds, so the cluster keeps 399 ps of each crossing (442 ps
  before); the specification's stage budgets are given at 909 ps.
- At 909 ps the 2.0 layouts missed by 20.7 ps in the cluster (the adder of
  cycle 4) and by 21.4 ps in flat timing. The partial-sum registers were
  clocked early against the registers that feed them, through another clock
  gate. The cluster's clock tree now delays them by two buffers (about
  40 ps) behind ``u_gate_partial``; their only other paths go to the
  ``partial`` pins, which keep more than 50 ps. No RTL changed.
- The tops needed no change of their own: synthesis and repair aim at the
  new period. Their clock latency rose (mean at the registers 420 ps in A
  and 598 ps in B, from 329 and 482 ps), because the top balances its tree
  to the cluster's longest clock path.
- The spare reach is a tenth of the period, so it was measured again: the
  flops' reach is 19 um, and each kind's own reach is the least figure of
  two sets of 3.0 layouts (NAND2 18, XOR2 19, AOI22, OAI22 and AO22 20, NOR2
  21, BUF 25, INV 27 um). The release layouts measured every kind at or above
  its figure, and no register lies beyond a kind's reach at any level.
- ``make check-abstract-pins`` holds every pin of both outlines and of the
  cluster to release 2.0's places.

- Outline B's clock tree keeps each of its cells within 80 um of the next.
  The first 3.0 build of B passed every check but one clock pin's slew
  (336.8 ps against 320), behind one buffer that drove 509 um of routed wire
  and to which the rest of B's tree had been balanced about 90 ps late.
- The final stage always starts from the ECO stage's database. A route stage
  that ran again had left the pre-ECO database for the final stage when the
  ECO stage, whose input came out the same, was skipped.
- Flat timing's sessions against the timing views pass again: a spare's open
  output counted as an unannotated driver there. A flat session now refuses
  a views report that did not pass.
- ``scripts/slack_classes.py`` sorts the worst path to each endpoint into
  the pipeline's classes, and every path's parts must add up to its slack.

.. list-table::
   :header-rows: 1

   * - Level
     - Record run
     - Setup / hold (ps)
     - Static drop (worst rail)
     - Overflow (edges)
   * - ``sc_cluster``
     - SIGNOFF PASS, 28 passed
     - +22.7 / +17.2
     - 0.47%
     - 2
   * - ``sc_top`` outline A
     - SIGNOFF PASS, 29 passed
     - +33.7 / +16.3
     - 1.21%
     - 13
   * - ``sc_top`` outline B
     - SIGNOFF PASS, 29 passed
     - +46.7 / +15.8
     - 1.20%
     - 27

The record runs (``--record``) ran on the layouts of commit ``343b411``
(cluster and A) and ``f95e53f`` (B), built at 8 threads. Flat timing of both
outlines: +18.8 ps setup at SS in each, +16.4 ps (A) and +15.0 ps (B) hold
at FF.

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

The hand-off's ``SHA256SUMS`` at ``0e77da4`` (the working tree's hand-off
repeated every file but the six clock and sign-off summaries, which name the
commit and the sign-off run):

.. code-block:: text

   c938d31cedfa852a2e4bbbc205acb03c1762ce8344c449e03edb42858f9de32b  ./sc_cluster/RELEASE
   95af84733556535927ad9993ab8646c1f5e7a5df0b1f7f8b0d28e8ba6244c49b  ./sc_cluster/sc_cluster.gds
   6a8a76db9d41d03764be1aa1852cc1c2d777dbf50872ec9aa4b6ffd6834f3aa8  ./sc_cluster/sc_cluster.lef
   da006b392c062a5d13c9b0bad62bcade92c05ab6d2028ee8a2b531848f229cf1  ./sc_cluster/sc_cluster.sdc
   dc1db1812d2dec125c48b2cc40a4a05a21c6b006a257b3b7166c8b63433634af  ./sc_cluster/sc_cluster.spef
   3325c05c70a816c3c434ea64fd2ff3172706b5a4d8f16285cfd415bc904a7ec3  ./sc_cluster/sc_cluster.v
   441618754fb03406e254f60c21516d69ac202bd93f1978d0cb2c699781e00ccd  ./sc_cluster/sc_cluster_clocks.txt
   bc80eaadaf37807917ffcd31e6460e31bd56bcf8f3f154c4778f44635e888723  ./sc_cluster/sc_cluster_fast.lib
   32ec079a3df183c3650871668c018b22b57ca1023dbd8a0c97d2eadd9c595d0e  ./sc_cluster/sc_cluster_scan.txt
   b7c4be22a9c44886db2681e51fa1d959ef7b3120baec75d81c3acb714c2f462d  ./sc_cluster/sc_cluster_signoff.txt
   7c4617062189dcede7f5455575e6dd49506d243e31205aaa997caa0b95d01b60  ./sc_cluster/sc_cluster_slow.lib
   7040b7bc4b5faacba6f7242d45284b195d64a81ea5bae6951f074c611557dd86  ./sc_cluster/sc_cluster_spares.csv
   e9f382bd3dbf53e5f9d2947fd799fd4be1c7d4f871c4af154927e4be57f0d8e2  ./sc_cluster/sc_cluster_typical.lib
   00f1694b5a23cca0210ecd1f66d2eca5f90ae1262410acbf28ae6d1bebec327b  ./sc_top.pins
   3baba1dca623e4359d16525504a6907727a0749beef23741660210fb7e988c20  ./sc_top_a/RELEASE
   59a9da209a2104f26ef113af1f99bd23265c02d170c795499b2ee46a454dd083  ./sc_top_a/sc_top.gds
   3dda906ec7de4b4311f931af2049cf0103ffc2fd9967a8b9c286e7f9f428df87  ./sc_top_a/sc_top.lef
   aacd3452d44fbc69b043c4b88fb3a4fd75495c0e3b92dbd02b1f0b27e1253562  ./sc_top_a/sc_top.sdc
   a8861d4f497ca6bf48a25e8be9ba83039a22025a0c47d51a75043c4068f79aaa  ./sc_top_a/sc_top.spef
   a3baf0fb0dd579397e0e09c3db019e40808850430f37d814ae88b18cb4e03d6e  ./sc_top_a/sc_top.v
   f434648070b8ef3795942b8559e5ae4fa59c5cf22c26891369b7ef6affcc4594  ./sc_top_a/sc_top_clocks.txt
   d586aa0449b39203b4b74cd62067e36bfc3488d2859f5a41fd659442c1ac3d28  ./sc_top_a/sc_top_fast.lib
   955cea539985cff5b9c4f460cfd76242370d6ccc89002f55a91c7eb618fadd8a  ./sc_top_a/sc_top_scan.txt
   684f8f8cd218d2d86f98dbd1839d8861e87d25aa75c3bb0fe63d2ea6c267d7f7  ./sc_top_a/sc_top_signoff.txt
   3470316afdb4c81b64cef97d3e0d07b280ff20ee9ca45e93c5a4fd9bc6e4619c  ./sc_top_a/sc_top_slow.lib
   d1b9b1895a54b55af12186f7ca8a0b84dd7d0db701c2102d71a30b8ae9ea7297  ./sc_top_a/sc_top_spares.csv
   1248ca75f311e1719c6094da7220a83ef1f98e417dd35a4007317f1e2a2a87e7  ./sc_top_a/sc_top_typical.lib
   762cd887ddb181bfa067450293173c04c9ecb7bf8c233162057449e26b05c55c  ./sc_top_b/RELEASE
   8a239e24a574c894c9d0e10c4ed1f1b7118cc3e0f63c858c4e439d2f8ab0e546  ./sc_top_b/sc_top.gds
   9f36e043c47a75e20506f3bfa79e22aa63efc8d5fcf1162be53564a5c7282a92  ./sc_top_b/sc_top.lef
   b0c4d5c9c7b6beb505b40c355cbbb1d01a11d239822e3a84baafa090d6cf243e  ./sc_top_b/sc_top.sdc
   60e5b0680994ecd0b1baacc6853b81d9de272bba270eb958653e6be908219bcc  ./sc_top_b/sc_top.spef
   6a108b0ee4073f89d7c1d9fa5bea480965daf50a9253c668b35b760ef35d693b  ./sc_top_b/sc_top.v
   50b37494ce9e2aeea6b4ccc00f811010f59b802f2f2947a66d2924d1ca9bb2be  ./sc_top_b/sc_top_clocks.txt
   85946f614aaa904b4dab7ae8407d272e1e4f77cf1dffb64ba3050f797af4b1fe  ./sc_top_b/sc_top_fast.lib
   0f9cee68cd60fc802598b77cb7f83977aa7ee6e5932decb8f30e8fa19cc874f4  ./sc_top_b/sc_top_scan.txt
   54d6327326914fff11d491fdd7b473d706cb4d556609f8db53ef12ae1d35d74e  ./sc_top_b/sc_top_signoff.txt
   4a1ec0f49c0b8252d753c6f02975662b7309d29b2e8cec71bb23ff24aee1c3f0  ./sc_top_b/sc_top_slow.lib
   b1f5d7a7a870ea0903f107c3603b7d58674f0bf9d6c111e1726cde426941993a  ./sc_top_b/sc_top_spares.csv
   b2300afaf0945731186b347cbe2517bb8934714fc2d5288979ab29d3e78b34e6  ./sc_top_b/sc_top_typical.lib


Open: global-route overflow (cluster 2, A 13, B 27 edges; the cluster and B
above 2.0's 1 and 20), listed in ``signoff/pending``. The bench runs the
period on its own 8 ps grid, so sign-off's workload and power are at 912 ps.
The tops' clock latency rose in A (329 to 420 ps at SS), because the top
balances its tree to the cluster's longest clock path, which now ends at
the partial-sum registers.

Release 2.0 stays buildable from its commit: ``git checkout b83c5bf &&
make`` builds its layouts, constrained at 952 ps. Its limits files hold
952 ps, so ``signoff lock`` there now fails on the two limits files that the
1.10 GHz grade changed; the 3.0 layouts meet 952 ps as well.

Release 2.0
-----------

Release 2.0 recovers area. The cluster gets the outline that the
specification's 62% utilization needs, and both outlines of ``sc_top``
narrow with it. The RTL is the freeze of ``f30dd85`` and the function is
release 1.2's. Every level is built again by the full flow
(``runs/release_2_0.rst``).

- The cluster is 178.956 x 105.6 um (18,898 um2, 1.2's 19,696 um2), its
  cells at 61.5% of the free area (52.5% in 1.2). The 7.56 um came out of
  the west strip in the north row, and out of the counter channels (6 to
  4.5 um) and the logic block in the south row; halos and the north
  channels are unchanged. Placement density 0.60 spreads the logic over the
  free rows. Global route ends with 1 gcell edge over (2 in 1.2).
- The cluster's 332 pins keep their 1.2 layer, shape and place
  (``flow/sc_cluster.pins``); the pin placer had moved 331 of them in the
  first narrower layout. ``make check-abstract-pins`` now holds the cluster's
  abstract to the 1.2 place list, and the tops' abstracts to 1.2's with east
  pins moved along x only.
- Outline A is 248.076 x 462.336 um (8.208 um narrower) and B 228.204 x
  462.336 um (7.56 um narrower). The band, the channels and A's east strip
  keep their widths. A chip of 96 correctors saves 0.364 mm2 in outline A
  and 0.336 mm2 in B.
- The top's M7 grid starts 2 um in where the east edge would cut its last
  pair (outline B), and ``u_cluster3``'s south margin is now kept out for
  placement (its halo had been normalized into a north halo).
- Spares are sited for each gate kind's own reach, measured on routed
  detours through one input (``make LEVEL-spare-reach``); every kind
  reaches 21 um or more on the 2.0 layouts, and the spare report counts 0
  registers beyond a kind's own reach at every level.
- The ring stop stays in outline A's east strip, now stated as A's
  arrangement with its reasons in the floorplan document and the
  specification.
- Stage reports count utilization as the floorplan check does.

.. list-table::
   :header-rows: 1

   * - Level
     - Record run
     - Setup / hold (ps)
     - Static drop (worst rail)
     - Overflow (edges)
   * - ``sc_cluster``
     - SIGNOFF PASS, 28 passed
     - +22.3 / +15.1
     - 0.50%
     - 1
   * - ``sc_top`` outline A
     - SIGNOFF PASS, 29 passed
     - +43.8 / +15.3
     - 1.17%
     - 24
   * - ``sc_top`` outline B
     - SIGNOFF PASS, 29 passed
     - +39.1 / +15.2
     - 1.16%
     - 20

The record runs (``--record``) ran on the layouts of commit ``d1549b5``,
built at 8 threads, and wrote ``runs/signoff.csv``. A clean clone of
``d1549b5`` with an empty ``build/`` built every level with ``make`` in 9
minutes, and every final database and GDS came out byte-identical to the
record runs'.
The clone was brought to commit ``651a284``, which adds the record and
changes no input of a layout, and ``make signoff`` ran there under the
release bars, ``record`` compared with ``runs/signoff.csv``: ``sc_cluster``
SIGNOFF PASS (29 passed), ``sc_top`` A SIGNOFF PASS (30 passed), ``sc_top``
B SIGNOFF PASS (30 passed), and every other step passed in 51 minutes: X
after reset, equivalence of every level and layout, scan shift of every
level (1,242 and 15,467 flops), the SLVT (23.45%, 5.35% and 7.01% of logic
cells), IR split (at most 1.67% per rail, cluster and top together) and
latency targets, pins, flat timing of both outlines (all eight sessions
each; worst +21.6 ps setup and +13.1 ps hold), SRAM activity, flow results,
floorplans, the spare cases, the timing-model check and its case, dont-use,
abstract pins, the change case and the hand-off. The case change made in
metal on the 2.0 base of A passed sign-off's ``frozen`` (11 of 11 items).
The hand-off's sums (``build/handoff/SHA256SUMS``) from that run are below.
A hand-off made in the working tree from the record runs repeated every
file but the clock reports and the sign-off summaries, whose headers name
the commit and the run.

.. code-block:: text

   58023f39d5597b9683bc95775c8401c6a8a6eadcff748435f9aba754707476fc  ./sc_cluster/RELEASE
   d3171ab2df68f214d07a8011651b77b7134d78d08aec8fc38c44caf8c80bc10d  ./sc_cluster/sc_cluster.gds
   6a8a76db9d41d03764be1aa1852cc1c2d777dbf50872ec9aa4b6ffd6834f3aa8  ./sc_cluster/sc_cluster.lef
   a15b073d8e3e5fe6499719895a7c5236262923373c73f5a125aed2a951ff2b5a  ./sc_cluster/sc_cluster.sdc
   9d70a1e9b297ea15414b7a29eb437de6497164966d65965b9fb9dbd5fe8b4315  ./sc_cluster/sc_cluster.spef
   8d7ff2c1a38c75e1a880ef88365016c05f837a38a4ed89d749fc9aabd5836de0  ./sc_cluster/sc_cluster.v
   3cdf116a50b63da943765b60848e39886d89a6e9928573a25463ca288b7ff1a1  ./sc_cluster/sc_cluster_clocks.txt
   044ef1e9bd9b58d7597e0f18d19b3576999f94dfaeefdbdc4cac0587a607289d  ./sc_cluster/sc_cluster_fast.lib
   9a4b81a4f9214833773061964f59b73b7fe41e290e866f8f6321116083c8d3d7  ./sc_cluster/sc_cluster_scan.txt
   cb236225b850429c98bb1e7b509279253e295b25d9b8b4f5a5303c007d9b0556  ./sc_cluster/sc_cluster_signoff.txt
   6558115bc5a229cdcebdccd787d6f36bc62f31f56a1e611e0a937e372fd86bde  ./sc_cluster/sc_cluster_slow.lib
   20223f319dbbd99eeb82cbf6998fa9842262832df2092df40c73be4b11aa29ae  ./sc_cluster/sc_cluster_spares.csv
   e263990d6f06d73bd42ca28b8e909d1b3fca027f9a62baffa64b35d74453124e  ./sc_cluster/sc_cluster_typical.lib
   00f1694b5a23cca0210ecd1f66d2eca5f90ae1262410acbf28ae6d1bebec327b  ./sc_top.pins
   cf0a86567b9afee799674ac4fba04367f372006258ac8e67579e9cf142cf3425  ./sc_top_a/RELEASE
   b6cd03afafae9ecd704ce2b75c6a67fb0b90d8b6da40211626f70c3fcb23672a  ./sc_top_a/sc_top.gds
   3dda906ec7de4b4311f931af2049cf0103ffc2fd9967a8b9c286e7f9f428df87  ./sc_top_a/sc_top.lef
   dc19e7d9cb5ea82e9bbb97095b0241f6a0fdab27476caf8820c2ff87e37d67da  ./sc_top_a/sc_top.sdc
   eeb56dee8406c9ab0bf1160e752d57c6cda9dc7a8cb95ab0096084f5d4947475  ./sc_top_a/sc_top.spef
   9e4a5cf9fc34d6eceeb02f00dd784b882c9e8ff5d68b4edd32ec8cbb8122266a  ./sc_top_a/sc_top.v
   4fcc624a0ee285606f507841cfbb8d9c7c16fcd51859b82168942033489f67ab  ./sc_top_a/sc_top_clocks.txt
   1206b9bd294629d3b001bdccbe3ab98b088dc505ea935e64d818b760dae6eb9a  ./sc_top_a/sc_top_fast.lib
   837113ee697826b75b95e7fa3444316945b08e95fef8990543ec21416bf8a6f2  ./sc_top_a/sc_top_scan.txt
   b69f279c0ef91c4dc80fefa7b9ba7c3c5e535ae7fdb233f2741cdb3afafa10eb  ./sc_top_a/sc_top_signoff.txt
   9e43d793d8ebf8bf7f29fd823b2f3041cf430e1d7992995611875070baa6b329  ./sc_top_a/sc_top_slow.lib
   361da0d7bcc74d0490531769402af7f7777083d9f3372e134f2171768abd0530  ./sc_top_a/sc_top_spares.csv
   36552a7a73eb0be9f0e3a379f0b9aeec015a3dd46d058382cd002fb448e9cd1f  ./sc_top_a/sc_top_typical.lib
   e90f868f3e831e1db6c14a5829481208114d5dec62949ad29a9904038de32164  ./sc_top_b/RELEASE
   786ca49feb005d68e579e633ad931a83ce96a168b85f13bdd0e114b01d25595d  ./sc_top_b/sc_top.gds
   9f36e043c47a75e20506f3bfa79e22aa63efc8d5fcf1162be53564a5c7282a92  ./sc_top_b/sc_top.lef
   7b8c8486d4f3298b93a94bb51c8fc62531d2e589d48ab0844ec363fee14cce96  ./sc_top_b/sc_top.sdc
   843822517080f6d9f552c2e339739974cf7c3eb17be1910f912dc4bd58a25729  ./sc_top_b/sc_top.spef
   95f925306d7d5c92fabe228db0957ca5c6b726b3d2b63b3815d655b6854d38ac  ./sc_top_b/sc_top.v
   03cccc0617b5d0a034c9cb597ebfd1607ba8bf6c54e9635c88977d03d5988edb  ./sc_top_b/sc_top_clocks.txt
   5c3e9a598df0618a4935975f4912dfe2f17e3408ecda4dedecc144da50d11bd2  ./sc_top_b/sc_top_fast.lib
   dc304ac2f7aa6c3221e9f2ac107135091a1233795a7054744a8b6624538af026  ./sc_top_b/sc_top_scan.txt
   b239bb930d4e923803d387b726b59634784a883a581187170800976dc3765f1c  ./sc_top_b/sc_top_signoff.txt
   380cfdfb3029d9694df4f1ca9acea6d887d214a65764d765f20257fb2084c045  ./sc_top_b/sc_top_slow.lib
   2355c3ea674dff15ed2ff4f58ab39659e961eee340bda5f836242924a8d4f7e5  ./sc_top_b/sc_top_spares.csv
   88fd4abc72f5c63dc6bf25c98bdd43d70b3fb9cd912ebbbc5e507e6e8339f945  ./sc_top_b/sc_top_typical.lib

Open: the tops' global-route overflow ends above 1.2's (A 24 against 23, B
20 against 17 gcell edges, one track over but one edge two over in each, all
cleared by detailed routing); the count moved by ten edges or more with
small changes on the same floorplan, and six attempts are recorded. The
cluster's one edge lies at the first counter channel's mouth. All stand in
``signoff/pending``. Release 1.2 stays buildable from its commit:
``git checkout f6c1c55 && make``.

Release 1.2
-----------

Release 1.2 builds every level again from the RTL at the freeze of
``f30dd85``: the cluster and both outlines of ``sc_top``, whose 1.1 layouts
were the 1.0 layouts changed in metal. The function is release 1.1's. The
outlines, the pin order and every pin of the tops are as in 1.1
(``make check-abstract-pins`` compares the new abstracts with 1.1's places,
``flow/sc_top.pin_places``). The base layers change at the causes that 1.0
and 1.1 left open (``runs/release_1_2.rst``):

- One dont-use list (``flow/dont_use.txt``), applied in synthesis and in
  every layout session that chooses or sizes cells. The 1.1 layouts held
  4,778 (cluster) and 12,986 (A) fractional-drive cells chosen by a repair
  step that ran without the list; the 1.2 layouts hold none
  (``make check-dont-use``).
- The cluster's fifth weight SRAM stands at the west edge with a block of
  logic under the first north channel, the SRAM pairs stand back to back and
  the north channels are 14 um wide. Global route ends with 2 gcell edges
  over instead of 6, and setup at global route rose from -6.6 to +23.2 ps.
- The top's eight local-history banks stand in one column against the west
  edge, which widens the band's logic column from about 18 to 32 um. Outline
  A ends global route with 23 edges over, B with 17 (the 1.1 arrangement
  gives A 33 in the same flow).
- Spare sites within the reach that 397 routed detours measured (20 um),
  with every register within 18 um of a free cell of each kind, a spare flop
  on ``ring_clk`` near the ring's registers, and tie cells of at most 18
  inputs within 5 um. The spare report fails past these bounds.
- The metal-only stage takes a later change as a patch of the RTL and
  testbench, a change file and a sign-off configuration with its own
  ``[frozen]`` table (``doc/integration.rst``). The case change of
  ``tests/cases/metal_change`` is made on outline A with 9 spares, equals
  its patched RTL, and ``frozen`` passes (11 of 11 items). Review findings
  V4, V5, V8 and V9 of the stage are fixed with cases.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup / hold (ps)
     - Static drop (worst rail)
     - Overflow (edges)
   * - ``sc_cluster``
     - SIGNOFF PASS, 29 passed
     - +35.1 / +14.7
     - 0.41%
     - 2
   * - ``sc_top`` outline A
     - SIGNOFF PASS, 30 passed
     - +29.2 / +15.4
     - 1.33%
     - 23
   * - ``sc_top`` outline B
     - SIGNOFF PASS, 30 passed
     - +54.0 / +16.4
     - 1.35%
     - 17

The record runs (``--record``) on the layouts of commit ``22754ea``, built at
8 threads, wrote ``runs/signoff.csv``: the cluster and outline B passed, and
outline A's routing check was killed when the machine ran out of memory and
passed alone (``runs/release_1_2.rst``). The verdicts above are those of the
release run. A clean clone of commit ``06616e7`` with an empty ``build/`` built every
level with ``make`` at 8 threads, and every final database and GDS came out
byte-identical to those of the record runs. The clone was brought to commit
``fb31fab``, which adds the record and changes no input of a layout, and
``make signoff`` ran there under the release bars, ``record`` compared with
``runs/signoff.csv``: ``sc_cluster`` SIGNOFF PASS (29 passed), ``sc_top`` A
SIGNOFF PASS (30 passed), ``sc_top`` B SIGNOFF PASS (30 passed). Before its
last step the clone was brought to ``50dfe2b``, which drops release 1.1's
change file from the hand-off's inputs. Every other step passed: X after
reset, equivalence of every level and layout, scan shift of every level, the
SLVT, IR split (at most 1.76% per rail, cluster and top together) and
latency targets, pins, flat timing of both outlines (all eight sessions
each; worst +27.9 ps setup and +15.1 ps hold), SRAM activity, flow results,
floorplans (the cluster's utilization open as listed), the spare cases, the
timing-model check and its case, the dont-use check, the abstract pins, the
case change and ``make handoff``, in 3,020 s.

Open: zero global-route overflow (``groute_overflow:sc_cluster`` and
``groute_overflow:sc_top`` in ``signoff/pending``, with four floorplan
attempts at each level in the run record), the cluster's utilization of
52.5% against the 62% target by the corrected count
(``utilization:sc_cluster``; the outline stays frozen), outline A's ring
stop in the east strip's middle rows, the spare reach of complex gates, and
the weaknesses the README lists. Release 1.1 is built from its own commit:
``git checkout 0f956f4 && make``.

The hand-off of release 1.2 (``make handoff``) holds each level's GDS, LEF,
Liberty at three corners, netlist, SPEF, SDC, spare list, scan description,
clock figures, sign-off figures and a ``RELEASE`` file, and the pin order.
Its sums, made in the release clone at ``50dfe2b``::

   58023f39d5597b9683bc95775c8401c6a8a6eadcff748435f9aba754707476fc  ./sc_cluster/RELEASE
   729eb1ee95dbe072b6b68704698b3803e963d1fcda8bbefcae109270e524bd6e  ./sc_cluster/sc_cluster.gds
   0b994c54715bd742848068a8028eb99b3863c3b1f9a94189433e7d1d2fe2cb53  ./sc_cluster/sc_cluster.lef
   3d5b2a098fbcd9b7d600bc1dab76babea808e20e018ba7cea22226e752b39dc1  ./sc_cluster/sc_cluster.sdc
   974c36278cbb136163d0e1ba92c86c9ad3ebf18173fe685d0f3a4520f122d327  ./sc_cluster/sc_cluster.spef
   7cc2c792bac063787b019891667bcafa2cf30ab4ee147135950f8076baba92c4  ./sc_cluster/sc_cluster.v
   34f045d8dbb6a6ac3c0cb73b4aeb3fa30c85d4255190c4b020ef676abd9991bc  ./sc_cluster/sc_cluster_clocks.txt
   95c98a283d170618d011d12d32e5edc4bcf618d2c066d54f428621ae6f940387  ./sc_cluster/sc_cluster_fast.lib
   1798642c240e161f4f045c07344a7c7da07a8433fc9f7e595df5ca06d95bd910  ./sc_cluster/sc_cluster_scan.txt
   93985a50c4989c0fe57d2d73d20088cdae9c14caa5b1d0b22a08de6abc97869f  ./sc_cluster/sc_cluster_signoff.txt
   1f88504a173fbbc7fa4286d8f07250fb816ea277bc6ec790edcda14818f5be01  ./sc_cluster/sc_cluster_slow.lib
   9d5e998577015cc5d9bba41541eef9399b1c3b807cdce169d766c47ddb6db2ad  ./sc_cluster/sc_cluster_spares.csv
   d43b0d9fad9aa68ca4c3b16ce7ea07fe2741203bf250e0126274f6ea6dfe1071  ./sc_cluster/sc_cluster_typical.lib
   00f1694b5a23cca0210ecd1f66d2eca5f90ae1262410acbf28ae6d1bebec327b  ./sc_top.pins
   cf0a86567b9afee799674ac4fba04367f372006258ac8e67579e9cf142cf3425  ./sc_top_a/RELEASE
   dc1b2d067d232ceded72f8ae93c28000bd5c467a568fd2bb86d256ae42b57b83  ./sc_top_a/sc_top.gds
   12ce6fcb13528558d834e894298c60a2316da8f1e9147b853cbe6d9e9ebe91ca  ./sc_top_a/sc_top.lef
   0643f425e0ba8ae0e4edf94aab111a7beabff8c7a1152abba536cecc10d495a5  ./sc_top_a/sc_top.sdc
   0ad503e3921d6cf9644d856dd537640deb74da2a695f9e52c98adba3b73ffeab  ./sc_top_a/sc_top.spef
   ed2ff57a550a12f0b80576f5a3109b8591230d487ce74b33ce3c1e8c554367c9  ./sc_top_a/sc_top.v
   bb7550928fa7b7cd7db9b1b9fd685cbb00e980278c3b895b963df23aead0e37a  ./sc_top_a/sc_top_clocks.txt
   259c386229238c9307c7291ccf1145a3cf4769de53e96e6b63323178d6dc56b7  ./sc_top_a/sc_top_fast.lib
   af0c04ffb9ee52fa90b27cc08643bef829951c3949602c20f02ca56b0af11f3d  ./sc_top_a/sc_top_scan.txt
   8c50a226808fd2761b1fc7eea5e5427190fd2f37ec90f579e2b624fca6c9493b  ./sc_top_a/sc_top_signoff.txt
   48410b40ce37880238d5abefa76cbba85032fdac80d267e130c027c581feb039  ./sc_top_a/sc_top_slow.lib
   1252eb8ee583f1d71d9e66612551374268265a2f00ba437b5a572adfaf22ecc9  ./sc_top_a/sc_top_spares.csv
   2d1fcad97a6b318a4d0cfd1f004f7e271917bf5f16be1d4f50ba39de617d77b3  ./sc_top_a/sc_top_typical.lib
   e90f868f3e831e1db6c14a5829481208114d5dec62949ad29a9904038de32164  ./sc_top_b/RELEASE
   042ce402acbbfcc422ee4b2e60d0967280f7ea784d9e22c19ce58e7ec7bc54bb  ./sc_top_b/sc_top.gds
   6338e30b0f083928d92d0448449d66582e08d90810d1919bd54fec3f52537703  ./sc_top_b/sc_top.lef
   ed67851d80cdab560180b9f82451114de60d5f3ba947341416dfeb7f3712b707  ./sc_top_b/sc_top.sdc
   561e1f7e27926132d8ce83dfd8271c457994866256f1d7a4b71b2fdeccd297ff  ./sc_top_b/sc_top.spef
   9cb25fd93d23b7ba9d5daf8f6def3f5cb64fcc4575dc02216d51a0eceab4c3ed  ./sc_top_b/sc_top.v
   0880644cd09a11253e840d0b0cdea7bcbd36846b2042db39faa67189a2328e72  ./sc_top_b/sc_top_clocks.txt
   68c356795fa638964a6658ca00f07dd68845e6a65e4cf41f903fc45566087888  ./sc_top_b/sc_top_fast.lib
   3039605590767ae0982c5b716712ca307640ae09818e9d61c35fdd3d96d984c0  ./sc_top_b/sc_top_scan.txt
   63cd451bc9e97d51044f568c935c49b7b6adee11374938509651f5b426a71bf2  ./sc_top_b/sc_top_signoff.txt
   7483c1262bb3f756972315b7d43edf103f39de360245765749ea25ea0b0d9286  ./sc_top_b/sc_top_slow.lib
   6efab014b6ee505de8233b9a6c6774826f3528b8d135c63c6b1fca4e79c5dc14  ./sc_top_b/sc_top_spares.csv
   ba914845e9b750fc18cedc77844e1d257d39d68ba9bf58ff45893794777a8ee3  ./sc_top_b/sc_top_typical.lib

The hand-off made from the record layouts in the working tree gave the same
sums for every file it wrote (the cluster's folder and outline A's views,
netlist, GDS, SPEF, scan description and spare list) except the files that
name the commit or the run (``NAME_clocks.txt``, ``NAME_signoff.txt``).

Release 1.1
-----------

Release 1.1 changes the threshold bucket of slot s to
``A[9:6] ^ A[13:10] ^ s`` (specification, section Release 1.1), so blocks
1 KB apart no longer always share a bucket. The RTL change is commit
``f30dd85``, to which the RTL freeze moves for this reason. The cluster is
release 1.0's, unchanged. Both outlines of ``sc_top`` are release 1.0's
layouts, rebuilt by ``make base_a base_b`` and byte-identical to 1.0's final
databases, with the change made in metal alone on their spare cells by the
metal-only stage (``eco/release_1_1.eco``, ``flow/metal_eco.tcl``,
``runs/release_1_1.rst``). No cell was added, removed, resized or moved.

A clean clone of commit ``6e717af`` with an empty ``build/`` built every
level with ``make`` at 8 threads in 14 minutes, and every final database,
both base layouts and every GDS came out byte-identical to those of the
record runs. The clone was brought to commit ``7638a27``, which adds the
record and documents and changes no input of a layout, and ``make signoff``
ran there under the release bars, ``record`` compared with
``runs/signoff.csv``. The cluster and outline B passed in that run; outline
A's run was ended by the machine running out of memory beside B's and a CI
run, and was run again alone with the same command.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict (``--release``, ``record`` compared)
     - Setup / hold (ps)
     - Static drop VDD / VSS
     - ``frozen``
   * - ``sc_cluster`` (release 1.0 layout)
     - SIGNOFF PASS, 29 passed
     - +37.7 / +10.9
     - 0.71% / 0.66%
     - N/A (not changed)
   * - ``sc_top`` outline A
     - SIGNOFF PASS, 31 passed
     - +39.6 / +16.0
     - 1.34% / 1.12%
     - PASS: cells added, removed, resized, moved 0; 74 nets rerouted
   * - ``sc_top`` outline B
     - SIGNOFF PASS, 31 passed
     - +54.6 / +15.4
     - 1.36% / 1.30%
     - PASS: cells 0; 58 nets rerouted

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

The hand-off of release 1.1 (``make handoff``) adds to each outline its
change file, the stage's report, sign-off's ``frozen`` figures and a
``RELEASE`` file; the cluster's folder is marked release 1.0. Its sums, made
in the release clone at ``7638a27``::

   b86d925afd46454cfe784a2e179369e038f83ec23a475d19363b24fb9031b30f  ./sc_cluster/RELEASE
   6bdbc462cb0e0c13fe0a9a503cda5849e16ab5a36a9104a9c082d420b8117507  ./sc_cluster/sc_cluster.gds
   d92878f87b9ffb412c2ca3b61119f20f88a0c5ec0f321723f47c614617c869fe  ./sc_cluster/sc_cluster.lef
   edc3eae60e7d0767575a03145685af841470c5d04cee6525aef282784241b4a0  ./sc_cluster/sc_cluster.sdc
   53d933584f0be8106bf6766ef764e45d8e8b1196180e421e72ff8e7118e75395  ./sc_cluster/sc_cluster.spef
   64a5c74b7b659f3530641eaf77fc665dd34f16d5f82ea8d6fd8b0d77b293f115  ./sc_cluster/sc_cluster.v
   055031fb2d1e8dccea17de7697904c92b42dfa989a6b2af0f41f1853d6ece324  ./sc_cluster/sc_cluster_clocks.txt
   9aef860c8be94950b25d144be84ad81db6d89e7dc3fd885809554711b1be94c4  ./sc_cluster/sc_cluster_fast.lib
   8a99a0a03c0fc39d150a97fe3315189050aeb3e47cc5f3abbddc08e82e42f7ae  ./sc_cluster/sc_cluster_scan.txt
   0cedb315661b8277a9ac7145f02143bf336af0792827009bc52b53e65393c748  ./sc_cluster/sc_cluster_signoff.txt
   08bbc6f4d9d5ce8170267ca7b22b7d0348c4c806fa3b3c8912230b9727a9bc1e  ./sc_cluster/sc_cluster_slow.lib
   6f16e74641fa54105e2f5984547858a52a3702c9df269560f9dde2d8a82135b7  ./sc_cluster/sc_cluster_spares.csv
   8421feadc5bd25f3db68269b71959b29a495313cbf1dd8dd4a149c95b1388b54  ./sc_cluster/sc_cluster_typical.lib
   00f1694b5a23cca0210ecd1f66d2eca5f90ae1262410acbf28ae6d1bebec327b  ./sc_top.pins
   08c87d0658c9881ee2b4c68a0005c6f24058231cefb887dc4ed309d8958969f3  ./sc_top_a/RELEASE
   4b2ef28fce2f364ed43e57c0d228f2923c2a5448c2688996e875b4b7379c2b42  ./sc_top_a/sc_top.gds
   c54b0e397cefc786f3ec3bee726c20f323a52009c16bb8185889a4ff9fa51de0  ./sc_top_a/sc_top.lef
   b15282186d8db18ac145b63f60aa789c7973eb8edb0bc5b353e73efc15e9ef9a  ./sc_top_a/sc_top.sdc
   af9570f7a35a4d30ea1809e4217457f5f5d5a3612d515fae9495cc4475dc2305  ./sc_top_a/sc_top.spef
   3f4bec0313f96e8e58e152100977a9f2d3e8832cb06e0f021ab8301953c52bcd  ./sc_top_a/sc_top.v
   72266c57bee2092569c9c820a88fca8bb67d665dc4a050e7d00d5339a94a5f80  ./sc_top_a/sc_top_change.eco
   56e5b8c134c9001bf9ed1b12f4d6637e4dfcd73e53d2cb4b2799813987dc00b6  ./sc_top_a/sc_top_change_report.txt
   7e6f11ef13084cac8d662276e5d37cef4bbec3db3436b5e6e5ae44ec8deff5e8  ./sc_top_a/sc_top_clocks.txt
   d520dd0d123c693d0fe9f53386e00a9d5ca5e9f966257f23c3af1c7fed28a343  ./sc_top_a/sc_top_fast.lib
   4a1f640e973271348fb407c331d5f4736f43f81a8439da995e9d3c8805355eaf  ./sc_top_a/sc_top_frozen.txt
   c5870e4d500b6a6d7176a8ec9a86f6cb0c13e372fcf6611536dc25316f6a6860  ./sc_top_a/sc_top_scan.txt
   88de6747c03a5e3cec25802ad04225c4d799db7a226c2c3bb3778c5c0ceee48b  ./sc_top_a/sc_top_signoff.txt
   5e95d8be4b25962cf17f53110149134dbfd562b9488076157fe70fb6a5bdaec5  ./sc_top_a/sc_top_slow.lib
   48d310ed202258fbd7fa04767b5e83243b1dc5ec3eb7d600908549e8a58897af  ./sc_top_a/sc_top_spares.csv
   05e543fbd59724fc0240006fd9229433d8552bab09f34c9145a34f2f16df9f52  ./sc_top_a/sc_top_typical.lib
   1f2351bb2b81c453f525121937db773aa395e305d24fb92d0aad07431208c8ee  ./sc_top_b/RELEASE
   3d99e9932ce4e630627e5b75420e904132fdfd6bed69bbd813988146eb80eede  ./sc_top_b/sc_top.gds
   e9959a606e12db3da17868395a122441a310a74e3734e732bf01aad38e2cdcb2  ./sc_top_b/sc_top.lef
   2d5186ea718b804e998f0e89055d9d780afa31f69b74d74af7e3b9339f43fe63  ./sc_top_b/sc_top.sdc
   16478be343e579e5bab9d9aed6e9740a9f971e5857d3506d542e4a240facf6f3  ./sc_top_b/sc_top.spef
   935e028b4e62cea1143681c2a821744b0e4960ed8f772a62fb07ca8bee7648b2  ./sc_top_b/sc_top.v
   72266c57bee2092569c9c820a88fca8bb67d665dc4a050e7d00d5339a94a5f80  ./sc_top_b/sc_top_change.eco
   2488283de8ed15f3fe498ab8965ee7a4487851ea4d5b13cff0248533ed1d12b0  ./sc_top_b/sc_top_change_report.txt
   aa9283be7219b06a74469f949d072901c3a56f863faa6fc9c8f0e909c4ea3209  ./sc_top_b/sc_top_clocks.txt
   ce6308a522381f5e27017bd24cc15f02d51c82e6154cb566471248d952ade475  ./sc_top_b/sc_top_fast.lib
   c293cd719f6e4a0db09cfe31497aab344ca9d2c5bd2f1090a946a802653ef9fb  ./sc_top_b/sc_top_frozen.txt
   9ed0c16e6bfa37cc50aeaebd8e7f6dc0950e89b82e2d1dff57385acf3b0f6f71  ./sc_top_b/sc_top_scan.txt
   e1384a7c321b2205e110b9faf07d1f7cebd99048f2782284f597034a3547c8c5  ./sc_top_b/sc_top_signoff.txt
   c4149b6b984719419b2cefbe85df0be5d6cca38c332f7ab9876795d68569e482  ./sc_top_b/sc_top_slow.lib
   5d92ee08037e96906f8383a28a69d30318c3c06e5e0740a7eb1a35d050c1eb93  ./sc_top_b/sc_top_spares.csv
   b0fe66dc3ecccf635634749f1338748b0b1151bfce8fe5d6ab2276d567efe124  ./sc_top_b/sc_top_typical.lib


Spares used
~~~~~~~~~~~

Each resolve bit takes two inverters, an AOI22, an OAI22 and a BUFx4 for
each polarity its layout needs, and each prediction bit an XOR2 and two NOR2
gates, in the groups around the combine in the band's west corner (y = 280
to 330 um). The table gives what is left: free cells of each kind in the
eight groups within 23 um of the combine's threshold and bucket registers,
and in the groups within 23 um of a register of the update scheduler
(``u_sched``, whose 2,926 registers span the band: 45 groups in A, 46 in B).

.. list-table::
   :header-rows: 1

   * - Kind
     - Used, A / B
     - Free near the combine, A / B
     - Free near the update scheduler, A / B
   * - INVx2
     - 8 / 8
     - 10 / 10
     - 82 / 84
   * - NOR2x1
     - 8 / 8
     - 8 / 8
     - 82 / 84
   * - NAND2x1
     - 0 / 0
     - 16 / 16
     - 90 / 92
   * - AOI22x1
     - 4 / 1
     - 5 / 7
     - 41 / 45
   * - OAI22x1
     - 3 / 3
     - 6 / 6
     - 42 / 43
   * - AO22x1 (mux)
     - 0 / 0
     - 16 / 16
     - 90 / 92
   * - XOR2x1
     - 4 / 4
     - 4 / 4
     - 41 / 42
   * - BUFx4
     - 7 / 4
     - 11 / 12
     - 83 / 88
   * - SDFHx1
     - 0 / 0
     - 16 / 16
     - 90 / 92

The hand-off's ``sc_top_spares.csv`` of each outline marks the used cells
with their gate.

What this release closes
~~~~~~~~~~~~~~~~~~~~~~~~

- The bucket change, with a directed bench run (``test=bucket_hash``) that
  fails on the 1.0 RTL and passes on 1.1; the model's two lines that held
  the 1.0 rule changed with the specification.
- A scripted metal-only stage (design review U3), with a failing case for
  each fault it stops on, and a spare report that reads the change file.
- Both changed layouts proved equal to the 1.1 RTL by the project's
  equivalence check as well as by sign-off.
- GDS files carry the release date in their headers, so a clean clone
  repeats the sums of every file of the hand-off that names no commit. The
  files that name the commit, and so differ from one commit to the next by
  design, are each level's ``NAME_clocks.txt`` and ``NAME_signoff.txt`` and
  the tops' ``NAME_frozen.txt``. The GDS sums given for release 1.0 below
  carried their write time and cannot be repeated.

What stays open
~~~~~~~~~~~~~~~

- ``groute_overflow:sc_cluster`` and ``groute_overflow:sc_top`` in
  ``signoff/pending``, as in release 1.0: this release keeps every base
  layer of 1.0.
- For the same reason, the spare reach of 36 um against the 23 um that the
  measured detours give, the cluster register 43.1 um from a group (review
  findings U1 and U2), the tie cells' load (U6) and the lack of a spare flop
  on ``ring_clk`` (U5) stay as they were.
- The stage's own weaknesses from its review (V4, V5, V8, V9): a base layout
  only as its start, a reach measured from the mean of a gate's cells,
  patterns matched against escaped names, and a report that ends before a
  failing step.
- Sign-off's ``frozen`` holds the layers it lists unchanged, so it lists the
  supply layers V7 to Pad; the change itself runs on M1 to M7.
- The weaknesses of release 1.0 listed in the README.



Release 1.0
-----------

Release 1.0 is the branch statistical corrector at ``PERC_INPUTS`` 80 with
spare cells at every level, the RTL frozen at commit ``0d5af1a``, and the
layouts of commit ``e036c1b``. The layouts were built by ``make`` at 8
threads in a clean clone with an empty ``build/`` (``runs/release_1_0.rst``
says how), and each level was signed off there under the release bars.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict (``--release``, ``record`` compared)
     - Setup / hold (ps)
     - Static drop VDD / VSS
   * - ``sc_cluster``
     - SIGNOFF PASS
     - +37.7 / +10.9
     - 0.72% / 0.66%
   * - ``sc_top`` outline A
     - SIGNOFF PASS
     - +38.7 / +16.0
     - 1.34% / 1.12%
   * - ``sc_top`` outline B
     - SIGNOFF PASS
     - +74.5 / +15.4
     - 1.36% / 1.30%

The rest of ``make signoff`` (the project's own checks, flat timing, the
spare, model and hand-off checks) passed in the same clone after two fixes
to the checks, as ``runs/release_1_0.rst`` records.

What this release closes
------------------------

- Spare cells at every level: 17-cell groups on a 20 um grid and next to far
  registers, fixed before the clock tree, with the flops on the core clock
  and every input on the group's tie; 357 cells in the cluster, 986 in A and
  901 in B. The floorplan document derives the mix and the spacing, and
  each level's place list is in the hand-off.
- ``sc_local_hist`` gives each variable one driver (IEEE 1800-2017, section
  9.2.2.2); the netlist is unchanged and proved equal.
- The request generator of the testbench no longer depends on a null test
  that the simulator drops (case in ``tests/cases/verilator_null``); both
  simulators run the same traffic, and a directed run catches the mutant
  that the old random sequence caught by chance.
- The ECO stage's hold repair pads only ends under its margin, and the stage
  stops when it would add more than 300 hold cells; the runaway of 4,308
  cells is traced in ``runs/spares_eco.rst``.
- The hand-off adds a scan description per chain, the spare lists, clock
  insertion delay and skew, power and IR figures with their runs, and a
  check of every timing-model arc against the layout.
- The documents take their size figures from the README's targets.

What stays open
---------------

- ``groute_overflow:sc_cluster`` and ``groute_overflow:sc_top`` in
  ``signoff/pending``: global routing ends with one track of overflow on
  6 (cluster), 21 (A) and 23 (B) gcell edges, most by one track; detailed
  routing leaves no violation. The release bars accepted these rows, which
  name no sign-off check.
- The weaknesses listed in the README: the spare reach set from an
  uncalibrated model, no scripted metal-only change, the timing models'
  reset-pin arcs, mutants that cannot reach a port, the reset bound without
  credit for tree latency, and SRAM figures from typical-only views.

Hand-off
--------

``make handoff`` writes the views under ``build/handoff/`` for the cluster
and both outlines, as ``doc/integration.rst`` lists them, with
``SHA256SUMS`` over every file. The sums of this release's hand-off, made in the release clone at
``d15e241`` (the files that name a commit name that one):

.. code-block:: text

   1ef2b5aaa366c3a1ca492e5f0eff4be07f630adcb5fa7b1e2081a1c523d97b68  ./sc_cluster/sc_cluster.gds
   d92878f87b9ffb412c2ca3b61119f20f88a0c5ec0f321723f47c614617c869fe  ./sc_cluster/sc_cluster.lef
   edc3eae60e7d0767575a03145685af841470c5d04cee6525aef282784241b4a0  ./sc_cluster/sc_cluster.sdc
   53d933584f0be8106bf6766ef764e45d8e8b1196180e421e72ff8e7118e75395  ./sc_cluster/sc_cluster.spef
   64a5c74b7b659f3530641eaf77fc665dd34f16d5f82ea8d6fd8b0d77b293f115  ./sc_cluster/sc_cluster.v
   8373f17452ce7cabb5a1c242a4d56734f9812647e4ca39c807de0c4492a2667b  ./sc_cluster/sc_cluster_clocks.txt
   9aef860c8be94950b25d144be84ad81db6d89e7dc3fd885809554711b1be94c4  ./sc_cluster/sc_cluster_fast.lib
   8a99a0a03c0fc39d150a97fe3315189050aeb3e47cc5f3abbddc08e82e42f7ae  ./sc_cluster/sc_cluster_scan.txt
   3cac4fd9600bf87b601e9816af7f5537186f17d1f93f1f41501dfed1a8128d54  ./sc_cluster/sc_cluster_signoff.txt
   08bbc6f4d9d5ce8170267ca7b22b7d0348c4c806fa3b3c8912230b9727a9bc1e  ./sc_cluster/sc_cluster_slow.lib
   a7743bee116e06ccf79e34b98d326be21ac6778faad8e41869007ec7e545b59b  ./sc_cluster/sc_cluster_spares.csv
   8421feadc5bd25f3db68269b71959b29a495313cbf1dd8dd4a149c95b1388b54  ./sc_cluster/sc_cluster_typical.lib
   00f1694b5a23cca0210ecd1f66d2eca5f90ae1262410acbf28ae6d1bebec327b  ./sc_top.pins
   415f45d5a64016d7fd01071b4ae025bb4c441fe5506b739682b7fdd1b8045686  ./sc_top_a/sc_top.gds
   c54b0e397cefc786f3ec3bee726c20f323a52009c16bb8185889a4ff9fa51de0  ./sc_top_a/sc_top.lef
   b15282186d8db18ac145b63f60aa789c7973eb8edb0bc5b353e73efc15e9ef9a  ./sc_top_a/sc_top.sdc
   7e57660b7e43d34436a39f4dbc8d31b774fdca23a111a44517c68886986edc14  ./sc_top_a/sc_top.spef
   4bb5a628916e775d357729cced0156f106ddabd5483f7ff25060152e4e7a3b99  ./sc_top_a/sc_top.v
   918dd46dac02d4b75e3f2cb10371fbacdfd588fb1e74ed1fb1b9935afeea29f3  ./sc_top_a/sc_top_clocks.txt
   7b1b32104d4888c6e0a052e5ee797b8481ec39deb5d340757eed5c6199da7eef  ./sc_top_a/sc_top_fast.lib
   4a93747bc14d83eaff3daeeb7ef36394eb59d3b0d8d6d8970e6383857da68abd  ./sc_top_a/sc_top_scan.txt
   f386cb7712b9a58f55f3734a4bd31983a07161d3bec9f8d82236b616e3eea36c  ./sc_top_a/sc_top_signoff.txt
   5ae24546e515942c9c6b01ec5197fced368ac1d3f0dd3bfed19bc382e566cff4  ./sc_top_a/sc_top_slow.lib
   db21828447225fc3ae8908b052cd0aacc20a183a6d506150caeda7dafaa417eb  ./sc_top_a/sc_top_spares.csv
   d6b56edefe467111a881874b5bac2b2b1567da0e5ecb5f167bc03afb154b1072  ./sc_top_a/sc_top_typical.lib
   d53de301ea7360432a5f030f1e6c56e1065db98c8836b07e93dca82646e03839  ./sc_top_b/sc_top.gds
   e9959a606e12db3da17868395a122441a310a74e3734e732bf01aad38e2cdcb2  ./sc_top_b/sc_top.lef
   2d5186ea718b804e998f0e89055d9d780afa31f69b74d74af7e3b9339f43fe63  ./sc_top_b/sc_top.sdc
   ecda2994f54893c21a166ffa25e5719a68dd4fbcd579ada3ca7d4cf36ba9c32f  ./sc_top_b/sc_top.spef
   9c9cbb5e917c4f55314973e81515a0cec87e9df01b71d01284f266167ad5e590  ./sc_top_b/sc_top.v
   67265fa98582f5c08deb51eac5247bfbd18a2b6b65f6e2d4c0333f9a337de61f  ./sc_top_b/sc_top_clocks.txt
   4f1ac996ae3fc104bcd6f2f025a481e8bf556b5f8430102fbc54a1b1d9018349  ./sc_top_b/sc_top_fast.lib
   9c79cd510557f833ebfc9859da41767d7e507d906d590fe5195084db993d2e1e  ./sc_top_b/sc_top_scan.txt
   88f99cfb42c8524464376e7a2ad7d970fd58ed0db5de114edbdea2b9db7c34c5  ./sc_top_b/sc_top_signoff.txt
   9e5fbb22df8dd967a9a0f6ba430fd8b45ba61ef83c967fa5364ad53951cbbb8d  ./sc_top_b/sc_top_slow.lib
   b0c64f6639b26d86ea29dcae6f75f9faabc7f4583063169bd615feb33b7519f7  ./sc_top_b/sc_top_spares.csv
   91c4c8b5b4e35c92ec2c6d4c2f52c5d93e074922406a36234c7894a09cfbf3db  ./sc_top_b/sc_top_typical.lib
