Top clock balance and a second top pass
=======================================

1. Runs
-------

Run 14 rebuilds both levels from an empty build folder, with the flow of
commit 653f6f8 on the RTL of commit 5e46355 (RTL freeze). A first attempt
with the flow of commit 849bd47 routed and signed off the bank, and was
lost with its machine while the top was in its first routing pass; the
bank's figures below are that attempt's, and the rebuild repeats them
(section 5). The bank ran through ``make sfe_bank-final views`` with the
committed flow, the router allowed its 21 passes. The top's stages ran
through the stage scripts on a build folder of their own, 8 threads,
while the bank was routing: its synthesis, floorplan, placement, clock
tree, global and detailed routing read bank views written from the bank's
globally routed database (estimated parasitics, one corner a session, by
a scratch copy of the views stage), and its fill and sign-off the bank's
final views. Its router was capped at four passes (``ROUTE_ITERATIONS=3``)
for time. Since the top's stages read other views than the final ones,
``make`` would rebuild the top from synthesis.

The changes after run 13 are these.

* The bank's views read the extracted wires (section 2). Those of runs 12
  and 13 had no wire parasitics.
* The top's delay cells per clock tap were recounted from clock tree
  trials (section 3).
* In func, the scan inputs and outputs are bounded by the shift period
  (``set_max_delay -ignore_clock_latency 10000``) in place of a setup
  false path on the inputs. Run 13 left the register port's chain, whose
  flops are on reg_clk while its scan ports are timed on clk, without a
  bound, and timed the scan outputs of banks 6 and 7 against half a core
  period across the die.
* Global routing of the top keeps 70% of M2, 50% of M3 and 15% of M4 free
  (40%, 30% and 25% before): run 13's first detailed pass left 6,217 of its
  11,438 markers on M2, most of them end-of-line keep-outs and shorts, and
  a trial with M4 at 0.25 ended global routing with one gcell over on M4 in
  the north band (12 wires for 11 tracks at the park bus).
* The eco stage reads its margins from ``flow/LEVEL/eco.tcl`` and routes
  again every net whose pins changed; it is off on both levels
  (section 4).

2. Bank views without wires
---------------------------

``flow/stages/views.tcl`` called ``extract_parasitics`` on the bank's final
database and then wrote the timing model. The extraction fills the
database but annotates nothing that the timer reads; the flow's own stages
write the SPEF and read it back for each corner. A view written from the
globally routed bank with no parasitics at all gives clock tree paths of
178.2 and 275.0 ps at SS (rising edge), which are the figures of run 13's
final views (178 and 275 ps). With the global-route estimate the same
paths are 245.1 and 360.7 ps. Runs 12 and 13 thus gave the top a bank
whose arcs carried no wire delay: its outputs early and its input checks
late by the bank's wire delay, and its registers some 70 to 85 ps earlier
at SS than they are. The views stage now writes the extracted SPEF and
reads it for the session's corner, and reports the annotation.

Scaling the estimate's wire resistance and capacitance on M2 to M6 by 0.5
and 0.6 took the clock tree paths only to 217.7 and 319.3 ps, so the
difference lies in the missing wires, not in the estimate's wire values.

3. Clock tree trials
--------------------

``tools/clock_trial.sh`` builds the top's clock tree alone on a placed
database (no timing or hold repair, about four minutes), measures the clock
arrival at every register at SS, TT and FF in one session each, with
placement parasitics, and prints each trunk tap against the mean over the
top's 3,904 clk registers. The bank registers are the bank clock pins plus
the least and greatest clock tree path of the bank's model (178 and 275 ps
at SS, rising edge).

On run 13's placed top with run 13's counts, the trial came within 13 ps
of the arrivals that sign-off measured on the routed top (north ports
-87.5 against -90.6 ps, north registers +45.7 against +52.4, south
registers +11.2 against -1.5, at SS). Three trials ran, each on run 13's
placed top:

===========================  ================  ================  ================
Tap (sinks), SS, ps          Run 13's counts   Second trial      Third trial
===========================  ================  ================  ================
north gates (1,168)          +29.7 (-21/+56)   +12.4 (-39/+39)   -9.1 (-60/+17)
north ports (536)            -87.5 (-96/-77)   +20.9 (+13/+32)   +12.1 (+4/+23)
north registers (233)        +45.7 (+16/+88)   -25.2 (-55/+17)   +21.7 (-9/+64)
south gates (944)            +18.9 (+12/+28)   +4.6 (-2/+13)     -17.8 (-24/-9)
south ports (428)            -72.7 (-76/-71)   -15.6 (-19/-14)   +31.4 (+28/+34)
south registers (159)        +11.2 (+6/+19)    -1.4 (-7/+6)      -9.6 (-15/-2)
west registers (436)         +29.8 (+25/+34)   -39.4 (-44/-35)   +9.1 (+5/+14)
bank registers               -86 to +16        -156 to -54       -53 to +49
all clk sinks, SS/TT/FF      183 / 147 / 127   194 / 137 / 108   124 / 106 / 105
===========================  ================  ================  ================

Each entry gives the tap's mean arrival against the mean over the top's
clk registers, with its least and greatest in brackets; the last row gives
the spread of all clk sinks with the bank registers at each corner.

Run 13's counts clocked the port registers one delay cell early, to spare
hold buffers on the inputs, which put them 73 to 96 ps ahead of the mean,
past the port skew limit of 55.6 ps, and the north registers up to 88 ps
late. The second trial put the ports at the mean and added a cell to every
node; it showed the bank registers 54 to 156 ps ahead of the top's mean,
so the third took the node cells out again: north {4, 0, 1, 1}, south
{3, 0, 1, 1}, west {2}, reg_clk {2} for node, gates, registers and ports
(commit 38873ed). The two trees of the north band spread 77 and 72 ps in
themselves, which no count changes.

These three trials read the bank's clock tree paths from run 13's views,
which had no wires (section 2). Two more trials ran on run 14's placed
top, with the bank's views from its global routing (245.1 to 360.7 ps at
SS):

===========================  ================  ================
Tap (sinks), SS, ps          Third trial's     One more cell
                             counts            in each node
===========================  ================  ================
north gates (1,163)          -15.8 (-50/+6)    -15.6 (-50/+6)
north ports (536)            +11.3 (+3/+19)    +11.5 (+3/+19)
north registers (243)        -0.5 (-20/+34)    -0.3 (-20/+34)
south gates (949)            +1.9 (-47/+11)    +1.5 (-47/+10)
south ports (428)            +19.9 (+16/+23)   +19.6 (+16/+23)
south registers (148)        -9.6 (-16/-3)     -9.9 (-16/-3)
west registers (436)         +8.2 (+5/+11)     +8.5 (+6/+11)
bank registers               +17 to +138       -37 to +85
all clk sinks, SS/TT/FF      188 / 163 / 149   135 / 124 / 118
===========================  ================  ================

The committed counts (commit 849bd47) are those of the last column: north
{5, 0, 1, 1}, south {4, 0, 1, 1}, west {3}, reg_clk {3}. The bank's own
registers and SRAMs spread 121 ps at SS in its model (the link SRAM
latest), so the spread of all sinks cannot come under that.

4. Eco stage
------------

The eco stage was run on the routed bank of run 13 through
``make sfe_bank-final``.

