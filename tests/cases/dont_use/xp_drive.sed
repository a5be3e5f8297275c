# A spare inverter takes the fractional drive INVxp67
s/^\( *- spare_g000_inv_0 \)INVx2_ASAP7_75t_L /\1INVxp67_ASAP7_75t_L /
