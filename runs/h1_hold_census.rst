.. ============================================================================
.. h1_hold_census.rst : the top's hold buffers traced to their paths
.. ============================================================================

==============================
Run H1: hold census of the top
==============================

The signed-off top (run ST3, commit c58cd50) holds 21,059 hold buffers in
its own final database, all named ``hold*`` by the repair. The stage logs
count 23,063 inserted: 13,347 after the tree on placement parasitics, 5,796
at global route and 1,920 on extracted wires, of which some were taken out
again by later rounds. The partitions are hard macros at the top, so none
of these lie inside them.

Run H1 traced them with ``make hold-census`` (``scripts/hold_census.tcl``,
commit 75f5d91). It reads a routed database and its SPEF at one corner and
mode, the corner's libraries alone and the partition's view of that corner,
and the constraints after the parasitics as sign-off does. Each hold endpoint
under a 20 ps margin is put in a class by its start, end and clocks, and each
hold buffer takes the class of the worst early path through it. The
layout before repair was built from ST3's placement with ``HOLD_REPAIR=0``,
which leaves hold repair out at the tree, at global route and on extracted
wires. Setup repair still inserted 181 hold buffers of its own (70 at the
tree, 111 at global route) for ends that its moves broke.

1 Cause
=======

The derates of 5% early and 5% late act on the whole insertion delay, about
350 ps at the fast corner and 640 ps at the slow one. One register's late
arrival lies 40 to 44 ps after its early arrival at the fast corner, and only
the part of the tree that launch and capture share is credited back. Three
kinds of path share almost nothing:

- Port paths launch from the port reference pin at its early arrival and
  get no reconvergence credit against the capture register.
- Paths between ``clk`` and ``reg_clk`` cross two trees from two ports.
- Paths between the gated subtrees hang from different leaves of the main
  tree, so they share only its root. From ``u_weight_dec`` to
  ``u_table_build`` the credit is 3.8 ps.

Before repair the capture registers stood close to the mean. At the fast
corner the mean skew of the endpoints under the margin was 0.6 ps on scan
paths and 5.2 ps on ``clk`` paths, while their late capture came 45.7 and
50.7 ps after the early launch. With the 8 ps uncertainty, a library hold of
5 to 7 ps and a clock-to-output of about 37 ps, a direct flop-to-flop path
between two such branches misses by about 20 ps. The 20 ps margin then asks
for about 40 ps of delay, and each hold buffer gives 14.5 ps.

Two places take most of the buffers. About 2,000 bits of the weight
decoder's ``ws_sorted`` are copied through one inverter each into the table
builder's ``sorted_q``, from one gated subtree to the other. The scan chains are stitched by
place, so they hop between the same two modules. Together these take 13,364
buffers (63%). Scan chains alone take 11,367 (54%), because a Q to SI path
has no logic. The SI hold checks are timed in function mode as well, and
the census in shift mode gave the same tables.

The ports cost 1,965 buffers (9%), mostly on ``m_axi_rdata`` into the north
band's ``u_fetch.r_data_q`` and on ``desc_data``. The specification's limits
hold every minimum input delay at 0 from the mean. The capture registers are
not late: the north band stands 8.7 ps before the ``clk`` mean at the fast
corner and 8.8 ps before it at the slow one. The hold gap is the reference
pin's early arrival against the late capture, 26 to 40 ps at the fast corner
on the AXI, descriptor and register ports.

The repair overshoots. At the fast corner the ends that the buffers serve
keep 37 to 43 ps of hold slack on average, against the 20 ps aimed at.
The buffers add 306 ns of early delay, while the layout before repair was
short of the margin by 186 ns in all. Without hold repair, global-route
parasitics put the worst hold at -111.7 ps, and the extracted final layout
gave -46.7 ps at the fast corner and -71.3 ps at the slow one. The fast corner binds: at the slow
corner the served ends keep 40 to 230 ps.

The partition boundary needs no hold delay. With their Liberty latency
(182 to 202 ps fast, 314 to 349 ps slow), the partitions' registers stand
12.9 ps after the ``clk`` mean at the fast corner and 6.6 ps before it at
the slow one, and no boundary end came under the margin at either corner.
``reg_clk`` was balanced on placement estimates with both corners loaded.
On extracted wires its registers stand 27.8 ps after ``clk``'s at the slow
corner and 4.8 ps before it at the fast one. That left 40 ends from
``u_scheduler`` to ``u_regs`` under the margin at the slow corner, worst
-32.3 ps, which cost 92 buffers.

2 Endpoints and buffers by class
================================

The classes at the fast corner, in function mode, before and after hold
repair, are given in the following table. Slack is in ps, and the total sums
the negative slacks.

