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

The design is **not signed off**. The last SIGNOFF PASS of each level
(bank: runs 23 and 26; top: run 25c, from run 23's routed top) is of the
RTL before the full-bank retry, and the two levels have never passed in
one `make signoff` on one commit. Since then the RTL changed once more
after freeze, for design review R13, and the bank's clock tree, the top's
band registers and the eco stages changed, so both levels must be rebuilt
on the current commit.

What the current commit holds, with the run that measured it:

- Full-bank retry (`runs/28_full_bank_retry.rst`, interface sections 6.3
  and 8, plan section 6.5). A full bank answers a wait with a retry in bit
  15 of the wake data once a release to its word from after the wait has
  been compared with it, and the parser resends the wait, so no wait port
  stays closed. The rule was revised after a fresh review broke its first
  draft. `test=full_bank_hang` (R13's case) failed on the RTL before the
  change, no stream advancing with every wait port low, and passes on it;
  it runs at the end of `test=full_bank`. `signoff run signoff/sfe.toml
  --only design,bench` passes all twelve runs; every run other than
  `full_bank` keeps its committed signature. The specification's wake
  bound is corrected from 2,000 to 2,400 cycles, since up to eight
  releases to a bank can be ahead of a release at its handshake.
- Bank clock tree built to its share of the 100 ps skew target (plan
  section 9). On run 26's netlist (run 28a) the routed bank's sinks lie
  at 241 to 309 ps at SS (run 26: 279 to 353 ps), and `signoff run
  signoff/sfe_bank.toml` ended **SIGNOFF PASS sfe_bank** (setup +9.33 ps,
  hold +2.22 ps). With the retry RTL (run 28b) the routed bank passes
  every sign-off check but slack: **SIGNOFF FAIL sfe_bank**, setup -3.8 ps
  at SS on one endpoint, `rst_n` to the bank's own clock gate enable,
  which the flow's timing repair does not size for; hold +3.9 ps.
- Top band registers beside their banks (`runs/29_band_registers.rst`):
  at global routing every bank's band path is within 0.35 T (at most 214
  ps, against 586 ps in run 26), and a flat trial on global-route
  parasitics reads setup -5.1 ps (run 26 by the same method -26.0 ps) but
  hold -25.5 ps at SS on wait port paths. Not routed.
- Frozen outline: the limits carry `die_area_um2` goals, and the
  floorplan scripts set the freeze's cores as numbers (plan section 8).
- DRT-1231 in the eco stages: the cause is an old M2 wire that meets a
  pin's stub in a gcell without an access point of that pin, and the
  stages now take up exactly those nets (6,425 of 28,997 on the ECO bank,
  where the 3 um take-up took 24,275). The ECO bank's routing then passed
  the pass where both earlier tries stopped, but was stopped unfinished
  after three passes (13,820 violations); the top's check of the fix was
  killed for memory.
- ECO patch tool: 4,106 new cells (run 27: 6,194), and the whole patched
  netlist is proved against the changed reference by SAT (plan section
  10). It has not been placed.
- `make handoff` and `doc/integration.rst` (tested on run 26's bank; the
  top's and the ECO revision's views need their final databases).
- `make digests`: placement of the top repeats byte for byte on this
  machine whatever the load, the visible cores or libm's code path, so
  the top's non-repeat across machines comes from an input, the tools or
  the kit of the machine image or the bank's views, that no earlier run
  recorded; the hashes are now recorded with each build.

RTL freeze is declared on the RTL of commit 5e46355 (plan section 8). The
port gating change and the full-bank retry followed it, each with its
reason in the plan. SRAM figures rest on their typical view, so timing
and power across an SRAM pin are estimates.

Own checks on run 25's final databases (the RTL before the retry): SLVT
share (6.86% and 4.34%), utilization (55.5% and 7.1%), channel widths
(11.976 um), the four-state simulation and the scan shift simulation
through every chain (36 at the top) pass, and flat timing fails. CI (`bash .ci/run`): 8 passed, 0 failed on commit 1f084ba (and on b3f3d18) in a clean clone with an empty HOME and the sign-off command at 4 jobs (973 s of steps); the later commits change records and documents only.

Open (`signoff/pending` gives the items with their figures):
- both levels rebuilt on the current commit in one `make signoff`, with
  the top's eco stage, GDS and sign-off; the own checks and flat timing
  on them;
- flat timing and skew across the hierarchy: setup -24.7 ps at SS and
  skew 103.9 ps in runs 24 and 25; the new bank tree and band registers
  are measured only separately, and the band registers bring a flat hold
  miss on wait port paths (run 29's trial);
- the walk step's 150 ps reserve for the late change: 65.7 and 46.0 ps
  in run 26's routed bank, 19.5 and 11.9 ps with the change placed;
- the ECO revision: no routed database and no sign-off run; the smaller
  patch is to be placed on the rebuilt bank;
- the eco stage's full reroute from saved guides at the top, and its
  two-corner choice of the port budgets' reference register;
- the route and finish stages read their constraints before the
  parasitics, so their reports' port figures are not sign-off's;
- the cause of the top's non-repeat across machines (no hashes of the
  earlier machines exist; stage stamps now hold the tools' and the kit's
  hashes, so a new tool build reruns every stage).

Two mutants of the bank survive its own draw (a bucket-table tail update
in a cycle that plan rule 8 excludes, and a reset term of one flop that
the next reset cycle clears); both are argued unreachable, not proved.

## Targets and measured results

The figures come from run 25 (`runs/25_threshold_swaps.rst`): the bank of
run 23 (`runs/23_eco.rst`, `make final` on commit a86e553) and the top of
run 23 after run 25b's eco stage (commit 77dd2f8), with their sign-off
runs, unless the Source column names another run. These are of the RTL
before the full-bank retry. Flat timing, the own checks and the scan shift
simulation ran on run 25's final databases of both levels.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Setup at SS, 1.111 ns, 5% OCV, 30 ps uncertainty | no negative slack at sign-off | bank +6.1 ps (run 23); top +10.9 ps; flat -24.7 ps | run 25 | bank and top met; flat open |
| Hold at SS and FF, 8 ps uncertainty | no negative slack | bank +4.6 ps (run 23); top +8.5 ps; flat +1.8 ps at FF | run 25 | met |
| Port budgets: wait 450, release 550, wake 500, register port 780 ps | as locked | in the SDC; the `sdc` check passes at both levels | run 25 | met |
| Port register skew | 5% of the period (55.6 ps) | passes at both levels at every corner (`clocks` check) | run 25 | met |
| Core clock skew across the hierarchy | 100 ps | flat 103.9 ps at SS, 102.4 ps at TT, 103.8 ps at FF (run 25); the rebuilt bank tree puts its sinks at 241 to 309 ps at SS against a window of 231 to 309 ps derived from run 26's top (run 28a), u_waiter_lo up to 2.3 ps past it at FF; no flat run since | runs 25, 28a | open |
| SLVT share of cells | at most 28% | bank 6.86%, top 4.34% | run 25 | met |
| Utilization per partition | 52% at RTL freeze | bank sized at 52.0%, 55.5% by the check after placement with the SRAMs; top 7.1% (the check's own measure) | run 14 (sizing); run 25 | sized at freeze |
| Channels between partitions | at most 12 um | widest 11.976 um (banks 3 and 4) | run 25 | met |
| Static IR drop per rail, SRAMs at 2 mW | 3% (top 2%, bank 1%) | bank 0.40% (run 23); top 1.43% on VDD, 1.56% on VSS | run 25 | met |
| Releases accepted per cycle, sustained | 2 | 2 | test=workload, sign-off run 25 | met |
| Release to wake, head of chain | at most 11 cycles | 9 (test=latency); same-bank pair 7 idle, 11 worst (test=review) | testbench | met |
| Cells per bank and at the top | about 24,000 and 12,000; the top's estimate corrected to about 18,000 per unit in plan section 8 | bank 26,190 after synthesis with the full-bank retry (26,041 before); top 17,943 after synthesis (run 26) | runs 26, 28 | bank +9%; top at its corrected estimate |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | coverage and mutants pass at both levels in the sign-off runs of runs 23 and 25 | run 25 | met |
| Sign-off of both revisions at every level | SIGNOFF PASS in one `make signoff` | RTL before the retry: bank SIGNOFF PASS (runs 23 and 26), top SIGNOFF PASS (run 25c); current RTL: bank SIGNOFF FAIL on setup alone, -3.8 ps at one clock gate enable (run 28b), top not rebuilt; ECO revision not routed | runs 25 to 28 | open |
| ECO moves at most 2% of the bank's instances | 573 of 28,668 | run 27's patch: 112 base cells moved, 448 resized, 533 removed, 6,194 added (stage log, before routing); the new tool's patch adds 4,106 and leaves 321 unread, not placed | runs 27, 28 | open until routed and signed off |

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
| `make bench-full-bank-hang` | the full-bank hang case alone (it also runs inside `test=full_bank`) |
| `make eco-src`, `make eco-synth` | the ECO revision's patched sources in `build/eco/src`, and its reference netlists |
| `make eco-bank`, `make eco-views`, `make eco-top` | the ECO revision's bank from the base final bank, its views, and the top's GDS with it |
| `signoff run signoff/sfe_bank_eco.toml`, `signoff run signoff/sfe_eco.toml` | sign-off of the ECO revision's bank and top |
| `make handoff` | the views that chip integration takes, for both revisions, in `build/handoff` (`doc/integration.rst`) |
| `make digests` | hashes of the tools, the kit and every stage output, to compare builds across machines |
| `signoff run signoff/sfe.toml --only lock,design,bench` | the testbench on the RTL |
