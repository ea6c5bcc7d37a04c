Partition pin, clock and tie mends, and the top laid out again
==============================================================

Sign-off of the top's first ECO round (``runs/top_eco_signoff.rst``) left
four faults with a known cause: the partition pin ``scan_in[3]`` 20 nm
from its own VSS strap on M5, ``fabric_clk`` without a clock tree, one tie
cell driving 166 constant pins, and a netlist whose register slave state
machine synthesis had recoded. This record covers their mends, the
partition's and ECO A's sign-off on the mended partition, and the top laid
out again from synthesis on the new views.

Mends (commits ce5bd3d to c09ef51)
----------------------------------

- The partition's ECO stage moves port pins off its supply straps, as the
  top's already did. It moved one pin, ``scan_in[3]``, from x 51.840 to
  52.224 um (8 tracks), 212 nm clear of the VDD strap.
- The tree stage names every clock's port net to the tree builder. With a
  net list the builder builds only the nets named, and the list had held
  core_clk's root and the clock gates' nets only.
- The top's synthesis gives each constant bit a tie cell of its own
  (``tie_cell_per_bit``), which placement puts beside its load; the
  partition keeps one tie cell, so its netlist is unchanged.
- The route stage of the top stops after two detailed-routing iterations.
  The ECO stage's first round takes every signal wire off and routes again,
  so the route stage's wires serve only the extraction that the round
  repairs on. On the route stage of 9b67dc9 the first two iterations had
  taken 56 of 79 minutes.
- The ECO stage's first round repairs at 12 ps of setup margin and 14 ps of
  hold margin. On the first round of 5ce6f33 (margins 5 and 8 ps) the new
  wires and sign-off's extraction had taken 10.2 ps of setup and 11.5 ps of
  hold off the repaired figures. The second round was off for this run
  (c09ef51) and is on again since fc6def2 (below).
- Sign-off's ``[[inserted]]`` entry of the top holds the partition copies'
  scan inputs at 0 with ``scan_en`` at 0. They reach only the scan data
  pins of their chains' first registers, through hold buffers, in the
  partition's final netlist. On the first round's top (scratch run with
  ``-D build``) equivalence then passed 6 of 6 items, and the RTL match's
  macro item passed; its register item still failed on the recoded state
  machine, as before.

Partition and ECO A
-------------------

The partition was rebuilt from its route stage (flow of 97d3470, 6 threads)::

  eco: start setup wns_ps -10.7 tns_ps -26.9
  eco: start hold wns_ps 6.1 tns_ps 0.0
  eco: 1 port pins moved off the supply straps
  eco: repaired setup wns_ps 15.3 tns_ps 0.0
  eco: repaired hold wns_ps 8.0 tns_ps 0.0
  eco: 14 cells added, 5 removed, 28 resized, 108 nets to route again
  eco: detailed route violations 0
  final: func ss setup wns_ps 17.4 tns_ps 0.0
  final: func ff hold wns_ps 7.8 tns_ps 0.0

ECO A on it ended at +17.5 ps and +7.9 ps (final report). The committed
views of both revisions were written again (``make handoff-abstracts``,
commit d2c9ae5); a first sign-off run of the partition had failed
``rebuilt`` on the old copies. Then, with ``--record``:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Setup (ps)
     - Hold (ps)
   * - ``signoff/s2ac_bank.toml``, 5 jobs
     - SIGNOFF PASS, 29 passed
     - +17.4
     - +7.3
   * - ``signoff/s2ac_bank_eco.toml``, 5 jobs
     - SIGNOFF PASS, 30 passed
     - +17.5
     - +7.9

The DRC check of each ran the deck on 36 of the partition's 110 windows,
as before; the moved pin's window is not known to be among them.

Top from synthesis
------------------

Synthesis (flow of ce5bd3d) kept the register slave's three state bits and
gave 177 tie cells. Placement and the tree stage ran at 10 threads, the
route stage at 11, alone on the machine but for the partition's sign-off
runs:

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - synthesis
     - 44,961 placed cells
   * - placement
     - +2.4 ps, 51,895 cells (SLVT 12.9%)
   * - tree
     - -61.9 ps (``u_bank3`` to ``scan_out[14]``, a func-mode budget of a scan output), hold +1.2 ps, 4,870 hold buffers
   * - tree, fabric_clk
     - 91 registers at 73.2 to 76.0 ps (SS), 2.8 ps of spread
   * - route stage, global routes
     - no overflow, -20.7 ps, hold +2.0 ps; after repair -25.0 ps, +0.2 ps
   * - route stage, detailed routing
     - 19,419 and 1,767 markers after two iterations, 17 and 22 minutes, peak 39.1 GB

