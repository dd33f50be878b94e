Runs of tahoua_rpe
==================

Every run below is on the full design. Times are setup and hold slack in
picoseconds at the slow (setup) and fast (hold) corner; the placement runs use
ideal clocks. Overflow is the global route's, DRC the router's markers, area
the standard-cell area.

====  =================================  ========  ===========  ======  =====  =====  ========  ===  ===========
run   what                               commit    stage        WNS     TNS    hold   overflow  DRC  cell area
====  =================================  ========  ===========  ======  =====  =====  ========  ===  ===========
r01   first count, window 128            4d97af3   placement    +32.2   0      -      0         -    12,116 um2
r02   window 64                          ddb11a5   placement    +56.2   0      -      0         -    12,336 um2
r03   stock clock tree trial             4d97af3   clock tree   -       -      -275   -         -    -
r04   tree from the root, route, GDS     c4c6922   GDS          +57.6   0      +4.2   0         0    13,069 um2
r05   first whole sign-off               c4c6922   sign-off     +57.6   0      +4.2   0         0    13,069 um2
r06   fixes, second whole sign-off       ed3cf78   sign-off     +76.0   0      +7.4   0         0    13,142 um2
r07   denser M9 mesh, drop only          5e165aa   drop check   -       -      -      -         0    -
r08   make signoff, clean checkout       5e165aa   sign-off     +76.0   0      +7.4   0         0    13,142 um2
r09   drop split of the r08 layout       5e165aa   drop split   -       -      -      -         -    -
r10   SRAM clock gates, M9 at 5.4 um     e179a7b   sign-off     +32.9   0      +3.2   158       0    13,193 um2
r11   make signoff, SIGNOFF PASS         69505f0   sign-off     +32.8   0      +2.3   -         0    13,191 um2
r12   sized SRAM gates, recorded         c502c89   sign-off     +74.2   0      +5.7   -         0    13,181 um2
r13   calendar fix R37, make signoff     1f10996   sign-off     +131.2  0      +1.7   -         0    13,289 um2
r14   release 1.0, make signoff          e57621f   sign-off     +131.2  0      +1.7   -         0    13,289 um2
r15   1.1 ECO trials, record             edcbbeb   sign-off     +65.0   0      +2.5   -         0    13,609 um2
r16   release 1.1, make signoff          edcbbeb   sign-off     +65.0   0      +2.5   -         0    13,609 um2
r17   1 GHz grade, start of 1.1 layout   b658e18   1.1 layout   -186.7  -199k  -      -         -    13,609 um2
r17   1 GHz grade, attempt 1, record     b658e18   sign-off     +62.6   0      +6.6   -         0    13,462 um2
r18   release 1.2, make signoff          70d13b1   sign-off     +62.6   0      +6.6   -         0    13,462 um2
r19   all three, one make signoff        6d39719   sign-off     +62.6   0      +6.6   -         0    13,462 um2
r20   1.3 low power, attempt 1, record   877e416   sign-off     +48.0   0      +4.3   -         0    13,584 um2
r21   release 1.3, make signoff          656018e   sign-off     +48.0   0      +4.3   -         0    13,584 um2
r22   1.4 metal ECO, attempt 2, record   ff92711   sign-off     +48.0   0      +4.3   -         0    13,584 um2
r23   release 1.4, make signoff          f7782a1   sign-off     +48.0   0      +4.3   -         0    13,584 um2
r24   1.4 whole synthesis, make signoff  190dd57   sign-off     +48.0   0      +4.3   -         0    13,584 um2
r25   1.3, 1.4 power over rate window    a349483   power, drop  -       -      -      -         -    -
r26   1.5 layout, trials, record         fd5d8c6   sign-off     +48.8   0      +4.2   0         0    13,561 um2
r27   release 1.5, make signoff          12fad6c   sign-off     +48.8   0      +4.2   -         0    13,561 um2
r28   1.4 tool item judged again         b42eac7   equivalence  -       -      -      -         -    -
====  =================================  ========  ===========  ======  =====  =====  ========  ===  ===========

r11 is the last whole run with SIGNOFF PASS (every check, the static drop at
1.46% and 1.42% included), but the project's clock tree check failed there
at SS (383.9 ps against 350 ps). r12 is on the fix: the clock tree check
passes in every mode and corner and every finished check passes, but the
timer's audit of shift mode at SS did not finish within the time-out. A
rerun of those four groups with the command's patience at 6 passed them, so
every check has passed on this layout, in two runs. r09 to r12 are the
closure of the static drop. r13 is a whole ``make signoff`` from a clean
checkout after the calendar fix R37, which changed the layout, and ended
SIGNOFF PASS with every own check passing. ``runs/signoff.csv`` holds r13's
recorded figures. r14 is release 1.0: a ``make signoff`` from a clean
checkout of the commit holding that record, with the same layout, and the
release bars, both SIGNOFF PASS.

