Run 28: full-bank retry, bank clock window and frozen outline
=============================================================

1. Outline
----------

The specification's limits now carry the outline of RTL freeze as goals on
``die_area_um2`` (9,798 um2 for the bank, 147,520 um2 for the top). The
floorplan scripts set the frozen cores as numbers (111.24 x 84.24 um and
991.224 x 146.34 um, commit 3f9c361). The bank's script reports the width
that its netlist would need at 52%, and the top's script stops if the banks
and bands no longer fit. Its first version compared against 991.22 um and
stopped, because the core was 991.224 um wide (4,589 groups of four sites),
which also showed the check failing. On run 26's netlists both floorplans
came out identical to run 26's (DEF and database hashes).

2. Repeatability
----------------

The top of run 26 followed neither run 22 nor run 23, and the first stage
whose figures differ is placement in all three (+37.9, +39.6 and +11.7 ps of
setup), from synthesis netlists of the same 17,943 cells and the same flow
scripts (no commit between runs 22, 23 and 26 changed a file that
placement reads). The experiments below were made on this machine from
run 26's floorplan of the top.

=========================================================  =====================
Placement of the top (``flow/stages/place.tcl``)           ``3_place.odb``
=========================================================  =====================
8 threads, as in run 26                                    equal to run 26
8 threads on 8 visible cores, beside another 8-thread job  equal to run 26
8 threads, glibc's FMA and AVX2 code paths turned off      equal to run 26
=========================================================  =====================

The bank's synthesis with FMA and AVX2 turned off also gave run 26's
netlist. Placement is therefore a function of its input files on one
machine, whatever the load, the visible cores or libm's code path, and the
difference between machines must come from an input that no record kept:
the tool builds or the kit of each machine image, or the bank's views. The
runs before run 26 recorded no hashes, so the first differing stage cannot
be named now. ``make digests`` (commit 99d4827, also at the end of ``make
signoff``) writes the hashes of the tools, the kit and every stage output,
so that the next build on another machine names it. Run 26's are:

::

    tool openroad   612d115f42d6b5f4
    tool yosys      a61234ebf5c6bdf2
    tool kit        464658fcd748f9e7
    file sfe_bank/1_synth.v               e454b9e01630944d
    file sfe_bank/6_final.odb             5705d1ffae7eca50
    file sfe/1_synth.v                    28d3a53da1713078
    file sfe/2_floorplan.odb              ebf20d41fab092c4
    file sfe/3_place.odb                  0bb52c612ae1e39d

3. Full-bank retry
------------------

Design review R13 became ``test=full_bank_hang`` first: 137 queues wait on
one word of bank 1, and the only release of that word comes from a queue
whose next command is a wait on another bank. On the RTL before the change
it failed as the review describes:

::

    ERROR cycle 21392: full_bank_hang: no queue stream advanced for 4000 cycles, 138 of 139 streams unfinished
    ERROR cycle 21400: ports: wait0_ready=0 (last high at cycle 16095) wait1_ready=0 (last high at cycle 16098)
      wait2_ready=0 (last high at cycle 16101) wait3_ready=0 (last high at cycle 16104); OCCUPANCY 1 reads 128

The rule (interface sections 6.3 and 8, plan section 6.5) answers a wait to
a full bank with a retry, bit 15 of the wake data, once the bank has
compared it with a release to its word from after its handshake (normally
the parser's add of zero), so that a wait whose value is in memory is still
woken. A retried wait counts as not accepted, and the parser resends it
after 256 cycles, doubling to 4,096. Parking in another bank was not chosen,
because a hardened bank sees only its own releases. A fresh review of the
first draft, given only the requirements, the specification and the change,
broke it twice: a release accepted before the retry but processed after it
was never compared, and walks of the park's bucket could hold the retry off
for 2,048 cycles with every wait port closed. The rule was revised before
RTL (the retry is decided when that release is compared, and its place in
the order is defined), and the review's other findings were taken into the
specification. The message model has a full bank, the adds of zero and the
retry (4.6 million states, no error), and ``MODEL_FAULT=5`` restores the
closing ports and deadlocks after 15 steps.

The RTL adds a slot state and a word flag to the park queue, a flag to the
recent-release check, and the ``RETRIES`` count; the bank's port list is
unchanged, and synthesis adds 149 cells to the bank (26,190). The bench
decodes retries in every run and checks each against a full bank and a
first release that did not satisfy the wait. Every run other than
``full_bank`` keeps its committed signature. ``full_bank_hang`` then
completed every stream, but 26 wakes left 51 cycles after the
specification's 2,000-cycle bound. That bound counted only the release
queue. Up to eight releases to one bank can be ahead of a release at its
handshake (three in the port buffers, four under credit and the walk in
progress), so the bound is now 2,400 cycles, and it was never 2,000 before
the change either. ``full_bank_hang`` passes and runs at the end of
``full_bank``; ``signoff run signoff/sfe.toml --only design,bench`` passes
all twelve runs.

4. Bank clock window
--------------------

Plan section 9 now derives the bank's share of the 100 ps skew target as a
window of insertion delay, placed by the routed top's own arrivals (run 26,
extracted): 231 to 309 ps at SS, 148 to 234 ps at TT and 106 to 194 ps at
FF, with 10 ps kept for OCV and extraction. The tree has SLVT ICGx4 and
ICGx2 gates, leaf clusters of 12 sinks within 15 um, a BUFx4 of its own for
each SRAM clock pin, and one buffer more on registers well ahead of the
median. Run 28a built it on run 26's bank netlist (4 threads, a scratch
build folder from run 26's synthesis and floorplan).

