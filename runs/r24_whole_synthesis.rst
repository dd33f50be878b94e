r24: release 1.4 against the whole 1.4 synthesis
================================================

Release 1.4's sign-off (runs r22, r23) proves the ECO layout against a
cone netlist: the 1.3 synthesis with the fan-in cones of the seven changed
registers copied from the 1.4 synthesis. Its plan asked for the whole
synthesis of the 1.4 RTL as the sign-off's netlist, against which
sign-off's equivalence check had left 32 CRC registers undecided (r22,
attempt 1). This run looks for the cause, tries two synthesis settings,
adds a proof of the layout against the whole synthesis with the project's
own equivalence checker, and keeps the whole-synthesis check open as a tool
item. Then one ``make signoff`` from a clean checkout of commit
``190dd57`` judges every release again. The layout and every hand-off file
of 1.4 are unchanged.

Why the whole synthesis rebuilt the CRC cones
---------------------------------------------

The speed grade's synthesis builds at high effort, which also builds at
medium effort and keeps the better. Its log says which build stood:

==========  ====================================  =====================================
Release     Build that stood                      The other
==========  ====================================  =====================================
1.3         medium effort, for speed              high effort rates 2.3% worse
1.4         high effort, for speed                medium effort rates 10.8% worse
==========  ====================================  =====================================

So the two changes of 1.4, a few gates in ``u_core_config`` and
``u_rewriter.u_head``, turned the choice between two whole builds, and
1.4's netlist (71,747 cells against 73,729) comes from the other one. Two
1.4 syntheses were then made in a scratch folder with a copy of the
synthesis script:

=================================================  ============  ==========================================
1.4 synthesis                                      Cells         Sign-off equiv against the 1.4 layout
=================================================  ============  ==========================================
medium effort, for speed                           73,346        32 registers undecided (211 s)
medium effort, with the operator choices of 1.3    73,636        32 registers undecided (210 s)
high effort (the recipe), with those choices       71,747        the same bytes as without them
=================================================  ============  ==========================================

The same script at medium effort gave 1.3's netlist to the byte, so the
medium build is the one that stood in 1.3. But the changed text draws the
gates in another order, and the CRC XOR trees come out otherwise even so.
A scratch comparison of gate structure (cell kinds and inputs, drive
strength and Vt left out; the script was not kept) found 285 of about 900
distinct nodes of ``data_term_q[0]``'s cone in both 1.3 and the medium 1.4
build with the choices of 1.3. Sign-off's equivalence check gives each
register a bounded proof, and two XOR trees of about 255 inputs with few
shared nodes do not meet within it. No setting of the synthesis was found
that rebuilds these cones as 1.3 did, so the recipe of 1.3 stays that of
1.4, and ``tools/synth.tcl`` is unchanged.

The proof against the whole synthesis
-------------------------------------

``make e14-synth-equivalence`` proves the 1.4 final netlist equal to the
whole 1.4 synthesis with the project's equivalence checker: every register
paired by name, and every next state and output equal from the first
clock, with ``scan_en`` held at 0 and the scan outputs made inner wires in
both netlists. The spare flip-flops of the layout have no partner, and no
port rests on them. It passed (exit 0) in 39 s at 4 threads, including the
CRC cones that sign-off's check leaves open. ``make
e14-synth-equivalence-bad`` runs the same proof on the 1.3 final netlist,
which lacks the ECO, and passes only on exit 1 with a differing trace. It
found the difference; the suspects it named are the two ``h1_port_q``
registers of R66 and the AO21 gates that fed them in 1.3. Both targets run
among 1.4's own checks (``e14-checks``), and so in ``make signoff``. The
tools notes say how the job is set.

The whole-synthesis variant
---------------------------

``signoff/tahoua_rpe_eco14.toml`` takes two entries of ``[vars]``, and
``-D variant=-whole -D netlist=synth`` makes a variant named
``tahoua_rpe-eco14-whole`` whose ``files.synth`` is the whole 1.4
synthesis. ``signoff/pending`` holds its equivalence check open, with a
reason that starts with ``tool:`` and names the proof that stands in. The
release configuration is unchanged: its netlist is still the cone
netlist. Sign-off's equivalence check alone on each:

