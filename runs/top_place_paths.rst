sc_top: setup at placement
==========================

The placed tops missed setup by 73.1 ps (outline A, from ``req_slot_pos[4]``
into ``band_sel[2][17]``) and 60.0 ps (outline B, the local-history merge).
Both figures were taken with ``scan_en`` at the request budget of 380 ps in
the flow mode. That budget put every SE pin of the 10,000 scan flops on a
path that could not be met, and placement repair spent its effort there. On
the same netlist, with the flow SDC that leaves ``scan_en`` without a
budget, the placed tops read +35.5 ps (A) and +25.9 ps (B). A rerun with the
old budget gave -73.1 ps again, so the flow is repeatable here.

The A path itself still takes a long way round. The slot-position bit
``req_slot_pos[4]`` selects tables 0, 4 and 8 in the request hash and in the
update hash alike, so synthesis builds one mux for ``band_sel[0][1]``,
``band_sel[1][9]`` and ``band_sel[2][17]``, and each flop sits beside its
own cluster. The placer put the shared mux beside cluster 0, 180 um north
of the pin, and the wire comes back 140 um to the flop of cluster 2::

    req_slot_pos[4]                   401.4  (0.0, 169.9)
    _057332_ .. _057334_ (shared mux) 644.3  (32.9, 348.0)
    band_sel[2][17]$_DFFE_PP_/D       807.4  (40.6, 204.4)   slack +73 ps

We tried to keep the request-stage band flops (``band_row``, ``band_sel``,
``band_widx``, ``band_enable``, ``band_op``) in one box beside the request
pins, with a placement region. The long wires would then have moved into
the cycle that crosses to the clusters, which has 850 ps. The fold logic of
``band_row`` stayed with the history registers in the north, though, and
``req_addr`` into ``band_row`` lost 26 ps in B. The region was dropped.

Two faults of the flow's own were found on the way:

- The stage report loaded the SRAMs' Liberty but not the cluster's views,
  so paths into and out of the clusters were not timed. With the views the
  placed tops read -35.1 ps (A) and -24.6 ps (B), on the scan ports of
  cluster 0.
- The clock entered at the south end of the west edge (y = 96 um). It now
  enters at y = 209 um, level with the middle channel, with ``rst_n``
  beside it. The scan nets of clusters 0 and 1 (250 to 420 um from their
  south-edge ports) and ``rst_n`` are routed on M5 to M7.

After the clock tree the latency decides more than placement does. Port
budgets count from the mean clock arrival, and ``rst_n`` is bound by
``set_max_delay 952 -ignore_clock_latency``, so every picosecond of tree
latency comes off the reset's cycle. The tree is described in the clock tree
record.

.. list-table::
   :header-rows: 1

   * - Placement (slow corner, cluster views loaded from the fix on)
     - WNS A (ps)
     - WNS B (ps)
   * - ``scan_en`` at 380 ps (earlier netlist)
     - -73.1
     - -60.0
   * - ``scan_en`` without budget (earlier netlist, SRAM views only)
     - +35.5
     - +25.9
   * - as above, request-stage band flops in a region
     - +16.0
     - -0.1
   * - as above, cluster views loaded
     - -35.1
     - -24.6
   * - central clock and reset, scan nets on M5 to M7
     - +37.5
     - +42.4
   * - the same flow on the netlist with the local-history change
     - +31.8
     -

Not checked: the region with the fold logic kept with it, and gate copies of
the shared mux.
