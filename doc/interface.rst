==================================
Tahoua-RPE interface specification
==================================

``tahoua_rpe`` has five interfaces. Descriptors come in and fetch requests go
out on the west edge, packets come in on the north edge and leave on the
south edge, and the AXI4-Lite registers sit on the east edge. All of them run
on ``clk`` except the registers, which run on ``clk_ctrl``. Every output comes
straight from a flop and every input is registered before use.

Ports
=====

Budgets are the share outside the block in functional mode, for inputs and
outputs alike, with a minimum delay of zero, counted from the mean clock
arrival at the port registers. In shift mode every port has 5,000 ps. The
table gives the 800 MHz block (releases 1.0 and 1.1). The 1 GHz grade
(release 1.2) has the same ports and pins with ``clk`` at 1 GHz,
``clk_ctrl`` at 500 MHz and ``ctrl_clk_sync`` in phase with the chip's
500 MHz clock, and every budget is 0.8 of the one below (400, 448, 500, 544
and 1,000 ps). Its cycles at the ports are those of 1.1. Release 1.3, the
grade on a low-power base, is the same at the ports and registers as 1.2.
Release 1.4 is 1.3 with two fixes that this specification always asked for:
``pkt_out_tdest`` holds the first beat's port for the whole frame, and a
configuration commit that meets the cycle in which a pending width would
apply is handled as below. Releases 1.0 to 1.3 miss both (design review R65
and R66).

.. list-table::
   :header-rows: 1
   :widths: 22 7 6 10 10 45

   * - Port
     - Width
     - Dir
     - Clock
     - Budget (ps)
     - Meaning
   * - ``clk``
     - 1
     - in
     -
     -
     - Core clock, 800 MHz (100 MHz in shift mode)
   * - ``ctrl_clk_sync``
     - 1
     - in
     - ``clk``
     - 500
     - High for one cycle in every 400 MHz period, in phase with the chip's
       400 MHz clock
   * - ``rst_n``
     - 1
     - in
     - async
     -
     - Core reset, active low
   * - ``ctrl_rst_n``
     - 1
     - in
     - async
     -
     - Control reset, active low
   * - ``test_mode``
     - 1
     - in
     - static
     -
     - High runs ``clk_ctrl`` from ``clk`` for scan, low in functional
       operation
   * - ``scan_en``
     - 1
     - in
     - ``clk``
     - shift only
     - Scan shift enable, which also opens the clock gates, low in
       functional operation
   * - ``scan_in``
     - 16
     - in
     - ``clk``
     - shift only
     - Scan chain inputs
   * - ``scan_out``
     - 16
     - out
     - ``clk``
     - shift only
     - Scan chain outputs, low until the chains are stitched
   * - ``desc_valid``, ``desc_ready``
     - 1, 1
     - in, out
     - ``clk``
     - 500
     - Descriptor handshake
   * - ``desc_data``
     - 96
     - in
     - ``clk``
     - 500
     - Descriptor
   * - ``fetch_valid``, ``fetch_ready``
     - 1, 1
     - out, in
     - ``clk``
     - 560
     - Fetch request handshake
   * - ``fetch_data``
     - 64
     - out
     - ``clk``
     - 560
     - Fetch request (the stored slot)
   * - ``pkt_in_tdata``
     - 512
     - in
     - ``clk``
     - 625
     - Returned packet data
   * - ``pkt_in_tkeep``
     - 64
     - in
     - ``clk``
     - 625
     - Byte enables
   * - ``pkt_in_tlast``
     - 1
     - in
     - ``clk``
     - 625
     - Last beat of a frame
   * - ``pkt_in_tuser``
     - 12
     - in
     - ``clk``
     - 625
     - Flow, port and first-beat mark
   * - ``pkt_in_tvalid``, ``pkt_in_tready``
     - 1, 1
     - in, out
     - ``clk``
     - 625
     - Packet in handshake
   * - ``pkt_out_tdata``
     - 512
     - out
     - ``clk``
     - 680
     - Rewritten packet data
   * - ``pkt_out_tkeep``
     - 64
     - out
     - ``clk``
     - 680
     - Byte enables, as received
   * - ``pkt_out_tlast``
     - 1
     - out
     - ``clk``
     - 680
     - Last beat of a frame
   * - ``pkt_out_tdest``
     - 2
     - out
     - ``clk``
     - 680
     - Port of the frame
   * - ``pkt_out_tvalid``, ``pkt_out_tready``
     - 1, 1
     - out, in
     - ``clk``
     - 680
     - Packet out handshake
   * - ``cfg_awvalid``, ``cfg_awready``, ``cfg_awaddr``
     - 1, 1, 12
     - in, out, in
     - ``clk_ctrl``
     - 1,250
     - AXI4-Lite write address
   * - ``cfg_wvalid``, ``cfg_wready``, ``cfg_wdata``, ``cfg_wstrb``
     - 1, 1, 32, 4
     - in, out, in, in
     - ``clk_ctrl``
     - 1,250
     - AXI4-Lite write data
   * - ``cfg_bvalid``, ``cfg_bready``, ``cfg_bresp``
     - 1, 1, 2
     - out, in, out
     - ``clk_ctrl``
     - 1,250
     - AXI4-Lite write response
   * - ``cfg_arvalid``, ``cfg_arready``, ``cfg_araddr``
     - 1, 1, 12
     - in, out, in
     - ``clk_ctrl``
     - 1,250
     - AXI4-Lite read address
   * - ``cfg_rvalid``, ``cfg_rready``, ``cfg_rdata``, ``cfg_rresp``
     - 1, 1, 32, 2
     - out, in, out, out
     - ``clk_ctrl``
     - 1,250
     - AXI4-Lite read data

