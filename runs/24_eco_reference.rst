Run 24: the top's eco stage with sign-off's port reference
==========================================================

1. Run
------

Run 24 is ``make sfe-final`` on commit 6c682d6, 8 threads, in run 23's
build folder: the eco, finish and GDS stages of the top again, on run
23's routed database (``5_route.odb``). The bank's eco stage ran again,
since its script changed, passed its database on unchanged, and the
stamps stopped the bank's chain there; its GDS and views are run 23's.
Two changes to the eco stage from run 23's sign-off:

* the stage reads the constraints after the routed wires' parasitics, so
  that ``at_mean_arrival`` finds the port budgets' reference register
  on the extracted wires, as sign-off does;
* a register clock pin over 58 ps of slew at SS on a clock branch net,
  one that also feeds leaf buffers, moves to the output of the nearest
  leaf buffer on that net.

2. Eco stage
------------

=================  ========  ========  ========  =========  ==========  ===============================
Stage              Time (s)  WNS (ps)  TNS (ns)  Hold (ps)  Area (um2)  Note
=================  ========  ========  ========  =========  ==========  ===============================
eco, before        -         -40.0               -0.6                   run 23: -20.8 ps before its
repair                                                                  repair; the port paths now
                                                                        count from a register about
                                                                        55 ps later
eco                2,161     -4.1      -0.03     +8.5       82,903      149 cells resized (127
                                                                        threshold swaps), 10 pin
                                                                        swaps, 8 hold buffers, 1 clock
                                                                        pin moved; 141 new or resized
                                                                        cells, 292 nets routed again,
                                                                        0 markers (933 after the first
                                                                        pass)
fill, GDS          99
=================  ========  ========  ========  =========  ==========  ===============================

``eco_clock_repair`` moved ``u_release_router.bank_sequence[35]_reg/CLK``
(113.88 ps at SS on ``clknet_1_0_1_clock_north_registers_tap_clk``) to
the leaf ``clknet_leaf_16_clock_north_registers_tap_clk``, 20.7 um away.
Sizing took all 134 setup endpoints to +10.5 ps before routing; after
routing the stage's report read -4.1 ps on ``wait2_data[121]`` to the
wait router's ``entry_beat[413]`` flop, through five port hold cells,
with the budget counted from ``park_slots[19]`` (878.4 ps at SS), the
register nearest the mean at SS and FF together.

The finish stage's report reads -1.4 ps of setup and -14.9 ps of hold at
FF, from ``wait2_valid`` to ``park_slots[44]``, with the port's budget
counted from a register at 464.6 ps at FF where the capturing flop sits
at 579.4 ps: that stage still reads its constraints before the
parasitics, so its port figures are not sign-off's.

.. image:: 24_top_final.png

3. Top sign-off
---------------

``signoff run signoff/sfe.toml -j 12 --record`` on run 24's top (the
bank's passing run of run 23 in its default folder): SIGNOFF FAIL sfe, 28
checks passed, among them the lock, DRC, LVS, routing, levels, clocks,
electrical (worst slew 307.1 ps at SS against 320 ps), power (125.37 mW)
and IR drop (1.43% on VDD and 1.56% on VSS at bank 7, against 2%);
failed: slack.

* slack: hold passes at every corner and mode (+8.52 ps). Setup misses at SS in func
  by 1.4 ps on 1 of 9,511 endpoints: the wait router's ``entry_fresh[7]``
  flop to the register block's ``wait_count[25]``, from the north band's
  centre to the west column through four placement buffers (a BUFx3 of
  them 136 ps). The wait port paths pass (run 23: -18.7 ps on 43
  endpoints), now that the stage and sign-off count their budgets from
  registers a few ps apart.
* clocks: 16 of 16 items pass: clock slew 42.18 ps at TT at worst (run
  23: 102.72 ps on ``bank_sequence[35]``), port skew 47.1 ps at SS
  against 55.6 ps.

4. Own checks and scan
----------------------

``make own-checks`` and the scan shift simulation (``tools/scan_shift.sh``
on both final databases) ran beside the top's sign-off. The self-tests
were not run again for run 24; run 23's stand for the same scripts.

======================  ==========================================================
Check                   Result
======================  ==========================================================
SLVT share              PASS: bank 6.86% of 28,665 cells, top 4.31% of 30,965
Utilization             PASS: bank 55.5%, top 7.1%
Channel widths          PASS: widest 11.976 um
Four-state simulation   PASS: no unknown control output in 461 cycles after reset
Flat timing             FAIL: SS setup -24.7 ps (-0.33 ns in all), hold +13.0 ps,
                        skew 103.9 ps; TT hold +12.7 ps, skew 102.4 ps; FF hold
                        +1.8 ps, skew 103.8 ps
Scan shift              PASS: bank 4 chains, top 36 chains of 46 to 1,322 flops,
                        1,834 shift cycles
======================  ==========================================================

The flat skew at SS fell from 112.0 ps (run 23) to 103.9 ps, since the
moved flop no longer leads it; every corner's skew now runs from the wake
collector's ``tail_data[2]`` flop to bank 2's SRAM clock pins.

5. Not done
-----------

* The top misses setup by 1.4 ps on one endpoint. Its eco stage sized the
  path to its 10 ps margin before routing, and the detailed router, which
  works through every net again from the guides, took the rest. A
  further eco round (about 36 minutes, and 55 for the sign-off run) did
  not fit before the end of the working period in which run 24 was made;
  it would start from ``5_eco.odb``, which the stage does not yet read.
* The route and finish stages read their constraints before the
  parasitics, so their reports' port figures are not sign-off's (the
  finish report's -14.9 ps of hold at FF on ``wait2_valid``).
* Flat setup (-24.7 ps at SS) and flat skew (103.9 ps at SS, 102.4 ps at
  TT, 103.8 ps at FF) stay open, as do the items of run 23's record,
  section 7, but for those that this run took.
