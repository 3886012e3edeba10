Placement of both levels on the restructured RTL
================================================

1. Runs
-------

Run 7a is ``make sfe_bank-place`` and run 7b ``make sfe-place``, both from
empty ``build/sfe_bank`` and ``build/sfe`` folders, on the RTL after the
timing restructuring, with the walk start also held on an RRB check hit.
The bank has 25,869 cells after synthesis and the top's own logic 17,989.
The flow and the floorplans are those of the top floorplan record, with
8 threads. Timing is at SS with placement parasitics and ideal clocks, in
func, and hold at FF.

The table gives the results of both levels.

==========  ========  ========  =========  ========  ==========  ======  ============
Level       WNS (ps)  TNS (ps)  Hold (ps)  Overflow  Area (um2)  SLVT    Placed util.
==========  ========  ========  =========  ========  ==========  ======  ============
sfe_bank    -0.1      -0.1      +1.0       0         5,029       1.2%    54%
sfe         -21.0     -82.5     +1.2       0         81,465      0.2%    59%
==========  ========  ========  =========  ========  ==========  ======  ============

Both levels are within the goal of -55 ps at placement. Design repair left
no slew or capacitance violation in the bank, and the top kept six pins over the slew limit (section 3).

2. Worst paths of the bank
--------------------------

The table gives the worst endpoint of each boundary and loop. Slack is in ps.

==============================================  ========  ==========================================
Path                                            Slack     Worst endpoint
==============================================  ========  ==========================================
Collector loop, head register to wake outputs   -0.1      ``wake_queue[2]``
Collector loop, ``wake_pop`` to head register   +1.4      ``u_wake_queue.load_held_reg/D``
Release inputs to registers                     +1.6      ``u_waiter_lo.u_ram/addr_in[1]``
Park inputs to registers                        +79.7     ``u_park_queue.state[1][2]_reg/D``
Register to register                            +63.4     ``u_bucket_table.tail[25][4]_reg/D``
Walk loop, entry register to link read address  +635.4    ``u_link.u_ram/raddr_in[1]``
==============================================  ========  ==========================================

The walk loop keeps far more than the 150 ps that the late change needs. The
wake head and the bucket lookup meet with no margin, and an earlier run of
nearly the same netlist (25,722 cells) missed the wake head by 11.9 ps:

.. code-block:: text

   Startpoint: wake_queue[2]_reg (rising edge-triggered flip-flop clocked by clk)
     1   54.2   54.2 v wake_queue[2]_reg/QN (SDFHx1_ASAP7_75t_L)
     1   12.4   66.5 ^ _34456_/Y (INVx1_ASAP7_75t_L)
     1   47.2  113.7 ^ output288/Y (BUFx2_ASAP7_75t_L)
       -966.6  114.4   output external delay
                -0.1   slack (VIOLATED)

   Startpoint: rel_bucket[2] (input port clocked by clk)
        577.7  577.7 v input external delay
    13   28.4  641.8 v place3668/Y (BUFx6f_ASAP7_75t_SL)
     1   27.2  702.4 v _45374_/Y (OA21x2_ASAP7_75t_L)
     ...
     2   24.8 1002.2 ^ place2546/Y (BUFx10_ASAP7_75t_SL)
                 1.6   slack (MET)

3. Worst paths of the top
-------------------------

The table gives the worst endpoint of each boundary and loop. Slack is in ps.

======================================  ========  ==============================================
Path                                    Slack     Worst endpoint
======================================  ========  ==============================================
All paths (from ``rst_n``)              -21.0     ``u_release_router.gen_channel[1].u_skid.in_ready_reg/D``
Register to register                    +5.5      ``u_bank7/rst_n``
Bank outputs to top registers           +42.6     ``u_register_block.stall[7]_reg/D``
Wait, wake and release ports            +74.1     ``u_wait_router.gen_channel[0].u_skid.in_ready_reg/D``
Release bus to the banks                +194.4    ``u_bank7/rel_bucket[2]``
Park bus to the banks                   +236.7    ``u_bank0/park_valid``
Collector loop                          +275.4    ``u_bank7/wake_pop``
======================================  ========  ==============================================

