=============================================
Minorca-SFE Interface Specification
=============================================

1. Design
=========

The semaphore and fence wait engine parks wait commands from the queue
parsers and wakes each queue when a release from the L2 atomic unit makes its
predicate true. It has four wait channels, two release channels and two wake
channels, all valid/ready, and an AXI4-Lite register port. The engine cannot
read memory. It knows the value of an 8-byte word only from the releases to
that word, each of which carries the whole word after the write.

Waits and releases are hashed to eight banks. Each bank holds up to 128
parked waiters in hashed chains and walks the chain of a bucket for every
release to that bucket. Banks 0 to 3 wake on ``wake0`` and banks 4 to 7 on
``wake1``.

This document states what is seen at the ports and registers. The testbench
(``tb/sfe_tb.sv``) and the reference model (``model/sfe_model_pkg.sv``) are
written from it.

2. Clocks and Resets
====================

The engine has two clocks and two resets, listed below. There is no
asynchronous clock.

.. table:: Clocks and resets

   =============  ==========  ============================================================
   Port           Period      Notes
   =============  ==========  ============================================================
   ``clk``        1.111 ns    core clock, every wait, release and wake port
   ``reg_clk``    2.222 ns    register port, rising edges aligned with every second
                              ``clk`` rising edge
   ``rst_n``      sync        core reset, active low, sampled on ``clk``
   ``reg_rst_n``  sync        register port reset, active low, sampled on ``reg_clk``
   =============  ==========  ============================================================

Each reset must be held low for at least four cycles of its own clock. Both
must be asserted together at power-up. Section 9 states what each reset does
alone.

3. Ports
========

Every channel is valid/ready. A transfer (handshake) happens at a rising
edge of the channel's clock at which valid and ready are both high. Valid never depends on
ready, and data must hold while valid waits for ready. Every output is driven
from a flop. The ports are listed below in the order of the module header,
grouped by edge.

.. table:: Ports of ``sfe``

   =====  ========================================  =====  =====  =========  ====================================
   Edge   Port                                      Dir    Width  Clock      Notes
   =====  ========================================  =====  =====  =========  ====================================
   West   ``clk``                                   in     1                 core clock
   West   ``rst_n``                                 in     1      clk        core reset, active low
   West   ``reg_clk``                               in     1                 register clock
   West   ``reg_rst_n``                             in     1      reg_clk    register reset, active low
   West   ``reg_awvalid``, ``reg_awready``          in,    1, 1   reg_clk    write address channel
                                                    out
   West   ``reg_awaddr``                            in     12     reg_clk    byte address
   West   ``reg_wvalid``, ``reg_wready``            in,    1, 1   reg_clk    write data channel
                                                    out
   West   ``reg_wdata``, ``reg_wstrb``              in     32, 4  reg_clk
   West   ``reg_bvalid``, ``reg_bready``            out,   1, 1   reg_clk    write response channel
                                                    in
   West   ``reg_bresp``                             out    2      reg_clk    always OKAY (0)
   West   ``reg_arvalid``, ``reg_arready``          in,    1, 1   reg_clk    read address channel
                                                    out
   West   ``reg_araddr``                            in     12     reg_clk    byte address
   West   ``reg_rvalid``, ``reg_rready``            out,   1, 1   reg_clk    read data channel
                                                    in
   West   ``reg_rdata``, ``reg_rresp``              out    32, 2  reg_clk    ``reg_rresp`` always OKAY (0)
   West   ``scan_en``                               in     1                 0 in functional operation
   West   ``scan_in``                               in     36                ignored in functional operation
   West   ``scan_out``                              out    36                read only in shift; low in the RTL,
                                                                             stitched later
   North  ``wait0_valid`` to ``wait3_valid``        in     1      clk        from the queue parsers
   North  ``wait0_ready`` to ``wait3_ready``        out    1      clk
   North  ``wait0_data`` to ``wait3_data``          in     128    clk        section 4.1
   North  ``wake0_valid``, ``wake1_valid``          out    1      clk        to the queue parsers
   North  ``wake0_ready``, ``wake1_ready``          in     1      clk
   North  ``wake0_data``, ``wake1_data``            out    16     clk        section 4.3
   South  ``release0_valid``, ``release1_valid``    in     1      clk        from the L2 atomic unit
   South  ``release0_ready``, ``release1_ready``    out    1      clk
   South  ``release0_data``, ``release1_data``      in     128    clk        section 4.2
   =====  ========================================  =====  =====  =========  ====================================

