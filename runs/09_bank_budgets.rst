Collector loop budgets and the bank's second route
==================================================

1. Runs
-------

Run 9a takes the bank from synthesis through global routing on commit
25d22f1, after two changes that run 8 called for. The wake head register is
a unit of its own through mapping (commit 5e46355), and the collector loop
gives the bank 0.17 T from clock to pin and 0.17 T from ``wake_pop``
(plan section 9). Detailed routing was started on its global routes and
stopped by hand in its second pass. Run 9b repeats global and detailed
routing from the clock tree database of 9a with the layer adjustments of
commit 9b36568 and the hold budget on ``wake_pop`` of commit 5493410. Both
use 8 threads. Timing is at SS in func with propagated clocks, hold at FF,
and SRAM paths rest on the typical view with a 10% derate, so every figure
is an estimate.

The table gives the figures at the end of each stage of run 9a.

==============  ========  ========  =========  ========  ==========  ======  ========
Stage           WNS (ps)  TNS (ps)  Hold (ps)  Overflow  Area (um2)  Util.   Time (s)
==============  ========  ========  =========  ========  ==========  ======  ========
placement       -12.9     -33.4     -1.9       0         5,051       54%     293
clock tree      -14.1     -41.6     -48.8                5,608       60%     239
global route    -21.0     -138.1    -54.0      0         5,643       60%     641
==============  ========  ========  =========  ========  ==========  ======  ========

Against run 8 at global routing, setup went from -51.9 ps to -21.0 ps and
TNS from -688 ps to -138 ps. SLVT cells are 6.4% of the total.

2. Collector loop
-----------------

The worst setup path of run 8 ran from ``wake_pop`` through an OA21 and a
fanout buffer to the head register's data. Flat synthesis had folded the
pop into a register enable and mapped the data behind it, so the pop met
three gates. Kept whole, the head register takes the pop at its last
multiplexer. The outputs missed because the tree clocks the head register
about 70 ps after the mean arrival from which the port budgets count, and
that is left to the budget change. At global routing of run 9a the loop's
setup paths met, and the worst hold paths were still on ``wake_pop``:

.. code-block:: text

   Startpoint: wake_pop (input port clocked by clk)
   Endpoint: u_wake_queue.u_head.head_queue[9]_reg
           -44.3   slack (VIOLATED)

Hold repair stops there, since any delay on ``wake_pop`` inside the bank
eats its setup window. The top now holds ``wake_pop`` for 0.06 T after the
edge, which its share of the loop has room for.

3. Detailed routing
-------------------

Global routing of run 9a left M2 at 59% and M3 at 46% of their adjusted
tracks, and M5 and M6 at 8% and 3%. The first pass of detailed routing took
27 minutes and ended with 10,793 violations, as in run 8, and after 20 more
minutes the second pass stood at a tenth, so the run was stopped. Run 9b
keeps 70% of M2 and 50% of M3 for pin access and stops the router after 20
passes.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 10793.
   [INFO DRT-0267] cpu time = 03:26:32, elapsed time = 00:27:11
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 10% with 10793 violations.

4. Second routing
-----------------

Run 9b's global routing moved about 40% of the M2 demand to M4 to M6 with no
overflow. The table compares the layers' use of their adjusted tracks.

=====  ======  ======
Layer  9a      9b
=====  ======  ======
M2     58.8%   66.8%
M3     45.8%   51.8%
M4     36.7%   49.3%
M5     8.3%    13.4%
M6     2.6%    11.0%
=====  ======  ======

The M2 demand fell from 81,271 to 48,542 tracks. At the end of the stage
setup stood at -19.8 ps (TNS -430.8 ps) and hold at -25.1 ps, with the
wake_pop misses gone under the new hold budget. The worst setup paths end
at the bank's clock gate, the release queue and the waiter SRAM addresses,
and the worst hold paths run from ``rel_bucket`` into the link SRAM, whose
inputs need 50 ps of hold.

The first pass of detailed routing took 29.8 minutes and left 9,416
violations against 10,793 in run 9a. The second pass was as slow as in 9a,
so the run was stopped in it, and the bank was routed again with the
router capped at its first pass (``ROUTE_ITERATIONS``), to reach its GDS
and a sign-off run with the violations on record.

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   Metal Spacing       85    141      0    370      0    360      0     67      0     15
   Recheck              9   1379      0   1051      0    364      0     47      0      1
   Rect Only            0      0      0      0      0    460      0      0      0      0
   Short                0    261      7     86     11    150    124    262     10     26
   eolKeepOut           0   2556      0    159      0    328      0    396      0     27

5. Not checked
--------------

No routed database of run 9a exists, so it has no DRC count, GDS, views or
sign-off run. Run 9b's detailed routing was still running when this record
was written.
