Sustained rate at 2% and 4% of misses
=====================================

The workload run of the bench warms every way of 16 sets of each bank, then
offers two tests every cycle and an update every second cycle, with m% of tests
and updates sent to absent lines and a memory that answers after exactly 100
cycles. It measures nine windows of 20,000 cycles in one simulation: one at 0%,
then four seeds each at 2% and 4%. The lines of each bank are spread evenly over
the 16 AWIDs. The figures below are from RTL simulation over six values of
``+seed`` (6 windows at 0%, 24 at 2% and 24 at 4%).

Cause
-----

Counted inside the banks in a trial version of the same workload (four windows
at 4% a run, the RTL of 1402d09), the head test of a bank waited for a fill's set
lock in 298 to 523 of 80,000 cycles, the update at the head waited for a free
merge-buffer entry in 333 to 1,338, the merge buffer was full in 1,161 to 2,163,
and the tracker had no free entry in 27% to 31% of the cycles. A test
that waits for a fill's lock holds every test behind it in the bank's queue. With
three places in the crossbar's queue and four in the bank's, a stall of about 14
cycles stops a test port.

Trials
------

Each trial ran the trial workload for eight windows at each rate. Tests a cycle,
lowest and highest window:

==========================================================  ==================  ==================
RTL                                                         2% of misses        4% of misses
==========================================================  ==================  ==================
1402d09, four merge entries                                 1.9987 to 1.9998    1.9863 to 1.9960
eight entries                                               1.9995 to 2.0000    1.9993 to 1.9998
eight entries, tests never held by a fill                   2.0000              2.0000 (7 windows)
four entries, fill lock on updates only                     1.9990 to 2.0000    1.9693 to 1.9960
five entries, fill lock on updates only                     2.0000              1.9929 to 2.0000
six entries, fill lock on updates only                      2.0000              1.9984 to 2.0000
==========================================================  ==================  ==================

Two more changes were tried and not kept:

* Keeping four tracker entries for update misses, by dropping a test miss that
  finds fewer free, ended every tracker-full cycle but moved the 4% windows little
  (1.9969 to 2.0000 at five entries). It needs a new partition port for the kind
  of miss, and the ``tracker_full`` and ``second_read`` runs, which fill all 16
  entries with test misses, would need new cases.
* Choosing a clean victim ahead of a dirty one helped at 2%, but in the bench's
  warm-up the refetched, clean working lines of one set then evicted each other
  while a dirty absent line stayed, and the warm-up did not finish.

The first version of the workload run put the 64 lines of each bank on two
AWIDs. One write of each AWID is outstanding, so evictions of those lines were
written at two per 100 cycles, and the RTL of 1402d09 gave 1.75 to 1.95 tests a
cycle at 4%. The run now spreads the lines over all 16 AWIDs. A working set that
falls on few AWIDs still limits the eviction rate.

Change
------

A fill locks its set against updates only, and waits only for updates,
write-backs and fills of the set in flight. The bank's miss queue drops a test miss
for a line whose fill it confirmed in the same cycle or the three after it. The
merge buffer has five entries. To pay for the fifth, the bank's update queue has
three places and its fill queue one. Synthesized partition (ORFS, SS):

=====================================  =======  ==========
Partition                              Cells    Area (um2)
=====================================  =======  ==========
1402d09, four entries, queues 4 and 2  27,270   3,816.6
five entries, queues 4 and 2           29,911   4,117.5
five entries, queues 3 and 1           27,942   3,813.5
six entries, queues 3 and 1            29,821   4,079.9
=====================================  =======  ==========

The fifteenth run of ``make signoff`` placed the five-entry partition at 54.2%
starting utilization.

Result
------

The committed workload run, six seeds, with the windows below either rate:

======  ================  ================  ========  ================  ================  ========
Misses  Tests, 1402d09    Updates, 1402d09  Below     Tests, now        Updates, now      Below
======  ================  ================  ========  ================  ================  ========
0%      2.0000            0.5000            0 of 6    2.0000            0.5000            0 of 6
2%      1.9949 to 2.0000  0.4983 to 0.5000  19 of 24  2.0000            0.5000            0 of 24
4%      1.9514 to 1.9967  0.4894 to 0.4998  24 of 24  1.9364 to 2.0000  0.4708 to 0.5000  16 of 24
======  ================  ================  ========  ================  ================  ========

The rates hold at 2% and are still missed at 4%, where the merge buffer's bursts
of waiting update misses remain. One window at 4% (seed 6, window 8) fell to
1.9364 tests and 0.4708 updates, lower than any window before the change. Counted
inside the banks, its fills were active in 4,507 to 5,404 of the 20,000 cycles,
against 2,900 to 3,550 in that seed's other 4% windows, and the update at the head
of a bank waited for a fill's lock in 157 to 740 cycles, against 18 to 90. The
next section finds the cause in the eviction buffer's write order. The other bench runs pass, and the ``same_set`` run
reaches the test miss that the bank now drops ("Protocol models", Fill lock
narrowed to updates). The six-entry partition's rates were measured only in the trial
workload.

Eviction writes past a busy AWID
--------------------------------

The eviction buffer issued its writes strictly in the order in which it took the
victims. A write's AWID is bits [3:0] of its quad address, and one write of each
AWID may be outstanding, so whenever the oldest write's AWID was still in flight,
every write behind it waited for that write's response, about 106 cycles. Counted
in the workload run at seed 6 on the RTL of the table above:

=====================================================  =================  ========
Count over one 20,000-cycle window                     Windows 5 to 7     Window 8
=====================================================  =================  ========
cycles the oldest write waits for a busy AWID          10,829 to 13,111   16,804
victims taken / writes sent                            718 to 746 /       855 / 796
                                                       707 to 747
