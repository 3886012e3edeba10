Floorplan and scan check of the placed levels
=============================================

1. Check
--------

``make sfe_bank-check-floorplan`` and ``make sfe-check-floorplan`` run
``tools/check_floorplan.tcl`` on the level's placed database, or on the
database that ``CHECK_DB`` names. The script prints one ``FAIL`` line for
each broken rule and ends with ``CHECK PASS`` or ``CHECK FAIL``. The target
passes only on the ``CHECK PASS`` line, so a script that stops early fails
as well, and make then exits non-zero. CI runs the bank's target after the
bank's placement. The top's target needs the top placed, which CI does not
do, so it runs outside CI.

The table lists the rules that the script holds each level to.

==================  =================================================  ==================================================
Rule                ``sfe_bank``                                       ``sfe``
==================  =================================================  ==================================================
Routing layers      the flow's top layer equals ``top_layer`` of       as for the bank (M7, supply pins on M9)
                    the limits (M6), supply pins on
                    ``top_supply_layer`` (M6)
Utilization         outline sized at 52%, placed at most 58%           reported only
Macros              three SRAMs in R0 at the east core edge            eight banks in R0 on one row, in order west to
                                                                       east, channels of 8 um and 12 um between banks 3
                                                                       and 4 within one site, none over 12 um
Keep-outs           no cell in an SRAM halo (1.08 um)                  no cell in a bank halo (1.08 um) or in an 8 um
                                                                       channel
Outline             (set by the SRAM column)                           bands of at least 23 um (north) and 27 um
                                                                       (south) of rows, aspect 6.3 to 7.7
Regions                                                                every cell of ``u_register_block`` and
                                                                       ``u_reset_scan_entry`` in the west column
Pin sides           ``rel_*`` south, every other pin north, on the     wait and wake in the middle third of the north
                    flow's pin layer                                   edge, release in the middle third of the south
                                                                       edge, the rest west, on the flow's pin layers
Scan                no flop or latch without a scan twin, SE of every  as for the bank
                    scan flop and clock gate driven from ``scan_en``
                    through buffers only
==================  =================================================  ==================================================

Chains are not stitched yet, so the script does not trace SI and SO.

2. Seen failures
----------------

A scratch copy of each placed database (runs 7a and 7b) was spoiled
by a short OpenROAD session outside the repository: one macro moved 3 um
west and turned to MY, one pin moved to the east edge, and one clock gate's
SE moved to a new net. The bank's target on its copy:

.. code-block:: text

   $ make sfe_bank-check-floorplan CHECK_DB=build/floorplan_check/sfe_bank_spoiled.odb
   utilization 53.8%
   FAIL u_link.u_ram is in MY, not R0
   FAIL u_link.u_ram is 11.37 um from the east core edge
   FAIL 833 cells in the halo of u_link.u_ram, e.g. place3217
   FAIL park_valid is on the east edge, not north
   FAIL _45673_ SE is not driven from scan_en
   scan: 5288 scan flops, 185 clock gates
   CHECK FAIL sfe_bank: 5 failures in build/floorplan_check/sfe_bank_spoiled.odb
   make: *** [Makefile:114: sfe_bank-check-floorplan] Error 1

The top's target on its copy:

.. code-block:: text

   $ make sfe-check-floorplan CHECK_DB=build/floorplan_check/sfe_spoiled.odb
   utilization 59.3%
   FAIL u_bank2 is in MY, not R0
   FAIL channel -108.192 um west of u_bank2, 8.0 um wanted
   FAIL channel 124.176 um west of u_bank3, 8.0 um wanted
   FAIL wait0_data[5] is on the east edge, not north
   FAIL u_register_block._4120_ SE is not driven from scan_en
   scan: 3942 scan flops, 49 clock gates
   CHECK FAIL sfe: 5 failures in build/floorplan_check/sfe_spoiled.odb
   make: *** [Makefile:115: sfe-check-floorplan] Error 1

In the copy the turned bank's box lies about one bank width west of its
origin, over bank 1, so the check reports both channels around it.

The top run 3d of the previous floorplan fails the new rules on the router
channel and the west column:

.. code-block:: text

   FAIL channel 8.046 um west of u_bank4, 12.0 um wanted
   FAIL 428 cells of the west column units lie outside it, e.g. u_reset_scan_entry.reset_stage_reg

3. Passes
---------

Both levels pass on runs 7a and 7b, in about 20 s each:

.. code-block:: text

   $ make sfe_bank-check-floorplan
   utilization 53.8%
   scan: 5288 scan flops, 185 clock gates
   CHECK PASS sfe_bank: build/sfe_bank/3_place.odb
   $ make sfe-check-floorplan
   utilization 59.3%
   scan: 3942 scan flops, 49 clock gates
   CHECK PASS sfe: build/sfe/3_place.odb
