# Case change: threshold bucket b(s) = A[3:0] ^ A[11:8] ^ s, made on spare cells
#
# gate NAME KIND PIN=SOURCE ...
#   A new gate on a spare cell of KIND (nand2 nor2 inv aoi22 oai22 mux xor2 buf).
#   It drives a new net eco_NAME. SOURCE is reg:R (the QN output of register R),
#   gate:G (the output of an earlier gate) or pin:I/P (the net now on pin P of I).
#   Its inputs are A and B (nand2, nor2, xor2), A (inv, buf) or A1, A2, B1 and
#   B2 (aoi22, oai22, mux), each named once. NAME must be new to the layout,
#   earlier changes included.
# move FROM REACH POLARITY=GATE ...
#   Cuts every load pin of FROM (reg:R or inst:I, followed through buffers and
#   inverters) whose fan-out reaches only registers named REACH, and puts it on
#   the gate's net. Pins an even number of inverters from FROM take qn= (for a
#   register) or same= (for a gate), the others q= or inverse=. REACH is
#   matched against names as the RTL gives them, with * as its only wildcard
#   (u_combine.bucket[0]* is slot 0).
#
# Every register stores the true value and drives QN. A mux is the AO22
# cell: Y = A1 & A2 | B1 & B2, with no select pin of its own.

# Resolve, R1: the adaptation's bucket base bit k takes A[8+k] for A[4+k]
# r1_block holds rslv_addr[46:6]. The loads of r1_block[4+k] that reach only
# the thresholds take r1_block[8+k] instead, through a buffer for the QN
# polarity and an inverter for the true one. Its loads in the history stay.
# These paths have the least slack, so they choose their spares first.
gate r0_qn   buf   A=reg:r1_block[8]
gate r0_q    inv   A=reg:r1_block[8]
move reg:r1_block[4] u_combine.threshold* qn=r0_qn q=r0_q

gate r1_qn   buf   A=reg:r1_block[9]
gate r1_q    inv   A=reg:r1_block[9]
move reg:r1_block[5] u_combine.threshold* qn=r1_qn q=r1_q

gate r2_qn   buf   A=reg:r1_block[10]
gate r2_q    inv   A=reg:r1_block[10]
move reg:r1_block[6] u_combine.threshold* qn=r2_qn q=r2_q

gate r3_qn   buf   A=reg:r1_block[11]
gate r3_q    inv   A=reg:r1_block[11]
move reg:r1_block[7] u_combine.threshold* qn=r3_qn q=r3_q

# Prediction, stage 4: the bucket base bit k takes A[8+k] for A[4+k]
# stage_block[4] holds req_addr[46:6]. Only the loads of stage_block[4][4+k]
# that reach the bucket registers move; the stage-5 register and the hold of
# its own keep theirs.
gate p0_qn   buf   A=reg:stage_block[4][8]
gate p0_q    inv   A=reg:stage_block[4][8]
move reg:stage_block[4][4] u_combine.bucket* qn=p0_qn q=p0_q

gate p1_qn   buf   A=reg:stage_block[4][9]
gate p1_q    inv   A=reg:stage_block[4][9]
move reg:stage_block[4][5] u_combine.bucket* qn=p1_qn q=p1_q

gate p2_qn   buf   A=reg:stage_block[4][10]
gate p2_q    inv   A=reg:stage_block[4][10]
move reg:stage_block[4][6] u_combine.bucket* qn=p2_qn q=p2_q

gate p3_qn   buf   A=reg:stage_block[4][11]
gate p3_q    inv   A=reg:stage_block[4][11]
move reg:stage_block[4][7] u_combine.bucket* qn=p3_qn q=p3_q
