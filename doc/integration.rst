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

Figures below come from the signed-off build: the partition's sign-off run
SP4 and the top's run ST3, both from the layouts of commit c58cd50. Figures
that the sign-off runs do not record were measured on that build by the view
check (section 9), which ``make view-check`` runs. It writes the tables of
sections 2, 3.3 and 6.2 to ``view_check_clocks.rst`` in each level's check
folder, so that they can be refreshed after a layout change. The top's clock
tree is being redesigned, so every clock figure is marked as from ST3.

2 Clocks
========

2.1 Ports
---------

Both clocks enter on the west edge on M4 and are listed in the following
table.

===========  ================  ==========  ============  =================================
Clock pin    Place (um)        Function    Scan shift    Domain
===========  ================  ==========  ============  =================================
``clk``      x 0, y 296.56     952 ps      5,000 ps      All logic but the register file
``reg_clk``  x 0, y 309.52     1,904 ps    5,000 ps      AXI4-Lite register file
===========  ================  ==========  ============  =================================

``reg_clk`` must be a synchronous divide-by-two of ``clk``, high for one
``clk`` period, with each rising edge at a rising edge of ``clk`` at the
pins. The block has no synchronizer between the two, so the chip's clock
generator keeps them phase-locked. In scan shift the tester drives both pins
at 200 MHz with rising edges together.

2.2 Insertion delay
-------------------

The insertion delay of each clock, from the clock pin to the register clock
pins, is given at each corner in the following table (from ST3). Earliest and
latest include the partitions' registers, through the partitions' own clock
tree arcs. The mean is that of the top's own registers, which is the
reference of the port budgets. The sign-off constraints drive each clock pin
with ``BUFx4_ASAP7_75t_R``, whose delay is taken off the figures.

=======  =======  =========  ========  =====  ======  ==============  ========  ==================
Corner   Clock    Registers  Earliest  Mean   Latest  Partition pins  Pin slew  Driver (taken off)
=======  =======  =========  ========  =====  ======  ==============  ========  ==================
slow     clk      22172      565.9     624.7  734.2   266.3 to 306.7  43.2      15.4 / 17.5
slow     reg_clk  125        626.7     667.4  707.8   -               14.1      1.4 / 1.9
typical  clk      22172      405.1     447.4  536.1   194.1 to 227.8  28.5      9.5 / 10.9
typical  reg_clk  125        434.9     463.1  491.2   -               9.5       0.9 / 1.2
fast     clk      22172      310.3     344.6  423.0   151.4 to 181.9  20.5      6.7 / 7.6
fast     reg_clk  125        324.8     346.1  367.3   -               6.9       0.7 / 0.9
=======  =======  =========  ========  =====  ======  ==============  ========  ==================

Inside each partition the registers lie 299.0 to 366.9 ps (slow), 219.2 to
270.4 ps (typical) and 172.7 to 212.6 ps (fast) behind the partition's clock
pin (SP4 build). The timing views carry the same figures as the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of each clock pin,
without the 5% OCV.

2.3 Balancing
-------------

The chip's tree must treat ``clk`` and ``reg_clk`` as sinks whose insertion
delay is the mean above, and must balance that mean against the registers at
the far end of each interface, because every port budget in section 3 counts
from it. The two pins must also stay aligned with each other. Paths between
the domains allow the skew of ``reg_clk`` against ``clk`` at the pins that
the following table gives (from ST3), beyond the 30 ps and 8 ps of
uncertainty that the block's constraints already hold.

=======  ====================  ===================  ====================  ===================  ================  ==============
Corner   clk to reg_clk setup  clk to reg_clk hold  reg_clk to clk setup  reg_clk to clk hold  reg_clk earliest  reg_clk latest
=======  ====================  ===================  ====================  ===================  ================  ==============
slow     285.7                 34.6                 471.2                 170.2                -186.4            +21.0
typical  484.9                 30.1                 635.6                 96.4                 -106.4            +21.7
fast     596.9                 29.2                 720.2                 55.6                 -62.5             +23.4
=======  ====================  ===================  ====================  ===================  ================  ==============

``reg_clk`` may therefore reach its pin at most 21 ps after ``clk`` reaches
its own, and at most 62 ps before it.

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
pins load their driver with 0.007 to 15.0 fF (``scan_in`` the most), ``clk``
with 8.6 fF and ``rst_n`` with 4.7 fF. Outputs present 0.16 to 3.55 fF of
their own. ``scan_in[53]`` and ``scan_out[53]`` belong to ``reg_clk`` and the
other scan ports to ``clk``. The scan ports carry data only in shift mode.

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
``lit_*``                                  East   M4     266    180.40 - 286.57
``s_axil_*``, ``desc_*``, clocks, resets   West   M4     240    175.50 - 317.29
``scan_in``, ``scan_out``, ``scan_en``     South  M5     109    188.75 - 199.50
=========================================  =====  =====  =====  ===============

