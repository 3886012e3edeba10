Top clock balance and a second top pass
=======================================

1. Runs
-------

Run 14 rebuilds both levels from an empty build folder, with the flow of
commit 653f6f8 on the RTL of commit 5e46355 (RTL freeze). A first attempt
with the flow of commit 849bd47 routed and signed off the bank, and was
lost with its machine while the top was in its first routing pass; the
bank's figures below are that attempt's, and its rebuild repeats them
(section 5). The bank ran
through ``make sfe_bank-final views`` with the committed flow, the router
allowed its 21 passes. The top's stages ran through the stage scripts on a
build folder of their own, 8 threads, while the bank was routing: its
synthesis, floorplan, placement, clock tree and global routing read bank
views written from the bank's globally routed database (estimated
parasitics, one corner a session, by a scratch copy of the views stage),
and its routing, fill and sign-off the bank's final views. Its router was
capped at two passes (``ROUTE_ITERATIONS=1``) for time, as in run 13. Since
the top's early stages read other views than its final ones, ``make`` would
rebuild the top from synthesis.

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

The router thus finds some 329,000 markers once it reads the routed bank
back, whatever it is asked to route, while sign-off's routing check found
3 on the same database. The cause was not found in this run. The stage is
off on both levels (``eco_enabled 0`` in ``flow/LEVEL/eco.tcl``) and passes
the routed database on, so the bank's two failing endpoints of run 13
stay.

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
three minutes each, peak 12.1 GB) and ended with no marker. The final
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
``runs/signoff.csv``, which the record did not change.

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