ECO stage, first round
----------------------

The ECO stage's first round ran on the route stage's database (flow of
c09ef51, 11 threads, alone on the machine but for CI on four cores during
its repair)::

  eco: start setup wns_ps -54.1 tns_ps -9378.2
  eco: start hold wns_ps -8.9 tns_ps -80.9
  eco: 28 port pins moved off the supply straps
  eco: sized setup wns_ps 4.9 tns_ps 0.0
  eco: repaired setup wns_ps 12.6 tns_ps 0.0
  eco: repaired hold wns_ps 14.0 tns_ps 0.0
  eco: every signal net to route again, 55875 wires taken off
  eco: 2683 cells added, 0 removed, 456 resized, 6470 nets to route again
  eco: detailed route violations 0
  eco: placement and routing took 5138 s
  eco: routed setup wns_ps -42.8 tns_ps -48.1
  eco: routed hold wns_ps 3.5 tns_ps 0.0

Detailed routing took 52 minutes (peak 39.9 GB) and ended clean:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4 to 5
     - 6
   * - Markers
     - 19,046
     - 1,724
     - 947
     - 31
     - 4
     - 0

The finish stage's report of that database, on its own extraction::

  final: func ss setup wns_ps -51.6 tns_ps -65.0
  final: func ff hold wns_ps 8.5 tns_ps 0.0
  final: func unclocked registers 0 of 9926
  final: shift ss setup wns_ps 1855.4 tns_ps 0.0
  final: shift ff hold wns_ps 8.5 tns_ps 0.0
  final: shift unclocked registers 0 of 9926

Five endpoints miss setup: two from the input ``walk_req_ready`` (-51.6 ps
at ``u_miss_merge.walk_req_data[36]_reg``, -8.0 ps at bit 58) and three
inside the miss-merge table (-3.7, -1.0 and -0.6 ps). On the worst path
the last repeater, ``place8162`` (BUFx6f at x 184.0, y 307.0 um), drives
the register 136 um away in the walker strip (y 443.3 um) alone: 29.9 fF,
95.4 ps of wire delay and 289.7 ps of slew at the D pin. The repair had
judged that wire on its global route. Hold kept 8.5 ps of its 14 ps
margin at FF.

Own checks of the finished top
------------------------------

Flat timing (``make check-flat``) with the partition's final netlist and
SPEF in its four copies:

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Unclocked registers
     - Verdict
   * - func SS
     - -42.9
     - +24.2
     - 0 of 25,026
     - FAIL (setup)
   * - func FF
     - +127.3
     - +2.7
     - 0 of 25,026
     - PASS
   * - shift SS
     - +1,864.1
     - +24.2
     - 0 of 25,026
     - PASS
   * - shift FF
     - +2,034.3
     - +2.7
     - 0 of 25,026
     - PASS

Skew over every level is 116.1 ps at SS (199.2 ps on the first round of
5ce6f33). The four partition copies' registers now arrive at means of
440.8 to 480.7 ps against the top's 472.6 ps, and fabric_clk's 91
registers within 4.0 ps.

The SDC's budgets count from the register whose clock arrives nearest the
mean arrival (``at_mean_arrival``). Flat timing takes that mean over every
register of the flat design, the partitions' too, while the top alone
counts each partition copy as one clock pin, so the two pick different
reference registers. On the first round's top the flat check's reference
(``u_distributor.g_channel[1].fill_entry[145]_reg``) arrived at 539.8 ps
and sign-off's (``u_miss_merge.context_bits[10]_reg``) at 552.3 ps, which
is the 12.5 ps between flat timing's -16.1 ps and sign-off's -3.6 ps on
``walk_req_data[4]``.

Scan shift simulation passes on both final netlists (4 chains in the
partition, 24 at the top with 24,995 scan flops, each after exactly its
length). The SLVT share of the top with its four partitions is 10.00% of
123,168 cells, the partition's 7.61%. The IR split check passes: the top
drops 9.34 mV on VDD (1.33%) and 8.16 mV on VSS (1.17%) against its 1.5%
share, the partition 2.48 and 2.58 mV, and 1.53% at the partition pins
with the partition's own drop, against 3.0%.

