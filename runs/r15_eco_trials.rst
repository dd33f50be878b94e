r15: the 1.1 ECO on the 1.0 layout, trials and record
=====================================================

The ECO stage (``make eco``, ``flow/eco11.tcl``) takes the 1.0 final
database, lays the drain skip onto it and writes ``build/eco11/final``. Its
first trials placed the new cells with only the unchanged standing cells
locked, and the sign-off command's ``frozen`` check then found 845 standing
cells moved, all of them cells that repair had resized and the legalizer
had pushed aside. From then on a standing cell keeps its 1.0 footprint
(repair may change only its flavour) and goes back to its 1.0 place before
the new cells are legalized, and ``frozen`` found no standing cell moved.

A timing check of that layout read shift-mode hold at FF of +0.8 ps against
1.0's +1.7 ps. The worst path, ``u_regs.scale_q[3][22]`` to
``u_core_config.scale_q[94]``, has the same cells as in 1.0. Its capture
clock arrived later, because the trunk net ``clknet_leaf_0_clk_trunk`` had
gained 3.9 fF of coupling from new wires beside it. The two endpoints under
1.0's margin get a delay cell each (``eco/hold_pins.txt``). Hold repair by
the router on its own timing of both corners in one session inserted 623
buffers for 28 endpoints that sign-off did not see, and was dropped.

Run r15 proper is the whole sign-off with ``--record`` of the layout of
commit ``630cc5c``, 95 minutes::

    PASS  frozen       10 of 10 items passed, 336 s
    ERROR equiv        5 of 6 items passed, 340 s
            error registers: 5 of 18239 registers' next states are undecided:
            u_rewriter.u_crc.data_term_q[14], u_rewriter.u_crc.data_term_q[18],
            u_rewriter.u_crc.data_term_q[28], u_rewriter.u_crc.data_term_q[4],
            u_rewriter.u_crc.data_term_q[8]
    SIGNOFF FAIL tahoua_rpe-eco11 (not signed off): 29 passed; failed: equiv;
    not applicable: antenna, levels, faults, record

Synthesis of the patched RTL builds the rewriter's CRC terms as other XOR
trees than the 1.0 synthesis did, and the proof of five of them against the
1.0 form stayed undecided (ABC with ten times the conflict limit did not
decide them in ten minutes either). ``eco/exact_cones.txt`` names those five
registers, and the ECO copies their cones in the patched form, 1,380 cells,
so that both netlists hold one form.

The project's clock tree check then failed at SS: the latest ``clk`` sink
arrived at 350.9 ps against 350 ps. 119 clock nets had lost their wires,
because the ECO unwired every net of a resized cell, flop clock pins
included. Clock nets now keep their wires (29 are still touched by the
router's moves of neighbours), which gained 0.4 ps, and the coupling of new
wires beside the trunk nets ``clknet_0``, ``clknet_1_0__f`` and
``clknet_2_0__f_clk_trunk`` (1.9 fF at SS) remained. The trunk buffer
``clkbuf_3_2__f_clk_trunk`` above the latest sinks takes the SLVT flavour of
the same cell (``eco/clock_swaps.txt``), which brought the latest sink to
348.8 ps. ``frozen`` lists it as an exception with its reason.

The final layout of commit ``15afe24`` was checked by group, since a whole
run takes 95 minutes (``--only`` runs with outputs of their own)::

    FAIL  frozen       9 of 10 items passed, 219 s
            fail clock_tree: 1 changes: clkbuf_3_2__f_clk_trunk (was
            BUFx12f_ASAP7_75t_L ..., is BUFx12f_ASAP7_75t_SL ...)
    PASS  equiv        6 of 6 items passed, 403 s
    PASS  slack        36 of 36 items passed, 616 s
    figures: cell_area_um2=13609 setup_slack_ns=0.064993 hold_slack_ns=0.002524

and its figures of slack, placement, routing and power were recorded over
r15's (``--record --only``), which moved the wire length by 2.9%, past the
record check's 2%. The swapped buffer was added to the except list after
that run, and the frozen check with it is part of r16. Clock tree check on that layout with its
sign-off parasitics: pass in both modes at SS, TT and FF, ``clk`` 302.2 to
348.8 ps with 46.5 ps of skew at SS. The ECO stage gave the same DEF twice
(md5 ``de4db862f5d31e30d6494e79961ae3fb``), from the start and from its
saved routed database.

=======================================  ================  ================
Figure                                   first layout      final layout
=======================================  ================  ================
cells added / removed                    3,348 / 1,473     4,287 / 1,654
standing cells moved                     845, then 0       0
setup, func SS                           +50.4 ps          +65.0 ps
hold, shift FF                           +2.7 ps           +2.5 ps
hold, func FF                            +6.9 ps           +5.1 ps
latest ``clk`` sink, SS                  351.3 ps          348.8 ps
equivalence                              5 undecided       pass
=======================================  ================  ================
