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

5 Release 1.1
=============

Release 1.1 recovers idle power. The top's clock tree now stops while no
block is in flight: a core gate at the root of the tree drives every
register of the top but 157 free ones, the unit gates of release 1.0 stand
below it, and each partition's table-write, read-data and literal-line
registers at the boundary have a gate enabled by their bus's valid
(Design Specification, section 2.3; review in the Design Review, section 4).
The activity runs of the idle-power check now start every register at
random, since 2,887 registers that the workload never writes had stayed
unknown and hidden the switching behind them (run IP3). The partition, its
GDS and its views are those of release 1.0, byte for byte. The function,
the ports, the registers and the throughput are unchanged, and the locked
testbench passes unchanged.

5.1 Figures before and after
----------------------------

Release 1.0's figures come from run RL2, and its power figures were
measured again by release 1.1's method in run IP3. Release 1.1's come from
release run RL3 (commit c903930), whose layouts and figures RL4 and RL5
repeated. They are compared in the following table.

===========================================  ====================  ====================
Figure                                       Release 1.0           Release 1.1
===========================================  ====================  ====================
Idle standard-cell power, share of load      14.52% (IP3)          1.27%
Idle standard-cell power                     15.788 mW (IP3)       1.320 mW
Full-load standard-cell power                108.769 mW (IP3)      103.983 mW
Top's clock network, load / idle             9.245 / 5.124 mW      7.751 / 0.554 mW
Sign-off workload power, top                 490.1 mW              485.3 mW
Literals per 1,000 cycles, workload          9,569                 9,569
Setup WNS, top, slow                         +19.6 ps              +32.8 ps
Hold WNS, top, fast                          +18.4 ps              +13.1 ps
Flat timing, setup / hold                    +13.8 / +10.4 ps      +21.2 / +10.4 ps
Hold buffers, top                            11,312                13,288
Instances as placed, top                     116,193               109,835
SLVT share, top's own / whole design         4.0% / 3.0%           5.2% / 3.4%
Static drop, top, worst rail                 1.769%                1.768%
Port-register skew, top                      42.8 ps               31.6 ps
Equivalence points, top                      4,991                 5,030
Scan, top                                    54 chains, 63,286     54 chains, 63,299
Coverage, top, lines / branches              99.2% / 98.1%         99.2% / 98.1%
Mutants, top, all / control                  26 of 30 / 19 of 20   24 of 30 / 19 of 20
===========================================  ====================  ====================

The clock-network figures are the top's own, from ``make power-breakdown``
(runs PB1 and IP4), without the registers' clock pins.

5.2 Status
----------

Release 1.1 is not signed off at the top. The partition's sign-off run with
the release bars ends in SIGNOFF PASS (29 checks), and every check of the
top's run passes but the mutant bar: 24 of 30 caught against 26. Release
1.0's draw held four survivors in logic that release 1.1 keeps unchanged,
and release 1.1's holds the same four and two more, in the count of
outstanding reads that holds the core gate open. Four of the six change no
output, and the sign-off command would replace them once its proof showed
that, but at the top its proof step gets 20 s of CPU whatever the patience
setting and decided none of its 53 proofs (run MT3). The miss therefore
stands in ``signoff/pending`` as a fault of the command, and the own check
``make gate-cone`` stands in for the proof of the two survivors in the
count. RL3's top run also failed its comparison with the recorded figures,
which still held release 1.0's, and RL4 was made after the record was
refreshed. RL5 was made after the gate-cone check joined the own checks.
The own checks pass, the gating lockstep check and the gate-enable cone
among them, and the package was assembled and checked; its check fails
only on the top's sign-off verdict.

5.3 Rebuilding either release
-----------------------------

