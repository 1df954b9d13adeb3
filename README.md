# Periclase-HIZ

Periclase-HIZ is the hierarchical-Z summary cache of one GPU raster engine, in ASAP7
at 1.1 GHz. It answers two quad tests a cycle with cull, accept or ambiguous for each
tile, merges late depth bounds into its lines, and keeps the summary buffer in memory
current over a 128-bit AXI4 manager port. The top level `hiz_cache` holds the
crossbars, miss tracking, the memory and configuration interfaces and four register
files. It places four copies of one hardened bank partition, `hiz_bank`, each with a
tag SRAM and four data SRAMs.

![Top level, routed](runs/pictures/hiz_cache_routed.png)

The latest build is the eighth run of `make signoff` ("Sign-off from a clean checkout", eighth run): partition SIGNOFF FAIL on clock slew (72.5 ps at TT on 6 pins) with setup and slew passing, top SIGNOFF OPEN on setup (-96.3 ps), hold, clock slew and port skew, flat timing FAIL. The paragraph below describes the seventh run.

The RTL is frozen. Both levels are routed to GDS and have been through full
sign-off runs in both modes. The latest build is the seventh clean-checkout run of
`make signoff` (commit 9fc5341, "Sign-off from a clean checkout", seventh run,
3 h 21 min). Its partition was rebuilt differently from the sixth run, whose
partition (bank run 8) gave SIGNOFF PASS, and gave SIGNOFF FAIL on clock slew at
TT (62.0 ps on 5 pins against 60 ps) and on one slew pin at SS (0.326 ns). Its
top (top run 21, with the changes of "Top clock gates and wide leaves") gave
SIGNOFF FAIL through the partition's result, with setup -37.2 ps on 89 endpoints
(sixth run: -54.2 ps on 181), hold -5.6 ps at FF on 2 endpoints, clock slew of
104.1 ps at TT on 7 pins and port-register skew 0.14 ps over its limit at SS.
Slew at SS now passes. Flat timing reads -44 ps of setup, -4 ps of hold and
102.6 ps of skew. Every other project check passes. The design is not signed
off: the misses are listed in `signoff/pending` with their figures, and closing
them is the next work.

* Closed: the specification and its review, the protocol models, the frozen RTL of
  both levels, the testbench with its mutant and coverage checks, the constraints of
  both modes, and the top's DRC, LVS, IR drop, equivalence and RTL check.
* Open: the partition's clock slew and slew in the seventh run (the flow has
  been changed for the clock slew since, not yet through sign-off), the top's setup and
  hold, clock slew and port-register skew, and flat setup, hold and skew (see
  `signoff/pending`).
* The layout pictures are those of the fifth run and were not redrawn.

## Targets

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Quad tests a cycle | at least 2.0 | 2.0000 | bench run `workload` | 1a302fc |
| Updates a cycle | at least 0.5 | 0.5001 | bench run `workload` | 1a302fc |
| Tile test latency, every bank | at most 11 cycles, spread 0 | 9 cycles in every bank, spread 0 | latency per bank script | 1a302fc |
| Setup at SS, partition | slack at least 0 | +1.0 ps (extracted, sign-off) | Sign-off from a clean checkout, seventh run | 9fc5341 |
| Hold at SS and FF, partition | slack at least 0 | +27.8 ps SS, +6.3 ps FF (sign-off) | Sign-off from a clean checkout, seventh run | 9fc5341 |
| Setup at SS, top | slack at least 0 | -37.2 ps on 89 endpoints (sign-off) | Sign-off from a clean checkout, seventh run (top run 21) | 9fc5341 |
| Hold at SS and FF, top | slack at least 0 | +14.9 ps SS, -5.6 ps FF on 2 endpoints (sign-off) | Sign-off from a clean checkout, seventh run (top run 21) | 9fc5341 |
| Flat timing, both levels | slack at least 0 | func: setup -44 ps SS with 309 violating endpoints, hold -4 ps FF on 4 | flat timing script, Sign-off from a clean checkout, seventh run (top run 21) | 9fc5341 |
| SLVT share | at most 35% | partition 11.9%, top 15.5% (both routed) | SLVT script, Sign-off from a clean checkout, seventh run (top run 21) | 9fc5341 |
| Partition starting utilization | 54% | 54.3% | utilization script | 2949eb2 |
| Plain channels | at most 12 um | 12 gaps, none plain and wider than 12 um (routed top) | channel script, Sign-off from a clean checkout, seventh run (top run 21) | 9fc5341 |
| Partition pins on top tracks | every pin | 2,288 of 2,288 (routed top) | pin track script, Sign-off from a clean checkout, seventh run (top run 21) | 9fc5341 |
| Clock insertion delay | at most 595 ps | 443.0 to 545.6 ps at SS across both levels (routed, extracted) | flat timing script, Sign-off from a clean checkout, seventh run (top run 21) | 9fc5341 |
| Skew across the hierarchy | at most 100 ps | 102.6 ps across both levels at SS; port-register skew at the top 45.59 ps SS against 45.45 ps (sign-off) | flat timing script and sign-off, Sign-off from a clean checkout, seventh run (top run 21) | 9fc5341 |
| Static IR drop | 3% (2.5% top, 0.5% partition) | partition 0.267% VDD, 0.221% VSS; top 2.448% VDD, 2.439% VSS | Sign-off from a clean checkout, seventh run (top run 21) | 9fc5341 |
| Partition cells | 22,000 planned; the limits hold 44,000, and sign-off 1.5 times that | 27,270 synthesized, 24,778 logic cells at sign-off (buffers and ties aside), 32,377 routed with them | Sign-off from a clean checkout, seventh run | 9fc5341 |
| Top cells | 16,000 planned; the limits hold 32,000, and sign-off 1.5 times that | 32,095 synthesized with `-nofsm`, 40,151 routed with tree and hold buffers | Sign-off from a clean checkout, seventh run (top run 21) | 9fc5341 |
| Mutants caught | 85% of 30, 70% of 20 in control | top draw 30 of 30, 18 of 20; partition draw 29 of 30, 20 of 20 | Mutant check of the testbench | 49d05fd |
| Coverage | 90% of lines and branches | top 99.9% and 99.8%, partition 100% and 100% | `make mutants`, `make coverage-bank` | 37a834f |
| Scan shift | every chain | 4 of 4 partition chains and 20 of 20 top chains on the final netlists | scan shift script, Sign-off from a clean checkout, seventh run (top run 21) | 9fc5341 |
| No control output unknown after reset | every control output | passes | four-state script, Sign-off from a clean checkout, seventh run (top run 21) | 9fc5341 |
| DRC and LVS | clean | both levels routed without a router marker; the sign-off's DRC deck (258 rules) and LVS pass at both levels | Sign-off from a clean checkout, seventh run (top run 21) | 9fc5341 |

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