=================  ==========================  ==========================
Stage (SS setup,   Run 26                      Run 28a
FF hold, ps)
=================  ==========================  ==========================
clock tree         -11.9, +6.4                 +6.2, +9.0
global route       -11.7, +5.0                 -0.5, +10.0
detailed route     +12.2, +2.7                 +7.1, +2.2
hold buffers       974                         347
sinks at SS        278.6 to 353.1 ps           241.4 to 308.8 ps
=================  ==========================  ==========================

``signoff run signoff/sfe_bank.toml`` on run 28a ended SIGNOFF PASS
sfe_bank, 29 checks passed: setup +9.33 ps at SS, hold +2.22 ps, clock
latency 243 ps (282), skew 40.3 ps (49.8), power 14.79 mW. The waiter SRAM
``u_waiter_lo`` ends 0.2, 1.5 and 2.3 ps past the window at SS, TT and FF,
inside the margin but outside the share.

5. Bank with the retry
----------------------

Run 28b is ``make sfe_bank-final`` (8 threads) on commit 2229cf3 with the
clock tree of run 28a, which commit 02552d0 then committed (that commit
also drops two cluster settings of ``setup.tcl`` that ``clock.tcl``
overrides). Its figures, SS setup and FF hold in ps:

=================  ========  ========  ==========================
Stage              Setup     Hold      Note
=================  ========  ========  ==========================
clock tree         +2.6      +5.8
global route       -15.9     +10.0     TNS -67.6 ps
detailed route     -8.3      +5.6      0 violations, 3,171 s
=================  ========  ========  ==========================

The worst path at every stage from global routing on ends at the bank's
own clock gate (``u_clock_gate.u_cell/ENA``), from ``rst_n`` through an
AND5, AND4 and AND5 chain (94, 42 and 42 ps):

::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: u_clock_gate.u_cell (rising clock gating-check end-point clocked by clk)
        0.1 1107.0 v u_clock_gate.u_cell/ENA (ICGx4_ASAP7_75t_SL)
                   1098.8   data required time
                     -8.3   slack (VIOLATED)

The gate's enable gains the retry's pending state, and the ICGx4 gate of
run 28a's tree is clocked 51 ps after the clock pin, against the 270 ps
register from which the input budget counts. The flow's timing repair does
not size cells for a clock gating check, which is also why run 27's ECO
placement ended on the same endpoint. ``signoff run
signoff/sfe_bank.toml -j 6`` on run 28b, from a worktree of commit b3f3d18
whose build folder is run 28b's, ended SIGNOFF FAIL sfe_bank with 27 checks
passed and slack failed on that one endpoint:

::

    FAIL  slack        35 of 36 items passed, 134 s
            fail setup/func/SS: -0.003817 ns (at least 0), rst_n to u_clock_gate.u_cell/ENA; 1 of 10996 endpoints miss
    SIGNOFF FAIL sfe_bank (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    figures: synth_cells=26187 die_area_um2=9797.8 cell_area_um2=4504.1 power_mw=14.879
             setup_slack_ns=-0.003817 hold_slack_ns=0.003922

Equivalence with the retry RTL, LVS, DRC, the bench (15 of 15, every run),
coverage, mutants, gate-level simulation, IR drop and the outline goal
(9,797.8 um2) pass. A repair of the gating check's cone, in the flow's
placement or clock tree stage, is the next step.

A second ``make`` in the same folder, started to draw the layout picture,
found ``setup.tcl`` changed by commit 02552d0 and ran synthesis to the
clock tree again before it was stopped; the synthesis netlist came out
byte-identical to the RTL engineer's synthesis of the same RTL, and the
routed and final databases were not touched.

.. image:: 28_bank_final.png

6. Not run
----------

The top was not rebuilt on the current RTL, so there is no flat timing,
scan shift simulation, four-state simulation or own check on the retry
RTL's layout. ``make signoff`` did not run. Commit 1f084ba, after these
runs, puts the tools' and the kit's hashes into every stage stamp. The
sign-off run of run 28b ran outside the checkout's
folder, so its lock check had no reference to compare.
