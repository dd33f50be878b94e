========================
Tahoua-RPE specification
========================

Tahoua-RPE is one of the four replay engines of the network test appliance.
It serves four 100GbE ports and releases stored sessions in capture-timestamp
order. For each stored packet the capture index reader sends a descriptor.
The block turns its capture timestamp into a departure time, keeps the
descriptor in a timing calendar until that time comes, and then asks the
packet buffer for the packet. The packet comes back on a 512-bit stream. The
block rewrites its IPv4 addresses and TCP sequence numbers from a per-flow
table, updates both checksums, regenerates the FCS and sends the frame to the
MAC cluster with its port in TDEST.

The block is one flat level, ``tahoua_rpe``, in ASAP7. The core clock ``clk``
runs at 800 MHz and the control clock ``clk_ctrl`` at 400 MHz, divided from
it. Twelve fakeram_256x64 macros hold the calendar slots (eight) and the flow
table (four). Ports, registers and the outcome of colliding requests are given in the Tahoua-RPE interface specification. This document
explains how the design works and where its sizes come from.

Data flow
=========

.. code-block:: text

   desc_* (west) --> scaler --> calendar --> fetch_* (west)
                                 8 SRAMs

   pkt_in_* (north) --> head --> parse, edit --> checksums, FCS --> pkt_out_* (south)
                        4 SRAMs

   cfg_* (east) --> registers on clk_ctrl --> core copies on clk

=====================  ============  ==============================================
Unit                   Clock         Function
=====================  ============  ==============================================
``rpe_scaler``         ``clk``       Intake, departure time, bucket, late check, horizon hold
``rpe_calendar``       ``clk``       Bucket counts, slot choice and carry, drain, slot SRAMs, fetch queue
``rpe_rewriter``       ``clk``       Flow table, head, parse and edit, checksums, FCS
``rpe_core_config``    ``clk``       Core copies of the configuration, commits, width change
``rpe_regs``           ``clk_ctrl``  AXI4-Lite slave and staged configuration
``rpe_clock_reset``    ``clk``       Divider, test clock mux, reset synchronizers
=====================  ============  ==============================================

Each interface registers its outputs and has a skid buffer on its inputs,
so ``desc_ready``, ``fetch_valid``, ``pkt_in_tready`` and ``pkt_out_tvalid``
come straight from flops. Event counters (late, stalled, unchanged, dropped)
sit in the ``clk`` domain beside their sources.

Time and internal formats
=========================

Time ``now`` is a 64-bit count of ``clk`` cycles (ticks) since the core reset
ended, and it is 0 in the first cycle after the reset. A bucket spans
``2**bucket_log2`` ticks with ``bucket_log2`` from 0 to 15, so from 1.25 ns to
41 us. We keep bucket numbers absolute (departure shifted right by
``bucket_log2``, 64 bits) and use only their low nine bits to index the ring
of 512 buckets. At 800 MHz a 64-bit count wraps after about 730 years, so
"behind" and "ahead" are plain comparisons that never depend on the wrap.

