Design Review
=============

1 Review record
---------------

The plan was reviewed before any design work by reviewers who had no part in it and worked only from the
specification and the plan. Each finding below is a failing case that they could show step by step. The plan was
fixed where the case is a fault of the design, and the covering test or run is named with it. Rows R12 to R15 are
cases at the ports that were decided while the interface was specified. Rows R16 to R21 come from a second review,
after the first synthesis, of the changes made since (the bus budget, the ordering rules that the models settled,
8-byte matching, the parser's add of zero, the full-bank limitation and the bank's release rate). That review also
raised R13 from medium to high, because 137 queues waiting on one word are enough to close every wait port. Runs written ``test=NAME`` are runs of the
top-level testbench. The two Murphi models are ``models/sfe_messages.m`` and ``models/sfe_bank_pipeline.m``, run
by ``make model``, and ``MODEL_FAULT=N`` rebuilds the rule set that a finding describes so that the model shows its
counterexample.

The findings, their severity, the fix and the covering run are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 31 22

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Bank 3 is full. A wait for A greater or equal 10 is accepted and held outside the bank with no park slot. The
       release A := 11 walks and enters the RRB, 16 releases to other addresses push it out, and the wait parks
       later, misses and never wakes. Eight waits to one bank on the two-beat park bus also exceeded the stated
       transit bound.
     - high
     - A wait channel accepts only while every bank holds a free park slot for it. The release router holds
       releases to a bank while 16 have passed a wait for that bank in transit. A park is compared against every
       release that its bank processes.
     - test=full_bank, test=ordering (eight waits to one bank), both models, ``sfe_messages`` with
       ``MODEL_FAULT=1``
   * - R2
     - Bucket 17 holds entry 5. A wait checks the RRB at cycle 4 and misses, writes its tag at 5 and the old tail's
       link at 6. A release to the same address looks the bucket up at 5, sees tail 5 and stops, so the wait is
       linked after the release passed and was checked before its RRB write.
     - high
     - A park stays in the compared set until its last link write is visible to the next bucket lookup, and a
       check sees an RRB write made in the same cycle. A walk does not start on a bucket while a park appends to it.
     - test=race (every offset from -4 to +8 cycles), ``sfe_bank_pipeline`` with ``MODEL_FAULT=2``
   * - R3
     - Release A := 1 wakes queue 7. Queue 7 writes A := 0 and then waits for A equal 1. The first release is still
       in the RRB, so the wait wakes at once while A holds 0.
     - high
     - Waits and RRB entries carry the bank's release sequence number. A park matches entries at or after its
       stamp and, of the older entries for its address, only the youngest.
     - test=ordering (semaphore reuse), ``sfe_messages`` with ``MODEL_FAULT=2``
   * - R4
     - Bank 4 has no release credit in cycles 100 to 103. A := 1 arrives on release1 at 100 and A := 2 on release0
       at 101. Channel 0 wins at 104, so the waiter for 2 wakes before the waiter for 1 and the RRB's youngest
       entry for A holds 1 while memory holds 2.
     - medium
     - Both routers serve a bank by age, with channel 0 first only within one cycle.
     - test=backpressure (two-channel reorder under release backpressure)
   * - R5
     - Two waits to bank 5 arrive on wait0 and wait1 at cycle 0. A wait to A in bank 3 sits behind the second one
       from cycle 1, and a later wait to A on wait2 reaches bank 3 first, so a release wakes the later wait first.
     - medium
     - The wait router arbitrates each bank by age over every buffered wait, not only the channel heads.
     - test=ordering (cross-channel order)
   * - R6
     - The collector loop was split as 0.20 T out of the bank, 0.80 T in the top and 0.25 T into the bank, which
       adds to 1,389 ps against 1,081 ps. Each level could meet its share while the flat loop to bank 0 missed by
       about 310 ps.
     - high
     - The split is 0.10 T out of the bank, 0.65 T in the top and 0.12 T into the bank, with 0.12 T or more held
       back. If placement misses, each wake arbiter moves above the middle of its four banks.
     - collector loop in the placed-timing run records of both levels, flat timing across the hierarchy at SS
   * - R7
     - The park and release buses were split as 0.70 T in the top and 0.30 T in the bank. With bank 0's clock
       100 ps ahead of the center, the path has 981 ps against 1,051 ps of budgets before OCV on the unshared
       clock paths.
     - medium
     - The split is 0.60 T in the top and 0.28 T in the bank.
     - flat timing across the hierarchy at SS and FF
   * - R8
     - A walk read that falls in a park-write slot slips a cycle and the three other banks of wake0 add three, so
       the head wake lands at cycle 11 before closure adds anything. A band flop added later would also change the
       port signature.
     - medium
     - A walk read takes the first free cycle, the bucket lookup is made in the bank's input cycle (idle 6, worst
       10) and every band stage is in the first verified RTL with equal latency for every bank.
     - test=latency (``FIGURE head_wake_cycles``), the port signature of every run
   * - R9
     - Bank 6 holds 40 waiters and its clock gate is closed. ``rst_n`` is asserted alone for 20 cycles and opens
       no gate, so after reset the bank still holds 40 entries and wakes queues that were reset.
     - high
     - The bank's reset, registered a cycle ahead in the top, opens every gate for the reset pipeline's depth
       plus one cycle.
     - test=reset_core (idle gated bank), on RTL and in gate-level simulation
   * - R10
     - The cell limit is twice the estimate and the size check allows 1.5 times that, so a 60,000-cell bank passes
       while it needs 111% of the bank's area.
     - high by the sign-off rule
     - No change. The limit is a ceiling against a runaway netlist, since synthesis settings alone move the count
       by half. The planned size is held by ``BUCKETS``, the cell count reported at every synthesis against 24,000
       per bank and 12,000 at the top, and 52% utilization at RTL freeze.
     - cell count table of the trial-netlist run record, utilization check at RTL freeze
   * - R11
     - ``power.macro_mw`` adds 2 mW to each SRAM's own Liberty power, so each SRAM counts about 4.5 mW.
     - low
     - No change. The sign-off command cannot replace a macro's Liberty power, and the sum is stricter than the
       specification's 2 mW.
     - IR drop run at each level
   * - R12
     - A bank is busy in a long walk. A is written with 5 and then 0, and both releases are queued. A wait for A
       equal 5 is accepted while memory holds 0 and checks the RRB, whose youngest entry for A is still 5.
     - high
     - A park is neither checked nor appended until its bank has processed every release numbered before its
       stamp.
     - test=ordering (overwritten value), ``sfe_messages`` with ``MODEL_FAULT=3``
   * - R13
     - One bank holds 128 waiters. It keeps the park slots of the channels that sent to it, so those wait ports
       stop accepting for every bank until a wake frees an entry. A system in which that wake needs a blocked wait
       hangs.
     - high
     - Fixed after RTL freeze by the full-bank retry. A checked park in a bank with no free entry is answered with
       a retry (bit 15 of the wake data) once the bank has processed a release to its word from after its
       handshake, normally its add of zero, so a wait whose value is in memory is still woken. The retry is
       decided in the cycle in which that release is compared with the park, is final, and returns the park
       slot. The parser keeps the command, resends it after at least 256 cycles, doubling up to 4,096, and
       serves its queues in round-robin order. A retried wait counts as not accepted from its retry on. Its
       cost is stated: a value written and overwritten between the first release after the wait and the add of
       zero after the resend is missed, and a retried queue can be overtaken by a younger wait on the same
       word. Predicates that stay true once true are not affected.
     - test=full_bank, test=full_bank_hang, ``sfe_messages`` with ``MODEL_FAULT=5``
   * - R14
     - A wait whose value was written more than 16 bank releases earlier finds no RRB entry and parks until the
       next write, because the engine cannot read memory.
     - medium
     - Covered by the integration rule that the queue parser issues an atomic add of zero to the wait's address
       after every wait handshake, so a release carries the current value.
     - test=ordering (old value), both models (such a wait is never owed a wake)
   * - R15
     - The word at 0x1000 holds 0x00000001_00000000. A 64-bit wait for 0x00000002_00000000 is parked and a 32-bit
       write of 2 to 0x1004 follows. Matched on 4-byte addresses and the written half, the wait never wakes.
     - high
     - A release matches on byte address bits 45 to 3 and carries the whole 8-byte word after the write. The
       waiter's size and byte address bit 2 choose the compared half.
     - test=ordering (32-bit write under a 64-bit wait)
   * - R16
     - In the first synthesis the bank's input cycle (bucket head lookup among 64, then the SRAM read address) took
       about 360 ps against the 0.28 T (311 ps) that the bank had, while the band path from the centre needs only a
       flop and buffered wire.
     - high
     - The reserve grows to 0.17 T, because at 0.12 T only 3 ps was left for OCV on the unshared clock branches to
       an end bank once uncertainty and skew were taken. The split moved to 0.45 T in the band and 0.38 T in the
       bank, and after the first placement of the top, whose release band used about 0.25 T, to 0.35 T and 0.48 T.
     - placed timing of the bank (input paths) and of the top (band paths to bank 0 and bank 7), flat timing
   * - R17
     - Wake0 is held not ready and a bank's wake queue is full. An older park on word A matches the RRB but cannot
       push its wake. A younger wait on A parks into the bucket's chain, and a release satisfying both starts a walk,
       which wakes the younger waiter first.
     - high
     - A walk does not start on a bucket while a park of that bucket holds a matched wake that the wake queue has
       not taken. The RTL already met this. Checking it showed a one-cycle window in which a release was taken in
       the cycle of a matching RRB check, which now holds that release for one cycle.
     - test=review (matched park behind a full wake queue), the changed signatures of nine runs
   * - R18
     - Bank 2 is full. A park with stamp 3 misses its RRB check, the bank processes releases 3 to 18 to other words,
       and release 19 writes the awaited value. (19 - 3) mod 32 = 16 reads as older than the stamp, so the release
       is skipped and the wait never wakes.
     - high
     - A park carries a checked flag once it has become checkable, and every later release is compared with it
       without a stamp test. The RTL already met this, since its live compare has no stamp term.
     - test=review (more than 32 releases while a park waits)
   * - R19
     - Two releases reach one bank in one cycle. If the first, to an empty bucket, holds the bank's lookup for two
       cycles, the second (a head-of-chain waiter) wakes at cycle 8 when idle, and with the park-write slot and the
       other three banks of its wake channel at cycle 12, against the limit of 11.
     - medium
     - A release to an empty bucket occupies the bank's lookup for one cycle only. The engine stays idle after such
       a take, and only a take that starts a walk masks the next cycle. A live park compare that hits holds the
       take of its cycle, as a buffer check hit does. The review run measures 7 cycles idle and 11 at worst.
     - test=review (a same-bank pair ahead of the measured release)
   * - R20
     - At the M4 and M6 pitches, a 22 um north band holds 801 tracks and a 24 um south band 875, so the planned
       420 and 490 crossing wires take 52% and 56%, above the plan's half.
     - medium
     - The bands are 23 um and 27 um, and the die about 884 x 134 um.
     - floorplan check in CI, global route overflow of the top
   * - R21
     - The wait router needs the release router's sequence numbers and the release router needs the wait handshakes,
       but the bank row lies between the two bands and its channels were planned for power and clock only.
     - medium
     - The channel between banks 3 and 4 is 12 um wide and carries these signals, while the other channels stay at 8 um.
     - floorplan check in CI, placed timing of the top (paths between the routers)

