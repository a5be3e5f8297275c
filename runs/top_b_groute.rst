sc_top: global route of outline B
=================================

The placed outline B (band 48.816 um) was routed globally on M2 to M7 with
the stock reserve of a quarter of the tracks (``make top_b-groute-check``),
before any clock tree. The route is a study of the floorplan: it reports the
overflow for each layer and checks review finding R9, that every ring pin
has a way in.

The route ends 43 tracks over the reserve on 41 gcell edges. Every edge
still has free tracks, and 1.0% of the die is above 100%. All of the
overflow is on the vertical layers at the band's east edge, where the buses
run north and south to the clusters, and the worst spot is at (39.9, 194.9)
um::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M2              600788         84861           14.12%             0 /  0 /  0
    M3              808377        333449           41.25%             0 /  2 / 17
    M4              604387        136983           22.66%             0 /  0 /  0
    M5              721219        267410           37.08%             0 /  2 / 13
    M6              459329         84411           18.38%             0 /  0 /  0
    M7             1579162        183368           11.61%             0 /  1 / 13
    Total          4773262       1090482           22.85%             0 /  5 / 43

All 88 ring nets, ``ring_clk`` included, keep to the middle channel east of
the band, within 1 um (under two gcells) of its edges. They use M2 to M4
for the most part, and M5 to M7 in places. The ring pins stand level with
the channel (y = 214.7 to 223.0 um), so none of them sits in front of a
cluster. Excerpt::

    ring net ring_in_addr[0]   layers M3:4 M4:1 M5:1 M6:1 M2:3 M1:1  x 46.17 to 224.86  y 214.89 to 216.03
    ring net ring_in_data[11]  layers M4:7 M5:3 M3:7 M2:4 M1:1       x 43.32 to 224.86  y 216.60 to 218.31
    figure ring_nets 88
    figure ring_nets_outside_channel 0

The total wire length is 756 mm. The band's vertical layers are the first
to run short. A wider band, which would also lower the top's utilization
below the 64% target, or a smaller reserve on M7, is the first remedy if
the routed top does not close.

Not checked: outline A, whose ring wires cross the 19.6 um strip over the
decap rows, and the route after the clock tree and timing repair.
