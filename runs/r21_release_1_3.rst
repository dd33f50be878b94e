r21: release 1.3, make signoff from a clean checkout
====================================================

``make signoff`` in a fresh clone of commit ``656018e`` with an empty build
folder, run once, on this machine's 15 cores and 47.2 GB. Since run r20
(commit ``877e416``) only the CI target, documents and records changed, and
the comments of ``lp/settings.tcl``, which a rebuild showed to leave the
layout as it was. The target builds all four releases, compares the
released ones byte for byte with ``signoff/released.md5``, then judges 1.3
with the release bars and 1.0, each sign-off with ``-j 6`` and beside its
own checks, and the clock tree check after it.

Builds and comparison
---------------------

Synthesis, layout and views of all four took 22 minutes, with a CI trial
of the same commit running beside them for the first nine::

    builds: peak memory: 17.6 of 47.2 GB, wall 22 min, exit 0
    caught unparsed_line: unparsed line 10 of build/released_compare/unparsed_line.md5: ...
    caught missing_file: MISSING  1.3   g1ghz_lp/synth/tahoua_rpe.v
    caught changed_byte: DIFFERS  1.0   final/tahoua_rpe.def (md5 205b7c75..., listed dc662a21...)
    released comparison: 3 of 3 broken copies refused
    released results in build: releases 1.0 1.1 1.2 1.3 compared, 8 files, 8 same, 0 differ, 0 missing, 0 unparsed
    RELEASED SAME

==========  ====================================  ======================
Release     Final DEF, md5                        Same as
==========  ====================================  ======================
1.0         ``dc662a21e622f037ae52bfa5cf66f03e``  r13, r14, r16, r18, r19
1.1         ``de4db862f5d31e30d6494e79961ae3fb``  r15, r16, r18, r19
1.2         ``6312e44513c20e34e8396f3d8aab9f2e``  r17, r18, r19
1.3         ``f1540a08d3a3566a12b36b4468c3b546``  r20
==========  ====================================  ======================

The synthesized netlists equal theirs too. The views of each release were
written and read back.

Release 1.3
-----------

``signoff run signoff/tahoua_rpe_1ghz_lp.toml --release -j 6``::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        15 of 15 items passed, 127 s
    PASS  coverage     3 of 3 items passed, 194 s
    PASS  equiv        6 of 6 items passed, 212 s
    PASS  frozen       4 of 4 items passed, 256 s
    PASS  lvs          7 of 7 items passed, 381 s
    PASS  power        3 of 3 items passed, 736 s
    PASS  slack        36 of 36 items passed, 748 s
    PASS  rtl          7 of 7 items passed, 947 s
    PASS  ir           2 of 2 items passed, 1136 s
    PASS  gatesim      24 of 24 items passed, 1279 s
    PASS  drc          3 of 3 items passed, 1546 s
    PASS  mutants      2 of 2 items passed, 1645 s
    PASS  clocks       13 of 13 items passed, 3275 s
    PASS  sdc          20 of 20 items passed, 3276 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS tahoua_rpe-1ghz-lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    peak memory: 28.1 of 47.2 GB, wall 55 min, exit 0

Its figures are those of run r20 to the last digit: 62.391 mW, setup
+48.0 ps, hold +4.3 ps, 73,717 cells after synthesis, 661,838 um of wire.
The own checks beside it and the clock tree check after it::

    pass no fakeram_256x128 in 36 netlists and DEFs below build/g1ghz_lp
    25 passed, 0 failed                      (floorplan)
    42 passed, 0 failed                      (placement)
    pass spares (840 cells and 140 tie cells for 70 clusters)     (placed and final)
    XPROP PASS
    random start: 6 passed, 0 failed
    four-state bench: 12 passed, 0 failed
    SCAN PASS: 16 chains, 6105 steps
    pass SLVT share 10.8% is within 32%
    clk        17447     271.8     283.6     331.7      59.9     350      80  pass   (func SS)
    clk_ctrl     791     381.1     383.1     385.7       4.7     420      80  pass   (func SS)
    clk        18238     271.8     284.6     331.7      59.9     350      80  pass   (shift SS)
    release 1.3: own checks pass, sign-off peak memory: 28.1 of 47.2 GB, wall 55 min, exit 0

The clock tree passed in both modes at SS, TT and FF. The before-and-after
table against 1.2, the power by unit and class, the worst paths and the
layout picture with the spare cells marked are in the record of run r20,
whose layout this is.

Release 1.0
-----------

``signoff run signoff/tahoua_rpe.toml -j 6``, beside its own checks::

    PASS  slack        36 of 36 items passed, 861 s
    PASS  ir           2 of 2 items passed, 1088 s
    PASS  mutants      2 of 2 items passed, 1552 s
    PASS  clocks       13 of 13 items passed, 5059 s
    PASS  sdc          20 of 20 items passed, 5060 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS tahoua_rpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    release 1.0: own checks pass, sign-off peak memory: 24.3 of 47.2 GB, wall 85 min, exit 0

Its figures are those of run r13: setup +131.2 ps, hold +1.7 ps, 54.547 mW.
The own checks (floorplan 25 and 42 passed, four-state reset, scan shift
through 16 chains, random-start resets 6 of 6, the bench in four states 12
of 12, SLVT 4.0%) and the clock tree check in both modes at SS, TT and FF
passed (``clk`` 300.6 to 348.5 ps with 47.9 ps of skew at SS).

The whole target
----------------

``make signoff`` ended with exit 0::

    builds: peak memory: 17.6 of 47.2 GB, wall 22 min, exit 0
    compare: peak memory: 1.1 of 47.2 GB, wall 0 min, exit 0
    released results in build: releases 1.0 1.1 1.2 1.3 compared, 8 files, 8 same, 0 differ, 0 missing, 0 unparsed
    release 1.3: peak memory: 28.1 of 47.2 GB, wall 55 min, exit 0
    release 1.0: peak memory: 24.3 of 47.2 GB, wall 85 min, exit 0
    peak memory: 28.5 of 47.2 GB, wall 162 min, exit 0

So one invocation rebuilt 1.0, 1.1 and 1.2 byte for byte, signed off 1.0
again and gave SIGNOFF PASS for 1.3 with the release bars, the power goal
and every own check, in 162 minutes. Release 1.3 is commit ``656018e``.
1.1 and 1.2 were compared, not judged again, in this run. Their last whole
sign-offs are those of run r19, on the same DEFs.
