Partition grid, clock leaves and repair passes
==============================================

The partition of top run 13 missed three sign-off checks: static drop on VSS
(0.537% against 0.5%), clock slew at TT (68.1 ps against 60 ps on the registers
of one leaf) and setup (-3.5 ps after the repair on the routed database). The
top missed slew on 84 data pins. This run changed four steps, built the partition
again from its power grid to its final database (bank run 8), and tried each top
change on stage databases of top run 13 on three to four threads.

Partition power grid
--------------------

The drop was found at a clock buffer at the top of the pin channel between
``g_way[0]`` and ``g_way[1]``. With M5 straps every 5.4 um, the last strap inside
the channel stood at x = 28.3 um and the row ended at the halo of ``g_way[1]``
(32.2 um), so the cells between them hung on a single M2 to M5 via stack. The M5
straps now stand every 2.7 um, so that every channel row has a strap within
1.3 um of its end. Global route of bank run 8 had no overflow, with M5 at 15.4% of
its capacity (13.5% in run 13).

Clock leaves
------------

Five leaf buffers of the partition, each a BUFx8 with about 22 registers along a
pin channel, gave their registers 70 to 74 ps of clock slew in the tree stage's
estimate at SS. Once routed, the worst of them read 88 ps at SS and 68 ps at TT.
The balancing step now upsizes every leaf buffer over 60 ps in that estimate to
BUFx12f before it balances the leaves:

.. code-block:: text

   Leaf buffers moved to their loads: 48
   Leaf buffers upsized to BUFx12f_ASAP7_75t_L: 5
   Balanced with 351 buffers: registers 313.1 to 349.7 ps
   After the tree: setup -51.0 ps, hold -49.9 ps

Repair passes on the routed partition
-------------------------------------

The detailed route of bank run 8 read -21.8 ps after extraction, worse than the
-3.1 ps of run 13. The worst path starts at the address register of
``g_way[0]`` and crosses the long net ``net2215`` (55.7 fF, about 120 ps of wire
delay) to ``access_line_valid[1]``. The repair on the routed database then
estimated +0.5 ps, but the next extraction read -16.4 ps. A session that read the
extracted wires again after each repair showed that the repair's own estimate of
the nets that it changes is far too optimistic, while each round still gains a
few picoseconds on the extracted wires:

.. code-block:: text

   FIG start: setup -21.8 hold 6.9 tns -81.0
   FIG repair 1: setup 0.5 hold 6.9 tns 0.0
   FIG reread 1: setup -20.1 hold 6.9 tns -44.2
   FIG repair 2: setup 0.5 hold 6.9 tns 0.0
   FIG reread 2: setup -14.5 hold 6.9 tns -25.7

A 20 ps setup margin in that loop stopped the resizer on RSZ-0074 (no tree from
the global routes for ``net2171``), as in the earlier leaf-splitting trial
(Clock and routed repair trials). The repair therefore runs twice, each pass on
wires extracted in a session of its own. Threshold swaps in place now keep their
wires, since the kit's flavours differ only in their implant layers, and a pin
swap counts as a touched cell, so that its nets are routed again:

.. code-block:: text

   Routed, extracted: setup -21.8 ps, hold 6.9 ps, setup TNS -81.0 ps, slew misses 0
   cells touched 2, threshold swaps in place 8, nets routed again 8
   Routed, extracted: setup -16.4 ps, hold 7.5 ps, setup TNS -26.4 ps, slew misses 0
   cells touched 2, threshold swaps in place 17, nets routed again 9
   final database, extracted setup 0.7 ps, hold 7.1 ps

Slew repair at the top's global route
-------------------------------------

The setup and hold repairs at the top's global route leave pins over the slew
limit: 39 in the stage report of run 13. A fresh global route of its database
read 71, and the sign-off of the routed top read the slew of its 84 misses a
median 1.21 times, and up to twice, that estimate.
A second ``repair_design`` with 20% slew and capacitance margin now follows the
hold repair. On run 13's tree it found 178 pins under the margin, resized 79 cells
and added 52 buffers:

==============================  ===============  ===============
Global route of run 13's tree   Run 13           With the repair
==============================  ===============  ===============
setup at SS                     -41.3 ps         -41.2 ps
setup TNS                       -259.8 ps        -258.3 ps
hold                            +4.2 ps          +4.2 ps
slew misses                     39               0
==============================  ===============  ===============

Balancing buffers at the top's loads (not adopted)
--------------------------------------------------

The top's worst clock slew at TT (99.9 ps at ``u_test0.rsp_valid``) comes from a
balancing buffer placed beside its driver, 30 to 95 um from its four loads. With
the buffers at the loads' centre as in the partition, and BUFx8 in place of
BUFx4, the tree stage's estimate at SS fell from 162.4 to 45.3 ps at that pin,
and from 26 to 4 clock pins over 60 ps. But the first estimate at global route
read -2,066.5 ps, on a net of four partition pins that the estimate gave 7.4 pF
and 7.4 ns of slew at ``u_bank0/upd_data[140]``:

.. code-block:: text

   4  165.6  171.5  111.6  826.7 ^ place5793/Y (BUFx3_ASAP7_75t_L)
            7372.3 2463.5 3290.2 ^ u_bank0/upd_data[140] (hiz_bank)
                              -2066.5   slack (VIOLATED)

The driver and the pins stood where they stand in run 13, whose first estimate
read -68.0 ps. After the repairs the global route read -217.0 ps, with a
long-wire buffer of 309.5 ps on an enable path, so the change was not adopted and
the cause of the estimate was not found.

Results
-------

=========================================  ===============  ===============
Partition, own extracted figures            Run 13           Bank run 8
=========================================  ===============  ===============
setup at SS after detailed route            -3.1 ps          -21.8 ps
setup at SS, final                          -3.5 ps          +0.7 ps
hold, final                                 +3.2 ps          +7.1 ps
detailed route markers                      0                0
standard-cell area                          4,874 um2        4,884 um2
=========================================  ===============  ===============

The sign-off figures of bank run 8 and of the top built on it are in
"Sign-off from a clean checkout", fifth run.
