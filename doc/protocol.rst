Protocol model check
====================

The merge, fill, retire, invalidate, replay and credit rules of S2AC are
checked in two Murphi models before the bank and miss-merge RTL is written.
Both models are in ``model/protocol`` and are run by
``bash model/protocol/run.sh`` from the repository root (Rumur 2025.02.02,
verifiers compiled with ``cc -O2 -mcx16``, 2 threads, 5 minutes each). The
script writes only under ``build/model`` and exits non-zero on any error,
violated invariant, deadlock, time-out or missing tool.

Models
------

``s2ac_messages.m`` is the message model. Every unit acts on its own, one
message at a time: ports issue lookups under credits, the bank answers
lookups, fills and invalidations in order, the top takes hits, misses,
markers and invalidation completions, the miss-merge table merges or
allocates, entries read out replays, and the walker answers walks in order,
changes a page and sends its invalidation. A message that its receiver does
not expect in its current state is an error.

``s2ac_pipeline.m`` is the pipeline model. One rule advances the whole block
by one ``core_clk`` cycle: the bank pipeline of 4 stages, the fill write that
takes the slot after a fill, the bank-slot priority (fill or invalidation,
replay, ports in round-robin order), the replay that takes its port's cycle,
credits, the miss queue with its flags, the walk entries with their parking
segments, the parking SRAM rule (a read-out takes its SRAM first), the marker
cycle in which the table takes no miss from that bank, and the one pending
invalidation. The miss queue has two offer registers in front of it, which the
table takes from. A pull decided at one edge moves the queue head into them at
the next, when they held at most one miss, so a miss that leaves the queue in
a cycle cannot be taken in that cycle. A take sets the take register and
leaves the head in place. In the next cycle the taken head is neither offered
nor replayed, a marker still compares with it and the pull counts it as held,
and it leaves the offer registers at the end of that cycle. The ownership
check counts the taken head in the walk entry that the take parked it in.
Ports and the walker act between cycles. The constant ``PLAN_CREDITS`` selects
the credit rule, and ``MARKER_SCOPE`` selects which misses a marker flags.

Sizes
-----

===================  =======  =================  ===================================
Item                 Model    Block              Why this size
===================  =======  =================  ===================================
ports                2        4                  two ports meet on one bank
banks                1        4                  all collisions are within one bank
pages                2        any                both map to one set
ways per set         1        4                  a second page evicts the first
walk entries         2        16                 a full table with two walks
parking slots        2        16                 a merge after an allocation
bank credits         2 or 3   8                  a held credit blocks the next one
miss queue           1        6                  credits less the offer registers
offer registers      2        2                  as the specification states
replay buffer        1        4                  the smallest that can fill
fill buffer          1        4, at most 2 held  the smallest that can fill
port buffer          2        2                  as the specification states
bank pipeline        4        4                  as the specification states
requests per port    3 (2)    1,024 tags         pipeline (message) model
page changes         1        any                one invalidation of page 0
===================  =======  =================  ===================================

At these sizes two lookups meet on the bank, a miss meets a fill of its page,
an invalidation meets an outstanding walk, a fill and a read-out, and the
table and replay buffer can both be full.

Left out
~~~~~~~~

Both models leave out the second bank, so the rule that two misses from two
queues may not use one parking SRAM in one cycle, the rule that the
lower-numbered bank's replay goes first, and the pair select, which alternates
between the two banks of a pair while both have a head, are not checked. They
also leave out region entries, domain and full invalidations (a single domain
is modelled), the domain context cache, and the attribute bits themselves. A
page's attributes are represented by a version number. The message model has
no slot priority and no timing, and it treats a miss queue and its offer
registers as one queue, because the offer stage changes when a miss moves but
no message. The pipeline model puts the replay buffer directly behind the
queue and the read-out, with one slot and no credits, so the replay credit
count and its read-out room rule are not checked. The model's marker flags and
holds back the queue in the cycle in which it leaves the bank, where the block
does both over two cycles through its registers.

Properties
----------

================  ===========================================================
Property          Check
================  ===========================================================
ownership         every accepted request is held in exactly one place (port
                  buffer, bank, miss queue, one walk entry's segment or the
                  replay buffer), and a free walk entry parks nothing
answers           an attribute word reaches a port only for an outstanding
                  request, so every request gets exactly one word
credits           free credits plus held credits equal the bank's credits, and
                  the miss queue never overflows
data              no attribute word with a version older than an acknowledged
                  invalidation of its page reaches a port
order             a marker arrives only for a filling entry of its page, and a
                  walk result only for an entry waiting for it
walks             a miss allocates a walk entry only for a page that the page
                  cache does not hold
deadlock          no reachable state in which every rule leaves the state
                  unchanged (Rumur stuttering check)
================  ===========================================================

The liveness check of Rumur (from every state a state without outstanding
requests can be reached) was tried on the pipeline model. It left most
constraints unproven and still reported no error, so it is not used and only
the stuttering check stands for deadlock.

Results
-------

===========================  =======  ===============  =====  ===================
Run                          Rule     States           Time   Result
===========================  =======  ===============  =====  ===================
messages                     spec     15,470           0 s    pass
pipeline                     spec     1,490,664        20 s   pass
pipeline_three_credits       spec     8,530,704        108 s  pass
pipeline_plan_credits        earlier  559,889          6 s    deadlock (expected)
messages_early_free          earlier  2,602            0 s    unexpected result
pipeline_marker_queue_only   earlier  22,968           0 s    second walk
pipeline_marker_no_pull      earlier  44,197           0 s    second walk
===========================  =======  ===============  =====  ===================