4. Data Formats
===============

Addresses are carried as field bits 43 to 0, which hold byte address bits 45
to 2. A word address in this document is the 8-byte word number, field bits
43 to 1. For example, byte address 0x1004 is field address 0x401, in word
0x200.

4.1 Wait command
----------------

A wait command has the layout below.

.. table:: ``waitN_data``

   =========  ===============  ==============================================================
   Bits       Field            Notes
   =========  ===============  ==============================================================
   43:0       address          byte address bits 45 to 2
   107:44     compare value    a 32-bit wait uses bits 75:44 and ignores bits 107:76
   110:108    predicate        table below
   111        size             0 for 32 bits, 1 for 64 bits
   127:112    queue ID         bits 126:112 returned on the wake, bit 127 must be 0
   =========  ===============  ==============================================================

The predicate reads "memory value OP compare value", with both sides
unsigned. Its codes are listed below.

.. table:: Predicate codes

   ====  ======================  =========================
   Code  Predicate               Satisfied when
   ====  ======================  =========================
   0     equal                   memory == compare
   1     not equal               memory != compare
   2     greater                 memory > compare
   3     greater or equal        memory >= compare
   4     less                    memory < compare
   5     less or equal           memory <= compare
   6, 7  reserved                never
   ====  ======================  =========================

A wait with a reserved code is accepted and parked like any other, but no
release satisfies it. It holds its queue and its waiter entry until a core
reset. In a full bank it takes no entry and is answered with a retry like any
other wait that a release does not satisfy (section 8), every time it is sent.

The ECO revision (section 4.1.1) changes how 32-bit waits order their
values. Everything else in this document holds for both revisions.

4.1.1 Wrapped compare (ECO revision)
------------------------------------

In the ECO revision a 32-bit wait orders its word by the wrapped difference
d = (memory - compare) mod 2^32, so that a fence counter keeps its order
across rollover. The memory word is ahead of the compare value when d is not
zero and below 2^31, and behind it when d is 2^31 or more. A difference of
exactly 2^31 therefore counts as behind in both directions. The codes then
read as listed below. A 64-bit wait keeps the unsigned compare of the whole
word, and equal and not equal are unchanged for every size.

.. table:: Predicate codes of a 32-bit wait in the ECO revision

   ====  ======================  ==================================
   Code  Predicate               Satisfied when
   ====  ======================  ==================================
   2     greater                 d != 0 and d < 2^31
   3     greater or equal        d < 2^31
   4     less                    d >= 2^31
   5     less or equal           d == 0 or d >= 2^31
   ====  ======================  ==================================

For example, a wait for greater than 0xFFFF_FFF0 is satisfied by a release of
0x0000_0005 in the ECO revision and not in the base revision.

4.2 Release
-----------

A release has the layout below.

.. table:: ``releaseN_data``

   =========  ===============  ==============================================================
   Bits       Field            Notes
   =========  ===============  ==============================================================
   43:0       address          byte address bits 45 to 2 of the write
   44         size             size of the write, 0 for 32 bits, 1 for 64 bits; not used
                               for matching
   63:45      reserved         ignored
   127:64     value            the whole aligned 8-byte word after the write, whatever the
                               size of the write
   =========  ===============  ==============================================================

Bits 95:64 hold the lower 4-byte half of the word (byte address bit 2 = 0)
and bits 127:96 the upper half.

4.3 Wake
--------

A transfer on ``wakeN_data`` answers one wait. It is either a wake, when a
release satisfied the wait, or a retry, when a full bank sends the wait back
to its parser (section 8). The fields are listed below.

.. table:: ``wakeN_data``

   =========  ===============  ==============================================================
   Bits       Field            Notes
   =========  ===============  ==============================================================
   14:0       queue ID         bits 126:112 of the wait
   15         retry            0 for a wake, 1 for a retry
   =========  ===============  ==============================================================

Bit 127 of a wait (bit 15 of its queue ID) must be 0, because the parser
could not tell its wake from a retry (section 8.2). The engine ORs that bit
into the retry bit, so a wait sent with it set is still parked and woken, but
each of its wakes reads as a retry at the port and in ``RETRIES``. The 1,024
queues of the GPU use queue IDs 0 to 1023.

