sc_top outline A with spare cells: whole sign-off pass
======================================================

Outline A's release layout (256.284 x 462.336 um, 60,760 placed cells of
the top's own, 986 of them spare cells in 58 groups, four clusters) was
taken through a whole sign-off run with ``--record`` at commit ``20c7330``,
after the cluster's run on its GDS.

A run of an earlier layout of A, whose ECO stage had padded hold to 20 ps,
failed ``slack``: setup -11.1 ps at SS on a path of long wires in
``u_local_hist`` (the stage's own figure was +16.6 ps), and -140 ps in the
shift mode on a bound from ``rst_n``. With the hold margin at 10 ps the
stage added no hold cell and the run passed.

The run was made in a second clone of the repository with no copy of the
locked limits beside it, so ``lock`` did not apply there; the release run
passed it.

Report lines (``signoff run signoff/sc_top.toml --record``)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 28 s
    PASS  size         2 of 2 items passed, 33 s
    PASS  structure    6 of 6 items passed, 46 s
    PASS  design       14 of 14 items passed, 49 s
    PASS  grid         7 of 7 items passed, 129 s
    PASS  crossings    6 of 6 items passed, 166 s
    PASS  equiv        6 of 6 items passed, 225 s
    PASS  bench        14 of 14 items passed, 263 s
    PASS  parasitics   3 of 3 items passed, 379 s
    PASS  electrical   13 of 13 items passed, 379 s
    PASS  coverage     3 of 3 items passed, 384 s
    PASS  slack        45 of 45 items passed, 384 s
    PASS  corners      11 of 11 items passed, 386 s
    PASS  macros       15 of 15 items passed, 464 s
    PASS  gatesim      20 of 20 items passed, 477 s
    PASS  rtl          7 of 7 items passed, 720 s
    PASS  lvs          7 of 7 items passed, 769 s
    PASS  power        4 of 4 items passed, 840 s
    PASS  routing      6 of 6 items passed, 978 s
    PASS  ir           2 of 2 items passed, 1145 s
    PASS  exceptions   3 of 3 items passed, 1334 s
    PASS  clocks       16 of 16 items passed, 1334 s
    PASS  constrained  19 of 19 items passed, 1335 s
    PASS  sdc          21 of 21 items passed, 1335 s
    PASS  mutants      2 of 2 items passed, 1876 s
    PASS  drc          3 of 3 items passed, 2308 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sc_top-a: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
