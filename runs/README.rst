Runs
====

Each row is a run that decided something. Slack is the worst setup slack at SS
with 5% OCV, with ideal clocks before the clock tree and propagated clocks after
it, TNS its total, hold the worst hold slack at SS and FF, and overflow that of
global route. Figures after detailed routing are from extracted parasitics.
Area is the standard-cell area after the run's last step.

======================================  ==============  ========  ========  ======  ========  =====  ==============  =========================================
Run                                     Stage reached   WNS (ps)  TNS (ps)  Hold    Overflow  DRC    Area (um2)      Record
======================================  ==============  ========  ========  ======  ========  =====  ==============  =========================================
bank synthesis, MERGE_DEPTH 4, 8, 16    synthesis       n/a       n/a       n/a     n/a       n/a    3,868 at 4      Merge buffer depth from the first
                                                                                                                      partition synthesis
bank run 1 (MERGE_DEPTH 8)              placement       -5.3      n/a       n/a     n/a       n/a    n/a             Partition placement at 1.1 GHz
bank run 2                              placement       +1.5      0         n/a     n/a       n/a    4,488           Partition placement at 1.1 GHz
bank run 3                              placement       +6.4      0         n/a     0         n/a    4,208           Partition placement at 1.1 GHz
bank run 4                              placement       +9.7      0         n/a     0         n/a    4,363           Partition placement at 1.1 GHz
bank run 5 (committed RTL)              placement       +20.5     0         n/a     0         n/a    4,285           Partition placement at 1.1 GHz
top run 1 (view with 1.5 ns clock)      placement       -7.8      -7.8      n/a     0         n/a    n/a             Top level placement at 1.1 GHz
top run 2                               placement       -9.3      -43.2     n/a     0         n/a    5,392           Top level placement at 1.1 GHz
top run 3 (committed RTL)               placement       +0.2      0         n/a     0         n/a    5,183           Top level placement at 1.1 GHz
bench, first integration                RTL bench       n/a       n/a       n/a     n/a       n/a    n/a             Bench: one test port starved on a
                                                                                                                      shared bank
mutants, first baseline                 RTL bench       n/a       n/a       n/a     n/a       n/a    n/a             Mutant check: the RTL as Yosys writes
                                                                                                                      it failed four runs
mutants, first score                    RTL bench       n/a       n/a       n/a     n/a       n/a    n/a             Mutant check of the testbench
mutants, second score                   RTL bench       n/a       n/a       n/a     n/a       n/a    n/a             Mutant check of the testbench
mutants, third score (committed RTL)    RTL bench       n/a       n/a       n/a     n/a       n/a    n/a             Mutant check of the testbench
protocol models                         model check     n/a       n/a       n/a     n/a       n/a    n/a             Protocol models
bank CTS run 1 (stock tree)             clock tree      -103.9    n/a       -77.0   n/a       n/a    n/a             Partition clock tree and routing
bank CTS run 2                          clock tree      -77.2     n/a       stop    n/a       n/a    n/a             Partition clock tree and routing
bank CTS run 3                          global route    -93.6     -4,436    -6.0    0         n/a    n/a             Partition clock tree and routing
bank CTS run 4 (committed flow)         GDS, views      -22.0     -409      -1.2    0         0      4,879           Partition clock tree and routing
bank sign-off, first full run           sign-off        -22.0     -409      +0.4    0         0      4,879           Partition sign-off, first full run
top CTS run 1                           clock tree      -379.7    n/a       -319.4  n/a       n/a    n/a             Top level clock tree and routing
top CTS run 2                           clock tree      -446.4    n/a       -134.8  n/a       n/a    n/a             Top level clock tree and routing
top CTS run 3                           clock tree      -365.1    n/a       -184.1  n/a       n/a    n/a             Top level clock tree and routing
top CTS run 3 (unclocked clones)        global route    -274.5    n/a       +11.3   0         n/a    n/a             Top level clock tree and routing
top run 4 (committed flow)              global route    -294.4    n/a       +13.2   0         n/a    n/a             Top level clock tree and routing
project checks, first pass              checks          n/a       n/a       n/a     n/a       n/a    n/a             Project checks, first pass
mutants, partition draw                 RTL bench       n/a       n/a       n/a     n/a       n/a    n/a             Mutant check of the testbench
bank sign-off, second full run          sign-off        -22.0     -409      +0.4    0         0      4,879           Partition sign-off, first full run
make signoff, clean clone (f5b62c7)     bank views      -22.0     n/a       -1.2    0         0      n/a             Sign-off from a clean checkout
top run 5 (blocked abstract, trunk)     clock tree      -345.2    n/a       -178.8  0         n/a    n/a             Top level clock tree and routing
top run 5, detailed route trial         route pass 0    n/a       n/a       n/a     0         18225  n/a             Top level clock tree and routing
top run 6 (late branches tapped)        global route    -69.0     n/a       +5.7    0         n/a    n/a             Top level clock tree and routing
top run 6, routed and extracted         GDS             -94.3     -12,799   -2.8    0         0      n/a             Top level clock tree and routing
top run 6, second sign-off (no DRC)     sign-off        -94.3     n/a       passes  0         n/a    n/a             Top level density, power mesh and
                                                                                                                      netlist faults
