===================================
Minorca-SFE Chip Integration Notes
===================================

1. Design
=========

The semaphore and fence wait engine is delivered as the top level ``sfe``,
a strip between the queue parsers (north) and the L2 atomic unit (south)
that holds eight copies of the hardened bank partition ``sfe_bank`` in one
row. The chip places ``sfe`` as one hard block. The bank's views are
delivered as well, because the top's netlist instantiates ``sfe_bank`` by
name and the top's timing models are written with the bank's.

Two revisions are delivered. The base revision is the frozen design. The
ECO revision changes the 32-bit greater and less predicates inside the bank
(section 11), keeps every pin, the outline and the top's layout, and ships
in the next stepping. This document gives what the views do not show. Its
figures come from the specification (``doc/plan.rst``), the interface
specification (``doc/interface.rst``), the constraints and sign-off limits
(``constraints/``, ``signoff/``), or the named run record in ``runs/``.

2. Hand-off Views
=================

``make handoff`` builds both revisions into ``build/handoff/base`` and
``build/handoff/eco``, one folder for each level. It needs the final
databases of both levels (``make final``, then ``make eco`` for the ECO
revision). The files of one level are listed below, with ``NAME`` standing
for ``sfe`` or ``sfe_bank``.

.. table:: Hand-off files of one level

   ============================  ==========================================================
   File                          Contents
   ============================  ==========================================================
   ``NAME.gds``                  layout, with the SRAM cells empty (section 12)
   ``NAME.lef``                  abstract with pins, outline and obstructed layers
   ``NAME.v``                    final netlist without taps, fill and decap
   ``NAME_SS.lib`` and so on     timing model at SS, TT and FF, one session per corner
   ``NAME_SS.spef`` and so on    extracted parasitics for SS, TT and FF
   ``NAME_MODE_CORNER.sdc``      stand-alone constraints for ``func`` and ``shift`` at
                                 each corner
   ``NAME_pins.rpt``             every pin's edge, order along its edge, layer and
                                 position, from the final database
   ``../SHA256SUMS``             checksums of every file of the revision
   ============================  ==========================================================

The kit has one set of extraction rules, so the three SPEF files of a level
are the same extraction. Each timing model is written in a session that has
only its own corner loaded, with no driving cell on the ports.

The constraints count every port delay from the clock arrival at the
level's own registers, and the project's SDC finds that arrival in the
layout when it is read. The hand-off SDC gives it as a number instead, so
it reads without the project's scripts or the sign-off installation. The
arrival differs between corners by far more than any hold margin (run 26
top: 795.1 ps at SS, 518.1 ps at FF), so each mode has one file per corner,
which must be used with the Liberty and SPEF of that corner. On run 26's
bank (final) and top (routed, before its eco stage), the worst slack of
every port group read with the hand-off SDC equalled that of the project's
SDC within 0.1 ps, for setup and hold, at SS, TT and FF in func and at SS
and FF in shift. OpenSTA alone, with nothing but the bank's hand-off
netlist, SS SPEF, func SDC at SS and the kit's Liberty, read +6.1 ps of setup
and +19.3 ps of hold, the figures of the bank's run 26 sign-off at SS.

3. Outline and Layers
=====================

The outlines are locked sign-off limits (``die_area_um2`` in
``signoff/sfe.limits.toml`` and ``signoff/sfe_bank.limits.toml``). Both
levels have a core margin of 1.08 um. The outlines and layers are listed
below.

.. table:: Outline and layers

   ===================  ==============================  ==============================
   Item                 ``sfe``                         ``sfe_bank``
   ===================  ==============================  ==============================
   Die                  993.4 x 148.5 um                113.40 x 86.40 um
   Limit of die area    147,520 um2                     9,798 um2
   Core                 991.22 x 146.34 um              111.24 x 84.24 um
   Signal routing       M1 to M7                        M1 to M6
   Supply               M5 to M7 straps, M8 and M9      M5 and M6 straps, pins on M6
                        mesh, pins on M9
   Signal pins          M5 north and south, M4 west     M5 north and south
   ===================  ==============================  ==============================

The top's abstract obstructs M1 to M9 over its outline, all but a strip of
1.08 um at the east edge, so the chip routes nothing across it. The banks
stand in R0 at y = 29.160 um, with their west edges at x = 25.104, 146.496,
267.888, 389.280, 514.656, 636.048, 757.440 and 878.832 um (floorplan log of
run 26). The channel between banks 3 and 4 is 11.988 um wide and centred at
x = 508.650 um, which is the centre of the strip that the pin spans below
refer to.

