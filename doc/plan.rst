Periclase-HIZ specification
===========================

Periclase-HIZ is the hierarchical-Z summary cache of one raster engine. The
rasterizer sends it quad tests on two west ports, and it answers each tested tile
with cull, accept or ambiguous. The late depth unit returns the depth bounds of
finished primitives on the east port, and the cache merges them into its lines.
The summary buffer in memory is kept current over a 128-bit AXI4 manager port on
the north edge, and the configuration registers are reached over AHB-Lite on the
south edge. The GPU has eight of these caches.

The design has two levels. The top, ``hiz_cache``, holds the crossbars, the miss
tracking, the memory and configuration interfaces and four register files. The
bank partition, ``hiz_bank``, is hardened once and placed four times
(``u_bank0`` to ``u_bank3``), each copy with one tag SRAM and four data SRAMs. The
plan counted 16,000 cells for the top and 22,000 for each partition. The
committed RTL and flow synthesize to 32,095 cells for the top and 27,270 for the
partition.

The ports, field layouts, registers, ordering rules and reset outcomes that you
can see from outside are given in "Periclase-HIZ interface". This document says
how the design meets it and how it is built.

Units
-----

========  ======================  ===================================================
Level     Unit                    Function
========  ======================  ===================================================
top       test front end (two)    west port registers, valid/ready, result queue
                                  and result register
top       request crossbar        bank hash, per-bank queues and arbitration between
                                  the two test ports, the update stream and fills
top       response crossbar       returns each bank's results to the port that
                                  issued the test, by the port bit
top       update front end        east port register and routing of updates to banks
top       miss tracker            16 entries, one for each line in flight, later
                                  misses to that line merged into its entry
top       fill buffer             64 lines of AXI read data waiting for a bank
top       eviction buffer         64 dirty lines waiting for their write response,
                                  addresses in flops, searched newest first
top       AXI4 manager            single-beat reads and writes, error recording
top       configuration           AHB-Lite subordinate on ``fabric_clk``, handshake
                                  into ``core_clk``, registers and counters
top       clock, reset and test   reset synchronizers, scan and clock-gate control
bank      port registers          one register at each partition port, in and out
bank      input queues            test, update and fill queues, freed by credits
bank      scheduler               one operation a cycle into the SRAMs
bank      lookup pipeline         tag compare, way select with merge-buffer
                                  forwarding, depth compare
bank      merge buffer            ``MERGE_DEPTH`` entries, one-cycle search and merge,
                                  write-back in a free slot
bank      victim selection        rotating choice that skips ways with a merge or a
                                  fill pending
bank      fill and eviction       fill lock on the set against updates, tag word
                                  read-modify-write, victim out on ``evict_``,
                                  confirmation to the top
========  ======================  ===================================================

``MERGE_DEPTH`` is set in the RTL package, and any value from 4 to 16 is
accepted. It is never overridden at an instance, because the hardened partition
must match the top's RTL. It is the parameter that changes the partition's size
the most. The first synthesis of the partition gave 28,210 cells at 4, 31,926 at 8
and 38,516 at 16 ("Merge buffer depth from the first partition synthesis" in the
run records). It is set to 5, the smallest value at which the sustained workload
keeps its rates at 2% of misses (section Throughput). To keep the partition inside
its frozen outline at five entries, the bank's update queue holds three updates
and its fill queue one fill. The partition then synthesizes to 27,942 cells and
3,814 um\ :sup:`2`, against 27,270 cells and 3,817 um\ :sup:`2` with four entries
and queues of four updates and two fills. Six entries with the same queues
synthesize to 4,080 um\ :sup:`2`, which would put the starting utilization near 57%.

Memories
--------

=================  ===================  ========  =====================================
Instance           Macro                Count     Contents
=================  ===================  ========  =====================================
tag array          fakeram_256x64       1 a bank  256 sets of four 16-bit way entries
                                                  (tag 10 bits, 6 spare)
data array         fakeram_256x128      4 a bank  one way each, one line a word
fill buffer        fakeregfile_64x64    2         low and high halves of 64 lines
eviction buffer    fakeregfile_64x64    2         low and high halves of 64 lines
=================  ===================  ========  =====================================

Each macro sits behind a wrapper module. The SRAMs give read data one cycle after
the address, 218 ps after the clock in the kit's typical view. They have only that
view, so the timing figures that rest on them are estimates and carry a 10%
derate, which puts the data about 240 ps after the clock at the slow corner. The
kit's model of the register file has the wrong ports, so the project writes its
own model.

The valid and dirty bits of the ways are kept in flops (256 sets by four ways by
two bits) and not in the tag SRAM. The SRAM has no write mask and one word holds
all four ways, so a tag word is written only by a fill, as a read-modify-write
with its set locked.

Operation
---------

Data formats
~~~~~~~~~~~~

A quad is a 2x2 group of 8x8-pixel tiles, and a cache line holds the 32-bit
summaries of its four tiles. Each summary has a 15-bit minimum and maximum depth,
rounded outward, and a 2-bit state. The 20-bit quad address is split into a bank
number, an 8-bit set and a 10-bit tag, and the four quads of any aligned 2x2 block
of quads fall in four different banks. Bit layouts and the hash are in
"Periclase-HIZ interface", section Data formats.

Tile states
~~~~~~~~~~~

A tile in the valid state has bounds that enclose all depths stored in its 64
pixels. A tile in the unknown state has no trusted bounds. A test of an unknown
tile answers ambiguous, and the first update that covers it gives it the
update's bounds and makes it valid. The cache writes only these two states and
does not change the state of a tile that no update touches, so the summary buffer
can mark tiles unknown for the cache to fill in over time.

Verdicts
~~~~~~~~

A tile is culled only when all fragments of the primitive fail the depth test
against any depth that the tile can hold, and it is accepted only when all of
them pass against any such depth. Otherwise it is ambiguous. The stored
bounds are widened to 16 bits with a low bit of 0 for the minimum and 1 for the
maximum, and at equal values the verdict follows the depth function's
treatment of equality. For example, under less a primitive whose least depth
equals the tile's upper bound is culled, while under less-equal it is not. The
conditions for all four depth functions are in "Periclase-HIZ interface",
section Verdict rules, and they are the rule that the bench checks.

