sc_top outline A: first whole sign-off runs
===========================================

The routed outline A (244.458 x 437.76 um, 56,020 placed cells, four cluster
views and ten SRAMs) went through two whole sign-off runs.

The first run failed equivalence, the RTL check and structure on one net:
the scan stitcher had taken over the tie-low net that synthesis gave the
top's own scan outputs, and that net also tied bit 511 of the metadata SRAM's
write data, so ``scan_out[0]`` had two drivers. It also failed IR (1.92% on
VDD at ``u_cluster0`` against the top's 1.5%, with the clusters' own sign-off
power of about 50 mW each drawn at their pins), and setup by 2.3 ps on a scan
path that the functional mode held to the request budget. The tie net no
longer bears the port's name, the grid over the clusters is stronger, and
scan pins take only a token budget in the functional mode.

The second run passed slack, IR, equivalence, structure, DRC, LVS, power and
levels. It failed four items:

- ``crossings``: ``rst_n`` reaches 608 core flops past the synchronizer.
  Synthesis built the wrapper's ``test_mode`` mux as an OA222 whose consensus
  term keeps a structural path from ``rst_n`` when ``test_mode`` is 0. The
  fix is an AND-OR cell instantiated in the wrapper, an RTL change.
- ``electrical``: three ring inputs had lost their port buffers in repair.
  The flow now keeps port buffers.
- ``sdc``: a scan-pin budget of 0 ns is refused; it is now 50 ps.
- ``record``: no row yet, because the run does not pass.

Report lines of the second run::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 37 s
    PASS  size         2 of 2 items passed, 47 s
    PASS  design       14 of 14 items passed, 48 s
    FAIL  structure    6 of 7 items passed, 55 s
    PASS  grid         7 of 7 items passed, 85 s
    FAIL  crossings    6 of 7 items passed, 130 s
    PASS  bench        13 of 13 items passed, 143 s
    FAIL  equiv        6 of 7 items passed, 150 s
    PASS  coverage     3 of 3 items passed, 160 s
    PASS  macros       15 of 15 items passed, 229 s
    PASS  parasitics   3 of 3 items passed, 293 s
    FAIL  electrical   12 of 13 items passed, 303 s
    PASS  slack        48 of 48 items passed, 306 s
    PASS  corners      11 of 11 items passed, 307 s
    PASS  gatesim      18 of 18 items passed, 338 s
    PASS  routing      6 of 6 items passed, 452 s
    PASS  power        4 of 4 items passed, 464 s
    FAIL  rtl          7 of 8 items passed, 474 s
    PASS  lvs          7 of 7 items passed, 550 s
    FAIL  ir           2 of 3 items passed, 662 s
    PASS  mutants      2 of 2 items passed, 688 s
    PASS  constrained  19 of 19 items passed, 940 s
    PASS  exceptions   3 of 3 items passed, 940 s
    PASS  clocks       16 of 16 items passed, 940 s
    FAIL  sdc          19 of 21 items passed, 941 s
    PASS  drc          3 of 3 items passed, 1253 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF FAIL sc_top-a (not signed off): 22 passed; failed: equiv, rtl, structure, crossings, ir, electrical, sdc; open: record; not applicable: frozen, antenna, rebuilt, faults

Figures of the second run: setup +39.9 ps at SS, hold +10.7 ps at FF, clock
latency 452 ps and skew 23 ps, power 262.8 mW on the workload (241.3 mW of it
in the macros, the four clusters included), static drop 1.17% on VDD and
0.77% on VSS, 0 DRC markers beyond the stock ones.

A third run, on the layout with port buffers kept and the scan pins at
50 ps, ended OPEN with setup +60.2 ps (``req_valid`` into
``band_sel[1][5]``), hold +10.1 ps, clock latency 410 ps and skew 18 ps,
static drop 1.17% on VDD and 0.77% on VSS, and no DRC marker beyond the
stock ones. Structure, equivalence, the RTL check, IR and sdc passed. Two
pins broke the slew limit at SS, both on one net from a cluster output::

    fail slew/func/SS: 2 pins over; worst load_slew9998/A 0.3237 ns (at most 0.32), u_cluster3/partial[13] 0.3237 ns (at most 0.32)

