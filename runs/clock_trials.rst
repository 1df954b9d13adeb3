Clock and routed repair trials
==============================

These trials ran beside or after the fourth clean-clone run of ``make
signoff`` (Sign-off from a clean checkout), at a lower priority and on four to
eight threads, so their stage times mean little. None is in the flow. Each started from a stage
database of top run 13 or of its partition, with the committed scripts up to
that stage.

Top clock gates moved to their leaves
-------------------------------------

Every setup miss of top run 13 is a clock-gate enable. The tree builder hangs a
tree of two or three levels under each gate, so the gate is clocked 80 to 190 ps
before its registers, and its enable loses that time:

.. code-block:: text

   Startpoint: u_request_crossbar.g_bank[1].read_ptr[0]$_SDFFE_PN0P_
   Endpoint: _54610_ (rising clock gating-check end-point clocked by core_clk)
                           526.57  526.57   clock network delay (propagated)
                           352.14 1261.14   clock network delay (propagated)
                           -57.43 1200.44   library setup time
                                   -32.98   slack (VIOLATED)

An earlier trial cut the gates' register groups before the tree was built and
pushed the registers past the insertion limit (Repairs at global route and on
the routed database, section Top level trials). This trial kept the built tree. Right
after the tree, each gate whose enable had less than 60 ps of slack and whose
tree holds only buffers above its leaves was replaced by a buffer, and every
leaf buffer of its tree by a copy of the gate, with the same enable and scan
enable. The registers kept their clock arrivals (533.5 to 605.6 ps after
balancing, against 533.4 to 605.6 ps in run 13), and the gates came about 70 ps
later. The enables then drove up to 16 gates spread over their registers' area,
and the enable logic lost more than the gates gained:

.. code-block:: text

   Clock gates moved to their leaves: 146, as 434 gates
   Startpoint: upd_valid (input port clocked by core_clk)
   Endpoint: _54800__leaf4 (rising clock gating-check end-point clocked by core_clk)
       16   52.10   23.28   46.02 1340.15 v clock_enable_118482/Y (BUFx12f_ASAP7_75t_L)
                   480.31  158.87 1499.01 v _54800__leaf4/ENA (ICGx4_ASAP7_75t_L)
                                  -219.53   slack (VIOLATED)

After the repair stage the gate ``_54804_`` had its clock 72 ps later than in run
13 and its enable 63 ps later. The repair at global route, bounded to a tenth of
the failing endpoints, could not reach the many new enable misses:

=============================  ===================  ===================
Stage (placement or GR RC)     Run 13               Trial
=============================  ===================  ===================
After the tree                 -150.5 ps            -219.2 ps
After the tree's repair        -77.4 ps, -1,509 ps  -75.0 ps, -18,829 ps
Global route                   -41.3 ps, -260 ps    -67.8 ps, -28,507 ps
Hold at global route           +4.2 ps              +5.0 ps
=============================  ===================  ===================

The first figure is WNS and the second TNS. The trial was stopped at global
route. Gates at the leaves only pay where the enable comes from a register
beside them. The remaining ways to give the enables time are a register stage
in the enable logic, which the frozen RTL does not allow, and a buffered enable
tree placed with the gates.

Partition leaves split along the pin channels
---------------------------------------------

The partition of top run 13 had two misses that come from its clock leaves in
the pin channels between the data SRAMs. Leaf ``clkbuf_leaf_38`` drove 21
registers spread along 90 um of a channel at 68.1 ps of slew at TT, and the
worst VSS drop (0.537% against 0.5%) sat at ``clkbuf_leaf_6`` at the top of the
other channel. Its rail there ends at the halo of ``g_way[1]``, so the cells
between the last M5 strap and the row end are fed by a single M2 to M5 via stack,
which carried 59 uA from five BUFx16f and five BUFx8 clock buffers standing
within 6 um of each other:

.. code-block:: text

   clkbuf_leaf_6_core_clk_regs,VSS,M1,30.5100,85.8600,0.003759
   M2 28.215 85.86 M3 28.38 85.86 5.914e-05

The trial split, before the moves of the balancing step, every leaf net whose
loads stretch over more than 60 um. The half away from the leaf buffer gets a
buffer of the same size on the same input, at its loads' centre. Five nets were
split, four of them the channel leaves. The routed repair of the partition also
took a setup margin of 5 ps.

.. code-block:: text

   clkbuf_leaf_38_core_clk_regs split: 10 of 21 loads over 90.5 um to clkbuf_split_0
   clkbuf_leaf_6_core_clk_regs split: 10 of 21 loads over 85.9 um to clkbuf_split_3
   Leaf nets split: 5

The routed repair then stopped in its setup repair. It stopped the same way with
buffering turned off, after a full global route ahead of the incremental one, and
with the net set dont-touch, so the resizer builds that net's tree from its
global route whatever it is allowed to change:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'u_test_queue.read_pointer\[1\]$_SDFFE_PN0P_/QN' and net '_00343_' at grid
   (26505, 84645): found route to 1 pins, expected 3

To read the drop and the clock slew, the routed database without the repair was
finished and the sign-off command ran its ``ir`` and ``clocks`` checks on it:

============================  ======================  ======================
Item                          Partition of run 13     Trial, without repair
============================  ======================  ======================
VSS drop                      0.537%                  0.370%
VDD drop                      0.413%                  0.39%
Register clock slew at TT     68.1 ps on 4 pins       56.3 ps, none over
Extracted setup at SS         -3.5 ps (repaired)      -31.4 ps (no repair)
============================  ======================  ======================

Both misses are gone, and the pending rows for them would be removed. Setup is
worse. The far half of ``clkbuf_leaf_6`` now hangs on ``clkbuf_split_3``, which
stands at the centre of its 10 registers down the channel and clocks them at
331 ps, 35 ps after the capture register of the worst path
(``u_test_queue.occupied[1]`` to ``issue_key[17]``). The split buffers need to
be balanced against the other leaves, and the routed repair needs a way past
RSZ-0074, before the split goes into the flow.

Setup margin in the partition's routed repair
---------------------------------------------

The partition of run 13 keeps one setup miss after its repair on the routed
database (``flush_set[0]`` to ``u_command.row[1]``, -3.5 ps). The repair stage
was run again on run 13's routed partition with a setup margin of 5 ps, then
finished, and the sign-off command ran its ``slack`` check:

.. code-block:: text

   Routed, extracted: setup -3.1 ps, hold -2.7 ps, setup TNS -10.2 ps, slew misses 0
   Repaired, extracted wires on unchanged nets: setup 5.3 ps, hold 6.3 ps, setup TNS 0.0 ps, slew misses 0
   Cells touched: 15, nets routed again: 48
   fail setup/func/SS: -0.003651 ns (at least 0), flush_set[0]$_SDFFE_PP0P_/QN to u_command.row[1]$_DFF_P_/D;
     3 of 12463 endpoints miss

The repair read +5.3 ps with global-route wires on the nets that it changed, and
the extracted layout read -3.7 ps on three endpoints. Those nets come out about
9 ps slower once detailed-routed, so a margin alone does not close the path. A
second extraction and repair after the first route is the next step, and the
margin is not in the flow.