Each release is rebuilt from a clean checkout of its commit with ``make
release``, which needs 40 GB free under ``build/`` since release 1.1 (it
refuses to start with less; set ``RELEASE_FREE_GB`` to change it). Release
1.0 is commit 489deca, and its script has no such check. Release 1.1's
package was made from commit c903930 (RL3), 1d7c5c4 (RL4), which differs
from it only in the record of sign-off figures, and 653fbd1 (RL5), which
adds the gate-enable cone to the own checks and the package. The release
script ends with ``release: PASS`` only when both levels are signed off.
Otherwise it still builds, checks and packages both levels and ends with
``release: NOT SIGNED OFF`` and the level named.

6 Release 1.2
=============

Release 1.2 is a functional fix made by ECO on release 1.1's routed top.
The output aligner's gate now lets through the edge at which a block that
waited for its slot starts, so that block starts in the cycle in which its
slot is done, as it would with the gate held open (Design Review, finding
25, and its section 5 for the review of the change; Design Specification,
sections 2.3 and 3.6). Data and order are unchanged, and the locked
testbench passes unchanged on the patched RTL and on the ECO's netlists.

``rtl/`` is still release 1.1's. The change is the patch
``eco/aligner_start.patch``, which the build applies to a copy of the RTL.
The copy is synthesized again, and the fan-in cone of the aligner gate's
enable pin is copied from the new netlist into release 1.1's routed top
(layout B11): 16 cells are added and placed in fill sites beside the
aligner's registers, a buffer and an inverter that served only the old
enable net are removed, no other cell moves, and 30 nets are routed again
(39 rerouted in the sign-off command's count).
The partition is release 1.0's, unchanged. Layout B11 has no spare cells,
so the change uses every layer (run record E1).

Release 1.2 is commit cdf6b9c. Its package was made from a clean checkout
of that commit by ``make release`` in run RL8 (111 minutes on eight
threads, 19 GB of build). The later commits change records and documents,
and the order of CI's steps (``verify.mk``), which ``make release`` does
not use.

6.1 Figures before and after
----------------------------

Release 1.1's figures come from release run RL5 and release 1.2's from
run E1, which release run RL8 repeated figure for figure, and they are
compared in the following table.

===========================================  ====================  ====================
Figure                                       Release 1.1           Release 1.2
===========================================  ====================  ====================
Literals per 1,000 cycles, workload          9,569                 9,582
Literals per 1,000 cycles, tiny case         1,107                 1,116
Setup WNS, top, slow                         +32.8 ps              +34.8 ps
Hold WNS, top, fast                          +13.1 ps              +12.7 ps
Aligner gate's enable, setup / hold          +262.6 / +280.2 ps    +91.4 / +246.6 ps
Flat timing, setup / hold                    +21.2 / +10.4 ps      +21.2 / +10.4 ps
Sign-off workload power, top                 485.31 mW             485.32 mW
Idle standard-cell power, share of load      1.27%                 1.26%
Idle / full-load standard-cell power         1.320 / 103.983 mW    1.320 / 104.534 mW
Hold buffers, top                            13,288                13,288
Instances as placed, top                     109,835               109,849
Equivalence points, top                      5,030                 5,030
Mutants, top, all / control                  24 of 30 / 19 of 20   24 of 30 / 18 of 20
Gating lockstep, gates held open             10 of 11              11 of 11
===========================================  ====================  ====================

6.2 Status
----------

Release 1.2 is not signed off at the top, for the reason that release 1.1
is not: the ECO's draw holds the same six mutant survivors as release
1.1's, none of them in the patched logic, and the sign-off command's proof
step cannot decide them at the top's size. The row stands in
``signoff/pending`` as a fault of the command ('tool:'). Every other check
of the ECO's sign-off configuration passes, its frozen table among them
(ports, pins, pin order, outline, placement and clock tree held), as do the
own checks on the ECO's build (run RL8). The partition passes with the
release bars in the same run. The mutant check, repeated on a new machine
for both top configurations, gave the same draws and survivors and
decided none of the proofs (run MT4). The package holds 48 files, and its
check fails on the top's verdict alone. Control mutant 96 of the
literal-bus arbiter now survives, since the patched workload no longer
meets the collision that showed it; the arbiter's proof, which now holds
one grant a cycle, fails on it (run FG1).

6.3 Rebuilding each release
---------------------------

Release 1.2 is rebuilt from a clean checkout of its commit with ``make
release``. It builds both levels of release 1.1 from RTL, prints the
checksums of their GDS files, makes the ECO (``make handoff-eco1``), runs
the sign-off command with ``--release`` on the partition and on the ECO's
configuration (``signoff/moguer_huf_eco1.toml``), runs the own checks of
the base levels and of the ECO (``make own-checks eco-own-checks``), and
packages the partition with the ECO's top. Releases 1.0 and 1.1 are rebuilt
from their own commits as section 5.3 says: release 1.1's top is the base
of release 1.2, and the GDS that release 1.2's run rebuilds from it must
equal release 1.1's byte for byte. In RL8 the partition's GDS had SHA-256
``1b4d2026443d7775...`` (release 1.0), the base top's
``003b8fc598c71696...`` (release 1.1) and the ECO's top
``753057acd9e20fda...`` (run E1).

7 Release 1.3
=============

Release 1.3 recovers area at the top and takes its hold buffers away at
their cause, on a new layout of the top inside release 1.2's chip
interface. The partition, its RTL, constraints, flow and GDS are release
1.0's, byte for byte. The function, ports, registers, error behaviour,
idle gating and throughput are release 1.2's, and the locked testbench
passes unchanged with release 1.2's cycles.

The changes are as follows (Design Specification, sections 2.3, 3.5, 7.1,
7.5 and 7.6; review of the change in the Design Review, section 6; runs in
run record A1).

- ``rtl/`` holds release 1.2's aligner start term, which release 1.2 added
  by ECO. The ECO stage's scripts stay for a next change, and ``make`` and
  ``make release`` build the base alone.
- One table-write and one read-data register set serve the four
  partitions' pins, literal lines are written from the partitions' pins
  straight into the literal buffer's queues, and the scheduler's command
  registers drive the command pins, so the boundary's 3,456 registers of
  these buses and fields become 525.
- The current weight set stands beside the weight decoder's staging set
  under a set gate below the decoder's gate, so its 2,048-bit load runs
  inside one branch of the tree.
- Hold repair takes the kit's delay cells and aims at 10 ps on extracted
  wires in place of 20.
- The partitions' reset and enable pin registers and the core enable's
  hold stand beside the root gate, off the free tree's far branches.
- 89 groups of spare gates (1,157 cells) stand on a 27 um grid over the
  middle and north bands for a metal-only change.
- The floorplan places every signal pin where release 1.2's final top has
  it, from a reference that ``scripts/frame_reference.py`` derived from
  release 1.2's final DEF, and the top's sign-off configuration holds the
  ports, pin shapes, pin order and outline to it with its frozen check.

Release 1.3 is commit b739860. Its package was made from a clean checkout
of that commit by ``make release`` in run RL9 (86 minutes on eight
threads, a build of 15 GB), which rebuilt layout A12 byte for byte. The
later commits change records and documents, the lockstep check's bench and
self-test (an assertion that the command fields stand still, finding 52)
and the wording of ``signoff/pending``, which ``make release`` builds the
same layouts from.

7.1 Figures before and after
----------------------------

Release 1.2's figures come from release run RL8 and run H2, and release
1.3's from layout A12 (commit d517f55), its sign-off run ST9 and release
run RL9. They are compared in the following table.

=======================================  ===================  =========================
Figure                                   Release 1.2          Release 1.3
=======================================  ===================  =========================
Top cell area (cell_area_um2)            16,764.4 um2         14,966.4 um2
Hold buffers, top                        13,288 (H2)          4,663 (A12)
Top cells synthesized                    73,365               72,513
Top instances as placed                  109,849              101,243
Whole block as placed                    about 299,100        about 290,500
Top registers                            22,439               19,505
Spare gates                              none                 89 groups, 1,157 cells
Literals per 1,000 cycles, workload      9,582                9,582
Literals per 1,000 cycles, tiny case     1,116                1,116
Setup WNS, top, slow                     +34.8 ps             +22.5 ps
Hold WNS, top, fast                      +12.7 ps             +10.5 ps
Flat timing, setup / hold                +21.2 / +10.4 ps     +12.3 / +10.4 ps
Sign-off workload power, top             485.32 mW            484.80 mW
Partition's power on the workload        96.29 mW             96.71 mW
Idle standard-cell power, share of load  1.26%                1.19%
Idle / full-load standard-cell power     1.320 / 104.534 mW   1.244 / 104.898 mW
Static drop, top                         1.768%               1.776%
Clock-pin slew, typical                  38.1 ps              29.2 ps
Port skew                                31.7 ps              29.7 ps
SLVT share, top's cells                  5.3%                 4.5%
Equivalence points, top                  5,030                5,000
Mutants, top, all / control              24 of 30 / 18 of 20  24 of 30 / 18 of 20 (ST8)
Top GDS, SHA-256                         753057acd9e20fda...  4d7ef9ddf0484aa4...
=======================================  ===================  =========================

7.2 Status
----------

Release 1.3 is not signed off at the top, for the reason that releases
1.1 and 1.2 are not: its mutant draw holds the same six survivors, none in
the logic that release 1.3 changed, and the sign-off command's proof step
cannot decide them at the top's size, so the row stands in
``signoff/pending`` as a fault of the command ('tool:'). Every other check
of the top's sign-off configuration passes with the release bars, the
frozen interface and the goals of release 1.3 among them (cell area at
most 15,090 um2, throughput not below 9,582 and 1,116 literals per 1,000
cycles, workload power not above 485.32 mW). The partition passes with the
release bars. The own checks pass but the top's view check, whose slow
view gives two hold arcs 5.54 and 6.40 ps from the level's timing against
5 ps (run V4); that miss stands in ``signoff/pending``. The partitions' power on the
workload rose by 0.42 mW each, because one read data register now serves
all four partitions' pins, and a register set for each pair, which took
that back, cost about 300 um2 (run record A1).

7.3 Rebuilding each release
---------------------------

Release 1.3 is rebuilt from a clean checkout of its commit with ``make
release``, which builds both levels from RTL, prints the checksums of
their GDS files, runs the sign-off command with the release bars on the
partition and then on the top, runs the own checks and packages both
levels. Release 1.2 is rebuilt from a clean checkout of commit cdf6b9c
with ``make release`` of that commit (section 6.3), which builds release
1.1's top and makes the ECO on it; releases 1.0 and 1.1 from their commits
as section 5.3 says. The partition's GDS is the same in all four
(``1b4d2026443d7775...``).

8 Release 1.4
=============

Release 1.4 is a functional fix made by a metal-only ECO on release 1.3's
routed top. The FSE weight decoder now flags a tree description that gives
a count to a symbol above 11 even when no state decodes that symbol
(Design Specification, section 3.4), so the block leaves in error, its
streams are not read, ``ERROR.tree`` is set and Treeless blocks after it
are in error until a correct tree (Interface Specification, section 5.2).
Every description that release 1.3 decoded correctly and that the rule
allows decodes as before, and the locked testbench passes unchanged with
release 1.3's cycles.

The rule is stricter than some decoders: the reference decoder that the
model is checked against accepts some such descriptions, the Design
Specification's example among them. A frame whose weight description
counts a symbol above 11 is in error in this block.

``rtl/`` is still release 1.3's. The change is the patch
``eco/fse_symbol_count.patch``, which the build applies to a copy of the
RTL, and four spare gates of release 1.3's layout (group 71, beside the
FSE unit) carry it, wired by ``eco/fse_symbol_count.tcl``. No cell is
added, removed, resized or moved, fill included, so the base layers are
release 1.3's, and nine nets are routed again (run record E2). The
partition is release 1.0's, unchanged. CI now fails on any failure of the
view check but the two listed arcs within their figures, and when a
level's hand-off views are missing.

