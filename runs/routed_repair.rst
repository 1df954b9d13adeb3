Repairs at global route and on the routed database
==================================================

Top run 13 rebuilt both levels on a new machine with these changes to the flow:
the partition's far clock leaves are moved to their registers, both levels were
given a timing repair on the routed database, of which only the partition's
stays, and the top's global route repairs the scan-enable nets and setup. Every
stage ran with the thread counts of the Makefile, except where a trial says
otherwise.

Partition clock leaves
----------------------

The partition's sign-off had read 102 ps of clock slew at TT on 54 register clock
pins. The worst of them hung on ``clkbuf_4_7_0__25669_``, a buffer of a gated
branch that drove 7 registers about 100 um away, and on balancing buffers
(BUFx4) that stood beside their leaf buffer and drove its whole net. Three
versions of the balancing step were timed after the tree, on placement
estimates:

=============================================  ===========  ===========  =========
Balancing step                                 Registers,   Clock pins   Balancing
                                               SS (ps)      over 55 ps   buffers
                                                            at TT
=============================================  ===========  ===========  =========
BUFx4 beside the leaf buffer (before)          311 to 361   81           609
new BUFx8 at the far leaves' registers, BUFx8  343 to 411   5            773
delay buffers at the registers' centre
far leaf buffers moved to their registers,     312 to 348   0            378
BUFx8 delay buffers at the registers' centre
=============================================  ===========  ===========  =========

