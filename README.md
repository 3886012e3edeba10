# Minorca-SFE

Minorca-SFE is the semaphore and fence wait engine of a GPU command front end.
It parks wait commands from the chip's 1,024 hardware queues and wakes each
queue when a write to the semaphore aperture makes its predicate true. Four
wait channels and two wake channels face the queue parsers on the north edge,
and two release channels face the L2 atomic unit on the south edge. The design
is eight hardened bank partitions (`sfe_bank`, three SRAM macros each) under a
top level (`sfe`) with the routers, the wake collector and an AXI4-Lite
register block, in ASAP7 at 900 MHz.

![Placed top level, run 7b: eight banks in one row, the wait router and collector in the north band, the release router in the south band, the register block in the west column](runs/07_top_placement.png)

## Status

The design is at its trial netlist: full-size RTL of both levels, a
self-checking testbench that passes on it, two Murphi models of the ordering
rules, and both levels synthesized and placed at 1.111 ns. It is **not signed
off**. No level has a clock tree, routing or GDS yet, and no full `signoff run`
has been made, so every timing figure below is a placement estimate with ideal
clocks, and the SRAM and bank models that it rests on make it an estimate too.

Closed at this stage: the RTL and its testbench (eleven runs pass with their
committed output signatures), the protocol models (`make model`), placed setup
slack within 5% of the period at both levels, and CI (`bash .ci/run`).

Open, each with its figure in `signoff/pending`: the one-cycle lookup of a
release to an empty bucket (design review R19, the bench's review run fails),
the full-bank hang (R13), the walk step's 150 ps reserve for the late change,
the band paths to the end banks against their 0.35 T share, six slew misses
at the top, scan chain stitching, and everything from the clock tree to
sign-off. Sign-off draws no mutant while the review run fails, and the last
draw, at commit 7fe17cc, caught 22 of 30 against the 26 required. Rerun by
hand against that draw's survivors, the review run's sweeps catch 13 of 14,
which counts only once the review run passes.

## Targets and measured results

The figures come from commit 678f7c8: placement runs 7a (bank) and 7b
(top) in `runs/07_final_rtl.rst`, and the testbench through
`signoff run signoff/sfe.toml --only design,bench`.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Setup at SS, 1.111 ns, 5% OCV, 30 ps uncertainty | no negative slack at sign-off; within 55 ps at placement | bank -0.1 ps, top -21.0 ps | runs 7a, 7b | placement goal met |
| Hold at SS and FF, 8 ps uncertainty | no negative slack | bank +1.0 ps, top +1.2 ps at FF | runs 7a, 7b | ideal clocks only |
| Port budgets: wait 450, release 550, wake 500, register port 780 ps | as locked | in the SDC; `signoff --early` passes `sdc` | CI step early_top | constraints only |
| Core clock skew across the hierarchy | 100 ps | not measured | | open |
| SLVT share of cells | at most 28% | bank 1.2%, top 0.2% | runs 7a, 7b | met at placement |
| Utilization per partition at RTL freeze | 52% | bank sized at 52% (core 110.81 x 84.24 um), 54% placed | run 7a | met |
| Channels between partitions | at most 12 um | 7.99 um, 11.99 um between banks 3 and 4 | run 7b | met |
| Static IR drop per rail, SRAMs at 2 mW | 3% (top 2%, bank 1%) | not measured | | open |
| Releases accepted per cycle, sustained | 2 | 2.000 | test=workload | met |
| Release to wake, head of chain | at most 11 cycles | 9 (test=latency), 11 worst seen in test=review | testbench | met by the runs, R19 open |
| Cells per bank and at the top | about 24,000 and 12,000 | 25,869 and 17,989 after synthesis | runs 7a, 7b | bank +8%, top +50% |
| Sign-off of both revisions at every level | SIGNOFF PASS | not run | | open |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | behavioural models of the SRAM macros |
| `model/` | transaction-level reference model used by the testbench |
| `models/` | Murphi models of the ordering rules (`make model`) |
| `tb/`, `tests/cases/` | self-checking testbench and its committed signatures |
| `constraints/` | SDC of both levels, both modes |
| `flow/` | Tcl flow: synthesis, floorplan, power grid, placement |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `doc/` | specification, interface, design review record |
| `runs/` | run table and run records |
| `tools/` | project scripts used by the flow and CI |

## Tools

The flow needs the installed `yosys` (with `read_slang`), `openroad`, `sta`,
`verilator`, `iverilog`, `klayout` and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`. Sign-off is the
machine's `signoff` command. `make model` needs Debian's `rumur`.

## Commands

| Command | Does |
|---|---|
| `bash .ci/run` | the test command: CI's checks, ending in a pass and fail count |
| `make sfe_bank-place`, `make sfe-place` | synthesis, floorplan and placement of one level |
| `make model` | both Murphi models (outside CI) |
| `signoff run signoff/sfe.toml --only lock,design,bench` | the testbench on the RTL |
