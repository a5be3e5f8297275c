# The first filler cell moves one site west, onto its neighbour
0,/\(- FILLER_[0-9_]* FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( \)19656 0 )/s//\119602 0 )/
