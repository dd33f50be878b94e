r22: release 1.4, metal-only ECO on the 1.3 base
================================================

Release 1.4 fixes two defects of the 1.1 function, R65 (a configuration
commit in the cycle in which a pending width applies) and R66 (the port of
a frame is its first beat's), on the 1.3 final layout of run r20 by
rewiring its spare cells. The design is in the Tahoua-RPE specification,
section Release 1.4, metal-only ECO. This record holds the two sign-off
attempts, the ECO stage's first try, and the reading of what 1.3 left
unexplained. The first whole attempt failed on the bench and on one proof,
and the second, on commit ``ff92711`` with the cone netlist of ``d84f4b4``,
ended SIGNOFF PASS with the power goal.

The defects on 1.3
------------------

Each case fails on the 1.3 sources in both simulators and passes on 1.4
(``make e14-cases-on-1.3``, ``make e14-sim e14-sim-four-state``, CI trial of
``ff92711``):

==========================  =========  ==========================================================
Run on the 1.3 sources      Errors     First error, bench simulator
==========================  =========  ==========================================================
``+test=width_collision``   8 lines    fetch of arrival 95 at now 2765 before bucket 2766 is due
``+test=width``             8 lines    the same, at cycle 12135
``+test=port_in_frame``     42 lines   frame 2545f491 beat 1: tdest 1, expected 0
``+test=frames``            42 lines   the same, at cycle 2442
==========================  =========  ==========================================================

The four-state simulator gives the same faults a few hundred cycles
earlier. On 1.3 only the commit placed at offset 0,
the emptying cycle itself, fails, and the width part of ``width`` passes.
The 1.4 sources pass all 12 bench runs in both simulators.

``make e14-equivalence`` proves the 1.4 RTL equal to the 1.3 RTL outside
the two cases (exit 0 in 86 s), and ``make e14-equivalence-bad`` finds a
head stage that takes the port on later beats (exit 1). The method is in the
Tools notes.

ECO stage
---------

The first try of ``flow/eco14.tcl`` read the 1.3 database without the
routing stage's libraries, constraints and layer adjustment. Detailed
routing then left 15 of the 17 rewired nets open at one pin each, reported
as too few tracks there, although the nets had routed there in 1.3.
Unwiring two nets of 1.3 with no edit at all and routing them again failed
the same way, and with the routing stage's session set up as in
``flow/route.tcl`` the same two nets, and then the whole ECO, routed with no
violation. The stage now sets the session up that way.

``make e14-final`` then ran in 1 min 40 s on 8 threads (global route 0.8 s,
detailed route 1.5 s of it), with no router violation and no antenna
violation, and wrote a DEF with md5 ``2a0578c4...``. A second run gave the
same bytes. ``scripts/def_changes.py`` against the 1.3 DEF:

::

    components: 680754 statements, 0 differ
    pins: 1482 statements, 0 differ
    specialnets: 2 statements, 0 differ
    nets: 88596, 4 new, 0 gone, 13 with other pins, 17 with other wiring
    shapes changed by layer: M1 68, M2 228, M3 139, M4 63, M5 43, M6 29, M7 7, V1 68, V2 101, V3 42, V4 26, V5 12, V6 14
    layers changed: M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6 (7 metal, 6 via, 13 masks)

So 13 masks change, every metal and via layer below the supply mesh. The
two long nets of R65 (``_050049_``, 67 um, and the new ``width_ready``,
52 um) run up to M7.

Attempt 1
---------

The whole sign-off of commit ``e509857`` (``signoff run
signoff/tahoua_rpe_eco14.toml --record``) was stopped after 15 minutes,
once these had failed, and its layout checks had passed (frozen, slack,
lvs, placement, crossings, grid, electrical, macros):

=========  ===================================================================  ==========================================
Check      Finding                                                              Fix
=========  ===================================================================  ==========================================
design     14 bench runs, where the design may list 12; and the bench read      the two cases run inside ``width`` and
           ``dut.cfg_commit_req`` and three other nets inside the design        ``frames``, placed from the ports alone
mutants,   the bench did not build without those nets                           the same
gatesim,
power, ir
equiv      32 of 18,239 registers undecided, ``u_rewriter.u_crc.data_term_q``   the cone netlist below
           (flat synthesis of the 1.4 RTL had built the unchanged CRC cones
           anew)
=========  ===================================================================  ==========================================

The 1.4 synthesis had 71,747 cells against 73,729 for 1.3, and the cone of
``data_term_q[0]`` had 572 cells against 638, with other gates. The
equivalence check gives each register a bounded proof, and XOR trees of
about 255 inputs built two ways do not meet within it.
``scripts/synth_cones.py`` therefore writes the netlist that the check
proves against: the 1.3 synthesis with the fan-in cones of the seven
registers of ``eco14/registers.txt`` copied from the 1.4 synthesis (39
cells copied, 9 left without a reader removed). The check passed on it in
78 s. The rtl check compares the layout with the 1.4 RTL itself. Attempt 1 was
stopped before it ran, and it passed in attempt 2.

Attempt 2
---------

The whole sign-off of commit ``ff92711``, with the cone netlist, ended:

::

    PASS  frozen       8 of 8 items passed, 315 s
    PASS  equiv        6 of 6 items passed, 514 s
    PASS  power        3 of 3 items passed, 1264 s
    PASS  mutants      2 of 2 items passed, 2013 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=62.393 period_ns=1 setup_slack_ns=0.048028 hold_slack_ns=0.004329 ...
    SIGNOFF PASS tahoua_rpe-eco14: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    peak memory: 43.1 of 47.2 GB, wall 58 min, exit 0

The frozen check found 0 changes of base layers, ports, pins, pin order,
outline, M8, V8 and M9, and 0 cells added, removed, moved or resized, with
17 nets rerouted. The peak of 43.1 GB includes a CI trial and the own
checks that ran beside it. The own checks of 1.4 all passed (``make
e14-own-checks``): memories, four-state reset, random-start resets 6 of 6,
the bench in four states 12 of 12, scan shift through the 16 chains,
floorplan and placed checks on the final layout, SLVT 10.8%, and the clock
tree in both modes at SS, TT and FF, as in 1.3 (``clk`` 271.8 to 331.7 ps
with 59.9 ps of skew, ``clk_ctrl`` 381.1 to 385.7 ps at SS). The placed
check reports the spares:

::

    note: spares scaler used by the ECO list: 1 NAND2x1, 1 NOR2x1
    note: spares scaler left: 16 INVx2, 8 BUFx2, 15 NAND2x1, 15 NOR2x1, 8 AOI22x1, 8 XOR2x1, 8 AO22x1, 16 DFFHQNx1, 16 TIELOx1
    note: spares rewriter used by the ECO list: 2 AO22x1
    note: spares rewriter left: 72 INVx2, 36 BUFx2, 72 NAND2x1, 72 NOR2x1, 36 AOI22x1, 36 XOR2x1, 34 AO22x1, 72 DFFHQNx1, 72 TIELOx1
    pass spares (840 cells and 140 tie cells for 70 clusters)

The loop, intake and fetch clusters are whole. The views of 1.4 read back
cleanly, and ``make e14-views-cases`` refused all 16 broken copies. ``make e14-spares-bad`` wires
one spare inverter that the list does not name, and the check fails on its
spares line alone.

Timing through the new wiring
-----------------------------

``make e14-paths`` times each rewired spare and net on the sign-off
parasitics, one corner a session. The worst paths through the spares:

===============================  ===========================================  ========  ==========
Spare                            Worst setup path                             SS setup  FF hold
===============================  ===========================================  ========  ==========
``spare_scaler_1_NOR2x1_0``      ``u_scaler.skid_valid_q`` to ``log2_q[2]``   +227.8    +117.7
``spare_scaler_1_NAND2x1_0``     ``u_scaler.skid_valid_q`` to ``log2_q[2]``   +319.8    +87.4
``spare_rewriter_27_AO22x1_0``   ``u_head.skid_valid_q`` to ``h1_port_q[0]``  +641.9    +46.6
``spare_rewriter_33_AO22x1_0``   ``u_head.skid_valid_q`` to ``h1_port_q[1]``  +659.3    +43.2
===============================  ===========================================  ========  ==========

Slacks are in ps, in functional mode; shift mode adds 9 ns to setup and
gives the same hold at FF. The worst setup path through a spare:

::

    751.4 ^ _111027_/Y (AND5x1_ASAP7_75t_L)
    804.1 v rebuffer2261/Y (INVx1_ASAP7_75t_R)
    886.0 ^ spare_scaler_1_NOR2x1_0/Y (NOR2x1_ASAP7_75t_R)      slew 149.3 ps, 9.1 fF
    965.1 ^ _115751_/Y (AO33x2_ASAP7_75t_R)
    227.8   slack (MET)

The NOR2 costs 82 ps and the 51 um of wire its slew. In 1.3 the register had
+300.5 ps. The worst hold path through a spare starts at
``u_head.in_frame_q`` and reaches ``h1_port_q[1]`` through the AO22 of
rewriter cluster 33 with +43.2 ps. The design's worst setup and hold slacks
are those of 1.3 within 0.2 ps.

1.3 against 1.4
---------------

==================================  ==================  ==================
Figure (sign-off)                   1.3, run r20        1.4, run r22
==================================  ==================  ==================
setup func SS / TT / FF             +48.0 / +182.1 /    +48.0 / +182.2 /
                                    +226.0 ps           +226.2 ps
setup shift SS / TT / FF            +1001.9 / +1085.0   the same
                                    / +1134.4 ps
hold func and shift SS / TT / FF    +25.0 / +13.1 /     +25.1 / +13.1 /
                                    +4.3 ps             +4.3 ps
power                               62.391 mW           62.393 mW
power breakdown: clock / registers  6.173 / 12.714 /    6.174 / 12.714 /
/ logic / SRAMs / leakage           7.458 / 4.299 /     7.459 / 4.299 /
                                    1.746 mW            1.746 mW
drop VDD / VSS                      1.78% / 1.75%       1.78% / 1.75%
``clk`` at SS, min to max, skew     271.8 to 331.7 ps,  the same
                                    59.9 ps
placed cells                        86,863              86,863
spares used / left                  0 / 840             4 / 836
wire length                         661,838 um          661,984 um
vias                                878,833             878,904
nets rerouted                       (new layout)        17
layers changed                      (new layout)        M1 to M7, V1 to V6
==================================  ==================  ==================

The breakdown by unit (``make power-breakdown``) moves only in the third
decimal: ``u_rewriter.u_head`` from 7.135 to 7.137 mW and ``u_scaler`` from
2.568 to 2.569 mW. The margin to 62.5 mW is 0.107 mW.

What 1.3 left unread
--------------------

Run r20 left three figures of 1.3 unexplained: the SLVT share of 10.8%
against 4.4% in 1.2, the 174 overflowing tracks of global route, and the
hold slack of +4.3 ps at FF. We read them from the 1.3 and 1.2 builds
without changing either, with two new scripts. ``make lp-vt-by-stage``
counts the SLVT cells of each stage by kind and unit
(``scripts/vt_by_stage.py``), and ``make lp-hold-paths`` lists the worst
hold endpoints at FF with the clock gate on each side
(``scripts/report_hold_paths.tcl``). Timing sessions loaded one corner.

SLVT share. Synthesis gave 1.3 3,316 more SLVT cells than 1.2. Placement
repair cut the gap to 1,485, and the clock and route stages widened it to
5,589:

==========  ===============  ===============  ======
Stage       1.2 SLVT         1.3 SLVT         Gap
==========  ===============  ===============  ======
synthesis   9,207 (12.5%)    12,523 (17.0%)   +3,316
placement   6,153 (7.8%)     7,638 (9.7%)     +1,485
clock tree  7,019 (8.2%)     10,168 (11.7%)   +3,149
route       3,788 (4.4%)     9,377 (10.8%)    +5,589
==========  ===============  ===============  ======

At route, 4,166 of the gap is logic from synthesis, 725 repair buffers and
321 clock buffers, and by unit the loop and the calendar's own logic hold
3,672 of it. The loop starts it: synthesis gave 1.3 a worst slack of -99.8
ps before layout against -44.1 ps for 1.2, on the same paths from
``u_calendar.u_loop.offset_q`` into the loop state, although the patch only
changes that state's clock. A rerun of placement up to its first repair gave
3,213 failing endpoints against 38 for 1.2, 2,588 of them from
``offset_q``. The clock stage's setup repair after hold buffering then
changed 19,839 cells, 16,091 of them by Vt swaps (14 in 1.2), and the route
stage swapped only 1,679 cells away from SLVT against 3,094 in 1.2. The fan-in
of the 122 clock gates' enables is 23.3% SLVT against 11.2%. The spares (all
RVT), the placement density (0.62 and 54.4% in both) and the power recovery
(no cell changed) are cleared. We did not find why synthesis maps the
unchanged loop logic 55 ps slower.

