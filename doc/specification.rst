.. ============================================================================
.. specification.rst : moguer-huf design specification
.. ============================================================================

===============================
moguer-huf Design Specification
===============================

1 Design
========

moguer-huf is the four-stream Huffman literal decoder of the controller's
Zstandard decompressor, one per controller. It accepts one descriptor for
each literals section of type Compressed or Treeless, fetches the section's
Huffman tree description and streams over a 256-bit AXI4 read master, builds a
2048-entry double-symbol table for the block, decodes the four streams in four
identical hardened partitions, and returns the regenerated literals in
descriptor order on a 256-bit port to the sequence executor. The process is
ASAP7 with its new memory release, in which the 256x128 single-port SRAM is
withdrawn.

The ports, descriptor, literal port and registers are given in the Interface
Specification. This document gives the behaviour behind them, the clocks,
resets and modes, the throughput, and the physical plan.

1.1 Levels
----------

The design has two levels. The top, ``moguer_huf``, holds the descriptor
queue, the scheduler, the fetcher, the weight decoder, the table builder, the
literal buffers, the output aligner and the register file. The partition,
``huf_partition``, is hardened once and placed four times as ``u_partition_0``
to ``u_partition_3``. Partition k decodes stream k of every block in flight,
and a single-stream section uses partition 0 alone.

1.2 Sizing
----------

``LANES``, the number of lanes per partition, is set in ``huf_pkg`` so that
the partition is instantiated without a parameter override. A block in flight
occupies one slot. Slot j is lane j in each of the four partitions together
with literal buffer j at the top, so ``LANES`` blocks are in flight at once.
The planned sizes at ``LANES`` = 4 are listed in the following table.

========================  ===============  ============================
Level                     Cells as placed  SRAMs
========================  ===============  ============================
``huf_partition``, each   60,000           16 x ``fakeram_256x64``
``moguer_huf``, own       32,000           8 x ``fakeram7_256x256``
Total                     272,000          72
========================  ===============  ============================

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

Every clock enters at a port, and no clock is asynchronous to another. The
clocks are listed in the following table.

===========  ===========  ================  ============  ==============================
Clock        Port         Function period   Shift period  Domain
===========  ===========  ================  ============  ==============================
``clk``      ``clk``      952 ps            5,000 ps      All logic but the register file
``reg_clk``  ``reg_clk``  1,904 ps          5,000 ps      AXI4-Lite register file
===========  ===========  ================  ============  ==============================

``reg_clk`` is a synchronous divide-by-two of ``clk`` made by the controller's
clock generator, with rising edges aligned at the ports. Paths between the two
domains are timed as one synchronous system, so they need no synchronizer. A
control bit written on ``reg_clk`` reaches ``clk`` logic through a ``clk``
register. An event from ``clk`` logic to the register file is held for two
``clk`` cycles, because exactly one ``reg_clk`` edge falls in any two
consecutive ``clk`` cycles.

2.2 Resets
----------

There are two resets, both active low and synchronous to their own clock.
``rst_n`` resets every ``clk`` register and is also the ARESETn of the AXI4
read port. ``reg_rst_n`` resets the register file and is the ARESETn of the
AXI4-Lite port.

Each reset is registered in its own domain before it fans out. The first
register of the pipeline masks every ready and valid of the ports behind it, so
those are low from the edge after the first edge at which the reset is sampled
low. The reset pipeline of ``rst_n`` is listed in the following table, counted
in ``clk`` edges after the first edge R at which ``rst_n`` is sampled low.

======  =============================================================
Edge    Event
======  =============================================================
R       First stage low; port readies and valids low after this edge
R+1     Fan-out stage low
R+2     Core gate enable forced; free registers of the top take
        reset; boundary reset registers toward the partitions low
R+3     Core-gated registers, the unit gate-enable registers among
        them, in reset through the open core gate;
        partition ``rst_n`` pin register low, partition gate forced open
R+4     Unit-gated top registers in reset through their open gates;
        partition fan-out and lane gate-enable registers forced
R+5     Registers below the weight decoder's set gate in reset
R+6     Every partition register in its reset state
======  =============================================================

The minimum assertion of ``rst_n`` is therefore set at 16 ``clk`` cycles,
more than twice the pipeline, which also covers one round trip of every partition
handshake. The minimum assertion of ``reg_rst_n`` is 4 ``reg_clk`` cycles: two
for its pipeline and two for the AXI4-Lite handshakes.

Every clock gate but the boundary's bus gates is open while its domain's
registered reset is asserted and for 4 cycles after it, the core gate for
12, so that gated registers receive the reset. The bus registers have no
reset. The
partition's ``rst_n`` and ``part_clk_en`` pin registers, and every
gate-enable register, are clocked ahead of the gate that they control.

A reset of one domain alone behaves as follows. ``rst_n`` alone discards every
queued and in-flight block, clears the sequence number, ``BLOCKS``,
``LITERALS`` and ``STATUS``, and leaves ``CONTROL``, ``ERROR``,
``ERROR_BLOCK`` and ``AXI_ATTR`` as they were; register accesses go on. Read
data that was outstanding is not returned, because the interconnect is reset
with the port. ``reg_rst_n`` alone returns the register file to its reset
values, including ``CONTROL.halt`` and ``AXI_ATTR``, and decoding goes on;
error events during it are not recorded. ``BLOCKS`` and ``LITERALS`` count on
``clk`` and keep their values through it. An error found in the two ``clk``
cycles before a reset's first stage acts may or may not be recorded.

2.3 Clock gates
---------------

The drive is idle most of its life, so the top's tree is gated at its root
and stands still while no block is in flight. Every clock gate is an
integrated gate behind ``huf_clock_gate``, whose test enable is ``scan_en``,
so that every gate is open during scan shift. A gate's enable comes from a
register that is set in reset and clocked ahead of the gate, except at the
boundary's bus gates and the output aligner's start term below.

The core gate ``u_core_gate`` stands at the root of the top's tree and
drives every register of the top but the free ones listed below. The unit
gates of the weight decoder, table builder, literal buffers and output
aligner stand below it, inside their units, with the enables of release 1.0.
Each unit's enable register is clocked by the core gate, which is open
whenever a unit gate is. The branches are listed in the following table,
with register counts from the netlist of release 1.3 and, where they differ,
of release 1.2.

=======================================  ==============  =========  ===========
Branch                                   Gate            Registers  Release 1.2
=======================================  ==============  =========  ===========
Descriptor queue past its port stage,    Core            4,089      4,376
scheduler, fetcher, boundary registers
but the wide buses
Boundary wide buses                      Core, bus       525        3,172
Weight decoder                           Core, unit      4,540      4,540
Current weight set                       Core, unit,     2,048      2,048
                                         set
Table builder                            Core, unit      970        970
Literal buffers and their eight SRAMs    Core, unit      4,702      4,702
Output aligner                           Core, unit      2,349      2,349
Free registers                           None            157        157
Register file                            ``reg_clk``     125        125
All                                                      19,505     22,439
=======================================  ==============  =========  ===========

A unit's gate-enable register stands on the core gate's branch, so the
branches' counts differ from the units' flip-flop counts of section 7.1.
In release 1.2 the current weight set stood under the table builder's set
gate.

