Bench fault runs
================

This record gives a one-line fault of the miss-merge table, the case in
which it shows at the ports, the bench phase that catches it, and the runs
that show it.

The fault
---------

At an entry's allocation the table clears the entry's owed-walk flag
(``owed``, set when the entry sends its walk and cleared when the walk's
result leaves the walker link). The fault drops that clear, so the entry
keeps the flag it had. A stale entry (``DRAIN``) becomes free only with the
flag clear, so an entry that allocates with the flag set and is made stale
before it sends its walk stays in use for good: no walk is outstanding, so
no result will ever clear the flag.

The flag has no reset. A core reset frees every entry but leaves the flag
of each entry whose walk was outstanding, and the walker drops those walks
with the reset. After the release, such an entry is taken by a new miss; if
an invalidation makes it stale before its walk is sent, only the clear at
allocation lets it go free. From a start with every flag clear and no reset
in traffic the flag is always clear at allocation, so the fault changes no
output there.

A walk sent by such an entry sets the flag again, so the case needs the
invalidation between the release and the walk; the other runs of the bench
have none there (``reset_with_walk_outstanding`` lets a new page take the
entry of a dropped walk, and that entry sends its walk).

Where it shows
--------------

At the ports of ``s2ac_top`` the register ``WALKS`` (walk entries in use,
interface specification, section Registers) reads the entries that never
free, and each one is lost to later misses. The specification, section
Misses, walks and replays, frees an entry once its last parked miss is read
out.

The new phase
-------------

``reset_with_full_walk_table`` in the ``core_reset`` run (bench,
``tb/s2ac_tb_tests.svh``):

1. 16 misses to new pages over the four banks with every walk result held,
   until all 16 walks are outstanding, so every entry owes a walk.
2. A core reset; the walker model drops the walks.
3. ``walk_req_ready`` held low, and eight misses to new pages over the four
   banks. After 100 cycles ``WALKS`` must read 8.
4. An invalidation of everything, taken while most of the eight entries
   still wait to send their walk, because the held walk request link takes
   only the first walks.
5. ``walk_req_ready`` released, everything drained, and ``WALKS`` must read 0.
   Every one of the eight pages must have been walked at least once.

With the phase, ``core_reset`` ends at 7 us of simulated time instead of
6 us (as Verilator rounds its end time).

Runs
----

All runs below are from commit 519fc92, built with Verilator 5.046.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make check-bench-fault``: the bench built on a copy of the RTL with
       ``tests/cases/miss_merge_owed_kept.patch`` (the fault), run
       ``+test=core_reset``
     - the run fails as required, 79 s (77 s of build at -O0)
   * - ``make check-bench-fault-control``: the same build and run without a
       patch
     - passes, 81 s
   * - ``make check-bench-fault-reject``: a patch that rewords a comment
       (``tests/cases/miss_merge_comment.patch``)
     - the fault run reports that the bench passed it and fails, so the check
       rejects it, 78 s

The error on the fault::

  BENCH ERROR t=5929000 edge=6281: WALKS after entries made stale before their walks: read of 018 gave 00000006, expected 00000000
  BENCH FAIL: 1 errors in test core_reset

Six of the eight entries stayed in use. The other two had sent their walk
before the invalidation, and the dropped results of those walks cleared
their flags.

In a scratch Verilator build of the fault (at -O1), all twelve bench runs
were run: only ``core_reset`` fails, the other eleven pass. A scratch build
of the unchanged RTL with the new bench passed all twelve runs, and a
scratch build of the ECO revision's sources (``make eco-src``, whose bench
patches apply to the new bench with offsets) passed all twelve runs, with
the new phase in its ``core_reset``.

``check-bench-fault`` is a CI step. Its control and reject targets are not,
since each needs its own build of the bench; they were run once, as above.

CI of 519fc92
-------------

On a clean clone with an empty HOME, held to eight cores and alone on the
machine, CI ended with 25 passed and 0 failed in 1,413 s; the
``bench_fault`` step took 63 s. The sign-off command's function checks
passed at both levels in both revisions, with the new phase in the bench
and coverage unchanged (top 99.61% of lines and 99.48% of branches in the
base revision). The top's mutants read 90.0% of 30 and 95.0% of 20 control
mutants in both revisions, with four survivors, none in the miss-merge
table's entry flags.

Not run
-------

The gate-level runs of the sign-off command were not repeated with the new
bench: the partition's last sign-off (97d3470) and the top's (9d13a22) ran
the bench before this phase, and no routed database of either level exists
on this machine. The phase has run on RTL only.
