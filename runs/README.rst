Flow runs
=========

Every run is the full-size design, built by ``make`` from the files of the
repository at that time, with 8 threads. Timing is at SS (0.63 V, 100 C) in
func, hold at FF, both with placement parasitics and ideal clocks. Figures
that cross an SRAM pin rest on its typical view with a 10% derate, and top
figures rest on the bank's model from its placed database, so both are
estimates.

1. Runs
-------

The table lists every run that decided something, with the stage it reached.
Overflow is that of global routing, on the placed database up to run 7b. The DRC
column of run 12 gives the router's markers that sign-off found (6,171),
beside 263 violations of the kit's deck in its GDS.

===  ========  =========  ========  ========  =========  ========  =======  ==========  ==========================
Run  Level     Stage      WNS (ps)  TNS (ns)  Hold (ps)  Overflow  DRC      Area (um2)  Record
===  ========  =========  ========  ========  =========  ========  =======  ==========  ==========================
1    both      synthesis                                                    4,780       ``01_first_synthesis.rst``
2a   sfe_bank  placement  -405.8    -173.5    +3.6                 not run  5,241       ``02_bank_placement.rst``
2b   sfe_bank  placement  -261.0    -115.0                         not run              ``02_bank_placement.rst``
2c   sfe_bank  placement  -239.8    -53.9     +3.7       0         not run  5,197       ``02_bank_placement.rst``
2d   sfe_bank  placement  -142.6    -9.6      +3.5       0         not run  5,191       ``02_bank_placement.rst``
2e   sfe_bank  placement  -112.4    -6.1      +2.1       0         not run  5,029       ``02_bank_placement.rst``
3a   sfe       floorplan                                                                ``03_top_placement.rst``
3b   sfe       placement  -475.1    -757.1    +1.0                 not run  82,065      ``03_top_placement.rst``
3c   sfe       placement  +1.2      0         +1.0       364       not run  82,179      ``03_top_placement.rst``
3d   sfe       placement  +2.6      0         +0.9       128       not run  81,289      ``03_top_placement.rst``
4a   sfe_bank  placement  -94.8     -4.49     +2.3       0         not run  5,027       ``04_bank_input_budget.rst``
4b   sfe_bank  placement  -7.1      -0.01     +2.5       0         not run  5,019       ``04_bank_input_budget.rst``
4c   sfe_bank  placement  -7.1      -0.01     +2.5       0         not run  5,019       ``04_bank_input_budget.rst``
5a   sfe       global                                    755       not run              ``05_top_floorplan.rst``
5b   sfe       detailed                                            not run              ``05_top_floorplan.rst``
5c   sfe       placement  -28.0     -0.07     +1.2       0         not run  81,317      ``05_top_floorplan.rst``
7a   sfe_bank  placement  -0.1      -0.0001   +1.0       0         not run  5,029       ``07_final_rtl.rst``
7b   sfe       placement  -21.0     -0.08     +1.2       0         not run  81,465      ``07_final_rtl.rst``
8    sfe_bank  global     -51.9     -0.69     -63.7      0         stopped  5,626       ``08_bank_route.rst``
9a   sfe_bank  global     -21.0     -0.14     -54.0      0         stopped  5,643       ``09_bank_budgets.rst``
9b   sfe_bank  global     -19.8     -0.43     -25.1      0         stopped  5,638       ``09_bank_budgets.rst``
10a  sfe       placement  -12.1     -0.04     -0.6       302       not run  81,476      ``10_top_clock.rst``
10b  sfe       clock                                               not run              ``10_top_clock.rst``
10c  sfe       clock                                               not run              ``10_top_clock.rst``
10d  sfe       clock                                               not run              ``10_top_clock.rst``
11   both      checks                                                                   ``11_own_checks.rst``
12   sfe_bank  routed     -5.9      -0.05     -62.6      0         6,171    5,604       ``12_bank_first_signoff.rst``
13a  sfe_bank  routed     -7.0      -0.01     -2.2       0         3        5,502       ``13_first_full_pass.rst``
13b  sfe       routed     -236.0    -36.49    -9.2       0         open              ``13_first_full_pass.rst``
14a  sfe_bank  routed     -7.0      -0.01     -2.2       0         0        5,536       ``14_top_clock_balance.rst``
14b  sfe       routed     -242.3    -22.43    -14.2      0         0        82,216      ``14_top_clock_balance.rst``
15   sfe       global     -244.8    -35.41    -52.4      0         stopped  82,444      ``15_top_port_gating.rst``
16   sfe       global     -73.9               -27.0      0         stopped  82,221      ``15_top_port_gating.rst``
17   sfe       global     -1,214.1            -748.3     0         not run  82,221      ``15_top_port_gating.rst``
18   sfe       routed     -70.3     -0.26     -4.4       0         0        82,337      ``18_top_signoff.rst``
19   sfe       routed     -106.0    -1.71     -7.4       0         0        82,347      ``19_rebuild.rst``
20   sfe       routed     -47.9     -0.64     -8.1       0         0        82,496      ``20_north_band.rst``
21a  sfe_bank  routed     -9.3      -0.02     +3.7       0         0        5,509       ``21_port_hold.rst``
21b  sfe       global     -17.2     -0.04     +3.7       0         stopped  82,853      ``21_port_hold.rst``
22a  sfe_bank  routed     +6.1      0         +4.6       0         0        5,509       ``22_useful_skew.rst``
22b  sfe       routed     +6.0      0         -16.9      0         0        82,610      ``22_useful_skew.rst``
23a  sfe_bank  routed     +6.1      0         +4.6       0         0        5,509       ``23_eco.rst``
23b  sfe       eco        -18.7     -0.30     +7.6       0         0        82,903      ``23_eco.rst``
24   sfe       eco        -1.4      -0.001    +8.5       0         0        82,903      ``24_eco_reference.rst``
25a  sfe       eco        +10.1               +8.5       0         16 open  82,903      ``25_threshold_swaps.rst``
25b  sfe       eco        +10.9     0         +8.5       0         0        82,903      ``25_threshold_swaps.rst``
26a  sfe_bank  routed     +6.1      0         +4.6       0         0        5,509       ``26_rebuild.rst``
26b  sfe       routed     -24.2               -8.2       0         stopped             ``26_rebuild.rst``
27   sfe_bank  eco        -8.8                -7.4                 not run             ``27_eco_revision.rst``
28a  sfe_bank  routed     +7.1                +2.2       0         0                    ``28_full_bank_retry.rst``
28b  sfe_bank  routed     -8.3                +5.6       0         0                    ``28_full_bank_retry.rst``
29a  sfe       placement  +4.2      0         -5.1       0         not run  82,013      ``29_band_registers.rst``
29b  sfe       clock      +13.8     0         +11.0                not run  82,748      ``29_band_registers.rst``
29c  sfe       global     -31.5     -0.18     +4.4       0         not run  82,963      ``29_band_registers.rst``
29d  sfe       clock      +14.8     0         +10.8                not run  82,747      ``29_band_registers.rst``
30a  sfe_bank  routed     +14.1     0         +0.4       0         0        4,475       ``30_repairs_rebuild.rst``
30b  sfe       global     -45.3     -0.42     +4.9       0         not run              ``30_repairs_rebuild.rst``
30d  sfe       routed     -5.0      -0.01     -10.2      0         0                    ``30_repairs_rebuild.rst``
30e  sfe       eco        +13.7     0         +7.4       0         0                    ``30_repairs_rebuild.rst``
30c  sfe_bank  eco        -48.1     -5.22     +0.5                 stopped              ``30_repairs_rebuild.rst``
31   sfe       eco        +11.7     0         +7.1       0         0                    ``31_top_rebuild.rst``
32a  sfe_bank  routed     +9.0      0         +6.0       0         0        4,519       ``32_park_hold_scan_arcs.rst``
32b  sfe       final      +10.6     0         +8.2       0         0                    ``32_park_hold_scan_arcs.rst``
===  ========  =========  ========  ========  =========  ========  =======  ==========  ==========================

