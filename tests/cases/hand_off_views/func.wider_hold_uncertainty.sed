# tahoua_rpe.func.sdc: 2 ps more hold uncertainty on both clocks than the constraints give
s/^set_clock_uncertainty -hold 10\.0000 /set_clock_uncertainty -hold 12.0000 /