All seven failing endpoints (TNS -82.5 ps) start at ``rst_n``, which arrives
at half the period. The ready and output buffer flops of the routers and the
collector take ``port_enable``, formed from ``rst_n`` by an AND gate of the
reset and scan entry, which now stands in the west column. From there the
signal crosses 500 um to the centre:

.. code-block:: text

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_release_router.gen_channel[1].u_skid.in_ready_reg
                      555.5  555.5 v input external delay
     1   27.1   29.4   48.4  633.0 v u_reset_scan_entry._84_/Y (AND2x6_ASAP7_75t_SL)
     1   37.2   27.8  100.4  733.4 v place10666/Y (BUFx12f_ASAP7_75t_SL)
     1   20.1   30.9  152.7  886.2 v place10664/Y (BUFx12f_ASAP7_75t_SL)
     ...
     1    0.7   22.6   93.0 1077.9 v u_release_router._8578_/Y (OA211x2_ASAP7_75t_SL)
                             -21.0   slack (VIOLATED)

The band paths meet the bank's model with 194 ps or more, but they do not
meet the specification's share of 0.35 T (389 ps) from the band register to
the end banks. The park bus reaches ``u_bank0/park_valid`` at 468.5 ps
(0.42 T) and the release bus ``u_bank7/rel_bucket[2]`` at 420.5 ps (0.38 T).
Design repair spaced the repeaters for slew, and timing repair leaves them,
since these paths have slack against the model:

.. code-block:: text

     1   67.7   67.7 v u_wait_router.park_valid[0]_reg/QN (SDFHx1_ASAP7_75t_L)
     2   31.3   99.0 ^ u_wait_router._8294_/Y (INVx4_ASAP7_75t_L)
     1   89.2  188.2 ^ place11331/Y (BUFx3_ASAP7_75t_L)
     1   95.4  283.6 ^ place11330/Y (BUFx3_ASAP7_75t_L)
     1   94.4  378.1 ^ place11329/Y (BUFx5_ASAP7_75t_L)
               468.5   data arrival time

A path delay limit on the bank pins cannot hold them to the share, because
it would count the model's setup time at those pins as well. The six slew
violations (up to 586 ps against 320 ps) are on two kinds of long nets that
repair could not buffer on the way: nets from the south band to the register
block in the west column, and nets that cross the bank row between the
bands away from the router channel, where no rows lie.

4. Clean build
--------------

The table gives the time of each make command and stage from the empty
folders. The RTL of the bank changed while ``make sfe-synth`` ran, so that
command rebuilt the bank's synthesis and placement before the views.

=========================  ========  ==============================================
Command                    Time (s)  Stages
=========================  ========  ==============================================
``make sfe_bank-place``    347.5     bank synthesis (54 s), floorplan (21 s) and
                                     placement (272 s)
``make sfe-synth``         401.7     bank again (330 s), three views (49 s) and
                                     top synthesis (22 s)
``make sfe-place``         415.0     top floorplan (16 s) and placement with its
                                     congestion estimate (398 s, 2.3 GB)
=========================  ========  ==============================================

From an empty folder, ``make sfe-synth`` alone therefore takes the bank's
placement, its views and the top's synthesis, about 420 s, and after
``make sfe_bank-place`` about 75 s. A later rebuild of the bank, after a
change of comments in the RTL, gave a database identical to the byte, so the
views that run 7b read still match the bank in the build folder.

5. Checks
---------

``make sfe_bank-check-floorplan`` and ``make sfe-check-floorplan`` passed on
runs 7a and 7b:

.. code-block:: text

   utilization 53.8%
   scan: 5288 scan flops, 185 clock gates
   CHECK PASS sfe_bank: build/sfe_bank/3_place.odb
   utilization 59.3%
   scan: 3942 scan flops, 49 clock gates
   CHECK PASS sfe: build/sfe/3_place.odb

6. Not checked
--------------

Clocks are ideal and there is no clock tree, so hold and the skew across the
hierarchy are not known. The SRAM paths rest on typical views with a 10%
derate and the top on the bank's model from its placed database, so every
figure is an estimate. The scan chains are not stitched. ``signoff run
--early`` was not run on these databases.

.. figure:: 07_bank_placement.png
   :width: 100%

   Run 7a, placed bank. Cells are coloured by unit, the SRAMs are grey.

.. figure:: 07_top_placement.png
   :width: 100%

   Run 7b, placed top. Cells are coloured by unit, the banks are grey.
