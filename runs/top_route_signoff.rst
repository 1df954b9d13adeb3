Top level route and sign-off
============================

Run 11 (top level clock alignment) was taken from its global route to GDS with
the committed flow (``make top-final`` at dc2ee5f, detailed route on 14 threads,
the rest on 10), and the routed top went through a full run of the sign-off
command in both modes beside the project's own checks. It is the first routed top
since run 6, and the first with the aligned clock tree, the gate copies, the
wider power mesh and the netlist fixes.

Route
-----

The detailed route ended with no marker after 46 passes and 3 h 59 min. The
first passes repeat the counts of the trial in the earlier record, so the route
is reproducible:

========  =====================  =====================
Pass      Run 9, 14 threads      Run 11, 14 threads
========  =====================  =====================
0         44 min, 13,901         38 min, 13,468
1         78 min, 2,054          54 min, 2,060
2         51 min, 1,204          39 min, 1,260
3         33 min, 49             29 min, 39
4 to 6    (4 to 8) 36 min, 2     63 min, 7
7 to 45   15 min, 2, then 1      15 min, 7 down to 0
========  =====================  =====================

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 35:18:00, elapsed time = 03:58:47, memory = 19668.15 (MB), peak = 25127.77 (MB)
   2026-12-22 04:30 detailed route, 0 markers
   2026-12-22 04:32 final database, extracted setup -74.5 ps, hold -14.2 ps

The markers of the first passes lie where the router has least room. After pass
2, 460 of the 1,260 stood at the centre of the cross (x 175 to 200 um, y 125 to
175 um) and most of the rest along the horizontal arm. From pass 4 on, six of the
seven markers were shorts at ``u_bank2``'s east-edge pins ``evict_data[92]`` and
``evict_data[126]`` (x 151.03 to 151.41 um, y 215.7 and 225.5 um). These pins
face the back of the fill and eviction register files, which stand 2.16 um (two
halos) from the partition's edge and block M1 to M4, so a wire leaving an M4 pin
there must climb to M5 within that gap. Run 9's last marker was a pin of the same
edge (``miss_key[8]`` at y 207.0 um). The router's tail of 40 short passes was
spent on these pins, and so was most of passes 4 and 5. Their CPU time is close
to their elapsed time, so one worker ran alone for most of each pass:

.. code-block:: text

   [INFO DRT-0267] cpu time = 00:44:04, elapsed time = 00:27:27    (pass 4, 39 to 13 markers)
   [INFO DRT-0267] cpu time = 00:13:14, elapsed time = 00:12:51    (pass 5, 13 markers)

In pass 4 the step from 80% to 90% of the workers took 22 of the 27 minutes. A
clear access beside those pins should therefore save most of passes 4 to 6,
about an hour of the four.

Sign-off
--------

``signoff run signoff/hiz_cache.toml -j 10 --record`` on the routed top, both
modes (SS, TT and FF, extracted), took 58 min and ended with

.. code-block:: text

   SIGNOFF FAIL hiz_cache (not signed off): 23 passed; failed: rtl, ir; open: slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

The two failures are pending rows that nothing failed under any more, and the
levels item is open because the partition's own sign-off is open. The checks:

============  ======  ==============================================================
Check         Result  Figure
============  ======  ==============================================================
equiv         PASS    6 of 6, the gate copies included
rtl           FAIL    7 of 8: the RTL matches, and the pending row fails because
                      nothing fails under it (the row is removed); 3 of 23,978
                      compare points rest on 20,000 random cycles
crossings     PASS    8 of 8
gatesim       PASS    24 of 24
mutants       PASS    2 of 2, two control survivors noted
grid          PASS    7 of 7
ir            FAIL    2 of 3: 2.43% on VDD and 2.42% on VSS (2.5% at the top), fed
                      at the 240 bump points of each rail, and the pending row
                      fails because nothing fails under it (the row is removed)
lvs           PASS    7 of 7, the partition and register files traced to their pins
routing       PASS    5 of 5
power         PASS    4 of 4
slack         OPEN    setup -74.5 ps at SS on 422 of 16,352 endpoints (func), hold
                      -9.0 ps at FF on 35 endpoints (func and shift)
