Integration notes
=================

These notes are for placing ``sc_top`` in the core. The ports, their timing
and every event at them are in the interface document.

Views
-----

``make handoff`` collects the views under ``build/handoff/``: for each outline
of ``sc_top`` and for ``sc_cluster`` once, the GDS, the LEF abstract, Liberty
for the slow and the fast corner, the netlist, the SPEF and the SDC, plus the
pin order file. Each Liberty view is written in a session with only its own
corner loaded, from the SDC without a driving cell on the clock port, so the
fast view carries the fast clock-to-output delays.

Outlines
--------

Outline A is the base; outline B is the same block with the east strip (8% of
A's width) removed for the op cache. Both come from the same RTL and the same
netlist of the top. West, north and south pins are at the same places in both;
the ring pins on the east edge move with the edge and keep their order. The
clusters are the same hardened view in both.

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
