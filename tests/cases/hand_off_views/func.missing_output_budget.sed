# tahoua_rpe.func.sdc: desc_ready without output delays, so the port is unconstrained
/^set_output_delay .*\[get_ports {desc_ready}\]$/d