Sign-off of the first round
---------------------------

The whole sign-off run (``--record``, 12 jobs, 85 minutes) on the first
round's finished database, beside the own checks above, with the pending
rows of the earlier top still listed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, design, equiv, structure, bench, coverage, gatesim (24 of 24), mutants, grid, power, lvs, crossings, macros, placement, parasitics, corners, ir, constrained, exceptions, sdc, levels, goals
     - pass
   * - rtl (7 of 8 items), drc (3 of 4, 264 of 1,316 windows), clocks (16 of 17), routing (6 of 7)
     - every item passes but the pending row's: "nothing fails under the pending row: remove the row"
   * - slack
     - open: setup -50.6 ps at SS, ``walk_req_ready`` to ``u_miss_merge.walk_req_data[36]_reg/D``, 5 of 20,325 endpoints, 62.9 ps in all; hold passes
   * - electrical
     - open: 33 pins over the 320 ps slew limit at SS in both modes, worst 381.9 ps at ``u_miss_merge.cell_6948/C``

The verdict is SIGNOFF FAIL, 23 passed. The four rows that no longer
fail (``s2ac_top:rtl:registers``, ``s2ac_top:drc``, ``s2ac_top:clocks``,
``s2ac_top:routing``) and the project's rows of the mended faults
(``route_s2ac_top``, ``bank_pin_spacing``) are removed, and the slack,
electrical and flat timing rows carry this run's figures. No whole run has
been made since. The run recorded its figures (setup -0.050569 ns, hold
+0.008598 ns, 204.2 mW, 736,460 um of wire).

Second round
------------

Both misses come from wires that the first round judged on their global
routes. The ECO stage's later round now repairs slew and capacitance on the
extracted wires (``repair_design`` at 10% margins), then setup by sizing and,
where sizing leaves a miss, by buffering, then hold, at margins of 5 ps and
6 ps, and routes only the nets that it changes (commit fc6def2). Its first
start, on the first round's database beside the sign-off run::

  eco: start setup wns_ps -42.8 tns_ps -48.1
  eco: start hold wns_ps 3.5 tns_ps 0.0
  eco: slew repaired setup wns_ps -42.8 tns_ps -48.1
  eco: sized setup wns_ps 6.6 tns_ps 0.0
  eco: repaired setup wns_ps 6.6 tns_ps 0.0
  eco: repaired hold wns_ps 6.3 tns_ps 0.0
  eco: 64 cells added, 0 removed, 29 resized, 211 nets to route again

Sizing alone took the walk_req_ready path from -42.8 ps to +6.6 ps in the
flow's view. Three minutes into detailed routing, at 328 markers, the
out-of-memory killer ended it (33 GB beside the sign-off run's 15 GB). It
was started again alone at 12 threads, with the same repair, and once more
in a later session after that start had died with its session. The third
start routed the 211 nets clean in seven iterations (41.5 minutes, peak
39.7 GB)::

  [INFO DRT-0199]   Number of violations = 2469.
  [INFO DRT-0199]   Number of violations = 1253.
  ...
  [INFO DRT-0199]   Number of violations = 2.
  [INFO DRT-0199]   Number of violations = 0.
  eco: detailed route violations 0
  eco: placement and routing took 2750 s
  eco: routed setup wns_ps -19.9 tns_ps -19.9
  eco: routed hold wns_ps 1.2 tns_ps 0.0

The stage saved its database under the name of a tie pin's handle, because
the loop that gives tie nets their own cells used the stage's output
variable as its own; the files were renamed to ``5_4_eco.odb`` and
``5_4_eco.spef``, and the loop's variable is renamed since (commit
230bc86). The finish stage and the final report on it (commit 9d13a22)::

  final: func ss setup wns_ps -28.6 tns_ps -28.6
  final: func ff hold wns_ps 6.4 tns_ps 0.0
  final: shift ss setup wns_ps 1878.4 tns_ps 0.0
  final: shift ff hold wns_ps 6.4 tns_ps 0.0
  final: func unclocked registers 0 of 9926

The path that misses is the same. Its input ``walk_req_ready`` enters on
the top edge at (168.8, 463.5) um; the advance logic (``cell_3697``,
``cell_3698`` and a BUFx24 driving 49 loads) stands in the miss-merge
table's area at y = 286 um, 177 um south, and the bit's mux (``cell_3791``,
``cell_3792``) at x = 231 um beside it; a BUFx6f at (184.0, 307.0) um then
drives the 136 um wire back to the register by its output port. About 180
ps of the 488 ps from the port to the D pin are wire. Sizing shortens the
cells only, and the round's estimate of the changed nets, from their
global routes, was 26 ps better than their detailed routes.

