Periclase-HIZ interface
=======================

Periclase-HIZ caches the hierarchical-Z summary of one raster engine. You send it
quad tests on two west ports and receive a verdict for each tile, you send it late
depth bounds on the east port, and it keeps the summary buffer in memory current
over its AXI4 manager port. A configuration port on the fabric clock holds its
registers. This page gives what is seen at the ports and registers of the top
level ``hiz_cache`` and of the bank partition ``hiz_bank``.

Data formats
------------

Quad address
~~~~~~~~~~~~

A quad is a 2x2 group of 8x8-pixel tiles. Its address is 20 bits,
``{qy[9:0], qx[9:0]}``, where ``qx`` and ``qy`` count quads across and down a
16K by 16K pixel surface. Tile ``i`` of a quad lies at ``(2*qx + i[0],
2*qy + i[1])`` in tile units, so tile 0 is the upper left and tile 3 the lower
right.

The address selects a bank, a set and a tag:

============  ==============================================================
Field         Bits
============  ==============================================================
bank[1:0]     ``{qy[0] ^ qx[1], qx[0] ^ qy[1]}``
tag[9:0]      ``{qy[9:5], qx[9:5]}``
set[7:0]      ``{qy[4:1], qx[4:1]} ^ {qy[8:5], qx[8:5]}``
key[17:0]     ``{tag, set}``, the line's name inside its bank
============  ==============================================================

The four quads of any aligned 2x2 quad block lie in four different banks. The
mapping is invertible, so the top rebuilds a quad address from a bank number and
a key.

Tile summary
~~~~~~~~~~~~

=========  ========  ====================================================
Bits       Field     Meaning
=========  ========  ====================================================
[14:0]     zmin      lower bound of every depth in the tile, bits [15:1]
[29:15]    zmax      upper bound of every depth in the tile, bits [15:1]
[31:30]    state     ``01`` valid, ``00`` unknown, ``10`` and ``11`` unknown
=========  ========  ====================================================

The bounds are rounded outward. A 15-bit ``zmin`` stands for the 16-bit value
``{zmin, 1'b0}`` and a 15-bit ``zmax`` for ``{zmax, 1'b1}``. A tile whose state is
not ``01`` has no trusted bounds. The cache writes only ``00`` and ``01``, and it
never changes the state of a tile that no update touches.

