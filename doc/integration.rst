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
nearest pin position to the chip's clock unit at the southwest.

``clk_ctrl`` is divided by two inside the block, and ``ctrl_clk_sync`` sets
its phase. The clock unit drives ``ctrl_clk_sync`` high for the ``clk`` cycle
that starts at each rising edge of the chip's 400 MHz clock, the one that
runs the AXI4-Lite master. The block samples it at the end of that cycle and
loads its divider high, so that its ``clk_ctrl`` rises on the next ``clk``
edge, together with the chip's next 400 MHz edge, or two edges later if the
divider was already high. The signal must have been high at least once
before either reset ends. It has the descriptor budget of 500 ps and sits
on the west edge next to ``clk``.

Insertion delay
---------------

The tables give the insertion delay of the block's tree on the final layout
of run r13 (commit ``1f10996``), over the sinks of the clock tree check and
with the sign-off parasitics of each corner. Insertion delay is the late arrival at every
register and SRAM clock pin, counted from the ``clk`` port, so it includes
the 5% late derate of the constraints and the nominal delay is about 5%
lower. Skew is the spread of those arrivals. In shift mode ``clk_ctrl`` is
not created, and the control registers take ``clk`` through the clock mux,
so they count under ``clk``.

.. table:: Functional mode, run r13

   ======  ============  ========  =========  ========  =========
   Corner  Clock         Min (ps)  Mean (ps)  Max (ps)  Skew (ps)
   ======  ============  ========  =========  ========  =========
   SS      ``clk``       300.6     320.0      348.5     47.9
   SS      ``clk_ctrl``  363.0     364.8      366.5     3.5
   TT      ``clk``       229.2     244.0      266.9     37.7
   TT      ``clk_ctrl``  257.9     259.5      260.8     3.0
   FF      ``clk``       186.4     202.4      224.0     37.6
   FF      ``clk_ctrl``  198.8     200.4      201.6     2.8
   ======  ============  ========  =========  ========  =========

.. table:: Shift mode, run r13

   ======  ============  ========  =========  ========  =========
   Corner  Clock         Min (ps)  Mean (ps)  Max (ps)  Skew (ps)
   ======  ============  ========  =========  ========  =========
   SS      ``clk``       300.6     319.7      348.5     47.9
   TT      ``clk``       227.9     243.3      266.9     39.0
   FF      ``clk``       178.9     201.4      224.0     45.1
   ======  ============  ========  =========  ========  =========

The port budgets are counted from the clock arrival at the register nearest
the mean of each tree, so the chip should balance the registers on its side
of each interface against the mean. That holds for the AXI4-Lite master too,
which is balanced against the ``clk_ctrl`` mean.

Resets
======

``rst_n`` resets the core and ``ctrl_rst_n`` the control domain. Both are
active low and may be asserted and released asynchronously, since each goes
through a synchronizer on ``clk``. Each must stay low for at least four
``clk`` cycles with ``clk`` running, because every reset inside is
synchronous. Neither stops the control clock.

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

The exact order and position of every pin is in the pin table and the pin
script among the views below. Neighboring blocks should follow that order to
keep the 512-bit buses straight.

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
loaded with 10 fF.

Scan
====

The block has full scan in 16 chains, stitched by location after global
placement. Chain N runs from ``scan_in[N]`` to ``scan_out[N]``, and each pair
sits side by side on the south edge, ``scan_in`` on M5 and ``scan_out`` on
M7, just west of the ``pkt_out`` pins. Every flop is an SDFH, which has only
a QN output, so the data inverts at each flop. A chain of odd length
therefore delivers its data inverted at ``scan_out``. The netlist view gives
the order of the flops in each chain.

.. table:: Chain lengths, scan shift check of run r13

   ===========  =====  =====================
   Chains       Flops  Data at ``scan_out``
   ===========  =====  =====================
   0            1,139  inverted
   1 to 3       1,140  as shifted in
   4            1,141  inverted
   5 to 14      1,140  as shifted in
   15           1,127  inverted
   ===========  =====  =====================

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Mode
     - ``clk``
     - ``test_mode``
     - ``scan_en``
   * - functional
     - 800 MHz
     - 0
     - 0
   * - shift, while shifting
     - 100 MHz
     - 1
     - 1
   * - shift, capture cycle
     - 100 MHz
     - 1
     - 0