* With every repair move allowed, repair stopped with RSZ-0074 ("Failed to
  build tree from global routes for pin u_wake_queue.u_head._66_/Y ... found
  route to 2 pins, expected 3") after RSZ-0075 on three drivers, since
  buffering on a routed level builds its trees from global routes. The
  stage now keeps buffering, cloning and buffer removal off.
* With resizing, threshold and pin swaps only, it resized 13 cells and
  added one, found 6 hold endpoints and could not repair all of them within
  the margin, and took the wires off 43 nets (6 with changed pins). The
  detailed router then reported 329,028 markers at 30% of its first pass,
  after 8 minutes, where the full route of run 13 had 1,600 at that point.
  It was stopped.
* A scratch copy of the stage that also cleared the guides of the 28,906
  nets that kept their wires gave the router 1,492 guides instead of
  332,844: it passed 10% and 20% of the first pass with no marker, then
  reported 329,030 markers at 30% (21 minutes) and was stopped.

The router thus found some 329,000 markers once it read the routed bank
back, whatever it was asked to route, while sign-off's routing check found
3 on the same database. Two probes on run 14's routed bank (6 threads,
the router's first pass only, a scratch script) found the cause:

* with the wires of one net taken up and nothing else changed, the router
  ended its first pass with 598 markers (592 of them metal spacing, 138
  naming VDD or VSS), after 16.8 minutes;
* the same with the stage's extraction of the routed wires
  (``read_extracted_parasitics``) ahead of it reported 330,483 markers at
  30% of the pass, as the stage had.

In both, the track assignment and the first pass covered every net of the
bank, as in the route stage (148,226 vertical and 111,159 horizontal
wires), so the router works through every net's guides and not only the
nets whose wires were taken up. The stage now reads the SPEF that the
route stage wrote for the same database, and no longer extracts. The
result of the stage on the bank is in section 5; at the top it stays off,
since its router would take as long as the route stage.

5. Bank
-------

.. image:: 13_bank_final.png
   :width: 600

The picture of the final bank (cells, SRAMs and ports; ``tools/layout_image.py``)
is byte for byte that of run 13, whose placement this run repeats. The
table gives the bank's stages. Slack is the flow's own, with
propagated clocks, at SS (setup) and FF (hold). Up to the fourth pass of
the router every figure equals run 13's, as the flow is the same and runs
repeat at a fixed thread count.

==============  ========  =========  =========  ====================================
Stage           Time (s)  WNS (ps)   Hold (ps)  Note
==============  ========  =========  =========  ====================================
synthesis       43                              26,038 cells
placement       340       -3.4       -0.8
clock tree      253       -11.9      +0.6
global route    535       -10.1      -9.9       no overflow
detailed route  7,138     +2.2       -8.5       8,078, 889, 580, 19, 2, 2, 0 markers by pass
fill and GDS    136       +2.2       -8.5       5,536 um2 of cells and SRAMs, 59%
views           170                             one session per corner
==============  ========  =========  =========  ====================================

The router took seven passes (29.6, 42.8, 25.9, 11.3 minutes and then under
three minutes each, peak 12.1 GB) and ended with no marker. The rebuild
after the lost attempt, with the flow of commit 653f6f8 from an empty
build folder, repeated every figure of the table (the router's markers by
pass, the slack of each stage, the area) and the picture, on a host that
ran it in 68 minutes: synthesis 28 s, placement 228 s, clock tree 180 s,
global route 305 s, detailed route 3,131 s, fill and GDS 70 s, views 39 to
46 s a corner. The final
clock tree report gives 238.5 to 375.8 ps of latency at SS (the link SRAM
latest).

The views now carry the extracted wires. Their clock tree paths at SS
(rising edge) are 230.4 and 335.9 ps, against 178.2 and 275.0 ps without
wires and 245.1 and 360.7 ps with the global-route estimate. The abstract's
obstructions reach 11 nm further to the west and east than those of the
view from global routing (0.229 to 112.931 um against 0.240 to 112.920 um),
since routed wires lie there; pins and outline are the same.

The global-route stage's legalizer reach changed after the bank's run
(commit c18d01d). A rerun of that stage with the new script on the bank's
clock tree database wrote a database equal byte for byte to this run's, so
``make`` stops there.

The sign-off command ran on the bank twice, in full with ``--record``
(6 cores). The first run (36 minutes) failed only on the routing check's
pending row, which had nothing left to name; with the row taken out
(commit 653f6f8) the second run (33 minutes) ended SIGNOFF OPEN, all that
fails being on the pending list. Its figures equal run 13's in
``runs/signoff.csv``, which the record did not change. On the rebuilt
bank it ran once more in full with ``--record`` (6 cores, 18 minutes),
again SIGNOFF OPEN with the same figures, and the scan shift simulation
(``tools/scan_shift.sh`` on the final database) gave SCAN PASS: 4 chains
of 1,321 to 1,322 flops, 1,834 shift cycles, at least 513 bits checked on
each.

============  ======  ==========================================================================
Check         Result  Figure or first failure
============  ======  ==========================================================================
lock          PASS
design        PASS
bench         PASS    through the top's testbench
coverage      PASS    98.7% of lines, 97.9% of branches
mutants       PASS    29 of 30 and 19 of 20; survivors 18 and 90, as in run 13
gatesim       PASS    24 runs on the synthesized and the final netlist
size          PASS    26,038 cells after synthesis, 23,781 logic cells
equiv         PASS    at ``scan_en`` = 0
rtl           PASS    at ``scan_en`` = 0
structure     PASS    ``park_data[71:69]`` listed as unread
crossings     PASS
placement     PASS    28,617 placed cells, 4,499 um2 of cells, 59.1% with the SRAMs
macros        PASS
grid          PASS
routing       PASS    no marker, no open, no short
drc           PASS    on 36 of 108 windows that the command drew
lvs           PASS    no short, every port on its net
power         PASS    14.71 mW on the sustained workload at TT, 11.53 mW of it in the SRAMs
ir            PASS    0.40% on VSS, 0.37% on VDD, against 1%
corners       PASS
parasitics    PASS
slack         OPEN    setup -7.0 ps at SS (``rel_bucket[2]`` to ``free_entry[0]_reg``), hold
                      -2.2 ps at FF (``rel_bucket[3]`` to the link SRAM's read address), one
                      endpoint each, the hold miss in func and shift; pending
clocks        PASS    latency 282 ps, port skew 25.8 ps at SS, clock slew 37.3 ps
electrical    PASS
sdc           PASS
constrained   PASS
exceptions    PASS
record        N/A     figures written to ``runs/signoff.csv``
============  ======  ==========================================================================

Frozen, rebuilt, antenna, levels, goals and faults had nothing to judge.
The routed wires changed from run 13's fourth pass on, but sign-off's
slack did not: both failing paths start at release bucket inputs.

6. Top
------

.. image:: 14_top_final.png
   :width: 900

The top's stages ran in this run's second attempt, after the bank's
global routing, on a build folder of their own (section 1), with 8
threads. Its router was capped at four passes (``ROUTE_ITERATIONS=3``)
for time. The table gives the flow's own slack as for the bank.

==============  ========  =========  =========  ====================================
Stage           Time (s)  WNS (ps)   Hold (ps)  Note
==============  ========  =========  =========  ====================================
synthesis       16                              17,997 cells
placement       344       +0.1       -0.6       81,595 um2 with the banks
clock tree      202       -83.9      +2.6       18 hold buffers
global route    1,904     -211.8     -20.7      no overflow, 146 hold buffers
detailed route  3,414     -217.8     -17.7      11,142, 1,323, 783 and 14 markers by pass
fill and GDS    142       -217.8     -17.7      82,216 um2 with the banks, 60%
==============  ========  =========  =========  ====================================

The router's passes took 17.6, 22.7, 9.7 and 4.5 minutes (peak 17.1 GB).

The worst setup paths from the clock tree on start at ``rst_n``. Its
input delay is half a period (555.5 ps, the locked limit for the reset
and scan pins in func), and ``port_enable`` (``rst_n`` and ``core_ready``,
one AND gate in the reset entry in the west column) gates every port's
ready and valid registers, so the reset crosses the die within the other
half: on the worst path, 230 ps of buffered wire from the west column to
the wake collector's gate and 264 ps more to its registers at global
route. The next are the wait ports, where four hold delay cells add
384 ps to the worst path (-190.4 ps at sign-off, ``wait1_data[30]``).

The clock arrivals of the top's 3,904 clk registers after the clock tree,
with placement parasitics (``tools/clock_arrivals.tcl``), put every trunk
tap's mean within 28 ps of the mean of all (835.5 ps at SS), and the bank
clock pins 278.6 ps ahead of it, where the bank views that the top read
give 245.1 to 360.7 ps of insertion at SS (section 2). Global routing moved the north register tap
late: its leaf buffers (BUFx8, 18 sinks) drive wires of some 170 um, whose
sinks see 152 ps of slew and 42 ps of wire delay at SS. That tap holds the
wake collector's registers, which hold the latest port register and the
worst clock slew miss at sign-off.

7. Top sign-off
---------------

The sign-off command ran on the routed top in three groups at once, each
with ``--only`` and a folder of its own: every check but the function
checks and the deck's DRC with ``--record`` in the default folder (8
cores, 73 minutes), gate-level simulation (3 cores, 6 minutes) and the
deck's DRC (4 cores, 77 minutes). The bench, coverage and mutants ran on
the same RTL in the CI run of commit 68a7c28 (``--only
lock,design,bench,coverage,mutants``, PASS). The main group ended SIGNOFF
FAIL: 14 checks pass, and beyond the pending items the routing, macros,
IR drop, constrained and goals checks fail. The DRC group failed too.

============  ======  ==========================================================================
Check         Result  Figure or first failure
============  ======  ==========================================================================
lock          PASS
design        PASS
bench         PASS    in CI (commit 68a7c28), through ``--only``
coverage      PASS    in CI (commit 68a7c28)
mutants       PASS    in CI (commit 68a7c28)
gatesim       PASS    24 runs on the synthesized and the final netlist
size          PASS    17,989 cells after synthesis, banks not counted; 206,191 at all levels
equiv         PASS    at ``scan_en`` = 0
rtl           PASS    at ``scan_en`` = 0
structure     PASS
crossings     PASS    32 crossings
placement     PASS    24,538 placed cells, 59.8% with the banks
grid          PASS
macros        FAIL    the bank's final LEF differs from the one that the top was routed with, in
                      the obstructions of 10 layers (see ``top_bank_views``); no pending row at
                      the run
routing       FAIL    14 markers after the router's fourth pass: 2 shorts on M4, 3 metal spacing
                      misses on M3 to M5, 7 end-of-line misses on M2 at one wait router cell, 2
                      cut spacing misses on V3; no pending row at the run
lvs           OPEN    2 shorts, VDD to ``park_data[30]`` and VSS to ``net9683``, on M4
drc           FAIL    4 markers of M4.AUX.3 (M4 may not bend) at those two shorts, on 300 of
                      the die's 1,500 windows (77 minutes); no pending row at the run
power         PASS    125.06 mW, 117.71 mW of it in the eight banks
ir            FAIL    8.92% on VSS (62.5 mV at the release router), 3.18% on VDD (at bank 7),
                      against 2%; no pending row at the run
corners       PASS
parasitics    PASS
slack         OPEN    setup -242.3 ps at SS (``rst_n`` to the wake collector's ``out_valid_reg``,
                      456 of 9,509 endpoints, -22.4 ns in all), -138.6 ps at TT, -82.4 ps at FF;
                      hold -14.2 ps at FF (register block, 63 endpoints), in func and shift;
                      shift setup +5.14 ns
clocks        OPEN    port skew 69.4 ps at SS (3 of 1,685 port registers over 55.6 ps, the wake
                      collector's ``out_valid_reg`` latest), 60.6 ps at TT, 55.9 ps at FF; clock
                      slew 143.9 ps at TT on 14 pins; latency 904.8 ps, skew 135.7 ps
electrical    OPEN    318 pins over the 320 ps slew limit at SS (worst 528.5 ps), 19 at TT, 12
                      at FF; one driver 0.02 fF over its capacitance limit at FF
sdc           PASS
constrained   FAIL    every path passes; the pending row of run 13 had nothing left to name
exceptions    PASS    3 exceptions, 72 endpoints
levels        OPEN    the bank's run is SIGNOFF OPEN (its slack)
goals         ERROR   the goals read the bench's figures, and this group ran no bench
record        N/A     13 figures written to ``runs/signoff.csv``
============  ======  ==========================================================================

Frozen, rebuilt, antenna and faults had nothing to judge. Against run 13
the port skew fell from 102.9 ps (1,091 port registers over) to 69.4 ps
(3 over), the scan outputs no longer miss setup, the register port's scan
paths are bounded, and the router's second pass left 1,323 markers where
run 13's left 2,214. Setup at SS is 6 ps worse than run 13's, and the
worst path is now the reset's.

The pending list was brought up to date after the run: the constrained
row is gone, and routing, DRC, macros and IR drop have rows of their own.

The static drop, read from the sign-off command's voltage files by tiles
of 100 x 20 um, peaks on VSS at the release router (south band, x 400 to
500 um) and at the wait router (north band, x 500 to 600 um), with 60 to
62 mV, where VDD reads 11 to 12 mV. Across both bands VSS drops 2 to 5
times as much as VDD. A count of the supply wires and vias in the final
database found the same straps and vias on both nets (for example 17,932
and 17,953 vias of each cut layer from M2 to M5, 2,297 and 2,313 from M6
to M7). The bumps of each net stand 86.4 um apart in x, in one row a band,
VDD and VSS alternating 43.2 um apart, and each feeds M9 at three points
of 1.6 um on one strap (``signoff/sfe.bumps.toml``). The south hotspot
(446.8, 28.1 um) lies 3 um from a VDD bump and 37 um from the nearest VSS
bump; the north one (549.3, 116.6 um, at a clock buffer of the north gates
tap) lies 22 um from the nearest VSS bump and 24 um from the nearest VDD
bump. The bump distances thus explain the south hotspot but not the north
one, nor VSS's higher drop across both bands; the cause is not yet found.
A denser bump pattern, or the bump's whole pad as its source, was not
tried in this run.

8. Own checks and scan
----------------------

``make own-checks own-checks-selftest`` ran on the final databases of
both levels (2 threads a check). Every self-test failed on its broken
input as it should.

=================  ==========================================================
Check              Figure
=================  ==========================================================
SLVT share         bank 5.90% of 28,617 cells, top 4.57% of 24,538, PASS
Utilization        bank 55.4%, top 6.9%, PASS (the check's own measure)
Channel widths     widest 11.976 um, PASS
Four-state         no unknown control output in 461 cycles after reset, PASS
Flat timing        FAIL at every corner (below)
=================  ==========================================================

Flat timing reads both final netlists with each level's extracted SPEF,
one corner a session:

======  ==========  ============  =========  ============  ==========
Corner  Setup (ps)  Setup (ns)    Hold (ps)  Hold (ns)     Skew (ps)
======  ==========  ============  =========  ============  ==========
SS      -317.3      -56.785       +11.1      0             170.4
TT      -169.7      -2.052        +4.4       0             150.7
FF      -117.2      -0.347        -20.5      -3.432        141.3
======  ==========  ============  =========  ============  ==========

The second and fourth columns are the total negative slack. Clock skew
runs from a wait router register (``entry_stamp[27]_reg``) to bank 2's
link SRAM at every corner, against 100 ps (run 13: 233.6 ps at SS). The
worst setup path at SS runs from ``u_wait_router.park_data[186]_reg``
into bank 2's park queue: the park bus wire from the wait router's
inverter to bank 2's pin has no repeater (603.9 ps at SS in the top's own
report, 107 fF), and inside the bank the pin feeds a hold delay cell. The
top's timing of the same path against the bank's model reads +66.5 ps,
so the bank's model and the flat netlist disagree by some 380 ps on that
input. At FF the worst setup paths are the reset's (``rst_n``), and the
worst hold paths run from the wait router's ``park_data`` registers into
bank 4's park queue.

The scan shift simulation (``tools/scan_shift.sh``, final databases,
the bank's netlist in all eight places) gave SCAN PASS at the top: 36
chains of 46 to 1,322 flops, 1,834 shift cycles, at least 513 bits checked
on each; on the bank, 4 chains (section 5).

9. Route convergence trial
--------------------------

The route stage ran once more on the top's globally routed database, in
a build folder of its own with the same bank abstract and 8 threads, with
the router allowed the committed 21 passes. Its first four passes equalled
the capped run's (11,142, 1,323, 783 and 14 markers), and the next three
left 1, 1 and 0: the top routes clean in seven passes. The stage took
2,924 s (46.5 minutes of detailed routing, peak 17.2 GB), less than the
capped run, which shared the machine with the bank's route. The flow's
slack after routing was the same (-217.8 ps of setup at SS, -17.7 ps of
hold at FF). It was then filled and streamed (stages eco, which passes the
database on at the top, and finish, then the GDS with the bank's), and
the sign-off command ran on it in the same three groups (section 10).
Its picture equals section 6's byte for byte.

10. Top sign-off after seven passes
-----------------------------------

The three groups ran as in section 7 (main group 8 cores, 48 minutes;
DRC 5 cores, 45 minutes; gate-level simulation 2 cores, 5 minutes). The
main group ended SIGNOFF FAIL: 15 checks pass; routing and LVS fail only
on their pending rows of section 7, which had nothing left to name, and
goals fails as in section 7. The DRC group failed only on its pending row
in the same way. The rows were taken out after the run.

============  ======  ==========================================================================
Check         Result  Against section 7
============  ======  ==========================================================================
routing       PASS    no marker, no open, no short (pending row stale)
lvs           PASS    no short, every port on its net (pending row stale)
drc           PASS    on 300 of the die's 1,500 windows (pending row stale)
gatesim       PASS    24 runs
macros        OPEN    as in section 7, now with its pending row
ir            OPEN    8.92% on VSS, 3.18% on VDD, as in section 7, with its pending row
slack         OPEN    setup -242.3 ps at SS, -137.2 ps at TT, -82.4 ps at FF; hold -14.2 ps
                      at FF, 63 endpoints
electrical    OPEN    317 pins over the slew limit at SS (318 in section 7)
clocks        OPEN    port skew 69.3 ps at SS, clock slew 143.9 ps at TT, as in section 7
levels        OPEN    the bank's run is SIGNOFF OPEN
goals         ERROR   as in section 7
============  ======  ==========================================================================

Every other check passed as in section 7; the record wrote the figures
into ``runs/signoff.csv`` (setup, hold and wire length changed in their
last digits). This routed top is run 14's final top. Its fill, stream and
sign-off are those of the committed flow, whose router is allowed 21
passes; only its views differ from what ``make`` would use
(``top_bank_views``). The own checks, the flat timing and the scan shift
simulation of section 8 ran on the top of section 7, before the last
three passes of the router.
