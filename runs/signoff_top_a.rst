sc_top outline A at 80 inputs: whole sign-off run
=================================================

The routed outline A (256.284 x 462.336 um, four cluster views and ten
SRAMs, ECO stage applied) went through a whole sign-off run with ``--record``
at commit ``c8a270a``, after the cluster's own run had passed on the same
cluster layout. The run renewed outline A's rows of
``runs/signoff.csv``, so ``record`` was not compared in it.

Report lines (``signoff run signoff/sc_top.toml --record``)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 38 s
    PASS  size         2 of 2 items passed, 44 s
    PASS  structure    6 of 6 items passed, 57 s
    PASS  design       14 of 14 items passed, 59 s
    PASS  grid         7 of 7 items passed, 162 s
    PASS  crossings    6 of 6 items passed, 196 s
    PASS  equiv        6 of 6 items passed, 273 s
    PASS  bench        13 of 13 items passed, 278 s
    PASS  coverage     3 of 3 items passed, 329 s
    PASS  macros       15 of 15 items passed, 366 s
    PASS  electrical   13 of 13 items passed, 459 s
    PASS  parasitics   3 of 3 items passed, 461 s
    PASS  slack        45 of 45 items passed, 466 s
    PASS  corners      11 of 11 items passed, 471 s
    PASS  gatesim      18 of 18 items passed, 708 s
    PASS  rtl          7 of 7 items passed, 826 s
    PASS  lvs          7 of 7 items passed, 878 s
    PASS  power        4 of 4 items passed, 938 s
    PASS  routing      6 of 6 items passed, 1140 s
    PASS  ir           2 of 2 items passed, 1339 s
    PASS  exceptions   3 of 3 items passed, 1776 s
    PASS  constrained  19 of 19 items passed, 1776 s
    PASS  clocks       16 of 16 items passed, 1777 s
    PASS  sdc          21 of 21 items passed, 1777 s
    PASS  mutants      2 of 2 items passed, 1834 s
    PASS  drc          3 of 3 items passed, 2600 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sc_top-a: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures: setup slack +70.3 ps, hold slack +17.3 ps, clock
latency 307 ps and skew 38 ps at SS (the top's own registers),
power 282.8 mW on the workload, static drop 1.34% against the top's
1.5%, cell area 8235 um2.