3.3 Timing at the pins
----------------------

The following table gives the worst timing of each interface at its pins,
against the clock at its clock pin, at each corner (from ST3, sign-off
constraints). Setup and hold are the times by which data must arrive before
and stay after a clock edge at the clock pin. A negative setup lets data
arrive after that edge, because the registers see the clock an insertion
delay later. Outputs are given from the clock edge at the clock pin.

=======  =========  =======  ======  ======  =====  =======  =============  ===============
Corner   Interface  Clock    Inputs  Setup   Hold   Outputs  Latest output  Earliest output
=======  =========  =======  ======  ======  =====  =======  =============  ===============
slow     desc_*     clk      129     -189.6  516.3  1        904.7          758.6
slow     lit_*      clk      1       -136.8  506.2  265      1061.2         724.5
slow     m_axi_*    clk      266     -297.0  534.8  54       1010.1         699.3
slow     reg_rst_n  reg_clk  1       -421.2  557.5  0        -              -
slow     rst_n      clk      1       -347.5  478.7  0        -              -
slow     s_axil_*   reg_clk  38      -250.4  565.1  37       1000.7         779.2
typical  desc_*     clk      129     -142.2  372.5  1        644.0          540.0
typical  lit_*      clk      1       -96.2   369.0  265      780.6          516.1
typical  m_axi_*    clk      266     -217.3  384.3  54       738.8          499.8
typical  reg_rst_n  reg_clk  1       -302.3  389.1  0        -              -
typical  rst_n      clk      1       -262.7  352.5  0        -              -
typical  s_axil_*   reg_clk  38      -185.5  396.0  37       679.9          537.2
fast     desc_*     clk      129     -105.0  288.9  1        493.3          412.6
fast     lit_*      clk      1       -67.2   288.2  265      618.6          394.9
fast     m_axi_*    clk      266     -172.3  296.9  54       581.2          383.6
fast     reg_rst_n  reg_clk  1       -229.7  293.8  0        -              -
fast     rst_n      clk      1       -213.3  281.1  0        -              -
fast     s_axil_*   reg_clk  38      -146.5  298.1  37       497.7          398.5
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
``huf_partition``  1.0%   0.158% (1.11 mV)  0.174% (1.22 mV)  SP4
``moguer_huf``     2.0%   1.777% (12.4 mV)  1.622% (11.4 mV)  ST3
Sum                3.0%   1.935%            1.796%
=================  =====  ================  ================  =====

The partition draws 96.7 mW, and the whole block 492.7 mW, on the workload
at the typical corner (SP4, ST3).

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

Scan is full, with 63,157 scan flops on the 54 chains of the following
table. ``scan_en`` high selects shift, and it also opens the five clock gates
of the top and the five of each partition. Both clocks shift at 200 MHz. The
scan flops have only an inverted output, so each chain inverts its data when
it holds an odd number of flops, which the scan-shift check records chain by
chain.

============  ========  ========  =====================================
Chains        Clock     Flops     Content
============  ========  ========  =====================================
0 to 39       clk       1,021 or  The partitions' chains, ten for each
                        1,022     copy, joined to the top's ports
40 to 52      clk       1,705 or  The top's own ``clk`` registers
                        1,706
53            reg_clk   125       The register file
============  ========  ========  =====================================

6.2 Scan enable
---------------

``scan_en`` is held constant in both modes, so sign-off does not time it.
Its tree was timed apart, from the ``scan_en`` pin, with the result in the
following table (from ST3). Partition pins gives the arrival at the
partitions' ``scan_en`` pins. Setup and hold are the times by which a change
of ``scan_en`` must come before, and may come after, a clock edge at the
clock pin.

=======  ===========  ========  ======  ==========  ===============  =======  ======  ======
Corner   Enable pins  Earliest  Latest  Worst slew  Partition pins   Clock    Setup   Hold
=======  ===========  ========  ======  ==========  ===============  =======  ======  ======
slow     22302        107.3     3047.8  169.8       876.3 to 1951.9  clk      2540.0  574.1
slow     22302        107.3     3047.8  169.8       876.3 to 1951.9  reg_clk  2047.1  -962.0
typical  22302        76.1      2047.3  129.7       619.4 to 1312.4  clk      1679.2  411.2
typical  22302        76.1      2047.3  129.7       619.4 to 1312.4  reg_clk  1353.9  -697.7
fast     22302        57.6      1516.0  114.5       466.0 to 974.9   clk      1234.5  320.7
fast     22302        57.6      1516.0  114.5       466.0 to 974.9   reg_clk  991.6   -533.8
=======  ===========  ========  ======  ==========  ===============  =======  ======  ======

