Protocol models
===============

``make model`` generated both Murphi models with rumur, compiled them with
``cc -O2 -mcx16 -pthread`` and ran each on one thread with a five-minute limit.
Both passed. The script then switched off one design rule at a time and required
the checker to find that rule's failure, and each did.

=================  ==========  ============  ======  ======
Model              States      Rules fired   Time    Result
=================  ==========  ============  ======  ======
messages           2,643,142   13,288,293    148 s   pass
bank pipeline      972,846     3,313,883     76 s    pass
=================  ==========  ============  ======  ======

The first drafts failed in five ways, four of them against the rules of the plan
and the interface as they then stood and one (the last) against a first draft of
the pipeline model itself. Each is kept as a case of the bench's ``models`` run:

* ``evict_queue_miss_race``: a dirty victim still in the top's eviction queue was
  missed by the search, and the read returned the old memory copy.
* ``evict_same_line_write_order``: two eviction-buffer entries of one line were
  written newest first, and the older write landed last.
* ``update_during_writeback``: an update merged into an entry after its
  write-back had taken the data, and the entry was freed.
* ``test_behind_stalled_update``: with the merge buffer full, a test passed an
  earlier update to its line.
* ``fill_back_to_back_one_set``: a second fill chose the way that the first was
  still writing.

The rules that close them are in "Periclase-HIZ specification", section Rules from
the protocol models, and the RTL follows them. The bench's ``models`` run passes.

The models leave out resets, error responses, the commands and the quiet point,
more than one bank and one set, the full sizes of the buffers, and the verdicts.
"Periclase-HIZ protocol models" gives the details.

Fill lock narrowed to updates
-----------------------------

The bank no longer holds tests for a fill's lock (section Throughput of the
specification). The pipeline model was changed to match: a fill waits only for
updates in flight and holds back only new updates of its set, tests issue during
the fill, and the valid flops are read with the SRAMs. The first run of the
changed model stopped at a read of an undefined tag, because the tag compare still
took the valid flops at the compare edge while a fill write had landed behind the
test; reading them with the SRAMs, as the RTL does, closed it. A test that read the
set before the fill's write could then send a miss for the filled line, which the
new assertion "miss sent for a line that the bank holds" reports when the rule
that drops such a miss (``STALE_TEST_MISS_DROPPED``) is cleared.

``make model`` on one thread, with every rule switch set and then each cleared:

=================  ==========  ============  ======  ======
Model              States      Rules fired   Time    Result
=================  ==========  ============  ======  ======
messages           2,643,142   13,288,293    142 s   pass
bank pipeline      1,340,111   4,606,103     77 s    pass
=================  ==========  ============  ======  ======

Every cleared switch found its counterexample, the new one after 71,225 states in
13 steps. Its bench case is the ``same_set`` sweep of a test across the fill of
its own line, which counts the reads of each filled line. Swept over ten offsets
it never reached the stale miss. Swept over 24, it fails with the drop removed from
the RTL (a second read of the line at offsets 11, 12 and 13) and passes with it.
