# Release 1.1: threshold bucket b(s) = A[9:6] ^ A[13:10] ^ s, made on spare cells
#
# gate NAME KIND PIN=SOURCE ...
#   A new gate on a spare cell of KIND (nand2 nor2 inv aoi22 oai22 mux xor2 buf).
#   It drives a new net eco_NAME. SOURCE is reg:R (the QN output of register R),
#   gate:G (the output of an earlier gate) or pin:I/P (the net now on pin P of I).
#   Its inputs are A and B (nand2, nor2, xor2), A (inv, buf) or A1, A2, B1 and
#   B2 (aoi22, oai22, mux), each named once.
# move FROM REACH POLARITY=GATE ...
#   Cuts every load pin of FROM (reg:R or inst:I, followed through buffers and
#   inverters) whose fan-out reaches only registers named REACH, and puts it on
#   the gate's net. Pins an even number of inverters from FROM take qn= (for a
#   register) or same= (for a gate), the others q= or inverse=.
#
# Every register stores the true value and drives QN. A mux is the AO22
# cell: Y = A1 & A2 | B1 & B2, with no select pin of its own.

# Resolve, R1: the adaptation's bucket base bit k is A[6+k] ^ A[10+k]
# r1_block holds rslv_addr[46:6]. Its low four bits also feed the history and
# the scan chain, so only the loads inside the threshold adaptation move.
# These paths have the least slack, so they come first. Each bit takes both
# polarities from two levels of cells: inverters give the true bits, AOI22
# their XOR and OAI22 its inverse, each with a buffer.
gate r0_a    inv   A=reg:r1_block[0]
gate r0_b    inv   A=reg:r1_block[4]
gate r0_q    aoi22 A1=gate:r0_a A2=gate:r0_b B1=reg:r1_block[0] B2=reg:r1_block[4]
gate r0_qn   oai22 A1=gate:r0_a A2=gate:r0_b B1=reg:r1_block[0] B2=reg:r1_block[4]
gate r0_qb   buf   A=gate:r0_q
gate r0_qnb  buf   A=gate:r0_qn
move reg:r1_block[0] u_combine.threshold* q=r0_qb qn=r0_qnb

gate r1_a    inv   A=reg:r1_block[1]
gate r1_b    inv   A=reg:r1_block[5]
gate r1_q    aoi22 A1=gate:r1_a A2=gate:r1_b B1=reg:r1_block[1] B2=reg:r1_block[5]
gate r1_qn   oai22 A1=gate:r1_a A2=gate:r1_b B1=reg:r1_block[1] B2=reg:r1_block[5]
gate r1_qb   buf   A=gate:r1_q
gate r1_qnb  buf   A=gate:r1_qn
move reg:r1_block[1] u_combine.threshold* q=r1_qb qn=r1_qnb

gate r2_a    inv   A=reg:r1_block[2]
gate r2_b    inv   A=reg:r1_block[6]
gate r2_q    aoi22 A1=gate:r2_a A2=gate:r2_b B1=reg:r1_block[2] B2=reg:r1_block[6]
gate r2_qn   oai22 A1=gate:r2_a A2=gate:r2_b B1=reg:r1_block[2] B2=reg:r1_block[6]
gate r2_qb   buf   A=gate:r2_q
gate r2_qnb  buf   A=gate:r2_qn
move reg:r1_block[2] u_combine.threshold* q=r2_qb qn=r2_qnb

# Bit 3 reaches the adaptation only in the true polarity.
gate r3_a    inv   A=reg:r1_block[3]
gate r3_b    inv   A=reg:r1_block[7]
gate r3_q    aoi22 A1=gate:r3_a A2=gate:r3_b B1=reg:r1_block[3] B2=reg:r1_block[7]
gate r3_qb   buf   A=gate:r3_q
move reg:r1_block[3] u_combine.threshold* q=r3_qb

# Prediction, stage 4: the base of bucket bit k is A[6+k] ^ A[10+k]
# stage_block[4] holds req_addr[46:6]. Each bucket register takes base bit k
# (or its inverse) through a NOR2 (AND2 for the inverse) with the stage-4 load
# enable. The NOR2 also feeds stage_block[5], so the buckets get a copy of it.
# A NOR2 with both inputs joined gives the inverse, which leaves the groups'
# inverters to the resolve. Bit 3 is the same in every slot, so no bucket
# takes its inverse.
gate p0_base xor2  A=reg:stage_block[4][0] B=reg:stage_block[4][4]
gate p0_inv  nor2  A=gate:p0_base B=gate:p0_base
gate p0_load nor2  A=gate:p0_inv B=pin:_058645_/B
move reg:stage_block[4][0] u_combine.bucket* qn=p0_inv
move inst:_058645_ u_combine.bucket* same=p0_load

gate p1_base xor2  A=reg:stage_block[4][1] B=reg:stage_block[4][5]
gate p1_inv  nor2  A=gate:p1_base B=gate:p1_base
gate p1_load nor2  A=gate:p1_inv B=pin:_058647_/B
move reg:stage_block[4][1] u_combine.bucket* qn=p1_inv
move inst:_058647_ u_combine.bucket* same=p1_load

gate p2_base xor2  A=reg:stage_block[4][2] B=reg:stage_block[4][6]
gate p2_inv  nor2  A=gate:p2_base B=gate:p2_base
gate p2_load nor2  A=gate:p2_inv B=pin:_058649_/B
move reg:stage_block[4][2] u_combine.bucket* qn=p2_inv
move inst:_058649_ u_combine.bucket* same=p2_load

gate p3_base xor2  A=reg:stage_block[4][3] B=reg:stage_block[4][7]
gate p3_inv  nor2  A=gate:p3_base B=gate:p3_base
gate p3_load nor2  A=gate:p3_inv B=pin:_058651_/B
move inst:_058651_ u_combine.bucket* same=p3_load
