sc_top outline B with spare cells: whole sign-off pass
======================================================

Outline B's release layout (235.764 x 462.336 um, 58,967 placed cells of
the top's own, 901 of them spare cells in 53 groups) was taken through a
whole sign-off run with ``--record`` at commit ``20c7330``.

Two earlier layouts of B failed ``electrical`` on the ring inputs, which in
B drive about 190 um of wire across the blocked middle channel from their
pins to the band: 322.6 ps of slew at SS against 320 on the default layers,
and 494.5 ps with the nets held to M5 to M7, which lengthened them to
47 fF. With double spacing on these nets the worst one fell to 238 ps in
the flow's own extraction, and the run passed.

The run was made in a second clone of the repository with no copy of the
locked limits beside it, so ``lock`` did not apply there; the release run
passed it.

Report lines (``signoff run signoff/sc_top.toml -D outline=b --record``)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 26 s
    PASS  size         2 of 2 items passed, 41 s
    PASS  design       14 of 14 items passed, 41 s
    PASS  structure    6 of 6 items passed, 52 s
    PASS  grid         7 of 7 items passed, 71 s
    PASS  crossings    6 of 6 items passed, 164 s
    PASS  equiv        6 of 6 items passed, 178 s
    PASS  bench        14 of 14 items passed, 234 s
    PASS  electrical   13 of 13 items passed, 381 s
    PASS  parasitics   3 of 3 items passed, 385 s
    PASS  coverage     3 of 3 items passed, 386 s
    PASS  slack        45 of 45 items passed, 390 s
    PASS  corners      11 of 11 items passed, 393 s
    PASS  macros       15 of 15 items passed, 458 s
    PASS  gatesim      20 of 20 items passed, 555 s
    PASS  routing      6 of 6 items passed, 638 s
    PASS  lvs          7 of 7 items passed, 733 s
    PASS  rtl          7 of 7 items passed, 781 s
    PASS  power        4 of 4 items passed, 901 s
    PASS  ir           2 of 2 items passed, 1090 s
    PASS  exceptions   3 of 3 items passed, 1448 s
    PASS  clocks       16 of 16 items passed, 1448 s
    PASS  constrained  19 of 19 items passed, 1448 s
    PASS  sdc          21 of 21 items passed, 1449 s
    PASS  mutants      2 of 2 items passed, 2071 s
    PASS  drc          3 of 3 items passed, 2267 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sc_top-b: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
