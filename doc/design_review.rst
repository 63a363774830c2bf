.. ============================================================================
.. design_review.rst : review findings and their coverage
.. ============================================================================

===========================
moguer-huf Design Review
===========================

1 Result
========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, each working concrete cases through it. A second
reading of the plan and the requirements added five cases. Every finding below
was checked against the plan, and the plan was changed as stated. Testbench
runs are named by their ``+test`` argument. The failing case of every finding
that a testbench run covers is also planted as a fault in the top's sign-off
configuration, and the first run named in its row must fail on it.

2 Findings
==========

The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A 60-literal single-stream block raises done in the cycle that its final
       line is handed to the partition's write arbiter; the aligner reads the
       line before it is written and sends the previous block's bytes.
     - Serious
     - The literal bus carries a final-line flag and the stream's error. The
       literal buffer reports a stream complete only after writing that line,
       and blocks finish and gates close only from that report.
     - ``workload`` (final lines queued behind other streams' lines, where
       an early report lets the aligner read first), and ``small`` (1 to 64
       literals under literal-bus contention, random ``lit_ready``), checked
       against the model
   * - 2
     - Back-to-back 16 KiB blocks at one literal a lookup run tree fetch,
       weight decode, table build, decode and drain one after another: 6.8
       literals per cycle.
     - Serious
     - Weights are decoded one block ahead into a staging set, lanes are
       released at completion, the next table is built during the drain, and
       writes are held per line behind the aligner.
     - ``workload`` (``literals_per_kcycle`` at 9,400 or more, which a
       table built only after the drain misses), ``order``
   * - 3
     - At power-up the partition's clock-enable pin register sits behind the
       gate that it controls and can never be set; idle lanes keep random
       state and issue random fetches when first enabled.
     - Serious
     - Pin and gate-enable registers are clocked ahead of their gates, and
       every gate is forced open in reset and for four cycles after it.
     - ``reset_both`` and the other reset runs from random traffic;
       four-state simulation after reset
   * - 4
     - A corrupt header with a regenerated size of 262,143, or a four-stream
       section of 5 literals, makes a lane write past its 128-line segment.
     - Serious
     - Intake rejects out-of-range sizes, short four-stream sections, bad jump
       tables, other block types and an early Treeless block. Lanes clamp
       counts and line indexes.
     - ``reject`` (every rule, N = 5, 6, 16,384 and 16,385)
   * - 5
     - With two lanes, a block that stops early leaves lines in flight, and the
       next block in the slot takes them as its own.
     - Serious
     - Each lane counts outstanding reads, discards late data and is idle only
       at zero.
     - ``backpressure`` (a lane idle with reads out takes the next block and
       the slot hangs), ``errors`` (early stop with many lines to read, then a
       valid block in the same slot; read error mid-stream), and on
       release 1.4's patched RTL ``errors`` on ``eco/cases`` (finding 60)
   * - 6
     - A descriptor offered as ``rst_n`` falls is accepted at the edge that
       clears the queue and never produces a block.
     - Serious
     - Every ready and valid is masked by the first stage of its reset
       pipeline; the Interface Specification names the edge.
     - ``reset_clk`` and the other reset runs (offers in each cycle around
       assertion and release)
   * - 7
     - Every literal bus must reach all four buffer pairs, so about 2,200
       wires cross the middle band's centre line against about 2,170 tracks.
     - Serious
     - Macros A (streams 0 and 2) lie in the west half and macros B (streams 1
       and 3) in the east half, halving the crossing.
     - Global route of the top with no overflow
   * - 8
     - At five lanes the memory channel falls to 4.4 um; at two lanes the bands
       keep about 5 um beside the buffer macros.
     - Serious
     - The arrangement is drawn for three and four lanes; the sizing decision
       chose four.
     - Sizing decision in the Design Specification; placed runs at four lanes
   * - 9
     - Every block takes 256 builder cycles, so sections of N literals are
       bounded at N / 256 literals per cycle.
     - Serious
     - Weights are double-buffered and the bound is stated; a second builder
       is not planned, because the workload is dominated by 16 KiB sections.
     - ``tiny`` (``tiny_literals_per_kcycle`` at 1,050 or more, which a
       slower builder misses), and ``workload``

