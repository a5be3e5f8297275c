# The netlist's first RVT AND2 becomes an OR2
0,/^\( *\)AND2x2_ASAP7_75t_R /s//\1OR2x2_ASAP7_75t_R /
