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

The design is **not signed off**. The bank of the current RTL passes
sign-off; the top is being rebuilt on it, and the two levels have never
passed in one `make signoff` on one commit.

Run 30 (`runs/30_repairs_rebuild.rst`) started from an empty build folder
on the sources of commit f844257:

- Three RTL faults are repaired, each with a test that fails on the RTL
  before and passes now: a park matched by its buffer check could wake
  after the wakes of a later release to its word (`release_order`, in
  `test=ordering`), register reads early in a core reset returned values
  from before it (`reset_reads`, in `test=reset_core`), and a bank built
  with 32 or 128 buckets filed parks in the 64-bucket hash
  (`make bench-bank-buckets`, a CI step). The first repair changes the
  committed signature of every bench run but `latency`; the sustained
  rate stays at 2 releases per cycle and the head wake at 9 cycles.
- `scan_en` is held at 0 in func only and timed in shift at sign-off. In
  the bank it reaches its last endpoint 1.62 ns after the pin at SS, with
  5.22 ns of setup slack in shift.
- Bank (run 30a): **SIGNOFF PASS sfe_bank**, setup +14.1 ps at SS, hold
  +0.4 ps at FF, 14.85 mW, 28,285 placed cells. The clock gate enable that
  missed by 3.8 ps in run 28b now takes the reset through one NAND2.
- Top (run 30b): the tap balancing aims at the banks' register mean. At
  global routing the top reads -45.3 ps of setup (the long wire ahead of a
  band register) and +4.9 ps of hold. A flat trial on that global route
  with the routed bank reads setup +28.9 ps and hold +4.2 ps at SS and
  hold +0.4 ps at FF, so run 29's hold miss on the wait ports is gone, but
  skew reads 113.7 ps at SS, set by the port gating flops' fixed clock
  delay. Routed and through its eco stage (0 violations, +13.7 ps of
  setup and +7.4 ps of hold in the flow), the top with the routed bank
  passes flat setup and hold at every corner for the first time (+12.3 ps
  setup at SS, +0.4 ps hold at FF) and fails only skew, 131.7 ps at SS,
  set by the port gating flops. Its finish stage and GDS were built; its
  sign-off run had passed every check it had finished (lock to macros,
  among them equivalence, LVS, gate-level simulation and mutants) and had
  not ended, so the top is not signed off.
- ECO revision (run 30c): the patch on the rebuilt bank (3,725 cells) is
  proved equal to the changed netlist pin by pin. Placed and repaired, it
  misses setup by 48.1 ps at SS, and its detailed routing did not converge
  (23,256 violations in the second pass, 34% more wire than the base bank)
  and was stopped.

RTL freeze is declared on the RTL of commit 5e46355 (plan section 8). The
port gating change, the full-bank retry and run 30's repairs followed it,
each with its reason in the plan or the run record. SRAM figures rest on
their typical view, so timing and power across an SRAM pin are estimates.

CI (`bash .ci/run`): 9 passed, 0 failed on commit c33ef1c, in a clean clone
with an empty HOME and the sign-off command at 4 jobs, beside run 30's
layout runs; the later commits change records and documents only.

Open (`signoff/pending` gives the items with their figures):
- the top's routing, eco stage, GDS and sign-off on run 30a's bank, and
  one `make signoff` of both levels on one commit;
