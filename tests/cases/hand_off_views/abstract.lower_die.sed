# tahoua_rpe.lef: the macro 2 um lower than the die
s/^  SIZE 226\.152 BY 181\.98 ;$/  SIZE 226.152 BY 179.98 ;/