::

    $ signoff run signoff/tahoua_rpe_eco14.toml -D variant=-whole -D netlist=synth --only equiv -j 4
    OPEN  equiv        5 of 6 items passed, 165 s
            error registers: 32 of 18239 registers' next states are undecided: u_rewriter.u_crc.data_term_q[0], ... and 27 more [open: tool: ...]
    SIGNOFF PARTIAL tahoua_rpe-eco14-whole (not signed off): 0 passed; open: equiv; not run: ...

    $ signoff run signoff/tahoua_rpe_eco14.toml --only equiv -j 4
    PASS  equiv        6 of 6 items passed, 68 s

``make e14-whole-synthesis-equiv`` runs the first. No whole sign-off of the
variant was run: its other checks read the same files as the release
configuration's, which ``make signoff`` runs below.

The proof against the 1.4 RTL, again
------------------------------------

``make e14-layout-equivalence``, a proof of the 1.4 final netlist against
the 1.4 RTL, gave no answer in r22 with the stages of the 1.3 synthesis as
hints. Run once more with the stages of the whole 1.4 synthesis as hints
(by hand, outside the target), it gave the same: exit 2, 84 compare
points undecided within 900 s, 224 points resting on registers of the
reference that it could not pair. The target is unchanged and stays a
listed miss.

The same two steps that sign-off would take do reach the RTL. ``make
e14-synth-rtl-equivalence`` proves the whole 1.4 synthesis equal to the
1.4 RTL with the stages of that synthesis as hints, in the mode of the
placed-netlist proof (each power-up of the netlist acts as one of the RTL,
registers free, ``scan_en`` at 0): exit 0. ``make
e14-synth-rtl-equivalence-bad`` gives it the 1.3 synthesis and passes only
on exit 1; the suspects it named are the two ``h1_port_q`` registers of
R66 and their 1.3 AO21 drivers. With ``e14-synth-equivalence`` (the layout
equal to that synthesis register by register from the first clock), this
carries the 1.4 final netlist to the 1.4 RTL. These two targets came after
commit ``190dd57`` and are not part of ``make signoff``; they were run
once each, on the main build folder.

make signoff
------------

``make signoff`` in a fresh clone of commit ``190dd57`` with an empty
build folder, run once, on this machine's 15 cores and 47.2 GB. It built
all five releases, compared the released ones byte for byte with
``signoff/released.md5``, and judged 1.4 with the release bars and 1.0,
each sign-off with ``-j 6`` and beside its own checks, the two new proofs
among 1.4's. A CI trial of the same commit from an empty build folder and
home ran beside the builds: 21 passed, 0 failed, in 738 s.

::

    builds: peak memory: 22.3 of 47.2 GB, wall 23 min, exit 0
    released comparison: 3 of 3 broken copies refused
    released results in build: releases 1.0 1.1 1.2 1.3 1.4 compared, 11 files, 11 same, 0 differ, 0 missing, 0 unparsed
    RELEASED SAME
    SIGNOFF PASS tahoua_rpe-eco14: 30 passed; not applicable: antenna, rebuilt, levels, faults
    release 1.4: own checks pass, sign-off peak memory: 26.1 of 47.2 GB, wall 54 min, exit 0
    SIGNOFF PASS tahoua_rpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    release 1.0: own checks pass, sign-off peak memory: 27.5 of 47.2 GB, wall 80 min, exit 0
    whole target: peak memory: 27.6 of 47.2 GB, wall 158 min, exit 0

Among 1.4's own checks:

::

    1.4 final netlist against the whole 1.4 synthesis: equivalence exit 0
    1.3 final netlist against the whole 1.4 synthesis: equivalence exit 1, the difference is found

1.4's sign-off read as in r22 and r23: power 62.393 mW, setup +48.0 ps,
hold +4.3 ps, the equivalence check on the cone netlist 6 of 6 items, the
record 22 of 22 and the goals 14 of 14. The pending row of the
whole-synthesis variant did not touch the release configuration, whose
name it does not match. The DEFs and netlists of every release, 1.4's
whole synthesis and cone netlist among them, are those of r23.

Not checked or weak
-------------------

- The release configuration still proves the layout against the cone
  netlist. The whole 1.4 synthesis is proved against the layout only by
  the project's own checker; sign-off's check on it stays open as a tool
  item.
- The synthesis trials ran in a scratch folder with a copy of the
  synthesis script that reads an effort and an operator choice file; that
  copy is not kept, since neither setting served.
- The structure comparison of the CRC cone was a scratch script, read once
  and not kept.