- flat timing and skew across the hierarchy on both routed levels (the
  port gating flops' clock chains are balanced by the flow from commit
  89e6ea5 on, which run 30b's top predates);
- the walk step's 150 ps reserve for the late change: the ECO revision
  misses by 48.1 ps after placement;
- the ECO revision's routing and sign-off at both levels;
- the eco stage's full reroute from saved guides at the top, and its
  two-corner choice of the port budgets' reference register;
- the route and finish stages read their constraints before the
  parasitics, so their reports' port figures are not sign-off's.

Two mutants of the bank's draw survive run 30a's sign-off: the clock gate
wrapper's inverted enable held at 0, which leaves the gate open and changes
no port (the bench has no check that the gate closes), and a reset term of
one flop that the next reset cycle clears. The top's draw in CI keeps the
first of them and one more: the live compare of a park in its check cycle
held off (`state[s] == SLOT_CHECK` in `live_hit`). Since the park under
check closes its bucket to the take of that cycle, no release to its word
reaches the live compare while it is in that state, so the term is argued
unreachable, not proved. Each survivor still wants a better test or a
proof.

## Targets and measured results

The figures come from run 25 (`runs/25_threshold_swaps.rst`), the last run
in which both levels passed sign-off, of the RTL before the full-bank
retry, unless the Source column names run 30 (`runs/30_repairs_rebuild.rst`),
which is of the current RTL.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Setup at SS, 1.111 ns, 5% OCV, 30 ps uncertainty | no negative slack at sign-off | bank +14.1 ps (run 30a); top +10.9 ps (run 25), +13.7 ps in the flow after run 30b's eco stage; flat +12.3 ps on run 30b's eco stage with run 30a's bank (run 25: -24.7 ps) | runs 25, 30 | bank met; top not signed off; flat met, skew open |
| Hold at SS and FF, 8 ps uncertainty | no negative slack | bank +0.4 ps at FF (run 30a); top +8.5 ps (run 25), +7.4 ps in the flow after run 30b's eco stage; flat +0.4 ps at FF on it | runs 25, 30 | bank and flat met; top not signed off |
| Port budgets: wait 450, release 550, wake 500, register port 780 ps | as locked | in the SDC; the `sdc` check passes at both levels | run 25 | met |
| Port register skew | 5% of the period (55.6 ps) | passes at both levels at every corner (`clocks` check) | run 25 | met |
| Core clock skew across the hierarchy | 100 ps | flat 131.7 ps at SS, 112.0 ps at TT, 106.0 ps at FF on run 30b's eco stage, set by the port gating flops, whose chains the flow balances from commit 89e6ea5 on (run 25: 103.9 ps) | runs 25, 30 | open |
| SLVT share of cells | at most 28% | bank 6.86%, top 4.34% | run 25 | met |
| Utilization per partition | 52% at RTL freeze | bank sized at 52.0%, 55.5% by the check after placement with the SRAMs; top 7.1% (the check's own measure) | run 14 (sizing); run 25 | sized at freeze |
| Channels between partitions | at most 12 um | widest 11.976 um (banks 3 and 4) | run 25 | met |
| Static IR drop per rail, SRAMs at 2 mW | 3% (top 2%, bank 1%) | bank 0.41% (run 30a); top 1.43% on VDD, 1.56% on VSS (run 25) | runs 25, 30 | met |
| Releases accepted per cycle, sustained | 2 | 2 | test=workload, sign-off run 30a | met |
| Release to wake, head of chain | at most 11 cycles | 9 (test=latency); same-bank pair 7 idle, 11 worst (test=review) | testbench | met |
| Cells per bank and at the top | about 24,000 and 12,000; the top's estimate corrected to about 18,000 per unit in plan section 8 | bank 25,956 after synthesis, 28,285 placed (run 30a); top 17,943 after synthesis (run 26) | runs 26, 30 | bank +8%; top at its corrected estimate |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | bank 99.2% lines, 98.3% branches, 96.7% of mutants (run 30a); top passes (run 25) | runs 25, 30 | met |
| Sign-off of both revisions at every level | SIGNOFF PASS in one `make signoff` | current RTL: bank SIGNOFF PASS (run 30a), top in routing (run 30b); ECO revision placed, not routed (run 30c) | run 30 | open |
| ECO moves at most 2% of the bank's instances | 565 of 28,288 | run 30c's patch adds 3,725 cells, moves 500 loads to new drivers and removes 432 cells (stage log, before routing) | run 30 | open until routed and signed off |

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
| `make bench-full-bank-hang`, `make bench-release-order`, `make bench-reset-reads` | one case alone (each also runs inside a sign-off run: `test=full_bank`, `test=ordering`, `test=reset_core`) |
| `make bench-bank-buckets` | the bank alone at 32, 64 and 128 buckets |
| `make eco-src`, `make eco-synth` | the ECO revision's patched sources in `build/eco/src`, and its reference netlists |
| `make eco-bank`, `make eco-views`, `make eco-top` | the ECO revision's bank from the base final bank, its views, and the top's GDS with it |
| `signoff run signoff/sfe_bank_eco.toml`, `signoff run signoff/sfe_eco.toml` | sign-off of the ECO revision's bank and top |
| `make handoff` | the views that chip integration takes, for both revisions, in `build/handoff` (`doc/integration.rst`) |
| `make digests` | hashes of the tools, the kit and every stage output, to compare builds across machines |
| `signoff run signoff/sfe.toml --only lock,design,bench` | the testbench on the RTL |
