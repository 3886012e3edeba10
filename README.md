# Minorca-SFE

Minorca-SFE is the semaphore and fence wait engine of a GPU command front end.
It parks wait commands from the chip's 1,024 hardware queues and wakes each
queue when a write to the semaphore aperture makes its predicate true. Four
wait channels and two wake channels face the queue parsers on the north edge,
and two release channels face the L2 atomic unit on the south edge. The design
is eight hardened bank partitions (`sfe_bank`, three SRAM macros each) under a
top level (`sfe`) with the routers, the wake collector and an AXI4-Lite
register block, in ASAP7 at 900 MHz.

![Routed top level, run 25: eight banks in one row, the wait router and collector in the north band, the release router in the south band, the register block in the west column](runs/25_top_final.png)

## Status

Each level of the base revision has a **SIGNOFF PASS** from the
`signoff` command: the bank in runs 23 and 26 and the top in run 25c. The
design as a whole is **not signed off**: the project's own flat timing
across the hierarchy fails (see below), the passes come from separate
runs rather than one `make signoff`, run 26 did not rebuild the top to
GDS on this machine, and the ECO revision (the wrapped compare of the
late change) is not routed.

- Bank: run 23 (`runs/23_eco.rst`), `make final` on commit a86e553, 8
  threads, from an empty build folder. `signoff run
  signoff/sfe_bank.toml` ended **SIGNOFF PASS sfe_bank** (setup +6.1 ps
  at SS, hold +4.6 ps, power 14.73 mW), as in run 22. Run 26
  (`runs/26_rebuild.rst`, commit 86f1ee0, a new machine) repeated it to
  the figure and passed again.
- Top: run 25 (`runs/25_threshold_swaps.rst`), `make sfe-final` on commit
  77dd2f8 from run 23's routed top. The eco stage repeats run 24's
  repair and routing, and a second session then repairs setup on the
  rerouted top's own extraction by threshold swaps alone (8 cells from
  LVT to SLVT), so no wire changes. `signoff run signoff/sfe.toml`
  ended **SIGNOFF PASS sfe** with 29 checks passed (run 25c): setup +10.9
  ps at SS (run 24: -1.4 ps), hold +8.5 ps, clock slew 42.18 ps at TT,
  port skew 47.1 ps at SS, power 125.37 mW, IR drop 1.43% on VDD and
  1.56% on VSS against 2%.

Run 25a, on commit 247d47c, took up the wires of the swapped cells' 16
nets and failed LVS. Commit 77dd2f8 applies the swaps to a copy of the
database that has no router attached.

Run 26's top followed run 22's figures rather than run 23's, and its eco
stage stopped twice in detailed routing with DRT-1231 on the scan input of
`u_register_block.stall_count[10]_reg`, a pin whose net the stage had not
touched, also after taking up every net within 3 um of the changed cells.
Its top has no GDS, so run 25's top stays the one signed off.

The ECO revision (`runs/27_eco_revision.rst`, plan section 10) has its RTL
and bench change as patches in `eco/`, passes the bench on the changed RTL
(the base RTL fails the new rollover cases), and has a patch made by
`tools/eco_patch.py`: 6,194 new cells. Every routed net that the patch
reuses was proved equal to its reference net by SAT, with the scan enable
held at 0, and the pins that still differed after the load moves got
copied cones; the patched netlist as a whole was not proved again, and
sign-off's equivalence check has not run on it.
On run 26's final bank the ECO stage placed it, removed 533 base cells
that nothing read any more, and repaired setup from -603 to -8.8 ps and
hold to -7.4 ps with placement parasitics, with 112 base cells moved. Its
detailed routing stopped with DRT-1231 in the first try, and the second
try was stopped unfinished at landing, so neither ECO level has a
sign-off run on record.

