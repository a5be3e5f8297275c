# A second change, on the case change's result: the first field of bucket
# bit 0 takes A[12] in place of A[0]
gate s0_qn   buf   A=reg:stage_block[4][12]
gate s0_q    inv   A=reg:stage_block[4][12]
move reg:stage_block[4][0] u_combine.bucket* qn=s0_qn q=s0_q
