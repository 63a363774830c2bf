.. ============================================================================
.. t2_top_clock.rst : the top on the routed partition's views
.. ============================================================================

=====================================================
Runs T2, X1 to X3 and T3: top on the final partition
=====================================================

Run T2 rebuilt the top from synthesis on the routed partition's views
(commit 508697b). Until then the top read views of the placed partition,
whose clock tree path was zero. With the real insertion delay of about
320 ps the top's tree reached the partition pins at 362 to 430 ps and its
own registers at about 750 ps. After routing the flow's extracted figures
were setup -34.4 ps (TNS -470.5 ps) and hold -6.5 ps, with 8,588 hold
buffers. The worst setup path ran from ``m_axi_rdata[139]`` through 20 hold
buffers::

    480.0 1204.2 v input external delay
     39.8 1264.1 v hold31106/Y (BUFx2_ASAP7_75t_R)
    ...
     16.7 1661.9 v input13174/Y (BUFx3_ASAP7_75t_SL)
    -34.4   slack (VIOLATED)

The clock report and flat timing showed two causes. ``reg_clk`` has 125
registers, and its tree reached them at 133 ps against 747 ps for ``clk``, so
a ``reg_clk`` to ``clk`` path missed setup by 30.8 ps in flat timing, behind
33 hold buffers. The north band's registers are clocked over long wires,
early at the slow corner (662 ps against a mean of 747) and late at the fast
one (551 ps against 353), so their input paths need hold delay at the fast
corner that setup at the slow corner cannot afford.

Three changes to the tree were tried on a scratch copy of T2's placement and
judged before hold repair. None went into the flow.

====  ==========================================  ===============================
Run   Change                                      Result
====  ==========================================  ===============================
X1    ``repair_clock_tree -judge_by skew``         skew 246.6 to 237.0 ps, no gain
X2    Buffers after early leaf drivers until      15 leaves delayed at the slow
      within 20 ps of the mean                    corner, which made the fast
                                                  corner's north band later still
X3    ``-distance_between_buffers 40``            latency 550 to 1,061 ps, 6,292
                                                  hold endpoints against 4,993
====  ==========================================  ===============================

Run T3 (commit e0e1a52) keeps the stock tree, delays the root of ``reg_clk``
by 18 buffers at its port (4.2 ps from ``clk``'s mean), and repairs the
routed layout on extracted wires before the final stage. The figures are in
the following table.

============================================  ==============  ==============
Figure                                        T2 (508697b)    T3 (e0e1a52)
============================================  ==============  ==============
Routed setup WNS / TNS, global-route wires    -48.8 / -187.6  0 / 0
Final setup / hold, extracted                 -34.4 / -6.5    +52.7 / +0.9
Hold buffers after the tree                   8,588           8,780
reg_clk register mean (clk mean)              133 (747) ps    740 (723) ps
Port-path registers over 5% from the mean     310 of 1,664    112 of 1,664
Flat timing, register paths, func slow setup  -30.8 ps        +62.6 ps
Flat timing, worst hold, fast                 +5.7 ps         +9.3 ps
Instances, fill included                      283,960         286,555
============================================  ==============  ==============

Flat timing of T3 passed in both modes at three corners, port paths
included (worst setup +48.8 ps, worst hold +9.3 ps). The tree remains weak:
gated branches arrive 60 to 70 ps after the free ones, the north band's
leaves lie far apart between corners, and 112 port-path registers stand more
than 5% of the period from the mean. About 8,800 hold buffers pay for it.

Sign-off runs of the top
========================

The first full run (ST1, commit e0e1a52, stopped after 40 minutes once its
misses were read) failed four checks, each fixed for the next build (T4,
commit c65ca6a):

=============  ==================================================  ========================================
Check          ST1 report                                          Fix
=============  ==================================================  ========================================
structure      23 constant outputs and 28 unread inputs not        listed with the interface specification's
               listed                                              reasons
lvs            ``u_partition_2`` and ``u_partition_3`` not at      the GDS merge places each block from its
               their place in the GDS                              DEF location and outline
electrical     32 pins over the 320 ps slew limit, worst           scan_en's tree repaired with its case
               ``u_out_align.count_value[1]/SE`` 436 ps            analysis lifted
slack          hold -6.6 ps at the fast corner,                    routed hold repaired to a 20 ps margin
               ``m_axi_rdata[91]`` to ``u_fetch.r_data_q[91]``
=============  ==================================================  ========================================

The second full run (ST2, commit c65ca6a) passed those four, and passed DRC,
LVS, gate simulation, mutants and sign-off timing (setup +17.2 ps, hold
+16.3 ps). Its levels check failed only because the partition's run SP3 was
still in progress when ST2 started; run L1 then passed it on the same GDS.
Its record check found no row for the top, which run RC1 wrote
(``--record`` with the size, placement, routing and slack checks). Its misses are
listed in ``signoff/pending`` and in the following table; the excerpt is
``runs/signoff/moguer_huf.txt``.

=============  ================================================================
Check          ST2 report
=============  ================================================================
ir             2.12% on VDD and 2.42% on VSS against 2.0%, with one feed point
               a bump and the partitions' power not yet read (their run was
               in progress); run I1 with the partitions' 96.7 mW each and feed
               points along the straps under each bump gave 5.96% and 5.02%
clocks         clock-pin slew at the typical corner 66.5 ps against 60 ps on
               13 north-band pins
rtl            112 registers of the table builder's last entry stage do not
               pair with the source's
=============  ================================================================

In run I1 the top's own cells drop at most 14.1 mV (2.0%), and the partitions'
supply nodes 36 to 42 mV, so the drop lies between the bumps and the
partitions: each partition draws about 138 mA through the M7 straps that cross
its M6 pins. The mesh over the partitions needs more metal or more joins, and
the bump plan assumed by the integration notes may need a closer pitch over
them.

Listing the table builder's registers as retimed was tried (run R3) and
refused, since the random cycles of the check never reach the table builder.
The own equivalence proof of the same netlist against the RTL passes, and
gate-level simulation of every bench run passes. A tree repair on the routed
layout with a 70 ps slew aim (run X4) undid its only round, since skew fell
from 116 to 78 ps but setup went to -24.3 ps.