The boundary's wide buses toward the partitions have one register set each
below the core gate, shared by the four partitions: the table write (266
registers), which goes to all four at once, and the read data (259). A
partition takes every input into a register at its pin at every edge and
uses the read data only from those registers, in the cycle in which its
registered valid is set. A word for partition 2 that loads at edge E
together with partition 2's valid is taken by partition 2 at edge E+1, the
next word may load at E+1, and the word that stands at partition 3's pins
from E to E+1 is taken there without its valid and so changes nothing. Each
word does toggle the pin registers of all four partitions, where release
1.2's copies toggled only those of its own partition. Each gate is enabled by its bus's valid, which is a register
output (for the read data, a decode of the fetcher's valid and ID registers)
that stays stable through the cycle whose closing edge loads the bus, so
the registers behind these gates have no load enable and take an edge only
when a word arrives. They have no reset, keep their last word through a
reset as in release 1.0, and are read only in the cycle after their valid,
so with these gates held open they would load in every cycle and change no
port. The enables are held to the clock-gate setup and hold checks of the
sign-off timing. Release 1.2 had a copy of the table write and of the read
data for each partition, and a copy of each partition's literal line (268
registers a partition) on the way in, 3,172 registers under twelve gates.
The literal line is now written from the partition's pins straight into
the literal buffer's queue (section 3.5).

The stream command's fields (lane, address, size, literal count and error,
71 bits) go to the partition's pins from the scheduler's own command
registers, where release 1.2 copied them into a boundary register set for
each partition (284 registers) at the edge after the scheduler's valid. The
scheduler loads its address, size and count registers at the end of its
last calculation step, at or before the edge F that raises its valid, and
its lane and error registers at F. The boundary's valid register rises at
F+1, and the partition takes its pins into registers at F+2, so none of the
71 bits may load at F+1. Every command, of a four-stream or single-stream
block, with a stream in error or not, leaves the scheduler's idle state no
earlier than F+1 and passes the same four calculation steps, which end at
F+5, so the next load comes at F+5 at the earliest and the partition takes
the same values as from release 1.2's copies. The lockstep check asserts
this at every command. A lane takes the fields only in the cycle of its
registered valid, and the lane's command-arriving term, formed at the pins,
takes the lane field only with the valid pin. The fields of all four
commands change at the pins of their partitions whenever the scheduler
loads a block's commands, where release 1.2's copies changed only with a
command for their own partition. The path from the scheduler's registers
to the partitions' pins is timed as one cycle, without an exception, and
keeps 102.7 ps of setup slack at the slow corner in layout A12 (section
7.5). The core branch loses these 284 registers and three copies of the
table write's valid. The valid and credit registers of the boundary, and
the request registers from the partition (38 a partition), stay as in
release 1.2.

The current weight set's sorted symbols (2,048 registers) stand beside the
weight decoder's staging copy, below a set gate whose clock is the weight
decoder's gated clock. In release 1.2 they stood in the table builder under
a set gate of their own beside the builder's unit gate, so the single load
from the staging copy ran between two branches that share only the core
gate's tree, and 5,136 hold buffers (run H2) filled those paths. The set
gate's enable is the builder's ``set_load`` register, which stands on the
core gate's branch, ahead of both gates below it. Its next-state term,
``set_load_next``, is true while the builder's reset or its hold count of 4
cycles after reset lasts, and in the builder's last setup step. The weight
decoder's enable register takes ``set_load_next`` as one more term, so at
the edge that ends a cycle of ``set_load_next`` both enable registers are
set, and at the next edge, the load edge L, both gates pass the clock and
the current set loads from the staging copy, whatever the decoder is doing.
``set_load`` falls at L, when the builder's own gate enable keeps the core
gate open. The load edges are those of release 1.2, in reset and after it.

The output aligner's gate is the one unit gate whose enable has a second
term, which release 1.2 added by ECO and release 1.3 holds in its RTL. Its
enable register alone rises one cycle after the
aligner's busy terms, so in release 1.1 a block that waited for its slot with
the gate closed started one edge later than with the gate held open (Design
Review, finding 25). The aligner's start term (section 3.6), which is true in
the cycle in which a waiting block's slot is done, now enters the gate's
enable pin beside the register, so the gate lets through exactly the edge at
which the block starts. The term is a function of the aligner's gated
registers, which are stable while the gate is closed, and of the scheduler's
slot state, which is registered on the core gate. The core gate is open at
that edge: ``slot_done`` rises at an edge that follows a scheduler term of the
core enable in the cycle before it, so the core enable is set in the cycle of
the start and for 4 cycles after it. The gate's latch holds the
enable while the clock is high, so a change of the term after the edge does
not reach the gated clock. Opening the gate at an edge changes nothing in a
register whose next value equals its present one, so the added term can only
remove a difference from the copy with the gate held open. In scan shift
``scan_en`` opens the gate whatever the term. In reset the gate is already
open through its register, and the term needs an entry that is ready, which a
reset clears.

The term's path is timed by the clock-gate setup and hold checks of the
sign-off timing, without an exception. It starts at registers below the
aligner's gate and at the scheduler's ``slot_done`` registers, at the leaf
latency of the core tree, and ends at the aligner's gate, which is reached
earlier by the insertion delay of the aligner's branch. The ECO builds the
term from a copy of its own logic, apart from the start term that loads the
block registers, placed beside those registers and joined to the gate by
one wire. Section 7.4 gives the figures of the layout.

The core enable register is set while ``rst_n``'s fan-out stage is low and
for 12 cycles after it, which covers the partitions' own reset pipeline and
the cycles in which their gates are held open after reset. It is also set in
the cycle after any of the following terms is true, and then held for 4 more
cycles.

- A descriptor offer is taken at the port (``desc_valid`` and
  ``desc_ready``), the port stage holds a descriptor, or the queue holds one.
