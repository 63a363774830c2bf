.. ============================================================================
.. e2_fse_symbol_eco.rst : the weight alphabet rule by metal-only ECO
.. ============================================================================

==================================================
Run E2: the weight alphabet rule by metal-only ECO
==================================================

1 Change
========

Release 1.3 accepted an FSE weight description that gives a count to a
symbol above 11 when no state of the weight bitstream decodes that symbol,
against the Design Specification, section 3.4. The FSE unit took such a
count into the table only as a placeholder symbol, so the error rose only
when a state decoded it. Release 1.4 flags the description in F_APPLY,
where the count is read: the error register sets when a symbol of 12 or
above gets a count other than 0, a count of -1 included. The change is the
patch ``eco/fse_symbol_count.patch`` on a copy of ``rtl/``, which stays
release 1.3's, so ``make`` still rebuilds layout A12 and ``make eco``
changes its routed database.

2 Test
======

The bench and its cases are locked, but the bench takes its cases from
any folder (``+cases=``). The generator writes a case set of its own for
the change (``model/gen_cases.py --set fse-symbols``) to ``eco/cases``,
and the bench's ``errors`` test runs on it. It holds the Design
Specification's example first and ten stray counts after it (symbols 12,
13, 14, 97, 160 and 255, counts of -1 up to 7, one and four streams,
accuracy logs 5 and 6), one of them after zero counts for symbols 12 and
13, each followed by Treeless blocks that must be in error, a correct tree
and a Treeless block on it, a correct tree that lists weight 11, and the
AXI and stream errors that the test needs. The generator writes the blocks
that the rule puts in error to ``alphabet.hex``.

``make fse-symbol-test`` runs the test on release 1.3's RTL and on the
patched copy (run FS1). Release 1.3's run must end with the bench's verdict
and miss ``lit_error`` on exactly the listed blocks in both passes of the
test, with no other complaint than those that follow from them, and the
patched run must pass::

    run      RTL                               exit  seconds  verdict     lit_error missed
    frozen   rtl                                  1      2.0  BENCH FAIL  50
    eco      build/eco2/moguer_huf/rtl            0      1.5  BENCH PASS  0

    frozen: fails on the literal port on the listed blocks alone, as it must
        pass 1: 25 blocks without lit_error, as listed
        pass 2: 25 blocks without lit_error, as listed

RTL that flags only symbol 12 or only symbols from 13 fails the target on
either side, RTL that also flags symbol 11 fails on the correct tree that
lists weight 11, and so do a list without one block and a log with a data
mismatch or a watchdog stop added. The same run stands in the ECO's
sign-off configuration as the bench run ``test=errors,cases=cases``.

3 ECO
=====

Layout A12 has 89 groups of spare gates. The new term is the AND of three
conditions that the weight decoder already computes: F_APPLY while neither
reset nor clear is in effect, a symbol of 12 or above, and a count field
other than 1. A random simulation of the routed netlist over the FSE
unit's registers found a net for each, and four spare gates of group 71,
8 um from the error register, OR their AND into the register's old next
state::

    error D = old D | (apply_run & symbol_high & !count_zero)