A tile whose mask bit is clear answers not tested whether or not its line is
cached. A tested tile of a quad that is not cached answers ambiguous.

Updates
~~~~~~~

An update merges bounds into the tested tiles of one quad by minimum under a less
or less-equal depth function and by maximum under greater or greater-equal. The
merge is commutative, so updates may be applied in any order. The merge rule is
in "Periclase-HIZ interface", section Merge rule.

An update that finds its line reads it through the SRAMs, or takes it from the
merge buffer, merges it in a merge-buffer entry and writes it back in a later free
slot, which marks the way dirty. The entry is allocated at the same edge as the
tag compare, so an update one cycle behind it to the same line finds it through an
address-equal bypass. The entry stays searchable until no read issued before its
write can still return, and the forwarding stage prefers it over SRAM data.

An update whose line is not cached is not dropped. It takes a merge-buffer entry
that waits for the fill and holds only its bounds and mask. Its key goes to the
miss queue ahead of test misses, and it waits for room there. Later updates to the
same line merge into the waiting entry. When the fill is written, the fill's line
and the waiting bounds are merged and installed dirty, and the entry is freed.

A test sees all updates to its quad that were accepted at an earlier edge. The top
holds a test while an earlier update to the same quad is still waiting at the top
for that bank, and the bank issues a waiting update ahead of any waiting test.

Misses, fills and evictions
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A test that misses answers ambiguous at once. The bank sends the line's key to its
miss queue if there is room, and otherwise drops the request, because a later test
will ask again. The top's miss tracker merges a miss to a line already in flight
into that line's entry. For a new entry it searches the eviction buffer, newest
first, and a line found there is filled from the buffer. Otherwise it issues an
AXI read whose ID is the entry number. Read data waits in the fill buffer until
the bank takes it.

A fill locks its set against updates. It waits while any update, write-back or
fill of that set is between issue and forwarding, and from the moment it waits no
new update to that set issues until the fill is written. Tests are not held,
because they change nothing, and a test to the fill's set issues as usual. A test
that read the set before the fill's write misses on the filled line, so the bank
drops a test miss for a line whose fill it confirmed in the same cycle or in the
three cycles after it. The fill reads the tag word and the victim in one slot and writes
both in a later one. Victim selection takes an invalid way first, and otherwise
the next way in a rotating order that has no merge or fill pending. If no way
qualifies the fill waits. A dirty victim is sent on ``evict_`` before the fill is
written, so a later miss to the evicted line always finds it in the eviction
buffer. A fill of a line that is already present is dropped and the line keeps its
bounds.

When a fill is written or dropped, the bank deletes its queued misses for that
line and then confirms the fill to the top on ``fill_done``, which has a separate
path and does not wait behind misses. The top frees the tracker entry and deletes
any miss for that line from that bank that still waits ahead of the tracker. A
miss from before the fill therefore cannot start a second read.

An eviction-buffer entry is freed only by its write response. All writes of a
line use the AWID taken from its quad address, and only one write for each AWID
is outstanding. Two writes of one line therefore complete in order, and a line is
not read from memory while its write is still outstanding.

Rules from the protocol models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The protocol models in "Periclase-HIZ protocol models" found cases that the rules
above leave open. The design follows these added rules, and each case is a
directed test in the ``models`` run.

* An eviction still in the top's eviction queue is newer than every eviction-buffer
  entry. A bank's misses wait while its eviction queue holds anything, so an
  eviction is in the searchable buffer before any later miss from that bank is
  looked up (``evict_queue_miss_race``).
* The eviction buffer issues the writes of one AWID in the order in which it took
  them, so an older copy of a line never lands after a newer one
  (``evict_same_line_write_order``).
* An update that merges into a merge-buffer entry after the entry's write-back has
  issued makes the entry pending again. It is written back once more and is freed
  only after the search window of that second write (``update_during_writeback``).
* A test does not issue ahead of an update to the same line that the bank received
  at an earlier edge, even while that update waits for a merge-buffer entry or for
  a fill lock (``test_behind_stalled_update``).
* A fill write that has issued but has not yet set its way's state flops counts as
  a pending fill for victim selection. The bank handles one fill at a time
  (``fill_back_to_back_one_set``).
* The fill lock holds back only updates. Write-backs may issue while a fill
  waits, and they take priority then, because a fill whose every way has a
  pending merge can otherwise never choose a victim.
* An update issues only if a merge-buffer entry will be free at its search edge.
* At the fill write the waiting entry's bounds are merged into the written line,
  the line is installed dirty, and the entry counts as written back at that edge.
* When the top takes ``fill_done`` it deletes that bank's misses for the line
  everywhere between the bank port and the tracker before it frees the entry.

Configuration and commands
~~~~~~~~~~~~~~~~~~~~~~~~~~

The registers hold the depth function, the summary buffer's base address, the
commands, the error status and the counters. They are listed in "Periclase-HIZ
interface", section Registers.

Writes of the depth function, the base address and the commands take effect at a
quiet point. The top stops taking tests and updates, lets all accepted tests
return and all accepted updates merge, and waits until the banks report idle and
all fills and memory writes have finished. It then applies the write and, for a
command, pulses ``cfg_cmd_valid`` to the banks. Flush sends each dirty line on
``evict_`` and leaves it cached and clean, and invalidate clears the valid and
dirty flops. ``STATUS.BUSY`` stays set until traffic is taken again, so you poll
it for the end of a command.

The cached bounds enclose the stored depths whatever the depth function, so a
change of function leaves the lines cached. Updates accepted before the change
merge under the old function and later ones under the new one. You should change
the function only when the depth buffer changes direction. A change of base
address also leaves the lines in place, and their later write-backs go to the new
buffer. Flush and then invalidate before you move the buffer.

Resets
~~~~~~

``core_rst_n`` and ``fabric_rst_n`` act alone and can be asserted at any time.
Each is asserted asynchronously and released through a synchronizer in its own
clock domain. Behind the synchronizers the flops take a
synchronous reset, because ASAP7's scan flops have no asynchronous reset, and the
synchronizer holds the reset for at least two cycles. Only control state is reset.
SRAMs, queue data and merge-buffer data are not.