- The scheduler has a block queued or in flight, a weight or build job
  waiting, any partition enable or its wish to enable set (which includes
  the scheduler's own hold of the partition enables after reset), or an
  error event being gathered or shown.
- The fetcher has a request queued, an address slot full, a read
  outstanding, read data in its two stages or a credit on its way back.
  A counter of outstanding reads at the port is added for this term.
- A valid or credit register of the boundary is set, or a partition reports
  a lane that is not idle.
- Any unit gate's enable register is set.

A gated register may miss an edge only where its next value equals its
present one, the bus registers aside, so the core enable must be set in
every cycle in which a gated register can change. A change in cycle t follows either from gated state that
was active in cycle t-1, which the terms cover, or from a change in cycle t-1
at a free register or a port that a gated register reads. The free
registers that gated registers read are the descriptor port stage, which
only a taken offer changes, and that offer is a term; the halt copy, which
gated registers do not read; and the AXI attribute copies, which the
fetcher loads only with an address taken from its queue, so only while the
fetcher term holds. Read data and ``arready`` act only while a read is
outstanding or an address slot is full. ``lit_ready`` acts only while the
aligner has a beat to send, under its unit gate. The partitions change their
outputs only while their gates are open, and after reset only until the
partitions' pipeline has run, which the 12 cycles cover.

The registers that stay on the free clock are listed in the following table.

==========================================  =====  ====================================
Registers                                   Count  Reason
==========================================  =====  ====================================
``rst_n`` pipeline                          2      Opens the core gate in reset
Core enable and its hold                    5      Clocked ahead of the core gate
Descriptor port stage                       129    Takes an offer in any cycle
Halt copy                                   1      Lowers ``desc_ready`` on a halt write
AXI attribute copies                        11     Reload from ``AXI_ATTR`` every cycle
Scheduler's event phase                     1      Keeps the two-cycle event windows
Partition reset and enable pin registers    8      Clocked ahead of the partition gates
==========================================  =====  ====================================

The register file stays on ``reg_clk`` without a gate. Its registers see
AXI4-Lite requests that arrive unannounced, and in the idle window of
release 1.0 it drew 0.18 mW with its tree, 1.1% of the idle figure (run
PB1).

``desc_ready`` is the queue's room register, which is reset with the units
and set one edge after the fan-out stage rises, masked by the first reset
stage and by the halt copy. A descriptor offered while the core gate is
closed is taken by the port stage in the same cycle as with the gate open,
and the gate opens on the next edge, which is the first edge at which the
queue's first gated stage takes the descriptor. The design therefore behaves
at its ports cycle for cycle as with every gate held open, the wake-up costs
no cycle, and the throughput of section 4 does not change.

The core enable register stands beside its gate at the root of the top's
tree, so the enable path is its clock-to-output delay and a short wire.
The register is a leaf of the free tree, which is balanced with the gated
one, while the gate is reached only behind the delay buffers ahead of the
tree. Before layout the budget at the slow corner was estimated as follows:
launch at about 550 ps, clock-to-output about 50 ps, and a capture at the
gate at about 150 ps plus the 952 ps cycle, less 30 ps uncertainty, 25 ps
setup and 5% derate on the launch clock, leave about 420 ps. Section 7.4
gives the figures of the layout. The terms come from registers across the
die and have a full cycle to reach the enable register, except the taken
offer, which starts at the ``desc_valid`` pin with the port's 430 ps input
budget. It enters the last gate of the enable's logic, and the enable
register stands within 120 um of the ``desc_*`` pins on the west edge.
At the fast corner the enable arrives late at the gate, so hold there needs
no delay.

2.4 Modes
---------

The modes are ``func`` and ``shift``. In ``func``, ``scan_en`` is 0 and the
clocks run at their function periods. In ``shift``, ``scan_en`` is 1, both
clock ports are driven by the tester at 200 MHz, and only the scan paths and
the ports are timed. Synchronous resets need no test bypass, because the scan
multiplexer masks them during shift.

3 Operation
===========

3.1 Block flow
--------------

A descriptor passes through the steps listed in the following table. Each
step runs for one block while other steps run for other blocks.

====  ====================  ===================================================
Step  Unit                  Work
====  ====================  ===================================================
1     ``huf_desc_queue``    Header parse, rejection rules, queue of four
2     ``huf_scheduler``     Sequence number, slot, stream bounds and counts
3     ``huf_weight_dec``    Tree description fetch and weight decoding into
                            the staging set, one Compressed block ahead
4     ``huf_table_build``   Canonical codes and the 2048-entry table, written
                            to lane j of all four partitions
5     ``huf_lane``          Stream decode, one lane per stream
6     ``huf_litbuf``        Literal lines into slot j's buffer
7     ``huf_out_align``     Segments joined into dense beats in order
====  ====================  ===================================================

The descriptor port is registered. Each port bit drives one register, and a
descriptor enters the queue in the cycle after its transfer. The queue holds
at most four descriptors, counted from the transfer, and ``desc_ready`` is a
register that stays low for one cycle after an unused offer when three are
held.

Slots are taken in rotation: the slot of a block is the number of earlier
descriptors accepted without rejection since ``rst_n``, modulo ``LANES``. A
rejected descriptor takes no slot and leaves as one error beat in its place in
the order.

3.2 Weights and table
---------------------

The weight decoder reads exactly the lines that hold the tree description,
decodes direct or FSE-compressed weights (accuracy log up to 6, two
interleaved states, read backward), derives the last weight, checks the set
and sorts the symbols into canonical order: by increasing weight, then by
symbol value. It holds the result in a staging set until the builder takes it,
so the tree of the next Compressed block is decoded while the builder and the
lanes work on the current one. After an error the decoder still waits for every line that it
requested before it reports, so no line of one tree reaches the next.

The builder keeps the current weight set, which is that of the last Compressed
block in descriptor order, together with a valid flag. A Compressed block
copies the staging set into the current set. A Treeless block is built from the
current set. A Compressed block whose tree description is in error clears the
valid flag, and every Treeless block after it is in error until a later
Compressed block has a correct tree description.

The table is always built at 11 bits, so a lookup indexes with the next 11
bits of the stream. A symbol of weight w has code length n = table log + 1 - w
and occupies 2^(11 - n) consecutive entries. Each 32-bit entry is laid out as
in the following table.

=======  ======================================================
Bits     Field
=======  ======================================================
[7:0]    First literal
[15:8]   Second literal, 0 when the entry holds one
[19:16]  Bits consumed by the entry
[23:20]  Bits of the first literal
[24]     Entry holds two literals
[31:25]  0
=======  ======================================================

An entry holds two literals when the first literal's code and a whole second
code fit in the 11 bits. The first literal's bit count lets a lane that owes
only one more literal advance by exactly that literal, so the end check is
exact for trees of any longest code. The builder writes eight entries a cycle,
256 cycles a table, to word w of all four macros of lane j in every partition:
entry e lies in macro e[2:1] at word e[10:3], half e[0].

3.3 Lanes
---------

A lane takes a stream command with the stream's first byte address, its size
and its literal count, and reads the stream's lines from the one holding its
last byte downward. Its prefetch buffer holds six 32-byte lines, which covers
192 bytes in flight or held and keeps the lane at full rate against 100 to 150
cycles of read latency (at most 11 bits a lookup, one lookup every two cycles,
is 104 bytes in 150 cycles). A line is requested only when the lane has room for
it, so the read data port never applies back-pressure.

The lane makes one lookup every two cycles. In the read cycle the addressed
macro returns its 64-bit word, one of eight entries is selected and the bit
count is subtracted from the bits left. In the address cycle the 64-bit window
is shifted, refilled from the prefetch buffer, and the next 11-bit index is
registered into the macro address. Only the addressed macro has its chip
enable set.

The packer collects the literals into 32-byte lines and hands full lines and
the final partial line to the literal write port, the final one marked with
the stream's result. A stream with no literals sends one final report without
data. The literal count and the line index are clamped to the stream's
128-line segment.

A lane counts its outstanding reads, discards data that arrives after its
stream has stopped, and reports idle, and so accepts its next command, only
when the count is zero. Reads with one ID return in order, so data of an
earlier block can never be taken for the next one. A lane finishes as soon as
its literal count is reached and never waits for stream lines below the
11-bit windows of its lookups.

Each lane has its own clock gate, and each partition one at its clock pin. A
lane is idle when it holds no stream, has no read outstanding and no literal
line waiting for the literal bus, and its gate enable is low in every cycle
that follows an idle cycle in which no stream command or table write for the
lane stood at the partition's pins or pin registers (reset and the four
cycles after it aside). A partition's gate enable follows the scheduler's
enable for it two cycles late, and the scheduler lets it fall once no table
is being built, no stream of the partition is pending or about to be issued,
all its lanes report idle, no credit is outstanding at its boundary and
nothing has crossed the boundary for four cycles.

The lanes of a partition share its literal bus, which takes one line a cycle
while it has credit. Its arbiter grants round robin, starting from the lane
after the last one granted, so a lane whose line waits is granted before
``LANES`` other lines pass.

