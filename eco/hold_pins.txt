# Shift-mode hold endpoints at FF that fell under the 1.0 margin of +1.7 ps
# after the ECO's routing (sign-off report timing/shift/FF/hold.rpt of the
# ECO layout without them: +0.8 and +1.6 ps). flow/eco11.tcl puts a delay
# cell in front of each.
u_core_config.scale_q[94]$_SDFFE_PP0P_/D
u_core_config.scale_q[67]$_SDFFE_PP0P_/D
