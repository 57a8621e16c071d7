place_pin -pin_name fmt_tvalid -layer Metal3 -location {0 400} -pin_size {0.3 0.3}
