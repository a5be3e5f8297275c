# A spare flop whose D a change has taken off its tie, left out of the chains
s/\.D(spare_g000_zero)/.D(s2_local[3])/
