Run 30: RTL repairs and a rebuild from an empty build folder
=============================================================

1. Repairs
----------

Three faults of the RTL were repaired in commit 1ec4743, each with a case of
the testbench that fails on the RTL before it (commit 27a2429) and passes
after it.

=====================  ================================  ======================================
Case                   RTL before                        RTL after
=====================  ================================  ======================================
``release_order``      Y woken at cycle 462, after P at  Y woken at 369 to 374, P at 372 to
                       373 (6 errors, 3 of 4 variants)   377, no error
``reset_reads``        14 errors, every register read    41 reads at E0 + 1 to E0 + 6, all 0
                       at E0 + 1 and E0 + 2
``bench-bank-buckets`` 0 of 129 parks woken at 128       all parks woken at 32, 64 and 128
                       buckets, 1 of 33 at 32            buckets
=====================  ================================  ======================================

The park under its buffer check now closes its bucket to the walk for the
cycle of the check, since the check's hit held the take only from the next
cycle and a walk started in the check cycle pushed the park's wake behind
its own. The register block masks reads of core state with a flop that
follows rst_n and its first pipeline stage. The park queue takes its bucket
from a fold whose width the bank passes from its own ``BUCKETS``. Only the
first repair changes port timing, and it changes the committed signature of
every bench run but ``latency``. ``test=workload`` still measures 2.000
releases per cycle, and the head wake stays at 9 cycles.

The bank's reset now enters its clock gate through a NAND2 in the wrapper,
right ahead of ``ENA``, in place of the three-gate AND tree through which it
missed the gating check by 3.8 ps in run 28b. Sign-off holds ``scan_en`` at
0 in func only, so that its paths are timed in shift.

2. Bank (run 30a)
-----------------

The build folder started empty and ``make sfe_bank-final views`` ran with 8
threads on the sources of commit f844257. Detailed routing took 6,257 s
(8,363, 908, 574, 6, 1, 1 and 0 violations after its passes), against
3,171 s in run 28b on another machine with the same tool and kit hashes.

===========  ==========  ========
Stage        Setup (ps)  Hold (ps)
===========  ==========  ========
placement    +0.6        -0.6
clock tree   +11.3       +6.0
global       +8.0        +9.7
route        +13.6       +0.4
===========  ==========  ========

``signoff run signoff/sfe_bank.toml`` then failed only its record check,
because timing ``scan_en`` in shift added 5,516 timed endpoints (27,542
against 22,026). The figures were recorded (``tools/record_figures.py``),
and the second run ended **SIGNOFF PASS sfe_bank** (29 passed): setup
+14.1 ps at SS (``wake_valid``), hold +0.4 ps at FF, 14.85 mW, 28,285
placed cells, 58.8% utilization. The clock gate's enable is no longer
among the worst paths. In shift, ``scan_en`` reaches its last endpoint
1.62 ns after the pin at SS, with 5.22 ns of slack.

Two mutants of 30 survive the bank's draw. The first holds the clock gate
wrapper's inverted enable at 0, which leaves the gate open in every cycle.
That changes no port, and the bench has no check that the gate closes. The
second is the reset term of ``read_pending`` that the next reset cycle
clears, as before. The top's draw (CI) keeps the first and also the
``state[s] == SLOT_CHECK`` term of the live compare: with the bucket closed
in the check cycle, no release to the park's word reaches the live compare
in that state, so the term looks unreachable after the repair. No proof
was run.

3. Top (run 30b)
----------------

The tap balancing now aims at the banks' register mean (bank pin arrival
plus the bank's own mean insertion, 210.2 ps at SS and 140.0 ps at FF from
the bank's views) instead of the top's own mean. The first round found the
top's registers 74.2 ps (SS) and 28.5 ps (FF) after the banks', and the
third round left them at +8.1 and -10.9 ps. The band register chains, sized
for run 26's bank, lost two to three delay cells each.

``make sfe-final`` runs with 12 threads. Global routing took 4,460 s and
detailed routing 5,308 s (9,910, 1,732, 1,117 and in the end 0
violations).

===========  ==========  ========
Stage        Setup (ps)  Hold (ps)
===========  ==========  ========
placement    -1.0        -0.6
clock tree   +19.5       +11.1
global       -45.3       +4.9
route        -5.0        -10.2
===========  ==========  ========

Global routing ended with no overflow. The worst path is again the long
wire ahead of a band register (``u_release_router.rel_value[489]``, 49.9
ps of wire and a 168 ps slew at its D pin). Aligning the taps moved the
band registers with the banks, so these paths gained nothing.

