# Case change: one inverter on a partial-sum register of slot 0
gate case_inv inv A=reg:g_slot[0].u_adder.partial[10]
