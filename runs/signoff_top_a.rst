sc_top outline A at 80 inputs: whole sign-off run
=================================================

The routed outline A (256.284 x 462.336 um, four cluster views and ten
SRAMs, ECO stage applied) went through a whole sign-off run at commit
``10ac1d4``, after the cluster's own run had passed on the same cluster layout at that commit.
The layouts were rebuilt by ``make`` at 8 threads and match those of the
run before (commit ``c8a270a``, with ``--record``) in every figure of the
flow's final report. This run compared ``record`` against
``runs/signoff.csv`` and passed every check. Its
mutants draw caught 30 of 30 over all modules and 18 of 20 in control
logic: sign-off's analysis did not set mutant 93 aside this time
(``doc/verification.rst``).

Report lines (``signoff run signoff/sc_top.toml``)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 35 s
    PASS  size         2 of 2 items passed, 40 s
    PASS  structure    6 of 6 items passed, 42 s
    PASS  design       14 of 14 items passed, 49 s
    PASS  crossings    6 of 6 items passed, 128 s
    PASS  equiv        6 of 6 items passed, 151 s
    PASS  bench        13 of 13 items passed, 152 s
    PASS  coverage     3 of 3 items passed, 174 s
    PASS  grid         7 of 7 items passed, 201 s
    PASS  parasitics   3 of 3 items passed, 415 s
    PASS  electrical   13 of 13 items passed, 415 s
    PASS  slack        45 of 45 items passed, 422 s
    PASS  corners      11 of 11 items passed, 424 s
    PASS  macros       15 of 15 items passed, 524 s
    PASS  gatesim      18 of 18 items passed, 554 s
    PASS  rtl          7 of 7 items passed, 712 s
    PASS  power        4 of 4 items passed, 784 s
    PASS  lvs          7 of 7 items passed, 813 s
    PASS  routing      6 of 6 items passed, 926 s
    PASS  ir           2 of 2 items passed, 1165 s
    PASS  mutants      2 of 2 items passed, 1270 s
    PASS  exceptions   3 of 3 items passed, 1552 s
    PASS  clocks       16 of 16 items passed, 1552 s
    PASS  constrained  19 of 19 items passed, 1552 s
    PASS  sdc          21 of 21 items passed, 1552 s
    PASS  drc          3 of 3 items passed, 2425 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sc_top-a: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Figures: setup slack +70.3 ps, hold slack +17.3 ps, clock
latency 307 ps and skew 38 ps at SS (the top's own registers),
power 282.8 mW on the workload, static drop 1.34% against the top's
1.5%, cell area 8235 um2.
