Sign-off from a clean checkout
==============================

First run
---------

``make signoff THREADS=6`` was started in a fresh clone of commit f5b62c7, with
an empty build folder and an empty HOME, at 01:12. At that commit the script
built the partition to GDS and its views, then the top, then ran the sign-off
command at both levels and the project's checks (``scripts/run_signoff.sh``).

The partition was built from synthesis to its views in 2 h 06 min, 1 h 44 min of
it in detailed routing:

.. code-block:: text

   2026-12-21 01:13 synthesis done, 27270 cells, SLVT 19.9%
   2026-12-21 01:29 global route, setup 10.2 ps, hold 13.2 ps (424 s)
   2026-12-21 03:14 detailed route, no markers (6255 s)
   2026-12-21 03:15 final database, extracted setup -22.0 ps, hold -1.2 ps (95 s)
   2026-12-21 03:18 fast view written (41 s)

Its netlist and DEF are byte for byte those of the working build that the
partition's sign-off run used (SHA-256 ``95d2bd99...`` for ``final.v``,
``14818932...`` for ``final.def``), so the partition's flow of that commit
repeated exactly on six threads. The layout flows now pin their own thread counts
(12 for the partition, 10 for the top).

The clone's top reached its clock tree (setup -345.2 ps, hold -178.8 ps at SS)
with the tree stage of that commit. It was stopped there at 03:39, because that
commit's top flow was the one whose detailed route took an hour a pass (top
level clock tree and routing, run 5), and the run could not finish in the
session. Stopping the build also stopped the partition's sign-off step of the
run, which then failed every check, so this run gives no sign-off figure. The
command's record of the partition comes from a separate run on the same
partition (partition sign-off, first full run).

Second run
----------

``make signoff THREADS=10`` was started in a fresh clone of commit 1578f60, with
an empty build folder and an empty HOME, at 10:12. That commit builds the
partition on 12 threads and the top on 10, signs the partition off on four jobs
while the top is built, and runs the project's checks beside the top's sign-off.
The partition reached its views in 1 h 31 min, 1 h 12 min of it in detailed
routing:

.. code-block:: text

   2026-12-21 10:14 synthesis done, 27270 cells, SLVT 19.9%
   2026-12-21 10:27 global route, setup 10.2 ps, hold 13.2 ps (262 s)
   2026-12-21 11:39 detailed route, no markers (4290 s)
   2026-12-21 11:40 final database, extracted setup -22.0 ps, hold -1.2 ps (101 s)
   2026-12-21 11:43 fast view written (36 s)

Its ``final.v`` and ``final.def`` have the same SHA-256 as in the first run
(``95d2bd99...`` and ``14818932...``), so the partition's flow gives the same
layout on 6 and on 12 threads.

The partition's sign-off ran on four jobs beside the top's build and took 46 min
(2,765 s, the mutants last). It gave the same figures as the partition's earlier
full runs, so ``runs/signoff.csv`` did not change:

.. code-block:: text

   OPEN  electrical   9 of 13 items passed, 959 s
   OPEN  slack        35 of 36 items passed, 960 s
   OPEN  clocks       8 of 10 items passed, 1818 s
   PASS  rtl          6 of 6 items passed, 2066 s
   PASS  gatesim      24 of 24 items passed, 2468 s
   PASS  drc          3 of 3 items passed, 2519 s
   SIGNOFF OPEN hiz_bank (not signed off): 23 passed; open: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

The lock check had nothing to compare against in the clone and reported N/A.
The clone's limits are those of the commit.

The top (run 8 of "Top level density, power mesh and netlist faults") reached
global route at 12:55 with no overflow, setup -86.7 ps and hold +4.9 ps. Its
detailed route ran two passes in 2 h 40 min (13,901 and 2,054 markers) and was
stopped at 15:36, because the rest of the route and the top's sign-off could not
finish in the time available. Stopping the build ended the run, so the top's
sign-off and the project's checks did not run, and this run, like the first,
does not give ``make signoff`` end to end. The whole run would take the
partition's 1 h 31 min, about 1 h 10 min for the top up to global route, four to
five hours of the top's detailed route on 10 threads and about an hour for the
top's sign-off.


Third run
---------

``make signoff THREADS=10`` was started in a fresh clone of commit bb922e9, with
an empty build folder and an empty HOME, at 06:13. Nothing else of weight ran
beside it, apart from a trial of the top's flow at the lowest priority. The
partition reached its views in 1 h 08 min, 48.5 min of it in detailed routing:

.. code-block:: text

   2026-12-22 06:15 synthesis done, 27270 cells, SLVT 19.9%
   2026-12-22 06:30 global route, setup 10.2 ps, hold 13.2 ps (300 s)
   2026-12-22 07:18 detailed route, no markers (2910 s)
   2026-12-22 07:19 final database, extracted setup -22.0 ps, hold -1.2 ps (55 s)
   2026-12-22 07:21 fast view written (27 s)

Its ``final.v`` and ``final.def`` again have the SHA-256 of the two earlier runs
(``95d2bd99...`` and ``14818932...``). The 72 min of detailed routing in the
second run came from the cores that other work shared then. The partition's
sign-off gave the same SIGNOFF OPEN as before.

The top took 32 min from synthesis to global route, against 1 h 10 min in the
second run:

.. code-block:: text

   2026-12-22 07:33 placement repaired: worst setup slack -5.2 ps, 34143 cells, SLVT 13.7%
   2026-12-22 07:37 cts: trunk of 2 buffers, 0 delay buffers, setup -173.7 ps, hold -87.2 ps at SS
   2026-12-22 07:46 timing repaired after the tree, setup -35.4 ps, hold 7.6 ps
   2026-12-22 07:53 global route, setup -77.4 ps, hold 5.0 ps

