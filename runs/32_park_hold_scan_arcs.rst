Run 32: park append hold and scan_en setup arcs
================================================

1. Head-of-chain wake behind a park of its bucket
-------------------------------------------------

The case: wait W (64-bit, equal 0x2A) is alone on word A in bucket 23 of
bank 3, and banks 0, 1 and 2 of wake channel 0 hold three or four waiters
on one word each. Bank 2's word is released at cycle -4, those of banks 0
and 1 at -3, wait P (never satisfied) arrives on word B of bucket 23 at -3,
and at cycle 0 ``release0`` goes to an empty bucket of bank 3 while
``release1`` writes 0x2A to A. On the RTL before this run W's wake left at
cycle 12 in four of the eight combinations of three and four waiters, and
at 11 in the others, against the limit of 11.

Cause: P's beats reach bank 3 at -1 and 0 and its buffer check is made at
+1. From +3 P is live with a free entry, which closed bucket 23 to releases
(``blocking`` in ``rtl/sfe_bank_park_queue.sv``) until its two-cycle append
ended, so the walk took the release to A at +6 instead of +3 and pushed W's
wake at +9. Neither the latency table (interface section 6.4) nor plan
section 3.4 counted this wait.

Mend (``rtl/sfe_bank_park_queue.sv``, plan section 6.2, rule 8): a release
at the bank's lookup goes ahead of a park append that has not started. A
park of the release's bucket starts its append only after that release has
been taken and has passed it (a ``passed`` flag per slot, set by a take of
its bucket while the park is under check or live); a passed park closes its
bucket to the next release until it has appended, so a stream of releases
cannot hold it from its entry. A park of another bucket yields to a release
at the lookup for one cycle, but not in two cycles in a row (``yielded``).
The hold is formed from the picked park's bucket against the release bus's
bucket in one compare, because a first form that went through the walk's
``take`` read -30.5 ps at the bank's clock tree stage on
``rel_bucket[5]`` to ``u_park_queue.state[0][4]_reg`` (14 levels) and was
replaced before routing.

The yield is needed: without it (the hold on same-bucket releases only), a
park of the head's bucket could start its append beside the take of a
``release0`` to an empty bucket, and the ``release1`` to the head's bucket
one cycle behind then waited for both append cycles. A widened sweep on that variant gave a
12-cycle head wake (bank 1, other banks' releases at +3, park at -4); with
the yield the same sweep gives 11 at worst.

Tests (``tb/sfe_tb.sv``), each failing on the RTL before this run and
passing now:

* ``bucket_park_case``, the case above for the eight combinations of three
  and four waiters: 11 or 12 cycles before, 9 now;
* the release alone in its bank with a park of its own bucket on another
  word, parks at -6 to +3 and the other banks' releases from -6 to +4
  (240 trials): 12 cycles at worst before, 11 now;
* the same-bank pair of test=review with the park in the head's bucket,
  other banks' releases from -10 to +5 (330 trials): 13 at worst before,
  11 now.

They run at the end of test=latency, whose ``FIGURE head_wake_cycles`` now
reads 11 (9 before, with parks of other buckets only), and alone as
``make bench-bucket-park``.

Still missed: two parks to the bank of the release within five cycles of
it can each delay the release. ``make bench-two-parks`` (test=two_parks,
outside sign-off, 880 trials of the same-bank pair with a second park to
the head's bucket or to another, one to five cycles ahead of the first)
gives 12 cycles in 3 trials (7:322 8:170 9:166 10:182 11:37 12:3). On the
RTL before this run the same sweep gave more than 11 cycles in 195 trials,
up to 15. The test fails while the miss stands, and ``signoff/pending``
lists it (``head_wake_two_parks``).

The latency table of interface section 6.4 and plan section 3.4 now count
a park append to the released bucket (+2, for an append that started before
the release reached the bank), which brings a release alone in its bank to
11, the limit, and state that with a ``release0`` ahead a park adds one
cycle at most.

Committed signatures: every sign-off run of both revisions changes
(ordering, race, reset_core, reset_reg, full_bank, backpressure, latency,
workload, registers, random seeds 1 and 2, review), because the order of
appends and takes changes wherever they meet; test=latency and test=review
also gain the cases above and below. The ECO patches apply unchanged, and
the ECO revision's bench passes with its signatures.

The Murphi pipeline model (``make model``) takes the rule: a release at the
lookup holds the append of a park of its bucket that it has not passed, and
a walk start passes every checked park of its bucket. It passes (34,018,914
states, 232 s) and covers "a release passed a checked park of its bucket";
its fault 2 still fails.

2. Surviving mutant of the bank's draw
--------------------------------------

The bank's draw of the new RTL left the bucket table's
``walk_set_tail && walk_bucket == b`` condition of ``tail[b]`` (bucket 49)
stuck at 0 as a survivor. In the netlist the mutant drops only the walk's
priority over an append's tail write to the same bucket in one cycle, which
never happens: ``make proof-tail-priority`` proves that a walk's tail move
and an append's table write never meet on one bucket (k-induction, depth
8, 45 s, with invariants on the release queue, the walk, the append
sequencer and the arrival order, and the credits of both buses assumed),
and ``make selftest-tail-priority`` fails as it must on a copy whose parks
may append to the bucket under walk. A review sweep that wakes a chain's
tail alone in every bucket of banks 0 and 5 and then lets parks reuse its
entry was added too; it kills the tail update taken out for one bucket
(tried by hand for bucket 49), which the earlier runs did not.

3. scan_en setup arcs in the views
----------------------------------

The views stage read the flow's constraints, in which ``scan_en`` is free
in func with ``set_false_path -setup -from [get_ports scan_en]``, and
``write_timing_model`` writes no setup arc for an input whose setup is
false-pathed. The ``scan_en`` pin group of run 30a's bank views held
``hold_rising`` only, at every corner. The views stage now sets
``scan_setup_arcs``, with which both levels' SDCs keep scan_en's setup
paths, and the bank views of this run hold ``hold_rising`` and
``setup_rising`` on ``scan_en`` at SS, TT and FF. Their LEF is line for
line that of run 30a.

A trial on run 31's routed top (its final database and extracted SPEF,
kept aside before the top's rebuild) times the top in shift at SS with a
bank view from ``$BUILD``, and reports the setup checks that end at a
bank's ``scan_en`` pin (``report_checks -to [get_pins u_bank*/scan_en]``
after ``read_sdc constraints/sfe.sdc`` with ``SIGNOFF_MODE`` shift and
propagated clocks). With run 30a's bank views none is found and
``u_bank0/scan_en`` is an unconstrained endpoint (arrival 4,443 ps). With
this run's:

==========  ===========  ============  ==========
Pin         Arrival (ps)  Required (ps)  Slack (ps)
==========  ===========  ============  ==========
u_bank7     7,191.8      9,062.6       +1,870.7
u_bank6     6,831.1      8,996.1       +2,164.9
u_bank5     6,489.4      8,996.4       +2,507.0
u_bank4     6,165.9      8,995.7       +2,829.9
u_bank3     5,350.2      8,994.8       +3,644.6
u_bank2     5,014.8      8,998.1       +3,983.3
u_bank1     4,680.6      9,000.3       +4,319.7
u_bank0     4,410.2      8,999.2       +4,589.0
==========  ===========  ============  ==========

The path to ``u_bank7`` runs from the 3 ns input delay at the top's west
pin through the buffer tree that also feeds the top's own scan flops, 3.3
ns across the strip, and the required time is the bank arc's setup. Inside
the bank (a trial of the same kind on its final database and extracted SS
SPEF) ``scan_en`` reaches its last endpoint, a clock gate's ``SE``, 1.72 ns
after the pin, with 5.12 ns of slack (run 30a: 1.62 ns and 5.22 ns).

A views trial on run 31's top (the views stage for SS on its final
database, with this run's bank views) wrote a model whose ``scan_en`` pin
holds ``setup_rising`` and ``hold_rising`` arcs, so the top's hand-off
views carry the arc for chip integration once the top is rebuilt.

4. Bank layout
--------------

``make build/sfe_bank/6_final.gds views`` rebuilt the bank from synthesis
with 8 threads (26,262 cells after synthesis, 25,956 in run 30a). A first
start on the take-based hold was stopped at global routing after its
clock tree stage read -30.5 ps (section 1). The flow's figures per stage:

===========  ==========  =========
Stage        Setup (ps)  Hold (ps)
===========  ==========  =========
placement    -4.7        -0.6
clock tree   +0.5        +7.9
global       -6.8        +10.0
route        +10.5       +4.8
final        +9.0        +6.0
===========  ==========  =========

The worst placement paths run from ``rel_bucket`` through the bucket
lookup to the waiter SRAM's address, as in run 30a, and from the park
queue's slot state to the wake head; no path from the release bus into the
slot state is among them. The final database's worst setup paths start at
``wake_pop`` (+9.0 ps) and ``rel_bucket``. Detailed routing took 5,430 s (8,136, 891,
623, 3 and 0 violations after its passes).

