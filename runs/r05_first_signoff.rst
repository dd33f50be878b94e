r05: first whole sign-off run
=============================

``signoff run signoff/tahoua_rpe.toml`` on the r04 layout (flow commit
``c4c6922``), 31 minutes::

    PASS  slack        36 of 36 items passed
    PASS  clocks       13 of 13 items passed
    PASS  electrical   13 of 13 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    ERROR rtl          0 of 1 items passed
            error run: yosys exited with 1: .../layout/final.v:297876: ERROR: Cannot add
            cell `\clk_test_delay_0' because a signal with the same name was already created
    FAIL  parasitics   0 of 3 items passed
            fail SS: 594 of 84583 loaded nets have no or partial parasitics (unrouted or
            open?): clk_test_delay_0, clk_test_delay_1, scan_enable_leaf_0_0, ...
    FAIL  drc          3 of 5 items passed
            fail rule/M7.W.2: 150 of 'Max. horizontal width of M7 : 640nm'
            fail rule/V6.S.1-2-3: 1597 of 'Min. spacing between V6 : 45nm'
    SIGNOFF FAIL tahoua_rpe (not signed off): 19 passed; failed: gatesim, equiv, rtl,
    structure, crossings, power, ir, drc, parasitics, record

Figures: setup +57.6 ps (func, SS), hold +4.2 ps (func, FF) and +4.3 ps
(shift, FF), placed cells 82,474, utilization 54.9%, wire length 606,370 um,
coverage 99.2% of lines and 98.6% of branches, 30 of 30 and 20 of 20 mutants
caught, every bench goal met.

Diagnosis. Seven of the ten failures have one cause: the clock tree script
named the test-clock delay cells and their nets alike, so the final Verilog
netlist declares a wire and a cell ``clk_test_delay_0``, which the netlist
reader refuses. That stopped the netlist checks (rtl, structure, crossings,
equiv), gate-level simulation of the final netlist, and power and drop,
which need it. The scan-enable buffer tree had the same clash, which is
where most of the 594 nets without parasitics come from. The DRC markers are
in the power grid: the M7 landings of the via stacks from the M6 straps to
the M9 mesh are wider than the 640 nm that M7 allows, and the via arrays
stand closer than the 45 nm V6 spacing. ``record`` needs a committed
``runs/signoff.csv``, written by a run with ``--record``.

Our own clock check on the same layout passed in functional mode at every
corner but failed in shift mode at SS: the control registers, clocked from
``clk`` through the mux and the three delay cells, arrive at 356.9 ps (limit
350) and the skew from the early SRAM clock pins is 94.1 ps (limit 80).

Fixes follow in r06.