A core reset alone clears the line state flops, so all lines are invalid and no
SRAM content is trusted. Everything in flight is dropped, including the results
of accepted tests, and the cached updates are lost with it, which leaves the
summary buffer stale. No port accepts a transfer while the logic behind it is in
reset. The AXI valids, ``axi_rready`` and ``axi_bready`` are low, and the
interconnect port must be reset with ``core_rst_n``. The configuration handshake
answers each AHB transfer with ERROR, and after the reset the core side takes a
new request only after it has seen the request low, so no transfer is executed
twice.

A fabric reset alone returns the AHB port to idle and abandons a transfer in
progress. The core domain keeps its registers and its traffic. The outcome at
each port is given in "Periclase-HIZ interface", section Resets.

Errors
~~~~~~

An AXI read that returns an error installs its line with all tiles unknown, so
tests of it answer ambiguous and waiting updates still merge. A write that returns
an error is not repeated, and that line's summary in memory is stale until it is
written again. Both set a sticky status bit, record the address and count. A
response with an ID that has nothing outstanding is ignored and counted. An AHB
transfer of the wrong size, to an address without a register, or during a core
reset gets the two-cycle ERROR response. The registers involved are in
"Periclase-HIZ interface", section AXI4 manager.

Pipeline and latency
--------------------

A test is accepted at edge 0 and its result is launched at edge 9 for each bank,
without contention. The bank's part of the path runs from its input register to
its output register in exactly five edges.

====  =====================================================  ==========================
Edge  Stage                                                  Place
====  =====================================================  ==========================
0     accept register                                        top, west end of the
                                                             horizontal arm
1     bank select and arbitration, crossbar request          top, centre
      register
2     partition input register                               bank, inner edge
3     issue register, drives SRAM address and enables        bank
4     SRAMs sample the address                               bank, SRAM row
5     tag compare and merge-buffer search registered,        bank, beside the SRAM pins
      four ways' data registered
6     way select and merge-buffer forwarding                 bank, beside the SRAM pins
7     depth compare, partition output register               bank, inner edge
8     response crossbar and result queue                     top, centre
9     result register, result launched                       top, west end
====  =====================================================  ==========================

Way select with forwarding and the depth compare take a stage each, because
together they come to about 0.90 ns, nearly the whole period, at the slow corner
in RVT (estimate). This leaves two cycles of the latency limit in reserve for wire
stations, and a station added to one bank's path must be added to the others too,
so that the latency stays equal. An update takes the same stages from the east
port register. The merge loop and the compare stages may use LVT and SLVT cells
within the SLVT cap.

Throughput
----------

The sustained load is the one that the bench figures in section Verification
require, spread evenly over the banks. A bank then sees half a test and an eighth
of an update a cycle, and its scheduler can start one operation a cycle. A test
costs one SRAM slot, an update two (its read and its write-back), and a fill two
(its read and its write). The victim is read in the fill's read slot, so an
eviction costs nothing more. Each miss is counted as one fill, which overstates
the load, because misses to one line share a fill and a test miss that finds the
miss queue full makes none.

With a test miss rate of m\ :sub:`t` and an update miss rate of m\ :sub:`u`, the
load on a bank is::

   0.5 (1 + 2 m_t) + 0.125 (2 + 2 m_u) = 0.75 + m_t + 0.25 m_u  <  1

so the scheduler keeps up while m\ :sub:`t` + m\ :sub:`u` / 4 < 0.25. Without
update misses this allows a test miss rate up to 25%. With equal rates it allows
20%. The sustained workload states both rates, and they must stay inside this
bound.

The memory side sets a second bound. A tracker entry is held from the miss to the
fill's confirmation, W cycles, so the 16 entries sustain 16 / W fills a cycle for
the whole cache, against 2 m\ :sub:`t` + 0.5 m\ :sub:`u` fills asked for. W is
the memory latency and about 25 cycles of tracking, fill and confirmation, so at a
100-cycle memory W is about 125 cycles, and equal rates are allowed up to about
5%. Above it, tests keep their rate because their misses are dropped, but update
misses wait for the tracker and the update rate falls. A waiting update entry is
held for the same W cycles, so a bank holds about 0.125 m\ :sub:`u` W waiting
entries on average, which is 0.6 of its 5 entries at W = 125 and m\ :sub:`u` =
4%.

The waiting entries come in bursts. While they leave no merge-buffer entry free,
the update at the head of the bank's update queue cannot issue, and a test of a
quad with a queued update waits behind it at the head of the test queue, so the
bank's test queue and then the test ports stop. The workload run of section
Verification measures this on every way of 16 sets of each bank, with a memory
that answers after exactly 100 cycles and equal miss rates for tests and updates.
Over six values of ``+seed``, each with one window at 0% and four windows of
20,000 cycles at each of 2% and 4% (RTL simulation):

=========  ==================  ==================  =======================
Misses     Tests a cycle       Updates a cycle     Windows below the rates
=========  ==================  ==================  =======================
0%         2.0000              0.5000              0 of 6
2%         2.0000              0.5000              0 of 24
4%         1.9364 to 2.0000    0.4708 to 0.5000    16 of 24
=========  ==================  ==================  =======================

The rates of the specification are therefore held at 2% of misses and missed in
most windows at 4%. The lowest window falls 3.2% short in tests and 5.8% in
updates, and the others fall at most 0.64% short. Sign-off takes the figures of
the lowest window of the run at its default ``+seed``, 1.9981 tests and 0.4992
updates a cycle. The remaining cause is the bursts of waiting update misses in
the merge buffer ("Sustained rate at 2% and 4% of misses" in the run records). A
sixth entry would take the partition beyond its starting utilization inside the
frozen outline (section Units). The top cannot send update misses to memory ahead
of test misses, because the bank's miss port does not say which kind a miss is.

The lowest window has a second cause. The eviction buffer issues its writes in
the order taken, so a write whose AWID is still outstanding holds every later
write for a memory round trip. In that window the buffer filled, the eviction
queues stopped the banks' misses, and fills held their sets' updates for longer.
Issuing the oldest write whose AWID is free mends that window (1.9998 tests and
0.4993 updates) in RTL simulation, but its 64-place choice added 1,300 to 4,400
cells to the top, and the top of neither version reached a routed database
("Sign-off from a clean checkout", sixteenth run).

