Top with port gating, new grid and bank clock taps: run 18
==========================================================

1. Run
------

Run 18 is ``make sfe-final`` on commit f9dbc44 with 8 threads, the first
flow run with every change of the record of runs 15 to 17: the port
outputs gated with ``rst_n`` registered once for each band, the top's
supply grid with M7 straps at 5.4 um and 2 um M8 and M9, repair margins,
a 12 ps hold margin, repair on the stock routes followed by a final
resistance-aware global routing, and the bank reset and port gating flops
clocked from the nearest bank clock net through delay cells (commit
c215fd0). The bank's clock tree and global routing stages reran, since a
shared stage script had changed, and wrote the same databases, so its
routing, GDS and views were not rebuilt: its GDS and its three Liberty
views have the same MD5 sums as run 14's, and its sign-off of run 14
stands.

=================  ========  ========  ========  =========  ==========  =========================
Stage (top)        Time (s)  WNS (ps)  TNS (ns)  Hold (ps)  Area (um2)  Note
=================  ========  ========  ========  =========  ==========  =========================
synthesis          13                                                   17,951 cells
placement          245       +15.8     0         -3.2       81,621
clock tree         225       -1.0      -0.001    +10.7      82,186      18 slew, 2 cap misses
global route       2,650     -35.4     -0.185    +0.7       82,337      resistance-aware, after
                                                                        repair; 6 slew misses
detailed route     3,408     -70.3     -0.256    -4.4       82,337      0 markers after 5 passes;
                                                                        85 slew misses
fill, GDS          173
=================  ========  ========  ========  =========  ==========  =========================

The figures are the flow's own (SS setup, FF hold; placement parasitics
up to the clock tree, global routes, then the extracted routes). Run 15,
on the same bank and the RTL before the port gating, had -82.5 ps and
-67.3 ps of hold at its clock tree stage and -244.8 ps after global
routing. The eco stage is off at the top, as before (``eco_stage``).

2. Clock tree
-------------

``tools/clock_arrivals.tcl`` on run 18's clock tree database (placement
parasitics, one corner a session) and ``tools/clock_groups.py`` give each
trunk tap's arrivals against the mean of the top's 3,905 clk registers:

==================================  ==========================  ==========================
Tap                                 SS mean (least to greatest)  FF mean (least to greatest)
==================================  ==========================  ==========================
bank clock pins (with the views'    -267.7 (-268.9 to -265.9)   -149.2 (-150.6 to -147.6)
insertion delay added below)
bank reset and port gating flops    +26.5 to +48.3              +24.7 to +42.1
north register tap                  +28.3 (+17.1 to +80.3)      +16.5 (+4.6 to +63.5)
north gate tap                      -21.5 (-65.3 to -6.5)       -19.4 (-51.0 to -8.8)
north port tap                      +24.0 (+15.7 to +31.5)      +6.1 (-1.7 to +14.1)
south register tap                  -4.0 (-8.6 to +2.8)         -0.7 (-5.3 to +6.2)
south gate tap                      -12.3 (-17.2 to -6.7)       -3.8 (-8.4 to +0.3)
south port tap                      +24.1 (+20.6 to +27.8)      +13.4 (+10.7 to +16.3)
west register tap                   +17.1 (+12.3 to +20.3)      +31.1 (+28.2 to +33.7)
register block taps                 -14.3 to +21.0              +15.8 to +35.1
==================================  ==========================  ==========================

The north register tap, +101.2 ps after the mean in the trial on run 17's
placement, is now at +28.3 ps; the trial with the same clock script had
read +20.7 ps. All clk sinks spread 145.6 ps at SS, 125.7 at TT and 120.7
at FF. The bank's registers, from its views' clock tree paths, lie between
-38.6 and +70.0 ps of the mean at SS: the bank alone spans 108.6 ps, more
than the 100 ps of the hierarchy's skew target (section 7).

3. Global routing
-----------------

The stock global routing read -765.6 ps of setup and -55.4 ps of hold
before repair (run 17: -1,214.1 and -748.3 ps, section 5 of its record).
Repair on the stock routes took setup to +0.04 ps and hold to -22.6 ps
against its 12 ps margin (RSZ-0064: the rest would have cost setup). The
final resistance-aware routing then read -35.4 ps of setup with 16
endpoints and -185 ps in all, and +0.7 ps of hold. The worst endpoints are
the wait router's ``park_data`` flops (-35.4 ps), the register block's
``stall_count`` flops (-30.8 ps) and, within 7 ps, the wake buffer's and
wait skids' held flops.

4. Detailed routing
-------------------

Detailed routing ended with no marker after its fifth pass (10,813, 1,588,
1,201, 17 and 0 markers) in 57 minutes. The flow's timing on the extracted
routes reads -70.3 ps of setup at SS on 9 endpoints, all ``park_data``
flops of the wait router but one (``transit_stamp[30]``), and 85 pins over
the slew limit, the worst at the input of a long-wire buffer (1,200 ps).

