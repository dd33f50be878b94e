========================
Tahoua-RPE design review
========================

The architecture was reviewed before design work by reviewers who had no
part in it and were given only the statement of work and the architecture
itself. They tried to break it by working concrete cases through it step by
step: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans and the design's own
hazards. They recomputed its budgets and reported only faults that they
could show with a failing case. R1 to R16 came from that review and R17 to
R22 from a second reading after the first fixes. R23 was found by the
testbench on the implementation, whose drain rule gained the jump described
in the specification. A reviewer who had no part in that change then got the
calendar section, the interface specification and the statement of work, and
tried to break the jump for about ten minutes. R24 to R31 came from that
review and from the bench cases written for it, which run as parts of
``late`` because sign-off allows twelve bench runs. A second reviewer then
read the calendar, memories, clocks and test sections with the interface and
the statement of work, and tried for about ten minutes to break R24 and the
SRAM clock gates added for power, which gave R32 to R36. R37 came from
running every bench run in the four-state simulator as well, after a
reset run failed there. For release 1.1 the drain pointer gained the
skip of an empty bucket, which closes R32. A third reviewer who had no part
in it got the calendar section, the interface specification and the
statement of work, and tried for about ten minutes to break the skip, which
gave R39 to R46. The bench cases for the skip run as a part of ``late``, and
the RTL, bench and model of 1.1 are patches on those of 1.0. For release
1.2, the 1 GHz grade, a fourth reviewer who had no part in it got the
grade's section of the specification, its constraints, settings and limits
and the statement of work, and tried for about ten minutes to break the
plan, which gave R47 to R52. For release 1.3, the low-power base, a fifth
reviewer who had no part in it got the release's section of the
specification and the statement of work, and tried for about ten minutes to
break the clock gates with concrete cases, which gave R53 to R64. The cases
that held were an insert whose window straddles two groups, a claim and an
insert in one cycle, inserts back to back, the window's wrap at bucket 511,
the enables' timing at SS, hold at FF, scan shift and capture through gated
registers, and a reset in mid-frame. Before release 1.4, one reader went
through the statement of work, the interface specification, this table and
every RTL file of 1.3, simulated ``rpe_core_config`` alone and ran the
rewriter with 1,200 random frames against a model of the specification,
which gave R65 and R66. Both are defects of the 1.1 function that 1.2 and
1.3 carry, and 1.4 fixes them on the 1.3 layout by rewiring spare cells.
R67 and R68 were found after release 1.4, by reading the reset logic of
every handshake register and the power settings of the sign-off
configurations against the statement of work. Release 1.5 answers both.
Every fix below is part of
the Tahoua-RPE specification, and each finding is covered by a testbench run
(``+test=NAME``) or a flow run. Later changes to the architecture get the
same review.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 35 14

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Width 4, a late descriptor checked at ``now = 4k+3`` gets bucket k,
       the drain pointer moves to k+1 and the insert waits 2,048 ticks for
       the ring to come round
     - serious
     - Inserts behind the drain pointer go to its bucket, and the pointer
       leaves a bucket only when ``now`` has passed its end and its last
       claim saw no insert
     - ``late``
   * - R2
     - Width 8, bucket k full, A and B tie at ``8k+5``. A carries to k+1,
       k is claimed, and B lands in k and leaves first
     - serious
     - A closed bit on every bucket an insert passes over, cleared when the
       drain pointer leaves it
     - ``loop``
   * - R3
     - Width 1, three inserts to one SRAM while claims hold its port. A
       one-entry buffer loses the third write
     - serious
     - Write buffers, claim reads served from the buffer, inserts held
       before the loop (sized in R17)
     - ``buffers``
   * - R4
     - The output stalls while the flow table data is on the SRAM output.
       The gated register misses it and the frame is edited with X or the
       next frame's entry
     - serious
     - An ungated register captures read data in the cycle after every read
     - ``frames``
   * - R5
     - A 64-byte frame is followed by one whose second beat comes 20 cycles
       late. With one enable for the rewriter the first frame takes about
       31 cycles
     - serious
     - Separate head, later stages advance with valid bits and bubbles
     - ``frames``
   * - R6
     - Both resets fall together, the reset divider stops ``clk_ctrl``, and
       the control outputs keep old or unknown values
     - serious
     - Divider never reset, phase from ``ctrl_clk_sync``, control reset
       stretched over four ``clk_ctrl`` edges
     - ``resets``
   * - R7
     - Reset release in either of two adjacent cycles gives either
       ``clk_ctrl`` phase, and a master on the other phase has no time left
       at the boundary
     - serious
     - ``ctrl_clk_sync`` loads the divider
     - ``phase``
   * - R8
     - Core reset after beat 5 of a 24-beat frame. Beats 6 to 23 leave as a
       new frame with a good FCS
     - serious
     - First-beat mark in ``pkt_in_tuser[11]``, beats dropped and counted
       until one comes, MAC receive side reset with ``rst_n``
     - ``resets``
   * - R9
     - Four late descriptors in four core cycles raise a counter on
       ``clk_ctrl`` by two
     - serious
     - Counters on ``clk`` beside their sources, read with a snapshot
     - ``regs``
   * - R10
     - A commit to flow 300 waits 16 cycles, a control reset clears the
       staging, and the write puts zeros into flow 0
     - serious
     - The core copies index and entry before the write response
     - ``flowtable``
   * - R11
     - Width changed from 4 to 8 at ``now = 40,000`` with slots stored. Old
       slots fall behind the drain pointer and a later descriptor leaves
       first
     - serious
     - A width change waits for an empty scaler and calendar, with intake
       held
     - ``width``
   * - R12
     - ``fetch_ready`` low for 2,100 cycles leaves the drain 525 buckets
       behind. A late descriptor placed at ``now`` overtakes earlier ones,
       and a lag of 508 to 511 wraps the carry
     - serious
     - Absolute bucket numbers, redirect to the drain pointer, horizon
       counted from it
     - ``late``
   * - R13
     - The beat accepted just before a forced flow table write reads the
       table in the write's cycle
     - minor
     - The context-read stage stalls through its own enable
     - ``flowtable``
   * - R14
     - A timestamp of ``origin - 1`` taken as unsigned is 1.1e12 ns ahead
       and holds intake for about 18 minutes
     - minor
     - Signed 41-bit difference, negative is late
     - ``late``
   * - R15
     - The loop needs about 8,000 cells, the calendar 16,000 and the 888
       SRAM inputs about 4,400 hold buffers, near 59,000 in all
     - minor
     - Budgets revised, window set from the first count, channels sized
       for registers and hold buffers
     - First synthesis and placement count
   * - R16
     - Two stacked 42 um flow table macros are 84 um tall and do not fit in
       the upper half of the core
     - minor
     - The group spans y 40 to 126 um on the east edge
     - First floorplan
   * - R17
     - The registered hold flag stops inserts only before the loop. The two
       inserts past it still write to a buffer that holds two, and a
       two-entry buffer overflows
     - serious
     - Four entries per buffer, with the hold at two
     - ``buffers``
   * - R18
     - An FCS split over two beats (a 129-byte frame) is wrong when the
       last beat arrives late, because the beat before it has already left
     - serious
     - A non-last beat leaves the head only with the next beat's ``tlast``
       and ``tkeep``
     - ``frames``
   * - R19
     - The current bucket is passed over, then claimed empty. Late
       descriptors still treat it as full and stall intake until the drain
       pointer moves on
     - serious
     - A second closed bit (``closed_behind``), which late inserts use
     - ``late``
   * - R20
     - A commit in mid-traffic gives a descriptor the new origin with the
       old base, and intake is held for about 1e9 ticks
     - serious
     - Origin, scale and base sampled together for each descriptor
     - ``width``
   * - R21
     - The payload of a non-first IPv4 fragment is edited as if it were a
       TCP header
     - serious
     - Fragments get only their addresses and IPv4 header checksum edited
     - ``rewrite``
   * - R22
     - No mode times the scan capture cycle, so its hold is never checked
     - minor
     - The shift mode's constraints leave ``scan_en`` free
     - Sign-off timing in shift mode
   * - R23
     - Width 1, steady traffic with descriptors a few ticks late. The drain
       pointer moves at most one bucket a cycle, so every cycle spent on a
       late insert leaves it further behind ``now``, and such descriptors
       wait up to 75 cycles after 400 of them
     - minor
     - The pointer jumps to the bucket of ``now`` when the calendar is empty.
       Under steady traffic the lag is now kept from growing by R24
     - ``late`` with its ``drain_lag`` part
   * - R24
     - Width 1, 4 descriptors every 5 cycles departing at ``now + 64`` with
       1% late by 1 to 8 ticks. Each late insert that lands in the drain
       bucket as it ends, and each cycle in which a few two-slot buckets
       leave the fetch queue without room for four, holds the pointer a
       cycle, and the lag stays until the calendar empties. 2,396 of 2,472
       buckets missed the 6-cycle bound, worst 24. A width change from 8
       to 1 ticks did the same with the descriptor held at intake
     - serious
     - An insert passes over the drain bucket in the cycle that ends it,
       and a claim needs room only for the slots that it reads. Worst 6
       cycles, none over
     - ``late``, parts ``drain_lag`` and ``drain_width``
   * - R25
     - Width 1, pointer 10 behind. The calendar empties with a late
       descriptor X already compared against the old pointer. The jump
       moves the pointer past X's bucket, X lands on a ring entry 507
       buckets ahead and its tie partner Y leaves first
     - serious if built so
     - No change: the jump waits until nothing is between the bucket stage
       and the loop register and every count is zero. The specification
       now says so
     - ``late``, part ``drain_jump`` (52 late pairs swept from 4 cycles before to 4 after
       the jump)
   * - R26
     - The move rule named only necessary conditions, so an insert into
       ``d`` in its last tick, or a full fetch queue, could leave a slot
       behind the pointer for 512 buckets
     - minor
     - No change: the pointer leaves a bucket only when it ends the cycle
       empty. The specification now states the full rule
     - ``late``, part ``drain_edge`` (144 cases at widths 1 and 8, with and without a
       claim, with ``fetch_ready`` low)
   * - R27
     - A width change applied while an insert is in the stage before the
       loop would place it with bucket numbers of the old width
     - minor
     - No change: the calendar's empty flag covers that stage and the loop
       register. The specification now names them
     - ``late``, part ``drain_width``
   * - R28
     - The jump and a pending width change can both become due when the
       calendar empties, and their order was not stated
     - minor
     - No change: a jump before the change uses the old width, and the
       change sets the pointer with the new width in the cycle that it
       applies
     - ``late``, part ``drain_width`` (worst 6 cycles with the pointer behind)
   * - R29
     - Nothing in the calendar section bounds how far ahead an insert may
       go, so an insert 600 buckets ahead would alias onto a due bucket
     - minor
     - No change: the horizon rule of the scaler section holds an insert
       whose base bucket is 508 or more ahead of the pointer
     - ``late``, part ``drain_horizon``
   * - R30
     - The interface did not define a late descriptor, nor say that an
       insert can carry past a full or closed bucket
     - minor
     - The interface now gives both
     - ``late`` with its ``drain_edge`` part
   * - R31
     - At width 1 a jump loads the bucket of ``now`` in the cycle of the
       decision, so the pointer starts one bucket behind and the next bucket
       takes 6 cycles instead of 5
     - note
     - No change, because the bound is 6
     - ``late``, part ``drain_lag`` (25 of 2,472 buckets at 6)
   * - R32
     - Width 1, fetch_ready high, buckets 100 to 102 with three slots each
       while later traffic keeps the calendar from emptying. The claim of
       102 waits two cycles for queue room, and that lag stays, so a single
       slot due 100 cycles later takes about 9 cycles
     - minor
     - Open in release 1.0, where the interface counts the burst as
       contention until the calendar empties. Closed in 1.1 by the skip of
       an empty bucket (specification, section Calendar). The bench case
       takes 8 cycles on the 1.0 RTL and 5 on 1.1
     - ``late``, part ``drain_skip``: a burst of three buckets of three
       slots and a spell of ``fetch_ready`` low, each followed by probes
       100 ticks or more later. Worst due to fetch 8 and 44 cycles on
       1.0, 5 on 1.1 in both simulators
   * - R33
     - The interface said that any insert carries past a closed bucket,
       while the specification lets a redirected insert use a bucket that
       is only ``closed``, and the interface left out R24 while the pointer
       lags
     - serious in a testbench written from the interface
     - The interface now refers to the specification's rule and names the
       lag case
     - ``late`` with its ``drain_edge`` part
   * - R34
     - The room flags' timing, the order of R24's closed-bit set against
       the clear when the pointer leaves, and a stall caused by R24 were not
       stated
     - minor
     - No change in the RTL, which counts the claim and pop of the cycle
       before, lets the clear win and counts an R24 stall. The
       specification now says so
     - ``late``, part ``drain_edge``, ``queue_room`` and ``buffer_room`` assertions in every
       bench run
   * - R35
     - With ``scan_en`` opening the SRAM clock gates, the macros take random
       accesses on every shift edge and lose their contents
     - note
     - No change, because the macros' free-running clock did the same. The
       specification now says that the SRAMs must be written again after a
       scan shift
     - Scan shift check (chains only)
   * - R36
     - The SRAM clock gates were justified with one enable in ten cycles,
       half the rate at the sustained peak
     - note
     - The specification gives both rates next to the power figure
     - Sign-off power on the workload run
   * - R37
     - Width 0 to 1, a descriptor handed from the scaler to the calendar in
       cycle t. In t+1 the scaler is empty and the calendar's empty flag
       still shows cycle t, so the width applies with the descriptor in the
       stage before the loop. It lands in the ring entry of its old-width
       bucket, the pointer restarts at ``now >> 1``, and it departs about
       500 cycles after its bound, behind the two descriptors that followed
       it
     - serious
     - The empty flag also needs no insert on the way in (``ins_valid``
       low), so the width waits until the descriptor has been fetched. The
       bench simulator hid the case, because it takes register writes one
       ``clk_ctrl`` edge late and its commits never landed in the hand-over
       cycle
     - ``width``, with a departure held 700 ticks ahead by the horizon
       while the commit lands. Every bench run also runs in the four-state
       simulator (``make sim-four-state``)
   * - R38
     - Core reset mid-frame in ``resets``. The core takes up to four more
       beats after the bench picks an open frame, enough to finish any
       frame that the traffic sends, so beats were dropped only when the
       next frame happened to be part-way through. In the four-state
       simulator none was, and the run failed its drop check
     - minor, in the testbench
     - The packet source holds the rest of the open frame until the core
       reset is over. A core that never drops now fails the run in both
       simulators
     - ``resets``
   * - R39
     - An insert in the stage before the loop whose selects were made for
       ``d`` and ``d + 1`` meets a skip to ``d + 2``. It would be placed in
       ``d + 1``, which the pointer has passed, and wait a turn of the ring
     - text only
     - The specification described one-hot selects of ``d`` and ``d + 1``
       made ahead of the loop, which the RTL never had. Intake entries and
       the loop register keep an offset from the pointer, which a skip
       lowers by two, and the drain select is a ring that turns by two. The
       text now says so
     - ``late``, part ``drain_skip`` with late descriptors while the pointer
       catches up. The fault with intake offsets stepped by one on a skip
       is caught (``tests/cases/drain_skip``)
   * - R40
     - After a burst the pointer catches up while seven slots still wait in
       the fetch queue. The next bucket is claimed when due, but its slot
       leaves about 8 cycles later, so "the bound holds again once the
       pointer has caught up" was false
     - serious in the interface text
     - The interface and the specification now say that the bound holds
       again once the pointer has caught up and the queue has drained
     - No directed case. The ``drain_skip`` probes come 100 ticks after
       the lag, when the queue has drained
   * - R41
     - Condition 2 holds at a lag of one on a bucket's last tick, while the
       interface spoke of a lag of two buckets or more
     - text only
     - The lag is defined once, and condition 2 says that a lag of one
       counts on a bucket's last tick, which at a width of one tick is
       every tick
     - ``late``. The fault that skips without any lag is caught
       (``tests/cases/drain_skip``)
   * - R42
     - At a width of one tick a jump or a width change leaves the pointer
       one bucket behind (R31), so a skip follows without contention,
       against "1.1 behaves exactly as 1.0 without contention"
     - minor
     - The specification names this as the one difference. The first skip
       removes the lag, so width 1 and width changes in ``late`` now take 5
       cycles at worst where 1.0 took 6. Buckets due before that skip still
       take 6 cycles (25 of 2,472 in part ``drain_lag``, as in 1.0)
     - ``late``, parts ``drain_lag`` and ``width``
   * - R43
     - Is a descriptor redirected because the pointer skipped its bucket
       flagged late (bit 56, ``COUNT_LATE``)?
     - text only
     - No. The late flag is set at the scaler's bucket stage only, as for
       R1. The interface and the specification now say so
     - ``late``, part ``drain_skip``: the bench's late-flag check and its
       cross-check of ``COUNT_LATE``
   * - R44
     - "Redirected to ``d + 2``" left out R24. While the pointer still lags
       the redirect is carried past ``d + 2``, behind a descriptor already
       in ``d + 3``
     - text only
     - The text now says that the redirect goes to the drain pointer's
       bucket or is carried past it under R24
     - ``late``, part ``drain_skip``, whose scoreboard checks arrival order
       for equal and earlier buckets on every fetch
   * - R45
     - The worked example did not add up: an empty queue takes the first
       two claims at once, and "about 9 cycles" needs a lag of four
     - text only
     - The example now gives the bench's figures (8 cycles on 1.0, 5 on
       1.1) and names the run that makes them
     - ``late``, ``FIGURE lag_due_to_fetch_cycles``
   * - R46
     - Condition 4 and the count of ``d + 1`` add to the occupancy loop's
       path, and the reviewer suggested clearing both buckets' closed bits
       on a skip as a second guard
     - minor
     - The path was judged on the ECO layout (run records r15 and r16).
       The closed bits are not cleared, because an empty bucket other than
       the drain bucket cannot have one, and 1,024 more gates would only
       guard the invariant. The RTL asserts it instead (``skip_open``)
     - ``skip_open`` assertion in every bench run; the fault that skips an
       occupied bucket is caught (``tests/cases/drain_skip``)
   * - R47
     - The grade's tick is 1 ns, since ``now`` counts ``clk`` cycles, so
       scales and bases written for 800 MHz replay 25% fast (a scale of
       0.8 for capture speed), and the widest bucket shrinks from 41 us to
       32.8 us
     - serious for software
     - The specification (The 1 GHz grade), the interface specification
       and the integration notes say that a tick is 1 ns in the grade and
       that a scale of 1.0 (``0x100000``) replays at capture speed there
     - Bench runs at 1 ns (run r17), whose model counts in ticks, so they
       cannot see this. No run checks departures in ns
   * - R48
     - The SLVT tree takes about 40 ps off the insertion delay at SS but
       only about 15 ps at FF (``clk`` mean 320.0 to 279.6 ps at SS, 202.4
       to 187.0 ps at FF), so a chip balanced to the 800 MHz block loses
       input budget at SS and output hold at FF
     - medium
     - The integration notes give the grade's own insertion tables and say
       that the chip must balance to them. An LVT tree was not kept,
       because it left 1 to 1.5 ps under the 350 ps limit
     - ``make grade-clock-tree`` in both modes at SS, TT and FF (run r17)
   * - R49
     - The grade's scan chains are stitched anew: chain 4 holds 1,140 true
       flops and chain 5 1,141 inverted ones, the other way round from
       1.1, and the flop order differs everywhere
     - minor
     - The integration notes say that patterns must be made again from the
       1.2 netlist and chain file. Ports and the limit of 1,500 are kept
     - ``make check-scan`` on the grade, 16 chains (run r17)
   * - R50
     - The grade's text cited run r17 before its record existed, gave 930
       tree buffers where the clock check counts 1,007 tree cells, and gave
       only the estimate of about 70 mW and 2.0% for the drop
     - text only
     - The record of run r17 lands with the grade. The text now gives the
       927 SLVT clock buffers (the check's 1,007 counts every cell of the
       tree, clock gates included), and the measured 68.1 mW with 1.81% and 1.76% of drop.
       The 11.9% SLVT that the reviewer read came from the first, balanced
       synthesis; the speed synthesis holds 12.5%
     - the record of run r17
   * - R51
     - The 400 ps budget of ``ctrl_clk_sync`` and the 1,000 ps bound on
       the reset pins are held only by the grade's constraints, since no
       locked limit names them, so an easier copy of the constraints could
       pass
     - minor
     - The grade's sign-off configuration names ``ctrl_clk_sync`` at
       400 ps, so sign-off's constraint check holds the constraints to it.
       The reset bound stays in the constraints alone, as at 800 MHz: the
       locked limits cannot be changed here
     - ``sdc`` check of the grade's sign-off (run r17)
   * - R52
     - The integration notes, the interface specification and the rebank
       note gave only the 800 MHz figures: 500 ps for ``ctrl_clk_sync``, a
       400 MHz AXI4-Lite master, 1,250 ps budgets and the 1.0 and 1.1
       slack
     - text only
     - Each now has the grade: budgets at 0.8 of the 800 MHz ones, the
       500 MHz phase of ``ctrl_clk_sync``, insertion tables, and the SRAM
       read slack at 1 GHz (512 to 594 ps)
     - ``make grade-macro-paths``, ``make grade-views`` (run r17)
   * - R53
     - A redirected insert into a full drain bucket near the end of its
       group carries into the next group, whose gate would stay closed if
       the enable took the window from ``own_select_q``
     - serious
     - The group enable takes the window's base from ``drain_select_q``
       when the insert is redirected, and from ``own_select_q`` otherwise,
       over the base buckets from four before the group to its last one
     - ``make lp-equivalence``, bench runs ``late`` and ``loop`` on the 1.3
       sources (run r20)
   * - R54
     - The plan named inserts and claims as the writes of the loop state,
       but a leave clears closed bits too, and a skip moves the pointer past
       a bucket
     - minor
     - The specification lists every event that writes the loop state and
       the enable term that covers it. A skip writes no state, since the
       skipped bucket is never closed or written (assertion ``skip_open``)
     - ``make lp-equivalence``; ``skip_open`` in every bench run
   * - R55
     - The expected savings could not be recomputed: the number of groups,
       the mean number enabled in a cycle and the cost of the gates and
       their enable logic were not stated, and no reserve was kept
     - serious
     - The specification gives 32 groups of 16 buckets, 1.23 groups clocked
       in a mean cycle on the workload, the 32 gates with their ORs, the
       measured saving of each fix and the next cuts held in reserve
     - ``make register-activity`` on the 1.2 and 1.3 sources,
       ``make power-breakdown`` (runs r19, r20)
   * - R56
     - ``g_bank.read_data_q`` (512 bits, 0.62 mW) loads in every cycle but
       is read only after an SRAM read or a write buffer hit, so a gate on
       "accessed in the last cycle" would save about 0.5 mW
     - minor
     - Not taken: the register's value in idle cycles would change, so it
       would differ from 1.1's and need an argument about the SRAM's
       output in place of a register comparison. Listed as the next cut
     - none; the figure is from run r20
   * - R57
     - The plan did not say what the 2.5 mW of each SRAM covers, so 62.5 mW
       could be read with or without the SRAMs' Liberty power
     - text only
     - The specification says that sign-off adds the 2.5 mW on top of each
       SRAM's Liberty power, and that 1.2 would read 63.8 mW without the
       Liberty part
     - the power check of sign-off (runs r19, r20)
   * - R58
     - Launch and capture registers of a loop path under different group
       gates share less of their clock path, so the credit for the common
       path falls and on-chip variation can cost setup or hold
     - minor
     - Timed as it is: sign-off's slack check at SS, TT and FF in both
       modes
     - the slack check of sign-off (run r20)
   * - R59
     - Each new gate adds a stage to its registers' clock path, which can
       push the loop's insertion delay past 350 ps at SS
     - minor
     - Measured on the layout, not assumed
     - ``make lp-clock-tree`` in both modes at SS, TT and FF (run r20)
   * - R60
     - The proof of the gates is only as strong as its method: a
       one-hot invariant on the selects would need induction, and mutants
       of an OR term of a group enable may survive the locked bench
     - minor
     - The proof is combinational once each gate is read as a load
       enable, since every enable covers the whole window of any select
       value, so no invariant is needed. The mutant check treats OR-term
       mutants as the bench sees them, and the specification lists them as
       a weakness, since the bench of 1.3 cannot be extended
     - ``make lp-equivalence``, the mutants check of sign-off (run r20)
   * - R61
     - The plan's window of five buckets did not say that it wraps at 512,
       how many groups there are, or that every enable is forced in reset
     - text only
     - The specification gives the window modulo 512, the 32 groups and
       the reset term of every enable
     - ``make lp-equivalence``, bench run ``resets`` (run r20)
   * - R62
     - The rewrite window was given as 64 bytes without its origin, so
       the count of beats past it could not be checked
     - text only
     - The specification says that the window is the first 64 bytes of a
       frame, one beat
     - none; the count is from the workload run of the bench
   * - R63
     - The grade's power was given both as 68.1 and as 68.2 mW
     - text only
     - The specification gives 68.12 mW, which rounds to 68.1
     - the power check of sign-off (run r19)
   * - R64
     - The plan said that the staged fields of ``u_regs`` load at a
       commit, but they load on AXI4-Lite writes, and only the copies in
       ``u_core_config`` load at a commit
     - text only
     - The specification and the patch say so, and the staged fields'
       gate opens on a write to a mapped field
     - ``make lp-equivalence``, bench run ``regs`` (run r20)
   * - R65
     - Width commit collision. Width 0 in use, a commit of width 3
       pending with intake held, then a commit of width 0 that the core
       copies in the ``clk`` cycle in which the scaler and calendar first
       become empty (``width_ready``): ``log2_q`` takes 3, the pending flag
       is cleared against the old width and ``pending_log2_q`` takes 0, so
       the block runs with 8-tick buckets, nothing pending and
       ``BUCKET_LOG2`` reading 0
     - moderate
     - ``width_ready`` also needs no commit copy in that cycle. The commit
       is handled first, and a width that still differs applies in the
       next cycle with intake held. In the 1.3 layout this is a spare NOR2
       and NAND2 of scaler cluster 1 (release 1.4)
     - bench run ``width``: the second commit stepped over the cycles
       around the emptying, with STATUS, ``BUCKET_LOG2`` and fetch times
       checked against the model; fails on 1.3 and passes on 1.4 in both
       simulators (``make e14-cases-on-1.3``, run r22)
   * - R66
     - TDEST within a frame. The head stage loads the port field
       ``tuser[10:9]`` on every beat, so a two-beat frame with port 1 then
       port 2 leaves with ``pkt_out_tdest`` 1 then 2, against the
       interface specification, which gives every beat the first beat's
       port
     - low
     - ``h1_port_q`` loads on a frame's first beat only. In the 1.3 layout
       this is one spare AO22 for each bit, from rewriter clusters 27 and
       33 (release 1.4)
     - bench run ``frames``: frames of 2 to 5 beats whose later beats carry
       every other port, back to back, under back-pressure and with gaps;
       fails on 1.3 and passes on 1.4 in both simulators (run r22)
   * - R67
     - Handshake outputs in the first cycle of a reset. ``rst_n`` falls,
       the synchronizer output falls at edge 2, and ``desc_ready``,
       ``pkt_in_tready``, ``fetch_valid`` and ``pkt_out_tvalid``, flops
       reset by it, stay high until edge 3, the edge at which the logic
       behind them resets. A descriptor or beat offered there is taken and
       lost without trace, and a first beat lost this way loses its whole
       frame. The ``cfg`` ready and valid outputs do the same in the
       ``clk_ctrl`` cycle before the register block resets
     - serious
     - The port registers take the reset one cycle before the logic behind
       them: the core's logic from a third synchronizer flop, the register
       block's from a ``clk_ctrl`` flop after the stretched reset. The
       interface specification, section Resets, gives the new cycles
       (release 1.5)
     - bench run ``resets``, case ``reset_ports``: traffic on every port
       with every ready high, each reset alone and both, at both
       ``clk_ctrl`` phases and three lengths, every reset cycle checked;
       fails on 1.4 and passes on 1.5 in both simulators (``make
       r15-cases-on-1.4``)
   * - R68
     - Power judged on an idle workload. The sign-off of 1.3 and 1.4 took
       the power, and the static drop at that power, as the mean over the
       whole workload run, which drains and then sends twelve probes one
       at a time after its 1,000-cycle rate window. The goal of 62.5 mW
       was met there, and the README's four engines in 250 mW rested on it
     - serious
     - ``[power]`` of 1.3, 1.4 and 1.5 takes the rate window (1.5's bench
       prints it, ``make power-windows`` holds the other two to it). A
       release that misses 62.5 mW or 2% there is listed in
       ``signoff/pending`` with its figure
     - the power and drop checks of the sign-off on 1.3 and 1.4 (run r25)
       and the whole sign-off of 1.5
