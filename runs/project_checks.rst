Project checks, first pass
==========================

These are the project's own checks of the targets that the sign-off command does
not measure, run on the frozen RTL, the routed partition of "Partition clock tree
and routing" run 4 and the top's global-route database of "Top level clock tree
and routing" run 4. Each was also seen to fail on its case under ``tests/cases/``.

=========================  ============================  ===================================================
Check                      Input                         Result
=========================  ============================  ===================================================
scan shift                 partition final netlist       4 of 4 chains return the pattern (1,473 inverted,
                                                         1,474 true x 3), 70 s
four-state reset           RTL, Icarus                   no control output unknown in 209 cycles, 2 s
latency per bank           RTL bench, ``latency`` run    9 edges in every bank, spread 0
utilization                partition placed database     54.3% (target 54%, accepted 53.0 to 55.0)
SLVT share                 partition final database      11.7% (3,840 of 32,731 cells)
SLVT share                 top global-route database     8.9% (3,859 of 43,368 cells)
plain channels             top global-route database     12 gaps, none plain between partitions; 1.296 and
                                                         2.160 um at the die edge
pins on top tracks         top global-route database     2,288 of 2,288 partition pins on a track
flat timing, clock tree    both final netlists           not run: the top is not routed
scan shift, top            top final netlist             not run on a routed netlist
=========================  ============================  ===================================================

.. code-block:: text

   3      scan_in[3]             1474     1474     true      true      PASS
   SCAN SHIFT PASS: hiz_bank
   FOUR STATE PASS
   PASS latency: 9 to 9 edges over the four banks (at most 11, equal in every bank)
   PASS utilization: 54.3% of the core less macros and halos (target 54%, accepted 53.0 to 55.0%)
   PASS slvt: 3840 of 32731 standard cells are SLVT, 11.7% (at most 35%)
   PASS pin tracks: 0 of 2288 signal pins of 4 copies off the top's tracks

The utilization figure counts the cells that placement repair added (231 um2),
because repair resizes and removes synthesis buffers and the synthesized area
cannot be taken from the placed database. The floorplan's own estimate from the
synthesized netlist was 53.8%.

Before routing, the scan shift simulation passed all 24 chains of both levels on
the netlists after the clock tree (246 s), and flat timing was run on development
netlists only, whose figures are not recorded here.

``make signoff`` was not run from a clean checkout. The partition's detailed route
took 107 minutes on six threads, and the top's reached about 10% of its first
pass in 10 minutes on eight, so one run does not fit a session. The partition's
sign-off run and the checks above were run one by one on the build.
