Spare cells and the ECO stage's hold repair
===========================================

Every level was built again with spare-cell groups (``flow/spares.tcl``,
derived in the floorplan document) and with the ECO stage's new hold
repair. All runs are at 8 threads from the flow of this record's commit or
its direct predecessors; the final row of each table is the layout that was
signed off for release 1.0.

Placing the groups
------------------

The first placement put each group in one row, about 9.7 um wide, on a
14 um grid. Three faults came out on the way:

- The loop that tied the new cells' pins skipped the flops' clock pins,
  whose LEF use is CLOCK, so they were never wired. The final database
  showed them on the tie net while the written netlist and DEF left them
  open, and sign-off's ``parasitics`` check found the tie nets only partly
  extracted. The spare report, which skipped such pins
  the same way, had passed; both now take signal and clock pins.
- The tie net had the tie cell's name. The written netlist then declared a
  wire and a cell of the same name, and sign-off's netlist reader stopped
  on it. The net is now ``spare_gNNN_zero``.
- With the flops' clock pins tied, sign-off's ``constrained`` check failed
  on 50 register clock pins without a clock. The flops are now on the core
  clock, so the tree builder takes them as sinks.

The single-row groups did not fit the 7.9 um access channels between SRAMs,
and the cluster's farthest register stood 58.1 um from a group (159 ps of
detour by the reach model). Groups now stand on two rows, about 5 um wide,
and more groups go next to any register that is still more than 36 um from
one after the grid.

.. list-table::
   :header-rows: 1

   * - Cluster placement
     - Groups
     - Cells
     - Farthest register
   * - one row, 18 um grid
     - 25
     - 425 (1.8%)
     - 58.1 um
   * - two rows, 20 um grid, far registers served
     - 21
     - 357 (1.52%)
     - 43.1 um

In the release layouts the tops carry 58 (A) and 53 (B) groups, 1.62% and 1.53%
of their cells, and every register is within 22.4 um of a group. The
cluster's 43.1 um register lies in the edge rows under the counter banks,
where no pair of rows has room within 36 um.

Hold repair in the ECO stage
----------------------------

The record of global-route overflow has one cluster layout on which outline
B's ECO stage added 4,308 hold buffers. That run was rebuilt (commit
``10ac1d4`` with the cluster's full route after the stage's repairs left
out) and gave 4,308 again. Before repair, 126 ends stood under the 20 ps
margin at FF:

.. list-table::
   :header-rows: 1

   * - Ends under 20 ps
     - Count
     - Slack (ps)
   * - Scan shift, register QN straight to the next SI
     - 100
     - 15.1 to 20.0
   * - Input ports into the resolve and request registers
     - 22
     - 11.2 to 19.9
   * - Register to D
     - 3
     - 19.2 to 20.0
   * - Reset removal into ``rslv_ready_q``
     - 1
     - 19.7

No end touched a cluster pin. Of the 4,308 cells, 4,305 were HB1xp67, 4,199
served one end each, and they padded 4,304 ends: about 150 that were under
the margin and over 3,000 scan-shift ends that stood at 20 to 25 ps. By
default the repair pads ends that meet the margin narrowly while the rows
have free sites, and the top has some 3,700 such scan-shift ends. The
verbose table showed the worst slack at 20.3 ps after 1,473 cells; the next
20 passes added 2,835 cells and changed nothing. Taking the fill out of the
rows first, with nothing else changed, made the normal layouts take 3,063
(B) and 3,896 (A) cells, so the count followed the free room.

The repair now pads only ends under the margin (``-hold_missed_only``) and
keeps the setup margin, since one hold cell on a shared input buffer of B
(``req_addr[42]``) cost the hash path behind it 50 ps with a setup margin
of 0. The stage also stops when hold repair adds more than 300 cells
(``ECO_HOLD_CELLS``). On this session's first cluster with spares, before
the change, the bound stopped the stage at 301 cells for 54 scan-shift ends
at 9.2 ps.

The stage's fill handling had a fault of its own: with every row full of
fill, the repair found no room, moved cells instead and left 63 nets
without wires, and the stage saw no change because it compared only cell
names and masters. The final stage then failed extraction on 63 open nets.
Fill now comes out before the repairs, and a moved cell counts as a change.

.. list-table::
   :header-rows: 1

   * - Layout
     - ECO hold cells
     - Final setup / hold (ps)
   * - B on the variant cluster, old repair
     - 4,308
     - 48.2 / 20.3
   * - B on the variant cluster, new repair
     - 112
     - 48.6 / 20.0
   * - A at ``10ac1d4``, new repair
     - 92
     - 65.7 / 20.0
   * - B at ``10ac1d4``, new repair
     - 71
     - 19.9 / 20.0
   * - cluster with spares, 20 ps margin
     - 46
     - 30.9 / 20.1
   * - A with spares, 20 ps margin
     - 105
     - 16.6 / 20.0
   * - B with spares, 20 ps margin
     - 96
     - 18.5 / 20.0
   * - cluster, release layout (10 ps margin)
     - 1
     - 31.2 / 10.8
   * - A, release layout
     - 0
     - 34.8 / 15.4
   * - B, release layout
     - 0
     - 62.2 / 14.1

Setup and hold are the ECO stage's own figures (``FLW-0956``); sign-off's
are in the README. With the 20 ps margin outline A lost setup in the stage
(43.0 to 16.6 ps) while hold was padded, and sign-off then read -11.1 ps on
a path of long wires (``runs/signoff_top_a.rst``). Sign-off reads hold 2 to
3 ps below this stage, so the margin is now 10 ps, and the release layouts
took 1, 0 and 0 hold cells.

Global-route overflow
---------------------

Measured on the layouts with spare cells (edges over the reserved
capacity at the end of the global-route stage): cluster 6 (was 8). The tops
came to A 11 and B 9 (were 23 and 10) on the first cluster with spares, and
to A 21 and B 23 in the release layouts, built on the cluster of the final
ECO settings and, in B, with the ring inputs double-spaced; most edges are
one track over, a few two or three. The spare groups keep out of the
earlier edges by 3 um, and the edges moved but did not vanish;
``signoff/pending`` carries the figures.
