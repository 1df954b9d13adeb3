Repeatable partition build
==========================

The sixth and seventh clean-checkout runs built the partition from the same
commit's inputs and gave different databases. The sixth signed off, and the
seventh failed on clock slew and slew. Both clock tree databases were identical,
and the difference began in the timing repair after the tree:

.. code-block:: text

   sixth run     [INFO DPL-0020] Mirrored 12980 instances
   seventh run   [INFO DPL-0020] Mirrored 12981 instances

Cell mirroring
--------------

The tree-repair stage was run seven times on the seventh run's clock tree
database, with 12 threads. The database before mirroring was the same every
time, but ``optimize_mirroring`` mirrored 12,980 cells in three runs and 12,981
in four. Pinning the thread count to 1 just before it, or turning off address
randomization, did not change that. Run first in a fresh session on the same
database, it mirrored 12,981 cells in four of four runs, both with one thread and
with 12, and after the partition's libraries and constraints were read as well.
Its result therefore depends on the state that the threaded repair leaves
behind.

Mirroring now runs at the start of the stage after each repair, before anything
is timed: the partition's tree stage and global route, and the top's tree stage
and global route. Two partition builds from the same placed database, run at the
same time (bank run 10 and a second copy), gave identical databases after
placement, the tree, its repair and global route.

Repair on the routed partition
------------------------------

Bank run 10 then stopped in the first pass of the repair on the routed database.
That pass made 10 threshold swaps, 3 pin swaps and a hold buffer, and its route
ended on a pin of a cell that it had not touched:

.. code-block:: text

   Repair: cells touched 5, threshold swaps in place 10, nets routed again 16
   [ERROR DRT-1231] Pin req_data_in\[36\]$_DFF_P_/SE does not have access point

Three more trials on the same database did not get past it. Taking the wires of
the named cell off as well and routing again stopped on another scan-enable pin
in each attempt, ``u_update_queue.occupied[0]`` and then ``compare_data[180]``.
Routing the nets of the untouched cells within 1 um of the touched ones again,
and running ``pin_access`` before the route, both stopped on the first pin
again. The route runs through the whole partition (1,200 markers after its first
iteration), so any pin can be reached.

The repair now swaps threshold flavours first, which keeps every footprint and
wire, and routes again only when another move or a hold buffer was needed. Hold
is repaired there only where it fails. On bank run 10 the swaps alone were
enough:

.. code-block:: text

   Routed, extracted: setup -12.8 ps, hold 1.1 ps, setup TNS -166.3 ps, slew misses 0
   [INFO RSZ-0051] Resized 9 instances: 0 up, 0 up match, 0 down, 9 VT
   Repair: cells touched 0, threshold swaps in place 9, nets routed again 0
   Repair: no net changed, the route is kept

The retry on DRT-1231 stays for passes that must route, although it did not
help here. Flat timing had read hold inside a partition 4 to 6 ps worse than the
partition alone, which the earlier 6 ps margin of this repair covered. That
margin now rests on the tree and global route stages alone.

Top clock leaves and the root delay
-----------------------------------

Top run 21 (the seventh run) had 104.1 ps of clock slew at TT at
``u_test0.rsp_valid``. The balancing step delays only the early registers of a
leaf, and it had placed that register's delay buffer beside the leaf's driver,
125 um away. Such a buffer now goes to the centre of the registers that it
drives. Six fill-sender registers read 70 ps, on a leaf whose buffer stood 64 um
from them, and at the top too a leaf buffer more than 25 um from its registers is
now moved to them. The move does not touch a buffer that feeds the alignment
step's delay buffers, since that is a branch.

The seventh run's flat skew was 102.6 ps because the tree stage added no delay
buffer at the root: its estimate put the latest top register at 589.9 ps, within
40 ps of the 595 ps limit. Flat timing measured the top's registers at 443.0 to
533.9 ps. A probe of one register's clock path gave the reason. The trunk to the
register branch read 245.4 ps in the tree stage's estimate against 206.9 ps
extracted, because the estimate reads the clock pin's wire and both trunk buffers
slow. The guard now takes 38 ps off the estimate. On run 21's placement (top run
22, tree stage only) one delay buffer then moved the top's mean 33 ps and
overshot the partitions' by 18 ps, so a buffer is now added only while it brings
the two means nearer, which it does not on this placement:

.. code-block:: text

   Mean clock arrival: top registers 551.1 ps (latest 589.9 ps), partition registers 566.4 ps
   Delay buffer 1: top registers 584.4 ps, latest 623.2 ps

A 10 ps balancing window instead of 15 ps was also tried there. It took 101
delay buffers against 16 and raised the earliest register in the estimate only
from 531.4 to 534.9 ps, so the window stays at 15 ps. The flat skew is therefore
still expected near its limit, since the west test port's registers arrive about
14 ps before the partitions' earliest once routed.

Clock slew of a leaf with an SRAM
---------------------------------

The partition of the eighth clean-checkout run (the same netlist as bank run 10)
read 72.5 ps of clock slew at TT on 6 of 5,895 register clock pins (worst
``u_line_state.valid_bits[100]``). Their leaf carries the clock pin of
``g_way[3].u_data_sram`` (25 fF) and 20 registers, 41 fF in all, driven by a
delay buffer of the balancing step that was already upsized to BUFx12f. The
tree stage's own estimate read 59.3 ps there, over its 50 ps bar, but BUFx12f
was the largest size that the step used.

Bank run 11 let the step go on to BUFx16f and BUFx24 while a leaf stays over the
bar (31 leaf buffers and 15 delay buffers resized in all). Its detailed route
then read -31.9 ps and one slew miss, so its routed repair had to move cells,
and its route stopped on DRT-1231 again (``u_line_state.valid_bits[900]``, scan
enable). The change was not kept, and the clock slew stays open.

The figures of the runs in this record:

==========================================  ==================  ==================
Figure                                      Before              After
==========================================  ==================  ==================
mirrored cells after the tree repair        12,980 or 12,981    one result
partition repeat builds to global route     differed            identical
routed repair pass 1, bank run 10           DRT-1231            +1.3 ps, no route
top leaves moved to their registers         0                   2
top delay buffers, top run 22 placement     0                   0
==========================================  ==================  ==================

Not checked here: the routed result of either top change, which the eighth
clean-checkout run gives (Sign-off from a clean checkout).
