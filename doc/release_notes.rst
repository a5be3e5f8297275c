Release notes
=============

Release 1.0
-----------

Release 1.0 is the branch statistical corrector at ``PERC_INPUTS`` 80 with
spare cells at every level, the RTL frozen at commit ``0d5af1a``, and the
layouts of commit ``e036c1b``. The layouts were built by ``make`` at 8
threads in a clean clone with an empty ``build/`` (``runs/release_1_0.rst``
says how), and each level was signed off there under the release bars.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict (``--release``, ``record`` compared)
     - Setup / hold (ps)
     - Static drop VDD / VSS
   * - ``sc_cluster``
     - SIGNOFF PASS
     - +37.7 / +10.9
     - 0.72% / 0.66%
   * - ``sc_top`` outline A
     - SIGNOFF PASS
     - +38.7 / +16.0
     - 1.34% / 1.12%
   * - ``sc_top`` outline B
     - SIGNOFF PASS
     - +74.5 / +15.4
     - 1.36% / 1.30%

The rest of ``make signoff`` (the project's own checks, flat timing, the
spare, model and hand-off checks) passed in the same clone after two fixes
to the checks, as ``runs/release_1_0.rst`` records.

What this release closes
------------------------

- Spare cells at every level: 17-cell groups on a 20 um grid and next to far
  registers, fixed before the clock tree, with the flops on the core clock
  and every input on the group's tie; 357 cells in the cluster, 986 in A and
  901 in B. The floorplan document derives the mix and the spacing, and
  each level's place list is in the hand-off.
- ``sc_local_hist`` gives each variable one driver (IEEE 1800-2017, section
  9.2.2.2); the netlist is unchanged and proved equal.
- The request generator of the testbench no longer depends on a null test
  that the simulator drops (case in ``tests/cases/verilator_null``); both
  simulators run the same traffic, and a directed run catches the mutant
  that the old random sequence caught by chance.
- The ECO stage's hold repair pads only ends under its margin, and the stage
  stops when it would add more than 300 hold cells; the runaway of 4,308
  cells is traced in ``runs/spares_eco.rst``.
- The hand-off adds a scan description per chain, the spare lists, clock
  insertion delay and skew, power and IR figures with their runs, and a
  check of every timing-model arc against the layout.
- The documents take their size figures from the README's targets.

What stays open
---------------

- ``groute_overflow:sc_cluster`` and ``groute_overflow:sc_top`` in
  ``signoff/pending``: global routing ends with one track of overflow on
  6 (cluster), 21 (A) and 23 (B) gcell edges, most by one track; detailed
  routing leaves no violation. The release bars accepted these rows, which
  name no sign-off check.
- The weaknesses listed in the README: the spare reach set from an
  uncalibrated model, no scripted metal-only change, the timing models'
  reset-pin arcs, mutants that cannot reach a port, the reset bound without
  credit for tree latency, and SRAM figures from typical-only views.

Hand-off
--------

``make handoff`` writes the views under ``build/handoff/`` for the cluster
and both outlines, as ``doc/integration.rst`` lists them, with
``SHA256SUMS`` over every file. The sums of this release's hand-off, made in the release clone at
``d15e241`` (the files that name a commit name that one):

