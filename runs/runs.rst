.. ============================================================================
.. runs.rst : table of implementation runs
.. ============================================================================

===============
moguer-huf Runs
===============

1 Table
=======

Every run that decided something is listed in the following table, with the
commit that it was made from. Slack is the flow's own figure at the slow corner, with
ideal clocks up to placement, propagated clocks after the clock tree and
global-route parasitics after routing; 0.0 means met. None of these is a
sign-off figure. Overflow after routing counts tracks over the real capacity. A dash means the
figure does not exist at that stage.

=====  ==========  ===============  ==============  ========  ===========  =========  ========  =====  ==================
Run    Commit      Level            Stage reached   WNS (ps)  TNS (ps)     Hold (ps)  Overflow  DRC    Area / utilization
=====  ==========  ===============  ==============  ========  ===========  =========  ========  =====  ==================
S1     e4dcf2e     huf_partition    synthesis       --        --           --         --        --     40,124 cells, 16,825 um2
S2     e4dcf2e     moguer_huf       synthesis       --        --           --         --        --     81,920 cells, 34,232 um2
P1     e4dcf2e     huf_partition    detailed route  >= 0      0            >= 0       0         0      63.1% placed, 64.3% routed
T1     scratch     moguer_huf       global route    --        --           --         failed    --     middle band 118 um
P2     e4dcf2e     moguer_huf       placement       -73.5     -3,511.1     --         --        --     81.3%
P3     1c2d2ec     moguer_huf       placement       -76.4     see record   --         --        --     81.3%
B1     1c2d2ec     moguer_huf       bench           --        --           --         --        --     workload 9,632 literals per 1,000 cycles
P4     1bcfc77     moguer_huf       placement       0.0       0.0          --         --        --     81.4%, worst +24.3 ps
R1     1bcfc77     moguer_huf       detailed route  0.0       0.0          0.0        0         0      82.2%
R2     1bcfc77     huf_partition    detailed route  0.0       0.0          0.0        0         0      64.3%
M1     80966b2     moguer_huf       mutants         --        --           --         --        --     25 of 30 all, 16 of 20 control
F1     508697b     huf_partition    final, GDS      +91.6     0            +11.0      --        0      64.3%, extracted
SP1    508697b     huf_partition    sign-off        +86.8     0            +10.4      --        0      FAIL: gatesim, record
T2     508697b     moguer_huf       final, GDS      -34.4     -470.5       -6.5       --        0      82.5%, extracted
X1-3   scratch     moguer_huf       clock tree      --        --           --         --        --     see record, none kept
T3     e0e1a52     moguer_huf       final, GDS      +52.7     0            +0.9       --        0      82.2%, extracted
SP2    e0e1a52     huf_partition    sign-off        +86.8     0            +10.4      --        0      SIGNOFF PASS
M2     1b4972b     moguer_huf       mutants         --        --           --         --        --     26 of 30 all, 16 of 20 control
ST1    e0e1a52     moguer_huf       sign-off        >= 0      0            -6.6       --        0      stopped: structure, lvs, slew, hold
T4     c65ca6a     moguer_huf       final, GDS      +10.5     0            +20.0      --        0      82.2%, extracted
SP3    c65ca6a     huf_partition    sign-off        +86.8     0            +10.4      --        0      SIGNOFF PASS
ST2    c65ca6a     moguer_huf       sign-off        +17.2     0            +16.3      --        0      FAIL: ir, clocks, rtl
I1     c65ca6a     moguer_huf       power, ir       --        --           --         --        --     drop 5.96% VDD, 5.02% VSS
R3     c65ca6a     moguer_huf       rtl             --        --           --         --        --     retimed list refused
X4     scratch     moguer_huf       clock repair    -24.3     --           -7.2       --        --     round undone
L1     c65ca6a     moguer_huf       levels          --        --           --         --        --     PASS once SP3 had ended
RC1    c65ca6a     moguer_huf       record          +17.2     --           +16.3      --        --     8 figures recorded
O1     c65ca6a     both             own checks      +10.5     0            +10.4      --        --     all pass, idle 13.19%
SP4    5cc3326     huf_partition    sign-off        +86.8     0            +10.4      --        0      SIGNOFF PASS, new machine
I2     5cc3326     moguer_huf       power, ir       --        --           --         --        --     drop 5.96% VDD, 5.02% VSS
T5     scratch     moguer_huf       final, GDS      0.0       0.0          0.0        --        0      M8/M9 grid, leaf move, 82.9%
I3     scratch     moguer_huf       power, ir       --        --           --         --        --     drop 2.75% VDD, 2.38% VSS
T6     c58cd50     moguer_huf       final, GDS      0.0       0.0          0.0        --        0      82.9%, 290,296 instances
I4     c58cd50     moguer_huf       power, ir       --        --           --         --        --     drop 1.78% VDD, 1.62% VSS
O2     c58cd50     both             own checks      +10.5     0            +10.4      --        --     all pass, idle 13.22%
ST3    c58cd50     moguer_huf       sign-off        +16.8     0            +16.9      --        0      SIGNOFF PASS, drop 1.78%
C2     c58cd50     both             CI run          --        --           --         --        0      pass, clean clone, GDS as ST3
H1     75f5d91     moguer_huf       final, no hold  0.0       0.0          -72.0      --        --     81.9%, 7,846 hold ends under 20 ps
V1     8e737be     both             view check      --        --           --         --        --     PASS on the ST3 build, worst 3.1 ps of 5
IP1    c766d98     both             idle power      --        --           --         --        --     idle 14.64%, simulated nets
K0-K8  scratch     moguer_huf       clock tree      --        --           --         --        --     see record: trunk, LVT tree, chains by leaf
B3     scratch     moguer_huf       final, GDS      0.0       0.0          0.0        --        0      12,848 hold buffers
B4     scratch     moguer_huf       final, GDS      0.0       0.0          0.0        --        0      ST3's tree by mistake, 26,681 hold buffers
B5     2d20c1a     moguer_huf       final, GDS      0.0       0.0          0.0        --        0      8,987 hold buffers, balance 37 ps off
B6     e18ca7c     moguer_huf       final, GDS      -7.6      -65.1        0.0        --        0      ar_select clocked 95 ps late
B7     81952ff     moguer_huf       final, GDS      0.0       0.0          0.0        --        0      82.4%, 10,622 hold buffers
ST4    81952ff     moguer_huf       sign-off        +28.0     0            +20.6      --        0      28 pass, levels failed: SP4 predates e18ca7c
IP2    81952ff     both             idle power      --        --           --         --        --     idle 14.53% on the B7 layout
R0     a26a383     both             release         --        --           --         --        --     stopped in the top's sign-off when C4 found the chains
SP5    a26a383     huf_partition    sign-off        +86.8     0            +10.4      --        0      SIGNOFF PASS with --release, 29 checks
C3     a26a383     both             CI run          --        --           --         --        --     failed: self-tests ran before the layouts (12 min)
C4     c5b4482     both             CI run          --        --           --         --        --     failed: scan shift, four top chains broken on B7 (23 min)
B8     501c6d0     moguer_huf       final, GDS      0.0       0.0          0.0        --        0      own equivalence failed at u_partition_2
O3     501c6d0     both             own checks      --        --           --         --        --     failed: equivalence of the top
ST5    501c6d0     moguer_huf       sign-off        --        --           --         --        --     stopped when O3 failed
B9     93f5ff3     moguer_huf       final, GDS      0.0       0.0          0.0        --        0      82.4%, 11,312 hold buffers
O4     93f5ff3     both             own checks      +13.8     0            +10.4      --        --     all pass, idle 14.53%, 54 chains
ST6    93f5ff3     moguer_huf       sign-off        +19.6     0            +18.4      --        0      SIGNOFF PASS, 30 checks, drop 1.77%
C5     3ad000b     both             CI run          --        --           --         --        --     pass, clean clone, empty HOME, 29 min beside ST6
M3a    67be216     moguer_huf       mutants         --        --           --         --        --     26 of 30 all, 16 of 20 control
M3b    6d34ca3     moguer_huf       mutants         --        --           --         --        --     26 of 30 all, 19 of 20 control
FT1    e3dfc8e     moguer_huf       faults          --        --           --         --        --     12 of 12 review faults caught
FT2    333a7fd     moguer_huf       faults          --        --           --         --        --     12 of 12 on the registered descriptor port
V2     0e7198d     both             view check      --        --           --         --        --     FAIL on the B7 build: m_axi_arvalid 13.9 ps at typical, else 2.9 ps
V3     b07b0de     moguer_huf       view check      --        --           --         --        --     PASS on the B7 build, worst 2.9 ps of 5
RL1    489deca     both             release         --        --           --         --        --     top sign-off failed: disk full in the fault check
RL2    489deca     both             release         +19.6     0            +18.4      --        0      release 1.0: SIGNOFF PASS at both levels, package PASS
MP1    86f6ca9     huf_partition    mutants         --        --           --         --        --     29 of 30 all, 19 of 20 control
PB1    489deca     moguer_huf       power split     --        --           --         --        --     idle top 15.43 mW: 10.10 free registers, 4.91 tree
IP3    92a23c9     both             idle power      --        --           --         --        --     RL2 from random start: 14.52%, 108.769 mW
G1     e492cda     moguer_huf       clock tree      0.0       0.0          0.0        --        --     six gates at root, 7,475 hold buffers, idle 1.37%
G2     scratch     moguer_huf       clock tree      0.0       0.0          0.0        --        --     core gate alone, skew 162 ps, band 50 ps early
G3     fbf1428     moguer_huf       clock tree      0.0       0.0          0.0        --        --     band delay, skew 70 ps, idle 1.16%
B10    fbf1428     moguer_huf       final, GDS      0.0       0.0          0.0        --        0      82.5%, full load 108.871 mW (IP1 method)
ST7    ff12d6b     moguer_huf       sign-off        +16.5     0            +15.4      --        0      failed: mutants 24 of 30, levels (old partition run)
MT1    92a23c9     moguer_huf       mutants         --        --           --         --        --     24 of 30 all, 19 of 20 control
LS1    ccdabe9     moguer_huf       lockstep        --        --           --         --        --     3 seeds pass, self-test 5 of 5
B11    7cee0c5     moguer_huf       final, GDS      0.0       0.0          0.0        --        0      82.3%, bus gates, 13,288 hold buffers
IP4    7cee0c5     both             idle power      --        --           --         --        --     idle 1.27%, full load 103.983 mW
MT2    7cee0c5     moguer_huf       mutants         --        --           --         --        --     24 of 30 all, 19 of 20 control
RL3    c903930     both             release         +32.8     0            +13.1      --        0      release 1.1: top FAIL on mutants and record, partition PASS
RL4    1d7c5c4     both             release         +32.8     0            +13.1      --        0      release 1.1: top FAIL on mutants alone, partition PASS
CI1    076b091     both             CI              --        --           --         --        --     pass in 25 min, top's mutants OPEN
MT3    076b091     moguer_huf       mutants         --        --           --         --        --     patience 40: 24 of 30, 0 of 53 proofs decided
RL5    653fbd1     both             release         +32.8     0            +13.1      --        0      release 1.1: top FAIL on mutants alone ('tool:'), partition PASS
CI2    bd5551c     both             CI              --        --           --         --        --     pass in 27 min, top's mutants OPEN ('tool:')
FP1    4edff5d     moguer_huf       proof           --        --           --         --        --     FSE pass never waits: PASS in 28 min, self-test fails at step 5
LS2    2066afa     moguer_huf       lockstep        --        --           --         --        --     patched RTL, all 11 gates open: 3 seeds pass; release 1.1 fails
E1     aaaa327     moguer_huf_eco1  ECO, sign-off   +34.8     0            +12.7      --        0      16 cells added, 2 removed; FAIL: mutants ('tool:'), frozen list, record
E1F    190ba4d     moguer_huf_eco1  frozen          --        --           --         --        --     PASS: 16 added, 2 removed, 0 moved, 39 nets rerouted
FG1    14d69ac     moguer_huf       proof           --        --           --         --        --     one grant a cycle: PASS; self-test fails on mutant 96's change
CI4    78a532c     both             CI              --        --           --         --        --     pass in 25 min, ECO bench added, 13 self-tests, top's mutants OPEN
RL6    bf6c3e1     both             release         --        --           --         --        --     stopped at 83 min by a machine restart, in the ECO top's sign-off
RB1    08be049     both             final, GDS      --        --           --         --        --     new machine: partition, base top and ECO GDS equal RL5's and E1's
MT4    08be049     moguer_huf       mutants         --        --           --         --        --     base 24 of 30 / 19 of 20, ECO 24 of 30 / 18 of 20, 0 of 53 proofs
RL7    08be049     both             release         --        --           --         --        --     stopped at 33 min: the clone had no lock beside it, so the lock check was N/A
RL8    cdf6b9c     both             release         +34.8     0            +12.7      --        0      release 1.2: partition PASS, ECO top FAIL on mutants alone ('tool:'), package 48 files
CI5    470935a     both             CI              --        --           --         --        --     pass in 28 min 58 s, clean clone, empty HOME; function step the longest
CI6    02c1185     both             CI              --        --           --         --        --     pass in 24 min 45 s, partition and ECO function checks after the layout
H2     33ee7b0     moguer_huf       hold census     --        --           --         --        --     B11: 13,288 hold buffers, 5,136 on the weight set's load
A1     scratch     moguer_huf       final, GDS      0.0       0.0          0.0        --        0      15,277.8 um2, 3,023 hold buffers; set loaded by a multiplexer
A2     7b914a3     moguer_huf       final, GDS      0.0       0.0          0.0        --        0      14,928.0 um2, 4,595 hold buffers; set gate below the decoder's
SL1    7b914a3     moguer_huf       sign-off part   +43.9     0            +5.7       --        --     slack, electrical: PASS on A2
Q4     scratch     moguer_huf       bench           --        --           --         --        --     aligner queue of 4: 9,119 and 1,112 literals per 1,000 cycles
Q5     scratch     moguer_huf       bench           --        --           --         --        --     aligner queue of 5: 9,431 and 1,108 literals per 1,000 cycles
A3     bf9e0c8     moguer_huf       final, GDS      0.0       0.0          0.0        --        0      14,913.9 um2, 3,805 hold buffers, spares; idle 1.30%
ST8    bf9e0c8     moguer_huf       sign-off        +36.6     0            +11.3      --        0      A3: 28 pass; FAIL frozen (844 pins moved), levels, record; mutants 'tool:'
A4     scratch     moguer_huf       final, GDS      --        --           --         --        --     pins placed from the interface reference
A5     scratch     moguer_huf       global route    --        --           --         failed    --     read data pairs north and south: congestion at (164, 195) um
A6     scratch     moguer_huf       final, GDS      0.0       0.0          0.0        --        0      pairs west and east: 15,207.7 um2; idle 1.22%
A7     scratch     moguer_huf       final, GDS      0.0       0.0          0.0        --        0      A6 without free registers at the root: 15,232.4 um2
A8     scratch     moguer_huf       final, GDS      0.0       0.0          0.0        --        0      A6 with A3's spares: 15,293.8 um2, 1,044 leaf buffers
A9     scratch     moguer_huf       final, GDS      0.0       0.0          0.0        --        0      masked read data: 15,131.5 um2; idle 1.25%, load 104.98 mW
A10    scratch     moguer_huf       final, GDS      0.0       0.0          0.0        --        0      A9 with free registers at the root: 15,301.6 um2
A11    scratch     moguer_huf       final, GDS      0.0       0.0          0.0        --        0      A9 with area recovery on extracted wires: no change
A12    d517f55     moguer_huf       final, GDS      0.0       0.0          0.0        --        0      14,966.4 um2, 4,663 hold buffers, 1,157 spares; idle 1.19%
SP6    9862329     huf_partition    sign-off        +86.8     0            +10.4      --        0      SIGNOFF PASS, 28 checks; power 96.71 mW on the new top's workload
ST9    5e1ca1f     moguer_huf       sign-off part   +22.5     0            +10.5      --        --     A12: 23 pass, frozen and goals among them; figures recorded
FP2    cb5d16c     moguer_huf       proof           --        --           --         --        --     weight pass never waits: PASS in 18 min 34 s on the new decoder
LS3    6492a77     moguer_huf       lockstep        --        --           --         --        --     3 seeds pass with the command-hold assertion; self-test 7 of 7
RL9    b739860     both             release         +22.5     0            +10.5      --        0      release 1.3: partition PASS, top FAIL on mutants alone ('tool:'), package 49 files
CI7    980e30a     both             CI              --        --           --         --        --     pass in 21 min 46 s, clean clone, empty HOME; view check passes as listed
V4     5a36dea     moguer_huf       view check      --        --           --         --        --     A12 through the narrowed gate: 2 listed arcs within +5.54/+6.40 ps; 5 bad inputs fail
E2     ff7506a     moguer_huf_eco2  ECO, checks     0.0       0.0          0.0        --        0      4 spare gates, none added, 9 nets rerouted, error pin +37.5 ps; own checks pass, view check as listed
SP7    2b2fac9     huf_partition    sign-off        +86.8     0            +10.4      --        0      SIGNOFF PASS, 29 checks; partition GDS byte for byte release 1.0's
ST10   f6ff18a     moguer_huf_eco2  sign-off        +22.5     0            +10.5      --        0      29 pass, frozen 7 of 7 (base layers held); FAIL: mutants ('tool:'), faults 11 of 12
MT5    f6ff18a     moguer_huf       mutants         --        --           --         --        --     base top on version 1.6d: 24 of 30 / 18 of 20, same six survivors, none decided
FS1    2398144     moguer_huf_eco2  bench           --        --           --         --        --     release 1.3 misses exactly the 25 listed blocks a pass; the patched copy passes
FT3    2943d4f     moguer_huf_eco2  faults          --        --           --         --        --     12 of 12, finding 5 by the errors run on eco/cases
RL10   2943d4f     both             release         +22.5     0            +10.5      --        0      release 1.4: partition PASS, ECO top FAIL on mutants alone ('tool:'), package 48 files
CI8    2943d4f     both             CI              --        --           --         --        --     pass in 33 min 13 s beside RL10, clean clone, empty HOME; ECO GDS equal E2's
=====  ==========  ===============  ==============  ========  ===========  =========  ========  =====  ==================

