.. ============================================================================
.. release_notes.rst : moguer-huf release notes
.. ============================================================================

=========================
moguer-huf Release Notes
=========================

1 Release 1.0
=============

Release 1.0 is the hand-off of the top ``moguer_huf`` and its hardened
partition ``huf_partition`` to chip integration. It was built by ``make
release`` from a clean checkout of commit 489deca on 2026-12-24 (release run
RL2, which reused the layouts that the stopped run RL1 had built from RTL in
the same checkout). The top's layout is B9 and the partition's the one that
runs SP4 and SP5 signed off: the GDS files of the release are byte-identical
to those (SHA-256 of the top's GDS ``78c74102dd35b1b2...``, of the
partition's ``1b4d2026443d7775...``).

Both levels are signed off: the sign-off command's runs with the release
bars end in SIGNOFF PASS for ``huf_partition`` (29 checks) and for
``moguer_huf`` (31 checks, the twelve review faults included), with nothing
pending. The project's own checks pass on the same build, and the package
passed its check against the manifest, the sign-off reports and the recorded
figures. The release's main figures are given in the following table
(run RL2).

==================================  =====================  =====================
Figure                              ``huf_partition``      ``moguer_huf``
==================================  =====================  =====================
Outline (um)                        172.26 x 172.26        388.37 x 504.90
Clock                               952 ps                 952 ps (``reg_clk``
                                                           1,904 ps)
Setup WNS, slow (ps)                +86.8                  +19.6
Hold WNS, fast (ps)                 +10.4                  +18.4
Static drop, worst rail             0.173% (limit 1.0%)    1.769% (limit 2.0%)
Power, workload, typical (mW)       96.3                   490.1
Idle standard-cell power            --                     14.53% (limit 15%)
Scan                                10 chains              54 chains, 63,286
                                                           flops
==================================  =====================  =====================

2 Package
=========

``make release`` writes the package to ``build/release/``, one folder a
level, with ``MANIFEST.txt`` at its root. The package is a build product
and is not committed; ``runs/rl1_release.rst`` records its manifest's
summary and excerpts of its sign-off reports. Each level's folder holds the
files in the following table.

==============================================  ===============================================
File                                            Content
==============================================  ===============================================
``database/LEVEL.odb``                          Final database
``layout/LEVEL.gds``, ``layout/LEVEL.def``      GDS (SRAMs as empty cells) and final DEF
``abstract/LEVEL.lef``                          Abstract: pins, supply pins, obstructions
``timing/LEVEL_{slow,typical,fast}.lib``        Timing views at SS, TT and FF
``netlist/LEVEL.v``                             Gate-level netlist
``parasitics/LEVEL.spef``                       Extracted parasitics of the level's own wires
``constraints/LEVEL.{func,shift}.sdc``          Function and scan shift constraints
``scan/scan_chains.txt``                        Chains, lengths, ports, clock and shift period
``signoff/report.json``                         The sign-off command's report (release bars)
``checks/``                                     The own checks' reports
``release_compliance.txt``                      Release compliance on the package's own files
==============================================  ===============================================

The manifest lists every file with its SHA-256, the commit, the tool
versions and the release-compliance result of each level. ``make
release-verify`` checks a package against its manifest, the sign-off reports
and the recorded figures (``runs/signoff.csv``, within the sign-off
command's record tolerance of 2%) and fails with the file or check named.
The Chip Integration Notes say how the chip uses each view: clocks and their
insertion delay, port budgets and pins, power and the drop shared between
the levels, resets, scan, memories and known limits.

3 Rebuilding
============

The release is rebuilt from a clean checkout of its commit with::

    make release

which builds both levels from RTL to GDS and their views, runs the sign-off
command with ``--release`` on the partition and then on the top, runs the
project's own checks, and packages and checks the result. It refuses a
checkout with changes. On this machine RL2 took 97 minutes on eight threads, after the first
run (RL1) had built the layouts in 9 minutes, and the build with its
sign-off runs and the package takes about 17 GB of disk. ``make release-package release-verify
BUILD=DIR`` packages and checks an existing build alone. The tools and their
versions are listed in the tools' README (``tools/README.rst``); the layout
is the same on every rebuild at the pinned thread count.

4 Open
======

The release leaves open what the README lists, chiefly these items.

- The top keeps 11,312 hold buffers, most of them on scan hops between
  clock leaves and between gated subtrees.
- Idle power holds with 0.47 points to spare, the top's free-running clock
  tree being its main load.
- Mutant survivors stand with their reasons in the run records. Two of
  the partition's were caught only after the release, by a testbench check
  (run MP1) that the released commit does not hold.
- The SRAMs are empty cells in the GDS, so the chip's GDS must take their
  layouts from the memory provider, and figures at the SRAMs rest on the
  kit's typical views with a 10% derate.
- The drop at the partitions rests on the sign-off check's model of a
  hardened block.

The Chip Integration Notes, section 8, give the limits that the chip team
must design to, each with its figure.
