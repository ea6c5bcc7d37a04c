CI with the ECO revision
========================

The test command now runs lock, design, bench, coverage and mutants of the
ECO revision at both levels (``signoff/s2ac_bank_eco.toml`` and
``signoff/s2ac_top_eco.toml``), on the copy that ``make eco-src`` builds in
``build/eco/src``. Both design descriptions name that copy directly, and
these checks read none of the files that ``[vars] build`` sets, so no
``-D build=`` is passed. The four function checks, two revisions at two
levels, start in the background once the copy is built and run beside the
partition's flow, the early constraint checks and the own checks. They are
collected at the end, each held to its verdict line. When a patch does not
apply, both ECO steps fail without running.

Wall time
---------

Every run below is a clean clone with an empty HOME at ``CI_JOBS=4``, held
to four cores with ``taskset`` while other place-and-route runs used the
rest of the machine.

.. list-table::
   :header-rows: 1

   * - Run
     - Steps
     - Wall time
     - CPU time
   * - base CI, fc1db8c
     - 17 passed, 0 failed
     - 1,941 s (32.4 min)
     - 6,024 s
   * - CI with the ECO revision, ab32048
     - 20 passed, 0 failed
     - 2,612 s (43.5 min)
     - 10,187 s
   * - CI with the replay rows phase, 7deba0b
     - 20 passed, 0 failed
     - 2,799 s (46.7 min)
     - 10,850 s
   * - CI with the fill burst phase, 28aab7f
     - 20 passed, 0 failed
     - 2,870 s (47.8 min)
     - not measured
   * - CI with the balanced scan stitch, f724904
     - 20 passed, 0 failed
     - 2,808 s (46.8 min)
     - not measured

The 22 minutes of the CI of c58f856 were measured without a core limit. On
four cores the base CI already takes 32 minutes, and the ECO revision's
checks add 4,200 to 4,800 s of CPU time, 18 to 20 minutes of four cores.
Both runs with the ECO revision kept their four cores 97% busy, so no order
of the steps brings CI nearer the 20-minute aim on four cores. The longest
single step is a top's function check, 1,016 s when the ECO top's ran alone
on four cores. About eight free cores would bring the whole CI near 22
minutes (10,850 s over eight cores), which was not measured.

The steps of the run of 7deba0b, against the base CI on the same cores. A
background check's time runs from its start to its end.

.. list-table::
   :header-rows: 1

   * - Step
     - Base CI (s)
     - CI of 7deba0b (s)
   * - ``bank_global``
     - 399
     - 904
   * - ``bank_place``
     - 83
     - 218
   * - ``top_synth``
     - 91
     - 369
   * - ``bank_early`` and ``top_early``
     - 179
     - 392
   * - own checks and their bad inputs
     - 167
     - 346
   * - ``bank_function``
     - 940 (foreground)
     - 1,624 (background)
   * - ``top_function``
     - 1,497 (background)
     - 2,723 (background)
   * - ``bank_eco_function``
     -
     - 1,705 (background)
   * - ``top_eco_function``
     -
     - 2,789 (background)

Coverage and mutants
--------------------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Lines
     - Branches
     - Mutants, all (85%)
     - Mutants, control (70%)
   * - ``s2ac_bank``
     - 100% (181 of 181)
     - 98.75% (79 of 80)
     - 28 of 30 (93.3%)
     - 19 of 20 (95.0%)
   * - ``s2ac_bank_eco``
     - 100% (181 of 181)
     - 98.75% (79 of 80)
     - 28 of 30 (93.3%)
     - 19 of 20 (95.0%)
   * - ``s2ac_top``
     - 99.42% (1,022 of 1,028)
     - 99.49% (386 of 388)
     - 27 of 30 (90.0%)
     - 18 of 20 (90.0%)
   * - ``s2ac_top_eco``
     - 99.42% (1,029 of 1,035)
     - 99.49% (389 of 391)
     - 27 of 30 (90.0%)
     - 18 of 20 (90.0%)

