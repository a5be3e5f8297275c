# sc_top: the start-up clear flag loses its reset value
/clearing   <= 1'b1;/d
