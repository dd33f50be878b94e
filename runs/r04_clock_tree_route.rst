r04: clock tree from the root, routing and GDS
==============================================

The r02 placement (commit ddb11a5 RTL) was taken through the redesigned
clock tree, routing, fill and the GDS merge, 8 threads. Layout figures are
from the sign-off run r05 on this layout; the tree figures are from our
own clock check on the parasitics of that run's trial.

The ``clk`` pin drives one LVT BUFx12f whose output clocks the divider flop,
the clock mux and the trunk, all placed in a row at the pin. The 65 gated
nets are built first, then the trunk and the ``clk_ctrl`` tree with a skew
bound of 40 ps and clock wires estimated on M5. The twelve SRAM clock pins
are taken off before the tree and hung on the register tree after it, each
through its own buffer, about 30 ps ahead of its neighbour registers, which
saves hold buffers on the write inputs. Three delay cells in front of the
mux's ``clk`` input give the control registers the same clock in shift mode
as in functional mode.

==========================  ===========  ============  ==========
figure                      limit        r03           r04
==========================  ===========  ============  ==========
``clk`` insertion, SS       350 ps       341-369 ps    262.8-321.3 ps
``clk`` skew, SS            80 ps        28 ps         58.5 ps
``clk_ctrl`` insertion, SS  420 ps       817-964 ps    344.0-348.2 ps
hold buffers                -            11,964        4,925
worst hold, FF              0            -275 ps       +4.2 ps
worst setup, SS             0            -             +57.6 ps
router violations           0            -             0
==========================  ===========  ============  ==========

First routing failed: 1,112 SRAM pins had no access (DRT-0073), because the
mirrored macros sat 6 to 12 nm off the M4 track grid and back-to-back calendar
macros stood 20 nm apart. Each macro is now moved by up to half a track pitch
onto the tracks, and the pairs sit two sites apart. The west and east pins
were drawn the wrong way, which gave 276 wrong-way markers; they are now long
in x. A first trial also lacked port buffers (159 ports failed the electrical
check), and ``buffer_ports`` now runs on every port.

The whole flow from floorplan to GDS takes about 3.5 minutes. A clean clone
built with ``make final`` gave bit-identical synthesis netlist, placed and
routed DEF and final netlist.

Not run on this layout: the KLayout DRC deck outside sign-off.
