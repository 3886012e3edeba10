Run 20: taller north band, balanced clock taps, hold cells at port registers
============================================================================

1. Run
------

Run 20 is ``make sfe_bank-final views`` on commit 85704df and ``make
sfe-final`` on commit 31f47d7, 8 threads, on a new machine whose build
folder started empty. The bank was built again from the same flow and RTL
as run 19. The clock tree and global routing stages of the bank reran
after the shared stage scripts changed and wrote the same databases, byte
for byte, so its routing, GDS and views stand. The top has three changes,
each from a trial on a placed top whose bank views came from the bank's
placed database (6 threads).

* North band sized for 560 crossing wires instead of 420, so the band is
  30.78 um high and the die 993.4 x 148.5 um (aspect 6.7). At 23.22 um, a
  global route of the trial had M2, M4 and M6 full at the wait router
  (653 nets across x = 470 um), and 232 nets with guides longer than
  twice their half perimeter plus 60 um, 50,094 um in excess, the worst
  taken west through the channel between banks 2 and 3, along the south
  band and back up the router channel. With the taller band that route
  had 121 such nets (14,251 um), none at the wait router, and read -145.0
  ps of setup before repair against -777.6 ps.
* The clock tree stage balances the trunk taps (``balance_clock_taps`` in
  ``flow/sfe/clock.tcl``). After the tree, each tap's chain gains or loses
  HB4 delay cells and HB2 trim cells until the mean arrival of its
  registers lies within 12 ps of the clock's mean (the mean that
  ``at_mean_arrival`` uses) at SS and FF, or no change does better. The
  hand counts had left run 19's north port registers 50 ps before the
  port reference.
* Hold cells at the port registers (``repair_input_hold`` in
  ``flow/sfe/setup.tcl``). The stock hold repair buffers a miss at the
  first driver of its path, so a wait input whose port register needed
  hold delay got its HB4 cells on the port's own net, ahead of the bank
  hash logic that sets the skid's ready: 142 ps in the trial, three cells
  and 316 ps on run 19's worst path. The top's register pins now take
  their delay cells first, where their setup slack allows, and the stock
  repair follows.

2. Results by stage
-------------------

The figures are the flow's own (SS setup, FF hold; placement parasitics
up to the clock tree, global routes, then the extracted routes).

=================  ========  ========  ========  =========  ==========  ===========================
Stage (top)        Time (s)  WNS (ps)  TNS (ns)  Hold (ps)  Area (um2)  Note
=================  ========  ========  ========  =========  ==========  ===========================
synthesis          10
placement          210       +21.6     0         -3.1       81,644
clock tree         241       -30.5     -1.72     +10.4      82,373      3,230 hold cells at 1,179
                                                                        port registers; 18 slew
global route       1,125     -22.5     -0.23     +7.3       82,496      before repair -135.9 ps
                                                                        and -43.7 ps; 4 slew
detailed route     2,993     -47.9     -0.64     -8.1       82,496      0 markers after 5 passes
                                                                        (10,601 after the first);
                                                                        83 slew misses
fill, GDS          133
=================  ========  ========  ========  =========  ==========  ===========================

Run 19 had +17.3, +0.6, -108.6 and -106.0 ps at the same stages, 50
failing endpoints at the end and -1.71 ns in all; run 20 ends with 27
in the flow's report and 31 at sign-off. The wait ports' own paths now meet: the worst, ``wait2_data[37]``
to the channel 2 skid's ``ready_held`` flop, has +5.4 ps and no hold cell.
The worst endpoint, ``entry_fresh[4]``, is reached from the core reset
flop in the west column through an inverter and seven buffers to the
wait router at the centre (734 ps at SS), then an AND3 and two HB4 cells
for hold (159 ps at SS), one from each repair. The other misses are the wait router's ``entry_fresh``,
``entry_valid`` and ``park_slots`` flops and the wake collector's port 0
buffer, all under 48 ps. Hold misses by 8.1 ps at FF, from the release
router's ``rel_addr[39]`` flop to the south port gating flop. Of the 83
slew misses most are outputs of the release router, which placement
packed into a strip a few microns high along the banks' south edges (the
layout picture).

.. image:: 20_top_final.png

The taps after balancing, as offsets of their registers' mean from the
clock's mean, SS and FF (the clock tree stage's log):

=================================  =========  =========
Tap                                SS (ps)    FF (ps)
=================================  =========  =========
north, clock gates                 +0.7       -6.0
north, registers                   -5.4       -6.1
north, port registers              +11.6      -0.3
south, clock gates                 -3.1       +1.9
south, registers                   +1.2       +2.2
south, port registers              -7.9       -4.6
west column                        +1.3       +20.3
reg_clk, clock gates               +3.3       +1.8
reg_clk, registers                 -7.5       -4.2
=================================  =========  =========

The west column stays at +20.3 ps at FF, since one delay cell less would
put it 26 ps early at SS. Inside a tap the registers still spread: the
wait router's ``entry_beat[150]`` flop, behind a clock gate, arrives
about 30 ps before the port reference at SS and 26 ps after it at FF
(midway between early and late), because its path holds more wire and
fewer cells than the reference's. It needed 77 ps of hold delay at FF,
which cost 188 ps at SS at the clock tree stage.

A stock global route of run 20's clock tree database (the probe of run
19, 3 threads) read -155.7 ps before repair and listed 141 detoured nets
(17,517 um of excess). None runs along the north band any more: the worst
now cross the bank row between the bands near x = 445 to 458 um, over
bank 3, and reach the router channel some 100 um away (``net11733``, 93.7
um of half perimeter, 335.7 um of guides).

3. Sign-off
-----------