4. Pins
=======

Each level's pins are placed in order by its floorplan script
(``flow/sfe/floorplan.tcl``, ``flow/sfe_bank/floorplan.tcl``), spread evenly
over a span of the edge. Buses run from bit 0 upward. Orders count from the
west end of the north and south edges and from the south end of the west
edge. The positions below are those of run 26, and the pin report of each
hand-off gives every pin of its database. The ECO revision keeps all of
them (its sign-off configuration freezes ports, pins and pin order).

4.1 Top, north edge
-------------------

The north edge carries the wait and wake channels on M5, 556 pins. The wait
data of all four channels are interleaved by park bus bit, so that the
router logic of one bit sits under its pins. Park bit p carries the wait
bit listed below in beat 0 and wait bit 44 + p in beat 1, and each park
bit takes eight pins: ``wait0_data`` at both bits, then ``wait1_data``,
``wait2_data`` and ``wait3_data``, beat 0 bit first.

.. table:: Beat 0 wait bit of each park bit

   =========  ===============
   Park bit   Beat 0 wait bit
   =========  ===============
   0 to 43    0 to 43
   44 to 59   112 to 127
   60 to 63   108 to 111
   =========  ===============

For example, pins 1 to 8 are ``wait0_data[0]``, ``wait0_data[44]``,
``wait1_data[0]``, ``wait1_data[44]`` and so on to ``wait3_data[44]``. The
groups along the edge are listed below.

.. table:: North edge of ``sfe``

   ==========  ===========================================================  ===================
   Order       Pins                                                         Span (um)
   ==========  ===========================================================  ===================
   1 to 256    wait data, park bits 0 to 31                                 358.65 to 492.65
   257 to 260  ``wait0_valid`` to ``wait3_valid``                           492.65 to 496.65
   261 to 264  ``wait0_ready`` to ``wait3_ready``
   265 to 282  ``wake0_data[0]`` to ``wake0_data[15]``, ``wake0_ready``,    496.65 to 508.65
               ``wake0_valid``
   283 to 300  ``wake1_data[0]`` to ``wake1_data[15]``, ``wake1_ready``,    508.65 to 520.65
               ``wake1_valid``
   301 to 556  wait data, park bits 32 to 63                                520.65 to 658.65
   ==========  ===========================================================  ===================

4.2 Top, south edge
-------------------

The south edge carries the release channels on M5, 260 pins over 433.65 to
583.65 um, as listed below.

.. table:: South edge of ``sfe``

   ==========  ==============================================
   Order       Pins
   ==========  ==============================================
   1 to 128    ``release0_data[0]`` to ``release0_data[127]``
   129, 130    ``release0_ready``, ``release0_valid``
   131 to 258  ``release1_data[0]`` to ``release1_data[127]``
   259, 260    ``release1_ready``, ``release1_valid``
   ==========  ==============================================

4.3 Top, west edge
------------------

The west edge carries the register port, the clocks, the resets and scan on
M4, 183 pins, as listed below. Within each channel of the register port the
pins follow the names' sort order.

.. table:: West edge of ``sfe``

   ==========  ==============================================================  ===============
   Order       Pins                                                            Span (um)
   ==========  ==============================================================  ===============
   1 to 14     ``reg_awaddr[0:11]``, ``reg_awready``, ``reg_awvalid``          0 to 93.0
   15 to 52    ``reg_wdata[0:31]``, ``reg_wready``, ``reg_wstrb[0:3]``,
               ``reg_wvalid``
   53 to 56    ``reg_bready``, ``reg_bresp[0:1]``, ``reg_bvalid``
   57 to 70    ``reg_araddr[0:11]``, ``reg_arready``, ``reg_arvalid``
   71 to 106   ``reg_rvalid``, ``reg_rready``, ``reg_rdata[0:31]``,
               ``reg_rresp[0:1]``
   107 to 110  ``rst_n``, ``clk``, ``reg_clk``, ``reg_rst_n``                  93.0 to 99.0
   111 to 183  ``scan_en``, ``scan_in[0:35]``, ``scan_out[0:35]``              99.0 to 148.5
   ==========  ==============================================================  ===============

The east edge has no pins.

4.4 Bank, north edge
--------------------

The bank has pins on its north and south edges only, because its east and
west edges face the neighbouring banks. The north edge holds 115 pins on M5,
as listed below.