Both come from detours in the north band. The worst path ends in a
two-pin net from the wait router's logic at (531.1, 118.8) um to
``park_data[250]_reg`` at (412.2, 118.3) um, 119 um apart on the same
row. Design repair on the stock routes found it longer than 300 um and put
three long-wire buffers on it, two of them at (501.1, 25.9) and (408.9,
24.3) um in the south band: the stock route had left the north band over
a bank, and design repair placed the buffers along that route, in the
south band, with no legalizer move (section 8). The routed net then runs
twice through the channels between banks, and its last stage arrives with
270 ps of slew. The net behind the 1,200 ps slew, between two long-wire
buffers at (402.9, 116.9) and (525.7, 116.6) um, runs on M2 and M3 down to
y = 25 um and back up through the channel at x = 503 um. The congestion
report of the stage's first, stock global routing lists eight gcells one
track over, all horizontal and all in the north band at y = 118.6 to 119.7
um and x = 476.5 to 501.6 um, where the park bus leaves the wait router
for the bank pins at the top of the channel between banks 3 and 4; its
30 congestion iterations end with no overflow by routing such nets
elsewhere. Above the banks only M7, which runs vertically, is free, since
the bank's abstract covers M1 to M6. The final resistance-aware routing
also ended with no overflow (782,302 um of wire, against 800,789 um in
the first routing) and wrote no gcell list.

5. Sign-off
-----------

The sign-off command ran on run 18's top in two groups on the same
database, with 8 threads for the flow beside it: every check but the
deck's DRC with ``--record`` (3,427 s, 10 jobs), and the DRC alone in a
folder of its own (3,688 s, 4 jobs). Against run 14:

====================  ===========================================  ===========================================
Check                 Run 14                                       Run 18
====================  ===========================================  ===========================================
slack, setup (SS)     -242.3 ps, 456 endpoints, -22.4 ns           -70.3 ps, 9 of 9,511 endpoints, -0.256 ns
slack, hold (FF)      -14.2 ps, 63 endpoints                       -4.4 ps, 1 endpoint (a scan input)
electrical            317 pins over 320 ps at SS, 19 at TT, 12 at  85 pins at SS, 5 at TT and FF, worst 1.2 ns
                      FF; one capacitance miss                     at a long-wire buffer; no capacitance miss
clocks, port skew     69.4 ps at SS (3 registers), 60.6 at TT,     67.0 ps at SS (19 of 1,686), 56.3 ps at TT
(55.6 ps)             55.9 at FF                                   (16); FF passes
clocks, clock slew    143.9 ps at TT on 14 pins                    69.2 ps at TT on 3 pins (wake collector's
(60 ps)                                                            second port buffer)
ir (2% at the top)    VSS 8.92%, VDD 3.18%                         passes: VDD 1.46% (10.2 mV), VSS 1.54%
                                                                   (10.7 mV), from the 69 bump points
macros                fails (abstract from global routing)         passes
drc                   passes                                       passes, with the 2 um M8 and M9 straps
power                 125.06 mW                                    125.15 mW
====================  ===========================================  ===========================================

Lock, design, bench, coverage, mutants, gatesim, size, equivalence, RTL
match, structure, crossings, placement, grid, routing, LVS, power,
corners, parasitics, SDC, constrained paths, exceptions and goals pass.
The run's verdict was SIGNOFF FAIL: macros and ir failed only because
their pending rows (``sfe:macros``, ``sfe:ir``) found nothing left to
excuse, and the levels check failed because the bank's sign-off report of
run 14 is older than the top's RTL changes (its inputs list every RTL
file). Both rows are removed, and the bank's sign-off and the top's were
run again (section 5.1).

The own checks ran on run 18's final databases (``make own-checks``):
SLVT share 5.90% in the bank and 3.70% at the top, utilization 55.4% and
7.1%, the widest channel 11.976 um and the four-state simulation pass;
flat timing fails (below). The scan shift simulation on both final
netlists passes: 36 chains of 46 to 1,322 flops, 1,834 shift cycles.

Flat timing of both routed levels, one corner a session:

======  ==========================  ===================  ===============
Corner  Setup WNS (TNS)             Hold WNS (TNS)       Skew
======  ==========================  ===================  ===============
SS      -222.7 ps (-3.44 ns)        +14.8 ps             177.1 ps
TT      +10.0 ps                    -3.7 ps (-3.8 ps)    156.2 ps
FF      +153.7 ps                   -22.6 ps (-233 ps)   146.2 ps
======  ==========================  ===================  ===============

