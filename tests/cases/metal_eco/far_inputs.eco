# Bucket bit 0 of the prediction from an XOR2 of a resolve register and a
# register of the ring link, which lie far apart
gate spread    xor2  A=reg:r1_block[8] B=reg:u_ring_link.status_data[0]
gate spread_q  inv   A=gate:spread
move reg:stage_block[4][4] u_combine.bucket* qn=spread q=spread_q
