Run 29: band registers beside their banks
=========================================

1. Cause
--------

Flat timing of runs 24 and 25 missed setup by 24.7 ps at SS, from the wait
router's ``park_data[509]`` flop to bank 7's park queue. The register that
launches a park or release bus was placed by the routers at the centre of
the strip, where the inputs of its bus multiplexer come from, and every bus
to an outer bank then crossed the band after its register. In run 26's
placement the registers of the worst park paths stood at x = 444 to 471 um
(bank 7) and 565 um (bank 0), while the banks' pins lie at x = 880 and
25 um. The routed net from ``park_data[509]`` to bank 7 ran 217 um on M4
after its last repeater, and none of the seven traced bus nets used M7
(run 26, ``5_route.odb``):

::

    park_data[509]  -> place10169/A  BUFx3  (550,120) | M2 18  M3 6   M4 62   M5 7  M6 23
    net10169        -> place10168/A  BUFx4  (665,119) | M3 15  M4 114 M5 14
    net10168        -> u_bank7/park_data[5]  (879,29) | M3 9   M4 217 M5 12

The bank's timing view hid the miss at the top. With run 26's routed
parasitics the park bus took 588.5 ps from the register's clock pin to
bank 0 and 543.0 ps to bank 7, against the band's 389 ps (0.35 T), while
the top's slack against the bank view stayed at +117.8 ps or more. Layer
assignment, buffering and the bank's input budget only change how fast
the 400 um are crossed; they leave the wire after the register.

2. Fix
------

The floorplan holds the park and release registers of each bank in a
region of a few rows next to that bank's pins (``flow/sfe/floorplan.tcl``,
section "Band registers"). The registers are found as those whose output
reaches a bank's ``park_*`` or ``rel_*`` pin, directly or through one
inverter, and the clock gate that clocks only them goes with them. The
regions hold 71 cells (park) and 120 cells (release) at 40% of their area.
The long wire now lies ahead of the register, in the cycle of the bus
multiplexer, where the top has the whole period.

Left on the band taps, these registers stretched the north gate tap's
tree from 60 um to 394 um of average sink wire, and ``park_valid[1]`` led
the stage's skew report with 1,055.4 ps of latency at SS, 559 ps after bank
1's clock pin (run 26's worst pair: 384.7 ps). Each group now takes its own
bank's clock net through a delay chain (``clock_band_registers`` in
``flow/sfe/setup.tcl``, called by the clock tree stage after the trunk),
which ``balance_clock_taps`` trims like a tap. The south band has no
gates tap left, and its chain is removed. ``flow/stages/cts.tcl`` calls the
procedure only where a level defines it, so the bank's clock tree stage
is unchanged.

3. Runs
-------

Run 29 is ``make sfe-route`` (4 threads) in a build folder whose bank is run
26's signed-off bank, from run 26's top synthesis. It was stopped after
global routing, because detailed routing (3,327 s at 8 threads in run 26)
and flat timing could not end in the working period. Run 29a is the
placement, 29b the clock tree and 29c global routing. A first clock tree
trial with the registers left on the band taps read -24.6 ps of setup.

The flow's own figures (SS setup, FF hold) are listed below.

=================  ==========================  ==========================
Stage              Run 26                      Run 29
=================  ==========================  ==========================
placement          +11.7 ps, -5.2 ps, 81,659   +4.2 ps, -5.1 ps, 82,013
clock tree         +25.8 ps, +11.2 ps, 82,435  +13.8 ps, +11.0 ps, 82,748
global route       -24.5 ps, +5.8 ps           -31.5 ps, +4.4 ps, 82,963
=================  ==========================  ==========================

Area is in um2. Global routing ended with no overflow. Its worst paths
are now the long wires ahead of the end banks' registers
(``park_data[538]`` of bank 7 at -31.5 ps, ``rel_valid[7]`` at -29.9 ps).

The table below gives the band delay at SS, from the clock pin of the band
register to the bank pin, on global-route parasitics, with the slack against
the bank's view in brackets. Run 26's routed figures are given beside them.

