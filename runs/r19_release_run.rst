r19: make signoff from a clean checkout, all three releases in one invocation
=============================================================================

``make signoff`` in a fresh clone of commit ``6d39719`` with an empty build
folder, run once under ``scripts/peak_memory.sh``, on this machine's 15
cores and 47.2 GB, with nothing else running beside it. Between ``70d13b1``
(run r18) and ``6d39719`` only documents and records changed, so the
sources, settings and scripts are those of r18. The target builds all three
releases, then judges them one at a time, the 1 GHz grade first with the
release bars, then 1.0, then 1.1 with the release bars, each sign-off with
``-j 6`` and beside its own checks, and the clock tree check after it.

Builds
------

Synthesis, layout and views of all three took 10 minutes, from the
target's start to the grade's sign-off (by the files' times).
The final DEFs came out byte-identical to those already signed off:

==========  ====================================  ======================
Release     Final DEF, md5                        Same as
==========  ====================================  ======================
1.0         ``dc662a21e622f037ae52bfa5cf66f03e``  r13, r14, r16, r18
1.1         ``de4db862f5d31e30d6494e79961ae3fb``  r15, r16, r18
1.2         ``6312e44513c20e34e8396f3d8aab9f2e``  r17, r18
==========  ====================================  ======================

The views of each were written and read back.

Release 1.2, the 1 GHz grade
----------------------------

``signoff run signoff/tahoua_rpe_1ghz.toml --release -j 6``, the last lines
and the slowest groups::

    PASS  slack        36 of 36 items passed, 673 s
    PASS  ir           2 of 2 items passed, 1166 s
    PASS  drc          3 of 3 items passed, 1318 s
    PASS  mutants      2 of 2 items passed, 1396 s
    PASS  exceptions   3 of 3 items passed, 5037 s
    PASS  constrained  19 of 19 items passed, 5043 s
    PASS  clocks       13 of 13 items passed, 5043 s
    PASS  sdc          20 of 20 items passed, 5045 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS tahoua_rpe-1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures line gives setup +62.6 ps, hold +6.6 ps, power 68.1 mW, 73,612
cells after synthesis and 6.6152e5 um of wire, as in r17 and r18. Own
checks of the grade beside it, and the clock tree check after it::

    pass no fakeram_256x128 in 36 netlists and DEFs below build/g1ghz
    25 passed, 0 failed   (floorplan)        42 passed, 0 failed   (placement)
    pass constraints func (38170 endpoints, 1477 ports)
    pass constraints shift (56853 endpoints, 1478 ports)
    XPROP PASS
    random start: 6 passed, 0 failed
    four-state bench: 12 passed, 0 failed
    SCAN PASS: 16 chains, 6105 steps
    pass SLVT share 4.4% is within 32%
    clock tree func SS: pass   TT: pass   FF: pass
    clock tree shift SS: pass  TT: pass   FF: pass
    release 1.2: own checks pass, sign-off peak memory: 27.8 of 47.2 GB, wall 84 min, exit 0

Release 1.0
-----------

``signoff run signoff/tahoua_rpe.toml -j 6``::

    PASS  constrained  19 of 19 items passed, 5419 s
    PASS  clocks       13 of 13 items passed, 5419 s
    PASS  sdc          20 of 20 items passed, 5420 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS tahoua_rpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +131.2 ps, hold +1.7 ps, power 54.5 mW, as in r13. Own checks beside
it and after it::

    pass no fakeram_256x128 in 128 netlists and DEFs below build
    25 passed, 0 failed   (floorplan)        42 passed, 0 failed   (placement)
    XPROP PASS
    SCAN PASS: 16 chains, 6105 steps
    random start: 6 passed, 0 failed
    four-state bench: 12 passed, 0 failed
    pass SLVT share 4.0% is within 32%
    clock tree func SS: pass   TT: pass   FF: pass
    clock tree shift SS: pass  TT: pass   FF: pass
    release 1.0: own checks pass, sign-off peak memory: 25.9 of 47.2 GB, wall 90 min, exit 0

Release 1.1
-----------

``signoff run signoff/tahoua_rpe_eco11.toml --release -j 6``::

    PASS  drc          3 of 3 items passed, 2063 s
    PASS  mutants      2 of 2 items passed, 2130 s
    PASS  exceptions   3 of 3 items passed, 3050 s
    PASS  clocks       13 of 13 items passed, 3051 s
    PASS  constrained  19 of 19 items passed, 3051 s
    PASS  sdc          20 of 20 items passed, 3053 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS tahoua_rpe-eco11: 31 passed; not applicable: antenna, levels, faults

Setup +65.0 ps, hold +2.5 ps, power 55.2 mW, due to fetch after
contention 5 cycles, as in r16; the frozen check against the 1.0 final
database passed among the 31. Own checks of 1.1 beside it and after it::

    1.1 bench on the 1.0 RTL: the late run fails in both simulators, and the other eleven pass in the bench simulator
    drain skip faults: 4 of 4 caught
    XPROP PASS
    random start: 6 passed, 0 failed
    four-state bench: 12 passed, 0 failed
    SCAN PASS: 16 chains, 6105 steps
    pass SLVT share 4.5% is within 32%
    clock tree func SS: pass   TT: pass   FF: pass
    clock tree shift SS: pass  TT: pass   FF: pass
    release 1.1: own checks pass, sign-off peak memory: 31.4 of 47.2 GB, wall 51 min, exit 0

This is the first sign-off of 1.1 that ran in the same invocation as the
others to its end: in r16 it was killed beside that of 1.0 and run again
alone, and in r18 the session ended while it ran.

Memory and time
---------------

The target ended with exit 0 after 237 minutes: 10 for the builds, 84,
90 and 51 for the three sign-offs, and under half a minute for each clock
tree check after them. The last lines of its
output, and the report of ``scripts/peak_memory.sh`` around the whole
target::

    release 1.2: peak memory: 27.8 of 47.2 GB, wall 84 min, exit 0
    release 1.0: peak memory: 25.9 of 47.2 GB, wall 90 min, exit 0
    release 1.1: peak memory: 31.4 of 47.2 GB, wall 51 min, exit 0
    peak memory: 31.3 of 47.2 GB, wall 237 min, exit 0

Both reports sample the machine's memory in use every 5 s, so they read the
same peak 0.1 GB apart. The highest, 31.4 GB during the sign-off of 1.1,
leaves 15.8 GB of the machine free; two sign-offs side by side (about 26 to
33 GB each, r16 to r19) would not fit, so one at a time is the order that
does. The sign-off times vary from run to run: the grade's took 94 minutes
in r18 and 84 here, and that of 1.1 took 51 minutes here, its timing audits
ending at 3,053 s against 5,045 s for the grade and 5,420 s for 1.0. The
peak of the grade was 32.8 GB in r18 and 27.8 GB here, since the
own checks beside it do not always reach their largest step at the same
moment as the sign-off.

CI trial
--------

After the run, ``.ci/run`` on a fresh clone of the same commit, with an
empty build folder, an empty HOME and an environment holding only PATH and
PYTHON_EXE, ran the README's test command::

    13 passed, 0 failed
    real    7m25.520s

Timing views, one corner a session
----------------------------------

With several corners loaded at once, a timing model of the fast corner can
carry the slow corner's clock-to-output and hide hold misses at the chip.
The flow writes each Liberty model in a session of its own with only that
corner's Liberty and parasitics loaded (``VIEW_CORNER``), and the models of
this run differ by corner as they should. The first value of the
``cell_rise`` table of ``pkt_out_tvalid`` (smallest slew and load), read
from the views of r19:

==========  ==========  ==========
Release     SS, ps      FF, ps
==========  ==========  ==========
1.0         445.88      254.64
1.1         447.58      255.27
1.2         412.91      243.98
==========  ==========  ==========