A lane stops reading early, and produces the rest of its literal count at once
as undefined data, when its stream's last byte is 0 or a read of the stream is
in error. A command with the stream marked bad (a tree or fit error, or an
invalid weight set) reads nothing. Up to six lines may already be requested
when a lane stops, and their data is discarded. A zero-literal stream still
reads its last line to check the end mark. Table writes are sent only to idle
lanes, so a table is never changed under a running stream.

3.4 Errors
----------

The rules below settle what the Zstandard format leaves to the decoder.

- The FSE alphabet of the weights is 0 to 11. A table description that gives a
  count to a 13th symbol is in error even if that symbol is never decoded.
- A weight bitstream shorter than its two start states is in error.
- The weights' two FSE states alternate. When a state update reads past the
  start of the bitstream, the other state gives the last weight. A tree that
  would need a 256th weight is in error.
- The weight-1 count check can only fail with no weight-1 symbol, because once
  the remainder is a power of two the count is even.
- A stream whose last byte is 0 is in error.
- Every tree description in error, a read error on one of its lines
  included, clears the current weight set's valid flag. A tree that decodes
  correctly but does not fit its section makes its block an error and still
  becomes the valid current set. A stream error leaves the set valid.
- A block sent to its lanes already marked bad sets ``ERROR.tree`` only.

3.5 Literal buffers and output order
------------------------------------

Slot j's buffer is two ``fakeram7_256x256``. Macro A holds the segments of
streams 0 and 2 and macro B those of streams 1 and 3, 128 lines each, so no two
streams share a line and each partition writes only the macros on its own side
of the floorplan. The literal buffer reports a stream complete only once its
final line is written, and only from that report does the scheduler mark a
block finished and let the clock enables fall.

A slot's lanes are released when their streams are complete, and the next
block's table is built while the previous block drains. Two rules keep the
drain safe.

#. The stream commands of a slot's next block are issued only after the
   aligner has begun reading the slot's previous block. Every older block has
   then been read completely, so a write can only meet the block being read.
#. A write of line x of stream k into slot j waits while the aligner is
   reading slot j's previous block, has not yet read that line, and that
   block's stream k has more than x lines.

Each partition's lines wait in a queue of ``LW_CREDITS`` (4) entries at
the top, one per credit of the partition's literal bus. A line that stands
at the partition's pins in cycle c is written into its entry at edge E(c),
which ends cycle c, and the boundary's valid register counts it at E(c+1),
the edge at which release 1.2 wrote it from a boundary copy of the line.
The queue's head, its arbitration and the credit returns therefore keep
release 1.2's cycles. The write pointer moves with each write and so runs
up to one entry ahead of the count. An entry is freed at the edge that
reads it out, and its credit reaches the partition through the literal
buffer's credit register, the boundary's credit register and the
partition's pin register, so the partition's next line stands at its pins
three cycles after that edge at the earliest. A write therefore never lands
on an entry that has not been read out, and with four lines written and not
read the partition holds no credit and writes nothing.

The write at E(c) needs the literal buffer's gate open at that edge. Its
enable register takes the scheduler's partition enables, which are set from
before a stream command is issued to a partition until its lanes report
idle and nothing has crossed its boundary for four cycles (section 3.3). A
lane sends lines only while it holds a stream, so the enable register is
set in cycle c-1 and the gate passes E(c).

A held write therefore waits only for the aligner, which waits only for
``lit_ready``, so a held write on a partition's shared literal bus cannot
deadlock against the in-order output. The aligner reads each finished block in
descriptor order and packs the four segments into dense 32-byte beats, because
the SRAM has no byte mask.

3.6 Output aligner
------------------

The output aligner reads the finished blocks in descriptor order from the
literal buffers and packs their segments into beats. Its state is listed in
the following table. Every register but the enable register and its hold count
is clocked by the aligner's unit gate.

=====================  ===========================================================
Register               Content
=====================  ===========================================================
Entry                  One order-queue entry (slot, literal count, four streams,
                       rejected), with a valid and a ready flag
Block                  Busy flag, slot, current stream, next line of each stream,
                       lines and bytes of the final line of each segment, error
Stale                  One bit a slot, set at the start of the slot's block
Tokens                 Four stages of valid, bytes, last and error, one a read
Reserved               Lines requested and not yet popped from the line queue
Line queue             Six lines with their tokens
Packer                 Accumulator, its byte count, flush, beat registers
Enable, hold count     Gate enable register and its count after reset, clocked by
                       the core gate ahead of the unit gate
=====================  ===========================================================

