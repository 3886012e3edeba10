# Minorca-SFE

Minorca-SFE is the semaphore and fence wait engine of a GPU command front end.
It parks wait commands from the chip's 1,024 hardware queues and wakes each
queue when a write to the semaphore aperture makes its predicate true. Four
wait channels and two wake channels face the queue parsers on the north edge,
and two release channels face the L2 atomic unit on the south edge. The design
is eight hardened bank partitions (`sfe_bank`, three SRAM macros each) under a
top level (`sfe`) with the routers, the wake collector and an AXI4-Lite
register block, in ASAP7 at 900 MHz.

![Routed top level, run 32: eight banks in one row, the wait router and collector in the north band, the release router in the south band, the register block in the west column](runs/32_top_final.png)

## Status

Run 32 (`runs/32_park_hold_scan_arcs.rst`) changed the bank's RTL at
commit 974df11: a release at the bank's lookup now goes ahead of a park
append that has not started, so that a head-of-chain wake meets 11 cycles
when a park of its bucket arrives just ahead of the release (12 before),
and the timing views of both levels now carry a setup arc on `scan_en`.
Both levels of the current RTL are laid out; the bank is signed off and
the top is not yet:

- Bank (run 32a, rebuilt from synthesis): **SIGNOFF PASS sfe_bank** (29
  passed) on commits 52dcb83 and b5f8bf2 (whose bank files equal those of
  every later commit), setup +8.0 ps at SS, hold +6.0 ps, 14.89 mW,
  26,259 cells after synthesis. Its views hold `setup_rising` on
  `scan_en` at every corner, and its LEF is line for line that of run 30a.