.. table:: North edge of ``sfe_bank``

   ==========  ==============================================================  ===============
   Order       Pins                                                            Span (um)
   ==========  ==============================================================  ===============
   1 to 77     ``park_valid``, ``park_data[0:71]``, ``park_credit[0:3]``       0 to 37.8
   78 to 88    ``clk``, ``rst_n``, ``scan_en``, ``scan_in[0:3]``,              37.8 to 67.6
               ``scan_out[0:3]``
   89 to 115   ``wake_pop``, ``wake_valid``, ``wake_queue[0:15]``,             67.6 to 113.4
               ``stat_occupancy[0:7]``, ``stat_stall``
   ==========  ==============================================================  ===============

4.5 Bank, south edge
--------------------

The south edge holds the release bus, 120 pins on M5 over the whole width:
``rel_valid``, ``rel_addr[0:42]``, ``rel_bucket[0:5]``,
``rel_value[0:63]``, ``rel_seq[0:4]`` and ``rel_credit``, in that order.

5. Clocks
=========

Both clocks enter on the west edge and are listed below (interface
specification, section 2, and ``constraints/sfe.sdc``).

.. table:: Clocks

   ===========  ==========  ========================================================
   Port         Period      Source
   ===========  ==========  ========================================================
   ``clk``      1.111 ns    core clock, 900 MHz at SS, 0.63 V, 100 C
   ``reg_clk``  2.222 ns    divided from the core clock outside the block
   ===========  ==========  ========================================================

``reg_clk`` must be divided from the source of ``clk`` by the chip's clock
controller and arrive phase aligned, with its rising edges on every second
rising edge of ``clk``. The constraints give both ports the same source
arrival and time every crossing between the two clocks as a synchronous
path, and the block has no synchronizer between them. An offset between the
arrivals at the two pins therefore adds to the skew of those paths, whose
constraints assume none beyond the clock uncertainty (30 ps for setup, 8 ps
for hold).

Inside the top, ``clk`` runs as a trunk to the centre of the strip and a
balanced tree to the eight bank clock pins and the top's registers, whose
arrival is matched to the banks' own insertion delay (specification,
section 7.1). The mean arrival from the pins to the registers, which the
port budgets count from, is given below. The top's figures are from its
routed database of run 26, before the eco stage, and change a little with
each layout. The hand-off SDC of each build carries its own.

.. table:: Mean clock arrival at the registers (ps)

   ==========================  =====  =====  =====
   Clock                       SS     TT     FF
   ==========================  =====  =====  =====
   ``clk`` at the top          795.1  614.0  518.1
   ``reg_clk`` at the top      814.3  641.0  549.5
   ``clk`` in the bank alone   282.3  211.6  174.1
   ==========================  =====  =====  =====

