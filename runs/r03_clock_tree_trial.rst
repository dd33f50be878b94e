r03: first clock tree trial
===========================

The stock tree builder was run on the r01 placement with the divider flop as
an ordinary leaf of the ``clk`` tree.

=======================  ===========  ==============
figure                   limit        r03
=======================  ===========  ==============
``clk`` insertion        350 ps       341 to 369 ps
``clk`` skew             80 ps        28 ps
``clk_ctrl`` insertion   420 ps       817 to 964 ps
hold buffers added       -            11,964
worst hold after repair  0            -275 ps
=======================  ===========  ==============

Cause: ``clk_ctrl`` starts at the divider flop, which sat at the end of a full
``clk`` branch, so its tree began about 350 ps late and was never balanced
against ``clk``. Every path between the two clocks then showed up to 600 ps of
hold skew, which the repair tried to cover with buffers.

Fix: the divider flop and the clock mux are clocked straight from the root
next to the ``clk`` pin, and the ``clk_ctrl`` tree is built from the mux output
and balanced against ``clk`` (r04).
