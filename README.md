# Minorca-SFE

Minorca-SFE is the semaphore and fence wait engine of a GPU command front end.
It parks wait commands from the chip's 1,024 hardware queues and wakes each
queue when a write to the semaphore aperture makes its predicate true. Four
wait channels and two wake channels face the queue parsers on the north edge,
and two release channels face the L2 atomic unit on the south edge. The design
is eight hardened bank partitions (`sfe_bank`, three SRAM macros each) under a
top level (`sfe`) with the routers, the wake collector and an AXI4-Lite
register block, in ASAP7 at 900 MHz.

![Routed top level, run 20: eight banks in one row, the wait router and collector in the north band, the release router in the south band, the register block in the west column](runs/20_top_final.png)

## Status

The design is **not signed off**. Its last full physical pass is run 20
(`runs/20_north_band.rst`): `make sfe_bank-final views` and `make
sfe-final` on commit 31f47d7, from an empty build folder, with a north
band sized for 560 crossing wires (30.8 um, die 993.4 x 148.5 um), clock
taps balanced against the mean arrival after the tree, and hold cells put
at the port registers' own pins before the stock hold repair. The top
routed with no marker and its GDS was written. Its sign-off ended SIGNOFF
FAIL sfe with 25 checks passed, DRC, LVS and routing among them: slack
(-47.9 ps at SS on 31 endpoints, -0.66 ns; hold -8.1 ps at FF on 5),
clocks (clock slew 120.8 ps at TT on one leaf; port skew now passes) and
electrical (83 slew pins at SS) are open, and levels failed because the
bank's GDS had been written again after the bank's own sign-off, so that
power and IR drop in that run left out the banks. The bank's sign-off was
run again on its current GDS (SIGNOFF OPEN, slack only, -7.0 and -2.2 ps),
and power, IR drop and levels of the top after it.
That run (`--only power,ir,levels`) passed power (125.05 mW, the banks
at 14.71 mW each) and IR drop (1.43% on VDD and 1.56% on VSS against 2%,
from the bumps of power.sources, which `make bumps` wrote again for the
new outline), and levels reads OPEN, since the bank's run is OPEN.
Run 19 (`runs/19_rebuild.rst`) rebuilt run 18's commits on another
machine; its top routed to -106.0 ps and did not repeat run 18's -70.3 ps.

RTL freeze is declared on the RTL of commit 5e46355 (plan section 8): at
52% utilization each bank's core is 111.24 x 84.24 um inside a die of
113.40 x 86.40 um. The port gating change followed freeze, with its reason
in plan section 8. SRAM figures rest on their typical view, so timing and
power across an SRAM pin are estimates.

Closed on the bank (run 20, rebuilt from the flow and RTL of run 14 with
the same figures): every check of the command but slack, among them
equivalence, RTL match, gate-level simulation, structure, crossings,
routing (no marker), the deck's DRC, LVS, clocks, power (14.71 mW) and IR
drop. Closed at the top in run 20: gate-level simulation, equivalence, RTL
match, structure, crossings, placement, macros, the supply grid, routing
(no marker), the deck's DRC, LVS, corners, parasitics, the SDC against
the limits, constrained paths, exceptions, the testbench, coverage,
mutants and port skew; the scan shift simulation through every chain of
both final netlists (36 chains at the top); the own checks of SLVT share
(5.90% and 3.22%), utilization, channel widths (11.976 um) and the
four-state simulation, each also seen to fail on its broken input, as
was the scan shift simulation on a cut chain (run 20); the protocol models with their four fault variants ran
in run 13. CI (`bash .ci/run`): 8 passed, 0 failed on commit 0a7aa93, the
flow of run 20, in a clean clone with the sign-off command at 4 jobs.
CI passed again, 8 of 8, on commit 2c6817b (records and pending rows)
and on commit d4a5bdf (the GDS rule by content).

Open (`signoff/pending` gives the sign-off items with their figures):
- the top's slack: setup -47.9 ps at SS on 31 of 9,511 endpoints (-0.66 ns
  in all; run 19: -133.2 ps at sign-off), at the wait router's
  `entry_fresh`, `entry_valid` and `park_slots` flops and the wake
  collector's port 0 buffer. The worst path comes from the core reset flop
  in the west column (734 ps of buffered wire) and then two HB4 hold cells
  at the register's data pin, which the input port path needs but the
  reset path pays for. Hold is -8.1 ps at FF on 5 endpoints;
- the top's slew: 83 pins over 320 ps at SS and 1 at TT and FF, the worst
  716 ps at the end of one 331 um net in the north band, most others at the
  release router, which placement packed into a strip a few microns high
  along the banks' south edges;