The entry is taken from the order queue when none is held and the gate's
enable register is set, and it is ready one edge later, once the four segment
sizes are split from the count. A ready entry of an accepted descriptor starts
when no block is being read, the scheduler reports its slot done (every
stream of the slot's block written, ``slot_done``) and the slot's stale bit is
clear. At the start edge the block registers load, the entry is freed and the
slot's stale bit is set, and one cycle later the start pulse lets the
scheduler clear ``slot_done``. The stale bit clears once ``slot_done`` is low,
so a slot cannot start twice on one report. A rejected descriptor's entry
starts without waiting for a slot and sends one token of zero bytes. Its
start sets no stale bit and gives no start pulse, so a later block whose
slot is already done is not held by it.

The block's error flag is loaded at the start edge from the scheduler's
error bit of the slot, which is gated by ``slot_done``. Every stream of the
block has reported, with its error, at an earlier edge than the one that
sets ``slot_done``, so no error of the block can arrive after its slot is
done.

From the cycle after the start, the aligner requests one line a cycle of the
block's slot, stream by stream, while fewer than six lines are reserved. The
buffer returns each line three cycles after its request, and the line joins
the queue with its token. The request of the block's final line clears the
busy flag at its edge, and the finish pulse follows one cycle later. The
packer joins each segment's bytes behind the previous segment's and sends a
beat when 32 bytes are held or a block ends.

A block can start in the cycle after the previous block's final request,
while that request and its line are still in flight. The start edge writes
only the entry, the block registers and the slot's stale bit, and no request
is made at that edge, because the busy flag was clear in the cycle before it.
The tokens, the reserved count, the line queue and the packer take the same
edge as they would with the gate held open, so the final line of the previous
block is neither lost nor read twice. The new block's first request follows
one edge later and its line enters the queue behind the previous block's
final line, so the order of beats holds.

The gate's enable register is set in reset and for 4 cycles after it, and in
the cycle after any of the following terms is true: an order entry offered
while none is held; an entry held and not ready, rejected, or ready with its
slot done; a block being read; a token in flight or a line reserved; a flush
or a beat waiting; a start, finish or delivered-beat pulse; a stale bit whose
slot is no longer done. While these are all false, no gated register can
change unless a waiting block's slot becomes done, since the order queue's
ready needs the enable register and ``lit_ready`` acts only on a waiting
beat. The start term therefore opens the gate in that cycle (section 2.3), and
the aligner behaves at its ports cycle for cycle as with its gate held open.

4 Throughput
============

4.1 Bounds
----------

Each lane makes one lookup every two cycles with at most two literals each,
so the block peaks at 4 x ``LANES`` literals per cycle. With the weights
decoded one block ahead and the table built during the drain, about 300
cycles stay exposed per block: the table build of 256 cycles and the command
and first-line latency that follow it. For 16 KiB four-stream blocks at L
literals per lookup, four slots deliver 65,536 / (300 + 8,602 / L) literals per
cycle, which is 7.4 at L = 1.0 and 11.5 at L = 1.6.

One builder bounds every workload at N / 256 literals per cycle for sections of
N literals, because every block, Treeless ones too, takes 256 builder cycles.
Sections under about 1,800 literals therefore cannot reach 7 literals per cycle
on their own.

A block whose streams' lookups all read within the first line that each
lane reads leaves its last beat at most 2n + 32 cycles after the
last of those lines arrives, with ``lit_ready`` high, where n is its largest
stream count. Each lookup takes two cycles and yields at least one literal,
and 32 cycles cover the final line's write, the completion report and the
aligner.

4.2 Sustained workload
----------------------

The sustained workload is the throughput target's definition. It has 32
back-to-back descriptors in groups of eight: five four-stream Compressed
sections of 16 KiB regenerated size, two four-stream Treeless sections of 16
KiB, and one single-stream Compressed section of under 1 KiB. The literals are
seeded synthetic text-like data whose Huffman codes average 5 to 6 bits with a
longest code of 11 bits. Memory reads return after 100 to 150 cycles, drawn
per request, with responses of different IDs out of order, and ``lit_ready``
stays high. The figure is literals delivered per 1,000 ``clk`` cycles from the
first descriptor accepted to the last literal beat, and the target is at least
7,000 with four lanes, or 1,750 per lane at other counts. The run ends with an
idle window of at least 2,000 cycles with the clocks running and no block in
flight, over which idle power is measured.

The runs of the testbench in the sign-off of release 1.2 (run E1) give the
figures in the following table, and the testbench fails a run below its
floor. Release 1.1 gave 9,569 and 1,107 (run RL5), since a block that
waited for its slot with the aligner's gate closed started a cycle later. The floors lie a few percent under
the measured figures, so that the loss of one overlap of section 4.1 (a
table built only after the previous block has drained, or a builder slower
than 256 cycles) shows. The tiny case holds 64 single-stream sections of 200
to 1,000 literals, every fourth of them Treeless, each tree direct or FSE,
whose tree fetch and weight decode of about 540 cycles a block set its pace.
Its figure follows the draw of section sizes, so the floors hold for the
testbench's seeded cases.

====================  ===========================  ========  =====
Run                   Figure                       Measured  Floor
====================  ===========================  ========  =====
Sustained workload    Literals per 1,000 cycles    9,582     9,400
Tiny case             Literals per 1,000 cycles    1,116     1,050
Tiny case             Builder bound                2,338
====================  ===========================  ========  =====

5 Memories
==========

Every SRAM is reached through a wrapper (``huf_sram_256x64``,
``huf_sram_256x256``), and every clock gate through ``huf_clock_gate``, which
instantiates the kit's ``ICGx1_ASAP7_75t_R`` with its test enable on
``scan_en``. The memories are listed in the following table.

==========================  ====================  ===============  =========================
Use                         Macro                 Size             Count
==========================  ====================  ===============  =========================
Table copy of one lane      ``fakeram_256x64``    16.72 x 42.0 um  4 per lane, 16 per partition
Literal buffer of one slot  ``fakeram7_256x256``  33.25 x 84.0 um  2 per slot, 8 at the top
==========================  ====================  ===============  =========================

The flow's macro list is derived at build time from the installed kit, leaving
out ``fakeram_256x128``, and the build fails on any reference to that shape in
sources, netlists, DEF or GDS. The macros have typical timing views only, so
they carry a 10% derate. Their pins lie on M4 along the left edge, and every
input needs about 50 ps of hold.

6 Timing budgets
================

6.1 Clock and ports
-------------------

The clock uncertainty is 30 ps for setup and 8 ps for hold, with 5% OCV early
and late on cells and nets, at the SS corner (0.63 V, 100 C) for setup and at
every corner for hold. The top's external port budgets in ``func`` mode are
given against the mean clock arrival at the port registers in the following
table.

=================  ===========  ============  ===========
Ports              Input delay  Output delay  Clock
=================  ===========  ============  ===========
``m_axi_*``        480 ps       430 ps        ``clk``
``lit_*``          360 ps       360 ps        ``clk``
``desc_*``         430 ps       430 ps        ``clk``
``s_axil_*``       950 ps       950 ps        ``reg_clk``
``rst_n``          476 ps                     ``clk``
``reg_rst_n``      952 ps                     ``reg_clk``
=================  ===========  ============  ===========

In ``shift`` mode every port has 2.0 ns of input and output delay on the 5 ns
clock. Every port is driven by ``BUFx4_ASAP7_75t_R``, and every output drives
5 fF (10 fF on ``m_axi_*``).

6.2 Lookup loop
---------------

The two-cycle lookup loop is budgeted at 952 ps in the following table.

=======  ===============================================================  ========
Cycle    Contents                                                         Estimate
=======  ===============================================================  ========
Read     SRAM clock to output 218 ps with 10% derate, wire from the        560 ps
         farthest macro, 8-way select, bit-count update, setup,
         uncertainty
Address  Window shift by up to 11 bits, 11-bit index, wire to the          480 ps
         farthest macro, SRAM setup 55 ps, uncertainty
=======  ===============================================================  ========

7 Sizing and floorplan
======================

The outline was frozen with the RTL, and the sign-off limits hold it as a
goal on each level's die area, as the following table gives.

=================  ==================  ===========  ============
Level              Die (um)            Limit (um2)  Layout (um2)
=================  ==================  ===========  ============
``huf_partition``  172.26 x 172.26     29,700       29,674
``moguer_huf``     388.37 x 504.90     196,100      196,087
=================  ==================  ===========  ============

7.1 Lane count
--------------

The first synthesis at ``LANES`` = 4 (runs S1 and S2 of the run table) and the
first placement (runs P1 and P2) gave the figures in the following table.
Instances as placed count cells, taps and buffers, without fill.

=======================  ===============  ====================  =====
Level                    Synthesized      Instances as placed   SRAMs
=======================  ===============  ====================  =====
``huf_partition``, each  40,124           48,092                16
``moguer_huf``, own      81,920           108,526               8
Total                    242,416          300,894               72
=======================  ===============  ====================  =====

Three lanes would remove about 8,000 cells a partition and 16 SRAMs in all
(about 270,000 instances and 54 SRAMs), and five would add as much (about
333,000 and 90). Four lanes come nearest the planned 272,000 cells and 72
SRAMs taken together, keep the SRAM count exact, and keep the floorplan that
the plan draws for three and four lanes, so ``LANES`` stays at 4. The top's
own logic is larger than the planned 32,000 cells as placed, mainly because
of the partition boundary registers (11,400 cells), the FIFOs (about 23,000)
and the weight decoder (18,000); it stays within the 96,000 synthesized
cells that the sign-off limits allow with their size of 64,000.

Release 1.3 sized the top's own logic against its need. The plan gives the
top 32,000 cells as placed in all and no share by unit. The synthesized
cells, flip-flops and cell area of each unit, from a synthesis that keeps the
units' hierarchy and equals the flat synthesis in its totals (``make
unit-area``), are given in the following table for release 1.2 and release
1.3. Memories are not counted; the eight literal-buffer SRAMs take
==========================  =========  ======  ========  =========  ======  ========
Unit                        Cells 1.2  FF 1.2  um2 1.2   Cells 1.3  FF 1.3  um2 1.3
==========================  =========  ======  ========  =========  ======  ========
``huf_desc_queue``          2,975      1,022   484.1     2,825      1,022   483.3
``huf_scheduler``           5,082      1,431   810.4     5,157      1,431   815.3
``huf_fetch``               4,737      1,560   745.1     4,588      1,560   742.4
``huf_weight_dec``          16,134     4,545   2,436.9   20,171     6,593   3,122.7
``huf_table_build``         8,775      3,023   1,542.6   6,805      975     946.5
``huf_litbuf``              15,325     4,706   2,872.8   19,560     4,706   2,935.1
``huf_out_align``           9,435      2,353   1,480.7   9,680      2,353   1,484.2
``huf_regs``                380        125     62.3      395        125     62.7
Boundary and top registers  7,748      3,674   1,296.3   2,378      740     310.3
Between units               2,774      0       130.2     954        0       51.7
Total                       73,365     22,439  11,861.3  72,513     19,505  10,954.4
==========================  =========  ======  ========  =========  ======  ========

