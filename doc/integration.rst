.. ============================================================================
.. integration.rst : notes for chip integration
.. ============================================================================

==================================
moguer-huf Chip Integration Notes
==================================

1 Design
========

moguer-huf is the four-stream Huffman literal decoder of the controller's
Zstandard decompressor, hardened as one block on ASAP7 with the new memory
release. The top, ``moguer_huf``, is 388.37 um wide and 504.90 um tall and
holds four copies of the hardened partition ``huf_partition`` (172.26 um
square). The chip places the top as a hard macro from its hand-off views,
which ``make handoff-moguer_huf`` writes for each level. They are listed in
the following table.

================================  ==================================================
File                              Content
================================  ==================================================
``LEVEL.gds``                     Layout, partitions and standard cells merged
``LEVEL.lef``                     Abstract: pins, supply pins, obstructions
``LEVEL_slow.lib``                Timing view at SS, 0.63 V, 100 C
``LEVEL_typical.lib``             Timing view at TT
``LEVEL_fast.lib``                Timing view at FF
``LEVEL.v``                       Final netlist, partitions as cells at the top
``LEVEL.spef``                    Extracted parasitics of the level's own wires
``LEVEL.func.sdc``                Function-mode constraints
``LEVEL.shift.sdc``               Scan shift constraints
================================  ==================================================

Release 1.1 gates the top's clock tree at its root (section 2.4) and leaves
the partition as release 1.0 built it. Figures below come from two release
runs, each of which built both levels from RTL to GDS in a clean checkout
and ran sign-off with the release bars. The figures that the gating can move
(the top's clock arrivals and balance, port timing, pins and pin loads,
power and drop, hold buffers, scan chains and scan enable, the known limits
and the view check) come from run RL3 of release 1.1 (commit c903930), and
those that it cannot move (the partition's own figures, the supply grid, the
bump array and the memories) from run RL2 of release 1.0 (commit 489deca).
RL3's top is layout B11, and the partition GDS that it built is
byte-identical to RL2's, which is that of runs SP4 and SP5. RL3's sign-off
run passes at the partition. At the top it fails on the mutant bar (24 of 30
caught against 26) and on the comparison with the recorded figures, which
were still those of release 1.0. Run RL4 (commit 1d7c5c4), made after the
record was refreshed, rebuilt the same GDS and failed on the mutant bar
alone, so release 1.1 is not signed off at the top.