Release 1.4 is commit 2943d4f. Its package was made from a clean
checkout of that commit by ``make release`` in run RL10 (128 minutes on
eight threads beside a CI run, a build of 18 GB), which rebuilt release
1.3's top and the ECO's byte for byte. The later commits change records
and documents, which ``make release`` does not use.

8.1 Figures before and after
----------------------------

Release 1.3's figures come from release run RL9 and release 1.4's from
sign-off run ST10, which release run RL10 repeated figure for figure.

=======================================  ===================  ===================
Figure                                   Release 1.3          Release 1.4
=======================================  ===================  ===================
Cells added, removed, resized, moved     --                   0, 0, 0, 0
Nets routed again                        --                   9
Spare gates in use                       none                 4 of 1,157
Setup WNS, top, slow                     +22.5 ps             +22.5 ps
Hold WNS, top, fast                      +10.5 ps             +10.5 ps
Error register's next state, setup       +96.7 ps             +37.5 ps
Top cell area (cell_area_um2)            14,966.4 um2         14,966.4 um2
Top cells synthesized                    72,513               72,745
Literals per 1,000 cycles, workload      9,582                9,582
Literals per 1,000 cycles, tiny case     1,116                1,116
Sign-off workload power, top             484.80 mW            484.80 mW
Idle standard-cell power, share of load  1.19%                1.19%
Flat timing, setup / hold                +12.3 / +10.4 ps     +12.3 / +10.4 ps
Equivalence points, top                  5,000                5,000
Mutants, top, all / control              24 of 30 / 18 of 20  24 of 30 / 18 of 20
Top GDS, SHA-256                         4d7ef9ddf0484aa4...  4f1c769ec9bd1618...
=======================================  ===================  ===================

