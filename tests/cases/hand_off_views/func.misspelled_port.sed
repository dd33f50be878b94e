# tahoua_rpe.func.sdc: the budgets of desc_valid written for a port desc_vaild
s/\[get_ports {desc_valid}\]/[get_ports {desc_vaild}]/