When at most two merge-buffer entries are free, write-backs take priority over new
updates and tests, so two test ports aimed at one bank cannot stop the merges. The
scheduler order is fill write, fill read, write-back with the buffer nearly full,
update, test, and then other write-backs.

The top keeps a queue of three tests for each bank in the request crossbar, which
takes a test from each port in one cycle and sends one a cycle, and it holds one
eviction and two misses for each bank ahead of the memory side. The test queues
were first four deep and the eviction queues two. They were cut to keep the top's
synthesized cells near the 32,000 that the limits hold. A fourth place does not
raise the measured rates, because the queue that fills is the bank's. When both
ports want the last place of one queue, the port that lost the previous such tie
goes first.

Clocks, resets and modes
------------------------

==========  ===============================================  ==========
Clock       Functional (``func``)                            Scan shift
                                                             (``shift``)
==========  ===============================================  ==========
core_clk    0.909 ns (1.1 GHz)                               5.0 ns
fabric_clk  1.818 ns (550 MHz), asynchronous to core_clk     5.0 ns
==========  ===============================================  ==========

The uncertainty is 27 ps for setup and 8 ps for hold in both modes. In ``func``,
``scan_en`` and ``test_mode`` are held at 0. In ``shift`` both are 1,
``core_rst_n`` and ``fabric_rst_n`` are held at 1, every other port has 2.0 ns,
and the design has full scan. Chains hold one clock domain each and do not end
on a synchronizer's first stage. Their assignment is in "Periclase-HIZ
interface", section Clocks, resets and test. Clock gates are inferred by
synthesis from register enables as ICGx1 cells, and their scan enable is tied to
``scan_en``, so all gates are open in shift. A gate is clocked well ahead of its
registers, so no port input may reach a gate's enable. The accept buffers of the
test and update ports therefore load each free entry every cycle, and the port's
valid only moves their count. ``test_mode`` bypasses the reset
synchronizers so that the tester controls the resets. The tester must hold both
resets released through every shift, because with the synchronizers bypassed a
free ``fabric_rst_n`` would reach the core's handshake synchronizer directly and
could not meet the 909 ps bound between the clocks.

The configuration crossing is a four-phase handshake. The fabric side holds the
address, the write data and the direction in a register that is not reset, and
raises its request. The core side sees the request through two synchronizer
stages, executes the access once and raises its acknowledge, which returns through
two stages. The fabric side ends the AHB transfer and drops its request, and the
core side drops its acknowledge after it sees the request low. Read data crosses
as held data qualified by the synchronized acknowledge. Each side also sees the
other's reset through a synchronizer and drops its half of the handshake. The
crossing paths are bounded by a maximum delay of one core period without clock
latency and have no hold check, because the data is held from the request to the
acknowledge. The crossings check of sign-off confirms the structure.

Floorplan
---------

Partition
~~~~~~~~~

The partition's size comes from its starting utilization of 54%, which is the
standard-cell area with scan divided by the core area less the macros and their
keep-outs. Each SRAM gets a keep-out of 1.08 um (four rows). The fakeram inputs
need about 50 ps of hold at all corners, about five buffers each, so a soft
blockage 2.16 um wide runs along each SRAM's pin edge to keep room for them.

==============================================  ==============================
Item                                            Area (um\ :sup:`2`)
==============================================  ==============================
five SRAMs with keep-outs and hold strips       8,066.7
standard cells with scan                        4,245.3
core at 54%                                     8,066.7 + 4,245.3 / 0.54 = 15,928
==============================================  ==============================

Before synthesis the cell area was estimated at 3,600 um\ :sup:`2` (about 6,000
scan flops at 0.36 um\ :sup:`2` and 16,000 other cells at 0.09). The synthesized
partition has 27,270 cells and 4,245 um\ :sup:`2` with scan flops (run 5 of
"Partition placement at 1.1 GHz"), so the outline grew from the first estimate of
140 by 100 um.

The height is set by the SRAM row. A data SRAM with its keep-outs is 86.2 um tall,
and a strip above it holds the north port registers. The core is 400 rows of
0.27 um, 108.0 um, and 147.744 um wide, inside a die of 149.904 by 110.160 um.
The row count is even, so that a mirrored copy keeps its rails on the right nets.
At this outline the starting utilization is 53.8%. The 46% left free takes the
hold buffers, the repair buffers and the growth of cell area through timing
repair. These figures come from the partition placement run in the run records.

.. code-block:: text

   north (inner edge, pins on M5)
   +------------------------------------------------------------+
   |  port registers, queues                                    |
   | +----+ +--+ +----+ +----+ +--+ +----+ +----+  scheduler,   |
   | | D0 | |A | | D1 | | D2 | |B | | D3 | |tag |  line state,  |  east
   | | MY | |  | | R0 | | MY | |  | | R0 | | MY |  port         |  (inner
   | |    | |  | |    | |    | |  | |    | +----+  registers    |  edge,
   | +----+ +--+ +----+ +----+ +--+ +----+                      |  M4)
   +------------------------------------------------------------+
   south (outer edge)

The five SRAMs stand upright in one row along the outer south edge, because their
pins lie on M4 along one long edge and two outer edges are too short for them
("Periclase-HIZ design review", DR-9). A mirrored SRAM (MY) has its pins on the
east side and an unmirrored one (R0) on the west, so the data SRAMs form two
facing pairs (D0 with D1 and D2 with D3). Each pair shares a pin channel (A and B)
that holds the way select and half of the merge buffer. The channel width is
derived from the registers that belong in it (merge buffer, SRAM read registers
and way select) at 60% fill, and comes to about 15.5 um. The tag SRAM is mirrored so
that its pins face the east column, where the scheduler, the line state flops and
the east port registers sit.

The pins lie on the two inner edges, north and east in the R0 view. Each edge uses
one layer (M5 on the north edge and M4 on the east edge), because a mirrored copy
cannot put the pins of two layers on one edge on the top's tracks at once
("Periclase-HIZ design review", DR-12). The clock pin is at the inner
(north-east) corner. The test, result, update and configuration ports go on the
north edge (236 pins), which faces the horizontal arm in each orientation, and the
fill, miss, eviction, reset and scan ports on the east edge (336 pins), which
faces the vertical arm. The partition routes M1 to M6.

Top
~~~

