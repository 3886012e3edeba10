# Minorca-SFE

Minorca-SFE is the semaphore and fence wait engine of a GPU command front end.
It parks wait commands from the chip's 1,024 hardware queues and wakes each
queue when a write to the semaphore aperture makes its predicate true. Four
wait channels and two wake channels face the queue parsers on the north edge,
and two release channels face the L2 atomic unit on the south edge. The design
is eight hardened bank partitions (`sfe_bank`, three SRAM macros each) under a
top level (`sfe`) with the routers, the wake collector and an AXI4-Lite
register block, in ASAP7 at 900 MHz.

![Routed top level, run 18: eight banks in one row, the wait router and collector in the north band, the release router in the south band, the register block in the west column](runs/18_top_final.png)

## Status

The design is **not signed off**. Its last full physical pass is run 18
(`make sfe-final` on commit f9dbc44, recorded in
`runs/18_top_signoff.rst`): the top routed with no marker, its GDS, and
the sign-off command run on it; the bank is run 14's (its database did not
change since, byte for byte) and its sign-off was run again on commit
a57344e (SIGNOFF OPEN, slack only); the top's second sign-off run was
cut off when its machine was shut down, so run 19 rebuilds both levels
from the same commits and signs the top off again. Run 18 is the first signed-off top with the port outputs gated by
`rst_n` registered once for each band (same port behaviour cycle for
cycle), the supply grid with M7 straps at 5.4 um and 2 um M8 and M9,
repair margins, a 12 ps hold margin, repair on the stock routes followed
by resistance-aware global routing, and the bank reset and port gating
flops clocked from the nearest bank clock net.

Run 19 (`runs/19_rebuild.rst`) rebuilt both levels from the same flow and
RTL on a new machine, after run 18's build folder was lost: the bank
repeated run 14 (sign-off SIGNOFF OPEN, slack only, -7.0 and -2.2 ps), but
the top did not repeat run 18 and routed to -106.0 ps of setup (50
endpoints, -1.71 ns), -7.4 ps of hold and 91 slew pins, its worst path a
wait port input with three hold buffers. The top's figures below stay run
18's; run 19's top sign-off ended SIGNOFF FAIL: slack (-133.2 ps, 133
endpoints), clocks (port skew 66.3 ps) and electrical (91 slew pins) open,
and power and IR drop not judged, since the bank's report was not yet
written when they ran; its DRC did not end in the session.

RTL freeze is declared on the RTL of commit 5e46355 (plan section 8): at
52% utilization each bank's core is 111.24 x 84.24 um inside a die of
113.40 x 86.40 um. The port gating change followed freeze, with its reason
in plan section 8. SRAM figures rest on their typical view, so timing and
power across an SRAM pin are estimates.

Closed on the bank (run 14's database, sign-off run again in run 18): every
check of the command but slack, among them equivalence, RTL match,
gate-level simulation, structure, crossings, routing (no marker), the
deck's DRC, LVS, clocks (port skew 25.8 ps, clock slew 37.3 ps), power
(14.71 mW) and IR drop (0.40% against 1%). Closed at the top in run 18:
gate-level simulation, equivalence, RTL match, structure, crossings,
placement, macros, the supply grid, routing (no marker), the deck's DRC
(with the new M7, M8 and M9 straps), LVS, power (125.15 mW), IR drop
(1.46% on VDD and 1.54% on VSS against 2%, from the bumps of
power.sources), corners, parasitics, the SDC against the limits,
constrained paths, exceptions, the testbench, coverage and mutants; the
scan shift simulation through every chain of both final netlists (36
chains at the top); the own checks of SLVT share (5.90% and 3.70%),
utilization, channel widths (11.976 um) and the four-state simulation,
each also seen to fail on its broken input (run 18); and the protocol
models with their four fault variants (run 13). CI (`bash .ci/run`):
8 passed, 0 failed on commit a57344e, in a clean clone with
the sign-off command at 4 jobs.

Open (`signoff/pending` gives the sign-off items with their figures):
- the top's slack: setup -70.3 ps at SS on 9 of 9,511 endpoints (-0.26 ns
  in all; run 14: -242.3 ps, 456 endpoints, -22.4 ns) and hold -4.4 ps at
  FF on one scan input (run 14: -14.2 ps, 63 endpoints). The setup misses
  end at the wait router's `park_data` flops, on nets that global routing
  takes out of the crowded north band, where the park bus leaves the wait
  router (y = 118 to 120 um, x = 476 to 502 um), over a bank and through
  the channels; repair buffered them along the detour. A trial without
  long-wire repair at global routing read worse (-70.3 ps at global
  routing against -35.4 ps), so the cause to remove is the band's
  horizontal track shortage there;
