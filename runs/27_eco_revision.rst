Run 27: the wrapped compare revision of the bank
================================================

1. Change
---------

The late change makes the 32-bit greater and less predicates compare by
the wrapped difference (interface section 4.1.1). ``eco/01_wrapped_compare.patch``
changes the shared compare module: where the top bits of a 32-bit word and
its compare value agree, the unsigned order stands, and where they differ,
a 31-bit compare of the low bits decides the other way round. The form keeps
the base revision's unsigned result as a signal of its own, so that the
patch can reuse the routed net that carries it. ``eco/02_wrapped_compare_bench.patch``
changes the reference model and adds eleven rollover cases to the ordering
run, each for both halves of the word, checked both at the park and in the
walk.

On the changed RTL (``signoff run signoff/sfe_bank_eco.toml --only
design,bench``) every run ends BENCH PASS, and the eleven runs other than
ordering give the base revision's signatures. With the bench patch alone on
the base RTL the ordering run fails with 121 errors (80 wake or park checks,
40 model errors and its signature) in cases 0, 1, 2, 4 and 5, the ones whose
outcome the change alters. Coverage of the changed RTL is 98.67% of lines
and 97.86% of branches, as for the base.

2. Patch
--------

The flat synthesis of the changed RTL gave 28,160 cells against 26,041, and
ABC mapped nearly every cone anew: a structural match of its nets against
the base netlist left 2,972 of 11,647 register, clock gate and macro pins
changed and would have copied 20,050 cells. ``tools/eco_patch.py`` therefore
matches nets by function. Random simulation (4,096 patterns) proposes routed
nets, the outputs of routed gates that read the already matched inputs come
first, and a SAT proof (CaDiCaL through python-sat) decides, in both
polarities. The reference netlists keep each compare instance's
``greater`` and ``satisfied`` as nets, and ABC maps the compare cones on
their own first, so that the logic behind them reads those nets.

=================================================  ===========
Step                                               Result
=================================================  ===========
New reference nets equal to routed nets            18,756 of 28,628
Compare instances whose base ``greater`` the
routed netlist has                                 25 of 25, at 26 nets
Routed nets behind them with a base function
of the reference                                   78 of 893
Pins still different after those moves             9
New cells                                          6,194 (SAT: 55,781 proofs, none undecided)
=================================================  ===========

The first tries, with the points at ``satisfied`` alone and without the
separate compare mapping, left 307 to 338 pins different and copied 7,940 to
8,341 cells, since the routed netlist reads the compare results through
merged gates rather than through one net.

3. Layout
---------

``make eco-bank`` runs ``flow/stages/eco_revision.tcl`` on run 26's final
bank (commit 8913150, then 95e6cb8), 8 threads. The stage created the 6,194
cells, moved the loads of 104 routed nets (269 pins) to the new logic and
rewired 9 register pins. Nine new cells were read by nothing and were
removed, and so were 533 base cells whose outputs nothing read any more
(``reports/eco_removed.txt``). Each new cell started at the mean of its
drivers and loads and was legalized into free sites with every base cell
locked (largest move 9.2 um).

With placement parasitics on every net the copied logic missed setup by
603 ps. A first try, which started each new cell at the mean of every pin
on its nets, missed by 679 ps on the path below, from the release value
through the new compare logic to the clock gate enables that the walk
drives:

::

    release_value[7]_reg/QN (SDFHx1_ASAP7_75t_L)   467.0
    ... 14 copied gates (x1 drive, as mapped in the reference netlist)
    eco__42441_/Y (OR5x1_ASAP7_75t_L)  fanout 22  1556.0
    eco_inv812/Y (INVx1_ASAP7_75t_L)              1748.8
    _45886_/ENA (ICGx1_ASAP7_75t_L)               1948.5   slack -679.3

A first trial that sized only the new cells reached -262 ps. The stage
then repairs setup by sizing, threshold swaps and buffers on every cell,
hold after it, and setup again by sizing, and locks every base cell that
kept its master during legalization:

======================================  ==================================
Step                                    Result (placement parasitics)
======================================  ==================================
After the patch                         setup -603.3 ps, hold -15.0 ps
Setup repair                            1,131 cells resized, 59 buffers,
                                        61 pin swaps, setup -8.8 ps
Hold repair                             5 cells resized, hold -9.2 ps
Base cells moved, resized               112 and 448 (2% of the base
                                        revision's 28,668 cells is 573)
======================================  ==================================

The setup miss left is at the bank's own clock gate enable
(``u_clock_gate.u_cell/ENA``), whose path did not change. Detailed routing
of the first try worked through every net from the guides (39,507
violations after its first pass, 22.6 minutes) and stopped in its second
pass with DRT-1231 on a flop's scan enable pin
(``u_rrb.g_entry[0].u_compare.memory_value[0]_reg/SE``). The second try
takes up the nets on cells within 3 um of each changed cell as well (see
run 26). It ended with signal 11 after 1,451 s (its ``.time`` file), not in
detailed routing as this record first said: repeated in run 28, it crashed
in the incremental global router's update of the nets whose wires had been
taken up before ``global_route -end_incremental``. The ECO revision has no
routed database, GDS, views or sign-off run on record.

4. Open
-------

* The ECO revision of the bank is not routed, and neither level of it is
  signed off. The top of the ECO revision needs only its GDS streamed again
  with the changed bank (``make eco-top``) and ``signoff/sfe_eco.toml``.
* The patch adds 6,194 cells (22% of the bank) where synthesis of the
  change adds 2,119. Most of them copy compare logic whose routed
  counterpart is merged into other gates; a patch that reuses more of the
  routed compare, or a local remapping of the copied logic for delay, would
  shrink it and the repair after it.
* The rule that new flops join existing clock leaves and scan chains was
  not exercised, since the change adds no register.
* The patch tool proves each reused net and, after the load moves, each
  register, clock gate, macro and output pin; the 9 pins that still
  differed got copied cones, and the netlist with those cones was not
  proved again. Its proofs cover the routed netlist as the tool models it,
  not the database after the stage's repair, and hold the scan enable at 0. Sign-off's equivalence check is the proof
  that counts, and it has not run.
* The base reference netlist and the routed base bank differ
  combinationally at one pin, ``u_rrb.after_hit_held_reg/D``, although
  sign-off's equivalence check passes the base bank. The cause was not
  looked into; the patch rewires that pin from the new reference.
