sc_top: flat timing with the routed clusters
============================================

The top is signed off with its four clusters (``u_cluster0`` to
``u_cluster3``) taken by their slow and fast timing views. The flat run
replaces each view by the cluster's routed netlist and its extracted SPEF,
read at the instance with ``read_spef -path``, so that every path into,
out of and inside a cluster is timed on its real wires and on the top's own
clock tree. ``flow/flat_timing.tcl`` runs one corner and one mode in a
session, because with both corners loaded the clock latencies mix. It
reads the top's SDC with ``sdc_mode`` set and the clocks propagated, and
applies the 5% derates early and late on cells and nets, and 10% on every
memory that has a typical view only, the cluster's ``fakeram_256x64``
included, which the top's SDC does not name. The cluster's SDC holds no
other exception: its clock and uncertainty are the top's, and its case
analysis on ``test_mode`` and ``scan_en`` comes down from the top's pins.
ASAP7 has one RC set, so one SPEF of each level serves SS and FF.

The check was run twice. The first run, on the routed databases of commit
c633e84, failed in both outlines; the second, on the databases of commit
328cf03 (the reset wrapper's AND-OR bypass, and port budgets held to the
top's own reference registers), passes every session. Netlists are written
from the routed databases without fill, decap and tap cells, and each
level's SPEF is that of its final-stage report. The same script times the
top against the cluster's views (the top's own timing) and the cluster
alone, so the columns below differ only in what stands in for the
clusters. A session fails on negative setup or hold, a missing input, a link
error, an empty path report, and any driver without parasitics other than
those of a net with no load.

Results
-------

Worst slack in ps, run on the databases of commit 328cf03 (``make
flat-timing-top_a flat-timing-top_b``, and the ``flat-timing-views-*`` and
``flat-timing-cluster`` targets for the other columns). An asterisk marks a
path that starts or ends at an SRAM, whose view has a single corner, so
that figure is an estimate.

.. list-table:: Setup
   :header-rows: 1

   * - Corner, mode
     - A flat
     - A views
     - B flat
     - B views
     - Cluster alone
   * - SS, func
     - +21.7 *
     - +35.5
     - +21.7 *
     - +46.7
     - +21.7 *
   * - SS, shift
     - +685.5
     - +685.5
     - +598.6
     - +598.6
     - +5604.6
   * - FF, func
     - +212.2
     - +212.2
     - +203.8 *
     - +203.8 *
     - +252.1
   * - FF, shift
     - +1255.9
     - +1255.9
     - +1255.3
     - +1255.4
     - +5780.1

.. list-table:: Hold
   :header-rows: 1

   * - Corner, mode
     - A flat
     - A views
     - B flat
     - B views
     - Cluster alone
   * - SS, func
     - +36.0
     - +36.0
     - +28.5
     - +28.5
     - +45.8
   * - SS, shift
     - +36.0
     - +36.0
     - +28.5
     - +28.5
     - +45.8
   * - FF, func
     - +15.7
     - +15.7
     - +13.7
     - +13.7
     - +16.1
   * - FF, shift
     - +15.0
     - +15.0
     - +13.7
     - +13.7
     - +16.1

The worst setup path of both flat runs at SS is the cluster's own, from
``s3_local[5]`` to the ``wd_in`` of ``u_weights.g_sram[3]`` (in
``u_cluster2`` in A, ``u_cluster0`` in B), at the +21.7 ps that the cluster
alone gives. Inside the clusters the top's tree costs nothing, because the
common part of the clock path is taken back as reconvergence pessimism.
Every other worst path is the same one flat and on the views: at FF,
``u_local_hist.s3_word[90]`` to ``s7_word[76]`` (A) and ``req_addr[27]`` to
``stage_block[1][21]`` (B) for hold, and ``rst_n`` into
``u_ring.image_data`` for setup in shift. The flat design has 139,344
instances in A and 138,074 in B. Each session takes 8 to 12 s and 1 GB on
2 threads, and a whole target under a minute.

The first run failed
--------------------

Setup at SS in the functional mode failed on ``rst_n`` into the clusters'
``s2_op``, ``s3_predict``, ``s4_predict`` and ``s3_update`` flops, in all
four clusters (A: ten endpoints, down to -88.2 ps at
``u_cluster3/s2_op[0]``; B: 19 endpoints, down to -128.0 ps). The path ran
through the reset wrapper's ``test_mode`` mux, the OA222 whose consensus
term kept a structural path from ``rst_n`` while ``test_mode`` was low.
The top's ``set_max_delay 952 -ignore_clock_latency`` from the reset pins
then bounded the whole path, about 300 ps of it inside the cluster, with no
credit for the 380 ps of clock latency at the capture flop. Through a view
the path ends at the cluster's ``rst_n`` pin, whose setup arc has the
cluster's own latency in it, so it passed there::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: u_cluster3/s2_op[0]$_SDFF_PP0_
                        0.0  426.1 ^ input external delay
     2   12.7   28.5   22.4  448.6 ^ rebuffer9005/Y (BUFx6f_ASAP7_75t_SL)
     2    4.3   34.1   53.2  501.8 ^ _046855_/Y (OA222x2_ASAP7_75t_SL)
    16   27.8   67.6   56.4  700.2 ^ rebuffer4267/Y (BUFx6f_ASAP7_75t_L)
     5    4.0   95.3   64.2  867.9 ^ u_cluster3/input213/Y (HB1xp67_ASAP7_75t_R)
                12.4    0.1 1008.6 ^ u_cluster3/s2_op[0]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
                      952.0  952.0   max_delay
                      -31.6  920.4   library setup time
                             -88.2   slack (VIOLATED)

