=========================================================
Minorca-SFE Semaphore and Fence Wait Engine Specification
=========================================================

1. Design
=========

The semaphore and fence wait engine (SFE) parks wait commands from the GPU's
1,024 hardware queues and wakes each queue when a write to the semaphore
aperture makes its predicate true. Four wait channels come in from the queue
parsers on the north edge, two release channels come in from the L2 atomic
unit on the south edge, and two wake channels return queue IDs on the north
edge. One engine serves every graphics, compute and copy engine.

Waits are hashed to eight identical bank partitions. A bank keeps its waiters
in hashed chains and walks a chain for every release that lands in its
bucket. The top level holds the wait router, the release router, the wake
collector, the AXI4-Lite register block and the reset and scan entry.

The engine is implemented in ASAP7. The core clock runs at 900 MHz
(1.111 ns) at the SS corner, 0.63 V and 100 C, from the first synthesis.
The ports, registers and data formats are given in the interface
specification (``doc/interface.rst``). This document gives the architecture,
the rules behind the three promises of the engine, and the physical plan.

1.1 Promises
------------

The engine keeps three promises at its ports.

1. A queue has at most one parked wait. This is a rule of the queue parsers,
   and the engine relies on it.
2. Waiters on one address that one release satisfies wake in the order of
   their wait handshakes. Wakes caused by an earlier release to an address
   leave before those caused by a later release to it when the earlier wake's
   wait was accepted at least 32 cycles before the later release (section
   6.3).
3. A release never misses a wait accepted before it, and a wait never wakes on
   a value that memory no longer held when the wait was accepted.

The engine cannot read memory. A wait whose value is already in memory is
woken by the release that the queue parser issues after every wait handshake
(an atomic add of zero, section 6.4).

2. Levels, Clocks and Modes
===========================

The names below are used by the constraints, the flow and the sign-off
configuration.

.. table:: Levels, clocks and modes

   ==================  ====================  ===============================================
   Item                Name                  Notes
   ==================  ====================  ===============================================
   Top level           ``sfe``               module ``sfe``
   Bank partition      ``sfe_bank``          hardened once, placed eight times
                                             (``u_bank0`` to ``u_bank7``)
   Core clock          ``clk``               1.111 ns
   Register clock      ``reg_clk``           2.222 ns, rising edges aligned with every
                                             second ``clk`` rising edge
   Modes               ``func``, ``shift``   shift runs every clock at 10 ns while
                                             the tester drives ``scan_en`` to 1
   Resets              ``rst_n``,            active low, synchronous to ``clk`` and
                       ``reg_rst_n``         ``reg_clk``
   Sizing parameter    ``BUCKETS``           buckets per bank, 64 planned, 32 to 128
   ==================  ====================  ===============================================

``reg_clk`` is divided outside the block by the clock controller that also
makes ``clk``, and arrives phase aligned. The constraints define it on its
port with its edges tied to ``clk``, so every crossing between the two clocks
is a timed synchronous path. No clock in the design is asynchronous.

3. Units and Pipeline
=====================

3.1 Top level
-------------

The top level contains the units below.

.. table:: Top-level units

   ====================  ===================  ===========================================================
   Unit                  Place                Function
   ====================  ===================  ===========================================================
   Wait router           north band, centre   two-entry skid buffer per channel with registered ready;
                                              bank and bucket hash; per-bank arbitration by age over
                                              every buffered wait; two-beat park transfer with the
                                              bank's release sequence number as stamp
   Release router        south band, centre   two-entry skid buffer per channel; hash; per-bank
                                              selection by age; 5-bit release sequence number per
                                              bank; release credits; the transit hold (rule 2)
   Wake collector        north band, centre   wake0 serves banks 0 to 3 and wake1 banks 4 to 7; a
                                              round-robin arbiter per channel that passes the grant on
                                              after every transfer; two-entry output buffers
   Register block        west column          AXI4-Lite slave on ``reg_clk``; identification, control,
                                              per-bank occupancy and event counters kept in the
                                              ``clk`` domain
   Reset and scan entry  west column          reset pipelines to every bank, scan port distribution
   ====================  ===================  ===========================================================

The wake arbiter follows the output channel control of "An Area-Efficient
Router for the Data-Intensive Architecture (DIVA) System", section 3.1. The
grant moves to the next requesting bank after every transfer, so no bank can
starve the others of its wake channel.

3.2 Bank partition
------------------

Each bank contains the parts below.

.. table:: Bank contents

   ==========================  ============================================================
   Part                        Contents
   ==========================  ============================================================
   Bucket table                ``BUCKETS`` entries of head, tail and valid, in flops
   Free map                    128 bits, one for each waiter entry
   Waiter SRAMs                two 128 x 64 single-port SRAMs (value, predicate, size,
                               word half and queue)
   Link SRAM                   one 128 x 64 two-port SRAM with bit mask (next pointer and
                               address tag)
   Recent-release buffer       16 entries of address, value and sequence number
   Release queue               4 entries, returned to the top by ``rel_credit``
   Park queue                  two slots for each wait channel, returned by
                               ``park_credit``
   Walk controller             one waiter every two cycles
   Wake queue                  8 entries with a head register
   ==========================  ============================================================

