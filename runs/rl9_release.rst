.. ============================================================================
.. rl9_release.rst : release run RL9 of release 1.3
.. ============================================================================

=======================
Run RL9: release 1.3
=======================

1 Run
=====

Release 1.3 is the partition of release 1.0 and the new top of layout A12
(run record A1). RL9 made it with ``make release`` in a clean clone of
commit b739860 with an empty ``build/`` and a copy of the specification's
lock beside the clone, the layout stages on four threads and the sign-off
runs on eight, in 85 minutes 48 seconds (15:27 to 16:53), with a build of
15 GB. Its steps are given in the following table.

======================================  ==================================================
Step                                    RL9
======================================  ==================================================
Free space under ``build/``             84 GB, 40 GB needed
Both levels, RTL to views               built
GDS checksums                           partition ``1b4d2026443d7775...`` (release 1.0),
                                        top ``4d7ef9ddf0484aa4...`` (layout A12)
Partition sign-off, ``--release``       SIGNOFF PASS, 29 checks
Top sign-off, ``--release``             SIGNOFF FAIL: mutants alone ('tool:' row), 31
                                        checks passed
Own checks of both levels               all pass but the top's view check, listed
Package and package check               49 files, 1.2 GB; check FAIL on the top's verdict
                                        and view check alone
Whole run                               85 min 48 s, ``release: NOT SIGNED OFF: moguer_huf``
======================================  ==================================================

Both GDS files are byte-identical to those of the builds that the layout
trials and run ST9 read, so release 1.3 rebuilds from its commit as it was
judged.

2 Sign-off
==========

The partition passed every check with the release bars
(``runs/signoff/rl9_huf_partition.txt``)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 1027 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS huf_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top passed 31 checks and failed on the mutant bar alone, whose row in
``signoff/pending`` is a fault of the command ('tool:')
(``runs/signoff/rl9_moguer_huf.txt``)::

    PASS  frozen       4 of 4 items passed, 276 s
    FAIL  mutants      1 of 2 items passed, 2493 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside); ...
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       12 of 12 items passed, 200 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF FAIL moguer_huf (not signed off): 31 passed; failed: mutants; not applicable: antenna, rebuilt

The draw held the six survivors of releases 1.1 and 1.2 (9, 10, 26, 28, 29
and 31) and the control survivors 91 and 96, as in run ST8; none lies in
the logic that release 1.3 changed. The goals of release 1.3 passed: cell
area 14,966.4 um2 (at most 15,090), workload and tiny-case throughput 9,582
and 1,116 literals per 1,000 cycles (not below 9,582 and 1,116) and
workload power 484.80 mW (not above 485.32), with the per-lane throughput
goal of the limits. Every figure of the run equals run ST9's: setup +22.5
ps, hold +10.5 ps, static drop 1.776%, clock-pin slew 29.2 ps, port skew
29.7 ps and 101,243 cells placed, and coverage 99.2% of lines and 98.3% of
branches.

3 Own checks and package
========================

The own checks passed on both levels of the release build, but the top's
view check, whose slow view gives the hold arcs of ``m_axi_arready`` and
``m_axi_rvalid`` 5.4 and 6.4 ps above the level's timing against 5 ps, and
which ``signoff/pending`` lists. The idle-power check gave 1.244 mW idle
against 104.898 mW under load (1.19%), and the equivalence, flat timing,
lockstep, gate-cone, scan-shift, reset, SLVT and utilization checks
passed. The package holds 49 files (``runs/release/rl9_manifest.txt``),
and its check failed on the top's sign-off verdict and on that view check
alone::

    release_verify: moguer_huf (moguer_huf) 21 of 21 figures within 2% of runs/signoff.csv
    release_verify: FAIL, moguer_huf/signoff/report.json: sign-off verdict FAIL, not PASS
    release_verify: FAIL, moguer_huf/checks/view_check.txt: own check view_check did not pass
    release: NOT SIGNED OFF: moguer_huf; build/release from commit b739860...

The package's own files (``checks/equiv.txt``, ``checks/idle_power.txt``
and the rest) now name the build's files relative to the checkout. Each
level's ``signoff/report.json`` is the sign-off command's own file and
still names the build folder as an absolute path.

4 Not checked
=============

The lockstep check's command-hold assertion (commit 6492a77) came after
RL9 and ran on the build of the same RTL, not in RL9. The commits after
b739860 change records, documents, the lockstep bench and its self-test,
and the wording of ``signoff/pending``; ``make release`` builds the same
layouts from them.