An own slew scan of the routed round (a scratch STA session on
``5_4_eco.odb`` with its SPEF, every input pin at SS) found 15 pins over
320 ps, every one an input of the partition copies ``u_bank0`` and
``u_bank3`` (``op_data``, worst 398.0 ps at ``u_bank3/op_data[21]``). The
partition's timing views carry no transition limit on their pins, so the
flow never judged those wires. Sign-off's electrical check lists none of
them (below); whether it leaves the partition's pins out or reads them under
the limit on its own extraction was not looked into.

A variant of the round, with ``set_max_transition 320`` on the whole design
in both top constraint files, slew repair at a 15% margin and setup at 12 ps
(commit 230bc86), found 126 slew violations (160 buffers in 102 nets), sized
setup to +12.0 ps and routed 518 nets clean in seven iterations (3,966
markers after the first). It read -19.6 ps of setup on the same path and
-4.6 ps of hold after routing, so it brought nothing on setup and lost hold.
Its stage then stopped on a line of ``flow/eco.tcl`` that had been edited
while it ran, and make deleted its database. The constraints and settings
went back to those of the kept round (commit 9d13a22), so the committed
flow rebuilds the kept database.

Own checks on the second round
------------------------------

On the finished second round, with the partition's final netlist and SPEF
in its four copies (flow of 9d13a22):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing (``make check-flat``)
     - func -21.7 ps setup at SS on the same ``walk_req_ready`` path, +2.6 ps
       hold at FF; shift passes at SS and FF; 0 of 25,026 registers
       unclocked in either mode; skew over every level 116.4 ps at SS. The
       check fails on the setup miss.
   * - scan shift (``make check-scan-final``)
     - ``SCAN SHIFT PASS``, the partition's 4 chains and the top's 24 chains
       (24,995 flops) deliver the pattern after exactly their length
   * - SLVT share (``make check-slvt-final``)
     - 10.00% of 123,232 cells, within 32%
   * - IR split (``make check-ir``)
     - ``IR SPLIT PASS``: top VDD 1.33%, VSS 1.17%; at the partition pins with
       the partition's own drop, VDD 1.42% and VSS 1.53%, within 3.0%

Sign-off of the second round
----------------------------

The whole sign-off run (``--record``, 12 jobs, 78 minutes) on the second
round's finished database, alone on the machine::

  OPEN  electrical   11 of 13 items passed, 1559 s
          fail slew/func/SS: 1 pins over; worst u_distributor.cell_6828/Y 0.3296 ns (at most 0.32)
          fail slew/shift/SS: 1 pins over; worst u_distributor.cell_6828/Y 0.3296 ns (at most 0.32)
  OPEN  slack        41 of 42 items passed, 1560 s
          fail setup/func/SS: -0.026995 ns (at least 0), walk_req_ready to u_miss_merge.walk_req_data[36]_reg/D; 1 of 20325 endpoints miss, by 0.027 ns in all
  PASS  drc          3 of 3 items passed, 4026 s
  PASS  routing      6 of 6 items passed, 4671 s
  SIGNOFF OPEN s2ac_top (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First round (c09ef51)
     - Second round (9d13a22)
   * - setup at SS
     - -50.6 ps, 5 endpoints
     - -27.0 ps, 1 endpoint
   * - hold at FF
     - +8.6 ps
     - +6.8 ps
   * - pins over the slew limit at SS
     - 33, worst 381.9 ps
     - 1, 329.6 ps
   * - verdict
     - SIGNOFF FAIL, 23 passed (four stale pending rows)
     - SIGNOFF OPEN, 27 passed
   * - power
     - 204.2 mW
     - 204.2 mW
   * - wire
     - 736,460 um
     - 736,672 um

Every other check passes: equivalence, the RTL match (7 of 7), DRC on 264
of 1,316 windows, LVS, IR, clocks, crossings, gate-level simulation (24 of
24), macros, placement, grid and the rest. The own slew scan's 15
partition inputs over 320 ps do not appear in the electrical check.

.. image:: s2ac_top_relayout_route.png

The routed top of the second round (``scripts/layout_picture.tcl`` at
0.5 um a pixel, supplies hidden, reduced to 64 colours).
