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

The design is in its first full physical pass. It is **not signed off**.
The bank has a routed database, a GDS and views from a run whose detailed
router was capped at its first pass (run 12), so its layout is dirty, and
every sign-off check except bench, coverage and mutants has run on it (in
four groups, see the run record). The top has no routed database yet.
SRAM figures rest on their typical view, so timing and power are estimates.

Closed: the RTL of both levels and its testbench (twelve runs pass with
their committed output signatures, including the review run of design
review R19 since the one-cycle lookup of a release to an empty bucket is
built), coverage (99% of lines and 98% of branches) and the mutant check
(30 of 30 and 20 of 20 at the top), the protocol models (`make model`),
scan chains stitched by location with a shift simulation through every
chain, CI (`bash .ci/run`), and on the routed bank: equivalence, RTL match,
gate-level simulation, placement, grid, macros, power (14.84 mW) and IR drop
(0.58% against 1%).

Open, each with its figure in `signoff/pending` or the run records: the
bank's routing (6,171 router markers, 263 deck violations, 292 shorts in
LVS), its slack (setup -5.9 ps, hold -26.0 ps at FF, shift-mode hold
-62.6 ps) and clocks (the wake head 69 ps after the mean arrival), three
unread bits of `park_data`, the top's clock tree (hold repair does not end)
and everything after it, the bank's internal clock spread of 142 ps against
the 100 ps of skew across the hierarchy, the full-bank hang (design review
R13), the walk step's 150 ps reserve for the late change, the band paths to
the end banks against their 0.35 T share, six slew misses at the top, flat
timing, and `runs/signoff.csv` for the record check. The top's own logic is
17,997 cells against the planned 12,000. Two mutants of the bank survive its
own draw (a bucket-table tail update in a cycle that plan rule 8 excludes,
and a reset term of one flop that the next reset cycle clears); both are
argued unreachable, not proved. RTL freeze is not declared.

## Targets and measured results

The figures come from the commits and runs that the Source column names:
run 12 (bank, flow of commit 7ab0482 on the RTL of commit 5e46355) in
`runs/12_bank_first_signoff.rst`, run 10a (top, commit 5e46355) in
`runs/10_top_clock.rst`, and the testbench through `signoff run
signoff/sfe.toml --only design,bench,coverage,mutants` on commit dc7b817.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Setup at SS, 1.111 ns, 5% OCV, 30 ps uncertainty | no negative slack at sign-off | bank -5.9 ps routed (sign-off); top -12.1 ps at placement (ideal clocks) | runs 12, 10a | open |
| Hold at SS and FF, 8 ps uncertainty | no negative slack | bank -26.0 ps at FF in func, -62.6 ps in shift (sign-off); top not repaired | runs 12, 10a | open |
| Port budgets: wait 450, release 550, wake 500, register port 780 ps | as locked | in the SDC; `signoff --early` passes `sdc` | CI step early_top | constraints only |
| Core clock skew across the hierarchy | 100 ps | bank alone 91 ps at 285 ps latency; bank pins within 7 ps under the top's trunk | runs 12, 10c | open |
| SLVT share of cells | at most 28% | bank 6.4% | run 9b | met so far |
| Utilization per partition | 52% at RTL freeze | bank sized at 52% (core 111.24 x 84.24 um), 54% placed, 60% after the tree | run 9a | sized |
| Channels between partitions | at most 12 um | 7.99 um, 11.99 um between banks 3 and 4 | run 10a | met |
| Static IR drop per rail, SRAMs at 2 mW | 3% (top 2%, bank 1%) | bank 0.58% at 14.84 mW; top not run | run 12 | bank met |
| Releases accepted per cycle, sustained | 2 | 2.000 | test=workload | met |
| Release to wake, head of chain | at most 11 cycles | 9 (test=latency); same-bank pair 7 idle, 11 worst (test=review) | testbench | met |
| Cells per bank and at the top | about 24,000 and 12,000 | 26,041 and 17,997 after synthesis | runs 9a, 10a | bank +9%, top +50% |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 99% and 98%; 30 and 20 at the top, 29 and 19 at the bank | testbench | met |
| Sign-off of both revisions at every level | SIGNOFF PASS | bank: 18 checks pass, routing, drc, lvs, slack, clocks, structure and record fail; top not run | run 12 | open |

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
