First routed bank and its sign-off checks
=========================================

1. Run
-----

Run 12 routes the bank from the global routes of run 9b with the detailed
router capped at its first pass (``ROUTE_ITERATIONS=0``, 36 minutes with 8
threads), adds fillers of both threshold voltages, streams the GDS with
KLayout and writes the views from the routed database, one corner per
session. The flow files are those of commit 7ab0482. The sign-off command
then ran on it in four groups at once, each with ``--only`` and a folder of
its own, so that each group's result stood on its own within the session:
logic (lock, design, size, equiv, rtl, structure, crossings, frozen),
layout (placement, macros, grid, routing, antenna, drc, lvs), timing
(corners, parasitics, slack, clocks, electrical, sdc, constrained,
exceptions, power, ir) and gate-level simulation (gatesim, rebuilt, levels,
goals, faults, record). Together they cover every check but bench,
coverage and mutants, which CI runs on the same RTL. The layout is dirty
by design of this pass, and SRAM figures rest on their typical view.

.. image:: 09_bank_final.png
   :width: 600

2. Results
----------

The table gives each check's result.

============  ======  ==========================================================================
Check         Result  Figure or first failure
============  ======  ==========================================================================
lock          PASS
design        PASS
size          PASS    26,038 cells after synthesis
equiv         PASS
rtl           PASS
structure     FAIL    three unread inputs: ``park_data[69]`` to ``park_data[71]``
crossings     PASS
frozen        N/A     nothing is frozen
placement     PASS    30,800 placed cells, 4,601 um2 of cells and 1,003 um2 of SRAMs
grid          PASS
macros        PASS
routing       FAIL    6,171 router markers, 2,532 of them end-of-line keep-outs on M2
antenna       N/A     the kit has no antenna rules
drc           FAIL    263 violations (M4 bends, M4 and via spacing)
lvs           FAIL    292 shorts, VDD to VSS among them
corners       PASS
parasitics    PASS
slack         FAIL    setup -5.9 ps (wake outputs), hold -26.0 ps at FF (``rel_bucket`` to the
                      link SRAM), shift-mode hold -62.6 ps (``wake_pop`` to the wake head)
clocks        FAIL    wake head clocked 69 ps after the mean arrival (limit 0.05 T); clock slew
                      110.7 ps at its leaf at TT (limit 60 ps)
electrical    PASS
sdc           PASS
constrained   PASS
exceptions    PASS
power         PASS    14.84 mW on the sustained workload, 11.53 mW of it in the SRAMs
ir            PASS    0.58% static drop (4.07 mV), against 1%
gatesim       PASS    24 runs on the synthesized and the final netlist
record        FAIL    ``runs/signoff.csv`` does not exist yet
============  ======  ==========================================================================

Clock latency is 285 ps and the skew 91 ps at SS in func.

3. Causes
---------

The routing, DRC and LVS failures are the router's first pass left
unrepaired. The pass itself is slow: its violations are spread over the
whole bank, about a thousand in each 10 um column, with the densest near the
link SRAM's pins, so the cause lies in the bank's general density and the
4,453 hold buffers rather than in one spot. Hold buffers come from the
tree's 142 ps spread, which also leaves the wake head 69 ps late and fails
the clocks check, and from the SRAM inputs' hold. Tightening the bank's
tree is therefore the next step for routing, timing and clocks at once.

The shift-mode hold misses on ``wake_pop`` follow from the bank's SDC, which
keeps the 0.06 T hold budget of ``wake_pop`` in func only. Nothing in the bank's
netlist reads bits 69 to 71 of ``park_data``. Whether the park bus should
carry them was not looked into in this run.

4. Not checked
--------------

The top has no routed database, so its sign-off run, flat timing and the
skew across the hierarchy were not run. The views of this run were written
but not read by any top run.