The scale is unsigned Q4.20 in ticks per ns. Because one tick is 1.25 ns, a
scale of 0.8 (``24'hCCCCD``) replays at capture speed and 0.4 replays twice as
fast. A calendar slot is the low 56 bits of the descriptor with the late flag
added above them. The capture timestamp is not stored because nothing after
the scaler needs it.

A flow table entry is 128 bits wide: new IPv4 source, new IPv4 destination,
sequence offset and acknowledgment offset, from bit 0 up in 32-bit words.
The port-level bit positions of all formats are given in the interface
specification.

Scaler
======

The scaler is a single lane that keeps arrival order. When a descriptor
leaves the intake register, the origin, scale and base of its port are
sampled together and travel with it, so a configuration commit in mid-traffic
can never give one descriptor a mix of old and new settings (R20).

==============  ==========================================================
Stage           Work
==============  ==========================================================
intake          Intake register and skid buffer, ``desc_ready`` from a flop
difference      Sample origin, scale and base, ``diff = timestamp - origin`` (signed, 41 bits)
multiply 1, 2   ``diff x scale`` in a 41 x 24 multiplier over two stages
departure       ``base + floor(diff x scale / 2**20)``, 64 bits, modulo 2**64
bucket          ``departure >> bucket_log2`` and the late check
horizon         Hold while the base bucket is too far ahead, then offer the insert
==============  ==========================================================

A negative difference marks the descriptor late and gives it bucket 0, which
is always behind the drain pointer, so the calendar places it at the drain
pointer. Otherwise the descriptor is late when its departure is earlier than
``now`` at the bucket stage, that is, ``now`` in the fifth cycle after the
cycle of its handshake when the scaler does not stall. For example a
timestamp of ``origin - 1`` is simply late. Taken as unsigned it would have
been about 1.1e12 ns ahead and would have held intake for minutes (R14).

The horizon rule holds a descriptor before the calendar while its base
bucket, ``max(bucket, drain)``, is 508 or more buckets ahead of the drain
pointer. An insert can touch its base bucket and the next four, so the
farthest bucket it can reach is ``drain + 511``. That is one short of
wrapping onto the ring entry of the drain pointer's bucket.

Calendar
========

Buckets and the drain pointer
-----------------------------

Each of the 512 buckets keeps a 3-bit count (0 to 4) and two closed bits,
``closed`` and ``closed_behind``, in flops. The slots themselves live in the
SRAMs. The drain pointer ``d`` is the oldest bucket that can still hold
slots. Bucket ``d`` is due once ``now >= d << bucket_log2``. While it is due
the loop claims it whenever it holds slots and the fetch queue has room for
them. A claim reads all ``count`` slots and sets the count to zero. The
pointer moves to ``d + 1`` once ``now`` reaches ``(d + 1) << bucket_log2``
and ``d`` is empty, because it was claimed or held no slot. So the pointer
never passes ``now``. Both closed
bits of a bucket clear when the drain pointer leaves it.

The move is decided a cycle early, so the pointer already reads ``d + 1`` in
the cycle in which ``now`` first equals ``(d + 1) << bucket_log2``, and a
newly due bucket is claimed in that cycle. An insert whose base bucket is
``d`` in that deciding cycle, or in any cycle while the pointer lags, passes
over ``d`` and goes to the next bucket with room (R24). An insert there would
keep ``d`` for one more claim, and since the pointer moves by at most one
bucket a cycle, a width of one tick would then leave it behind ``now`` for as
long as the calendar holds a slot. Only a fetch queue without room for the
slots of ``d`` can now hold the pointer back. To recover from that, when the
calendar holds no slot, no insert is waiting anywhere between the bucket
stage and the loop register and the pointer lags, it jumps to the bucket of
``now``, as on a width change (R23).

Skip of an empty bucket
-----------------------

The lag is the bucket of ``now`` less ``d``. In release 1.0 the pointer
moves by at most one bucket a cycle, and at a width of one tick so does
``now``, so a lag that a burst or a spell of ``fetch_ready`` low leaves
behind stays until the calendar empties and the pointer jumps (R32). From
release 1.1 the pointer leaves ``d + 1`` in the same cycle as ``d``, and so
moves to ``d + 2``, when all of these hold in that cycle:

#. the pointer leaves ``d`` by the rule above,
#. after this cycle's tick the bucket of ``now`` is ``d + 2`` or later, so
   ``d + 1`` has ended (a lag of two or more, or a lag of one on the last
   tick of a bucket, which at a width of one tick is every tick),
#. ``d + 1`` holds no slot, and
#. the loop register is empty or holds an insert whose base bucket is
   ``d + 2`` or later, so no insert can be placed in ``d + 1`` in that
   cycle.

Each skip takes one bucket off the lag, so while the buckets that it passes
are empty the pointer gains one bucket a cycle on ``now`` until it catches
up. Without contention the pointer does not lag, and 1.1 behaves as 1.0,
with one exception at a width of one tick. A jump or a width change sets
the pointer to the bucket of ``now`` in the cycle it applies, so in the
next cycle the pointer lags by one bucket. In 1.0 that lag stays until the
calendar empties again, and in 1.1 the first skip removes it. A bucket
that comes due before that takes six cycles to its first fetch request,
as in 1.0 (R31), and every later one five.

Take a width of one tick, buckets 100 to 102 with three slots each and
``fetch_ready`` high. The nine slots outrun the fetch port, so the claim
of 102 waits for queue room and the pointer leaves 102 behind ``now``. In
1.0 that lag stays for as long as later traffic keeps the calendar from
emptying, and a single slot due 100 cycles later comes out late by the
lag. In 1.1 the empty buckets after 102 are skipped until the lag is gone,
and that slot takes 5 cycles from due to its first fetch request.
Figures for this case and for a spell of ``fetch_ready`` low are given by
the testbench run ``late`` (``FIGURE lag_due_to_fetch_cycles``).

A skip meets the other rules as follows.

- Inserts in the intake buffer and the loop register keep their bucket as
  an offset from the pointer, which each move lowers by one and a skip by
  two. An insert for ``d`` or ``d + 1`` is then behind the pointer and is
  redirected like any insert that the pointer overtook on its way in
  (R1). It goes to the drain pointer's bucket, or is carried past it
  under R24 while the pointer still lags. It is not flagged late, because
  the late flag is set at the scaler's bucket stage only. Its bucket has
  ended by condition 2, so a pointer without lag would have left it too.
- The claim of ``d`` in that cycle goes ahead as without the skip, and
  ``d + 1`` has nothing to claim. The drain select ring turns by two
  buckets, so the next cycle reads the count of ``d + 2``. The claim
  stages take the pointer's bucket of each cycle and see no difference.
- An insert passes only a full or closed bucket, and a bucket other than
  the drain bucket is emptied only by its claim as the drain bucket. So an
  empty ``d + 1`` has neither closed bit set, and the skip has nothing to
  clear. The RTL asserts this, and that no insert is placed in the skipped
  bucket in the skip cycle.
- The jump of R23 and a width change both replace the move of their cycle,
  so no skip happens in that cycle.
- The horizon is counted from the pointer, which a skip moves forward, so a
  skip can only release a held insert sooner. An insert's window still ends
  at ``drain + 511`` at the most.
- A core reset sets the pointer to bucket 0 with no lag, so no skip can
  follow until a lag has built up again.
- A skip adds no claim, so the fetch queue's room rule is unchanged. Slots
  that a burst left in the queue still leave one a cycle, so the bound on
  due to fetch holds again only once the pointer has caught up and the
  queue has drained.

Note that a descriptor can be fetched up to ``2**bucket_log2 - 1`` ticks
before its departure, because its whole bucket becomes due at the bucket's
start.

Inserts, carry and redirect
---------------------------

The intake buffer compares each arriving insert's bucket ``b`` with the
pointer once, and from then on keeps it as an offset from the pointer that
every move of the pointer lowers, or as behind. The loop register holds the
offset and a one-hot select of ``b``, and the drain pointer's bucket is a
one-hot ring, so the loop only has to pick among prepared selects. In one
cycle the loop then:

#. picks the base bucket, which is ``b``, or the drain pointer's bucket when
   ``b`` is behind it (a redirect),
#. reads the counts and closed bits of the base bucket and the next four
   through an AND-OR tree,
#. chooses the first of the five that is neither full nor closed and sends
   its slot number (its count) to the SRAM stage,
#. updates the count and the closed bits.

A redirect covers late descriptors and inserts that the drain pointer
overtook on their way in (R1). It targets the drain pointer and not the
bucket of ``now``, because the pointer can lag far behind ``now`` under fetch
backpressure (R12).

Every bucket that an insert passes over is marked ``closed``, the drain
bucket of R24 included, so no later insert lands in it ahead of the one that
passed. When the pointer leaves a bucket in the same cycle, the clear wins,
so the ring entry starts its next turn open. An insert that
is not redirected treats ``closed`` as full, so a later descriptor with the
same departure can never land ahead of one that was carried (R2).
``closed_behind`` is set on a passed bucket only when the insert's own bucket
is earlier than it, that is, on all passed buckets except a
non-redirected insert's own bucket. A redirected insert treats only
``closed_behind`` as full. Without it, late descriptors would take a current
bucket that was passed over and then claimed empty as full. They would carry
on into the following buckets, and intake would stall once those were full
or closed, until the pointer moved on (R19).

Take a width of 8 ticks, with bucket ``k`` full and A and B both departing at
``8k + 5``, in that order. A carries to ``k + 1`` and closes ``k``.
At ``now = 8k`` the claim empties ``k``, but B still treats ``k`` as full and
follows A into ``k + 1``. A late descriptor L arriving now is redirected to
``k``, finds ``closed_behind`` clear and goes into slot 0 of ``k``.

If none of the five buckets can take the insert (full, closed to it, or the
drain bucket passed over by R24), the insert stays in the loop register,
changes no closed bit, intake stalls and the stall counter counts the cycle. An insert into the
bucket that is claimed in the same cycle sees a count of zero and takes slot
0, so the claim and the insert never share a slot. The loop takes one insert
and one claim a cycle, and two inserts into one bucket on consecutive
cycles see each other.

Slot SRAMs and write buffers
----------------------------

Slot ``s`` of bucket ``b`` is stored in SRAM row ``b[0]``, column
``(s + b[2:1]) mod 4``, at address ``b[8:1]``. Row 0 holds the even buckets
and row 1 the odd ones. The column offset makes consecutive buckets start on
different SRAMs. For example slot 0 of buckets 4, 5, 6, 7 and 8 goes to
columns 2, 2, 3, 3 and 0 of rows 0, 1, 0, 1 and 0, so sparse traffic with one
descriptor a bucket spreads over all eight macros. A claim reads the occupied
slots of one bucket from up to four SRAMs of one row in one cycle.

A claim read has priority over an insert write, and the write waits in a
four-entry buffer in front of its SRAM. Buffered writes go to the SRAM in
order whenever its port is free. A claim read of an address held in the
buffer is served from the buffer without an SRAM access, and the entry is
dropped because its slot has just been claimed. A write that meets the read
of the same address in the same cycle is the insert of the same-cycle claim
case above. It does not match, and it enters the buffer behind the read.

While any buffer holds two or more entries, a hold flag stops inserts
before the loop. The flag is a register, so it first holds the loop's input
in the cycle after a buffer reaches two entries. In that cycle two inserts
are already past the hold point, one in the loop register and one in the
SRAM stage. A buffer grows by at most one entry a cycle, so even if both go
to the same SRAM while claims keep its port busy, that buffer reaches four
entries and no more. With two-entry buffers those two writes were lost
(R17). No write is ever dropped, and the RTL asserts that no buffer
overflows.

Claims and the fetch queue
--------------------------

A claim is issued only when the eight-entry fetch queue has room for the
slots that it reads, counting the slots still on their way from the SRAMs.
The queue registers one room flag for each claim size from one to four,
computed from the slots outstanding after the claim and the pop of the cycle
before, and the loop picks the flag for the count of the drain bucket. The
RTL asserts that the queue never overflows. With a single
room-for-four test, a few two-slot buckets under sustained traffic held the
pointer for a cycle each, and each such cycle stayed as a lag of one bucket
(R24). Slots leave the queue one a cycle in slot order, which is insert order
within a bucket.
From a bucket becoming due to its first fetch request takes five cycles:
claim, SRAM read, read data register, queue and output register. The bound
is six.

Width change
------------

A new ``bucket_log2`` is applied only when the scaler, the stage before the
loop and the loop register are empty and every count is zero (R11). Intake is held from the commit until then.
The calendar's empty flag is registered, so it also counts the insert that
the scaler hands over in the same cycle. Without that term the width could
apply while the last old-width descriptor sat in the stage before the loop
(R37). In the cycle
it is applied the drain pointer becomes ``now >> bucket_log2`` with the new
width, and the hold drops. A commit that leaves the width as it is holds
nothing, so a change of a base or a scale never stops intake.

Rewriter
========

Head
----

The head is the input register, the flow table read and the window hold. It
has its own enable, separate from the later stages. On the first beat of a
frame (``pkt_in_tuser[11]`` high) it reads the 128-bit entry of the beat's
flow from SRAM pair ``flow[8]`` at address ``flow[7:0]``, with both 64-bit
halves read in the same cycle. The read data is captured in the cycle after
the read by an ungated register, because the macro's output is valid for
that one cycle only (R4).

The head holds each beat only until the next beat of its frame has arrived,
and a last beat not at all. That is all that the edit needs. Every edited
field lies within the first 100 bytes of a frame, so within its first two
beats, and the second beat is still in the head while the first is edited.
The next beat's ``tlast`` and ``tkeep`` travel with the held beat, and the
FCS and the length checks below then do not depend on a beat that has not
arrived yet, however late it comes (R18).

The later stages carry valid bits and advance, with bubbles, whenever the
output can take a beat. A frame that waits for its next beat therefore does
not hold up the frame ahead of it (R5). Stage registers load through clock gates
whose enables come from registered valid bits and a registered output ready.
The output register has a one-beat skid for the cycle in which the
registered ready lags.

=====  ===============  ==================================================
Cycle  Stage            Work
=====  ===============  ==================================================
1      input register   Beat and ``tuser`` registered, skid buffer
2      context read     Flow table SRAM pair read on a first beat
3      window hold      Read data captured, each beat held until the next beat of its frame arrives
4      parse            Header offsets and the edit decision
5      edit             Addresses, sequence and acknowledgment numbers replaced
6      checksum fold    Incremental IPv4 and TCP checksums
7, 8   CRC 1, CRC 2     CRC-32 over 512 bits with the byte mask of a partial beat
9      CRC finish       Combine with the running value, final complement
10     FCS insert       FCS written over the last four bytes
11     output register  ``pkt_out_*`` from flops, one-beat skid
=====  ===============  ==================================================

A last beat, or one whose next beat follows at once, thus takes 11 cycles
from beat in to beat out without contention, against a bound of 12. The
pipeline takes one beat a cycle.

Parse and edit
--------------

The parser accepts zero to two VLAN tags (TPID 0x8100 or 0x88A8), then
EtherType 0x0800, IPv4 version 4 with IHL of 5 or more, and finds the TCP
header at ``4 x IHL`` bytes after the start of the IPv4 header. A field
counts as reachable when it lies inside the first ``REWRITE_BYTES`` bytes and
inside the first ``L - 4`` bytes of a frame of ``L`` bytes.

.. list-table:: Edit decision
   :header-rows: 1
   :widths: 45 40 15

   * - Frame
     - Edit
     - Counted unchanged
   * - IPv4, protocol 6, fragment offset 0, all edited fields and both
       checksums reachable
     - IPv4 source and destination from the entry, sequence and
       acknowledgment numbers plus their offsets (modulo 2**32, whatever the
       flags), both checksums
     - no
   * - IPv4, fragment offset not 0 (any protocol), addresses and header
       checksum reachable
     - IPv4 source, destination and header checksum only
     - no
   * - IPv4, protocol not 6, fragment offset 0
     - none
     - yes
   * - Not IPv4 (EtherType, version or IHL), or an edited field not
       reachable
     - none
     - yes

A non-first fragment carries payload where the TCP header would be, so
only its IPv4 header is touched (R21). A non-TCP fragment is treated like any
other fragment, because its addresses belong to the flow all the same.

As an example, a frame with two VLAN tags and IHL 15 has its TCP header at
byte 82 and the TCP checksum at bytes 98 and 99. With a 128-byte window it is
edited in full. With a 64-byte window it passes unchanged and is counted.

Checksums and FCS
-----------------

Both checksums are updated incrementally as in RFC 1624, section 3
(equation 3), over each 16-bit word of the fields that are replaced, whether
or not its value changes. For the IPv4 header checksum these are the two
addresses. For the TCP checksum they are the addresses, through the
pseudo-header, and the sequence and acknowledgment numbers.

The FCS is CRC-32 as in IEEE 802.3 over bytes 0 to ``L - 5`` of the edited
frame, written over bytes ``L - 4`` to ``L - 1`` with the low byte first.
Note that the FCS is always regenerated, so a frame that arrives with a bad
FCS leaves with a good one. The last four bytes can span the last two beats.
A 129-byte frame, for example, has three FCS bytes at the end of beat 1 and
one in beat 2, and its CRC ends inside beat 1. This is the case that needs
the lookahead in the head.

Flow table writes
-----------------

A flow table commit gives the core a 9-bit index and a 128-bit entry. The
core writes both SRAMs of the pair in a cycle in which the head does not
read that pair. After 16 cycles of waiting the write takes the next cycle,
and the context-read stage is stalled for that cycle through its own enable.
Stalling by ``pkt_in_tready`` alone would act a cycle late and let an
accepted beat read in the write's cycle (R13). A frame whose context read
comes before the write sees the old entry, and one after it sees the new one.

Configuration
=============

Scales, bases, origins, the bucket width and flow table writes are staged in
``rpe_regs`` and copied into the core by a commit. The commit is a four-phase
handshake. The request rises on the commit write and holds the staged values
stable. The core copies them when it is free and acknowledges, and only then
is the write response sent. A later control reset therefore cannot change a
commit that has been answered (R10). While the core is in reset the
acknowledgment stays low and the commit waits.

Origins, scales and bases take effect at once, because the scaler samples
them for each descriptor. Every commit also carries a bucket width. A width
that differs from the one in use follows the width change rule above and
holds intake until the calendar is empty. An unchanged width holds nothing,
so a change of a base or a scale never stops intake (R20).

Clocks and resets
=================

The divider flop has no reset and toggles on every ``clk`` edge. The clock
unit drives ``ctrl_clk_sync``, which is synchronous to ``clk``. A high sample
of it, through one flop, loads the divider high, so that ``clk_ctrl`` rises
on the next ``clk`` edge, or two edges later if the divider was already high.
The block's 400 MHz clock then keeps the phase of the chip's 400 MHz clock
that runs the AXI4-Lite master, from any start state, four-state simulation
included (R7). ``clk_ctrl`` is the output of the clock mux, which selects
``clk`` when ``test_mode`` is high and the divider otherwise, and the constraints create it there. Paths between ``clk`` and
``clk_ctrl`` are synchronous and timed in one core cycle, with no exception.

Note that in a zero-delay simulation ``clk_ctrl`` rises a delta cycle after
``clk``, so a control register sampling a core register on a shared edge takes
the core register's new value. In silicon it takes the old one, one core
cycle later. Every transfer between the domains is a level handshake or a
counter read, so the outcome is the same either way and only the cycle count
of a register access differs by one. The bench allows for it.

Both reset inputs are asynchronous, active low and sampled by two-flop
synchronizers on ``clk``. All resets inside are synchronous because the
ASAP7 scan flops have no asynchronous reset. The synchronized ``rst_n``
resets the core. The synchronized ``ctrl_rst_n`` is stretched by eight
``clk`` cycles, so that it covers at least four ``clk_ctrl`` edges, and
resets the control domain. No reset stops or shifts the control clock (R6).

Each reset must be low for at least four ``clk`` cycles, and ``ctrl_clk_sync``
must have been seen high once before either reset ends. Four cycles give the
synchronizer at least two clean samples of a pulse that starts and ends at any
time, and the clock unit pulses ``ctrl_clk_sync`` every other cycle, so the
divider phase is set before the control domain leaves reset.

A core reset alone drops the frames in flight, empties the scaler and the
calendar, clears the counters and the core copies of the configuration, and
restarts ``now``. After it the rewriter drops and counts ``pkt_in`` beats
until one with ``pkt_in_tuser[11]`` high, so the tail of a cut frame cannot
leave as a separate frame (R8). The control domain keeps answering.

A control reset alone clears the staged registers and the AXI4-Lite state.
The core keeps running on its copies of the configuration and keeps its
counters.

Test
====

The block has full scan. All flops become SDFH cells, which have only a QN
output, so the chains invert. Sixteen chains of at most 1,500 flops are
stitched by location after global placement. The clock gates are
``rpe_clock_gate`` instances with SE on ``scan_en``, so the gates are open
while shifting.

Shift mode runs ``clk`` at 100 MHz with ``test_mode`` at 1, so the clock mux
passes ``clk`` and all flops shift on one clock without a lockup latch. The
shift mode's constraints set ``test_mode`` and leave ``scan_en`` free. Both
the shift paths and the capture paths are then timed at 10 ns. Hold in the
capture cycle, which no functional check covers with ``test_mode`` high, is
checked there (R22).

Memories
========

The design was planned with six 256x128 macros, four for the calendar and
two for the flow table. The memory release withdrew that shape, so the
calendar now takes eight fakeram_256x64 (2,048 slots, one slot a word) and
the flow table four (512 entries as two 64-bit halves). Because one slot is
one word, an insert is a plain write. A two-slot word would have needed a
read-modify-write, since the macro has no write mask. No access
gains a cycle. The Tahoua-RPE rebank note gives the details.

Each macro's clock runs through a clock gate of its own in the wrapper,
enabled by ``ce``, which also drives the macro's ``ce_in``. The macro's clock
pin takes 1.345 pJ on each edge whether or not it is accessed, about 2.2 mW
at 800 MHz. The workload run enables each macro in 10.3% of its cycles (one
cycle in five at the sustained peak), so the gates cut the Liberty power of
the twelve macros from 27.6 mW to 5.3 mW, and the workload's power from
78.8 mW to 55.8 mW with the 2 mW that sign-off adds to each macro (run r10).

The macro model reads X when ``ce_in`` is low at a clock edge, and behind its
gate it holds its last output instead. Its output is valid only in the cycle
after the access either way, so read data is always captured then by an
ungated register. Each macro input asks 50 ps of setup and 50 ps of hold. The
macro's Liberty view is typical only and is derated by 10% at sign-off, so
slack on SRAM paths is an estimate.

While ``scan_en`` is high the gates are open, as they are for every other
clock gate, so the macros are clocked on every shift edge with whatever the
scan flops drive on ``ce``, ``we``, address and data. The SRAM contents, the
flow table included, are therefore lost after a scan shift and must be
written again, and a capture that follows a shift reads unknown data from
the macros. The same held before the gates, when the macros' clock ran free.

Floorplan
=========

We expect about 10,000 um2 of standard cells with scan and hold buffers. The
twelve macros are 16.72 x 42 um each, 8,426 um2 in all. At the starting
utilization of 53% the core needs ``(10,000 + 8,426) / 0.53``, about
34,800 um2, which at 1.25:1 is close to 209 x 167 um. The exact outline comes
from the first synthesis and is fixed at RTL freeze.

=========================  ==================================================
Region                     Contents
=========================  ==================================================
west, x 0 to 92 um         Scheduler, with the scaler near the west pins and the bucket array and slot logic in the middle band (y 42 to 125 um)
calendar SRAMs             South row (even buckets) and north row (odd buckets) of four, flush with the core edges, as two mirrored pairs per row
east, x 92 um to the edge  Rewriter, with its datapath running north to south
flow table SRAMs           A 2 x 2 group on the east edge, about 42 x 86 um, from y 40 to 126 um, its two columns mirrored about a shared channel
registers                  East edge, below the flow table group, next to the ``cfg`` pins
clock and resets           Divider, clock mux and synchronizers at the clock root near the southwest corner
=========================  ==================================================

A mirrored pair of calendar macros with its 8 um channel is
``2 x 16.72 + 8``, about 41.4 um wide, so a row of two pairs takes 83 of the
92 um. The rows are 42 um tall, which leaves the 83 um middle band between
them for the bucket array. That array sits close to the clock root, which
keeps its tree short and its skew low. The flow table group is
``2 x 42 = 84`` um tall, more than half the core height, so we let it
straddle the middle (R16). Above it the north pin band and its input
registers keep the full 117 um width of the rewriter.

The macro pins are all on the left edge on M4, so each macro is oriented to
face its channel. A channel holds its two macros' address, data and read
registers (276 flops, about 100 um2) and their hold buffers (about 740,
about 45 um2) in its 336 um2, and soft placement blockages keep other logic
out of it.

Release 1.3 adds 70 clusters of spare cells, 980 cells in all, over the
logic of the loop, the scaler, the rewriter, the intake and the fetch
queue, for metal-only fixes (section Spare cells under Release 1.3).

=====  =====  ==========================================================
Edge   Pins   Ports
=====  =====  ==========================================================
west   170    ``clk`` and ``ctrl_clk_sync`` at the southwest end, ``rst_n``, ``ctrl_rst_n``, ``test_mode``, ``scan_en``, ``desc_*``, ``fetch_*``
north  591    ``pkt_in_*`` on M5 and M7, above the rewriter
south  613    ``pkt_out_*`` below the rewriter, ``scan_in`` and ``scan_out`` west of them
east   106    ``cfg_*``
=====  =====  ==========================================================

Power and layers
================

Signals use M1 to M7 and power uses M8 and M9, joined to the M1 and M2 rails
through straps on M5 and M6 and via stacks. M5 straps cross each SRAM to
join its M4 supply stripes. Static IR drop must stay within 2% on each rail
at the power of the testbench's workload run, with each SRAM taken as 2 mW
(24 mW for the twelve). Sign-off adds those 2 mW to each SRAM's own Liberty
power, 0.42 mW a macro behind its clock gate in run r13.

The chip feeds each rail at 15 bumps on M9, in three rows of five at a
48.6 um pitch (VDD at x = 22.36 + 48.6 k and y = 38.56, 87.16 and 135.76 um
from the block's origin, VSS 2.6 um further in x and y). The integration
notes give the map. The top row lies 44 um below the north edge, and the
north calendar SRAMs sit in that band.

==========  ===========  =========  ==========================  ============================
Layer       Direction    Width      Pitch of each net           Joins
==========  ===========  =========  ==========================  ============================
M1, M2      east-west    0.018 um   every row (follow-pin)      M1 to M2 along the rails
M5          north-south  0.12 um    5.4 um, offset 0.3 um       M2 rails and SRAM M4 stripes
M6          east-west    0.288 um   5.4 um, offset 2.2 um       M5, and M9 by via stacks
M8          east-west    1.6 um     16.2 um, centred on bumps   M9
M9          north-south  1.6 um     5.4 um, centred on bumps    the bumps
==========  ===========  =========  ==========================  ============================

The workload draws 54.6 mW (run r10), 78 mA on each rail, about 5.2 mA a
bump. From a bump the current spreads through the M8 and M9 mesh to the M9
node above each cell, drops through a stack of two columns of cuts to M6,
along M6 and M5 to the rails or the SRAM stripes, and along the rails to the
cell. We split the 14 mV limit into 10 mV for the mesh and 4 mV for
everything below M9. The mesh part is set by the north band, which is fed
only from the south. With M9 at 16.2 um the drop along the few straps over
that band alone was 16 to 23 mV (run r09), so M9 now runs at 5.4 um, as
dense as its 1.0 um spacing to the other net allows, and M8 and M9 are
centred on the bumps. M6 then sits at offset 2.2 um, in the gaps between the
M8 pairs, because a stack from M6 to M9 cannot pass through an M8 strap of
the other net. The part below M9 was set by the SRAMs, whose current came
down 0.12 um M5 straps. Gating the SRAM clocks (section Memories) cut that
current by half and was enough, so M5 and M6 kept their widths and routing
tracks.

===============================  ==============  ==============
Run r10, commit ``e179a7b``      VDD             VSS
===============================  ==============  ==============
worst drop                       10.2 mV, 1.46%  10.0 mV, 1.42%
worst pin                        SRAM g_bank[5]  SRAM g_bank[4]
feed point to M9 above the pin   7.1 mV          4.2 mV
below M9                         3.2 mV          5.8 mV
===============================  ==============  ==============

On the final layout (run r13, commit ``1f10996``, 54.5 mW) the worst VDD pin
is a standard cell about 10 um west of ``g_bank[5]``, where the drop runs
mostly along the M5 and M6 straps, and the worst VSS pin is still
``g_bank[4]``. The split comes from ``make ir-split`` on that run. The
worst path to the cell reaches M9 away from the pin, so its strap part
exceeds the drop below the M9 node above the pin.

===============================  ==============  ==============
Run r13, commit ``1f10996``      VDD             VSS
===============================  ==============  ==============
worst drop                       10.9 mV, 1.56%  10.0 mV, 1.42%
worst pin                        cell _087040_   SRAM g_bank[4]
feed point to M9 above the pin   6.2 mV          4.2 mV
below M9                         4.7 mV          5.8 mV
M5 and M6 straps on the path     6.3 mV          5.2 mV
worst SRAM pin                   10.2 mV,        10.0 mV,
                                 g_bank[5]       g_bank[4]
===============================  ==============  ==============

Budgets
=======

The core period is 1,250 ps and the setup uncertainty 40 ps, which leaves
1,210 ps for a ``clk`` path. Figures marked as estimates rest on the
typical-only SRAM model.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Budget
     - Derivation
   * - occupancy loop
     - Register, base-bucket select (2 levels), 512-way AND-OR (about 7),
       choice (4), broadcast (3) and count update (4) come to 700 to 950 ps
       at the slow corner. That leaves 260 to 510 ps of the 1,210 ps for
       wire and skew.
   * - SRAM read
     - 218 ps clock to data, 240 ps with the 10% derate, into a register in
       the channel. About 970 ps remain for a few microns of wire and the
       setup (estimate).
   * - SRAM inputs
     - 50 ps setup and 50 ps hold on each of 12 x 74 = 888 inputs. About five
       hold buffers each give about 4,400 buffers (estimate).
   * - port paths
     - Inside share after the outside budget and uncertainty: 710 ps
       (``desc``), 650 ps (``fetch``), 585 ps (``pkt_in``), 530 ps
       (``pkt_out``), 1,210 ps of 2,500 (``cfg``). Each port register sits
       within 15 um of its pin. The 591 north registers take about 215 um2
       (SDFH, 0.36 um2 each), 12% of a 117 x 15 um band.
   * - latencies
     - Due to first fetch request 5 cycles against 6. Beat in to beat out 11
       against 12.
   * - rate
     - Four descriptors in and four out every five cycles is 640 M/s, above
       the 595 Mpps of four ports of 64-byte frames (148.8 Mpps each). The
       loop takes one insert and one claim a cycle (800 M/s) and the fetch
       queue issues one request a cycle.
   * - beats
     - One 512-bit beat a cycle is 409.6 Gb/s against 400 Gb/s of ports,
       and 800 M beats/s against 595 M for 64-byte frames. Frames of 65 to
       104 bytes at full line rate on all four ports need more than one beat
       a cycle (a 65-byte frame takes two beats, 1,176 M beats/s in all), so
       such traffic backs up into the packet buffer.
   * - flops
     - About 14,000 in 16 chains of about 900. The chain limit holds up to
       24,000 flops.
   * - size
     - Scaler 3,500, calendar 16,000, rewriter 32,000 at a 128-byte window,
       registers 3,000 and hold buffers 4,400 give about 59,000 placed
       instances. The window (64, 128 or 192 bytes) is set from the first
       synthesis count to come nearest 50,000.
   * - clock tree
     - Insertion delay 350 ps on ``clk`` and 420 ps on ``clk_ctrl``, skew
       80 ps.

The block is flat, so sign-off timing sees every path and there is no flat
timing across a hierarchy to check.

RTL freeze and outline
======================

The RTL is frozen at commit ``ddb11a5``. Later RTL changes need a reason from
a report, a review or a failing test. There have been four: the SRAM clock
gates (static IR drop, run r09), the calendar assertions that wait for the
first reset, the drain rule of R24 and the calendar's empty flag of R37. The first synthesis held about 71,800
cells, well above the planned 59,000, because the occupancy loop alone takes
about 21,000 cells (about 30 for each bucket). No window setting comes near
50,000 placed instances, so ``REWRITE_BYTES`` is set to 64, the nearest. With
it a frame whose TCP checksum lies past byte 63 (IPv4 options, or two VLAN
tags with a long IPv4 header) passes unchanged and is counted. The outline
was then fixed from the cell area of the first synthesis with scan twins, as
derived above.

=============  ===================  ============
Outline        Width x height (um)  Area (um2)
=============  ===================  ============
die            226.152 x 181.980    41,155
core           221.832 x 177.660    39,411
=============  ===================  ============

The core margin is 2.16 um on every side. The flop count is about 18,200, so
the 16 chains hold about 1,140 flops each, under the limit of 1,500.

The 1 GHz grade
===============

Release 1.2 is a faster grade of the release 1.1 function: ``clk`` at
1 GHz (1,000 ps) and ``clk_ctrl`` divided to 500 MHz, as a drop-in for the
800 MHz block. The outline, the ports, their pins and pin order and the
supply bump map are those of release 1.0 (sections Floorplan and Power and
layers). Every stated cycle stays: the occupancy loop takes one cycle, due
to first fetch at most 6 (5 on the workload), beat in to beat out at most 12
(11), and the rates of 800, 800 and 1,000 per kcycle. The port budgets
outside keep their share of the cycle (``desc_`` 400 ps, ``fetch_`` 448 ps,
``pkt_in_`` 500 ps, ``pkt_out_`` 544 ps, ``cfg_`` 1,000 ps of the 2,000 ps
``clk_ctrl`` cycle, ``ctrl_clk_sync`` 400 ps as the west descriptors), with
40 ps of setup and 10 ps of hold uncertainty. Each SRAM counts 2.5 mW for
the static drop (2 mW at 800 MHz, scaled with the clock), the drop limit
stays 2% a rail, the clock tree's limits stay 350 ps of insertion on
``clk``, 420 ps on ``clk_ctrl`` and 80 ps of skew, SLVT at most 32% of the
cells and scan chains at most 1,500 flops.

A tick is one ``clk`` cycle, so in the grade it is 1 ns where it was
1.25 ns. Scales and bases count in ticks (section Time and internal
formats), so software written for the 800 MHz block must program them
again: a scale of 1.0 (``24'h100000``) replays at capture speed, and bucket
widths run from 1 ns to 32.8 us. Everything the block does in ticks and
cycles is unchanged.

The grade builds from the 1.1 sources (``rtl/`` with ``eco/rtl.patch``) in
its own build folder, with its own constraints
(``constraints/func_1ghz.sdc``) and flow settings (``grade/settings.tcl``
over ``flow/config.tcl``). An RTL patch of its own (``grade/*.patch``) is
allowed only where the timing needs it; none has been needed (run r17).

Starting point
--------------

The 1.1 final layout, timed with its own sign-off parasitics (run r16) under
the grade's constraints at SS, misses 1 GHz by 186.7 ps at 4,050 endpoints,
with a total of -199.6 ns (run r17, ``scripts/grade_endpoints.tcl``). The
same script reads +63.3 ps on that layout at 1,250 ps, against +65.0 ps
from sign-off, so it tracks sign-off within 2 ps. A ``clk`` path has 960 ps
after the uncertainty; a register's clock to QN takes 55 to 130 ps and its
setup 25 to 60 ps, which leaves 780 to 880 ps for logic and wire. The
failing endpoints by the register family they end in, with the cause read
from the worst path of each:

.. list-table::
   :header-rows: 1
   :widths: 24 9 8 30 29

   * - Endpoints
     - Worst ps
     - Count
     - Worst path and cause
     - Planned fix
   * - scaler ``bucket_late_q``
     - -186.7
     - 1
     - ``now_q`` to the late flag through 33 levels of AO/OA332 cells: a
       comparison built as a ripple chain by the area-minded synthesis at
       1,250 ps
     - synthesis for speed (below), which builds comparisons and sums as
       prefix trees
   * - intake ``first_offset_q``, ``second_offset_q``
     - -182.9
     - 20
     - ``drain_q`` through seven FAx1 carries (a ripple adder) and then 11
       cells of the 1.1 ECO's copied cones
     - synthesis for speed; the grade is synthesized whole, so it has no
       copied ECO cones
   * - calendar ``drain_q``, ``lag_q``
     - -173.1
     - 99
     - ``drain_select_q`` through 33 small SLVT gates of the 1.1 ECO's skip
       cone, placed around standing cells; ``log2_q`` to ``lag_q``
     - the same: the skip is synthesized with the rest of the loop
   * - loop ``drain_select_q``
     - -141.6
     - 471
     - ``u_core_config.log2_q`` (bucket width, a quasi-static register)
       driving 27 loads through RVT inverters at 140 to 170 ps of slew
     - repair of the whole netlist at 1 GHz buffers and sizes the fan-out;
       no exception, since ``log2_q`` changes at a commit while traffic
       runs (section Width change)
   * - loop ``count_q``, ``closed_q``, ``closed_behind_q``, ``total_q``,
       ``offset_q``
     - -147.7
     - 2,483
     - the occupancy loop: ``drain_select_q`` through the 512-way
       selection and the count update, about 25 levels
     - synthesis for speed and placement; the loop keeps its one cycle. An
       RTL restructuring of the loop is held back until these fail
   * - CRC ``data_term_q``, checksum ``data_q``, FCS ``data_q``, edit
       ``acknowledgment_q`` and ``sequence_q``
     - -147.3
     - 533
     - ``fcs_end_q`` driving 31 loads, and XOR trees of 64-byte beats
     - synthesis for speed; SLVT on these cones where repair needs it
   * - scaler ``depart_q``, ``delta_q``, ``part_high_q``, ``part_low_q``,
       ``drain_limit_q``, ``diff_value_q``
     - -126.9
     - 133
     - the multiplier's partial products and the sums after them
     - synthesis for speed
   * - calendar ``hold_q``, SRAM inputs (``u_macro``), clock gates,
       ``stall_count_q`` and the rest
     - -137.8
     - 310
     - ``write_index_q`` into ``hold_q`` (the one endpoint under -77 ps),
       address and write data into the macros, enables of the clock gates
     - repair at 1 GHz; the SRAMs and their channels stay where 1.0 put
       them

Useful skew is held in reserve. The largest family, the occupancy loop,
starts and ends in its own registers, so skew given to one cycle of the loop
is taken from the next.

Synthesis, placement and SLVT
-----------------------------

The 800 MHz block is synthesized for balance at its clock. At 1,000 ps the
same build misses by 169 ps before layout (ideal clocks, fan-out wires),
and a longer search for balance misses by 261 ps: both stop once the
estimate of the layout meets the clock, and leave ripple chains on paths
that the estimate judges met. The grade's synthesis builds for speed beside
the clock (``SYNTH_FOR_SPEED=1``, whose options the Tools notes give), which brings the
estimated period of the layout to 859 ps and the worst slack before layout
to -44 ps, for 1% more area and 73,624 cells (run r17). The flow keeps the
1.0 floorplan, place density and fences. Its setup repair keeps 20 ps over
the sign-off timer, whose slack came within 2 ps of the flow's own on the
1.1 layout. The repair sizes all cells together, which turns cells on paths
with slack back to RVT: the synthesized netlist holds 12.5% SLVT, the final
one 4.4%, well within 32%.

Clock tree
----------

The 800 MHz layouts reach 349 ps of the 350 ps insertion limit at SS, with
1 to 1.5 ps to spare, because the tree's buffers are LVT. The grade builds
the tree, its root and the SRAM clock buffers from SLVT buffers, which take
about 40 ps off a tree of this depth and leave the margin to the chip's
clock unit. The SLVT buffers count in the SLVT share; the grade's tree has
927 of them (run r17), about 1% of the cells. The tree reaches 266.9 to
306.2 ps at SS with 39.3 ps of skew on ``clk`` in the functional mode
(307.5 ps in shift), and ``clk_ctrl`` 316.8 to 320.2 ps (run r17). The
insertion falls by about 40 ps at SS but only by about 15 ps at FF, so a
chip balanced to the 800 MHz block must take the grade's own latencies
(integration notes, Release 1.2).

Hold at FF
----------

More LVT and SLVT logic makes short paths shorter at FF. The flow repairs
hold at both corners with a 10 ps margin after the tree and again after
global routing, as at 800 MHz, and the SRAM inputs keep their hold delay
cells. The grade needs no list of hold endpoints taken from a sign-off run.
Sign-off reads +6.6 ps of hold at FF in the functional mode (run r17), as
much as the 800 MHz block had.

Power and static drop
---------------------

Dynamic power scales with the clock, and the twelve SRAMs count 2.5 mW
each, 30 mW on top of their Liberty power. We estimated about 70 mW against
55 mW at 800 MHz, so the drop would grow from 1.57% to about 2.0% on the
same mesh, right at the limit. The mesh's part is set by the north band fed
from the south (section Power and layers), so the change held ready was M8
at 8.1 um in place of 16.2 um under the same bumps, which halves the
resistance between the M9 straps across the band. M9 is already as dense as
its spacing allows, and the bumps cannot move.

The grade's layout draws 68.1 mW on the workload, 35.8 mW of it in the
SRAMs, and drops 1.81% on VDD and 1.76% on VSS, both at the north calendar
SRAMs ``g_bank[5]`` and ``g_bank[4]`` (run r17). That is within 2% on the
1.0 mesh, so the mesh is unchanged and the denser M8 was not needed. The
margin is 0.19 points, about 1.3 mV.

The grade's results, run by run, are in the runs table and the record of run r17.

Release 1.3, low-power base
===========================

The appliance puts four replay engines at 1 GHz in 250 mW, so each engine
may draw 62.5 mW on the workload, with each SRAM counted at 2.5 mW as for
the grade. Release 1.3 is the 1 GHz grade of the 1.1 function built to that
budget, as the same drop-in: the outline, the ports, their pins and pin
order and the supply bump map of release 1.0, the grade's constraints
(``constraints/func_1ghz.sdc``, ``constraints/shift.sdc``) and every stated
cycle. Its base layers are laid out anew, so it also carries spare cells
(section Spare cells), and later fixes can be made with metal changes only.

1.3 builds from the 1.1 sources with an RTL patch of its own
(``lp/rtl.patch``), in its own build folder, with the flow settings of
``lp/settings.tcl`` over the grade's. The testbench is the 1.1 bench,
unchanged.

Where the power goes
--------------------

The figures of this section and the next are means over the whole workload
run, as the sign-offs of 1.2 and 1.3 took them. Over the run's rate window
the block draws about 17 mW more (section Release 1.5, Power).

The grade draws 68.12 mW on the workload (run r17, and the same layout in
run r19), which rounds to 68.1. Sign-off computes it at TT from a
gate-level run of the workload at 1 ns on the final netlist, with the
extracted parasitics. On top of each SRAM's Liberty power it adds the
limits' 2.5 mW, which no design change can move, so 30 of the 68.1 mW are
fixed and the design owns 38.1 mW. Without the Liberty power of the SRAMs
(4.3 mW, their clock and pin energy) the grade would read 63.8 mW.

We split the per-instance table of run r19 by unit and by class with
``scripts/power_breakdown.py`` (``make power-breakdown``). Registers and
SRAMs keep their unit in their names. Every other cell (logic, clock
buffers, repair and hold buffers) is given the unit of the nearest named
cell that it drives. A clock buffer that feeds the registers of several
units goes to one of them, so the clock column of a unit moves when the
tree is built anew, and only its sum over units can be compared between
layouts.

===========================  ========  ======================================
Class                        mW        Contents
===========================  ========  ======================================
SRAMs, fixed by the limits   30.0      12 x 2.5 mW
registers                    17.3      18,227 scan flops, internal and output power
clock network                7.6       928 tree buffers and 77 clock gates
combinational                7.3       logic, repair and hold buffers
SRAMs, Liberty               4.3       clock and pin energy of the accesses
leakage                      1.7       1.55 mW of it in the SRAMs
total                        68.1      the design owns 38.1 mW
===========================  ========  ======================================

===========================  =======  =======  =========  ======  ======  =====
Unit                         Clock    Regs     Logic      SRAMs   Leak.   Total
===========================  =======  =======  =========  ======  ======  =====
``u_rewriter.u_head``        1.01     2.77     0.60       2.18    0.52    7.08
``u_calendar.u_loop``        1.67     3.74     0.29       0       0.03    5.73
``u_rewriter.u_crc``         0.78     2.23     2.15       0       0.01    5.17
``u_calendar.g_bank``        0.65     0.91     0.27       2.12    1.06    5.01
``u_scaler``                 0.31     1.62     0.42       0       0.01    2.36
rewriter, other stages       1.32     4.11     1.85       0       0.01    7.29
calendar, intake and fetch   1.13     0.65     0.57       0       0.02    2.37
``u_core_config``            0.39     0.80     0.00       0       0.00    1.19
``u_regs``                   0.26     0.48     0.01       0       0.00    0.75
``u_clock_reset``            0.06     0.02     0.01       0       0.00    0.09
no named load                0        0        1.09       0       0.00    1.09
===========================  =======  =======  =========  ======  ======  =====

The register groups below draw most. Their power is from run r19. The
share of cycles in which a group is clocked (its clock gate open, or every
cycle of its clock if it has none) and in which at least one of its bits
changes is counted over the 5,240 cycles of the workload run after reset,
on the 1.2 sources (``make register-activity``).

=======================================  ======  =====  =======  ========
Group                                    Bits    mW     Clocked  Changes
=======================================  ======  =====  =======  ========
loop ``count_q``                         1,536   1.86   100%     43.7%
loop ``closed_q``, ``closed_behind_q``   1,024   1.24   100%     0.00%
loop ``drain_select_q``                  512     0.32   51.1%    51.1%
rewriter data stages (ten)               5,120   6.82   61.1%    61.1%
``u_rewriter.u_head.in_data_q``          512     0.93   99.98%   61.1%
``g_bank.read_data_q`` (eight)           512     0.62   100%     39.3%
``u_core_config`` copies                 640     0.77   100%     0.02 to 0.31%
``u_regs`` staged fields (``clk_ctrl``)  640     0.33   50%      0.04 to 1.2%
scaler stages                            ~1,000  1.6    100%     34 to 51%
=======================================  ======  =====  =======  ========

The ``u_regs`` fields are clocked on every edge of ``clk_ctrl``, which is
half of the ``clk`` cycles. An ungated scan flop draws about 1.21 uW at
1 GHz when it never changes, so most register power is clock power. The
rewriter's stages load on every beat, 61% of cycles on the workload, and
change whenever they load: that is the work of the block. The occupancy
loop's state and the configuration copies, on the other hand, are clocked
in every cycle. Only 0.62 of the loop's 32 groups of 16 buckets change in a
mean cycle, the closed bits never change on the workload, and the
configuration copies change only at a commit.

The 5.6 mW to be found
----------------------

To reach 62.5 mW, 5.6 mW of the 38.1 mW that the design owns must go,
about 15%. We shared it out over these causes and fixes, and the last
column gives what the layout of 1.3 measured (run r20, by unit against
run r19):

.. list-table::
   :header-rows: 1
   :widths: 28 10 36 10 10

   * - Cause
     - 1.2 (mW)
     - Fix
     - Expected (mW)
     - Measured (mW)
   * - Loop state (``count_q``, ``closed_q``, ``closed_behind_q``, 2,560
       bits) clocked every cycle, while an insert touches at most five
       buckets and a claim or a leave one
     - 5.73 in the loop
     - Clock the state by 32 groups of 16 buckets (section Clock gates)
     - 3.8
     - 3.84
   * - Configuration copies in ``u_core_config`` (640 bits) and the staged
       fields of ``u_regs`` on ``clk_ctrl`` (640 bits), clocked every cycle
     - 1.94 in both units
     - Clock each through a gate whose enable is its load condition: a
       commit for the copies, an AXI4-Lite write to a mapped field for the
       staged fields, and an accepted write or read beat for the AXI4-Lite
       data registers
     - 1.4
     - 1.78
   * - Other registers that load under an enable but are clocked every
       cycle: the calendar's pointer and stall count, the scaler's intake,
       skid and stage registers, the rewriter's drop and unchanged counts
     - about 0.4
     - The same gates
     - 0.3
     - 0.50 in the calendar, scaler 0.21 worse
   * - Cells upsized by the speed synthesis and repair on paths that have
       slack
     - part of 7.3
     - Power recovery in the last setup repair, keeping the flow's margin
     - 0.3
     - 0, taken back by the repair
   * - Total
     -
     -
     - 5.8
     - 5.73

The loop's gates leave a mean of 1.23 of its 32 groups clocked in a cycle
(at least one group in 75.7% of cycles), against 32 in 1.2, for 32 clock
gates and two 20-input ORs and a select for each group. The loop now draws
1.89 mW, of which 0.74 mW is its clock network, gates included. The
configuration units draw 0.16 mW in all.

The rest of the design moved by 0.38 mW in all, within the noise of a new
layout: the rewriter, the CRC, the banks and the cells with no named load
drew 0.17 mW more, spread over their clock and logic columns. The scaler drew 0.21 mW
more. Its stage gate opens on ``advance``, which is high in every cycle of
the workload, so it saves nothing there and its registers lost their
enable muxes only. Its clock column rose from 0.31 to 0.80 mW, partly
because its registers now hang on a tree of their own below the gate.

Over the whole workload run 1.3 draws 62.39 mW (run r20), 0.11 mW under
the goal. Over the run's rate window, where the block runs at its sustained
rates and where the goal is judged (R68), it draws 79.11 mW and
misses the goal by 16.6 mW (run r25, section Release 1.5, Power). The next
cuts, none of them taken, are these:

* The scaler's stage gate out again, worth up to 0.5 mW of clock network if
  the rise above is the gate's and not the tree's.
* ``g_bank.read_data_q`` loaded only in the cycle after an SRAM read or a
  write buffer hit, worth about 0.5 mW. Its value in other cycles would then
  change, which no bench result reads, so the register would differ from
  1.1's and the proof would need that argument in place of a register
  comparison.
* ``u_rewriter.u_head.context_rdata_q`` (128 bits, 0.19 mW, clocked in
  every cycle) loaded only after a context read, under the same argument.

The plan's other candidates are not taken, because the figures do not
support them:

* SRAM reads that no result uses. Each calendar SRAM draws 0.26 mW, which is
  one access for each insert and each fetched slot on the workload (4,024
  accesses over eight SRAMs in 5,249 cycles), and each of the two context
  SRAMs in use draws 1.04 mW, one read a frame. The wrappers already stop
  the macro's clock between accesses.
* The rewriter's edit and checksum cones on beats past the rewrite window,
  which is the first 64 bytes of a frame, one beat. On the workload 1,190
  of 3,202 beats lie past it. Those cones draw 0.6 mW in all, so holding
  them still would save about 0.2 mW, and their data registers must load on
  every beat anyway.
* The SLVT clock tree's leakage. All standard cells leak 0.12 mW at TT, and
  the tree needs SLVT for its insertion limit.

Clock gates
-----------

Every new gate is an ``rpe_clock_gate`` with ``scan_en`` on its test
enable, as the existing ones are, so that scan shift and capture clock
every register. The patch keeps every register, adds none and removes
none. It adds clock gates and their enable logic, and moves each gated
register into an ``always_ff`` block of its own on the gated clock. Each
gate's enable is true in every cycle in which one of its registers could
load a new value, and in reset for registers with a synchronous reset, so
every register holds the same value in every cycle as in 1.1. The
equivalence checker proves this against the 1.1 RTL with each gate read as
a load enable (Tools notes).

These events write the loop state, and each is covered by a group's
enable:

* An insert in the loop register (``loop_q``) adds to one bucket of its
  window and sets the closed bits of the buckets it passes over. The window
  is its base bucket and the four after it, modulo 512. The base comes from
  ``own_select_q``, or from ``drain_select_q`` when the insert is
  redirected to the drain bucket, so group ``g`` (buckets ``16g`` to
  ``16g + 15``) is enabled when the selected base lies in buckets
  ``16g - 4`` to ``16g + 15``, modulo 512. That includes a redirected insert
  into a full drain bucket that carries past the end of its group.
* A claim clears the count of the drain bucket, and a leave (a move or a
  restart of the pointer) clears its closed bits. Group ``g`` is enabled
  on ``claim_valid | leave`` when the drain bucket is in it.
* A skip of an empty bucket writes no loop state, since the skipped bucket
  is never closed or written (assertion ``skip_open``).
* Reset enables every group, so a reset in mid-frame clears the state as
  before.

The enables are built from registered selects and the drain decision,
never from the slot choice, so the one-cycle loop path from
``drain_select_q`` through the slot choice to the counts is unchanged.
They are ORs of the registered one-hot selects, about four levels, and
reach the gates well inside the cycle.

Each gate adds one stage to its registers' clock path, and the
launch and capture registers of a loop path now often sit under different
gates, so the common part of their clock paths is shorter. Sign-off times
both at SS, TT and FF, and the project's clock tree check holds insertion
and skew to their limits in both modes (run r20).

A mutant that holds a new enable at 1 changes no output, because the
register then loads every cycle, as in 1.1, and its next value equals its
current one whenever the real enable is low. Sign-off's mutant check
replaces such a mutant once its proof shows no output change, so it is
not counted as a survivor. An enable held at 0 freezes the state, and the
bench must catch it: ``make lp-gate-stuck`` holds group 3's gate closed in
a copy of the sources and sees 11 of the 12 bench runs fail. A mutant of
one OR term of a group enable (one bucket of the window left out) breaks
the function only when an insert reaches that bucket from that base, which
the locked bench may not do, and the bench of 1.3 cannot be extended. The
proof covers every such term.

Spare cells
-----------

1.3 carries 840 spare cells and 140 tie cells in 70 clusters, about 1% of
its cells, so that a later fix can be made with metal changes only. Each
cluster holds a mix from which a small gate-level fix can be built:

=================  =====  ==============================================
Cell               Count  Use
=================  =====  ==============================================
``INVx2``          2      inversion, and the select of the AO22 mux
``BUFx2``          1      a repeater or a delay
``NAND2x1``        2      any two-input function with the others
``NOR2x1``         2
``AOI22x1``        1      an and-or, or a mux with an inverter
``XOR2x1``         1      a comparison or a parity bit
``AO22x1``         1      a two-input mux with one inverter, since the kit has none
``DFFHQNx1``       2      a new register, without scan
``TIELOx1``        2      one for the gates' inputs, one for the flops'
=================  =====  ==============================================

The clusters are spread where the logic is, by the units' registers. The
flow lays a 10 um grid over the placed core, gives each bin to the unit
with the most registers in it, and spreads a unit's clusters over its bins
by farthest-point seeding and a few rounds of centring, so that each
cluster sits among its unit's cells.

===========================  ========
Unit                         Clusters
===========================  ========
``u_calendar.u_loop``        20
``u_scaler``                 8
``u_rewriter``               36
``u_calendar.u_intake``      2
``u_calendar.u_fetch``       4
===========================  ========

``flow/spares.tcl`` places them after the timing repair of placement and
before its legalization, which makes room for them. Every input is tied
low and every output is left open. The gates, the tie cells and the tie
nets are dont_touch, so repair, the tree builder and fill leave them. The
flops are not, because the tree builder stops on a dont_touch flop, and
their clock pins are tied, so no tree reaches them. They count in the cell
total and in the power (their leakage only). The placed check reports the
clusters by unit and type and fails if one is short or wired
(``make lp-checks``, ``make lp-spares-bad``). The final layout holds all
980 of them, and its picture marks them (run r20).

Release 1.4, metal-only ECO
===========================

Release 1.4 is release 1.3 with two defects of the 1.1 function fixed (design
review R65 and R66), made on the 1.3 layout by rewiring its spare cells.
Every cell of the 1.3 final layout keeps its place and its master, fillers
included, so only the signal wiring and vias from M1 to M7 change. It is 1.3
in every other respect: the 1 GHz limits with the power goal of 62.5 mW,
the same drop-in outline, pins and bumps, the same scan chains and the same
stated cycles.

1.4 builds from the 1.3 sources with an RTL patch of its own
(``eco14/rtl.patch``) and from the 1.1 bench with a bench patch of its own
(``eco14/bench.patch``), both applied to a copy under ``build/eco14/src``.
The layout starts from the 1.3 final database, whose DEF must have the
md5 sum of the signed-off run r20 (``signoff/released.md5``).

The two fixes
-------------

================  ==========================================  ==============================================
Defect            Case on 1.3                                 Fix in the RTL
================  ==========================================  ==============================================
R65, moderate     A configuration commit copied in the        ``width_ready`` also needs no commit copy in
                  ``clk`` cycle in which a pending width      that cycle (``& ~cfg_copy``). The commit goes
                  applies (``width_ready``) puts the old      first, and a width that still differs
                  pending width into use and clears the       applies one cycle later with intake held.
                  pending flag against the old width. A
                  commit back to the width in use then
                  leaves the other width in use, with
                  nothing pending and ``BUCKET_LOG2``
                  reading the committed one.
R66, low          ``h1_port_q`` loads the port field on       ``h1_port_q`` loads on a frame's first beat
                  every beat, so a frame whose later beats    only (``front_first``). The head stage's clock
                  carry another port leaves over two ports.   gate opens as before.
================  ==========================================  ==============================================

Only ``log2_q``, ``width_apply_q`` and ``h1_port_q`` get another next
state (``eco14/registers.txt``). No register, gate or cycle is added, and
every clock gate of 1.3 loads as before, the configuration copies' gate
included, since its enable (``cfg_copy | ~rst_n``) does not read
``width_ready``. ``width_pending_q`` keeps its next state: in a cycle with a
commit copy it takes the commit's branch either way. The equivalence checker
proves the 1.4 RTL equal to the 1.3 RTL outside the two cases (Tools notes).

Gate-level changes
------------------

In the 1.3 netlist ``width_ready`` is the AND5 ``_111027_`` (net
``_055245_``) with its inverse ``net2261``. The four ``log2_q`` multiplexers
(AO33) take it on one input group and its inverse on the other, and
``width_apply_q`` takes it through an AND2. ``cfg_copy`` exists as net
``_050049_`` with its inverse ``_050050_``. The fix needs both polarities of
``width_ready & ~cfg_copy``, so a NOR2 of ``net2261`` and ``_050049_`` gives
the true one and a NAND2 of ``_055245_`` and ``_050050_`` the inverse, each
one gate deep. ``u_core_config`` has no spare cluster of its own, and scaler
cluster 1 lies 7 um from the four multiplexers. Its wiring costs the most
of the ECO: ``_050049_`` now reaches 60 um to the NOR2, and the new
``width_ready`` net 51 um to ``width_apply_q``'s AND2.

For R66, each bit of ``h1_port_q`` takes a spare AO22 as a two-input
multiplexer, since the kit has none: ``front_first & front_user[9+b] |
in_frame_q & h1_port_q[b]``. Both select polarities and the register's
true output already exist as nets (``_018184_``, ``_025596_``, and the
inverters ``_083825_`` and ``_084635_``), so no spare inverter is needed.
Rewriter clusters 27 and 33 lie between the registers and their drivers.

==============================  ========  ===============================  ============
Spare cell                      Defect    Cluster centre (um)              Farthest pin
==============================  ========  ===============================  ============
``spare_scaler_1_NOR2x1_0``     R65       scaler 1, (157.3, 27.3)          60.3 um
``spare_scaler_1_NAND2x1_0``    R65       scaler 1                         51.7 um
``spare_rewriter_27_AO22x1_0``  R66       rewriter 27, (206.5, 156.9)      16.1 um
``spare_rewriter_33_AO22x1_0``  R66       rewriter 33, (212.9, 167.1)      19.1 um
==============================  ========  ===============================  ============

``eco14/eco14.list`` gives every pin that moves, with its net in 1.3 and in
1.4, 27 pins in all, and its comments give the derivation above. Four of
the 840 spare cells are used, and the ties stay: scaler cluster 1 has one
NAND2 and one NOR2 left, rewriter clusters 27 and 33 have no AO22 left, and
the other 67 clusters are whole. The placed check on the final layout holds
each used spare to the nets of the list, fails on any other wired spare
(``make e14-spares-bad``), and counts the spares left by unit and type
(``make e14-final-placed``).

The ECO stage
-------------

``flow/eco14.tcl`` (``make e14-final``) reads the 1.3 final database with the
routing stage's libraries, constraints and layer adjustment, checks that
every pin of the list is on its 1.3 net, moves the pins, removes the wires
of the 17 nets that the list names and routes them again: global route of
those nets alone, then detailed route with every other wire in place. It
then checks that no cell moved or changed its master and writes the
database, DEF and netlist. The fillers of 1.3 stay where they are, since no
cell moves, and the rewired nets route over them as over any cell. GDS and
hand-off views follow by the rules of 1.0. The stage takes no list from a
sign-off run, and its thread count is pinned (8), so it repeats to the
byte. ``scripts/def_changes.py`` compares the DEF with 1.3's: components,
pins and supply wiring are equal, and only the 17 nets differ.

Verification
------------

The bench of 1.4 adds one case for each defect, run inside the bench runs
``width`` and ``frames``, since the design may list no more than 12 runs.
The width case commits width 3 behind one stored descriptor, then commits
width 0 again, stepped one cycle at a time from 8 cycles before to 8
after the cycle in which the scaler and calendar become empty. It places
each step from the ports alone (the commit's write response against the
held descriptor's fetch) and checks STATUS, ``BUCKET_LOG2`` and the fetch
times of ten later descriptors against the model. The port case sends 320
frames of 2 to 5 beats whose later beats carry every other port, back to
back, under back-pressure and with gaps, and checks ``pkt_out_tdest`` on
every beat. Both fail on the 1.3 sources in both simulators and pass on
1.4 (``make e14-cases-on-1.3``, ``make e14-sim e14-sim-four-state``).

Sign-off proves the layout's netlist against two references. Its rtl check
compares it with the 1.4 RTL. Its equivalence check compares it with a
netlist of the 1.4 RTL that is the 1.3 synthesis with the fan-in cones of
the changed registers taken from the 1.4 synthesis
(``scripts/synth_cones.py``, ``make e14-synth``). Against the whole 1.4
synthesis, that check left 32 CRC registers undecided, because flat
synthesis had built their XOR trees anew although their RTL did not change
(run r22). The variant of the 1.4 sign-off whose netlist is the whole 1.4
synthesis (``make e14-whole-synthesis-equiv``) therefore keeps that check
open in the pending list, and in its place the project's own equivalence
check proves the layout's netlist equal to the whole 1.4 synthesis,
register by register from the first clock, with ``scan_en`` at 0 (``make
e14-synth-equivalence``, run r24). The same proof on the 1.3 layout's
netlist finds the difference (``make e14-synth-equivalence-bad``). Both
run among 1.4's own checks.

Wiring and timing
-----------------

The router moved no net but the 17 touched ones (run r22). Their wire went
from about 155 um to 303 um, and the layout's from 661,837 um to 661,984
um. Shapes changed on M1 to M7 and on V1 to V6, 13 layers: the long
``cfg_copy`` and ``width_ready`` branches of R65 climb to M6 and M7, and
every via stack from a pin starts on M1. M8, V8 and M9, the supply mesh,
are unchanged, as sign-off's frozen check holds them. A fix that must keep
to fewer masks would need the router held to lower layers for those nets
alone, which the flow does not do.

Timing through the rewired logic stays far from the limits (``make
e14-paths``, sign-off parasitics of run r22, one corner a session). At SS
the worst setup path through a spare runs from ``u_scaler.skid_valid_q``
through the AND5, its inverter and the NOR2 to ``log2_q[2]`` with +227.8 ps,
where 1.3 had +300.5 ps at that register. Through the AO22s it is +641.9 ps
(+703.0 ps before). At FF the worst hold path through a spare is
``in_frame_q`` through the AO22 of rewriter cluster 33 to ``h1_port_q[1]``,
+43.2 ps.

Power
-----

Over the whole workload run 1.4 draws 62.393 mW against 62.391 mW for 1.3
(runs r22 and r20). Over the rate window both draw 79.11 mW and miss the
goal of 62.5 mW (run r25). The four spares now switch
and the new wire adds load, which sign-off puts at 0.001 mW of clock network
and 0.001 mW of logic. The breakdown by unit (``make power-breakdown`` on
either run) is otherwise that of 1.3.

Release 1.5, port resets
========================

Release 1.5 is release 1.4's function with the ready and valid outputs held
low in every cycle in which the logic behind them is in reset (R67). In
1.0 to 1.4 each of these outputs is a register with a synchronous reset
from the same signal as the logic behind it, so it is still high in the
first cycle of a reset, and a transfer at the end of that cycle is taken at
the very edge at which the logic resets, and lost. 1.5 is laid out anew by
the rules of 1.3: the same drop-in outline, pins, pin order and bumps, the
1 GHz limits with the power goal, the spare cells and the stated cycles,
but for the reset cycles below. Its power and static drop are judged over
the workload run's rate window (R68).

1.5 builds from the 1.4 sources with an RTL patch of its own
(``rel15/rtl.patch``) and from the 1.4 bench with two bench patches
(``rel15/bench.patch``, its new cases, and ``rel15/bench_model.patch``, the
new reset cycles in its model), in ``build/rel15``.

Port registers
--------------

The fix gives the registers that drive the ports a reset one cycle ahead of
the logic behind them:

* Core. ``rpe_clock_reset`` adds a third flop behind the two-flop
  synchronizer of ``rst_n``. The synchronizer output, ``core_port_rst_n``,
  resets the four port registers (``u_scaler.desc_ready_q``, the fetch
  queue's ``out_valid_q``, the rewriter head's ``ready_q`` and the rewriter
  output's ``out_valid_q``) together with the core reset, so that either
  clears them. The rest of the core takes ``core_rst_n`` from the third flop.
* Control. ``rpe_regs`` samples the stretched control reset in a
  ``clk_ctrl`` flop, ``release_q``. ``aw_ready_q``, ``w_ready_q``,
  ``b_valid_q``, ``ar_ready_q`` and ``r_valid_q`` clear on either signal,
  and the rest of the register block, its clock gates' enables included,
  resets on ``release_q``.

In the control domain both the port registers and ``release_q`` are
``clk_ctrl`` flops that sample the same signal, so the port registers clear
one ``clk_ctrl`` edge before the block resets whichever edge first sees the
stretched reset. That edge differs between the hardware, where the path
from the stretch register is timed as one ``clk`` cycle, and a zero-delay
simulation, which sees the new value at the same edge when ``clk_ctrl``
rises with ``clk``. On release the port registers stay low until the edge
at which the logic runs again, as before, so a reset ends one cycle later
at the core ports and one ``clk_ctrl`` cycle later at the ``cfg`` ports. The
interface specification, section Resets, gives every cycle from the pin.
Each output still comes straight from a register, and the fix adds two
flops and the second reset term of nine registers.

A transfer at the last edge before a reset acts is taken by logic that is
not yet in reset, and the reset then drops it with everything else in
flight, as it drops the frames and descriptors in flight in every release.

Verification
------------

The bench case ``reset_ports``, which runs inside the bench run ``resets``,
keeps traffic on every port with every ready high: descriptors and frames
offered in every cycle, ``fetch_ready`` and ``pkt_out_tready`` high, and a
register master with a write and a read open and ``cfg_bready`` and
``cfg_rready`` high. It enters the core reset, the control reset and both,
at both ``clk_ctrl`` phases and for 4, 5 and 12 cycles, 18 entries in all,
and checks in every reset cycle by the bench's model, the first included,
that no ready or valid output is high and that no transfer is made. It
fails on the 1.4 sources, where the model holds the 1.4 cycles, in both
simulators, on every one of the nine outputs, and passes on 1.5 (``make
r15-cases-on-1.4``, ``make r15-sim r15-sim-four-state``). The hardware's
later control edge in one phase is not reached by a zero-delay simulation,
so that phase rests on the argument above.

The regs run also writes registers with the data beat before the address
and the data bus changed after its handshake, so that the write data
gate's enable held at 1 fails it.

Layout
------

1.5 is a new build by the flow and settings of 1.3 (``rel15/settings.tcl``
over ``lp/settings.tcl``), with two changes. The M5 straps widen from 0.12
to 0.216 um and the M8 stripes from 1.6 to 2.0 um, at the same pitches,
because over the rate window the 1.3 mesh drops 2.31% on VDD, and the worst
path's drop splits about evenly between the M9 stripes, the M8 stripes and
the M5 and M6 straps (run r25). M9 is as dense as its spacing allows. A
denser M8, at 8.1 um, covers the places where the M6 straps climb to M9 and
cuts the lower grid off the mesh (run r26, as r07 found at 5.4 um).

The other change is an ECO stage after routing (``flow/eco.tcl``). The route
stage times both corners in one session on estimated wires, and the port
budgets count from the register nearest the mean clock arrival, which the
constraints pick when they are read. It read some input ends at FF up to
15 ps better than sign-off, which found four ends missing hold by up to
5.3 ps. The ECO stage extracts the routed wires at the fast corner in a
session of their own, reads them before the constraints, as sign-off does,
and pads every end under the route stage's 10 ps margin in both modes with
delay cells alone, every standing cell keeping its place and master
(112 delay cells). It resizes no cell, since a delay cell in place of a
port buffer on a long net breaks the 320 ps slew limit at SS.

Power
-----

Over the workload run's rate window, where the block runs at its sustained
rates, 1.5 draws 78.56 mW against 79.11 mW for 1.3 and 1.4 (runs r27,
r25), and misses the goal of 62.5 mW by 16.06 mW. The window adds, against
the whole run's 62.39 mW of 1.3, 5.3 mW of SRAM Liberty power, since the
calendar SRAMs are written and read at the sustained rate, and about 11 mW
of register, logic and clock power, most of it in the rewriter's ten data
stages, which load on every beat there and in 61% of the whole run's
cycles. The cuts held in reserve under Release 1.3 (about 1 mW) cannot close
that, and no cut was made in 1.5: reaching 62.5 mW at the sustained rates
would need about a third of the design's own power, a new plan for the
rewriter's stages rather than a fix. The static drop over the window is
1.90% on VDD and 1.92% on VSS with the wider mesh.