The register arrays of 128 flip-flops or more that release 1.3 keeps are
listed in the following table, with what sets each depth. Every other
register of the top is a pipeline or state register of one word.

==============================  ============  ===========  =====  ==========================================
Array                           Unit          Width x      Flops  Depth set by
                                              depth
==============================  ============  ===========  =====  ==========================================
Literal line queues, four       litbuf        268 x 4      4,288  The partition's 4 literal-bus credits;
                                                                  each line in flight needs an entry
Current weight set              weight dec.   8 x 256      2,048  One symbol for each sorted position,
                                                                  kept for Treeless blocks (section 3.2)
Staging weight set              weight dec.   8 x 256      2,048  The decoder runs one Compressed block
                                                                  ahead of the builder (section 3.1)
Tree description store          weight dec.   8 x 128      1,024  The longest description, read backward
FSE decode table                weight dec.   13 x 64      832    Accuracy log 6
Aligner line queue              aligner       264 x 6      1,584  The buffer's read latency of 3 cycles;
                                                                  at 5 entries the workload gave
                                                                  9,431 literals per 1,000 cycles and at
                                                                  4 gave 9,119 (runs Q5 and Q4)
Fetch request queues, four      fetch         37 x 4       592    The partition's 4 request credits
Address queue                   fetch         41 x 4       164    The north band's 4 address slots
Read data stages                fetch         256 x 2      512    Port capture in the north band and the
                                                                  190 um crossing to the middle band
Descriptor queue                desc. queue   140 x 4      560    The queue of four of the Interface
                                                                  Specification
Descriptor port and parse       desc. queue   128 x 2      256    Port stage on the free clock, and the
                                                                  field checks
Blocks waiting for their build  scheduler     141 x 2      282    The weight decoder runs one block ahead
Order queue                     scheduler     19 x 8       152    Dispatch runs ahead of the output by more
                                                                  blocks than the slots hold
Boundary buses                  top           266, 259     525    One table-write and one read-data set
                                                                  for the four partitions
Boundary requests, four         top           38 x 1       152    Each partition has its own request
==============================  ============  ===========  =====  ==========================================

Unit by unit, release 1.3 changes four things and keeps the rest.

- The boundary kept a copy of the table write and of the read data for each
  partition, and a copy of each partition's literal line on the way in
  (3,172 flip-flops). One table-write and one read-data register set now
  serve the four partitions' pins, and the literal line is written from the
  partition's pins into the literal buffer's queue (sections 2.3 and 3.5),
  with the cycles of release 1.2.
- The boundary's copies of the stream command's fields (284 flip-flops)
  go, and the scheduler's own command registers drive the partitions'
  pins (section 2.3).
- The current weight set moves from the table builder to the weight decoder,
  beside the staging set, under a set gate below the decoder's gate, so its
  load no longer needs hold buffers (section 2.3). Both sets stay, because
  the decoder runs a block ahead while Treeless blocks still need the
  current set.
- The aligner's line queue was tried at 5 and 4 entries and kept at 6.
  Release 1.3 may give back no throughput against release 1.2 (9,582 and
  1,116 literals per 1,000 cycles in the workload and the tiny case), and
  6 entries give exactly those figures, 5 give 9,431 and 1,108, and 4 give
  9,119 and 1,112. The queues whose depth the
  partition's credits set (literal lines and fetch requests) cannot shrink
  while the partition stays as released, and the descriptor queue's depth is
  part of the Interface Specification.

The cells fall by 852 and the cell area by 906.9 um2, while 2,934
flip-flops go. Each bit of the current set takes an inverter from the
staging copy's output, and each bit of a queue entry one from the
partition's pin, because the flip-flops have only an inverted output and
the new sources come in the other polarity; release 1.2's copies fed the
same loads from inverted outputs. These inverters add about 4,100 cells
and 180 um2. The layout's figures are given in section 7.5 and in the
Release Notes.

7.2 Partition
-------------

The partition is square. Its side is set by the synthesized cells and the 16
macros at the starting utilization of 62%, taps included, which gives a core
of 170.1 um and a die of 172.26 um. The lanes are vertical slices of 42.5 um
side by side. Each lane's four macros form a 2 x 2 cluster flush with the
north edge, the two columns mirrored so that their pins face the lane's memory
channel. The lane logic lies south of its cluster and the shared logic along
the south pin edge, where every signal pin lies. The partition uses M1 to M6,
with its grid on M1, M2, M5 and M6 and its supply pins on M6.

7.3 Top
-------

The top is 388.37 um wide and 504.90 um tall (1.3:1). Two partitions side by
side set the width, with a channel of at most 12 um between them and side
margins of 13.8 um. ``u_partition_0`` and ``u_partition_1`` (R0) face south
onto the middle band, and ``u_partition_2`` and ``u_partition_3`` (MX) face
north onto it. The middle band is 144 um tall and holds the eight
literal-buffer macros in a row, macros A in the west half and B in the east
half, with the builder, weight decoder, scheduler, fetcher and aligner around
them. A first band of 118 um failed global routing in a trial with about 5,700
nets crossing the centre line against about 4,750 tracks, so the band was
raised to 144 um, which routed. The AXI4 pins lie on the north edge, the
literal pins on the east, the descriptor, register, clock and reset pins on
the west, and the scan pins on the south. The top routes signals on M1 to M7
and adds M7, M8 and M9 to the grid, with its supply pins on M9.

The top's grid is given in the following table. Each partition draws about
97 mW, or 138 mA at 0.7 V, through its M6 supply pins, so the top's straps
over a partition carry about 3.3 W/mm2. M8 and M9 carry nothing but supply,
so they take the widest straps that the rules allow at a 6.48 um pitch, and
each 16 um bump lands on two or three straps of its rail. M7 is also the top
signal layer, where its straps take 20% of the tracks; at a 5.4 um pitch
every partition pin is joined to the mesh every 5.4 um along its length.

=====  ============  ===========  ==============  =========================
Layer  Width (um)    Pitch (um)   Direction       Joined to
=====  ============  ===========  ==============  =========================
M1     0.018         0.54         rails           M2 along the rails
M2     0.018         0.54         rails           M5
M5     0.12          2.16         vertical        M6
M6     0.288         4.32         horizontal      M7, partition pins on M6
M7     0.544         5.4          vertical        M8
M8     1.8           6.48         horizontal      M9
M9     1.8           6.48         vertical        bumps
=====  ============  ===========  ==============  =========================

