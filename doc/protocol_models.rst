Protocol models
===============

The fill, eviction and merge protocol of Periclase-HIZ is checked with two
Murphi models, run by the Rumur model checker. The message model follows the
messages between one bank, the miss tracker, the fill and eviction buffers and
the AXI4 port, one message at a time and in any order. The bank pipeline model
follows one bank clock edge by clock edge, with its tag and data SRAMs, state
flops, merge buffer and fill engine. Both run at the smallest size at which
requests collide.

Running the models
------------------

Run ``make model``. It calls ``model/run.sh``, which generates each verifier
with ``rumur``, compiles it with ``cc -O2 -mcx16 -pthread``, runs it on one
thread with a five-minute time-out, and writes the C source, binary and log to
``build/model/``. The script fails on any error, deadlock, unproven liveness
property or time-out. It needs the Debian package ``rumur``. The target is not
part of CI.

Each model has rule switches, which are constants that are all true in the
checked model. After the two checked runs, the script clears one switch at a
time and requires the model to find the failure that the rule prevents. This
keeps every counterexample below reproducible, and it shows that each
property can fail. The shortened trace of each is written to
``build/model/MODEL_without_SWITCH.trace``.

Message model
-------------

``model/hiz_messages.m`` holds one bank with one set of two ways, three lines,
two updates, a merge buffer of two waiting entries, two miss-tracking entries,
an eviction buffer of two entries and two AWIDs. Lines 0 and 2 share AWID 0.
Each line carries a set of update bits instead of bounds, because the merge is
a union of commutative updates. A copy is newer than another when its set
contains the other.

Every message is a rule that fires independently. The bank sends test misses
and update misses into its own miss queue (depth 2), which moves them into the
top's miss queue (depth 2). The tracker merges a miss into an entry for the
same line, or allocates an entry and searches the eviction path newest first.
On a match the fill is served from that copy, otherwise an AR is issued. A
fill is written into an invalid way, or into any way when all are valid, and a
dirty victim enters the top's eviction queue (depth 1) in the same step. The
bank then deletes its own queued misses for the line and sends ``fill_done``.
The tracker deletes the line's misses still in the top's queue and frees the
entry. The eviction buffer issues AW and W together, and an entry is freed by
its B beat.

On AXI4, memory is sampled by a read at any time between AR and R, and
written by a write at any time between AW and B, so R and B return in any order
across IDs and a read can pass a write. At most one write per AWID is
outstanding. A message that arrives in a state that does not expect it (an R
beat for an entry that is not reading, a ``fill_done`` for an entry without a
fill) stops the run with an error.

Bank pipeline model
-------------------

``model/hiz_bank_pipeline.m`` holds one bank with one set of two ways, three
lines, three updates, a merge buffer of two entries and a miss tracker of two
entries. The lines are a scalarset, so states that differ only by line names
are explored once. Each rule is one clock edge, with at most one input from the
top at that edge: a test, an update, a fill of an outstanding miss, or an
eviction credit. Every decision at an edge reads the registers as they were
before the edge.

==========  =============================================================
Edge        Model
==========  =============================================================
3           scheduler: fill write, fill read, write-back when the merge
            buffer is full, update, test, other write-backs
4           SRAM access: reads of the tag word and both data ways, or a
            write-back, or a fill write with its state flops
5           tag compare against the valid flops, merge search, entry
            allocation for an update
6           way select and forwarding, merge into the entry, the test
            check, the fill's victim data
==========  =============================================================

The depth compare and the partition's port registers hold no protocol state,
so they are not modelled. The top is reduced to a set of outstanding misses,
a fill for each that carries the newest copy outside the bank, and an
eviction port with a credit that the top returns at an edge of its choice.

Properties
----------

=========================================  =========================================================
Property                                   Where it is checked
=========================================  =========================================================
a line is in at most one way               both, invariant
at most one tracking entry per line        message model, invariant
at most one merge entry per line           pipeline, invariant
a merge entry points at its own way        pipeline, invariant (a write-back never lands in a
                                           way that holds another line)
no second read of a line the bank holds    message model, assertion at tracker allocation
no read of a line whose write is           message model, assertion at AR
not acknowledged
the cached copy holds every accepted       message model, invariant on every valid way
update
a clean copy equals the newest copy        message model, invariant
outside the bank
a line not cached has its newest copy      message model, invariant over the eviction queue,
outside, with its waiting bits             the eviction buffer (newest entry) and memory
a test never sees a copy older than        pipeline, assertion at forwarding against the updates
every update accepted before it            accepted at earlier edges
memory is never overwritten by an older    both, assertion at every memory write or eviction
copy
two writes of one line complete in         message model, one write per AWID and the assertion
issue order                                above
no update is lost                          pipeline, invariant whenever the bank is idle
a fill read issues within 4 edges of       pipeline, bounded-progress invariant
waiting for its set
no miss is sent for a line the bank holds  pipeline, assertion when the miss register passes a
                                           miss to the tracker
