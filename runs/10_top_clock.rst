Clock tree of the top
=====================

1. Runs
-------

Run 10a takes the top (``sfe``) from synthesis through placement and into the
clock tree stage on commit 5e46355, with 4 threads, against bank views
written from the bank's placed database (clock-tree paths zeroed). Runs 10b
to 10d are clock tree experiments on the placed database of 10a, against
views written from the bank's clock tree database of run 9a, one corner per
session, whose clock-tree paths carry the bank's insertion delay (239 to
380 ps at SS, 151 to 252 ps at FF, mean register arrival 270 ps at SS).
No run of the top reached global routing.

2. Placement
------------

With the scan chains stitched and each bank's reset flop placed freely,
placement of run 10a ended at -12.1 ps setup and -0.6 ps hold with ideal
clocks (59% utilization of the placeable area, 81,476 um2 with the banks).
Its global routing estimate showed 302 overflowed cells on M3, each with a
capacity of zero, at two nets that cross the bank row over a bank: the
scan input of bank 0 (from its port buffer at the south edge) and one net
of the wait router. Run 7b had none. The estimate was not looked into
further, since the real global routing stage was not reached.

.. code-block:: text

   M3             2146012        149653            6.97%             0 /  1 / 302
   srcs: net:net303   bbox = (107.7300, 54.1500) - (108.3000, 54.7200)

3. Clock tree
-------------

The clock tree stage of run 10a first stopped in legalisation (DPL-0036),
because three ``reg_clk`` buffers stood west of the core, outside the west
column's region, whose rows were the nearest. Such cells now join the
region (commit 25d22f1). The stage then stopped in hold repair after 5,244
buffers (RSZ-0060). The stock tree builder clocked the bank pins at 600 to
840 ps and the top's registers at 420 to 605 ps, since its views gave the
banks no insertion delay.

The table gives the clock arrivals at SS with the tree built, placement
parasitics and no repair.

=======  ==============================  ============  ================================  ===============
Run      Tree                            Bank pins     Top ``clk`` registers             ``reg_clk``
=======  ==============================  ============  ================================  ===============
10b      stock, views with insertion     616 to 649    1005 to 1140 (mean 1062)          127 to 136
10c      trunk and delay chains          579 to 586    west 852 to 855, south 811 to     825 to 862
                                                       857, north 696 to 772
=======  ==============================  ============  ================================  ===============

The trunk (``flow/sfe/clock.tcl``) runs from the west ``clk`` pin up the west
column and along the north band to the centre of the bank row, with
repeaters at most 60 um apart, and feeds the eight bank pins from a
balanced binary tree. The top's registers hang on taps behind delay chains
in four groups (north band, south band, west column and ``reg_clk``), so
that they arrive one bank insertion delay after the bank pins, and the tree
builder builds only below the taps. The eight bank pins then arrive within
7 ps of each other (404 to 411 ps at FF).

With the registers that capture the wait and release inputs at the mean
arrival, the clock tree stage of run 10d found 2,830 hold violations
(worst -131 ps) and stopped after 5,226 buffers. Their inputs have a
minimum delay of zero from the mean arrival and pass a single buffer. The
committed trunk clocks those registers one delay cell (about 47 ps) early.
That version was still in hold repair after 28 minutes when it was stopped.

4. Open
-------

- Hold repair of the top has not ended in any run, so the top has no
  repaired tree, routing or GDS.
- The bank's own registers spread over 142 ps behind its clock pin (172 ps
  with the SRAM clocks), which leaves the 100 ps of skew across the
  hierarchy out of reach until the bank's tree is tighter.
- After repair, run 10d showed -1,895 ps setup at ``u_bank7/scan_in[3]``,
  an unbuffered scan net of about 950 um from the west column.
- The delay chains are set for views from the bank's clock tree database,
  and must be corrected by one cell for each 47 ps of difference once views
  from the routed bank exist.
