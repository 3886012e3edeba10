Bank placement
==============

1. Flow
-------

Each run is ``make sfe_bank-place`` on the full bank (BUCKETS = 64, three
SRAMs), with 8 threads. Synthesis maps to LVT at SS, the floorplan stage
swaps every flop for its SDFH scan twin and ties every clock gate's SE to
``scan_en``, and placement runs timing-driven and routability-driven global
placement, port buffering, design repair and detailed placement. Timing is
taken at SS with placement parasitics and ideal clocks, against
``constraints/sfe_bank.sdc`` in func. The RTL was being written during these
runs, so each run names its own cell count.

2. Outline
----------

The core height of 84.24 um (312 rows) holds the SRAM column of 21.60,
33.60 and 21.60 um with 1.08 um between the macros and room above and below.
The width follows from the area at 52% utilization, with standard-cell area
after the scan swap and without the ABC buffers, and the SRAM area from
their LEF (1,003.2 um2). Run e printed:

.. code-block:: text

   outline: cells 3845.1 um2, SRAMs 1003.2 um2, core 110.81 x 84.24 um at 51.9%

The die adds 1.08 um on every side, so the bank is 112.97 x 86.40 um, against
the first estimate of 96 x 84 um. The SRAMs stand at the east core edge in R0,
so their pins face the logic. Each has a 1.08 um halo without rows and a
3.24 um soft blockage in front of its pins for the hold buffers that the clock
tree stage will add. The pins lie on M5, those of the park bus, clock,
reset, scan, wake and counters on the north edge and the release bus on the
south edge. The supply
grid has M1 and M2 rails and M5 and M6 straps at a 5.4 um pitch, whose M6
straps are the supply pins, and the M5 straps reach the SRAMs' M4 rails.

3. Runs
-------

The table lists the decisive runs in order. TNS is the sum over failing
endpoints.

=====  ======  =====================================  ========  ==========  =======  ======
Run    Cells   Change                                 WNS (ps)  TNS (ns)    SLVT     Util.
=====  ======  =====================================  ========  ==========  =======  ======
a      28,205  first full bank, no timing repair      -405.8    -173.5      0%       52%
b      26,655  repair_timing after placement          -261.0    -115.0      7.8%     55%
c      26,655  ABC buffers removed before sizing      -239.8    -53.9       6.9%     55%
d      26,380  input budget 0.38 T (arrival 0.62 T)   -142.6    -9.6        7.0%     55%
e      25,741  RTL restructured at the boundary       -112.4    -6.1        3.6%     54%
=====  ======  =====================================  ========  ==========  =======  ======

Runs a to c used inputs at 0.72 T (0.28 T in the bank), runs d and e the new
split of 0.62 T. Run e took the RTL after a first round of restructuring of
the port paths, with the flow unchanged. Hold at FF with ideal clocks was
+2.1 ps or better in every run. Design repair left no slew or capacitance violation, and the global routing
estimates of runs d and e show no overflow, with M2 at 49% and M3 at 40% of
their tracks in run d.

4. Worst paths
--------------

The table groups the worst endpoints of runs d and e by boundary and loop.

==============================================  ========  ========  ===============================================
Path                                            Run d     Run e     Worst endpoint of run e
==============================================  ========  ========  ===============================================
Release inputs to registers                     -142.6    -112.4    ``u_waiter_lo.u_ram/addr_in[3]``
Collector loop, head register to wake outputs   -47.8     -45.1     ``wake_valid``
Collector loop, ``wake_pop`` to head register   -100.9    -12.1     ``u_wake_queue.load_held_reg/D``
Park inputs to registers                        -24.6     +14.0     ``u_park_queue.state[1][10]_reg/D``
Register to register                            +55.6     +60.2     ``u_bucket_table.head[55][2]_reg/D``
Walk loop, entry register to link read address  +314.0    +580.4    ``u_link.u_ram/raddr_in[1]``
==============================================  ========  ========  ===============================================

