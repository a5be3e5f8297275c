# Outline A of sc_top in release 2.0: B's width / 0.92 on the site grid, 8.208 um
# narrower than in 1.2
[[goal]]
figure = "die_width_um"
max = 248.076

[[goal]]
figure = "die_height_um"
max = 462.336
