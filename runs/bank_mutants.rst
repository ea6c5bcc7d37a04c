Bank mutants
============

The mutant check was run alone on the bank, with the bench testing the bank
where it stands in the top (five minutes)::

  FAIL  mutants      0 of 2 items passed, 308 s
          fail all: 50 % (at least 85), 15 of 30 caught
          fail control: 50 % (at least 70), 10 of 20 caught

The survivors fall in two groups. Region-table compare bits (an entry's
domain or base bit stuck, the lookup's domain bit stuck) survive because the
bench fills few region entries and never looks up a block that differs from a
held one in a single bit. The pseudo-LRU reset and the forwarding of valid
and LRU updates between back-to-back operations on one set survive because
the specification left the victim choice open, so the bench could not
predict it.

The specification now states the pseudo-LRU bits, their reset and their touch
rule, and the region table's round-robin pointer. The bench is being extended
with directed eviction sequences, near-miss region lookups over all 28
entries and back-to-back operations on one set. The design was not changed.

After the bench extension
-------------------------

With the bench predicting bank contents and sweeping all region entries and
sets (commit 0fb156c), the same check passes::

  mutants_percent 93.3 (at least 85)
  control_mutants_percent 95.0 (at least 70)

Two survivors remain: ``seen | lines[index]`` stuck at 1 in the region
table's write select, and bit 2 of the written pseudo-LRU row stuck at 0.
The pending row for the bank's mutants was removed.

At the top, with the same bench, the check gives 90.0% of 30 and 90.0% of 20
(594 s), against 73.3% and 65% before. Survivors include the never-reset
first stage of the core reset synchronizer in the fabric domain, the fill push
into the last slot of bank 3's fill buffer, and one bit of a set compare in
the pseudo-LRU update. The top's pending row was removed too.
