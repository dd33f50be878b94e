# tahoua_rpe_SS.lib: the pin desc_valid renamed desc_vaild
s/^\( *\)pin("desc_valid") {/\1pin("desc_vaild") {/