every request is eventually answered       both, Rumur deadlock detection and a liveness
                                           property that every state can drain to idle
=========================================  =========================================================

Results
-------

The figures are from the run of ``make model`` on one thread that is recorded as
"Protocol models" in the run records.

===================  ===========  ============  ========  ======
Model                States       Rules fired   Time (s)  Result
===================  ===========  ============  ========  ======
messages             2,643,142    13,288,293    142       pass
bank pipeline        1,340,111    4,606,103     77        pass
===================  ===========  ============  ========  ======

Each variant with one rule switch cleared finds its counterexample:

==============================  ========================================  ==========  =====
Variant                         Property that fails                       States      Steps
==============================  ========================================  ==========  =====
TOP_DELETES_STALE_MISS          no second read of a line the bank holds   117,192     11
FREE_ON_WRITE_RESPONSE          no read of an unacknowledged line         1,595,190   29
SEARCH_EVICT_QUEUE              no read of an unacknowledged line         1,557,091   27
WRITE_IN_AGE_ORDER              newest copy outside                       2,070,999   43
FILL_WAITS_FOR_UPDATES          merge entry points at its own way         408,784     24
FILL_BLOCKS_NEW_UPDATES         fill read within 4 edges                  46,178      11
VICTIM_SKIPS_MERGES             no update lost                            563,605     29
VICTIM_SKIPS_FILLS              no update lost                            316,397     20
ENTRY_KEPT_FOR_WINDOW           test sees no older copy                   256,081     19
MERGE_REARMS_WRITE              no update lost                            295,027     20
TEST_WAITS_FOR_UPDATE           test sees no older copy                   76,529      13
STALE_TEST_MISS_DROPPED         no miss for a line the bank holds         71,225      13
==============================  ========================================  ==========  =====

Known hazards
-------------

The models were built to look for the following hazards. Each row gives what
the models show for the design as the plan and the interface specify it.

==========================================  ============================================================
Hazard                                      Result
==========================================  ============================================================
stale tag word rewritten by two updates     prevented by construction, because only a fill writes the
to two ways of one set                      tag word and the state is in flops. The pipeline writes the
                                            tag word only at a fill write, and the way invariants hold.
writes and reads of one line reordering     prevented by freeing an eviction-buffer entry only at its B
on AXI4                                     beat and by one write per AWID, but only with the two added
                                            rules on the eviction queue search and the write order
a fill racing updates in its set            prevented by the fill's wait (FILL_WAITS_FOR_UPDATES)
a merge entry lost between search and       prevented by the search window, but only with the added rule
write-back                                  that a merge after the write-back issue writes again
an update to a line not cached dropped      prevented: the waiting entry is merged at the fill write
a miss from before a fill starting a        prevented by the top's deletion of stale misses at
second read after the fill was confirmed    ``fill_done`` (TOP_DELETES_STALE_MISS)
steady tests or updates to one set          prevented, because a fill does not wait for tests and holds
starving a fill of that set                 back new updates of the set while it waits
                                            (FILL_BLOCKS_NEW_UPDATES); the fill read issues within 4
                                            edges
a test that read its set before the fill    prevented by dropping a test miss for a line confirmed at
of its line starting a second read          that edge or the next three (STALE_TEST_MISS_DROPPED)
==========================================  ============================================================

Counterexamples against the specification
-----------------------------------------

Five failures were found with rules that the plan and the interface do not
state. Each was fixed in the model by the smallest added rule, which the
checked model now holds behind its switch. Each gives a bench test for the
top-level testbench.

``evict_queue_miss_race``
  A fill into a dirty way puts the victim in the top's eviction queue and
  writes the way. A test to the victim then misses, and its key reaches the
  miss tracker while the victim is still in the queue. The search of the
  eviction buffer finds nothing, and the AR returns the old memory copy, which
  is installed. Fix: the tracker's search also covers the eviction queues, and
  an entry there counts as newer than any in the buffer. The RTL meets the same
  rule another way: a bank's misses wait while that bank's eviction queue holds
  anything, so the victim is in the buffer before the search. Bench test: evict a
  dirty line while the eviction buffer input is held off, then test the
  evicted quad at once, and check that the next test of that quad sees the
  updates.

``evict_same_line_write_order``
  A line is evicted (entry A), refilled from A, updated and evicted again
  (entry B) before A's write is issued. B issues first, completes and is
  freed. A then writes the older copy, and the search for the line finds A.
  Fix: the eviction buffer issues the writes of one AWID in the order in which
  it took the entries. Bench test: hold AWREADY low during evict, refill,
  update and evict of one line, then release it and check memory against the
  reference model.