The run ``pipeline_three_credits`` is the pipeline model with 3 credits for
the bank, so that its miss queue of one entry is shorter than the credits
less one. Run once by hand with one offer register and the same queue, the
model reports a queue overflow, which shows that the overflow check is live.

The take register adds a cycle to every take, and with it the pipeline model
grows from 1,244,124 to 1,490,664 states and the run with three credits from
6,529,502 to 8,530,704 (108 s of its 5 minutes). Run once by hand with the
taken head offered again in the cycle after its take, the model breaks the
ownership check after 1,166 states, because the head is then parked twice.

The four runs with earlier rules pass in the script when they reproduce their
counterexample. The state counts of runs with errors vary slightly from run to
run because two threads search the state space.

Counterexamples
---------------

Credit return at the miss-queue exit. With a credit returned when a miss
leaves the queue and a fresh credit needed for each replay, the pipeline model
deadlocks. Two flagged misses hold both credits at the head of the queue, the
replay buffer holds a replay that waits for a credit, and the flagged head
waits for the replay buffer. A search on one thread finds the shortest trace,
22 steps with 14 cycles. The script's run on two threads recorded 27 steps, in
which a walk entry's read-out also waits for the replay buffer. The
specification therefore lets a request keep its credit until the lookup that
answers it hits, and a replay needs no new credit. With that rule the model
passes. The scenario is ``tests/cases/protocol/plan_credit_deadlock.txt``.

Stale entry freed early. When a stale walk entry is freed as soon as its last
parked miss has been read out, its walk may still be at the walker. The
message model then delivers that walk's result to a free or reallocated
entry with the same walk identifier in a trace of 11 steps. The models hold a stale
entry until its result has come back and been dropped, and they pass. The
scenario is ``tests/cases/protocol/stale_entry_early_free.txt``.

Miss moving into the offer registers at its marker. When a marker flags only
the miss queue (``MARKER_SCOPE`` 0), or the queue and the offer registers but
not the miss that the pull moves between them in the marker's cycle
(``MARKER_SCOPE`` 1), the pipeline model finds a second walk for a page that
the page cache holds. A search on one thread finds the shortest trace for both
rules, 17 steps with 14 cycles. On two threads the length varies from run to
run, and the recorded runs took 39 and 31 steps. A lookup of page A takes the
bank slot just before the first slot of page A's fill and misses. Its miss
reaches the queue one cycle before the marker, and the pull moves it toward
the offer registers in the cycle in which the marker arrives. It lands
unflagged, the walk entry is read out and freed, and in the next cycle the
miss allocates a new walk for page A. With the marker flagging the queue, the
offer registers and the miss in flight (``MARKER_SCOPE`` 2) the model passes.
The scenario is ``tests/cases/protocol/offer_marker_second_walk.txt``.

Decisions
---------

The models had to decide the following, and the interface specification now
states each of them.

* A stale walk entry whose walk was queued stays allocated, unmatched, until
  its walk result has arrived and been dropped, even after its last parked
  miss has been read out.
* A replay that misses (its page was evicted or invalidated after the fill)
  is a new miss. It goes to the miss queue with its credit and walks again.
* A flagged miss at the queue head and a read-out both go through the bank's
  replay buffer. The flagged head goes first, and the queue gives up at most
  one miss a cycle.
* An invalidation makes stale only entries whose result has not arrived. An
  entry whose fill has been sent completes normally, and the invalidation
  clears the page after the fill.
* A miss allocates the lowest free walk entry whose parking SRAM is not being
  read in that cycle.
* The offer registers are the head of the miss queue. A marker flags them and
  the miss moving into them in its cycle, and a flagged offer head replays
  like a flagged queue head.
* A miss reaches the offer registers a cycle after the pull that moves it, so
  the take never waits for the queue in its own cycle.
* The miss queue holds the bank's credits less its two offer registers, and
  at least one entry. The queue grows only in a cycle that begins with both
  offer registers full. The model checks this with 2 credits and with 3,
  where its queue of one entry is shorter than the credits less one.

The models' walker answers walks in the order of the requests and sends an
invalidation after every change of a page. The block itself accepts results
in any order, which the models do not cover.

Revision B0
-----------

Revision B0 changes the bank-slot priority, so the ECO revision carries a
patch of the pipeline model (``eco/b0_protocol.patch``). After ``FILL_RUN``
operations of the fill buffer in a row, the fill buffer sits out the next slot
that is not a fill's second slot, and the replay buffer and the ports take it
as if the fill buffer were empty. ``make eco-model`` runs the models of the
patched copy. The pipeline model runs at the revision's count of 3 and again
at 1, where a lookup can come between any two fills or invalidations. With one
fill buffer entry and two walk entries a row of three is rare in the model, so
the run at 1 carries most of the check.

====================  ============  =========  =====  ======
Run                   ``FILL_RUN``  States     Time   Result
====================  ============  =========  =====  ======
pipeline              3             1,491,644  18 s   pass
pipeline_fill_run_1   1             1,438,528  19 s   pass
====================  ============  =========  =====  ======

The counts are those of the model with the take register, in which the run
with three credits reaches 8,536,472 states in 114 s and every earlier rule
still reproduces its counterexample.

The message model has no slot priority and is unchanged. No property failed,
and the revision needed no rule beyond those in the interface specification's
section Revisions.