``eco/fse_symbol_count.tcl`` names the three nets and the old next state by
their drivers, checks each driver's and each spare's cell before it wires
them, and takes the NAND2, two NOR2 and the inverter off their group's tie
net. No cell is added, removed, resized or moved, no fill changes, and the
ECO stage routes nine nets again (the three condition nets, the old next
state, the four new nets and the group's tie net) inside one incremental
session. The stage's record reads::

    cells added       0
    spare cells used  4
      NAND2x1_ASAP7_75t_R          spare_71_0       320.004 306.450
      NOR2x1_ASAP7_75t_R           spare_71_3       321.138 306.180
      NOR2x1_ASAP7_75t_R           spare_71_4       321.894 306.180
      INVx1_ASAP7_75t_R            spare_71_6       322.596 305.910
    cells swept       0
    fill cells taken  0
    nets rerouted     9

The router's extracted timing at the error register's D pin went from
+96.7 ps to +37.5 ps of setup at the slow corner (the old next state now
passes a NOR2 and an inverter 8 um away) and from +61.1 ps to +80.5 ps of
hold at the fast corner. Detailed routing left no violation. The ECO's GDS
has SHA-256 ``4f1c769ec9bd1618...``, which CI run CI8 and release run RL10
rebuilt byte for byte.

4 Sign-off
==========

The partition's sign-off (run SP7, ``signoff/huf_partition.toml``) passed,
29 checks, on the partition that the base flow rebuilt byte for byte (GDS
``1b4d2026443d7775...``). The ECO's configuration
(``signoff/moguer_huf_eco2.toml``, run ST10 with ``--record``) passed 29
checks. Its frozen check held ports, pins, pin order, outline, placement,
base layers and clock tree to release 1.3's final top, with 0 cells added,
removed, resized or moved and 9 nets rerouted. Two checks failed.

- ``mutants`` caught 24 of 30 against 26, with the same six survivors as
  release 1.3's draw, none in the changed logic, and control 18 of 20
  (survivors 91 and 96). The command's proof step again decided none of
  them at the top's size (one other proved equivalent, one set aside), so
  the 'tool:' row stands for this configuration too.
- ``faults`` caught 11 of 12. The fault of finding 5 (a lane that reports
  idle with reads outstanding) no longer fails the ``backpressure`` run on
  the patched RTL (section 5).

Line and branch coverage by the bench stand at 99.2% and 98.6%. The
figures are release 1.3's but for the synthesized count and the new bench
item, as the following table shows.

=======================================  ====================  ====================
Figure                                   Release 1.3 (RL9)     ECO (ST10)
=======================================  ====================  ====================
Setup WNS, slow                          +22.5 ps              +22.5 ps
Hold WNS, fast                           +10.5 ps              +10.5 ps
Cell area                                14,966.4 um2          14,966.4 um2
Instances as placed                      101,243               101,243
Cells synthesized                        72,513                72,745
Literals per 1,000 cycles, workload      9,582                 9,582
Literals per 1,000 cycles, tiny case     1,116                 1,116
Workload power                           484.80 mW             484.80 mW
Static drop                              1.776%                1.776%
Clock-pin slew, typical                  29.2 ps               29.2 ps
Port skew                                29.7 ps               29.7 ps
Bench items                              15                    16
Mutants, all / control                   24 of 30 / 18 of 20   24 of 30 / 18 of 20
=======================================  ====================  ====================

5 The fault of finding 5
========================

The fault of finding 5 (a lane that reports idle while reads of its stream
are still outstanding) fails the ``backpressure`` run on release 1.3's RTL
but not on the patched copy. Descriptor 7 of the locked ``errors`` case
counts symbol 12, which the patched decoder flags at once, so every later
block of that test starts 88 cycles earlier, and the memory model's
latency draws after it change. In this RTL the fault's lane loses the
count of each read that returns after it went idle, which narrows its
window of six outstanding lines until it hangs. On the patched copy the
locked runs' draws no longer leave a lane with enough reads out, so no run
of the locked bench fails on the fault, in either simulator.

The bench and its cases are locked, so the change's case set gains six
rounds of four-stream blocks of 16 literals whose streams end early with
bits left over, over streams of 8 lines, so that every lane stops with
reads out. The ``errors`` run on ``eco/cases`` then fails on the fault in
both simulators and passes without it::

    watchdog: test errors still running after 200000 cycles (10 blocks owed, 5 descriptors queued)

It failed so on the fault and passed without it with three seeds and five
variants of latency and ready (15 runs each way, in scratch copies of the
bench). The fault's entry in the ECO's configuration names that run, and
run FT3 (``--only faults``) caught 12 of 12. The stale-data form of the
finding cannot occur in this RTL, since a slot's next block follows a
table build of 256 cycles that opens the lane's gate again, so the case
shows the fault by the hang.

6 Own checks
============

The own checks ran on the ECO's build with the patched RTL (``make
eco-own-checks``): scan shift, the reset check on RTL and netlist,
equivalence of the final netlist with the patched RTL (5,000 of 5,000
points), SLVT share, utilization, release compliance, flat timing (setup
+12.3 ps, hold +10.4 ps), idle power (1.244 mW against 104.898 mW, 1.19%),
the lockstep check on three seeds and the gate-enable cone passed. The view
check gave the same two hold arcs of the slow view as release 1.3's top,
``m_axi_arready`` +5.54 ps and ``m_axi_rvalid`` +6.40 ps, which its pending
row lists.

7 View check gate (run V4)
==========================

Release 1.3's pending row of the view check passed any failure of ``make
view-check`` once it was listed. The gate now reads the check's reports
and passes only failures that are arcs named in the row within their
figures, measured on A12 (run V4) at both readings::

    FAIL slow signoff: m_axi_arready hold at clk: view 470.32 ps (470.32 as timed), level 464.78 ps, off by +5.54 ps
    FAIL slow signoff: m_axi_rvalid hold at clk: view 445.00 ps (445.00 as timed), level 438.60 ps, off by +6.40 ps
    FAIL slow views: m_axi_arready hold at clk: view 470.78 ps (470.78 as timed), level 465.35 ps, off by +5.43 ps
    FAIL slow views: m_axi_rvalid hold at clk: view 445.73 ps (445.73 as timed), level 439.45 ps, off by +6.28 ps
    pending_gate: view_check failed (exit 2) on 4 misses, each within its figure in signoff/pending

Earlier records give these arcs as 5.4 and 6.4 ps, from the views' reading
alone. Each bad input below was run through the gate on copies of A12.

=============================================  =========  =========
Input                                          Old gate   New gate
=============================================  =========  =========
A command that exits 1                         pass       fail
Partition LEF without the pin ``cmd_valid``    pass       fail
Top's fast Liberty view removed                pass       fail
A third arc (``m_axi_rlast``) 6 ps off         pass       fail
Every timing session crashed                   pass       fail
=============================================  =========  =========

The flow check no longer lets the top's hand-off step fail, and its gate
fails when either level's GDS, LEF, timing views, netlist or SPEF is
missing or empty.

8 Not checked
=============

- No check reads which lines a block in error reads, so that the streams
  of a block that the rule puts in error are not read rests on the Design
  Specification, section 3.3, and the equivalence of the final netlist.
- The exemption for a count of 0 above symbol 11 is exercised by one
  block, but no test at the ports can tell it apart, since a description
  that reaches symbol 12 is in error either way.
- The spare patch names nets of release 1.3's routed top by their drivers,
  so it holds only for that database, which the base flow rebuilds byte
  for byte.
- The reference decoder that checks the model accepts some of these stray
  counts (the Design Specification's example among them), so the rule is
  the design's, and the cases are held to the model alone.
