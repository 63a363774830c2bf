.. ============================================================================
.. rl10_release.rst : release run RL10 of release 1.4
.. ============================================================================

=======================
Run RL10: release 1.4
=======================

1 Run
=====

Release 1.4 is the partition of release 1.0 and the top of release 1.3
with the metal-only ECO of run record E2. RL10 made it with ``make
release`` in a clean clone of commit 2943d4f with an empty ``build/`` and
a copy of the specification's lock beside the clone, the layout stages on
four threads and the sign-off runs on eight, in 127 minutes 30 seconds
(04:20 to 06:28), beside CI run CI8, with a build of 18 GB. Its steps are
given in the following table.

======================================  ==================================================
Step                                    RL10
======================================  ==================================================
Free space under ``build/``             94 GB, 40 GB needed
Both levels, RTL to views, and the ECO  built
GDS checksums                           partition ``1b4d2026443d7775...`` (release 1.0),
                                        base top ``4d7ef9ddf0484aa4...`` (release 1.3),
                                        ECO's top ``4f1c769ec9bd1618...`` (run E2)
Partition sign-off, ``--release``       SIGNOFF PASS, 29 checks
ECO top's sign-off, ``--release``       SIGNOFF FAIL: mutants alone ('tool:' row), 31
                                        checks passed
Own checks of both levels and the ECO   all pass but the tops' view checks, listed
Package and package check               48 files, 1,284 MB; check FAIL on the top's verdict
                                        and view check alone
Whole run                               127 min 30 s, ``release: NOT SIGNED OFF:
                                        moguer_huf_eco2``
======================================  ==================================================

The three GDS files are byte-identical to those of the builds that runs
E2, SP7 and ST10 read and that CI8 built, so release 1.4 rebuilds from its
commit as it was judged.

2 Sign-off
==========

The partition passed every check with the release bars
(``runs/signoff/rl10_huf_partition.txt``). The ECO's top passed 31 checks
and failed on the mutant bar alone, whose row in ``signoff/pending`` is a
fault of the command ('tool:') (``runs/signoff/rl10_moguer_huf_eco2.txt``)::

    PASS  bench        16 of 16 items passed, 252 s
    PASS  frozen       7 of 7 items passed, 566 s
    FAIL  mutants      1 of 2 items passed, 2988 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside); ...
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       12 of 12 items passed, 389 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF FAIL moguer_huf_eco2 (not signed off): 31 passed; failed: mutants; not applicable: antenna, rebuilt

The draw held the six survivors of releases 1.1 to 1.3 (9, 10, 26, 28, 29
and 31) and the control survivors 91 and 96, as in run ST10. The frozen
check held ports, pins, pin order, outline, placement, base layers and
clock tree to release 1.3's top, and the faults check caught all twelve,
the fault of finding 5 on the change's own ``errors`` run. Every figure of
the run equals run ST10's, which the record check compared (23 of 23).

3 Own checks and package
========================

The own checks passed on both levels and on the ECO's top, but the view
checks of the two tops, whose slow views give the hold arcs of
``m_axi_arready`` and ``m_axi_rvalid`` 5.54 and 6.40 ps above the level's
timing at worst, which the gate passed as the rows of ``signoff/pending``
list them. The package holds 48 files and its manifest
(``runs/release/rl10_manifest.txt``), the partition from the base build
and the top from the ECO's, and its check failed on the top's sign-off
verdict and on that view check alone::

    release_verify: moguer_huf (moguer_huf_eco2) 21 of 21 figures within 2% of runs/signoff.csv
    release_verify: FAIL, moguer_huf/signoff/report.json: sign-off verdict FAIL, not PASS
    release_verify: FAIL, moguer_huf/checks/view_check.txt: own check view_check did not pass
    release: NOT SIGNED OFF: moguer_huf_eco2; build/release from commit 2943d4f...

4 Not checked
=============

The package check reads each own check's verdict line alone, so it fails
on the listed view check whatever the gate decided; the gate's reading
stands in the release log. RL10 ran beside CI8, so its time is not that of
a run alone.