Data formats
============

.. list-table:: Descriptor (``desc_data``)
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 95:56
     - Capture timestamp in ns
   * - 55:47
     - Flow
   * - 46:45
     - Port
   * - 44:31
     - Frame length in bytes, FCS included
   * - 30:0
     - Buffer pointer

``fetch_data`` is ``{7'b0, late, desc_data[55:0]}``, so bit 56 is the late
flag and the rest is the descriptor as received.

``pkt_in_tuser`` carries the flow in bits 8:0 and the port in bits 10:9 on
every beat. Bit 11 must be high on the first beat of a frame and low on every
other beat. The flow table entry is chosen by the flow of the first beat, and
``pkt_out_tdest`` is the port of the first beat on every beat of the frame,
whatever port the later beats carry. Releases 1.0 to 1.3 give each beat its
own port instead, so a frame whose later beats carry another port leaves over
two ports (R66).

Byte ``i`` of a beat is ``tdata[8i+7:8i]``, and byte 0 is the first byte on
the wire (the first byte of the destination MAC). ``tkeep`` is contiguous
from bit 0 and only a last beat may be partial. A frame is 64 bytes or longer
and ends with its old FCS. Shorter frames are outside this specification.
A frame leaves with the same number of beats, the same ``tkeep`` and
``tlast``, its edits and a new FCS, in the order in which it arrived.

A flow table entry holds the new IPv4 source (``FLOW_DATA0``), the new IPv4
destination (``FLOW_DATA1``), the sequence offset (``FLOW_DATA2``) and the
acknowledgment offset (``FLOW_DATA3``). Addresses and numbers are 32-bit
values with the first byte on the wire as the most significant, so address
10.0.0.1 is written as ``0x0A000001``. The scale is unsigned Q4.20 in ticks
per ns (1.0 is ``0x100000``). ``now`` counts ``clk`` cycles from 0 in the
first cycle after the core reset ends. A tick is therefore 1.25 ns at
800 MHz, where a scale of 0.8 replays at capture speed, and 1 ns in the
1 GHz releases 1.2 and 1.3, where 1.0 does.

What the ports guarantee
========================

Fetch requests follow the calendar rules of the Tahoua-RPE specification,
section Calendar. In particular two descriptors with equal departure are
fetched in arrival order, a descriptor is never fetched before its bucket is
due, and a late descriptor (departure earlier than ``now`` at the scaler's
bucket stage, that is, ``now`` in the fifth cycle after the cycle of its
handshake when the scaler does not stall) is counted and placed in its own
bucket, or in the drain pointer's bucket when its own is behind the pointer.
An insert carries on to one of the next four buckets when its base bucket is
full, or closed to it, and when its base is the drain pointer's bucket in the
cycle that ends that bucket or while the pointer lags (Tahoua-RPE
specification, section Calendar, Inserts, carry and redirect). Frames are
edited as given in the edit decision of the same specification, section
Rewriter.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure, without contention
     - Bound
   * - Bucket due to ``fetch_valid`` of its first slot
     - 6 cycles at most
   * - ``pkt_in`` beat accepted to the same beat on ``pkt_out``
     - 12 cycles at most
   * - Descriptors accepted and fetch requests sent
     - 4 of each every 5 cycles, sustained while no bucket receives more
       than four descriptors (for departures at that rate, bucket widths of
       up to four ticks)
   * - Beats
     - 1 a cycle, sustained

Without contention means that since the calendar was last empty
``fetch_ready`` has stayed high and no more slots have come due than the
fetch port sends, one a cycle. A spell of ``fetch_ready`` low, or a burst
of buckets that hold more slots than that, can leave the drain pointer some
buckets behind ``now`` at a width of one tick. In release 1.0 the first
bound then grows by that lag until the calendar empties and the pointer
jumps to ``now``. From release 1.1 the pointer also passes an empty bucket
in the cycle in which it leaves the one before, once that bucket has ended
(Tahoua-RPE specification, section Calendar, Skip of an empty bucket). The
lag then shrinks by one bucket in each such cycle. The first bound holds
again for every bucket that comes due once the pointer has caught up and
the slots claimed before have left the fetch queue. Descriptors bound for a
bucket that the pointer passes this way are placed like those that the
pointer overtakes on their way in, in the drain pointer's bucket or carried
past it. They are not flagged late.

For the beat figure, without contention means that ``pkt_out_tready`` has
stayed high since the rewriter last held no beat. A beat that is not the
last of its frame is counted from the later of its own acceptance and that
of the next beat of its frame, because the rewriter holds it until that beat
has arrived.

Registers
=========

Addresses are byte addresses of 32-bit registers. Unused bits read 0 and
ignore writes. Staged registers reset with the control reset, and counters
and ``now`` with the core reset.

.. list-table::
   :header-rows: 1
   :widths: 14 20 8 13 45

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - ``ID``
     - RO
     - 0x52504501
     - Block identifier
   * - 0x004
     - ``STATUS``
     - RO
     - live
     - [0] core in reset, [1] width change pending, [2] flow table write
       pending
   * - 0x008
     - ``CONFIG_COMMIT``
     - WO
     -
     - Writing 1 to bit 0 commits origins, scales, bases and bucket width
   * - 0x00C
     - ``FLOW_COMMIT``
     - WO
     -
     - Writing 1 to bit 0 commits ``FLOW_INDEX`` and ``FLOW_DATA0`` to 3
   * - 0x010
     - ``BUCKET_LOG2``
     - RW
     - 0
     - [3:0] log2 of the bucket width in ticks
   * - 0x020
     - ``FLOW_INDEX``
     - RW
     - 0
     - [8:0] flow to write
   * - 0x024
     - ``FLOW_DATA0``
     - RW
     - 0
     - New IPv4 source
   * - 0x028
     - ``FLOW_DATA1``
     - RW
     - 0
     - New IPv4 destination
   * - 0x02C
     - ``FLOW_DATA2``
     - RW
     - 0
     - Sequence offset
   * - 0x030
     - ``FLOW_DATA3``
     - RW
     - 0
     - Acknowledgment offset
   * - 0x040
     - ``COUNT_LATE``
     - RO
     - 0
     - Descriptors sent to the calendar as late
   * - 0x044
     - ``COUNT_STALL``
     - RO
     - 0
     - Cycles in which an insert waited in the loop because its five buckets
       were full or closed
   * - 0x048
     - ``COUNT_UNCHANGED``
     - RO
     - 0
     - Frames passed unchanged, once per frame
   * - 0x04C
     - ``COUNT_DROP``
     - RO
     - 0
     - ``pkt_in`` beats dropped after a core reset
   * - 0x050
     - ``NOW_LO``
     - RO
     - 0
     - ``now[31:0]``, and the read copies ``now[63:32]`` into the snapshot
   * - 0x054
     - ``NOW_HI``
     - RO
     - 0
     - Snapshot of ``now[63:32]`` from the last ``NOW_LO`` read
   * - 0x100 + 0x20 p
     - ``ORIGIN_LO`` (p)
     - RW
     - 0
     - ``origin[31:0]`` in ns, port p from 0 to 3
   * - 0x104 + 0x20 p
     - ``ORIGIN_HI`` (p)
     - RW
     - 0
     - [7:0] ``origin[39:32]``
   * - 0x108 + 0x20 p
     - ``SCALE`` (p)
     - RW
     - 0
     - [23:0] scale, Q4.20
   * - 0x10C + 0x20 p
     - ``BASE_LO`` (p)
     - RW
     - 0
     - ``base[31:0]`` in ticks
   * - 0x110 + 0x20 p
     - ``BASE_HI`` (p)
     - RW
     - 0
     - ``base[63:32]``

Counters are 32 bits wide and wrap. Reads of RW registers return the staged
value, which is not always the value the core uses (see Resets below).

Write address and write data may arrive in either order. One write and one
read can be in flight at a time, and a further request waits for its ready
until the response before it has been taken. ``cfg_wstrb`` selects the bytes
written in RW registers. A commit register commits on any write with
``cfg_wstrb[0]`` and ``cfg_wdata[0]`` set, and its write response is sent
only once the core has copied the staged values. A write to an RO register is
ignored and a read of a WO register returns 0, both with OKAY (``2'b00``). An
address outside the map, or one that is not a multiple of 4, returns SLVERR
(``2'b10``), with read data 0, and a write there is ignored.

When requests meet
==================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Insert and claim of one bucket in one cycle
     - The insert sees a count of 0 and takes slot 0. The claim takes the
       slots stored before it.
   * - Insert write and claim read on one SRAM in one cycle
     - The read goes first. The write waits in that SRAM's write buffer and
       is written in order when the port is free.
   * - Claim read of an address held in a write buffer
     - The slot is served from the buffer without an SRAM access, and the
       entry is dropped.
   * - Inserts that would fill a write buffer, or five full or closed buckets
     - Intake stalls (``desc_ready`` low). Nothing is lost.
   * - Flow table write and a frame's context read of the same flow or the
       same SRAM pair
     - A frame whose read comes before the write cycle sees the old entry,
       and one after it sees the new one, never a mix of halves. The write
       waits for a cycle without a read of that pair. After 16 cycles of
       waiting it is forced and the head takes no beat in that cycle.
   * - Flow commit while a table write is pending
     - The commit waits (``STATUS[2]`` high), and its response follows once
       the earlier write is done and the new entry has been copied.
   * - Configuration commit during traffic
     - Origins, scales and bases apply from the copy on. A descriptor takes
       all three for its port, old or new, in the cycle it leaves the intake
       register. A bucket width that differs from the one in use is pending
       (``STATUS[1]`` high) and intake is held (``desc_ready`` low) until
       the scaler and the calendar are empty. The width then applies, the
       drain pointer becomes ``now >> BUCKET_LOG2`` and intake resumes. A
       commit that leaves the width as it is holds nothing.
   * - Configuration commit while a width change is pending
     - The commit is copied at once. If its width differs from the one in
       use it becomes the pending one, intake stays held until the scaler and
       the calendar are empty, and that width then applies. If it equals the
       width in use, the pending change is dropped and intake resumes. This
       holds also when the commit is copied in the very cycle in which the
       scaler and calendar become empty: the commit goes first, and a width
       that still differs applies one cycle later. Releases 1.0 to 1.3 apply
       the old pending width in that cycle, so a commit back to the width in
       use leaves the old pending width in use with nothing pending (R65).
   * - Any commit while the core is in reset
     - The commit waits, and it is copied once the core reset ends.
   * - AXI4-Lite read and write at the same time
     - They are independent and their order is free. A read of a register
       being written returns the old or the new value.
   * - ``NOW_LO`` then ``NOW_HI``
     - Together they give one 64-bit value of ``now``. Another ``NOW_LO``
       read in between replaces the snapshot.

Resets
======

Each reset input must be low for at least four ``clk`` cycles, and
``ctrl_clk_sync`` must have been high in at least one cycle before either
reset ends. Each reset input passes through a two-flop synchronizer, and the
control reset is then stretched by eight ``clk`` cycles. The registers that
drive the ready and valid outputs take the reset one cycle before the logic
behind them, one ``clk_ctrl`` cycle for the ``cfg`` outputs, so no port
takes a transfer at an edge at which the logic behind it resets. A transfer
at the last edge before that is taken and then dropped with the rest in
flight.

The table counts ``clk`` edges from edge 1, the first edge that samples the
reset pin low, or high when the reset ends. ``clk_ctrl`` rises at every
other ``clk`` edge, so its edges are given as the two that can hold them.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Edge
     - ``rst_n``
     - ``ctrl_rst_n``
   * - Ready and valid outputs low
     - from edge 3
     - from the ``clk_ctrl`` edge at edge 4 or 5
   * - Logic resets
     - at edge 4 and every later edge while the reset holds
     - at the next ``clk_ctrl`` edge (edge 6 or 7) and every later one
   * - After the reset ends
     - The core runs from edge 4. ``now`` is 0 in the cycle that ends at
       edge 4 and ``n`` in the one that ends at edge ``4 + n``. The
       outputs can rise at edge 4, so the first transfer is at edge 5.
     - The stretched reset ends at edge 10. The register block runs from
       the second ``clk_ctrl`` edge after it (edge 13 or 14), and the
       outputs can rise at that edge.

In the reset during which ``ctrl_clk_sync`` is first seen high, the
``ctrl_rst_n`` column can be up to one ``clk_ctrl`` cycle later, because
the divider's first load can delay a rise by two edges.

A zero-delay simulation sees the control reset one ``clk_ctrl`` edge early
when ``clk_ctrl`` rises at edge 3 (and at edge 10 when it ends), because
the path from the stretch register is timed as one ``clk`` cycle. The
outputs and the register block then move together, so the order above
holds in both. Releases 1.0 to 1.4 clear the outputs at the same edge at
which the logic behind them first resets (edge 3 for ``rst_n``), so a
transfer in the cycle before it is taken and lost without trace (R67), and
their core runs from edge 3 and their register block from the first
``clk_ctrl`` edge after edge 10.

.. list-table::
   :header-rows: 1
   :widths: 14 30 30 26

   * - Reset
     - During
     - After
     - Kept
   * - ``rst_n`` alone
     - ``desc_ready``, ``fetch_valid``, ``pkt_in_tready`` and
       ``pkt_out_tvalid`` are low. Frames and descriptors in flight are
       dropped. The registers answer, ``STATUS[0]`` is high and commits wait.
     - ``now`` starts at 0, counters at 0. The core's origins, scales, bases
       and width are 0 until the next ``CONFIG_COMMIT`` copied after the
       reset ends, even if the response of an earlier one arrives during the
       reset. Beats are dropped and counted in ``COUNT_DROP`` until one with
       ``pkt_in_tuser[11]`` high. A flow table write that was still pending
       is lost.
     - Staged registers, flow table contents, ``clk_ctrl`` phase
   * - ``ctrl_rst_n`` alone
     - Every ``cfg`` ready and valid output is low. A transfer in progress
       is abandoned.
     - Staged registers and the ``NOW_HI`` snapshot read 0, while the core
       keeps the configuration it had.
     - All core state, the configuration copies, counters, a pending flow
       table write, ``clk_ctrl`` phase
   * - both
     - Both of the above
     - Both of the above, so staged and core configuration are 0
     - Flow table contents, ``clk_ctrl`` phase

Note that the flow table is not cleared by any reset, and its contents are
unknown after power-up until each entry is written.

A commit whose write response has been sent always takes effect, even if a
control reset follows at once. A commit cut by a control reset before its
response takes effect only if the core had already copied it, and the master
gets no response in either case. When the control reset drops the commit
request, the core drops its acknowledgment and the handshake is idle again
once the reset ends.
