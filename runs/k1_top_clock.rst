.. ============================================================================
.. k1_top_clock.rst : the top's clock structure and its hold buffers
.. ============================================================================

=====================================================
Runs K0 to K8 and B3 to B7: the top's clock structure
=====================================================

Run H1 traced the signed-off top's 21,059 hold buffers to the 5% derates on
an insertion delay of about 640 ps (slow) and 350 ps (fast), on paths whose
launch and capture share only the root of the tree. Scan hops took 54% of
the buffers and ``clk`` paths inside the top 34%. The tree was that deep
because the tree builder balanced the top's 22,000 registers against the
partitions' 345 ps of internal latency, and because its RVT cells take about
50 ps a level at the slow corner over ten levels.

1 Trials at the clock stage
===========================

Each idea was judged at the clock stage on ST3's placement (commit c58cd50),
before hold repair, with placement parasitics and one corner loaded at a
time. The following table gives the top's register mean at each corner and
the fast corner's hold ends under 20 ps, with the delay that they lack in
all, by class. The scratch scripts were not kept; what was kept went into
``flow/moguer_huf/clock.tcl`` and ``flow/scan_order.tcl``.

====  ===============================  ==========  ==========  =====  ============  ============  ============
Run   Change                           Slow (ps)   Fast (ps)   Ends   Scan (ns)     clk (ns)      Ports (ns)
====  ===============================  ==========  ==========  =====  ============  ============  ============
K0    ST3's tree                       691         377         9,186  97.9          62.9          19.9
K1    partition pins off the tree      637         346         7,432  58.4          19.6          21.7
K2    K1 with LVT cells                475         282         6,538  43.3          5.3           12.4
K3    K2 with BUFx16f and BUFx24       485         303         7,115  55.2          27.1          13.7
K4    K3, clusters of 40 over 50 um    436         273         6,905  50.5          28.2          17.8
K5    LVT, pins on the tree            606         366         6,998  52.3          16.7          17.1
K6    K2 with the trunk and balance    553         328         6,651  43.3          5.7           15.7
K7    K6, chains ordered by leaf       553         328         2,982  4.5           4.7           15.7
K8    K7 after hold repair (10 ps)     553         328         2,356  0.7           4.3           1.1
====  ===============================  ==========  ==========  =====  ============  ============  ============

LVT cells (K2) took a third off every level. Bigger cells and clusters (K3,
K4) made the tree shallower but its branches less alike, and their
``clk`` paths lacked five times as much. With the pins on the tree (K5) the
builder again reached them late (256 ps) and delayed the top to 606 ps. The
trunk (K6) reaches the pins at 187 ps and lets the top's tree keep its own
latency, with three buffers ahead of it to meet the partitions' registers.

The trunk did little for the scan hops, because most of them join two
leaves whose common branch is the root. Each chain now keeps its flops but
takes them leaf by leaf (K7): leaf changes along the chains fell from 6,595
to 1,155, the chain wire from 58.5 to 49.5 mm, and the scan ends under the
margin from 4,018 to 470. The first version took the leaves in order of
first appearance with their flops in the old order and ran long hops from
the north band, which loaded ``u_fetch.r_data_q[193]`` with 61 fF and lost
140 ps of setup. Leaves are now split into 40 um squares, each taken nearest
flop first, and hops over 20 um get a buffer beside their launching flop,
which gave the setup back (+19.5 ps before repair). The clock stage with
repair (K8) inserted 1,785 hold buffers against 13,347 in ST3.

2 Full runs
===========

The following table gives the full runs of the top on the signed-off
partition. Hold buffers are counted in the final database.

====  ==========  ===================================  ========  ========  ==========  ===========
Run   Commit      Change                               Setup     Hold      Slow/fast   Hold
                                                       (ps)      (ps)      mean (ps)   buffers
