.. ============================================================================
.. pb1_power_breakdown.rst : release 1.0 power by unit and by clock
.. ============================================================================

==================================================
Run PB1: release 1.0's top power by unit and clock
==================================================

Release 1.0 met the idle limit with 0.47 points to spare, and the idle
figure had not been divided between the tree, the free registers and the
gated units. Run PB1 ran ``make power-breakdown`` (``scripts/power_breakdown.tcl``,
commit 7f00273) on the final netlist, parasitics and recorded activity of
run RL2 (commit 489deca), at the typical corner.

1 Result
========

Two thirds of the top's idle power went to the clock pins of the 7,692
registers on the ungated ``clk``, and almost all the rest to the 654 tree
cells that drive them. The gated units drew 0.02 mW. The figures are given
in the following table, in mW.

=====================================  ========  ========
Part                                   Load      Idle
=====================================  ========  ========
Registers on ungated ``clk``           9.914     10.100
  boundary registers (3,656)           4.714     4.846
  fetcher (1,552)                      2.014     1.991
  scheduler (1,431)                    1.844     1.900
  descriptor queue (1,022)             1.301     1.322
``clk`` tree above the unit gates      4.914     4.914
Unit gates, their trees and registers  12.782    0.021
Register file and ``reg_clk`` tree     0.175     0.175
Partition trunk                        0.110     0.110
Logic and repair buffers               4.900     0.118
Top, standard cells                    32.793    15.426
=====================================  ========  ========

The clock network of the top drew 9.245 mW under load and 5.124 mW idle,
without the registers' clock pins, which the timer counts as sequential
power. A register on the free clock costs about 1.3 uW at 1.05 GHz whether
or not it loads. The tree above the unit gates is the same under load and
idle, 641 of its cells feed only free registers, and the path that it
shares with the unit gates is 13 cells (0.14 mW). Moving the unit gates to
the root would therefore save almost nothing, while stopping the free
registers saves nearly all of the idle figure.

2 Checks
========

Every cell falls in exactly one group of each table, and each table sums
to the timer's total within 0.1% (15.4257 mW idle and 32.7933 mW under
load, standard cells). The script stops on a cell that no rule or two rules
match, a clock net that reaches a data pin, a register without a clock, or
a sum that misses the total. A copy with the register file's rule renamed
failed on ``u_regs.bvalid_q``, and a rule that overlapped another failed as
well.

3 Not checked
=============

Synthesis keeps unit names only on registers and wrappers, so combinational
cells and repair buffers are not split by unit. The load figures carry the
hidden toggles of unknown values (section 4 of run IP1). One corner and one
seed.
