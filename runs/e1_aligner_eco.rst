.. ============================================================================
.. e1_aligner_eco.rst : the aligner's start term by ECO on layout B11
.. ============================================================================

=======================================
Run E1: the aligner's start term by ECO
=======================================

1 Change
========

Release 1.1's output aligner started a block that waited for its slot one
edge late when its gate was closed (Design Review, finding 25). Release 1.2
puts the aligner's start term on the gate's enable pin beside the enable
register (Design Specification, sections 2.3 and 3.6), as a patch in
``eco/`` on a copy of the RTL. ``rtl/`` is unchanged, so ``make`` still
rebuilds layout B11, and ``make eco`` changes B11's routed database.

Run LS2 (commit 2066afa) ran the lockstep check with the aligner's gate
held open in the reference copy too, so all 11 gates were open there. The
patched copy passed on seeds 1 to 3 (403,027, 402,573 and 394,065 cycles,
546 to 548 descriptors), and the RTL of release 1.1 failed at cycle 2,261
of seed 1, the late start of finding 25::

    LOCKSTEP FAIL cycle 2261 port lit_valid gated 0 open 1

2 ECO
=====

The patched copy is synthesized with the base flow's script and
constraints. ``scripts/eco_cone.py`` traces the fan-in cone of the changed
pin (``u_out_align.u_gate.u_cell/ENA``) in the new netlist back to
registers, which keep their names, and writes it as database edits: 16 new
cells and 16 new nets, joined to the outputs of 14 registers (the entry's
slot, ready and rejected flags, the busy flag, four stale bits, four
``slot_done`` bits and the enable register). The cone is a copy of its own,
apart from the start term that loads the block registers. The pin's old
net then loads nothing, so its buffer and the inverter before it are swept.

The new cells start at the middle of the pins that the cone joins, which
lies beside the aligner's registers, 28 fill and decap cells nearest that
point are taken out, and only the new cells are legalized, every other cell
locked. The 30 nets whose pins changed lose their wires and are routed
again inside one incremental session, and the gaps are filled again. The
stage takes about 25 s on four threads.

Layout B11 has no spare cells, so this is an all-layer ECO: new cells stand
in the base layers where fill stood. A metal-only version would have needed
spare gates placed in release 1.1 within some tens of microns of the
aligner's registers. The cone's function, a 4-to-1 selection of the slot's
done and stale bits by the entry's slot, ANDed with the entry's flags and
the busy flag and ORed with the enable register, maps to about ten generic
gates (NAND2, NOR2, inverters and one AOI22 pair for the selection), and the
change would then have rewired M1 to M7 over them with ``[frozen]
base_layers`` held.

The stage's record (``reports/6_eco_change.txt``) reads::

    cells at start    280129
    cells at end      280137
    hold buffers      13288 at start, 13288 at end
    cells added       16
    cells swept       2
      load_slew22260 BUFx3_ASAP7_75t_R
      _083148_ INVx1_ASAP7_75t_R
    fill cells taken  28
    nets rerouted     30

3 Sign-off
==========

``signoff run signoff/moguer_huf_eco1.toml`` ran on the ECO's layout (GDS
SHA-256 753057acd9e20fda) with the top's limits, from the files of commit
aaaa327 before they were committed. It ended in SIGNOFF FAIL on three
checks, each settled as follows.

- ``frozen`` failed on its ``except`` list, which named ``FILLER_*``. The
  check leaves fill cells out, so that name matched nothing. Without it
  (commit 190ba4d), run E1F of ``--only frozen`` passed. Every other frozen
  item passed in E1: ports, pins, pin order, outline, placement and clock
  tree.
- ``record`` had no rows for this configuration, which commit 190ba4d
  added from E1's figures.
- ``mutants`` caught 24 of 30 against 26, with the same six survivors as
  the base top's draw, none in the patched logic. It stands in
  ``signoff/pending`` as a 'tool:' row beside the base top's.

