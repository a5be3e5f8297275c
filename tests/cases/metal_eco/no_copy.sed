# Narrow the move of bucket bit 0 to slot 0: the gate that forms bit 0 feeds
# the buckets of every slot, and the file copies none of it
s/^\(move reg:stage_block\[4\]\[4\] u_combine\.bucket\)\*/\1[0]*/
