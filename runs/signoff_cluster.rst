sc_cluster with spare cells: whole sign-off pass
================================================

The cluster's release layout (186.516 x 105.6 um, 23,487 placed cells of
which 357 are spare cells in 21 groups, eleven SRAMs) was taken through a
whole sign-off run with ``--record`` at commit ``20c7330``, built by
``make`` at 8 threads. The run wrote the cluster's rows of
``runs/signoff.csv``, so ``record`` was not compared here; the release run
on the same layout compared it (``runs/release_1_0.rst``).

Sign-off needed no setting for the spare cells: ``structure``, ``equiv``,
``rtl`` and ``lvs`` passed with the groups' tied inputs, open outputs and
unread flops. Earlier runs of this session that failed on the spares are in
``runs/spares_eco.rst``.

The run was made in a second clone of the repository with no copy of the
locked limits beside it, so ``lock`` did not apply there; the release run
passed it.

Report lines (``signoff run signoff/sc_cluster.toml --record``)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 11 s
    PASS  grid         7 of 7 items passed, 14 s
    PASS  size         2 of 2 items passed, 29 s
    PASS  structure    7 of 7 items passed, 30 s
    PASS  macros       11 of 11 items passed, 34 s
    PASS  crossings    2 of 2 items passed, 55 s
    PASS  equiv        6 of 6 items passed, 61 s
    PASS  design       14 of 14 items passed, 63 s
    PASS  electrical   13 of 13 items passed, 73 s
    PASS  parasitics   3 of 3 items passed, 75 s
    PASS  slack        36 of 36 items passed, 76 s
    PASS  corners      11 of 11 items passed, 78 s
    PASS  lvs          7 of 7 items passed, 118 s
    PASS  routing      6 of 6 items passed, 127 s
    PASS  exceptions   3 of 3 items passed, 201 s
    PASS  clocks       10 of 10 items passed, 201 s
    PASS  constrained  19 of 19 items passed, 201 s
    PASS  sdc          20 of 20 items passed, 201 s
    PASS  rtl          6 of 6 items passed, 215 s
    PASS  coverage     3 of 3 items passed, 295 s
    PASS  bench        13 of 13 items passed, 312 s
    PASS  power        3 of 3 items passed, 322 s
    PASS  gatesim      20 of 20 items passed, 339 s
    PASS  drc          3 of 3 items passed, 348 s
    PASS  ir           2 of 2 items passed, 350 s
    PASS  mutants      2 of 2 items passed, 359 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sc_cluster: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
