r20: release 1.3, attempt 1
===========================

Release 1.3 is the 1 GHz grade of the 1.1 function within 62.5 mW on the
workload, on a base with spare cells. The grade drew 68.12 mW (run r19).
The breakdown of that figure, the 5.6 mW to be found and the plan of fixes
are in the Tahoua-RPE specification, section Release 1.3, low-power base.
This is the first attempt, and it reached the goal.

Sources
-------

``lp/rtl.patch`` adds 45 clock gates to the 1.1 RTL: one for each of the
occupancy loop's 32 groups of 16 buckets, and gates on the configuration
copies, the register file's staged fields and AXI4-Lite data registers, the
calendar's pointer and stall count, the scaler's intake, skid and stage
registers and the rewriter's drop and unchanged counts. It keeps every
register.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Check on the 1.3 sources
     - Result
   * - ``make lp-sim`` (Verilator)
     - 12 passed, 0 failed
   * - ``make lp-checks``: bench in four states, random-start resets,
       four-state reset
     - 12 passed; 6 passed; pass
   * - ``make lp-equivalence`` (1.3 RTL against 1.1, gates as load enables)
     - exit 0, 95 s
   * - ``make lp-equivalence-bad`` (group 1 gate narrowed)
     - exit 1, difference found
   * - ``make lp-gate-stuck`` (group 3 gate held closed)
     - 1 passed, 11 failed, as it must
   * - ``make register-activity``
     - 1.23 of 32 loop groups clocked in a mean cycle

The proof reads both RTLs with the same 390 registers of 18,257 bits, and
the library clock gates go from 77 to 122.

Layout
------

Synthesis for speed gave 73,729 cells with a worst slack of -99.8 ps before
layout, on the loop path from ``offset_q`` to ``count_q``, against -44.1 ps
for 1.2. The layout's repair closed it. The whole flow, synthesis included,
ran in under 4 minutes on 8 threads (``make lp-final``), with the settings of
``lp/settings.tcl`` over the grade's, and its final DEF has md5
``f1540a08d3a3566a12b36b4468c3b546``. A second build from a folder of its
own, with the settings' comments as committed in ``a61230e``, gave the same
DEF and netlist.

The spare cells went in after placement repair (``flow/spares.tcl``)::

    spares loop: 20 clusters over 71 bins of its registers (71 its own)
    spares scaler: 8 clusters over 22 bins of its registers (22 its own)
    spares rewriter: 36 clusters over 116 bins of its registers (116 its own)
    spares intake: 2 clusters over 2 bins of its registers (0 its own)
    spares fetch: 4 clusters over 12 bins of its registers (12 its own)
    spares: 840 cells and 140 tie cells in 70 clusters

The layout picture ``runs/tahoua_rpe_1ghz_lp.png`` is written by ``make
lp-spare-picture`` from the final GDS and DEF, with each cluster as a red
box. The placed check on the final database (``make lp-final-placed``) finds
all of them, by unit and type, with every input tied and every output open,
and ``make lp-spares-bad`` sees it fail on a copy with the first loop
cluster deleted and one spare gate wired to another.

The power recovery of the last setup repair found nothing to hand back
without losing slack and was taken back. A build without it had the same
cells, with some hold buffers named and placed otherwise. The flow's own
timer gave +32.6 ps of setup and +10.0 ps of hold after detailed routing,
which routed with no violation.

Power
-----

A run of the power check alone on the layout (``signoff run
signoff/tahoua_rpe_1ghz_lp.toml --only power``) gave 62.391 mW first, and
the whole sign-off below the same. By unit and class, from ``make
power-breakdown`` on each run's per-instance table (mW; the SRAMs' fixed
30 mW apart):

===========================  ==========  ==========  ======
Unit                         1.2, r19    1.3, r20    Change
===========================  ==========  ==========  ======
``u_rewriter.u_head``        7.08        7.14        +0.06
``u_calendar.u_loop``        5.73        1.89        -3.84
``u_rewriter.u_crc``         5.17        5.23        +0.06
``u_calendar.g_bank``        5.01        4.96        -0.05
``u_scaler``                 2.36        2.57        +0.21
rewriter, other stages       7.29        7.44        +0.15
calendar, intake and fetch   2.37        1.87        -0.50
``u_core_config``            1.19        0.05        -1.14
``u_regs``                   0.75        0.11        -0.64
``u_clock_reset``            0.09        0.03        -0.06
no named load                1.09        1.12        +0.03
total of the design          38.12       32.39       -5.73
===========================  ==========  ==========  ======

===========================  ==========  ==========  ======
Class                        1.2, r19    1.3, r20    Change
===========================  ==========  ==========  ======
registers                    17.32       12.71       -4.61
clock network                7.59        6.17        -1.42
combinational                7.26        7.46        +0.20
SRAMs, Liberty               4.30        4.30        0.00
leakage                      1.66        1.75        +0.09
SRAMs, fixed                 30.00       30.00       0.00
total                        68.12       62.39       -5.73
===========================  ==========  ==========  ======

The loop, the configuration units and the calendar's pointer account for
6.1 mW of saving. The scaler's stage gate opens in every cycle of the
workload (``make register-activity``), and its registers hang on four
levels of BUFx12f and BUFx16f below it, so the scaler drew 0.21 mW more.
Leakage rose with the 980 spare cells and 45 gates, and with the SLVT share,
which the repair raised from 4.4% to 10.8%.

Whole sign-off
--------------