3 Second reading
================

The five cases of the second reading are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 10
     - A short block passes through a slot while its previous block is still
       being read; the next block's stream 3 writes a line that the short block
       never had and destroys the older block's unread literals.
     - Serious
     - A slot's stream commands are issued only after the aligner has begun
       reading the slot's previous block.
     - ``order`` (``lit_ready`` withheld while the later block could write)
   * - 11
     - A held literal write blocks a partition's shared literal bus, so an older
       block never completes and the in-order output deadlocks.
     - Serious
     - The same start rule: a held write then waits only for ``lit_ready``.
     - ``order``
   * - 12
     - The table entry lacks the first literal's length, so a stream ending on
       a one-literal remainder fails the exact end check, and a corrupt one can
       pass it.
     - Serious
     - Each entry holds the first literal's bit count, used when only one
       literal is still due.
     - ``small`` (trees with longest codes of 2 to 4 bits, one-literal
       remainder)
   * - 13
     - Four-stream sections of 6 or 9 literals give stream 3 no literals, no
       line is written and the block never completes.
     - Serious
     - A zero-literal stream sends one final report without data, and the
       literal buffer counts it complete without a write.
     - ``small`` and ``reject`` (N = 6 and 9)
   * - 14
     - A Treeless block queued behind a Compressed block whose tree later
       fails is decoded from an invalid set and can leave without an error.
     - Serious
     - The current weight set carries a valid flag, cleared by every tree
       error; Treeless blocks on an invalid set are in error.
     - ``errors`` (failed tree, Treeless, good tree, Treeless; each block
       alone sets the ``ERROR`` bits that the model gives)

4 Root clock gating
===================

