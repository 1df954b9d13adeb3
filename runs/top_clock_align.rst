Top level clock alignment
=========================

The routed top of run 6 failed the sign-off's port-register skew (74.4 ps at SS
against 45.45 ps), and run 8's repair after the tree added 8,976 hold buffers,
about a quarter of the top's cells. Both came from the tree stage. Run 10
replaces its step that tapped late branches higher with an alignment step, and
was taken from run 8's placed database to global route.

Diagnosis
---------

Read on run 8's tree with placement parasitics:

* The tapping step had folded the four-level trees of the update port's clock
  gates ``_54800_`` and ``_54799_`` onto the gates. Each then drove 16 buffers at
  194 ps of slew, and their 268 registers came 85 ps after the mean (98 ps for
  ``entry[135]``). The gates of ``u_memory.g_bank[0]`` (292 registers) were
  folded in the same way, and were the capturing side of all 224 hold misses from
  the partitions.
* Six register file clock pins, up to 45 um away, hung on one leaf of the
  register tree, which made the gates on that leaf 100 to 126 ps late and gave 206
  hold misses into the register files at FF.
* Two gates of the test port's result path were reached through long-wire repair
  buffers, ten levels below the root, at 598 and 586 ps.
* Input ports need about 48 ps of hold at FF even with no skew, because the
  reference and capture clock paths take 5% OCV each without a common path credit
  (about 33 ps), with 8 ps of uncertainty and about 7 ps of hold time, against
  data paths of about 20 ps. Their 679 misses can only shrink with earlier input
  registers, and the update port's gates cannot be clocked earlier, since their
  enables had -70 to -110 ps of setup slack before repair.

Fix
---

The alignment step delays every early leaf by one buffer a round, at the highest
point of its branch below which every register still arrives within 15 ps of the
target, so that a gate's branch takes a single buffer. The target is the 75th
percentile of the top's register arrivals. Each register file gets a clock buffer
of its own beside its nearest leaf, delayed to just below the target, and gates
behind long-wire buffers are hung on their nearest leaf. The repair after the
tree reads the constraints again once the wires are estimated, so that the
inputs' reference register is chosen with wires, as the sign-off chooses it.
Tapping gates higher, folding a gate's tree and splitting far leaves each made
the tree worse in trials from the same tree.

Figures
-------

From run 8's placed database, with placement parasitics:

=============================================  ==================  ==================
Figure                                         Run 8               Run 10
=============================================  ==================  ==================
hold misses after the tree, FF and SS          1,450 and 1,154     963 and 694
worst hold after the tree, FF and SS           -117.5, -154.0 ps   -57.1, -71.0 ps
port-register skew at SS (registers over)      98.0 ps (288)       43.2 ps (0)
top register arrivals at SS                    494 to 636 ps       519 to 609 ps
setup and hold after the tree (stage line)     -206.7, -155.0 ps   -172.1, -73.7 ps
clock buffers added by the balancing steps     238                 467
setup after repair                             -92.4 ps            -100.8 ps
hold buffers after the tree (15 ps margin)     8,976               4,429
=============================================  ==================  ==================

The port-register skew here is computed with the sign-off's own selection of
port registers and its arrival procedure on placement estimates, which read
98.0 ps on run 8 where the sign-off read 74.4 ps on the routed run 6. A hold
margin of 10 ps would have added 2,873 buffers, and was not taken, because flat
timing already read hold 7 ps short at FF on run 6.

At global route (stage lines of the build status):

.. code-block:: text

   2026-12-21 20:28 cts: trunk of 2 buffers, 0 delay buffers, setup -172.1 ps, hold -73.7 ps at SS
   2026-12-21 20:49 timing repaired after the tree, setup -100.8 ps, hold 12.5 ps
   2026-12-21 21:02 global route, setup -105.2 ps, hold 4.9 ps

Global route added 319 hold buffers (run 8: 433), left no overflow (26.7% of
the resources used) and estimated 649 mm of wire (run 8: 654 mm). Halving the
hold buffers therefore shortens the wire by less than 1%, and the detailed route
is not expected to be much faster.

Open after run 10
-----------------