A flat trial on global routing (the top's placement estimates with the
routed and extracted bank of run 30a, ``tools/flat_timing.tcl`` with
propagated clocks) reads:

=========  ==========  ========  =========
Corner     Setup (ps)  Hold (ps)  Skew (ps)
=========  ==========  ========  =========
SS         +28.9       +4.2      113.7
FF         +206.6      +0.4      93.4
=========  ==========  ========  =========

Run 29's hold miss on the wait port paths (-25.5 ps at SS) is gone.

Flat timing (``tools/flat_timing.tcl``, both levels routed and extracted)
on the routed top ahead of its eco stage gives:

=========  ==========  ========  =========
Corner     Setup (ps)  Hold (ps)  Skew (ps)
=========  ==========  ========  =========
SS         -6.4        +17.7     131.6
TT         +161.0      +14.2     112.0
FF         +229.7      -9.6      106.0
=========  ==========  ========  =========

The top's eco stage (flow figures +13.7 ps of setup and +7.4 ps of hold
after its threshold swaps, 0 violations after its reroute) then brought
flat timing of both routed levels to:

=========  ==========  ========  =========
Corner     Setup (ps)  Hold (ps)  Skew (ps)
=========  ==========  ========  =========
SS         +12.3       +16.8     131.7
TT         +161.0      +14.2     112.0
FF         +230.0      +0.4      106.0
=========  ==========  ========  =========

Setup and hold now pass flat at every corner for the first time (run 25:
-24.7 ps of setup at SS), and only skew fails, on the port gating flops.
Before the eco stage, the hold misses at FF (five endpoints, -9.6 ps at worst on
``u_release_router.rel_valid[3]``'s scan input) are band registers, which
the top's own timing also sees (-10.2 ps), and which the eco stage
repaired. The skew is again set by the port gating flops (``port_open_north``
and ``port_open_south``). The
skew at SS is set by the port gating flop ``port_open_north``, whose clock
arrives at 884.0 ps against 770.4 ps for the earliest register. It and the
other bank reset and port gating flops take five fixed delay cells from a
bank clock net, sized for run 26's bank insertion of about 270 ps, and the
tap balancing leaves them alone. Balancing them like the band register
chains is changed after this run's top was started: each chain now ends
in a tap buffer that ``balance_clock_taps`` trims. A trial of the clock
tree stage up to the balancing (placement parasitics, run 30b's placement,
outside ``make``) took the ten chains from +80 to +92 ps at SS to -5.6 to
+15.4 ps of the banks' register mean (-12.6 to -5.2 ps at FF). Run 30b
was built without it.

4. ECO revision (run 30c)
-------------------------

On the rebuilt bank the patch failed at first: synthesis had packed the park
queue's address rows four to a word in the base netlists
(``address[1][133]``) and not in the changed one (``address[7][1]``), so a
clock gate found no partner. ``tools/eco_patch.py`` now pairs array
registers on their flat bit index. The patch has 3,725 new cells, and all
5,987 of its pins were proved equal to the changed netlist (24,223 proofs,
none undecided). After placement and repair the revision misses setup by
48.1 ps at SS on ``stat_occupancy[7]`` (122 endpoints), from -1,084.3 ps
before repair. The stage moved 215 base cells and resized 1,073, and took
up the wires of 5,570 nets (925 of them meet a pin away from its access
points).

Detailed routing (8 threads) ended its first pass after 48.5 minutes with
28,405 violations, mostly end-of-line keep-outs and shorts on M2 to M4, and
240,590 um of wire against the base bank's 179,333 um (+34%). Its second
pass stood at 23,256 violations at 30% after 22 minutes, and it was
stopped, since it followed run 27's non-converging route and took the
cores that the top's routing needed. The wire growth comes from the
patch's size. On the placed database the 7,496 nets that touch a patch cell
span 75.3 mm of half-perimeter (10.0 um on average, 147 of them over 40 um),
against 110.5 mm for the other 23,304 nets (4.7 um). The patch rebuilds the
compare of every park slot, RRB entry and the walk (50 point nets), so
the nets around it carry two thirds as much wire as the rest of the bank,
in rows that are already at 58.8%.

5. Not done
-----------

* The top's sign-off. Its finish stage and GDS were built, and the sign-off
  run had passed lock, size, structure, design, equiv, crossings, bench,
  placement, rtl, coverage, gatesim, grid, mutants, lvs and macros but had
  not ended; timing, drc and the rest are not judged.
* Sign-off of the ECO revision at either level.
* Run 30b's top has the bank reset and port gating flops' chains unbalanced;
  the change is only tried up to the balancing.
