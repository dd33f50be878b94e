# Release 1.4: two defects of the 1.1 function (R65, R66) fixed on the 1.3
# layout with metal changes only. The sources are the 1.3 ones with
# eco14/rtl.patch, under build/eco14/src; the layout is the 1.3 final database
# with the spares of eco14/eco14.list rewired, in build/eco14/final.
include = "signoff/tahoua_rpe_1ghz_lp.limits.toml"
name = "tahoua_rpe-eco14$variant"
design = "build/eco14/src/design.json"
# The shift-mode audit at SS takes about 70 minutes at 84,000 cells, past the
# default time-out.
patience = 6

# Equivalence proves the ECO layout against the 1.3 synthesis with the changed
# registers' cones of the 1.4 synthesis (eco14/registers.txt). Against the
# whole 1.4 synthesis it left 32 CRC registers undecided, whose cones that
# synthesis had restructured (run r22). The variant on the whole synthesis,
# -D variant=-whole -D netlist=synth (make e14-whole-synthesis-equiv), keeps
# that item open; make e14-synth-equivalence proves the layout against the
# whole synthesis with the project's own checker. The rtl check compares the
# layout with the 1.4 RTL itself.
[vars]
variant = ""
netlist = "cones"

[files]
synth = "build/eco14/$netlist/tahoua_rpe.v"
def = "build/eco14/final/tahoua_rpe.def"
gds = "build/eco14/final/tahoua_rpe.gds"

# A metal-only change of 1.3: every cell and filler in its place and footprint,
# the drop-in's ports, pins, pin order and outline, and the supply mesh above M7.
[frozen]
start = "build/g1ghz_lp/final/tahoua_rpe.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]

# No cell added, removed, moved or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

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
# workload run measures its sustained rates (cycles 1,827 to 2,827). The bench
# prints no times, so the window is the one that it prints with the two lines
# of the 1.5 bench added (make power-windows, which holds these to it).
# Supply bumps of the chip above the block, on the M9 mesh at a 48.6 um pitch
[power]
from_ns = 1828
to_ns = 2828
sources.VDD = [["M9", 22.36, 38.56], ["M9", 70.96, 38.56], ["M9", 119.56, 38.56], ["M9", 168.16, 38.56], ["M9", 216.76, 38.56], ["M9", 22.36, 87.16], ["M9", 70.96, 87.16], ["M9", 119.56, 87.16], ["M9", 168.16, 87.16], ["M9", 216.76, 87.16], ["M9", 22.36, 135.76], ["M9", 70.96, 135.76], ["M9", 119.56, 135.76], ["M9", 168.16, 135.76], ["M9", 216.76, 135.76]]
sources.VSS = [["M9", 24.96, 41.16], ["M9", 73.56, 41.16], ["M9", 122.16, 41.16], ["M9", 170.76, 41.16], ["M9", 219.36, 41.16], ["M9", 24.96, 89.76], ["M9", 73.56, 89.76], ["M9", 122.16, 89.76], ["M9", 170.76, 89.76], ["M9", 219.36, 89.76], ["M9", 24.96, 138.36], ["M9", 73.56, 138.36], ["M9", 122.16, 138.36], ["M9", 170.76, 138.36], ["M9", 219.36, 138.36]]
