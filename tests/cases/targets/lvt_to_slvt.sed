# Every LVT cell of the layout becomes its SLVT twin, which takes the cluster's SLVT share past its limit
s/^\( *- [^ ]* [A-Za-z0-9]*_ASAP7_75t_\)L /\1SL /
