Top clock pins and the error lookup
===================================

The eleventh run of make signoff left the top at -106.8 ps of setup at SS, with the
worst path from ``u_memory.u_tracker.state[40]`` to
``u_memory.u_axi.error_quad[13]``, and hold at -4.4 ps at FF on the crossbar's
update data into ``u_bank1``. Flat timing read 643.2 ps of insertion delay and
153.1 ps of skew, both at ``u_bank1``'s registers. The routed database of that run,
with its extracted parasitics, showed three causes.

* The AXI manager's error register took its line address from the tracker's
  shared lookup, behind the read selection's priority logic, so the worst path
  went through the selection and then across the arm to the AXI manager.
* The launching register's leaf, ``clkbuf_leaf_18_clock_top_branch_net_regs``,
  arrived 118.5 ps after its driver at SS. That driver, a level-2 BUFx12f of the
  register branch at (180, 133) um, drove 15 buffers spread over 100 um of the
  arm. The capturing register arrived 92.7 ps earlier.
* The four partition clock pins hung on the root's net, and the router chained
  them. The wire to ``u_bank1`` went west to ``u_bank2``'s pin, then east along the
  north arm on M4 with M3 jogs, then south to ``u_bank1``: about 125 um for a pin
  45 um from the root, with 3.8 kOhm over the net. At FF the pins read:

  ===========  ==========  ==========
  Pin          Slew        Arrival
  ===========  ==========  ==========
  ``u_bank0``  118.9 ps    159.6 ps
  ``u_bank1``  371.6 ps    248.0 ps
  ``u_bank2``  173.2 ps    178.4 ps
  ``u_bank3``  348.5 ps    239.9 ps
  ===========  ==========  ==========

  The tree stage balances on placement estimates, which do not see this wire.

Changes
-------

* The miss tracker gives the error report a lookup of its own on ``error_id``.
  The two lookups are never used in the same cycle, so the behaviour is unchanged.
  The bench passes.
* The tree stage gives each partition clock pin a BUFx24 of its own beside the
  root, with a net that reaches that pin alone.
* An inner tree buffer whose loads reach beyond 50 um keeps the loads within
  40 um. A copy of it on the same input drives the rest from their centre.

Trial 1: from synthesis to global route
---------------------------------------

The top's stages ran from synthesis to global route with both changes, on 4
threads against 10 in ``make``. They used the eleventh run's partition views,
from before the partition's SRAM clock buffers. Figures are each stage's status
line, at SS.

=============================  ==================  ==================
Stage                          Eleventh run        Trial 1
=============================  ==================  ==================
placement repair, setup        +0.4 ps             +0.7 ps
tree, setup before repair      -207.7 ps           -253.8 ps
tree repair, setup             -58.0 ps            -120.8 ps
global route, before repair    -1608.9 ps          -91.2 ps
global route, after setup      -70.7 ps            -2.3 ps
repair
global route, final            -126.7 ps           -7.2 ps
global route, hold             +6.2 ps             +4.7 ps
=============================  ==================  ==================

After the tree repair the trial is worse. Its worst paths run from the update
port's ``upd_valid`` to two clock gate enables, which the global route's repair
then closes, as in the eleventh run. At global route two endpoints fail, both
clock gate enables fed from the tracker's ``quad[110]`` register (-7.2 ps and
-1.1 ps). The error register and the read request are not among the reported
paths.

On the eleventh run's placed database, the tree stage alone with both changes
estimated -193.2 ps of setup before repair, against -207.7 ps. It added three
delay buffers at the root, against two.

Trial 2: repair on the routed top
---------------------------------

The partition's routed repair (extraction in its own session, sizing, threshold
and pin swaps, and hold buffers, then a route of the changed nets) was tried on
the eleventh run's routed top. The script is kept outside the flow as
``flow/eco/top_routed_repair.tcl`` and runs on the tree at its commit. Rebuffering
stopped on RSZ-0074 (the global route of net ``_07958_`` reached one of its two
loads), so the setup repair there neither adds nor removes buffers.

The repair's own estimate went from -106.8 ps of setup and -4.4 ps of hold to
-47.2 ps and +5.0 ps. It touched 168 cells, 102 of them threshold swaps in place,
and left 295 nets to route again. That route ran as a detailed route of the whole
top: after 26 min on 4 threads it had finished 30% of its first pass, with 614
markers. It was stopped. The top's flow still ends at its detailed route.

Both changes are in the next make signoff (the twelfth run).