A new buffer in front of a far leaf made those registers about 50 ps later than
the rest, which the balancing step cannot take back, so the leaf buffer itself
is moved (48 of them lie over 25 um from their registers' centre). BUFx4 delay
buffers at the centre drove 22 registers at up to 96 ps, so they are BUFx8.

Partition repair on the routed database
---------------------------------------

The new stage reads the database after detailed routing with parasitics that a
session of its own extracted, runs ``repair_design`` and a bounded
``repair_timing`` for setup and hold (6 ps of margin), legalizes only the cells
that it touched, takes the wires off their nets and routes them again. On the
partition the detailed route took 23 min and left no marker. The repair then
took 15 min:

.. code-block:: text

   Routed, extracted: setup -3.1 ps, hold -2.7 ps, setup TNS -10.2 ps, slew misses 0
   Repaired, extracted wires on unchanged nets: setup 0.2 ps, hold 6.3 ps, setup TNS 0.0 ps, slew misses 0
   Cells touched: 11, nets routed again: 27
   [INFO DRT-0199]   Number of violations = 0.

Extracted again after the fill, the partition read setup -3.5 ps and hold
+3.2 ps, so the new routes of the 27 nets took back what the repair gained. The
sign-off of this partition compares with the last one as follows:

==========================  ===========================  ==========================
Item                        Before (make signoff of      This run
                            bb922e9)
==========================  ===========================  ==========================
setup at SS                 -22.0 ps, 49 endpoints       -3.5 ps, 1 endpoint
hold at FF                  +0.4 ps                      +3.5 ps
clock slew at TT            102 ps, 54 pins              68.1 ps, 4 pins
data slew over 0.32 ns      14 pins SS, 23 FF            none
static drop on VSS          0.476%                       0.537% (limit 0.5%)
==========================  ===========================  ==========================

The 4 clock pins left hang on ``clkbuf_leaf_38_core_clk_regs``, a BUFx8 leaf that
drives 21 registers. The drop on VSS now peaks at ``clkbuf_leaf_6`` (30.51,
85.86 um), and is a new miss. Its cause was not studied. The moved leaf buffers
and the larger delay buffers now sit among the registers, where they add their
current to that of the flops. A smaller leaf cluster and the grid under the
register rows are the next things to try.

Top level: mirroring and global route
-------------------------------------

The tree-stage repair of the last clean-checkout build was not repeatable. Four
runs of ``top_cts_repair.tcl`` from one ``4_1_cts.odb`` printed the same repair
figures and mirrored 16,185, 16,184, 16,184 and 16,186 cells, the last two with
one thread for ``optimize_mirroring``. The databases differ, so the mirroring
itself does not repeat. Without it (first version of run 13) the global route
did not settle:

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0__29838_
   [INFO GRT-0303] Global routing runtime = 00:15:17
   At global route: setup -1853.8 ps, hold -26.5 ps
   [ERROR DPL-0036] Detailed placement failed.

With the mirroring, from the same tree, it needed 11 extra iterations, took
1 min 41 s and estimated 646 mm of wire against 677 mm. The mirroring therefore
stays, and the stage stays unrepeatable. The failed legalization was of 22 of
the scan-enable buffers that ``repair_design`` now adds at global route. It is
given a wider displacement.

=======================================  ==========  =========
Stage of run 13                          Setup (ps)  Hold (ps)
=======================================  ==========  =========
placement, ideal clocks                  -8.1        n/a
after the tree                           -150.5      -80.7
after the tree-stage repair              -76.7       +7.0
global route, before repair              -68.0       -11.7
global route, after its repairs          -41.3       +4.2
=======================================  ==========  =========

The last clean-checkout build read -35.4 ps after the tree-stage repair and
-77.4 ps at global route. The setup repair at global route took the worst slack
from -68.0 to -38.6 ps with 741 resized cells, and the hold repair after it
found 536 endpoints under its 5 ps margin and took about 20 minutes. The worst
path after the tree runs from ``t1_req_valid`` (450 ps of input budget) into the
enable of clock gate ``_54804_``, which is clocked 163 ps before the mean arrival
at the registers, because the tree builder hangs a tree of its own below each
gate.

Top level trials
----------------

Two trials ran beside run 13 and were stopped.

* Result queues in a region. The 532 registers of the response crossbar were
  held in an inclusive region in the west half of the horizontal arm (x 105 to
  145 um, y 115 to 151 um). The legalization after ``repair_design`` at
  placement crashed in the detailed placer (``Signal 11``, in
  ``dpl::PlacementDRC::checkPadding`` under ``Opendp::placeGroups``), with the
  cell padding of the top.
* Clock gates at the leaves. Every group of a gate's registers was cut into
  clusters of at most 16, each with its own copy of the gate (362 copies), so that
  the gates would be clocked near their registers. After the tree the registers
  spread from 522 to 633 ps, past the 595 ps limit, with setup -183.4 ps and hold
  -150.0 ps, so the trial went no further.

Detailed route and routed repair of the top
-------------------------------------------

The detailed route of run 13 took 1 h 17 min on 14 threads (the last
clean-checkout build took 2 h 44 min) and ended without a marker after 15
passes:

.. code-block:: text

   13818, 1876, 1246, 45, 7, 7, 6, 6, 6, 6, 6, 6, 6, 6, 0
   2026-12-22 18:19 detailed route, 0 markers

The repair on the routed top then read, with 12 ps of hold margin and the
scan-enable case analysis lifted for ``repair_design``:

.. code-block:: text

   Routed, extracted: setup -54.2 ps, hold 1.6 ps, setup TNS -252.4 ps, slew misses 84
   [INFO RSZ-0094] Found 14 endpoints with setup violations.
   [INFO RSZ-0046] Found 374 endpoints with hold violations.
   Repaired, extracted wires on unchanged nets: setup -35.0 ps, hold 12.0 ps, setup TNS -86.4 ps, slew misses 28
   Cells touched: 473, nets routed again: 992

Its detailed route left 2,026 and 814 markers after its first two passes, and
the third stopped after 50 minutes of routing:

.. code-block:: text

   [ERROR DRT-1231] Pin u_update.u_buffer.entry\[263\]$_DFFE_PP_/SE does not have access point
   Error: top_routed_repair.tcl, 27 DRT-1231

The register was not among the touched cells. A neighbour placed or resized by
the repair took the access of its scan-enable pin. The known way out is to take
the wires off the nets of such pins too and route again, which costs another
pass of about 50 minutes here, so the stage was taken out of the top's flow and
the top was finished from its detailed route (extracted setup -54.2 ps, hold
+1.2 ps). Scripting that retry is the next step for the top's repair.

Sign-off and project checks of run 13
-------------------------------------

The top's sign-off (``signoff run signoff/hiz_cache.toml -j 10 --record``) ran
beside the project's checks, as ``make signoff`` runs them, on the finished top
and the partition of this run:

.. code-block:: text

   SIGNOFF OPEN hiz_cache (not signed off): 25 passed; open: slack, clocks, electrical, levels
   fail setup/func/SS: -0.032983 ns (at least 0), u_request_crossbar.g_bank[1].read_ptr[0]$_SDFFE_PN0P_/QN to _54610_/ENA; 14 of 16351 endpoints miss
   fail port_skew/func/SS/core_clk: 0.052626 ns (at most 0.04545), ...; 45 of 1023 port registers over
   fail slew/func/TT: 99.874 ps (at most 60), u_test0.rsp_valid$_SDFF_PN0_/CLK; 13 of 7167 pins over
   fail slew/func/SS: 84 pins over; worst _51822_/B 0.4819 ns (at most 0.32)
   FAIL flat func SS: 36 violating endpoints (setup -0.033 ns, hold 0.011 ns)
   FAIL flat func FF: 4 violating endpoints (setup - ns, hold -0.001 ns)
   PASS clock_tree: insertion and skew within 595.0 and 100.0 ps at SS

===============================  =========================  =========================
Item                             bb922e9 (make signoff)     Run 13
===============================  =========================  =========================
setup at SS (sign-off)           -81.3 ps, 702 endpoints    -33.0 ps, 14 endpoints
hold at FF (sign-off)            -0.5 ps, 1 endpoint        +1.6 ps
slew misses at SS, worst         98, 0.433 ns               84, 0.482 ns
clock slew at TT                 passes                     99.9 ps, 13 pins
port-register skew at SS         49.9 ps, 7 registers       52.6 ps, 45 registers
flat setup at SS                 -105 ps, 978 endpoints     -33 ps, 36 endpoints
flat hold at FF                  -10 ps, 126 endpoints      -1 ps, 4 endpoints
insertion, skew (flat, SS)       459.5 to 551.3, 91.8 ps    438.4 to 526.6, 88.2 ps
IR drop, VDD and VSS             2.43, 2.42%                2.45, 2.44%
SLVT share, top                  13.5%                      16.0%
detailed route                   2 h 44 min, 7 passes       1 h 17 min, 15 passes
===============================  =========================  =========================

Scan shift (20 top and 4 partition chains), the four-state simulation,
utilization (54.3%), channels, SLVT, pin tracks (2,288 of 2,288) and latency
(9 cycles in every bank) pass. DRC ran on 189 of the 945 windows that the
sign-off samples, and LVS, IR drop, routing and power pass.

The setup misses are all clock-gate enables. The gates sit at the root of their
own subtrees, so they are clocked up to about 160 ps before the mean register
arrival from which the port budgets and the other paths count. The slew misses
now lie on long data nets, since the scan-enable nets are repaired at global
route. The new clock slew misses (``u_test0.rsp_valid`` and 12 more) and the
wider port-register skew were not studied in this run.

Partition port budgets, far loads and changed nets
--------------------------------------------------

The fifteenth ``make signoff`` built a partition whose sign-off failed on hold at
FF (-4.2 ps on 37 endpoints, ``upd_data`` into the update input register) and on
slew at FF (7 pins at 321.5 ps), while the routed repair had read hold +0.4 ps and
seven slew misses that it left. Three changes to the routed repair followed, each
tried on a copy of that run's routed database (``5_2_route.odb``, with its
extracted wires), with 8 threads.