RTL freeze is declared on the RTL of commit 5e46355 (plan section 8): at
52% utilization each bank's core is 111.24 x 84.24 um inside a die of
113.40 x 86.40 um. The port gating change followed freeze, with its reason
in plan section 8. SRAM figures rest on their typical view, so timing and
power across an SRAM pin are estimates.

Own checks on run 25's final databases: SLVT share (6.86% and 4.34%),
utilization (55.5% and 7.1%), channel widths (11.976 um), the four-state
simulation and the scan shift simulation through every chain (36 at the
top) pass, and flat timing fails. Each own check failed on its broken
input in the self-tests of run 25. CI (`bash .ci/run`): 8 passed, 0
failed on commit 6aca5f7 in a clean clone with an empty HOME and the
sign-off command at 4 jobs (933 s); the later commits change records and
the eco stages, which CI does not run.

Open (`signoff/pending` gives the items with their figures):
- flat timing across the hierarchy (setup -24.7 ps at SS, from the wait
  router's `park_data[509]` flop to bank 7's park queue; the port budgets
  count there from the mean of both levels' registers; hold passes at
  every corner) and its clock skew (103.9 ps at SS, 102.4 ps at TT, 103.8
  ps at FF, against 100 ps; runs 24 and 25). The routed bank alone spreads
  113.9 ps at SS, from its earliest register to the waiter SRAM's clock
  pin, since each SRAM clock pin hangs one buffer after a register leaf;
- the eco stage's detailed router works through every net again from the
  saved guides (2,454 s at the top in run 25), and with SS and FF loaded
  together it picks the port budgets' reference register at both corners
  at once, where sign-off picks one per corner;
