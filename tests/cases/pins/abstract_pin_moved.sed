# req_valid one M6 track north of its place
/^  PIN req_valid$/,/^  END req_valid$/s/RECT  0 108.48 0.032 108.512 ;/RECT  0 108.544 0.032 108.576 ;/
