# Minorca-SFE

Minorca-SFE is the semaphore and fence wait engine of a GPU command front end.
It parks wait commands from the chip's 1,024 hardware queues and wakes each
queue when a write to the semaphore aperture makes its predicate true. Four
wait channels and two wake channels face the queue parsers on the north edge,
and two release channels face the L2 atomic unit on the south edge. The design
is eight hardened bank partitions (`sfe_bank`, three SRAM macros each) under a
top level (`sfe`) with the routers, the wake collector and an AXI4-Lite
register block, in ASAP7 at 900 MHz.

![Routed top level, run 24: eight banks in one row, the wait router and collector in the north band, the release router in the south band, the register block in the west column](runs/24_top_final.png)

## Status

The bank is **signed off**; the top is **not**. The last full physical
pass is run 23 (`runs/23_eco.rst`): `make final` on commit a86e553, 8
threads, from an empty build folder on a new machine. Its flow is run
22's (`runs/22_useful_skew.rst`) with the top's eco stage on: on the
routed wires, extracted in a session of its own, it splits clock leaves
over 58 ps of slew at SS, resizes for setup, places hold cells, and
routes the changed nets again. The bank repeated run 22 to the figure;
the top did not (its placement differs by 2 um2 of area), and the cause
was not found.

- Bank: `signoff run signoff/sfe_bank.toml` ended **SIGNOFF PASS
  sfe_bank**, 27 checks passed (setup +6.1 ps at SS, hold +4.6 ps, power
  14.73 mW), as in run 22.
- Top: `signoff run signoff/sfe.toml` ended SIGNOFF FAIL sfe with 27
  checks passed, among them DRC, LVS, routing, levels, electrical, power
  (125.36 mW) and IR drop (1.43% on VDD, 1.56% on VSS against 2%). Hold
  passes at every corner (+7.6 ps; run 22: -16.9 ps). Open: slack (setup
  -18.7 ps at SS on 43 wait port paths into the wait router's
  `park_slots` flops) and clocks (clock slew 102.72 ps at TT against 60
  ps on one release router flop that the tree builder hung on a branch
  net).

Run 24 (`runs/24_eco_reference.rst`) repeats the top's eco stage on run
23's routed database with commit 6c682d6, which mends both causes: the
stage reads the constraints after the routed wires' parasitics, so that
the port budgets count from the register that sign-off chooses (in run 23
it had counted the wait ports from a register 56 ps earlier at SS, and
read +9.9 ps where sign-off read -18.7 ps), and it moves a register on a
clock branch net over the slew limit to the nearest leaf buffer. Its
sign-off ended SIGNOFF FAIL sfe with 28 checks passed, clocks among them
(clock slew 42.18 ps at TT), and hold met (+8.5 ps); only slack fails, on
setup: -1.4 ps at SS on one endpoint.

RTL freeze is declared on the RTL of commit 5e46355 (plan section 8): at
52% utilization each bank's core is 111.24 x 84.24 um inside a die of
113.40 x 86.40 um. The port gating change followed freeze, with its reason
in plan section 8. SRAM figures rest on their typical view, so timing and
power across an SRAM pin are estimates.

Own checks on run 24's final databases: SLVT share (6.86% and 4.31%),
utilization (55.5% and 7.1%), channel widths (11.976 um), the four-state
simulation and the scan shift simulation through every chain (36 at the
top) pass; flat timing fails (see below). Each own check was seen to fail
on its broken input in run 23. CI (`bash .ci/run`): 8 passed, 0 failed on
commit a86e553 in a clean clone with the sign-off command at 4 jobs;
commit 6c682d6 changed only the eco stage, which CI does not run, and CI
was not run on it.

Open (`signoff/pending` gives the items with their figures):
- the top's setup: -1.4 ps at SS on one endpoint (run 24), the wait
  router's `entry_fresh[7]` to the register block's `wait_count[25]`; the
  eco stage sized it to its 10 ps margin, and its reroute of every net
  took the rest. One more eco round, from the eco stage's own database,
  was not run;