The hash is an XOR fold of byte address bits 45 to 3. Both halves of an
8-byte word therefore share a bank and a bucket, and one release value (the
whole aligned word) serves 32-bit and 64-bit waiters on that word.

3.3 Walk
--------

A release to a bucket with waiters starts a walk. One walk step takes two
cycles. In the first, the link and waiter SRAMs are read at the current
entry and the entry register loads. In the second, the predicate compare and
the unlink decision pick the next link-SRAM read address. The walk step is
one of the two one-cycle loops of the design, and it keeps at least 150 ps of
slack in the base revision for the late change (section 10).

3.4 Release-to-wake latency
---------------------------

The latency below counts from the release handshake (cycle 0) to the wake
handshake, for a waiter at the head of its chain with wake ready held high.

.. table:: Release-to-wake pipeline

   =====  ================================================================
   Cycle  Stage
   =====  ================================================================
   0      release handshake, input register loads
   1      hash, credit check, age order, south band wire, load of the
          band register beside the bank
   2      bucket lookup in the bank, RRB write and SRAM read address
   3      SRAM read, entry register loads
   4      predicate compare and unlink, wake queue push
   5      collector grant and bank pop, output buffer loads
   6      wake handshake
   =====  ================================================================

The idle latency is six cycles, and the three other banks of the same wake
channel can add three. A park that reaches the bank around the release adds
one of the following at most: its recent-release check, in the release's
lookup cycle, holds a release to its own bucket for one cycle (rule 8); its
append holds the waiter SRAMs in the walk read cycle for one cycle; or its
append to the released bucket, started before the release reached the bank,
holds the lookup for its write and its link cycle, two. A release alone in its
bank therefore wakes its head waiter within eleven cycles, the limit. A
release to an empty bucket on ``release0`` in the same cycle, ahead of it,
adds one, and must occupy the bank's lookup for one cycle only, since a
second cycle would bring the worst case to twelve. A park append does not
start while a release waits at the lookup: a park of the released bucket
waits until the release has passed it, and a park of another bucket yields
for one cycle (rule 8). Behind such a ``release0`` a park therefore adds one
cycle at most, and the worst case stays at eleven. Two parks to the bank
within a few cycles of the release can each add their cycle, and the head
wake then takes up to twelve cycles in the bench (test=two_parks), which
misses the limit. Every band stage is in
the first verified RTL, with the same latency for every bank, because port
behaviour is held cycle-exact from then on.

4. Memories
===========

Every SRAM sits behind a wrapper module. The project writes the behavioural
models of both macros, since the kit ships no usable model for either.

.. table:: SRAM macros of one bank

   ================================  ======================  ==============  ==========================
   Instance                          Macro                   Size (um)       Use
   ================================  ======================  ==============  ==========================
   ``u_waiter_lo``, ``u_waiter_hi``  ``fakeram7_128x64``     16.72 x 21.60   waiter entry
   ``u_link``                        ``fakeregfile_128x64``  8.36 x 33.60    next pointer, address tag
   ================================  ======================  ==============  ==========================

The waiter SRAMs are single-port, so a walk read and a park write never share
a cycle. A walk read takes the first free cycle, and a park write waits one
cycle when a walk read holds the port. The link SRAM reads for the walk and
writes with a bit mask. An unlink rewrites the predecessor's next pointer,
and a park writes the new entry's tag and then the old tail's next pointer.
Entry validity lives in the bucket table and the free map, so the SRAMs need
no initialization after reset.

The 24 macros have typical-only timing views. They are timed with a 10%
derate, and every figure that rests on them is an estimate.

5. Interfaces Between the Levels
================================

The bank's ports are on its north and south edges only, because its east and
west edges face other banks across narrow channels. Every boundary is
registered on both sides except ``wake_pop``, which closes the collector
loop.

.. table:: Bank ports

   ==========  ====================  =========  ================================================
   Bank edge   Port                  Direction  Contents
   ==========  ====================  =========  ================================================
   North       ``park_valid``,       in         two beats of 72 bits, beat 0 then beat 1 in
               ``park_data[71:0]``              consecutive cycles, ``park_valid`` high in
                                                both
   North       ``park_credit[3:0]``  out        one pulse for each freed park slot, one bit for
                                                each wait channel
   North       ``wake_valid``,       out        the wake head register, with the retry bit
               ``wake_queue[15:0]``             ORed into bit 15
   North       ``wake_pop``          in         the collector takes the head in this cycle
   North       ``stat_*``            out        occupancy count and stall level
   South       ``rel_*``             in         address bits 43 to 1 of the field, bucket,
                                                value, valid, and ``rel_seq``, the number
                                                of earlier releases to the bank since
                                                reset, modulo 32
   South       ``rel_credit``        out        one pulse for each freed release-queue slot
   North       ``clk``, ``rst_n``,   in, out    clock, bank reset, scan
               ``scan_*``
   ==========  ====================  =========  ================================================

A slot is free again from the cycle in which its credit pulse is high. After
a reset the top counts two free park slots for each channel and four free
release-queue entries in each bank, and the bank sends no credit for them.

The park beats are laid out as below.

