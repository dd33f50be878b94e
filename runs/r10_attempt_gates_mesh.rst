r10: first attempt on the drop, SRAM clock gates and a denser M9 mesh
=====================================================================

The r09 split gave three causes, and this attempt takes the first two in
one layout:

- Current. Each SRAM paid its clock pin's 1.345 pJ an edge in every cycle,
  although the workload enables it in 10.3% of them. The wrapper now gates
  the macro's clock with its chip enable (commit ``e270800``), and the clock
  stage treats the gate as the SRAM's clock pin (``3543412``).
- Mesh. M9 runs at 5.4 um instead of 16.2 um, M8 and M9 are centred on the
  bump positions, and the M6 pairs move to offset 2.2 um, between the M8
  pairs, so that every M6 to M9 stack still finds its way through M8
  (``829e569``).

The third, wider M5 and M6 straps over the SRAMs, was left out, because the
first two already met the limit and the straps would take signal tracks.

Trials on the way, each on its own output folder:

=================================================  ==========  =========  =========  ===========================
layout                                             power       VDD drop   VSS drop   checks run
=================================================  ==========  =========  =========  ===========================
r08, as before                                     78.8 mW     3.91%      4.13%      whole run
M8 at 5.4 um over M6, M6 pairs at half pitch       -           -          -          stopped at the floorplan
SRAM clock gates alone, r08 grid                   55.8 mW     -          2.37%      power, ir
gates, M9 at 5.4 um, M8 and M9 on the bumps        56.1 mW     1.47%      1.44%      grid, power, ir, drc: pass
=================================================  ==========  =========  =========  ===========================

The first trial put an M8 strap of the same net over each M6 strap, and
the grid builder then made no M6 to M9 stack at all. The whole lower grid
was cut off from the mesh (PDN-0179 at the floorplan), so the stacks must
never meet M8.

The routing resources that the grid takes, at global route before
detailed routing, and the setup slack there at the slow corner:

==========================  ==============  ==============
global route                r08             r10
==========================  ==============  ==============
M5 tracks                   1,020,023       1,020,023
M6 tracks                   642,805         647,506
M7 tracks                   749,318         739,571
M5 / M6 / M7 use            17.5 / 20.4 /   18.3 / 21.5 /
                            19.2%           19.6%
overflowing gcell edges     125             158
setup slack, slow corner    +38.7 ps        -25.9 ps
after repair on the wires   +38.7 ps        +19.4 ps
==========================  ==============  ==============

The denser M9 takes 1.3% of M7, where its stacks land, and M6 gains a
little from the moved pairs. The slack at global route fell to +16.7 ps in
the trial with the gates and the mesh alone, and to -25.9 ps with R24 as
well, whose room flags sit on the occupancy loop's path. Repair on the
global routes brought it back to +19.4 ps.

Whole run ``signoff run signoff/tahoua_rpe.toml --record`` on commit
``e179a7b``, 31 minutes::

    PASS  ir           2 of 2 items passed, 997 s
    PASS  slack        36 of 36 items passed, 586 s
    PASS  drc          3 of 3 items passed, 787 s
    FAIL  design       13 of 14 items passed, 99 s
            fail bench/runs: 17 runs (at most 12)
    FAIL  electrical   11 of 13 items passed, 577 s
            fail slew/func/SS: 1 pins over; worst hold18371/Y 0.3632 ns (at most 0.32)
    FAIL  gatesim      32 of 34 items passed, 579 s
            fail synth/test=late: ... late flag set but departure 352 is not before now 329 at intake
    SIGNOFF FAIL tahoua_rpe (not signed off): 25 passed; failed: design, gatesim, electrical

=========================  ==========  ==========
figure                     r08         r10
=========================  ==========  ==========
power (workload, TT)       78.8 mW     54.6 mW
SRAM power, Liberty        27.6 mW     5.3 mW
static drop, VDD           3.91%       1.46%
static drop, VSS           4.13%       1.42%
setup, func SS             +76.0 ps    +32.9 ps
hold, func FF              +7.5 ps     +3.2 ps
hold, shift FF             +7.4 ps     +3.2 ps
placed cells               83,655      84,254
=========================  ==========  ==========

The drop is met on both rails. What failed came from other work in the same
range, and each has its fix before the next whole run:

- The bench had grown to 17 runs with the drain review's cases, and sign-off
  allows 12. The cases now run as parts of ``late`` (``9cf7fcb``).
- The same bench state fault made ``late`` fail in gate-level simulation
  once its parts ran in one run; the register model was not reset.
- A hold delay cell (``HB1xp67``) that pads a write data bit of both flow
  table pairs drives a 42 um wire, at 0.363 ns of slew. It was added by the
  hold repair after the last slew repair. The routing stage now repairs slew
  with 15% in hand, and again after its hold padding.

The split of the r10 drop (``make ir-split``): on VDD the worst pin is
``g_bank[5]`` at 10.2 mV, 7.1 mV of it between the bump and the M9 node
above the pin; on VSS ``g_bank[4]`` at 10.0 mV, 4.2 mV above M9 and 5.4 mV
in its M5 and M6 straps. The worst standard cell is at 9.6 mV (VDD), 7.6 mV
of it in M9. The VSS map now runs from 2.4 mV near the bumps to 10.0 mV in
the north-west corner:

::

   y um \ x um   0     20     40     60     80    100    120    140    160    180    200    220
       160      8.7    8.7     -     7.8    6.8    6.7    6.9    7.2    7.1    7.1    6.5    6.4
       140     10.0    9.0    8.9    7.7    6.0    6.2    6.6    6.9    7.1    7.0    6.3    4.3
       120      7.7    7.6*   7.3    6.6*   5.8    5.1    5.5*   5.8    6.1*   6.2    5.5*   3.5
       100      3.7    4.3    4.6    4.3    3.9    4.0    4.7    4.9    5.0    5.6    4.5     -
        80      3.1    3.1*   3.6    3.2*   3.2    3.4    3.9*   4.8    4.2*   4.5    4.7*    -
        60      3.8    3.6    3.6    3.0    3.4    3.0    3.8    4.3    4.5    5.8    5.0     -
        40      5.2    4.2*   4.3    3.4*   3.2    3.3    3.1*   3.4    4.0*   4.6    4.6*   2.4
        20      6.3    5.4    5.7    4.2    2.9    2.4    3.2    3.8    3.6    4.5    4.1    2.7
         0      5.2    5.2     -     4.6    3.9    4.0    4.1    4.7    4.7    5.2    4.6    3.5

Not kept: hanging each SRAM's clock buffer on any level of the tree, not
only the three above its nearest leaf, clocked the SRAMs 3 to 26 ps ahead
of their neighbours and gave +53 ps of setup, but four scan input ports then
missed hold by up to 12.6 ps at the fast corner, also after an ECO on
extracted wires. The three-level rule stays, with the SRAMs up to 40 ps
behind their neighbours.

Not checked in this run: the project's own checks (clock tree, scan, four-
state reset, floorplan), which run with the next whole run. The drop split
was run after the first trials: the SRAM gates and the mesh were chosen from
the r09 split, but the gates-alone and first mesh trials were started while
that split was being written.
