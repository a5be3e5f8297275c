# A decap filler of row 0 moves one site west, onto the filler it abuts
0,/\(- FILLER_[0-9_]* DECAPx10_ASAP7_75t_R + SOURCE DIST + PLACED ( \)54216 0 )/s//\154162 0 )/