Release 1.2 changes the top of release 1.1 by ECO: the output aligner's
gate now lets through the edge at which a waiting block starts, so a block
can leave its first beat one cycle earlier than in release 1.1, as it would
with the gate held open. The ports, pins, outline, pin order, placement and
clock tree are those of release 1.1 (the ECO's frozen check), 16 cells are
added beside the aligner, and 39 nets are routed again. The figures below
stand for release 1.2 too. Its sign-off figures that moved (run E1) are
setup +34.8 ps and hold +12.7 ps at the top, 9,582 literals per 1,000
cycles and 485.32 mW on the workload, and they are listed with the others
in the Release Notes, section 6.1.

Release 1.3 lays the top out again for area (Release Notes, section 7).
For chip integration the following holds.

- The ports, pin shapes, pin order and outline are release 1.2's, which
  the sign-off command's frozen check shows against a reference derived
  from release 1.2's final top, and the partitions, SRAMs and supply pins
  stand where they did, so the abstract's pins and the floorplan's slot
  are unchanged.
- The timing views, netlist, SPEF, GDS and abstract are new and must be
  taken again. The clock insertion and balance moved: at the slow corner
  ``clk`` reaches the top's registers 498.1 to 614.5 ps after the pin
  (mean 555.6 ps), and ``reg_clk``'s 550.9 to 622.0 ps (mean 586.4 ps),
  so ``reg_clk`` may arrive 101.4 ps before to 89.6 ps after ``clk`` at the
  pins (view check of the release build, ``view_check_clocks.rst``). The
  slow view's hold arcs of ``m_axi_arready`` and ``m_axi_rvalid`` are 5.54
  and 6.40 ps above the level's own timing (run V4), which asks more hold
  of the integration than the layout needs (section 9).
- The top holds 89 groups of spare gates (three NAND2, three NOR2, two
  inverters, two AOI22, a BUFx2 and an HB1 delay cell, inputs tied low) on
  a 27 um grid over the middle and north bands, for a metal-only change.
  They draw leakage only.
- The top's chains 40 to 52 now hold 1,490 or 1,491 flops each, 19,380 in
  all, and its ``scan_en`` tree reaches 19,513 enable pins by 3,174.9 ps at
  the slow corner, so scan enable must settle 2.85 ns before the next
  clock edge there; the other figures of sections 2 to 8 are release
  1.1's, measured in RL3, unless a row names release 1.3.

Release 1.4 changes the top of release 1.3 by a metal-only ECO (Release
Notes, section 8): the weight decoder flags a tree description that counts
a symbol above 11. For chip integration the following holds.

- Four spare gates of group 71 are wired and nine nets are routed again.
  No cell is added, removed, resized or moved, fill included, so the pins,
  outline, placement, clock tree and base layers are release 1.3's (the
  ECO's frozen check), and the sign-off figures of the top are release
  1.3's (run ST10).
- ``make handoff-eco2`` writes the top's hand-off views, and the release
  package holds them as the top's. The abstract is release 1.3's, byte for
  byte. The timing views, netlist, SPEF and GDS are new files and must be
  taken again, but the views' arcs differ from release 1.3's by at most
  0.02 ps, and the view check lists the same two hold arcs with the same
  figures.
- The top holds 88 groups of spare gates with every cell free and group 71
  with six of its ten logic cells free (two NAND2, one NOR2, one inverter,
  two AOI22) besides its buffer and delay cell.

Sign-off figures are those of the runs' sign-off reports, and the figures
that the sign-off runs do not record were measured on each build by the
view check (section 9), which ``make view-check`` runs and the release
package holds. It writes the tables of sections 2.2, 2.3, 3.3 and 6.2 to
``view_check_clocks.rst`` in each level's check folder, so that they can be
refreshed after a layout change.

2 Clocks
========

2.1 Ports
---------

Both clocks enter on the west edge on M4 and are listed in the following
table.

===========  ================  ==========  ============  =================================
Clock pin    Place (um)        Function    Scan shift    Domain
===========  ================  ==========  ============  =================================
``clk``      x 0, y 186.54     952 ps      5,000 ps      All logic but the register file
``reg_clk``  x 0, y 307.21     1,904 ps    5,000 ps      AXI4-Lite register file
===========  ================  ==========  ============  =================================

``reg_clk`` must be a synchronous divide-by-two of ``clk``, high for one
``clk`` period, with each rising edge at a rising edge of ``clk`` at the
pins. The block has no synchronizer between the two, so the chip's clock
generator keeps them phase-locked. In scan shift the tester drives both pins
at 200 MHz with rising edges together.

2.2 Insertion delay
-------------------

The insertion delay of each clock, from the clock pin to the register clock
pins, is given at each corner in the following table (RL3). Earliest and
latest include the partitions' registers, through the partitions' own clock
tree arcs. The mean is that of the top's own registers, which is the
reference of the port budgets. The sign-off constraints drive each clock pin
with ``BUFx4_ASAP7_75t_R``, whose delay is taken off the figures.

=======  =======  =========  ========  =====  ======  ==============  ========  ==================
Corner   Clock    Registers  Earliest  Mean   Latest  Partition pins  Pin slew  Driver (taken off)
=======  =======  =========  ========  =====  ======  ==============  ========  ==================
slow     clk      22314      481.3     553.5  615.7   182.8 to 208.6  21.5      4.5 / 6.6
slow     reg_clk  125        525.4     558.9  592.5   -               14.2      1.5 / 1.9
typical  clk      22314      363.0     411.4  462.0   145.4 to 166.7  14.6      3.0 / 4.3
typical  reg_clk  125        388.0     412.5  437.0   -               9.5       1.0 / 1.2
fast     clk      22314      294.6     329.9  377.4   124.2 to 142.7  11.1      2.4 / 3.4
fast     reg_clk  125        305.9     325.0  344.2   -               7.0       0.7 / 0.9
=======  =======  =========  ========  =====  ======  ==============  ========  ==================

Inside each partition the registers lie 299.0 to 366.9 ps (slow), 219.2 to
270.4 ps (typical) and 172.7 to 212.6 ps (fast) behind the partition's clock
pin (RL2). The timing views carry the same figures as the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of each clock pin,
without the 5% OCV.

2.3 Balancing
-------------

The port budgets of section 3.1 count from the mean register arrival of each
clock, and the minimum delay of every port is 0 ps from it, because the
sign-off constraints take a register clocked at that mean as the reference of
every port. The chip's tree must therefore treat ``clk`` and ``reg_clk`` as
sinks whose insertion delay is the mean of section 2.2 (for ``clk`` 553.5 ps
slow, 411.4 ps typical and 329.9 ps fast, for ``reg_clk`` 558.9, 412.5 and
325.0 ps), and must clock the far register of each interface at that time. A
far register clocked ahead of the mean shortens the hold time of its inputs to
the block by as much, and one clocked after it shortens the hold time of the
block's outputs to it.

The block's input paths already hold the delay that a 0 ps minimum delay asks
for. The sign-off timer launches input data at the reference register's early
clock arrival and captures it at the capture register's late arrival, with no
common clock path credited between the two. The 5% derates on about 330 ps of
insertion leave each input path about 30 to 40 ps short of hold at the fast
corner (Run H1: hold census of the top, section 1), and hold buffers make it
up: 1,561 on the AXI read data inputs, 566 on ``desc_*`` and 178 on the other
inputs, of 13,288 in the top (RL3, ``make hold-census`` on its final layout
at the fast corner).

``reg_clk`` must reach its pin with each rising edge aligned with a rising
edge of ``clk`` at its own pin. Paths between the domains allow the skew of
``reg_clk`` against ``clk`` at the pins that the following table gives,
beyond the 30 ps and 8 ps of uncertainty that the block's constraints already
hold (RL3).

=======  ====================  ===================  ====================  ===================  ================  ==============
Corner   clk to reg_clk setup  clk to reg_clk hold  reg_clk to clk setup  reg_clk to clk hold  reg_clk earliest  reg_clk latest
=======  ====================  ===================  ====================  ===================  ================  ==============
slow     391.0                 92.3                 496.8                 107.3                -112.3            +89.8
typical  559.9                 53.8                 639.9                 67.8                 -71.1             +52.1
fast     651.3                 38.1                 721.8                 39.5                 -42.1             +36.7
=======  ====================  ===================  ====================  ===================  ================  ==============

The fast corner binds both sides, so ``reg_clk`` may reach its pin at most
36.7 ps after ``clk`` reaches its own, and at most 42.1 ps before it.

2.4 Clock gates
---------------

The top stops its own ``clk`` tree while no block is in flight. Its clock
gates are listed in the following table, with the latest arrival at each
gate's clock pin after the ``clk`` pin at the slow corner, as the sign-off
constraints drive that pin (RL3, ``make clock-report``).

==============  ===============================================  =====  ==============
Gate            Instances                                        Count  Clock pin (ps)
==============  ===============================================  =====  ==============
Core            ``u_core_gate``                                  1      89.5
Units           ``u_weight_dec``, ``u_table_build`` (gate and    5      312.9 to 448.7
                set gate), ``u_litbuf``, ``u_out_align``
Boundary buses  ``g_bnd[N]``: ``u_tbl_gate``, ``u_rsp_gate``,    12     437.5 to 497.1
                ``u_lw_gate``
==============  ===============================================  =====  ==============

The core gate stands beside the ``clk`` pin at the root of the tree, with
its enable register 0.7 um from it, and drives every ``clk`` register of the
top but 157 free ones, which include the descriptor port stage and the
partitions' reset and enable pin registers. The unit gates stand inside
their units below it. Each partition's table write, read data and literal
line buses have a gate of their own below the core gate, opened only in the
cycles in which the bus carries a word. The partitions keep their own five
gates. A descriptor offered while the core gate is closed is taken in the
same cycle, so the block behaves at its pins cycle for cycle as with every
gate open, and the chip needs no wake-up signal. ``reg_clk`` has no gate.

3 Ports
=======

3.1 Budgets
-----------

The external budgets of the top in function mode are given by interface in
the following table. Each counts from the mean clock arrival at the top's
registers (section 2.2). In scan shift every port has 2.0 ns each way on the
5 ns clock.

=================  =====  ========  ===========  ============  =======
Interface          Edge   Clock     Input delay  Output delay  Load
=================  =====  ========  ===========  ============  =======
``m_axi_*``        North  clk       480 ps       430 ps        10 fF
``lit_*``          East   clk       360 ps       360 ps        5 fF
``desc_*``         West   clk       430 ps       430 ps        5 fF
``s_axil_*``       West   reg_clk   950 ps       950 ps        5 fF
``rst_n``          West   clk       476 ps
``reg_rst_n``      West   reg_clk   952 ps
``scan_*``         South  clk       95.2 ps      95.2 ps       5 fF
=================  =====  ========  ===========  ============  =======

Every input, the clock pins included, is assumed driven by
``BUFx4_ASAP7_75t_R``, and every output to drive the load above. The input
pins load their driver with 0.007 to 21.8 fF (``scan_in`` the most, up to
3.0 fF on the function inputs), ``clk`` with 3.0 fF, ``rst_n`` with 10.5 fF
and ``scan_en`` with 0.8 fF (RL3's slow view). The timed function outputs
present 0.16 to 5.7 fF of their own, the most on ``m_axi_arcache``,
``m_axi_arprot`` and ``m_axi_arqos`` (2.8 to 5.7 fF) and at most 2.7 fF on
the others, and the scan outputs up to 7.6 fF. ``scan_in[53]`` and
``scan_out[53]`` belong to ``reg_clk`` and the other scan ports to ``clk``.
The scan ports carry data only in shift mode.

3.2 Pins
--------

The signal pins lie on M5 on the north and south edges and on M4 on the east
and west edges, as listed in the following table in micrometres along the
edge from the south-west corner. Within a bus the bits are not in order along
the edge, because the pins were placed next to their registers. Each pin's
place is in the LEF. VDD and VSS are pins on M9 over the whole block.

=========================================  =====  =====  =====  ===============
Pins                                       Edge   Layer  Count  From - to (um)
=========================================  =====  =====  =====  ===============
``m_axi_*``                                North  M5     340    0.78 - 291.95
``lit_*``                                  East   M4     266    180.30 - 290.60
``s_axil_*``, ``desc_*``, clocks, resets   West   M4     240    175.50 - 317.29
``scan_in``, ``scan_out``, ``scan_en``     South  M5     109    188.75 - 199.50
=========================================  =====  =====  =====  ===============

3.3 Timing at the pins
----------------------

The following table gives the worst timing of each interface at its pins,
against the clock at its clock pin, at each corner (RL3, sign-off
constraints). The scan ports are left out, because they carry data only in
shift mode. Setup and hold are the times by which data must arrive before
and stay after a clock edge at the clock pin. A negative setup lets data
arrive after that edge, because the registers see the clock an insertion
delay later. Outputs are given from the clock edge at the clock pin.

=======  =========  =======  ======  ======  =====  =======  =============  ===============
Corner   Interface  Clock    Inputs  Setup   Hold   Outputs  Latest output  Earliest output
=======  =========  =======  ======  ======  =====  =======  =============  ===============
slow     desc_*     clk      129     -194.7  452.4  1        910.0          697.8
slow     lit_*      clk      1       -123.4  443.8  265      985.5          629.0
slow     m_axi_*    clk      266     -189.0  426.9  54       896.7          621.4
slow     reg_rst_n  reg_clk  1       -286.0  411.4  0        -              -
slow     rst_n      clk      1       -312.5  446.3  0        -              -
slow     s_axil_*   reg_clk  38      -67.7   455.9  37       856.2          661.8
typical  desc_*     clk      129     -146.7  341.8  1        664.3          515.8
typical  lit_*      clk      1       -94.7   333.6  265      712.0          462.2
typical  m_axi_*    clk      266     -159.1  336.3  54       662.0          459.7
typical  reg_rst_n  reg_clk  1       -232.3  316.2  0        -              -
typical  rst_n      clk      1       -240.4  330.8  0        -              -
typical  s_axil_*   reg_clk  38      -85.0   347.2  37       610.6          479.3
fast     desc_*     clk      129     -113.0  277.4  1        523.1          405.5
fast     lit_*      clk      1       -72.9   271.3  265      554.4          365.4
fast     m_axi_*    clk      266     -135.9  285.5  54       532.7          366.6
fast     reg_rst_n  reg_clk  1       -194.3  257.4  0        -              -
fast     rst_n      clk      1       -201.2  266.8  0        -              -
fast     s_axil_*   reg_clk  38      -87.5   278.0  37       467.0          371.3
=======  =========  =======  ======  ======  =====  =======  =============  ===============

Nineteen of the 73 ``m_axi_*`` output bits are constant (the fixed burst
fields and the low address bits), so they have no timing.

4 Power
=======

4.1 Supply pins and grid
------------------------

The block has one supply pair, VDD and VSS, at 0.63 V to 0.77 V. Its pins
are the M9 straps of the top's mesh, whose upper layers are given in the
following table. M8 and M9 carry nothing but supply. Each partition has its
VDD and VSS pins on M6 (39 straps each), which the top's M7 straps join every
5.4 um.

=====  ==========  ==========  ==========  ==============================
Layer  Width (um)  Pitch (um)  Direction   Joined to
=====  ==========  ==========  ==========  ==============================
M7     0.544       5.4         vertical    M6 and partition pins, M8
M8     1.8         6.48        horizontal  M7, M9
M9     1.8         6.48        vertical    M8, bumps (59 straps per rail)
=====  ==========  ==========  ==========  ==============================

4.2 Bump array
--------------

The drop check feeds the top at an assumed bump array on M9, given in the
following table. Each bump feeds the M9 straps of its rail under it, or the
nearest one where none lies under it, at points 2 um apart. ``make bumps``
writes these feed points from the top's final layout into the sign-off
configuration. The chip's bump plan must give each rail at least this
density and this spread over the block.

=======================  =================================================
Item                     Value
=======================  =================================================
Bump size                16 um x 16 um
Pitch of one rail        50 um in x and in y
VDD bumps                x 25 to 325 um, y 25 to 475 um (7 x 10 = 70)
VSS bumps                VDD's offset by 25 um in x (70)
Feed points              1,530 per rail
Macro power              2.5 mW per ``fakeram_256x64``, 6 mW per ``fakeram7_256x256``
=======================  =================================================

4.3 Drop
--------

The static drop limit of 3% of the supply per rail is shared between the
levels, because their drops add. The partition keeps 1.0% from its M6 pins to
its cells, and the top keeps 2.0% from the bumps to every cell and partition
pin. The chip's own drop to the bumps is outside both. The measured drops at
0.7 V, with the workload's power at the typical corner, are given in the
following table.

=================  =====  ================  ================  =====
Level              Share  VDD               VSS               Run
=================  =====  ================  ================  =====
``huf_partition``  1.0%   0.157% (1.10 mV)  0.173% (1.21 mV)  RL3
``moguer_huf``     2.0%   1.768% (12.4 mV)  1.614% (11.3 mV)  RL3
Sum                3.0%   1.925%            1.787%
=================  =====  ================  ================  =====

The partition draws 96.3 mW, and the whole block 485.3 mW, on the workload
at the typical corner (RL3). With the clocks running and no block in
flight, the standard cells of the whole block draw 1.320 mW, 1.27% of the
103.983 mW that they draw on the workload, against the specification's 15%
(RL3, idle-power check on the final netlists, SRAMs apart).

5 Resets
========

Both resets are active low and synchronous to their own clock, and they may
be asserted and released in any order. They are listed in the following
table. The Interface Specification, section 7, gives the edge at which each
port refuses transfers.

=============  ========  ==============  ==================================================
Reset          Clock     Shortest        What it resets alone
=============  ========  ==============  ==================================================
``rst_n``      clk       16 cycles       Every queued and in-flight block, the sequence
                                         number, ``BLOCKS``, ``LITERALS`` and ``STATUS``;
                                         register access goes on
``reg_rst_n``  reg_clk   4 cycles        The register file, ``CONTROL.halt`` and
                                         ``AXI_ATTR`` included; decoding goes on and
                                         error events are not recorded
=============  ========  ==============  ==================================================

``rst_n`` is also the ARESETn of the AXI4 read port, so the interconnect must
be reset by the same signal and never return a beat requested before it.
``reg_rst_n`` is the ARESETn of the AXI4-Lite port. Each reset must be driven
by a register on its own clock, or meet its budget of section 3.1.

6 Scan
======

6.1 Chains
----------

Scan is full, with 63,299 scan flops on the 54 chains of the following
table (RL3). ``scan_en`` high selects shift, and it also opens the 18 clock
gates of the top (section 2.4) and the five of each partition. Both clocks
shift at 200 MHz. The scan flops have only an inverted output, so each chain
inverts its data when it holds an odd number of flops, which the scan-shift
check records chain by chain.

============  ========  ========  =====================================
Chains        Clock     Flops     Content
============  ========  ========  =====================================
0 to 39       clk       1,021 or  The partitions' chains, ten for each
                        1,022     copy, joined to the top's ports
40 to 52      clk       1,716 or  The top's own ``clk`` registers
                        1,717
53            reg_clk   125       The register file
============  ========  ========  =====================================

6.2 Scan enable
---------------

``scan_en`` is held constant in both modes, so sign-off does not time it. Its
tree was timed apart, from the ``scan_en`` pin, with the result in the
following table (RL3). Partition pins gives the arrival at the partitions'
``scan_en`` pins. Setup and hold are the times by which a change of
``scan_en`` must come before, and may come after, a clock edge at the clock
pin.

=======  ===========  ========  ======  ==========  ================  =======  ======  ======
Corner   Enable pins  Earliest  Latest  Worst slew  Partition pins    Clock    Setup   Hold
=======  ===========  ========  ======  ==========  ================  =======  ======  ======
slow     22457        117.1     2972.3  192.7       1172.7 to 2666.6  clk      2557.1  485.8
slow     22457        117.1     2972.3  192.7       1172.7 to 2666.6  reg_clk  1828.5  -869.3
typical  22457        84.6      1998.7  131.8       835.4 to 1787.6   clk      1703.7  356.8
typical  22457        84.6      1998.7  131.8       835.4 to 1787.6   reg_clk  1190.2  -598.6
fast     22457        65.4      1478.5  103.2       635.1 to 1316.8   clk      1241.9  286.5
fast     22457        65.4      1478.5  103.2       635.1 to 1316.8   reg_clk  856.5   -441.3
=======  ===========  ========  ======  ==========  ================  =======  ======  ======

Inside a partition the enable reaches its 10,220 enable pins 22.3 to
864.0 ps after the partition's pin at the slow corner (593.1 ps typical,
442.7 ps fast), with a worst slew of 216.0 ps (RL2). A change of
``scan_en`` must therefore settle 2.6 ns before the next clock edge at the
top's registers at the slow corner. The two tables add up to 3,530.6 ps from
the ``scan_en`` pin to the last enable pin of a partition, against at least
481.8 ps of clock insertion to its registers, so there it needs about 3.1 ns.
Shift and capture are therefore separated by a slow tester cycle.

7 Memories
==========

Every SRAM instance of the block is listed in the following table, with N,
J and K from 0 to 3 and S from 0 to 7. The kit gives each macro a LEF and
one typical Liberty view, which every corner uses with a 10% derate, and no
layout. Their cells in the GDS are empty, so the chip's GDS must take the
memories' layouts from the memory provider.

==================================================================  =====  ====================  =====================================
Instance                                                            Count  Macro                 Kit views
==================================================================  =====  ====================  =====================================
``u_partition_N`` / ``g_lane[J].u_lane.g_macro[K].u_sram.u_macro``  64     ``fakeram_256x64``    ``fakeram_256x64.lef`` and ``.lib``
``u_litbuf.g_macro[S].u_sram.u_macro``                              8      ``fakeram7_256x256``  ``fakeram7_256x256.lef`` and ``.lib``
==================================================================  =====  ====================  =====================================

The views are those of the ASAP7 platform of the installed flow. The
release withdraws ``fakeram_256x128``, and no netlist, DEF or GDS of either
level refers to it: the build derives its macro list from the installed kit
without that shape and fails on any reference to it, and the release check
found none in the netlists, LEF, Liberty, DEF and GDS of either level in
the release package of run RL3.

8 Known limits
==============

The limits that the chip team should know are listed in the following table,
each with its figure and the run or build that gave it.

==============================================================  ==============================  ==========
Limit                                                           Figure                          Run
==============================================================  ==============================  ==========
The top's ``scan_en`` tree is a buffer chain, so scan enable    2,972.3 ps to the last enable   RL3
changes only in slow tester cycles                              pin, 2,557.1 ps setup (slow)
The partition's ``scan_en`` tree has a slow slew                216.0 ps at slow, limit 320 ps  RL2
``reg_clk`` must stay close to ``clk`` at the pins              -42.1 to +36.7 ps at fast       RL3
                                                                (section 2.3)
Counted from the pins, the mean of ``reg_clk``'s registers      5.4 ps slow, 1.1 ps typical,    RL3
lies later than that of ``clk``'s, within the specification's   -4.9 ps fast
10 ps, with 4.6 ps to spare at the slow corner
Clock-to-output arcs count the pin's own capacitance on their   Up to 16.0 ps early at slow     RL3 views
load axis, so a timer that leaves it out reads them early       (``m_axi_arcache[3]``, 5.7 fF)
With ideal clocks the timer takes the clock tree path off the   About 345 ps at slow            SP4 build,
clock-to-output arcs, so the views are meant for propagated                                     RL2's layout
clocks
Delay arcs hold nominal delays and need the chip's 5% OCV;      Up to 59.1 ps at slow           RL3
check arcs already hold it
The memories' timing is a typical view with a 10% derate, and   All SRAM paths                  RL2, RL3
their layout is absent, so figures at the SRAMs are estimates
The drop at the partitions rests on the sign-off check's model  12.4 mV at ``u_partition_2``    RL3
of a hardened block, which feeds its current at the middle of
each supply pin
==============================================================  ==============================  ==========

9 Checks of the views
=====================

``make view-check`` checks each level's LEF and Liberty views against its
final layout and its own timing, the partition's as well as the top's, and
is one of the project's own checks. It fails on any difference below, on a
missing file and on a timing session that does not end.

The LEF must hold exactly the DEF's pins, each on the DEF's layers with the
DEF's shapes, inside the die, and each signal pin on one die edge, the
DEF's. The Liberty views are compared at each corner with a timing session
on the final netlist and the hand-off SPEF, with the corner's cell views
and the function-mode constraints, one corner a session. Sign-off extracts
its parasitics afresh, so that difference is not covered. The session reads the
constraints twice: as the views were written, without the driving cells,
and as sign-off reads them, with them. For every port it finds the worst
setup and hold requirement and the latest and earliest clock-to-output time,
and for every clock pin the earliest and latest register arrival. Each
Liberty table is read at the slews and loads of the session.

The views and the sign-off reading differ by the terms of the following
table, which the check takes into account as stated.

========================  ======================================  ===========================
Term                      How the check treats it                 Largest (top, slow, RL3)
========================  ======================================  ===========================
Clock uncertainty         Left out of both, because the chip's    30 ps setup, 8 ps hold
                          constraints add their own
OCV                       Check arcs hold the 5% derates of the   59.1 ps on a clock-to-output
                          constraints; delay arcs (clock tree     arc
                          paths, clock-to-output) are nominal,
                          so the check scales them by 0.95 and
                          1.05 as the chip's timer will
Driving cells             The views have none; the check times    6.6 ps at the ``clk`` pin;
                          from the pins and reads each table at   9.9 ps of slew effect on a
                          the slews that the drivers give         check
Pin capacitance           Read with each output's load, as the    16.0 ps
                          timer does
Tables and rounding       Linear between the tables' slew and     2.1 ps (measured)
                          load indices, values to 0.01 ps
========================  ======================================  ===========================

The tolerance is therefore set at 5 ps. It covers the largest residual of
release 1.0's build, 3.1 ps at the setup of the top's ``scan_in[34]`` (run
RL2), whose 14.6 fF of chain wiring give the driving cell a slow slew that
lies between two of the tables' slew indices, and it stays a tenth of the
50 ps by which the check's self-test moves an arc. The largest differences
of release 1.1's build (run RL3), over every port and clock pin, are given
in the following table in picoseconds. The largest is 2.1 ps, at the setup
of the top's ``scan_in[43]``, which carries 18.0 fF of chain wiring. On the
B7 build (run V3) the largest was 2.9 ps, at the top's ``rst_n`` setup.

=================  ================  =================  ================
Level              Corner            Sign-off reading   Views' reading
=================  ================  =================  ================
``huf_partition``  slow              0.73               0.52
``huf_partition``  typical           0.54               0.43
``huf_partition``  fast              0.36               0.30
``moguer_huf``     slow              2.14               1.11
``moguer_huf``     typical           1.93               1.31
``moguer_huf``     fast              1.57               1.00
=================  ================  =================  ================

Two paths can reach an output with different reconvergence credit, so the
one with the least slack need not arrive last. At the top's ``m_axi_arvalid``
the path from ``rst_stage_n`` arrives 13.9 ps after the one from
``u_fetch.ar_select`` at the typical corner while keeping more slack (run
V2, which failed there). The check therefore reads up to 64 paths an output
and keeps the latest and the earliest arrival, as the views do.

The check's self-test (``make view-check-selftest``, part of ``make
selftest``) gives it a LEF with a pin on the wrong layer, one without a pin
and one with a pin moved off its edge, Liberty views with a setup,
clock-to-output or clock tree arc moved by 50 ps and one without a hold arc,
and sessions that are missing or were measured on another netlist. The check
fails on each.

A failure of the check passes CI only where ``signoff/pending`` lists it
with a figure for each failing arc (level, corner, port, kind and clock,
with the most that the view may stand off), and only when every failure in
the check's reports is such an arc within its figure. Any other failure of
either level fails, a missing or moved pin, a missing view, a crashed
session or an unread report line among them. The slow views of release
1.3's top and of release 1.4's are listed with two hold arcs,
``m_axi_arready`` at +5.54 ps and ``m_axi_rvalid`` at +6.40 ps (runs V4 and
E2). The self-test also gives the gate a partition LEF without a pin and
with a pin moved, a missing Liberty view, a third arc off, a listed arc
0.01 ps over its figure or off on the other side, crashed sessions and a
report cut short, and the gate fails on each.
