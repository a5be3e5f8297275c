Resize to 80 inputs: floorplans, global routing, ECO and clock latency
======================================================================

``PERC_INPUTS`` went from 64 to 80 at commit ``02f5e27``. The cluster got a
fifth 64x256 weight SRAM and both floorplans were derived again
(``doc/floorplan.rst``). The runs below were made with ``THREADS=8`` from
the commits named in each section.

Cluster outline
---------------

The first outline was 188.73 x 103.68 um, with 8.08 um between the SRAM rows.
Its global route ended with 9 gcell edges over the reserved capacity in the
first pass, all horizontal and all in the channel between the rows where the
first north pair's access channel opens into it (x = 55 to 60 um)::

    [INFO GRT-9011] Tightest area (54.7, 62.7) (57.0, 65.0) um: 122% of what detailed routing can fill; 14.4% of the die is above 100%.

The repairs of the global-route stage then added 353 buffers and resized
3,008 cells, and the stage's own incremental reroute, limited to three
passes, left 85 edges over. Two steps followed:

- The channel between the rows grew by 1.92 um (height 105.6 um) and the
  outline narrowed to 186.516 um to keep the free area. The first pass then
  left 2 edges, both vertical, at the mouth of the second pair's channel.
- A full global route after the stage's repairs (``flow/groute_post.tcl``)
  took the 85 edges after the repairs to 3.

A third try, a smaller M3 reserve (0.15 instead of 0.20), left 5 edges and
lost 11 ps of setup, and was taken back. With the SLVT clock tree below, the
final layout's last route has 8 edges over by one track (the incremental
route before it had 1), all with free tracks; detailed routing ends with 0
violations. Zero overflow before detailed routing is not reached.

.. list-table::
   :header-rows: 1

   * - Cluster run
     - Outline (um)
     - Overflow, first pass
     - Overflow, end of stage
     - Final setup / hold (ps)
   * - 103.68 high
     - 188.73 x 103.68
     - 9
     - 9 (85 after repairs)
     - +13.7 / +10.5
   * - 105.6 high
     - 186.516 x 105.6
     - 2
     - 85 after repairs
     - +16.0 / +9.2
   * - full route after repairs
     - 186.516 x 105.6
     - 2
     - 3
     - +14.8 / +13.7
   * - SLVT clock buffers, ECO (final)
     - 186.516 x 105.6
     - 2
     - 8
     - +25.2 / +13.9

Top
---

The top keeps its structure; its height follows the clusters (462.336 um)
and the band is 47.088 um. With a band of 48.816 um the top's own logic used
57.9% of outline B's free area at placement; at 47.088 um it uses 64.9% at
the final layout. The full global route after the repairs left A with 23
edges over (32 after the incremental reroute) and B with 10 (23 before).
Detailed routing ends with 0 violations in both.

ECO stage
---------

``flow/eco.tcl`` runs on each routed database with the layout extracted. It
returns SLVT logic cells with slack to LVT in bands of 200 and 150 ps, stops
at the first band that would take setup below 10 ps (100 ps in every level),
repairs the nets behind ``test_mode`` with the case lifted, repairs slew
with a fifth of each limit in hand, setup with 15 ps and hold with 20 ps,
repairs slew once more behind the hold buffers, and routes the changed nets
again (0 violations at every level). Log lines of the final runs::

    cluster  [INFO FLW-0954] 1154 cells from SLVT to LVT
    cluster  [INFO FLW-0956] after: setup 25.2 ps, hold 13.9 ps
    top_a    [INFO FLW-0954] 2023 cells from SLVT to LVT
    top_a    [INFO RSZ-0032] Inserted 73 hold buffers.
    top_a    [INFO RSZ-0034] Found 8 slew violations.
    top_a    [INFO FLW-0956] after: setup 65.0 ps, hold 19.3 ps
    top_b    [INFO FLW-0954] 2260 cells from SLVT to LVT
    top_b    [INFO RSZ-0034] Found 2 slew violations.
    top_b    [INFO RSZ-0032] Inserted 66 hold buffers.
    top_b    [INFO RSZ-0034] Found 7 slew violations.
    top_b    [INFO FLW-0956] after: setup 70.0 ps, hold 18.7 ps

