Run 26: base revision rebuilt on a new machine
==============================================

1. Run
------

Run 26 is ``make final`` on commit 86f1ee0, 8 threads, from an empty build
folder on a new machine (the build folder of runs 23 to 25 was lost with the
earlier machine). Its flow is run 25's.

2. Bank
-------

The bank repeated runs 22 and 23 to the figure: the flow's global route at
-11.7 ps and detailed route at +12.2 ps (SS setup), 2,457 s for the route
stage. ``signoff run signoff/sfe_bank.toml -j 6 --record`` ended **SIGNOFF
PASS sfe_bank**, 27 checks passed, with run 23's figures (setup +6.073 ps at
SS, hold +4.607 ps, power 14.729 mW, cell area 4,505.9 um2), so
``runs/signoff.csv`` did not change.

3. Top
------

The top did not repeat run 23. Its synthesis gave the same 17,943 cells,
and the flow's own figures (SS setup and FF hold, in ps) follow run 22's
from the clock tree on, as listed below.

=================  ========  ========  =================================
Stage              Setup     Hold      Run 23
=================  ========  ========  =================================
placement          +11.7     -5.2      +39.6, -4.5
clock tree         +25.8     +11.2     +1.3, +11.2 (run 22: +25.8)
global route       -24.5     +5.8      -18.8, -5.7
detailed route     -24.2     -8.2      -20.8, -0.6
=================  ========  ========  =================================

The eco stage (commit 86f1ee0) stopped in its detailed routing, 2,900 s
into the stage, with DRT-1231 on a pin whose net it had not touched:

::

    Completing 80% with 167 violations.
    [ERROR DRT-1231] Pin u_register_block.stall_count\[10\]_reg/SI does not have access point
    Error: eco.tcl, 210 DRT-1231

Runs 23 to 25 never met this, since they all started from run 23's routed
top. Commit 95e6cb8 made the stage take up, before routing, the wires of
every signal net on a cell within 3 um of a new or resized cell
(``flow/eco/pin_access.tcl``), 5,201 nets here, and route again for any pin
that the router's log named. The second try stopped in the same way on the
same pin, in the router's third pass:

::

    [INFO DRT-0199]   Number of violations = 8515.
    [INFO DRT-0199]   Number of violations = 685.
    [ERROR DRT-1231] Pin u_register_block.stall_count\[10\]_reg/SI does not have access point
    Error: eco.tcl, 237 eco: detailed routing failed: DRT-1231

and the retry found no pin, since the session read its log before the log
held the router's error line. The retry was taken out again in the commit that
follows this record; the wider take-up stays. The cause on that pin was not
found. The top of run 26 therefore ends at its route stage, with no eco
stage, GDS or sign-off, and run 25's top (from run 23's routed database)
stays the last one signed off. The bank's eco stage, which is off, ran again
for each changed script and passed its routed database on unchanged, so the
bank's finish stage and views did not run again.

4. Not run
----------

The own checks, the scan shift simulation and flat timing were not run on
run 26, since its top has no final database.
