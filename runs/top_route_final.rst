sc_top: routing, fill and GDS of outlines A and B
=================================================

Both outlines go from the clock tree through global routing, detailed
routing, fill cells and the GDS merge, with the cluster's GDS merged in
(``ADDITIONAL_GDS``). Setup is repaired at the slow corner with a margin of
15 ps and hold at both corners with a margin of 20 ps, as in the cluster.

Global routing keeps a quarter of the tracks in reserve, and a fifth on M3,
M5 and M7, the vertical layers that carry the buses north and south in the
band. After the repairs on global routes, 51 gcell edges of A and 106 of B
end one track over that reserve. Every edge still has free tracks, so no
edge is over its real track count. The detailed router was clean after five
passes (6,987, 1,476, 507, 141, 91, then 0 violations in A), in 14 s on
8 threads.

The first routed layouts missed setup by 2.4 ps (A) and 23.7 ps (B) on the
path from cluster 0's ``scan_out[0]`` to the port ``scan_out[4]``, and the
first four sign-off runs of A found six more faults, all mended since:

- The scan stitching takes the top's own ``scan_out`` ports off the tie-low
  net that synthesis gave them. That net kept the name ``scan_out[0]``
  while it still tied ``wd_in[255]`` of ``u_sched.u_meta_high``, and the
  sign-off's reader of the DEF joined it to the port: the SRAM input then
  differed from the RTL, 21 registers behind that SRAM were undecided, and
  ``scan_out[0]`` had two drivers. Such nets are renamed before detailed
  placement (``flow/sc_top/tie_nets.tcl``).
- The shift mode timed the removal of ``rst_n`` at the reset synchronizers,
  which the flow SDC cuts, and it missed by 55 ps at SS. The SDC now drops
  that check at the asynchronous clears, and the shift mode keeps hold from
  the reset pins into the logic. Holds are repaired once more after the
  tree with the shift mode's constraints (``flow/sc_top/cts_post.tcl``),
  which added 17 hold buffers in one layout of A and none in the final
  ones.
- Repair had taken out the input buffers of three ring inputs, which the
  electrical check wants at every port. Port buffers are now kept
  (``set_opt_config -keep_port_buffers 1`` in ``tools/top_place.tcl``).
- The next run read one net from ``u_cluster3/partial[13]`` at 324 ps of
  slew against 320 ps. Slew repair now keeps 10% of each limit in hand
  (``SLEW_MARGIN``).
- Then ``ring_in_data[28]`` drove 198 um from its pin on A's east edge to
  its buffer in the band, at 332 ps of slew: the strip had no rows level
  with the middle channel, and its other rows are full of fixed decap. The
  middle channel now keeps rows in A's strip, left free of decap, and the
  buffer stands at the pin (10 ps of slew).
- Static drop reached 1.92% (VDD) and 1.72% (VSS) at the clusters, against
  1.5%. With the solver's resistances scaled one layer at a time, most of
  the drop was in M6 between the M7 straps. The M7 straps now stand at
  5.4 um instead of 10.8 um; on the floorplan, with the clusters' power
  alone, the drop fell from 1.29% to 0.68%, and sign-off read 1.17% (VDD)
  and 0.77% (VSS) in A.

.. list-table::
   :header-rows: 1

   * - Final layout, extracted
     - Setup slow (ps)
     - Hold slow / fast (ps)
     - Register latency, slow (ps)
     - Cells
     - Cell area (um2)
     - Router violations
   * - A, first
     - -2.4
     - 34.1 / 9.0
     - 489
     - 55,335
     - 7,951.3
     - 0
   * - B, first
     - -23.7
     - 39.3 / 11.7
     - 442
     - 55,833
     - 7,973.0
     - 0
   * - A, with the stronger grid
     - +38.2
     - 40.4 / 13.7
     - 476
     - 56,020
     - 7,966.6
     - 0
   * - B, with the stronger grid
     - +40.5
     - 40.5 / 15.6
     - 488
     - 56,349
     - 7,973.5
     - 0
   * - A, port buffers kept, scan pins at 50 ps
     - +58.0
     - 35.2 / 11.8
     - 433
     - 55,485
     - 7,944.4
     - 0
   * - B, the same
     - +34.0
     - 27.3 / 7.3
     - 486
     - 56,048
     - 7,973.1
     - 0
   * - A, 10% of each slew limit in hand
     - +45.9
     - 34.9 / 17.7
     - 475
     - 56,450
     - 8,012.8
     - 0
   * - A, rows for the ring pins' buffers (final)
     - +27.0
     - 33.4 / 17.0
     - 411
     - 55,976
     - 8,008.7
     - 0
   * - B, 10% of each slew limit in hand (final)
     - +34.0
     - 31.4 / 10.6
     - 487
     - 55,388
     - 7,956.9
     - 0

Since the functional mode gives the scan pins a token 50 ps, the scan path
from cluster 0 no longer binds, but its cause is still there. The cluster's
view takes 583 ps from its clock pin to ``scan_out[0]`` (first B), because its
own last flop drives the pin over a long wire: the view gives that pin
11.8 fF of its own (``scan_out[2]`` 29.9 fF), and the ``scan_in`` pins take
13.0 to 13.5 fF. The top's 420 um to the south edge take 209 ps on M5 to
M7. A buffer at each scan pin inside the cluster would shorten the arc, but
it changes the signed-off cluster and is left to its owners.

Not checked: antenna rules beyond the router's own check, which found none.
The sign-off runs are in their own record.
