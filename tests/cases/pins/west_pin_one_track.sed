# clk one M6 track (0.064 um) north of its place
/^ *- clk + NET clk /,/;$/s/FIXED ( 16 221392 ) N ;/FIXED ( 16 221456 ) N ;/