.. table:: Park bus beats

   ====  ======  ==============================
   Beat  Bits    Field
   ====  ======  ==============================
   0     43:0    address
   0     59:44   queue ID
   0     62:60   predicate
   0     63      size
   0     65:64   wait channel
   1     63:0    compare value
   1     68:64   stamp
   ====  ======  ==============================

Bits 71:69 carry nothing in either beat. The wait router drives them low and
the bank reads none of them, which its sign-off configuration lists as
allowed unread inputs.

6. Ordering Rules
=================

The promises of section 1.1 rest on the rules below. Each rule names the
case that it closes.

6.1 Credits and transit
-----------------------

1. A wait channel accepts only while every bank holds a free park slot for
   it that no accepted wait has claimed yet, two slots for each channel in
   each bank. A wait in transit therefore never waits for space in its bank,
   only for its bank's park bus, which carries one park every two cycles. It
   reaches the park queue within 18 cycles of its handshake.
2. The recent-release buffer (RRB) of a bank holds the last 16 releases that
   the bank processed. The release router holds back releases to a bank
   while 16 releases have been sent to it after the handshake of a wait for
   that bank that is still in transit. The hold lasts at most the transit
   time, so it cannot deadlock.

6.2 Checks of a park
--------------------

3. Every wait carries its bank's release sequence number at its handshake
   as a stamp. It counts the releases to that bank whose handshake came
   before the wait's; a release in the same cycle counts as after the wait.
   Every RRB entry carries the sequence number of its release.
4. A park is neither checked nor appended until its bank has processed every
   release numbered before its stamp. Without this, a park could match an
   older release that a second queued release had already overwritten before
   the wait was accepted.
5. The park is then checked against the RRB. It matches entries at or after
   its stamp, and, of the entries before its stamp for its address, only the
   youngest, which holds the value that memory had at the handshake. A check
   sees an RRB write made in the same cycle.
6. The RRB check is made in the cycle that makes the park checkable. That is
   the cycle in which it enters the park queue, or, if releases numbered
   before its stamp are still queued, the cycle in which the last of them is
   processed. A check made a cycle later can miss a release that another
   release pushed out of the RRB in between.
7. From then on the park is checked against every release at or after its
   stamp that the bank processes, whether or not its RRB check has been made,
   until its last link write is visible to the next bucket lookup, or it is
   woken. A release numbered before its stamp is never compared with it. Once
   a park has become checkable it carries a checked flag, and every later
   release is compared with it without a stamp test. The 5-bit stamp would
   otherwise wrap for a park that waits through more than 16 releases in a
   full bank, and the next matching release would be skipped.
8. A park waits in the queue for a free entry or for the walk of its bucket to
   end. A release at the bank's lookup goes ahead of an append that has not
   started: a park of the release's bucket starts its append only after that
   release has been taken and has passed it, and a park of another bucket
   yields to the release for one cycle, but not in two cycles in a row. A park
   that a release to its bucket has passed appends before the next release to
   that bucket starts, so that a stream of releases cannot hold it from its
   entry; until then rule 7 compares it with every release. A walk does not
   start on a bucket while a park appends to it, and an append does not start
   while a walk of its bucket is in progress. A walk also does not start
   on a bucket while a park of that bucket holds a matched wake that the full
   wake queue has not yet taken, so that an older matched park is never
   overtaken by a younger waiter that the same release wakes. No release is
   taken in the cycle in which a park's RRB check matches, since the matched
   park holds its wake only from the next cycle on. No release to the park's
   bucket is taken in the cycle of the check itself, whose hit is known only
   a cycle later, since the walk of that release would push the park's wake
   behind its own (rule 9). The RTL is stricter than this rule and takes no
   release at all while any matched wake is held.
9. A park that its RRB check matches keeps its slot, and its wake is pushed
   only when no walk of its bucket is in progress, or by that walk's park step
   in queue order. Pushed at once, it would leave ahead of older waiters in the
   chain that the same release wakes a cycle later.

6.3 Order
---------

10. Both routers hand a bank its transfers in handshake order. Within one
    cycle, wait channel 0 is older than 1, 2 and 3, and release channel 0 is
    older than release channel 1.
11. A walk wakes its waiters in chain order, and then the matching parks of
    the park queue in their order. Each bank uses one wake channel, so the
    waiters that one release wakes on one address leave in handshake order.
12. Wakes caused by an earlier release to an address leave before those
    caused by a later release to it when the earlier wake's wait was accepted
    at least 32 cycles before the later release. A wait accepted closer to the
    later release can be woken after the later release's wakes, because its
    park may still be in transit when the later release walks the chain. It
    is then woken from the RRB by an earlier release.

6.4 Matching and values
-----------------------

A release carries the whole aligned 8-byte word after the write, whatever the
size of the write. Releases, waiters, parks and RRB entries match on byte
address bits 45 to 3. The waiter's size and its byte address bit 2 then select
the compared data: the whole word for a 64-bit waiter, and the lower or upper
half for a 32-bit waiter. A 32-bit write that completes a 64-bit value
therefore wakes the 64-bit waiter.

After every wait handshake, the queue parser issues an atomic add of zero to
the wait's address. The L2 atomic unit then sends a release with the current
word, which wakes the queue if memory already satisfies its predicate. Without
it, a wait whose value was written more than 16 bank releases earlier would
park until the next write to that word.

6.5 Full bank
-------------