2 Records
=========

- ``p1_partition.rst``: the partition's first pass to detailed routing.
- ``t1_middle_band.rst``: the trial that raised the middle band.
- ``p2_top_place.rst``: the top's first placement and its AXI address path.
- ``p4_top_closed.rst``: the fixes that closed the top's placed slack and
  its route.
- ``m1_mutants.rst``: the first mutant run and its survivors.
- ``m3_mutants.rst``: the survivors answered by clock, count and error
  checks and by proofs, and the review's findings planted as faults.
- ``f1_partition_final.rst``: the partition to GDS, its clock gates and
  its sign-off runs.
- ``t2_top_clock.rst``: the top on the routed partition's views, its clock
  trees and the repair on extracted wires.
- ``o1_own_checks.rst``: the project's own checks on the final layouts.
- ``i2_top_drop.rst``: the top's drop, its north-band clock leaves and the
  register pairing of the table builder.
- ``h1_hold_census.rst``: the top's hold misses and hold buffers by path
  class, with and without hold repair.
- ``ip1_idle_power.rst``: idle power with every net's activity from
  simulation.
- ``k1_top_clock.rst``: the top's clock trunk, its LVT tree, the chains
  ordered by leaf and the registered descriptor port.
- ``rl2_release.rst``: the release runs of release 1.0 and their package.
- ``mp1_partition_mutants.rst``: the partition's mutant survivors and the
  empty-stream check of the ``order`` run.
