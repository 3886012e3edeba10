Run 21: port hold cells off the reset path, setup margin, SRAM read clock
========================================================================

1. Run
------

Run 21 is ``make sfe_bank-final views`` and ``make sfe-final`` on commit
ec1fb37, 8 threads, on the build folder of run 20. The top's run was
stopped in its first detailed routing pass, after 34 minutes, to free the
cores for run 22, which repeats it against a changed bank; its figures end
at global routing. The changes, each read from run 20's sign-off:

* Hold cells for the port registers (``repair_input_hold`` in
  ``flow/sfe/setup.tcl``) go on the one cell input along the register's
  shortest path from the port that has the most setup slack at SS, no
  longer on the register's data pin. On the data pin they also delayed
  the register's other inputs: run 20's worst path came from the core
  reset flop through two such cells (159 ps) into the wait router's
  ``entry_fresh`` flops. The cells' SS delays in the procedure are now
  those read on routed paths (82, 67, 46 and 30 ps for HB4 to HB1, against
  58, 44, 32 and 21 ps), and each placement keeps 30 ps of setup slack.
* Setup repair keeps a margin (``setup_margin``: 12 ps on the bank, for
  the 9.2 ps by which sign-off read the bank worse than the flow in run
  13; 25 ps at the top, for the 25 ps that detailed routing took from run
  20's worst path), and runs again after hold repair, by sizing and
  buffering only, followed by one more hold repair
  (``repair_setup_after_hold`` in ``flow/lib/flow.tcl``).
* Design repair at the top keeps 40% under the slew limit instead of 20%,
  since sign-off's extraction gave run 20's long band nets 1.3 to 1.5
  times the wire capacitance that the flow's estimate at global routing
  gave them (61.3 fF against 44.1 fF on the 214 um net from ``place10310``
  to bank 6).
* Clock leaves at the top whose registers spread more than 100 um are
  split at gaps of more than 30 um in x, with a copy of the leaf buffer
  for each group on the same parent net (``split_wide_clock_leaves`` in
  ``flow/sfe/clock_trunk.tcl``). It split run 20's 200 um leaf 14 of the
  north register tap; in run 21 the tree builder made that leaf again,
  with one register 589 um away from the rest, and it was split.
* In the bank each SRAM clock pin hangs on a register leaf, never on the
  buffer that another SRAM pin got (``attach_clock_pins``): the link
  SRAM's read clock had been two buffers after its leaf.

2. Trial ahead of the run
-------------------------

The clock tree and global routing stages of the top ran on run 20's
placement (6 threads) with the first three changes and the earlier delay
figures. The clock tree stage read +25.7 ps of setup and +9.9 ps of hold
(run 20: -30.5 ps and +10.4 ps): 4,145 delay cells at 1,530 port
registers, 972 of them at the data pin. Global routing repaired setup to
+25.5 ps, then read -55.9 ps after its last incremental route: the wake
port 1 ready path into ``space_held`` carried three delay cells that the
procedure had costed at 160 ps at SS and that took 231 ps, and the
register block's ``release_count`` flops, reached from the release
router across 480 um of buffered wire, read up to -44.6 ps, where the
placement estimate of the same database gave them +65.2 ps. Hence the
routed delay figures above.

3. Results by stage
-------------------

The flow's own figures (SS setup, FF hold):

=================  ========  ========  ========  =========  ==========  ===============================
Stage              Time (s)  WNS (ps)  TNS (ns)  Hold (ps)  Area (um2)  Note
=================  ========  ========  ========  =========  ==========  ===============================
bank CTS                     -11.9               +6.4                   run 20: -11.9, +0.6
bank global route            -11.9               +10.0                  run 20: -10.1, -9.9
bank routed                  -0.6                +3.7                   run 20: +2.2, -8.5
top placement      214       +15.2     0         -4.9       81,659
top CTS            249       +3.8      0         +10.7      82,404      4,052 delay cells at 1,530
                                                                        port registers, 967 at the
                                                                        data pin
top global route   3,134     -17.2     -0.04     +3.7       82,853      before repair -158.5 ps;
                                                                        1,780 delay cells at 1,531
                                                                        registers, 731 at the data
                                                                        pin; run 20: -22.5 ps
top detailed                                                            stopped in the first pass
route
=================  ========  ========  ========  =========  ==========  ===============================

At the top's global routing, setup repair reached +25.5 ps before the hold
cells and +25.0 ps after them; the last incremental route then took the
worst endpoint to -17.2 ps, the release router's age matrix
(``lower_older[4]``), followed by the register block's ``release_count``
flops (-7.0 ps) and the wait channel 2 skid's ``ready_held`` (-2.1 ps).
No ``entry_fresh`` flop misses. The stage took 52 minutes against 19 in
run 20, on a machine that also ran the bank's flow.

The bank's routed clock report reads 239.2 ps at its earliest register
(``u_rrb.valid[14]``) and 353.4 ps at the waiter SRAM's clock pin at SS,
114.1 ps of spread.

4. Bank sign-off
----------------

``signoff run signoff/sfe_bank.toml -j 6 --record`` on run 21's bank:
SIGNOFF OPEN sfe_bank, 26 checks passed, open: slack. Setup misses by
9.25 ps at SS on 5 of 10,978 endpoints (-18.5 ps in all), ``rel_bucket[2]``
to ``free_entry[6]_reg`` through 13 gates after the input delay; hold
passes at every corner (+3.7 ps; run 20: -2.2 ps at FF into the link
SRAM's read address). Power 14.727 mW, IR drop passes. The free entry
flops launch nothing tighter than 692 ps at SS, so run 22 clocks them one
buffer later.

5. Not done
-----------

* The top's detailed routing, GDS and sign-off of run 21, stopped for run
  22.
* The degradation from the last repair to the end of global routing (42
  ps on the worst path here, 80 ps in the trial) comes from routes that
  the last incremental route gives to new and resized cells' nets; no
  repair on those routes was tried, since it would change the common
  global routing stage and so rebuild the bank.