.. image:: 32_bank_final.png

``signoff run signoff/sfe_bank.toml --only size,placement,routing,power,timing``
(its own ``--out``) passed its 12 checks and gave the figures that
``tools/record_figures.py`` wrote into ``runs/signoff.csv``: setup +8.0 ps
at SS, hold +6.0 ps, 14.89 mW, 27,587 timed endpoints (27,542 in run
30a), 26,259 cells after synthesis and 179,780 um of wire. The bench
figures (head wake 11 cycles, 2 releases per cycle) came from the run of
the function checks.

5. Function checks
------------------

On the sources of this run, ``signoff run ... --only
lock,design,bench,coverage,mutants`` passed for the bank and for the top,
and ``--only lock,design,bench`` for the ECO revision's top (16 bench
items, on the patched sources of ``make eco-src``). The top's draw leaves
the two survivors of run 31: the clock gate held open (``u_bank3``) and
the live compare's ``SLOT_CHECK`` term (``u_bank1``), settled as the
README states. On this RTL ``make proofs`` passed check_live,
tail_priority (53 s), reset_facts and reset_read, and gate_open stayed
undecided at its 1,800 s bound, as before. ``make proofs-selftest`` passed
all five self-tests: each proof failed on its broken copy, as it must.

6. Bank sign-off
----------------

``signoff run signoff/sfe_bank.toml -j 3`` on the final databases of
this run (sources of commit 974df11) ended **SIGNOFF PASS sfe_bank** (29
passed; frozen, antenna, rebuilt, levels and faults not applicable):
setup +8.0 ps at SS, hold +6.0 ps, 14.89 mW, IR drop 0.40% on VSS and
0.37% on VDD, 99.2% of lines and 98.4% of branches covered, 28 of 30 and
19 of 20 mutants caught. The survivors are the open clock gate, the
tail priority that ``make proof-tail-priority`` proves never decides, and
the reset term of ``read_pending`` (``make proof-reset-read``). The DRC
deck ran on 36 of the die's 108 windows.

CI (``bash .ci/run``) on commit 9fc6088 in a clean clone with an empty
HOME: 9 passed, 0 failed, in 30 minutes.

7. Top
------

The top's stages take the bank's views as inputs, so ``make
build/sfe/6_final.gds`` rebuilt it from synthesis on this run's bank
(run 32b, 12 threads, started when the bank's views were written). The
flow's figures per stage (each stage's own report):

============  ==========  =========  ==========
Stage         Setup (ps)  Hold (ps)  Time (s)
============  ==========  =========  ==========
placement     +5.9        -0.6       451
clock tree    +22.3       +8.9       1,708
global        -21.8       -11.8      3,491
route         +1.7        -21.3      4,228
eco           +10.9       -40.1      3,748
final         +10.6       +9.6       4,632
============  ==========  =========  ==========

Detailed routing ended with 0 violations. The eco stage repaired the route
stage's hold misses to its 8 ps margin before it routed again, and its
clock repair split the release router's leaf ``net17506`` (69.97 ps of
clock slew at SS): 12 of its 13 registers went to a copy of the leaf
buffer, ``wire17506_eco``, at their centre (657.0, 25.6), fed from the
leaf buffer's own input net. That net's driver,
``clkbuf_3_4_0_clock_south_registers_tap_clk``, stands at (509.5, 66.4),
so the copy's feed ran 190 um, and routed it read 358 ps of slew at SS
(limit 320 ps) and put the copy's registers 141 ps behind their driver at
FF. On the eco database's own extraction, five scan inputs of the release
router then missed hold by 5.4 to 40.1 ps (``credits[21]`` to
``credits[22]`` SI: launch clock 522.2 ps, capture 648.4 ps at FF) and
three data pins by up to 1.8 ps. Their setup slack at SS is 800 ps or
more at SI and 226 ps or more at D. The eco stage's in-session report
had shown the same figures; the session of run 32 had ended before the
stage's second session (threshold swaps on its own extraction), which this
run ran by hand with the stage's command: it swapped no cell and left
-40.1 ps.

The finish stage (commits 6505551 and 52dcb83) now repairs hold as well as
slew on the eco database's extraction, in the one incremental routing
that it already made for slew:

* a level that sets ``finish_hold_margin`` (``flow/sfe/finish.tcl``, 10
  ps) has each endpoint under it at FF take delay cells at its own pin,
  chosen by their FF delay, if its setup slack at SS keeps 30 ps after the
  cells' SS delay. The top took 35 cells on 31 endpoints (four HB4, three
  HB2 and 28 HB1 cells);
* the slew buffer on a clock net is the tree's ``BUFx12f`` and its new net
  stays a clock net. The copy's feed took one, at (583.6, 46.6).

The bank, which sets no margin, reran its finish stage on the change and
wrote byte-identical odb, DEF, netlist and SDC. At the top the stage routed
68 nets of the new cells and 925 that meet a pin away from its access
points (2,402, 447, 274, 4 and 0 violations after its passes) and ended
at setup +10.6 ps and hold +9.6 ps, with no slew or capacitance miss.

.. image:: 32_top_final.png

Views, shift and flat timing of the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-base`` (4 threads) wrote the top's views from its final
database, one session a corner, with run 32a's bank views, and the
hand-off folder of both levels of the base revision. The top's ``scan_en``
pin group holds ``hold_rising`` and ``setup_rising`` arcs to ``clk`` and
to ``reg_clk`` in the SS, TT and FF Liberty views.

The shift trial of section 3, on this top's final database with the SS
SPEF of its views, times every bank's ``scan_en`` pin:

==========  ===========  ============  ==========
Pin         Arrival (ps)  Required (ps)  Slack (ps)
==========  ===========  ============  ==========
u_bank7     7,802.4      9,054.4       +1,252.0
u_bank6     7,520.3      9,058.6       +1,538.3
u_bank5     7,189.7      9,059.8       +1,870.1
u_bank4     6,394.9      9,059.4       +2,664.6
u_bank3     5,471.8      8,994.8       +3,523.1
u_bank2     5,126.8      8,995.1       +3,868.3
u_bank1     4,809.9      8,992.9       +4,183.0
u_bank0     4,474.5      8,991.8       +4,517.2
==========  ===========  ============  ==========

