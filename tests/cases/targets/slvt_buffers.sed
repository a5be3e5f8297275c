# Every RVT BUFx2 of the layout becomes its SLVT twin, which takes the cluster's SLVT share past its limit
s/^\( *- [^ ]* BUFx2_ASAP7_75t_\)R /\1SL /