======  =============  =============  ==============  ==============  ============  ============
Bank    Park, run 26   Park, run 26   Park, run 29c   Release, run    Release, run  Release, run
        routed         global route   global route    26 routed       26 global     29c global
                                                                      route         route
======  =============  =============  ==============  ==============  ============  ============
0       588.5          585.9 (71.8)   180.6 (443.2)   507.1           504.2 (76.4)  172.5 (485.5)
1       524.9          440.2          200.0           367.2           382.7         165.3
2       353.9          331.4          206.4           230.8           229.1         197.2
3       254.1          249.5          186.0           202.6           187.9         192.0
4       262.2          269.7          190.7           241.7           236.3         213.9
5       265.1          264.5          141.5           248.1           241.0         208.2
6       385.5          385.2          145.4           467.4           407.3         180.4
7       543.0          535.2 (144.6)  158.1 (465.8)   485.3           484.3 (117.1) 191.1 (473.4)
======  =============  =============  ==============  ==============  ============  ============

At placement every park bus met the band's 389 ps (at most 250.9 ps), but
two release buses read 503.1 ps (bank 0) and 963.3 ps (bank 6). Their
registers stood in their regions; the scan chains, stitched after the
placement stage's design repair, hung an unbuffered hop of 72 to 161 fF on
their outputs. Design repair at global routing buffers those hops.

4. Flat trials
--------------

Flat timing needs both levels routed, so the top was timed flat on its
own parasitic estimate with run 26's routed and extracted bank
(``tools/flat_timing.tcl`` with propagated clocks, which the check allows
only for extracted parasitics). The same trial on run 26's global route
read -26.0 ps of setup at SS, against the -24.7 ps that flat timing gave
on run 25's routed top, on the same path.

====================  ==================  ==================
Trial                 Run 26              Run 29
====================  ==================  ==================
clock tree, SS        -133.3 / +19.3 ps   +22.5 / -3.4 ps
clock tree, FF        +222.4 / +0.4 ps    +225.6 / +4.6 ps
global route, SS      -26.0 / +13.1 ps    -5.1 / -25.5 ps
global route, FF      +202.5 / +2.4 ps    +193.9 / -4.7 ps
skew, global route    82.7 ps (SS)        85.5 ps (SS)
====================  ==================  ==================

Each entry gives setup and hold. No band path is among run 29's failing
endpoints. Its setup misses at global routing are the long wires ahead of
bank 7's release clock gate (``ENA``, -5.1 ps) and a park register of
bank 0, which the flow's own figures also show. Its hold misses are wait
port paths into the wait router's entry registers (-25.5 ps at SS on
``wait3_data[38]``, 59 endpoints), whose budget counts from the mean clock
arrival. With placement parasitics the top's registers arrive at a mean of
983 ps at SS, against 939 ps in run 26, with the bank clock pins at 682 to
687 ps in both. The taps are balanced to the top's own mean, so the top's
registers now stand about 40 ps later against the banks than in run 26.

A second clock tree stage on run 29's placement (run 29d, the stage script
run outside ``make``) gave the south chains one delay cell less, since they
had started 43 ps (registers) and 74 ps (gates) after the mean at the first
balancing round. It read +14.8 ps and +10.8 ps in the flow and +22.8 ps and
-3.9 ps in the flat trial at SS, with the top's mean unchanged, so that
count was not kept.

5. Not done
-----------

* No detailed routing, eco stage, sign-off or ``tools/flat_timing.tcl`` on
  a routed top was run, so ``flat_timing`` and ``band_budget`` stay open.
* The flat hold misses on the wait port paths are not repaired. The top's
  tap balancing would have to aim at the banks' register arrivals rather
  than the top's own mean, which was not tried.
* The flow's global routing misses by 31.5 ps on the long wires ahead of
  the end banks' registers. Routing them on M7, which carries 0.2% of the
  signal wire, was not tried.
* The scan stitching after the placement stage's repair leaves long hops
  on band registers until global routing.
* The placement is not repeatable between two runs of the same stage
  (+5.0 and +4.2 ps), as run 26 found for the top.
