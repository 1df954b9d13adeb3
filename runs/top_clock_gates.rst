Top clock gates and wide leaves
===============================

The sixth clean-checkout run (top run 19) left the top open on setup at
clock-gate enables, on clock slew at TT and on data slew at SS. Top run 20
replays that run's placed database (the same ``3_3_place.odb``) with new steps
in the tree stage, the repair after it and the global route, to judge them
before the seventh clean-checkout run.

Diagnosis
---------

Read on top run 19's routed database with its extracted SS wires:

* The worst enable, ``t1_req_valid`` to ``_54805_/ENA``, reaches a gate that
  sits among its 64 registers at the west edge (15.4, 122.0 um). Its last
  driver, the enable buffer ``clock_enable_11`` beside the enable logic at
  (138.2, 148.0 um), drives 149 um of wire: 51 ps of wire delay and 155 ps of
  slew at the pin, which raises the gate's setup time to 63 ps (about 38 ps at
  20 ps of slew). The gate is clocked at 397 ps and its registers at 477 to
  480 ps, 80 ps later, while the port's budget counts from a register clocked
  at about 490 ps.
* Repeaters on that wire were estimated by hand at no gain, because the two
  buffers cost about what the faster edge saves. Sizing cannot win back the
  80 ps between a gate and its registers.
* The eight clock-slew misses at TT lie on two gated leaves. One BUFx12f leaf of
  the eviction buffer drives 8 registers and a dummy load over 43 by 50 um
  (29 fF of wire, 108 ps at SS on ``slot_quad[562]`` and ``[573]``); it is the
  only one of 1,048 register leaves whose pins span more than 80 um. The other,
  of the miss tracker, spans 23 by 30 um and reads 60 to 65 ps at TT. The tree
  builder made both leaves in the tree stage (``4_1_cts.odb``), not the later
  legalization.
* The ten slew misses at SS sit on long wires from flops' outputs (worst the
  scan input of ``entry_data[20]``, 0.376 ns), which the global route's repair
  had read under 0.256 ns.

Changes
-------

* The tree stage cuts every leaf below a clock gate whose loads spread over
  more than 50 um of width and height together, and over at least 10 um each
  way, in two along its longer side. A copy of the leaf buffer on the same
  input drives the far half.
* The repair after the tree, after its setup repair, delays the clock of every
  gate whose enable still misses setup by a BUFx4 at the gate's clock input, in
  up to two rounds, while the gate's latest register stays below the 90th
  percentile of the top's register arrivals.
* The global route's slew repair takes a 35% margin in place of 20%, and its
  hold repair the endpoints under 8 ps in place of 5 ps.

Trials on run 19's placement
----------------------------

Splitting every wide leaf, free-running ones included, moved the latest top
register from 554.9 to 570.3 ps in the first alignment round. Splitting only
gated leaves still gave 566.3 ps, because the eviction queues' column leaves
(about 2 by 59 um) put their copies on the buffer above them, which then drove
43.9 fF. Without the 40 ps of room below the 595 ps limit the stage then added
no delay buffer at the root, and the top's registers stayed 37 to 49 ps before
the partitions'. With the 10 um bar (top run 20) 40 leaves were split and the
stage ended as in run 19:

.. code-block:: text

   Leaf buffer copies: 40
   Aligned with 344 buffers: registers 457.7 to 554.0 ps
   Mean clock arrival: top registers 526.2 ps (latest 553.6 ps), partition registers 574.8 ps
   After the tree: setup -156.6 ps, hold -86.8 ps, 1 delay buffers, top 557.4 ps against partitions 574.8 ps
   After setup repair: setup -63.5 ps, hold -82.6 ps
   Gate delay round 1, bound 527.2 ps: _54792_ (-12.6 ps, latest register 501.9 ps), ... _54805_ (-64.3 ps, latest register 481.6 ps), _54804_ (-34.2 ps, latest register 481.4 ps)
   Gate delay round 2, bound 527.5 ps: _54805_ (-40.1 ps, latest register 505.3 ps), _54804_ (-9.1 ps, latest register 505.0 ps)
   After repair: setup -22.5 ps, hold 4.5 ps

Round 1 delayed 28 gates and round 2 two. The worst path left after the repair
runs from ``u_bank1`` to the response crossbar's queue.

==============================  ================  ================  ================
Figure                          Top run 19        Top run 20        Top run 20,
                                                  (hold margin 8)   hold margin 5
==============================  ================  ================  ================
After the tree, setup / hold    -157.8 / -88.2    -156.6 / -86.8    same database
After its repair, setup / hold  -62.6 / +4.5      -22.5 / +4.5      same database
Global route, setup / hold      -40.0 / -2.2      -127.0 / +2.7     -125.3 / +2.7
Global route stage time         27 min            93 min            113 min
==============================  ================  ================  ================

Global route with an 8 ps hold margin
-------------------------------------

The global route's hold repair started from 841 endpoints, the worst at -115.6
ps on the scan input of ``u_fill_sender.bank_fill_valid[1]``, although a fresh
global route of the same database read that endpoint at -4.5 ps and the
placement estimate at +15.9 ps. The repair took 63 minutes and put six BUFx2 on
the logic into ``u_miss_queue.credit_pending[1]`` of bank 3, whose setup fell
from +69.1 ps (placement estimate before the stage) to -127.0 ps:

.. code-block:: text

   [INFO RSZ-0046] Found 841 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -115.552 | -9718.297 | u_memory.u_fill_sender.bank_fill_valid[1]$_SDFF_PN0_/SI
   STATUS: global route, setup -127.0 ps, hold 2.7 ps

The same stage with the 5 ps margin, on the same database, started from 691
endpoints with the same worst one at -115.6 ps and ended at -125.3 ps of setup
and +2.7 ps of hold, so the margin is not the cause. The jump of that endpoint
between the fresh global route and the hold repair comes from the global route's
repairs before it (slew, then setup with incremental rerouting), and was not
traced further. Top run 21, the seventh clean-checkout run's own placement with
the 8 ps margin, reached -41.4 ps and +8.0 ps in 10 minutes, so the damage
depends on the placement and is not a property of the new steps alone. The 35%
slew margin and the 8 ps hold margin are kept.

The seventh clean-checkout run was started with these changes before the
global route of top run 20 ended (see Sign-off from a clean checkout, seventh
run).