A cache line is one quad, 128 bits, with tile ``i`` in bits ``[32*i+31:32*i]``.
Line ``{qy, qx}`` lies in memory at byte address ``BASE + {qy, qx, 4'b0000}``,
taken modulo 2\ :sup:`40`.

Test request and result
~~~~~~~~~~~~~~~~~~~~~~~

============  ==========  =================================================
Bits          Field       Meaning
============  ==========  =================================================
[19:0]        addr        quad address
[23:20]       mask        bit ``i`` set: tile ``i`` is tested
[39:24]       pzmin       least depth of the primitive in the quad, 16 bits
[55:40]       pzmax       greatest depth of the primitive in the quad
[63:56]       tag         returned with the result
============  ==========  =================================================

============  ==========  =================================================
Bits          Field       Meaning
============  ==========  =================================================
[7:0]         tag         the request's tag
[15:8]        verdict     tile ``i`` in bits ``[9+2i:8+2i]``
============  ==========  =================================================

=====  ============  ========================================================
Code   Verdict       Meaning for the rasterizer
=====  ============  ========================================================
0      ambiguous     run the per-pixel depth test
1      cull          every fragment of the primitive in the tile fails
2      accept        every fragment passes, and the depth test can be skipped
3      not tested    the mask bit was clear
=====  ============  ========================================================

Update
~~~~~~

============================  ==========  ===================================
Bits                          Field       Meaning
============================  ==========  ===================================
[19:0]                        addr        quad address
[23:20]                       mask        bit ``i`` set: tile ``i`` has bounds
[38+30i:24+30i]               umin[i]     new lower bound of tile ``i``
[53+30i:39+30i]               umax[i]     new upper bound of tile ``i``
============================  ==========  ===================================

Each pair covers all 64 pixels of its tile after the primitive's depth writes,
rounded outward in the same way as the summary.

Verdict rules
-------------

Let ``lo = {zmin, 0}`` and ``hi = {zmax, 1}`` be a valid tile's bounds, and
``pmin``, ``pmax`` the primitive's range. A fragment passes the depth test when
its depth compares true against the stored pixel under the depth function. The
verdict of a tested tile is:

================  ======================  ======================
Depth function    cull when               accept when
================  ======================  ======================
0, less           ``pmin >= hi``          ``pmax < lo``
1, less-equal     ``pmin > hi``           ``pmax <= lo``
2, greater        ``pmax <= lo``          ``pmin > hi``
3, greater-equal  ``pmax < lo``           ``pmin >= hi``
================  ======================  ======================

Cull is checked first. A primitive with ``pmin > pmax`` is taken as given and
gets whatever the table yields. A tile whose state is unknown, and every tile of
a quad that is not in the cache when the test reads it, is ambiguous. A clear
mask bit gives ``not tested`` whether or not the line is cached. A test or
update with mask 0 is handled like any other: the test looks up its line, counts
as a hit or a miss and requests a fill on a miss, and the update fetches its line
and makes it dirty.

Merge rule
----------

An update merges into each tile whose mask bit is set. Under less and
less-equal, each bound becomes the smaller of the stored and the new bound.
Under greater and greater-equal, each becomes the larger. A tile in the unknown
state takes the update's bounds. The tile's state becomes ``01`` and the line
becomes dirty. Because the merge is a minimum or a maximum, updates may arrive
and be applied in any order.

An update to a quad that is not cached is never dropped. It requests a fill,
its bounds are kept in the bank, and they are merged into the line when the fill
installs it, so the installed line is dirty.

Top level ports
---------------

The AHB-Lite port runs on ``fabric_clk`` and every other port on ``core_clk``.
Inputs are sampled, and outputs change, at the rising edge.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

===============  =====  ======  ============================================
Port             Dir    Width   Description
===============  =====  ======  ============================================
core_clk         in     1       core clock, 1.1 GHz
fabric_clk       in     1       fabric clock, 550 MHz, asynchronous
core_rst_n       in     1       core domain reset, active low, asynchronous
fabric_rst_n     in     1       fabric domain reset, active low, asynchronous
scan_en          in     1       scan shift enable
test_mode        in     1       test mode: reset synchronizers bypassed    
scan_in          in     20      scan chain inputs
scan_out         out    20      scan chain outputs
===============  =====  ======  ============================================

Scan chains 0 to 15 run through the banks (chain ``4*b + c`` is chain ``c`` of
bank ``b``), chains 16 to 18 through the top's core-clock registers, and chain 19
through the top's fabric-clock registers. Hold ``scan_en`` and ``test_mode`` at 0
in functional operation.

Hold ``core_rst_n`` and ``fabric_rst_n`` high (released) through every scan
shift. With ``test_mode`` set the reset synchronizers are bypassed, so a reset
that moved during shift would reach the other clock's synchronizers directly, on
paths that the shift constraints do not time.

Test ports
~~~~~~~~~~

Each of ``t0_`` and ``t1_`` has:

===============  =====  ======  ============================================
Port             Dir    Width   Description
===============  =====  ======  ============================================
req_valid        in     1       a test request is offered
req_ready        out    1       the port takes the request at this edge
req_data         in     64      test request
rsp_valid        out    1       a result is delivered, for one cycle
rsp_data         out    16      test result
===============  =====  ======  ============================================

A request is accepted at an edge where ``req_valid`` and ``req_ready`` are both
high. ``req_ready`` does not depend on ``req_valid`` or ``req_data``. Once
offered, a request must stay on the port with ``req_valid`` high until it is
accepted. The port has no backpressure on results: ``rsp_valid`` is high for
one cycle a result. Results return on the port that accepted the request,
exactly once, and in any order. Tag values are the requester's own, and the cache
does not check that they are unique.

Without contention, a request accepted at edge ``n`` has its result launched at
edge ``n + 9``, so ``rsp_valid`` is high in the cycle after that edge and the
requester samples it at edge ``n + 10``. This latency of nine cycles is the same
for every bank, and no result is launched earlier than that. A port is not ready while none of its 16 result
places is free, counting every accepted test whose result has not been
delivered.

Update port
~~~~~~~~~~~

===============  =====  ======  ============================================
Port             Dir    Width   Description
===============  =====  ======  ============================================
upd_valid        in     1       an update is offered
upd_ready        out    1       the port takes the update at this edge
upd_data         in     144     update
===============  =====  ======  ============================================

The handshake is that of the test ports. The acceptance of an update is its
completion as seen by the late depth unit.

AXI4 manager
~~~~~~~~~~~~

All transfers are single 16-byte beats: ``axlen`` 0, ``axsize`` 4,
``axburst`` INCR, ``axcache`` ``0011``, ``axprot`` ``000``, ``wstrb`` all ones,
``wlast`` 1.

=================  =====  ======  ==========================================
Port               Dir    Width   Description
=================  =====  ======  ==========================================
axi_arvalid        out    1       read address
axi_arready        in     1
axi_arid           out    4       miss-tracking entry
axi_araddr         out    40      line address
axi_arlen          out    8
axi_arsize         out    3
axi_arburst        out    2
axi_arcache        out    4
axi_arprot         out    3
axi_rvalid         in     1       read data
axi_rready         out    1
axi_rid            in     4
axi_rdata          in     128
axi_rresp          in     2
axi_rlast          in     1
axi_awvalid        out    1       write address
axi_awready        in     1
axi_awid           out    4       ``addr[3:0]`` of the line's quad address
axi_awaddr         out    40
axi_awlen          out    8
axi_awsize         out    3
axi_awburst        out    2
axi_awcache        out    4
axi_awprot         out    3
axi_wvalid         out    1       write data
axi_wready         in     1
axi_wdata          out    128
axi_wstrb          out    16
axi_wlast          out    1
axi_bvalid         in     1       write response
axi_bready         out    1
axi_bid            in     4
axi_bresp          in     2
=================  =====  ======  ==========================================

At most 16 reads are outstanding, one for each miss-tracking entry, and their
data may return in any order. A write's address and data are issued together,
and at most one write of each AWID is outstanding, so two writes of one line are
always ordered. A read may pass a write. The cache never reads a line whose
write has not been acknowledged, because such a line is served from the eviction
buffer. ``axi_rready`` and ``axi_bready`` are low during reset and rise in the
second cycle after reset ends.

An R beat with ``rresp`` other than OKAY installs the line with every tile in
state ``00``, ``zmin`` 0 and ``zmax`` 7FFF. The line is installed clean, unless
an update waits for it. It sets ``STATUS.RD_ERR``, loads
``ERR_ADDR`` and counts in ``RD_ERRORS``. A B beat with ``bresp`` other than
OKAY sets ``STATUS.WR_ERR``, loads ``ERR_ADDR`` and counts in ``WR_ERRORS``. The
line it wrote is not written again.

An R or B beat whose ID has no outstanding transfer is ignored and counted in
``PROTOCOL_ERRORS``.

AHB-Lite subordinate
~~~~~~~~~~~~~~~~~~~~

===============  =====  ======  ============================================
Port             Dir    Width   Description
===============  =====  ======  ============================================
ahb_hsel         in     1       select
ahb_haddr        in     12      byte address
ahb_htrans       in     2       NONSEQ and SEQ start a transfer
ahb_hwrite       in     1
ahb_hsize        in     3       only word transfers (2) are valid
ahb_hwdata       in     32
ahb_hready       in     1       previous transfer done
ahb_hrdata       out    32
ahb_hreadyout    out    1
ahb_hresp        out    1       1: ERROR
===============  =====  ======  ============================================

Each transfer waits for a four-phase handshake with the core domain. With both
clocks at their rated frequencies, a transfer that waits for no quiet point ends
at most eight fabric cycles after its address phase, or ten when its address
phase ends with the previous transfer. A transfer with ``hsize``
other than 2, an address that no register has, or any transfer while the core
domain is in reset, gets the two-cycle ERROR response. The core domain's reset is
seen through a synchronizer, so a transfer whose address phase ends within five
fabric cycles after ``core_rst_n`` is released can also get ERROR. Reads of
write-only bits return 0. A write to a read-only register gets OKAY and changes
nothing.

Registers
---------

All registers are 32 bits wide, and their reset values are those after a core
reset.

==========  ================  ======  ==========  =================================
Offset      Name              Access  Reset       Fields
==========  ================  ======  ==========  =================================
0x000       CTRL              RW      0           [1:0] DEPTH_FUNC
0x004       BASE_LO           RW      0           [31:12] base address bits [31:12]
0x008       BASE_HI           RW      0           [7:0] base address bits [39:32]
0x00C       CMD               W       n/a         [0] INVALIDATE, [1] FLUSH
0x010       STATUS            R/W1C   0           [0] BUSY (R), [1] RD_ERR, [2] WR_ERR
0x014       ERR_ADDR_LO       R       0           address bits [31:0] of the last error
0x018       ERR_ADDR_HI       R       0           [7:0] address bits [39:32]
0x020       TESTS             R       0           accepted tests
0x024       HITS              R       0           tests that found their line
0x028       MISSES            R       0           tests that did not
0x02C       UPDATES           R       0           accepted updates
0x030       FILLS             R       0           fills sent to the banks
0x034       EVICTIONS         R       0           writes issued to memory
0x038       RD_ERRORS         R       0           read error responses
0x03C       WR_ERRORS         R       0           write error responses
0x040       PROTOCOL_ERRORS   R       0           responses with an unknown ID
==========  ================  ======  ==========  =================================

Bits that the table does not list read 0, and writes to them are ignored. The
base address is aligned to 4 KB. Counters wrap at 2\ :sup:`32`. TESTS and
UPDATES count at acceptance, HITS and MISSES when the bank returns the result,
FILLS when a fill is sent to a bank, EVICTIONS when the write address is accepted
on AW, RD_ERRORS and WR_ERRORS when the R or B beat is taken, and
PROTOCOL_ERRORS when the beat with the unknown ID is taken. A read of a counter,
``STATUS`` or ``ERR_ADDR`` includes every event counted or recorded before its
address phase ends, and none after its data phase ends. ``STATUS`` and
``ERR_ADDR`` record an error when its R or B beat is taken. Writing 1
to ``STATUS.RD_ERR`` or ``STATUS.WR_ERR`` clears it; ``ERR_ADDR`` keeps its
value.

Writes of CTRL, BASE and CMD take effect at a quiet point. The cache stops
taking tests and updates, lets every accepted test return its result and every
accepted update merge, and waits for every fill and every write to memory to
finish. It then applies the write, performs the command if there is one, and
takes traffic again. ``STATUS.BUSY`` reads 1 from the write until the cache takes
traffic again. The AHB write completes when the write has been applied, which is
before a flush finishes, so you poll ``STATUS.BUSY`` for the end of a command.

* FLUSH writes every dirty line to memory and waits for every write response.
  The lines stay cached and clean. Each bank walks its 256 sets, so a flush takes
  at least about 500 cycles, and each dirty line adds about four cycles of its
  bank's time and one write to memory.
* INVALIDATE drops every line without writing it. Updates held only in the cache
  are lost.
* Both bits at once flush first, then invalidate.
* A command written while BUSY is 1 is performed after the current one.

The cached bounds do not depend on the depth function, because they bound the
stored depths themselves, so lines stay cached across a change of
``DEPTH_FUNC``. Updates accepted before the write merge under the old function
and all later ones under the new function. Change the function only when the
depth buffer changes direction, so that every update in flight at the late depth
unit has already been accepted. A change of BASE leaves cached lines in place,
and their later write-backs go to the new buffer. Flush and invalidate before you
move the buffer.

Ordering
--------

Where requests meet on one address or resource the outcome is as follows.

==============================================  ===============================================
Case                                            Outcome
==============================================  ===============================================
Two tests to one bank in one cycle              both are taken; results may return in any order
Test and update to one quad, update accepted    the test sees the update
at an earlier edge
Test and update to one quad, accepted at the    order free: the test sees the update or not
same edge, or test earlier
Back-to-back updates to one line                both are merged, in either order
Update to a line that is being filled           merged into the line as it is installed
Update to a line not cached                     kept in the bank, fill requested, merged at fill
Test to a line not cached                       ambiguous, fill requested
Miss to a line in the eviction buffer           filled from the eviction buffer, newest copy
Miss to a line already in miss tracking         merged with the entry, one read
Fill against lookups in its set                 the fill waits until no lookup of its set is in
                                                flight, then no new access to the set issues
                                                until the fill is written
Fill of a line already present                  dropped; the line keeps its bounds
Fill into a dirty way                           the victim is taken by the eviction buffer first
R and B beats in any order, or with errors      see the AXI4 manager section
AHB transfer during a core reset                ERROR response, nothing is written
Command or CTRL or BASE write during traffic    applied at the next quiet point
==============================================  ===============================================

A test never sees bounds older than those of every update accepted at an
earlier edge to its quad. It may see updates accepted later. A verdict is
therefore always correct for some state of the summary between the test's
acceptance and its result.

Resets
------

``core_rst_n`` and ``fabric_rst_n`` act alone, and each can be asserted at any
time. Both are asserted asynchronously and released through two synchronizer
stages of their own clock, so logic leaves reset on the second rising edge of
its clock after the release.

Core reset:

* Every line becomes invalid. Cached updates are lost, and the summary buffer in
  memory is then stale. Software must clear the summary buffer, or mark it
  unknown, before it uses the cache again.
* Every test, update, miss, fill and write in flight is dropped. Results of
  accepted tests are not delivered.
* ``req_ready`` and ``upd_ready`` are low during reset and rise in the first cycle
  after reset ends. A request offered in that cycle is accepted.
* When ``core_rst_n`` is asserted, ``req_ready`` and ``upd_ready`` fall at once,
  and ``rsp_valid`` and the AXI valids and readies take their reset values at the
  next rising edge of ``core_clk``.
* AXI valids are low during reset. ``axi_rready`` and ``axi_bready`` are low during
  reset and rise in the second cycle after reset ends.
  The interconnect port must be reset with ``core_rst_n``, so that no response to
  a transfer from before the reset arrives after it.
* Registers and counters return to their reset values.
* The AHB port answers every transfer with ERROR while the core domain is in
  reset, including one that was waiting when the reset came. After the reset the
  core domain takes a new request only after it has seen the request line low,
  so no transfer is executed twice.

Fabric reset:

* The AHB port returns to idle with ``hreadyout`` high. A transfer that was in
  progress is abandoned. If the core domain had already executed it, it stays
  executed, and otherwise it is never executed.
* The core domain and all its traffic continue undisturbed.

Hierarchical block ports
------------------------

Each bank ``u_bank0`` to ``u_bank3`` is one ``hiz_bank``. Every port but the
reset and the scan ports is registered inside the partition, and all run on
``core_clk``. The reset comes from the top's synchronizer and is already
synchronous. Flow control is by
credits: the top holds a counter for each input queue of the bank, set to the
queue's depth at reset, and the bank returns one ``*_credit`` pulse for each
entry it takes out.

=====================  =====  ======  =========================================
Port                   Dir    Width   Description
=====================  =====  ======  =========================================
core_clk               in     1       core clock
core_rst_n             in     1       synchronous reset, active low
scan_en                in     1
test_mode              in     1
scan_in                in     4
scan_out               out    4
req_valid              in     1       test, one a cycle, queue depth 4
req_data               in     63      {port, tag, pzmax, pzmin, mask, key}
req_credit             out    1
rsp_valid              out    1       result, no backpressure
rsp_data               out    18      {hit, port, verdict, tag}
upd_valid              in     1       update, queue depth 3
upd_data               in     142     {bounds, mask, key}
upd_credit             out    1
fill_valid             in     1       fill, queue depth 1
fill_data              in     150     {id, line, key}
fill_credit            out    1
fill_done_valid        out    1       the fill of tracking entry id is written
fill_done_id           out    4
miss_valid             out    1       line that needs a fill
miss_key               out    18
miss_credit            in     1       top's miss queue, depth 2
evict_valid            out    1       dirty victim or flushed line
evict_data             out    146     {line, key}
evict_credit           in     1       top's eviction queue, depth 1
cfg_depth_func         in     2       stable except at a quiet point
cfg_cmd_valid          in     1       one-cycle pulse at a quiet point
cfg_cmd                in     2       [0] invalidate, [1] flush
cfg_done               out    1       one-cycle pulse, the command is done
cfg_idle               out    1       no operation is queued or in flight
=====================  =====  ======  =========================================

The bank answers every test. A test whose line is absent answers ambiguous with
``hit`` clear, and the bank sends its key on ``miss_`` if a place is free in its
own miss queue, else it drops the request. It also drops the request when it has
confirmed the fill of that line in the same cycle or in the three cycles before,
because the test read the line's set before the fill's write. An update whose
line is absent keeps its bounds in a merge-buffer entry and always sends its
key. When the bank
writes a fill, it deletes its own queued misses for that line, then sends
``fill_done`` with the fill's id. The top deletes any miss from that bank for
that line that still waits ahead of the miss tracker, so that a miss from before
the fill never starts a second read of a line that the bank holds.

Integration
-----------

The block is delivered as the top's GDS with the four partition copies inside,
the partition's LEF abstract and its Liberty views at SS, TT and FF, the netlists
and SPEF of both levels, and the constraints of both modes. The rest of the chip
must provide the following.

* ``core_clk`` arrives at the south-west corner pin. The block's own tree starts
  there, so the chip's spine ends at the pin and its latency to the pin is the
  same for every copy of the block.
* The interconnect port is reset with ``core_rst_n`` (section Resets).
* Supply comes from flip-chip bumps over the block. The static drop is analysed
  with bumps on a 43.2 um square grid centred on the block, VDD and VSS
  alternating, each a 16 um pad that joins the M9 straps of its own rail under
  it. The chip's bump map must give each rail at least that density over the
  block, and its bumps must land on the block's M9 straps of their own rail. The
  block's sign-off configuration lists the feed points that were used.
* After a core reset the summary buffer in memory is stale (section Resets).
