# Periclase-HIZ

Periclase-HIZ is the hierarchical-Z summary cache of one GPU raster engine, in ASAP7
at 1.1 GHz. It answers two quad tests a cycle with cull, accept or ambiguous for each
tile, merges late depth bounds into its lines, and keeps the summary buffer in memory
current over a 128-bit AXI4 manager port. The top level `hiz_cache` holds the
crossbars, miss tracking, the memory and configuration interfaces and four register
files. It places four copies of one hardened bank partition, `hiz_bank`, each with a
tag SRAM and four data SRAMs.

![Top level, routed](runs/pictures/hiz_cache_routed.png)

The design is not signed off. `make signoff` from a clean checkout of ac0fdca failed at the top on
items that the pending list does not cover. The routing check found 344, 2,430 and 867
corner-to-corner spacing markers on M2, M3 and M4, and the kit's DRC deck 271 and 1,621 on M2 and
M3. Ten wires of the database, all on M2, were missing from the GDS (the DRC and LVS checks'
`gds/wires`). Five of 1,022 port registers were clocked up to 54.9 ps from the mean arrival at SS,
against 5% of the period (45.5 ps). Two causes were found ("Sign-off from a clean checkout",
fourteenth run):

* The threshold swap stage wrote its database after extracting the routed wires in the same
  session, and extraction drops the detailed router's patches. The wires are now extracted in a
  session of their own (cbaa2b9).
* The tree stage left two clock gates' port registers late: the AXI write gate's registers sat
  below a gated tree three levels deep, and the configuration read data's gate hung on a leaf 134 um away. The tree
  stage now hangs a gate on its nearest leaf when its own is far, and taps a late port-register
  gate higher (c7a627f). On the tree stage's database the worst port register moved from 56.4 to
  25.7 ps after the mean at SS, on placement estimates. The gate delays after the tree and at
  global route also keep each port register 10 ps inside its window (cbaa2b9).

A fourteenth run of `make signoff` with both fixes had not ended when this was written; until it
does, the top's routing, DRC, LVS and clock checks are open. The last run whose top sign-off ended
is the twelfth, at e419086, before the swap stage: SIGNOFF OPEN with slack alone open, and every
other check passed, the level check included. Every miss that a run has measured is listed in
`signoff/pending` with its figure.

Status:

* Closed: the specification and its review, the protocol models, the RTL of both levels, the
  testbench with its mutant and coverage checks, the constraints of both modes, the partition's
  sign-off, and the clock insertion delay and skew across both levels (twelfth run).
* Open: the top's routing, DRC, LVS and clock checks until a run with both fixes ends, the top's
  setup and hold, flat setup and hold, and the sustained rate with misses above 1%.

## Targets

Figures from the twelfth run unless the row names another; the partition's are from its second sign-off in that run, with the pending list of commit 92c024b.

| Target | Limit | Measured | Met | Run |
|---|---|---|---|---|
| Quad tests a cycle | at least 2.0 | 2.0000 in the bench (4% misses, 100-cycle memory, seed 1); 1.9872 to 1.9978 in three other seeds at 4%, 1.9604 to 1.9924 at 5%; 2.0000 in every seed up to 1% | no | bench run `workload`; sustained-rate sweep (section Throughput of the specification) |
| Updates a cycle | at least 0.5 | 0.5000 in the bench; 0.4974 to 0.4992 in three other seeds at 4% | no | as above |
| Tile test latency, every bank | at most 11 cycles, spread 0 | 9 cycles in every bank, spread 0 | yes | latency per bank script |
| Setup at SS, partition | slack at least 0 | +0.6 ps (extracted) | yes | twelfth run |
| Hold at SS and FF, partition | slack at least 0 | +31.1 ps SS, +2.5 ps FF | yes | twelfth run |
| Clock slew, partition | at most 60 ps at TT | 41.3 ps | yes | twelfth run |
| Setup at SS, top | slack at least 0 | -41.4 ps on 3 of 16,348 endpoints (extracted), all clock gate enables behind upd_valid and the eviction buffer's error register | no | thirteenth run, slack check |
| Hold at SS and FF, top | slack at least 0 | no endpoint misses at SS or FF, in both modes | yes | thirteenth run, slack check |
| Flat timing, both levels | slack at least 0 | setup -60 ps SS on 47 endpoints, hold -8 ps FF on 6; shift mode meets both | no | flat timing script |
| Clock insertion delay | at most 595 ps | 473.0 to 563.0 ps at SS | yes | flat timing script |
| Skew across the hierarchy | at most 100 ps; port registers within 5% of the period (45.5 ps) of the mean | 89.9 ps flat; 74.9 ps at the top's registers and port-register skew 29.3 ps in the twelfth run; port-register skew 54.9 ps at SS at ac0fdca | no | flat timing script and sign-off; clean checkout of ac0fdca |
| SLVT share | at most 35% | partition 11.6%, top 14.2% | yes | SLVT script |
| Partition starting utilization | 54% | 54.3% inside the frozen outline | yes | utilization script |
| Outline | die 149.904 x 110.160 um and 345.384 x 266.760 um | 16,513.4 um2 and 92,134.6 um2 as frozen | yes | sign-off goals and floorplan check |
| Plain channels | at most 12 um | none wider (12 gaps) | yes | channel script |
| Partition pins on top tracks | every pin | 2,288 of 2,288 | yes | pin track script |
| Static IR drop | 3% (2.5% top, 0.5% partition) | top 2.462%, partition 0.258% | yes | twelfth run |
| Partition cells | 22,000 planned; the limits hold 44,000, and sign-off 1.5 times that | 27,270 synthesized, 32,950 placed and routed | yes | twelfth run |
| Top cells | 16,000 planned; the limits hold 32,000, and sign-off 1.5 times that | 32,306 synthesized, 40,200 placed and routed | yes | twelfth run |
| Mutants caught | 85% of 30, 70% of 20 in control | top 100% and 90% in control, partition 96.7% and 100% | yes | twelfth run |
| Coverage | 90% of lines and branches | top 99.7% and 99.5%, partition 99.6% and 99.6% | yes | twelfth run |
| Scan shift | every chain | the partition's 4 chains, and the 20 chains of the top with its partitions, shift | yes | scan shift script |
| No control output unknown after reset | every control output | passes | yes | four-state script |
| DRC and LVS | clean | both levels passed in the twelfth run; at ac0fdca the top's DRC found 271 M2.S.6 and 1,621 M3.S.6 markers and more, and 10 database wires on M2 missing from the GDS | no | twelfth run; clean checkout of ac0fdca |