Slack is in ps. Every failing path starts at a port. In run d the release
path ran from ``rel_valid`` through eight levels of OR4 and OR5 gates into the
release queue pointers and the walk state:

.. code-block:: text

   Startpoint: rel_valid (input port clocked by clk)
   Endpoint: u_release_queue.count[2]_reg
           688.8  688.8 ^ input external delay
      2     20.8  734.6 ^ input198/Y (BUFx12f_ASAP7_75t_SL)
      1     58.9  814.0 v _37557_/Y (OR4x1_ASAP7_75t_SL)
      1     35.8  907.6 v _37610_/Y (OR4x1_ASAP7_75t_SL)
      1     50.7  981.7 v _37627_/Y (OR5x1_ASAP7_75t_SL)
      2     41.2 1093.1 v _37641_/Y (OR3x2_ASAP7_75t_SL)
      1     18.1 1195.0 ^ _46671_/Y (AND2x2_ASAP7_75t_SL)
                 -142.6   slack (VIOLATED)

The wake outputs cannot meet 0.10 T from the clock, because 30 ps of it go to
the clock uncertainty, and a scan flop at SS takes 59 ps to QN, the inverter
that gives the true value 16 ps and the port buffer 32 ps:

.. code-block:: text

   Startpoint: wake_queue[1]_reg (rising edge-triggered flip-flop clocked by clk)
      2     58.7   58.7 v wake_queue[1]_reg/QN (SDFHx1_ASAP7_75t_L)
      1     15.5   74.2 ^ _26269_/Y (INVx1_ASAP7_75t_SL)
      1     22.1   96.2 ^ place5047/Y (BUFx6f_ASAP7_75t_SL)
      1     31.8  128.0 ^ output289/Y (BUFx12f_ASAP7_75t_SL)
         -999.9   81.1   output external delay
                 -47.8   slack (VIOLATED)

5. Cause and fix
----------------

Run a failed by 406 ps on the bucket head lookup, from ``rel_bucket`` through
the 64-way head multiplexer to the waiter SRAM address, and by 300 ps on the
park inputs. Timing repair after detailed placement took the worst slack to
-261 ps at 7.8% SLVT. Removing the ABC fanout buffers at the floorplan stage
let design repair buffer from placed locations, and shrank the outline by 6%.
The split of the boundary budget was then moved by 0.10 T toward the bank,
which left the port paths of section 4 (run d). A first round of RTL
restructuring (run e) closed the park inputs and nearly closed ``wake_pop``,
and left the bucket head lookup from ``rel_bucket`` into the waiter SRAM
address at -112 ps and the wake outputs at -45 ps. The lookup needs less
logic between the port and the SRAM address, for example a bucket decode
that the top registers in the band. The wake outputs need about 0.13 T from
the clock, or head flops that hold the inverted value, so that QN drives the
port buffer without an inverter.

6. Run time and memory
----------------------

The table gives each stage of run e.

===========  ==========  ===========
Stage        Time (s)    Peak memory
===========  ==========  ===========
synthesis    46          212 MB
floorplan    21          583 MB
placement    418         1.12 GB
views        16 to 19    0.48 GB
===========  ==========  ===========

7. Not checked
--------------

There is no clock tree, so hold and the clock arrival at the port registers
are not known yet. The SRAM timing rests on typical views with a 10% derate,
so the figures on SRAM pins are estimates. The scan chains are not stitched,
so every SI pin is open. Placement was legal (``check_placement`` clean), and
``make sfe_bank-check-floorplan`` passed on run e. ``signoff run
signoff/sfe_bank.toml --early`` on runs c and e passed lock, placement and
taps, exceptions and constraints, and failed ``sdc``, because the bank's
configuration gives no ``[[timing.port]]`` budgets for the port delays,
drivers and loads that its SDC sets.

.. figure:: 02_bank_placement.png
   :width: 100%

   Run 2e, placed bank. Cells are coloured by unit, the SRAMs are grey.
