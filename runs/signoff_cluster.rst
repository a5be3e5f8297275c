sc_cluster at 80 inputs: whole sign-off pass
============================================

The cluster's final layout at ``PERC_INPUTS`` 80 (186.516 x 105.6 um, 23,051
placed cells, eleven SRAMs, SLVT clock tree, ECO stage applied) was taken
through a whole sign-off run at commit ``10ac1d4``, built by ``make`` at 8
threads. The layout is the one of the run before it (commit ``739406d``,
with ``--record``), rebuilt from the committed flow with the same DEF. This
run compared ``record`` against ``runs/signoff.csv`` and passed every
check.

The bench now also drives a fifth cluster at its own ports in
``core_resets`` (``doc/verification.rst``). The case passed ``bench`` and
``gatesim`` (synthesized and routed netlist, three random starts and all
ones), and the mutants draw caught 30 of 30 over all modules and 18 of 20 in
control logic (15 of 20 before). The survivors, 100 and 108, are the
weights' read enable and cannot change a port.

An earlier run on this layout, from a work tree whose version of that case
drove the cluster's pins just after the rising edge, failed ``gatesim`` in
``core_resets``: the routed netlist took the pins a cycle after the RTL and
the model did.

Report lines (``signoff run signoff/sc_cluster.toml``)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 14 s
    PASS  grid         7 of 7 items passed, 15 s
    PASS  macros       11 of 11 items passed, 29 s
    PASS  size         2 of 2 items passed, 31 s
    PASS  structure    7 of 7 items passed, 36 s
    PASS  design       14 of 14 items passed, 37 s
    PASS  parasitics   3 of 3 items passed, 66 s
    PASS  equiv        6 of 6 items passed, 67 s
    PASS  crossings    2 of 2 items passed, 67 s
    PASS  electrical   13 of 13 items passed, 68 s
    PASS  slack        36 of 36 items passed, 69 s
    PASS  corners      11 of 11 items passed, 70 s
    PASS  routing      6 of 6 items passed, 92 s
    PASS  lvs          7 of 7 items passed, 100 s
    PASS  clocks       10 of 10 items passed, 128 s
    PASS  constrained  19 of 19 items passed, 129 s
    PASS  exceptions   3 of 3 items passed, 129 s
    PASS  sdc          20 of 20 items passed, 129 s
    PASS  rtl          6 of 6 items passed, 145 s
    PASS  bench        12 of 12 items passed, 197 s
    PASS  coverage     3 of 3 items passed, 216 s
    PASS  drc          3 of 3 items passed, 238 s
    PASS  mutants      2 of 2 items passed, 248 s
    PASS  power        3 of 3 items passed, 248 s
    PASS  ir           2 of 2 items passed, 268 s
    PASS  gatesim      18 of 18 items passed, 308 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sc_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures: setup slack +26.3 ps, hold slack +13.3 ps (fast corner), clock
latency 195 ps and skew 27 ps at SS, power 55.1 mW on the workload (50.0 mW of
it in the SRAMs), static drop 0.58% against the cluster's 1.0%.

.. list-table::
   :header-rows: 1

   * - Figure
     - 64 inputs (last release)
     - 80 inputs
   * - Outline (um)
     - 173.88 x 99.36
     - 186.516 x 105.6
   * - Synthesized cells
     - 16,532
     - 18,997
   * - Setup / hold slack (ps)
     - +38.5 / +15.5
     - +26.3 / +13.3
   * - Clock latency / skew at SS (ps)
     - 302 / 26
     - 195 / 27
   * - Power (mW)
     - 50.2
     - 55.1
   * - Static drop
     - 0.53%
     - 0.58%
