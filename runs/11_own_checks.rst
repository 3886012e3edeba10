Own checks and scan shift
=========================

1. Runs
-------

Run 11 is the first run of the project's own checks (``mk/checks.mk``) and
of the scan shift simulation (``mk/scan.mk``), on commit 3465e93. The SLVT
share, utilization and channel checks read the placed databases of both
levels, the four-state simulation reads both synthesized netlists, and flat
timing ran as a trial on the placed databases, since no level had a routed
database. Each check prints one PASS or FAIL line, and each has a self-test
that runs it on a broken copy of its input and passes only on the check's
own FAIL line.

2. Results
----------

The table gives each check's figure on the placed levels and the failure
that its self-test saw.

=================  ====================================  ================================================
Check              Figure                                Seen failure
=================  ====================================  ================================================
SLVT share         bank 1.25% of 25,190 cells, top       every second cell swapped to SLVT: 50.62%
                   0.19% of 19,962 cells, PASS
Utilization        bank 49.4% placed (53.9% with the     buffers added to the bank: 140.9%
                   SRAMs), top 5.8%, PASS
Channel widths     six at 7.992 um, 11.988 um between    bank 0 moved 6 um west: 13.992 um
                   banks 3 and 4, PASS
Four-state         461 cycles after reset with no        bank 0's reset tied inactive: 5,220 unknowns,
                   unknown control output, PASS          first at its credits and ``wake_valid``
Flat timing        trial only, see below                 SDC period of 600 ps: -849 ps
Scan shift         bank 4 chains of 1,322 flops, top     one SI tied low: chain 3 wrong in 251 of 513
                   36 chains of 46 to 1,322 flops, PASS  bits, SCAN FAIL
=================  ====================================  ================================================

The utilization limit is 70% after placement, because scan, repair and the
clock tree can add a third to the cell area after the floorplan's 52%. The
four-state simulation holds both resets for four cycles, sends one wait and
its release, reads the ID and STATUS registers and then idles for 400
cycles, checking every valid, ready, credit and AXI4-Lite handshake output
in every cycle.

3. Flat timing trial
--------------------

Flat timing links the top with the bank's netlist eight times and reads
each level's parasitics, one corner a session. On the placed databases it
used placement estimates and ideal clocks, so its skew figure means
nothing. The table gives what it found.

======  ==========  ==========  =========
Corner  Setup WNS   Setup TNS   Hold WNS
======  ==========  ==========  =========
SS      -44.3 ps    -1.9 ns     +13.3 ps
TT      +39.1 ps    0           +7.5 ps
FF      +83.4 ps    0           +1.0 ps
======  ==========  ==========  =========

The worst SS path ran from the one reset register that synthesis had made
of the eight banks' reset flops to bank 7. Synthesis now keeps the eight
registers apart (commit 3465e93), and placement moves each towards its
bank.

4. Not checked
--------------

Flat timing has not run on routed databases with extracted parasitics,
and the scan shift simulation has not run on a final netlist. The platform
has one RC rule set, so SS and FF read the same extracted parasitics.