r15 is the functional ECO of release 1.1 on the 1.0 layout: a whole
sign-off with ``--record`` of a first ECO layout, which found five undecided
equivalence points, and sign-off runs by group of the final ECO layout,
whose figures of slack, placement, routing and power were recorded. The row
gives the final layout. r16 is release 1.1: a ``make signoff`` from a clean checkout, which rebuilt
1.0 byte for byte, applied the ECO and signed off both, 1.1 with the release
bars (in a second attempt on the same build, after the first was killed for
want of memory).

r17 is the 1 GHz grade of release 1.2, with slack at 1,000 ps. Its first
row is the starting point: the 1.1 final layout timed with its r16
parasitics under the grade's constraints (TNS -199.6 ns at 4,050
endpoints). Its second is the grade's first attempt, a new build with the
speed synthesis and an SLVT clock tree, whose whole sign-off with
``--record`` ended SIGNOFF PASS; no further attempt was needed.

r18 is the release run of 1.2: a ``make signoff`` from a clean checkout,
which rebuilt all three layouts byte for byte and signed off the grade with
the release bars first, then signed off 1.0 again. Its sign-off of 1.1,
which comes last, was still running when the record was written.

r19 is the release run that ended: a ``make signoff`` from a clean checkout
of ``6d39719`` (documents only changed since r18), one invocation, which
rebuilt all three layouts byte for byte and signed off the grade and 1.1
with the release bars and 1.0, each with every own check, and ended with
exit 0 after 237 minutes at a peak of 31.4 GB. Its row gives the grade;
1.0 and 1.1 read as in r13 and r16.

r20 is release 1.3, the grade on a low-power base with spare cells: its
first attempt, a new build with 45 clock gates and 980 spare cells, whose
whole sign-off with ``--record`` ended SIGNOFF PASS with the power goal,
62.39 mW against 62.5. No further attempt was needed.

r21 is the release run of 1.3: a ``make signoff`` from a clean checkout of
``656018e``, one invocation, which rebuilt all four layouts byte for byte,
refused three broken copies of the list of sums, signed off 1.3 with the
release bars and 1.0 again, each with every own check, and ended with exit
0 after 162 minutes at a peak of 28.5 GB. Its row gives 1.3; 1.0 reads as
in r13.

r22 is release 1.4, two defects fixed on the 1.3 layout by rewiring four
spare cells: 17 nets rerouted and no cell added, moved or resized. Its
first whole sign-off was stopped once the bench (14 runs and probes into
the design) and the equivalence check (32 restructured CRC registers
undecided against the whole 1.4 synthesis) had failed. The second, with
the bench cases inside two runs and the cone netlist, ended SIGNOFF PASS
with the power goal, 62.393 mW. Its row gives that attempt.

r23 is the release run of 1.4: a ``make signoff`` from a clean checkout of
``f7782a1``, one invocation, which rebuilt all five layouts byte for byte,
1.4's ECO layout among them, refused three broken copies of the list of
sums, signed off 1.4 with the release bars and 1.0 again, each with every
own check, and ended with exit 0 after 177 minutes at a peak of 29.0 GB.
Its row gives 1.4; 1.0 reads as in r13.

r24 looks at why sign-off's equivalence check cannot decide the whole 1.4
synthesis against the 1.4 layout, proves the layout equal to that
synthesis with the project's own checker, keeps the sign-off check on it
open as a tool item, and ends with one ``make signoff`` from a clean
checkout of ``190dd57``. Its row gives 1.4, the same as r22.

r25 judges the power and static drop of 1.3 and 1.4 over the workload
run's 1,000-cycle rate window instead of the whole run (R68): 79.11 mW
against the 62.5 mW goal and 2.31% on VDD, both listed as misses.

r26 lays out release 1.5 anew (R67): a hold ECO at the fast corner alone,
a wider M5 and M8 for the drop over the rate window, and one whole sign-off
with ``--record`` whose slew failure led to the last change of the ECO. Its
row gives the final layout's slack from sign-off's timing checks.

r27 is the release run of 1.5: a ``make signoff`` from a clean checkout of
``11a1e31`` with the record rows of ``12fad6c``. It rebuilt 1.0, 1.2 and 1.3
byte for byte and 1.5 as in r26, and its sign-off of 1.5 with the release
bars passed 28 checks and failed the power goal, held open in the pending
list, and the record, which lacked four figures of the constraint audits.
Its sign-off of 1.0 was not run.

r28 judges the open tool item of 1.4 again, the equivalence check against
the whole 1.4 synthesis, with ``signoff 1.6d``: the same 32 CRC registers
stay undecided, so the item stays open.
