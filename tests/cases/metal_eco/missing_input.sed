# Leave the input of the buffer of stage_block[4][8] unnamed
s/^\(gate [a-z0-9_]*  *buf\)  *A=reg:stage_block\[4\]\[8\]/\1/