top run 7 (density 0.40, mesh, ties)    clock tree      -324.2    n/a       -150.7  n/a       n/a    n/a             Top level density, power mesh and
                                                                                                                      netlist faults
bank sign-off, third full run           sign-off        -22.0     -409      +0.4    0         0      4,879           Sign-off from a clean checkout
top run 8 (-nofsm, make signoff)        route pass 1    -86.7     n/a       +4.9    0         2054   n/a             Top level density, power mesh and
                                                                                                                      netlist faults
make signoff, clean clone (1578f60)     top route       n/a       n/a       n/a     0         n/a    n/a             Sign-off from a clean checkout
top run 9 (run 8 routed, 14 threads)    route pass 48   n/a       n/a       n/a     0         1      n/a             Top level route to its last marker
top run 10 (clock alignment)            global route    -105.2    -29,655   +4.9    0         n/a    n/a             Top level clock alignment
top run 11 (gate copies, enable bufs)   global route    -54.1     -6,783    +5.1    0         n/a    n/a             Top level clock alignment
top run 11, routed and extracted        GDS             -74.5     -7,964    -14.2   0         0      6,011           Top level route and sign-off
top sign-off, run 11 (full run)         sign-off        -74.5     -7,941    -9.0    0         0      6,011           Top level route and sign-off
make signoff, clean clone (bb922e9)     sign-off        -81.3     -16,190   -0.5    0         0      6,006           Sign-off from a clean checkout
top run 12 trial (region, strips)       clock tree      -120.7    n/a       +7.9    stopped   n/a    n/a             Top level closure trial
bank run 6 (leaves moved, routed fix)   GDS, views      -3.5      -3.5      +3.2    0         0      4,874           Repairs at global route and on the
                                                                                                                     routed database
bank sign-off, fourth full run          sign-off        -3.5      -3.5      +3.5    0         0      4,874           Repairs at global route and on the
                                                                                                                     routed database
top run 13 (no mirroring after tree)    global route    -1853.8   n/a       -26.5   stopped   n/a    n/a             Repairs at global route and on the
                                                                                                                     routed database
top run 13 trial (result-queue region)  placement       n/a       n/a       n/a     n/a       n/a    n/a             Repairs at global route and on the
                                                                                                                     routed database
top run 13 trial (gates at the leaves)  clock tree      -183.4    n/a       -150.0  n/a       n/a    n/a             Repairs at global route and on the
                                                                                                                     routed database
top run 13                              global route    -41.3     -260      +4.2    0         n/a    n/a             Repairs at global route and on the
                                                                                                                     routed database
top run 13, routed repair (stopped)     route pass 2    -35.0     -86       +12.0   0         814    n/a             Repairs at global route and on the
                                                                                                                     routed database
top run 13, routed and extracted        GDS             -54.2     -252      +1.2    0         0      6,023           Repairs at global route and on the
                                                                                                                     routed database
top sign-off, run 13 (full run)         sign-off        -33.0     -185      +1.6    0         0      6,023           Repairs at global route and on the
                                                                                                                     routed database
top run 14 trial (gates at leaves)      global route    -67.8     -28,507   +5.0    0         n/a    n/a             Clock and routed repair trials
bank run 7 trial (split leaves)         GDS             -31.4     -406.5    +0.6    0         0      4,883           Clock and routed repair trials
bank run 6, routed repair, 5 ps margin  sign-off slack  -3.7      -6.3      +3.0    0         0      4,874           Clock and routed repair trials
make signoff, clean clone (406f642)     sign-off        -33.0     -185      +1.6    0         0      6,023           Sign-off from a clean checkout
bank run 8 (M5 2.7 um, two repairs)     GDS, views      +0.7      0         +7.1    0         0      4,884           Partition grid, clock leaves and repair
                                                                                                                     passes
top run 13, slew repair at GR (trial)   global route    -41.2     -258      +4.2    0         n/a    n/a             Partition grid, clock leaves and repair
                                                                                                                     passes
top run 13 trial (buffers at loads)     global route    -217.0    n/a       +5.0    0         n/a    n/a             Partition grid, clock leaves and repair
                                                                                                                     passes
