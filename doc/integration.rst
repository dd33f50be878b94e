=============================
Tahoua-RPE integration notes
=============================

``tahoua_rpe`` is one flat hard block. It takes descriptors from the capture
index reader and sends fetch requests to the packet buffer on its west edge,
takes packets from the packet buffer on its north edge and sends them to the
MAC cluster on its south edge. The AXI4-Lite registers are on the east edge.
The Tahoua-RPE interface specification gives every port and register.

Clocks
======

``clk`` enters at the south end of the west pin band, just above the south
row of calendar macros, which fill the corner itself. This is the block's
nearest pin position to the chip's clock unit at the southwest. The
block's tree has an insertion delay of 350 ps to the ``clk`` registers and
420 ps to the ``clk_ctrl`` registers, with 80 ps of skew. The port budgets
are counted from the mean clock arrival at the port registers, so the chip
balances its registers on each interface against those delays. The
AXI4-Lite master is timed against ``clk_ctrl`` at 420 ps.

``clk_ctrl`` is divided by two inside the block, and ``ctrl_clk_sync`` sets
its phase. The clock unit drives ``ctrl_clk_sync`` high for the ``clk`` cycle
that starts at each rising edge of the chip's 400 MHz clock, the one that
runs the AXI4-Lite master. The block samples it at the end of that cycle and
its ``clk_ctrl`` rises on the next ``clk`` edge, together with the chip's next
400 MHz edge. The signal must have been high at least once before either
reset ends. It has the descriptor budget of 500 ps and sits on the west edge
next to ``clk``.

Resets
======

``rst_n`` resets the core and ``ctrl_rst_n`` the control domain. Both are
active low and may be asserted and released asynchronously, since each goes
through a synchronizer on ``clk``. Each must stay low for at least four
``clk`` cycles. Neither stops the control clock.

The MAC cluster's receive side must be reset with ``rst_n``. A core reset can
cut a frame that has partly left on ``pkt_out``, and the MAC must drop that
frame instead of waiting for its tail. On the input side the block itself
drops the rest of a cut frame from the packet buffer.

A transfer in progress on the AXI4-Lite port when ``ctrl_rst_n`` falls is
abandoned, so the master is best reset with ``ctrl_rst_n`` too.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Ports
   * - west
     - ``clk`` and ``ctrl_clk_sync`` at the southwest end, then ``rst_n``,
       ``ctrl_rst_n``, ``test_mode``, ``scan_en``, ``desc_*`` and
       ``fetch_*``
   * - north
     - ``pkt_in_*`` on M5 and M7, over the east part of the edge
   * - south
     - ``pkt_out_*`` over the east part of the edge, with ``scan_in`` and
       ``scan_out`` west of them
   * - east
     - ``cfg_*``

The exact order and position of every pin is in the pin order file, which
the flow writes under ``build/`` with the other views. Neighboring blocks
should follow that order to keep the 512-bit buses straight.

Budgets
=======

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Interface
     - Edge
     - Clock
     - Outside share (ps)
   * - ``desc_*``, ``ctrl_clk_sync``
     - west
     - ``clk``
     - 500
   * - ``fetch_*``
     - west
     - ``clk``
     - 560
   * - ``pkt_in_*``
     - north
     - ``clk``
     - 625
   * - ``pkt_out_*``
     - south
     - ``clk``
     - 680
   * - ``cfg_*``
     - east
     - ``clk_ctrl``
     - 1,250

The share applies to inputs and outputs alike, with a minimum delay of zero.
Every input is taken as driven by a ``BUFx4_ASAP7_75t_L`` and every output as
loaded with 10 fF. In shift mode (``clk`` at 100 MHz, ``test_mode`` and
``scan_en`` high) every port has 5,000 ps. The 16 scan chains invert at each
flop, and the scan-inserted netlist gives the order and length of each
chain.

Power
=====

The block's grid uses M8 and M9, and its signals stay on M1 to M7. Static IR
drop is held within 2% on each rail inside the block, and the drop in the chip's grid adds to that.

Views
=====

``make views`` builds the hand-off views under ``build/views/`` from the final layout, in about 30 seconds.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Contents
   * - GDS
     - Final layout. fakeram_256x64 has no layout in the kit, so it stays an
       abstract with its LEF pins
   * - LEF
     - Abstract with pins, obstructions and supply pins
   * - Liberty
     - One timing model per corner (SS, TT and FF), each written in a
       session of its own from the functional SDC without its driving cell,
       with parasitics extracted in that session
   * - netlist
     - Scan-inserted, final netlist
   * - SPEF
     - Extracted parasitics of the final routing, one file per corner
   * - SDC
     - One constraint file per mode, ``func`` and ``shift``. Both source
       the port budget helper of the sign-off command (``at_mean_arrival``),
       so the receiver needs that file or must replace the port delays
   * - pin order
     - Side, layer and position of every pin, as a table and as the
       floorplan's own pin script

Every port path ends at a register next to its pin, so no SRAM arc appears in
the Liberty models, and the typical-only SRAM model does not affect them.