A bank with no free entry answers a park with a retry once the park has
been checked and the bank has processed a release to its word whose
handshake came after the wait's. If the bank is already full, the retry is
decided in the cycle in which that release is compared with the park, so it
needs no walk to end and no later release can postpone it. The retry leaves
through the bank's wake queue with bit 15 of the wake data set, and it
returns the park slot, so the wait ports stay open. The parser resends the
wait after a delay and issues the add of zero after it, as after every wait.
The rule, its conditions and the parser's part are specified in section 8 of
the interface specification. It was added after RTL freeze because of design
review finding R13. In the earlier rule a full bank kept the slots of the
channels that sent to it, and 137 waits on one word were enough to close
every wait port. A release that could free an entry then had to come from a
queue whose next command was a blocked wait, and the system hung.

Parking the wait in a free entry of another bank was rejected. Each bank
partition is hardened and sees only its own releases, so the foreign entry
would need every release of its home bank forwarded across the strip, and
the recent-release check, the stamps and the wake order of section 6.2 and
6.3 would have to hold across two banks, which the models do not cover. The
retry keeps every bank's ordering rules as they are, because a retried wait
counts as not accepted from its retry on and its resend is a new wait in
handshake order.

The retry waits for a release to the wait's word, and not only for the
missed check, for two reasons. The add of zero that follows every wait
handshake can reach the bank after the park's check, so a retry decided at
the check could send back a wait whose value is already in memory, and its
resend could meet the same race again without bound. The first release to
the word after the wait carries the word's value, so a wait that memory
satisfies at that point is woken and never retried, as in the case of design
review finding R14, and the engine stays live. A walk that the release
starts may free an entry after the retry is decided. The park is retried all
the same, because waiting for the walk to end would let a stream of releases
to the bucket hold every park slot of the bank.

A decided retry is final. The park is no longer compared with releases, and
it drains to the wake queue like a park matched by the recent releases, one
per cycle, oldest first, in cycles with no walk in progress. A retry is not
ordered against the wakes of its bank, and none of the promises depends on
that order. The rule weakens the third promise for a retried wait. A release
accepted before the retry but processed after its decision is not compared
with the wait, so a value that is written and overwritten between the first
release after the wait and the add of zero after its resend is missed.
Predicates that stay true once true are not affected. A retried queue can
also be overtaken by a younger wait on the same word that takes an entry
freed before the resend arrives.

Retries cannot stop the engine, since each one needs a release to the full
bank. A queue whose wait stays unsatisfied keeps resending while the bank is
full, and the add of zero of each resend can walk a chain of 128 waiters in
that bank. The parser therefore waits at least one such walk (256 cycles)
before a resend and doubles the delay on every repeat, up to 4,096 cycles,
which bounds the load that section 8.3 of the interface specification
states.

The change is local to the park queue. The slot state takes its spare eighth
code for a decided retry, each slot gains a flag that records a release to
its word, and the recent-release check reports whether it found one. Bit 15
of the wake data carries the retry, and the register block counts the wake
port transfers that have it set, so the bank partition keeps its pins.

7. Clocks, Reset, Scan and Gating
=================================

7.1 Clock
---------

``clk`` enters at the west edge and runs as a trunk to the strip's centre,
where a balanced tree feeds the eight bank clock pins and the top's
registers. The top's registers are delayed to match the bank's own insertion
delay, so that skew stays under 100 ps across the hierarchy.

7.2 Resets
----------

Both resets are synchronous, because ASAP7 scan flops have no asynchronous
reset. The core reset is pipelined inside the block. The register block
samples ``reg_rst_n`` as it arrives, within the register port's input budget
of 780 ps.

A core reset (``rst_n``) alone empties every bank, clears the core-domain
counters and drops the transfers in flight. The wait and release ports are
not ready and the wake ports show no valid from the first reset cycle until
the reset pipelines have finished and the credits are loaded. The register
port keeps working during a core reset. Its reads of core-domain state
return the reset values, and the status register shows the core as not
ready.

A register reset (``reg_rst_n``) alone returns the AXI4-Lite slave to idle
and the control register to its reset value. The core keeps running and its
counters keep counting. The register port accepts no transfer during the
reset and in the cycle after it.

7.3 Clock gating
----------------

Each bank has one clock gate for the whole bank, enabled from registered
signals one cycle ahead of any arriving transfer, and gates for enabled
register groups that synthesis infers. The bank's reset, registered one cycle
ahead in the top, opens every gate for the reset pipeline's depth plus one
cycle, so that an idle, gated bank still resets. Every gate's test enable is
``scan_en``.

7.4 Scan
--------

Each bank has four scan chains and the top has four. Every chain stays on one
clock and inside one partition. Top scan pins 4b to 4b+3 belong to bank b,
and pins 32 to 35 to the top's own chains, one of which holds the register
port's flops on reg_clk. Shift runs at 100 MHz on both clocks. In func
``scan_en`` is a constant 0 and is not timed. The other scan ports carry no
function there, and their paths are bounded by the shift period (10 ns)
instead of the core clock's. Their hold is timed in both modes.

8. Floorplan
============

The outline is a strip of about 7:1 between the queue parsers (north) and the
L2 atomic unit (south). The bank order follows the data flow: banks 0 to 7 sit
west to east in one row, with the routers and the collector at the centre of
two bands.

