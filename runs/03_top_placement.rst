Top placement
=============

1. Flow
-------

Each run is ``make sfe-place`` on the full top with eight copies of the
placed bank. The bank enters as a black box from the views of its placed
database, a LEF abstract and one Liberty model for each corner, each written
in its own session without driving cells on the ports. The top's own logic
is synthesized, swapped to scan flops and placed like the bank, with timing
at SS from placement parasitics and ideal clocks against
``constraints/sfe.sdc`` in func.

2. Outline
----------

The strip holds, from south to north, the south band, the bank row and the
north band, with the west column at the west end of the bank row. Each band
is as high as its crossing wires need when they take half of the M4 and M6
tracks (20.8 and 15.6 tracks per um):

.. code-block:: text

   north band  420 wires / (0.5 x 36.5 per um) = 23.0 um, 23.22 um in rows
   south band  490 wires / (0.5 x 36.5 per um) = 26.9 um, 27.00 um in rows
   bank row    86.40 um bank + 2 x 1.08 um halo  = 88.56 um
   core        984.31 x 138.78 um, die 986.47 x 140.94 um, aspect 7.0

These are the figures of run d, with the bank at 112.97 x 86.40 um. The
eight banks stand in R0 at a pitch of 121.01 um, so the channels between
them are 8.05 um wide. Rows stop 4.05 um from each bank, so the channels
carry no cells, only power and the clock. The wait and wake pins take the
middle 300 um of the north edge (wake0 west of the centre, wake1 east of it),
the release pins the middle 150 um of the south edge, and the register port,
clocks, resets and scan the west edge. The supply grid has M1 and M2 rails,
M5 and M6 straps in the bands, M7 straps at a 10.8 um pitch across the whole
strip that reach the banks' M6 pins, and an M8 and M9 mesh for the bumps,
with the wider cut pitches of 0.078 um (V6) and 0.114 um (V8).

3. Runs
-------

The table lists the runs in order.

=====  ====================================================  ========  ==========  =============
Run    Change                                                WNS (ps)  TNS (ns)    Result
=====  ====================================================  ========  ==========  =============
a      first top                                             none      none        DPL-0033
b      rows stop at the channels                             -475.1    -757.1      placed
c      bank model, scan enable and placer settings fixed     +1.2      0           placed
d      RTL of both levels after the first restructuring      +2.6      0           placed
=====  ====================================================  ========  ==========  =============

4. Cause and fix
----------------

Run a stopped in detailed placement:

.. code-block:: text

   [WARNING DPL-0004] Placed in rows check failed (4592).
   [ERROR DPL-0033] detailed placement checks failed.

The channels between banks had rows, taps and end caps under a hard
placement blockage, which the legalizer counts as outside every row. The tap
stage now cuts the rows half a channel from each bank and the blockages are
gone.

Run b placed, but its timing showed two faults of the flow and not of the
design. The worst paths ended at the banks' ``scan_en`` pins (-475 ps), which
the flow leaves free so that repair buffers the scan enable. Their setup
belongs to shift, at 10 ns, so the flow's own mode now takes ``scan_en`` out
of setup timing, and sign-off still holds it by case analysis in each mode.
Paths from the banks' outputs arrived at -5.4 ns, because the bank model
held a clock tree path of 5,597 ps:

.. code-block:: text

   timing_type : max_clock_tree_path;
   cell_rise(scalar) {
     values("5596.68555");

``write_timing_model`` took the delay of the bank's unbuffered clock net as
its insertion delay. The views stage now sets the clock tree paths of a
placed bank to zero, as for the ideal clock that the arcs assume, until the
views come from the built tree. The placer's routability mode also counted
the banks' obstructions as overflow (52.9% of the tiles) and spent most of
the 16 minutes of run b on it, so the top places without it.

5. Results of run d
-------------------

The table gives the worst slack of each boundary and loop at SS.

======================================  ============  ==============================================
Path                                    Slack (ps)    Worst endpoint
======================================  ============  ==============================================
All paths                               +2.6          ``u_wake_collector.gen_port[1].space_reg/D``
Register to register                    +19.8         ``u_register_block.release_count[31]_reg/D``
Wait, wake and release ports            +107.3        ``wait0_ready_reg/D``
Bank outputs to top registers           +141.0        ``u_register_block.stall[7]_reg/D``
Release bus to the banks                +225.3        ``u_bank7/rel_bucket[2]``
Park bus to the banks                   +268.8        ``u_bank0/park_valid``
Collector loop                          +365.1        ``u_bank0/wake_pop``
======================================  ============  ==============================================

The worst paths start at the ``rst_n`` port, which arrives at half the period
and reaches the ready and collector registers through about ten buffers and
gates, since the reset is used before its first register. Hold at FF with
ideal clocks is +0.9 ps. One pin is 0.01 ps over the slew limit
(``place11395/A``, 320.01 ps against 320 ps). Standard cells, taps and banks
take 60% of the core, and 14 of 19,869 cells are SLVT. The global routing
estimate leaves 128 overflows (M2 36, M4 77, M6 15), all in the middle of the
north band next to the 556 wait and wake pins, where the wait router sits.

The table gives each stage of run d.

===========  ==========  ===========
Stage        Time (s)    Peak memory
===========  ==========  ===========
synthesis    24          163 MB
floorplan    21          587 MB
placement    529         2.39 GB
===========  ==========  ===========

``signoff run signoff/sfe.toml --early`` on run d gave SIGNOFF PARTIAL, with
lock, placement and taps, exceptions, constraints and ``sdc`` passed.

6. Not checked
--------------

These figures rest on the bank's model from a placed bank without a clock
tree, so the collector loop and the bus paths are estimates until the views
come from the bank's tree and the top's tree is balanced to it. Flat timing
across both levels was not run. The congestion at the north pins was not
worked on, and the scan chains are not stitched.

.. figure:: 03_top_placement.png
   :width: 100%

   Run 3d, placed top. The banks are grey.
