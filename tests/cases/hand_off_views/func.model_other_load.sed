# tahoua_rpe.func.model.sdc: desc_ready loaded with 20 fF, which the functional view does not give
s/^set_load -pin_load 10\.0000 \[get_ports {desc_ready}\]$/set_load -pin_load 20.0000 [get_ports {desc_ready}]/
