# Minorca-SFE

Minorca-SFE is the semaphore and fence wait engine of a GPU command front end.
It parks wait commands from the chip's 1,024 hardware queues and wakes each
queue when a write to the semaphore aperture makes its predicate true. Four
wait channels and two wake channels face the queue parsers on the north edge,
and two release channels face the L2 atomic unit on the south edge. The design
is eight hardened bank partitions (`sfe_bank`, three SRAM macros each) under a
top level (`sfe`) with the routers, the wake collector and an AXI4-Lite
register block, in ASAP7 at 900 MHz.

![Routed top level, run 14: eight banks in one row, the wait router and collector in the north band, the release router in the south band, the register block in the west column](runs/14_top_final.png)

## Status

The design has had its second full physical pass (run 14, flow of commit
653f6f8 on the RTL of commit 5e46355, recorded in
`runs/14_top_clock_balance.rst`). It is **not signed off**. Both levels are
routed and have a GDS. The sign-off command ran on the bank in one full
run (SIGNOFF OPEN: only its slack fails, and that is pending) and on the
top in three groups (SIGNOFF FAIL: beyond the pending items, only the
goals check, which reads the bench's figures in a group that ran no
bench, and pending rows that the run found stale). RTL freeze is
declared on the RTL of commit 5e46355 (plan section 8): at 52% utilization
each bank's core is 111.24 x 84.24 um inside a die of 113.40 x 86.40 um.
SRAM figures rest on their typical view, so timing and power across an
SRAM pin are estimates.

Closed on the bank (run 14): 26 of the command's checks pass, among them
equivalence, RTL match, gate-level simulation, structure, crossings,
routing (no marker), the deck's DRC, LVS, clocks (port skew 25.8 ps, clock
slew 37.3 ps), power (14.71 mW) and IR drop (0.40% against 1%). Closed at
the top (run 14): the testbench, coverage and mutants (in CI), gate-level
simulation, equivalence, RTL match, structure, crossings, placement, the
supply grid, routing (no marker after the router's seventh pass), the
deck's DRC, LVS, power (125.06 mW), corners, parasitics, the SDC against
the limits, constrained paths and exceptions; the scan shift simulation
through every chain of both final netlists; the own checks of SLVT share,
utilization, channel widths and the four-state simulation, each also seen
to fail on its broken input; the protocol models and their four fault
variants (run 13); and CI.

Open (`signoff/pending` gives the sign-off items with their figures):
- the bank's slack: setup -7.0 ps and hold -2.2 ps, one endpoint each, from
  the release bucket inputs; the eco stage now routes clean but its full
  reroute moved that setup path by -3 ps in the flow's timing, so it is off;
- the top's slack: setup -242.3 ps at SS, worst from `rst_n`, whose half
  period of input delay leaves half a period to reach every port register
  across the die through `port_enable`, then the wait ports, where hold
  delay cells add up to 384 ps; hold -14.2 ps at FF in the register block;
- the top's clocks (port skew 69.4 ps against 55.6 ps on 3 of 1,685 port
  registers, clock slew 143.9 ps at TT on 14 pins of the wake collector),
  its slew limits (317 pins over 320 ps at SS), its IR drop (8.92% on
  VSS, 3.18% on VDD, against 2%), and the bank abstract that its placement and routing read, which
  was written from the bank's global routing;
- flat timing across the hierarchy (setup -317.3 ps at SS on the park bus
  into bank 2, where the top's own timing against the bank's model reads
  +66.5 ps; hold -20.5 ps at FF) and its clock skew (170.4 ps at SS
  against 100 ps);
- the full-bank hang (design review R13), the walk step's 150 ps reserve
  for the late change, the band paths to the end banks against their
  0.35 T share and the top's slew misses of run 7b;
- the top's own logic, 17,989 cells after synthesis against the planned
  12,000.

The top's goals check reported ERROR in its main group, which ran no
bench, since the goals read the bench's figures; no run of the top has
had every check in one group. Two mutants of the bank survive its own draw
(a bucket-table tail update in a cycle that plan rule 8 excludes, and a
reset term of one flop that the next reset cycle clears); both are argued
unreachable, not proved.

## Targets and measured results

The figures come from run 14 (`runs/14_top_clock_balance.rst`), on the
flow of commit 653f6f8 and the RTL of commit 5e46355, unless the Source
column names another run. Flat timing, the own checks and the scan shift
simulation ran on the top before its router's last three passes (run
record, section 8); the top's sign-off figures are those of its final,
clean-routed database (section 10).

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Setup at SS, 1.111 ns, 5% OCV, 30 ps uncertainty | no negative slack at sign-off | bank -7.0 ps (one endpoint); top -242.3 ps (456 endpoints); flat -317.3 ps | run 14 | open |
| Hold at SS and FF, 8 ps uncertainty | no negative slack | bank -2.2 ps at FF (one endpoint); top -14.2 ps at FF (63 endpoints); flat -20.5 ps at FF | run 14 | open |
| Port budgets: wait 450, release 550, wake 500, register port 780 ps | as locked | in the SDC; the `sdc` check passes at both levels | run 14 | met |
| Port register skew | 5% of the period (55.6 ps) | bank 25.8 ps; top 69.4 ps at SS, 3 of 1,685 registers over | run 14 | top open |
| Core clock skew across the hierarchy | 100 ps | flat 170.4 ps at SS, 141.3 ps at FF; top alone 135.7 ps at 904.8 ps latency | run 14 | open |
| SLVT share of cells | at most 28% | bank 5.90%, top 4.57% | run 14 | met |
| Utilization per partition | 52% at RTL freeze | bank sized at 52.0%, 59.1% routed with the SRAMs; top 6.9% (the check's own measure) | run 14 | sized at freeze |
| Channels between partitions | at most 12 um | widest 11.976 um (banks 3 and 4) | run 14 | met |
| Static IR drop per rail, SRAMs at 2 mW | 3% (top 2%, bank 1%) | bank 0.40%; top 8.92% on VSS, 3.18% on VDD | run 14 | top open |
| Releases accepted per cycle, sustained | 2 | 2.000 | test=workload, bank sign-off run 14 | met |
| Release to wake, head of chain | at most 11 cycles | 9 (test=latency); same-bank pair 7 idle, 11 worst (test=review) | testbench | met |
| Cells per bank and at the top | about 24,000 and 12,000 | 26,038 and 17,989 after synthesis; 206,191 at all levels | run 14 | bank +8%, top +50% |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | bank 98.7% and 97.9%, 29 and 19; top in CI, passing | run 14 | met |
| Sign-off of both revisions at every level | SIGNOFF PASS | bank: SIGNOFF OPEN (slack); top: SIGNOFF FAIL (goals, which read bench figures that its group did not make, and stale pending rows of routing, LVS and DRC, since removed; slack, clocks, electrical, macros, IR drop and levels pending) | run 14 | open |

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
