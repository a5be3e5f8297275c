sc_top: clock tree
==================

The top clocks about 10,200 registers in the band, the ten band SRAMs and
the four clusters. A cluster's view gives its own tree as an insertion delay
of 328 to 343 ps at the slow corner and 182 to 190 ps at the fast one
(``max_clock_tree_path``), and the tree builder balances the cluster pins
against the registers with it. The top's registers can therefore come no
earlier than the way to the farthest cluster pin plus about 330 ps. Since
every port budget counts from the mean register arrival, and ``rst_n`` is
bound by one cycle less that arrival, the tree was built for the least
latency rather than for skew alone.

The tree is built as follows:

- The core clock enters at y = 209 um on the west edge, level with the
  middle channel. The cluster clock pins lie 160 to 175 um north and south
  of it.
- The SRAMs' clock pins are taken off before the tree and each is hung on
  the register tree by a BUFx12 of its own after it, as in the cluster.
- Clock buffers are SLVT (BUFx12, BUFx8, BUFx4), estimated on M5, and nets
  above the leaves are routed on M6 and M7.
- The flow SDC is read again after the tree, with ``::clock_tree_built``
  set, and setup and hold are repaired on it.

With the clock at the south end of the edge and RVT buffers, the tree put
the registers at 602 ps, and ``rst_n`` missed by 127 ps at the tree. Once
routed globally, the top levels of the tree were single BUFx12 cells driving
330 to 480 um of trunk, at 100 to 135 ps a stage, and the registers came at
650 to 690 ps. Cutting the trunk every 60 um (``CTS_BUF_DISTANCE``) added
levels and made the tree later still. SLVT buffers with the trunks on M6 and
M7 brought the estimate to 430 ps and the global routes to 525 ps.

.. list-table::
   :header-rows: 1

   * - Outline A, slow corner (earlier netlist up to the last two rows)
     - Register latency at the tree / global route (ps)
     - WNS at the tree / global route (ps)
   * - Clock at y = 96 um, RVT buffers, trunks on M4 to M7
     - 602 / -
     - -126.7 / -
   * - Clock at y = 209 um
     - 535 / -
     - -118.6 / -
   * - and long scan nets and ``rst_n`` on M5 to M7
     - 544 / 674
     - -53.6 / -216.3
   * - and the repairs against crosstalk off
     - 525 / 649
     - -31.8 / -118.8
   * - and ``CTS_BUF_DISTANCE`` 60 um
     - 615 / 693
     - -12.2 / -95.7
   * - SLVT clock buffers, trunks on M6 and M7, no buffer distance
     - 430 / 525
     - -32.2 / -58.6
   * - the same on the netlist with the local-history change
     - 435 / 458
     - -35.1 / -68.4
   * - and a fifth of M3, M5 and M7 in reserve
     - 429 / 517
     - -50.1 / -28.8
   * - and M7 supply straps at twice the density
     - 459 / 498
     - +26.8 / +26.1
   * - and port buffers kept, scan pins at 50 ps
     - 429 / 445
     - +18.0 / +39.6
   * - and 10% of each slew limit in hand
     - 474 / 506
     - +16.9 / +20.3
   * - and rows for the ring pins' buffers in A's strip (final)
     - 409 / 436
     - +28.9 / +30.4

On the final layouts, extracted, the registers arrive at 389 to 439 ps in
A and 478 to 495 ps in B (slow corner). The clusters' own registers, at
their pin's arrival plus the view's insertion delay, land 37 to 45 ps after
the registers' mean in A and 27 to 42 ps ahead of it in B. At the fast
corner they land within 5 ps of the mean in A and 38 to 49 ps ahead in B,
because a cluster's insertion delay shrinks to 55% there and the top's tree
only to 62 to 63%. Registers on port paths stay within 10.8 ps of their
clock's mean, against sign-off's 47.6 ps.

Not checked: a tree with its own spine for the cluster pins, and the
clusters' balance at the fast corner against hold at sign-off.