``test_mode`` stays high for the whole test, so the clock mux passes ``clk``
to the control registers and every flop shifts on one clock without a lockup
latch. While ``scan_en`` is high every clock gate is open, those of the SRAMs
included. In shift mode every port has 5,000 ps outside the block, half a
shift cycle, and both the shift paths and the capture paths are timed at
10 ns.

Power
=====

The block's grid is a mesh of M8 straps (horizontal) and M9 straps
(vertical), joined to the M1 and M2 rails through straps on M5 and M6.
Signals stay on M1 to M7. The chip must feed each net at the 15 points
below, which lie on the block's M9 straps, each over a crossing with an M8
strap of the same net. They form a grid of 48.6 um pitch in both directions.
Positions are the centres of the points from the block's origin, the lower
left corner of the die.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Net
     - x (um)
     - y (um)
   * - VDD
     - 22.36, 70.96, 119.56, 168.16, 216.76
     - 38.56, 87.16, 135.76
   * - VSS
     - 24.96, 73.56, 122.16, 170.76, 219.36
     - 41.16, 89.76, 138.36

The block's own share of the static IR drop is limited to 2% of 0.7 V
(14 mV) on each rail, taken with ideal supplies at these points, at the
power of the testbench's workload run and with each SRAM taken as 2 mW. The
drop in the chip's grid and bumps comes on top of it.

.. table:: Static IR drop inside the block, run r13

   ====  ========  =========
   Rail  Drop (%)  Drop (mV)
   ====  ========  =========
   VDD   1.56      10.9
   VSS   1.42      9.96
   ====  ========  =========

Both rails meet the limit in run r13, at 54.5 mW. The worst drop lies at the
north row of calendar macros (VSS at ``g_bank[4]``) and just west of it (VDD,
at a cell near x = 25.8 um, y = 138.0 um), above the last row of feed
points. Each SRAM counts there as its Liberty power, 0.42 mW behind its clock
gate, plus the 2 mW of the specification.

Views
=====

``make views`` builds the hand-off views under ``build/views/`` from the
final layout and reads each one back as a receiver would. It fails on any
view that does not read cleanly.

.. list-table::
   :header-rows: 1
   :widths: 16 46 38

   * - View
     - How it is made
     - How it is read back
   * - GDS
     - Final routing merged with the kit's cell layouts by KLayout. The
       fakeram_256x64 cell is empty, because the kit has no layout for it
     - By KLayout, which must find a single top cell ``tahoua_rpe`` whose
       box is the die at the origin, and layout in every placed cell but the
       SRAM
   * - LEF
     - Abstract of the final layout by the router, with pins, obstructions
       and supply pins
     - With the technology LEF and the SRAM LEF, as a BLOCK of the die size
       with both supply pins, obstructions and the pins of the pin table
   * - pin table, pin script
     - Side, layer and position of every pin from the final layout, and the
       floorplan's own pin script
     - Every pin on a shape of its own pin and layer in the LEF
   * - netlist
     - Final scan-inserted netlist
     - Linked by the timer with the kit's LEF and slow Liberty, with the
       ports of the pin table
   * - SPEF
     - Parasitics extracted from the final routing, one file per corner
       (SS, TT, FF), each with that corner's Liberty loaded
     - On the netlist by the timer, with every loaded net annotated
   * - SDC
     - One file per mode, ``func`` and ``shift``, written by the timer from
       the mode's constraints on the final layout with the SS parasitics
     - Timed on the netlist with the SS SPEF. Worst setup and hold slack
       must agree within 1 ps with those of the mode's constraints, and
       check_setup must report the same
   * - model SDC
     - The ``func`` view without its driving cells
     - As the ``func`` view
   * - Liberty
     - One timing model per corner, written by the timer from the model SDC
       with that corner's SPEF view
     - With the LEF, as the only cell of a host design whose ports must be
       timed to ``clk``