The four copies fill the quadrants, and the top's logic forms a cross between
them. Each copy faces the centre with its inner edges.

==========  ===========
Quadrant    Orientation
==========  ===========
south-west  R0
north-west  MX
south-east  MY
north-east  R180
==========  ===========

The horizontal arm carries the test front ends from the west edge and the update
front end from the east edge to the crossbar at the centre. The vertical arm holds
the miss tracker, the four register files and the AXI manager toward the north
edge, and the configuration toward the south edge. Each copy is placed on the
routing tracks and rows with ``place_macro``.

The arms are sized by their wires and pins, not their cells ("Periclase-HIZ
design review", DR-10). Along the horizontal arm the wires use M4 and M6, and along
the vertical arm M5 and M7, whose pitches of 48 nm and 64 nm give 36.5 tracks per
um. With 30% of the tracks left for power, vias and cell access, that is 25.5
wires per um.

* The west half of the horizontal arm carries the north pins of two partitions
  (2 x 236) and the 166 test-port wires, 638 in all, which need 25.0 um. That is
  the arm's least width.
* The vertical arm carries the east pins of two partitions (2 x 336) past the
  centre, which need 26.3 um.
* The north end of the vertical arm holds the 424 AXI pins, two M5 tracks apart,
  which take 424 x 0.096 + 2 = 42.7 um. This sets the vertical arm.

The test ports take the west end of the horizontal arm, the update port its east
end, and the AHB, scan and test pins the south end of the vertical arm.
``core_clk``, ``fabric_clk`` and the two resets are at the south-west corner, on
M7, the only signal layer that crosses a partition.

With the vertical arm at 42.98 um and the partitions at 149.904 by 110.160 um, an
arm of 25 um would give 1.37:1, so the horizontal arm is widened to 42.12 um for
1.29:1. The die is 345.384 by 266.760 um (92,134 um\ :sup:`2`), against a first
estimate of 310 by 240 um made for partitions of 140 by 100 um. At placement the
top's cells took 5,183 um\ :sup:`2` with scan. These figures come from run 3 of
"Top level placement at 1.1 GHz". The outline is fixed at RTL freeze.

The top's cells are placed at a target density of 0.40 with a free site on each
side of every cell. In top run 6 they took about 6,100 um\ :sup:`2` of the
roughly 24,000 um\ :sup:`2` of the arms ("Top level density, power mesh and
netlist faults"). At 0.55 the units clustered at the centre of the cross and in
the middle of the horizontal arm, the tree and the repairs took those bins to 60
to 75%, and the detailed route of top run 6 took four hours on their M2 and M3
markers.

Both arms hold logic along their whole length, so there is no plain channel
between partitions. A stretch without logic, if the floorplan leaves one, is at
most 12 um wide. The top routes signals to M7, and M8 and M9 carry power.

Partition budgets
~~~~~~~~~~~~~~~~~

Each bank port is registered inside the partition and at the top's centre, so a
port path is one register, a wire and another register. Toward the partition, the
centre register's clock-to-output (about 60 ps at SS) and up to 150 um of buffered
wire (about 290 ps) put an input's arrival at 350 ps after the edge, which leaves
the partition 532 ps after the 27 ps of uncertainty. Away from the partition, the
top needs the same wire and its crossbar select and setup, so an output must be at
the pin 350 ps after the edge, and its external delay is 909 - 350 = 559 ps. The
partition then has 323 ps from its output registers to its pins. The budgets are
kept in the partition's sign-off configuration, with the drivers and loads of the
top's limits. Flat timing of both routed levels read -82 ps of setup at SS on the
top of run 11 ("Top level route and sign-off"), with the worst paths from a
partition's output register into the top's clock-gate enables, so the split is
not yet confirmed.

Clock and power
---------------

Clock tree
~~~~~~~~~~

The clock pin is at the south-west corner, where the GPU's clock spine ends. A
trunk runs from it to a root at the centre, first north over the south-west
partition on M7 and then east through the horizontal arm, buffered in the arm. All
sinks hang from the root: the four partition clock pins at their inner corners,
which are all about 40 um from it, the top's flops and the register files. Each
partition clock pin has a BUFx24 of its own beside the root and a net that reaches
that pin alone, because on one shared net the router chained the four pins and
took about 125 um of M3 and M4 to reach the fourth. Nothing
taps the trunk before the root, so the near bank is not early. The SRAMs' and
register files' clock pins are on the register tree and not on a separate macro
tree, to avoid hold misses at their inputs.

==================================  ===================
Part of the path                    Budget (estimate)
==================================  ===================
trunk, corner pin to root           200 ps
root to the partition clock pins    40 ps
partition tree, pin to its sinks    300 ps
total                               540 ps
==================================  ===================

Inside the partition the tree starts at the clock pin on the inner corner. The
clock gates are resized to ICGx4 in LVT before the tree is built, because the
synthesized ICGx1 in RVT took 90 ps to drive its gated branch. The SRAM clock pins
are taken off the net while the tree is built and then hung on the nearest leaf
of the register tree. A gated branch with few registers gets no leaf buffer of
its own, and its last buffer can stand far from them, so every leaf buffer whose
registers' centre lies more than 25 um away is moved to that centre. A leaf
buffer whose registers see more than 50 ps of clock slew in the tree's own
estimate at SS is then upsized from BUFx8 to BUFx12f, because such leaves, with
about 22 registers spread along a pin channel, read up to 68 ps at TT once
routed against the 60 ps limit. The tree
builder balances the gated branches against the free-running ones only coarsely,
so a balancing step then delays each early leaf by a BUFx8 at its registers'
centre until they arrive within 15 ps below the 95th percentile of all register
arrivals. A delay buffer that then drives a leaf over the same bar is upsized as
well, since one such BUFx8 gave its 21 registers 62.0 ps at TT in the seventh
clean-checkout run. Each SRAM clock pin is finally given a BUFx8 of its own beside
its leaf's last buffer, driven from the net ahead of that buffer, because an SRAM
pin on a leaf of 20 registers slowed the edge at the registers beyond it to 72.5 ps
at TT. At the top, the trunk's buffers are BUFx24 about 85 um
apart, and the register branch leaves the root through a buffer of its own. A
clock gate whose registers lie in groups more than 50 um apart gets a copy of
itself for each further group, and an enable wire longer than 80 um gets a
buffer beside its logic, because the gates are moved among their registers. A
leaf below a clock gate whose registers spread over more than 50 um of width and
height together, and over at least 10 um each way, is cut in two along its longer
side, and a copy of its buffer on the same input drives the far half. One such
leaf, 43 by 50 um, gave its far registers 102 ps of clock slew at TT once routed
(top run 19). An inner buffer of the tree, one that drives other buffers,
whose loads reach more than 50 um from it keeps the loads within 40 um, and a
copy of it on the same input drives the rest from their centre, because one such
buffer drove 15 buffers over 100 um of the arm and its far leaf clocked the miss
tracker about 80 ps after its neighbours once routed. The
tree builder gives each clock gate's branch a tree of its own and does not
balance the branches, which left the top's registers 200 ps apart. A long-wire
buffer that the clock-net repair leaves in the register branch is tapped one
level higher at a time while its registers arrive more than 30 ps after the
mean, since no delay can make a late branch earlier. In top run 18 this moved
the buffer that feeds the AXI registers in the north up three levels. A clock
gate that clocks a register on a port path is tapped higher in the same way,
where its registers arrive over 30 ps after the mean on average, its enable has
over 100 ps of setup slack and the new driver is no farther from it, because a
gate of many registers gets a gated tree three levels deep and its registers
then reach past the port registers' window of 5% of the period. An alignment
step then delays every early leaf by one buffer a round, placed at the
highest point of its branch below which every register, gated ones included,
still arrives within 15 ps of the target, so that a gated branch or a whole
subtree takes a single buffer. The target is the 75th percentile of the top's register arrivals, because
the update port's registers sit behind clock gates whose enables leave no time to
clock them earlier, and every other branch is brought to them instead. Each
register file is clocked from a buffer of its own beside the nearest leaf,
delayed to just below the target, and a clock gate that the tree builder reached
through long-wire buffers, or hung on a leaf more than 50 um from it, is hung on
the nearest leaf, where that is less than half as far. The balancing step of
the partition then runs at the top with the median as its target, and there it
delays only a leaf's early registers, because a leaf can also carry late
registers and clock gates. Such a delay buffer is placed at the centre of the
registers that it drives, since one placed beside its leaf's driver reached its
register over 125 um of wire (104 ps of clock slew at TT in top run 21). A leaf
buffer more than 25 um from its registers is moved to them first, as in the
partition. Delay buffers of about 33 ps each are then added at the branch's
start while that brings the mean arrival at the top's registers nearer that of
the partitions' registers (the arrival at the partition clock pin plus the
insertion delay in the partition's slow view), and while the latest register
stays under the 595 ps limit. The tree's placement estimate reads the trunk about
38 ps slower than extraction (top run 21), and the guard takes that much off. After the setup repair that follows the tree, a clock gate
whose enable still misses setup gets a buffer at its clock input, in up to two
rounds, while its latest register stays below the 90th percentile of the top's
register arrivals and while each register on a port path below it stays 10 ps
inside the port registers' window, 5% of the period after the mean arrival, at
the slow corner. The same rounds run again after the setup repair at global route,
on its wires, because the tree stage's placement estimates can show no failing
gate where global route shows several. A gate is clocked about 80 ps ahead of its own registers, which
no sizing of the enable logic can win back, and in top run 19 the enable of a
gate behind the west test port missed setup by 54 ps at sign-off.

The target is at most 595 ps of insertion delay to any flop or macro and 100 ps of
skew across both levels. The top tree is balanced against the partition's
insertion delay, read from its timing view. Of the skew, 50 ps is given to the
partition and 50 ps to the top's balance. Hold inside a block comes out a few
picoseconds worse in flat timing, so the partition is repaired with 15 ps of
hold margin after the tree and at global route. The repair on the routed
partition, which writes the hand-off views, repairs hold only where it fails,
because each hold buffer there needs a new detailed route. The hand-off views
therefore hold 0 ps of margin, and the figure that sign-off reads is in section
Figures from runs. The measured figures of both levels' clock trees are in section
Figures from runs.

Power
~~~~~

The static drop is limited to 3% of the supply on each rail. The drops of the two
levels add, because a partition's supply pins sit at whatever voltage the top's
grid delivers. The split is 2.5% at the top and 0.5% in the partition. The
partition's current travels a short way from its M6 supply pins through a dense
M1 to M6 grid, so its drop is small, while the top brings the current of both
levels in through the thin M9 from the bumps.

The partition's grid has rails on M1 and M2 along every row, M5 straps every
2.7 um and M6 straps every 5.4 um, with its supply pins on M6. The M5 straps
are dropped onto the SRAMs' M4 supply pins. With the M5 straps every 5.4 um, the
rows at the end of a pin channel were fed by a single M2 to M5 via stack about
4 um away, and the channel's clock buffers there dropped VSS by 0.54%.

The top carries power on M7 straps over the partitions and on an M8 and M9 mesh.
M8 and M9 carry no signals, so their straps are 2 um wide, the widest that the
rules allow, with a VDD and VSS pair every 7.2 um. The mesh then has about
1.4 ohm a square per rail in each direction. The first mesh, 1.6 um straps every
21.6 um, had 5.4 ohm a square and dropped 6.1% (top run 6). The drop is taken
of the nominal 0.7 V, as the sign-off check reads it. A hand estimate of the new
mesh between the bumps gives 27 to 43 mV an ampere on each rail, so the top's
201 mW of run 6 (0.29 A) should drop about 8 to 12 mV, 1.1 to 1.8%, before the
vias and the M7 straps add theirs. The sign-off's IR check read 2.43% on VDD and
2.42% on VSS on the routed top of run 11 ("Top level route and sign-off"), within
the 2.5% share and above the hand estimate, which leaves out the vias and the M7
straps. The M8 and M9 straps start 3.6 um into the core with
1.6 um between the rails, so two whole straps of a bump's rail lie under its
pad, 1.4 and 5.8 um either side of its centre for one rail and 2.2 and 5.0 um for
the other. The grid is fed from the flip-chip bumps over the
block, whose positions are given to sign-off as the feed points. The bumps stand
on a 43.2 um square grid centred on the die, with VDD and VSS alternating like a
checkerboard, 48 bumps in all. Each bump is a 16 um pad that joins the two M9
straps of its own rail under it, and each strap is fed at five points along the
pad instead of one, because M9 is thin enough that a bump's width changes the
drop. ``make bumps`` writes these points from the power grid into the top's
sign-off configuration. The bump map is the project's assumption until the GPU's
own map is available, and the integration notes give it as a requirement.

==========================  =====  ==========  =============================
Macro                       Count  Power       Source
==========================  =====  ==========  =============================
fakeram_256x128             16     3.5 mW      specification
fakeregfile_64x64           4      1.2 mW      specification
fakeram_256x64              4      1.75 mW     estimate
==========================  =====  ==========  =============================

The specification gives no figure for the 256x64 tag SRAM. The project's estimate
scales the 256x128 figure by bit width, 3.5 x 64 / 128 = 1.75 mW, because it has
the same depth and half the bit lines and data paths. The kit's views give all
fakerams the same energy, so they cannot set this figure. The macros then draw
4 x 3.5 + 1.75 = 15.75 mW in each partition and 67.8 mW in all. The power of the
logic comes from the sign-off power check on the workload run's activity. It gave
40.8 mW for the partition ("Partition sign-off, first full run") and 201 mW for
the routed top of run 6 ("Top level density, power mesh and netlist faults"). In
the top's IR check, each partition's power from its own workload run is applied
at its supply pins.

Flow
----

ORFS runs synthesis alone for each level, at the slow corner, with clock gates
inferred by Yosys, with the flops that have no scan twin excluded, and with
``ASAP7_USE_VT`` chosen to keep the share of SLVT cells under its cap. The
project's own OpenROAD stages then run floorplan, scan swap, power grid, global
placement, scan stitching, repair, clock tree and its repair, global and detailed
routing, a timing repair (partition) or threshold swap (top) on the routed
database, and finishing,
each from the previous stage's database. The chains are stitched by location.
The repair on the routed database reads the extracted wires, resizes and buffers
for slew, setup and hold, legalizes only the cells that it touched, and routes
their nets again. It runs twice, each pass on wires extracted in a session of
its own, because the nets that the first pass changes come out a few
picoseconds slower once detail-routed than it had estimated. It swaps threshold
flavours first, which keeps every wire, and routes again only when another move
or a hold buffer was needed, because that route can stop on a pin without an
access point (DRT-1231). The wires of such a pin's cell are then taken off as
well and the route is run again, up to three attempts. Hold is repaired there
only where it fails. Cells
are mirrored for wire length (``optimize_mirroring``) at the start of the stage
after each repair, before anything is timed, because after a threaded repair in
the same session it gave different results from one database. At the top's
global route, slew and capacitance are repaired once more after the setup and
hold repairs, with a 35% margin, because those repairs leave pins over the
limit and the detailed route read the slew of long nets up to 45% above the
global route's estimate (ten pins up to 0.376 ns in top run 19). The hold
repair there takes the endpoints under 8 ps. At the top the same repair stopped the router on a pin left
without an access point (DRT-1231), and the route of its changed nets ran as long
as a whole detailed route, so the routed top gets a threshold swap alone. A cell's
flavours share its outline and pins, so a swap keeps every wire. The routed wires
are extracted in a session of their own, because extraction drops the detailed
router's patches from the database, and the corner-to-corner spacing rules need
them; the swap session reads the parasitics and writes a database that
extraction has not touched. On the extracted
wires of both corners, each data cell of a path that misses setup by less than
8 ps of margin takes a faster flavour, as does a clock gate whose own enable
fails, since its setup time is then shorter. Each path that misses hold by less
than 4 ps takes a slower flavour on its one cell with the most setup slack, which
must be at least 25 ps. Clock network cells are left alone, and no cell is
swapped back. The rounds repeat until nothing changes. The swap cannot reach a
clock gate enable whose last wire is slow, nor a hold path whose cells are all
already RVT.

The partition is built first. It is written out as a LEF abstract and one Liberty
view for each corner, each written in a session with one corner and from
constraints without a driving cell. The top uses it as a macro. A flat timing
script then reads both netlists with each copy's parasitics. Constraints are kept
by level and mode, with 5% OCV on cells and wires and 10% on the macros that have
only a typical view.

Verification
------------

The reference model is a SystemVerilog package in the testbench (``hiz_ref_pkg``).
It holds the summary buffer image and applies the accepted updates in the order of
acceptance. A test's verdict must be ambiguous or equal to the verdict of some
state of the summary between the test's acceptance and its result. Where the bench
knows that a line is cached, an ambiguous verdict for a decided tile is an error,
so a design that answers ambiguous everywhere fails. At the end of a run, after a
flush, memory must equal the model's merge of all updates. The AXI memory model
gives random ready delays, reorders responses across IDs, lets a read pass a write
and injects errors by address.

The self-checking testbench is written from this document and "Periclase-HIZ
interface", independently of the RTL. Each run is selected by ``+test=NAME``, and
a comma-separated list runs several parts in one simulation, each after a core
reset (the bench runs latency with tracker_full and fabric_reset with
ahb_crossing).

===============  ==============================================================
Run              Cases
===============  ==============================================================
workload         the sustained load of section Throughput on all four ways of
                 16 sets of each bank, warmed until every line hits, in nine
                 windows of 20,000 cycles (one without misses, then four
                 seeds each with 2% and 4% of tests and updates to absent
                 lines in any set, or one window at ``+miss_percent``), a
                 memory that answers after 100 cycles, each result checked
                 and each tag returned once on its port, an ambiguous
                 verdict on a working line an error while no absent request
                 has named its set, lowest rates and highest miss rates
                 printed, activity for power
latency          single tests to each bank with the line present and absent,
                 largest latency and spread between banks printed
core_reset       core reset in mid-traffic with reads and a split write
                 outstanding, an access in the first cycle after the reset
fabric_reset     fabric reset in mid-transfer, an access in the first cycle
                 after the reset, core traffic undisturbed
ahb_crossing     AHB write during a core reset, fabric reset one cycle into a
                 write, short core resets after an executed write
same_set         updates to two ways of one set, an update and a fill one cycle
                 apart on one set, tests swept across the fill of their line,
                 each filled line read once
axi_order        evict, miss and re-evict of one line with the eviction buffer
                 nearly full, error responses on R and B
merge            back-to-back updates with and without an idle gap, an update to
                 a quad not cached, a test one edge after an update to its quad
ports            both test ports on one bank, steady tests to one quad while its
                 fill waits, updates while two ports load one bank
tracker_full     all 16 tracker entries busy with a stale miss queued, then
                 updates and eviction of that line
commands         flush, invalidate, both, depth function and base changes,
                 counters and status
second_read      tests, or an update and then tests, of one line behind a full
                 tracker with the read beats held, one read of the line,
                 no stale install after its eviction
fabric_abandon   INVALIDATE, CTRL and FLUSH writes waiting for a quiet point
                 and cut by a fabric reset, never executed
models           the counterexamples of the protocol models
===============  ==============================================================

The bench prints each measured figure as a ``FIGURE name value`` line.

==========================  ==============================================
Figure                      Limit
==========================  ==============================================
``quad_tests_per_cycle``    at least 2.0, over a steady window
``updates_per_cycle``       at least 0.5, over the same window
``test_latency_cycles``     at most 11, launch edge minus accept edge
``test_latency_spread``     0 between the banks
``test_miss_rate``          printed, inside the bounds of section Throughput
==========================  ==============================================

The fill, eviction and merge protocol is model-checked in Murphi at the smallest
size at which requests collide, in one model of the messages and one of the bank
pipeline cycle by cycle. ``make model`` runs them outside CI. What they check,
what they leave out and the counterexamples they found are in "Periclase-HIZ
protocol models".

Sign-off
~~~~~~~~

Each level has a sign-off configuration, ``hiz_bank`` and ``hiz_cache``, on
the specification's limits. CI runs the bench with the mutant and coverage checks
at both levels, the flow of the partition through placement with its early
sign-off, the floorplan, utilization and four-state checks and the failing cases
of the project's checks, and the early sign-off of the top's synthesized netlist.
``make signoff`` builds the partition to GDS and its views, then signs it off
while the top is built. It then signs off the top while the project's checks run,
and prints one line for each step. Misses stand in ``signoff/pending`` with their
figures.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Target
     - Checked by
   * - no negative setup slack at SS (0.63 V, 100 C) and no negative hold slack
       at SS and FF, with 5% OCV, in both modes
     - sign-off slack check on each level, flat timing script
   * - SLVT cells at most 35% of the cells
     - own script on each netlist
   * - starting utilization and plain channel width (section Floorplan)
     - floorplan check
   * - clock insertion delay and skew (section Clock tree)
     - own script on the flat clock tree
   * - static IR drop at each level (section Power)
     - sign-off ir check of each level
   * - no control output unknown after reset
     - four-state simulation (Icarus)
   * - every flop on a scan chain
     - scan shift simulation through each chain
   * - bench figures (section Verification)
     - bench check and goals of sign-off

RTL freeze
----------

The RTL is frozen from the first full pass on. A fault found later is mended in
the RTL itself, and both levels are then laid out again from the mended RTL,
so that ``make`` rebuilds the design as it is signed off. A change that is asked
for as an ECO is instead a script on the routed database, with its RTL change as
a patch in ``eco/`` and a sign-off configuration of its own.

The outline is fixed with the RTL. The floorplan scripts hold these sizes, and
the floorplan check fails on any other.

==========  ======================  ======================  ==================
Level       Die (um)                Core (um)               Die area (um2)
==========  ======================  ======================  ==================
hiz_bank    149.904 x 110.160       147.744 x 108.000       16,513.4
hiz_cache   345.384 x 266.760       342.792 x 262.440       92,134.6
==========  ======================  ======================  ==================

The partition's core starts 1.08 um inside its die on each side. The top's core
starts 1.296 um inside the die in x and 2.16 um in y, and each partition copy
sits flush with a corner of the core.

Figures from runs
-----------------

The estimates of the plan have been replaced by these runs. Each is described in
the run records.

=======================================  ==============================================
Figure                                   Value and run
=======================================  ==============================================
cells, partition                         27,270 synthesized, 32,253 routed (repairs
                                         at global route and on the routed
                                         database)
cells, top                               32,095 synthesized with ``-nofsm`` (top
                                         level density, power mesh and netlist
                                         faults)
partition outline                        149.904 x 110.160 um, 54.3% starting
                                         utilization (utilization script)
die                                      345.384 x 266.760 um (top level placement,
                                         run 3)
partition clock tree                     325.4 ps of latency and 58.1 ps of skew at its
                                         own registers at SS (partition sign-off,
                                         twelfth and fourteenth runs of make
                                         signoff)
top trunk                                263 ps from the pin to the root's output at SS,
                                         71 ps of it the driving cell into the climb to
                                         the arm, with the first trunk of five BUFx16f
                                         (top level clock tree and routing, section
                                         Trunk and root), and 242.4 ps to the clock pin
                                         of ``u_bank0`` with the two BUFx24 of run 5
insertion delay, both levels             472.9 to 552.0 ps at SS against the 595 ps
                                         limit, 79.2 ps of skew against 100 ps
                                         (flat timing, fourteenth run of make
                                         signoff)
top port registers                       32.6 ps from the mean arrival at worst,
                                         against 45.5 ps (top sign-off,
                                         fourteenth run of make signoff)
partition power                          41.1 mW on the workload (estimate), 0.291%
                                         static drop on VDD and 0.222% on VSS
                                         (partition grid, clock leaves and repair
                                         passes, bank run 8)
setup after extraction, partition        +0.7 ps at SS, hold +0.6 ps at FF
                                         (partition grid, clock leaves and repair
                                         passes, bank run 8)
=======================================  ==============================================

These are still estimates or open: the partition port budget, which flat timing
has not yet confirmed, the tag SRAM power (kept as the project's figure) and the
bump positions (until the GPU's bump map). The top of the fifth clean-checkout
run (top run 15) had read 470.2 to 610.1 ps and 139.9 ps of skew, because its
tree's alignment overshot ("Top level clock alignment", runs 16 to 18). In the
seventh run the tree stage added no delay buffer at the root, because the top's
latest register already lay within 40 ps of the insertion limit in the tree's
own estimate, and the skew came out 2.6 ps over its limit.
