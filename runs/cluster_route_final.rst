sc_cluster: routing, fill, GDS and views
========================================

The cluster goes from global route through detailed routing, fill cells
(decap and filler in every free site), the GDS merge and the views for the
top. Detailed routing started from a global route 5 tracks over the
reserve. It was clean after five passes (3,203, 1,018, 572, 267, 201, then
0 violations), in six seconds on 8 threads. The whole flow, from the netlist
to the views, takes under two minutes.

The margins were set from sign-off. With a hold margin of 10 ps, sign-off
read hold at +3.1 ps. Closing notes that hold inside a block reads 4 to 6
ps worse in flat timing than alone, and routing takes about 10 ps of the
hold that global routing shows at the fast corner, so HOLD_SLACK_MARGIN is
now 20 ps. One layout then came out of routing at -9.9 ps on an SRAM input
behind four hold buffers, against +6.3 ps at global route. Since routing
moves setup by up to 15 ps either way from run to run, SETUP_SLACK_MARGIN is
15 ps.

.. list-table::
   :header-rows: 1

   * - Routed layout
     - Setup slow (ps)
     - Hold slow / fast (ps)
     - Sign-off setup / hold (ps)
     - Cells
     - Cell area (um2)
   * - Margins: hold 10, setup 0 ps
     - +5.5
     - 24.2 / 6.7
     - +23.2 / +3.1
     - 20,655
     - 2,422.9
   * - Margins: hold 20, setup 0 ps
     - +9.3
     - 26.3 / 8.7
     - +14.4 / +7.1
     - 20,662
     - 2,400.2
   * - Margins: hold 20, setup 15 ps; SRAM buffers beside the tree (final)
     - +21.7
     - 44.9 / 16.1
     - +38.5 / +15.5
     - 20,377
     - 2,387.3

A whole sign-off run on the final layout took 5 minutes and ended OPEN, with
26 checks passed. gatesim stays open on its pending row, and there is no
recorded run yet. Power was 50.2 mW. The DRC deck found only markers of the
rules that stock blocks also break.

Two faults were found with the project's floorplan check and are fixed:

- Synthesis leaves the four ``scan_out`` ports, tied low, on one net. The
  stitching took that net over for each chain in turn, so all four ports
  ended on the last chain's buffer and chains 0 to 2 reached no port.
  Sign-off's equivalence checks leave the scan outputs out and passed
  regardless. Each port now leaves the tie net for a net of its own, and a
  tie left without loads is removed. The check traces all four chains
  (306 or 307 flops each).
- The SRAMs had their rows cut 2 um around them but no instance halo, so the
  check took the halo ring as free area and read 35% utilization. With
  halos of MACRO_HALO, the final layout reads 59.9% against 62 +/- 3%. The
  placed layout reads 54.2%, because the tree, the hold buffers and global
  routing's repair add 10% of cell area after it.

The views are written from the final database in two sessions, each with
one corner's libraries and its own extraction. The cluster's SDC is read
with ``::sdc_views`` set (no driving cell on the clock port). The slow
view's clock-to-output on ``partial[0]`` starts at 437 ps and the fast
view's at 223 ps, so neither took the other's corner. The LEF has the supply
pins as the M6 straps, across the whole block.

Not checked: the views against flat timing of the top, and the M5 supply
straps, which end 23 nm outside the die at the north and south edges. The
core fills the die, and the stripes reach the followpin rails at its edge.