- Top (run 32b, rebuilt from synthesis on run 32a's views): its sign-off
  on commit 52dcb83 failed one item, the port register clock skew at SS
  (56.2 ps against at most 55.55 ps, four release router registers on two
  clock leaves), and passed every other check that it reached, with setup
  +10.6 ps at SS and hold +8.2 ps at FF. The finish stage now swaps the
  buffers of the two earliest leaves to LVT (commit 44d2e8a, 4.6 to 4.7 ps
  later at SS). The sign-off on that database ended **SIGNOFF FAIL sfe**
  (not signed off): 29 checks passed, clocks among them, with setup
  +10.6 ps at SS, hold +8.4 ps and 128.9 mW, and only `record` failed,
  since `runs/signoff.csv` still held the top's head wake figure of run 31
  (9 cycles, now 11). The figures are now recorded from that run; the
  top's sign-off must be run again for a pass. Its
  finish stage also repaired the hold misses that the eco stage's
  rerouting of a clock net had left (35 delay cells). In shift, sign-off
  times `scan_en` from the top's pin into every bank's arc (worst
  +1,273.0 ps at `u_bank7`), and the top's hand-off views hold the
  `scan_en` setup arc at every corner.
- Flat timing of the two levels (`make flat-timing`) meets setup and hold
  at every corner (setup +9.2 ps at SS, hold +5.8 ps at FF) but misses
  the 100 ps clock skew across the hierarchy: 132.9 ps at SS, 107.7 ps at
  TT, 100.8 ps at FF (run 31's top: 91.7 ps). This target is open.
- ECO revision: its patches apply to the current RTL and its bench
  passes with the new signatures, but it is not routed and not signed
  off (run 30c), so the release is not made.

Earlier runs, of the RTL before run 32: run 30 (`runs/30_repairs_rebuild.rst`,
commit f844257) repaired three RTL faults and rebuilt both levels, with
**SIGNOFF PASS sfe_bank** (run 30a: setup +14.1 ps, hold +0.4 ps, 14.85 mW);
run 31 (`runs/31_top_rebuild.rst`) rebuilt the top from its clock tree
stage with balanced port gating chains and the finish stage's slew repair,
with **SIGNOFF PASS sfe** (setup +11.7 ps, hold +3.3 ps, 128.3 mW) and flat
timing of both levels passing at every corner (setup +9.2 ps at SS, hold
+0.4 ps at FF, skew 91.7 ps at SS). The ECO revision's patch (3,725 cells,
proved equal to the changed netlist pin by pin) missed setup by 48.1 ps at
SS after placement on run 30a's bank, and its detailed routing did not
converge (run 30c).

RTL freeze is declared on the RTL of commit 5e46355 (plan section 8). The
port gating change, the full-bank retry, run 30's repairs and run 32's
park append hold followed it,
each with its reason in the plan or the run record. SRAM figures rest on
their typical view, so timing and power across an SRAM pin are estimates.

CI (`bash .ci/run`): 9 passed, 0 failed on commit 52dcb83, in a clean
clone with an empty HOME and the sign-off command at 4 jobs, in 40 minutes
beside the top's sign-off. The later commits change records, documents and
the finish stage's swaps, which CI does not run.

Open (`signoff/pending` gives the items with their figures):
- the top's sign-off on the current RTL (`top_signoff`): its last run
  failed only the figure record, now updated, and must be run again;
- the clock skew across the hierarchy of the current top: 132.9 ps at
  SS against 100 ps (`flat_clock_skew`);
- the head wake with two parks to its bank within five cycles of the
  release: 12 cycles in 3 of 880 trials of `make bench-two-parks`;
- one `make signoff` of both levels in a single pass;
- the walk step's 150 ps reserve for the late change: the ECO revision
  misses by 48.1 ps after placement;
- the ECO revision's routing and sign-off at both levels;
- the eco stage's full reroute from saved guides at the top, and its
  two-corner choice of the port budgets' reference register;
- the route and finish stages read their constraints before the
  parasitics, so their reports' port figures are not sign-off's;
- one surviving mutant without a test or a proof, the open clock gate
  (below).

Mutants that survive sign-off's draws change no port in any bench run, and
each is settled by a proof or listed (`make proofs`, SymbiYosys,
k-induction; run 32 on the current RTL). The bank's draw of the current RTL
(`signoff run signoff/sfe_bank.toml --only lock,design,bench,coverage,mutants`)
leaves three. The bucket table's priority of a walk's tail move over an
append's in one cycle never decides (`make proof-tail-priority`, depth 8,
45 s): the two never meet on one bucket, given a release bucket that
matches its address and the credits of both buses; a new review sweep
(a tail woken alone in every bucket, then parks that reuse its entry) now
kills the same condition taken out for every bucket. The reset term of
`read_pending` changes no output of the walk under resets of at least
four cycles (interface section 2), which a one-cycle reset breaks. The
third holds the bank's clock gate open. Its miter (`make
proof-gate-open`) gives no result within 1,800 s: the supporting
invariants and the closed-gate hold check of every compared register are
proved (`make proof-gate-facts`), but the miter's induction is
undecided, so it is bounded only (no port difference for 8 cycles from
reset). The live compare's `state[s] == SLOT_CHECK` term, a survivor of
earlier draws, stays proved never to change `live_hit` (`make
proof-check-live`). `make proofs-selftest` shows each proof failing on a
broken copy of the RTL.

## Targets and measured results

The figures come from run 25 (`runs/25_threshold_swaps.rst`), of the RTL
before the full-bank retry, unless the Source column names run 30
(`runs/30_repairs_rebuild.rst`) or run 31 (`runs/31_top_rebuild.rst`), of
the RTL before run 32, or run 32 (`runs/32_park_hold_scan_arcs.rst`), of
the current RTL.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Setup at SS, 1.111 ns, 5% OCV, 30 ps uncertainty | no negative slack at sign-off | bank +8.0 ps (run 32a); top +10.6 ps (run 32b, sign-off before the leaf buffers' swap); flat +9.2 ps on run 32b with run 32a's bank | run 32 | met; the top's sign-off after the swaps failed only its figure record |
| Hold at SS and FF, 8 ps uncertainty | no negative slack | bank +6.0 ps (run 32a); top +8.2 ps at FF (run 32b, sign-off before the swap); flat +19.4 ps at SS and +5.8 ps at FF on run 32b | run 32 | met; the top's sign-off after the swaps failed only its figure record |
| Port budgets: wait 450, release 550, wake 500, register port 780 ps | as locked | in the SDC; the `sdc` check passes at both levels | run 25 | met |
| Port register skew | 5% of the period (55.6 ps) | bank passes at every corner (run 32a); top 56.2 ps at SS before the swap of two leaf buffers; after it the `clocks` check passes (earliest sink 52.2 ps ahead of the mean), in a sign-off that failed only its figure record (run 32b) | run 32 | bank met; top met in a run that is not a pass |
| Core clock skew across the hierarchy | 100 ps | flat 128.9 ps at SS, 104.9 ps at TT, 99.8 ps at FF on run 32b after the swaps (132.9, 107.7 and 100.8 ps before; run 31: 91.7 ps at SS) | run 32 | missed |
| SLVT share of cells | at most 28% | bank 6.86%, top 4.34% | run 25 | met |
| Utilization per partition | 52% at RTL freeze | bank sized at 52.0%, 55.5% by the check after placement with the SRAMs; top 7.1% (the check's own measure) | run 14 (sizing); run 25 | sized at freeze |
| Channels between partitions | at most 12 um | widest 11.976 um (banks 3 and 4) | run 25 | met |
| Static IR drop per rail, SRAMs at 2 mW | 3% (top 2%, bank 1%) | bank 0.40% on VSS, 0.37% on VDD (run 32a); top 1.43% on VDD, 1.56% on VSS (run 25) | runs 25, 32 | met |
| Releases accepted per cycle, sustained | 2 | 2 | test=workload, sign-off run 32a | met |
| Release to wake, head of chain | at most 11 cycles | 11 at worst with one park to the bank, of the released bucket or another (test=latency, which includes test=bucket_park); same-bank pair 7 idle, 11 worst (test=review); 12 with two parks to the bank within five cycles of the release, in 3 of 880 trials (test=two_parks) | testbench, run 32 | met with one park; missed with two |
| Cells per bank and at the top | about 24,000 and 12,000; the top's estimate corrected to about 18,000 per unit in plan section 8 | bank 26,259 after synthesis (run 32a); top 17,970 after synthesis (run 31) | runs 31, 32 | bank +9%; top at its corrected estimate |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | bank 99.2% lines, 98.4% branches, 28 of 30 and 19 of 20 mutants (run 32a); top passes on the current RTL (`--only` run, run 32) | run 32 | met |
| Sign-off of both revisions at every level | SIGNOFF PASS in one `make signoff` | current RTL: bank SIGNOFF PASS (run 32a, commit 52dcb83); top failed the port register skew by 0.7 ps (run 32b), and after the swaps only its figure record; RTL before run 32: top SIGNOFF PASS (run 31); ECO revision placed, not routed (run 30c) | runs 30, 31, 32 | bank met; top and ECO revision open |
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
SIGNOFF PASS counts as signed off. `make model` needs Debian's `rumur`, `make proofs` needs SymbiYosys with Yices, and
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
| `make bench-full-bank-hang`, `make bench-release-order`, `make bench-reset-reads`, `make bench-bucket-park` | one case alone (each also runs inside a sign-off run: `test=full_bank`, `test=ordering`, `test=reset_core`, `test=latency`) |
| `make bench-two-parks` | two parks around a head-of-chain release, outside sign-off; fails while the listed miss stands |
| `make bench-bank-buckets` | the bank alone at 32, 64 and 128 buckets |
| `make eco-src`, `make eco-synth` | the ECO revision's patched sources in `build/eco/src`, and its reference netlists |
| `make eco-bank`, `make eco-views`, `make eco-top` | the ECO revision's bank from the base final bank, its views, and the top's GDS with it |
| `signoff run signoff/sfe_bank_eco.toml`, `signoff run signoff/sfe_eco.toml` | sign-off of the ECO revision's bank and top |
| `make handoff` | the views that chip integration takes, for both revisions, in `build/handoff` (`doc/integration.rst`) |
| `make proofs`, `make proofs-selftest` | SymbiYosys proofs for the bank's surviving mutants, and each proof on a broken copy (outside CI) |
| `make digests` | hashes of the tools, the kit and every stage output, to compare builds across machines |
| `signoff run signoff/sfe.toml --only lock,design,bench` | the testbench on the RTL |