====  ==========  ===================================  ========  ========  ==========  ===========
ST3   c58cd50     signed off                           +16.8     +16.9     641/352     21,059
B3    scratch     trunk, LVT tree, chains by leaf      0.0       0.0       --          12,848
B4    scratch     ST3's tree, no hold repair at        0.0       0.0       641/351     26,681
                  global route
B5    2d20c1a     B3, no hold repair at global route   0.0       0.0       508/300     8,987
B6    e18ca7c     B5, balance on extracted arrivals,   -7.6      0.0       --          10,386
                  registered descriptor port
B7    81952ff     B6, feed buffers for moved leaves    0.0       0.0       547/329     10,622
B8    501c6d0     B7, chain outputs moved (broken)     0.0       0.0       --          --
B9    93f5ff3     B7, chain output ports moved         0.0       0.0       --/331      11,312
====  ==========  ===================================  ========  ========  ==========  ===========

Setup and hold in this table are the flow's own figures on extracted wires
with a 10 ps setup and 20 ps hold margin, not sign-off figures.

B3 showed where the rest came from: after the tree, 5,095 hold buffers at
global route for 602 ends, and 5,974 on extracted wires. Global-route
parasitics read hold up to 65 ps worse than extraction (H1), so the route
stage now repairs setup only. B4 ran the global-route change by mistake on
ST3's tree (the new clock script was not in the checkout at its clock stage):
26,681 buffers, so that change alone does not pay on the old tree.

B5 met every figure with 8,987 hold buffers, but its balances had been made
on placement estimates, which read the top's tree 45 ps later than
extraction, the ``reg_clk`` tree 35 ps later and the partitions' registers
5 ps later. The partitions' registers came 37 ps after the top's at the slow
corner and ``reg_clk``'s 31 ps after. The balances now aim at the extracted
arrivals with those three figures (``estimate_excess`` in the top's
settings).

B6 also took the registered descriptor port (below), which moved the
placement. It failed setup by 7.6 ps on ``u_fetch.ar_select`` to
``m_axi_arprot``, ``m_axi_arcache`` and ``m_axi_arqos``. The register was
clocked 95 ps after the mean once routed::

     2   32.3   62.9  541.5 ^ clkbuf_9_18__f_clk/Y (BUFx8_ASAP7_75t_L)
    11    7.4   58.4  600.0 ^ clkbuf_leaf_543_clk/Y (BUFx4_ASAP7_75t_L)
                 0.6  600.6 ^ u_fetch.ar_select$_DFFE_PP_/CLK (SDFHx2_ASAP7_75t_SL)

Its leaf had been moved into the north band, at the end of a long wire from
a branch of 26 loads. The moved leaves of a branch now get a buffer of their
own beside the branch (two branches in B7), and B7 met every figure.

The scan shift check on B7 (in a clean run of CI) found four of the top's
fourteen chains broken::

    miss: moguer_huf chain scan_in[50]: \g_bnd[3].rsp_data_q[146]$_DFFE_PP_ forks to \g_bnd[3].rsp_data_q[50]$_DFFE_PP_.SI, scan_out[50]
    miss: 3316 flops on no chain, first \g_bnd[1].cmd_addr_q[21]$_DFFE_PP_

The new order had moved a chain's scan output to its new last flop only
where every net on the way to the port had one load, so chains 43, 47, 49
and 50 kept their output on the old last flop. The clock stage now traces
back from each scan output port to the old last flop's net, moves that
terminal, and stops with an error unless every chain traces from its input
port in its new order to its output port (commit 501c6d0; seen failing on
the old behaviour). B7 and ST4 carry the broken chains, and the sign-off
command, which does not trace chains, passed B7 all the same.

That fix moved the input of the first buffer after the old last flop. On B8
the own equivalence proof failed at ``u_partition_2.fetch_rsp_data[97]``,
because such a buffer also drove the old last flop's own loads, which then
took the new last flop's value. The port itself now moves to the new last
flop's net, and the buffers that only led to it are removed (commit
93f5ff3, layout B9).

3 Hold by class
===============

