r16: release 1.1, make signoff from a clean checkout
====================================================

``make signoff SIGNOFF_FLAGS="-j 6"`` in a fresh clone of commit
``edcbbeb`` with an empty build folder. Synthesis and layout rebuilt 1.0
with its final DEF byte-identical to r13's (md5
``dc662a21e622f037ae52bfa5cf66f03e``). The ECO stage gave the DEF of run r15
(md5 ``de4db862f5d31e30d6494e79961ae3fb``), and the views of both were
written and read back. The LEF, pin table and pin script of 1.1 are
byte-identical to those of 1.0.

The two sign-off runs went side by side with the own checks of 1.0. About
ten minutes in, with 44 GB of the machine's 47 in use, the kernel killed
the run of 1.1 for want of memory, after seven of its checks had passed::

    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  lock         1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 58 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    6 of 6 items passed, 87 s
    PASS  bench        15 of 15 items passed, 151 s
    PASS  design       14 of 14 items passed, 182 s
    Out of memory: Killed process 18461 (python3) ... anon-rss:8617648kB

The own checks of 1.0 in the run passed: memories (no 256x128 in 70
netlists and DEFs), floorplan 25 of 25 and 42 of 42, four-state reset, scan
shift of 16 chains, random-start resets 6 of 6, the bench in the four-state
simulator 12 of 12 and the SLVT share of 4.0%. The run of 1.1 with
``--release`` was started again alone on the same build with three jobs.
The 1.0 run and that restart were still going when this record was
written, so r16 has no verdict yet.
