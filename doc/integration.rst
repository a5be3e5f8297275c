Integration notes
=================

These notes are for placing ``sc_top`` in the core. The ports, their timing
and every event at them are in the interface document.

Views
-----

``make handoff`` collects the views under ``build/handoff/``, in one folder
for each level (``sc_cluster``, ``sc_top_a`` and ``sc_top_b``), with the pin
order beside them and a ``SHA256SUMS`` file over every file. ``NAME`` is
``sc_cluster`` or ``sc_top``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Corner and mode
   * - Layout
     - ``NAME.gds``
     - none
   * - Abstract
     - ``NAME.lef`` (pins, obstructions, supply pins)
     - none
   * - Timing model
     - ``NAME_slow.lib``, ``NAME_typical.lib``, ``NAME_fast.lib``
     - SS 0.63 V 100 C, TT, FF; written with the flow's constraints, in
       which ``scan_en`` and ``test_mode`` are free, so the scan pins carry
       arcs too
   * - Netlist
     - ``NAME.v``, the routed netlist with the scan chains
     - none
   * - Parasitics
     - ``NAME.spef``, extracted from the final layout
     - one extraction corner
   * - Constraints
     - ``NAME.sdc``, the flow's constraints of the final layout
     - functional clocks, ``scan_en`` free
   * - Scan chains
     - ``NAME_scan.txt``: ports, clock, length and polarity of each chain,
       and its registers in shift order
     - shift
   * - Spare cells
     - ``NAME_spares.csv``: instance, cell, placement (x, y in um),
       orientation and use (``free`` or the change's gate) of every spare
       cell
     - none
   * - Clock tree
     - ``NAME_clocks.txt``: insertion delay and skew of each clock
     - SS and FF, functional and shift
   * - Power and IR drop
     - ``NAME_signoff.txt``: power on the sign-off workload and the static
       drop of each rail
     - as the sign-off run (power at TT, functional, ``test=workload``)
   * - Metal-only change (tops)
     - ``NAME_change.eco``, the change file; ``NAME_change_report.txt``,
       the stage's spares and changed paths; ``NAME_frozen.txt``,
       sign-off's comparison with the release 1.0 layout
     - SS and FF
   * - Release
     - ``RELEASE``: the release of the level's layout (the cluster's is
       release 3.0's, unchanged in 3.1)
     - none
   * - Pin order
     - ``sc_top.pins``: each port's edge, layer and offset from the
       south-west corner along its edge
     - none

Each generated file says in its first lines what it was made from. The
clock figures of the tops come from the flat clock reports (``make
clock-report-top_a``), with the clusters as routed netlists, and give the
arrival of each clock by register group. Those of the cluster come from its
final stage report. The power and IR figures come from the whole sign-off
run of each level (``build/signoff/sc_cluster``, ``sc_top-a`` and
``sc_top-b``; ``signoff_run_cluster=FOLDER`` and the like name another). A
sign-off report does not record its commit, so ``make handoff`` takes the
figures only when the run read the hand-off's GDS, by the hash in the
report, and names the report, its hash and the commit of the hand-off.

Each Liberty view is written in a session with only its own corner loaded,
from the SDC without a driving cell on the clock port, so the fast view
carries the fast clock-to-output delays. The fakeram SRAMs have a typical
view only, so the timing models of every corner rest on it for their SRAM
paths and are estimates there. The top's views contain the clusters as their
own views, so a path inside a cluster appears only through the cluster's
Liberty model.

Timing models
-------------

The clock-to-output delays and clock tree paths of the models carry no
on-chip variation, so the core must apply to them the derates of the block's
SDC (cell delays 1.05 late and 0.95 early). The setup and hold arcs contain
the block's derated paths already, and derates on cell delays leave them
alone.

``make check-models`` compares every arc of each model with static timing
of the routed layout and its SPEF, at each corner. Two sessions read the
same SDC, with the views' driver (``BUFx2_ASAP7_75t_R``) on every input but
the clocks and 5 fF on every output: one times the layout, the other the
model alone in a wrapper. Every port then gets a delay of zero at the clock
of its arcs. The arcs are compared as follows:

.. list-table::
   :header-rows: 1

   * - Arc
     - Compared by
   * - Setup and hold of an input
     - worst slack from each edge of the port to the arc's clock
   * - Clock to output, late and early
     - arrival and transition at the port, each edge
   * - Shortest period of a clock pin
     - shortest period of the register-to-register paths
   * - Pulse width of a clock pin
     - largest width a sink needs, moved to the pin by what the tree takes
       off the pulse
   * - Clock tree path, shortest and longest
     - earliest and latest arrival at the sinks without derates, a
       cluster's own tree added at its pin

An arc passes within 2% of the core period (18.18 ps at 909 ps). A missing file, an
arc or table the check cannot read and a port of the model that the layout
lacks all fail. Three kinds of difference are known:

- The setup arcs of ``rst_n`` and ``ring_rst_n`` in ``sc_top`` are
  optimistic by up to the latency of the capturing clock (up to 302 ps at
  SS). The SDC bounds these pins by one core period (``set_max_delay
  $core_period -ignore_clock_latency``, 909 ps), which the layout's timing applies, while a setup
  arc counts the clock latency as margin. The check lists them with this
  cause and fails if one is negative or larger than that latency. The core
  must time these pins to the same bound rather than to the model's arcs.
- The pulse width arcs of the clock pins are pessimistic by the clock
  tree's reconvergence credit, which the model leaves out. The check lists
  such a difference past the limit with this cause and fails if the model
  is optimistic or the difference exceeds the clock's latency. An earlier
  layout of outline B showed 28.2 ps at SS; the release layouts stay under
  the limit.
- In outline B each ring input drives about 190 um of wire to its buffer,
  and the model lumps that wire at the pin (22 to 25 fF), which loads the
  port's driver more than the shielded wire of the layout does, so the
  model's data arrives late: setup arcs are pessimistic and hold arcs
  optimistic. In the 1.2 layout of B the hold arc of ``ring_in_data[13]`` at
  SS reads 68.75 ps of slack in the model and 48.20 ps in the layout, 20.55
  ps apart against the 19.04 ps limit of that release (2% of 952 ps). The check lists such a difference for
  a pin over 10 fF when the model errs that way by at most twice the limit
  and, for hold, the layout's own slack is positive. Integration should read
  a hold margin on these inputs as up to 38 ps smaller than the model
  gives.

The worst differences other than these, on the release layouts
(``runs/release_1_0.rst``):

.. list-table::
   :header-rows: 1

   * - Level
     - SS
     - TT
     - FF
   * - ``sc_cluster``
     - 17.80 ps, ``clk`` high pulse width
     - 13.42 ps, ``clk`` high pulse width
     - 11.12 ps, ``clk`` high pulse width
   * - ``sc_top`` A
     - 12.90 ps, ``clk`` low pulse width
     - 9.88 ps, ``ring_clk`` low pulse width
     - 8.52 ps, ``ring_clk`` low pulse width
   * - ``sc_top`` B
     - 17.98 ps, setup of ``ring_in_data[4]`` (fall)
     - 18.52 ps, setup of ``ring_in_data[24]`` (fall)
     - 14.78 ps, setup of ``ring_in_data[24]`` (fall)

Each level and corner leaves ``models.rpt`` in ``build/checks/models/``
with every arc's difference, the model's and the layout's value, and the
line of the arc in the Liberty file. ``make check-models-case`` moves the
setup of ``a_enable[3]`` in the cluster's slow model by 5% of the period and
passes only when the check fails on that arc alone.

Outlines
--------

Outline A (248.076 x 462.336 um) is the base; outline B (228.204 x 462.336 um)
is the same block with the east strip (8% of A's width) removed for the op
cache. Both come from the same RTL and the same netlist of the top, and hold
the same hardened cluster view. West, north and south pins are at the same
places in both, and the ring pins on the east edge move with the edge and keep
their order and their y, as ``flow/sc_top.pins`` gives them. ``make
check-pins`` compares the two final layouts and the file. The two layouts
differ inside: placement, buffering and the clock tree are built for each.

Release 2.0 narrows both outlines with the cluster, whose outline went from
186.516 to 178.956 um at the same 105.6 um height to reach 62% utilization.
For the chip this changes:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2
     - Release 2.0
   * - Outline A (um)
     - 256.284 x 462.336
     - 248.076 x 462.336
   * - Outline B (um)
     - 235.764 x 462.336
     - 228.204 x 462.336
   * - ``sc_cluster`` (um)
     - 186.516 x 105.6
     - 178.956 x 105.6
   * - Ring pins on the east edge
     - x = 256.284 (A), 235.764 (B)
     - x = 248.076 (A), 228.204 (B), each pin at its 1.2 height, layer and
       shape

What does not change: the height, every west, north and south pin (place,
layer and shape), the east pins' heights and order, the cluster's 332 pins
(place, layer and shape, all on its west edge), the routing layers, the
supply pins' layers, the ports' timing budgets, the clocks and the
function. The core moves its ring wires by 8.208 um in A and 7.56 um in B
to meet the east edge. ``make check-abstract-pins`` now compares every
abstract with the place lists of release 2.0 (``flow/sc_top.pin_places``,
``flow/sc_cluster.pin_places``) and fails on any difference.

Release 3.0 is the 1.10 GHz grade of the same block. For the chip this
changes:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.0
     - Release 3.0
   * - ``clk`` at SS
     - 952 ps (1.05 GHz)
     - 909 ps (1.10 GHz); the layouts meet 952 ps as well
   * - Timing models
     - written at 952 ps
     - written again from the 3.0 layouts; every arc checked by ``make
       check-models`` within 2% of 909 ps
   * - Clock latency of ``sc_top`` at SS (mean at its registers)
     - 329 ps (A), 482 ps (B)
     - 420 ps (A), 598 ps (B): the top balances to the cluster's longest
       clock path, which the partial-sum registers' later clock lengthened
   * - Power at TT on the sign-off workload
     - release 2.0's figures
     - up with the clock rate; the release notes give both

What does not change: the outlines, every pin (place, layer and shape, now
checked against release 2.0's place lists), the supply pins, the routing
layers, the port budgets in picoseconds (inputs 380, 420 and 520 ps,
outputs 430 ps, ring 4 ns, shift 3 ns), the ring clock, the uncertainties
and derates, and the function. A core that still runs at 952 ps can take
release 3.0 unchanged.

Release 3.1 changes how the top's registers load when a reset pin falls,
and nothing that the interface defines. For the chip:

- ``ring_out_ack`` and ``ring_out_data`` leave through one gate after their
  flops (an OR and a 2:1 mux on a flop that holds the served-or-refused
  decision), within the ring outputs' 4 ns budget; the other ring outputs
  leave their flops directly.
- The core takes an image, and sends a status word, one core cycle later
  than release 3.0 did, within the interface's bounds.
- The timing models and every other view of ``sc_top`` are written again
  from the 3.1 layouts; the cluster's views are release 3.0's. The top's
  registers arrive at 366 ps (A) and 429 ps (B) on average at SS.

Release 3.2 adds one flop to the ring stop, and one ring cycle to the age
of ``STATUS``, whose bound in the interface is now 9 ring cycles plus 5
core cycles (8 plus 4 before). A core reset no longer changes ``STATUS``.
The timing models and every other view of ``sc_top`` are written again
from the 3.2 layouts; the cluster's views are release 3.0's.

Clocks and resets
-----------------

``clk`` (909 ps) and ``ring_clk`` (8 ns) are asynchronous to each other. The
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
inverted output, so each register passes its bit on inverted and some
chains invert. The scan description of each level (``NAME_scan.txt``) gives
a header line for each chain and then its registers from ``scan_in`` on:

.. code-block:: text

   chain 4 scan_in scan_in[4] scan_out scan_out[4] clock clk length 310 scan_out true
   1 true u_cluster0/s2_local[21]$_DFF_P_ SDFHx1_ASAP7_75t_R
   2 inverted u_cluster0/s2_local[23]$_DFF_P_ SDFHx1_ASAP7_75t_R

A register marked ``true`` holds the bit that was applied at ``scan_in``
when it was shifted in, and one marked ``inverted`` holds its complement, so
a pattern loads a 1 into the second register above by a 0 at ``scan_in``.
After ``length`` shifts the bit applied at ``scan_in`` appears at
``scan_out`` as the header's last word says. Spare registers (instances
named ``spare_*``) are in no chain while their inputs are on their tie.

Spare cells
-----------

Each level carries sites of spare gates and flops for changes made in metal
alone. A site holds two groups of nine cells, each on a tie cell of its own,
and every register lies within 18 um of a free spare of each kind
(``NAME_spares.csv`` gives each cell's lower-left corner, orientation and
use; the floorplan document gives the mix and the reach). Release 1.2 itself
carries no such change: every level is built whole from the RTL. Release 1.1
made its bucket change so, on the 1.0 layouts, and stays buildable from its
commit (``runs/release_1_1.rst``).

A later change keeps the frozen RTL and scripts as they are, so that make
still rebuilds the base layout, and is named in the Makefile by a few
variables and an entry in ``CHANGES``:

.. list-table::
   :header-rows: 1

   * - Variable
     - Content
   * - ``NAME_base``
     - the level whose final database the change starts from (``top_a``,
       ``top_b``, or an earlier change)
   * - ``NAME_patch``
     - the RTL change and, where behaviour changes, the testbench model and
       runs, as a patch from the repository's root (``eco/NAME.patch``)
   * - ``NAME_eco``
     - the gate-level change file, written by hand (``eco/NAME.eco``)
   * - ``NAME_signoff``
     - the change's own sign-off configuration (``signoff/NAME.toml``)
   * - ``NAME_synth_from``
     - optional: the change whose synthesis a second outline takes

make applies the patch to a copy of ``rtl/``, ``tb/``, ``models/`` and
``designs/`` under ``build/NAME/src/`` (a hunk that does not apply exactly
stops it), synthesizes the copy for the equivalence check and sign-off, runs
the metal-only stage on the base's ``final.odb``, and then the flow's final
report and GDS merge.

The change file names each new gate by its kind (``nand2``, ``nor2``,
``inv``, ``aoi22``, ``oai22``, ``mux``, ``xor2``, ``buf``) and the nets on its
inputs, given as a register's output, another new gate or the net on a named
pin. A ``move`` line cuts the load pins of a register or gate whose fan-out
reaches only the registers of a pattern, followed through buffers and
inverters, and puts each on the new gate of its polarity. Patterns are
written with names as the RTL gives them (``u_combine.bucket[0]*``). A gate
that no pin needs in a layout is left out there, and scan inputs never move.
A pin that feeds the pattern's registers and others stops the stage unless
the file copies its gate. There is no kind for a flop yet.

The stage (``flow/metal_eco.tcl``) chooses a spare for each gate, from the
loads back, by its longest leg to any cell the gate joins. The reach is
20 um, the detour that costs a tenth of the period by the routed detours of
the floorplan document. A spare farther away stands only if its paths keep
50 ps on placement wires. The stage then takes dont_touch off the chosen
cells alone, connects the spares, routes every net that gained or lost a pin
again, with antennas cured in metal, and extracts. There is no placement,
sizing, buffering, repair or fill step, and the clock tree and ties stay. It
stops on a spare beyond the reach without the slack for it, a gate or net
name that the start already holds (a second run of the change), global-route
overflow, a router or antenna violation, less than 27 ps of setup at SS or
3 ps of hold at FF on a changed path, and any cell added, removed, resized or
moved (``make metal-eco-case`` shows each). A failed run's report ends with
the gate table so far and the failing step. The start may carry earlier
changes, and the spare report of a later change reads their change files too
and fails on a wired spare that no file names, a gate on no spare and a spare
that moved.

The change's sign-off configuration includes the same limits file, reads the
design file of the patched copy, and has a ``[frozen]`` table with ``start``
the base's ``final.def``, ``keep`` = ``base_layers``, ``pins``, ``pin_order``,
``outline`` and ``clock_tree``, ``layers`` = V7, M8, V8, M9, V9 and Pad (the
supply layers, which the change leaves as they were), and a reason, with
goals of zero cells added, removed, resized and moved.

.. list-table::
   :header-rows: 1

   * - Target
     - What it makes
   * - ``make NAME``
     - the changed layout, its synthesis, spare report and
       ``build/NAME/change.png``
   * - ``make -f Makefile -f tools/checks.mk equivalence-NAME``
     - the changed layout's stitched netlist against the patched RTL
   * - ``make NAME-signoff``
     - sign-off by the change's own configuration
   * - ``make change-case``
     - the case change of ``tests/cases/metal_change`` on outline A
   * - ``make metal-eco-case``
     - the stage's failing cases (``tests/cases/metal_eco``)

The case change moves the threshold bucket from block bits [7:4] to [11:8].
On the 1.2 layout of outline A it takes six buffers and three inverters,
moves 9 pins and reroutes 31 nets with no violation. Its worst changed path
keeps +126.0 ps of setup and +105.8 ps of hold routed, its layout equals the
patched RTL while the base does not, and ``frozen`` passes. A used spare flop
keeps its clock pin on its clock's tree and must be stitched into a scan
chain by the change.

Power
-----

The supply pins are on M9. The static drop budget is 2.5% per rail, of which
the clusters use 1.0% and the top 1.5%, so the core's grid must add no more
than its own share on top of the 2.5%.
