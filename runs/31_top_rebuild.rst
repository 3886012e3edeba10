Run 31: the top rebuilt with balanced port gating chains
=========================================================

1. Top
------

Run 31 takes the top of commit 89e6ea5 on from its clock tree stage, on the
bank of run 30a, whose final database, views and sign-off inputs are
unchanged. The bank reset and port gating flops' clock chains now end in a
tap buffer that the tap balancing trims. ``make sfe-final`` ran with 12
threads: global routing took 3,401 s, detailed routing 4,897 s and the eco
stage 4,287 s, each ending with 0 violations.

The flow's own figures per stage are listed below.

===========  ==========  ========
Stage        Setup (ps)  Hold (ps)
===========  ==========  ========
placement    -1.0        -0.6
clock tree   +23.7       +10.9
global       -59.9       +4.7
route        +5.8        -6.4
eco          +11.7       +7.1
===========  ==========  ========

At global routing the worst path ran from the north band's
``u_wait_router.entry_fresh[0]`` across the die to the register block's
``wait_count[31]`` (about 380 ps of repeated wire). Routing and the eco
stage mended it, as in run 30.

A flat trial on the clock tree stage (placement estimates for the top,
run 30a's routed and extracted bank, propagated clocks) read 70.8 ps of
skew at SS and 76.3 ps at FF, against 113.7 ps on run 30b's global route,
so the balanced chains brought the port gating flops into the banks'
register spread.

2. Slew repair in the finish stage
----------------------------------

The eco stage sizes cells only, and one net between two repair buffers
(``net17273``, 122 um from ``wire17273`` to ``wire17272``) read 344 ps of
slew against the 320 ps limit on its extracted wires, as it had in run
30e (340 ps). The finish stage now extracts the eco database in a session
of its own, puts a buffer halfway along each net that breaks the slew
limit at a cell input, and routes the new nets again before the fillers
go in. On the bank it finds nothing, and the bank's final database came
out byte for byte equal to run 30a's.

The final report then reads +11.7 ps of setup, +7.1 ps of hold and no
slew or capacitance miss. The finish stage's detailed routing took up
980 nets (the two new ones and those that meet a pin away from its access
points) and ended with 0 violations after five passes (2,364, 397, 270 and
in the end 0).

3. Flat timing and own checks
-----------------------------

``make own-checks own-checks-selftest`` ran on both final databases. Flat
timing (``tools/flat_timing.tcl``, both levels routed and extracted,
propagated clocks) gives the figures below.

=========  ==========  ========  =========
Corner     Setup (ps)  Hold (ps)  Skew (ps)
=========  ==========  ========  =========
SS         +9.2        +17.1     91.7
TT         +133.1      +14.2     88.2
FF         +192.8      +0.4      89.8
=========  ==========  ========  =========

Skew is now set by the SRAM clock pins of ``u_bank1`` against the wait
router's ``entry_stamp`` registers, and the port gating flops no longer
stand out (run 30e: 131.7 ps at SS). Every own check passed (7 of 7), and
each self-test failed on its broken input (5 of 5).

The scan shift simulation (``make scan-shift scan-shift-self-test``) on
both final databases passed: 4 chains of 1,324 flops in the bank and 36
chains of 46 to 1,324 flops at the top, 1,836 shift cycles each, and the
cut chain of the self-test failed as it must. ``make digests`` hashed
every stage output.

4. Sign-off
-----------

``signoff run signoff/sfe.toml -j 8`` ran on the final databases of
commit d0da32b and ended **SIGNOFF PASS sfe**. A second run of the size,
placement, routing, power and timing checks alone (``--only``, its own
``--out``) gave the figures that ``tools/record_figures.py`` wrote into
``runs/signoff.csv`` before the full run's record check.

===================  ==========  ==========
Figure               Run 25      Run 31
===================  ==========  ==========
Setup at SS (ps)     +10.9       +11.7
Hold (ps)            +8.5        +3.3
Power (mW)           125.4       128.3
Timed endpoints      19,248      23,423
Wire (um)            713,891     708,750
===================  ==========  ==========

The timed endpoints grew because ``scan_en`` is now timed in shift. The
DRC check ran its deck on 300 of the die's 1,500 windows.

Two mutants survive the top's draw, as in CI: the clock gate held open
(``u_bank3``) and the live compare's ``SLOT_CHECK`` term (``u_bank1``).
The second is proved unreachable in ``sfe_bank`` (``make
proof-check-live``), and the first is undecided (``make
proof-gate-open``).

5. Not done
-----------

* The ECO revision's routing and sign-off.
* One ``make signoff`` of both levels in a single pass: the bank's verdict is
  run 30a's, on inputs equal to those of commit d0da32b.