Before the stage the cluster was at 32.6% SLVT; after it at 27.4%. In the
cluster the hold repair ended at 13.9 ps, short of its 20 ps margin.

Outline B's first whole sign-off run on these layouts failed
``electrical`` on 13 pins::

    fail slew/func/SS: 13 pins over; worst u_ring_reset.u_bypass/B1 0.3618 ns (at most 0.32)

The inverted ``test_mode`` net, an INVxp33 driving five reset bypasses, had
378 ps of slew, which the flow never saw because its constraints hold
``test_mode`` low. The stage now lifts the case for one electrical repair
ahead of the others (run after them, the same call had left the net as it
was), which sized the inverter to INVx1. The next check read one pin over,
a scan input at 320.5 ps, fed by a hold buffer of the stage that drove 80 um
of wire; the last electrical repair behind the hold repair fixed it (85 ps)
and seven more such nets in B and eight in A. A second whole run of A had
been stopped by the machine running out of memory, with a CI run beside the
two top runs.

Clock latency
-------------

A flat report of the earlier layouts at 64 inputs (``flow/clock_report.tcl``)
showed where the top's 410 to 490 ps came from: the clusters' own trees used
RVT buffers (41 to 62 ps a stage) and took 307 to 336 ps below the cluster's
clock pin, and the top's tree builder balanced its own registers against
that insertion delay with a chain of six fanout-one buffers (132 ps in A).
The root sits at the ``clk`` pin, next to the band's registers, so its
position was not the cause. The cluster now uses SLVT clock buffers like the
top.

.. list-table::
   :header-rows: 1

   * - Register clock latency at SS (flow report)
     - Before (RVT cluster tree)
     - After (SLVT cluster tree)
   * - ``sc_cluster``
     - 289.6 ps
     - 209.1 ps
   * - ``sc_top`` A
     - 420.8 ps
     - 329.5 ps
   * - ``sc_top`` B
     - 477 ps (64 inputs)
     - 350.6 ps

The flat figures of every level, mode and corner of the final layouts are in
``build/top_*/flat/clock_*.rpt`` (``make clock-report-top_a
clock-report-top_b``).

Flat clock arrival of the final layouts (``make clock-report-top_a
clock-report-top_b``, ps; shift mode gives the same figures)::

    outline corner  top regs  cluster regs (4 copies)  top SRAMs  all clk: mean / skew  ring_clk mean
    A       SS      329.5     333.7 to 338.8           300.7      331.6 / 82.3          162.3
    A       FF      199.0     203.6 to 210.6           182.9      201.9 / 53.9           97.6
    B       SS      350.6     323.9 to 344.7           336.1      346.3 / 97.9          216.8
    B       FF      222.8     199.3 to 221.9           211.9      220.1 / 68.3          116.3

The skew over all of ``clk`` comes mostly from the SRAM clock pins, which
spread 77 ps inside each cluster at SS; the registers of each group stay
within 20 to 28 ps. In B the ring clock's root stands 179 um from its pin on
the east edge, which costs about 50 ps against A; the ring paths have 4 ns.

Scan chain ends
---------------

The cluster's chains are now cut from the serpentine order as before and
then folded: each runs out along the south half of its band and back along
the north half, so both ends sit at the west edge, and a buffer stands at
each scan pin (``SCAN_FOLD`` in ``flow/scan_stitch.tcl``). The arrival at
``scan_out`` at SS, clock latency included, was 583 ps on ``scan_out[0]``
at 64 inputs; on the final layout at 80 it is 352 to 433 ps over the four
chains (the place-and-route tool's timer, flow SDC, extracted wires), and every ``scan_in`` path keeps at
least 216 ps of setup slack in the functional budget.