A wait in bank b is answered on ``wake0`` when b is 0 to 3 and on ``wake1``
when b is 4 to 7.

4.4 Matching
------------

A release matches a wait when both lie in the same 8-byte word (field bits
43:1 equal). The release size and field bit 0 of the release are not used.
The waiter then selects the compared memory data as listed below.

.. table:: Compared data

   ==========  ===============  ==========================  ===================
   Wait size   Field bit 0      Memory data                 Compare value
   ==========  ===============  ==========================  ===================
   64          0 or 1           value[63:0] (bits 127:64)   bits 107:44
   32          0                value[31:0] (bits 95:64)    bits 75:44
   32          1                value[63:32] (bits 127:96)  bits 75:44
   ==========  ===============  ==========================  ===================

A 64-bit wait should use an 8-byte aligned address. If field bit 0 is 1, it
still compares the whole aligned word.

5. Bank and Bucket Hash
=======================

The hash folds the word address into ``FOLD = 3 + log2(BUCKETS)`` bits. For
every field bit i from 1 to 43, fold bit ``(i - 1) mod FOLD`` is XORed with
address bit i. The bank is fold bits 2:0 and the bucket is fold bits
``FOLD-1:3``. With 64 buckets, FOLD is 9, and a word number below 512 is its
own fold (bank = word bits 2:0, bucket = word bits 8:3). Both halves of a
word share a bank and a bucket.

6. Operation
============

6.1 Handshake order
-------------------

Every rule below refers to one order of all wait and release handshakes.
Transfers of earlier cycles come first. Within one cycle, the waits come
before the releases, wait channel 0 before 1, 2 and 3, and release channel 0
before release channel 1.

The value of a word at a wait's handshake is the value carried by the last
release to that word before the wait in this order.

6.2 Waits
---------

A queue may have at most one wait in the engine, from its handshake until
its wake or retry is delivered. The queue parsers keep this rule and the engine does
not check it. A wait port is ready only while every bank holds a free park
slot for that channel (two for each channel in each bank). Each bank takes one
park every two cycles, so waits that crowd into one bank slow their channels
down. A channel takes at most two waits in three cycles, because each wait
holds an entry of its channel's two-entry buffer until the second beat of its
park leaves. An accepted wait reaches its bank within 18 cycles. A bank with
no free entry returns a park's slot when it answers the park with a retry
(section 8), so a full bank holds a slot only until a release to the park's
word has been processed, and at most one walk longer.

After every wait handshake, the queue parser must issue an atomic add of
zero to the wait's address, so that the L2 atomic unit sends a release with
the current word. This release wakes the wait if memory already satisfies
it. Without it, a wait whose value was written more than 16 releases of its
bank earlier stays parked until the next write to its word.

6.3 Wakes
---------

The wakes follow the rules below.

1. A wait must be woken by the first release after it in handshake order
   whose word value satisfies it. A wait answered with a retry is bound by
   this rule only as section 8.1 states.
2. A wait may also be woken before that release, but only if the word's
   value at its handshake satisfies it. The engine can do so when that value
   is among the last 16 releases that the wait's bank processed.
3. No other wake ever happens, and a wait is woken at most once.
4. Waiters on one word woken by one release wake in handshake order.
5. Wakes caused by an earlier release to a word leave before those caused by
   a later release to that word, if the wait of the earlier one was accepted
   at least 32 cycles before the later release. A wait accepted closer to the
   later release can leave after its wakes, because its park may still be in
   transit (up to 18 cycles) when the later release walks the chain. It is
   then woken from the recent releases of its bank.
6. A wake under rule 2 may be caused either by the value at its handshake or
   by the first release that satisfies it.
7. The order of wakes on different words is free.