The change that gates the top's tree at its root (Design Specification,
section 2.3) was reviewed before its RTL was written, by a reviewer who had
no part in it and had only the requirements and the changed sections of the
plan. The reviewer worked a descriptor offered around the gate's closing, a
reset of each domain with the gate closed, scan shift, the last literal beat
while the table builder wakes, late read data, register writes with the gate
closed and the enable's timing through them. The plan was then changed as
the following table states. Finding 25 came from the lockstep check of
section 8, which compares the design with a copy whose gates are all held
open.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 15
     - After a reset ends, ``desc_ready`` rises while the descriptor port
       stage is still in reset, so an offer in the first cycle is taken and
       lost; the AXI4-Lite readies likewise.
     - Serious
     - None needed: ``desc_ready`` is the queue's room register, reset with
       the units and set one edge after the fan-out stage rises, and the
       AXI4-Lite readies are registers of the second ``reg_rst_n`` stage.
       The plan now names these terms.
     - ``reset_clk``, ``reset_reg`` and ``reset_both`` (an access in the
       first cycle after each reset), the gating bench's reset run, the
       lockstep check (offers and register accesses pending as each reset
       ends)
   * - 16
     - ``rst_n`` alone clears the free halt and attribute copies while
       ``CONTROL`` and ``AXI_ATTR`` keep their values, so a descriptor is
       taken while halted, or reads leave with default attributes.
     - Moderate
     - None needed in the RTL: the halt copy reloads every cycle and is set
       on the same edge as the room register, and the attribute copies
       reload every cycle without a reset. The plan said they follow writes
       and now says that they reload every cycle.
     - Lockstep check (``rst_n`` alone while halted and with ``AXI_ATTR``
       programmed), the gating bench's halt and attribute run
   * - 17
     - The core gate closes 4 cycles after reset, before the partitions
       have left reset and while their gates are still held open, so a
       boundary register misses a partition output that changes then.
     - Moderate
     - The core gate is held open for 12 cycles after reset. The scheduler's
       partition enables, a term of the core enable, also stay set through
       that window.
     - Lockstep check (resets of each domain alone and together, idle and in
       traffic, ports compared in every cycle)
   * - 18
     - The argument for the enable terms leaves out the free halt and
       attribute copies, which change on an AXI4-Lite write with the gate
       closed.
     - Moderate
     - No gated register reads the halt copy, and the fetcher loads the
       attribute copies only with an address taken from its queue, which
       its own term covers. The plan now lists both readers.
     - Lockstep check (halts and ``AXI_ATTR`` writes while idle)
   * - 19
     - A tree read in error leaves later lines of the same ID outstanding,
       and the next block's tree takes them.
     - Moderate
     - None needed: the weight decoder waits for every line that it
       requested before it reports, in release 1.0 already. Section 3.2 now
       says so.
     - ``errors`` (read error on a tree line)
   * - 20
     - The taken-offer term starts at the ``desc_valid`` pin with a 430 ps
       input budget and does not have a full cycle.
     - Minor
     - The term enters the last gate of the enable's logic, and the enable
       register stands beside the ``desc_*`` pins. The plan gives the
       term its own budget.
     - Sign-off timing of the top (``desc_valid`` to ``core_en_q``)
   * - 21
     - With every gate at the root, each path between two gate trees pays
       the derate on its whole insertion delay, so hold buffers grow.
     - Minor
     - Only the core gate stands at the root. The unit gates stay inside
       their units below it, so paths between units share the core tree as
       in release 1.0. Paths between free and gated registers still pay it.
     - Clock stage of runs G1 and G3 (hold buffers counted by end point)
   * - 22
     - Whether an error found in the cycles before a reset's first stage
       acts is recorded, and whether ``reg_rst_n`` alone clears ``BLOCKS``
       and ``LITERALS``, is not stated.
     - Minor
     - Section 2.2 now states both.
     - ``reset_reg`` (counters kept across ``reg_rst_n``)
   * - 23
     - The unit gates' enables and reset rows are not stated, and the set
       gate's enable register is clocked below a gate.
     - Minor
     - Unit gates keep the enables of release 1.0 and are now clocked by
       the core gate; the reset table gives their rows (R+3 to R+5).
     - Lockstep check (unit gates held open in the reference copy), the
       testbench's clock checks at the SRAM pins
   * - 24
     - The plan's timing figures come from no run of this release.
     - Minor
     - They are marked as estimates, and section 7.4 gives the figures of
       the layout.
     - Run G3
   * - 25
     - The output aligner's gate of release 1.0 opens in the cycle after
       the slot of a waiting block is done, so the block starts one cycle
       later than with the gate open. Data and order are unchanged.
     - Minor
     - None in release 1.1, whose function stays that of release 1.0.
       Release 1.2 puts the aligner's start term on the gate's enable pin
       beside its register, by ECO on release 1.1's routed top (section 5).
     - Lockstep check of the ECO, with the aligner's gate held open in the
       reference copy too (three seeds); on release 1.1's RTL the same
       check fails at cycle 2,261 of seed 1

