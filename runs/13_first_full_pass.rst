First full pass of both levels
==============================

1. Runs
-------

Run 13 takes both levels through routing, GDS and the sign-off command, on
the RTL of commit 5e46355, at which RTL freeze is declared (plan section 8).
The flow files are those of commits e4e6786 and e9752a3, which change the
flow after run 12 as follows.

* The SRAMs sit on a 48 nm grid, so that every SRAM pin lies on an M4 track
  and under an M5 track. In run 12 the router found no track on any pin of
  the link SRAM and none through the centre of a waiter SRAM pin.
* Each SRAM clock pin has a BUFx12f of its own, fed from its nearest leaf.
  Hung on the leaf directly, the link SRAM's two 25 fF pins slowed the leaf
  by 78 ps at SS and the SRAM came 130 ps after the mean arrival.
* Hold repair may use the LVT delay cells, and a repair that reaches its
  buffer limit (RSZ-0060) leaves the rest of the misses in the database.
* reg_clk follows a replica of clk's path to the west column. Its chain of
  twelve delay cells matched clk at SS but was 322 ps early at FF, which
  caused 353 hold misses from reg_clk to clk in the top.
* The top places each bank on the 48 nm grid, puts the scan ports at the
  north end of the west edge (the banks' scan pins are on their north
  edges), and leaves the setup of scan inputs to shift mode.
* The bank's SDC holds ``wake_pop`` for 67 ps in shift as in func, and bits
  69 to 71 of ``park_data``, unused in both beats, are listed as allowed
  unread inputs.

The bank ran through ``make sfe_bank-final views`` with the detailed
router capped at four passes (``ROUTE_ITERATIONS=3``), which is the only
difference from the committed flow. The top's stages ran with the same
stage scripts, called directly on ``build/`` (8 threads), because the bank's
make chain was running at the same time; its router was capped at two
passes (``ROUTE_ITERATIONS=1``) for time. The top's synthesis, placement,
clock tree and global routing read the bank views of run 12, since those of
this run were written while the top was at global routing; its routing,
fill and GDS, and its sign-off run, use this run's bank (same LEF outline
and pins). The eco stage (commit f555b70) came after both levels were
routed: the top's fill read its routed database without it, and the
bank's trial of it is described in section 4.

2. Bank
-------

.. image:: 13_bank_final.png
   :width: 600

The table gives the bank's stages. Slack is the flow's own, with
propagated clocks, at SS (setup) and FF (hold).

==============  ========  =========  =========  ====================================
Stage           Time (s)  WNS (ps)   Hold (ps)  Note
==============  ========  =========  =========  ====================================
synthesis       41                              26,038 cells
placement       309       -3.4       -0.8
clock tree      206       -11.9      +0.6       latency 248.6 to 394.6 ps at SS
global route    533       -10.1      -9.9       no overflow
detailed route  6,558     +2.2       -8.5       8,078, 889, 580, 19 markers by pass
fill and GDS    113       +2.2       -8.5       28,617 placed cells
==============  ========  =========  =========  ====================================

The router's first pass took 24 minutes, the second 44, the third 26 and
the fourth 10 (peak 12.2 GB). Run 12's first pass, with the SRAM pins off
the track grid, ended at 9,416 markers. The SRAMs' clock buffers took the
link SRAM from 430 ps to 376 ps at SS, still the latest pin of the tree.

The sign-off command then ran in full on the bank, in one run with
``--record`` (29 minutes, 6 cores), which wrote ``runs/signoff.csv``.

