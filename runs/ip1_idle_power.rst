.. ============================================================================
.. ip1_idle_power.rst : idle power from simulated activity on every net
.. ============================================================================

=================================================
Run IP1: idle power from fully simulated activity
=================================================

The idle-power check of run O2 read 13.22% against the specification's 15%.
It took the activity of register, clock gate, clock tree, SRAM, tie and
port nets from the workload run and left the timer to propagate it through
the logic between them. That propagation set 24.4 mW of the 120.7 mW full-load
figure, the combinational share, and no figure showed how far it could be
trusted.

Run IP1 ran ``make idle-power`` at commit c766d98 on the final netlists,
parasitics and typical views of run T6 (commit c58cd50), which run ST3
signed off.

1 Method
========

The workload runs on the top's final netlist with the four partitions'
final netlists, the kit's cell models without their timing, and the SRAM
models of the testbench. A plain run gives the load window (first
descriptor accepted to last literal beat) and the idle window (2,099 cycles
with the clocks running and no block in flight). Two more runs, side by
side, record every net's activity from their window's start, and
``tb/idle_power_window.sv`` stops each run exactly at its window's end,
where the simulator writes the activity as SAIF.

The simulator's SAIF names nets only, because the cell models are
cell-defined leaves. Read as it stands with ``read_saif -scope
idle_power_window/bench/dut/u_partition_0``, it annotated 3,160 of the
partition's 206,544 pins (ports and SRAM pins). The check therefore gives
each cell pin and port the activity of the net on it, in a SAIF file of
the bench's hierarchy, which the timer reads with the scope of the top
(``idle_power_window/bench/dut``) and of each partition instance. A
netlist net that has no activity, a line that the reader does not know, a
window of the wrong length, a load window in which a port valid never
toggles and an idle window in which one does all stop the check.

2 Results
=========

The check passed. Its report ends as follows::

    level                       load      idle  idle/load      pins  annotated
    top own logic             33.776    15.728     46.56%    471790    100.00%
    u_partition_0             19.362     0.090      0.46%    206544    100.00%
    standard cells           109.900    16.087     14.64%   1297966    100.00%
    SRAM macros (apart)      181.933     9.281
    simulation         windows run 26 s 1156 MB, load run 329 s 3213 MB, idle run 421 s 3184 MB
    power              moguer_huf 11 s 768 MB, huf_partition 13 s 522 MB
    unknown values     load window 9.27% of the net time, 11.7% of the toggles hidden, idle window 9.04% of the net time, 0.0% of the toggles hidden
    idle/load 14.64% against a limit of 15%

The two methods compare as the following table shows. Power is that of the
standard cells of the top and the four partitions at the typical corner,
without the SRAMs.

============================  =================  ===================
Figure                        Timer activity     Simulated activity
                              (O2)               (IP1)
============================  =================  ===================
Pins annotated from the run   357,334 (27.5%)    1,297,966 (100%)
Full load                     120.743 mW         109.900 mW
  sequential                  63.239 mW          61.877 mW
  combinational               24.420 mW          14.939 mW
  clock                       33.084 mW          33.084 mW
Idle                          15.957 mW          16.087 mW
Idle / full load              13.22%             14.64%
Run time, 3 threads           about 19 min       8 min (475 s)
============================  =================  ===================

The timer's propagation put combinational power 9.5 mW too high under
load, so the full-load figure falls by 9% and the ratio rises by 1.4
points. The idle figure hardly moves, because idle power is that of
running clocks and of the top's registers on ungated clocks. The target
still holds, with 0.36 points to spare.

3 Failure cases
===============

``make idle-power-selftest`` (75 s) spoils copies of this run's files and
saw the check fail on each one: the load activity restated over the idle
window with the port valids kept still (exit 1, 100.00%); the same with
the valids as recorded (``m_axi_arvalid toggles 579 times``); the load
file given as the idle file (``idle activity spans 45653000 ps, its window
1998000 ps``); an empty idle file; a line the reader does not know; a
missing idle file; and a bench log without the idle window. A pin file
written under another bench name was refused by the timer (STA-0169, no
instance ``idle_power_window/bench/dut``), which fails the check too.

4 Not checked
=============

- The simulator counts no toggle through an unknown value. The testbench
  drives undefined data on its ports between transfers, and the SRAM
  models give undefined data after each read. 14,928 nets of the top stay
  unknown through the whole load window: 2,887 registers (1,560 in the
  weight decoder, 1,304 of the table builder's sorted list, 23 in the
  register file) and the buffers and gates that they drive. Why those
  registers never take a value has not been traced. At each net's own
  rate, 11.7% of the load window's toggles (29% in the top's own logic)
  are missing. That lowers only the full-load figure, so the ratio errs
  high.
- The runs have no delays, so glitch power is not counted, and it too
  falls mostly under load.
- One seed, the typical corner and the bench's single idle window.