The flow's slew repair now keeps 10% of each limit in hand. ``crossings``
stays open on its RTL row.

The fourth run, with that margin, still read one pin over at SS::

    fail slew/func/SS: 1 pins over; worst input151/A 0.3316 ns (at most 0.32)

``input151`` buffers ``ring_in_data[28]``, whose pin stands on A's east
edge, 198 um from the buffer in the band: the strip had no rows level with
the middle channel, and its other rows are full of fixed decap. The middle
channel now keeps rows in A's strip, free of decap, and the buffer stands
at the pin.

The fifth run ended OPEN, with 28 checks passed and only ``crossings`` (its
RTL row) and ``record`` open:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS
     - +37.2 ps (``u_local_hist.s3_word[226]`` to ``u_meta_low`` ``wd_in[218]``)
   * - Hold slack, FF
     - +16.6 ps (``info_conf_q[34][6]`` to ``info_final_q[40][0]/SI``)
   * - Clock latency, skew, port skew
     - 389 ps, 43 ps, 34.4 ps (limit 47.6 ps)
   * - Worst slew at SS
     - 301 ps (``rebuffer1537/A``, limit 320 ps)
   * - Power on the workload
     - 262.7 mW, 241.3 mW of it in the macros
   * - Static drop, VDD / VSS
     - 1.17% / 0.77%
   * - DRC markers beyond the stock ones
     - 0

::

    SIGNOFF OPEN sc_top-a (not signed off): 28 passed; open: crossings, record; not applicable: frozen, antenna, rebuilt, faults

Reset bypass and the nets behind test_mode
------------------------------------------

The reset wrapper's bypass is now an instantiated AO22 cell (commit
a7d8b90), which blocks the pin's term while ``test_mode`` is low. The next
run passed ``crossings`` on every reset entry but failed two items. The
``[[crossing]]`` entry that had listed ``rst_n`` into the clusters' reset
pins now matched nothing, because no structural path is left there, and was
removed. ``electrical`` read three pins over the slew limit at SS, all on
the inverted ``test_mode`` net, which ran 180 um from an INVx1 beside the
ring reset at the east edge to the bypasses of the core resets in the
band::

    fail slew/func/SS: 3 pins over; worst load_slew18937/A 0.4008 ns (at most 0.32), u_ring_reset.u_bypass/B1 0.3904 ns (at most 0.32)

Case analysis holds ``test_mode`` in the flow, so the timer gives the nets
behind it no slew and repair had passed them by. One repair with the case
lifted ahead of detailed placement (``flow/sc_top/detail_place.tcl``)
mended 11 slew and one load violation (commit 328cf03).

The run on that layout gave SIGNOFF PASS:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS
     - +40.1 ps (``rslv_mask[2]`` to ``r1_mask[2]``)
   * - Hold slack, FF
     - +15.5 ps in func (``scan_in[0]`` to ``u_sched.held_local[1][155]/SI``),
       +11.1 ps in shift (``rst_n`` to ``u_ring_link.u_status_ack_sync.meta``)
   * - Port skew at SS, clk
     - 14.3 ps (limit 47.6 ps), mean register arrival 407 ps
   * - Worst slew at SS
     - 275 ps (``wire9450/A``, limit 320 ps)
   * - Power on the workload
     - 263.5 mW, 241.3 mW of it in the macros
   * - Static drop, VDD / VSS
     - 1.17% at ``u_cluster0`` / 0.77% at ``u_cluster1``
   * - Placed cells, router violations
     - 57,782, 0

::

    SIGNOFF PASS sc_top-a: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

That run recorded its figures in ``runs/signoff.csv``. It read the SDC of
commit 328cf03. The SDC has since gained the ``::port_reference_pins`` branch
that only the flat timing sets; the layouts rebuilt with it are the same
DEF.

The last run, on the same layout with the constraints and bench of commit
b185549 and the recorded figures to compare, passed every check with the
same figures (a first attempt, beside the cluster's own run, lost the
cluster's report; see the record of outline B)::

    SIGNOFF PASS sc_top-a: 30 passed; not applicable: frozen, antenna, rebuilt, faults