Every port delay in the SDC views is a plain number and nothing is sourced.
Each delay is given against the clock pin of the internal register nearest
the mean of its tree (``-reference_pin``), so the SDC views need the netlist
and cannot be used with the Liberty model alone. The model SDC drops the
driving cells because the timing model would otherwise count the clock
port's driver into every arc. Each Liberty model is written in a session of
its own, with only its corner's Liberty and parasitics loaded, since with
several corners loaded the fast model would carry the slow corner's
clock-to-output and hide hold misses at the chip (the values by corner are
in the record of run r19).

Every port path ends at a register next to its pin, so no SRAM arc appears in
the Liberty models, and the typical-only SRAM model does not affect them.

Release 1.1
===========

Release 1.1 changes the calendar's drain pointer so that a lag left by a
burst or by ``fetch_ready`` low ends as soon as the buckets ahead of the
pointer are empty (Tahoua-RPE specification, section Calendar, Skip of an
empty bucket). Nothing else changes at the ports. Without contention the
block behaves as 1.0. After contention, fetch requests of buckets that come
due later go out on time again instead of late by the lag, and descriptors
bound for a bucket that the pointer skips are placed like those that it
overtakes on their way in, without the late flag.

The change is a functional ECO on the final layout of 1.0, not a new build.
The 1.0 layout holds no spare cells, so it is an all-layer ECO: new cells
are placed in free sites among the standing ones, and the nets that they
touch are routed again on M1 to M7. Ports, pins, pin order, outline, the
place and footprint of every standing cell, the clock tree's cells and
wiring, and the M8 and M9 mesh are unchanged, which the sign-off
configuration of 1.1 checks against the 1.0 database. One trunk buffer of
the clock tree, ``clkbuf_3_2__f_clk_trunk``, takes the SLVT flavour of the
same cell, because new wires beside the trunk added coupling. Scan chains,
supply connection and bump map are those of 1.0.

Take every view of 1.1 from ``build/eco11/views/`` (``make eco-views``),
made and read back by the same rules as those of 1.0. The LEF, pin table and
pin script are byte-identical to those of 1.0. The netlist, SPEF, SDC and Liberty
views change and must be taken together.

The insertion delays of 1.1 below come from the clock tree check on the ECO
layout with its sign-off parasitics (run r15). The latest ``clk`` sink at SS
is 348.8 ps (348.5 ps in 1.0) and the means moved by less than 2.5 ps, so a
chip balanced to 1.0 needs no change.

.. table:: Release 1.1, functional mode, run r15

   ======  ============  ========  =========  ========  =========
   Corner  Clock         Min (ps)  Mean (ps)  Max (ps)  Skew (ps)
   ======  ============  ========  =========  ========  =========
   SS      ``clk``       302.2     322.1      348.8     46.5
   SS      ``clk_ctrl``  363.0     364.8      366.5     3.5
   TT      ``clk``       230.0     245.6      265.0     35.0
   TT      ``clk_ctrl``  257.9     259.5      260.8     3.0
   FF      ``clk``       187.0     203.7      223.6     36.6
   FF      ``clk_ctrl``  198.8     200.4      201.6     2.8
   ======  ============  ========  =========  ========  =========

.. table:: Release 1.1, shift mode, run r15

   ======  ============  ========  =========  ========  =========
   Corner  Clock         Min (ps)  Mean (ps)  Max (ps)  Skew (ps)
   ======  ============  ========  =========  ========  =========
   SS      ``clk``       302.2     321.8      348.8     46.5
   TT      ``clk``       227.9     244.9      265.0     37.1
   FF      ``clk``       178.8     202.7      223.6     44.8
   ======  ============  ========  =========  ========  =========

Release 1.2
===========

Release 1.2 is the 1 GHz grade of the 1.1 function (Tahoua-RPE
specification, section The 1 GHz grade). It fits the same place in the chip:
outline, ports, pins, pin order, supply connection and bump map are those of
1.0, and the pin table of 1.2 is byte-identical to that of 1.0. It is a new
build, not an ECO, so every other view changes. Take every view of 1.2 from
``build/g1ghz/views/`` (``make grade-views``), made and read back by the
same rules as those of 1.0 and 1.1.

What changes for the chip:

- ``clk`` runs at 1 GHz and ``clk_ctrl`` at 500 MHz. ``ctrl_clk_sync``
  marks the rising edges of the chip's 500 MHz clock that runs the
  AXI4-Lite master, as it marked the 400 MHz edges before.
- A tick is 1 ns. Scales and bases count in ticks, so the driver must
  program them for 1 ns (a scale of ``0x100000`` replays at capture speed).
- The outside share of each cycle stays the same, so the budgets in ps
  shrink, as in the table below.
- The block's clock tree uses SLVT buffers. Its insertion delay falls by
  about 40 ps at SS but only by about 15 ps at FF against 1.0 and 1.1, so a
  chip balanced to the 800 MHz block must balance again to the tables below.
- The scan chains are stitched anew. They are still 16 chains of at most
  1,141 flops with the same scan ports, but their flops and order differ
  from 1.1, so patterns must be made again from the 1.2 netlist and chain
  file (``build/g1ghz/place/scan_chains.txt``).
- The block draws 68.1 mW on the workload against 55.2 mW in 1.1, and its
  static drop is 1.81% on VDD and 1.76% on VSS with each SRAM at 2.5 mW
  (run r17). Bumps and mesh are unchanged.

.. table:: Release 1.2 budgets, outside share of each cycle

   =============================  =====  ============  ==================
   Interface                      Edge   Clock         Outside share (ps)
   =============================  =====  ============  ==================
   ``desc_*``, ``ctrl_clk_sync``  west   ``clk``       400
   ``fetch_*``                    west   ``clk``       448
   ``pkt_in_*``                   north  ``clk``       500
   ``pkt_out_*``                  south  ``clk``       544
   ``cfg_*``                      east   ``clk_ctrl``  1,000
   =============================  =====  ============  ==================

The insertion delays below come from the clock tree check on the grade's
final layout with its sign-off parasitics (run r17).

.. table:: Release 1.2, functional mode, run r17

   ======  ============  ========  =========  ========  =========
   Corner  Clock         Min (ps)  Mean (ps)  Max (ps)  Skew (ps)
   ======  ============  ========  =========  ========  =========
   SS      ``clk``       266.9     279.6      306.2     39.3
   SS      ``clk_ctrl``  316.8     318.5      320.2     3.4
   TT      ``clk``       209.0     219.1      236.6     27.6
   TT      ``clk_ctrl``  230.6     232.1      233.9     3.4
   FF      ``clk``       176.2     187.0      199.6     23.4
   FF      ``clk_ctrl``  183.2     184.9      187.0     3.7
   ======  ============  ========  =========  ========  =========

.. table:: Release 1.2, shift mode, run r17

   ======  ============  ========  =========  ========  =========
   Corner  Clock         Min (ps)  Mean (ps)  Max (ps)  Skew (ps)
   ======  ============  ========  =========  ========  =========
   SS      ``clk``       266.9     280.7      307.5     40.6
   TT      ``clk``       209.0     219.4      236.6     27.6
   FF      ``clk``       176.2     186.8      199.6     23.4
   ======  ============  ========  =========  ========  =========

Release 1.3
===========

Release 1.3 is the 1 GHz grade of the 1.1 function on a low-power base
(Tahoua-RPE specification, section Release 1.3, low-power base). It fits the
place of 1.0 and 1.2 in the chip: outline, ports, pins, pin order, supply
connection, bump map and the budgets of 1.2 are unchanged, and ``clk`` and
``clk_ctrl`` run at 1 GHz and 500 MHz as in 1.2, with ticks of 1 ns. It is a
new build, so every other view changes. Take every view of 1.3 from
``build/g1ghz_lp/views/`` (``make lp-views``), made and read back by the same
rules as those of the other releases.

What changes for the chip against 1.2:

- Power. The block draws 62.4 mW on the workload (run r20) against 68.1 mW,
  with each SRAM counted at 2.5 mW. The saving is in clock and register
  power of state that seldom changes, so a chip's own power figures for
  other traffic must be taken again from the new netlist.
