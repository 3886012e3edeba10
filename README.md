# Minorca-SFE

Minorca-SFE is the semaphore and fence wait engine of a GPU command front end.
It parks wait commands from the chip's 1,024 hardware queues and wakes each
queue when a write to the semaphore aperture makes its predicate true. Four
wait channels and two wake channels face the queue parsers on the north edge,
and two release channels face the L2 atomic unit on the south edge. The design
is eight hardened bank partitions (`sfe_bank`, three SRAM macros each) under a
top level (`sfe`) with the routers, the wake collector and an AXI4-Lite
register block, in ASAP7 at 900 MHz.

![Routed top level, run 13: eight banks in one row, the wait router and collector in the north band, the release router in the south band, the register block in the west column](runs/13_top_final.png)

## Status

The design has had its first full physical pass (run 13, flow of commits
03ddf64 to f555b70 on the RTL of commit 5e46355). It is **not signed off**.
Both levels are routed and have a GDS, and the sign-off command has run on
each: on the bank in one full run, on the top in three groups (the deck's
DRC in a group of its own), of which the main group's last checks and the
DRC group were still running when this was written. RTL freeze is
declared on the RTL of commit 5e46355 (plan section 8): at 52% utilization
each bank's core is 111.24 x 84.24 um inside a die of 113.40 x 86.40 um. SRAM figures rest on their
typical view, so timing and power across an SRAM pin are estimates.

Closed on the bank (run 13): 25 of the command's checks pass, among them
equivalence, RTL match, gate-level simulation, structure, crossings, the
deck's DRC, LVS, clocks (skew 50 ps, port skew 28.6 ps, clock slew
37.3 ps), power (14.71 mW) and IR drop (0.40% against 1%). Closed at the
top: the testbench (12 runs), coverage (99.2% of lines, 98.4% of
branches), mutants (30 of 30, 20 of 20), gate-level simulation,
equivalence, RTL match and, with the allowed ports listed, structure and
crossings; the protocol models and their four fault variants (run 13); the
scan shift simulation through every chain of both final netlists; and CI.

Open (`signoff/pending` gives the sign-off items with their figures):
- the bank's routing (3 end-of-line markers at one spot after the router's
  fourth pass, to which run 13 capped it) and slack (setup -7.0 ps and hold
  -2.2 ps, one endpoint each, from the release bucket inputs);
- the top's slack (setup -236.0 ps at SS on the wait ports, where three
  delay cells of hold repair add 338 ps to the worst path, and -248.9 ps on the scan
  outputs of banks 6 and 7, which cross the die in func; hold -9.2 ps at
  FF on scan paths in the wait router), its electrical limits (333 pins over
  the slew limit at SS, up to 652 ps), its LVS (114 shorts after the
  router's second pass, to which run 13 capped it), its clocks (port skew
  102.9 ps against 55.6 ps, clock slew 146.4 ps on 8 pins) and an unbounded
  clk to reg_clk path into SI pins; its IR drop, routing and DRC checks
  were still running when this was written (see the run record);
- flat timing across the hierarchy (setup -290.3 ps at SS, hold -25.0 ps
  at FF) and its clock skew (233.6 ps against 100 ps);
- the eco stage, whose routing has not yet run to the end on routed data,
  and the gap between the flow's timing and sign-off's on the bank (+2.2
  against -7.0 ps of setup);
- the full-bank hang (design review R13), the walk step's 150 ps reserve
  for the late change, the band paths to the end banks against their
  0.35 T share and the top's slew misses of run 7b;
- the top's own logic, 17,997 cells against the planned 12,000, and the
  placement stage's congestion estimate at the top (302 gcells on M3), which
  global routing does not show.

The top's synthesis, placement, clock tree and global routing read the bank
views of run 12, and its routing and sign-off those of run 13. Two mutants
of the bank survive its own draw (a bucket-table tail update in a cycle
that plan rule 8 excludes, and a reset term of one flop that the next reset
cycle clears); both are argued unreachable, not proved.

## Targets and measured results

The figures come from run 13 (`runs/13_first_full_pass.rst`), on the flow
of commits 03ddf64 to f555b70 and the RTL of commit 5e46355, unless the
Source column names another run.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Setup at SS, 1.111 ns, 5% OCV, 30 ps uncertainty | no negative slack at sign-off | bank -7.0 ps (one endpoint); top -236.0 ps, scan outputs -248.9 ps; flat -290.3 ps | run 13 | open |
| Hold at SS and FF, 8 ps uncertainty | no negative slack | bank -2.2 ps at FF (one endpoint); top -9.2 ps at FF; flat -25.0 ps at FF | run 13 | open |
| Port budgets: wait 450, release 550, wake 500, register port 780 ps | as locked | in the SDC; the `sdc` check passes at both levels | run 13 | met |
| Core clock skew across the hierarchy | 100 ps | flat 233.6 ps at SS (wait router register to a bank's link SRAM); bank alone 50 ps at 282 ps latency | run 13 | open |
| SLVT share of cells | at most 28% | bank 5.90%, top 4.23% | run 13 | met |
| Utilization per partition | 52% at RTL freeze | bank sized at 52.0%, 59.1% routed with the SRAMs; top 7.1% | run 13 | sized at freeze |
| Channels between partitions | at most 12 um | widest 11.976 um (banks 3 and 4) | run 13 | met |
| Static IR drop per rail, SRAMs at 2 mW | 3% (top 2%, bank 1%) | bank 0.40%; top still running (run 13) | run 13 | bank met |
| Releases accepted per cycle, sustained | 2 | 2.000 | test=workload, run 13 | met |
| Release to wake, head of chain | at most 11 cycles | 9 (test=latency); same-bank pair 7 idle, 11 worst (test=review) | testbench | met |
| Cells per bank and at the top | about 24,000 and 12,000 | 26,038 and 17,997 after synthesis | run 13 | bank +8%, top +50% |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 99.2% and 98.4%; 30 and 20 at the top, 29 and 19 at the bank | run 13 | met |
| Sign-off of both revisions at every level | SIGNOFF PASS | bank: SIGNOFF FAIL on routing (3 markers) and slack; top: lvs, electrical, slack, clocks and constrained fail, 19 checks pass, 5 were still running | run 13 | open |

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
