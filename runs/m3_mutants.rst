.. ============================================================================
.. m3_mutants.rst : survivors answered, and the review's findings as faults
.. ============================================================================

==============================================
Run M3: mutant survivors and review faults
==============================================

Run M3a repeated the mutant check on commit 67be216 with the draw of run M2
(``signoff run ... --only lock,design,bench,mutants``):
26 of 30 mutants caught over all modules and 16 of 20 in control logic, with
the survivors listed in the following table.

=====  =======  ===========================================================
No.    Draw     Mutation
=====  =======  ===========================================================
9      all      ``huf_round_robin.sv:40``: bit 0 of ``grant_lane + 1`` stuck
                at 1 (literal bus arbiter of partition 0)
10     all      ``huf_fse_weights.sv:592``: entry register load enable stuck
                at 1
26     all      ``huf_lane.sv:183``: bit 2 of ``~chunk_index`` stuck at 1 in
                the zero fill below a stream's first byte
28     all      ``huf_lane.sv:163``: count clamp constant 4,096 read as 6,144
91     control  ``huf_scheduler.sv:465``: ``remain_q`` load condition inverted
92     control  ``huf_lane.sv:214``: ``literals_done | stream_error`` stuck at
                0 in the lane's step
102    control  ``huf_lane.sv:80``: lane gate enable stuck at 1
104    control  ``huf_scheduler.sv:715``: bit 1 of ``lw_out_q`` stuck at 0 in
                the partition 3 credit count
=====  =======  ===========================================================

1 Tests added
=============

The testbench may not reach inside the design, and the sign-off command
refuses a ``bind`` into it, so the clock-gate rules are checked where the
gated clocks end: at the SRAM macros, whose models belong to the testbench.
A package shared with the models carries the idle ages that the testbench
derives at the ports. A lane's table macros may see no clock edge once its
slot has been idle for 256 cycles, and no macro may once the design has been
idle for 32. In the clean runs the last edge came at most 4 cycles into a
slot's idle time and 8 into the design's. Mutant 102 now fails ``tiny``
(lane 0 of partition 2 clocked while its slot is idle), and mutant 104 fails
``backpressure``, because the wrong credit count holds partition 3 on, and
with it the literal buffers' clock.

Mutant 92 made a lane wait for 11 more bits after its count. On every
existing case that cost no cycle at all, even with all 16 lanes mutated, since
the zero fill below a stream's start supplies those bits. The new ``bound``
case codes every stream's count into the first line that its lane reads,
leaving fewer than 11 bits of that line, and the memory holds back each
lane's later lines by 600 cycles. The ``errors`` run sends its four blocks one
at a time and fails a block that leaves more than 2n + 32 cycles after its
last first line. Clean blocks leave 42 to 47 cycles after it (bounds 58 to
66), and mutant 92 left 642.

2 Survivors
===========

Run M3b, with the tests of section 1 on the testbench of commit 6d34ca3,
caught 26 of 30 and 19 of 20. Its survivors are listed with their reasons in
the following table. No test can reach them, and the design stays as it is.

=====  ===================================================================
No.    Reason
=====  ===================================================================
9      The arbiter's order changes which lane's line is written first and
       no output. ``make formal`` proves the grant bound on the RTL (a
       waiting lane is granted before ``LANES`` other lines pass) and fails
       on a copy with this mutation at step 5.
10     The register is loaded in more states, but it is read only in
       ``F_RUN`` and ``F_LAST``, and every ``F_RUN`` cycle already loads it:
       a pass runs backward from the tree's last line, which arrives last,
       so no byte is missing once ``F_RUN`` is reached. A proof of the
       module alone, with its inputs free, found a difference, since free
       inputs reach states that the weight decoder never drives.
26     The zero fill changes only bits below a stream's first byte. A lookup
       reads them only when the stream has run past its start with literals
       still due, which makes the stream an error, whose literals are
       undefined, and the bits left never return to zero.
28     No count above 4,096 reaches a lane, so the clamp never acts.
       ``make formal`` proves this of the scheduler under the intake rules
       (1 to 16,384 literals, at least 6 in four streams, at most 1,023 in
       one), and fails at step 14 without the rule of 6.
91     ``remain_q`` is read only in ``I_CALC3``, and its inputs are held from
       the hand-off until the block is issued, so loading it in
       ``I_CALC2`` gives the same value. A proof of the mutated scheduler
       against the original was undecided after 300 s.
=====  ===================================================================

3 Faults of the review
======================

Each serious finding of the Design Review that a testbench run covers is now
a fault in ``signoff/moguer_huf.toml``, a patch in ``tests/faults/`` that
plants its failing case, with the run that must fail on it. The first faults
run caught 10 of 12. The fault of finding 1 (a stream reported complete when
its final line reaches the literal buffer, before the write) failed
``workload`` but not ``small``, whose short blocks leave too little time
between report and read, so the review now names ``workload`` first. The
fault of finding 14 (a Treeless block built from an invalid set) passed every
run, because the block still ended in error through its streams and the
one-by-one runs accepted either error bit. The generator now writes the
``ERROR`` bits of each block (``causes.hex``), and the runs compare them.

Two faults were seen to pass before the tests that now catch them: a table
built only after the previous block has drained gave 8,996 literals per
1,000 cycles in the workload, and a builder of 512 cycles a table 9,282,
both above the 7,000 target. The workload is now held to at least 9,400, and
the tiny run, which checked no figure, to at least 1,050 (1,113 measured,
981 with the slow builder).

On the registered descriptor port (commit e18ca7c) two faults needed
changes (run FT2, 12 of 12 caught after them). The patch of finding 6 no
longer applied and was written again for the new lines. The fault of
finding 5 (a lane idle while reads of its stream are out) no longer fails
``errors``: the next block of the slot now arrives a cycle later, after the
late lines have drained. It fails ``backpressure``, where the slot hangs, so
the fault and the review name that run first. The ``errors`` case has lost
that sensitivity, and no new case restores it yet.

4 Figures
=========

The runs compare as follows.

=======================  ================  ================
Figure                   M3a (67be216)     M3b (6d34ca3)
=======================  ================  ================
Mutants, all             26 of 30          26 of 30
Mutants, control         16 of 20          19 of 20
Lines covered            99.23% (M2)       99.23%
Branches covered         98.10% (M2)       98.10%
Simulation, 11 runs      8.6 s             6.9 s
Review faults caught     --                12 of 12
=======================  ================  ================

Each new check was seen to fail on a bad input, in a scratch copy built and
run as the sign-off command builds the testbench: the lane clock rule with
every lane gate enable stuck at 1 (all runs), the design rule with mutant 104
(``errors``), the count bound with mutant 92 (642 cycles against 66 in run M3b),
the per-block rise check with the slot rotation shifted by one, the floors
with the faults above, and the ``ERROR`` comparison with the fault of
finding 14. Gate-level runs of the new checks were not made.

The reports are those of ``signoff run`` in ``build/signoff/m0`` (M3a),
``build/signoff/m`` (M3b, with coverage) and ``build/signoff/f`` (faults,
``--only lock,design,bench,faults``). The partition's own bench check passed
on the same testbench, through the top as before.
