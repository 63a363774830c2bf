.. ============================================================================
.. rl8_release.rst : release runs RL6, RL7 and RL8 of release 1.2
.. ============================================================================

=======================================
Runs RL6, RL7 and RL8: release 1.2
=======================================

1 Runs
======

Release 1.2 is the partition of release 1.0 and the ECO of release 1.1's
top (run record E1). Each run was made with ``make release`` in a clean
clone with an empty ``build/``, the layout stages on four threads and the
sign-off runs on eight:

- RL6, from commit bf6c3e1, was stopped after 83 minutes by a restart of
  the machine, while the ECO's top was in its sign-off run. Its layouts had
  been built in 8 minutes, with both base GDS files and the ECO's equal to
  those below, the partition had passed its sign-off run, and the ECO's top
  had passed every check that had ended by then, its frozen table among
  them. Its build was lost with the machine.
- RL7, from commit 08be049, on the new machine, was stopped after 33
  minutes. Its clone had no copy of the specification's lock beside it, so
  the partition's lock check read "N/A, nothing was compared" where a
  release should compare it. The lock was put beside the clone and the run
  made again as RL8.
- RL8, from commit cdf6b9c, which adds to 08be049 only records and the
  wording of the two 'tool:' rows in ``signoff/pending``, made the
  release in 111 minutes (09:04 to 10:56), with a build of 19 GB. Its steps
  are given in the following table.

======================================  ==================================================
Step                                    RL8
======================================  ==================================================
Free space under ``build/``             110 GB, 40 GB needed
Both levels and the ECO, RTL to views   built
Base GDS checksums                      partition ``1b4d2026443d7775...`` (release 1.0),
                                        top ``003b8fc598c71696...`` (layout B11, RL5)
ECO's GDS checksum                      ``753057acd9e20fda...`` (run E1), from the manifest
Partition sign-off, ``--release``       SIGNOFF PASS, 29 checks
ECO top sign-off, ``--release``         SIGNOFF FAIL: mutants alone ('tool:' row), 31
                                        checks passed
Own checks of both builds               all pass
Package and package check               48 files, 1,351 MB; check FAIL (verdict) alone
Whole run                               111 min, ``release: NOT SIGNED OFF: moguer_huf_eco1``
======================================  ==================================================

The base GDS files are byte-identical to release 1.0's partition and to
release 1.1's top, and the ECO's GDS to run E1's, so the frozen design
rebuilds as it was released. Run RB1 had already rebuilt the three GDS
files on the new machine from commit 08be049 with the same checksums.

2 Sign-off
==========

The partition passed every check with the release bars, the lock among
them (``runs/signoff/rl8_huf_partition.txt``)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 1114 s
    SIGNOFF PASS huf_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ECO's top passed 31 checks and failed on the mutant bar alone, whose
row in ``signoff/pending`` is a fault of the command ('tool:'), and which
the release bars do not let stand as open
(``runs/signoff/rl8_moguer_huf_eco1.txt``)::

    PASS  frozen       7 of 7 items passed, 487 s
            note: placement: frozen.except allows 2 changes
    FAIL  mutants      1 of 2 items passed, 2778 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside); ... [open: tool: 24 of 30 against 26 (runs E1 and MT4, ...). ...]
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       12 of 12 items passed, 352 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF FAIL moguer_huf_eco1 (not signed off): 31 passed; failed: mutants; not applicable: antenna, rebuilt

The draw held the same six survivors as release 1.1's and run E1's (9, 10,
26, 28, 29 and 31), and the control draw survivors 91 and 96, as in E1 and
in run MT4 (run record MT3, sections 1 and 6). Every figure of the run
equals E1's: setup +34.8 ps at the slow corner, hold +12.7 ps at the fast
one, 9,582 literals per 1,000 cycles on the workload and 1,116 on the tiny
case, 48,215 cycles, workload power 485.32 mW, drop 1.768%, clock-pin slew
38.1 ps, port skew 31.7 ps, 109,849 cells as placed, and the ECO's 16
cells added, 2 removed, none resized or moved and 39 nets rerouted in the
command's count; the ECO stage's own report gives 30 nets unrouted and
routed again, and 13,288 hold buffers at its start and at its end.

The LVS check traced the GDS's metal and vias to the cells' pins, since
the kit has no LVS deck, and extracted no device; power and drop are
estimates, as the command notes, since the SRAMs have no layout. RL8 did
not run the base top's configuration (``signoff/moguer_huf.toml``); release
1.1's run RL5 ran it, and it failed on the mutant bar alone.

3 Own checks and package
========================

The own checks of the base build and of the ECO's build passed. On the
ECO's build: flat timing setup +21.2 ps and hold +10.4 ps, idle power
1.320 mW against 104.534 mW under load (1.26%), equivalence of the final
netlist with the patched RTL on 5,030 of 5,030 points, 54 scan chains with
63,299 flops, SLVT 5.3% of the top's logic cells, utilization 82.3%, the
gate-enable cone with 3 registers and 1 pin reached, and the gating
lockstep check with all 11 gates held open in its reference copy on three
seeds.

The package (manifest in ``runs/release/rl8_manifest.txt``) holds 22 files
under the partition's folder, 20 of them from the base build, and 26 under
the top's, 24 of them from the ECO's build. Its check gave::

    release_verify: 48 files listed, 48 of 48 parts present and intact
    release_verify: huf_partition (huf_partition) 20 of 20 figures within 2% of runs/signoff.csv
    release_verify: moguer_huf (moguer_huf_eco1) 21 of 21 figures within 2% of runs/signoff.csv
    release_verify: FAIL, moguer_huf/signoff/report.json: sign-off verdict FAIL, not PASS
    release: NOT SIGNED OFF: moguer_huf_eco1; build/release from commit cdf6b9c40d58177d8366f5f7664f7fcccbc85bc2

Of the partition's 22 files, 18 equal RL5's, every layout and view file
among them; its reports of equivalence, scan shift, the netlist's unknown
check and sign-off differ. The top's files differ, as the ECO changes
them. Three kinds of file in the
package still give the build folder as an absolute path: the two levels'
``checks/equiv.txt``, the top's ``checks/idle_power.txt`` and each level's
``signoff/report.json``. The manifest and the excerpts under ``runs/`` give
it relative to the checkout.