The worst flat setup path is run 14's: the wait router's
``park_data[193]_reg`` drives bank 2's park bus pin through one INVx2 and
one BUFx4, whose 91 fF of wire meets a hold delay cell at the bank's pin;
that cell's delay with the wire's slew reads 865 ps flat, which the
bank's timing model does not show at the top. The skew runs from the wake
collector's ``wake_data[13]_reg`` (also the earliest port register) to
bank 0's link SRAM read clock.

5.1 Second sign-off
~~~~~~~~~~~~~~~~~~~

With the two stale pending rows removed (commit a57344e), the bank's
sign-off ran again in full on run 14's database (6 jobs, 888 s): SIGNOFF
OPEN sfe_bank, 26 checks passed, slack open as listed. The levels check,
run alone in a folder of its own, then read OPEN, since the bank's report
is OPEN and is listed. The top's second run (every check but the deck's
DRC and levels, 8 jobs, ``--record``) had passed power, SDC, constrained
paths and exceptions when the machine it ran on was shut down; its other
checks and its verdict were lost with the machine and are not on record.
The top's sign-off was run again on run 19, a rebuild of the same
commits.

6. Global routing trial without long-wire repair
-------------------------------------------------

The detours of section 4 start as long-wire buffers placed by design
repair on the stock routes. A trial ran the global routing stage alone on
run 18's clock tree database (4 threads) with design repair at that stage
keeping its slew and capacitance margins but without ``-max_wire_length``.
Before repair it read the same -765.6 ps; design repair inserted 226
buffers where run 18 inserted 276, and setup repair on the stock routes
ended at +0.2 ps. After the final resistance-aware routing it read -70.3
ps of setup with -588 ps in all (run 18: -35.4 ps, -185 ps), +2.1 ps of
hold and 16 slew misses, its worst endpoints ``park_data[297]`` and the
register block's ``release_count`` flops. Without the buffers the detoured
nets stay long and unbuffered, so the change was not taken. The cause to
remove is the north band's lack of horizontal tracks where the park bus
leaves the wait router, not the repair.

7. Bank SRAM clock trial
------------------------

In the bank, each SRAM clock pin gets a buffer of its own on the nearest
register leaf (``attach_clock_pins``). The link SRAM's read clock pin took
the write clock pin's new buffer net as its nearest leaf, so it is clocked
two buffers after the leaf: at SS its network latency is 375.8 ps against
347.8 ps at the write clock pin, and the bank's registers span 277.7 to
329.0 ps (51 ps). The SRAM pins thus stretch the bank to 98 ps between its
earliest register and its latest clock pin, and with the top's spread the
hierarchy cannot meet 100 ps.

A trial on run 14's bank placement (its clock tree stage alone, 4 threads)
left the buffers' own nets out of the leaves. The read clock pin then
hangs on the same leaf as the write clock pin, and the stage's clock
report read:

=========================  ==================  ==================
Clock tree stage, bank     Current script      Trial
=========================  ==================  ==================
link read clock, SS        394.6 ps            368.6 ps
spread at SS               146.0 ps            120.1 ps
setup WNS, TNS (SS)        -11.9 ps, -42.7 ps  -11.9 ps, -43.6 ps
hold (FF)                  +0.6 ps             -4.6 ps
=========================  ==================  ==================

The trial's hold miss is an input path to a waiter SRAM, not the link
SRAM. An earlier clock at the read port costs setup on the link read
address, which on run 14's routed bank keeps +15.6 ps at SS while its hold
reads -8.5 ps at FF in the flow's timing (-2.2 ps at sign-off): that
window is narrow at both ends, so the change needs a full bank run, which
this session did not make. The flat skew target needs the SRAM clocks
moved nearer the registers' arrival, with that address path repaired.

8. Where the detour buffers come from
-------------------------------------

A third trial added a step to the global routing stage after design
repair (4 threads, on run 18's clock tree database): each new buffer that
stood over a bank was to be moved to the bank edge nearest most of its
connections. It moved no cell, and a listing of the repair's new buffers
showed why: design repair itself placed ``wire16341`` at (408.9, 24.3) um
and ``wire16342`` at (501.1, 25.9) um, in the south band, and the
legalizer did not move them. Of the new long-wire buffers 99 stood in the
south band, 104 in the north band and 46 in the west column. Repair buffers
a long net along its stock route, so a detoured route gets its buffers on
the detour. On run 18's final DEF only two nets outside the banks are
longer than twice their bounding box's half perimeter plus 60 um
(``net12446``, 391 um against 123 um, and ``net16608``), and 27 long-wire
buffers in the south band have every connection in the north band. The
trial's step was dropped.

9. Not run
----------

* A flow run with the bank SRAM clock change of section 7 or with any
  change for the north band's congestion; the next top run needs one of
  them for setup, slew and the flat timing.
* An eco stage on run 18's routed top for its 9 setup endpoints: it stays
  off (``eco_stage``).
* The bank was not rebuilt; its database is run 14's.