7.4 Clock trees
---------------

The partition gate stands at the partition's clock pin, and the four lane
gates stand in a row beside it at the root of the partition tree. The
registers and gates that drive each enable are placed within about one
micron of their gate, and all of these are locked before the tree is built.
The table SRAMs hang on the register tree, within 5 ps of the registers' mean
arrival. The partition's timing views give its internal latency as the
clock tree path of its clock pin, 327 to 361 ps at the slow corner and 182
to 210 ps at the fast one.

The top's clock has two parts. The tree builder makes the tree of the top's
own registers, clock gates and literal-buffer SRAMs from the ``clk`` port,
with LVT buffers. The partitions' clock pins are kept off that tree while it
is built, so that the builder does not delay every one of the top's leaves to
meet the partitions' internal latency. A trunk of four buffers feeds them
instead: one beside the port, one halfway to the centre, one in the channel
between the partitions at the middle of the band, and a branch buffer beside
each pair of pins, north and south of the band. The trunk's nets take twice
the width and spacing. Buffers ahead of the top's tree, where their delay is
common to all of the top's registers, then bring the top's registers and
the partitions' registers to the same mean arrival. The balance aims at the
extracted layout, which reads the top's tree about 45 ps earlier than the
placement estimate at the slow corner. The arrivals of release 1.3's
layout (run A12, extracted, midway between early and late, from ``make
hold-census`` at each corner) are given in the following table as mean and
spread.

==================================  ==================  ==================
Group                               Slow (ps)           Fast (ps)
==================================  ==================  ==================
``clk`` registers of the top        562.5 (538 to 584)  340.1 (327 to 356)
Free registers                      559.0 (556 to 569)  329.2 (327 to 338)
North band registers                565.6 (551 to 584)  346.8 (338 to 356)
Partition clock pins                207.6               140.8
Partitions' registers (pin + view)  554.0               341.2
``reg_clk`` registers               589.0               341.8
SRAM clock pins                     563.5               344.9
==================================  ==================  ==================

The ``reg_clk`` registers stand 26.5 ps after the ``clk`` mean at the slow
corner, against the 10 ps that the root's delay buffers aim at on the
estimate, and 1.6 ps after it at the fast corner; sign-off times the paths
between the two trees as they stand (section 7.5).

The north band is a fence for the read data and address registers, which
keeps the tree's buffers out of it. A leaf buffer whose registers all stand
in the band is moved to their centre and joins the band's group before it
is legalized, so the leaves of the band stay short. The moved leaves of each
branch get a buffer of their own beside the branch, which drives their long
wire.

The core gate of section 2.3 stands beside the ``clk`` port, at the root of
the top's tree, with its enable register beside it. The placement script
finds it as the clock-gate cell that ``clk`` drives directly, with the
register and buffers that drive its enable pin, places them in the row of
the port and locks them before the tree is built. The tree builder then
makes the tree of the free registers and, below the gate, the core tree,
in which the unit gates stand inside their units as in release 1.0. While
no block is in flight only the free tree and its 157 registers, the core
gate's clock pin, the partition trunk and the partitions' trees up to their
gates, and ``reg_clk``'s tree and the register file are clocked. In release 1.3's layout (run A12) at the slow
corner, the core gate's clock pin is reached 34.8 ps after the port, the
top's ``clk`` registers 537.6 to 584.2 ps after it (mean 562.5 ps), and the
enable register stands 0.7 um from its gate, whose enable keeps 172.0 ps of
setup slack. The partitions' reset and enable pin registers and the core
enable's hold registers stand beside the gate, so that the free tree needs
no branch across the die for single registers. The bus gates of section
2.3 are placed by the tree builder near their registers. The output
aligner's gate is reached 329.5 ps after the port at the slow corner, and
the path of its start term keeps 99.8 ps of setup slack at the slow corner
and 236.7 ps of hold slack at the fast corner, in the flow's timing of the
extracted layout. In release 1.2's layout (run E1) these were 91.4 and
246.6 ps.

The north band's leaves are moved into the band after the tree is built.
With the gate at the root they came out up to 50 ps early against the mean
of the top's registers, so each moved leaf whose registers lie more than
10 ps early gets delay buffers ahead of it, beside it.

``reg_clk`` has 125 registers against 22,000 on ``clk``, so its own tree is
about 450 ps shorter. Paths join the two trees, so buffers at the root of
``reg_clk`` delay it until its registers' mean arrival lies within 10 ps of
``clk``'s in the extracted layout.

Each of the top's scan chains is ordered again once the tree is built. A
chain keeps its flops, but takes them leaf by leaf, in the order in which it
first reached each leaf, so that most hops share a leaf buffer and need no
hold delay. A hop longer than 20 um gets a buffer beside its launching flop.

7.5 Hold
--------

Hold binds at the fast corner. The derates of 5% early and late act on the
whole insertion delay of about 330 ps there, and only the part of the tree
that launch and capture share is credited back, so a direct path between
registers whose clocks part at the root misses hold by some 20 ps before
repair, and a port path, which launches at the reference pin's early arrival
and earns no credit, by 26 to 40 ps (run H1). Each hold buffer of release
1.2 gave about 14.5 ps. Release 1.2's top held 13,288 hold buffers (run H2),
of which 5,136 served the load of the current weight set from the staging
set, 3,449 the scan chains, 2,300 the input ports and 1,343 the partitions'
outputs. The plan of release 1.3 is as follows.

- Copies between branches: the current weight set's load now runs inside
  the weight decoder's branch (section 2.3). It still takes about one delay
  cell a bit, since the set gate adds a level below the decoder's gate, but
  no longer two or three BUFx2. The boundary's table-write and read-data
  registers stand under bus gates below the core gate as in release 1.2.
- Scan chains: each chain is stitched by place and then taken leaf by leaf
  (section 7.4), so that only hops between leaves need delay. The chains
  stay within their vertical strips, which keeps each hop short.
- Input ports: their budgets count from the mean and are not changed, so
  the port paths keep their delay cells. The read data registers of the
  north band stay within 10 ps of the mean as in release 1.2.
- Repair: the extracted repair aims at 10 ps of hold slack, against 20 ps in
  release 1.2, whose served ends kept 37 to 43 ps (run H1). The constraints
  carry the 8 ps of hold uncertainty, so both the flow's slack and the
  sign-off slack count it, and the 10 ps are kept against the difference
  between the flow's extraction and sign-off's, and against flat timing
  with the partitions, which read hold 2.3 ps worse than the top alone in
  release 1.2 (run RL8). Hold repair takes the kit's delay cells HB1 to
  HB4, which the flow bars elsewhere with the other ``xp`` cells; HB1 gives
  about 13 ps in 0.058 um2, against 15 ps in 0.073 um2 for a BUFx2.

The hold buffers of release 1.2 (run H2) and of release 1.3's layout
(run A12), counted by ``make hold-census`` at the fast corner in function
mode, are given by class in the following table. Most of release 1.3's are
HB1 cells.

