# tahoua_rpe.pins.txt: clk listed on M6, where the abstract has no shape of it
s/^clk\( *\)west  M4 /clk\1west  M6 /
