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
31    Count of outstanding reads, ``!r_accept`` Core gate open longer, power     ``gate_cone`` and the lockstep
      stuck at 1                                only                             check's quiet-gate assertion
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
