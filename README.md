# Periclase-HIZ

Periclase-HIZ is the hierarchical-Z summary cache of one GPU raster engine, in ASAP7
at 1.1 GHz. It answers two quad tests a cycle with cull, accept or ambiguous for each
tile, merges late depth bounds into its lines, and keeps the summary buffer in memory
current over a 128-bit AXI4 manager port. The top level `hiz_cache` holds the
crossbars, miss tracking, the memory and configuration interfaces and four register
files. It places four copies of one hardened bank partition, `hiz_bank`, each with a
tag SRAM and four data SRAMs.

![Top level, routed](runs/pictures/hiz_cache_routed.png)

The design is not signed off. The latest build is the tenth run of `make signoff`, from a clean
checkout of commit 048cb35 ("Sign-off from a clean checkout", tenth run). The partition gave
SIGNOFF OPEN, with only its clock slew open (72.5 ps at TT on 6 pins against 60 ps), as in the
ninth run. The top of the current RTL passed its repair after the clock tree and global route
without overflow (setup -126.7 ps, hold +6.2 ps), and its detailed route was still clearing its
last 7 markers when this table was written, so the top has no signed-off layout of the current
RTL and no top figure after global route is given here. The top picture is from an earlier run on
the RTL before the two data mends. Every miss is listed in `signoff/pending` with its figure.

* Closed: the specification and its review, the protocol models, the RTL of both levels, the
  testbench with its mutant and coverage checks, the constraints of both modes, and every
  partition check except clock slew.
* Open: the top's layout of the current RTL and all its sign-off, flat timing with insertion
  delay and skew, the partition's clock slew, and the sustained rate with misses above 1%.

## Targets

Figures from the tenth run unless the row names another; its partition repeated the ninth run's
figures. A top row with no routed figure from the tenth run gives the eighth run's, which was made
on the RTL before the two data mends and is not a clean-checkout run.

| Target | Limit | Measured | Met | Run |
|---|---|---|---|---|
| Quad tests a cycle | at least 2.0 | 2.0000 in the bench (4% misses, 100-cycle memory, seed 1); 1.9872 to 1.9978 in three other seeds at 4%, 1.9604 to 1.9924 at 5%; 2.0000 in every seed up to 1% | no | bench run `workload`; sustained-rate sweep (section Throughput of the specification) |
| Updates a cycle | at least 0.5 | 0.5000 in the bench; 0.4974 to 0.4992 in three other seeds at 4% | no | as above |
| Tile test latency, every bank | at most 11 cycles, spread 0 | 9 cycles in every bank, spread 0 | yes | latency per bank script, ninth run (not reached in the tenth) |
| Setup at SS, partition | slack at least 0 | +1.3 ps (extracted) | yes | tenth run |
| Hold at SS and FF, partition | slack at least 0 | +27.7 ps SS, +1.1 ps FF | yes | tenth run |
| Clock slew, partition | at most 60 ps at TT | 72.5 ps on 6 pins | no | tenth run |
| Setup at SS, top | slack at least 0 | -126.7 ps at global route (no extracted figure); -96.3 ps on 600 endpoints extracted in the eighth run | no | tenth run (global route), eighth run |
| Hold at SS and FF, top | slack at least 0 | +6.2 ps at global route (no extracted figure); -13.6 ps FF on 42 endpoints in the eighth run | no | tenth run (global route), eighth run |
| Flat timing, both levels | slack at least 0 | not measured; setup -135 ps SS on 891 endpoints, hold -35 ps FF in the eighth run | no | flat timing script |
| Clock insertion delay | at most 595 ps | not measured; 635.3 ps (u_bank1/issue_key[11]) in the eighth run | no | flat timing script |
| Skew across the hierarchy | at most 100 ps | not measured; 160.6 ps flat and port-register skew 50.4 ps against 45.45 ps at the top in the eighth run | no | flat timing script and sign-off |
| SLVT share | at most 35% | partition 11.5%; top not measured (14.3% in the eighth run) | partition yes | SLVT script |
| Partition starting utilization | 54% | 54.3% inside the frozen outline | yes | utilization script, ninth run (not reached in the tenth) |
| Outline | die 149.904 x 110.160 um and 345.384 x 266.760 um | partition 16,513.4 um2 as frozen; top not laid out (frozen size in the eighth run) | partition yes | sign-off goals and floorplan check |
| Plain channels | at most 12 um | not measured (none wider in the eighth run) | no | channel script |
| Partition pins on top tracks | every pin | not measured (2,288 of 2,288 in the eighth run) | no | pin track script |
| Static IR drop | 3% (2.5% top, 0.5% partition) | partition 0.256%; top not measured (2.486% in the eighth run) | partition yes | tenth run |
| Partition cells | 22,000 planned; the limits hold 44,000, and sign-off 1.5 times that | 27,270 synthesized, 33,004 placed and routed | yes | tenth run |
| Top cells | 16,000 planned; the limits hold 32,000, and sign-off 1.5 times that | 32,068 synthesized, 34,053 placed | yes | tenth run |
| Mutants caught | 85% of 30, 70% of 20 in control | top 100% and 90% in control (ninth run), partition 96.7% and 100% (tenth run) | yes | ninth and tenth runs |
| Coverage | 90% of lines and branches | top 99.7% and 99.5% (ninth run), partition 99.6% and 99.6% | yes | ninth and tenth runs |
| Scan shift | every chain | not run (no top netlist) | no | scan shift script |
| No control output unknown after reset | every control output | passes | yes | four-state script, ninth run (not reached in the tenth) |
| DRC and LVS | clean | partition: both pass; top not routed to the end | partition yes | tenth run |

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
| `make signoff` | both levels to GDS, the sign-off command at both levels, and the project's checks (about 3 h 40 min on 15 cores for a whole run, a third of it the top's detailed route) |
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
| `flow/` | ORFS synthesis settings and the OpenROAD stages of both levels |
| `scripts/` | the project's checks, `make signoff` and the bump generator |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `doc/` | the specification, the interface, the design review and the protocol models |
| `runs/` | run records, the table of runs and the layout pictures |
| `tests/cases/` | inputs on which the project's own checks must fail |
