# ring_in_valid one M4 track north of its place, x left as the outline gives it
/^  PIN ring_in_valid$/,/^  END ring_in_valid$/s/RECT  \([0-9.]*\) 227.184 \([0-9.]*\) 227.208 ;/RECT  \1 227.232 \2 227.256 ;/
