r27: release 1.5, make signoff
==============================

Run r27 is the release run of 1.5: one ``make signoff`` from a clean
checkout of commit ``11a1e31`` into an empty build folder, with the record
figures of commit ``12fad6c`` (``runs/signoff.csv``, pulled into the
checkout while its builds ran; nothing else differs between the two).

The builds of 1.0, 1.2, 1.3 and 1.5 took 25 minutes at a peak of 33.8 GB,
the comparison refused the three broken copies of the list of sums and
found the DEFs and netlists of 1.0, 1.2 and 1.3 byte for byte as signed
off::

    released comparison: 3 of 3 broken copies refused
    released results in build: releases 1.0 1.2 1.3 compared, 6 files, 6 same, 0 differ, 0 missing, 0 unparsed
    RELEASED SAME

1.5 was built as in run r26: final DEF md5 ``a6a9cb355be2f52549c63cf6a85036e0``,
synthesized netlist md5 ``65845b22429b7d18653b9c4a152960ad``.

The first sign-off of 1.5 in this run was cut short after 20 minutes: a
``pkill`` meant for the audit processes of run r26 matched those of this
run too, so its timing checks ended with an error. ``make signoff`` was
stopped, and ``make signoff-1.5`` ran again in the same checkout and build
folder, whose builds were up to date. The sign-off of 1.0, the second step
of ``make signoff``, was not run in r27. 1.0's DEF and netlist are byte for
byte those of runs r13 to r24, whose sign-offs passed.

The sign-off of 1.5 with ``--release`` took 147 minutes at a peak of
33.2 GB and ended SIGNOFF FAIL, 28 checks passed and two failed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed, 282 s
    PASS  equiv        6 of 6 items passed, 337 s
    PASS  frozen       4 of 4 items passed, 345 s
    PASS  lvs          7 of 7 items passed, 867 s
    PASS  crossings    6 of 6 items passed, 906 s
    PASS  electrical   13 of 13 items passed, 974 s
    PASS  slack        36 of 36 items passed, 980 s
    PASS  rtl          7 of 7 items passed, 1113 s
    PASS  power        3 of 3 items passed, 1372 s
            note: activity is counted from 1830 to 2830 ns of the run's 5255.62
    PASS  ir           2 of 2 items passed, 1692 s
    PASS  gatesim      24 of 24 items passed, 1710 s
    PASS  routing      6 of 6 items passed, 1897 s
    PASS  drc          3 of 3 items passed, 2158 s
    PASS  mutants      2 of 2 items passed, 2257 s
    PASS  exceptions   3 of 3 items passed, 8804 s
    PASS  constrained  19 of 19 items passed, 8805 s
    PASS  clocks       13 of 13 items passed, 8805 s
    PASS  sdc          20 of 20 items passed, 8807 s
    FAIL  goals        9 of 10 items passed, 0 s
            fail power_mw: 78.564 (at most 62.5) [open: 78.56 mW over the workload run's rate window, ...]
    FAIL  record       19 of 20 items passed, 0 s
            fail listed: 4 figures are not in runs/signoff.csv (--record writes them): excepted_endpoints, exceptions, max_delays_ns, timed_endpoints
    SIGNOFF FAIL tahoua_rpe-rel15 (not signed off): 28 passed; failed: goals, record; not applicable: antenna, rebuilt, levels, faults

and lock, size, structure, design, placement, grid, parasitics, corners
and macros passed too. The power, read from the run's own per-instance
table, is 78.564 mW, and the drop 1.90% on VDD and 1.92% on VSS. The
mutant check caught 30 of 30 mutants and 20 of 20 in control logic, the
write data gate's enable among the control draws no longer surviving.
The audits of the constraints at SS in both modes, which give the clocks,
sdc, constrained and exceptions checks, took 2 h 20 min, one port at a
time. The goals check fails on the power alone, which ``signoff/pending``
holds open, so the release bars cannot pass until the goal is met. The
record check failed on four figures of those audits that
``runs/signoff.csv`` lacked, because run r26, whose ``--record`` wrote the
other rows of 1.5, was stopped before its audits ended. Every recorded
figure that it compared was within 2%. The four rows were then added from
this run's report (``excepted_endpoints`` 8, ``exceptions`` 7,
``max_delays_ns`` 2.25, ``timed_endpoints`` 94,679), so the record check of
the next sign-off compares them; no sign-off has run with them yet.

The line ``release 1.5: own checks FAIL`` of ``make signoff-1.5`` comes
from the sign-off's exit status, which the target counts with its own
checks. The own checks' log holds no failure.

Every own check of 1.5 passed beside it: memories, floorplan, placed
layout with its 840 spare cells and 140 ties, four-state reset, random
start (6 of 6), the bench in the four-state simulator (12 of 12), scan
shift through the 16 chains, SLVT share 5.9%, and the reset case failing
on the 1.4 sources in both simulators (``make r15-cases-on-1.4``)::

    case +test=reset_ports fails on 1.4 in sim, as it must: 42 error lines, first: ERROR [cycle 1248, now 0] reset_ports: desc_ready is 1, a transfer in cycle 3 of the core reset of 4 cycles, clk_ctrl rising at edge 2

The clock tree check, on this run's parasitics, passed in both modes at
SS, TT and FF: ``clk`` at SS reaches its 17,448 registers in 275.4 to
327.4 ps with 52.0 ps of skew, and ``clk_ctrl`` its 792 in 399.5 to 404.9
ps, against 350 and 420 ps.

A CI trial of ``11a1e31`` (``.ci/run`` in a fresh clone, empty build
folder and HOME) passed 20 of 20 in 11 minutes beside the builds.
