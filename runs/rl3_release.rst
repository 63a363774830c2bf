.. ============================================================================
.. rl3_release.rst : release runs RL3, RL4 and RL5 of release 1.1
.. ============================================================================

=======================================
Runs RL3, RL4 and RL5: release 1.1
=======================================

1 Runs
======

The three runs were made with ``make release`` in clean clones with an
empty ``build/``: RL3 from commit c903930, RL4 from commit 1d7c5c4, which
differs from it in the record of sign-off figures and in documents, and
RL5 from commit 653fbd1, which adds the gate-enable cone to the own checks
and the package and lists the mutant bar as a fault of the sign-off
command (run record MT3). The layout stages ran on four threads and the
sign-off runs on eight. The steps are given in the following table.

======================================  ==========================  ==========================  ==========================
Step                                    RL3                         RL4                         RL5
======================================  ==========================  ==========================  ==========================
Free space under ``build/``             84 GB, 40 GB needed         68 GB, 40 GB needed         68 GB, 40 GB needed
Both levels from RTL to GDS and views   built                       built, GDS equal to RL3's   built, GDS equal to RL3's
Partition sign-off, ``--release``       SIGNOFF PASS, 29 checks     SIGNOFF PASS, 29 checks     SIGNOFF PASS, 29 checks
Top sign-off, ``--release``             SIGNOFF FAIL: mutants,      SIGNOFF FAIL: mutants       SIGNOFF FAIL: mutants
                                        record                      alone                       alone
Own checks, four at a time              all pass                    all pass                    all pass, gate cone too
Package and package check               47 files, check FAIL        47 files, check FAIL        48 files, check FAIL
                                                                    (verdict)                   (verdict)
Whole run                               96 min, NOT SIGNED OFF      94 min, NOT SIGNED OFF      93 min, NOT SIGNED OFF
======================================  ==========================  ==========================  ==========================

All three runs built the top's GDS byte for byte as layout B11 (SHA-256
``003b8fc598c71696...``) and the partition's as release 1.0
(``1b4d2026443d7775...``). RL5's sign-off figures equal RL4's at both
levels, but for the simulator's run time.

2 The top's sign-off
====================

RL3's top run passed 29 of its 31 checks, the twelve planted faults among
them (``runs/signoff/rl3_moguer_huf.txt``)::

    FAIL  mutants      1 of 2 items passed, 2721 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)
    FAIL  record       21 of 23 items passed, 0 s
            fail synth_cells: 73381, recorded as 81590 (within 1.63e+03)
            fail wire_length_um: 1.6505e+06, recorded as 1.6044e+06 (within 3.21e+04)
    SIGNOFF FAIL moguer_huf (not signed off): 29 passed; failed: mutants, record; not applicable: frozen, antenna, rebuilt

The record check compares the run's figures with ``runs/signoff.csv``,
which still held release 1.0's: the bus registers lost their load
multiplexers, so the top has 8,209 fewer cells, and its wires are 2.9%
longer. ``scripts/record_figures.py`` rewrote the record from RL3's reports
(commit 1d7c5c4), and RL4 was made from that commit. The mutant bar is
missed as runs MT1 and MT2 found, and ``signoff/pending`` lists it. With
the release bars nothing may be open, so the top is not signed off.

RL4's top run passed 30 of its 31 checks, the record among them, and
failed on the mutant bar alone with the same draw and survivors
(``runs/signoff/rl4_moguer_huf.txt``)::

    FAIL  mutants      1 of 2 items passed, 2749 s
    SIGNOFF FAIL moguer_huf (not signed off): 30 passed; failed: mutants; not applicable: frozen, antenna, rebuilt

RL5's top run gave the same verdict, with the mutant bar's reason now the
'tool:' row (``runs/signoff/rl5_moguer_huf.txt``)::

    FAIL  mutants      1 of 2 items passed, 2663 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside); ... [open: tool: 24 of 30 against 26 (runs MT2, RL4 and MT3). ...]
    SIGNOFF FAIL moguer_huf (not signed off): 30 passed; failed: mutants; not applicable: frozen, antenna, rebuilt

3 Package
=========

The release script now goes on past a level that is not signed off: it runs
the own checks, assembles the package and its check, and ends with
``release: NOT SIGNED OFF`` and the level named. RL3's package check found
its 47 files intact, the partition's 20 figures within 2% of the record and
release compliance passing, and failed on the top's verdict and on the two
figures above. RL4's package (manifest in ``runs/release/rl4_manifest.txt``)
holds 47 files and 1,351 MB and passed every part of its check but one::

    release_verify: huf_partition 20 of 20 figures within 2% of runs/signoff.csv
    release_verify: moguer_huf 21 of 21 figures within 2% of runs/signoff.csv
    release_verify: FAIL, moguer_huf/signoff/report.json: sign-off verdict FAIL, not PASS

RL5's package (manifest in ``runs/release/rl5_manifest.txt``) holds 48
files, the gate-enable cone's report added, and 1.3 GB. Its check gave the
same lines but the first::

    release_verify: 48 files listed, 48 of 48 parts present and intact
    release_verify: FAIL, moguer_huf/signoff/report.json: sign-off verdict FAIL, not PASS
    release: NOT SIGNED OFF: moguer_huf; build/release from commit 653fbd1052c4f05046d9b26a3da7cbdf49e7d67b

4 Figures
=========

The release's figures are those of the README's targets table and of the
release notes, section 5.1. The top's sign-off figures: setup +32.8 ps,
hold +13.1 ps, workload power 485.3 mW, drop 1.768%, port-register skew
31.6 ps, 109,835 cells as placed. Own checks: flat timing setup +21.2 ps and
hold +10.4 ps, idle power 1.27% of 103.983 mW, SLVT 5.2% of the top's cells,
54 chains with 63,299 flops, equivalence 5,030 points, view check worst
2.14 ps of 5, gating lockstep on three seeds. RL5's own checks gave the
same figures, with only run times and memory changed, and the gate-enable
cone passed with 3 registers and 1 pin reached.
