.. ============================================================================
.. ip3_unknown_registers.rst : registers unknown through the load window
.. ============================================================================

===============================================
Run IP3: registers unknown through the load run
===============================================

Run IP1 found 2,887 registers of the top unknown through the whole load
window of the workload's netlist run, and 11.7% of the window's toggles
hidden behind unknown values. Run IP3 traced them on the final netlists and
activity of run RL2 (commit 489deca), and measured again with every
register started at random (commits 2a7f4b7 and 92a23c9).

1 Cause
=======

None of the registers is written with unknown data or feeds itself. The
workload never writes them, as the following table shows, so in silicon
they hold their power-up value and switch nothing. Other cases of the
testbench write all of them.

==========================================  =====  ===============================================
Registers                                   Count  Why the workload leaves them unwritten
==========================================  =====  ===============================================
Weight decoder, sorted positions 93 to 255  1,304  Its trees have at most 93 symbols of nonzero
                                                   weight, and only that many positions are written
Weight decoder, tree store bytes 96 to 127  256    No tree reaches a fourth line (largest offset
                                                   and size 92 bytes)
Table builder, sorted list 93 to 255        1,304  Copied whole from the weight decoder
Register file, write address, data, strobe  23     No reset, loaded only by a write; the workload
                                                   makes none
==========================================  =====  ===============================================

Each net that is partly unknown was traced back to its sources. Of the 12.8
points of toggles hidden in RL2's load window (run IP1 gave 11.7 on an
earlier build), the read data of the testbench's SRAM models, which is
undefined between reads, hides 8.75, the undefined ``m_axi_rdata`` between
beats 2.42, and the fan-out of the unwritten registers about 0.5. The check
rates each net's unknown time at its own known switching rate, which for the
SRAM outputs is far too high, because a macro holds its output between
reads.

2 Fix
=====

The activity runs now start every flop and latch of the cell models at a
random value drawn from the seed, as in silicon, and the check fails when a
register of either level stays unknown through the whole load window. In
the idle window, 390 port registers still hold the testbench's undefined
data, which in silicon would also stand still, so the rule does not apply
there. The self-test makes one register's output unknown for the load
window and sees the check refuse it. A two-state run was tried first and
dropped: it turned the testbench's undefined port data into zeros inside the
design, and its windows run had not ended after 11.5 minutes against 15
seconds.

3 Results
=========

The figures on RL2's netlists at the typical corner are given in the
following table. A second start seed gave the same power within 0.001 mW.

==============================================  =============  ===============
Figure                                          From X (IP1    Random start
                                                method)        (IP3)
==============================================  =============  ===============
Registers unknown through the load window       2,887          0
Toggles hidden, load (all, top's own logic)     12.8%, 31.2%   12.3%, 30.3%
Toggles hidden, idle                            0.0%           0.0%
Full-load standard cells                        108.637 mW     108.769 mW
  top's own logic                               32.793 mW      32.925 mW
Idle standard cells                             15.785 mW      15.788 mW
Idle / full load                                14.53%         14.52%
==============================================  =============  ===============

4 Not checked
=============

The remaining hidden share comes from undefined data that the testbench
drives at the SRAM read ports and at ``m_axi_rdata``. The testbench is
part of the specification's lock and was not changed. Filling every
unknown interval at its net's rate gave 112.918 mW under load and 13.98%, an
upper bound, so the full-load figure lies between 108.77 and 112.92 mW and
the ratio errs high. One bench seed and the typical corner.
