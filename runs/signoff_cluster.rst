sc_cluster: first whole sign-off pass
=====================================

The cluster's final layout (173.88 x 99.36 um, 20,377 placed cells, ten
SRAMs) was taken through a whole sign-off run with the top's bench, which
covers the cluster where it stands as ``dut.u_cluster0``. The run before it
failed only ``record``, because the pending list still held a row for it; it
wrote ``runs/signoff.csv``. With that row removed the next run passed every
check that applies.

Earlier whole runs had failed two items. Port-register clock skew was 51.1 ps
against a 47.6 ps limit, from SRAM clock buffers that loaded the small
ungated tree; each buffer now drives its long wire from beside the tree. Gate
simulation from random starts failed at cycle 0, because the bench judged the
readies before a reset pin had fallen in simulation; the bench now drops both
resets before the first clock edge.

Report lines (``signoff run signoff/sc_cluster.toml``)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 11 s
    PASS  grid         7 of 7 items passed, 14 s
    PASS  size         2 of 2 items passed, 27 s
    PASS  structure    7 of 7 items passed, 28 s
    PASS  macros       11 of 11 items passed, 33 s
    PASS  design       14 of 14 items passed, 42 s
    PASS  equiv        6 of 6 items passed, 44 s
    PASS  crossings    2 of 2 items passed, 49 s
    PASS  parasitics   3 of 3 items passed, 60 s
    PASS  electrical   13 of 13 items passed, 61 s
    PASS  slack        36 of 36 items passed, 61 s
    PASS  corners      11 of 11 items passed, 61 s
    PASS  lvs          7 of 7 items passed, 86 s
    PASS  clocks       10 of 10 items passed, 132 s
    PASS  constrained  19 of 19 items passed, 132 s
    PASS  exceptions   3 of 3 items passed, 132 s
    PASS  sdc          20 of 20 items passed, 132 s
    PASS  bench        12 of 12 items passed, 139 s
    PASS  routing      6 of 6 items passed, 162 s
    PASS  rtl          6 of 6 items passed, 220 s
    PASS  coverage     3 of 3 items passed, 226 s
    PASS  gatesim      18 of 18 items passed, 235 s
    PASS  mutants      2 of 2 items passed, 248 s
    PASS  power        3 of 3 items passed, 257 s
    PASS  drc          3 of 3 items passed, 259 s
    PASS  ir           2 of 2 items passed, 290 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sc_cluster: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Figures: setup slack +38.5 ps, hold slack +15.5 ps (fast corner), clock
latency 302 ps and skew 26 ps at SS, clock-pin slew 29.8 ps, power 50.2 mW on
the workload (45.1 mW of it in the SRAMs), static drop 0.53% against the
cluster's 1.0%, no DRC marker beyond the stock ones (13,771 of those).

After the RTL freeze the cluster's outline became a goal of its run
(173.88 x 99.36 um), and the same layout was run again in full. Every check
passed with the same figures, the goals included::

    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS sc_cluster: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` is not applicable in that run only because it wrote the figures
(``--record``); they equal the earlier row.

The last run, on the bench with the activity monitors' hooks (inactive in
sign-off) and with the recorded figures to compare, passed 29 checks, the
record included::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sc_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +38.5 ps, hold +15.5 ps, power 50.2 mW, coverage 100% of lines and
branches, mutants 30 of 30 and 15 of 20 in control logic.

