Run 25: threshold swaps after the top's eco routing
===================================================

1. Cause
--------

Run 24's top missed setup at sign-off by 1.4 ps on one endpoint, the wait
router's ``entry_fresh[7]`` flop to the register block's
``wait_count[25]``. The eco stage had sized that path to its 10 ps margin
before routing. The one resized cell on it, ``place11219`` (BUFx3, LVT to
SLVT), had both its nets routed again, and the new wires took the rest.
Sign-off's path runs through four placement buffers across the north band
and the west column:

::

     1   15.6606    0.0779    0.1360    1.2637 ^ place11220/Y (BUFx3_ASAP7_75t_L)
     2   30.2639    0.1211    0.0809    1.3446 ^ place11219/Y (BUFx3_ASAP7_75t_SL)
     ...
                                        -0.0014   slack (VIOLATED)

A session that read run 24's final top with sign-off's SS and FF SPEF
files and the SDC read -1.41 ps of setup and +8.52 ps of hold, sign-off's
figures. A trial ``repair_timing -setup -sequence vt_swap`` there reached
+10.1 ps with eight changes, but seven of them turned hold delay cells
(HB4xp67, LVT) into BUFx4 cells (SLVT), which have another outline.

2. Fix
------

The eco stage now ends with a second session, ``eco_swap.tcl``. It
extracts the eco database in a session of its own, reads the SDC after
the parasitics, and repairs setup by threshold swaps alone, with every
hold delay cell set dont-touch. A swap that takes a hold path through the
cell below the stage's 8 ps margin, and below the LVT cell's own figure,
is taken back. An SLVT cell has the LVT cell's outline and pins (their
LEF macros differ only in the threshold layer of the obstructions), so no
cell moves and no net needs new wires.

3. Run 25a
----------

Run 25a is ``make sfe-final`` on commit 247d47c, 8 threads, in the build
folder of runs 23 and 24, from run 23's routed top. The eco stage
repeated run 24's to the figure (before repair -40.0 ps and -0.6 ps,
149 resized, 8 hold buffers, 141 new or resized cells, 292 nets routed
again, 2,277 s). The swap session changed 8 cells from LVT to SLVT in 88 s: six port input buffers
(BUFx2) and two placement buffers (BUFx3, ``place10132`` and
``place11220``). It read setup from -1.4 to +10.1 ps, with hold unchanged
at +8.5 ps.

Sign-off (``-j 12 --record``) was stopped after 12 of its checks, since
LVS failed:

::

    FAIL  lvs          6 of 7 items passed, 720 s
            fail opens: 16 of 32129 nets open: net21925 (place10126/A on M1 at
            543.168 138.582 um does not reach place10127/A), net10132 (...),
            net11221 (place11220/A on M1 at 239.256 117.522 um does not reach
            place11221/Y), net22365 (hold22366/Y ... does not reach input319/A),
            net23338 (...) and 11 more

The 16 open nets are the two nets of each swapped cell, and the final DEF
gives them no routing (``- net11221 ( place11220 A ) ( place11221 Y ) +
USE SIGNAL ;``, where run 24's routed database had its wires). On the
routed bank, one swap by ``replace_cell`` kept both nets' wires until
``global_route -end_incremental``, which took them up; a ``repair_timing``
on the bank with a 40 ps margin left 498 nets without wires before the
session had ended the incremental route. The swap session now finds the
swaps only, then applies them with ``swapMaster`` to a copy of the eco
database that odb reads without the router, and stops if any net of that
copy has lost its wires (on the bank trial it had stopped on
``_08278_``, the first net of a swapped cell, before the copy was used).
Of the 12 checks that had ended before the run was stopped, lock, size,
structure, equiv, design, rtl, bench, coverage, gatesim, mutants and grid
passed.

4. Runs 25b and 25c
-------------------

Run 25b is ``make sfe-final`` on commit 77dd2f8, from run 23's routed top
again, as runs 24 and 25a were. The eco stage again repeated run 24's
(2,454 s). The swap session
(96 s) made the same 8 swaps, none taken back for hold, and wrote the copy
with no signal net left without wires, before and after. The final DEF
routes ``net11221`` as run 24's did.

=================  ========  ========  =========  ==========  ===========================
Stage              Time (s)  WNS (ps)  Hold (ps)  Area (um2)  Note
=================  ========  ========  =========  ==========  ===========================
eco, before        -         -40.0     -0.6                   as in run 24
repair
eco                2,454     -4.1      +8.5       82,903      as in run 24
eco_swap, before   -         -1.4      +8.5                   sign-off's
figures of
                                                              run 24
eco_swap           96        +10.1     +8.5       82,903      8 cells LVT
to SLVT
fill, GDS          124
=================  ========  ========  =========  ==========  ===========================

The SLVT share of the top's cells went from 4.31% to 4.34% (1,343 of
30,965 cells at the SLVT check). The finish stage's report again reads
port hold wrongly (-29.6 ps at FF on ``wait0_valid``, with the budget
counted from a register at 464.6 ps), since that stage reads the
constraints before the parasitics.

