# tahoua_rpe.shift.sdc: clk propagated under the name clock, which no clock has
s/^set_propagated_clock \[get_clocks {clk}\]$/set_propagated_clock [get_clocks {clock}]/