.. code-block:: text

   1ef2b5aaa366c3a1ca492e5f0eff4be07f630adcb5fa7b1e2081a1c523d97b68  ./sc_cluster/sc_cluster.gds
   d92878f87b9ffb412c2ca3b61119f20f88a0c5ec0f321723f47c614617c869fe  ./sc_cluster/sc_cluster.lef
   edc3eae60e7d0767575a03145685af841470c5d04cee6525aef282784241b4a0  ./sc_cluster/sc_cluster.sdc
   53d933584f0be8106bf6766ef764e45d8e8b1196180e421e72ff8e7118e75395  ./sc_cluster/sc_cluster.spef
   64a5c74b7b659f3530641eaf77fc665dd34f16d5f82ea8d6fd8b0d77b293f115  ./sc_cluster/sc_cluster.v
   8373f17452ce7cabb5a1c242a4d56734f9812647e4ca39c807de0c4492a2667b  ./sc_cluster/sc_cluster_clocks.txt
   9aef860c8be94950b25d144be84ad81db6d89e7dc3fd885809554711b1be94c4  ./sc_cluster/sc_cluster_fast.lib
   8a99a0a03c0fc39d150a97fe3315189050aeb3e47cc5f3abbddc08e82e42f7ae  ./sc_cluster/sc_cluster_scan.txt
   3cac4fd9600bf87b601e9816af7f5537186f17d1f93f1f41501dfed1a8128d54  ./sc_cluster/sc_cluster_signoff.txt
   08bbc6f4d9d5ce8170267ca7b22b7d0348c4c806fa3b3c8912230b9727a9bc1e  ./sc_cluster/sc_cluster_slow.lib
   a7743bee116e06ccf79e34b98d326be21ac6778faad8e41869007ec7e545b59b  ./sc_cluster/sc_cluster_spares.csv
   8421feadc5bd25f3db68269b71959b29a495313cbf1dd8dd4a149c95b1388b54  ./sc_cluster/sc_cluster_typical.lib
   00f1694b5a23cca0210ecd1f66d2eca5f90ae1262410acbf28ae6d1bebec327b  ./sc_top.pins
   415f45d5a64016d7fd01071b4ae025bb4c441fe5506b739682b7fdd1b8045686  ./sc_top_a/sc_top.gds
   c54b0e397cefc786f3ec3bee726c20f323a52009c16bb8185889a4ff9fa51de0  ./sc_top_a/sc_top.lef
   b15282186d8db18ac145b63f60aa789c7973eb8edb0bc5b353e73efc15e9ef9a  ./sc_top_a/sc_top.sdc
   7e57660b7e43d34436a39f4dbc8d31b774fdca23a111a44517c68886986edc14  ./sc_top_a/sc_top.spef
   4bb5a628916e775d357729cced0156f106ddabd5483f7ff25060152e4e7a3b99  ./sc_top_a/sc_top.v
   918dd46dac02d4b75e3f2cb10371fbacdfd588fb1e74ed1fb1b9935afeea29f3  ./sc_top_a/sc_top_clocks.txt
   7b1b32104d4888c6e0a052e5ee797b8481ec39deb5d340757eed5c6199da7eef  ./sc_top_a/sc_top_fast.lib
   4a93747bc14d83eaff3daeeb7ef36394eb59d3b0d8d6d8970e6383857da68abd  ./sc_top_a/sc_top_scan.txt
   f386cb7712b9a58f55f3734a4bd31983a07161d3bec9f8d82236b616e3eea36c  ./sc_top_a/sc_top_signoff.txt
   5ae24546e515942c9c6b01ec5197fced368ac1d3f0dd3bfed19bc382e566cff4  ./sc_top_a/sc_top_slow.lib
   db21828447225fc3ae8908b052cd0aacc20a183a6d506150caeda7dafaa417eb  ./sc_top_a/sc_top_spares.csv
   d6b56edefe467111a881874b5bac2b2b1567da0e5ecb5f167bc03afb154b1072  ./sc_top_a/sc_top_typical.lib
   d53de301ea7360432a5f030f1e6c56e1065db98c8836b07e93dca82646e03839  ./sc_top_b/sc_top.gds
   e9959a606e12db3da17868395a122441a310a74e3734e732bf01aad38e2cdcb2  ./sc_top_b/sc_top.lef
   2d5186ea718b804e998f0e89055d9d780afa31f69b74d74af7e3b9339f43fe63  ./sc_top_b/sc_top.sdc
   ecda2994f54893c21a166ffa25e5719a68dd4fbcd579ada3ca7d4cf36ba9c32f  ./sc_top_b/sc_top.spef
   9c9cbb5e917c4f55314973e81515a0cec87e9df01b71d01284f266167ad5e590  ./sc_top_b/sc_top.v
   67265fa98582f5c08deb51eac5247bfbd18a2b6b65f6e2d4c0333f9a337de61f  ./sc_top_b/sc_top_clocks.txt
   4f1ac996ae3fc104bcd6f2f025a481e8bf556b5f8430102fbc54a1b1d9018349  ./sc_top_b/sc_top_fast.lib
   9c79cd510557f833ebfc9859da41767d7e507d906d590fe5195084db993d2e1e  ./sc_top_b/sc_top_scan.txt
   88f99cfb42c8524464376e7a2ad7d970fd58ed0db5de114edbdea2b9db7c34c5  ./sc_top_b/sc_top_signoff.txt
   9e5fbb22df8dd967a9a0f6ba430fd8b45ba61ef83c967fa5364ad53951cbbb8d  ./sc_top_b/sc_top_slow.lib
   b0c64f6639b26d86ea29dcae6f75f9faabc7f4583063169bd615feb33b7519f7  ./sc_top_b/sc_top_spares.csv
   91c4c8b5b4e35c92ec2c6d4c2f52c5d93e074922406a36234c7894a09cfbf3db  ./sc_top_b/sc_top_typical.lib
