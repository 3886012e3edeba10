Run 19: rebuild of both levels from commit 36dfc49
=================================================

What was run
------------

The build folder of run 18 was lost with its machine, so both levels were
built again by ``make sfe_bank-final views`` and ``make sfe-final`` on a
new machine, 8 threads, from the flow and RTL of run 18 (commit f9dbc44;
commits since then changed records and pending rows only). The bank's
sign-off ran in full (4 jobs); the top's ran as two groups, every check
but the deck's DRC and levels with ``--record`` (7 jobs), and the DRC alone
(4 jobs). The top's DRC group had not ended when this record was written.

Bank
----

Stage times: placement 170 s, clock tree 129 s, global routing 248 s,
detailed routing 2,305 s, finish 50 s, GDS 8 s. Sign-off: SIGNOFF OPEN
sfe_bank, 27 checks passed, open: slack, with setup -7.0 ps at SS and
hold -2.2 ps at FF, one endpoint each, power 14.714 mW, 22,026 timed
endpoints: the figures of runs 14 and 18.

Top
---

==================  =========  =========  ==========  ==========  =====  ==========
Stage (time)        WNS (ps)   TNS (ns)   Hold (ps)   Slew pins   DRC    Area (um2)
==================  =========  =========  ==========  ==========  =====  ==========
placement (213 s)   +17.3      0          -2.6        0                  81,623
clock tree (201 s)  +0.6       0          +10.2       24                 82,190
global (1,756 s)    -108.6     -1.63      +2.4        1                  82,347
routed (3,038 s)    -106.0     -1.71      -7.4        91          0      82,347
==================  =========  =========  ==========  ==========  =====  ==========

The same flow and inputs gave other figures than run 18 (placement +15.8
ps, clock tree -1.0 ps, routed -70.3 ps with 9 failing endpoints), so the
flow does not repeat across machines at a fixed thread count; run 19's
figures replace run 18's only where this record says so.

The flow's final report lists 50 failing setup endpoints at SS, most of
them the wait router's ``park_slots`` and ``park_data`` flops and the wait
skids' ``ready_held`` flops. The worst path starts at the port
``wait3_data[1]`` and carries three hold buffers (HB4xp67, 148.5, 80.3 and
87.0 ps at SS): hold repair at global routing found 856 endpoints and
ended with RSZ-0064, and its buffers on these short input paths took the
setup window that the port budget of 450 ps leaves. The ports' reference
register (``at_mean_arrival``) is a release router register at 835.5 ps
of clock arrival, while the north registers of the worst path's capture
arrive at 785.4 ps.

Sign-off of the top
-------------------

The main group (7 jobs, ``--record``) ended SIGNOFF FAIL sfe: 22 checks
passed (lock, size, structure, design, equivalence, RTL match, bench,
coverage, gatesim, mutants, parasitics, corners, grid, placement, macros,
LVS, crossings, exceptions, constrained, SDC, routing, goals); open:
slack, clocks, electrical; failed: power and ir, both with the error that
the bank's report (``build/signoff/sfe_bank/report.json``) did not exist.
The bank's sign-off ran beside the top's and had not yet written it, so
power and IR drop were not judged in this run; the order of the runs was
wrong, not the design, and both stay without a run 19 result.

* slack: setup -133.2 ps at SS, ``wait3_data[1]`` to
  ``u_wait_router.park_slots[6]_reg/D``, 133 of 9,511 endpoints, -3.769 ns
  in all; hold +1.5 ps (passes).
* electrical: 91 slew pins at SS, 3 at TT and FF, worst
  ``u_register_block._2851_/B`` 512 ps at SS.
* clocks: port skew 66.3 ps at SS (17 of 1,686 port registers, the wake
  collector's ``wake_data[3]_reg`` earliest) and 56.7 ps at TT.

The DRC group and the levels check had not ended when the session closed.

Stock global routing detours
----------------------------

A probe (``global_route`` alone on run 19's clock tree database, 3
threads, the stage's layer adjustments, SS only) read -654.4 ps before
repair, with 795,047 um of wire, and listed 39 nets whose guides are
longer than twice their half perimeter plus 60 um (10,525 um of excess
in all). All of the worst lie in the north band at y = 116.8 to 117.6 um
between x = 425 and 567 um, where the park bus leaves the wait router
over banks 3 and 4: ``net11911`` spans 98.6 um and takes 549.4 um of
guides, ``net12446`` 230.2 um and 571.7 um. This is the cause named in
run record 18, section 8; no flow run has yet changed it.
