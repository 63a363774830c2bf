.. ============================================================================
.. i2_top_drop.rst : the top's drop, clock leaves and register pairing
.. ============================================================================

=====================================================
Runs I2 to I4, T5, T6 and ST3: the top's three misses
=====================================================

The second full run of the top (ST2) left three misses: static drop,
clock-pin slew in the north band and the pairing of the table builder's
last registers. The runs below took each to its cause and fix. They were
made on a new machine, where both levels were first rebuilt from the
committed files. The partition's full run there (SP4, commit 5cc3326) gave
SIGNOFF PASS with the figures of SP3 (setup +86.8 ps, hold +10.4 ps,
96.7 mW), and run I2 repeated the drop of run I1 to the last digit.

Static drop
===========

Run I2 (commit 5cc3326) failed as before::

    fail drop/VDD: 5.961 % (at most 2), 41.7 mV at u_partition_2 (102.114, 88.716)
    fail drop/VSS: 5.0227 % (at most 2), 35.2 mV at u_partition_3 (286.146, 89.1)

A first try of the same check before the partition's own run had ended
passed with 105 mW in total: the check takes a partition's power from that
run, and counted each partition at 0 W without it. The partition's run must
therefore end before the top's drop is judged.

The check writes one voltage for each partition, at its centre, and the
current of every grid segment. Next to the worst node, the two M6 segments
of the partition's pin carry 2.16 mA and 1.17 mA, together 1/39 of the
partition's 138 mA, and no segment of the grid carries more than 4 mA. The
check therefore feeds each of the 39 VDD pins of a partition at its middle,
and that current runs along the 0.288 um pin (1.32 ohm/um) to the nearest
M7 joins, 3.3 um and 7.5 um away, before it reaches the mesh. The M8 and M9
straps (1.6 um at a 21.6 um pitch) added a wide spread from the bumps. The
two fixes below go to these two causes.

=====  ===============================================  =========  =========  ==================
Run    Grid                                             VDD drop   VSS drop   Top's own cells
=====  ===============================================  =========  =========  ==================
I2     M7 0.544/10.8, M8 and M9 1.6/21.6 (width/pitch)  5.96%      5.02%      14.1 mV (I1)
I3     M8 and M9 1.8/6.48                               2.75%      2.38%      3.7 mV
I4     and M7 0.544/5.4 (commit c58cd50)                1.78%      1.62%      4.7 mV
=====  ===============================================  =========  =========  ==================

M8 and M9 carry nothing but supply, so they now take straps of 1.8 um, below
the rules' 2 um maximum, at a 6.48 um pitch. M7 straps every 5.4 um join each
partition pin twice as often and take 20% of the M7 tracks. In run I4 the worst
nodes are still the partitions' centres (12.4 mV on VDD), while no cell of
the top drops more than 4.7 mV.

The check's figure at the partitions rests on its model of a hardened
block, whose current it puts at the middle of each supply pin. The
partition's cells draw it along the whole pin through the M5 joins every
2.16 um, so the drop along the pin is smaller than the check finds. The
partition's own run measures its drop from its pins (0.17%), which adds to
the top's.

North band clock leaves
=======================

The 13 clock pins over the slew limit (66.5 ps at the typical corner in ST2)
all hang on one leaf, ``clknet_leaf_334_clk``, whose buffer stood at
x = 13 um, about 100 um west of its registers at x = 99 to 123 um. Eight
leaves of the read data registers had their buffers more than 30 um from
their registers, at the west end of the band or in the centre channel. The
band is a fence, and the tree's buffers
are not members of its group, so legalization moved them out of it. Run T5
(scratch) tried to join them to the group after the tree was built, which
moved none, because the tree builder had already legalized them outside. The
clock stage now moves each leaf buffer whose registers all stand in a fenced
group to their centre and adds it to the group before legalization. It
moved 20 leaf buffers in run T6.

=======================================================  ===========  ============
Figure (the flow's extraction, typical corner)           Before (I2)  T6 (c58cd50)
=======================================================  ===========  ============
Worst clock-pin slew                                     57.0 ps      32.4 ps
Leaf buffers more than 30 um from their registers        8            0
Port-path registers over 5% of the period from the mean  22 of 1,664  0 of 1,664
Worst port-path register from the mean                   -48.6 ps     -25.2 ps
Hold buffers after the tree                              8,804        13,347
=======================================================  ===========  ============

The hold buffers after the tree rose by about 4,500: the hold misses before
repair summed to -62.0 ns against -32.0 ns, while the worst fell from -148.6
to -79.3 ps. Their cause was not traced. Utilization stays at 82.9% and idle power at 13.22% (run O2).

Register pairing
================

The sign-off RTL check paired 112 registers of the table builder wrongly. Its
reader numbers the bits of an ascending unpacked array such as
``entry_two_4_q [8]`` across the array, with element 0 as the top slice,
while synthesis named element 0 by its index. The netlist's logic was the
RTL's, for example ``entry_two_4_q[0]`` is the inverted QN of
``entry_two_3_q[0]``. Synthesis of the top now numbers array bits as the
reader does, and keeps the literal buffer's eight address rows (details in
the tools' notes). A scratch check of the new synthesized netlist paired all
22,298 registers, 434 outputs and 4,596 macro inputs, where the old one left
406 points undecided. The own proof of the routed top (run O2) compares
4,991 of 4,991 points equal.

Sign-off run ST3
================

Run ST3 is the full run of the top at commit c58cd50 with these three
changes, on eight threads in 58 minutes. It ends in SIGNOFF PASS with 29
checks passed, after the partition's run SP4 on the same partition GDS. The
run wrote the top's figures to ``runs/signoff.csv`` (``--record``). Its main
figures are in the following table, beside those of ST2.

===============================  ========================  ========================
Figure                           ST2 (c65ca6a)             ST3 (c58cd50)
===============================  ========================  ========================
Verdict                          FAIL: ir, clocks, rtl     SIGNOFF PASS
Setup, slow corner               +17.2 ps                  +16.8 ps
Hold, fast corner                +16.3 ps                  +16.9 ps
Static drop, VDD / VSS           5.96% / 5.02% (I1)        1.78% / 1.62%
Clock-pin slew, typical          66.5 ps, 13 pins over     31.3 ps, none over
Registers paired with the RTL    22,202 of 22,314          22,298 of 22,298
Power, workload                  492.0 mW (I2)             492.7 mW
Mutants, all / control           26 of 30 / 16 of 20       26 of 30 / 16 of 20
===============================  ========================  ========================

The mutant draw is the same as in run M2, and the survivors are those that
``m1_mutants.rst`` lists. A clean clone of c58cd50 then passed CI (run C2), and
its GDS of both levels is byte for byte the one that ST3 signed off.
