# Minorca-SFE

Minorca-SFE is the semaphore and fence wait engine of a GPU command front end.
It parks wait commands from the chip's 1,024 hardware queues and wakes each
queue when a write to the semaphore aperture makes its predicate true. Four
wait channels and two wake channels face the queue parsers on the north edge,
and two release channels face the L2 atomic unit on the south edge. The design
is eight hardened bank partitions (`sfe_bank`, three SRAM macros each) under a
top level (`sfe`) with the routers, the wake collector and an AXI4-Lite
register block, in ASAP7 at 900 MHz.

![Routed top level, run 23: eight banks in one row, the wait router and collector in the north band, the release router in the south band, the register block in the west column](runs/23_top_final.png)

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

Commit 6c682d6 mends both causes in the eco stage: it reads the
constraints after the routed wires' parasitics, so that the port budgets
count from the register that sign-off chooses (the stage had counted the
wait ports from a register 56 ps earlier at SS, and read +9.9 ps where
sign-off read -18.7 ps), and it moves a register on a clock branch net
over the slew limit to the nearest leaf buffer. Run 24 repeats the eco
stage with it on run 23's routed top; its sign-off was running when this
was written, and its result is not in this README.

RTL freeze is declared on the RTL of commit 5e46355 (plan section 8): at
52% utilization each bank's core is 111.24 x 84.24 um inside a die of
113.40 x 86.40 um. The port gating change followed freeze, with its reason
in plan section 8. SRAM figures rest on their typical view, so timing and
power across an SRAM pin are estimates.

Own checks on run 23's final databases: SLVT share (6.86% and 4.02%),
utilization (55.5% and 7.1%), channel widths (11.976 um), the four-state
simulation and the scan shift simulation through every chain (36 at the
top) pass, and each was seen to fail on its broken input; flat timing
fails (see below). CI (`bash .ci/run`): 8 passed, 0 failed on commit
a86e553, the flow of run 23, in a clean clone with the sign-off command at
4 jobs.

Open (`signoff/pending` gives the items with their figures):
- the top's setup (-18.7 ps at SS) and clock slew (102.72 ps at TT), run
  23, for which run 24 was made;
- flat timing across the hierarchy (setup -37.5 ps at SS on the same wait
  port paths, whose budgets flat timing counts from the mean of both
  levels' registers; hold passes at every corner) and its clock skew
  (112.0 ps at SS, 102.4 ps at TT, 103.8 ps at FF, against 100 ps). The
  routed bank alone spreads 113.9 ps at SS, from its earliest register to
  the waiter SRAM's clock pin, since each SRAM clock pin hangs one buffer
  after a register leaf;
- the eco stage's detailed router works through every net again from the
  saved guides (2,199 s at the top in run 23), and with SS and FF loaded
  together it picks the port budgets' reference register at both corners
  at once, where sign-off picks one per corner;
- the full-bank hang (design review R13), the walk step's 150 ps reserve
  for the late change, and the band paths to the end banks against their
  0.35 T share (run 7b);
- the top's own logic, 17,943 cells after synthesis against the planned
  12,000.

Two mutants of the bank survive its own draw (a bucket-table tail update
in a cycle that plan rule 8 excludes, and a reset term of one flop that
the next reset cycle clears); both are argued unreachable, not proved.

## Targets and measured results

The figures come from run 23 (`runs/23_eco.rst`), made by `make final` on
commit a86e553, and its sign-off runs, unless the Source column names
another run. Flat timing, the own checks and the scan shift simulation ran
on run 23's final databases of both levels.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Setup at SS, 1.111 ns, 5% OCV, 30 ps uncertainty | no negative slack at sign-off | bank +6.1 ps; top -18.7 ps (43 wait port endpoints); flat -37.5 ps | run 23 | bank met; top and flat open |
| Hold at SS and FF, 8 ps uncertainty | no negative slack | bank +4.6 ps; top +7.6 ps; flat +2.3 ps at FF | run 23 | met |
| Port budgets: wait 450, release 550, wake 500, register port 780 ps | as locked | in the SDC; the `sdc` check passes at both levels | run 23 | met |
| Port register skew | 5% of the period (55.6 ps) | passes at both levels at every corner (top 47.5 ps at SS) | run 23 | met |
| Core clock skew across the hierarchy | 100 ps | flat 112.0 ps at SS, 102.4 ps at TT, 103.8 ps at FF; the bank alone 113.9 ps at SS in its routed clock report | run 23 | open |
| SLVT share of cells | at most 28% | bank 6.86%, top 4.02% | run 23 | met |
| Utilization per partition | 52% at RTL freeze | bank sized at 52.0%, 55.5% by the check after placement with the SRAMs; top 7.1% (the check's own measure) | run 14 (sizing); run 23 | sized at freeze |
| Channels between partitions | at most 12 um | widest 11.976 um (banks 3 and 4) | run 23 | met |
| Static IR drop per rail, SRAMs at 2 mW | 3% (top 2%, bank 1%) | bank 0.40%; top 1.43% on VDD, 1.56% on VSS | run 23 | met |
| Releases accepted per cycle, sustained | 2 | 2 | test=workload, sign-off run 23 | met |
| Release to wake, head of chain | at most 11 cycles | 9 (test=latency); same-bank pair 7 idle, 11 worst (test=review) | testbench | met |
| Cells per bank and at the top | about 24,000 and 12,000 | 26,038 and 17,943 after synthesis; 28,665 and 30,966 after the eco stage (the SLVT check's count) | run 23 | bank +8%, top +50% |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | coverage and mutants pass at both levels in run 23's sign-off | run 23 | met |
| Sign-off of both revisions at every level | SIGNOFF PASS | bank SIGNOFF PASS; top SIGNOFF FAIL (slack: setup -18.7 ps at SS; clocks: 102.72 ps of clock slew on one pin) | run 23 | bank met; top open |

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