With ``wakeN_ready`` held high, every required wake is delivered within
2,400 cycles of its release handshake. A release can find eight releases of
its bank ahead of it (three in the input buffers of both release ports, four
on the bank bus and in the bank's release queue, and one being walked), so
its own walk is the ninth, and each walk of up to 128 waiters takes 256
cycles of walk steps and at most nine more for its start, the parks answered
before it and, after the last, the path to the wake port (9 x 265 = 2,385
cycles). A walk that waits for space in its bank's wake queue adds those
cycles.

A wait answered with a retry (section 8) is not woken. Its resend is a new
wait in every rule of this section. The order of a retry against any wake is
free.

6.4 Latency and throughput
--------------------------

The release-to-wake latency of a waiter at the head of its chain, counted
from the release handshake (cycle 0) to the wake handshake with
``wakeN_ready`` held high, is given below. A waiter behind others in its
chain waits one walk step of two cycles for each of them.

.. table:: Head-of-chain release-to-wake latency

   ==============================================================  ======
   Condition                                                       Cycles
   ==============================================================  ======
   idle engine                                                     6
   a park append of another bucket holds the waiter SRAMs in the   +1
   walk read cycle
   or a park append to the released bucket, started before the     +2
   release reached its bank, holds the lookup for its write and
   its link cycle
   the three other banks of the wake channel hold wakes            +3
   worst case of a release alone in its bank                       11
   a release on ``release0`` to an empty bucket of the same bank   +1
   in the same cycle, ahead of the release on ``release1``
   with it, a park append ahead of the release on ``release1``     +1
   worst case                                                      11
   limit of the specification                                      11
   ==============================================================  ======

The release router hands a bank one release per cycle, so the second of two
releases to one bank in one cycle reaches the bank a cycle after the first.
A release to an empty bucket holds the bank for that cycle only. A
head-of-chain waiter behind such a release therefore wakes 7 cycles after its
release in an idle engine, and within the limit in the worst case.

The table counts one park that reaches the bank around the release and is
not woken by it. Such a park delays the release by one of the rows above at
most. A release at the bank's lookup goes ahead of a park append that has not
started: a park of the released bucket waits until the release has passed it
and then appends behind the release's walk, and a park of another bucket
yields to it for one cycle. A park whose recent-release check falls in the
release's lookup cycle holds a release to its own bucket for that cycle
(plan section 6.2, rule 8) and is then passed, so its check and its append
never both delay the release. With a release on ``release0`` ahead, an
append to the released bucket cannot start in the cycle between the two
releases, so it adds one cycle there, not two.

Two parks to the bank of the release within a few cycles of it can each
delay the release, and the head wake can then take 12 cycles. This case
misses the limit (test=two_parks, section 11).

Both release ports accept a release in every cycle when their releases
spread over the banks. The stated throughput is two releases per cycle. It
holds with each port offered a release to a different bank in every cycle,
rotating over all eight banks, and with about one wait for every 20 releases
mixed in, each followed by its add-of-zero release. A bank processes a
release to an empty bucket in one cycle and walks one waiter every two
cycles, so long chains or dense waits in one bank lower the rate.

A release port can stop accepting in three cases. Its two-entry input buffer
fills when it holds a release for a bank whose release queue (four entries)
is full. It also holds releases to a bank while 16 releases have been sent to
that bank since the handshake of a wait for it that is still in transit. The
second hold lasts at most the 18-cycle transit. Because its ready is
registered, it also stops for one cycle after it takes a release while its
other entry holds one that was not sent to its bank in that cycle, such as
the second of two releases to one bank in one cycle.

7. Requests That Meet
=====================

The table below gives the outcome wherever requests meet on one address or
resource. An order not named here is free.

.. table:: Outcome of meeting requests

   ============================================  =====================================================
   Case                                          Outcome
   ============================================  =====================================================
   A wait and a release to one word in the       The release is after the wait. The wait is woken if
   same cycle                                    the release satisfies it.
   Two releases to one word in the same cycle    ``release0`` is older. The word takes the value of
   (``release0`` and ``release1``)               ``release1``. Wakes caused by ``release0`` leave
                                                 before those of ``release1``, and a waiter satisfied
                                                 by both is woken once, by ``release0``.
   Two releases to one word in consecutive       Processed in handshake order, with the same outcome
   cycles or on one channel                      as above. A release port stalled by backpressure
                                                 does not reorder them.
   Waits to one word on different channels       Handshake order decides (channel 0 first within a
                                                 cycle). One release wakes them in that order.
   Two 32-bit waits on the two halves of a word  One release can wake both. Each compares its own
   and a 64-bit release                          half, and they wake in handshake order.
   A 64-bit wait and a 32-bit write to either    The release carries the whole new word, and the
   half                                          64-bit wait compares all of it.
   A wait satisfied by a value written long      It parks. The parser's add-of-zero release wakes
   before (over 16 bank releases)                it (section 6.2).
   A release that leaves a value and a second    A wait accepted after the second release is not
   one that overwrites it, both queued in a      woken by the first value.
   busy bank, then a wait for the first value
   A wait matched by a recent release while its  Rules 4 and 5 of section 6.3 hold unchanged. When a
   bank's wake queue is full, and a younger      later release satisfies both waits and the older was
   wait on the same word                         accepted at least 32 cycles before it, the older wake
                                                 leaves first.
   Wakes of several banks on one wake channel    Round-robin arbitration among the four banks. The
                                                 grant passes on after every transfer, so no bank
                                                 starves.
   Waits of four channels to one bank            Served by age over the park bus, one park every two
                                                 cycles. Channels stop while their slots are taken.
   Wake backpressure                             Wakes wait in the two-entry output buffer of the
                                                 channel and in each bank's wake queue (eight
                                                 entries). A bank with a full wake queue pauses its
                                                 walk, so its release queue fills, and release and
                                                 wait ports can stop accepting. No wake is lost or
                                                 reordered, and the flow resumes when ready rises.
   A full bank (128 parked waiters)              Section 8.
   A retried wait and a younger wait on the      The younger wait can take an entry that a wake frees
   same word in a full bank                      before the resend arrives, and a release that
                                                 satisfies both then wakes it first. A queue that is
                                                 retried again and again can be overtaken in this way
                                                 without bound.
   A register access to core-domain state        Section 9.1.
   during a core reset
   A wait or release presented in the first      Section 9.3.
   cycle after a reset
   ============================================  =====================================================

