.. ============================================================================
.. o1_own_checks.rst : the project's own checks on the final layouts
.. ============================================================================

=====================================
Run O1: own checks on the final files
=====================================

Run O1 ran ``make own-checks`` on the final netlists, DEF, SPEF and GDS of
both levels at commit c65ca6a. Every check passed, with the figures in the
following table. Each check's self-test (``make selftest``) saw its expected
failure on a bad input: eight self-tests, all passing.

==================  ============================================================
Check               Result
==================  ============================================================
Scan shift          10 partition chains of 1,021 or 1,022 flops; at the top 40
                    partition chains, 13 top ``clk`` chains of 1,705 or 1,706
                    and the ``reg_clk`` chain of 125; every bit in order with
                    its parity
Reset check         11 partition and 35 top control outputs known in every
                    cycle after reset, RTL and final netlists
Equivalence         partition 1,526 of 1,526 points, top 4,991 of 4,991
Flat timing         func slow setup +10.5 ps, hold +10.4 ps at fast; shift
                    passes at every corner; port paths +1.9 ps setup
Idle power          120.3 mW under load, 15.9 mW idle, 13.19% against 15%
SLVT share          2.4% partition, 4.6% top's own cells, 3.3% whole design
Utilization         64.3% partition, 82.2% top (cells, taps and macros over
                    the core)
Release compliance  no ``fakeram_256x128`` in netlists, DEF or GDS hierarchy
==================  ============================================================

Not covered: the idle-power figure takes the activity of register, gate,
clock, SRAM and port nets from simulation and lets the timer propagate the
rest, which sets about 24 mW of the load figure. The reset check reads the
data buses only while their valid is high, and ``m_axi_arcache``,
``arprot`` and ``arqos`` only with ``m_axi_arvalid``. The scan check tests
shift, not capture, and not whether a chain ends on a reset pipeline's first
stage. The equivalence proof holds ``scan_en`` low and removes the scan
outputs.