Up to the tree the top repeated run 11 byte for byte (``3_3_place.odb`` and
``4_1_cts.odb`` have the same SHA-256). The repair after the tree printed the
same figures, but ``optimize_mirroring`` mirrored 15,929 cells where run 11's
stage mirrored 15,927, and from there the databases differ. The global route
then read -77.4 ps of setup where run 11 read -54.1 ps. This stage is therefore
not repeatable, and a rebuild does not give run 11's layout.

The detailed route took 2 h 44 min on 14 threads, against 3 h 59 min in run 11,
and ended with no marker after seven passes (13,262, 1,826, 1,220, 33, 5, 5, 0).
The long single-worker passes of run 11 did not occur on this layout. The top's
sign-off (10 jobs) and the project's checks (four threads) followed, and the run
ended at 11:36, 5 h 22 min after it started:

.. code-block:: text

   2026-12-22 10:39 detailed route, 0 markers
   2026-12-22 10:41 final database, extracted setup -81.3 ps, hold -5.7 ps
   signoff_bank       ok    SIGNOFF OPEN hiz_bank (not signed off): 23 passed; open: slack, clocks, electrical; ...
   signoff_top        ok    SIGNOFF OPEN hiz_cache (not signed off): 24 passed; open: slack, clocks, electrical, levels; ...
   flat_timing        FAIL  FAIL flat timing
   make signoff: some steps failed

This is the first run of ``make signoff`` from a clean checkout to the end. It
does not sign the design off. The top compares with run 11 as follows (sign-off
figures, extracted):

============================  ========================  ========================
Item                          Run 11                    This run
============================  ========================  ========================
Setup at SS                   -74.5 ps, 422 endpoints   -81.3 ps, 702 endpoints
Hold at FF                    -9.0 ps, 35 endpoints     -0.5 ps, 1 endpoint
Slew misses SS / TT / FF      112 / 35 / 34             98 / 20 / 33
Port-register skew at SS      56.9 ps                   49.9 ps (7 over)
DRC, LVS, routing, IR drop    pass                      pass
Flat setup at SS              -82 ps, 913 endpoints     -105 ps, 978 endpoints
Flat hold at FF               -9 ps, 99 endpoints       -10 ps, 126 endpoints
Clock insertion, skew         460.6-543.4 ps, 82.8      459.5-551.3 ps, 91.8
============================  ========================  ========================

Scan shift (4 and 20 chains), the four-state run, utilization (54.3%), channels,
SLVT (11.7% and 13.5%), pin tracks (2,288 of 2,288) and latency per bank (9
edges in every bank) pass. The worst setup path now runs from ``u_bank1``'s
``rsp_data[16]`` to the enable of clock gate ``_54767_`` in the result queue.
The recorded figures are in ``runs/signoff.csv``. The layout pictures in the
pictures folder are still those of run 11.

Fourth run
----------

``make signoff`` (THREADS=6) was started in a fresh clone of commit 406f642,
with an empty build folder and an empty HOME, at 20:42. Two trials ran beside it
at a lower priority on four to eight threads (Clock and routed repair trials). The
run ended at 00:23, 3 h 40 min after it started:

.. code-block:: text

   2026-12-22 20:43 synthesis done, 27270 cells, SLVT 19.9%
   2026-12-22 21:19 detailed route, no markers (1711 s)
   2026-12-22 21:34 routed timing repaired,  setup 0.2 ps, hold 6.3 ps, setup TNS 0.0 ps, slew misses 0 (836 s)
   2026-12-22 21:35 final database, extracted setup -3.5 ps, hold 3.2 ps (39 s)
   2026-12-22 21:36 fast view written (17 s)
   2026-12-22 21:47 cts: trunk of 2 buffers, 0 delay buffers, setup -150.5 ps, hold -80.7 ps at SS
   2026-12-22 21:55 timing repaired after the tree, setup -76.7 ps, hold 7.0 ps
   2026-12-22 22:26 global route, setup -41.3 ps, hold 4.2 ps
   2026-12-22 23:39 detailed route, 0 markers
   2026-12-22 23:40 final database, extracted setup -54.2 ps, hold 1.2 ps
   signoff_bank       ok    SIGNOFF OPEN hiz_bank (not signed off): 23 passed; open: ir, slack, clocks; ...
   signoff_top        ok    SIGNOFF OPEN hiz_cache (not signed off): 24 passed; open: slack, clocks, electrical, levels; ...
   flat_timing        FAIL  FAIL flat timing
   make signoff: some steps failed

This is the first clean-checkout run of the current flow, with the moved
partition leaves, the partition's repair on the routed database and the top's
repairs at global route. The partition took 54 min to its views (28.5 min of
detailed routing and 14 min of routed repair), the top 50 min from synthesis to
global route and 1 h 13 min of detailed routing, and the top's sign-off 41 min.

Both levels came out as in top run 13 (Repairs at global route and on the
routed database). The final netlists and DEFs have the SHA-256 of that build
(``67433824...`` and ``901a82e3...`` for the partition, ``5400e106...`` and
``94557bc6...`` for the top). The tree stage's repair mirrored 16,183 cells
where run 13 mirrored 16,185, but the legalization at global route gave the same
``5_1_global_route.odb`` byte for byte, so this time the difference did not
reach the layout. The sign-off figures written to ``runs/signoff.csv`` equal the
recorded ones, and every project check gave run 13's figures:

============================  ==============================================
Check                         Result
============================  ==============================================
Partition sign-off            OPEN: setup -3.5 ps on 1 endpoint, clock slew
                              68.1 ps at TT on 4 pins, VSS drop 0.537%
Top sign-off                  OPEN: setup -33.0 ps on 14 endpoints, slew 84
                              pins at SS, port-register skew 52.6 ps, clock
                              slew 99.9 ps at TT, levels (the partition)
Flat timing                   FAIL: setup -33 ps on 36 endpoints, hold -1 ps
                              on 4; insertion 438.4 to 526.6 ps and skew
                              88.2 ps pass
