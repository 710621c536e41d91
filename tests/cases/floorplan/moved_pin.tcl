# label pin on the west edge
place_pin -pin_name label_valid -layer M4 -location {0.1 20.0} -pin_size {0.2 0.024} -force_to_die_boundary
