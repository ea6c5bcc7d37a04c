ECO revision RTL
================

The ECO revision's RTL is two patches of the frozen sources,
``eco/a1_resolve.patch`` (revision A1, the partition's No Snoop resolve) and
``eco/b0_slot.patch`` (revision B0, the distributor's bank-slot arbiter), with
``eco/b0_protocol.patch`` for the pipeline model. ``make eco-src`` applied
them to a copy in ``build/eco/src``, ``make eco-synth`` synthesized both
levels of the copy, and the base bench ran on the patched RTL before any
bench patch existed. The base figures are from commit e1c61e1, and the ECO
figures from the patches of commits 5b0e763 (A1) and 84ae6e5 (B0).

Synthesis
---------

Both levels were synthesized by the unchanged ``flow/synth.tcl``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO revision
     - Change
   * - bank, placed cells
     - 13,724
     - 13,717
     - -7
   * - bank, flops
     - 3,771
     - 3,771
     - 0
   * - top, placed cells
     - 38,767
     - 38,232
     - -535
   * - top, flops
     - 9,550
     - 9,558
     - +8
   * - top, distributor
     - 11,268
     - 11,393
     - +125
   * - top, miss-merge table (not patched)
     - 11,644
     - 10,987
     - -657
   * - top, AHB-Lite registers (not patched)
     - 1,267
     - 1,264
     - -3

The flop counts are exact. B0 adds the eight count flops and A1 none, because
the allow bit already reaches the resolve stage in the lookup word. Every
register of the ECO netlists keeps its base name, and the top's only new
registers are ``u_distributor.fill_run[0]_reg`` to ``[7]_reg``. The first
form of the A1 patch read the allow bit through a wire named ``allow``, and
synthesis then named that flop ``allow_reg`` instead of
``resolve_word[69]_reg``, so the patch reads the bit in place. The cell
counts are not the size of the change. ABC maps each unit differently when
any name in the design changes, which moves the miss-merge table by 657 cells
although its RTL is untouched, and an unused wire added to the base bank
moved the bank by 5 cells (the first A1 patch gave +34). Mapped alone with
the same libraries, A1's ``honored``, ``snoop`` and ``cacheable`` take 3
cells against 4 in the base, and B0's count, ``fill_first`` and
``fill_issue`` take 8 cells and 2 flops for each bank against 2 cells, about
24 cells and 8 flops at the top. These cones are what the ECO on the routed
databases has to add.

A first form of B0 let a fill take the slot that no lookup takes, so the
fill's select waited for the port grants. It synthesized to 369 more cells
in the distributor, because the late select reached the 72-bit slot word and
the fill buffer's shift, where the placed top already had -31.8 ps (record
Top long paths, third attempt). In the kept form the fill buffer sits out
its slot whether or not a lookup takes it, so every select is made from
registers as in the base revision, at the cost of an empty slot in a stream
of fills with no lookup waiting.

Base bench on the patched RTL
-----------------------------

The base bench (``designs/s2ac_top_eco.json``, twelve runs) ran through
``signoff run ... --only design,bench`` on four copies of the sources. A
scratch configuration in the build folder named the patched files, and the
same bench passed all twelve runs on the base RTL first. The runs with A1
alone used the first form of the A1 patch (commit 8fb6fd7), which differs
from the final one only in the name of a wire, and the runs with A1 and B0
were repeated with the final patch.

.. list-table::
   :header-rows: 1

   * - Sources
     - Runs passing
     - Errors
   * - base RTL
     - 12 of 12
     - none
   * - A1 and B0
     - 0 of 12
     - every run fails on attribute words alone
   * - A1 alone
     - 0 of 12
     - as with A1 and B0
   * - B0 alone
     - 12 of 12
     - none
   * - A1 and B0, with the reference model's ``honored`` set to A1's rule
     - 12 of 12
     - none

In both runs with A1, every one of the 142 errors printed is an attribute
word that differs from the bench's expected word only in A1's way. The
request has No Snoop set, the base word has ``snoop`` clear, and the patched
word has ``snoop`` set, with ``cacheable`` set as well where the type is WT
or WB and the entry is cacheable. For example::

  BENCH ERROR t=95000 edge=101: attr3 word 00f801 for domain 0101 page 6c331eb00e tag 1 no_snoop 1 access 1, expected one of 00c801

The bench draws the allow bit at random, so a request with No Snoop set on an
entry without snoop override gets another word unless its allow bit is set
and its type is UC or WC. Every run but ``registers`` stops at the bench's
limit of 12 errors, and ``registers`` ends with 10. Each run was then
repeated from its command line with ``+max_errors=1000000``. All twelve ran
to their end, with 12,286 errors in all for A1 alone and 14,120 for A1 and
B0 (from 10 in ``registers`` to 3,655 in ``fabric_reset``), and every one
of them is of the same kind. With the one line of the reference model
changed to A1's rule the patched RTL passes every run, so nothing else
differs from the base revision that the bench can see.

B0 fails nothing in the base bench, because the bench checks slot order only
through the bounds that B0 keeps (credits, one operation a port in a cycle,
no lost response, the miss bound, hit latency). A probe added to a scratch
copy counted the slots that the fill buffer sat out: 90 over the twelve
runs, 14 taken by a port's request, 27 by a replay and 49 left empty, in
every run but ``registers``. The rule itself is checked only by the ECO
revision's own directed run (review finding R23).

Coverage of the patched top under the base bench, with A1's line in the
reference model, is 99.39% of lines and 99.46% of branches, as on the base
RTL, and no line of either patch is listed as uncovered. Mutants on the same
copy pass (27 of 30 caught or hung over all modules, 18 of 20 in control
logic). None of the 50 fell in either patch, and the five survivors lie in
code that the patches do not touch.

Patch application
-----------------

``make eco-src`` stopped on a copy of the A1 patch with one context line
changed (``Hunk #1 FAILED at 22``, ``eco: FAIL ... does not apply``) and on
the A1 patch given twice (``Reversed (or previously applied) patch
detected``), with exit status 2 both times. It removes its manifest before
it copies, so no later stage takes a half-patched copy.

Protocol model
--------------

``make eco-model`` ran the patched pipeline model at a row of 3 (926,016
states, 12 s) and of 1 (884,450 states, 10 s), both passing, beside the
unchanged message model and the two earlier-rule runs, which still reproduce
their counterexamples.

Mixed run on A1 and B0
----------------------

The ECO top's random run ``+test=mixed +seed=3`` failed on A1 and B0 with
the A1 bench patch (run of 2fa3714)::

  BENCH ERROR t=9513000 edge=10077: walk for domain 8001 page 5f64af6775, which is cached and cannot have been evicted

The same seed passes on A1 alone, whose slot timing is the base revision's
(2,253 requests, 1,389 walks). A monitor in a scratch build, which is not
kept, printed bank 3's slots and region-table writes. The page lies in a
1 GB block of domain 8001, and the lookup of another page of that block
missed first.

.. list-table::
   :header-rows: 1

   * - Edge
     - Bank 3
   * - 9902
     - lookup of page 5f64afc544 misses, which walks for the block
   * - 9994
     - lookup of page 5f64af6775, same block, misses
   * - 10003
     - region fill of the block for page 5f64afc544, written at edge 10005
   * - 10018
     - lookup of page 5f64afc544 hits, and the bench marks the block resident
   * - 10077
     - the miss of edge 9994 issues its own walk, and the bench stops
   * - 10093
     - region fill for page 5f64af6775 rewrites the same entry, and the replay
       hits at edge 10106

The design follows the specification here. A miss is merged by domain and
page, and a marker flags only misses of its own page, so a lookup of another
page that takes its slot before the block's fill misses and walks again. The
bench's residency record had no time. It held any hit of the block's key as
proof that every later walk of the block was a fault, even for a request
whose lookup took its slot before that hit. The same order can arise in the
base revision. B0 only moved the slots so that seed 3 met it.

The fix is in the bench, in ``eco/b0_bench.patch``. The residency record now
keeps the slot of the first hit seen since the last invalidation, and the
check fires only for a walk whose oldest waiting request was accepted at or
after that slot. With it all twelve runs pass on A1 and B0, ``mixed`` at
seed 3 among them (run of 9e4bf00, ``build/so_eco_bench``). The base bench
keeps the untimed check, so the frozen bench can report the same false walk
on some seed.

The B0 rule lets a lookup go ahead of a fill and never a fill ahead of a
lookup that has taken its slot. A lookup that goes ahead of its own page's
fill misses and is replayed after the marker, as section Revision B0 of the
interface specification states, so the rule lets no fill overtake a waiting
lookup of its page in a way that the specification forbids.

B0 slot order at the ports
--------------------------

A bench may not reach inside the design, so the B0 tests judge the slot order
from the ports alone (``eco/b0_bench.patch``, which applies after
``eco/a1_bench.patch`` and is taken by ``make eco-src`` with the others). A
word of a bank at edge *w* answers a lookup, request or replay, that took the
bank's slot at edge *w* - 7. Port 0 streams hits into one bank while port 3's
misses wait for their walks. The bench follows the bank's credits from the
words, and a slot in which port 0's oldest request waited with a credit while
no lookup entered went to the fill buffer.

Each bank gets six fills (four pages, a 2 MB block and a 1 GB block) against
a hit every five cycles. The six misses hold six credits, and such a stream
needs at most two, so port 0 waits only for the fill buffer. Bank 2 then gets
six page invalidations in a domain that no request uses, against a hit in
every cycle. The phase runs in ``+test=contention`` and checks that:

- port 0 never waits with a credit through more than six fill slots, or three
  invalidation slots, between two lookups, so no lookup starves;
- the longest row that port 0 waits through whole is exactly six slots for
  fills and three for invalidations, so the seventh and the fourth slot go to
  a lookup;
- each whole row of fill slots has an even length, so no lookup enters a
  fill's second slot;
- the last replay of the six walks comes while port 0's hits still run, so
  the fills do not wait for the lookups to end;
- 400 hits spread over the banks afterwards all take the fixed 8 cycles.

The phase fails on the base slot rule and passes on B0. The base row is the
ECO copy built without ``eco/b0_slot.patch`` (``make eco-src`` with
``ECO_PATCHES`` naming the other four patches, run of 9e4bf00,
``build/so_b0_base``)::

  BENCH ERROR t=2486000 edge=2633: fill rows: port 0 waited with a credit through 10 slots of bank 0 before edge 2381, above 6
  BENCH ERROR t=3674000 edge=3891: invalidation rows: port 0 waited with a credit through 4 slots of bank 2 before edge 3803, above 3

.. list-table::
   :header-rows: 1

   * - Slot rule
     - Fill rows, each bank
     - Invalidation rows, bank 2
     - ``+test=contention``
   * - base
     - 10 slots waited, no whole row
     - 4 slots
     - fails with 10 errors
   * - B0
     - longest whole row 6 slots, all even
     - longest row 3 slots
     - passes

ECO bench, coverage and mutants
-------------------------------

Both ECO configurations ran design, bench, coverage and mutants on the copy
that ``make eco-src`` builds from all five patches (commit 9e4bf00).

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
   * - top (``build/so_eco_top``)
     - 12 of 12 runs
     - 99.61%
     - 99.48%
     - 26 of 30 (86.7%)
     - 19 of 20 (95.0%)
   * - partition (``build/so_eco_bank``)
     - 12 of 12 runs, through the top bench
     - 100.00%
     - 98.75%
     - 28 of 30 (93.3%)
     - 19 of 20 (95.0%)

No drawn mutant lies in a line of either patch. Four of the top's five
survivors are the base revision's known ones (the offer stage's marker gate
clocked inverted, the never-reset first stage of a reset synchronizer, a
fill-push term of bank 3's fill buffer and a constant bit of the bank's LRU
update compare). The fifth, a control mutant, inverts that same compare
(``update_set == 8'(set)`` in bank 1), which the bench does not catch. The
partition's three survivors lie in the region table's lowest-line pick, the
LRU write data and the valid clear of a domain invalidation, none in the A1
resolve lines.

Because the draw missed the B0 lines, three changed forms of the B0 arbiter
were built by hand in scratch copies, which are not kept, and each ran
``+test=fill_rows`` (the contention run's B0 phase alone).

.. list-table::
   :header-rows: 1

   * - Changed arbiter
     - First errors of the fill rows
   * - a lookup may take every fill's second slot
     - rows of 7, 1, 5 and 3 slots, ``a lookup took bank 0's slot at edge 470 after 1 fill slots, inside a fill``, and second walks of filled pages
   * - after three fills the lookup takes the third fill's second slot, the
       form that review finding R23 describes
     - ``a lookup took bank 0's slot at edge 380 after 1 fill slots, inside a fill``
   * - the fill buffer waits while any request for its bank waits
     - no row at all on any bank, ``longest row of bank 0 is 0 slots``, and
       ``walk_rsp_ready`` low for 400 cycles later in the run

The check that the last replay comes while the hits still run did not fire in
the third form, because port 0's sparse stream leaves the fill buffer gaps.
The row checks catch it instead.

The fill rows add 1,883 core cycles to ``+test=contention`` (2,711 to 4,594)
and about 0.2 s to each of its runs, so bench, coverage and mutants together
grow by about 15 s of simulation. The residency change costs nothing.

ECO A on the closed partition
-----------------------------

ECO A ran once on the partition's final database of 4f37eda, in the ECO
stage at 4 threads (flow of b582e20)::

  eco: decision gate _15493_/C
  eco: added eco_a_no_snoop_gate at 58590 47385, driving eco_a_no_snoop
  eco: 4 cells added, 0 removed, 0 resized, 11 nets to route again
  eco: detailed route violations 0
  eco: routed setup wns_ps 17.6 tns_ps 0.0

Detailed routing went 183, 150, 153 and 0 markers in four iterations, 35
minutes in all, most of it in the first two, which cover the whole die.
Its whole sign-off with ``--record`` ends SIGNOFF PASS with 30 checks
passed, among them gate-level simulation, equivalence, frozen and the
disturbance goal (4 of 150 cells); the proofs are in
``runs/equivalence.rst``. The earlier trial on the second pass (run of
4b7d0f2) had to repair the base's own misses in the same run and disturbed
134 cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (4f37eda)
     - ECO A (b582e20)
   * - setup at SS (ps)
     - +17.4
     - +17.6
   * - hold at FF (ps)
     - +7.3
     - +7.9
   * - synthesized cells
     - 13,724
     - 13,717
   * - disturbed cells
     - 
     - 4
   * - sign-off
     - PASS, 29 passed
     - PASS, 30 passed

ECO A rebuilt on a new machine
------------------------------

``make eco-s2ac_bank`` at 6 threads on the rebuilt partition (section
Rebuilt on a new machine of the partition's floorplan record), after
``make eco-src eco-synth`` (commit 506e812, whose ECO script and partition
flow are those of b582e20), repeated the ECO revision's figures: setup
+17.6 ps at SS, hold +7.9 ps at FF, 13,717 synthesized cells, 4 disturbed
cells. Its whole sign-off run (``-j 4``, without ``--record``, so the
record check compared its figures with the committed ones) ended::

  SIGNOFF PASS s2ac_bank_eco: 31 passed; not applicable: antenna, levels, faults

The run of b582e20 was made with ``--record``, under which the record
check writes its figures and is not judged; here it is judged, and its 17
figures lie within its bar of the committed ones, the one check more.

Not run
-------

The ECO top (B0) has no routed base to start from, so its ECO stage,
gate-level simulation, equivalence on the routed netlist and whole sign-off
have not run. The frozen base bench keeps the untimed residency check that
``eco/b0_bench.patch`` corrects.