Runs 3a and 5b stopped in detailed placement (DPL-0033, DPL-0036), run 5a
ran global placement without timing or repair as a check of the pin order,
and run 2b kept no figures beyond its slack. Area is the standard-cell and
macro area that ``report_design_area`` gives, with the eight banks in the
top's figure, and the area of run 1 is the bank's synthesized cell area.
Runs 7a and 7b are the last placement runs on the first routed flow's
predecessor, and 7b reads the views of 7a. From run 8 on, timing after the
clock tree is with propagated clocks, and global routing figures use
global-route parasitics. Runs 8 and 9a stopped in detailed routing, so their
DRC count is missing. The slack of runs 12 to 14 is sign-off's, and run
13's DRC column gives sign-off's router markers, as do those of run 14,
whose top ran the flow's stage scripts outside ``make``, against bank views
from the bank's global routing, and whose router took seven passes. Runs 10b to 10d are clock tree experiments on the
placed top of 10a, whose hold repair did not end, and keep no slack
figures. Overflow of run 10a is that of the placement estimate. Run 15 was
stopped in its first detailed routing pass and run 16 in the repair of its
global routing stage, so run 16's figures are those before repair, and its
area that of the clock tree stage. Run 17's figures are those of its stock
global routing before repair; its repair was still running when its
record was written. Run 18 is the first top built end to end through
``make sfe-final`` and signed off with the port gating, the new grid and
the clock script of commit c215fd0; its slack is sign-off's, equal to the
flow's own, and its DRC column gives sign-off's router markers. Run 19
rebuilt run 18's commits on a new machine and did not repeat its top. The
figures of run 20 (north band of 30.8 um, balanced clock taps, hold cells
at the port registers) are the flow's own. The slack of runs 21a, 22a and 22b is
sign-off's, their area the cell and macro area of its report for the bank;
run 21b stopped in detailed routing and keeps the figures of global
routing. Run 22a is the first level signed off (SIGNOFF PASS sfe_bank).
Run 23 rebuilt commit a86e553 on a new machine with the top's eco stage
on: its bank repeated run 22a to the figure and passed sign-off again,
and its top did not repeat run 22b. The stage column of 23b names the
eco stage, whose database the finish stage takes to GDS; its slack is
sign-off's and its area the flow's. Run 24 repeats the top's eco, finish
and GDS stages on run 23's routed database with the flow of commit
6c682d6; its slack is sign-off's (hold +8.52 ps) and its area the flow's.
Runs 25a and 25b repeat them again with threshold swaps after the eco
routing. The slack of 25a is the swap session's own, since its sign-off
stopped at LVS, whose 16 open nets stand in the DRC column; the slack of
25b is sign-off's. Run 25c is run 25b's sign-off again, without the
pending row of run 24's setup miss, and is the first SIGNOFF PASS sfe. Run 26 rebuilt commit 86f1ee0 on a new machine: its bank repeated run
23 and passed sign-off again, and its top stopped in the eco stage's
detailed routing (DRT-1231); 26b gives the flow's figures of the route
stage. Run 27 is the ECO revision's bank, made from run 26's final bank;
its figures are those of the ECO stage after repair, with placement
parasitics, before routing. Run 29 places the band registers beside their
banks, in a build folder with run 26's bank and top synthesis, 4 threads;
it was stopped after global routing. Run 28a is the bank's new clock tree
on run 26's netlist, and run 28b the bank with the full-bank retry and that
tree; their areas and figures are the flow's own. Run 29d is a second clock tree stage
on run 29's placement, run outside ``make``. Run 32b is the top rebuilt
from synthesis on run 32a's bank views; its stage column names the finish
stage, which repaired hold with delay cells after the eco stage, and its
slack is that of its first sign-off, on the database before the swap of two
clock leaf buffers (record, section 8).

