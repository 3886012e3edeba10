Top floorplan and north band congestion
=======================================

1. Floorplan
------------

The strip keeps its bands (23.22 um of rows north, 27.00 um south) and the
bank row of the top placement record, with three changes.

* The channel between ``u_bank3`` and ``u_bank4`` is 11.99 um wide and the
  other six are 7.99 um (whole sites, none above the specification's 12 um).
  The router channel keeps a strip of rows 3.9 um wide in its middle, since
  the rows stop half an 8 um channel from every bank. Repeaters of the wires
  between the wait router and the release router can stand there.
* The register block and the reset and scan entry are held in a region of
  the west column (x from 1.08 to 20.97 um, the height of the bank row). The
  floorplan finds its 2,211 cells by their instance names. For that, the
  top's units keep their own modules through synthesis and mapping, and the
  netlist is flattened after mapping, so that every cell carries its unit's
  name (``u_register_block._12_``). The top then has 17,989 cells against
  17,626 when it was flattened before mapping.
* The wait data pins are placed in park bus order (section 3), with the wait
  handshakes and the wake channels at the centre of the router channel.

The core is 987.77 x 138.78 um and the die 989.93 x 140.94 um, aspect 7.0.

2. Cause of the overflow
------------------------

The last top placement (run 3d) left 128 global routing overflows, all
horizontal (M2 36, M4 77, M6 15), in a column 23 um wide at the centre of
the north band. Counting the nets whose pins lie on both sides of a vertical
line through the north band gave these figures on run 3d:

.. code-block:: text

   cut 380: 381  cut 430: 626  cut 460: 854  cut 482: 935  cut 500: 878  cut 530: 627  cut 580: 396

The band was sized for 420 crossing wires. Pin density and the pin layer
were not the cause: the 556 wait and wake pins stood 0.54 um apart on M5,
which is vertical, and only one port net crossed the centre. The crossing
nets were the wait router's own. Each bank's park register selects among all
eight buffered waits (two per channel), and with the pins grouped by channel
the buffers of channels 0 and 1 sat west of the centre and those of channels
2 and 3 east of it. Every park multiplexer therefore drew half of its 72-bit
inputs across the centre, in both directions, on top of the park buses.

3. Fix
------

The pins now follow the park bus. Park bit p carries wait bit p of the
address, queue, predicate and size field order in beat 0 and value bit p in
beat 1, so one slice holds those two wait bits of all four channels, eight
pins, and 64 slices fill 134 um west and 138 um east of the centre. A buffered
wait's bit p and the eight park multiplexers of bit p then sit under one
slice, and only the park buses run along the band. The band height is
unchanged. The slices put the pin order of the north edge in the hand-off.

4. Runs
-------

The table lists the runs in order. Run 5a was a check of the fix alone:
placement without timing and without design repair, then the global route.

=====  =============================================  ========  ========  ========================
Run    Change                                         WNS (ps)  Overflow  Result
=====  =============================================  ========  ========  ========================
3d     channel-ordered pins (previous record)         +2.6      128       placed
5a     slices, router channel, west column region     n/a       755       global placement only
5b     5a with the full placement stage               none      none      DPL-0036
5c     cells in a region join its group               -28.0     0         placed
=====  =============================================  ========  ========  ========================

Run 5a had no horizontal overflow left. Its 755 vertical overflows came from
five unbuffered long nets (``transit_stamp[32]``, ``transit_stamp[34]``, two
nets of the wait router and ``scan_en``) that the global router took straight
over banks 2 and 4. Design repair buffers these in the full stage.

Run 5b stopped in detailed placement:

.. code-block:: text

   [INFO DPL-0035]  input57
   [INFO DPL-0035]  input53
   [INFO DPL-0035]  output829
   [ERROR DPL-0036] Detailed placement failed.

The legalizer keeps every cell that is not in a region's group out of the
region. Port buffers of the register port and repair buffers had been placed
inside the west column and could not leave it within the legalizer's reach.
The placement stage now adds every movable cell that lies in a region to the
region's group before each detailed placement (66 cells in run 5c).

Run 5c, against the same count as in section 2, crosses the centre with 633
nets at most:

.. code-block:: text

   cut 400: 393  cut 450: 571  cut 480: 569  cut 506.9: 633  cut 530: 503  cut 560: 489  cut 610: 362

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1715489        370683           21.61%             0 /  0 /  0
   M4             1643681        393618           23.95%             0 /  0 /  0
   M6             1025631        202946           19.79%             0 /  0 /  0
   Total          9117798       1151252           12.63%             0 /  0 /  0

5. Results of run 5c
--------------------

Run 5c read the bank views of bank run 4c and the top RTL of the timing
restructuring. The worst paths start at ``rst_n``, whose port arrives at
half the period. The reset and scan entry now stands in the west column, so
the AND gate that forms ``port_enable`` from ``rst_n`` is there too, and its
output crosses 500 um to the ready registers at the centre:

.. code-block:: text

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_release_router.gen_channel[1].u_skid.in_ready_reg
                      555.5  555.5 v input external delay
     1   10.5   27.8   38.9  623.6 v u_reset_scan_entry._84_/Y (AND2x4_ASAP7_75t_SL)
     4   28.4   33.3  160.7  957.6 v place10650/Y (BUFx12f_ASAP7_75t_SL)
     1    0.8   26.2  127.5 1085.1 v u_release_router._8578_/Y (OA211x2_ASAP7_75t_SL)
                              -28.0   slack (VIOLATED)

TNS was -71.4 ps over four endpoints, hold at FF +1.2 ps, 31 of 19,985
cells SLVT, and one pin over the slew limit (``place12603/A``, 415 ps
against 320 ps). Standard cells, taps and banks took 59% of the core.
Placement took 510 s and 2.3 GB.

6. Not checked
--------------

Run 5a placed without timing and repair, so its overflow is only a check of
the pin order. Detailed routing was not run, so the zero overflow is that of
the global router with the flow's 25% layer adjustment. The figures rest on
the bank's model from a placed bank without a clock tree.