8. Full Bank
============

8.1 Retry
---------

A bank holds at most 128 parked waiters. A wait hashed to a full bank is
accepted like any other while its channel has a free park slot there. Its
park is checked against the recent releases of the bank and compared with
every release that the bank processes, and it is woken without taking an
entry if a release satisfies it. A park that finds no free entry is answered
with a retry, which returns its slot, so that no wait port stays closed for
want of an entry. This rule was added after RTL freeze, following design
review finding R13, in which 137 waits on one word closed every wait port.

A park is answered with a retry in the first cycle in which all of the
conditions below hold.

1. Its check against the recent releases has been made and did not wake it.
2. The bank has processed a release to the wait's 8-byte word whose handshake
   came after the wait's (section 6.1).
3. The bank had no free entry at the start of the cycle.

In a bank that is already full, this is the cycle in which the release of
condition 2 is compared with the park, so no later release is compared with
it. A park whose release of condition 2 came while the bank still had a free
entry appends as before, or is retried in the first cycle in which the bank
has none. A release that satisfies the park in that cycle wakes it instead.
The decision is final. The park is not compared with any later release, and
its retry is sent even if an entry is freed before it leaves.

Condition 2 is normally met by the parser's add of zero (section 6.2), or by
a write to the word from another agent that comes before it. That release
carries the word's value as it is processed, so a wait whose value is in
memory then is woken and not retried. A park that finds a free entry before
the conditions hold takes it as before, so nothing changes while a bank has a
free entry.

The retry is placed in the bank's wake queue like the wake of a park matched
by the recent releases, and the park slot is returned when it is placed
there. Matched parks and retries enter the wake queue one per cycle, oldest
park first, only in cycles in which no walk is in progress, and the bank
takes no further release while one of them waits. The wakes of a walk in
progress therefore go first. The retry leaves on the wait's wake channel with
the retry bit set (section 4.3). With ``wakeN_ready`` held high it leaves
within the 2,400 cycles of section 6.3, counted from the handshake of the
release of condition 2, or of the handshake of the wait that took the bank's
last free entry if that came later.

A retried wait counts as not accepted from its retry on. At the ports this
means that a retry is allowed only when both of the following hold, and that
rule 1 of section 6.3 then applies to the wait only as the second item states.

* At some time between the wait's handshake and its retry, at least 128 other
  waits of its bank had been accepted and not yet answered.
* A release to its word followed its handshake before the retry, and the
  first such release did not satisfy it.

No later release is required to wake a retried wait, although one that
satisfies it may do so before the retry is decided. The first item counts
wakes that are still queued, so it is also checked directly. With
``wakeN_ready`` held high and a bank holding 127 waiters, a wait to that bank
must take the free entry and must not be retried.