``update_during_writeback``
  An update issued one edge before its entry's write-back searches the entry
  at the edge after the write-back issued, and merges into it after the write
  data was taken. The entry is freed at the end of its window and the update
  is lost. Fix: a merge into an entry whose write-back has issued makes it
  pending again, so it is written back a second time before it is freed.
  Bench test: two updates to one line with a one-cycle gap, timed so that the
  write-back takes the slot between them, then a flush and a check of memory.

``test_behind_stalled_update``
  Every merge-buffer entry is taken (waiting entries and entries in their
  write-back window), so an update cannot issue. A test to the same line,
  accepted one edge later, issues and reads the line without the update.
  Fix: a test does not issue while the bank's update queue holds an update to
  its line. Bench test: fill the merge buffer with update misses, send an
  update and then a test to a cached quad, and check the verdict against the
  merged bounds.

``fill_back_to_back_one_set``
  Two fills to one set issue back to back. The second fill's read issues
  while the first fill's write has not yet set the state flops of its way,
  so the second fill takes the same invalid way and overwrites the first
  line without eviction. The specified rule that victim selection skips ways
  with fills pending covers this case once a fill write in flight counts as
  pending. Bench test: two misses to one set of an empty bank whose fills
  arrive on consecutive cycles, then updates to both lines and a flush.

Decisions made in the models
----------------------------

The plan and the interface leave these points open. The models take the
choices below, and the RTL must take the same or state its own.

* A fill waits only for updates between issue and forwarding. Tests, write-backs
  and fill writes do not hold it, and write-backs may issue while a fill waits.
  Without that, a fill whose every way has a pending merge could never choose a
  victim. The RTL also waits for write-backs and fills of the set, which only
  delays the fill.
* Once a fill waits, no new update to its set issues until its write issues.
  Tests to the set issue as usual. The fill then waits at most 4 edges for its
  read.
* A test miss for the line of a fill confirmed at that edge or at one of the
  next three edges is dropped, because the test read the set before the fill's
  write. The bench's ``same_set`` run sweeps a test across the fill of its line
  and checks that the line is read once.
* One fill is in progress per bank. The next fill leaves the fill queue at the
  edge at which the previous fill's write issues.
* The victim is chosen when the fill read issues, from the state flops: an
  invalid way first, else the rotating way, else another way, skipping ways
  with a merge entry whose write-back has not issued and a way whose fill write
  issued at the previous edge. The rotating pointer moves past the victim at
  the fill write. If no way can be chosen, the fill waits.
* A fill write sets the valid and dirty flops at the edge at which the SRAM
  takes the write. A write-back sets the dirty flop when it issues.
* An entry written back at edge w is matched by searches at w+1 and w+2 and is
  freed at w+3. A search at the freeing edge does not match it.
* A merge into an entry whose write-back has issued makes it pending again.
* An update issues only when more entries are free than updates issued and not
  yet searched, so that allocation at the search edge always finds an entry.
  The model takes "merge buffer nearly full" as no free entry.
* A test does not issue while the update queue holds an update to its line.
* At a fill write, the waiting entry's bits are merged into the written line,
  the line is installed dirty, and the entry becomes a written-back entry of
  that way for its window.
* The allocation at the search edge is visible to the next edge's search,
  which is what the address-equal bypass provides.
* An update miss takes the bank's miss register before a test miss. A test
  miss that finds the register full is dropped.
* The tracker's search covers the eviction queue before the eviction buffer.
* The eviction buffer writes the entries of one AWID in age order.
* The top deletes a bank's misses for a line from everything between the
  bank's port and the tracker when it takes that bank's ``fill_done``, before
  it frees the entry.
* A fill served from the eviction buffer carries the copy found by the search
  and installs the line clean. The buffer entry still writes it to memory.
* A dirty victim enters the top's eviction queue at the step of the fill write.
  In the pipeline, the fill write waits for the eviction credit.

What the models leave out
-------------------------

* Resets, read and write error responses, responses with an unknown ID and
  the counters.
* FLUSH, INVALIDATE, the quiet point and changes of the depth function or the
  base address.
* More than one bank and more than one set. Each bank has its own queues, and
  sets of one bank interact only through the scheduler and the merge buffer.
* The full sizes: 16 tracking entries, 64 eviction-buffer entries,
  ``MERGE_DEPTH`` of 4 and the partition queue depths.
* AXI handshake stalls other than delay, the verdict computation and the
  result queues of the test ports.
* A fill of a line that is already present. The model's top never sends one,
  so the drop path is not reached.
* In the pipeline, two inputs from the top at one edge.
