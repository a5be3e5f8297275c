Release 1.0: sign-off under the release bars from a clean clone
===============================================================

A clean clone of the repository was made at commit ``ef64fdc`` with an
empty ``build/`` (a link to an empty folder), and ``make cluster top_a
top_b`` built every level at 8 threads in 21 minutes. Each level's final
database came out byte-identical to the one of the runs that wrote
``runs/signoff.csv`` (``runs/signoff_*.rst``); the GDS files differ only in
their header's time stamp. The clone was then brought to the release commit
``e036c1b``, which adds the record and a prerequisite of ``make signoff``
and changes no input of a layout, and ``make signoff`` ran there: it
rebuilt nothing and ran sign-off with ``--release`` on the cluster, then on
both outlines side by side, each with ``record`` compared with
``runs/signoff.csv``.

A first ``make signoff`` in that clone stopped the top runs at once,
because the cluster's typical Liberty view, which the top's sign-off reads,
is not made by ``make cluster``; ``make signoff`` now makes it
(``e036c1b``). After the three sign-off runs had passed, the recipe stopped
at the project's own checks: flat timing refuses a SPEF older than its
database, and a clean build had made no final report. ``make signoff`` now
makes the final reports first (``44734d7``). The rest of the recipe
(final reports, the project's checks, flat timing of both outlines, SRAM
activity, flow results, floorplan of every level, spare, model and
hand-off checks) then ran in the same clone at ``44734d7``; its result is
at the end of this record.

The release bars accepted the project's own rows in ``signoff/pending``
(``groute_overflow:sc_cluster``, ``groute_overflow:sc_top``), which name no
sign-off check.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup / hold (ps)
     - Static drop VDD / VSS
     - Power (mW)
   * - ``sc_cluster``
     - SIGNOFF PASS, 29 passed
     - +37.7 / +10.9
     - 0.72% / 0.66%
     - 55.1
   * - ``sc_top`` A
     - SIGNOFF PASS, 30 passed
     - +38.7 / +16.0
     - 1.34% / 1.12%
     - 283.7
   * - ``sc_top`` B
     - SIGNOFF PASS, 30 passed
     - +74.5 / +15.4
     - 1.36% / 1.30%
     - 283.5

The figures equal those of the record runs. The report lines below are
written from each run's ``report.json`` (check, status, items passed); the
verdict lines as printed were::

    SIGNOFF PASS sc_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sc_top-b: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS sc_top-a: 30 passed; not applicable: frozen, antenna, rebuilt, faults

sc_cluster (``signoff run signoff/sc_cluster.toml --release``)::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        13 of 13 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  size         2 of 2 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  structure    7 of 7 items passed
    PASS  crossings    2 of 2 items passed
    N/A   frozen
    PASS  placement    4 of 4 items passed
    PASS  macros       11 of 11 items passed
    PASS  grid         7 of 7 items passed
    PASS  routing      6 of 6 items passed
    N/A   antenna
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  corners      11 of 11 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  electrical   13 of 13 items passed
    PASS  sdc          20 of 20 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    N/A   rebuilt
    N/A   levels
    PASS  goals        3 of 3 items passed
    N/A   faults
    PASS  record       16 of 16 items passed
    SIGNOFF PASS sc_cluster (release: True)

sc_top-a (``signoff run signoff/sc_top.toml --release``)::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        14 of 14 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  size         2 of 2 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  structure    6 of 6 items passed
    PASS  crossings    6 of 6 items passed
    N/A   frozen
    PASS  placement    4 of 4 items passed
    PASS  macros       15 of 15 items passed
    PASS  grid         7 of 7 items passed
    PASS  routing      6 of 6 items passed
    N/A   antenna
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  corners      11 of 11 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        45 of 45 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   13 of 13 items passed
    PASS  sdc          21 of 21 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    N/A   rebuilt
    PASS  levels       1 of 1 items passed
    PASS  goals        4 of 4 items passed
    N/A   faults
    PASS  record       17 of 17 items passed
    SIGNOFF PASS sc_top-a (release: True)

sc_top-b (``signoff run signoff/sc_top.toml -D outline=b --release``)::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        14 of 14 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  size         2 of 2 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  structure    6 of 6 items passed
    PASS  crossings    6 of 6 items passed
    N/A   frozen
    PASS  placement    4 of 4 items passed
    PASS  macros       15 of 15 items passed
    PASS  grid         7 of 7 items passed
    PASS  routing      6 of 6 items passed
    N/A   antenna
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  corners      11 of 11 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        45 of 45 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   13 of 13 items passed
    PASS  sdc          21 of 21 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    N/A   rebuilt
    PASS  levels       1 of 1 items passed
    PASS  goals        4 of 4 items passed
    N/A   faults
    PASS  record       17 of 17 items passed
    SIGNOFF PASS sc_top-b (release: True)


Project checks in the release clone
-----------------------------------

Every step of the rest of ``make signoff`` passed in the release clone at
``d15e241``, whose changes since ``e036c1b`` are to the checks alone (the
flat-timing check took the spare cells' open outputs for missing
parasitics, and the model check now lists outline B's lumped ring-input
wires with their cause):

- equivalence of the cluster's and the top's netlists by the equivalence checker, X after
  reset, scan shift through all 20 chains (15,467 flops) and through the
  cluster's 4
- SLVT share (cluster 29.74%, A 7.34%, B 5.44% of logic cells), IR split
  (at most 2.08%), request-to-prediction latency (7 cycles in 4,001
  requests), the pins of both outlines (344)
- flat timing of both outlines, all eight sessions each: worst setup
  +31.2 ps (a cluster's adder path), hold +12.0 ps
- SRAM activity in all ten bench runs, flow results of every level, the
  floorplan of every level
- ``spares-case``, ``check-models`` (every arc of every level at SS, TT and
  FF), ``check-models-case`` and ``make handoff``
