Top port gating, supply grid and layer assignment
=================================================

1. Runs
-------

Runs 15 to 17 rebuild the top through ``make sfe-final`` on the bank of
run 14, whose final views the top now reads from its placement on. The
bank's database did not change: its stages reran where a shared stage
script changed and wrote byte-identical databases, so the chain stopped
there. Run 15 took the flow through several short attempts, each stopped
at the clock tree or global routing once its reports showed the next
cause, and was stopped in its first detailed routing pass. Run 16 added
the port gating and resistance-aware global routing and was stopped after
55 minutes of global routing (section 4); its first clock tree stage had
stopped with DPL-0036 on one hold buffer, after which the clock tree
stage's legalizer takes the level's reach (commit 1335f37). Run 17 runs on
commit ef331c7 with 8 threads, in a checkout of its own, from run 16's
clock tree database; it was still repairing in its global routing stage
when this record was written.

The changes after run 14 are these.

* Design repair at the top keeps 20% slew and 10% capacitance margin and
  breaks every wire longer than 300 um (``design_repair_args``). Run 14
  had 317 pins over the slew limit at sign-off and a 604 ps park bus wire
  from one INVx4 to bank 2.
* The top's hold margin is 12 ps (5 before), after 63 routed hold misses
  of up to 14.2 ps at FF.
* The banks' grid halo is half a row shorter in y (section 3).
* Every cell that drives a bank pin leaves the west column's group
  (section 2).
* The port outputs are gated with ``rst_n`` registered halfway along the
  strip (section 2).
* The top's M7 straps stand at 5.4 um and its M8 straps at 10.8 um, and M8
  and M9 are 2 um wide (section 3).
* Global routing of the top uses resistance-aware layer assignment
  (section 4).

2. Reset to the ports
---------------------

Run 14's worst setup paths started at ``rst_n``, whose input delay is half
a period (555.5 ps), and ended at the ready and valid flops of every port,
through ``port_enable`` and some 600 um of wire from the west pin to the
centre of the strip.

A first attempt registered ``port_enable``. Its clock tree stage had +1.8
ps of setup, but the ports then closed one edge later in every reset, the
power-up reset included, and the testbench's port signatures moved in all
twelve runs. Port behaviour must stay cycle-exact with the first verified
RTL, so that change was reverted (commit b11529a).

A second attempt moved the flops that drive channel output ports onto the
port taps of the clock trunk. Those taps are counted for registers behind
clock gates, whose gate and subtree add some 180 ps, so the ungated ready
flops came 184 ps ahead of the mean arrival and ``rst_n`` reached the
release ready flops at -141.3 ps. It was reverted too (commit cd4270f).

The change that stands (commit 5046803) keeps the port behaviour and
splits the wire. The port flops hold only the ``core_ready`` term, and
their outputs are gated with ``rst_n`` registered once, by one flop for
each band. The floorplan places these two flops at x = 254.3 um, halfway
between the reset pin and the centre of the strip, in the middle of their
band. With the committed signatures the testbench passes all twelve runs,
coverage is 99.2% of lines and 98.4% of branches, and mutants are caught
30 of 30 and 20 of 20 (``--only lock,design,bench,coverage,mutants``).

Two placement causes showed on the way. The inverter behind bank 7's reset
flop belonged to the west column's group, so the free flop stayed in the
column, 1 mm from its bank (-73.2 ps at the clock tree stage). And the
inverter behind each port gating flop (the scan flops have only QN) sat in
the column too, so the gated ready went back west and east again
(``release1_ready`` -44.7 ps with ideal clocks). Both kinds of cell now
leave the group.

3. Supply grid
--------------

The drop analysis of run 14 read VSS at 8.92% and VDD at 3.18%. Its
voltage files put the VSS hotspots on two rails, the band rows next to the
banks (y = 28.08 and 116.64 um). Those rails lay exactly on the banks' grid
halo edge, where pdngen cut the band's M5 straps, and had 13 via stacks
each, in the west column and the channels, against 184 on every other
rail. With the halo half a row shorter in y, a rebuild of run 14's grid
read VSS at 3.69% (25.9 mV at bank 7's supply pin) and VDD unchanged.

Both nets were then set by the drop at the banks' supply pins. Making the
layers ideal one at a time put most of it in M9 and M8 between the bumps
and the bank (11.4 and 4.4 mV on VDD), 2.4 mV in the M7 straps and 3.8 mV in
the bank's M6 pin between two M7 straps. With M7 at the banks' pin pitch
(5.4 um), M8 at 10.8 um and both upper layers 2 um wide, the rebuild read
1.47% on VDD and 1.57% on VSS with the same bumps. M7 straps now take
about a quarter of M7's tracks, where run 14 routed 4 mm of signal on M7.
These figures come from the sign-off command's own drop script run on
scratch rebuilds of run 14's database; no sign-off run has read the new
grid yet (section 6).

4. Layer assignment
-------------------

Run 15's global routing (commit 62ca531, before the port gating change)
read -575.3 ps of setup at SS before repair and -244.8 ps after it, with
-35.4 ns in all and -52.4 ps of hold. Its congestion report put 33% of M4
in use, 21% of M6 and under 1% of M7: the long east-west wires of the
bands ran mostly on M4. On the same clock tree database, global routing
with ``-resistance_aware`` read -83.7 ps before repair and -1.6 ns in all,
against -575.3 ps and -18.9 ns without it, and ``rst_n`` to the release
ready flop went from a miss to +43.9 ps. The top's global routing now
takes that option (``global_route_args``).

Run 16 gave the option to the stage's first global routing. Before repair
it read -73.9 ps of setup and -27.0 ps of hold. Design repair then ran for
over 35 minutes on one core: a stack sample showed it inside FastRoute's
maze router, called from ``updateDirtyRoutes`` for each repeater that
``repair_design`` placed, since every net that repair touches is routed
again with the same options. The run was stopped. From run 17 on, repair
works on the stock routes, and a final global routing with the level's
options gives the guides for detailed routing and the stage's parasitics
(commit ef331c7).

5. Run 17
---------

Run 17 reran the bank's global routing stage (identical database) and the
top's from run 16's clock tree database, with repair on the stock routes.
The top's stages before global routing gave these figures (flow's own
timing, SS setup and FF hold).