Each run is recorded under `runs/` with its title as given here, and the table of
runs is there too. The SRAMs and register files have only a typical timing view, so
every timing figure that rests on them is an estimate with a 10% derate.

## Using it

The project needs these tools, as installed on the build machine: the `signoff`
command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`, platform asap7) with KLayout and its Python module (`$PYTHON_EXE`),
Yosys with `read_slang`, Verilator 5, Icarus Verilog, and Debian's `rumur` for the
protocol models.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: everything that CI runs (`make ci`) |
| `make bench` | the testbench through the sign-off tool |
| `make mutants` | the testbench with the mutant and coverage checks |
| `make model` | the two Murphi protocol models (outside CI) |
| `make bank-views` | the partition to GDS, with its LEF, Liberty (SS, TT, FF), netlist and SPEF |
| `make top-final` | the top to GDS on the partition's views (and the partition first) |
| `make signoff` | both levels to GDS, the sign-off command at both levels, and the project's checks (about 7 h on 15 cores for a whole run: in the twelfth run the partition to its views took 1 h 25 min, the top to global route 50 min, and the top's detailed route over 2 h 50 min before its fourth pass ended) |
| `make scan-shift`, `four-state`, `flat-timing`, `utilization`, `channels`, `slvt`, `pin-tracks`, `latency-per-bank` | one project check each |
| `make bumps` | writes the bump feed points of the top's grid into its sign-off configuration |

`make ci` runs the bench with mutants and coverage at both levels beside the
partition's flow through placement, and then the early sign-off of the top's
synthesized netlist. The partition's flow stops on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply, and is
followed by its early sign-off, the floorplan and scan check, the utilization and
four-state checks, and the cases under `tests/cases/` that show the project's own
checks failing on a bad input.

The sign-off command checks what it can. The project's own scripts cover the rest:
the scan shift simulation of every chain at both levels, the four-state reset
simulation, flat timing across both levels with the clock insertion and skew check,
the partition's starting utilization, plain channel width, SLVT share, the
partitions' pins on the top's tracks and the latency of every bank.

## Where things are

| Folder | Contents |
|---|---|
| `rtl/` | the RTL: `hiz_pkg.sv`, `bank/` for the partition, `top/` for the top level |
| `models/` | simulation models of the SRAM and register-file macros |
| `tb/` | the self-checking testbench, its reference model, and the scan and four-state benches |
| `model/` | the Murphi protocol models |
| `constraints/` | constraints by level and mode (`func`, `shift`) |
| `flow/` | ORFS synthesis settings and the OpenROAD stages of both levels; `flow/eco/` holds the routed top repair, a trial outside make and CI that runs on the tree at commit 91f51c1 ("Top clock pins and the error lookup", trial 2) |
| `scripts/` | the project's checks, `make signoff` and the bump generator |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `doc/` | the specification, the interface, the design review and the protocol models |
| `runs/` | run records, the table of runs and the layout pictures |
| `tests/cases/` | inputs on which the project's own checks must fail |
