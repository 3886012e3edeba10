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

The design is **not signed off**. Its last full physical pass is run 14
(flow of commit 653f6f8 on the RTL of commit 5e46355, recorded in
`runs/14_top_clock_balance.rst`): both levels routed, with a GDS, and the
sign-off command run on each. The bank has not changed since, and its
figures stand. The top has changed since run 14 (runs 15 to 17, recorded
in `runs/15_top_port_gating.rst`), and no routed database of the current
top has been signed off yet:

- the port ready and valid outputs are gated with `rst_n` registered by
  one flop for each band, placed halfway between the reset pin and the
  centre of the strip, in place of `rst_n` reaching every port flop within
  half a period (run 14: -242.3 ps at SS). Port behaviour is the same cycle
  for cycle: the testbench passes with the signatures committed at freeze,
  and coverage (99.2% of lines, 98.4% of branches) and mutants (30 of 30,
  20 of 20) pass;
- the top's supply grid: the banks' grid halo is half a row shorter in y,
  which connects the VSS rails next to the banks (the cause of run 14's
  8.92% on VSS), M7 straps stand at 5.4 um and M8 at 10.8 um, and M8 and
  M9 are 2 um wide. A rebuild of run 14's grid through the sign-off drop
  script read 1.47% on VDD and 1.57% on VSS against the top's 2%;
- design repair keeps slew and capacitance margins and breaks wires over
  300 um, the hold margin is 12 ps, cells that drive a bank pin leave the
  west column, and the final global routing uses resistance-aware layer
  assignment (-83.7 ps before repair where the stock router read -575.3 ps
  on the same database).

RTL freeze is declared on the RTL of commit 5e46355 (plan section 8): at
52% utilization each bank's core is 111.24 x 84.24 um inside a die of
113.40 x 86.40 um. The port gating change followed freeze, with its reason
in plan section 8. SRAM figures rest on their typical view, so timing and
power across an SRAM pin are estimates.

Closed on the bank (run 14): 26 of the command's checks pass, among them
equivalence, RTL match, gate-level simulation, structure, crossings,
routing (no marker), the deck's DRC, LVS, clocks (port skew 25.8 ps, clock
slew 37.3 ps), power (14.71 mW) and IR drop (0.40% against 1%). Closed at
the top in run 14, on its previous RTL and grid: gate-level simulation,
equivalence, RTL match, structure, crossings, placement, the supply grid,
routing (no marker), the deck's DRC, LVS, power (125.06 mW), corners,
parasitics, the SDC against the limits, constrained paths and exceptions;
the scan shift simulation through every chain of both final netlists; the
own checks of SLVT share, utilization, channel widths and the four-state
simulation, each also seen to fail on its broken input; and the protocol
models with their four fault variants (run 13). On the current RTL: the
testbench, coverage and mutants, and CI (`bash .ci/run`, 8 passed, 0 failed, on commit 9ac52f8).

Open (`signoff/pending` gives the sign-off items with their figures):
- a routed and signed-off top with the changes above. Run 17's stock
  global routing read -748.3 ps of hold before repair, from a leaf of the
  north register tap whose 20 sinks span 147 um and whose branch runs at
  368 ps. The global routing stage repairs on the stock routes and then
  routes again with resistance-aware layer assignment, so those two clock
  nets also mislead its repair. A clock tree trial on run 17's placement
  put that tap +101.2 ps after the mean at SS, stretched across the band
  by the bank reset flops and the north port gating flop, which now stand
  by their banks and halfway along the strip. Those flops now take the
  nearest bank's clock net through delay cells, which brought the tap to
  +20.7 ps in a trial (commit c215fd0); no flow run has used that script
  yet;
- the bank's slack: setup -7.0 ps and hold -2.2 ps, one endpoint each, from
  the release bucket inputs; the eco stage routes clean but its full
  reroute moved that setup path by -3 ps in the flow's timing, so it is off;
- from run 14's top: slack (setup -242.3 ps, hold -14.2 ps), clocks (port
  skew 69.4 ps against 55.6 ps, clock slew 143.9 ps at TT), slew limits
  (317 pins over 320 ps at SS), IR drop (8.92% on VSS, 3.18% on VDD), and
  the bank abstract that its placement and routing read;
- flat timing across the hierarchy (run 14: setup -317.3 ps at SS, hold
  -20.5 ps at FF) and its clock skew (170.4 ps at SS against 100 ps);
- the full-bank hang (design review R13), the walk step's 150 ps reserve
  for the late change, the band paths to the end banks against their
  0.35 T share and the top's slew misses of run 7b;
- the top's own logic, 17,951 cells after synthesis against the planned
  12,000.

The top's goals check reported ERROR in run 14's main group, which ran no
bench, since the goals read the bench's figures. Two mutants of the bank
survive its own draw (a bucket-table tail update in a cycle that plan
rule 8 excludes, and a reset term of one flop that the next reset cycle
clears); both are argued unreachable, not proved.

## Targets and measured results

The figures come from run 14 (`runs/14_top_clock_balance.rst`), on the
flow of commit 653f6f8 and the RTL of commit 5e46355, unless the Source
column names another run. The top's figures from run 14 are those of the
top before the port gating and the new supply grid (Status). Flat timing, the own checks and the scan shift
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
| Static IR drop per rail, SRAMs at 2 mW | 3% (top 2%, bank 1%) | bank 0.40%; top 8.92% on VSS, 3.18% on VDD; current grid 1.57% and 1.47% (estimate: sign-off drop script on a rebuild of run 14's grid) | run 14; record of runs 15 to 17, section 3 | top open |
| Releases accepted per cycle, sustained | 2 | 2.000 | test=workload, bank sign-off run 14 | met |
| Release to wake, head of chain | at most 11 cycles | 9 (test=latency); same-bank pair 7 idle, 11 worst (test=review) | testbench | met |
| Cells per bank and at the top | about 24,000 and 12,000 | 26,038 and 17,951 after synthesis; 206,191 at all levels in run 14 | runs 14 and 17 | bank +8%, top +50% |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | bank 98.7% and 97.9%, 29 and 19; top 99.2% and 98.4%, 30 and 20 on the current RTL | run 14; CI on commit 9ac52f8 | met |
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
