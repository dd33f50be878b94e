# tahoua_rpe_SS.spef: cut off after its first 200,000 lines
200000q