.. table:: Floorplan regions

   ============  =========================  ===================================================
   Region        Size (um)                  Contents
   ============  =========================  ===================================================
   North band    967.2 x 30.8               wait router and collector at the centre, park and
                                            wake buses with their pipeline flops
   Bank row      8 banks of 113.4 x 86.4,   one bank partition each, all in R0
                 channels of 8, and 12
                 between banks 3 and 4
   South band    967.2 x 27.0               release router at the centre, release buses
   West column   24 x 146.3                 register block, reset and scan entry
   ============  =========================  ===================================================

The band heights come from the wires that cross the centre on each side. The
north band carries about 420 (four park buses of 73 wires each way from the
centre, wake and credit returns), and the south band about 490 (release buses
of 119 wires to four banks on each side, plus credits). They are set so that
these wires use at most half of the M4 and M6 tracks. At the M4 and M6 pitches
(48 nm and 64 nm) a 22 um band holds 801 tracks and a 24 um band 875, so the
bands were first 23 um (north) and 27 um (south).

The north band was later sized for 560 wires. At 23 um its M2, M4 and M6
were full where the park buses leave the wait router: a trial global route
of run 20 had 653 nets across the band at x = 470 um, the router's own
wires among them, and 232 nets took guides more than twice their half
perimeter plus 60 um, some of them around the bank row through the south
band. At 30.8 um the same trial had no such detour in the north band, and
its setup before repair improved from -777.6 ps to -145.0 ps. The die is
993.4 x 148.5 um (aspect 6.7).

The registers that launch the park and release buses stand beside the pins
of their own bank, in a placement region of a few rows next to the bank's
edge for each bank and bus. Their clock gates go with them, and their clock
comes from the bank's own clock pin through a short delay chain, so that a
bus is launched on the clock branch of the bank that captures it. The long
wire from the routers at the centre then lies ahead of the band register,
where the top has the whole cycle for the multiplexer and the wire, and the
band path itself is a flop, an inverter and a short wire. Left
free, placement drew these registers to the centre, where their inputs come
from, and the routed top of run 26 took up to 589 ps from the clock pin of
a band register to the pins of bank 0.

The wait router needs the release router's sequence numbers for the stamps,
and the release router needs the wait handshakes for the transit hold. These
signals cross the bank row in the channel between banks 3 and 4, which is
12 um wide, the most that the specification allows. Every other channel is
8 um wide.

Inside a bank the three SRAMs stand in a column at the east edge, with their
pins facing west. The walk controller and the link logic sit beside them, the
park logic toward the north edge and the release logic toward the south edge.
Channels between banks carry power and the clock, and the centre channel
also carries the signals between the two routers. The partitions route
on M1 to M6 and have their supply pins on M6. The top routes on M1 to M7,
carries M7 straps down to the banks and an M8 and M9 mesh. Each bank draws
about 21 mA on each rail, so the M7 straps stand at 5.4 um, the pitch of the
banks' supply pins, and the M8 straps at 10.8 um. This keeps the top's drop
under its 2% share, and still leaves about three quarters of the M7 tracks
to signals.

The top is fed from supply bumps in two rows, at a quarter and at three
quarters of the die height, with one bump over every M9 strap pair (43.2 um
pitch). VDD and VSS alternate along each row and from one row to the other,
so bumps of one rail stand 86.4 um apart in a row. Each bump is a 16 um pad
that meets its M9 strap at three points 6 um apart, and these points are the
supply sources of the drop analysis (46 bumps on the current floorplan).

Utilization is standard-cell area plus macro area over core area, and is 52%
in each bank at RTL freeze.

RTL freeze is declared on the RTL of commit 5e46355, the last commit that
changed ``rtl/``. At freeze, 52% utilization gives each bank 3,867.6 um2 of
cells after synthesis and 1,003.2 um2 of SRAMs over a core of 111.24 x
84.24 um, inside a die of 113.40 x 86.40 um with a margin of 1.08 um (bank
floorplan of run 12). The core height is set by the SRAM column, and the
width follows from the area. The top's die of 993.38 x 148.50 um (core
991.22 x 146.34 um) follows from the eight banks, their channels, the west
column and the two bands. Both outlines are fixed in the floorplan scripts
as these numbers, so that a later netlist change cannot move them. The bank's
script reports the width that its netlist would need at 52%, and the top's
script stops if the banks and bands no longer fit. The specification's
limits hold the same outlines as die areas of 9,798 um2 and 147,520 um2.
Any later RTL change needs a reason from a report, a review or a failing
test, which its commit names.

One change followed, at the top. The sign-off of run 14 timed ``rst_n`` into
the port ready and valid flops at -242.3 ps of setup at SS, because the
reset pin is on the west edge, its input delay is half a period, and the
ports lie some 600 um away at the centre of the strip. The port flops now
hold only the ``core_ready`` term, and their outputs are gated with
``rst_n`` registered once, by one flop for each band. The floorplan places
these two flops halfway between the reset pin and the centre, so that the
input path and the output path each take about half of the wire. Port
behaviour is unchanged cycle for cycle, which the testbench shows with the
signatures committed at freeze (commit 5046803).

