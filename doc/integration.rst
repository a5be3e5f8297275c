Integration notes
=================

These notes are for placing ``sc_top`` in the core. The ports, their timing
and every event at them are in the interface document.

Views
-----

``make handoff`` collects the views under ``build/handoff/``, with a
``SHA256SUMS`` file:

.. list-table::
   :header-rows: 1

   * - View
     - Files, for ``sc_top_a``, ``sc_top_b`` and ``sc_cluster``
     - Corner and mode
   * - Layout
     - ``NAME.gds``
     - none
   * - Abstract
     - ``NAME.lef`` (pins, obstructions, supply pins)
     - none
   * - Timing model
     - ``NAME_slow.lib``, ``NAME_typical.lib``, ``NAME_fast.lib``
     - SS 0.63 V 100 C, TT, FF; functional mode (``scan_en`` and
       ``test_mode`` low)
   * - Netlist
     - ``NAME.v``, the routed netlist with the scan chains
     - none
   * - Parasitics
     - ``NAME.spef``, extracted from the final layout
     - one extraction corner
   * - Constraints
     - ``NAME.sdc``, the flow's constraints of the final layout
     - functional clocks, ``scan_en`` free
   * - Pin order
     - ``sc_top.pins``: each port's edge, layer and offset from the
       south-west corner along its edge
     - none

Each Liberty view is written in a session with only its own corner loaded,
from the SDC without a driving cell on the clock port, so the fast view
carries the fast clock-to-output delays. The fakeram SRAMs have a typical
view only, so the timing models of every corner rest on it for their SRAM
paths and are estimates there. The top's views contain the clusters as their
own views, so a path inside a cluster appears only through the cluster's
Liberty model.

Outlines
--------

Outline A (256.284 x 462.336 um) is the base; outline B (235.764 x 462.336 um)
is the same block with the east strip (8% of A's width) removed for the op
cache. Both come from the same RTL and the same netlist of the top, and hold
the same hardened cluster view. West, north and south pins are at the same
places in both, and the ring pins on the east edge move with the edge and keep
their order and their y, as ``flow/sc_top.pins`` gives them. ``make
check-pins`` compares the two final layouts and the file. The two layouts
differ inside: placement, buffering and the clock tree are built for each.

Clocks and resets
-----------------

``clk`` (952 ps) and ``ring_clk`` (8 ns) are asynchronous to each other. The
core's port budgets count from the mean clock arrival at the block's port
registers, so the core's clock must reach ``clk`` with the latency that the
timing view gives. Both resets are asserted asynchronously and must stay low
for at least 40 ns. ``req_ready`` and ``rslv_ready`` fall in the same cycle as
``rst_n`` and rise again only after the 256-cycle clear and the arrival of the
ring image.

Fetch and the back end
----------------------

Fetch must not offer a request in the two cycles after a flush resolve, and
after a final prediction that moves the first taken slot it must offer only
the corrected path from the eighth cycle after the redirecting request's
acceptance. The back end resolves every surviving block once, in program
order, no earlier than eight cycles after its acceptance, and sends its block
address with the resolve. A held table update keeps ``rslv_ready`` low while
two are outstanding, so the back end must be able to wait.

Test
----

Scan shift runs both clocks at 100 MHz with ``scan_en`` and ``test_mode``
high. Chains 0 to 2 shift on ``clk``, chain 3 on ``ring_clk``, and chains
``4k+4`` to ``4k+7`` run through cluster k. ASAP7's scan flops have only an
inverted output, so some chains invert: the chain traces in
``build/checks/scan/`` give each chain's length and polarity.

Power
-----

The supply pins are on M9. The static drop budget is 2.5% per rail, of which
the clusters use 1.0% and the top 1.5%, so the core's grid must add no more
than its own share on top of the 2.5%.
