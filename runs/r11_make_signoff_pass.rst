r11: make signoff on the fixed layout, SIGNOFF PASS and one own check open
==========================================================================

``make signoff SIGNOFF_FLAGS=--record`` in the working tree at commit
``69505f0``, with the bench in twelve runs and the routing stage's second slew
repair. The layout was rebuilt from the floorplan on, 33 minutes for the
sign-off command::

    PASS  bench        15 of 15 items passed, 83 s
    PASS  design       14 of 14 items passed, 86 s
    PASS  gatesim      24 of 24 items passed, 368 s
    PASS  electrical   13 of 13 items passed, 599 s
    PASS  slack        36 of 36 items passed, 610 s
    PASS  ir           2 of 2 items passed, 902 s
    PASS  clocks       13 of 13 items passed, 1963 s
    SIGNOFF PASS tahoua_rpe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks then ran. Four-state reset, scan shift (16 chains),
floorplan, random-start resets (6 of 6) and the SLVT share (2.3%) passed.
Two failed:

- The clock tree check at SS, in both modes::

      clk        17447     301.7     321.2     383.9      82.2     350      80  FAIL
      FAIL clk insertion delay 383.9 ps at u_calendar.g_bank[6].u_bank.u_sram.u_macro/clk, over 350 ps
      FAIL clk insertion delay 386.1 ps at u_regs.aw_addr_q[1]$_DFFE_PP_/CLK, over 350 ps (shift)

  The SRAMs' clock gates are the wrapper's ICGx2, which drives the macro's
  clock pin at 182 ps of slew and 82 ps of delay, so the SRAMs became the
  latest sinks of the tree, 30 ps past the latest register. In shift mode
  the test clock's delay cells then aim the control registers just ahead of
  that latest sink, which put them over the limit too. Fix (commit
  ``c502c89``): the clock stage sizes each SRAM's gate to ICGx5 and taps the
  gate straight from the leaf net or the level above it. Three trials led
  there, each judged with ``--only slack,electrical`` and the clock tree
  check: ICGx5 behind the old buffer reached 350.9 ps (0.9 ps over); the
  buffer allowed four levels up loaded a level-2 net with eight taps and
  put its registers at 355.1 ps; the gate tapped straight from up to three
  levels up put a level-2 branch at 413.8 ps. The chosen rule gave 343.7 ps
  with 44.1 ps of skew, setup +74.2 ps and hold +5.7 ps.
- The memory check found a 256x128 instance in a test case that an earlier
  trial of CI had copied into ``build/ci/``. A clean checkout has no such
  folder, and the folder was removed.

=========================  ==========  ==========
figure                     r10         r11
=========================  ==========  ==========
power (workload, TT)       54.6 mW     54.6 mW
static drop, VDD           1.46%       1.46%
static drop, VSS           1.42%       1.42%
setup, func SS             +32.9 ps    +32.8 ps
hold, func FF              +3.2 ps     +2.3 ps
hold, shift FF             +3.2 ps     +2.7 ps
worst slew                 0.363 ns    under 0.32 ns
placed cells               84,254      84,420
=========================  ==========  ==========

A CI trial of ``.ci/run`` from an empty build folder and an empty HOME on the
same commit gave 8 passed, 0 failed.
