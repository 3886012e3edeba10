First synthesis of both levels
==============================

1. Run
------

The bank (``sfe_bank``, BUCKETS = 64) and the top (``sfe``, with the bank as a
black box from its Liberty model) were synthesized with ``make synth`` at the
slow corner (SS, 0.63 V, 100 C) in LVT, with the delay target of 1,111 ps and
the Kogge-Stone carry map. The counts are those of Yosys ``stat`` on the mapped
netlist, before the scan flops replace the plain flops. The fanout buffers
that ABC inserts are counted apart, because the floorplan stage removes them
and design repair buffers again from placed locations.

2. Cell counts
--------------

The table compares the counts with the planned sizes of 24,000 cells for a
bank and 12,000 for the top's own logic.

===============================  ======  ===========  ==================  ======
Level                            Cells   ABC buffers  Cells less buffers  Plan
===============================  ======  ===========  ==================  ======
sfe_bank, first RTL              28,205  2,526        25,679              24,000
sfe_bank, RTL of bank run e      25,741  2,220        23,521              24,000
sfe own logic, first RTL         17,703  2,029        15,674              12,000
sfe own logic, RTL of top run d  17,626  2,072        15,554              12,000
===============================  ======  ===========  ==================  ======

The later rows are the RTL of the last placement runs (see the bank and top
placement records), after the first round of timing restructuring.

The bank holds 5,232 to 5,288 flops and 172 to 185 clock gates over these
runs. The flops take about 1,530 um2, a third of the 4,590 to 4,780 um2 of
standard-cell area. In the second synthesis the bucket table held 960 of them
(64 buckets of head, tail and valid), the recent-release buffer 1,784, the
park queue 1,274 and the release queue 479. A change of BUCKETS within 32 to
128 therefore moves the flop count by at most about 18%.

The top held 3,976 flops and 49 clock gates in 2,553 um2, 31% over its
planned count without the ABC buffers. The wait router holds 1,276 flops, the
band registers of the park and release buses toward the eight banks about
1,550, the release router 522 and the register block 438.

3. Outcome
----------

Once the ABC buffers are set aside, the bank count was 7% over the plan at
the first RTL and is 2% under it now, which gives no reason to move BUCKETS
from 64. The top's count is over the plan, which costs area in
the bands but no change of the outline, since the band heights follow from
their crossing wires and not from the cell area (see the top placement run).

The netlists were not simulated here. The counts rest on the RTL as it stood
at each run, and the RTL was still being written.