The top's own logic was first estimated at 12,000 cells. With its function
complete, the top's synthesized netlist of run 26 (``build/sfe/1_synth.v``,
17,943 cells besides the eight banks, the same count as runs 22 and 23)
sets the corrected estimate at 18,000 cells. Every cell in that netlist
carries the name of its unit. The band registers are the park and release
bus flops toward the banks, counted with the clock gates and multiplexers
that serve only them. The counts per unit are listed below. The buffers
are those that synthesis inserts and the floorplan stage removes.

.. table:: Top cells by unit (run 26 synthesis)

   =====================================  ======  =====  ===========  =======
   Unit                                   Cells   Flops  Clock gates  Buffers
   =====================================  ======  =====  ===========  =======
   Wait router                             5,090  1,320           24      428
   North band registers (park buses)       3,993    560            8      653
   Release router                          2,509    556            4      129
   South band registers (release buses)    3,559    952            8      616
   Wake collector                            365     80            4       30
   Register block                          2,333    471            1      140
   Reset and scan entry                       94     12            0       69
   Total                                  17,943  3,951           49    2,065
   =====================================  ======  =====  ===========  =======

Most of the excess lies in the two bands (7,552 cells), which carry a
72-bit park bus and a 119-bit release bus to each of the eight banks, and in
the wait router's eight skid entries, whose park beats and compare values
take 1,064 flops. The clock tree, repair buffers and hold cells come later
and are not in these counts. After the eco stage of run 25 the top held
30,965 cells. The top's area follows from its crossing wires, not from its
cells (7.1% utilization in run 25), so the outline does not change.

9. Budgets
==========

Every path across a level boundary holds back 0.12 T or more for
uncertainty, skew between the levels and OCV on the unshared clock paths. The
buses hold back 0.17 T, because 0.12 T leaves only 3 ps for OCV once the
30 ps uncertainty and 100 ps of skew are taken, and the unshared clock branch
from the centre to an end bank is about 200 ps on each side.

.. table:: Boundary budgets (T = 1.111 ns)

   ===========================  ===============================  ======================================
   Path                         Top                              Bank
   ===========================  ===============================  ======================================
   Park and release buses       0.35 T in the band               0.48 T to the first register
   Collector loop               0.54 T (wire both ways, grant)   0.17 T clock to pin, then 0.17 T from
                                                                 ``wake_pop`` to the head register
   Static IR drop               2%                               1%
   Clock skew                   its registers and bank pins      a window of insertion delay
   ===========================  ===============================  ======================================

The port delays of the bank's own constraints follow from this split. The
park and release inputs arrive at 0.52 T, ``wake_pop`` at 0.83 T, and the
wake head must leave the bank by 0.17 T (an output delay of 0.83 T).

The first split gave the buses 0.60 T in the band and 0.28 T in the bank. The
bank's input cycle looks up the bucket head among 64 and drives the SRAM read
address, which took about 360 ps in the first synthesis against 311 ps, while
a band path from the centre to the end bank needs a flop (about 70 ps), about
400 um of buffered wire (about 200 ps) and no logic. The split was first moved
to 0.45 T in the band and 0.38 T in the bank. The first placement of the top
then showed the release band using about 0.25 T (225 ps of slack within
0.45 T), while the bank's lookup still needed about 0.48 T after placement,
most of it in the buffer tree of the bucket index, which selects among 64
entries of 7 bits. The split is now 0.35 T in the band and 0.48 T in the bank,
which leaves 0.10 T of margin in the band. Placed timing of the top must show
the band paths to every bank within 0.35 T, from the clock pin of the band
register to the bank pin. If the
collector loop misses at placement, each wake arbiter moves above the middle
of its four banks, with the output buffers staying at the wake pins.

The collector loop first gave the bank 0.10 T from clock to pin. A scan flop
to its output (59 ps), an inverter (16 ps) and the port buffer (32 ps) need
about 107 ps, against the 81 ps that 0.10 T leaves after the uncertainty. The
top's share of the loop showed 365 ps of slack at placement, so 0.03 T moved
from the top to the bank.

With the bank's clock tree built, the wake head register is clocked about
70 ps after the mean arrival from which the port budgets count. Its outputs
then missed the 0.13 T by 52 ps, and hold repair on ``wake_pop`` at FF
(45 ps) left no setup window in the 0.12 T. The top's share of the loop used
0.54 T at its last placement, so the top keeps 0.54 T, the bank gets 0.17 T
from clock to pin and 0.17 T from ``wake_pop``, and 0.12 T remains for the
uncertainty and the skew between the levels, as for every boundary path. The
top also holds ``wake_pop`` for 0.06 T after the edge, because hold repair
inside the bank would eat the bank's setup window, while the top's share of
the loop has slack for the delay. Flat timing of the loop judges the result.

The skew target of 100 ps counts every register and SRAM clock pin on
``clk`` at both levels, registers behind clock gates included, as flat timing
measures it: the late arrivals with the 5% derate, and the early arrivals
alike. A clock gate's own clock pin lies ahead of its leaves by construction,
and its gating check holds it instead. A bank sink arrives at its bank's
clock pin plus its insertion delay inside the bank, so the bank's share of
the target is a window of insertion delay, which the top's own arrivals place.
The routed top of run 26, extracted with sign-off's rules, gives the
arrivals listed below.