* One register, ``u_request_crossbar.bank_upd_data[7]``, arrives at 608.7 ps,
  over the 595 ps limit, behind a long-wire buffer inside the tree of gate
  ``_54788_``. The next latest is 583 ps.
* Setup at global route is 18.5 ps worse than run 8's, with the worst path into
  a clock gate's enable (``u_request_crossbar.g_bank[3].read_ptr[0]`` to
  ``_54808_/ENA``).
* The delay chain to the partitions stays unused: the top's registers arrive at a
  mean of 536 ps against 569 ps in the partitions.
* Run 10 was not routed in detail, and no figure here is from extracted wires.

Run 11: gate copies and enable buffers
--------------------------------------

The register over the limit was a placement fault of its gate. Clock gate
``_54788_`` clocks 124 registers at the east end of the arm and 18 beside the
centre, and the tree stage had moved it to the middle of all of them. The tree
builder then reached ``bank_upd_data[7]`` over about 170 um of wire, which the
clock-net repair filled with a long-wire buffer. The centre registers of
``_54800_`` and ``_54799_`` had leaves with 90 to 110 um of wire for the same
reason. Run 10's worst setup path had the same cause on the data side: gate
``_54808_`` sat among its registers, 140 um from its enable logic, and one
AOI21x1 took 148 ps over the bare wire, which setup repair neither sized up nor
buffered.

Run 11 changes the tree stage three ways:

* A clock gate whose registers form groups more than 50 um apart gets a copy of
  the gate for every group but the largest, with the same clock, enable and scan
  enable. Fourteen gates were split into 15 copies.
* A clock gate enable whose driver is not a buffer and lies more than 80 um from
  the gate gets a BUFx12f beside the driver (14 buffers). A buffer every 50 um or
  halfway along the wire made the enables 70 to 90 ps worse.
* The clock-net repair runs on its own after the tree is built, and its
  long-wire buffers are found by comparing the instances before and after it, in
  place of a match on instance names.

The hold margin of the repair after the tree goes from 15 to 10 ps, because the
repair at global route takes the endpoints left under 5 ps, and about 1,100
endpoints sit between the two margins.

From run 8's placed database, on one thread, against run 8 and run 10:

=============================================  ============  ============  ============
Figure                                         Run 8         Run 10        Run 11
=============================================  ============  ============  ============
setup and hold after the tree (ps)             -206.7,       -172.1,       -173.7,
                                               -155.0        -73.7         -87.2
hold buffers after the tree                    8,976         4,429         2,465
setup and hold after repair (ps)               -92.4, +9.4   -100.8,       -35.4, +7.6
                                                             +12.5
setup and hold at global route (ps)            -86.7, +4.9   -105.2, +4.9  -54.1, +5.1
hold buffers at global route                   433           319           234
wire at global route                           654 mm        649 mm        642 mm
top register arrivals at SS (ps)               494 to 636    519 to 609    507 to 571
port-register skew at SS (registers over)      98.0 (288)    43.2 (0)      43.6 (0)
=============================================  ============  ============  ============

The same stages on ten threads in the build folder gave the same stage lines,
with TNS -6,783 ps at global route (run 10: -29,655 ps):

.. code-block:: text

   2026-12-21 21:31 cts: trunk of 2 buffers, 0 delay buffers, setup -173.7 ps, hold -87.2 ps at SS
   2026-12-21 21:42 timing repaired after the tree, setup -35.4 ps, hold 7.6 ps
   2026-12-21 21:52 global route, setup -54.1 ps, hold 5.1 ps

Run 11's detailed route was started on 14 threads to compare its first pass
with run 9's, and stopped after it, since it could not end in the time left. The
first pass took 43 min and left 13,468 markers (run 9: 44 min, 13,901), so the
halved hold buffers do not make the route materially shorter.

At global route of run 11 the register files are clocked at 509.7 to 514.5 ps and
the partitions' registers at 546.1 to 552.2 ps (pin arrival plus the view's
309.7 ps), all within 595 ps.

Still open after run 11:

* Port-register skew has 1.8 ps of room. The AXI registers under gate
  ``_54752_`` arrive last, at about 571 ps.
