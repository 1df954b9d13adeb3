# Periclase-HIZ

Periclase-HIZ is the hierarchical-Z summary cache of one GPU raster engine, in ASAP7
at 1.1 GHz. It answers two quad tests a cycle with cull, accept or ambiguous for each
tile, merges late depth bounds into its lines, and keeps the summary buffer in memory
current over a 128-bit AXI4 manager port. The top level `hiz_cache` holds the
crossbars, miss tracking, the memory and configuration interfaces and four register
files. It places four copies of one hardened bank partition, `hiz_bank`, each with a
tag SRAM and four data SRAMs.

![Top level, routed](runs/pictures/hiz_cache_routed.png)

The RTL is frozen. Both levels are routed to GDS and have been through full
sign-off runs in both modes. The latest build (top run 13, recorded in "Repairs at
global route and on the routed database", and repeated by `make signoff` from a
clean checkout) signs the partition off OPEN with setup
-3.5 ps on one endpoint, clock slew at TT on four pins and a VSS drop of 0.537%
open, and the top OPEN with setup -33.0 ps on 14 clock-gate enables, slew,
port-register skew and clock slew at TT open. Hold now passes at both levels.
Equivalence, crossings, DRC, LVS, routing, IR drop and power pass at the top.
Flat timing reads -33 ps of setup and -1 ps of hold, and every other project
check passes. The design is not signed off: the misses are listed in
`signoff/pending` with their figures, and closing them is the next work.

* Closed: the specification and its review, the protocol models, the frozen RTL of
  both levels, the testbench with its mutant and coverage checks, the constraints of
  both modes, the partition routed to GDS with DRC, LVS, power, equivalence and the
  RTL proof passing, and the top's DRC, LVS, IR drop, equivalence, RTL check, hold,
  clock insertion and skew across both levels.
* Open: the partition's setup (-3.5 ps on one endpoint), clock slew (4 pins) and
  VSS drop (0.537%). The top's setup, slew, clock slew and port-register skew, and
  flat setup and hold (see `signoff/pending`).
* `make signoff` ran from a clean checkout of commit 406f642 to the end in
  3 h 40 min ("Sign-off from a clean checkout", fourth run). It rebuilt both
  levels with the same final netlists and DEFs as top run 13 and gave the same
  figures: SIGNOFF OPEN at both levels, flat timing failing, every other project
  check passing. The top's tree-stage mirroring does not repeat from run to run.
  In this run the difference did not reach the layout, but a rebuild is not
  guaranteed to give the recorded top byte for byte.

## Targets

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Quad tests a cycle | at least 2.0 | 2.0000 | bench run `workload` | 1a302fc |
| Updates a cycle | at least 0.5 | 0.5001 | bench run `workload` | 1a302fc |
| Tile test latency, every bank | at most 11 cycles, spread 0 | 9 cycles in every bank, spread 0 | latency per bank script | 1a302fc |
| Setup at SS, partition | slack at least 0 | -3.5 ps on 1 endpoint (extracted, sign-off) | Repairs at global route and on the routed database | 6eafab9 |
| Hold at SS and FF, partition | slack at least 0 | +25.9 ps SS, +3.5 ps FF (sign-off) | Repairs at global route and on the routed database | 6eafab9 |
| Setup at SS, top | slack at least 0 | -33.0 ps on 14 endpoints, all clock-gate enables (sign-off of the routed top) | Repairs at global route and on the routed database (top run 13) | 56338b6 |
| Hold at SS and FF, top | slack at least 0 | +10.9 ps SS, +1.6 ps FF (sign-off) | Repairs at global route and on the routed database (top run 13) | 56338b6 |
| Flat timing, both levels | slack at least 0 | func: setup -33 ps SS with 36 violating endpoints, hold -1 ps FF on 4, the same in the clean-checkout run of 406f642 (that of bb922e9 read -105 ps on 978 and -10 ps on 126) | flat timing script, Repairs at global route and on the routed database (top run 13) | 56338b6 |
| SLVT share | at most 35% | partition 11.7%, top 16.0% (both routed) | SLVT script, Repairs at global route and on the routed database | 56338b6 |
| Partition starting utilization | 54% | 54.3% | utilization script | 2949eb2 |
| Plain channels | at most 12 um | 12 gaps, none plain and wider than 12 um (routed top) | channel script, Repairs at global route and on the routed database | 56338b6 |
| Partition pins on top tracks | every pin | 2,288 of 2,288 (routed top) | pin track script, Repairs at global route and on the routed database | 56338b6 |
| Clock insertion delay | at most 595 ps | 438.4 to 526.6 ps at SS across both levels (routed, extracted) | flat timing script, Repairs at global route and on the routed database | 56338b6 |
| Skew across the hierarchy | at most 100 ps | 88.2 ps across both levels at SS; port-register skew at the top 52.6 ps SS against 45.45 ps (sign-off) | flat timing script and sign-off, Repairs at global route and on the routed database | 56338b6 |
| Static IR drop | 3% (2.5% top, 0.5% partition) | partition 0.413% VDD, 0.537% VSS (fails); top 2.45% VDD, 2.44% VSS | Repairs at global route and on the routed database (top run 13) | 6eafab9, 56338b6 |
| Partition cells | 22,000 planned; the limits hold 44,000, and sign-off 1.5 times that | 27,270 synthesized, 24,778 logic cells at sign-off (buffers and ties aside), 32,253 routed with them | Repairs at global route and on the routed database | 6eafab9 |
| Top cells | 16,000 planned; the limits hold 32,000, and sign-off 1.5 times that | 32,095 synthesized with `-nofsm`, 39,395 routed with tree and hold buffers | Repairs at global route and on the routed database (top run 13) | 56338b6 |
| Mutants caught | 85% of 30, 70% of 20 in control | top draw 30 of 30, 18 of 20; partition draw 29 of 30, 20 of 20 | Mutant check of the testbench | 49d05fd |
| Coverage | 90% of lines and branches | top 99.9% and 99.8%, partition 100% and 100% | `make mutants`, `make coverage-bank` | 37a834f |
| Scan shift | every chain | 4 of 4 partition chains and 20 of 20 top chains on the final netlists | scan shift script, Repairs at global route and on the routed database | 56338b6 |
| No control output unknown after reset | every control output | passes | four-state script, Repairs at global route and on the routed database | 56338b6 |
| DRC and LVS | clean | partition clean on the sign-off's 36 sampled windows (0 markers beyond the stock ones); top routed without a router marker, DRC passes on the sign-off's 189 sampled windows and LVS passes | Repairs at global route and on the routed database (top run 13) | 6eafab9, 56338b6 |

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
| `make signoff` | both levels to GDS, the sign-off command at both levels, and the project's checks (3 h 40 min on 15 cores in its last run, a third of it the top's detailed route) |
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
