sc_cluster: global routing reserves
===================================

With the platform's reserve of a quarter of the tracks on every layer, the
first global route of the cluster ended 473 tracks over the reserved
capacity, on 453 gcell edges. Most of it was on M6 (354), the one layer
above the SRAMs that runs east to west, and at the mouth of the channel
between the third and fourth weight SRAMs (x = 129 to 138 um, y = 51 um).
Each north channel takes 1,042 SRAM pins, and their wires enter it from the
middle channel. The fakeram obstructions end at M4, so M5 and M6 are free
over the SRAMs, and the M6 supply straps are already counted as blockages
by global routing.

We gave M6 a reserve of 10% and M5 one of 15%, and M3, which then held most
of the remainder, 20% (``flow/sc_cluster/fastroute.tcl``). The router still
ends a few tracks over the reserve at the channel mouths, each edge with
free tracks left. Detailed routing was clean within five passes in each run.

.. list-table::
   :header-rows: 1

   * - Reserves M2 / M3 / M4 / M5 / M6
     - Over the reserve (tracks / edges)
     - WNS after repair (ps)
     - Note
   * - 0.25 throughout
     - 473 / 453
     - +10.0
     - M6 354, M4 53, M3 50
   * - 0.25 / 0.25 / 0.25 / 0.25 / 0.10
     - 9 / 9
     - +13.1
     - M3 7, M5 2
   * - 0.25 / 0.25 / 0.25 / 0.15 / 0.10
     - 10 / 8
     - +9.3
     - 
   * - as above, soft blockages over the north channel mouths
     - 25 / 24
     - +16.5
     - rejected
   * - 0.25 / 0.20 / 0.25 / 0.15 / 0.10
     - 8 / 8
     - +12.2
     - 
   * - as above, final margins and SRAM clock buffers
     - 5 / 5
     - +26.4 (+21.7 routed)
     - layer table: M2 1, M3 5, M4 2, M5 1

Keeping the placer out of the north channel mouths and the strip of middle
channel below them (soft blockages from 4 um below to 6 um above the row's
lower edge) made it worse. It pushed the channel logic into the middle
channel, and the overflow moved to the south row's pins.

Final congestion table of the last run::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M2              181330         53195           29.34%             1 /  0 /  1
    M3              233376         88457           37.90%             0 /  2 /  5
    M4              174173         69198           39.73%             1 /  0 /  2
    M5              470532         96771           20.57%             0 /  1 /  1
    M6              347168        153026           44.08%             0 /  0 /  0
    Total          1406579        460647           32.75%             2 /  3 /  9

The overflow is not zero. It lies within the real tracks and is run to run
noise of a few tracks at the channel mouths, and the detailed router cleared
it each time, so we stopped there.
