sc_cluster at 80 inputs: whole sign-off pass
============================================

The cluster's final layout at ``PERC_INPUTS`` 80 (186.516 x 105.6 um, 23,051
placed cells, eleven SRAMs, SLVT clock tree, ECO stage applied) was taken
through a whole sign-off run with ``--record`` at commit ``739406d``, with the
bench that declares its own time precision and checks predictions during a
ring reset. The run renewed the cluster's rows of ``runs/signoff.csv`` (the
figures were unchanged from the run before it on the same layout), so
``record`` was not compared in it. Every other check passed.

A run on the same layout, from a work tree that held an unfinished bench
change (a fifth cluster driven at its own ports), failed ``gatesim`` in the
``core_resets`` test: that case's check of ``partial`` failed on the routed
netlist from random starts. The case was not kept (``doc/verification.rst``).

Report lines (``signoff run signoff/sc_cluster.toml --record``)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 13 s
    PASS  grid         7 of 7 items passed, 17 s
    PASS  size         2 of 2 items passed, 33 s
    PASS  macros       11 of 11 items passed, 35 s
    PASS  design       14 of 14 items passed, 35 s
    PASS  structure    7 of 7 items passed, 37 s
    PASS  crossings    2 of 2 items passed, 64 s
    PASS  equiv        6 of 6 items passed, 78 s
    PASS  parasitics   3 of 3 items passed, 82 s
    PASS  electrical   13 of 13 items passed, 83 s
    PASS  slack        36 of 36 items passed, 83 s
    PASS  corners      11 of 11 items passed, 83 s
    PASS  routing      6 of 6 items passed, 109 s
    PASS  lvs          7 of 7 items passed, 112 s
    PASS  rtl          6 of 6 items passed, 147 s
    PASS  clocks       10 of 10 items passed, 224 s
    PASS  exceptions   3 of 3 items passed, 224 s
    PASS  constrained  19 of 19 items passed, 224 s
    PASS  sdc          20 of 20 items passed, 224 s
    PASS  bench        12 of 12 items passed, 277 s
    PASS  coverage     3 of 3 items passed, 310 s
    PASS  gatesim      18 of 18 items passed, 315 s
    PASS  drc          3 of 3 items passed, 325 s
    PASS  mutants      2 of 2 items passed, 332 s
    PASS  power        3 of 3 items passed, 350 s
    PASS  ir           2 of 2 items passed, 377 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sc_cluster: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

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