- the route and finish stages read their constraints before the
  parasitics, so their reports' port figures are not sign-off's (run
  25's finish report: -29.6 ps of hold at FF on `wait0_valid`);
- the full-bank hang (design review R13), the walk step's 150 ps reserve
  for the late change, and the band paths to the end banks against their
  0.35 T share (run 7b);
- the top's own logic, 17,943 cells after synthesis against the planned
  12,000;
- the top did not repeat run 22 on another machine in run 23 (its
  placement differs by 2 um2 of area), and the cause was not found, so a
  rebuild of the top from its synthesis may not give run 25's top;
- the ECO revision is not routed, and neither of its levels is signed off
  (`runs/27_eco_revision.rst`); its patch adds 6,194 cells where synthesis
  of the change adds 2,119;
- the eco stages stop on DRT-1231 at a pin that they did not touch (run
  26's top, run 27's bank), so run 26's top has no GDS.

Two mutants of the bank survive its own draw (a bucket-table tail update
in a cycle that plan rule 8 excludes, and a reset term of one flop that
the next reset cycle clears); both are argued unreachable, not proved.

## Targets and measured results

The figures come from run 25 (`runs/25_threshold_swaps.rst`): the bank of
run 23 (`runs/23_eco.rst`, `make final` on commit a86e553) and the top of
run 23 after run 25b's eco stage (commit 77dd2f8), with their sign-off
runs, unless the Source column names another run. Flat timing, the own
checks and the scan shift simulation ran on run 25's final databases of
both levels.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Setup at SS, 1.111 ns, 5% OCV, 30 ps uncertainty | no negative slack at sign-off | bank +6.1 ps (run 23); top +10.9 ps; flat -24.7 ps | run 25 | bank and top met; flat open |
| Hold at SS and FF, 8 ps uncertainty | no negative slack | bank +4.6 ps (run 23); top +8.5 ps; flat +1.8 ps at FF | run 25 | met |
| Port budgets: wait 450, release 550, wake 500, register port 780 ps | as locked | in the SDC; the `sdc` check passes at both levels | run 25 | met |
| Port register skew | 5% of the period (55.6 ps) | passes at both levels at every corner (`clocks` check) | run 25 | met |
| Core clock skew across the hierarchy | 100 ps | flat 103.9 ps at SS, 102.4 ps at TT, 103.8 ps at FF; the bank alone 113.9 ps at SS in its routed clock report | run 25 | open |
| SLVT share of cells | at most 28% | bank 6.86%, top 4.34% | run 25 | met |
| Utilization per partition | 52% at RTL freeze | bank sized at 52.0%, 55.5% by the check after placement with the SRAMs; top 7.1% (the check's own measure) | run 14 (sizing); run 25 | sized at freeze |
| Channels between partitions | at most 12 um | widest 11.976 um (banks 3 and 4) | run 25 | met |
| Static IR drop per rail, SRAMs at 2 mW | 3% (top 2%, bank 1%) | bank 0.40% (run 23); top 1.43% on VDD, 1.56% on VSS | run 25 | met |
| Releases accepted per cycle, sustained | 2 | 2 | test=workload, sign-off run 25 | met |
| Release to wake, head of chain | at most 11 cycles | 9 (test=latency); same-bank pair 7 idle, 11 worst (test=review) | testbench | met |
| Cells per bank and at the top | about 24,000 and 12,000 | 26,038 and 17,943 after synthesis; 28,665 and 30,965 after the eco stage (the SLVT check's count) | run 25 | bank +8%, top +50% |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | coverage and mutants pass at both levels in the sign-off runs of runs 23 and 25 | run 25 | met |
| Sign-off of both revisions at every level | SIGNOFF PASS | base revision: bank SIGNOFF PASS (runs 23 and 26), top SIGNOFF PASS (run 25c); ECO revision placed and repaired, not routed | runs 25 to 27 | base met; ECO revision open |
| ECO moves at most 2% of the bank's instances | 573 of 28,668 | 112 base cells moved, 448 resized, 533 removed, 6,194 added (stage log, before routing) | run 27 | open until routed and signed off |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | behavioural models of the SRAM macros |
| `model/` | transaction-level reference model used by the testbench |
| `models/` | Murphi models of the ordering rules (`make model`) |
| `tb/`, `tests/cases/` | self-checking testbench and its committed signatures |
| `constraints/` | SDC of both levels, both modes |
| `flow/` | Tcl flow: synthesis, floorplan, power grid, placement, clock tree, routing, GDS, views |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `doc/` | specification, interface, design review record |
| `runs/` | run table and run records |
| `tools/` | project scripts used by the flow, CI and the own checks |

## Tools

The flow needs the installed `yosys` (with `read_slang`), `openroad`, `sta`,
`verilator`, `iverilog`, `klayout` and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`, whose `util/def2stream.py`
streams the GDS. Sign-off is the machine's `signoff` command, and only its
SIGNOFF PASS counts as signed off. `make model` needs Debian's `rumur`, and
the ECO patch (`tools/eco_patch.py`) needs NumPy and `python-sat` in
`$PYTHON_EXE`.

## Commands

| Command | Does |
|---|---|
| `bash .ci/run` | the test command: CI's checks, ending in a pass and fail count |
| `make sfe_bank-place`, `make sfe-place` | synthesis, floorplan and placement of one level |
| `make sfe_bank-final`, `make sfe-final` | clock tree, routing, fill and GDS of one level |
| `make views` | the bank's LEF and SS, TT and FF Liberty from its routed database |
| `make signoff` | every level to GDS, `signoff run` on each, then the own checks (outside CI) |
| `make own-checks` | flat timing, four-state simulation, SLVT share, utilization, channel widths |
| `make scan-shift` | shift simulation through every scan chain of both levels |
| `make model` | both Murphi models (outside CI) |
| `make eco-src`, `make eco-synth` | the ECO revision's patched sources in `build/eco/src`, and its reference netlists |
| `make eco-bank`, `make eco-views`, `make eco-top` | the ECO revision's bank from the base final bank, its views, and the top's GDS with it |
| `signoff run signoff/sfe_bank_eco.toml`, `signoff run signoff/sfe_eco.toml` | sign-off of the ECO revision's bank and top |
| `signoff run signoff/sfe.toml --only lock,design,bench` | the testbench on the RTL |
