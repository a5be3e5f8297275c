sc_top outline B: first whole sign-off run
==========================================

The routed outline B (224.856 x 437.76 um, 56,048 placed cells, four cluster
views and ten SRAMs) went through one whole sign-off run, with the flow and
constraints that followed the runs of outline A: tie nets renamed, port
buffers kept, M7 supply straps at 5.4 um and scan pins at 50 ps in the
functional mode. It took 19 minutes.

Every check that judges the layout passed. Two items are left, and neither
is the layout's:

- ``electrical``: its pending row (three ring inputs without a port buffer
  in A) no longer matches anything and has to be removed. The check itself
  passed, port buffers included.
- ``crossings``: ``rst_n`` still reaches ``band_op`` and the other core
  flops through the ``test_mode`` mux of the reset wrapper, as in A. It is
  open on its pending row, for an RTL change.

``record`` stays open until a run passes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS
     - +62.1 ps (``u_local_hist.s3_word[223]`` to ``u_meta_low`` ``wd_in[247]``)
   * - Hold slack, func and shift, FF
     - +7.1 ps (``req_addr[42]`` to ``stage_block[1][36]``)
   * - Clock latency, skew, port skew
     - 458 ps, 19 ps, 9.5 ps
   * - Power on the workload
     - 263.0 mW, 241.3 mW of it in the macros
   * - Static drop, VDD / VSS
     - 1.17% / 0.79% at ``u_cluster0`` / ``u_cluster1``
   * - DRC markers beyond the stock ones
     - 0

Report lines::

    PASS  slack        48 of 48 items passed, 209 s
    FAIL  electrical   13 of 14 items passed, 204 s
            fail pending/*: nothing fails under the pending row sc_top:electrical: remove the row
    OPEN  crossings    6 of 7 items passed, 278 s
    PASS  ir           2 of 2 items passed, 624 s
    PASS  drc          3 of 3 items passed, 1125 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL sc_top-b (not signed off): 27 passed; failed: electrical; open: crossings, record; not applicable: frozen, antenna, rebuilt, faults

A second run, on the layout with 10% of each slew limit kept in hand
(55,388 placed cells), ended OPEN with 28 checks passed and only
``crossings`` (its RTL row) and ``record`` open. Setup is +57.4 ps at SS
(``u_local_hist.s3_word[229]`` to ``u_cluster0/l_local[61]``) and hold
+8.8 ps, clock latency 461 ps, skew 23 ps and port skew 10.4 ps, the worst
slew 307 ps against 320 (``input133/A``), static drop 1.17% on VDD and
0.79% on VSS, power 262.8 mW, and no DRC marker beyond the stock ones::

    SIGNOFF OPEN sc_top-b (not signed off): 28 passed; open: crossings, record; not applicable: frozen, antenna, rebuilt, faults

Reset bypass and the final runs
-------------------------------

With the AO22 reset bypass and the repair of the nets behind ``test_mode``
(see the record of outline A), the layout of commit 328cf03 (56,512 placed
cells) gave SIGNOFF PASS with its figures recorded. The same layout was run
again in full on the constraints and bench of commit b185549, with the
recorded figures to compare. A first attempt at that ran beside the
cluster's own run, which empties its report first: the top then found no
passing run of the cluster (``levels``) and left the clusters' power out
(``record``: 62.5 mW against 263.5 mW). Run again after the cluster's run
had ended, it passed:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS
     - +53.7 ps (``u_combine.first_carry_q[7][1]`` to ``pred_taken[7]``)
   * - Hold slack, FF, func and shift
     - +13.1 ps (``req_addr[27]`` to ``stage_block[1][21]``)
   * - Port skew at SS, clk
     - 10.5 ps (limit 47.6 ps)
   * - Worst slew at SS
     - 294 ps (``rebuffer5941/A``, limit 320 ps)
   * - Power on the workload
     - 263.0 mW, 241.3 mW of it in the macros
   * - Static drop, VDD / VSS
     - 1.17% at ``u_cluster0`` / 0.84% at ``clkbuf_1_0__f_clk``
   * - Coverage, mutants
     - 99.1% of lines, 97.7% of branches; 29 of 30 and 19 of 20

::

    SIGNOFF PASS sc_top-b: 30 passed; not applicable: frozen, antenna, rebuilt, faults
