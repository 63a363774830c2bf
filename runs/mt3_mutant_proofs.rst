.. ============================================================================
.. mt3_mutant_proofs.rst : the top's mutant survivors and the proof step
.. ============================================================================

==========================================
Run MT3: the top's mutant survivors
==========================================

1 Survivors
===========

Release 1.1's top misses the mutant bar with 24 of 30 caught against 26
(runs MT2 and RL4). Release 1.0's draw (run RL2) caught 26 of 30, and its
four survivors stand in release 1.1's draw unchanged. The two new survivors
took the places of two caught mutants in the count of outstanding reads
that the core gate's enable uses. The six survivors and what each changes
are listed in the following table, with the check that shows it.

====  ========================================  ===============================  ==================================
No.   Mutation                                  Change                           Shown by
====  ========================================  ===============================  ==================================
9     Literal-bus arbiter, bit 0 of the next    Order of grants on the bus, no   Grant-bound proof fails on it
      lane stuck at 1                           output                           (``make formal``, run M3)
10    FSE entry register loaded in every state  None: no reachable ``F_RUN``     Proof ``huf_weight_pass`` (run FP1)
                                                cycle waits for a byte
26    Zero fill below a stream's first byte,    Undefined literals of a stream   None at a port (run M3)
      bit 2 of the chunk index stuck at 1       in error
28    Count of outstanding reads, bit 1         Core gate open longer, power     ``gate_cone`` and the lockstep
      inverted                                  only                             check's quiet-gate assertion
29    Lane count clamp, bit 11 of the constant  None: no count above 4,096       Proof ``huf_scheduler_count``
      inverted                                  reaches a lane
31    Count of outstanding reads,               Core gate open longer, power     ``gate_cone`` and the lockstep
      ``!r_accept`` stuck at 1                  only                             check's quiet-gate assertion
====  ========================================  ===============================  ==================================

Four of the six change no output. The sign-off command replaces such a
mutant when its proof shows that the mutant changes no output, clock gates
aside, and it names a power-saving enable as a case that this covers.

2 Proof step
============

Run MT3 repeated the top's mutant check from commit 076b091 with the
patience raised from 4 to 40 in a scratch copy of the configuration
(``signoff run ... --only mutants -j 6``, 810 s). The draw, its verdict
and its survivors were those of MT2 and RL4. The proof step is compared
with the partition's in the following table, from the command's proof logs.

===============================  ======================  ======================
Figure                           Top, MT3                Partition, RL4
===============================  ======================  ======================
Flattened model                  538,791 cells           69,448 cells
Proof runs                       53                      52
CPU limit of each proof          20 s                    20 s
Proofs that printed a verdict    0                       52
===============================  ======================  ======================

The proof's CPU limit was 20 s at a patience of 4 (RL4) and of 40 (MT3),
so no setting of the configuration lets it decide at the top's size. The
item stays open in ``signoff/pending`` as a fault of the command
('tool:'). The own check ``gate_cone`` stands in for the proof of the two
survivors in the count, the count-bound proof covers the clamp, and the
proof of section 4 covers the FSE survivor. The bar stays open at a
release.

The top's count in RL3 to RL5 and in MT3, "24 of 30 caught (1 others
proved equivalent, 1 set aside)", does not rest on the proof step. Once a
mutant has passed every run of the bench, the command checks it again on a
smaller model of about 35,800 registers with 98 s of CPU. The step writes
``spreadN.log`` for mutant N, and ``spreadN_strict.log`` where the first
one proves, and the reports give it no other name. The command's own
description of the mutant check names a second analysis of survivors for
the set-aside rule, which may not finish on a large design.

Mutant 22 (``huf_lane.sv:518``) also decreases the count of literals left
in lane 0 of partition 1 on the last line of a dump. Both of its logs
printed "Property proved", and it counts as proved equivalent. Mutant 25
(``huf_lane.sv:231``) enables table macro 1 of lane 1 in partition 2 on
every lookup, not only on those whose index selects it, which gives reads
that no output uses. Its first log printed "Property proved" and its strict
log is empty, so it was set aside and not proved. The proof step printed
nothing for either. Mutant 108 of the control draw was proved equivalent
as mutant 22 was, and the step printed nothing for the six survivors or
for survivor 91. The following lines are from RL5's mutant folder
(``build/signoff/moguer_huf/mutants``). MT3's folder gives the same
verdicts, with the same logs proved or empty. ::

    mutants.csv
        22,all,equivalent,,"rtl/huf_lane.sv:518: u_partition_1.g_lane[0].u_lane.dump_last stuck at 0 as the condition of 'state <= IDLE;', in the logic of u_partition_1.g_lane[0].u_lane.literals_left"
        25,all,set aside,,"rtl/huf_lane.sv:231: 'index[2:1] == 2'(q)' stuck at 1 in 'lookup & (index[2:1] == 2'(q))', in the logic of u_partition_2.g_lane[1].u_lane.g_macro[1].macro_ce"
    runs/22.log and runs/25.log, last run (test=reset_both)
        BENCH PASS
    proofs/proof22.log and proofs/proof25.log, 20 s of CPU each
        (empty)
    proofs/spread22.log
        Property proved.  Time =     2.05 sec
    proofs/spread22_strict.log
        Property proved.  Time =     1.73 sec
    proofs/spread25.log
        Property proved.  Time =     0.47 sec
    proofs/spread25_strict.log
        (empty)
    report.json, note of the mutant check
        all: set aside by rule, without proof, and redrawn: 25. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode

Release 1.0's run RL2 replaced mutants 12 and 22 as equivalent and set
mutant 25 aside by the same step, and none of its 54 proofs printed a
verdict either, so its 26 of 30 did not rest on the proof step. The builds
of RL3 and RL4 were not kept, and their excerpts give the same count and
survivors as RL5.

3 Own check
===========

``make gate-cone`` elaborates the top's RTL with the kit's clock gate and
memories as boxes and traces the fan-out of ``u_fetch.reads_out_q``
through registers until it ends. It must end in ``core_en_q``,
``core_hold_q`` and the core gate's enable pin, and reach no port. On
commit 02b2e87 it passed with 3 registers and 1 pin reached, in 9 s. Its
self-test routes the count into the busy status of the register file and
sees the check fail on ``s_axil_rdata``.

4 Proof of the FSE pass
=======================

Run FP1 proves by model checking that the FSE weight decoder never waits
for a byte in ``F_RUN`` (``make formal-long``, ``tests/formal/long``). The
harness drives the weight decoder as the rest of the top does: one core
reset of at least two cycles, responses in request order and none unasked.
Invariants on the lines stored and in flight, on the handover between the
weight decoder and its FSE decoder and on the backward pass carry the
induction. The entry register's load enable differs from a constant 1 only
in ``F_RUN`` cycles without a byte, so survivor 10 changes no output. The
proof passed in 28 min 9 s of one thread on commit 4edff5d, too long for
CI, so it runs with ``make signoff``. Its self-test drops the assumption that no response comes
unasked and sees the proof fail at step 5 in 9 s.

The proof has these limits. Its run time varied from 10 to 28 minutes
between versions of the harness. The kit's clock gate is replaced by a
latch model of its own, which was not compared with the cell. The numbers
of the decoders' states are written into the harness, since the frontend
cannot name another module's enumeration, so a reordered state list needs
the harness changed. A second bad input, the byte port stalled by a free
input, failed on the property itself only with the search narrowed (one
valid tree, offset 0) and with the gate modelled as always open, at step
109 in 48 minutes, and that trace was not replayed with the gate model.
The proof shows the property that makes survivor 10 harmless. No run
compared the mutated design with the original.

5 Continuous integration
========================

Run CI1 repeated CI's command (``.ci/run``) on a clean clone of commit
076b091 with an empty home folder. It passed in 25 min 4 s, with both
levels routed, the function checks OPEN at the top on this item alone, the
own checks passing and 10 self-tests each seeing its failure. The previous
CI run had failed in 842 s on the scheduler's count proof, whose harness
lacked the core clock added in release 1.1.

6 Run MT4: the check repeated on a new machine
==============================================

Run MT4 repeated the mutant check of both top configurations on commit
08be049, on a newly installed machine with the same sign-off command
(version 1.6d), to see whether its proof step now decides the survivors:
``signoff run signoff/moguer_huf.toml --only mutants -j 4`` and
``signoff run signoff/moguer_huf_eco1.toml --only mutants -j 8``, each with
its own output folder and the configurations' own patience. The results
are given in the following table.

===============================  ======================  ======================
Figure                           Base top                ECO top
===============================  ======================  ======================
Run time                         948 s, four threads     688 s, eight threads
All draw                         24 of 30                24 of 30
Control draw                     19 of 20                18 of 20
Survivors, all draw              9, 10, 26, 28, 29, 31   9, 10, 26, 28, 29, 31
Survivors, control draw          91                      91, 96
Proof runs, verdict printed      0 of 53                 0 of 53
Replaced by the second step      22 and 108 proved, 25   22 and 108 proved, 25
                                 set aside               set aside
===============================  ======================  ======================

The verdicts and survivors equal those of MT3 (base) and E1 (ECO). In both
folders the 53 proof logs are empty; only the log of the step that builds
the proof model has lines. The second step's logs
of the survivors are empty at the base; at the ECO each holds the progress
lines of a property search that stops after 33 to 48 s with no verdict.
The 'tool:' rows of both configurations therefore stand as written.
