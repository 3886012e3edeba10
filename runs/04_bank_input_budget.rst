Bank placement at the new input budget
======================================

1. Runs
-------

Each run is ``make sfe_bank-place`` on the full bank (BUCKETS = 64) from the
RTL of the working tree during the timing restructuring, 25,741 cells after
synthesis. The flow is that of the bank placement record, with 8 threads.
Timing is at SS with placement parasitics and ideal clocks, in func.

The table lists the runs in order.

=====  ==============================  ========  ========  =========  ========  ==========
Run    Change                          WNS (ps)  TNS (ns)  Hold (ps)  Overflow  Area (um2)
=====  ==============================  ========  ========  =========  ========  ==========
4a     inputs at 0.62 T                -94.8     -4.49     +2.3       0         5,027
4b     inputs at 0.52 T                -7.1      -0.007    +2.5       0         5,019
4c     4b again, flow scripts edited   -7.1      -0.007    +2.5       0         5,019
=====  ==============================  ========  ========  =========  ========  ==========

Run 4b took the specification's new split of the bus budget (0.35 T in the
band, 0.48 T in the bank), which moves the park and release inputs from
0.62 T to 0.52 T. Run 4c repeated it after edits to the flow scripts that do
not touch the bank, and gave the same figures to the last digit, so the flow
repeats exactly at 8 threads.

2. Worst paths
--------------

The table gives the worst endpoint of each boundary and loop. Slack is in ps.

==============================================  ========  ========  ==========================================
Path                                            Run 4a    Run 4b    Worst endpoint of run 4b
==============================================  ========  ========  ==========================================
Collector loop, head register to wake outputs   -35.1     -7.1      ``wake_valid``
Collector loop, ``wake_pop`` to head register   -13.9     +0.1      ``u_wake_queue.load_held_reg/D``
Release inputs to registers                     -94.8     +1.8      ``release_stored_reg/D``
Park inputs to registers                        n/a       +84.2     ``u_park_queue.state[1][10]_reg/D``
Register to register                            n/a       +50.4     ``u_walk.start_held_reg/D``
Walk loop, entry register to link read address  n/a       +687.7    ``u_link.u_ram/raddr_in[0]``
==============================================  ========  ========  ==========================================

In run 4a the release path still ran from ``rel_bucket`` through the bucket
head multiplexer into the waiter SRAM address:

.. code-block:: text

   Startpoint: rel_bucket[2] (input port clocked by clk)
   Endpoint: u_waiter_lo.u_ram (rising edge-triggered flip-flop clocked by clk)
        688.8  688.8 v input external delay
     7   26.0  732.5 v input189/Y (BUFx12f_ASAP7_75t_SL)
     7   35.0  767.5 v place3748/Y (BUFx12f_ASAP7_75t_SL)
     1   24.0  791.5 v _44624_/Y (OR2x2_ASAP7_75t_SL)
     ...
     2   24.8 1098.9 ^ place2675/Y (BUFx10_ASAP7_75t_SL)
         26.9 1125.8 ^ u_waiter_lo.u_ram/addr_in[5] (fakeram7_128x64)
                -94.8   slack (VIOLATED)

At 0.52 T the same lookup meets with 2.7 ps to spare. The only failing path
of run 4b is the wake head. The head flop drives the port and logic inside
the bank (fanout 2), so its QN takes 79 ps, and the inverter and the port
buffer add 47 ps against 114 ps:

.. code-block:: text

   Startpoint: wake_valid_reg (rising edge-triggered flip-flop clocked by clk)
   Endpoint: wake_valid (output port clocked by clk)
     2   78.6   78.6 v wake_valid_reg/QN (SDFHx1_ASAP7_75t_L)
     1   21.7  100.3 ^ _43987_/Y (INVx1_ASAP7_75t_SL)
     1   25.2  125.5 ^ output296/Y (BUFx6f_ASAP7_75t_SL)
       -966.6  114.4   output external delay
                -11.9   slack (VIOLATED)

A head flop that serves the port alone, or that holds the inverted value so
that QN drives the port buffer directly, would remove the missing 12 ps.
That is an RTL change and was not made here.

3. Not checked
--------------

The RTL was still being restructured, so these runs do not show the final
netlist. The SRAM paths rest on typical views with a 10% derate, and clocks
are ideal, so every figure is an estimate until the clock tree stage. SLVT
was 3.8% of the cells.
