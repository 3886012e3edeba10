Run 23: the top's eco stage on the routed wires
================================================

1. Run
------

Run 23 is ``make final`` on commit a86e553, 8 threads, from an empty
build folder on a new machine (run 22's build folder was lost with the
earlier machine): both levels from synthesis to GDS, the bank's views in
between. Its flow is run 22's with the top's eco stage turned on
(``flow/sfe/eco.tcl``, commits bd11c89 and a86e553). On the routed
database the stage:

* extracts the routed wires in a session of its own
  (``flow/stages/eco_extract.tcl``) and times every corner on them;
* splits a register-only clock leaf whose worst clock pin slew at SS
  exceeds 58 ps (about 53 ps at TT) at its widest gap in x, with a copy
  of the leaf buffer for the far side (``eco_clock_repair``);
* repairs setup by sizing, threshold and pin swaps only, to a 10 ps
  margin (no new buffer, since repair cannot build its wires on a routed
  level);
* places hold cells for the register block's ``reg_clk`` to ``clk``
  paths and for the port registers at the path's input with the most
  setup slack, as at global routing, then runs the general hold repair
  to an 8 ps margin with the port nets held untouched, then setup sizing
  and hold again;
* legalizes only the new and resized cells, and routes again every net
  whose pins changed and every net of a changed cell. Its detailed router
  then works through every net of the level from the saved guides.

The bank's eco stage stays off.

2. Bank
-------

The bank repeated run 22 to the figure: the flow's global route at
-11.7 ps and detailed route at +12.2 ps (SS setup), and
``signoff run signoff/sfe_bank.toml -j 6 --record`` ended **SIGNOFF PASS
sfe_bank**, 27 checks passed, with the same figures as run 22 (setup
+6.07 ps at SS, hold +4.61 ps, power 14.729 mW, cell area 4,505.9 um2):
``runs/signoff.csv`` did not change.

3. Top
------

The top did not repeat run 22, although its synthesis gave the same
17,943 cells and the bank's views were those of a bank that did. The
clock tree stage's port hold cells were 4,161 at 1,568 registers (run 22:
4,117 at 1,548), and every later stage differs. The cause was not
found; placement is the first stage whose figures differ (its area by 2 um2).

The flow's own figures (SS setup, FF hold; placement parasitics up to the
clock tree, global routes, then the extracted routes):

=================  ========  ========  ========  =========  ==========  ===============================
Stage              Time (s)  WNS (ps)  TNS (ns)  Hold (ps)  Area (um2)  Note
=================  ========  ========  ========  =========  ==========  ===============================
synthesis          9                                                    17,943 cells, as run 22
placement          182       +39.6     0         -4.5       81,660      run 22: +37.9, -4.9 ps, 81,658
clock tree         210       +1.3      0         +11.2      82,428      4,161 delay cells at 1,568
                                                                        port registers; run 22: +25.8
                                                                        ps
global route       2,946     -18.8     -0.28     -5.7       82,901      before repair -141.7 ps and
                                                                        -75.1 ps (run 22: -162.5 and
                                                                        -29.0 ps); 2,163 more delay
                                                                        cells at 1,494 port registers
detailed route     3,247     -20.8     -0.09     -0.6       82,901      0 markers after 7 passes
                                                                        (10,029 after the first)
eco                2,199     +9.9      0         +7.6       82,903      before repair -20.8 ps and
                                                                        -0.6 ps; 37 cells resized (31
                                                                        threshold swaps), 3 pin swaps,
                                                                        9 hold buffers; no clock leaf
                                                                        over 58 ps; 43 new or resized
                                                                        cells, 94 nets routed again, 0
                                                                        markers after 3 passes (160
                                                                        after the first)
fill, GDS          120
=================  ========  ========  ========  =========  ==========  ===============================

