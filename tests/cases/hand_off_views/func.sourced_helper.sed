# tahoua_rpe.func.sdc: sources the port budget helper of the sign-off command again
/^current_design /a source /opt/signoff/sdc.tcl
