sc_top outline B at 80 inputs: whole sign-off run
=================================================

The routed outline B (235.764 x 462.336 um, four cluster views and ten
SRAMs, ECO stage applied) went through a whole sign-off run with ``--record``
at commit ``c8a270a``, after the cluster's own run had passed on the same
cluster layout. The run renewed outline B's rows of
``runs/signoff.csv``, so ``record`` was not compared in it.

Two earlier runs of B on the layouts of commit ``060d5a2`` failed
``electrical`` and ``goals``. The goals still held the outlines at 64 inputs
and were brought to the new derivation. The slew failures came from the ECO
stage, and ``runs/resize_80.rst`` has the cause and fix:

.. list-table::
   :header-rows: 1

   * - Run
     - Electrical
   * - First run
     - 13 pins over, worst ``u_ring_reset.u_bypass/B1`` 361.8 ps (limit 320)
   * - ECO repairs ``test_mode`` nets first (``--only electrical``)
     - 1 pin over, ``u_sched.buffer_data[0][424]`` SI 320.5 ps
   * - ECO repairs slew behind the hold repair (this run)
     - pass

Report lines (``signoff run signoff/sc_top.toml -D outline=b --record``)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 28 s
    PASS  size         2 of 2 items passed, 43 s
    PASS  design       14 of 14 items passed, 45 s
    PASS  structure    6 of 6 items passed, 55 s
    PASS  grid         7 of 7 items passed, 69 s
    PASS  crossings    6 of 6 items passed, 182 s
    PASS  equiv        6 of 6 items passed, 304 s
    PASS  bench        13 of 13 items passed, 309 s
    PASS  parasitics   3 of 3 items passed, 463 s
    PASS  electrical   13 of 13 items passed, 464 s
    PASS  slack        45 of 45 items passed, 470 s
    PASS  corners      11 of 11 items passed, 473 s
    PASS  coverage     3 of 3 items passed, 602 s
    PASS  macros       15 of 15 items passed, 663 s
    PASS  gatesim      18 of 18 items passed, 685 s
    PASS  routing      6 of 6 items passed, 769 s
    PASS  lvs          7 of 7 items passed, 848 s
    PASS  rtl          7 of 7 items passed, 874 s
    PASS  power        4 of 4 items passed, 1007 s
    PASS  ir           2 of 2 items passed, 1394 s
    PASS  exceptions   3 of 3 items passed, 1598 s
    PASS  clocks       16 of 16 items passed, 1599 s
    PASS  constrained  19 of 19 items passed, 1600 s
    PASS  sdc          21 of 21 items passed, 1600 s
    PASS  mutants      2 of 2 items passed, 1856 s
    PASS  drc          3 of 3 items passed, 2522 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sc_top-b: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures: setup slack +61.5 ps, hold slack +15.7 ps, clock
latency 332 ps and skew 24 ps at SS (the top's own registers),
power 282.8 mW on the workload, static drop 1.36% against the top's
1.5%, cell area 8108 um2.
