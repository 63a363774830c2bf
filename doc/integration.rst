.. ============================================================================
.. integration.rst : notes for chip integration
.. ============================================================================

==================================
moguer-huf Chip Integration Notes
==================================

1 Clocks
========

``clk`` and ``reg_clk`` come from the controller's clock generator.
``reg_clk`` must be a synchronous divide-by-two of ``clk`` whose rising edges
are aligned with those of ``clk`` at the block's ports. The block times paths
between the two domains as one synchronous system and has no synchronizer
between them, so the generator must keep the two clocks phase-locked, and the
chip's clock tree must balance the two port arrivals within the skew that the
block's timing views assume. ``clk`` runs at 1.05 GHz (952 ps) and ``reg_clk``
at 525 MHz in function. In scan shift the tester drives both ports at 200 MHz.

2 Resets
========

Both resets are active low and synchronous. Each must be driven by a register
on its own clock, or by a source that meets the input budget of the Design
Specification, section 6.1.

``rst_n`` is also the ARESETn of the AXI4 read port, so the interconnect side
of that port must be reset by the same signal. Read beats outstanding when
``rst_n`` asserts must never be returned after it. ``reg_rst_n`` is the ARESETn
of the AXI4-Lite port. The minimum assertion is 16 ``clk`` cycles for
``rst_n`` and 4 ``reg_clk`` cycles for ``reg_rst_n``. The resets may be
asserted and released in any order and at any time relative to each other.

3 AXI4 read master
==================

The read master issues single-beat 32-byte reads with IDs 0 to 31 for the
lanes and 32 for the weight decoder, and keeps ``m_axi_rready`` high outside
reset. The interconnect must return beats of one ID in order. The port's pins
lie on the block's north edge, and the budgets assume a distant NoC port (480
ps input and 430 ps output delay, 10 fF load).

4 Literal port and descriptors
==============================

The literal port lies on the east edge and abuts the sequence executor (360
ps each way). Descriptors, the AXI4-Lite port, the clocks and the resets enter
on the west edge. Scan ports lie on the south edge.

5 Power
=======

The block has one supply pair, VDD and VSS, at 0.63 V to 0.77 V. Its top-level
mesh is on M8 and M9, and its supply pins are on M9. The static IR-drop budget
is 3% of the supply in total, shared as 1.0% inside each partition, measured
from the partition's M6 supply pins, and 2.0% at the top, measured from the
supply bumps to every cell and partition pin.

The top's drop is computed with an assumed bump array on M9: VDD and VSS bumps
of 16 um x 16 um alternate in rows, with each rail's bumps 50 um apart in x and
y and the two rails offset by 25 um in x, the first 25 um in from the die's
corner. Each bump feeds the M9 straps of its rail under it, or the nearest
one where none lies under it. The feed points are generated from the top's
final layout into the sign-off configuration (``make bumps``). The chip's bump
plan must give each rail at least this density over the
block.

Macro power for the drop analysis is taken as 2.5 mW per ``fakeram_256x64`` and
6 mW per ``fakeram7_256x256``.
