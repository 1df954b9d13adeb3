Top level closure trial
=======================

Run 12 tried four changes to the top's flow at once, on the partition views of
the committed build, to judge them at global route. It ran at the lowest
priority beside the third clean-clone run of ``make signoff`` (Sign-off from a
clean checkout), so it had one to three cores and its stage times mean nothing.
Its scripts are commit 610a98f on the branch ``top-closure``, not on the main
line.

Changes
-------

* Routing strips. The register files stand four halos (4.32 um) from the
  partition edges in place of two, and the rows in the strip between them are
  removed with their taps and end caps. A placement blockage there left 888 end
  caps outside any usable row, which stopped the placement stage (DPL-0033). The
  strips are for the partition pins that faced the back of the register files in
  run 11 (Top level route and sign-off, section Route).
* Scan-enable slew. The repair at global route lifts the case analysis of
  ``scan_en`` and ``test_mode`` around ``repair_design``, as the repair at
  placement does, so that the scan-enable loads added by the tree stage's gate
  copies are buffered.
* Register-file hold. After the hold repair at global route, every register-file
  input with less than 20 ps of hold gets a BUFx2. Run 11's global route had 99
  such inputs.
* Result queue at the centre. The 532 registers of the response crossbar are
  held in an inclusive region at the centre of the cross (x 140.4 to 194.2 um, y
  112.3 to 154.4 um). In run 11 the queue sat at the west end of the arm, about
  140 um from the result pins of ``u_bank1`` and ``u_bank3``, and those writes
  gave 220 of the 422 setup misses.

Result
------

======================  ===========  ===========
Stage                   Run 11       Run 12
======================  ===========  ===========
Placement, setup        -5.2 ps      +1.6 ps
Cells after placement   34,143       34,591
After the tree, setup   -173.7 ps    -251.5 ps
After the tree, hold    -87.2 ps     -78.7 ps
After repair, setup     -35.4 ps     -120.7 ps
After repair, hold      +7.6 ps      +7.9 ps
Global route            11 extra     over 80 extra iterations, stopped
                        iterations
======================  ===========  ===========

After the tree the worst path ran from ``upd_valid`` into the enable of clock
gate ``_54799_``, with 116 ps of wire from the enable buffer to the gate. The
region split 13 more clock gates into copies (27 against 14), and the global
route of the crowded centre did not settle: its first routing was still in its
overflow iterations after more than two hours on about one core, when the trial was stopped to
leave the cores to the sign-off run.

Diagnosis and next step
-----------------------

The centre of the cross already holds the request crossbar and most of the
crossing wires, and the region added the queue's cells and its 16-to-1 read
multiplexers there. The region is taken out of the next trial. The strips and
the two repairs at global route act only on their own nets and pins and go on
to a routed run, where the strips can be judged by the route time and the
repairs by sign-off.