eviction buffer occupancy, mean / highest (64 places)  7 to 8 / 23 to 27  42.8 / 64
cycles a bank's misses wait behind its eviction queue  132 to 200         6,412
cycles a bank fill waits for its eviction credit       0                  7,894
cycles a tracker entry waits ready to send its fill    3.4 to 3.7         11.0
=====================================================  =================  ========

In window 8 victims came slightly faster than writes left, the buffer filled, and
the eviction queues stayed occupied. The tracker then held those banks' misses,
fills into dirty ways waited for eviction credit, the fill place of each bank
stayed busy, fills held their sets' updates for longer, and the merge buffers and
test queues filled.

A version of the eviction buffer that issues the oldest write whose AWID has no
write outstanding, chosen a cycle ahead from registers, was tried and is not in
the design. Writes of one AWID still left in the order taken, so two writes of
one line kept their order (``evict_same_line_write_order``). In the seed 6 workload run, 2,070 of 5,239
writes passed an older waiting write, none of them a write of the same line, and
up to 16 writes were outstanding against 11 before. The top's synthesis (ORFS,
SS) grew from 32,458 cells and 4,598.4 um2 to 33,717 cells and 4,759.1 um2.

The workload run with that version, six seeds, with the windows below either rate:

======  ================  ================  ========
Misses  Tests a cycle     Updates a cycle   Below
======  ================  ================  ========
0%      2.0000            0.5000            0 of 6
2%      2.0000            0.5000            0 of 24
4%      1.9941 to 2.0000  0.4968 to 0.5000  16 of 24
======  ================  ================  ========

With it the collapse of seed 6, window 8 was gone (1.9998 tests and 0.4993
updates), and the lowest window was seed 5, window 8, at 1.9941 tests and 0.4968
updates. The windows below the rates still numbered 16 of 24, and the lowest
window at the default seed moved from 1.9981 tests and 0.4992 updates to 1.9971
and 0.4985. In these windows nearly every cycle in which a bank's test queue is full has a test
at its head that waits behind a queued update to the same quad, and that update
waits for merge room: about 4.4 of the 5 entries then wait for fills, each for
125 to 135 cycles. The top cannot send update misses ahead of test misses,
because the bank's miss port does not say which kind a miss is.

In the sixteenth ``make signoff`` the top did not reach a routed database with
either form of the choice ("Sign-off from a clean checkout", sixteenth run). With
the select masking the candidates, the choice's path read -50.3 ps after the
tree repair. With a choice made for both outcomes of the select, the top
synthesized to 36,894 cells against 32,458 with the in-order buffer, and its
global route stage read -1,607 ps on long nets and stopped when 20 of its repair
buffers found no legal place (DPL-0036). The eviction buffer was therefore put
back to issuing in the order taken, and the seed 6 window is again the lowest.

Candidates for the remaining shortfall
--------------------------------------

Three changes were tried in RTL simulation on the RTL with the eviction order of
the last section, alone and combined, and none of them is in the design:

* a: a bit on the bank's miss port that marks update misses, with the top's miss
  queue and the tracker taking update misses first, and in some variants keeping
  4 or 8 tracker entries for them;
* b: the bank sends a test miss only while the top's miss queue for it is empty,
  so an update miss waits behind one test miss at most;
* c: a test held at the head of the bank's test queue by an update to its quad
  steps aside into a register, so that the tests behind it can issue. It still
  waits for every update to its quad that came before it.

Counted on the RTL of the table above, an update miss holds its merge-buffer entry
117 to 124 cycles: 2 to 4 in the bank's miss queue, 8 to 16 in the top's miss
queue while the tracker is full (5,775 to 9,948 of 20,000 cycles), about 4 to the
read request, 84 to 90 in memory, 5 to 6 to the fill's send and 10 to the bank's
confirmation. With a and b the wait in the top's queue fell to 2 cycles and the
tracker was full in at most 34 cycles. Six seeds (1 to 6), and for some builds
six more (7 to 12):

=========  ===============  ================  ===========  =====================
Build      4% windows       Lowest 4% window  2% windows   Seeds 7 to 12, 4% and
           below, seeds                       below        2% windows below
           1 to 6
=========  ===============  ================  ===========  =====================
design     16 of 24         1.9941 / 0.4968   0 of 24      15 and 1
b          15               1.9916 / 0.4971   0            17 and 1
a          16               1.9966 / 0.4988   0            11 and 0
a, b       13               1.9978 / 0.4985   0            not run
a4, b      10               1.9981 / 0.4995   0            11 and 1
c          19               1.9948 / 0.4978   0            13 and 1
a, b, c    9                1.9982 / 0.4986   0            13 and 0
a4, b, c   6                1.9987 / 0.4995   0            11 and 1
=========  ===============  ================  ===========  =====================

a4 keeps 4 tracker entries for update misses. With a reserve, test misses stop
at 12 outstanding reads, so the ``tracker_full`` and ``second_read`` runs, which
expect 16, fail; every other bench run passes on every build. The best build
leaves 6 of 24 windows below the rates at seeds 1 to 6 and 11 of 24 at seeds 7 to
12, so none of the three mends the rate at 4%. The bank with a, b and c
synthesized to 28,017 cells and 3,853.4 um2 (+1.0%). In the windows still below,
the merge buffer had either all five entries waiting for fills, or four waiting
and the fifth taking one hit update every 8 cycles, which is the bank's update
rate. The rate at 4% therefore needs more merge room, or update misses that do not
hold a merge-buffer entry for the memory round trip.