The AND-OR bypass removed these paths. Hold in outline B failed on port
paths alone (-4.4 ps at FF func, -14.7 ps at FF shift). Port budgets count
from the mean clock arrival at the registers, and flat, that mean took in
the clusters' 4,940 registers too (15,357 against 10,417). The clusters'
registers are clocked earlier than the band's, so in B at FF the reference
register moved from 270.3 ps to 255.0 ps, and every input arrived 15.3 ps
earlier, exactly what the failing paths lost. The budgets are the top's
contract at its pins, so the flat session now takes the reference registers
that the session on the views chose at the same corner and mode (the SDC
reads them from ``::port_reference_pins`` when the flat script sets it), and
the flat and view figures of the port paths then agree.

Figures beside sign-off
-----------------------

These comparisons were made in the first run, on the databases of commit
c633e84. The views column is not sign-off's. Sign-off extracts afresh and times in
OpenSTA, and its records of this commit give +37.2 ps setup at SS and
+16.6 ps hold at FF for A, +57.4 ps and +8.8 ps for B, and +38.5 ps and
+15.5 ps for the cluster. The place-and-route tool's timer on the flow's
SPEF reads less. OpenSTA 3.1.0, running the same script on the same
netlists and SPEF, gives the cluster alone +31.0 ps at SS on an adder path,
where the place-and-route tool gives +21.7 ps on the SRAM path, whose data
reaches ``wd_in`` 14 ps later there. Hold agrees (+45.8 ps). We ran three
flat sessions in OpenSTA as well:

.. list-table::
   :header-rows: 1

   * - Flat session
     - Setup here / OpenSTA (ps)
     - Hold here / OpenSTA (ps)
     - Mean clock arrival here / OpenSTA (ps)
   * - A, SS, func
     - -88.2 / -84.5
     - +33.4 / +33.5
     - 394.9 / 395.0
   * - B, FF, func
     - +200.5 / +200.5
     - -4.4 / -4.3
     - 271.4 / 271.4
   * - B, FF, shift
     - +1345.7 / +1330.0
     - -14.7 / +7.0
     - 271.4 / 286.5

The two agree on both failures in the functional mode. In shift, OpenSTA
puts the mean of B at 286.5 ps, close to the top's own, and hold on
``rst_n`` into ``u_ring_link.image_ack`` passes at +7.0 ps, so the shift
failure of B rests on how the mean is taken. The flat figures are best
compared with the views column of the same script, not with sign-off.

The check itself
----------------

Every session of outline A and B leaves 72 drivers without parasitics: bits
184 to 255 of ``rd_out`` of ``u_sched.u_meta_high``, unused outputs whose
nets have no load and no wire. These pass, and any other driver without
parasitics fails the session. ``make flat-timing-case`` runs A at FF func
twice and passes only if both runs fail for their own reason:

- ``tests/cases/flat_timing/tight_clock.sdc`` (400 ps of setup uncertainty
  on ``clk``) gives ``fail negative slack at ff_func: setup -0.1578 ns``
  with every driver annotated (-0.1377 ns in the first run).
- Leaving out the SPEF of ``u_cluster2`` gives ``fail 21677 drivers without
  parasitics at ff_func``, all of them in ``u_cluster2``. Without its wires
  hold also falls, to -37.9 ps on the databases of commit 328cf03.

By hand, a missing cluster netlist failed at the link, a missing SPEF or
Liberty file and an unknown corner failed before timing, an instance name
that the design lacks and a truncated SPEF failed at ``read_spef``, an SDC
without clocks failed as such, and a virtual clock alone failed with no
path.

.. list-table:: Run times on 2 threads
   :header-rows: 1

   * - Session
     - Time (s)
     - Peak memory (GB)
   * - Netlist from a routed database
     - under 1
     - 0.4
   * - Flat top, one corner and mode
     - 8 to 12
     - 1.0
   * - Top against the views
     - 3.7 to 5.1
     - 0.6
   * - Cluster alone
     - 1.6 to 1.8
     - 0.4
   * - ``make flat-timing-top_a``, netlists and four sessions
     - 44 to 47
     - 1.0
   * - Flat top in OpenSTA 3.1.0, one thread
     - 145 to 174
     - 1.8 to 2.0

Not run
-------

The typical corner, the flow mode (``sdc_mode`` unset) and sign-off on the
flat design were not run.
Crosstalk is not timed: coupling in both SPEF files is taken as ground. The
SRAM figures rest on typical views with 10% derates. OpenSTA ran only the
three flat sessions of the first run and the cluster alone at SS func.