The SDC chooses the port budgets' reference register by clock arrival. The routed
stages read the SDC before the extracted wires, so the choice was made on the
estimated clock wires. With the extracted ones the chosen register
(``u_test_queue.entries[10]``) stood 8.8 ps after the mean at SS and 5.2 ps after
it at FF, whereas sign-off, one corner a session on its own extraction, chose a
register at the mean. The routed repair now reads the extracted wires ahead of the
SDC, and every routed stage measures the reference's offset from each corner's
mean and tightens the budgets by the largest. Before repair, hold then read
-7.9 ps instead of -2.9 ps, and the repair added 87 hold buffers.

The seven slew pins were ``OR3x1`` inputs at the far end of ``net1753``, 70
loads driven by a BUFx10. Extracted, the driver's edge was 74 ps and the loads'
edges grew with distance to 321 ps, about 25 um away. ``repair_design`` judges slew
on the router's estimate and left them. Each net with a load over 290 ps at FF now
gets a BUFx8 at the centre of its loads over 174 ps, which drives only those
loads. Six nets were split, with 30 to 54 loads each.

A hold buffer or a split changes a net on some pins of cells that stay in place.
Those cells are now left locked and only the changed nets are routed again. The
trial of a hold margin in the fifteenth run's record had routed every net of such
cells, clock nets of flops included, and left 316 markers.

.. code-block:: text

   Routed, extracted: setup -12.8 ps, hold -7.9 ps, setup TNS -466.3 ps, slew misses 11
   Repaired, extracted wires on unchanged nets: setup 1.6 ps, hold 2.2 ps, setup TNS 0.0 ps, slew misses 0
   cells touched 94, reconnected in place 421, threshold swaps in place 5, nets split for slew 6,
   nets routed again 188
   markers 0

The route of the 188 nets took 32 min, and the second pass changed nothing
(setup +1.1 ps, hold +2.1 ps). ``signoff run signoff/hiz_bank.toml --only
slack,electrical`` on the finished partition passed both: setup +1.1 ps at SS,
hold +2.8 ps, and no slew over its limit. The other checks were not run on this
trial; the sixteenth ``make signoff`` builds the partition with these changes.
