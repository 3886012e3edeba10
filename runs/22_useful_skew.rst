Run 22: bank signed off with useful skew at its free entry flops
================================================================

1. Run
------

Run 22 is ``make sfe_bank-final views sfe_bank-final-image`` and then
``make sfe-final sfe-final-image`` on commit c4a9cb1, 8 threads, in a
checkout of its own with an empty build folder (the bank from synthesis
on, the top from synthesis on). Its flow is run 21's with one change to
the bank: the free entry flops, which the release bucket inputs reach
through 13 gates and which missed setup by 9.25 ps at sign-off in run 21,
are clocked one BUFx4 later (``delay_clock_pins`` in
``flow/lib/flow.tcl``, named in ``flow/sfe_bank/setup.tcl``). Every path
that they launch kept 692 ps or more at SS. The top is built against the
new bank's views. Two earlier tries of the bank's clock tree stage
stopped on a name that ``insert_buffer`` had changed (commits 6409b35 and
c305cf9 before c4a9cb1); they wrote no database.

2. Bank
-------

The flow's own figures (SS setup, FF hold):

=================  ========  =========  ===============================
Stage              WNS (ps)  Hold (ps)  Note
=================  ========  =========  ===============================
clock tree         -11.9     +6.4       the bank clock gate's enable;
                                        two buffers at the free entry
                                        flops' two leaves
global route       -11.7     +10.0      free entry flops +6.5 ps (run
                                        21: -9.6 ps)
detailed route     +12.2     +2.7       0 markers (run 21: -0.6 ps)
=================  ========  =========  ===============================

``signoff run signoff/sfe_bank.toml -j 6 --record`` (from the project
checkout, after the pending slack row was removed): **SIGNOFF PASS
sfe_bank**, 27 checks passed, the lock among them. Setup +6.07 ps at SS,
hold +4.61 ps, power 14.729 mW, cell area 4,505.9 um2, wire 177,590 um.
A first run in the run's own checkout (3 jobs) had ended SIGNOFF FAIL on
the pending row alone ("nothing fails under the pending row
sfe_bank:slack: remove the row"), with the lock not compared there.

The bank's routed clock still spreads 113.9 ps at SS, from
``u_rrb.valid[14]_reg`` (239.2 ps) to the waiter SRAM's clock pin (353.1
ps).

.. image:: 22_bank_final.png

3. Top
------

The flow's own figures (SS setup, FF hold; placement parasitics up to the
clock tree, global routes, then the extracted routes):

=================  ========  ========  ========  =========  ==========  ===============================
Stage              Time (s)  WNS (ps)  TNS (ns)  Hold (ps)  Area (um2)  Note
=================  ========  ========  ========  =========  ==========  ===============================
synthesis          13
placement          192       +37.9     0         -4.9       81,658
clock tree         272       +25.8     0         +10.2      82,403      4,117 delay cells at 1,548
                                                                        port registers, 971 at the
                                                                        data pin; one leaf split
global route       1,178     +4.0      0         -0.2       82,610      before repair -162.5 ps and
                                                                        -29.0 ps; 72 more delay cells
detailed route     2,864     +6.0      0         -16.9      82,610      0 markers after 5 passes
                                                                        (9,668 after the first)
fill, GDS          117
=================  ========  ========  ========  =========  ==========  ===============================

Against run 20 (+21.6, -30.5, -22.5 and -47.9 ps at the same stages), the
clock tree stage keeps its setup margin, since no delay cell stands on the
core reset's path into the wait router any more, and detailed routing no
longer takes setup away. The worst routed setup endpoint is the register
block's ``occupancy[62]`` (+6.0 ps). Hold now misses after routing, in
the register block: ``count_enable_reg`` to its ``wake_count`` and
``stall_count`` flops, -16.9 ps at FF, where global routing had -0.2 ps.

The taps after balancing, as offsets of their registers' mean from the
clock's mean at SS and FF (the clock tree stage's log), lie within 9.1 ps
but for the west column (+20.1 ps at FF, as in run 20).

.. image:: 22_top_final.png

4. Top sign-off
---------------

``signoff run signoff/sfe.toml -j 10 --record`` on run 22's top, after the
bank's passing run: SIGNOFF FAIL sfe, 26 checks passed, among them the
lock, DRC, LVS, routing, levels (the bank's run passes and matches its
GDS), power (125.24 mW) and IR drop (1.43% on VDD and 1.56% on VSS at bank
7, against 2%); failed: electrical; open: slack and clocks.

* electrical: every item passes at every corner and mode (0 slew pins
  over the limit, the worst 318.4 ps at SS on ``u_release_router._7590_/Y``
  against 320 ps; run 20: 83 pins, up to 716 ps), and the check failed
  only because the pending row ``sfe:electrical`` still stood with
  nothing under it. That row and the ``top_slew`` row were removed after
  the run, and ``signoff run signoff/sfe.toml --only electrical -j 12``
  in a folder of its own then passed the check, 13 of 13 items (a partial
  run, no sign-off).
* slack: setup passes at every corner (+6.0 ps at SS; run 20: -47.9 ps on
  31 endpoints). Hold misses on 16 of 9,511 endpoints at FF (-16.9 ps,
  -74.0 ps in all), 2 at TT (-12.5 ps) and 1 at SS (-4.9 ps), from the
  register block's ``count_enable_reg`` to its ``wake_count`` and
  ``stall_count`` flops, in func and shift.
* clocks: clock slew 60.27 ps at TT against 60 ps on 2 of 3,951 pins
  (``rel_valid[6]_reg`` in the release router; run 20: 120.8 ps on 18
  pins); port skew passes at every corner (54.6 ps at SS against 55.6 ps).

5. Own checks and scan
----------------------

``make own-checks``, ``make own-checks-selftest`` and the scan shift
simulation (``tools/scan_shift.sh`` on both final databases, and its
cut-chain self-test) ran beside the top's sign-off:

======================  ==========================================================
Check                   Result
======================  ==========================================================
SLVT share              PASS: bank 6.86% of 28,665 cells, top 4.11% of 27,844
Utilization             PASS: bank 55.5%, top 6.7%
Channel widths          PASS: widest 11.976 um
Four-state simulation   PASS: no unknown control output in 461 cycles after reset
Flat timing             FAIL: SS setup -38.6 ps (-0.29 ns), hold -4.9 ps, skew
                        117.6 ps; TT hold -12.5 ps, skew 110.3 ps; FF hold
                        -16.9 ps (-53.2 ps), skew 108.3 ps
Scan shift              PASS: bank 4 chains, top 36 chains of 46 to 1,322 flops,
                        1,834 shift cycles
======================  ==========================================================

Each self-test failed on its broken input as expected, and the cut chain
failed the scan shift simulation. The flat self-test rebuilt the views
folder that held the corner reports, so the paths behind the flat
figures were not kept; the figures above are those of the check's log.
The flat skew runs from the wake collector's port 1 ``space_held`` flop,
which the leaf split left alone on its leaf, to bank 2's SRAM clock pins.

6. Not done
-----------

* The top's hold misses and its 0.27 ps of clock slew were not repaired:
  the eco stage, which would take them, routes every net again (about 50
  minutes at the top) and stays off.
* The flat skew target needs the bank's SRAM clock pins nearer its
  registers' arrival; the bank still spreads 113.9 ps on its own.