============  ======  ==========================================================================
Check         Result  Figure or first failure
============  ======  ==========================================================================
lock          PASS
design        PASS
bench         PASS    through the top's testbench, 12 runs
coverage      PASS    98.7% of lines, 97.9% of branches
mutants       PASS    96.7% of 30 and 95.0% of 20; survivors 18 and 90, as in run 12
gatesim       PASS    24 runs on the synthesized and the final netlist
size          PASS    26,038 cells after synthesis, 23,781 logic cells
equiv         PASS    at ``scan_en`` = 0
rtl           PASS    at ``scan_en`` = 0
structure     PASS    ``park_data[71:69]`` listed as unread
crossings     PASS
placement     PASS    28,617 placed cells, 4,499 um2 of cells, 59.1% with the SRAMs
macros        PASS
grid          PASS
routing       FAIL    3 end-of-line keep-out markers on M2, all at one spot (18.36, 47.13 um)
drc           PASS    on 36 of 108 windows that the command drew
lvs           PASS    no short, every port on its net
power         PASS    14.71 mW on the sustained workload at TT, 11.53 mW of it in the SRAMs
ir            PASS    0.40% on VSS, 0.37% on VDD, against 1%
corners       PASS
parasitics    PASS
slack         FAIL    setup -7.0 ps at SS (``rel_bucket[2]`` to ``free_entry[0]_reg``), hold
                      -2.2 ps at FF (``rel_bucket[3]`` to the link SRAM's read address), one
                      endpoint each, the hold miss in both modes
clocks        PASS    latency 282 ps, skew 50 ps, port skew 28.6 ps, clock slew 37.3 ps
electrical    PASS
sdc           PASS
constrained   PASS
exceptions    PASS
record        N/A     figures written to ``runs/signoff.csv``
============  ======  ==========================================================================

Frozen, rebuilt, antenna, levels, goals and faults had nothing to judge.
The verdict is SIGNOFF FAIL on routing and slack. Against run 12, the
clocks, drc, lvs and structure failures are gone, and shift-mode hold
(-62.6 ps in run 12) now meets.

3. Top
------

.. image:: 13_top_final.png
   :width: 900

The table gives the top's stages, with the flow's own slack as for the
bank.

==============  ========  =========  =========  ====================================
Stage           Time (s)  WNS (ps)   Hold (ps)  Note
==============  ========  =========  =========  ====================================
synthesis       24                              17,997 cells
placement       507
clock tree      1,296     -458.9     +2.7       3,894 hold buffers
global route    2,569     -329.9     -21.1      no overflow, 1,153 more hold buffers
detailed route  5,305     -260.7     -9.2       11,438 and 2,214 markers by pass
fill and GDS    285       -257.1     -9.2       25,352 cells in the netlist
==============  ========  =========  =========  ====================================

The placement stage's congestion estimate still reports 302 gcells of
vertical overflow on M3, as in the trial before the scan ports moved north,
and was not looked into again; global routing after the tree ends with
none. The worst setup paths are the scan outputs of the chains in banks 6
and 7 and in the release router, which
cross the die to the west edge in func mode within half a period, and the
wait ports, where hold repair put a delay cell on a net of fanout 11
(``wait2_valid``, 171 ps) after the tree. The router's first pass took 36
minutes and its second 47 (peak 18.4 GB).

The sign-off command ran on the top in three groups at once, each with
``--only`` and a folder of its own: the function checks (bench, coverage,
mutants, gatesim), the deck's DRC, and every other check with ``--record``
in the default folder, which the record check and the levels check read.

The table gives each check's result at landing. Structure and crossings
failed in the main group on ports and crossings that the interface defines
and the configuration did not yet list; with the entries of commit 0b4b504
a rerun of both (``--only structure,crossings``, a folder of its own)
passed, which the table gives. The main group had not finished its last
checks (IR drop, routing, levels and record), and the DRC group its deck
(240 of 300 windows), when this record was written; those rows say so.

============  ======  ==========================================================================
Check         Result  Figure or first failure
============  ======  ==========================================================================
lock          PASS
design        PASS
bench         PASS    12 runs
coverage      PASS    99.2% of lines, 98.4% of branches
mutants       PASS    30 of 30 and 20 of 20
gatesim       PASS    24 runs on the synthesized and the final netlist
size          PASS    17,997 cells after synthesis, banks not counted
equiv         PASS    at ``scan_en`` = 0
rtl           PASS    at ``scan_en`` = 0
structure     PASS    in the rerun, with the register port's and the release bus's unused bits
                      and the OKAY responses listed
crossings     PASS    in the rerun: 32 crossings, with reg_clk declared phase related to clk
placement     PASS
grid          PASS
macros        PASS
lvs           FAIL    114 shorts, VDD and VSS among them
electrical    FAIL    333 pins over the slew limit at SS (worst 652 ps), 1 to 2 port buffers over
                      their capacitance limit (worst 96.7 fF against 92.2 fF)
parasitics    PASS
corners       PASS
slack         FAIL    setup -236.0 ps at SS (wait ports, 500 of 9,473 endpoints; three hold
                      repair delay cells add 338 ps to the worst path), output setup
                      -248.9 ps (scan outputs of bank 7), hold -9.2 ps at FF (21 scan paths in
                      the wait router), in both modes
power         PASS    each bank counted at the 14.71 mW of its own run
clocks        FAIL    port skew 102.9 ps at SS against 55.6 ps (1,091 of 1,687 port registers
                      over, the wake collector latest), clock slew 146.4 ps at TT on 8 pins
sdc           PASS
constrained   FAIL    the shift paths from clk to reg_clk registers' SI pins have no bound in func
exceptions    PASS
ir            open    still running at landing
routing       open    still running at landing
drc           open    its own group, still running at landing
levels        open    still running at landing; the bank's run fails, so it cannot pass
record        open    still running at landing; the run was started with ``--record``
============  ======  ==========================================================================

4. Function, models and own checks
----------------------------------

The testbench ran through ``signoff run signoff/sfe.toml --only
design,bench`` on commit e9752a3, and again in the top's function group:
all twelve runs pass with their signatures (``test=ordering``, ``race``,
``reset_core``, ``reset_reg``, ``full_bank``, ``backpressure``,
``latency``, ``workload``, ``registers``, two ``random`` seeds and
``review``), with ``FIGURE head_wake_cycles 9`` and ``FIGURE
releases_per_cycle 2.000``.

Both Murphi models pass (``make model MODEL_THREADS=3
MODEL_TIMEOUT=900``): ``sfe_messages`` with 12,414,250 states in 154 s and
``sfe_bank_pipeline`` with 30,623,034 states in 295 s. With one thread the
first did not finish within the default 300 s. Each fault variant that the
design review names finds its error trace: ``sfe_messages`` with
``MODEL_FAULT=1`` (1,874,836 states), 2 (1,556,103) and 3 (777,956), and
``sfe_bank_pipeline`` with ``MODEL_FAULT=2`` (101,832).

The own checks read the final databases.

=================  ==========================================================
Check              Figure
=================  ==========================================================
SLVT share         bank 5.90% of 28,617 cells, top 4.23% of 25,352, PASS
Utilization        bank 55.4%, top 7.1%, PASS (the check's own measure)
Channel widths     widest 11.976 um, PASS
Four-state         no unknown control output in 461 cycles after reset, PASS
Flat timing        FAIL at every corner, see below
Scan shift         bank 4 chains of 1,321 to 1,322 flops; top 36 chains of 46
                   to 1,322 flops, 1,834 shift cycles, PASS
=================  ==========================================================

The scan shift ran as ``tools/scan_shift.sh`` on the final databases of
both levels. ``make own-checks-selftest`` passed all five self-tests on
this run's data (each check failed on its broken input with its own cause),
and the scan shift's self-test, with one SI of the final bank tied low,
failed with 251 of 513 bits wrong in chain 3, as it should.

Flat timing links the top with the bank's netlist eight times and reads the
extracted parasitics of each routed level.

======  ==========  ===========  =========  ==========  ==========
Corner  Setup WNS   Setup TNS    Hold WNS   Hold TNS    Skew
======  ==========  ===========  =========  ==========  ==========
SS      -290.3 ps   -133.8 ns    +10.4 ps   0           233.6 ps
TT      -188.0 ps   -1.4 ns      -2.6 ps    -11.8 ps    204.5 ps
FF      -126.7 ps   -0.4 ns      -25.0 ps   -4.9 ns     190.7 ps
======  ==========  ===========  =========  ==========  ==========

The check fails at SS on setup and skew, at TT on skew and at FF on hold
and skew. The widest skew runs from a wait router register to the link
SRAM of bank 2, and at SS the late insertion over all 46,256 sinks runs
from 811.0 to 1,044.7 ps.

5. Not done in this run
-----------------------

* The eco stage (commit f555b70) ran on the bank as far as repair and
  legalisation: 13 cells resized on setup paths and hold at the link SRAM
  from -8.5 to -4.5 ps in the flow's timing, which read the bank's worst
  setup as +2.2 ps where sign-off read -7.0 ps. Its routing was stopped for
  time, so no database of it was signed off, and the top's fill read its
  routed database without the stage.
* Both routers were capped (four passes on the bank, two on the top).
* The top read the bank views of run 12 up to global routing.
* ``make signoff`` was not run as one command; its steps ran one by one as
  above.
