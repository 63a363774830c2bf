.. ============================================================================
.. rl2_release.rst : release runs RL1 and RL2 of release 1.0
.. ============================================================================

==================================
Runs RL1 and RL2: release 1.0
==================================

1 Runs
======

Both runs were made with ``make release SIGNOFF_CORES=8`` in one clean clone
of commit 489deca, whose ``build/`` was an empty folder at the start of RL1.
The layout stages ran on four threads, as ``tools/tools.mk`` pins them. The
steps and their times are given in the following table.

==========================================  ==========================  ===================================
Step                                        RL1                         RL2
==========================================  ==========================  ===================================
Both levels from RTL to GDS and views       9 min, built                up to date (same inputs as RL1)
Partition sign-off, ``--release``           SIGNOFF PASS, 29 checks     SIGNOFF PASS, 29 checks, 21 min
Top sign-off, ``--release``                 SIGNOFF FAIL: faults        SIGNOFF PASS, 31 checks, 67 min
Own checks, four at a time                  not run                     all pass, 9 min
Package and package check                   not run                     PASS, 46 files, 1,362 MB
Whole run                                   92 min, failed              97 min, ``release: PASS``
==========================================  ==========================  ===================================

RL1 failed in the top's fault check, which builds a testbench for each of the
twelve planted faults. The disk filled during those builds, so six of them
ended with ``No space left on device`` in the compiler and none of the six
could show its fault::

    FAIL  faults       6 of 12 items passed, 206 s
            fail early_stream_done: ... fatal error: error writing to /tmp/ccRFgTHM.s: No space left on device
    SIGNOFF FAIL moguer_huf (not signed off): 30 passed; failed: faults; not applicable: frozen, antenna, rebuilt

The machine's old build folders were removed (about 60 GB), and RL2 was
started in the same clone. Its make step found every stage up to date, since
the stages are keyed by the content of their inputs, so RL2's layouts are
RL1's, built from RTL in that clone.

2 Results
=========

RL2's GDS files are byte-identical to those of layout B9 and of the partition
that runs SP4 and SP5 signed off (SHA-256 ``78c74102dd35b1b2...`` and
``1b4d2026443d7775...``), and every figure of its sign-off reports equals that
of ST6 and SP5. The package check compared 20 and 21 figures with
``runs/signoff.csv``, all within the 2% bar. The main figures are given in
the following table.

==================================  =====================  =====================
Figure                              ``huf_partition``      ``moguer_huf``
==================================  =====================  =====================
Verdict                             SIGNOFF PASS           SIGNOFF PASS
Setup WNS, slow (ps)                +86.8                  +19.6
Hold WNS, fast (ps)                 +10.4                  +18.4
Static drop, worst rail             0.173%                 1.769%
Clock-pin slew, typical (ps)        26.8                   32.2
Power, workload, typical (mW)       96.3                   490.1
Mutants, all and control            28 of 30, 18 of 20     26 of 30, 19 of 20
Coverage, lines and branches        99.4%, 97.7%           99.2%, 98.1%
Review faults                       --                     12 of 12
Flat timing, setup and hold (ps)    --                     +13.8, +10.4
Idle power                          --                     14.53%
SLVT share                          2.4%                   4.0% own, 3.0% all
Scan                                --                     54 chains, 63,286 flops
Equivalence points                  1,526 of 1,526         4,991 of 4,991
View check, largest residual (ps)   0.73 of 5              3.10 of 5
==================================  =====================  =====================

The view check's clock, port and scan-enable tables of RL2 are byte-identical
to those of the B9 build (run O4), and the Chip Integration Notes now quote
RL2.

``runs/signoff/huf_partition.txt`` and ``runs/signoff/moguer_huf.txt`` hold
the check lines of RL2's sign-off runs, and ``runs/release/rl2_manifest.txt``
the manifest's header, the lines of its GDS, LEF and Liberty files and the
package check's log.

3 Not covered
=============

The package stays in the build folder and is not committed. The SRAMs are
empty cells in both GDS files, because the kit has no layout for them. The
partition's mutant survivors of RL2 (16, 20, 99 and 110 of its draw) had no
entry in the records before this run; run MP1 answers them
(``runs/mp1_partition_mutants.rst``) on a later commit, whose testbench is
not the one that RL2 signed off.