Scan shift, four-state        PASS (20 chains; no unknown control output)
Utilization, channels         PASS (54.3%; no plain channel over 12 um)
SLVT, pin tracks, latency     PASS (11.7% and 16.0%; 2,288 of 2,288; 9 edges)
============================  ==============================================

The lock check had no copy to compare with in the clone and reported N/A, so
each level shows one check fewer passed than in the working build.

Fifth run
---------

``make signoff`` (THREADS=6) was started in a fresh clone of commit e283b75,
with an empty build folder and an empty HOME, at 02:48. It carries the
partition's halved M5 strap pitch, the upsized clock leaves and the two repair
passes on the routed partition, and the second slew repair at the top's global
route (Partition grid, clock leaves and repair passes). Trials and a second
sign-off of the partition ran beside it at a lower priority.

.. code-block:: text

   2026-12-23 02:49 synthesis done, 27270 cells, SLVT 19.9%
   2026-12-23 03:24 detailed route, no markers (1641 s)
   2026-12-23 03:57 routed timing repaired in pass 2,  setup 0.8 ps, hold 7.5 ps, ...
   2026-12-23 03:58 final database, extracted setup 0.7 ps, hold 7.1 ps (52 s)
   2026-12-23 04:10 cts: trunk of 2 buffers, 0 delay buffers, setup -188.4 ps, hold -117.6 ps at SS
   2026-12-23 04:17 timing repaired after the tree, setup -51.0 ps, hold 4.5 ps
   2026-12-23 04:34 global route, setup -286.3 ps, hold 4.6 ps
   2026-12-23 06:16 detailed route, 0 markers
   2026-12-23 06:18 final database, extracted setup -329.1 ps, hold -5.5 ps
   signoff_bank       FAIL  SIGNOFF FAIL hiz_bank (not signed off): 23 passed; failed: ir, slack, clocks; ...
   flat_timing        FAIL  FAIL flat timing
   signoff_top        FAIL  SIGNOFF FAIL hiz_cache (not signed off): 24 passed; failed: levels; open: slack, clocks, electrical; ...
   make signoff: some steps failed

The run ended at 07:03, 4 h 15 min after it started. The partition took 71 min
to its views (27 min of detailed routing and 33 min in the two repair passes),
the top 35 min from synthesis to global route and 1 h 42 min of detailed
routing, and the top's sign-off 43 min.

Partition
~~~~~~~~~

The partition (bank run 8) took 71 min to its views. Its sign-off failed only
on the three pending rows that this run made stale:

.. code-block:: text

   fail pending/setup/func/SS: nothing fails under the pending row hiz_bank:slack:setup/func/SS: remove the row
   fail pending/slew/*: nothing fails under the pending row hiz_bank:clocks:slew/*: remove the row
   fail pending/drop/VSS: nothing fails under the pending row hiz_bank:ir:drop/VSS: remove the row

The rows were removed in commit 428d6d0. A full sign-off of the same partition
(the same SHA-256 of ``final.v`` and ``final.def``, built beside this run on ten
threads) with that commit's pending rows gave:

.. code-block:: text

   SIGNOFF PASS hiz_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   pass setup/func/SS: 0.000714 ns (at least 0), u_test_queue.occupied[3]$_SDFF_PN0_/QN to g_way[0].u_data_sram.address[2]$_DFF_P_/D
   pass hold/func/FF: 0.000629 ns (at least 0), req_data[56] to req_data_in[56]$_DFF_P_/D
   pass drop/VDD: 0.291 % (at most 0.5), 2.04 mV at place2521 (70.632, 76.41)
   pass drop/VSS: 0.22229 % (at most 0.5), 1.56 mV at clock_balance_1_1393544 (19.332, 85.32)
   pass slew/func/TT: 59.201 ps (at most 60), u_line_state.dirty_bits[138]$_SDFFE_PP0P_/CLK; 0 of 5895 pins over

That sign-off ran outside the repository's folder, so its lock check had
nothing to compare and reported N/A. It was not run by ``make signoff`` from a
clean checkout of commit 428d6d0, which is still to be done.

Top
~~~

The top came out far worse than top run 13 (top run 15). The partition's
insertion delay in its slow view rose from 303.9 to 313.8 ps, and the top's
alignment step then overshot in its fifth round, taking the latest register
from 621.1 to 642.5 ps:

.. code-block:: text

   Align round 4: registers 497.6 to 621.1 ps, target 542.0 ps, 42 buffers
   Align round 5: registers 521.9 to 642.5 ps, target 542.0 ps, 6 buffers
   Balanced with 40 buffers: registers 527.4 to 642.5 ps
   After the tree: setup -188.4 ps, hold -117.6 ps, 0 delay buffers, top 551.6 ps against partitions 574.8 ps

The wider spread cost hold. The tree stage's repair added 3,582 hold buffers
(run 13: 2,536), and the hold repair at global route 1,081 on 673 endpoints (run
13: 338 on 536). Legalizing them moved cells up to 30.6 um (run 13: 9.4 um), and
chains of up to eleven BUFx2 on the AXI read-data inputs were pulled apart, so
that global route read -286.3 ps where its first estimate read -51.8 ps:

.. code-block:: text

   320.0  909.1 ^ input external delay
    11.9  920.9 ^ axi_rdata[31] (in)
    67.9  988.8 ^ hold13533/Y (BUFx2_ASAP7_75t_R)
   ...
    42.4 1710.7 ^ hold11556/Y (BUFx2_ASAP7_75t_R)
         -286.3   slack (VIOLATED)

The slew repair at global route left no pin over the limit in its own estimate.
A setup repair on this global route, tried beside the run, stopped on congestion
(GRT-0116) and was not pursued.

============================  ==============================================
Check                         Result
============================  ==============================================
Partition sign-off            FAIL on the three stale pending rows only;
                              PASS once they were removed (same partition)
Top sign-off                  FAIL: setup -347.2 ps on 42 endpoints at SS,
                              slew 7 pins at SS (worst 0.344 ns),
                              port-register skew 68.3 ps, clock slew 150.9 ps
                              at TT on 7 pins, levels (the partition's
                              report). Hold +18.6 ps SS, +2.6 ps FF; IR drop
                              2.45% VDD, 2.44% VSS; DRC and LVS pass
Flat timing                   FAIL: setup -356 ps on 129 endpoints, hold -6 ps
                              on 20; insertion 470.2 to 610.1 ps and skew
                              139.9 ps fail
Scan shift, four-state        PASS (24 chains; no unknown control output)
Utilization, channels         PASS (54.3%; no plain channel over 12 um)
SLVT, pin tracks, latency     PASS (11.8% and 14.6%; 2,288 of 2,288; 9 edges)
============================  ==============================================

The lock check had no copy to compare with in the clone and reported N/A.
``--record`` wrote the figures of this run to ``runs/signoff.csv``. The top of
run 13 is no longer what the flow builds, because its partition is not bank run
8. Its figures stay in the earlier runs above as the best top so far.


Sixth run
---------

``make signoff`` (THREADS=6) was started in a fresh clone of commit 1a05521,
with an empty build folder and an empty HOME, at 08:26. It carries the top's
clock-tree changes of top runs 16 to 18 (Top level clock alignment). Two trials
of a repair on the routed top ran beside it at a lower priority. The run ended
at 12:02, 3 h 36 min after it started:

.. code-block:: text

   2026-12-23 09:28 final database, extracted setup 0.7 ps, hold 7.1 ps (37 s)
   2026-12-23 09:41 cts: trunk of 2 buffers, 1 delay buffers, setup -157.8 ps, hold -88.2 ps at SS
   2026-12-23 09:46 timing repaired after the tree, setup -62.6 ps, hold 4.5 ps
   2026-12-23 10:13 global route, setup -40.0 ps, hold -2.2 ps
   2026-12-23 11:25 detailed route, 0 markers
   2026-12-23 11:26 final database, extracted setup -43.6 ps, hold -7.0 ps
   signoff_bank       ok    SIGNOFF PASS hiz_bank: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   flat_timing        FAIL  FAIL flat timing
   signoff_top        ok    SIGNOFF OPEN hiz_cache (not signed off): 25 passed; open: slack, clocks, electrical; ...
   make signoff: some steps failed

The partition's ``final.v`` and ``final.def`` have the SHA-256 of bank run 8
(``0bf1964c...`` and ``47393a35...``), so the new option of the balancing step
left its tree unchanged, and it gave SIGNOFF PASS from a clean checkout. The
top (top run 19) reached global route with the stage lines of top run 18 and
routed without a marker in 1 h 12 min:

============================  ==============================================
Check                         Result
============================  ==============================================
Partition sign-off            PASS
Top sign-off                  OPEN: setup -54.2 ps on 181 endpoints (worst
                              ``t1_req_valid`` to ``_54805_/ENA``), hold
                              -2.1 ps at FF on 1, slew 10 pins at SS (worst
                              0.376 ns), clock slew 101.8 ps at TT on 8 pins
Port-register skew            PASS at every corner (45.09 ps at SS against
                              45.45 ps; run 15: 68.3 ps)
Flat timing                   FAIL: setup -51 ps on 354 endpoints, hold -2 ps
                              on 1; insertion 441.8 to 525.7 ps and skew
                              83.9 ps pass
IR drop                       PASS, 2.447% VDD and 2.438% VSS
Scan shift, four-state        PASS
Utilization, channels         PASS (54.3%; no plain channel over 12 um)
SLVT, pin tracks, latency     PASS (11.8% and 14.9%; 2,288 of 2,288; 9 edges)
============================  ==============================================

The worst setup paths end at clock-gate enables again, as in top run 13. The
clock slew misses lie on a gated leaf of the eviction buffer whose ten pins
spread over about 43 by 50 um. The layout pictures were not redrawn for this
run.

Repair on the routed top
~~~~~~~~~~~~~~~~~~~~~~~~

A stage that repairs the routed top, extracted in a session of its own, was
tried beside the run and is not in the flow. It routes again the nets of every
touched cell and of the untouched cells within 1 um in its row, and on DRT-1231
routes the named pin's nets again and retries. On top run 15's route it touched
1,133 cells and 1,579 neighbours (5,319 nets) and estimated setup from -329.1 to
+0.7 ps; its detailed route on four low-priority threads was down to 7 markers
after six passes, without DRT-1231, when it was stopped. On this run's route
(top run 19) it touched 1,723 cells and estimated setup from -43.6 to -39.5 ps
(TNS -1,775 to -44.5 ps) with 7 slew misses, because the worst endpoints are
clock-gate enables. Its route was stopped after its first pass (9,003
markers), so neither trial has an extracted figure.

Seventh run
-----------

``make signoff`` (THREADS=6) was started in a fresh clone of commit 9fc5341,
with an empty build folder and an empty HOME, at 14:18. It carries the top's
split gated leaves, the clock delays of late clock gates and the global route's
new margins (Top clock gates and wide leaves). The run ended at 17:39, 3 h 21
min after it started:

.. code-block:: text

   2026-12-23 14:22 timing repaired after the tree, setup 14.1 ps, hold 12.7 ps (47 s)
   2026-12-23 14:24 global route, setup 10.8 ps, hold 5.6 ps (111 s)
   2026-12-23 15:14 final database, extracted setup 1.0 ps, hold 4.8 ps (45 s)
   2026-12-23 15:27 cts: trunk of 2 buffers, 0 delay buffers, setup -153.0 ps, hold -92.0 ps at SS
   2026-12-23 15:33 timing repaired after the tree, setup -21.7 ps, hold 8.1 ps
   2026-12-23 15:43 global route, setup -41.4 ps, hold 8.0 ps
   2026-12-23 16:54 detailed route, 0 markers
   2026-12-23 16:55 final database, extracted setup -37.2 ps, hold 0.7 ps
   signoff_bank       FAIL  SIGNOFF FAIL hiz_bank (not signed off): 24 passed; failed: clocks, electrical; ...
   flat_timing        FAIL  FAIL flat timing
   signoff_top        FAIL  SIGNOFF FAIL hiz_cache (not signed off): 24 passed; failed: electrical, levels; open: slack, clocks; ...
   make signoff: some steps failed

The partition was not rebuilt as in the sixth run. Its tree stage gave the same
database, but the repair after it did not: ``optimize_mirroring`` mirrored 12,981
instances against 12,980, and every stage after it differed (global route
+10.8 ps against +10.1 ps). The partition's sign-off then failed on clock slew at
TT (62.0 ps on 5 pins, worst ``u_line_state.dirty_bits[138]``, against 60 ps;
the sixth run read 59.2 ps) and on slew at SS (one pin, 0.326 ns at the D input
of ``g_way[0].u_data_sram.write_data[89]``). The five clock pins share one leaf
of 21 registers that a BUFx8 delay buffer of the balancing step drives. The
step upsized slow leaf buffers before it added its delay buffers, and never
those. The top's ``levels`` check fails because the partition's report says
FAIL, and its ``electrical`` check only because the pending row for the top's
slew had nothing left under it.

The partition's new view moved the top's placement and tree (top run 21). The
update port's gate ``_54788_`` hung on a leaf buffer loaded with 47.6 fF, its
registers came at 589.9 ps in the tree's own estimate, and the stage added no
delay buffer at the root, which left the top's registers 15 ps before the
partitions' there. The gate delays of the repair after the tree took its setup
to -21.7 ps (top run 19: -62.6 ps).

============================  ==============================================
Check                         Result
============================  ==============================================
Partition sign-off            FAIL: clock slew 62.0 ps at TT on 5 pins, slew
                              0.326 ns at SS on 1 pin; setup +1.0 ps, hold
                              +6.3 ps at FF, IR 0.267% VDD and 0.221% VSS
Top sign-off                  FAIL (levels), open: setup -37.2 ps on 89
                              endpoints (worst ``u_tracker.state[5]`` to
                              ``read_quad[17]``; sixth run -54.2 ps on 181),
                              hold -5.6 ps at FF on 2 (input ``axi_bvalid``),
                              clock slew 104.1 ps at TT on 7 pins (worst
                              ``u_test0.rsp_valid``, and six fill-sender data
                              registers at 70 ps); slew at SS passes (worst
                              0.288 ns)
Port-register skew            FAIL at SS by 0.14 ps (45.59 ps against
                              45.45 ps, 3 of 1,023 registers, earliest
                              ``u_test1.rsp_data[4]``), PASS at TT and FF
Flat timing                   FAIL: setup -44 ps on 309 endpoints, hold -4 ps
                              on 4, skew 102.6 ps at SS (443.0 to 545.6 ps)
IR drop                       PASS, 2.448% VDD and 2.439% VSS
DRC and LVS                   PASS at both levels
Scan shift, four-state        PASS
Utilization, channels         PASS (54.3%; no plain channel over 12 um)
SLVT, pin tracks, latency     PASS (11.9% and 15.5%; 2,288 of 2,288; 9 edges)
============================  ==============================================

The top's setup and slew improved, and its clock slew misses moved to other
leaves, which the split of gated leaves does not reach: ``u_test0.rsp_valid`` is
on a free-running leaf. The flat skew fails because the root's delay buffer was
left out. The layout pictures were not redrawn for this run.

Leaf delay buffers in the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The balancing step now upsizes the delay buffers that drive leaves with the same
bar as the leaf buffers, and the bar is 50 ps in the tree's own SS estimate in
place of 60 ps. Bank run 9 replayed the seventh run's placed partition with this
change and with a 10% slew margin in the repair on the routed partition: five
delay buffers became BUFx12f, among them ``clock_balance_1_1343539``, the driver
of the failing leaf, and the five leaf buffers upsized before are the same. Its
global route read +10.1 ps and +7.0 ps and its detailed route left no marker.
The first repair on the routed database then inserted 9 slew buffers, and its
route stopped on a pin left without access:

.. code-block:: text

   [INFO RSZ-0038] Inserted 9 buffers in 9 nets.
   Repaired, extracted wires on unchanged nets: setup 0.1 ps, hold 6.1 ps, setup TNS 0.0 ps, slew misses 11
   Repair: cells touched 238, threshold swaps in place 10, nets routed again 678
   [ERROR DRT-1231] Pin u_line_state.dirty_bits\[798\]$_SDFFE_PP0P_/SI does not have access point

The slew margin was taken out again, so the slew pin of the seventh run stays
open. The upsized delay buffers have neither a routed clock-slew figure nor a
sign-off yet.

Eighth run, not from a clean checkout
-------------------------------------

This run does not count as a clean-checkout run. ``make signoff`` (THREADS=6)
was started in a fresh clone of commit 6e19755,
with an empty build folder and an empty HOME, at 20:51. During the partition's
detailed route the clone was moved to commit d5a8eb0, which changes only the
repair on the routed partition and the records, so every stage before that
repair ran with the same inputs as a clean run of d5a8eb0 (Repeatable partition
build). The run ended at about 00:25.

============================  ==============================================
Check                         Result
============================  ==============================================
Partition sign-off            FAIL: clock slew 72.5 ps at TT on 6 pins (a leaf
                              with an SRAM clock pin), and the electrical row
                              of the pending list had nothing left under it;
                              setup +1.3 ps, hold +1.1 ps at FF, slew passes
Top sign-off                  OPEN: setup -96.3 ps on 600 endpoints, hold
                              -13.6 ps at FF on 42, clock slew 102.8 ps at TT
                              on 1 pin, port-register skew 50.4 ps at SS
Flat timing                   FAIL: setup -135 ps, hold -35 ps, insertion
                              635.3 ps, skew 160.6 ps
Other project checks          PASS
============================  ==============================================

The partition's netlist was the same as that of bank run 10, built beside it.
The top came out worse than in the seventh run. Its global route read -42.1 ps,
and the setup repair there started from -145 ps after the slew repair and its
incremental route, which was not traced.

Ninth run
---------

``make signoff`` (THREADS=6) was started in a fresh clone of commit 22ea983, with
an empty build folder and an empty HOME, at 11:00, and was not touched while it
ran. This commit mends two data faults in the top's RTL (a second read of a line
that the bank holds, and a configuration write applied after a fabric reset had
abandoned it), holds both levels to the frozen outline, and adds the bench runs
second_read and fabric_abandon and the sustained workload with 4% of misses
against a 100-cycle memory. The partition's RTL did not change.

============================  ==============================================
Check                         Result
============================  ==============================================
Partition sign-off            OPEN on clocks alone: clock slew 72.5 ps at TT
                              on 6 pins, on the leaf with an SRAM clock pin;
                              setup +1.3 ps at SS, hold +27.7 ps at SS and
                              +1.1 ps at FF, IR drop 0.256%, 33,004 cells,
                              die 16,513.4 um2
Top build                     stopped in the repair after the clock tree
Top sign-off                  FAIL: no layout; design, bench (16 of 16),
                              coverage and mutants pass
Flat timing, scan shift,      FAIL: no top database
channels, SLVT, pin tracks
Four-state, utilization,      PASS (utilization 54.3%, latency 9 cycles in
latency per bank              every bank)
============================  ==============================================

The partition came out as in the eighth run, figure for figure, because its
netlist and scripts are unchanged apart from the frozen core, which has the size
that the eighth run's sizing gave.

The top stopped in its repair after the clock tree, in the hold repair that
follows the clock-gate delay rounds::

   Gate delay round 2, bound 602.2 ps: none
   [ERROR EST-0104] inconsistent parasitics state
   Error: top_cts_repair.tcl, 92 EST-0104

The gate delay rounds insert buffers and legalize them, and the hold repair then
found the parasitic estimate out of step with the placement. The top's RTL
changed in the miss tracker and the configuration logic, so the tree and the
delay rounds differed from the eighth run. With an estimate of the placement
parasitics just before the hold repair, the stage ran to its end on the same
database (setup -58.0 ps and hold +10.0 ps on placement estimates); the later
stages were not run. No run after it reached sign-off, so the
top has no layout of the mended RTL.

Tenth run
---------

``make signoff`` (THREADS=6) was started in a fresh clone of commit 048cb35, with
an empty build folder and an empty HOME, at 15:12, and was not touched while it
ran. Against the ninth run, this commit estimates the placement parasitics before
the hold repair of the top's stage after the clock tree; the RTL is that of the
ninth run.

============================  ==============================================
Check                         Result
============================  ==============================================
Partition build and sign-off  as in the ninth run, figure for figure: SIGNOFF
                              OPEN on clocks alone (clock slew 72.5 ps at TT
                              on 6 pins); setup +1.3 ps at SS, hold +27.7 ps
                              at SS and +1.1 ps at FF, IR drop 0.256%, 33,004
                              cells, die 16,513.4 um2
Top, repair after the tree    completed: setup -58.0 ps, hold +10.0 ps on
                              placement estimates (16:58)
Top, global route             no overflow; setup -126.7 ps, hold +6.2 ps
                              (17:40)
Top, detailed route           14,794 markers after the first pass, 1,870,
                              1,062, 42, 9 and 7 after the next five (20:23)
============================  ==============================================

The partition reached its views at 16:26 and its sign-off ended at about 17:15.
The top's stages up to the tree repair repeated the ninth run's figures, and the
tree repair now ran to its end. The detailed route took 38 to 41 minutes for
each of its first three passes on 14 threads, and about 10 to 18 minutes for
each later pass. The markers left after the fifth pass were shorts
between top nets and the obstructions of ``u_bank0`` and ``u_bank2`` on M5 and
M6, and spacing on M3 to M5.

The paths at global route were read on the same stage rebuilt from the ninth
run's database with four threads, which gave the same setup and hold figures.
The worst path ran from the miss tracker's state
(``u_memory.u_tracker.state[40]``) to the AXI manager's error quad register
(``u_memory.u_axi.error_quad[13]``): 930 ps of data, of which about 280 ps
was a chain of four wire buffers. The tracker's cells have their centre at
(255, 132) um, the AXI manager's at (171, 209) um, and the chain's last buffer
stood at (192, 2) um. Of the 106 endpoints that still failed after the repair
at global route, 56 started in ``u_memory`` and 37 in ``u_request_crossbar``;
34 of the 106 were clock-gate enables. The crossbar's update data registers
reach all four partitions, and ``u_bank0/upd_data[102]`` missed by 68.6 ps.
The top's registers are clocked about 600 ps after the clock pin at SS.

Eleventh run
------------

``make signoff`` (THREADS=6) was run at commit 3a23ce1 in the tenth run's clone,
updated to that commit, with an empty HOME, from 22:34. The commit stops the top's
detailed route after its pass 8. Every stage up to the top's global route had
inputs of unchanged content, so make kept the tenth run's databases, and the
partition's build, the top up to global route and their figures are the tenth
run's. The detailed route and everything after it ran again.

============================  ==============================================
Check                         Result
============================  ==============================================
Partition sign-off            SIGNOFF OPEN on clocks alone (clock slew 72.5 ps
                              at TT on 6 pins), figure for figure as before
Top, detailed route           14,794, 1,870, 1,062, 42, 9, 7, 7, 2 and 0
                              markers over passes 0 to 8, in 3 h 49 min on
                              14 threads (02:24)
Top, final database           extracted setup -106.8 ps, hold -11.6 ps
Top sign-off                  SIGNOFF FAIL: timing open (below); 20 checks
                              failed only on pending rows under which nothing
                              failed any more; DRC 0 in the judged rules,
                              LVS, IR drop 2.463%, clocks (slew 44.0 ps) pass
Flat timing                   FAIL: func SS setup -107 ps on 344 endpoints,
                              func FF hold -26 ps on 461, shift FF hold
                              -18 ps on 1; insertion 643.2 ps, skew 153.1 ps
Scan shift                    PASS: the partition's 4 chains and the top's 20
Four-state, utilization       PASS; utilization 54.3%
Channels, SLVT, pin tracks    PASS; top SLVT 13.7%, 2,288 of 2,288 pins
Latency per bank              PASS: 9 cycles in every bank
============================  ==============================================

The top's timing items that failed:

.. code-block:: text

   fail setup/func/SS: -0.10676 ns (at least 0), u_memory.u_tracker.state[40]$_SDFFE_PN0P_/QN
        to u_memory.u_axi.error_quad[13]$_DFFE_PP_/D; 52 of 16343 endpoints miss, by 0.7017 ns in all
   fail output_setup/func/SS: -0.001341 ns (at least 0), u_bank3/scan_out[0] to scan_out[12]
   fail hold/func/FF: -0.004355 ns (at least 0), u_request_crossbar.bank_upd_data[54]$_DFFE_PP_/QN
        to u_bank1/upd_data[54]; 16 of 16271 endpoints miss, by 0.03492 ns in all

The pending list was rewritten after the run, so the rows of the checks that now
pass are gone. The top's sign-off was not run again with that list, which leaves
slack and levels open. The tenth run had stopped in the top's pass 8 at 7
markers; the route of this run shows that pass clearing the last 2. The worst
setup path is the one that global route showed: the miss tracker and the AXI
manager are placed about 160 um apart across the arms.

Twelfth run
-----------

A fresh clone of commit 46761ba was made at 04:31 with an empty HOME, and
``make bank-views`` built the partition in it, with a buffer for each SRAM clock pin
(b41952e). The clone was then brought to 5957050 and ``make top-synth`` synthesized
the top, and then to e419086, where ``make signoff`` (THREADS=6) started at 05:56.
Every stage that it found built had inputs of the same content, so make kept them.
The partition's sign-off inside the run failed on one item: nothing failed under
the pending row ``hiz_bank:clocks`` any more. The row was removed (92c024b), and the
partition's sign-off was run again in the same clone with ``--record`` while the
top's detailed route ran, so that the top's level check reads it.

============================  ==============================================
Check                         Result
============================  ==============================================
Partition, detailed route     no marker, in 3,765 s on 12 threads
Partition, routed repair      setup +0.6 ps, hold +2.5 ps after pass 1
Partition sign-off            SIGNOFF PASS, 27 checks passed (second run);
                              the first failed only on the stale row
Partition figures             setup +0.6 ps at SS, hold +31.1 ps SS and
                              +2.5 ps FF, clock slew 41.3 ps at TT, skew
                              58.1 ps, latency 325.4 ps at SS, IR drop
                              0.258%, 32,950 cells placed
Top, global route             setup -36.8 ps, hold -11.7 ps at FF
Top, detailed route           14,757, 2,085, 1,409, 41, 3, 2, 1 and 0
                              markers over passes 0 to 7, in 3 h 14 min on
                              14 threads (09:58)
Top, final database           extracted setup -60.4 ps, hold -8.7 ps
Top sign-off                  SIGNOFF OPEN, 27 checks passed, slack open
                              under its pending row (below); DRC 0, LVS,
                              IR drop 2.462%, clocks (slew 35.8 ps, skew
                              74.9 ps) and levels pass
Flat timing                   FAIL: func SS setup -60 ps on 47 endpoints,
                              func FF hold -8 ps on 6; shift meets both;
                              insertion 473.0 to 563.0 ps, skew 89.9 ps
Scan shift, four-state        PASS
Utilization, channels         PASS; 54.3%, no plain channel over 12 um
SLVT, pin tracks              PASS; 11.6% and 14.2%, 2,288 of 2,288 pins
Latency per bank              PASS: 9 cycles in every bank
============================  ==============================================

At global route the worst setup paths run from the update port's ``upd_valid``
to two clock gate enables (-36.8 ps and -23.1 ps). The worst hold path runs
from the miss tracker's ``quad[167]`` to the fill sender's ``read_quad[7]``. Its
capturing register is clocked 110 ps after the launching one at FF: the copy
that the tree stage made of ``clkbuf_3_1_0_clock_top_branch_net`` for its far
loads sits about 100 um from that buffer, and the wire to it took 51.8 ps. The
copy's clock gate, ``_55104__group3``, took 76.9 ps more. The hold repair at
global route had left every endpoint at 8 ps or more. The slew and antenna
repairs that follow it, with their incremental routes, left this path at
-11.7 ps; which of their changes moved it was not traced.

The top's timing items that are open:

.. code-block:: text

   fail setup/func/SS: -0.06035 ns (at least 0), u_memory.u_tracker.search_quad[14]$_DFFE_PP_/QN
        to u_memory.u_evict_buffer.match[23]$_DFFE_PP_/D; 40 of 16348 endpoints miss, by 0.3856 ns in all
   fail hold/func/FF: -0.007738 ns (at least 0), u_memory.u_tracker.quad[167]$_DFFE_PP_/QN
        to u_memory.u_fill_sender.read_quad[7]$_DFFE_PP_/D; 4 of 16276 endpoints miss, by 0.009465 ns in all
   fail hold/shift/FF: the same path, 4 of 16271 endpoints

The partition clock pin buffers brought the flat clock tree inside its limits:
the insertion delay fell from 643.2 to 563.0 ps and the skew from 153.1 to
89.9 ps, and flat hold at FF from -26 ps on 461 endpoints to -8 ps on 6. The
worst setup path of the eleventh run, through the tracker's shared lookup, is
gone. The worst hold path is the one that global route showed. The second hold
repair at global route (ee4455b) is not in this run. The upd_valid paths to two
clock gate enables, -39.5 ps and -14.2 ps in the final stage's report, missed in
the eleventh run too (-20.5 ps). ``make signoff`` itself reports failed steps:
the partition's first sign-off (the stale row) and flat timing.

Thirteenth run
--------------

A fresh clone of c0e3dd6 was made at 12:20 with an empty HOME. Its build folder
started as a copy of the twelfth run's, so make kept the partition and the top's
stages up to the tree repair, whose inputs had the same content, and started at
the top's global route, which had changed (ee4455b). ``make signoff`` (THREADS=6)
started at 12:22. After the top's detailed route the run was stopped at the start
of finish, the clone was brought to 1f817a0, which adds the threshold swap stage,
and ``make signoff`` (THREADS=12) was started again at 18:52. It kept every stage
up to the detailed route and ran the swap, finish and the GDS.

============================  ==============================================
Check                         Result
============================  ==============================================
Partition sign-off            SIGNOFF PASS, 27 checks passed (first start)
Top, global route             setup -36.8 ps, hold +8.0 ps at FF
Top, detailed route           0 markers, in 6 h 10 min on 14 threads; its
                              fifth pass ran on one thread for about 2.5 h
                              on fewer than 70 markers
Top, routed and extracted     setup -65.0 ps, hold -6.3 ps
Top, threshold swap           161 cells faster, 154 slower; setup -33.7 ps,
                              hold +1.3 ps in the stage
Top, final database           extracted setup -37.0 ps, hold +3.0 ps
Top sign-off, slack           OPEN, 38 of 39 items passed: setup -41.4 ps
                              at SS on 3 of 16,348 endpoints (``upd_valid``
                              to gate ``_55243_``); every hold item passes
Top sign-off, other checks    design, size, structure, equiv, bench,
                              coverage, placement, grid, parasitics,
                              electrical, corners, crossings, macros,
                              gatesim and power pass; the rest, DRC and LVS
                              among them, had not ended when this record was
                              written
============================  ==============================================

The two setup paths left in the final database are the ones that the accept
buffer and eviction buffer changes remove:

.. code-block:: text

   upd_valid (input port) to clock gate _55243_                             -37.0 ps
   u_memory.u_evict_buffer.write_error_valid to clock gate _55123_           -6.7 ps

The sign-off's slack check read those two paths at -41.4 ps and -6.7 ps, and
``upd_valid`` to the accept buffer's other gate, ``_55242_``, at -2.5 ps, with no
hold miss in either mode. Flat timing and the project's
other checks of this run are not recorded here. Every hold endpoint passes in
the final database. The swap stage took about
three minutes. The run has neither RTL change nor the gate delays at global
route.

Fourteenth run
--------------

``make signoff`` from a clean checkout of ac0fdca failed at the top on items that
the pending list did not cover:

.. code-block:: text

   hiz_cache:routing:rules/Corner_Spacing/M2: 344    (M3: 2430, M4: 867; 10 more routing items)
   hiz_cache:drc:rule/M2.S.6: 271                   (M3.S.6: 1621; 3 more DRC items)
   hiz_cache:drc:gds/wires and hiz_cache:lvs:gds/wires: 10 wires, vias or pins of the
        database are missing from the GDS, all on M2, between y 131.6 and 141.5 um
   hiz_cache:clocks:port_skew/func/SS/core_clk: 0.054911 ns (at most 0.04545),
        u_memory.u_axi.address_posted_id[1], 5 of 1022 port registers over
        (TT 0.049122 ns at u_config_core.read_data[13], 5 over; FF 0.048033 ns, 1 over)

The swap stage extracted the routed wires and wrote its database in the same
session. On the ORFS gcd design (asap7, routed by the stock flow), a database
written after ``extract_parasitics`` kept 59 of the 566 patch rectangles in its
DEF, its wires were written as 805 segments against 5,647, and the router's
checker found 5,844 markers against 5. The swap stage now extracts in a session of
its own (cbaa2b9). The R, L and SL LEF cells differ only in their implant layers,
so the swaps themselves move no wire.

The port registers were already late at the tree stage, before any gate delay.
On the tree stage's database (placement estimates, SS unless named, with the port
registers taken as sign-off describes them, 1,022 of them), in this run's first
start at cbaa2b9 and in its second at c7a627f:

============================  ==========================  ====================
Figure                        cbaa2b9                     c7a627f
============================  ==========================  ====================
Worst port register           56.4 ps after the mean      25.7 ps
Worst port register, FF       44.6 ps                     28.0 ps
Latest register               619.5 ps                    601.6 ps
Branch delay buffers          2                           3
Top mean, partitions' mean    557.3 and 590.5 ps          574.7 and 590.5 ps
============================  ==========================  ====================

The late registers sat under two clock gates. The AXI write gate ``_53915_``
clocked 164 port registers through a gated tree three levels deep below its leaf, 38 ps after
the mean on average. The configuration read data's gate ``_53819_`` sat 134 um
from the leaf that the tree builder gave it. The tree stage now hangs a gate more
than 50 um from its leaf on the nearest leaf where that is less than half as far
(eight gates moved), and taps a gate of port registers one level higher where its
registers are over 30 ps late, its enable has over 100 ps of slack, and the new
driver is no farther from it (``_53915_``). A first form of the lift without the
distance condition tapped ``_53819_`` from a buffer 125 um away, which made every
register below that buffer about 20 ps later.