This is the cost of the rule. A value that is written and overwritten between
the first release after a retried wait and the add of zero after its resend
is not seen by that wait or by its resend. A wait whose predicate stays true
once it is true, such as greater or equal on a fence counter that only grows,
is not affected, because the resend's add of zero carries a value that still
satisfies it.

The registers of a full bank show the values listed below.

.. table:: Registers of a full bank

   ==============  =============================================================
   Register        Contents
   ==============  =============================================================
   ``OCCUPANCY``   128
   ``STALLS``      counts the cycles in which a checked park waits for its
                   retry or its wake
   ``RETRIES``     counts each retry delivered at a wake port
   ``WAKES``       counts retries as well as wakes, since both are wake port
                   transfers, so the wakes alone are ``WAKES`` less ``RETRIES``
   ==============  =============================================================

8.2 Queue parser
----------------

From the handshake of a retry on, its queue has no wait in the engine. The
parser must keep the rules below.

1. It keeps the whole wait command until the wait's wake or retry is
   delivered, so that it can send the same command again.
2. ``wakeN_ready`` never depends on ``waitN_ready`` or on a wait handshake.
   A park slot is returned only when its retry enters the bank's wake queue,
   which needs space there, so a wake port that waits for a wait port can
   deadlock.
3. It sends the same wait again, on any channel, but not earlier than 256
   cycles after the retry's handshake, which is one walk of 128 waiters. The
   delay doubles with each further retry of the same wait in a row, up to
   4,096 cycles. The resend is a new wait with a new handshake, and its order
   against other waits is that of the resend.
4. It issues the atomic add of zero after the resend's handshake, as after
   every wait (section 6.2). An add of zero of the earlier handshake that was
   not yet issued when the retry arrived may be issued or dropped.
5. It serves its queues in round-robin order, with each resend counted as a
   command of its own queue, so that resends never hold back a queue whose
   command would free an entry.
6. It never sends a wait with bit 127 set (section 4.3).

Nothing more is needed before the resend. Every release that the bank
processed before the retry was decided has been compared with the wait, and
the add of zero after the resend carries the current word.

8.3 Progress and load
---------------------

Retries cannot stop the engine. Each one needs a release to the wait's word,
a park holds its slot in a full bank only until that release has been
processed, releases are never held for a park, and a bank processes its
releases in handshake order. A wait port can therefore stay closed while the
bank walks the releases queued ahead of the parks' adds of zero, but the
write that frees an entry or satisfies the waits is processed after at most
the releases accepted before it.

A queue whose wait stays unsatisfied in a full bank is retried once for each
resend, and its add of zero walks the chain of the word's bucket, which takes
two cycles for each waiter. In the case of finding R13, every such walk
covers 128 waiters and takes 256 cycles. Under the delays of section 8.2 rule
3, one retrying queue adds one such walk for every 512 cycles or more at
first, and one for every 4,352 cycles or more once its delay has reached
4,096 cycles. Nine queues at that delay keep the bank busy for 53% of its
cycles. While the walks of a bank exceed its time, its release queue fills
and the release ports stop as section 6.4 describes, for every bank while a
port's input buffer holds a release to it. A release queued behind such walks
then waits for up to eight of them, which the 2,400 cycles of section 6.3
cover. In the testbench's full_bank_hang run, the write that satisfies 128
waiters waited behind seven walks of 128 waiters, made by the adds of zero of
the waits sent to the full bank, and its last wake left 2,051 cycles after
its handshake. A wait that no release ever
satisfies, such as one with a reserved predicate, is retried in this way for
as long as its queue resends it and the bank stays full.

9. Resets
=========

9.1 Core reset alone
--------------------

While ``rst_n`` is low, every bank is emptied and every transfer in flight
is dropped, so no wait accepted before the reset is ever woken or retried. The event
counters, occupancy and stall counts clear. The outputs seen at the first
``clk`` edge that samples ``rst_n`` low still come from before the reset. A
wait or release taken at that edge is dropped, and a wake taken there counts
as delivered. From the next edge on, ``waitN_ready``, ``releaseN_ready`` and
``wakeN_valid`` are low. They stay so until the reset pipelines have finished
and the credits are loaded. The wait and release ports are ready by the 16th
``clk`` edge after the first one that samples ``rst_n`` high. A bank whose
clock gate is closed resets like any other.