electrical    OPEN    slew over 0.32 ns on 112 pins at SS, 35 at TT, 34 at FF
clocks        OPEN    port-register skew 56.9 ps at SS (148 of 1,023 over), 51.3 ps
                      at TT, 48.4 ps at FF, against 45.45 ps; clock slew passes
drc           PASS    3 of 3 on 189 of the die's 945 windows (the command's sample),
                      with 161,921 markers in the 16 rules that stock blocks break
                      too, which it does not judge
============  ======  ==============================================================

Project checks on the same databases:

==========================  ======  ================================================
Check                       Result  Figure
==========================  ======  ================================================
scan shift                  PASS    4 partition chains and 20 top chains
flat timing, func SS        FAIL    setup -82 ps on 913 endpoints, TNS -17.7 ns
flat timing, func FF        FAIL    hold -9 ps on 99 endpoints
flat timing, shift SS, FF   PASS    setup +711 ps, hold +24 ps and +5 ps
clock insertion and skew    PASS    460.6 to 543.4 ps at SS, skew 82.8 ps (run 6:
                                    420.0 to 556.2 ps, 136.2 ps)
four-state reset            PASS
channels                    PASS    12 gaps, none plain and wider than 12 um
SLVT share                  PASS    top 13.5% of 39,245 cells, partition 11.7%
partition pins on tracks    PASS    2,288 of 2,288
starting utilization        PASS    54.3%
latency per bank            PASS    9 cycles in every bank
==========================  ======  ================================================

Against the routed top of run 6:

=============================================  ============  ============
Figure                                         Run 6         Run 11
=============================================  ============  ============
setup at SS, sign-off                          -94.3 ps      -74.5 ps
endpoints missing setup                        367           422
hold at FF, sign-off                           passes        -9.0 ps
flat setup at SS and hold at FF                -94, -7 ps    -82, -9 ps
port-register skew at SS                       74.4 ps       56.9 ps
skew across both levels at SS                  136.2 ps      82.8 ps
IR drop, VDD and VSS                           6.11, 5.46%   2.43, 2.42%
slew misses at SS, worst                       68, 13.32 ns  112, 0.458 ns
RTL check                                      fails         passes
standard cells, area                           n/a           39,245, 6,011 um2
wire, power (sign-off)                         n/a           564 mm, 201.6 mW
=============================================  ============  ============

Diagnosis of the misses
-----------------------

Setup. The worst paths end on clock-gate enables. Gate ``_54792_`` is clocked at
397 ps at SS, 130 ps before the register that launches its enable
(``u_memory.u_tracker.confirm_id[11]``, 526 ps), so its enable logic of about
0.8 ns (13 cells) loses that much of the cycle. In flat timing the worst paths
start at a partition's output register (``u_bank1/rsp_data[16]``) and end on gate
``_54767_`` and on the response crossbar's result queue.

Hold. The worst misses run from the AXI read data registers into the fill
buffer's register file (``wdata_in``, 50 ps of hold time), whose own clock buffer
is about 40 ps later than those registers. Flat timing also lists the AHB request
registers.

Slew. Most misses lie on scan-enable nets, the worst at the scan-enable pins of
gates ``_54799_``, ``_54800_`` and ``_54788_`` (0.458 ns). The gate copies of the
tree stage share their originals' enable and scan-enable nets.

Port-register skew. The AXI registers under gate ``_54752_`` are the latest
(``u_memory.u_axi.address_posted_id[2]`` 57 ps after the mean at SS). At global
route the estimate was 43.6 ps with 1.8 ps to spare, so the extracted clock wires
took the rest.

Next
----

* Move the register files off the partitions' pin edges, so that the pins behind
  them have room to climb, and read the effect on the route's time.
* A top ECO stage on the routed database: hold buffers into the register files,
  scan-enable buffering, and clock-gate enables.
* Clock the gates later, nearer their registers, or move enable logic beside the
  gates.

Not run
-------

``make signoff`` did not run end to end. The partition was not rebuilt, and its
sign-off is that of its third full run.