The setup figure of the error register is the router's extracted reading
at the slow corner (run E2).

8.2 Status
----------

Release 1.4 is not signed off at the top, for the reason that releases
1.1 to 1.3 are not: the ECO's mutant draw holds the same six survivors,
none in the patched logic, and the sign-off command's proof step cannot
decide them at the top's size, so the row stands in ``signoff/pending``
as a fault of the command ('tool:'). Every other check of the ECO's
configuration passes with the release bars, its frozen check among them
(ports, pins, pin order, outline, placement, base layers and clock tree
held to release 1.3's top). The partition passes with the release bars.
The own checks pass but the view check, whose two listed arcs are release
1.3's, 5.54 and 6.40 ps, within their figures. The faults of the review's
findings are caught 12 of 12 (run FT3), the fault of finding 5 by the
change's own ``errors`` run, since the locked bench's draws no longer meet
it on the patched RTL (Design Review, finding 60).

8.3 Rebuilding each release
---------------------------

Release 1.4 is rebuilt from a clean checkout of its commit with ``make
release``. It builds both levels of release 1.3 from RTL, prints the
checksums of their GDS files, makes the ECO (``make handoff-eco2``), runs
the sign-off command with ``--release`` on the partition and on the ECO's
configuration (``signoff/moguer_huf_eco2.toml``), runs the own checks of
the base levels and of the ECO (``make own-checks eco-own-checks``), and
packages the partition with the ECO's top. Release 1.3's top is the base
of release 1.4, and the GDS that release 1.4's run rebuilds from it must
equal release 1.3's (``4d7ef9ddf0484aa4...``) byte for byte. Releases 1.0
to 1.3 are rebuilt from their own commits as sections 5.3, 6.3 and 7.3
say.