The boundary's bus gates were added after the first layouts of the change
showed full-load power 0.2 mW above release 1.0's. A second reviewer, with
the same inputs and no part in the change, reviewed them, with the results
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 26
     - A literal line that the literal buffers hold until a read lets it
       write waits in the gated boundary register, and the next line of
       the same partition overwrites it.
     - Moderate
     - None needed: the boundary register is a one-cycle stage, as in
       release 1.0, whose load enable was already the same valid, and the
       literal buffers take the line in the cycle after it. The plan now
       says that the words are read only in that cycle.
     - Lockstep check (bus gates held open in the reference copy, so its
       bus registers load in every cycle), ``order`` (held writes)
   * - 27
     - The bus gates stay closed through reset, so the bus registers keep
       their power-up or last values, against the reset rules of sections
       2.2 and 2.3.
     - Moderate
     - The registers had no reset in release 1.0 either. Sections 2.2 and
       2.3 now except the bus gates and say that the registers have none.
     - Reset check (no control output unknown after reset, RTL and
       netlists), lockstep check (resets in traffic)
   * - 28
     - The bus gates lower full-load power only, so the idle ratio rises.
     - Minor
     - None: the ratio rose from 1.20% to 1.27% (runs B10 and IP4), far
       below the aim of 7.5%. The plan says that these gates serve
       full-load power.
     - Run IP4
   * - 29
     - The enables have no budget, and the literal-line enable leaves the
       partition through its pin, so hold at the gate may be small.
     - Minor
     - The enables are held to the clock-gate checks of the sign-off
       timing at every corner, with the partition's views.
     - Sign-off timing of the top (clock-gate setup and hold)
   * - 30
     - The argument that a gated register misses only edges at which it
       would not change no longer holds for the bus registers.
     - Minor
     - The plan now states the exception and the rule that replaces it.
     - Lockstep check
   * - 31
     - The read-data valid of each partition is a decode of the read ID, not
       one register, and the shared read valid would open all four gates.
     - Minor
     - None needed: the enable is the decode of the fetcher's valid and ID
       registers, stable through the cycle, so each gate opens for its own
       partition's beats only. The plan now says so.
     - Lockstep check, run IP4 (read-data gates' activity)

5 Aligner start term
====================

Release 1.2 fixes finding 25 by ECO on release 1.1's routed top (Design
Specification, sections 2.3 and 3.6). The changed sections were reviewed
before the patch was written, by a reviewer who had no part in the change
and had only the requirements and those sections. The reviewer worked two
blocks waiting, a slot done while ``lit_ready`` is low, each reset in and
around the cycle in which the slot is done, scan shift and capture with the
gate closed, a stream in error as the slot frees, and a block that starts
behind the previous block's final read. Each of these behaved as with the
gate held open. The findings and the changes that followed are listed in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 32
     - A rejected entry's start sets the stale bit of the slot in its
       entry and pulses the scheduler, so a later block whose slot is
       already done never starts.
     - Moderate
     - None needed in the RTL: a rejected start sets no stale bit and
       gives no start pulse, as in release 1.0. Section 3.6 now says so.
     - ``reject`` and ``order`` (rejected descriptors between accepted
       ones), lockstep check of the ECO (reject phase)
   * - 33
     - Sections 2.3 and 3.6 put the aligner's enable register on
       different clocks.
     - Minor
     - Section 3.6 now puts it on the core gate, as section 2.3 and the
       RTL do.
     - Lockstep check of the ECO (the register clocked as built in both
       copies)
   * - 34
     - The new path into the gate's enable pin has no budget. It starts at
       leaf latency and ends at a gate that is reached earlier, so its
       slack may be small.
     - Minor
     - Section 2.3 now states the path and that the clock-gate checks of
       the sign-off timing hold it without an exception. The ECO builds
       the term from a copy of its own logic beside its registers, apart
       from the start term's other loads.
     - Sign-off timing of the ECO's top (clock-gate setup and hold at the
       aligner's gate)
   * - 35
     - The plan does not show that the core gate is open at the edge that
       the start term lets through.
     - Minor
     - Section 2.3 now gives the argument: ``slot_done`` rises after a
       scheduler term of the core enable, which holds the core gate open
       in the cycle of the start.
     - Lockstep check of the ECO (every gate held open in the reference
       copy, so a start edge lost at the core gate shows at a port)
   * - 36
     - The source of the block's error flag at the start edge is not
       stated, nor whether a stream error after ``slot_done`` still marks
       the block.
     - Minor
     - Section 3.6 now names the scheduler's error bit of the slot and
       states that every stream reports, with its error, before
       ``slot_done`` rises.
     - ``errors``, lockstep check of the ECO (error phases)

6 Area recovery
===============

