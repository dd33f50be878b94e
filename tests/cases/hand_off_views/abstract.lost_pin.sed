# tahoua_rpe.lef: the pin desc_valid left out
/^  PIN desc_valid$/,/^  END desc_valid$/d
