# Outline A of sc_top in release 2.0, narrower by the cluster's 7.56 um
[[goal]]
figure = "die_width_um"
max = 248.076

[[goal]]
figure = "die_height_um"
max = 462.336