Inside a partition the enable reaches its 10,220 enable pins 22.3 to
864.0 ps after the partition's pin at the slow corner (593.1 ps typical,
442.7 ps fast), with a worst slew of 216.0 ps (SP4 build). A change of
``scan_en`` must therefore settle 2.6 ns before the next clock edge at the
slow corner, so shift and capture are separated by a slow tester cycle.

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
found none in the final netlist, DEF and GDS of either level (run O2).

8 Known limits
==============

The limits that the chip team should know are listed in the following table,
each with its figure and the run or build that gave it.

==============================================================  ==============================  ==========
Limit                                                           Figure                          Run
==============================================================  ==============================  ==========
The top's ``scan_en`` tree is a buffer chain, so scan enable    3,047.8 ps to the last enable   ST3 build
changes only in slow tester cycles                              pin, 2,540 ps setup (slow)
The partition's ``scan_en`` tree has a slow slew                216.0 ps at slow, limit 320 ps  SP4 build
The ``BUFx4_ASAP7_75t_R`` that the constraints put on ``clk``   43.2 ps slew, 17.5 ps delay     ST3 build
is weak for its 8.6 fF, and a stronger driver changes the       (slow)
figures of section 2
``reg_clk`` may lag ``clk`` only a little at the pins           21.0 ps (section 2.3)           ST3 build
The mean of ``reg_clk``'s registers lies later than that of     42.7 ps slow, 15.7 ps typical,  ST3 build
``clk``'s by more than the specification's 10 ps at the slow    1.5 ps fast
and typical corners
Clock-to-output arcs count the pin's own capacitance on their   Up to 12.6 ps early at slow     ST3 build
load axis, so a timer that leaves it out reads them early       (``m_axi_arid[3]``)
With ideal clocks the timer takes the clock tree path off the   About 345 ps at slow            SP4 build
clock-to-output arcs, so the views are meant for propagated
clocks
Delay arcs hold nominal delays and need the chip's 5% OCV;      Up to 71.7 ps at slow           ST3 build
check arcs already hold it
The memories' timing is a typical view with a 10% derate, and   All SRAM paths                  SP4, ST3
their layout is absent, so figures at the SRAMs are estimates
The drop at the partitions rests on the sign-off check's model  12.4 mV at ``u_partition_2``    ST3
of a hardened block, which feeds its current at the middle of
each supply pin
The clock figures are from the tree of ST3, which is being      Sections 2 and 6.2              ST3
redesigned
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
Term                      How the check treats it                 Largest (top, slow)
========================  ======================================  ===========================
Clock uncertainty         Left out of both, because the chip's    30 ps setup, 8 ps hold
                          constraints add their own
OCV                       Check arcs hold the 5% derates of the   71.7 ps on a clock-to-output
                          constraints; delay arcs (clock tree     arc
                          paths, clock-to-output) are nominal,
                          so the check scales them by 0.95 and
                          1.05 as the chip's timer will
Driving cells             The views have none; the check times    17.5 ps at the ``clk`` pin;
                          from the pins and reads each table at   27.2 ps of slew effect on a
                          the slews that the drivers give         check
Pin capacitance           Read with each output's load, as the    12.6 ps
                          timer does
Tables and rounding       Linear between the tables' slew and     3.1 ps (measured)
                          load indices, values to 0.01 ps
========================  ======================================  ===========================

The tolerance is therefore set at 5 ps, which covers the largest residual,
3.1 ps at the top's ``m_axi_rdata`` hold where the ``clk`` slew of 43 ps lies
between table indices 40 and 80 ps, and stays a tenth of the 50 ps by which
the check's self-test moves an arc. The largest differences that remained on
the ST3 build, over every port and clock pin, are given in the following
table in picoseconds.

=================  ================  =================  ================
Level              Corner            Sign-off reading   Views' reading
=================  ================  =================  ================
``huf_partition``  slow              0.73               0.52
``huf_partition``  typical           0.54               0.43
``huf_partition``  fast              0.36               0.30
``moguer_huf``     slow              3.08               1.22
``moguer_huf``     typical           2.44               1.10
``moguer_huf``     fast              2.14               0.97
=================  ================  =================  ================

The check's self-test (``make view-check-selftest``, part of ``make
selftest``) gives it a LEF with a pin on the wrong layer, one without a pin
and one with a pin moved off its edge, Liberty views with a setup,
clock-to-output or clock tree arc moved by 50 ps and one without a hold arc,
and sessions that are missing or were measured on another netlist. The check
fails on each.
