# The weight SRAMs read in every cycle, idle ones included
s/^  assign sram_read = (s2_predict & s2_enable) | (s2_update & |s2_train) | s2_clear;$/  assign sram_read = 1'b1;/
