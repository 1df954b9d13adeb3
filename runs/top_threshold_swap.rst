Top threshold swap and the accept buffer
========================================

The twelfth run of make signoff routed the top with no marker and left it at
-60.4 ps of setup at SS and -8.7 ps of hold at FF in the finish stage's
extracted timing (sign-off: -60.4 ps and -7.7 ps). Setup failed on two kinds of
path.

* Internal paths such as ``u_memory.u_tracker.search_quad[14]`` to
  ``u_memory.u_evict_buffer.match[23]``, whose data cells were mostly LVT and RVT.
  The tracker's compare fans out through four placement buffers (BUFx2 to BUFx5,
  up to 19 loads each) that took 403 ps of the 880 ps data path.
* The update port's ``upd_valid`` into the enables of clock gates ``_55243_``
  and ``_55242_``, which gate the update accept buffer's entries. The gate is
  clocked 371.8 ps after the edge, against 546 ps for the registers that the
  port budget follows, and its enable came over a 40.5 fF wire with a 201 ps
  edge (66.9 ps of wire delay), which raised the gate's setup time to 67.4 ps.

Routing the top again after a repair had run as long as a whole detailed route
("Top clock pins and the error lookup", trial 2), so the fix on the routed top
must keep every wire.

Changes
-------

* A stage between detailed route and finish swaps threshold flavours on the
  extracted routed top (section Flow of the specification). A cell's flavours
  share outline and pins, so no wire changes.
* The accept buffer loads each free entry every cycle, so that the port's valid
  only moves the count and reaches no register enable. An entry beyond the count
  holds no data, and every reader of an entry checks its valid. The bench passes
  (16 of 16 items).

Trials of the swap
------------------

All trials ran on the twelfth run's routed top, on 4 threads. Figures are the
stage's own, at SS for setup and FF for hold.

===========================================  ==========  ==========  ==============
Trial                                        Setup (ps)  Hold (ps)   Cells swapped
===========================================  ==========  ==========  ==============
routed, extracted                            -60.4       -8.7        none
1: every cell on each failing path, clock    -33.9       -6.6        195 faster
network included, setup rounds only
2: clock network left alone, setup rounds,   -39.5       -4.9        133 faster,
then hold rounds                                                     112 slower
5: rounds of both, 25 ps setup reserve for   -39.5       -3.3        151 faster,
a hold swap, no cell swapped back                                    164 slower
7: path read from its start, clock gate of   -38.4       -3.3        193 faster,
a failing enable swapped too                                         171 slower
9: registers found by their pins             -38.4       +3.1        209 faster,
                                                                     173 slower
===========================================  ==========  ==========  ==============

Trial 1 swapped clock tree buffers on the launch paths as well, which moved the
clock arrival at every register behind them. Trials 3 and 4 read -1194.9 ps of
setup after the second round while every reported path read -39.5 ps: the
tool's worst-slack figure kept a stale value after ``replace_cell``. A fresh
session on the written database read -39.5 ps. The stage now takes its figures
from the paths. Trial 3 also swapped to the fast library's cell, so the stage
takes the slow corner's.

The tool lists a path's pins from the endpoint back to the clock source. Up to
trial 5 the hold rounds therefore took the capturing register as a candidate and
left the launching one out, and the clock gate of a failing enable was never
reached. Trial 7 reads each path from its start and also swaps the gate, whose
setup time is shorter in a faster flavour. Its figures are from a new session on
the written database. Inside the stage it read -34.4 ps. Trial 8 read the
wires again after every round and gave the same figures, so the difference is
not in the parasitics.

Up to trial 8 no register was swapped at all. The tool names a register
``u_memory.u_tracker.quad[167]$_DFFE_PP_`` while the database holds it with
escaped brackets, so the stage did not find it by name. Trial 9 takes each
instance from its pin. The launching register of the worst hold path then went
to RVT (its output had 151.8 ps of setup slack), and every hold endpoint passed
with +3.1 ps at worst. Setup is unchanged, because the two failing gates' paths
hold no register but the gate's own.

After trial 5 the nine failing setup endpoints were all clock gate enables:

=========================  ==========  ===============================================
Gate                       Slack (ps)  Enable
=========================  ==========  ===============================================
``_55243_``                -39.5       update accept buffer, from ``upd_valid``
``_55123_``                -18.1       eviction buffer ``stage_quad``
``_55109_`` and 5 others   -4.0 to     eviction buffer ``id_slot``
                           -0.8
