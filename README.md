# Periclase-HIZ

Periclase-HIZ is the hierarchical-Z summary cache of one GPU raster engine, in ASAP7
at 1.1 GHz. It answers two quad tests a cycle with cull, accept or ambiguous for each
tile, merges late depth bounds into its lines, and keeps the summary buffer in memory
current over a 128-bit AXI4 manager port. The top level `hiz_cache` holds the
crossbars, miss tracking, the memory and configuration interfaces and four register
files. It places four copies of one hardened bank partition, `hiz_bank`, each with a
tag SRAM and four data SRAMs.

![Top level, routed](runs/pictures/hiz_cache_routed.png)

The design is not signed off. The sixteenth run of `make signoff`, in a fresh clone with an empty
HOME, built the partition on the current RTL, and its sign-off gave SIGNOFF PASS with 27 checks
passed: setup +3.9 ps at SS, hold +4.7 ps at FF, clock slew 58.3 ps at TT. Its bench checks,
which simulate the whole cache, ran with the trial eviction buffer below in the top. The top of that run was
built on a trial eviction buffer that issued the oldest write with a free AWID, and its global route
stage stopped (setup -1,607 ps on long nets, then DPL-0036). The eviction buffer was put back to the
in-order write issue that the fourteenth and fifteenth runs built, so the top of the current RTL has
no layout yet. The top's figures below are those of the fourteenth run, whose partition had the RTL
before the sustained-rate change ("Sign-off from a clean checkout", sixteenth run).

In the fourteenth run, in a fresh clone at c7a627f with an empty HOME, both levels were built and
the partition gave SIGNOFF PASS. The top's sign-off failed only on its pending row for slack, under
which nothing failed any more: setup +8.8 ps at SS and hold +6.3 ps at FF. The row was removed
(8f481ce) and the top's sign-off was run again on the same build, with `--record`: SIGNOFF PASS, 28
checks passed. Flat timing fails: setup -31 ps at SS on 460 endpoints, from the top's reset
synchronizer into the partitions, and hold -1 ps at FF on 2 endpoints inside two partitions. Every
miss is listed in `signoff/pending` with its figure.

The failures of a clean checkout of ac0fdca, which that run mends, are recorded in "Sign-off from a
clean checkout", fourteenth run, section Failures of ac0fdca.

Status:

* Closed: the specification and its review, the protocol models, the RTL of both levels, the
  testbench with its mutant and coverage checks, the constraints of both modes, the partition's
  sign-off on the current RTL (sixteenth run), the top's sign-off on the RTL before the
  sustained-rate change (fourteenth run), and the clock insertion delay and skew across both levels.
* Open: the top's build and sign-off on the current RTL, flat setup and hold, and the sustained
  rate at 4% of misses (2% is met).

## Targets

Figures from the fourteenth run unless the row names another; the top's sign-off figures are from its first sign-off in that run, which the second repeats on the same build. Partition rows are from the sixteenth run.

| Target | Limit | Measured | Met | Run |
|---|---|---|---|---|
| Quad tests a cycle | at least 2.0 | 1.9981 in the bench, its lowest window (4% misses, 100-cycle memory); over six seeds 2.0000 in every window at 0% and 2%, 1.9364 to 2.0000 at 4% with 16 of 24 windows below | no | bench run `workload`, RTL ("Sustained rate at 2% and 4% of misses") |
| Updates a cycle | at least 0.5 | 0.4992 in the bench; over six seeds 0.5000 at 0% and 2%, 0.4708 to 0.5000 at 4% | no | as above |
| Tile test latency, every bank | at most 11 cycles, spread 0 | 9 cycles in every bank, spread 0 | yes | latency per bank script |
| Setup at SS, partition | slack at least 0 | +3.9 ps (extracted) | yes | sixteenth run |
| Hold at SS and FF, partition | slack at least 0 | +12.5 ps SS, +4.7 ps FF, in both modes | yes | sixteenth run |
| Signal slew, partition | at most 320 ps at FF | no pin over | yes | sixteenth run |
| Clock slew, partition | at most 60 ps at TT | 58.3 ps | yes | sixteenth run |
| Setup at SS, top | slack at least 0 | +8.8 ps (extracted) | yes | fourteenth run |
| Hold at SS and FF, top | slack at least 0 | +15.6 ps SS, +6.3 ps FF, in both modes | yes | fourteenth run |
| Flat timing, both levels | slack at least 0 | setup -31 ps SS on 460 endpoints, hold -1 ps FF on 2; shift mode meets both | no | flat timing script |
| Clock insertion delay | at most 595 ps | 472.9 to 552.0 ps at SS | yes | flat timing script |
| Skew across the hierarchy | at most 100 ps; port registers within 5% of the period (45.5 ps) of the mean | 79.2 ps flat; 59.8 ps at the top's registers and port-register skew 32.6 ps | yes | flat timing script and sign-off |
| SLVT share | at most 35% | partition 13.2% (sixteenth run), top 12.4% | yes | SLVT script |
| Partition starting utilization | 54% | 54.2% inside the frozen outline | yes | utilization script, sixteenth run's placed partition |
| Outline | die 149.904 x 110.160 um and 345.384 x 266.760 um | 16,513.4 um2 and 92,134.6 um2 as frozen | yes | sign-off goals and floorplan check |
| Plain channels | at most 12 um | none wider (12 gaps) | yes | channel script |
| Partition pins on top tracks | every pin | 2,288 of 2,288 | yes | pin track script |
| Static IR drop | 3% (2.5% top, 0.5% partition) | top 2.463% (fourteenth run), partition 0.184% | yes | sixteenth run |
| Partition cells | 22,000 planned; the limits hold 44,000, and sign-off 1.5 times that | 27,942 synthesized, 33,101 placed and routed | yes | sixteenth run |
| Top cells | 16,000 planned; the limits hold 32,000, and sign-off 1.5 times that | 31,668 synthesized, 40,041 placed and routed | yes | fourteenth run |
| Mutants caught | 85% of 30, 70% of 20 in control | top 100% and 90% in control, partition 96.7% and 100% | yes | fourteenth run, partition sixteenth run |
| Coverage | 90% of lines and branches | top 99.7% and 99.5%, partition 99.6% and 99.6% | yes | fourteenth run, partition sixteenth run |
| Scan shift | every chain | the partition's 4 chains, and the 20 chains of the top with its partitions, shift | yes | scan shift script |
| No control output unknown after reset | every control output | passes | yes | four-state script |
| DRC and LVS | clean | both levels pass; the top's route ended with no marker | yes | fourteenth run |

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
| `make signoff` | both levels to GDS, the sign-off command at both levels, and the project's checks (about 5 h on 15 cores for a whole run: in the fourteenth run the partition to its views took 56 min, the top from its floorplan to global route 36 min, its detailed route 1 h 23 min and its sign-off 57 min; in the thirteenth run the top's detailed route alone took 6 h 10 min) |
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