The specification allows 100 ps of core clock skew across the hierarchy.
Flat timing of the top of run 32 with its bank measured 132.9 ps at SS,
107.7 ps at TT and 100.8 ps at FF, which is listed as open in
``signoff/pending`` (run 31's top: 91.7 ps at SS).

6. Resets
=========

Both resets are active low and synchronous, ``rst_n`` to ``clk`` and
``reg_rst_n`` to ``reg_clk``. Each must be held low for at least four
cycles of its own clock, and both must be asserted together at power-up
(interface specification, section 2). What each reset does alone is listed
below (interface specification, section 9).

.. table:: Resets alone

   ===============  ===============================================================
   Reset            Effect
   ===============  ===============================================================
   ``rst_n``        Empties every bank and drops every transfer in flight, so no
                    wait accepted before it is woken. Clears the event counters,
                    occupancy and stall counts. From the ``clk`` edge after the
                    first one that samples it low, ``waitN_ready``,
                    ``releaseN_ready`` and ``wakeN_valid`` are low, until at
                    most the 16th ``clk`` edge after the first one that samples
                    it high. The register port keeps working, reads of
                    core-domain registers return 0 and ``CTRL`` keeps its
                    value.
   ``reg_rst_n``    Returns the AXI4-Lite slave to idle, drops a transaction in
                    progress without a response and resets ``CTRL``. The port is
                    not ready during the reset and in the ``reg_clk`` cycle after
                    it. The core keeps running and its counters keep counting.
   ===============  ===============================================================

A transfer presented in the first cycle after either reset waits for ready
and completes normally (interface specification, section 9.3). ``rst_n``
has an input delay of half a core clock period (555.5 ps) and is pipelined
inside the block, because the kit's scan flops have no asynchronous reset
(specification, section 7.2). The register block samples ``reg_rst_n`` as it
arrives, within the register port's 780 ps budget.

7. Scan
=======

The design has full scan with 36 chains, each on one clock and inside one
level (specification, section 7.4). Top scan pins 4b to 4b + 3 carry the
four chains of bank b, and pins 32 to 35 the top's own chains. The chain
lengths of run 30 are listed below (scan chain reports of both levels).

.. table:: Scan chains

   =============  =========  ============  =======================
   Scan pins      Level      Clock         Flops per chain
   =============  =========  ============  =======================
   0 to 31        banks      ``clk``       1,324
   32             top        ``reg_clk``   46
   33 to 35       top        ``clk``       1,313, 1,314 and 1,313
   =============  =========  ============  =======================

In shift ``scan_en`` is 1, which selects the scan input of every scan flop
and opens every clock gate, and both clocks run at 100 MHz. A full load
therefore takes 1,324 shift cycles. In functional operation ``scan_en`` must
be 0, ``scan_in`` is ignored and ``scan_out`` carries no function.

In func ``scan_en`` is a constant 0 and is not timed. In shift it is left
free and is timed at sign-off, from its pin to the select of every scan flop
and the test enable of every clock gate across the whole strip, at the 100
MHz shift clock with an input delay of 30% of the shift period (3 ns) at
both levels. The timing views of both levels carry a setup arc on
``scan_en`` (the views stage keeps its setup paths, which the flow's own
constraints leave untimed), so the top's sign-off in shift times the path
from the top pin across the strip through each bank's arc, and the top's
views give chip integration the arc into the block. In the bank of run 32,
``scan_en`` reaches its last endpoint 1.72 ns after the bank pin at SS, with
5.12 ns of setup slack in shift. On the routed top of run 32 it reaches
the pin of the far bank (``u_bank7``) 3.94 ns after the top's pin, where
the bank's arc leaves 1.27 ns of slack, the worst setup path of the top's
sign-off in shift at SS (run 32). The top's hand-off Liberty views hold
setup and hold arcs on ``scan_en`` to ``clk`` and ``reg_clk`` at every
corner. ``scan_in`` and
``scan_out`` are timed at 30% of the shift period in shift and are bounded
by the shift period in func. The constraints define no capture mode, so
capture with ``scan_en`` at 0 is timed by the func constraints.

8. Port Budgets
===============

The port delays of the top are locked sign-off limits
(``signoff/sfe.limits.toml``) and count from the mean clock arrival at the
top's registers. Each input is driven by a BUFx4_ASAP7_75t_L and each
output drives 10 fF. The budgets in func are listed below, each for the
inputs and the outputs of its group. Every minimum delay is 0. ``scan_en``
is a constant 0 in func and has no budget there at either level (section 7).
In shift every port has 30% of the 10 ns period on each side.

.. table:: Port budgets of ``sfe`` in func

   ================================================  ===========  ========
   Ports                                             Clock        Delay
   ================================================  ===========  ========
   ``waitN_valid``, ``waitN_data``, ``waitN_ready``  ``clk``      450 ps
   ``wakeN_valid``, ``wakeN_data``, ``wakeN_ready``  ``clk``      500 ps
   ``releaseN_valid``, ``releaseN_data``,            ``clk``      550 ps
   ``releaseN_ready``
   ``reg_*``, with ``reg_rst_n``                     ``reg_clk``  780 ps
   ``rst_n``, ``scan_in``, ``scan_out``              ``clk``      555.5 ps
   ================================================  ===========  ========

The bank's budgets split each path between the two levels (specification,
section 9) and matter only to a user of the bank views, since every bank
pin connects inside the top. They are listed below, with T = 1.111 ns.

.. table:: Port budgets of ``sfe_bank`` in func

   =============================================  =========  ===================
   Ports                                          Direction  Delay
   =============================================  =========  ===================
   ``park_valid``, ``park_data``, ``rel_*``       in         0.52 T (577.7 ps)
   ``wake_pop``                                   in         0.83 T (922.1 ps),
                                                             held 0.06 T
                                                             (66.7 ps)
   ``wake_valid``, ``wake_queue``                 out        0.83 T (922.1 ps)
   ``park_credit``, ``rel_credit``, ``stat_*``    out        0.72 T (799.9 ps)
   ``rst_n``, ``scan_in``                         in         0.50 T (555.5 ps)
   ``scan_out``                                   out        0.50 T (555.5 ps)
   =============================================  =========  ===================

9. Supplies
===========

The top is fed from 46 supply bumps, 23 for VDD and 23 for VSS, in two rows
at y = 37.125 um and y = 111.375 um (a quarter and three quarters of the die
height), one bump over every M9 strap pair at a 43.2 um pitch (specification,
section 8). VDD and VSS alternate along each row and from one row to the
other. Each bump is a 16 um pad that meets its M9 strap at three points
6 um apart. These points are the supply sources of the drop analysis and are
listed in ``signoff/sfe.bumps.toml`` (69 points for each rail), which
``make bumps`` writes from the floorplan.