The register port keeps working during a core reset. Reads of ``STATUS``,
the counters, ``OCCUPANCY`` and ``STALLS`` return 0 when their address
handshake is at or after the ``clk`` edge that follows the first one that
samples ``rst_n`` low. ``STATUS.core_ready`` reads 1 by the time the wait and
release ports are ready. ``CTRL`` keeps its value and can be written, and a
write to ``CLEAR`` has no further effect.

9.2 Register reset alone
------------------------

While ``reg_rst_n`` is low, the AXI4-Lite slave returns to idle and drops any
transaction in progress without a response. ``CTRL`` returns to its reset
value. ``reg_awready``, ``reg_wready`` and ``reg_arready`` are low during the
reset and in the ``reg_clk`` cycle after it, and ``reg_bvalid`` and
``reg_rvalid`` are low. The core keeps running, its ports keep their flow,
and the counters keep counting under the reset value of ``CTRL``.

9.3 First cycle after a reset
-----------------------------

In the first ``clk`` cycle after ``rst_n`` rises, ``wakeN_valid`` is low,
and the wait and release ports may still be not ready. A transfer presented
then waits for ready and completes normally. In the first ``reg_clk`` cycle
after ``reg_rst_n`` rises, the register port is not ready and has no
response valid. A request presented then is accepted in a later cycle and
completes normally.

10. Registers
=============

The register port is an AXI4-Lite slave on ``reg_clk`` with a 12-bit byte
address and 32-bit data. It takes one write (address and data in either
order or together) and one read at a time, and the two are independent.
Every response is OKAY. A read returns registers sampled at its address
handshake. A write acts at the ``reg_clk`` edge at which its response becomes
valid, so a read whose address handshake comes later sees it. Reads of
unmapped addresses return 0, and writes to them are ignored. Every writable
bit lies in byte 0, so a write changes a register only when ``reg_wstrb`` bit
0 is set. The registers are listed below.

.. table:: Register map

   =============  ==========  ======  ============  =========================================================
   Address        Name        Access  Reset         Contents
   =============  ==========  ======  ============  =========================================================
   0x000          ID          RO      0x5FE00100    identification
   0x004          CTRL        RW      0x00000001    bit 0 count_enable, other bits reserved and read 0
   0x008          STATUS      RO      0             bit 0 core_ready
   0x00C          CLEAR       WO      (reads 0)     writing 1 to bit 0 clears WAITS, RELEASES, WAKES,
                                                    RETRIES and every STALLS register
   0x010          WAITS       RO      0             waits accepted at the four wait ports
   0x014          RELEASES    RO      0             releases accepted at the two release ports
   0x018          WAKES       RO      0             transfers at the two wake ports, retries included
   0x01C          RETRIES     RO      0             transfers at the two wake ports with bit 15 set (section 8)
   0x020 + 4 b    OCCUPANCY   RO      0             parked waiters in bank b (0 to 128), b = 0 to 7
   0x040 + 4 b    STALLS      RO      0             cycles in which bank b had no free entry and held a checked
                                                    park that was neither matched nor retried
   =============  ==========  ======  ============  =========================================================

The counters, ``STALLS`` included, are 32 bits wide and wrap. They are kept
in the ``clk`` domain and count only while ``count_enable`` is 1. ``WAITS``,
``RELEASES``, ``WAKES`` and ``RETRIES`` settle within 32 ``clk`` cycles of
the last port transfer. ``OCCUPANCY`` and ``STALLS`` follow the work of the
bank, which can go on for up to 2,400 cycles after the last transfer when
long chains are walked, because a park joins its chain only when the walk of
its bucket has ended.

11. Verification
================

The testbench drives the ports as the queue parsers and the L2 atomic unit
would, and it checks every wake against the reference model. The model
applies the rules of section 6 to the waits and releases in handshake order,
with a memory image built from the release values. The testbench also
checks the reset rules of section 9 at every cycle and the register values at
quiet points.

The testbench keeps a signature of every output port, so that later RTL can
be held cycle-exact to the first verified RTL. In every ``clk`` cycle from
the end of the first reset, it feeds the vector below into a CRC-32
(reflected polynomial 0xEDB88320, start value 0xFFFFFFFF, no final
inversion), bit 0 first. Data bits enter only in cycles in which their valid
is high, and are 0 otherwise, so the signature does not depend on state that
no reset defines. ``scan_out`` is left out, because the netlist drives it
from the scan chains.