- the top's clocks: clock slew 120.8 ps at TT against 60 ps on the 18 pins
  of one leaf of the north register tap, which spans 200 um;
- the bank's slack: setup -7.0 ps and hold -2.2 ps, one endpoint each, from
  the release bucket inputs; the eco stage routes clean but its full
  reroute moved that setup path by -3 ps in the flow's timing, so it is off;
- flat timing across the hierarchy (run 20: setup -47.9 ps at SS, the top's
  own path, hold -12.3 ps at FF on scan inputs into the banks) and its
  clock skew (129.3 ps at SS, 122.7 ps at TT, 120.7 ps at FF, against
  100 ps; run 18: 177.1 ps at SS). The bank alone spans 108.6 ps at SS, since its
  SRAM clock pins hang one buffer after a register leaf and the link
  SRAM's read clock two; a trial on the bank's clock tree stage took its
  spread from 146.0 to 120.1 ps, at a cost to the link read address's
  narrow setup and hold window, and no full bank run has used it;
- the GDS rule: in run 20 `make sfe-final` wrote the bank's GDS again by
  date after the bank's sign-off, from a database of unchanged content,
  and the top's levels check then found no bank run for it until the
  bank's sign-off ran again. The rule now follows a stamp of content, like
  the stages, but no build has used it yet;
- the full-bank hang (design review R13), the walk step's 150 ps reserve
  for the late change, and the band paths to the end banks against their
  0.35 T share (run 7b);
- the top's own logic, 17,943 cells after synthesis against the planned
  12,000.

Two mutants of the bank survive its own draw (a bucket-table tail update
in a cycle that plan rule 8 excludes, and a reset term of one flop that
the next reset cycle clears); both are argued unreachable, not proved.

## Targets and measured results

The figures come from run 20 (`runs/20_north_band.rst`), made by `make
sfe_bank-final views` and `make sfe-final` on commit 31f47d7, and its
sign-off runs, unless the Source column names another run. The bank's
database in run 20 was rebuilt from the flow and RTL of run 14 (RTL of
commit 5e46355) and repeats its figures. Flat timing, the own checks and
the scan shift simulation ran on run 20's final databases of both levels.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Setup at SS, 1.111 ns, 5% OCV, 30 ps uncertainty | no negative slack at sign-off | bank -7.0 ps (one endpoint); top -47.9 ps (31 of 9,511 endpoints); flat -47.9 ps | run 20 | open |
| Hold at SS and FF, 8 ps uncertainty | no negative slack | bank -2.2 ps at FF (one endpoint); top -8.1 ps at FF (5 endpoints); flat -12.3 ps at FF | run 20 | open |
| Port budgets: wait 450, release 550, wake 500, register port 780 ps | as locked | in the SDC; the `sdc` check passes at both levels | run 20 | met |
| Port register skew | 5% of the period (55.6 ps) | passes at both levels at every corner | run 20 | met |
| Core clock skew across the hierarchy | 100 ps | flat 129.3 ps at SS, 122.7 ps at TT, 120.7 ps at FF; the bank alone 108.6 ps at SS in its views | run 20 | open |
| SLVT share of cells | at most 28% | bank 5.90%, top 3.22% | run 20 | met |
| Utilization per partition | 52% at RTL freeze | bank sized at 52.0%, 55.4% by the check after placement with the SRAMs; top 6.5% (the check's own measure) | run 14 (sizing); run 20 | sized at freeze |
| Channels between partitions | at most 12 um | widest 11.976 um (banks 3 and 4) | run 20 | met |
| Static IR drop per rail, SRAMs at 2 mW | 3% (top 2%, bank 1%) | bank 0.40%; top 1.43% on VDD, 1.56% on VSS | run 20 | met |
| Releases accepted per cycle, sustained | 2 | 2 | test=workload, sign-off run 20 | met |
| Release to wake, head of chain | at most 11 cycles | 9 (test=latency); same-bank pair 7 idle, 11 worst (test=review) | testbench | met |
| Cells per bank and at the top | about 24,000 and 12,000 | 26,038 and 17,943 after synthesis; 28,617 and 27,442 after routing (the SLVT check's count) | run 20 | bank +8%, top +50% |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | coverage and mutants pass at both levels in run 20's sign-off (run 13: 99.2% of lines, 98.4% of branches, 30 of 30 and 20 of 20) | run 20 | met |
| Sign-off of both revisions at every level | SIGNOFF PASS | bank SIGNOFF OPEN (slack); top SIGNOFF FAIL (slack, clocks, electrical open; levels failed on a rewritten bank GDS, see Status) | run 20 | open |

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