- Insertion delay. 45 new clock gates add a stage to most of the
  occupancy loop's, the register file's and the scaler's clock paths. At SS
  ``clk`` now reaches its registers in 272 to 332 ps (267 to 306 ps in 1.2),
  with 59.9 ps of skew, and ``clk_ctrl`` in 381 to 386 ps (317 to 320 ps).
  The chip must balance to the tables below.
- Scan. The chains are stitched anew: 16 chains of 1,127 to 1,141 flops
  with the same ports, but their flops and order differ from 1.2, so
  patterns must be made again from the 1.3 netlist and chain file
  (``build/g1ghz_lp/place/scan_chains.txt``). The new gates are transparent
  while ``scan_en`` is high, as the old ones are, so shift and capture clock
  every flop.
- Spare cells. The block holds 70 clusters of spare cells (Tahoua-RPE
  specification, section Spare cells), named
  ``spare_UNIT_INDEX_CELL_N``, with their inputs tied low and their outputs
  open. The netlist and LEF views carry them as ordinary cells. A metal-only
  fix of the block reconnects them, and the chip must not remove them as
  unused logic. Their 140 flops are in no scan chain.
- The static drop is 1.78% on VDD and 1.75% on VSS (run r20), against
  1.81% and 1.76% in 1.2, with the mesh and bumps unchanged. It is set by
  the north calendar SRAMs, whose 2.5 mW each did not change.

.. table:: Release 1.3, functional mode, run r20

   ======  ============  ========  =========  ========  =========
   Corner  Clock         Min (ps)  Mean (ps)  Max (ps)  Skew (ps)
   ======  ============  ========  =========  ========  =========
   SS      ``clk``       271.8     283.6      331.7     59.9
   SS      ``clk_ctrl``  381.1     383.1      385.7     4.7
   TT      ``clk``       213.5     222.1      252.5     39.0
   TT      ``clk_ctrl``  281.8     283.9      285.5     3.7
   FF      ``clk``       181.9     189.8      210.0     28.1
   FF      ``clk_ctrl``  227.8     230.0      231.8     4.1
   ======  ============  ========  =========  ========  =========

.. table:: Release 1.3, shift mode, run r20

   ======  ============  ========  =========  ========  =========
   Corner  Clock         Min (ps)  Mean (ps)  Max (ps)  Skew (ps)
   ======  ============  ========  =========  ========  =========
   SS      ``clk``       271.8     284.6      331.7     59.9
   TT      ``clk``       213.5     222.7      252.5     39.0
   FF      ``clk``       181.9     190.1      210.0     28.1
   ======  ============  ========  =========  ========  =========

Release 1.4
===========

Release 1.4 is 1.3 with two fixes that the interface specification always
asked for: ``pkt_out_tdest`` holds the first beat's port for the whole
frame, and a configuration commit that meets the cycle in which a pending
bucket width would apply no longer leaves the other width in use (design
review R65 and R66). Everything else at the ports, the registers and in
cycles is that of 1.3.

The change is a metal-only ECO on the 1.3 final layout: four of its spare
cells are rewired, and 17 nets are routed again. Every cell keeps its place
and master, fillers included, so the base layers of 1.3 stand, and the
sign-off configuration of 1.4 checks that against the 1.3 DEF. What the chip
takes anew and what it keeps:

==================================  ===========================================================
View                                1.4 against 1.3
==================================  ===========================================================
GDS                                 new metal and vias on M1 to M7 and V1 to V6; base layers,
                                    M8, V8 and M9 unchanged
netlist                             new: four spare cells wired, 4 new nets, 13 nets with other
                                    pins; same cells and names
SPEF, each corner                   new, extracted from the new wiring
Liberty timing views                new files, with every value within 0.02 ps of 1.3's (read
                                    by comparing the files of the two view builds)
LEF, pins, pin order, outline       unchanged
scan chains and chain file          unchanged (``build/g1ghz_lp/place/scan_chains.txt``)
supply connection, bump map         unchanged
clock insertion and skew            the tables of 1.3 hold, within 0.1 ps (runs r22, r23)
power                               62.39 mW on the workload, as 1.3 (run r22)
==================================  ===========================================================

Take every view of 1.4 from ``build/eco14/views/`` (``make e14-views``),
made and read back by the same rules as those of the other releases.