Route overflow. A rerun of the first global route gave the same 174 tracks
on 167 edges, on M7 58, M6 51, M3 35, M5 28 and M4 2. 170 of them lie at
the core-side mouths of the four channels between the calendar's bank
SRAMs, within about 6 um of the core, and 4 over ``g_bank[1]`` and
``g_bank[5]``. 1,637 nets cross those gcells, 324 of them to SRAM pins and
304 through hold buffers that the clock stage put in front of the macros.
Detailed routing cleared them because the overflow is counted against a
capacity that ``route_layer_adjustment`` cuts by 25%: in every such gcell
the use is within the uncut capacity, and the detailed router went from
6,473 violations to none. 1.2 had the same pattern with 232 tracks.

Hold at FF. The worst hold path is a scan stitch from
``u_rewriter.u_output.out_data_q[71]`` to the scan input of
``u_calendar.lag_q[21]``, with no logic. Its launch clock arrives at 163.1
ps through the rewriter's output gate and its capture clock at 192.8 ps
through the calendar's pointer gate, new in 1.3: 29.7 ps of skew, 6.5 ps of
reconvergence credit, and 41.4 ps of data path. The route stage's own timer
ended at +10.0 ps on its global routes, so hold repair, with its 10 ps
margin, never saw it, and extraction put it at +4.3 ps. It is not one path:
the ten worst are +4.2 to +7.4 ps, all on scan inputs, eight between
different clock gates, and 132 endpoints lie under 10 ps, 131 on scan
inputs. The scaler's stage gate launches three of the ten.