The bank's sign-off ran first (4 jobs): SIGNOFF OPEN sfe_bank, 27 checks
passed, open slack (setup -7.0 ps at SS, hold -2.2 ps at FF, one endpoint
each), power 14.714 mW, the figures of runs 14 and 19. The top's ran in
full (12 jobs, ``--record``) and ended SIGNOFF FAIL sfe: 25 checks passed,
among them DRC, LVS, routing, placement, the grid, crossings,
equivalence, gate-level simulation, coverage and mutants; open: slack,
clocks and electrical; failed: levels.

* slack: setup -47.9 ps at SS, ``core_reset_n_reg`` to
  ``entry_fresh[4]_reg``, 31 of 9,511 endpoints, -0.661 ns in all; hold
  -8.1 ps at FF on 5 endpoints, ``rel_addr[39]_reg`` to the south port
  gating flop's scan input, in func and shift.
* clocks: port skew passes at every corner (run 19: 66.3 ps at SS). Clock
  slew is 120.8 ps at TT against 60 ps on 18 pins of one leaf of the
  north register tap, whose sinks span x = 507 to 706 um, with the wake
  collector's port 1 arbiter flops at its far end.
* electrical: 83 slew pins at SS, 1 at TT and FF. The worst, 716 ps at
  ``place11799/A``, ends a 331 um net in the north band from a BUFx6f; most
  others are outputs of the release router (up to 441 ps).
* levels: ``make sfe-final`` wrote the bank's GDS again at 18:57, from a
  final database of unchanged content (the views' stamp, which hashes
  that database, did not change), after the bank's sign-off of 17:18 had
  judged the earlier file. The top's power (7.34 mW) and IR drop
  then counted no bank power, since the bank's run did not match its GDS,
  and so are not results. The bank's sign-off was run again on the
  current GDS (12 jobs): SIGNOFF OPEN sfe_bank, slack only, the same
  figures. Power, IR drop and levels of the top then ran again on their
  own (``--only``, ``--record``, 12 jobs): power passes at 125.05 mW, each
  bank counted with the 14.71 mW of its own run, IR drop passes at 1.43%
  on VDD and 1.56% on VSS against 2% (worst at bank 7, from the bumps of
  ``signoff/sfe.bumps.toml``, written again by ``make bumps`` for the new
  outline), and levels reads OPEN, since the bank's run is OPEN.

4. Own checks and scan
----------------------

``make own-checks`` and the scan shift simulation on both final
databases:

======================  ==========================================================
Check                   Result
======================  ==========================================================
SLVT share              PASS: bank 5.90% of 28,617 cells, top 3.22% of 27,442
Utilization             PASS: bank 55.4%, top 6.5%
Channel widths          PASS: widest 11.976 um
Four-state simulation   PASS: no unknown control output in 461 cycles after reset
Flat timing             FAIL: SS setup -47.9 ps (-1.56 ns), skew 129.3 ps; TT skew
                        122.7 ps; FF hold -12.3 ps (-1.07 ns), skew 120.7 ps
Scan shift              PASS: bank 4 chains, top 36 chains of 46 to 1,322 flops,
                        1,834 shift cycles
======================  ==========================================================

``make own-checks-selftest`` and the scan shift self-test then ran on the
same databases: each check failed on its broken input as expected (SLVT
share, utilization, channel widths, four-state simulation, flat timing
at a 600 ps clock, and a cut scan chain).

Flat timing improved from run 18's -222.7 ps of setup and 177.1 ps of
skew at SS. Its worst setup path is the top's own; its hold misses at FF
are scan inputs into the banks' park queue ``address`` flops, and its
skew runs from the wait router's ``entry_stamp[19]_reg`` to bank 2's link
SRAM read clock.

5. Not done
-----------

* The GDS rule of ``make`` followed dates, and the GDS carries the date
  it was written in its header (the bank's reads 2026-12-22 18:57:00), so
  the bank's GDS was written again from an unchanged database after its
  sign-off. After the run the rule was changed to a stamp of the DEF's and
  the blocks' GDS content, as the stages have; no build has used it yet,
  and the first ``make`` on an existing build folder writes each GDS once
  more, since the stamps are new.
* No eco stage ran (``eco_stage``), and no second top run tried a fix of
  the release router's packing, the long north band net or the wide
  clock leaf.
* The hold cells that ``repair_input_hold`` puts on a register's data pin
  also delay the register's other inputs: on the worst path the reset
  input pays for the hold of a wait input. A trial after the run put them
  on the last gate's input from the port where that gate has several
  inputs (the clock tree and global routing stages on run 20's placement,
  8 threads). At the clock tree stage it read -0.2 ps of setup against
  -30.5 ps and -4.9 ps of hold against +10.4 ps, with 4,159 cells at 1,532
  registers (568 ahead of a gate); after global routing -42.2 ps (-0.32
  ns) against -22.5 ps (-0.23 ns) and +7.4 ps of hold. No ``entry_fresh``
  flop missed any more, and the wait ports' worst endpoint read -0.6 ps,
  but the register block's ``wait_count`` and ``release_count`` flops now
  led with up to -42.2 ps, so the change was not taken.
* The clock slew miss is in the tree builder's own leaf: the north
  register tap has 288 sinks along the whole band, and its leaf 14 (a
  BUFx8) drives 15 of them from x = 507 to 706 um. The registers stood
  so at placement, and the leaf was built so at the clock tree stage,
  although the clustering diameter is 25 um. Splitting that tap by region, or another
  topology for it, was not tried.
* The balancing trims taps to their mean, not each register: in the
  trial, the registers of the north clock gate tap spread over 59 ps.
