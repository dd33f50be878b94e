# Release 1.5: the 1.4 function with the port registers of both clock domains
# reset a cycle before the logic behind them, laid out anew by the rules of 1.3.
# The sources are the 1.4 ones with rel15/rtl.patch, under build/rel15/src, and
# the layout is in build/rel15.
include = "signoff/tahoua_rpe_1ghz_lp.limits.toml"
name = "tahoua_rpe-rel15"
design = "build/rel15/src/design.json"
# The shift-mode audit at SS takes about 70 minutes at 84,000 cells, past the
# default time-out.
patience = 6

[files]
synth = "build/rel15/synth/tahoua_rpe.v"
def = "build/rel15/final/tahoua_rpe.def"
gds = "build/rel15/final/tahoua_rpe.gds"

# A drop-in for the 800 MHz block: the outline, the ports, their pins and their
# order are the 1.0 final layout's; the supply bumps below are its bump map.
[frozen]
start = "build/final/tahoua_rpe.def"
keep = ["ports", "pins", "pin_order", "outline"]

# The 1.1 figures that the grade keeps, in cycles
[[goal]]
figure = "bench_due_to_fetch_cycles"
max = 5

[[goal]]
figure = "bench_beat_latency_cycles"
max = 11

[[mode]]
name = "func"
sdc = ["constraints/func_1ghz.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "ctrl_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each sampled by a two-flop synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "ctrl_rst_n"]
modes = ["shift"]
reason = "in shift the synchronizer flops are in the scan chains, and the reset pins stay asynchronous"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan twins and stitched into 16 chains after the first global placement"

# The limits give no budget for the clock unit's phase input, so the SDC's own
# budget is held here: 400 ps outside, as for the west edge descriptors.
[[timing.port]]
name = "ctrl_clk_sync"
modes = ["func"]
input_ns = [0.0, 0.400]

# Scan ports in the functional mode carry no data; the SDC gives them half a core cycle.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# Power and the static drop are judged over the 1,000 cycles in which the
# workload run measures its sustained rates, whose start and end it prints.
# Supply bumps of the chip above the block, on the M9 mesh at a 48.6 um pitch
[power]
from_ns = "rate_window_start_ns"
to_ns = "rate_window_end_ns"
sources.VDD = [["M9", 22.36, 38.56], ["M9", 70.96, 38.56], ["M9", 119.56, 38.56], ["M9", 168.16, 38.56], ["M9", 216.76, 38.56], ["M9", 22.36, 87.16], ["M9", 70.96, 87.16], ["M9", 119.56, 87.16], ["M9", 168.16, 87.16], ["M9", 216.76, 87.16], ["M9", 22.36, 135.76], ["M9", 70.96, 135.76], ["M9", 119.56, 135.76], ["M9", 168.16, 135.76], ["M9", 216.76, 135.76]]
sources.VSS = [["M9", 24.96, 41.16], ["M9", 73.56, 41.16], ["M9", 122.16, 41.16], ["M9", 170.76, 41.16], ["M9", 219.36, 41.16], ["M9", 24.96, 89.76], ["M9", 73.56, 89.76], ["M9", 122.16, 89.76], ["M9", 170.76, 89.76], ["M9", 219.36, 89.76], ["M9", 24.96, 138.36], ["M9", 73.56, 138.36], ["M9", 122.16, 138.36], ["M9", 170.76, 138.36], ["M9", 219.36, 138.36]]
