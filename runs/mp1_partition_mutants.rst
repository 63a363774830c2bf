.. ============================================================================
.. mp1_partition_mutants.rst : partition mutant survivors of the release run
.. ============================================================================

=================================================
Run MP1: partition mutant survivors answered
=================================================

The partition's release sign-off caught 28 of 30 mutants over all modules and
18 of 20 in control logic. The mutants are placed in ``huf_partition``, so
each one stands in all four partitions of the top's testbench. The four
survivors are listed in the following table.

=====  =======  ===========================================================
No.    Draw     Mutation
=====  =======  ===========================================================
16     all      Reset loop of ``slot_data`` in lane 1: bit 2 of one write
                address inverted, so one prefetch slot keeps its value
                through ``rst_n``
20     all      ``huf_lane.sv:578``: ``empty_stream`` stuck at 0, so lane 2
                sends the report of a zero-literal stream as a line write
99     control  ``huf_lane.sv:587``: bit 3 of ``pack_line`` stuck at 0 in the
                increment after a flushed line, in lane 2
110    control  ``huf_part_litwr.sv:59``: write flag of lane 2 stuck at 1 on
                the partition's literal bus
=====  =======  ===========================================================

1 Test added
============

Mutants 20 and 110 have one effect: the final report of a zero-literal stream
in slot 2 reaches the literal buffer as a write of line 0. A four-stream
section of 6 or 9 literals gives stream 3 no literals, and no case put one in
slot 2. Even there the extra write changes no literal, because it lands in a
segment that the block never reads and the write hold keeps it off the
previous block's line 0. It does change when the report is taken. A real
write of line 0 waits while the aligner has still to read line 0 of stream 3
of the slot's previous block, and the report waits with it.

The order case now ends with a block D of about 1,000 literals in each slot,
then a block E in each slot whose stream 3 has no literals and is in error
(leftover bits in slots 0 and 1, last byte 0 in slots 2 and 3). The blocks
before them are unchanged. The ``order`` run withholds ``lit_ready`` while the
aligner reads D of each slot in turn and requires ``ERROR.stream``, with
``ERROR_BLOCK`` naming E, before D has left. A zero-literal stream writes no
line, so the hold rule of the specification cannot delay its report. The
clean run records the error 410 to 560 cycles into the hold (3,260 cycles in
slot 0, where the count starts with the descriptors).

The check was run on scratch copies of the RTL with each mutation applied to
lane 2 by hand. Both failed ``order`` at slot 2 after the limit of 10,000
cycles, with ``ERROR 0x00000000``, and the real RTL passed every run.

2 Survivors
===========

Mutants 16 and 99 remain. No output can show either within the specification,
and the design stays as it is.

=====  ===================================================================
No.    Reason
=====  ===================================================================
16     ``slot_data`` feeds only the chunk register, through a load, and a
       load needs ``held`` above 0. ``rst_n`` and every accepted command
       set ``held``, ``head_slot`` and ``fill_slot`` to 0. Fills and
       consumes then step both pointers through the slots in the same
       order, and only a running lane fills, so every slot that is loaded
       was written by a fill of the current stream. The value that a slot
       takes at reset is never read. A scratch copy with no reset of
       ``slot_data`` at all passed all 11 runs with random initial values.
99     The increment is taken only for the lines that a lane writes in
       ``DUMP``, and a lane reaches ``DUMP`` only for a stream in error, so
       the block is in error and its literal values are undefined by the
       Interface Specification. The wrong indexes (1 to 8) stay inside the
       stream's own segment of the slot, and the write hold still keeps
       them off unread lines of the previous block. The one effect left is
       timing. The stream's later lines, and with them its error report,
       wait for fewer lines of the previous block. That is seen only by
       knowing how far the aligner has read ahead of the literal port,
       which the specification does not state. A scratch copy with this
       mutation passed the new check.
=====  ===================================================================

3 Figures
=========

The runs compare as follows. The simulation time is the sign-off command's
sum over the 11 runs on a shared machine. Run one after another on the same
machine, the runs took 6.3 s together, 0.46 s of it ``order`` (0.32 s
before).

==========================  ================  ================
Figure                      Release run       MP1 (86f6ca9)
==========================  ================  ================
Partition mutants, all      28 of 30          29 of 30
Partition mutants, control  18 of 20          19 of 20
Partition lines covered     99.44%            99.44%
Partition branches covered  97.66%            97.66%
Partition simulation        6.7 s             9.1 s
Top mutants, all            26 of 30          26 of 30
Top mutants, control        19 of 20          19 of 20
Top review faults           12 of 12          12 of 12
Top simulation              --                9.0 s
==========================  ================  ================

The reports are those of ``signoff run signoff/huf_partition.toml --only
lock,design,bench,coverage,mutants -j 4`` in ``build/signoff/mut-part`` and
``signoff run signoff/moguer_huf.toml --only
lock,design,bench,coverage,mutants,faults -j 4`` in ``build/signoff/mut-top``.
The top's survivors are its earlier ones (9, 10, 26 and 28 over all
modules, 91 in control logic), its coverage stays at 99.24% of lines and
98.11% of branches, and every bench run passed on both levels. ``make
model-check`` passed on the regenerated cases. Gate-level runs of the
new check were not made.
