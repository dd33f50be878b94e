# Release 1.1: the drain skip laid onto the 1.0 final layout as a functional ECO.
# The sources are the 1.0 ones with eco/*.patch applied, under build/eco11/src.
# The cells that the ECO removed are listed, one by one, in a generated file.
include = ["signoff/tahoua_rpe.limits.toml", "signoff/tahoua_rpe_eco11.swept.toml"]
name = "tahoua_rpe-eco11"
design = "build/eco11/src/design.json"
# The shift-mode audit at SS takes about 70 minutes at 84,000 cells, past the
# default time-out.
patience = 6

# Equivalence proves the ECO layout against the patched RTL's own synthesis.
[files]
synth = "build/eco11/synth/tahoua_rpe.v"
def = "build/eco11/final/tahoua_rpe.def"
gds = "build/eco11/final/tahoua_rpe.gds"

# Everything but the new logic stays as in the 1.0 final layout.
[frozen]
start = "build/final/tahoua_rpe.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "V8", "M9"]

# The drain skip
[[goal]]
figure = "bench_lag_due_to_fetch_cycles"
max = 6

# The 1.0 workload figures held
[[goal]]
figure = "bench_due_to_fetch_cycles"
max = 5

[[goal]]
figure = "bench_beat_latency_cycles"
max = 11

# The copied cones of the changed registers (2,485 cells in the plan), the
# five CRC cones copied in the patched form for the proof (1,380), and their
# repair, which buffers their inputs and long wires
[[goal]]
figure = "cells_added"
max = 5000

# hold in shift mode at FF no worse than in 1.0 (run r13)
[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.0017

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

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
# budget is held here: 500 ps outside, as for the west edge descriptors.
[[timing.port]]
name = "ctrl_clk_sync"
modes = ["func"]
input_ns = [0.0, 0.500]

# Scan ports in the functional mode carry no data; the SDC gives them half a core cycle.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

# Supply bumps of the chip above the block, on the M9 mesh at a 48.6 um pitch
[power]
sources.VDD = [["M9", 22.36, 38.56], ["M9", 70.96, 38.56], ["M9", 119.56, 38.56], ["M9", 168.16, 38.56], ["M9", 216.76, 38.56], ["M9", 22.36, 87.16], ["M9", 70.96, 87.16], ["M9", 119.56, 87.16], ["M9", 168.16, 87.16], ["M9", 216.76, 87.16], ["M9", 22.36, 135.76], ["M9", 70.96, 135.76], ["M9", 119.56, 135.76], ["M9", 168.16, 135.76], ["M9", 216.76, 135.76]]
sources.VSS = [["M9", 24.96, 41.16], ["M9", 73.56, 41.16], ["M9", 122.16, 41.16], ["M9", 170.76, 41.16], ["M9", 219.36, 41.16], ["M9", 24.96, 89.76], ["M9", 73.56, 89.76], ["M9", 122.16, 89.76], ["M9", 170.76, 89.76], ["M9", 219.36, 89.76], ["M9", 24.96, 138.36], ["M9", 73.56, 138.36], ["M9", 122.16, 138.36], ["M9", 170.76, 138.36], ["M9", 219.36, 138.36]]

# The committed list of removed cells is the one that the ECO run gives.
[[rebuilt]]
committed = "signoff/tahoua_rpe_eco11.swept.toml"
built = "build/eco11/final/swept.toml"
