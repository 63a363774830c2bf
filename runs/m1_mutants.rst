.. ============================================================================
.. m1_mutants.rst : first mutant run
.. ============================================================================

=====================
Run M1: first mutants
=====================

The first run of the sign-off command's mutant check failed before any
mutant: with no mutant on, the workload run sent wrong bytes after stream 0
of the first 16 KiB block. The aligner wrote its line pointer through a
variable part-select, which the check's reading of the RTL turned into a
select with a negative start. The write now uses fixed indices, and every
reading agrees.

The next run caught 25 of 30 mutants over all modules (bar 26) and 16 of 20
in control logic (bar 14), in 23 minutes on three threads. The workload run
gained a check of the throughput bar, which catches a lane that takes one
literal per lookup (6,517 literals per 1,000 cycles). The survivors are
listed in the following table.

==================================  ================================================
Survivor                            Reason
==================================  ================================================
Weight decoder tree store, byte 96  Reachable: needs an FSE tree of 66 bytes or more
                                    at line offset 31, which no case has yet
Literal-write round robin bit       Order of grants only; no bound in the
                                    specification catches it
FSE entry register load enable      Differs only in a stall that no input reaches
Lane zero-fill position             Changes only bits past a stream's start
Lane count clamp 4096 to 6144       Counts above 4096 never reach a lane
Scheduler ``remain_q`` enable       Loaded from the same held inputs a cycle earlier
Lane step wait after the count      A few cycles later, same result
Lane gate enable stuck at 1         Power only
Partition credit count              Feeds only an enable already held on
==================================  ================================================

Coverage on the same RTL: 99.08% of lines and 97.88% of branches.

Run M2 (commit 1b4972b) added two sections to the small case whose FSE trees
of 67 and 98 bytes start at byte 31 of a line, and sections to the errors
case for tree-fit errors before Treeless blocks. The tree store mutant is now
caught, which gives 26 of 30 over all modules (bar 26) and 16 of 20 in
control logic (bar 14). The other survivors are those of the table above.
Coverage rose to 99.23% of lines and 98.10% of branches at the top, and the
partition reaches 99.44% and 97.66%.
