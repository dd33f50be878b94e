r09: where the r08 drop lies
============================

Before any change to the grid, the drop of the r08 layout (commit
``5e165aa``) was split along its worst path with ``scripts/ir_split.py``
(``make ir-split``), on the voltage and current files of the r08 sign-off
run. The script rebuilds the resistor network of the drop analysis from the
current file, takes each edge's resistance from the routed DEF and the LEFs,
holds the terminal voltages and the feed points and solves the rest. Edge by
edge its model matches the file's currents (median ratio 1.000 in every layer
class), and it reproduces the reported worst drops, 27.34 mV on VDD and
28.92 mV on VSS. The path follows the largest current into each node, from
the worst pin back to a feed point.

=================================  =========  =========  =========  =========
part of the worst path, mV         VDD SRAM   VDD cell   VSS SRAM   VSS cell
=================================  =========  =========  =========  =========
M9 straps                          8.52       22.55      7.02       16.26
M8 straps and M8-M9 crossings      1.81       0.00       4.05       6.97
M6-to-M9 stacks                    1.44       1.17       1.55       1.19
M5 and M6 straps                   12.13      2.23       11.45      2.15
SRAM M4 to M5, or M2-to-M5 stack   3.43       0.02       4.86       0.01
M1 and M2 rails                    0.00       0.06       0.00       0.04
total                              27.34      26.02      28.92      26.62
=================================  =========  =========  =========  =========

The worst pins are the supply stripes of ``g_bank[5]`` (VDD) and
``g_bank[4]`` (VSS), the north calendar SRAMs, and for standard cells the
north-west corner. About 10 mV of the SRAMs' drop lies between the feed point
and the M9 node above the pin, and the other 17 to 19 mV below it, most of
it in the 0.12 um M5 straps that carry each SRAM's current down from M6
over 20 um or more. For the standard cells the M9 straps at 16.2 um pitch
take most of it, because the north band lies 40 um beyond the top row of
bumps and M9 carries its current that far.

Drop per 20 um square, VSS, worst terminal in the square in mV, north at
the top, ``*`` on a square with a feed point (VDD has the same shape, with
a peak of 27.3 mV):

::

   y um \ x um   0     20     40     60     80    100    120    140    160    180    200    220
       160     26.6   26.6     -    24.2   19.6   17.9   16.0   15.6   15.0   14.4   13.7   13.2
       140     28.9   27.8   27.1   24.0   20.0   16.8   15.2   14.5   14.5   14.3   13.6   11.5
       120     22.8   22.8*  21.9   20.0*  16.5   13.0   11.4*  12.3   12.1*  12.4   12.4*   9.4
       100      8.8    8.9    9.0    8.3    7.7    8.1    9.0   10.6   12.0   14.3   14.1     -
        80      6.1    6.2*   6.5    6.5*   6.4    6.2    7.8*   9.4   10.6*  12.6   12.6*    -
        60      8.1    7.4    7.1    6.3    6.1    6.0    6.9    7.6    9.7   12.9   12.6     -
        40     13.8   13.8*  12.5   11.9*   9.0    6.7    6.5*   7.4    9.5*  11.5   11.5*   9.9
        20     17.2   16.1   16.2   13.0    8.4    6.8    5.8    6.3    7.8    9.2    9.1    8.4
         0     15.1   15.1     -    13.4    9.4    8.9    7.8    7.9    8.2    7.7    7.6    6.4

The workload's power split, from the report:

===============================================  ========
figure                                           mW
===============================================  ========
power_mw                                         78.75
clock_power_mw                                   6.49
macro_power_mw                                   51.56
rest (sequential 14.50, combinational 6.20)      20.70
twelve SRAMs by their Liberty view               27.56
twelve SRAMs at 2 mW added for the drop          24.00
===============================================  ========

So two thirds of the current is the SRAMs', and the Liberty part of it is
almost all the clock pin's 1.345 pJ an edge, paid in every cycle although
the workload enables each SRAM in only 10.3% of cycles. The split gives
three fixes: lower that current where it is wasted, make the M9 mesh denser
so that the north band is fed across a sheet rather than along a few
straps, and give the SRAMs more strap below M6. Run r10 takes the first two
and shows the third is then no longer needed.

Not checked here: the script's path depends on the rule it follows (a walk
along the steepest voltage gave 17.1 mV in the M5 and M6 straps of the VSS
SRAM path where the current-following walk gives 11.5 mV), and the analysis
puts each SRAM's current into the middle of its M4 stripes, so the M4 share
is a lumped figure.
