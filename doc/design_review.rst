Periclase-HIZ design review
===========================

The plan was reviewed against the requirements before design work began, by
working concrete cases through it and recomputing its budgets. The review was made
by reading, and nothing was run for it. Each row gives a failing case, its severity,
the fix now in "Periclase-HIZ specification" or the reason for none, and the test
or run that covers it. Rows DR-13 to DR-18 come from a second review of the plan
after the first fixes, and DR-19 and DR-20 from a review of the wider power mesh,
the centred bumps and the top's placement density. Bench runs are named as in "Periclase-HIZ specification",
section Verification. Every bench run and both protocol models named here pass on
the current design, and the floorplan, placement, clock tree, routing and
sign-off runs are recorded in the run records. The top's static IR-drop check
(DR-16, DR-19) has run on the routed top of run 11 ("Top level route and
sign-off") with the current mesh and passes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Two updates to lines in ways 0 and 1 of one set both read the shared tag
       word. The second write-back restores the first line as clean, so its
       merged bounds do not reach memory, and a fill inside the window is undone
       in the same way.
     - high
     - Valid and dirty bits are kept in flops. The tag SRAM is written only by
       fills, as a read-modify-write with the set locked.
     - same_set, bank pipeline protocol model
   * - DR-2
     - A miss reads memory while the line's write is still in flight, or two
       writes of one line complete in the wrong order, so the cache or memory
       ends with an older copy.
     - high
     - An eviction-buffer entry is freed only by its write response and is
       searched newest first. All writes of a line use the same AWID, and a
       fill into a dirty way waits until the eviction buffer holds the victim.
     - axi_order, message protocol model
   * - DR-3
     - A fill picks the way of a dirty line whose update has issued but not yet
       allocated its merge entry, and the update's write-back later overwrites
       the new line. A test just ahead of its own line's fill can also install
       that line in two ways.
     - high
     - A fill locks its set against updates and waits while any update,
       write-back or fill of the set is between issue and forwarding. Tests to
       the set issue during the fill, and a test miss for a line that the bank
       has just confirmed is dropped. A fill of a line already present is
       dropped, and a tracker entry is held until the bank confirms the fill.
     - same_set, with an assertion that the tag compare never matches two ways
   * - DR-4
     - A merge entry writes back and is freed after a second update to the line
       has read the old SRAM data, so the first update is lost. An update
       directly behind another misses its entry if entries are allocated after
       the search.
     - high
     - Entries are allocated at the search edge with an address-equal bypass,
       stay searchable until no earlier read can return, and win over SRAM data
       at forwarding.
     - merge
   * - DR-5
     - Both test ports send to one bank, and the first port's next test goes to
       an idle bank, so two results for one port arrive in one cycle at a port
       without result backpressure.
     - medium
     - Each port has a result queue whose free places gate ``req_ready``.
     - workload (each tag returned once on its port), ports
   * - DR-6
     - After power-up or a core reset the tag SRAM holds random or stale tags,
       so tests hit on garbage and the first compare is unknown in four-state
       simulation.
     - high
     - The line state flops are cleared by reset, so all lines are invalid. The
       integration notes say that cached updates are lost with a core reset.
     - core_reset, four-state simulation (Icarus), which passes
   * - DR-7
     - A read response from before a core reset installs old data for a new
       line, a reset between AW and W pairs the next W with the old address, and
       a DECERR returning zeros installs bounds that cull everything.
     - high
     - ``axi_rready`` and ``axi_bready`` are low in reset, and the interconnect
       port is reset with ``core_rst_n``. A read error installs all tiles
       unknown, a write error is counted, and both set a sticky status with the
       address.
     - core_reset, axi_order
   * - DR-8
     - An AHB transfer during a core reset waits for an acknowledge that does not
       come, a fabric reset in mid-handshake clears the data while the core
       still sees the request, and a toggle handshake replays the last write
       after a core reset.
     - high
     - A four-phase handshake in which each side sees the other's reset, the
       sending data register is not reset, each transfer during a core reset
       gets ERROR, and nothing is replayed.
     - ahb_crossing, fabric_reset, crossings check of sign-off
   * - DR-9
     - The SRAMs must stand upright because their pins lie on M4 along one long
       side, and their long sides total 378 um against about 235 um of width
       plus height in a partition sized for 54%.
     - high
     - All five stand in one row along the outer south edge, the data SRAMs in
       two facing pairs around pin channels, the tag SRAM nearest the inner
       corner, in a partition of about 140 by 100 um.
     - the partition floorplan check, global route of the partition
   * - DR-10
     - Sized by their cells the arms would be about 10 um wide, but about 700
       wires run along them next to the centre and the AXI port has about 430
       pins.
     - medium
     - The arms are at least 26 um wide, 30 and 40 um in the first estimate,
       with the AXI pins at the north end of the vertical arm, and the die is
       first estimated at 310 by 240 um.
     - global route of the top on the partition abstracts, overflow read at the
       centre
   * - DR-11
     - Way select, forwarding, a 16-bit compare and the verdict in one stage
       nearly fill the period at the slow corner in RVT, and the one-cycle merge
       loop at 16 entries exceeds it.
     - medium
     - One reserve cycle separates way select from the depth compare, so the
       latency is 9 of 11 cycles, and these paths may use LVT and SLVT within the
       cap.
     - report_checks at SS after synthesis and after placement, at
       ``MERGE_DEPTH`` 5 (the value set)
   * - DR-12
     - A mirrored copy cannot put pins on M4 and M6 on the top's tracks at once,
       because the two layers need its edge on different grids.
     - low
     - One pin layer for each edge, M4 on the east edge and M5 on the north
       edge.
     - the floorplan check of pin tracks, and the pin track script on the top's
       global-route database of run 4 (2,288 of 2,288 pins on a track in
       "Project checks, first pass")
   * - DR-13
     - The plan left an update to a quad that is not cached undefined, and
       dropping it leaves memory with bounds that no longer enclose the depths.
       With zmin 1000 in memory and a dropped update of 500 to 2000, a later test
       of 700 to 800 under less is accepted although some pixels hold 500.
     - high
     - An update miss requests a fill. Its bounds are kept in a merge-buffer
       entry that waits for the fill and are merged when the line is installed.
     - merge
   * - DR-14
     - With all 16 tracker entries busy, a fill confirmation queued behind misses
       can wait indefinitely, or a miss queued before a fill can start a second read
       after the fill is confirmed.
     - high
     - Confirmations have their own path. The bank and the top delete queued
       misses for a line when its fill is written and confirmed.
     - tracker_full, message protocol model
   * - DR-15
     - A test accepted one edge after an update to the same quad can issue first
       and answer from the older bounds.
     - high
     - The top holds the test while the update waits there for the bank, and the
       bank issues updates ahead of tests.
     - merge
   * - DR-16
     - The top's IR run had no power figure for the partitions, so it would read
       the drop of the top's cells only.
     - medium
     - The power of each partition, from its workload run, is applied at its
       supply pins in the top's run.
     - the top's sign-off ir check, which read 2.43% on VDD and 2.42% on VSS
       on the routed top of run 11 with the current mesh ("Top level route and
       sign-off"), against 6.11% and 5.46% with the first mesh of run 6. The
       partition's first full sign-off run gives 40.8 mW and 0.476% of drop.
   * - DR-17
     - Tests to one quad in every cycle can keep its set busy so that its fill does
       not issue, and two test ports on one bank can take all slots so that merge
       write-backs stop and the merge buffer fills.
     - medium
     - Once a fill waits, no new access to its set issues. Write-backs take
       priority when at most two merge-buffer entries are free.
     - ports
   * - DR-18
     - After a core reset shorter than the handshake, the core side can still see
       the request high and execute a configuration write a second time.
     - medium
     - After a core reset the core side takes a request only after it has seen
       the request low.
     - ahb_crossing
   * - DR-19
     - The plan gave no total power and no supply for the 3%, so the 2.5% share
       of the new mesh could not be checked. A hand model of the mesh gives 27 to
       43 mV an ampere on each rail, which leaves room for only 0.26 to 0.35 W.
     - medium
     - The plan states the 0.7 V basis, the top's 201 mW from run 6 and the
       expected drop of 1.1 to 1.8% as an estimate.
     - the top's sign-off ir check on the new mesh (2.43% on VDD, run 11)
   * - DR-20
     - The plan gave no strap offset. With the straps at multiples of 7.2 um a
       pad would lie over one whole strap of its rail and two partly, not the
       two straps that it names.
     - low
     - The plan states the offset. Two whole straps of a bump's rail lie under
       its pad, 1.4 and 5.8 um from its centre for one rail and 2.2 and 5.0 um
       for the other.
     - ``make bumps`` (480 feed points, two straps a bump) and the top's DRC

The first review also moved the split of the IR-drop limit toward the top, without
a failing case, because a partition's drop is small and the top brings the
current in through thin M9.