The hold buffers of the final databases by path class are given in the
following table (``make hold-census``, fast corner, function mode).

================  ======  ======  ======  ======
Class             ST3     B5      B7      B9
================  ======  ======  ======  ======
AXI read data in  1,214   847     1,465   1,468
Descriptors in    600     577     618     616
Other ports       151     161     152     143
Partition in/out  27      90      609     623
``reg_clk``/clk   113     258     141     133
clk internal      7,165   3,072   3,162   3,850
SRAM inputs       395     373     250     253
Scan chain        11,367  3,619   4,229   4,226
All               21,059  8,987   10,622  11,312
================  ======  ======  ======  ======

The port classes keep their need. Their budgets hold the minimum delay at
0 ps from the mean arrival, while the capture register is taken at its late
arrival with no common path, so each input path needs about 30 to 40 ps at
the fast corner whatever the tree (H1). The partitions' outputs need more in
B7 than in B5 because their registers now stand 12 ps after the top's at the
fast corner, against 35 ps in B5.

The routed hold margin stays at 20 ps. ST1 failed hold by 6.6 ps at sign-off
with the flow's 10 ps margin, and with 20 ps ST3 kept 16.9 ps at sign-off.

4 Clock figures
===============

The following table compares ST3 and B7. Clock power is the timer's figure
for the top's clock nets at the typical corner, partitions left out.

=======================================  ==============  ==============
Figure                                   ST3             B7
=======================================  ==============  ==============
Register mean, slow / fast (extracted)   641 / 352 ps    547 / 329 ps
Register spread, slow (clock report)     657 to 752 ps   560 to 632 ps
Partitions' registers less the top's     -7 / +13 ps     +5 / +12 ps
``reg_clk`` less ``clk``                 +28 / -5 ps     +7 / -6 ps
Port-path registers over 5% from mean    0 of 1,664      0 of 1,500
Clock power, typical                     14.2 mW         13.1 mW
Instances                                290,296         292,634
=======================================  ==============  ==============

The sign-off command's own figures of the two layouts (runs ST3 and ST4) are
given in the following table. The skew at port registers rose because the
north band's registers now stand 13 to 17 ps after the mean.

=======================================  ==============  ==============
Sign-off figure                          ST3             ST4
=======================================  ==============  ==============
Setup / hold slack                       +16.8 / +16.9   +28.0 / +20.6
Clock latency (report)                   672 ps          552 ps
Clock arrival, slow / typical / fast     646 / 463 /     545 / 408 /
                                         357 ps          329 ps
Clock skew                               81.8 ps         59.7 ps
Skew at port registers                   16.4 ps         43.9 ps
Clock-pin slew, typical                  31.3 ps         34.4 ps
Clock power (workload)                   9.49 mW         8.75 mW
Power (workload)                         492.7 mW        491.9 mW
Cells placed (top's own)                 126,203         116,294
=======================================  ==============  ==============

The idle-power check on B7 gives 15.79 mW idle against 108.67 mW under load,
14.53% (run IP2), against 14.64% on ST3's layout (IP1). The top's own logic
draws 15.43 mW of the idle figure, most of it in its clock tree, which keeps
running while no block is in flight.

5 Registered descriptor port
============================

ST3's worst setup path ran from ``desc_valid`` to ``u_desc_queue.seq_q[7]``
(+16.8 ps). ``desc_valid`` fed the accept term, which enabled the 128 data
and 16 sequence bits of the capture stage and the sequence counter. The port
now has a register stage of its own (commit e18ca7c), so each port bit drives
one register. The bench passed all 15 runs (9,569 literals per 1,000 cycles
against 9,658), coverage passed, and the mutant run caught the same mutants
as before, with the same four survivors in each set.

6 Not checked
=============

The trials judged hold on placement parasitics, and their figures are not
sign-off figures. The partition was not changed: its own 345 ps and its gate
positions were looked at in its view but not rebuilt, since its chains and
tree already need few hold buffers. Sign-off figures of the new tree are in
the release run's record.
