# Pins of sc_cluster
# Every pin is on the west edge, which faces the top's band.
set_io_pin_constraint -region left:* -pin_names [get_ports *]
