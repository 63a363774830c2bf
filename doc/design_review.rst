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
       valid block in the same slot; read error mid-stream)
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