================  ===========  ===========
Class             Release 1.2  Release 1.3
================  ===========  ===========
AXI read data in  1,561        520
AXI other in      24           14
Descriptors in    566          256
Literal ready in  4            7
AXI4-Lite in      128          37
Resets in         5            3
Scan ports        17           4
Partition out     1,343        636
reg_clk to clk    8            6
clk to reg_clk    130          136
clk internal      5,755        1,999
SRAM              298          315
Scan chain        3,449        730
All               13,288       4,663
================  ===========  ===========

The one-cycle boundary paths that release 1.3 adds keep, in the flow's
timing of the extracted layout (run A12), the worst slacks of the following
table, in ps.

=========================================  ==========  =========
Endpoints                                  Setup slow  Hold fast
=========================================  ==========  =========
Literal line queue entries (4,288)         +87.2       +42.0
Partitions' read data pins (1,024)         +55.5       +62.4
Partitions' table-write data pins (1,024)  +16.4       +60.6
Partitions' command address pins (160)     +102.7      +62.8
=========================================  ==========  =========

The sign-off timing of layout A12 (run ST9) gives +10.5 ps of hold slack
at the fast corner and +22.5 ps of setup slack at the slow one, with the
uncertainty counted, and flat timing with the partitions +10.4 ps of hold
and +12.3 ps of setup.

7.6 Spare gates
---------------

The top carries spare gates so that its next functional change can be made
in the metal layers alone. The placement stage puts one group of gates in
each cell of a 27 um grid over the middle band and the north band, in the
row stretch nearest the cell's centre that keeps 4 um from the SRAMs and
the partitions, and a group that stands in the north band joins the band's
fence. A cell that hard blocks cover gets no group. Each group's inputs are
tied low by a tie cell of its own, which so drives 24 inputs (no fanout
limit applies to it), its outputs are left open, and the group's cells and
net are marked so that no repair removes or changes them. Release 1.2's
functional change took about ten NAND2, NOR2, inverter and AOI22 gates, so
each group holds such a cone, with a buffer and a delay cell for a hold
repair in the metal layers, and every register of the two bands has a group
within 30 um. A cone outside the group's mix takes gates from the next
group, 27 um away. Spare flip-flops are left out, because the tree builder
refuses a register that may not be changed, and a flip-flop off the clock
would be an unclocked register, so a change that needs a new register still
needs the base layers. The spares of release 1.3's layout (run A12, ``make
spare-check``) are listed in the following table.

===================  ======  =======  ===========  ==========
Cell                 Group   Groups   Cells        Area (um2)
===================  ======  =======  ===========  ==========
``NAND2x1``          3       89       267          23.4
``NOR2x1``           3       89       267          23.4
``INVx1``            2       89       178          7.8
``AOI22x1``          2       89       178          25.9
``BUFx2``            1       89       89           6.5
``HB1xp67``          1       89       89           5.2
``TIELOx1``          1       89       89           3.9
All                  13      89       1,157        96.0
===================  ======  =======  ===========  ==========

The spares take 0.64% of the top's cell area of 14,966.4 um2, which counts
no taps, and 1.0% of the layout's 115,990 cells and taps. The farthest
register of the two bands stands 23.5 um from a group.

Release 1.4 makes section 3.4's alphabet rule on group 71, 8 um from the
FSE unit's error register: a NAND2, two NOR2 and an inverter OR the
existing F_APPLY, symbol and count terms into the register's next state,
in the metal layers alone (run record E2). The other 88 groups are free.

8 Verification
==============

The reference model (``model/huf_model.py``) decodes the project's own test
cases, which a seeded generator writes from synthetic data. The model is
checked against an independent Zstandard decoder on the same sections. The
self-checking top-level testbench is written from this specification and the
Interface Specification. It covers the sustained workload, single-stream and
Treeless sections, every rejected field, tree, stream and read errors,
back-pressure on every port, register access, and each reset alone and both
together in mid-traffic. The partitions are tested where they stand, by the
top's testbench. The testbench takes its cases from a folder, so release 1.4's
change has a case set of its own (``eco/cases``), on which the ``errors``
test covers the alphabet rule of section 3.4 and lanes that stop early
with reads out.

The testbench does not reach inside the design, so it checks the clock-gate
rules of section 3.3 at the clock pins of the SRAM macros, whose models
belong to it. No clock edge may reach the table macros of lane j once slot j
has held no block, and no read of lane j has been outstanding or offered at
the read port, for 256 cycles. The margin covers reads that still wait in the
fetcher. No edge may reach any macro once the design has had no block in
flight, no descriptor offered and no read outstanding for 32 cycles. Every
lane that a block uses must be clocked before the block's last beat. The
grant bound of the literal bus (section 3.3) shows at no port, so it is
proved by model checking of the arbiter (``make formal``), with the rule
that at most one lane is granted in a cycle and that it is the lane named
on the bus. The same target
proves that, given the intake rules of the Interface Specification, the
scheduler gives no lane a literal count above 4,096, so the lanes' clamp
never acts on a section that intake accepts. ``make formal-long`` proves
that the FSE weight decoder never waits for a byte once its backward pass
runs, given responses in request order, so loading its entry register in
more states changes no output.

Beyond the sign-off command, the project's own checks are run on the final
netlists and layouts of both levels, as the following table lists.

=====================  =======================================================
Check                  What it holds
=====================  =======================================================
Scan shift             A pattern with a marker shifts through all 54 chains
                       of the top (10 a partition) and leaves each scan
                       output in order, with the chain's inversion parity
Reset check            No control output of either level is unknown in any
                       cycle after reset, in four-state simulation of the
                       RTL and of the final netlists
Gating lockstep        The top's RTL and a copy of it with every clock gate
                       held open show the same values at every port in
                       every cycle after reset, under the same stimulus,
                       and each stream command's fields stand still at the
                       partition's pins as the boundary's valid rises
Gate enable cone       The RTL's fan-out from the fetcher's count of
                       outstanding reads ends in the core gate's enable
                       registers and enable pin, and reaches no port
Equivalence            The final netlist of each level equals its RTL with
                       ``scan_en`` low
Flat timing            Top and partition netlists linked, each level's
                       extracted parasitics, both modes, three corners
Idle power             Standard-cell power in the idle window is at most 15%
                       of that over the load window of the workload run
SLVT share             At most 28% of the logic cells
Utilization            Cells, taps and macros over the core
Release compliance     No ``fakeram_256x128`` in any netlist, DEF or GDS
Hand-off views         LEF pins equal to the final DEF's, and Liberty arcs
                       within 5 ps of the level's own timing at three corners
=====================  =======================================================

9 RTL freeze
============

The RTL is frozen at commit e0e1a52. The last change removed the credit
assertions of ``huf_fifo``, which fired at time zero of the gate-level
simulation from a random start, before the reset pipeline had acted. Any
later RTL change needs a reason from a report, a review finding or a failing
test, recorded with the change.

Release 1.1's RTL (commit 653fbd1) is frozen with its layout. Release 1.2
changed it only by a patch (finding 25 of the Design Review), which its
build applied to a copy, and its top was made by ECO on release 1.1's routed
database (commit cdf6b9c).

Release 1.3 takes the top's RTL out of the freeze for area recovery, with
the locked testbench and cases unchanged. Its RTL holds release 1.2's patch,
and changes the boundary's bus registers, the literal buffer's queues and
the place of the current weight set (sections 2.3, 3.5 and 7.1, and
findings 37 to 55 of the Design Review). The partition's RTL, constraints,
flow and layout stay those of release 1.0.