The test patterns of 1.3 shift through the same chains in the same order,
so their load and unload sequences hold. Their expected captures do not all
hold: ``u_core_config.log2_q``, ``width_apply_q`` and
``u_rewriter.u_head.h1_port_q`` now have other next-state logic, and the
four spares, which were tied, now have faults of their own. Make the
patterns again from the 1.4 netlist, or mask the captures of those seven
flops when 1.3's patterns are reused.

A chip that holds 1.3 can take 1.4 by a metal-only change of its own, since
the block's base layers and its LEF are those of 1.3.

Release 1.5
===========

Release 1.5 is the function of 1.4 with every ready and valid output held
low in each cycle in which the logic behind it is in reset (design review
R67). It takes the place of 1.3 and 1.4 in the chip: outline, ports, pins,
pin order, supply feed points and bumps and the budgets are those of 1.0
and 1.2, and the clocks run at 1 GHz and 500 MHz as in 1.2. It is a new
build of the 1.4 sources with the fix, so every other view changes. Take
every view of 1.5 from ``build/rel15/views/`` (``make r15-views``), made and
read back by the same rules as those of the other releases.

What changes for the chip against 1.4:

- Resets. Each reset now holds the logic one cycle later, counted from the
  pin, and ends one cycle later: the core's ports come up at edge 4 after
  ``rst_n`` is first sampled high, in place of edge 3, and the ``cfg``
  ports one ``clk_ctrl`` cycle later than before. The ports go low as early
  as before. The interface specification, section Resets, gives every
  cycle. A chip that counts cycles from a reset to its first transfer must
  count one more, and one that waits for the readies needs no change.
- Power. Over the workload run's rate window the block draws 78.56 mW, with
  each SRAM counted at 2.5 mW (run r27), which misses the 62.5 mW goal.
  Four engines at that rate need about 314 mW. 1.3 and 1.4 draw 79.11 mW
  there (run r25). Their figure of 62.39 mW was a mean over the whole
  workload run, which idles for much of its length.
- Static drop. The block's M5 straps are 0.216 um wide and its M8 stripes
  2.0 um, in place of 0.12 and 1.6 um, and it drops 1.90% on VDD and
  1.92% on VSS over the rate window (run r27). The M8 and M9 pitches,
  and so the feed points, are unchanged.
- Scan. The chains are stitched anew: 16 chains with the same ports, but
  their flops and order differ from 1.4, so patterns must be made again
  from the 1.5 netlist and chain file (``build/rel15/place/scan_chains.txt``).
- Spare cells. The block holds 70 clusters of spare cells, as 1.3, placed
  anew.
- Insertion delay. The tables below replace those of 1.3 and 1.4.

.. table:: Release 1.5, functional mode, run r27

   ======  ============  ========  =========  ========  =========
   Corner  Clock         Min (ps)  Mean (ps)  Max (ps)  Skew (ps)
   ======  ============  ========  =========  ========  =========
   SS      ``clk``       275.4     287.2      327.4     52.0
   SS      ``clk_ctrl``  399.5     402.6      404.9     5.4
   TT      ``clk``       213.1     224.9      256.3     43.1
   TT      ``clk_ctrl``  293.4     296.3      299.2     5.8
   FF      ``clk``       180.5     192.2      218.5     37.9
   FF      ``clk_ctrl``  233.6     238.2      241.8     8.2
   ======  ============  ========  =========  ========  =========

.. table:: Release 1.5, shift mode, run r27

   ======  ============  ========  =========  ========  =========
   Corner  Clock         Min (ps)  Mean (ps)  Max (ps)  Skew (ps)
   ======  ============  ========  =========  ========  =========
   SS      ``clk``       275.4     287.8      327.4     52.0
   TT      ``clk``       213.1     225.2      256.3     43.1
   FF      ``clk``       180.5     192.2      218.5     37.9
   ======  ============  ========  =========  ========  =========

The ``clk_ctrl`` insertion at SS, 399.5 to 404.9 ps against the limit of
420 ps, leaves less room than in 1.3 (381 to 386 ps), since the register
block's tree is built anew.
