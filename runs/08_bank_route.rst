Clock tree and routing of the bank
==================================

1. Runs
-------

Run 8 takes the bank (``sfe_bank``) from its placed database through the
clock tree, global routing and detailed routing, with ``make
build/sfe_bank/6_final.gds`` from an empty folder on the RTL of commit
5e46355 (wake head register as a unit of its own), 8 threads. Timing is at
SS (0.63 V, 100 C) in func with propagated clocks, hold at FF. The clock
tree and global route stages use placement and global-route parasitics, and
the route stage extracted parasitics. SRAM paths rest on the typical view
with a 10% derate, so every figure is an estimate.

The table gives the figures at the end of each stage.

==============  ========  ========  =========  ========  ==========  ======  ========
Stage           WNS (ps)  TNS (ps)  Hold (ps)  Overflow  Area (um2)  Util.   Time (s)
==============  ========  ========  =========  ========  ==========  ======  ========
placement       -11.8     -244.5    -0.7       0         5,055       54%     378
clock tree      -42.0     -631.7    -57.9                5,604       60%     585
global route    -51.9     -688.0    -63.7      0         5,626       60%     822
detailed route  stopped
==============  ========  ========  =========  ========  ==========  ======  ========

Setup at placement is ideal-clock timing. The clock tree stage added 961
clock buffers and 3,877 hold buffers, and global routing 290 more hold
buffers.

2. Clock tree
-------------

The tree builder stopped with CTS-0118 (no layout for the dummy cell
INVx6) whenever two corners were loaded, so the tree is built without dummy
loads. The SRAM clock pins are taken off ``bank_clock`` before the tree and
put on the nearest register leaf afterwards. Left on the net, they went on
the macro tree with the 184 clock gates, about 120 ps ahead of the
registers, and the waiter address inputs missed setup by 100 ps.

The first tree with LVT buffers put the registers at 311 to 400 ps (mean
332 ps) at SS. With SLVT buffers (BUFx4, BUFx8 and BUFx12f) the same tree
gave 290 to 372 ps (mean 310 ps). Larger sink clusters and macro clusters
of 12 both made it later (mean 351 to 365 ps), so the clusters stay at 20
sinks and 25 um. The register insertion delay now lies between 262 ps and
431 ps at SS (the link SRAM's read clock is the latest) and between 160 ps
and 277 ps at FF.

A gate's enable must arrive a tree depth ahead of its registers. The first
tree showed this on the wake head register, whose synthesized gate took
its enable from ``wake_pop`` and missed by 121 ps. The RTL now keeps the head
register ungated.

.. code-block:: text

   Endpoint: _45879_ (rising clock gating-check end-point clocked by clk)
        977.7 1309.7 ^ input external delay
         31.5 1360.3 ^ _41116_/Y (OA21x2_ASAP7_75t_SL)
        210.0 1321.0   clock network delay (propagated)
       -121.0   slack (VIOLATED)

3. Global routing
-----------------

Placement left M2 at 48% and M3 at 37% of their tracks with M5 and M6
nearly empty, so the adjustments are 0.5 on M2, 0.35 on M3, 0.2 on M4 and
0.15 on M5 and M6. Global routing ended with no overflow and M2 at 59%,
M3 at 46%, M4 at 37%, M5 at 8% and M6 at 2%. The kit has no antenna rules
and no diode cell, so ``check_antennas`` is run for the record only.

4. Remaining misses
-------------------

Every setup and hold miss at global routing lies on the collector loop of
the wake head register. The budgets were moved after this run (plan
section 9: 0.17 T on each side of the bank, and 0.06 T of hold on
``wake_pop`` in the top), and run 9 takes the bank through with them. The tree clocks that register about 70 ps after the
mean register arrival, to which the port budgets refer, so its outputs
miss 0.13 T and ``wake_pop`` misses hold at FF:

.. code-block:: text

        396.6  396.6   clock network delay (propagated)
         59.1  455.6 v u_wake_queue.u_head.head_queue[5]_reg/QN (SDFHx4_ASAP7_75t_SL)
         22.0  490.9 ^ output291/Y (BUFx12f_ASAP7_75t_SL)
        325.8 1436.8   clock network delay (propagated)
        -51.9   slack (VIOLATED)

At SS the head register meets both budgets only between 8 ps and 19 ps
after the mean (input path 92 ps, output path 96 ps), and hold at FF
allows up to 31 ps. The nearest leaf also clocks the SRAMs 80 ps after the
mean (link read clock at 431 ps), so their 50 ps of input hold takes many
of the 3,877 hold buffers, in the strip in front of the SRAM pins.

Moving the clock pins of port registers and SRAMs to the leaf of their own
gate nearest the mean was tried on the clock tree database. Within 20 um it
moved 10 pins and took WNS from -46.5 ps to -38.9 ps and hold from -60.3 ps
to -55.5 ps. Within 60 um it moved 23 pins, the longer clock wires made
them later, and WNS fell to -78.8 ps. Hanging the head register and the
SRAMs one level up the tree gave -62.9 ps and hold -83.2 ps. None of these
is kept. The leaves near the
head register and the SRAMs all arrive late, so the fix needs a leaf
buffer driven from an earlier branch (insert_buffer -load_pins).

5. Detailed routing
-------------------

Detailed routing was started on the global routing database and stopped
by hand in its second iteration, because setup and hold were not met at
global routing and the run would not have ended in the time left. The
first iteration took 26.7 minutes with 8 threads:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 10976.
   Short                0    607     19    169      6    185    130    271      6      9
   eolKeepOut           0   3177      0    221      0    260      0    381      0     18
   [INFO DRT-0267] cpu time = 03:20:18, elapsed time = 00:26:44

The second iteration had reached 10% after 4.9 minutes.

6. Not checked
--------------

No routed database, GDS, views from the routed database or sign-off run
exist from this run. Flat timing with the top and the skew across the
hierarchy were not run.
