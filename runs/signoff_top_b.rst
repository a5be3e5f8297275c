sc_top outline B at 80 inputs: whole sign-off run
=================================================

The routed outline B (235.764 x 462.336 um, four cluster views and ten
SRAMs, ECO stage applied) went through a whole sign-off run at commit
``10ac1d4``, after the cluster's own run had passed on the same cluster layout at that commit.
The layouts were rebuilt by ``make`` at 8 threads and match those of the
run before (commit ``c8a270a``, with ``--record``) in every figure of the
flow's final report. This run compared ``record`` against
``runs/signoff.csv`` and passed every check. Its
mutants draw caught 30 of 30 over all modules and 18 of 20 in control
logic: sign-off's analysis did not set mutant 93 aside this time
(``doc/verification.rst``).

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

Report lines (``signoff run signoff/sc_top.toml -D outline=b``)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 40 s
    PASS  size         2 of 2 items passed, 60 s
    PASS  design       14 of 14 items passed, 60 s
    PASS  structure    6 of 6 items passed, 70 s
    PASS  grid         7 of 7 items passed, 82 s
    PASS  crossings    6 of 6 items passed, 173 s
    PASS  equiv        6 of 6 items passed, 194 s
    PASS  bench        13 of 13 items passed, 293 s
    PASS  parasitics   3 of 3 items passed, 404 s
    PASS  electrical   13 of 13 items passed, 404 s
    PASS  slack        45 of 45 items passed, 410 s
    PASS  corners      11 of 11 items passed, 410 s
    PASS  macros       15 of 15 items passed, 507 s
    PASS  coverage     3 of 3 items passed, 530 s
    PASS  gatesim      18 of 18 items passed, 586 s
    PASS  routing      6 of 6 items passed, 690 s
    PASS  rtl          7 of 7 items passed, 755 s
    PASS  lvs          7 of 7 items passed, 784 s
    PASS  power        4 of 4 items passed, 984 s
    PASS  ir           2 of 2 items passed, 1346 s
    PASS  exceptions   3 of 3 items passed, 1538 s
    PASS  constrained  19 of 19 items passed, 1538 s
    PASS  clocks       16 of 16 items passed, 1538 s
    PASS  sdc          21 of 21 items passed, 1538 s
    PASS  mutants      2 of 2 items passed, 1739 s
    PASS  drc          3 of 3 items passed, 2361 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sc_top-b: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Figures: setup slack +61.5 ps, hold slack +15.7 ps, clock
latency 332 ps and skew 24 ps at SS (the top's own registers),
power 282.8 mW on the workload, static drop 1.36% against the top's
1.5%, cell area 8108 um2.
