# Clock tree cells that the ECO moves to a faster flavour of the same
# footprint (flow/eco11.tcl, clock cells in a faster flavour). New wires beside
# the trunk nets clknet_0, clknet_1_0__f and clknet_2_0__f_clk_trunk add 1.9 fF
# of coupling at SS, which put the latest clk sink, below clknet_3_2__f, at
# 350.9 ps against the 350 ps limit. The swap brings it to 348.8 ps, and the
# sinks below this cell arrive about 2 ps earlier at FF.
clkbuf_3_2__f_clk_trunk BUFx12f_ASAP7_75t_SL