- the top's slew: 85 pins over 320 ps at SS (run 14: 317), the worst 1.2 ns
  on one such detour, and 5 at TT and FF;
- the top's clocks: port skew 67.0 ps at SS against 55.6 ps (19 of 1,686
  port registers, the wake collector's earliest) and 56.3 ps at TT, clock
  slew 69.2 ps at TT on 3 wake collector pins against 60 ps;
- the bank's slack: setup -7.0 ps and hold -2.2 ps, one endpoint each, from
  the release bucket inputs; the eco stage routes clean but its full
  reroute moved that setup path by -3 ps in the flow's timing, so it is off;
- flat timing across the hierarchy (run 18: setup -222.7 ps at SS on the
  park bus into bank 2, hold -22.6 ps at FF) and its clock skew (177.1 ps
  at SS against 100 ps). The bank alone spans 108.6 ps at SS, since its
  SRAM clock pins hang one buffer after a register leaf and the link
  SRAM's read clock two; a trial on the bank's clock tree stage took its
  spread from 146.0 to 120.1 ps, at a cost to the link read address's
  narrow setup and hold window, and no full bank run has used it;
- the full-bank hang (design review R13), the walk step's 150 ps reserve
  for the late change, and the band paths to the end banks against their
  0.35 T share (run 7b);
- the top's own logic, 17,943 cells after synthesis against the planned
  12,000.

Two mutants of the bank survive its own draw (a bucket-table tail update
in a cycle that plan rule 8 excludes, and a reset term of one flop that
the next reset cycle clears); both are argued unreachable, not proved.

## Targets and measured results

The top's figures come from run 18 (`runs/18_top_signoff.rst`), made by
`make sfe-final` on commit f9dbc44, and the bank's from run 14
(`runs/14_top_clock_balance.rst`, flow of commit 653f6f8, RTL of commit
5e46355), whose database run 18 reused unchanged, unless the Source column
names another run. Flat timing, the own checks and the scan shift
simulation ran on run 18's final databases of both levels.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Setup at SS, 1.111 ns, 5% OCV, 30 ps uncertainty | no negative slack at sign-off | bank -7.0 ps (one endpoint); top -70.3 ps (9 of 9,511 endpoints); flat -222.7 ps | bank run 14; top and flat run 18 | open |
| Hold at SS and FF, 8 ps uncertainty | no negative slack | bank -2.2 ps at FF (one endpoint); top -4.4 ps at FF (one endpoint); flat -22.6 ps at FF | bank run 14; top and flat run 18 | open |
| Port budgets: wait 450, release 550, wake 500, register port 780 ps | as locked | in the SDC; the `sdc` check passes at both levels | run 18 | met |
| Port register skew | 5% of the period (55.6 ps) | bank 25.8 ps; top 67.0 ps at SS (19 of 1,686 registers over), 56.3 ps at TT | bank run 14; top run 18 | top open |
| Core clock skew across the hierarchy | 100 ps | flat 177.1 ps at SS, 156.2 ps at TT, 146.2 ps at FF; the bank alone 108.6 ps at SS in its views | run 18 | open |
| SLVT share of cells | at most 28% | bank 5.90%, top 3.70% | run 18 | met |
| Utilization per partition | 52% at RTL freeze | bank sized at 52.0%, 55.4% by the check after placement with the SRAMs; top 7.1% (the check's own measure) | run 14 (sizing); run 18 | sized at freeze |
| Channels between partitions | at most 12 um | widest 11.976 um (banks 3 and 4) | run 18 | met |
| Static IR drop per rail, SRAMs at 2 mW | 3% (top 2%, bank 1%) | bank 0.40%; top 1.46% on VDD, 1.54% on VSS | bank run 14; top run 18 | met |
| Releases accepted per cycle, sustained | 2 | 2.000 | test=workload, sign-off run 18 | met |
| Release to wake, head of chain | at most 11 cycles | 9 (test=latency); same-bank pair 7 idle, 11 worst (test=review) | testbench | met |
| Cells per bank and at the top | about 24,000 and 12,000 | 26,038 and 17,943 after synthesis; 206,191 at all levels in run 14 | runs 14 and 18 | bank +8%, top +50% |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | coverage and mutants pass at both levels in run 18's sign-off (the figures went with the machine; run 13: 99.2% of lines, 98.4% of branches, 30 of 30 and 20 of 20) | run 18 | met |
| Sign-off of both revisions at every level | SIGNOFF PASS | bank SIGNOFF OPEN (slack), commit a57344e; top SIGNOFF FAIL in run 18's first run (two stale pending rows, and levels from the bank's older report), second run cut off | run 18 | open |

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
