# tahoua_rpe.pins.tcl: clk placed 1 um above its pin shape
s/^place_pin -pin_name clk -layer M4 -location {0\.1 44\.94}$/place_pin -pin_name clk -layer M4 -location {0.1 45.94}/
