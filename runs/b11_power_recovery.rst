.. ============================================================================
.. b11_power_recovery.rst : the top's root gating, from trial to layout
.. ============================================================================

=================================================
Runs G1 to B11: the top's clock gated at its root
=================================================

Run PB1 put two thirds of release 1.0's idle power in the clock pins of the
7,692 registers on the top's ungated ``clk`` and most of the rest in the
tree that drives them. Runs G1 to B11 judged three ways of gating that tree
at the clock stage and took two of them to the final layout. The partition
was not changed, and its GDS stayed byte for byte that of release 1.0.

1 Trials at the clock stage
===========================

Each trial was powered with ``make stage-power``: the workload and idle
runs on the clock stage's netlist, with wires estimated from the placement
and the partition's final views, by the method of run IP1 (from unknown
values). Release 1.0's clock stage (run RL2) was powered the same way. The
results are given in the following table.

==========================  ===========  ===========  ===========  ===========
Figure                      RL2          G1           G2           G3
==========================  ===========  ===========  ===========  ===========
Gates at the root           none         6            1            1
Tree's skew (builder)       24.1 ps      33.2 ps      162.1 ps     70.3 ps
Latency (builder)           468-492 ps   479-512 ps   445-607 ps   493-563 ps
Hold buffers at the tree    4,642        7,475        6,576        7,330
Full load, standard cells   107.399 mW   108.085 mW   --           107.633 mW
Idle, standard cells        15.656 mW    1.480 mW     --           1.254 mW
Idle / full load            14.58%       1.37%        --           1.16%
==========================  ===========  ===========  ===========  ===========

G1 (commit e492cda) put all six gates that ``clk`` drives at the root, the
core gate and the unit gates. The tree was tight, but each path between two
units' trees paid the derate over its whole insertion delay, and the hold
buffers at the tree rose by 2,800. G2 (uncommitted, G3 without its last two
changes) kept only the core gate at the root, with the unit gates inside
their units below it as in release 1.0. Its north band came out up to 50 ps
early: the band's leaves are moved after the tree is balanced, and with the
gate at the root the band's branch was three levels shorter. G3 (commit
fbf1428) adds delay buffers ahead of any moved leaf more than 10 ps early,
and holds the core gate open 12 cycles after reset (review finding 17).
Its band leaves stood within the window, so no delay buffer was needed.

Per the breakdown of PB1, moving the unit gates to the root saves almost
nothing, since only 13 tree cells lie above them, and it costs hold buffers,
so G3 was routed.

2 Layouts
=========

B10 routed G3 and met the flow's slack at both corners (82.5%). Its
sign-off run ST7 passed every check but two: the mutant bar (24 of 30
against 26) and the levels check, which refused the partition's run of
release 1.0 because the RTL had changed since (setup +16.5 ps, hold +15.4
ps, faults 12 of 12, drop, DRC and LVS passing). Its idle power, by the
method of IP1, was 1.302 mW, 1.20% of 108.871 mW. The full-load figure was
0.23 mW above release 1.0's: the core tree and the free tree together drew
0.28 mW more than release 1.0's tree, and hold buffers and logic 0.13 mW,
against 0.21 mW less in the unit trees.

Under load the core gate is always open, so the boundary registers still
toggled their clock pins in every cycle, 4.7 mW in PB1, although their
three wide buses carry a word in a small share of the cycles. B11 (commit
7cee0c5) gives each partition's table-write, read-data and literal-line
registers a gate enabled by the bus's valid, with the review of section 4
of the design review. The results are given in the following table, from
the final layouts, by the method of run IP3 (every register started at
random).

==============================  ==============  ==============
Figure                          RL2 (IP3)       B11 (IP4)
==============================  ==============  ==============
Full load, standard cells       108.769 mW      103.983 mW
  top's own logic               32.925 mW       28.138 mW
Idle, standard cells            15.788 mW       1.320 mW
  top's own logic               15.429 mW       0.961 mW
Idle / full load                14.52%          1.27%
Toggles hidden, load            12.3%           11.6%
Hold buffers (final)            11,312          13,288
Utilization                     82.4%           82.3%
==============================  ==============  ==============

In the idle window of B11 (``make power-breakdown``) the top's 0.961 mW
go to the free tree (0.34 mW), the register file and its tree (0.18 mW),
the descriptor port stage (0.14 mW), the partition trunk (0.11 mW) and
leakage. Each boundary bus's registers draw about 0.05 mW under load
against 1.2 mW a partition for all boundary registers in release 1.0.

3 Function
==========

The locked testbench passes unchanged on the RTL of G3 and of B11 with the
same figures (9,569 literals per 1,000 cycles, 48,281 cycles), so the
sustained throughput did not change. The gating bench (four runs) and the
lockstep check pass, and coverage stayed at 99.2% of lines and 98.1% of
branches. The lockstep check (run LS1) compared 396,314 cycles a seed on
three seeds, with the core gate closed 121 times and 119 offers taken while
it was closed, up to 7 cycles after it closed. Its self-test sees five
planted faults.

The mutant runs MT1 (G3) and MT2 (B11) caught 24 of 30 over all modules
and 19 of 20 in control logic. Two survivors lie in the fetcher's count of
outstanding reads, a term of the core gate's enable. They keep the gate
open longer, which changes power and no port, and a sign-off bench may not
look inside the design, so the lockstep check's quiet-gate assertion
catches them instead (both planted in its self-test). The other four lie
in logic that this release did not change: the arbiter's next-lane bit, the
FSE entry load enable, the zero fill below a stream's start and the lane
count clamp. Release 1.0's draw (run RL2) held the same four survivors and
caught 26 of 30, and they stand in this release's draw unchanged, so the
two survivors in the count account for the miss. The miss stands in
``signoff/pending``.

4 Not checked
=============

G2 was built from an uncommitted tree and was not powered. The clock-stage
figures rest on estimated wires. Idle and load come from one seed at the
typical corner, and the SRAMs' power from their abstract views.