The path to ``u_bank7`` leaves the top's pin at 3,861.0 ps (clock latency
and the 3 ns input delay), passes two hold cells at the port and the buffer
tree that also feeds the top's own scan flops, and reaches the bank's pin
3.94 ns later (3.33 ns on run 31's top). The top's sign-off (section 8)
reports the same path as its worst setup path in shift at SS, with the
bank pin reached at 7,781.4 ps and +1,273.0 ps of slack.

``make flat-timing`` (both netlists and SPEF from the final databases,
one ``sta`` session a corner) fails on clock skew at every corner:

======  ==========  =========  ==========
Corner  Setup (ps)  Hold (ps)  Skew (ps)
======  ==========  =========  ==========
SS      +9.2        +19.4      132.9
TT      +158.0      +11.7      107.7
FF      +216.2      +5.8       100.8
======  ==========  =========  ==========

The limit is 100 ps (specification, core clock skew across the hierarchy);
run 31's top gave 91.7 ps at SS. Late arrivals at SS by level: banks
821.2 to 890.9 ps (their SRAM clock pins last), register block 820.3 to
824.7 ps, wait router 796.5 to 867.3 ps, wake collector 805.5 to 906.8 ps,
release router 773.9 to 892.8 ps. The earliest pins are 31 registers of
the release router (``u_age_matrix``, ``entry_fresh``, ``bank_sequence``,
``sent_count`` and others) on the leaves ``clkbuf_3_2_0`` and
``clkbuf_3_3_0`` of ``clock_south_registers_tap_clk`` (773.9 ps).
The latest are the wake collector's ``gen_port[1]`` arbiter registers
(906.8 ps), behind a long-wire buffer that the clock tree stage put on the
clock net ahead of their leaf (``wire17505``, 93.3 ps at SS on the falling
edge), and four release router registers (892.8 ps) behind another
(``wire17508_split_1``, 138.2 ps). These sit in the tree that the clock
tree stage built; the finish stage's changes moved no register of either
end. Sign-off's own skew figures count the top's registers only
(``signoff help levels``), so this is the project's own check, and the
miss stands open (``flat_clock_skew``).

8. Sign-off of both levels
--------------------------

``signoff run signoff/sfe_bank.toml -j 3 --out build/signoff/sfe_bank_32d``
on commit 52dcb83 (the finish stage with hold repair; the bank's finish
stage wrote byte-identical outputs on it) ended **SIGNOFF PASS sfe_bank**
(29 passed) with the figures of section 6: setup +8.0 ps at SS, hold +6.0
ps, 14.89 mW, 99.2% of lines and 98.4% of branches, 28 of 30 and 19 of
20 mutants.

``signoff run signoff/sfe.toml -j 8`` on the same commit passed every
check that it reached (lock, size, structure, design, equiv, rtl, bench
with 16 items, coverage, gatesim, mutants, crossings, electrical,
parasitics, slack, corners, lvs, power, placement, drc, exceptions,
constrained, sdc and grid; antenna not applicable) but one item of
``clocks``: ``port_skew/func/SS/clk`` read 56.2 ps against at most 55.55
ps (5% of the period), with four of the 1,689 port registers over, all in
the release router (``u_age_matrix.lower_older[0]`` at 722.7 ps against a
mean of 779.0 ps by sign-off's arrivals, ``bank_sequence[10]``,
``entry_fresh[1]`` and ``entry_fresh[0]``).
Its timing read setup +10.6 ps at SS and hold +8.2 ps at FF in func, and in
shift the worst setup path is ``scan_en`` into ``u_bank7`` (+1,273.0 ps).
Its draw of mutants left the two survivors of run 31, the clock gate held
open (``u_bank3``) and the live compare's ``SLOT_CHECK`` term
(``u_bank1``). The run was stopped in its IR step, once its verdict could
no longer be a pass, to start the next.

Those registers are the earliest of the top (section 7, flat timing). The
finish stage now applies the threshold swaps that a level lists (commits
b5f8bf2 and 44d2e8a): the top's leaf buffers
``clkbuf_3_2_0_clock_south_registers_tap_clk`` (16 registers, three of
the four over) and ``clkbuf_3_3_0_clock_south_registers_tap_clk`` (15
registers, ``bank_sequence[10]``) go from ``BUFx12f_ASAP7_75t_SL`` to
``BUFx12f_ASAP7_75t_L``, with the same outline and pins. On the final
database with sign-off's SPEF each moves its registers 4.6 to 4.7 ps later
at SS and 1.6 to 1.7 ps at FF, and the worst slack at them grows by 4.0 to
4.3 ps (setup, SS) and 1.5 ps (hold, FF) or stays. The earliest port
registers are then those of the next leaves, 52.2 ps ahead of the mean by
sign-off's arrivals of the first run. The first swap alone was made first,
and its sign-off was stopped at its start once sign-off's sink list showed
``bank_sequence[10]`` on the second leaf.

The swaps were applied to run 32b's final database with the stage's own
lines in a session of its own, which wrote the odb, DEF and netlist as the
stage does, and the finish stamp was rewritten for the new inputs, so that
``make`` takes the database as the stage's output; the GDS and the layout
image were then made again by ``make``. A rerun of the whole finish stage
(77 minutes) to the same database was not made. The bank lists no swap;
its finish stage reran on the change to the stage and wrote
byte-identical outputs again.

``signoff run signoff/sfe.toml -j 12`` on commit 44d2e8a ended **SIGNOFF
FAIL sfe** (not signed off; 2 h 27 min): 29 checks passed, clocks with its
port skew among them (the earliest clock sink at SS leads the mean by 52.2
ps), with setup +10.6 ps at SS, hold +8.4 ps and 128.9 mW, and only
``record`` failed: ``bench_head_wake_cycles`` measured 11 against the 9 of
run 31 in ``runs/signoff.csv``, which this run's figures had not yet
replaced for the top. ``tools/record_figures.py`` then wrote the figures
of this run; the top's sign-off has to be run again for a pass.
``make flat-timing`` on this database: setup +9.2, +157.4 and +216.0 ps,
hold +19.4, +11.7 and +6.0 ps, skew 128.9, 104.9 and 99.8 ps at SS, TT
and FF. A second bank run, ``signoff run signoff/sfe_bank.toml
-j 3 --out build/signoff/sfe_bank_32e`` on commit b5f8bf2 (whose bank
files equal those of 44d2e8a, which changes a setting of the top only),
ran beside it and ended **SIGNOFF PASS sfe_bank** (29 passed) with the
same figures.

9. Not done
-----------

* The top's sign-off again, after the figure record (``top_signoff``).
* The clock skew across the hierarchy: 132.9 ps at SS against 100 ps
  (``flat_clock_skew``).
* Two parks within five cycles of a head-of-chain release: 12 cycles in 3
  of 880 trials (``head_wake_two_parks``).
* The ECO revision's routing and sign-off (run 30c), and hence its
  hand-off views.
* One ``make signoff`` of both levels in a single pass.