- flat timing across the hierarchy (setup -24.7 ps at SS in run 24; the
  port budgets count there from the mean of both levels' registers; hold
  passes at every corner) and its clock skew
  (103.9 ps at SS, 102.4 ps at TT, 103.8 ps at FF, against 100 ps; run
  24). The
  routed bank alone spreads 113.9 ps at SS, from its earliest register to
  the waiter SRAM's clock pin, since each SRAM clock pin hangs one buffer
  after a register leaf;
- the eco stage's detailed router works through every net again from the
  saved guides (2,161 s at the top in run 24), and with SS and FF loaded
  together it picks the port budgets' reference register at both corners
  at once, where sign-off picks one per corner;
- the route and finish stages read their constraints before the
  parasitics, so their reports' port figures are not sign-off's (run
  24's finish report: -14.9 ps of hold at FF on `wait2_valid`);
- the full-bank hang (design review R13), the walk step's 150 ps reserve
  for the late change, and the band paths to the end banks against their
  0.35 T share (run 7b);
- the top's own logic, 17,943 cells after synthesis against the planned
  12,000.

Two mutants of the bank survive its own draw (a bucket-table tail update
in a cycle that plan rule 8 excludes, and a reset term of one flop that
the next reset cycle clears); both are argued unreachable, not proved.

## Targets and measured results

The figures come from run 24 (`runs/24_eco_reference.rst`): the bank of
run 23 (`runs/23_eco.rst`, `make final` on commit a86e553) and the top of
run 23 after run 24's eco stage (commit 6c682d6), with their sign-off runs,
unless the Source column names another run. Flat timing, the own checks
and the scan shift simulation ran on run 24's final databases of both
levels.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Setup at SS, 1.111 ns, 5% OCV, 30 ps uncertainty | no negative slack at sign-off | bank +6.1 ps; top -1.4 ps (1 endpoint); flat -24.7 ps | run 24 | bank met; top and flat open |
| Hold at SS and FF, 8 ps uncertainty | no negative slack | bank +4.6 ps; top +8.5 ps; flat +1.8 ps at FF | run 24 | met |
| Port budgets: wait 450, release 550, wake 500, register port 780 ps | as locked | in the SDC; the `sdc` check passes at both levels | run 24 | met |
| Port register skew | 5% of the period (55.6 ps) | passes at both levels at every corner (top 47.1 ps at SS) | run 24 | met |
| Core clock skew across the hierarchy | 100 ps | flat 103.9 ps at SS, 102.4 ps at TT, 103.8 ps at FF; the bank alone 113.9 ps at SS in its routed clock report | run 24 | open |
| SLVT share of cells | at most 28% | bank 6.86%, top 4.31% | run 24 | met |
| Utilization per partition | 52% at RTL freeze | bank sized at 52.0%, 55.5% by the check after placement with the SRAMs; top 7.1% (the check's own measure) | run 14 (sizing); run 24 | sized at freeze |
| Channels between partitions | at most 12 um | widest 11.976 um (banks 3 and 4) | run 24 | met |
| Static IR drop per rail, SRAMs at 2 mW | 3% (top 2%, bank 1%) | bank 0.40% (run 23); top 1.43% on VDD, 1.56% on VSS | run 24 | met |
| Releases accepted per cycle, sustained | 2 | 2 | test=workload, sign-off run 24 | met |
| Release to wake, head of chain | at most 11 cycles | 9 (test=latency); same-bank pair 7 idle, 11 worst (test=review) | testbench | met |
| Cells per bank and at the top | about 24,000 and 12,000 | 26,038 and 17,943 after synthesis; 28,665 and 30,965 after the eco stage (the SLVT check's count) | run 24 | bank +8%, top +50% |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | coverage and mutants pass at both levels in the sign-off runs of runs 23 and 24 | run 24 | met |
| Sign-off of both revisions at every level | SIGNOFF PASS | bank SIGNOFF PASS (run 23); top SIGNOFF FAIL on slack alone (setup -1.4 ps at SS on one endpoint) | run 24 | bank met; top open |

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
SIGNOFF PASS counts as signed off. `make model` needs Debian's `rumur`.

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
| `signoff run signoff/sfe.toml --only lock,design,bench` | the testbench on the RTL |
