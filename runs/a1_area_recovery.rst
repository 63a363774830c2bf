.. ============================================================================
.. a1_area_recovery.rst : the top's area and hold, release 1.3
.. ============================================================================

==================================================
Runs H2 to A12: area and hold recovery at the top
==================================================

Release 1.2's top (layout B11 with the ECO of run E1) held 16,764.4 um2 of
cells, 109,849 instances as placed and 13,288 hold buffers. Release 1.3
lays the top out again inside release 1.2's chip interface, with the
partition unchanged. Runs H2 to A12 traced the hold buffers, judged each
change at the layout and settled on layout A12. Their figures are given in
section 2.

1 Cause
=======

Run H2 (commit 33ee7b0, ``make hold-census`` on the rebuild of B11, which
the ECO left as it was) put the hold buffers of release 1.2 in the
following classes at the fast corner::

    class               buffers   ends
    AXI read data in       1561    264
    descriptors in          566    129
    AXI4-Lite in            128     39
    partition out          1343    848
    clk to reg_clk          130     40
    clk internal           5755   2390
    SRAM                    298    167
    scan chain             3449   2826
    all                   13288   6856

5,136 of the ``clk internal`` buffers lay on the load of the current weight
set from the staging set (``u_weight_dec`` to ``u_table_build``), 2.5 a
bit, between two branches that share only the core gate's tree. The
partition outputs' 1,343 served the boundary copies of the literal lines.
Each hold buffer was a BUFx2 or BUFx4 of about 14.5 ps.

The cell area split as 8,179 um2 of flip-flops (22,439), 6,045 of logic,
1,294 of repair buffers, 1,068 of hold buffers and 179 of clock tree. The
largest register groups were the literal line queues (4,288), the two
weight sets (4,096), the boundary's copies of the table write, read data
and literal line for each partition (3,172) and the command copies (284).

2 Trials
========

Each trial was laid out to the final stage at four threads, about six
minutes, from the partition of release 1.0. The figures are given in the
following table. Cell area is that of sign-off's ``cell_area_um2``, hold
buffers are the cells named ``hold*``, and idle share is the idle-power
check's standard-cell idle power over full load.

=====  ========  ==============================================  =========  =======  =======  ==============
Run    Commit    Change against the run before                   Area um2   Hold     Leaves   Idle, load mW
=====  ========  ==============================================  =========  =======  =======  ==============
H2     33ee7b0   release 1.2's top (B11)                         16,764.4   13,288   742      1.26%, 104.53
A1     scratch   shared table-write and read-data registers,     15,277.8   3,023    627      --
                 lines into the queues from the pins, current
                 set loaded by a multiplexer on the decoder's
                 gate, delay cells for hold, aim 10 ps
A2     7b914a3   current set under a set gate below the          14,928.0   4,595    --       --
                 decoder's
A3     bf9e0c8   spare gates                                     14,913.9   3,805    657      1.30%, 104.72
A4     scratch   pins from the interface reference               --         --       --       --
A5     scratch   read data for each pair, north and south, free  --         --       --       --
                 registers at the root, spares with delay
                 cells; global routing failed
A6     scratch   pairs west and east                             15,207.7   3,223    932      1.22%, 104.48
A7     scratch   A6 without the free registers at the root       15,232.4   2,855    656      --
A8     scratch   A6 with spares as in A3                         15,293.8   5,031    1,044    --
A9     scratch   one read data set, masked at each partition's   15,131.5   3,643    806      1.25%, 104.98
                 pins by its valid, no free registers at the
                 root
A10    scratch   A9 with the free registers at the root          15,301.6   3,868    686      --
A11    scratch   A9 with area recovery in the extracted repair   15,131.5   3,643    806      --
A12    d517f55   one read data set, unmasked, free registers at  14,966.4   4,663    792      1.19%, 104.90
                 the root, command fields from the scheduler
=====  ========  ==============================================  =========  =======  =======  ==============

A1 loaded the current set through a load-enable multiplexer on the weight
decoder's gate, which took the 2,048 bits' hold buffers away at the cost of
2,048 multiplexers (logic 6,292 um2 against 6,045). A2 gave the set a gate
of its own below the decoder's, which keeps the load inside one branch at
about one HB1 a bit and saved 350 um2 against A1, so A2's form stayed.

ST8, the sign-off command on A3 (commit bf9e0c8, 58 minutes on eight
threads), passed 28 checks, the goals among them (14,913.9 um2), and
failed the frozen check: place_pins had placed 844 pins anew for the new
netlist::

    FAIL  frozen       2 of 4 items passed, 317 s
            fail pins: 844 changes: desc_data[0] (was M4 0.0 306.624 0.084 306.648,
            is M4 0.0 310.368 0.084 310.392), ...

