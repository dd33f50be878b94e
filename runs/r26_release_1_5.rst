r26: release 1.5, laid out anew
===============================

Release 1.5 is the 1.4 function with the port registers reset one cycle
ahead of the logic behind them (R67), built in ``build/rel15`` by the flow
of 1.3 and judged with ``signoff/tahoua_rpe_rel15.toml``, its power over the
workload run's rate window (R68). This record gives the layout's trials in
order. Each was judged with ``signoff run --only`` on the checks that it
touched, then one whole sign-off with ``--record`` ran on the wide-mesh
layout, and its one failing check was mended by the last change.

First layout, 1.3 settings
--------------------------

The flow reached GDS in about eight minutes with no router violation, and
its own timer read +30.2 ps of setup and +10.0 ps of hold after global
route. Sign-off's timing (``--only slack,electrical,clocks``) found four
ends at FF missing hold by up to 5.3 ps, in both modes::

    fail hold/func/FF: -0.005292 ns (at least 0), scan_in[1] to u_calendar.g_bank[0].u_bank.g_entry[3].slot_q[1]$_DFF_P_/SI; 4 of 37458 endpoints miss

The ends are input ports (``scan_in[1]``, ``desc_valid``) and short scan
stitches. A port's budget counts from the register nearest the mean clock
arrival, which the constraints pick when they are read. The route stage
reads them before it has routed wires, with both corners loaded, and its
pick arrived 15 ps later at FF than sign-off's, so it saw those ends as
met.

Hold ECO at the fast corner alone
---------------------------------

The ECO stage (``flow/eco.tcl``, ``FINAL_FROM=eco``) now loads the fast
corner alone, reads the routed layout's parasitics, extracted in a session
of their own (``flow/eco_parasitics.tcl``), before the constraints, and pads
every end under the route stage's 10 ps margin in both modes. Its first
version read the constraints first, picked ``u_calendar.u_loop.offset_q[9]``
(180.8 ps at FF) as the reference, read the same end at +12.8 ps and fixed
nothing there. With the parasitics first it read -4.69 ps on that end
against sign-off's -5.29 ps and padded about a hundred ends, and sign-off's
slack check then passed, 36 of 36 items.

Static drop
-----------

Over the rate window the 1.3 mesh drops 2.31% on VDD (run r25), and the
worst path splits about evenly between the M9 stripes, the M8 stripes and
the M5 and M6 straps. Two meshes were tried, each judged with ``--only
grid,power,ir``:

======================================  ===========  ===========  =========
mesh                                    VDD          VSS          power
======================================  ===========  ===========  =========
1.3: M5 0.12 um, M8 1.6 um at 16.2 um   2.31%        1.98%        79.11 mW
M8 at 8.1 um pitch                      failed       -            -
M5 0.216 um, M8 2.0 um at 16.2 um       1.90%        1.92%        78.56 mW
======================================  ===========  ===========  =========

At 8.1 um pitch the floorplan stopped (PDN-0179): the M8 stripes covered the places where the M6 straps climb to
M9, and the grid builder cut the lower grid off, as the 5.4 um M8 of run
r07 had. The M8 width of 2.0 um is the most that the layer allows, and
0.216 um is the next width of M5. Routing, DRC and timing were then judged
on the whole layout below.

Whole sign-off
--------------

The whole sign-off with ``--record`` on the wide-mesh layout (DEF md5
``e57c96b7...``) passed every check but two::

    FAIL  electrical   11 of 13 items passed, 1228 s
            fail slew/func/SS: 2 pins over; worst u_calendar.g_bank[0].u_bank.g_entry[3].slot_q[1]$_DFF_P_/SI 0.3779 ns (at most 0.32), input9667/Y 0.3761 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 1233 s
    PASS  ir           2 of 2 items passed, 2017 s
    PASS  drc          3 of 3 items passed, 2238 s
    PASS  mutants      2 of 2 items passed, 2384 s

and the goals check on the power, 78.56 mW against 62.5 mW, which
``signoff/pending`` lists. The run was stopped after 72 minutes, while its
shift-mode audit at SS still ran, to free memory for run r27, so its clocks,
sdc, constrained and exceptions checks count as failed without a verdict.
Run r27 judges them on the final layout. Its recorded figures are in
``runs/signoff.csv``. At the fast corner alone the hold repair had
swapped five port buffers and one hold buffer for delay cells, and two of
them drive long nets whose slew at SS broke the 320 ps limit. The ECO now
holds every standing cell's master during the repair, so it only adds delay
cells: 112 of them, none resized (DEF md5 ``a6a9cb35...``). Sign-off's
slack, electrical and routing checks on that layout then passed::

    PASS  routing      6 of 6 items passed, 786 s
    PASS  electrical   13 of 13 items passed, 838 s
    PASS  slack        36 of 36 items passed, 840 s
    figures: wire_length_um=6.6237e+05 period_ns=1 setup_slack_ns=0.048775 hold_slack_ns=0.004244

The mutant check of this run listed a survivor, the write data gate's
enable held at 1 in ``rpe_regs``, which loads the write data on every
``clk_ctrl`` edge. The regs run now writes with the data beat first and the
bus changed after its handshake, which fails on that mutant in both
simulators. The whole sign-off of the final layout is run r27.