.. image:: 25_top_final.png

The picture equals run 24's, since only cell thresholds changed.

``signoff run signoff/sfe.toml -j 12 --record`` (3,777 s) ended SIGNOFF
FAIL sfe with 28 checks passed, and slack failed only on the pending row
that named run 24's setup miss:

::

    FAIL  slack        30 of 31 items passed, 1853 s
            fail pending/*: nothing fails under the pending row sfe:slack: remove the row
    figures: ... power_mw=125.37 period_ns=1.111 setup_slack_ns=0.010886
             hold_slack_ns=0.008517 timed_endpoints=19248 ...

Setup is +10.9 ps at SS and hold +8.5 ps. With the row removed, run 25c
is the same sign-off command on the same databases.

Run 25c (4,148 s) ended **SIGNOFF PASS sfe** with 29 checks passed:

::

    PASS  slack        30 of 30 items passed, 2220 s
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed, 3879 s
    PASS  routing      6 of 6 items passed, 4148 s
    SIGNOFF PASS sfe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=====================  =====================  =====================
Figure                 Run 24                 Run 25c
=====================  =====================  =====================
Setup at SS            -1.4 ps (1 endpoint)   +10.9 ps
Hold                   +8.5 ps                +8.5 ps
Clock slew at TT       42.18 ps               42.18 ps
Port skew at SS (clk)  47.1 ps                47.1 ps
Worst data slew, SS    307.1 ps               307.1 ps
Power                  125.37 mW              125.37 mW
IR drop, VDD and VSS   1.43% and 1.56%        1.43% and 1.56%
Result                 SIGNOFF FAIL (slack)   SIGNOFF PASS
=====================  =====================  =====================

With the bank's SIGNOFF PASS of run 23, both levels of the base revision
are signed off by the command.

5. Own checks and scan
----------------------

The own checks' self-tests, ``make own-checks`` and the scan shift
simulation with its self-test ran on run 25b's final databases, beside
its sign-off.

======================  ==========================================================
Check                   Result
======================  ==========================================================
Self-tests              5 passed, 0 failed: each check failed on its
broken input
SLVT share              PASS: bank 6.86% of 28,665 cells, top 4.34% of 30,965
Utilization             PASS: bank 55.5%, top 7.1%
Channel widths          PASS: widest 11.976 um
Four-state simulation   PASS: no unknown control output in 461 cycles
after reset
Flat timing             FAIL, as in run 24: SS setup -24.7 ps, hold +13.0
ps, skew
                        103.9 ps; TT hold +12.7 ps, skew 102.4 ps; FF hold +1.8
                        ps, skew 103.8 ps
Scan shift              PASS: bank 4 chains, top 36 chains of 46 to 1,322 flops,
                        1,834 shift cycles; the self-test's cut chain failed
======================  ==========================================================

5. Not done
-----------

* Flat setup (-24.7 ps at SS, from the wait router's ``park_data[509]``
  flop to bank 7's park queue) and flat skew (103.9 ps at SS) are open,
  as in run 24. The swaps touched neither.
* The finish stage still reads its constraints before the parasitics, so
  its report's port figures are not sign-off's. Changing that stage would
  run the bank's finish stage again too.
* The eco stage's router still works through every net from the guides
  (2,454 s). The swap session's own slack after the swaps rests on global
  route estimates for the swapped cells' nets. Sign-off's +10.9 ps agrees
  with its +10.1 ps.
* CI ran on commits 247d47c and 0230f6c (8 passed, 0 failed each, in a
  clean clone). CI does not run the eco stages.