================  ===========  ==========  ============  ============  ==========  ===========  =======
Class             Before < 20  Before < 0  Worst before  Total before  After < 20  Worst after  Buffers
================  ===========  ==========  ============  ============  ==========  ===========  =======
AXI read data in  256          248         -29.0         -4,609.5      0           --           1,214
AXI other in      0            0           --            0             0           --           3
Descriptors in    143          129         -28.4         -2,624.1      0           --           600
Literal ready in  5            1           -33.8         -33.8         0           --           6
AXI4-Lite in      38           37          -26.7         -691.3        0           --           123
Resets in         2            2           -46.7         -84.8         0           --           11
Scan ports        2            2           -34.9         -66.7         0           --           8
Output ports      22           0           +12.7         0             20          +11.4        27
Partition in      0            0           --            0             0           --           0
Partition out     0            0           --            0             0           --           27
reg_clk to clk    2            0           +7.6          0             0           --           21
clk to reg_clk    40           6           -2.5          -6.4          0           --           92
clk internal      2,530        2,057       -23.6         -28,674.6     0           --           7,165
SRAM inputs       230          29          -9.9          -111.9        0           --           395
Scan chain        4,576        2,324       -46.6         -35,611.7     0           --           11,367
All               7,846        4,835       -46.7         -72,515.0     20          +11.4        21,059
================  ===========  ==========  ============  ============  ==========  ===========  =======

The same layout before repair at the slow corner had 4,784 ends under 20 ps
and 2,778 under 0, worst -71.3 ps at ``rst_n``. There the port classes are
worse (``m_axi_rdata`` -45.6 ps, ``s_axil_*`` -40.1 ps) and the SRAM inputs
meet the margin. The ``clk internal`` ends fall to 2,003 (worst -16.8 ps) and
the scan chain to 2,311 (worst -48.6 ps). The 20 output ports under the
margin run from ``u_fetch`` to ``m_axi_ar*`` at +11.4 ps worst and +16.6 ps
on average, and no repair changed them.

The clock arrivals after repair, midway between early and late, are given
in the following table, in ps after the clock port. Before repair the group
means lay within 1.5 ps of these. The latest gated registers were 24 ps
earlier at the fast corner (382 ps) and 28 ps earlier at the slow one, so the
signed-off flow moved the clocks of a few registers later. Which step did so
was not traced.

================================  =======  ======================  ======================
Group                             Count    Fast min / mean / max   Slow min / mean / max
================================  =======  ======================  ======================
``clk`` registers                 22,172   337 / 351.7 / 406       620 / 641.2 / 706
``clk`` free registers            7,563    337 / 347.2 / 361       620 / 639.0 / 651
``clk`` gated registers           14,609   340 / 354.1 / 406       623 / 642.4 / 706
North band registers              371      337 / 343.0 / 350       621 / 632.4 / 644
``reg_clk`` registers             125      346 / 346.9 / 348       668 / 669.0 / 670
SRAM clock pins                   8        349 / 354.9 / 359       635 / 642.8 / 649
Partition clock pins              4        168 / 172.4 / 179       300 / 302.7 / 306
Partition pins + Liberty latency  4        360 / 364.6 / 371       632 / 634.6 / 638
================================  =======  ======================  ======================

3 Report lines
==============

The worst port end before repair, at the fast corner. The reference pin
launches at its early arrival and the capture register is taken late, with
no reconvergence credit::

     329.8  329.8 ^ g_bnd[1].cmd_addr_q[6]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
       0.0  329.8 v input external delay
       3.0  336.1 v rst_stage_n$_DFF_P_/D (SDFHx1_ASAP7_75t_SL)
       1.8  369.3 ^ rst_stage_n$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
       8.0  377.3   clock uncertainty
       0.0  377.3   clock reconvergence pessimism
       5.6  382.9   library hold time
     -46.7   slack (VIOLATED)

The worst ``clk`` end before repair, from one gated subtree to the other::

     320.6  320.6   clock network delay (propagated)
      38.1  358.7 ^ u_weight_dec.ws_sorted[1209]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
       7.5  366.2 v _095300_/Y (INVx1_ASAP7_75t_R)
     378.5  378.5   clock network delay (propagated)
      -3.8  382.7   clock reconvergence pessimism
       7.2  389.9   library hold time
     -23.6   slack (VIOLATED)

In ST3's own route log, hold repair at global route took setup slack::

    [WARNING RSZ-9492] Making room for hold cells moved others: the worst setup slack went from 13.576 to -0.005.

Without hold repair the extracted setup slack at the start of the last repair
was +19.1 ps, against -10.2 ps in ST3. The layout had 282,201 instances at
81.9% against 290,296 at 82.9%. The full reports are
``build/census/{before,after}_{func,shift}_{fast,slow}.txt``.

4 Not checked
=============

The typical corner was not run, and neither layout went through sign-off.
A buffer on a stem that feeds several ends counts once, for the class of its
worst path. Cells resized for hold (67 after the tree) are not counted. The
reconvergence credit was read from single path reports and is not tabulated
by class. The layout without hold repair kept the 181 hold buffers of setup
repair, so its table misses their delay.
