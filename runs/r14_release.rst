r14: release 1.0, make signoff and the release bars from a clean checkout
=========================================================================

``make signoff SIGNOFF_FLAGS=-j 8`` in a fresh clone of commit ``e57621f``
(r13's code with r13's record in ``runs/signoff.csv``) and an empty build
folder, 95 minutes. Synthesis, layout, the hand-off views with their
read-back, the whole sign-off and every own check ran in it. Beside it, on
the same build, ``signoff run signoff/tahoua_rpe.toml --release -j 6`` with
its own output folder.

``make signoff``::

    PASS  ir           2 of 2 items passed, 1330 s
    PASS  exceptions   3 of 3 items passed, 5397 s
    PASS  constrained  19 of 19 items passed, 5398 s
    PASS  clocks       13 of 13 items passed, 5398 s
    PASS  sdc          20 of 20 items passed, 5399 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS tahoua_rpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``--release``::

    PASS  ir           2 of 2 items passed, 1462 s
    PASS  exceptions   3 of 3 items passed, 5497 s
    PASS  clocks       13 of 13 items passed, 5499 s
    PASS  constrained  19 of 19 items passed, 5499 s
    PASS  sdc          20 of 20 items passed, 5500 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS tahoua_rpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compares this run's figures with r13's and passed (21 of
21). The final DEF is byte-identical to r13's (md5
``dc662a21e622f037ae52bfa5cf66f03e``), so every figure of r13 holds for
the release. The GDS files differ in bytes, which was not looked into
further. Own checks of the run: clock tree pass in both modes at SS, TT and
FF, scan shift of 16 chains, four-state reset, memories, floorplan,
random-start resets 6 of 6, bench in the four-state simulator 12 of 12,
SLVT share 4.0%. The target exited 0.

Not run in r14: ``make check-views-cases`` (run on the r13 build: 16
broken views refused) and ``make macro-paths`` (r13 build, in the rebank
note).