What a next base would change:

========================  ==================================================================
Finding                   Change
========================  ==================================================================
SLVT share                Find why synthesis maps the loop slower and mend it before layout;
                          add a Vt recovery after the clock stage's last setup repair.
Route overflow            Nothing while the channels carry these nets; with more, widen them
                          or keep cells out of their first microns at the core side.
Hold at FF                Stitch each chain through one gate's registers before another's,
                          and pad hold on extracted wires or raise ``route_hold_margin`` by
                          about 6 ps.
Scaler stage gate         Take ``u_scaler.u_stage_gate`` out and give its registers back
                          their ``advance`` enables, as in 1.1. Its enable is high in every
                          workload cycle, it costs +0.21 mW, it drives 933 registers through
                          34 SLVT buffers, and it sits on the worst setup path.
========================  ==================================================================

None of these was tried, and none can be made on 1.4 with metal alone.

Not checked or weak
-------------------

- The files.synth of the 1.4 sign-off is the cone netlist, not the whole 1.4
  synthesis, since the equivalence check cannot decide the restructured CRC
  cones. The whole 1.4 synthesis is proved against nothing but the RTL
  through the rtl check's comparison of the layout, which rests on random
  runs only where it leaves points undecided.
- ``make e14-layout-equivalence``, a proof of the 1.4 final netlist against
  the 1.4 RTL with the project's equivalence checker, guided by the stages
  of the 1.3 synthesis, gave no answer: 84 compare points undecided after
  900 s (exit 2), with 224 points resting on registers that it could not
  pair. It was tried once, after r22, and not pursued.
- 13 layers change. The flow has no way to hold the rewired nets to fewer
  layers without moving every net above that layer.
- The bench cannot see the cycle of the commit copy from the ports, so that
  the width case hits the emptying cycle rests on the port offsets read with
  probes in a scratch copy and on its failure on 1.3.
- The proof of 1.4 against 1.3 finds a broken port term (exit 1) but a
  broken width term only as no answer (exit 2 in 900 s).
- Why the first session left the nets open without timing was not pursued
  further than the two-net trial.
- The cause of the slower loop synthesis in 1.3 is not known, and none of
  the next-base changes was measured.