``_55242_``                -0.3        update accept buffer, from ``upd_valid``
=========================  ==========  ===============================================

After trial 7 two remain, ``_55243_`` at -38.4 ps and ``_55123_`` at -7.7 ps, both
gates now SLVT.

Trial 7 left 16 hold endpoints failing, which trial 9 then mended. Of them, 15
were register file write data inputs of the fill buffer (``wdata_in``). The
worst, ``wdata_in[52]`` at -3.3 ps, runs from an LVT register through three cells
that were all RVT, against the register file's hold time of 50 ps. The other was
``u_memory.u_fill_sender.read_quad[7]`` from the tracker (-3.0 ps, -4.9 ps before
the hold rounds). In the twelfth run's sign-off only four endpoints failed hold,
all on the path into ``read_quad[7]``.

The accept buffer change was not in any of these trials, since it needs a new
synthesis of the top.

Eviction buffer select
----------------------

The gate ``_55123_`` that is left after trial 7 gates the eviction buffer's
``stage_quad`` and ``stage_slot`` registers. Its enable is the buffer's select,
and the path came from ``u_memory.u_evict_buffer.write_error_valid``, the error
register, through the multiplexer that chooses between the error slot and the
issue pointer for the shared lookup, then the lookup itself, the ID's busy bit
and the select: 17 cells, with an AO32x1 and a NAND3x1 each taking 107 ps at
fanouts of 15 and 5.

The select now takes its four-bit ID from a lookup of its own on the issue
pointer. The select is low while an error is pending, so whenever the ID is used
the two lookups agree, and the behaviour is unchanged. The first form took a
four-bit part-select of each slot's address inside the loop, which Icarus
rejects, so the four-state simulation failed. The lookup now selects the whole
address and the ID is its low bits. The bench, the mutant check and the
four-state simulation pass.

Trial 10 ran the top from synthesis with both RTL changes, on 4 threads beside
the thirteenth run's detailed route. After the tree's repair it read -12.4 ps of
setup and +10.0 ps of hold at SS, against -90.7 ps and +10.0 ps at that stage in
the twelfth run. At global route it read -35.5 ps of setup and +8.1 ps of hold,
against -36.8 ps and +8.0 ps in the thirteenth run. The update port and the
eviction buffer's error register are gone from the failing paths, and other
clock gate enables took their place:

================================================================  ==========
Path at global route, trial 10                                    Slack (ps)
================================================================  ==========
``u_request_crossbar.g_bank[0].read_ptr[0]`` to gate              -35.5
``_54955_`` (three more gates -29.6 to -27.9)
``u_bank1`` to ``u_response_crossbar.g_port[1].queue[182]``       -25.2
``u_memory.u_evict_buffer.issue_pointer[1]`` to gate              -23.0
``_54839_``, through the new issue lookup
================================================================  ==========

A gate is clocked about 170 ps before the registers behind it, so every enable
that comes from logic more than a few cells deep is at risk. Trial 10 was not
routed.

Clock gate delays at global route
---------------------------------

The tree stage delays the clock of a gate whose enable misses setup, on
placement estimates. In trial 10 it found none, and at global route the gate
enables missed by up to 35.5 ps. The same rounds now run again after the setup
repair at global route, on its wires, with the rounds' procedure shared by both
stages. Trial 11 ran the global route stage so changed on trial 10's tree
database, on 8 threads.

==============================  ==============  ==============
At global route                 Trial 10        Trial 11
==============================  ==============  ==============
gates delayed                   none            23, then 1
setup                           -35.5 ps        -24.7 ps
hold                            +8.1 ps         +8.1 ps
==============================  ==============  ==============

The worst path of trial 11 runs from ``u_bank1`` to
``u_response_crossbar.g_port[1].queue[182]`` (-24.7 ps). The worst gate left is
``_54775_`` (-20.5 ps), and ``u_memory.u_evict_buffer.tail[2]`` to
``u_memory.u_tracker.evict_index[68]`` reads -18.8 ps. Trial 11 was not routed.
The tree stage, now calling the shared procedure, was run again on trial 10's
tree database and gave the same figures as before (-12.4 ps of setup, +10.0 ps
of hold, no gate delayed).