The specification allows a static IR drop of 3% on each rail, with each SRAM
taken as 2 mW. The limit is shared between the levels, since their drops
add, as listed below.

.. table:: Static IR drop

   ======  =========  ====================================  ===================
   Level   Share      Measured                              Source
   ======  =========  ====================================  ===================
   top     2%         1.43% on VDD, 1.56% on VSS            run 25 sign-off
   bank    1%         0.40% (2.83 mV)                       run 26 sign-off
   ======  =========  ====================================  ===================

The analysis takes the bumps' contact points as ideal sources, so the
package and the chip's own supply network are outside these figures. Each
bank draws about 21 mA on each rail (specification, section 8), and the
bank's sign-off power is 14.73 mW (run 26).

10. System Rules
================

10.1 Add of zero after every wait
---------------------------------

After every wait handshake, the queue parser must issue an atomic add of
zero to the wait's address, so that the L2 atomic unit sends a release with
the current word (interface specification, section 6.2). That release wakes
the wait if memory already satisfies it. Without it, a wait whose value was
written more than 16 releases of its bank earlier stays parked until the
next write to its word. A queue may also have at most one wait in the
engine, which the parsers keep and the engine does not check.

10.2 Full bank
--------------

A bank holds at most 128 parked waiters. A wait hashed to a full bank is
accepted as any other, and once the bank has compared it with a release to
its word from after its handshake (normally the parser's add of zero) and
found it unsatisfied, it is answered with a retry: a wake whose bit 15 is
set, with the queue ID in bits 14 to 0. A wait whose value is already in
memory is therefore still woken. The retried wait counts as not accepted,
and the parser must resend it under the rules of interface specification
section 8.2 (no sooner than 256 cycles after the retry, doubling on each
repeat up to 4,096, round robin among queues, the add of zero after the
resend, wake ready never dependent on wait ready, and no wait with queue ID
bit 15 set). A value that is written and overwritten between the retry and
the resend's add of zero is not seen, so predicates that stay true once
true are the safe use of a crowded bank. No wait port stays closed for a
full bank, so the hang of design review R13 cannot occur. The ``RETRIES``
register counts the retries of every bank, and ``WAKES`` includes them.

11. Revisions
=============

The ECO revision is made from the base revision's final databases as listed
in the specification, section 10. Its differences are listed below.

.. table:: ECO revision against the base revision

   ===================  ===========================================================
   Item                 ECO revision
   ===================  ===========================================================
   Function             A 32-bit wait orders its word by the wrapped difference
                        (memory - compare) mod 2^32 for greater, greater or equal,
                        less and less or equal (interface specification, section
                        4.1.1). A wait for greater than 0xFFFF_FFF0 is satisfied
                        by 0x0000_0005. 64-bit waits, equal and not equal are
                        unchanged.
   Sources              ``eco/01_wrapped_compare.patch`` (the bank's shared
                        compare module) and ``eco/02_wrapped_compare_bench.patch``
                        (reference model and rollover cases of the testbench).
   Bank layout          Patched on the base bank's final database, with ports,
                        pins, pin order, outline and clock tree frozen. At most
                        573 base instances may move, and no register is added.
   Top                  The base top's netlist, placement and clock tree. Its GDS
                        is streamed again with the ECO bank, and its Liberty is
                        written again with the ECO bank's timing.
   Views that change    Both GDS, the bank's netlist, SPEF and SDC, and every
                        Liberty. The pins of both abstracts and the top's
                        netlist stay as they are.
   ===================  ===========================================================

The ECO revision's bank is placed and repaired but not yet routed (run 27),
and neither of its levels has a sign-off run, so its hand-off cannot be
built yet.

12. Estimates
=============

The 24 SRAM macros (two ``fakeram7_128x64`` and one ``fakeregfile_128x64``
in each bank) have a typical timing view only and no layout in the kit.
They are timed at every corner with that view and a 10% derate, early and
late. The following figures therefore rest on it and are estimates:

* every timing figure of the bank through an SRAM pin, and with it the
  bank's timing models at SS and FF and the top's timing through the banks;
* the bank's power and the IR drop of both levels, which take each SRAM as
  2 mW on top of its Liberty power;
* the GDS of both levels, in which the SRAM cells are empty, so the SRAMs'
  own layout is not in the DRC or LVS of the block.
