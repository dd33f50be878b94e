r08: make signoff from a clean checkout
=======================================

``make signoff`` in a fresh clone of commit ``5e165aa`` with an empty build
folder, 6 layout threads: synthesis, floorplan to GDS, the hand-off views,
the whole sign-off run and the project's own checks, in about 40 minutes.
The final DEF is byte-identical to that of r06::

    PASS  gatesim      24 of 24 items passed
    PASS  rtl          7 of 7 items passed
    PASS  clocks       13 of 13 items passed
    PASS  record       21 of 21 items passed
    OPEN  ir           0 of 2 items passed
            fail drop/VSS: 4.1317 % (at most 2), 28.9 mV at u_calendar.g_bank[4]...u_macro (10.52, 158.904) [open: ...]
    SIGNOFF OPEN tahoua_rpe (not signed off): 28 passed; open: ir

Own checks in the same run:

==================================  =========================================
check                               result
==================================  =========================================
no fakeram_256x128                  pass, 45 netlists and DEFs
floorplan and scan targets          25 of 25 (floorplan), 42 of 42 (placed)
four-state reset, RTL               XPROP PASS
scan shift, final netlist           SCAN PASS, 16 chains of 1,139 flops
clock tree, func and shift          pass at SS, TT and FF
SLVT share                          3.8%, within 32%
==================================  =========================================

The only open item is the static IR drop of r06, listed in
``signoff/pending``.
