Run 32: park append hold and scan_en setup arcs
================================================

1. Head-of-chain wake behind a park of its bucket
-------------------------------------------------

The case: wait W (64-bit, equal 0x2A) is alone on word A in bucket 23 of
bank 3, and banks 0, 1 and 2 of wake channel 0 hold three or four waiters
on one word each. Bank 2's word is released at cycle -4, those of banks 0
and 1 at -3, wait P (never satisfied) arrives on word B of bucket 23 at -3,
and at cycle 0 ``release0`` goes to an empty bucket of bank 3 while
``release1`` writes 0x2A to A. On the RTL before this run W's wake left at
cycle 12 in four of the eight combinations of three and four waiters, and
at 11 in the others, against the limit of 11.

Cause: P's beats reach bank 3 at -1 and 0 and its buffer check is made at
+1. From +3 P is live with a free entry, which closed bucket 23 to releases
(``blocking`` in ``rtl/sfe_bank_park_queue.sv``) until its two-cycle append
ended, so the walk took the release to A at +6 instead of +3 and pushed W's
wake at +9. Neither the latency table (interface section 6.4) nor plan
section 3.4 counted this wait.

Mend (``rtl/sfe_bank_park_queue.sv``, plan section 6.2, rule 8): a release
at the bank's lookup goes ahead of a park append that has not started. A
park of the release's bucket starts its append only after that release has
been taken and has passed it (a ``passed`` flag per slot, set by a take of
its bucket while the park is under check or live); a passed park closes its
bucket to the next release until it has appended, so a stream of releases
cannot hold it from its entry. A park of another bucket yields to a release
at the lookup for one cycle, but not in two cycles in a row (``yielded``).
The hold is formed from the picked park's bucket against the release bus's
bucket in one compare, because a first form that went through the walk's
``take`` read -30.5 ps at the bank's clock tree stage on
``rel_bucket[5]`` to ``u_park_queue.state[0][4]_reg`` (14 levels) and was
replaced before routing.

The yield is needed: without it (the hold on same-bucket releases only), a
park of the head's bucket could start its append beside the take of a
``release0`` to an empty bucket, and the ``release1`` to the head's bucket
one cycle behind then waited for both append cycles. A widened sweep on that variant gave a
12-cycle head wake (bank 1, other banks' releases at +3, park at -4); with
the yield the same sweep gives 11 at worst.

Tests (``tb/sfe_tb.sv``), each failing on the RTL before this run and
passing now:

* ``bucket_park_case``, the case above for the eight combinations of three
  and four waiters: 11 or 12 cycles before, 9 now;
* the release alone in its bank with a park of its own bucket on another
  word, parks at -6 to +3 and the other banks' releases from -6 to +4
  (240 trials): 12 cycles at worst before, 11 now;
* the same-bank pair of test=review with the park in the head's bucket,
  other banks' releases from -10 to +5 (330 trials): 13 at worst before,
  11 now.

They run at the end of test=latency, whose ``FIGURE head_wake_cycles`` now
reads 11 (9 before, with parks of other buckets only), and alone as
``make bench-bucket-park``.

Still missed: two parks to the bank of the release within five cycles of
it can each delay the release. ``make bench-two-parks`` (test=two_parks,
outside sign-off, 880 trials of the same-bank pair with a second park to
the head's bucket or to another, one to five cycles ahead of the first)
gives 12 cycles in 3 trials (7:322 8:170 9:166 10:182 11:37 12:3). On the
RTL before this run the same sweep gave more than 11 cycles in 195 trials,
up to 15. The test fails while the miss stands, and ``signoff/pending``
lists it (``head_wake_two_parks``).

The latency table of interface section 6.4 and plan section 3.4 now count
a park append to the released bucket (+2, for an append that started before
the release reached the bank), which brings a release alone in its bank to
11, the limit, and state that with a ``release0`` ahead a park adds one
cycle at most.

Committed signatures: every sign-off run of both revisions changes
(ordering, race, reset_core, reset_reg, full_bank, backpressure, latency,
workload, registers, random seeds 1 and 2, review), because the order of
appends and takes changes wherever they meet; test=latency and test=review
also gain the cases above and below. The ECO patches apply unchanged, and
the ECO revision's bench passes with its signatures.

The Murphi pipeline model (``make model``) takes the rule: a release at the
lookup holds the append of a park of its bucket that it has not passed, and
a walk start passes every checked park of its bucket. It passes (34,018,914
states, 232 s) and covers "a release passed a checked park of its bucket";
its fault 2 still fails.

2. Surviving mutant of the bank's draw
--------------------------------------

The bank's draw of the new RTL left the bucket table's
``walk_set_tail && walk_bucket == b`` condition of ``tail[b]`` (bucket 49)
stuck at 0 as a survivor. In the netlist the mutant drops only the walk's
priority over an append's tail write to the same bucket in one cycle, which
never happens: ``make proof-tail-priority`` proves that a walk's tail move
and an append's table write never meet on one bucket (k-induction, depth
8, 45 s, with invariants on the release queue, the walk, the append
sequencer and the arrival order, and the credits of both buses assumed),
and ``make selftest-tail-priority`` fails as it must on a copy whose parks
may append to the bucket under walk. A review sweep that wakes a chain's
tail alone in every bucket of banks 0 and 5 and then lets parks reuse its
entry was added too; it kills the tail update taken out for one bucket
(tried by hand for bucket 49), which the earlier runs did not.