make signoff, clean clone (e283b75)     sign-off        -347.2    -1,622    +2.6    0         0      6,191           Sign-off from a clean checkout
top run 16 (align over gates)           clock tree      -188.3    n/a       -115.7  n/a       n/a    n/a             Top level clock alignment
top run 17 (early registers only)       global route    -55.2     -4,515    +5.1    0         n/a    n/a             Top level clock alignment
top run 18 (north branch tapped)        global route    -40.0     -514      -2.2    0         n/a    n/a             Top level clock alignment
make signoff, clean clone (1a05521)     sign-off        -54.2     -1,786    -2.1    0         0      6,148           Sign-off from a clean checkout
top run 15, routed repair (trial)       route pass 6    +0.7      0         +12.0   0         7      n/a             Sign-off from a clean checkout
top run 19, routed repair (trial)       route, stop     -39.5     -44.5     +12.0   0         n/a    n/a             Sign-off from a clean checkout
top run 20 (gated leaves, gate delays)  global route    -127.0    -554      +2.7    0         n/a    n/a             Top clock gates and wide leaves
top run 20, hold margin 5 (trial)       global route    -125.3    n/a       +2.7    0         n/a    n/a             Top clock gates and wide leaves
make signoff, clean clone (9fc5341)     sign-off        -37.2     -759      -5.6    0         0      6,127           Sign-off from a clean checkout
bank run 9 trial (leaf delay buffers)   routed repair   n/a       n/a       n/a     0         0      n/a             Sign-off from a clean checkout
bank run 10 (mirroring, swaps first)    routed repair   +1.3      0         +1.1    0         0      n/a             Repeatable partition build
top run 22 (tree stage trials)          clock tree      -153.1    n/a       -92.0   n/a       n/a    n/a             Repeatable partition build
bank run 11 (leaf sizes to BUFx24)      routed repair   -31.9     -920      +0.3    0         n/a    n/a             Repeatable partition build
make signoff, clean clone (22ea983)     partition s/o   +1.3      0         +1.1    0         0      4,961           Sign-off from a clean checkout
top run 23 (make signoff, 22ea983)      tree repair     n/a       n/a       n/a     n/a       n/a    n/a             Sign-off from a clean checkout
make signoff, clean clone (048cb35)     partition s/o   +1.3      0         +1.1    0         0      4,961           Sign-off from a clean checkout
top run 24 (make signoff, 048cb35)      route pass 6    -126.7    n/a       +6.2    0         7      n/a             Sign-off from a clean checkout
make signoff (3a23ce1, tenth folder)    sign-off        -106.8    -701.7    -4.4    0         0      6,111           Sign-off from a clean checkout
bank trial 1 (SRAM clock buffers)       routed, final   +0.6      0         +0.8    0         0      n/a             Partition clock slew
top trial 1 (pins, error lookup)        global route    -7.2      -8.4      +4.7    0         n/a    n/a             Top clock pins and the error lookup
top trial 2 (routed repair, run 11)     repair, stop    -47.2     n/a       +5.0    n/a       n/a    n/a             Top clock pins and the error lookup
make signoff, clean clone (e419086)     partition s/o   +0.6      0         +2.5    0         0      4,958           Sign-off from a clean checkout
top run 25 (make signoff, e419086)      global route    -36.8     -198      -11.7   0         n/a    n/a             Sign-off from a clean checkout
top run 25, routed and signed off       sign-off        -60.4     -386      -7.7    0         0      n/a             Sign-off from a clean checkout
swap trial 9 (top run 25, routed)       threshold swap  -38.4     n/a       +3.1    n/a       n/a    n/a             Top threshold swap and the accept buffer
top trial 10 (both RTL changes)         global route    -35.5     n/a       +8.1    0         n/a    n/a             Top threshold swap and the accept buffer
top trial 11 (gate delays at GR)        global route    -24.7     n/a       +8.1    0         n/a    n/a             Top threshold swap and the accept buffer
top run 26 (make signoff, 1f817a0)      final database  -37.0     -43.8     +3.0    0         0      n/a             Sign-off from a clean checkout
top run 27 (make signoff, cbaa2b9)      global route    -10.2     n/a       +7.9    0         n/a    n/a             Sign-off from a clean checkout
top run 28 (make signoff, c7a627f)      global route    -13.6     n/a       +8.0    0         n/a    n/a             Sign-off from a clean checkout
top run 28, routed and signed off       sign-off        +8.8      0         +6.3    0         0      6,141           Sign-off from a clean checkout
bench, sustained rate trials            RTL bench       n/a       n/a       n/a     n/a       n/a    n/a             Sustained rate at 2% and 4% of
                                                                                                                      misses
bank, fifteenth make signoff (56e2029)  sign-off        +1.1      0         -4.2    0         0      4,869           Sign-off from a clean checkout
top run 29 (make signoff, 56e2029)      global route    -9.4      n/a       +8.0    0         n/a    n/a             Sign-off from a clean checkout
bank trial (repair on run 15 routed)    routed repair   +1.1      0         +2.8    0         0      n/a             Repairs at global route and on the
                                                                                                                      routed database
bank, sixteenth make signoff (929b617)  sign-off        +3.9      0         +4.7    0         0      4,867           Sign-off from a clean checkout
top run 30 (make signoff, ba9f02e)      tree repair     -58.9     n/a       +9.9    n/a       n/a    n/a             Sign-off from a clean checkout
top run 31 (make signoff, 929b617)      global route    -1249.7   n/a       +8.0    0         n/a    n/a             Sign-off from a clean checkout
======================================  ==============  ========  ========  ======  ========  =====  ==============  =========================================

The routed-repair trials of top runs 15 and 19 and top trial 2 give the repair's
own estimate before its route, which none of them finished.

The layout pictures of the latest runs are in the pictures folder beside this
page.