Release 1.3 lays the top out again for area and hold (Design Specification,
sections 2.3, 3.5, 7.1, 7.5 and 7.6). The changed sections were reviewed
before the release's layout was settled, by a reviewer who had no part in
the change and had only the requirements and those sections. The reviewer
worked every queue full with ``lit_ready`` low, read data at full rate for
all sixteen lanes and the weight decoder, a descriptor offered in every
cycle, a reset of either domain in mid-block and in the cycle of a line's
arrival or of the weight-set load, scan shift and capture with each gate
closed, a stream in error, the hold plan at the fast corner and the spare
gates. The full queues, the descriptor in every cycle, the resets, scan,
the aligner's start term and the sums of the tables held. The stream command's
fields, which the release's layout trials then moved from the boundary's
copies to the scheduler's registers, were reviewed in the same way, by
another reviewer with the requirements and the changed section 2.3
(findings 52 to 55). The findings and the changes that followed are listed
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 37
     - A line now lands in its queue at the edge that ends the cycle of its
       valid at the pins, one edge earlier than in release 1.2, so the
       literal buffer's gate must already be open at that edge. The plan
       does not show it, and a gate that opens one edge late would write a
       stale line.
     - Major
     - Section 3.5 now gives the argument: the literal buffer's enable
       takes the scheduler's partition enables, which are set from before
       a partition's first stream command until its lanes are idle and its
       boundary quiet for four cycles, and a lane sends lines only while it
       holds a stream. A term of the line's own valid, which the first
       RTL of the release added, opened the gate one edge too late to
       matter and was taken out.
     - Lockstep check, seeds 1 to 3 (a stale line changes ``lit_data``);
       ``workload``, ``backpressure``
   * - 38
     - A read data register shared by several partitions holds each word
       for one cycle at every partition's pins, so a partition that took
       the word later than the edge after its valid would take the next
       word.
     - Major
     - None needed in the RTL: each partition registers every input at
       its pin at every edge and uses the read data only from those
       registers with its registered valid. Section 2.3 now states the
       edges.
     - ``workload`` (out-of-order IDs at full rate), lockstep check
   * - 39
     - The plan claimed that a repair aim of 10 ps leaves sign-off and flat
       timing above 0 after sign-off adds 8 ps of uncertainty, which would
       leave -0.3 ps.
     - Major
     - The constraints carry the uncertainty, so the flow's slack already
       counts it, and the aim covers only the difference between the
       flow's extraction, sign-off's and flat timing. Section 7.5 now says
       so, with the measured figures.
     - Sign-off timing (run ST9) and flat timing of layout A12
   * - 40
     - The arrival table of section 7.4 is release 1.0's and contradicts
       the text, so the band's place against the mean cannot be judged.
     - Moderate
     - Section 7.4 now gives release 1.3's arrivals at both corners from
       the hold census.
     - Hold census of the final layout, both corners
   * - 41
     - Letting the north band stand up to 25 ps early helps the read data
       inputs' hold but costs output hold toward ``m_axi_ar*``, input
       setup and hold on the band's paths to the middle band, none of
       which the plan counted.
     - Moderate
     - The change is withdrawn: the band keeps release 1.2's window of
       10 ps. In the trial layouts it stood after the mean anyway and no
       delay buffer was added either way (runs A2 and A3).
     - Port skew and slack of the final layout's sign-off
   * - 42
     - The new one-cycle paths from the partitions' pins into the queue
       entries, and from one bus register to several partitions' pins,
       have no budget.
     - Moderate
     - Section 7.5 now gives their worst setup and hold slack from the
       final layout.
     - Sign-off timing of the final layout
   * - 43
     - The write-ahead pointer's margin rests on two edges that the plan
       does not state, and with four lines held the pointer equals the
       head, so "never reaches the head" is false as written.
     - Moderate
     - Section 3.5 now states the edges: an entry is freed at the edge that
       reads it out, and its credit reaches the partition three registers
       later, so a write never lands on an entry not yet read, and with
       four lines held the partition has no credit.
     - ``backpressure`` (``lit_ready`` low with queues full), lockstep check
   * - 44
     - A stream in error that writes no final line would leave its block
       unfinished, the aligner stopped and the gates open.
     - Moderate
     - None needed: a lane that stops on an error still produces the rest
       of its literal count as undefined data (section 3.3, not among the
       changed sections), so every stream writes its final line and
       returns its credits.
     - ``errors``
   * - 45
     - The set gate's enable is not named at its pin, and read one way the
       decoder's gate opens one edge before the load, so the load would be
       lost with the decoder idle.
     - Moderate
     - Section 2.3 now names ``set_load`` (a register on the core gate's
       branch, ahead of both gates below it) and ``set_load_next``, which
       both enable registers take, so both gates pass the load edge, in
       reset and after it.
     - ``treeless`` and ``workload`` (Treeless blocks rebuilt from the
       current set), lockstep check
   * - 46
     - The unit-area table gains 2,725 cells while 2,650 flip-flops go, and
       the text explains this only with one gate and one pointer.
     - Moderate
     - Section 7.1 now gives the causes: each bit of the current set and of
       each queue entry takes an inverter ahead of its load, because the
       flip-flops have only an inverted output and the new sources are of
       the other polarity.
     - ``make unit-area``
   * - 47
     - The aligner queue's depth is kept without the figure at its own
       depth, so the loss at smaller depths is not shown against the
       release's target.
     - Moderate
     - Section 7.1 now gives all three depths against release 1.2's
       throughput, which the release may not give back.
     - Runs Q4 and Q5, locked bench
   * - 48
     - One read data register for all four partitions makes every word
       change the pins of all four, which the partitions' pin registers
       pay for in power (found when trial A3's power was measured: the
       partitions drew 1.45 mW more under load than in release 1.2).
     - Moderate
     - A register set for each pair of partitions that face each other
       across the band took the partitions back to within 0.12 mW each of
       release 1.2 but cost about 300 um2 (trial A6), a pairing north and
       south failed global routing (A5), and a mask at each partition's
       pins cost area and more load power (A9), so the single register
       stays, and its power is counted in the partitions' sign-off power
       and in the idle-power check's load figure (run record A1).
     - Sign-off power and idle-power check of layout A12
   * - 49
     - The spare groups hold no buffer or delay cell, so a metal-only
       change that needs hold delay cannot be closed; the tie cells' load
       and the bases of the shares are not given; the north band's groups
       would have to stand inside its fence.
     - Moderate
     - Each group now holds a BUFx2 and an HB1 delay cell as well.
       Section 7.6 gives each tie cell's 24 inputs, the bases of the
       shares, and that the north band's groups join its fence. Spare
       flip-flops stay out, for the reason that section 7.6 gives.
     - ``make spare-check`` on the final layout
   * - 50
     - Several figures were wrong: 3,072 for the boundary copies (3,172),
       about 100 command registers a partition (120), the release 1.2
       column of the branch table (release 1.0's counts), three BUFx2 a bit
       (2.5), 56 SRAMs at three lanes (54), and 32,000 against 64,000
       planned cells without their bases.
     - Minor
     - Each figure is corrected in sections 2.3, 7.1 and 7.5.
     - Reading of the corrected sections
   * - 51
     - Sections 2.3 and 7.4 still give release 1.2's figures for the
       aligner's start term and the core gate, and the list of what is
       clocked when idle leaves out the partition trunk and the register
       file's tree.
     - Minor
     - Section 7.4 now gives release 1.3's figures, and section 2.3's
       list of idle clocks is completed.
     - Sign-off timing and idle-power check of the final layout
   * - 52
     - Nothing shows that the scheduler's command registers cannot load at
       the edge after the valid, which the partition's capture one edge
       later now needs; the count of four steps was given without its
       edges, and without whether every kind of command passes them.
     - Major
     - Section 2.3 now states the rule that no field loads at F+1, and
       that every command leaves the idle state no earlier than F+1 and
       passes the same four steps to F+5. The lockstep check now asserts
       at every command that the fields stand still as the boundary's
       valid rises.
     - Lockstep check, seeds 1 to 3 (command-hold assertion), and its
       self-test, which plants fields that move at that edge
   * - 53
     - The partitions' command pins now show every scheduler load, not
       only their own commands, so a lane that read them outside its
       valid would see other values than in release 1.2.
     - Major
     - None needed: a lane takes the fields only in the cycle of its
       registered valid, and the arriving term takes the lane field only
       with the valid pin. Section 2.3 now says so, and that the pins'
       toggling grows.
     - ``workload``, ``order`` (commands for every slot back to back)
   * - 54
     - The one-cycle path from one scheduler register to four partitions'
       pins has no budget, and the text does not say whether it is timed
       as one cycle.
     - Moderate
     - Section 2.3 now states that it is timed as one cycle without an
       exception, with its slack in layout A12.
     - Sign-off timing (run ST9), section 7.5's table
   * - 55
     - The core branch loses 287 registers, three more than the 284
       command copies.
     - Minor
     - Section 2.3 now counts the three copies of the table write's valid
       that one register replaces.
     - Reading of section 2.3

7 Weight alphabet rule
======================

Release 1.4 flags an FSE weight description that gives a count to a symbol
above 11 by ECO on release 1.3's routed top (Design Specification, section
3.4). The change was reviewed once the patch, the spare-gate wiring and the
test stood, by a reviewer who had no part in the change and had only the
requirements, the changed sections, the patch, the wiring and the test. The
reviewer simulated the FSE unit alone on release 1.3's RTL and on the
patched copy with thirteen descriptions, traced the error register's next
state in the final netlist, and worked a count for symbol 12 that ends the
description, counts of -1, 0 and above for symbols of 12 and above, zero
runs past symbol 11 and up to 255, two stray counts, the rule's error in
the cycle of another fault, of ``clear`` and of reset, both accuracy logs,
one and four streams, the Treeless blocks after, a correct tree with weight
11, and the weight decoder's clock gate in F_APPLY. Each behaved as the
sections state, and no description that release 1.3 decoded correctly and
that the rule allows is now rejected. The sign-off run of the ECO added
finding 60. The findings and the changes that followed are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 56
     - No case gives a count of 0 to a symbol above 11, so the rule's
       exemption of such counts is never exercised.
     - Minor
     - The case set gains a description that counts 0 for symbols 12 and
       13 before a count of -1 for symbol 14. No test at the ports can tell
       the exemption apart, since a description that reaches symbol 12 is
       in error either way.
     - ``fse-symbol-test`` (block 43)
   * - 57
     - The test on release 1.3's RTL requires only block 0's miss, so a
       case set in which release 1.3 flags some stray counts would still
       pass it.
     - Minor
     - The generator lists the blocks that the rule puts in error, and the
       test requires release 1.3 to miss exactly those in each pass of the
       ``errors`` test, with no other complaint than those that follow.
     - ``fse-symbol-test``
   * - 58
     - The spare-gate wiring names its nets by generated instance names and
       its spares by position, so on another database it would wire other
       logic without a complaint.
     - Minor
     - The wiring checks each driver's and each spare's cell before it
       joins them, and the final netlist is proved equal to the patched
       RTL. The wiring holds for release 1.3's routed top alone, which the
       base flow rebuilds byte for byte.
     - ECO stage, equivalence (own check and sign-off)
   * - 59
     - No check reads which lines a block in error reads, so a fix that
       flagged the block but let its lanes read the streams would pass.
     - Minor
     - None in the test: a block marked bad at its command reads nothing
       (Design Specification, section 3.3), and the equivalence of the
       final netlist with the patched RTL covers the gates. Listed as
       open.
     - Reading of section 3.3; equivalence
   * - 60
     - On the patched RTL the fault of finding 5 (a lane idle with reads
       out) no longer fails the ``backpressure`` run: the decoder flags
       a description of the locked ``errors`` case at once, every later
       block starts 88 cycles earlier, and the memory's latency draws no
       longer leave a lane with enough reads out. No locked run fails on
       the fault.
     - Moderate
     - The change's own case set gains six rounds of four-stream blocks
       whose lanes stop early with reads out, on which the fault's lane
       hangs. The fault's entry in the ECO's sign-off configuration names
       that run.
     - ``errors`` on ``eco/cases``; sign-off faults check (run FT3)