Routed, the worst setup endpoint was the register block's
``occupancy[57]`` flop (-20.8 ps), from bank 7's ``stat_occupancy[1]``
output across the die through eight placement buffers, the last a BUFx2
with 202.6 ps of output slew; the wait router's ``park_slots`` flops
from the wait ports followed (-5.0 ps and less). The eco stage's sizing
took all 39 endpoints to +10.9 ps, mostly by threshold swaps. Its hold
endpoints were 9 scan inputs of the wait router (-0.6 ps at worst). No
clock leaf read more than 58 ps at SS, so no leaf was split, and neither
the crossing nor the port hold cells found a miss. The finish stage's
report gives the same +9.9 ps and +7.6 ps. The stage took 2,199 s, about
as long as the try on run 22's routed top (2,227 s, section 6), since its
detailed router works through every net again.

.. image:: 23_top_final.png

4. Top sign-off
---------------

``signoff run signoff/sfe.toml -j 10 --record`` on run 23's top, after
the bank's passing run: SIGNOFF FAIL sfe, 27 checks passed, among them
the lock, DRC, LVS, routing, levels, electrical (no slew or capacitance
miss; worst slew 306.9 ps at SS against 320 ps), power (125.36 mW) and IR
drop (1.43% on VDD and 1.56% on VSS at bank 7, against 2%); failed: slack
and clocks.

* slack: hold passes at every corner and mode (+7.56 ps; run 22: -16.9
  ps at FF on 16 endpoints). Setup misses at SS in func by 18.7 ps on 43
  of 9,511 endpoints (-0.30 ns in all), from the wait ports to the wait
  router's ``park_slots`` flops (worst ``wait2_data[37]`` to
  ``park_slots[36]``). Sign-off counts the wait ports' 450 ps budget from
  ``u_wait_router.park_slots[50]_reg/CLK``, which arrives at 864.7 ps at
  SS; the eco stage had read its constraints before the routed wires'
  parasitics, so ``at_mean_arrival`` had found another register for it
  (``entry_stamp[15]``, 808.9 ps at SS in the flow's report), and the
  stage's own +9.9 ps was about 28 ps optimistic on these paths. Hold on
  the same ports was pessimistic in the flow for the same reason.
* clocks: clock slew 102.72 ps at TT against 60 ps on 1 of 3,951 pins,
  ``u_release_router.bank_sequence[35]_reg/CLK``, in func and shift. The
  tree builder had hung that flop on a branch net
  (``clknet_1_0_1_clock_north_registers_tap_clk``, driven by a BUFx12f
  that feeds eleven leaf buffers) 99 um from its driver, in the channel
  between banks 3 and 4; the eco stage's leaf split looks only at nets
  that feed registers alone. Port skew passes at every corner (47.5 ps at
  SS against 55.6 ps).

Both causes are mended in the flow of commit 6c682d6: the eco stage reads
its constraints after the routed wires' parasitics, and a register on a
branch net over the slew limit moves to the nearest leaf buffer of that
net. Run 24 repeats the eco stage on run 23's routed database with them.

5. Own checks and scan
----------------------

``make own-checks``, ``make own-checks-selftest`` and the scan shift
simulation on both final databases (``tools/scan_shift.sh``, and its
cut-chain self-test) ran beside the top's sign-off:

======================  ==========================================================
Check                   Result
======================  ==========================================================
SLVT share              PASS: bank 6.86% of 28,665 cells, top 4.02% of 30,966
Utilization             PASS: bank 55.5%, top 7.1%
Channel widths          PASS: widest 11.976 um
Four-state simulation   PASS: no unknown control output in 461 cycles after reset
Flat timing             FAIL: SS setup -37.5 ps (-2.22 ns in all), hold +13.0 ps,
                        skew 112.0 ps; TT hold +11.1 ps, skew 102.4 ps; FF hold
                        +2.3 ps, skew 103.8 ps
Scan shift              PASS: bank 4 chains, top 36 chains of 46 to 1,322 flops,
                        1,834 shift cycles
======================  ==========================================================

Each self-test failed on its broken input as expected, and the cut chain
failed the scan shift simulation. Flat hold now passes at every corner
(run 22: -16.9 ps at FF). The flat skew at SS runs from the release
router's ``bank_sequence[35]`` flop, the one on the branch net, to bank
2's waiter SRAM clock pin; at TT and FF it starts at the wake collector's
``tail_data[2]`` flop. The self-test rebuilt the views folder, so the
corner reports behind the flat figures were not kept; the figures above
are those of the check's log. ``make flat-timing-SS`` was run again
afterwards and gave the same SS figures; its worst path is sign-off's,
``wait2_data[37]`` to ``park_slots[36]``, with the port budget counted
from bank 2's ``u_rrb.address[2][7]`` flop at 883.6 ps, the register
nearest the mean of every register of both levels.

CI (``HOME= CI_THREADS=4 bash .ci/run`` in a clean clone of commit
a86e553): 8 passed, 0 failed.

6. Earlier tries of the stage
-----------------------------

Three tries of the eco stage ran on run 22's routed top, in the session
before this run, from its ``5_route.odb``. Their figures are those of the
stage's logs of that session, which were lost with that machine; the
partial sign-off runs (``--only slack,clocks``) were no sign-off.

* bd11c89: one leaf split (65.66 ps at SS, 3 of 12 registers to the
  copy), 1 setup resize, 31 port hold cells, 93 general hold buffers; 126
  new or resized cells, 251 nets routed again, 2,788 s, 0 markers. The
  partial sign-off passed hold at every corner and mode (+3.8 ps at FF)
  and clock slew (39.2 ps at TT), and missed setup by 21.3 ps at SS on 6
  endpoints: a general hold cell (HB4, 85.7 ps at SS) on the port net
  ``wait0_data[38]`` lengthened the wait channel's path to its skid
  ``ready_held`` flop. The port nets are held untouched in the general
  hold repair since then.
* Working tree after bd11c89: port nets held, setup sizing after hold;
  134 new or resized cells, 258 nets. The stage's own report read setup
  -6.0 ps on ``stall_count[159]``, through a general hold cell on the
  register block's ``count_enable_reg`` net (148.9 ps at SS on its routed
  wire), and it had read the route stage's SPEF, which an earlier eco or
  finish stage had overwritten. Not signed off.
