# Leave the second input of the bit-0 prediction XOR2 unnamed
s/^\(gate p0_base *xor2 *A=reg:stage_block\[4\]\[0\]\) B=reg:stage_block\[4\]\[4\]/\1/