``signoff run signoff/tahoua_rpe_1ghz_lp.toml --record`` on commit
``877e416`` (documents aside, the inputs of the release commit)::

    PASS  size         2 of 2 items passed, 66 s
    PASS  bench        15 of 15 items passed, 87 s
    PASS  coverage     3 of 3 items passed, 234 s
    PASS  equiv        6 of 6 items passed, 288 s
    PASS  mutants      2 of 2 items passed, 321 s
    PASS  frozen       4 of 4 items passed, 365 s
    PASS  gatesim      24 of 24 items passed, 412 s
    PASS  lvs          7 of 7 items passed, 594 s
    PASS  slack        36 of 36 items passed, 732 s
    PASS  drc          3 of 3 items passed, 767 s
    PASS  power        3 of 3 items passed, 790 s
    PASS  rtl          7 of 7 items passed, 921 s
    PASS  ir           2 of 2 items passed, 1008 s
    PASS  clocks       13 of 13 items passed, 3150 s
    PASS  sdc          20 of 20 items passed, 3151 s
    PASS  goals        10 of 10 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tahoua_rpe-1ghz-lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    peak memory: 31.3 of 47.2 GB, wall 53 min, exit 0

The goals include ``power_mw`` at most 62.5: 62.39 mW. Mutants caught 30 of
30 and control mutants 20 of 20, with two set aside by the command's rule.
Coverage is 99.2% of lines and 98.6% of branches. The drop is 1.78% on VDD
at ``g_bank[5]`` and 1.75% on VSS at ``g_bank[4]``.

Own checks on the same layout: ``make lp-checks`` (memories, floorplan at
both stages 25 and 42 passed, placed checks in both modes, four-state reset,
random-start resets, the bench in four states, scan shift through 16 chains
in 6,105 steps, SLVT 10.8%, the final placed check) and ``make
lp-clock-tree`` on the parasitics of the whole sign-off::

    clk        17447     271.8     283.6     331.7      59.9     350      80  pass   (func SS)
    clk_ctrl     791     381.1     383.1     385.7       4.7     420      80  pass   (func SS)
    clk        18238     271.8     284.6     331.7      59.9     350      80  pass   (shift SS)

The clock tree passes in both modes at SS, TT and FF. It has 1,373 cells
against 1,007 in 1.2, and ``clk_ctrl`` reaches its registers 64 ps later
than in 1.2 through the register file's new gates. The views were written
and read back (``make lp-views``), and the 16 broken views were refused
(``make lp-views-cases``). The SRAM read paths keep 489 to 574 ps at SS
(``make lp-macro-paths``).

Worst paths
-----------

Setup at func SS, +48.0 ps, from the sign-off report::

    Startpoint: u_scaler.depart_q[3]$_DFF_P_
    Endpoint: u_scaler.bucket_late_q$_DFF_P_
    0.1624 ^ u_scaler.u_stage_gate.u_icg/GCLK (ICGx3_ASAP7_75t_SL)
    0.2830 ^ u_scaler.depart_q[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    0.4086 v u_scaler.depart_q[3]$_DFF_P_/QN
    1.1585 v u_scaler.bucket_late_q$_DFF_P_/D     data arrival, 27 AO/OA cells
    0.0480   slack (MET)

It is the same comparison chain as the worst path of 1.2's starting point,
launched here through the scaler's stage gate, with 120 ps of tree between
the gate and its registers. Hold at FF, +4.3 ps in both modes, is a scan
stitch from ``u_rewriter.u_output.out_data_q[71]`` to the scan input of
``u_calendar.lag_q[21]``, whose clock comes through the new pointer gate.

Against 1.2
-----------

The 1.2 column is run r17's (``scripts/release_table.py`` on the r17
report), and the 1.3 column is generated the same way from this run's
report, with the drop of each rail from the ir check, the clock figures
from the clock tree check and the SLVT share from the cell report added by
hand. Placed cells include the 980 spare cells of 1.3; without them 1.3
has 85,883.

==========================  ========  ========
Figure                      1.2, r17  1.3, r20
==========================  ========  ========
clock period, ns            1.00      1.00
setup, func SS, ps          +62.6     +48.0
setup, func TT, ps          +193.0    +182.1
setup, func FF, ps          +233.5    +226.0
setup, shift SS, ps         +1002.9   +1001.9
hold, func SS, ps           +22.4     +25.0
hold, func TT, ps           +14.1     +13.1
hold, func FF, ps           +6.6      +4.3
hold, shift FF, ps          +6.6      +4.3
power, mW                   68.1      62.4
SRAM power, mW              35.8      35.8
clock power, mW             7.7       6.3
leakage, mW                 1.66      1.75
static drop, VDD, %         1.81      1.78
static drop, VSS, %         1.76      1.75
``clk`` at SS, ps           267-306   272-332
``clk`` skew at SS, ps      39.3      59.9
``clk_ctrl`` at SS, ps      317-320   381-386
SLVT share, %               4.4       10.8
cells after synthesis       73,612    73,717
placed cells                85,851    86,863
cell area, um2              13,462    13,584
utilisation, %              55.9      56.2
wire length, um             661,525   661,838
vias                        891,593   878,833
die area, um2               41,155    41,155
==========================  ========  ========

Not done or weak
----------------

- The power margin is 0.11 mW. The flow rebuilds the layout byte for byte,
  so the figure holds on a rebuild, but any change to the layout can take
  it. The next cuts (the scaler's stage gate out, the SRAM read data
  registers loaded only after a read) were not tried.
- Hold at FF fell from +6.6 to +4.3 ps.
- The SLVT share rose from 4.4% to 10.8% without a reading of why the
  repair chose it.
- A global route overflow of 174 tracks on 167 gcell edges was left to
  detailed routing, which ended clean.
- The bench of 1.3 is the locked 1.1 bench, so a mutant of one term of a
  group enable is covered by the proof, not by the bench.