* a86e553: the stage extracts the routed database itself; the crossing
  paths take their hold cells at the path input with the most setup
  slack (10, 7 and 1 in three rounds), then 31 port cells and 97 hold
  buffers; 148 new or resized cells, 284 nets routed again, 2,227 s, 0
  markers; the stage's report read setup +22.1 ps, hold +7.5 ps, no slew
  or capacitance miss. Its sign-off run was cut off with that machine.

7. Not done
-----------

* The top is not signed off on run 23: run 24 takes its two failures.
* The flat skew target needs the bank's SRAM clock pins nearer its
  registers' arrival; the bank still spreads 113.9 ps on its own.
* Flat setup misses by 37.5 ps at SS on the wait port paths that the
  top's sign-off misses by 18.7 ps: flat timing counts the port budgets
  from the mean of both levels' registers, 19 ps later than the top's.
* The eco stage reroutes every net from the guides (2,199 s here).
* With SS and FF loaded together, ``at_mean_arrival`` in the eco stage
  chooses the register nearest the mean at both corners, while sign-off
  chooses one per corner, so the stage's port budgets can still differ
  from sign-off's by a few ps.
* The eco's leaf split and the clock tree stage's
  ``split_wide_clock_leaves`` scan the clock leaves with the same code
  (``duplicates`` finds it); it was not factored out, since a change to
  ``flow/sfe/clock_trunk.tcl`` reruns the top from its clock tree.
* Why the top did not repeat run 22 on this machine was not found.