The other 29 checks passed: bench (15 items), equivalence with the new
synthesis, RTL, gate simulation, coverage, faults (12 of 12, each rebuilding
the patched copy), crossings, timing in both modes at three corners, power,
drop, DRC, LVS and the goals. The report's lines on the change and the
mutants read::

    cells_added 16  cells_removed 2  cells_resized 0  cells_moved 0  nets_rerouted 39
    FAIL  mutants  1 of 2 items passed
          fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)
          note: control: 90.0% by the design's own bench alone
          note: survivor 96 (control): huf_round_robin.sv:26: '!granted' stuck at 1 in
                'enable && !granted', in the logic of u_partition_2.g_lane[3].u_lane.req_grant

The control draw passes at 18 of 20. Survivor 91 is the base top's. Survivor
96 grants lane 3 of partition 2 whether or not a lane earlier in the search
was granted in the same cycle, so that lane takes a line as sent that never
went out. The base top's workload caught it, and the patched workload, whose
blocks start a cycle earlier, no longer meets that collision. The locked
testbench cannot change, so the arbiter's proof (``make formal``) now also
holds that at most one lane is granted a cycle, the lane that it names. It
passes on the RTL, and its self-test plants the mutant's change for the last
lane and sees the proof fail (run FG1, commit 14d69ac).

The new enable path is timed by the clock-gate check of the aligner's gate.
Its slack and the other figures are compared with release 1.1's (run RL5)
in the following table.

======================================  ====================  ====================
Figure                                  Release 1.1 (RL5)     ECO (E1)
======================================  ====================  ====================
Setup WNS, slow, func                   +32.8 ps              +34.8 ps
Hold WNS, fast, func                    +13.1 ps              +12.7 ps
Aligner gate enable, setup, slow        +262.6 ps             +91.4 ps
Aligner gate enable, hold, fast         +280.2 ps             +246.6 ps
Literals per 1,000 cycles, workload     9,569                 9,582
Literals per 1,000 cycles, tiny case    1,107                 1,116
Workload cycles                         48,281                48,215
Sign-off workload power                 485.31 mW             485.32 mW
Hold buffers                            13,288                13,288
Instances as placed                     109,835               109,849
Cell area                               16,763.2 um2          16,764.4 um2
Static drop, worst rail                 1.768%                1.768%
Port-register skew                      31.7 ps               31.7 ps
Mutants, all / control                  24 of 30 / 19 of 20   24 of 30 / 18 of 20
======================================  ====================  ====================

Setup at the slow corner is 2 ps better and hold at the fast corner 0.4 ps
worse, on paths that the change does not touch, so the rerouted nets and
the moved fill changed their neighbours' wires. The enable path now runs
from the entry's slot register through nine cells, the last of which drives
the wire of about 100 um to the gate (105 ps), which the gate reaches
311 ps ahead of the register at the slow corner. The layout flow's own
extracted figure for it was +73.5 ps, and sign-off's is +91.4 ps.

4 Own checks
============

The own checks ran on the ECO's build with the patched RTL (``make
eco-own-checks``): scan shift through 54 chains, the reset check on RTL and
netlist, equivalence of the final netlist with the patched RTL (5,030
points), SLVT share, utilization, release compliance, flat timing (setup
+21.2 ps, hold +10.4 ps, as in release 1.1), idle power (1.320 mW idle
against 104.534 mW under load, 1.26%, where release 1.1 had 1.27% of
103.983 mW, since the load window is 66 cycles shorter for the same work),
the hand-off views, the lockstep check with all 11 gates held open
(three seeds) and the gate-enable cone. All passed.

5 Not checked, and a fault of the flow
======================================

- The ECO stage places the cone beside its registers and does not weigh the
  wire to the gate. The enable path keeps 91 ps, so no other place was
  tried.
- No run compared the ECO's layout with a full layout of the patched RTL.
- ``make picture-eco1`` first called the base picture rule with the ECO's
  folder as the build, which rebuilt the base flow's stages in that folder
  and its stamps through the partition's link. The partition's stages ran
  again in place and wrote the same views and GDS, and the ECO's folder was
  made again from scratch with the same GDS. The ECO's picture rule now
  draws from its database alone (commit 190ba4d).