The floorplan now places every signal pin from the interface reference
(A4, 955 pins equal to release 1.2's in layer, shape and place). ST8 also
failed levels, since no partition run had judged the new RTL, and record,
whose figures were release 1.2's, and its mutant draw held release 1.2's
six survivors (24 of 30) under the 'tool:' row.

The idle-power check of A3 gave 1.002 mW of idle top power against 0.961
in release 1.2, and the partitions' load power rose by 0.36 mW each, since
one read data register made every word toggle the pin registers of all
four partitions. A5 shared the read data between the two partitions of
each side, north and south, which put 512 horizontal wires into the south
edge of the middle band and failed global routing::

    [ERROR GRT-0232] Routing congestion too high.
    4% of the die asks for more than detailed routing can fill, up to 149%
    near (164.2, 194.9) um

A6 paired the partitions west and east, across the band, and routed. It
took the partitions' load power back to 19.53 mW (19.41 in release 1.2)
and, with the partitions' reset and enable pin registers and the core
enable's hold beside the root gate, the top's idle power to 0.911 mW, but
its area came out 15,207.7 um2. A7 and A8 showed that the free registers
at the root do not cause the larger trees: the tree's leaf count went from
656 to 1,044 between runs that differ only in the spares' cells, so the
tree builder's result moves by some 40 um2 of clock cells and 150 um2 of
hold and repair cells from run to run. A9 masked the shared read data at
each partition's pins, which cost 1,024 AND gates and more load power than
A6 (104.98 mW). A11 asked the extracted repair to recover area, which it
did not, since setup slack stood within 1% of the period of its margin.

A12 keeps one unmasked read data register, the free registers at the root
and the spares with their delay cells, and drives the stream command's
fields from the scheduler's own registers (Design Specification, section
2.3), 284 flip-flops fewer. It was laid out as a trial and again in the
build of its commit, byte for byte alike (GDS ``4d7ef9ddf0484aa4``).

Runs Q4 and Q5 (scratch, the aligner's line queue at 4 and 5 entries) gave
9,119 and 9,431 literals per 1,000 cycles in the workload and 1,112 and
1,108 in the tiny case, against 9,582 and 1,116 at 6 entries, so the queue
kept its depth.

3 Final layout
==============

A12's hold buffers by class at the fast corner, in function mode, are
given in the following table against release 1.2's (H2).

================  =======  =======
Class             H2       A12
================  =======  =======
AXI read data in  1,561    520
AXI other in      24       14
Descriptors in    566      256
Literal ready in  4        7
AXI4-Lite in      128      37
Resets in         5        3
Scan ports        17       4
Partition out     1,343    636
reg_clk to clk    8        6
clk to reg_clk    130      136
clk internal      5,755    1,999
SRAM              298      315
Scan chain        3,449    730
All               13,288   4,663
================  =======  =======

Of A12's 4,663 hold buffers, most are HB1 delay cells. The new one-cycle
boundary paths keep, in the flow's timing on the extracted layout, the
worst slacks of the following table (ps).

=========================================  ==========  =========
Endpoints                                  Setup slow  Hold fast
=========================================  ==========  =========
Literal line queue entries (4,288)         +87.2       +42.0
Partitions' read data pins (1,024)         +55.5       +62.4
Partitions' table-write data pins (1,024)  +16.4       +60.6
Partitions' command address pins (160)     +102.7      +62.8
=========================================  ==========  =========

Run SP6 (commit 9862329, the partition's layout of release 1.0)
signed the partition off again on the new top's workload, SIGNOFF PASS on
28 checks, its power now 96.71 mW against 96.29 mW. Run ST9 (commit
5e1ca1f, layout A12) ran the top's sign-off without mutants, DRC, LVS,
equivalence and the netlist simulations, and recorded its figures::

    PASS  frozen       4 of 4 items passed, 170 s
    PASS  slack        36 of 36 items passed, 374 s
    PASS  power        4 of 4 items passed, 512 s
    PASS  ir           2 of 2 items passed, 770 s
    PASS  routing      6 of 6 items passed, 1244 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PARTIAL moguer_huf (not signed off): 23 passed

Its figures are 14,966.4 um2 of cells, 484.80 mW of workload power, +22.5
ps of setup slack, +10.5 ps of hold slack, 1.776% of static drop, 29.2 ps
of clock-pin slew and 29.7 ps of port skew, with 101,243 cells placed. The
own checks on A12's build passed but the top's view check, whose slow view
gives the hold arcs of ``m_axi_arready`` and ``m_axi_rvalid`` 5.4 and 6.4
ps above the level's timing, against 5 ps; that miss stands in
``signoff/pending``. Flat timing gave +12.3 ps of setup and +10.4 ps of
hold, the idle-power check 1.244 mW idle against 104.898 mW under load
(1.19%), the equivalence check 5,000 of 5,000 points, and scan shift 54
chains. The release run RL9 repeated the layouts from a clean checkout.

4 Not checked
=============

The trials A4 to A11 were not signed off, and their layouts were not kept.
A metal-only change was not made on A12's spares; only their kinds, places
and reach were checked (``make spare-check``). The load power of the
partitions under A12's shared read data register is 0.36 mW a partition
above release 1.2's by the idle-power check, and the sign-off power check,
which takes each partition's power from its own run of the top's workload,
counts it there.
