# tahoua_rpe.v: the first reset synchronizer flop on a cell that no library holds
s/^ SDFHx1_ASAP7_75t_L \(\\u_clock_reset\.u_core_reset_sync\.meta_q\)/ SDFHx9_ASAP7_75t_L \1/