.. table:: Skew window of the bank (late arrivals, ps)

   ======  ==============  ===============  =============  ===========
   Corner  Top registers   Bank clock pins  Bank window    Run 26 bank
   ======  ==============  ===============  =============  ===========
   SS      815.7 to 906.9  585.6 to 597.1   231 to 309     279 to 353
   TT      621.1 to 704.8  466.7 to 476.9   148 to 234     211 to 268
   FF      518.2 to 599.9  404.0 to 413.9   106 to 194     173 to 224
   ======  ==============  ===============  =============  ===========

A margin of 10 ps is kept for OCV beyond the derate and for the difference
between each level's own extraction and the flat netlist, where hold inside
a block read 4 to 6 ps worse than in the block alone. The top spreads 91.2 ps
over its own 3,905 registers at SS, from the wake collector's tail flops on
the north gates tap to the bank reset and port gating flops on the bank
clock nets, so a split that adds the two levels' spreads would leave the bank
nothing. The bank's sinks must instead lie within the top's spread. No bank
sink may arrive earlier than the top's latest register less 90 ps, or later
than the top's earliest register plus 90 ps, which gives the window of the
table, counted from the bank clock pin. It is 77 ps wide at SS (86 ps at TT,
88 ps at FF), and its centre at SS lies 8 ps after the 262 ps at which the
top's delay cells expect the bank's registers. Any narrowing of the top's own
spread widens the window by as much.

Run 26's bank missed the window at every corner. Its mean register arrived
44 ps after the top's expectation at SS, and its SRAM clock pins, each one
buffer after a register leaf, 44 ps after the window's end. The bank's tree
therefore has strong SLVT clock gates (ICGx4 for the bank gate, ICGx2 for
the group gates), which take about 48 ps off every insertion at SS, and leaf
clusters of 12 sinks within 15 um. Each SRAM clock pin has a BUFx4 of its
own, fed from the net that drives the nearest register leaf buffer, so that
the SRAMs arrive after the registers but inside the window. That keeps some
useful skew for the release bucket's path into the SRAM addresses, which
missed setup by 22 ps at global routing with the SRAMs level with their
leaf's registers (a BUFx12f in place of the BUFx4). The
registers more than 15 ps ahead of the median at SS get one buffer more, and
the free entry flops keep their one buffer of useful skew, both inside the
window.

The bank routed with this tree clocks its sinks from 241 to 309 ps at SS,
184 to 236 ps at TT and 154 to 197 ps at FF, with its registers alone within
42, 34 and 31 ps. The SRAM clock pins come last, and ``u_waiter_lo`` ends
0.2, 1.5 and 2.3 ps past the window, inside the margin but outside the
share, so the SRAM clock buffers still need trimming.

10. Late Change
===============

A functional change after netlist freeze replaces the 32-bit greater and less
predicates with a compare of the wrapped difference, so that fence counters
survive rollover (interface section 4.1.1). It lands in the walk step and in
the RRB and park checks, which use one shared compare module. Both revisions
are delivered. The base revision's RTL, scripts and databases stay as they
are, and the ECO revision is built from them as listed below.

