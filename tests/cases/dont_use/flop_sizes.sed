# A scan flop grows from the swap's SDFHx1 to SDFHx2, and a spare flop to SDFHx4
s/^\( *- g_slot\\\[0\\\]\.u_adder\.partial\\\[0\\\]\$_DFF_P_ \)SDFHx1_ASAP7_75t_R /\1SDFHx2_ASAP7_75t_R /
s/^\( *- spare_g000_flop_0 \)SDFHx1_ASAP7_75t_R /\1SDFHx4_ASAP7_75t_R /
