# Outline A of sc_top, held as a goal from RTL freeze
[[goal]]
figure = "die_width_um"
max = 256.284

[[goal]]
figure = "die_height_um"
max = 462.336