.. table:: ECO revision

   ===================  ========================================================
   Item                 Implementation
   ===================  ========================================================
   RTL and testbench    ``eco/*.patch``, applied by ``make eco-src`` to a copy
                        in ``build/eco/src``
   Reference netlists   base and changed RTL, synthesized by the level's script
                        with each compare instance's results kept as nets
                        (``flow/eco/reference_setup.tcl``)
   Patch                ``tools/eco_patch.py``: nets matched to the routed
                        netlist by random simulation and SAT proof, new logic
                        at the routed nets that carry a compare result, built
                        from proved routed nets near them where it can be,
                        copied cones for pins that still differ, the new
                        cells mapped again by ABC, and a proof of the whole
                        patched netlist against the changed reference
   Layout               ``flow/stages/eco_revision.tcl`` on the base
                        revision's final database: new cells in free sites,
                        every unchanged base cell locked, unread logic removed,
                        touched nets routed again
   Sign-off             ``signoff/sfe_bank_eco.toml`` with the base limits and
                        a ``[frozen]`` table against the base final database
   ===================  ========================================================

The patch adds 4,106 cells, moves the loads of 121 routed nets and rewires
6 register inputs, and 321 base cells are left unread and removed, where
synthesis of the change adds 2,119 cells. The wrapped compare needs the
order of bits 30 to 0 in each of the 25 compare instances, but the routed
comparators order the words from bit 31 downwards, and no routed net holds
a compare of bits 30 to k for any k. The changed reference spends 2,422
cells on that order, reading terms of its own unsigned compare that the
routed netlist lacks, and the patch has to build both.

The change adds no register, so no new flop needs a clock leaf or a scan
chain position, and the clock tree, the macros and the top stay as they are.
No spare cells were placed in the base layout, so every new gate is a new
instance. Section 3.3 asks the base revision to keep 150 ps of the walk
step for the change, which it did not fully keep (the ``walk_step_reserve``
item of the pending list).

11. Verification
================

11.1 Protocol models
--------------------

The ordering rules were model-checked with two Murphi models before the RTL
was written, and ``make model`` runs both with rumur (outside CI). Both check
the same properties. Every entry is free or in exactly one chain, and a queue
holds at most one wait in the engine. A wake is allowed only when its
predicate holds for a value that memory held at or after the wait's
handshake. Waiters on one address that one release wakes leave in handshake
order. A release wakes every wait accepted before it that it satisfies,
unless the wait has been retried (section 6.5), and the engine does not
deadlock. A message that its receiver does not expect (a
park with no free slot, a release into a full release queue, a wake for a
queue with no wait, a credit above its limit) is an error.

The message model (``models/sfe_messages.m``) has the queue parsers, both
routers, one bank and the wake port, exchanging waits, parks, releases,
credits and wakes as atomic steps in any interleaving. Its parsers issue the
add of zero after every wait, and its bank answers parks with the full-bank
retry of section 6.5. Releases other than the adds of zero are limited in
number, so a queue that could still wait while every wait port stays closed
is a deadlock. A retry must follow a processed release to the wait's word,
no processed release may satisfy the retried wait, and the first release to
its word after its handshake, in handshake order, must not satisfy it. A
release accepted before a retry but processed after it is not checked
against the retried wait, since the rule allows that miss. The bank model
(``models/sfe_bank_pipeline.m``) runs cycle by cycle with the bucket table,
chains in the link SRAM, the free map, the RRB with sequence numbers, the park
queue, the walk with its read and evaluate cycles, the two-step append, the
release queue and the wake queue. It has only the stalls and bypasses of
section 6. Their sizes and results are listed below.

.. table:: Model sizes and results

   ===============================  ===========================  ===========================
   Item                             Message model                Bank model
   ===============================  ===========================  ===========================
   Addresses (8-byte words)         2                            2, in one bucket or in two
   Values, predicates               0 to 1, equal and greater    0 to 2, equal and greater
                                    or equal                     or equal
   Queues                           3                            2
   Waits, releases per run          3 with resends, 1 and an     2, 3
                                    add of zero per wait
   Wait channels, park slots each   1, 1                         2, 1
   Entries, buckets                 1, one per address           3, 2
   RRB, release queue, wake queue   2, 2, unbounded              2, 1, 1
   States, run time                 4.6 million, 77 s            30.6 million, 295 s
   Result                           no error, three covers hit   no error, both covers hit
   ===============================  ===========================  ===========================

The run times were measured while other jobs loaded the machine. The models
leave out the following.

* The message model has one bank, so the hash, the bucket table and the
  collector are not in it. It has one entry, so a full bank is reached with
  one waiter and the order within a chain is left to the bank model. Its
  sizes were cut to two words, two values, three queues and one write from
  another agent to keep it under five minutes once the add of zero and the
  retry were added. Three queues are the fewest in which a wait can be held
  at a closed port while the other two hold the entry and the slot. With
  two writes from other agents it ran past 15 minutes (74 million states,
  no error found), and with two wait channels and one word past 10 minutes
  (30 million states, no error found), so neither size is checked in full.
  A case that needs three writes from other agents, such as a write to
  another word and two writes to the wait's own word after its add of zero,
  is not reached. The adds of zero of the other queues stand in for the
  write to another word.
* The bank model runs at most two waits, so a full bank is not reached in it
  and it has no retry. The cycle of the retry decision, the word flag, the
  recent-release check's report of a release to the word, and the drain of
  retries beside matched parks are checked by the testbench alone. Its
  queues hold one entry, and compare values are cut to 1.
* Every wait is 64-bit and every release carries the whole word, so the
  choice of the compared half for a 32-bit waiter is not checked. Reserved
  predicates, resets, scan and clock gating are not modelled.
* A retried queue may send any wait, not only the one it was sent back, at
  any time after the retry. The resend delay, the parser's round-robin
  order and the load of repeated adds of zero are not modelled, and livelock
  is not checked. A queue that keeps resending into a full bank is cut off by
  the wait limit of the run.
* Liveness is not proven, because rumur's liveness pass did not finish within
  five minutes. Deadlock is checked as the absence of a stuck state (message
  model) and of a state that only steps back to itself (bank model).

Rules 6, 7, 8, 9 and 12 of section 6 were settled while the models were
written. Each model was also rebuilt with a known-bad rule set
(``make model MODEL_FAULT=N``) to show that it catches the fault, as listed
below.

.. table:: Planted faults

   =======  ===========  =====================================================  =========================================
   Model    MODEL_FAULT  Rule set                                               Result
   =======  ===========  =====================================================  =========================================
   message  1            no release hold                                        missed wake
   message  2            no stamps, every RRB entry matches                     wake on a value not held at the handshake
   message  3            park checked before earlier releases are processed     retry before a release to its word
                                                                                was processed
   message  4            park checked one step late                             missed wake
   message  5            no retry, ports close on a full bank                   deadlock after 15 steps
   bank     1            no same-cycle RRB bypass                               wake on a value not held at the handshake
   bank     2            walk starts on a bucket while a park appends           waiters of one release out of order
   bank     3            RRB match woken during its bucket's walk               waiters of one release out of order
   =======  ===========  =====================================================  =========================================

Each counterexample is a directed case of the testbench's ordering run,
except that of message fault 5, which is the full_bank_hang run.