* Setup misses remain on clock-gate enables, ``_54805_/ENA`` from
  ``t1_req_valid`` after repair and ``_54767_/ENA`` from a partition's
  ``rsp_data`` at global route. Gate ``_54800_`` starts at -173.6 ps before
  repair, because its enable logic sits at the centre, 160 um from its registers.
* 48 pins exceed the 320 ps slew limit at global route (run 10: 55), the worst
  the scan-enable pins of gates ``_54799_``, ``_54800_`` and ``_54788_`` at about
  447 ps. The gate copies add load to the enable and scan-enable nets.
* The gate copies have been through no equivalence or scan check yet, and no
  figure of run 11 is from extracted wires.

Runs 16 to 18: gated registers and the late north branch
--------------------------------------------------------

The top of the fifth clean-checkout run (top run 15) left the tree stage with
its registers at 527 to 643 ps, and its repairs then added 3,582 and 1,081 hold
buffers. The alignment step had moved the latest register in its fourth round:

.. code-block:: text

   Align round 4: registers 497.6 to 621.1 ps, target 542.0 ps, 42 buffers
   Align round 5: registers 521.9 to 642.5 ps, target 542.0 ps, 6 buffers

The registers at 642.5 ps were ``u_config_core.read_data``, behind gate
``_54655_``. The tree stage hangs that gate on the free-running leaf
``clkbuf_leaf_35`` because the tree builder reached it through a long-wire
buffer. The alignment step took each leaf's mean arrival and followed a gated
leaf's chain only up to its gate, so the level-2 buffer above leaf 35 looked
early enough, and the buffer added above it delayed the gate's registers too.

Runs 16 to 18 start from run 15's placed database and were taken to global
route in a separate build folder, on eight to twelve threads:

* Run 16. The alignment judges each point by the latest register below it,
  gated registers included. Its registers ended at 455 to 621 ps, and the
  balancing step then took them to 652 ps, because it delayed two whole leaves
  for their mean, late registers and hung gates included.
* Run 17. The balancing step also delays only the early registers of a leaf
  (``balance_split_leaves``, set at the top only, so the partition's tree does
  not change).
* Run 18. The clock-net repair had left ``wire8466`` driving seven leaves, three
  of them 80 um north of the level-3 buffer that fed it, and the 1,449 registers
  below it (the AXI read data among them) came 74 ps after the mean. The tree
  stage now taps such a long-wire buffer one level higher while its registers are
  over 30 ps late. ``wire8466`` went up three levels, to ``clkbuf_0`` of the top
  branch, and its registers ended 31.5 ps late.

==============================================  ==============  ==============  ==============  ==============
Figure                                          Run 15          Run 16          Run 17          Run 18
==============================================  ==============  ==============  ==============  ==============
registers after the tree, SS estimate (ps)      527.4 to 642.5  527.3 to 652.3  527.3 to 609.6  507.6 to 553.6
delay buffers to the partitions                 0               0               0               1
setup and hold after the tree (ps)              -188.4, -117.6  -188.3, -115.7  -188.5, -117.6  -157.8, -88.2
hold buffers after the tree                     3,582           n/a             3,381           2,899
setup and hold after repair (ps)                -51.0, +4.5     n/a             -50.0, +4.5     -62.6, +4.5
setup and hold at global route (ps)             -286.3, +4.6    n/a             -55.2, +5.1     -40.0, -2.2
setup TNS at global route (ps)                  n/a             n/a             -4,515          -514
hold buffers at global route                    1,081           n/a             322             1,328
registers at global route (ps)                  n/a             n/a             472 to 582      490 to 566
==============================================  ==============  ==============  ==============  ==============

Run 18 started its global route with hold at -39.7 ps, against -13.3 ps in run
17, and its hold repair there found 1,110 endpoints under 5 ps. Its log reports
17 buffers, but the database holds 1,328 more hold buffers (4,227) than
after the tree stage, so the count above is taken from the database. The
estimate of the north branch's new long wire on M5 is the likely cause, and it
was not studied further. The slew repair that ends the stage left hold at
-2.2 ps. Legalization at global route still moved cells up to 26.5 um (run 15:
30.6 um).

Runs 16 to 18 were not routed in detail. Run 18's flow is the one that the sixth
clean-checkout run of ``make signoff`` builds.