Every configuration meets its goals, 90% of lines and of branches and the
mutant shares in the headings. The uncovered lines and
branches are the same in both revisions: the distributor's replay tail
register (``s2ac_distributor.sv`` lines 219, 220 and 281), the
``else if (way[2] | way[3])`` arm of the pseudo-LRU victim pick in
``s2ac_bank.sv`` and the ``default`` item of a case in
``s2ac_miss_merge.sv`` (line 918). No line of either patch is uncovered.

Both revisions leave the same survivors, all in the base revision's logic.
In the partition they are ``seen | lines[index]`` stuck at 1 in the region
table's write select, bit 2 of the written pseudo-LRU row stuck at 0, and a
bit of the constant in ``valid_table[set] <= '0`` inverted. At the top they
are the offer stage's marker gate clocked inverted, the never-reset first
stage of the core reset synchronizer in the fabric domain, the fill push
term of bank 3's fill buffer, ``update_set == 8'(set)`` inverted in bank 1
and the value after ``lru_table[set] <= '0`` stuck at 1 in bank 3. No drawn
mutant lies in a line of either patch.

Mutants of the ECO logic
------------------------

Because the draw misses the new logic, seventeen changed forms of it were
built by hand in a scratch copy, each selected by a plusarg, and all twelve
runs were repeated on each from all ones, as the mutant check starts them.
The unchanged copy passed every run.

.. list-table::
   :header-rows: 1

   * - Changed form
     - Caught by
   * - A1: allow bit, type test or No Snoop stuck at 1, type compared with
       UC or WC alone, allow bit ORed with the type test
     - every run (the No Snoop phase and the reference model)
   * - B0: yield after one or two operations, never, or always
     - ``contention``, and every run when it always yields, because the
       walker link then stalls
   * - B0: the ports' slot closed by the fill head instead of the fill
       that takes the slot
     - ``contention``
   * - B0: the count cleared in a fill's second slot, never cleared, not
       incremented, or incremented on the wrong condition
     - ``contention``, and every run when it is never cleared, because the
       walker link then stalls
   * - B0: the replay's slot closed by the fill head instead of the fill
       that takes the slot
     - nothing, before the replay rows phase
   * - B0: the count without its reset
     - nothing. The fill buffer is empty in the first cycle after a reset,
       so that cycle clears the count, and the form is equivalent.

The surviving replay form breaks the specification's case of fills to one
bank, a replay and requests, in which the replay takes the seventh slot.
The fill rows phase never had a replay waiting at a slot that the fill
buffer sat out while it still held an operation, so a replay that waited for
the whole fill buffer looked the same. ``eco/b0_bench.patch`` now adds a
replay rows phase on every bank: six page fills with six invalidations
queued behind them on the walker link, against the row port's hits. It
requires a replay word from the slot after a whole row of three fills,
followed directly by another slot of the fill buffer. On the ECO revision
each bank shows one such replay in each of twelve seeds of ``fill_rows``.
The replay form fails every bank in all twelve seeds, and ``contention``
fails on it too::

  BENCH ERROR t=3979000 edge=4215: replay rows: no replay of bank 0 took the slot after three fills ahead of the next fill

The phase adds 1,497 core cycles to ``contention`` (4,587 to 6,084). Both
ECO function checks pass with it, with the figures in the table above, in
the CI of 7deba0b and in a run of their own (1,458 s for the top and 980 s
for the partition, side by side on four cores).

CI after the merge
------------------

The test command ran again on a clean clone of 13666ce, which adds the
replay buffer phase of the base bench and the take register in the
protocol model, with an empty HOME at 4 jobs and no core limit, beside an
8-thread run of the top's tree stage. It ended with 20 passed and 0 failed
in 21 minutes.

.. list-table::
   :header-rows: 1

   * - Level and revision
     - Lines
     - Branches
     - Mutants
     - Control mutants
   * - bank, base
     - 100%
     - 98.75%
     - 93.3%
     - 95.0%
   * - bank, ECO
     - 100%
     - 98.75%
     - 93.3%
     - 95.0%
   * - top, base
     - 99.61%
     - 99.48%
     - 90.0%
     - 90.0%
   * - top, ECO
     - 99.61%
     - 99.49%
     - 90.0%
     - 90.0%