.. table:: Signature vector

   =======  ==========================================
   Bits     Signal
   =======  ==========================================
   3:0      ``wait3_ready`` to ``wait0_ready``
   5:4      ``release1_ready``, ``release0_ready``
   6        ``wake0_valid``
   22:7     ``wake0_data``
   23       ``wake1_valid``
   39:24    ``wake1_data``
   40       ``reg_awready``
   41       ``reg_wready``
   42       ``reg_arready``
   43       ``reg_bvalid``
   45:44    ``reg_bresp``
   46       ``reg_rvalid``
   78:47    ``reg_rdata``
   80:79    ``reg_rresp``
   =======  ==========================================

Each run prints its signature. The expected values are kept in
``tests/cases/signatures.hex``, written by ``tools/update_signatures.py`` from
the log of a passing run. A run with an expected value fails on a mismatch.
With ``+signature_check=1``, a run without an expected value fails too.

The runs are selected by ``+test=NAME`` and ``+seed=N``, as listed below.

.. table:: Testbench runs

   ================  ==========================================================================
   Run               Contents
   ================  ==========================================================================
   ordering          directed ordering cases, including a full bank racing a wait, eight waits
                     to one bank, semaphore reuse, two writes reordered across release
                     channels, cross-channel waits to one word, an overwritten value in a busy
                     bank, a value older than 16 bank releases, a 32-bit write that
                     satisfies a 64-bit wait, sixteen waits to one bucket in every bank, and
                     parks of two alternating channels appending while a release waits for
                     their bucket
   race              a wait and a release to one bucket at every offset from -4 to +8 cycles
   reset_core        ``rst_n`` alone in traffic and with an idle, gated bank, then transfers
                     in the first cycle after the reset, a core reset while every bank walks
                     a long chain, and ``CTRL`` and ``CLEAR`` written during a core reset
   reset_reg         ``reg_rst_n`` alone in traffic and in a half-done register write, then a
                     register access in the first cycle after the reset
   full_bank         a bank filled to 127 waiters that takes one more wait without a retry, a
                     park in the full bank kept until a release to its word comes, then
                     retried, waits to the full bank retried while the wait ports stay open,
                     their resends woken once the values are written, a value written and
                     overwritten between a retry and its resend that the resend misses, the
                     same two writes waking a wait that is still in the bank, and ten waits for
                     eight free entries, of which exactly two are retried
   full_bank_hang    137 queues waiting on one word of one bank and a queue whose wait comes
                     before the word's only release, each a command stream that resends
                     after a retry, failing when no stream advances for 8,192 cycles (the
                     case of message model fault 5), run at the end of full_bank and alone
                     by ``make bench-full-bank-hang``
   backpressure      wake ready held low and toggled under traffic, and the round-robin order
                     of four banks with queued wakes on each wake channel
   latency           head-of-chain latency over both SRAM slot phases with the other banks of
                     the wake channel busy, then the cases of bucket_park, prints
                     ``FIGURE head_wake_cycles`` over all of them
   bucket_park       a park of the released bucket, on another word, arriving around a
                     head-of-chain release: the release alone in its bank and behind a
                     ``release0`` to an empty bucket, with the other banks of the wake channel
                     busy, run at the end of latency and alone by ``make bench-bucket-park``
   two_parks         two parks to the bank of a head-of-chain release behind a ``release0``
                     to an empty bucket, the first to the released bucket and the second to
                     it or to another, one to five cycles ahead; fails while any head wake
                     takes more than 11 cycles (``make bench-two-parks``, outside sign-off)
   workload          sustained releases with waits and wakes mixed in, prints
                     ``FIGURE releases_per_cycle``
   registers         register map, strobes, counters, clear and count enable
   random            random traffic over all predicates and sizes, one run for each seed
   review            a recent-release match held behind a full wake queue with a younger wait
                     on its word, a park in a full bank through more than 32 releases, two
                     releases to one bank in one cycle ahead of a head-of-chain wake (prints
                     its worst latency as a ``NOTE`` line), and sweeps over every bank: parks
                     in every slot of a full bank, two waiters in every bucket with a repeat
                     of the tail's value that wakes nothing, a match in
                     every recent-release entry, an overwritten value, and wait and release
                     races
   ================  ==========================================================================
