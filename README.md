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
sign-off runs in both modes. The latest build is the sixth clean-checkout run of
`make signoff` (commit 1a05521, "Sign-off from a clean checkout", sixth run,
3 h 36 min). Its partition (bank run 8, "Partition grid, clock leaves and repair
passes") gave SIGNOFF PASS, with setup +0.7 ps, hold +0.6 ps, a VSS drop of
0.222% and clock slew of 59.2 ps at TT. Its top (top run 19, with the clock-tree
changes of "Top level clock alignment") gave SIGNOFF OPEN: setup -54.2 ps on 181
endpoints, all at clock-gate enables, hold -2.1 ps at FF on one endpoint, 10
slew pins at SS and clock slew of 101.8 ps at TT on 8 pins. Port-register skew
now passes. Flat timing reads -51 ps of setup and -2 ps of hold, with insertion
of 441.8 to 525.7 ps and 83.9 ps of skew, both within their limits. Every other
project check passes. The design is not signed off: the misses are listed in
`signoff/pending` with their figures, and closing them is the next work.

* Closed: the specification and its review, the protocol models, the frozen RTL of
  both levels, the testbench with its mutant and coverage checks, the constraints of
  both modes, the partition's sign-off from a clean checkout, and the top's DRC,
  LVS, IR drop, port-register skew, equivalence and RTL check.
* Open: the top's setup and hold, slew and clock slew, and flat setup and hold
  (see `signoff/pending`). A repair stage for the routed top was tried beside the
  sixth run and is not yet in the flow.
* The layout pictures are those of the fifth run and were not redrawn.

## Targets

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Quad tests a cycle | at least 2.0 | 2.0000 | bench run `workload` | 1a302fc |
| Updates a cycle | at least 0.5 | 0.5001 | bench run `workload` | 1a302fc |
| Tile test latency, every bank | at most 11 cycles, spread 0 | 9 cycles in every bank, spread 0 | latency per bank script | 1a302fc |
| Setup at SS, partition | slack at least 0 | +0.7 ps (extracted, sign-off) | Partition grid, clock leaves and repair passes (bank run 8) | e283b75 |
| Hold at SS and FF, partition | slack at least 0 | +19.5 ps SS, +0.6 ps FF (sign-off) | Partition grid, clock leaves and repair passes (bank run 8) | e283b75 |
| Setup at SS, top | slack at least 0 | -54.2 ps on 181 endpoints, worst at clock-gate enables (sign-off) | Sign-off from a clean checkout, sixth run (top run 19) | 1a05521 |
| Hold at SS and FF, top | slack at least 0 | +20.2 ps SS, -2.1 ps FF on 1 endpoint (sign-off) | Sign-off from a clean checkout, sixth run (top run 19) | 1a05521 |
| Flat timing, both levels | slack at least 0 | func: setup -51 ps SS with 354 violating endpoints, hold -2 ps FF on 1 | flat timing script, Sign-off from a clean checkout, sixth run (top run 19) | 1a05521 |
| SLVT share | at most 35% | partition 11.8%, top 14.9% (both routed) | SLVT script, Sign-off from a clean checkout, sixth run (top run 19) | 1a05521 |
| Partition starting utilization | 54% | 54.3% | utilization script | 2949eb2 |
| Plain channels | at most 12 um | 12 gaps, none plain and wider than 12 um (routed top) | channel script, Sign-off from a clean checkout, sixth run (top run 19) | 1a05521 |
| Partition pins on top tracks | every pin | 2,288 of 2,288 (routed top) | pin track script, Sign-off from a clean checkout, sixth run (top run 19) | 1a05521 |
| Clock insertion delay | at most 595 ps | 441.8 to 525.7 ps at SS across both levels (routed, extracted) | flat timing script, Sign-off from a clean checkout, sixth run (top run 19) | 1a05521 |
| Skew across the hierarchy | at most 100 ps | 83.9 ps across both levels at SS; port-register skew at the top 45.09 ps SS against 45.45 ps (sign-off) | flat timing script and sign-off, Sign-off from a clean checkout, sixth run (top run 19) | 1a05521 |
| Static IR drop | 3% (2.5% top, 0.5% partition) | partition 0.291% VDD, 0.222% VSS; top 2.447% VDD, 2.438% VSS | Partition grid, clock leaves and repair passes (bank run 8); Sign-off from a clean checkout, sixth run (top run 19) | 1a05521 |
| Partition cells | 22,000 planned; the limits hold 44,000, and sign-off 1.5 times that | 27,270 synthesized, 24,778 logic cells at sign-off (buffers and ties aside), 32,416 routed with them | Partition grid, clock leaves and repair passes (bank run 8) | e283b75 |
| Top cells | 16,000 planned; the limits hold 32,000, and sign-off 1.5 times that | 32,095 synthesized with `-nofsm`, 40,926 routed with tree and hold buffers | Sign-off from a clean checkout, sixth run (top run 19) | 1a05521 |
| Mutants caught | 85% of 30, 70% of 20 in control | top draw 30 of 30, 18 of 20; partition draw 29 of 30, 20 of 20 | Mutant check of the testbench | 49d05fd |
| Coverage | 90% of lines and branches | top 99.9% and 99.8%, partition 100% and 100% | `make mutants`, `make coverage-bank` | 37a834f |
| Scan shift | every chain | 4 of 4 partition chains and 20 of 20 top chains on the final netlists | scan shift script, Sign-off from a clean checkout, sixth run (top run 19) | 1a05521 |
| No control output unknown after reset | every control output | passes | four-state script, Sign-off from a clean checkout, sixth run (top run 19) | 1a05521 |
| DRC and LVS | clean | both levels routed without a router marker; the sign-off's DRC deck (258 rules) and LVS pass at both levels | Partition grid, clock leaves and repair passes (bank run 8); Sign-off from a clean checkout, sixth run (top run 19) | 1a05521 |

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
