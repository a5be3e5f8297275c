# The first filler cell moves one site west, onto its neighbour
0,/\(- FILLER_[0-9_]* FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( \)5562 0 )/s//\15508 0 )/