- ``pb1_power_breakdown.rst``: release 1.0's top power by unit and by clock.
- ``ip3_unknown_registers.rst``: the registers unknown through the load
  window and the random start of the activity runs.
- ``b11_power_recovery.rst``: the top's root gating from the clock-stage
  trials to the final layout, and its bus gates.
- ``rl3_release.rst``: the release runs RL3, RL4 and RL5 of release 1.1.
- ``mt3_mutant_proofs.rst``: the top's mutant survivors, the proof step
  at the top's size, the fan-out check of the core gate's count and the
  check repeated on both top configurations on a new machine (MT4).
- ``e1_aligner_eco.rst``: release 1.2's ECO of the aligner's start term on
  layout B11, its sign-off and own checks (runs LS2, E1, E1F and FG1).
- ``rl8_release.rst``: the release runs of release 1.2 (RL6, RL7 and RL8).
- ``rl9_release.rst``: the release run of release 1.3.
- ``a1_area_recovery.rst``: release 1.3's area and hold recovery at the
  top, from the hold census H2 through trials A1 to A11 to layout A12 and
  its sign-off runs SP6 and ST9.
- ``e2_fse_symbol_eco.rst``: release 1.4's weight alphabet rule by
  metal-only ECO on layout A12, its test, sign-off and own checks, and the
  view check's narrowed gate (runs E2, FS1, SP7, ST10, FT3 and V4).
- ``rl10_release.rst``: the release run of release 1.4.

Run V1 is the view check on the build that ST3 signed off, read in place; its
figures and tolerance are in the Chip Integration Notes, section 9. Run V2 is
the same check on the B7 build, whose figures and single failure replaced
V1's there.
