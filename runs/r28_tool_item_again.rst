r28: the open tool item of release 1.4, judged again
====================================================

The pending list holds one item whose reason starts with ``tool:``: the
equivalence check of the 1.4 configuration's variant whose netlist is the
whole synthesis of the 1.4 RTL (``tahoua_rpe-eco14-whole:equiv``, runs
r22 and r24). This run judges it again with the sign-off command now on
the machine, ``signoff 1.6d``, on commit ``b42eac7``.

The 1.4 build folder was the one of the earlier runs, byte for byte as
released: final DEF md5 ``2a0578c454c4ebabd9bed785ace3c6f8`` and whole
synthesis md5 ``7b51dc8011e7ced6c03d8a1cb5abeeb0``, both as in
``signoff/released.md5`` at commit ``6477ea7``. The command was the one of
``make e14-whole-synthesis-equiv`` at that commit, with an out folder of
its own::

    signoff run signoff/tahoua_rpe_eco14.toml -D variant=-whole \
      -D netlist=synth --only equiv --out OUT

Result, from the command's output::

    OPEN  equiv        5 of 6 items passed, 527 s
            error registers: 32 of 18239 registers' next states are
            undecided: u_rewriter.u_crc.data_term_q[0], ... and 27 more
            [open: tool: ...]
            note: compared only with scan_en = 0
    SIGNOFF PARTIAL tahoua_rpe-eco14-whole (not signed off): 0 passed;
    open: equiv; not run: ...

The same 32 registers ``u_rewriter.u_crc.data_term_q`` stay undecided, as
in r22 and r24, so the item stays open as a tool item, and the project's
own proof of the 1.4 final netlist against the whole synthesis
(``make e14-synth-equivalence`` at ``6477ea7``, run r24) still stands in.
That proof was not run again here. No other check of 1.4 was run.