2. Commands
-----------

The flow runs by level and stage. Each stage restarts only when the content
of one of its inputs changed.

=================================  ================================================
Target                             Result
=================================  ================================================
``make sfe_bank-synth``            ``build/sfe_bank/1_synth.v``
``make sfe_bank-floorplan``        ``build/sfe_bank/2_floorplan.odb``
``make sfe_bank-place``            ``build/sfe_bank/3_place.odb`` and its report
``make views``                     the bank's LEF and its SS, TT and FF Liberty,
                                   from ``6_final.odb`` (``VIEWS_FROM=3_place``
                                   takes the placed database, as CI does)
``make sfe-place``                 ``build/sfe/3_place.odb`` and its report
``make sfe_bank-cts``              ``build/sfe_bank/4_cts.odb``, clock tree and repair
``make sfe_bank-route``            ``5_1_global_route.odb`` and ``5_route.odb``
``make sfe_bank-final``            ``6_final.odb`` with fillers, and ``6_final.gds``
``make images``                    a PNG of each placed level
``make sfe_bank-check-floorplan``  the placed bank against its floorplan and scan
                                   rules, ``CHECK PASS`` or ``CHECK FAIL``
``make sfe-check-floorplan``       the same for the placed top
``make early``                     ``signoff run --early`` on both placed levels
=================================  ================================================

The checks take ``CHECK_DB=FILE`` to check another database of the level.

3. Clean build
--------------

CI starts from an empty build folder. ``make sfe-synth`` then builds the
bank's placement and its views first, because the top's synthesis reads the
bank's Liberty model. The table gives the times measured from an empty
``build/sfe_bank`` and ``build/sfe`` (run 7), with 8 threads.

=========================  ========
Command                    Time (s)
=========================  ========
``make sfe_bank-place``    347.5
``make sfe-synth``         401.7
``make sfe-place``         415.0
=========================  ========

The bank's RTL changed while ``make sfe-synth`` ran, so that command also
rebuilt the bank (330 s). After ``make sfe_bank-place`` it needs the three
views and the top's synthesis, about 75 s. The record of runs 7a and 7b
gives the stages.