2 Records
---------

The table below names, for each row, the run record that holds the covering
run's result. Testbench runs are those of ``signoff run --only bench`` on
the top, which CI repeats on every landing; run 13 lists their results on
the RTL of commit 5e46355, with those of both models and of the fault
variants that the rows name.

.. list-table::
   :header-rows: 1
   :widths: 6 50 44

   * - Row
     - Covering run
     - Record
   * - R1
     - test=full_bank, test=ordering; both models, ``sfe_messages`` with ``MODEL_FAULT=1``
     - testbench and models in run 13
   * - R2
     - test=race; ``sfe_bank_pipeline`` with ``MODEL_FAULT=2``
     - testbench and models in run 13
   * - R3
     - test=ordering; ``sfe_messages`` with ``MODEL_FAULT=2``
     - testbench and models in run 13
   * - R4
     - test=backpressure
     - testbench in run 13
   * - R5
     - test=ordering
     - testbench in run 13
   * - R6
     - collector loop in placed timing of both levels; flat timing at SS
     - runs 9 and 10 (placed); flat timing on the routed levels in runs 13, 14 and 18
   * - R7
     - flat timing at SS and FF
     - runs 13, 14 and 18 (all fail; see ``signoff/pending``)
   * - R8
     - test=latency (``FIGURE head_wake_cycles``), the signature of every run
     - testbench in run 13 (9 cycles)
   * - R9
     - test=reset_core on RTL and in gate-level simulation
     - testbench in run 13; gate-level simulation in the sign-off runs of runs 13 and 14
   * - R10
     - cell counts at synthesis; utilization at RTL freeze
     - runs 1, 9 and 10 (cell counts); utilization check in run 13
   * - R11
     - IR drop at each level
     - the bank's sign-off runs of runs 13, 14 and 18; the top's of run 14, whose IR
       drop failed (8.92% on VSS), and of run 18, on the current grid, which passes
       (1.46% on VDD, 1.54% on VSS against 2%)
   * - R12
     - test=ordering; ``sfe_messages`` with ``MODEL_FAULT=3``
     - testbench and models in run 13
   * - R13
     - test=full_bank, test=full_bank_hang; ``sfe_messages`` with ``MODEL_FAULT=5``
     - testbench and message model in run 28 (full_bank_hang failed on the RTL before the retry and passes
       with it, at the end of full_bank)
   * - R14
     - test=ordering; both models
     - testbench and models in run 13
   * - R15
     - test=ordering
     - testbench in run 13
   * - R16
     - placed timing of the bank and the top; flat timing
     - runs 9 and 10 (placed); flat timing in runs 13 and 14
   * - R17
     - test=review
     - testbench in run 13
   * - R18
     - test=review
     - testbench in run 13
   * - R19
     - test=review
     - testbench in run 13
   * - R20
     - floorplan check in CI; global route overflow of the top
     - CI on every landing; global routing of the top in run 13
   * - R21
     - floorplan check in CI; placed timing of the top
     - CI on every landing; run 13