==============  ========  =========  =========  ====================================
Stage           Time (s)  WNS (ps)   Hold (ps)  Note
==============  ========  =========  =========  ====================================
synthesis       13                              17,951 cells
placement       224       +4.5       -1.9       81,620 um2 with the banks
clock tree      261       -0.2       -76.5      82,221 um2; hold repair stopped at
                                                its setup limit (RSZ-0064)
global route              -1,214.1   -748.3     stock routes, before repair
==============  ========  =========  =========  ====================================

The stock global routing of run 17 read -748.3 ps of hold at FF. The worst
path ends at the wake collector's ``wake_delivered[0]_reg``, whose clock
comes from leaf 0 of the north register tap:

.. code-block:: text

     14.2   51.3  368.1  970.9 ^ clkbuf_1_1_1_clock_north_registers_tap_clk/Y
     96.2   32.0   65.3 1080.2 ^ clkbuf_leaf_0_clock_north_registers_tap_clk/Y
          1280.5  426.1 1506.3 ^ u_wake_collector.wake_delivered[0]_reg/CLK

Leaf 0's 20 sinks span 147 um in x (440.7 to 587.6 um), although the tree
builder's cluster diameter is 25 um, and the branch above it runs from the
router channel between banks 3 and 4 (509.5, 115.6 um) at 368 ps. With
resistance-aware layer assignment (run 16) the same database read -27.0
ps of hold, which points at the stock router's layers for these two clock
nets; their routes were not read. Run 14's clock slew miss (143.9 ps at TT on 14 wake
collector pins) and its late north register tap come from the same tap.
The north register tap serves registers across the whole north band, and
it is the next thing to split.

A clock tree trial (``tools/clock_trial.sh``, placement parasitics) on run
17's placement shows why the tap changed since run 14, whose trials put it
at the mean (-0.3 ps, -20 to +34 at SS). It now sits +101.2 ps after the
mean of the top's 3,905 clk registers at SS (+57.2 to +191.5), and all clk
sinks spread 264.4 ps. Its latest sinks are the eight bank reset flops,
which the floorplan now leaves free so that each stands by its bank
(+85.3 to +191.4 ps), and the north port gating flop (+134.6 ps): the tap's
tree now spans the band from x = 25 to 990 um. A second trial with sink
clusters of 12 and 15 um instead of 20 and 25 um moved the tap to +111.2
ps, so the cluster size is not the cause.

Since commit c215fd0 each of these ten flops takes the clock net of the
nearest bank pin and, beside that pin, five delay cells for the bank's
insertion delay (four for the south port gating flop, whose wire runs
around the bank row). Three more trials on run 17's placement led there:
delay cells at the flop itself left the port gating flops at +72.1 and
+96.3 ps, and cells at the bank pin left the south one at +82.7 ps. The
last trial gave, against the mean at SS, TT and FF:

==========================  ==========================  ==========================
Sinks                       Run 17's clock script       Commit c215fd0
==========================  ==========================  ==========================
north register tap, SS      +101.2 (+57.2 to +191.5)    +20.7 (+3.9 to +44.4)
south register tap, SS      +21.5 (+16.1 to +99.4)      -11.6 (-18.9 to +1.9)
bank reset flops            +85.3 to +191.4 (SS)        +14.2 to +22.8
north port gating flop      +134.6 (SS)                 +36.0 / +35.1 / +34.6
south port gating flop      +99.3 (SS)                  +24.8 / +30.9 / +33.8
==========================  ==========================  ==========================

These are trial figures with placement parasitics, on a placement made
before the change; no flow run has used the new script yet.

The same clock tree database, routed globally with ``-resistance_aware`` in
a session of its own (no repair), reads -73.9 ps of setup at SS and -1.58
ns in all, and -27.0 ps of hold at FF. No path from ``rst_n`` is among the
worst any more. The worst setup endpoints are the wait skids'
``ready_held`` flops (-73.9 and -49.6 ps), the wait router's park slots
(-46.5 ps) and entry valid flops, from the wait inputs through the credit
and slot logic; the worst hold endpoints are the age matrix and park slot
flops behind ``waitN_valid`` (-27.0 ps). The register port's paths keep at
least 350 ps.

Run 17's own repair on the stock routes ended setup repair at -524.8 ps
(-150.4 ns in all) and then found 557 hold endpoints, the worst of them
behind the two slow clock nets above, whose delay the final routes do not
show.

6. Sign-off of run 17
---------------------

Run 17 had not reached detailed routing when this record was written, so
no routed database of the top with the port gating, the new grid or the
resistance-aware routing has been signed off. The top's last sign-off
figures are run 14's, on the RTL and grid before these changes. The bank's
are run 14's and still stand, since its database did not change.

7. Not run
----------

* Detailed routing, fill, GDS and sign-off of the top with the changes of
  this record, and with them the deck's DRC of the 2 um M8 and M9 straps
  at 1 um spacing and of the denser M7 straps.
* Flat timing, the own checks and the scan shift simulation on a routed
  top with the port gating flops.
* A flow run with the clock script of commit c215fd0, which only clock
  tree trials have read.
* The drop figures of section 3 come from the sign-off command's drop
  script on scratch rebuilds of run 14's grid, not from a sign-off run.
