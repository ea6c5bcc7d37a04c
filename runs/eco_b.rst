ECO B on the top
================

Revision B0 adds a two-bit count of consecutive fill operations to each
bank's slot arbiter in the distributor, eight flops in all
(``u_distributor.fill_run[0]_reg`` to ``[7]_reg``). After three operations
in a row the fill buffer sits out the next slot, so that a waiting lookup
takes it. ``eco/s2ac_top_eco_b.tcl`` makes this change on the top's
database inside the ECO stage, as ``make eco-s2ac_top`` runs it.

How the script works
--------------------

The script reads the synthesis of the ECO revision from the stage's build
folder (``build/eco/s2ac_top/1_synth.v``, or the file that
``S2AC_ECO_NETLIST`` names). It gives every register output, macro output
and input port the same random word of 4,096 bits in both netlists and
simulates both, with each cell's function taken from its Liberty view. The
points compared are the inputs of registers, clock gates, SRAMs and
partitions and the output ports, except the scan pins.

.. list-table::
   :header-rows: 1

   * - Step
     - What the script does
   * - base check
     - With the new flops held at 0, the ECO revision must agree with the
       database at every point, or the script stops. This shows that the
       database is the base of the ECO synthesis that it was given.
   * - new flops
     - Each register that the database lacks is added under its own name as
       the scan twin of its synthesized flop (``SDFHx1``).
   * - new view of the fill head
     - For each bank a NOR2 and an OR2 and a second NOR2 form
       ``fill_run == 3`` and both polarities of
       ``fill_head_valid & ~(fill_run == 3)``. Every logic load of the head
       valid register, found through its buffers and inverters by its
       simulation word, moves to the view of its polarity. Scan pins stay.
   * - cone copies
     - Each point that still differs gets the cone of its synthesized D
       input. A net that the database already computes (same simulation
       word) is reused, the nearest driver first, and every other cell is
       copied.
   * - sweep
     - Cells that drive nothing after the moves are removed.
   * - second check
     - Every point must agree again with two other sets of random words.
   * - place, clock and chain
     - Each new cell is placed at the mean place of its drivers, and the
       stage's legalizer moves it to a free site while every other cell is
       locked. Each new flop takes the clock leaf of the nearest distributor
       register on the same clock in the ECO synthesis, and goes into a
       chain just ahead of the nearest distributor register on the
       shortest chain that holds one.

The view of the fill head is the only part of the script that knows the
change. The buffer's own valid and shift logic must still see the head
itself, so after the moves 24 points differ from the synthesis in each
trial: the next state of the four head valid registers and of the four
second valid registers (``fill_valid_extended[1]``), the enables of the clock
gates of each buffer's first two entries, and the eight count flops. The
cone copies mend exactly those.

Why the cones are not copied whole
----------------------------------

A first form of the script, not kept, copied from the synthesis every net
whose function had changed and moved the loads of the database net that it
replaced, lowest first. The change reaches the bank-slot word, the credits,
the round-robin state and the port buffers through the fill's select, so
2,484 of the 10,430 points differed at the start.

.. list-table::
   :header-rows: 1

   * - Form of the script
     - Points that differ at the start
     - Points left for cone copies
     - Cells added
     - Second check
   * - every changed net moved, not kept
     - 2,484
     - 516
     - about 1,600, 1,445 of them for the cones
     - 203 points differ
   * - fill head view (kept)
     - 2,484
     - 24
     - 75
     - every point agrees

The moves of the first form reached only part of the slot-word logic, and the
cones of the other 516 points are most of the distributor's arbitration. Its
second check then found 203 points that differ although the first set of
random words had passed them, and the form was dropped without finding which
reused nets caused them. The kept form reuses nets only inside small cones,
and its result passes both further sets of random words and the equivalence
proof.

Trial on the top with a clock tree
----------------------------------

No routed top of the current base exists yet, so the script was tried on the
newest top database with a clock tree, the clock tree stage of the
data-flow floorplan (RTL of commit ea4ae7d, without the offer stage), in
``build/trial/out2`` with the script of commit 9d24dcd. The ECO synthesis of
the main branch holds the offer stage, which this database lacks, so the
trial used a synthesis of that commit's RTL with ``eco/b0_slot.patch``
applied, made by the unchanged ``flow/synth.tcl``. That database has no
routes, so only the edit and the legalization of the new cells ran, in a
session of their own. The stage's setup and hold repair and its routing did
not run.

The script's lines::

  eco: 2484 points of the ECO revision differ from the database
  eco: bank 0 fill head has 2 copies, 9 loads moved to its view
  eco: 43 loads on the new views, 24 points differ
  eco: copied the cones of 24 points through 55 new cells
  eco: removed 24 cells that drove nothing
  eco: all 10430 points of the ECO revision agree with the database in simulation
  eco: core_clk chains 16,17,18,19,20,21,22 now hold 1353,1353,1353,1352,1351,1351,1351 flops
  eco: B added 67 cells and 8 flops, moved 43 loads, removed 24 cells

The ECO configuration ran on the result with ``--only design,equiv,frozen``
(``build/so_eco_b_eq2``), from a copy under ``build/trial`` that names the
trial's files and the partition views that the database was built on::

  PASS  design       14 of 14 items passed, 60 s
  PASS  frozen       4 of 4 items passed, 74 s
          note: clock_tree: frozen.except allows 8 changes
  PASS  equiv        6 of 6 items passed, 88 s
          note: compared only with scan_en = 0

The script of commit 6a965df, which only moves two lookups inline, gave the
same cells and figures in ``build/trial/out3``, and the same three checks
passed on it (``build/so_eco_b_eq3``). A run with ``--only frozen,goals``
(``build/so_eco_b_goals``) computed the disturbance goal::

  figures: eco_disturbed_cells=75

Its goals check as a whole failed, because the locked bench goals need the
bench, which that run left out. The script of commit 928cf39, which adds only
two plain error messages, wrote a netlist equal to that of 6a965df
(``build/trial/out4``).

.. list-table::
   :header-rows: 1

   * - Figure (frozen check)
     - ECO B
     - Limit
   * - cells added
     - 75 (67 logic cells, 8 flops)
     -
   * - cells moved
     - 0
     -
   * - cells removed
     - 24
     -
   * - cells resized
     - 0
     -
   * - disturbance, added and moved
     - 75
     - 300
   * - new clock sinks
     - 8, on four existing leaves
     - the new flops only

The edit takes about a minute, most of it in four readings and simulations
of the database (9 to 14 s each).

The script's base check was given a copy of the trial's ECO synthesis with
one AND2 of the miss-merge table turned into an OR2, and it stopped::

  eco: the database is not the base of this ECO revision: 6 points differ with the new registers at 0, first {u_miss_merge.g_entry\[2\].u_context_gate.u_cell/ENA} ...

Given the main branch's ECO synthesis, which holds the offer stage, it
stopped at the offer stage's clock gates, which the database lacks
(``new register ... (ICGx1_ASAP7_75t_R) has no scan twin``).

On a routed top
---------------

The newest routed top (commit cfead5d, before the data-flow floorplan) has
the same RTL as the trial, and the script's base check accepts it. A scratch
copy of ``flow/eco.tcl`` without the repair and with nothing after the end of
incremental global routing ran the script on that top's final database and
its parasitics (commit 4118101, which differs from 9d24dcd only in listing
every copied point, build folder ``build/trial/routed/out``, one thread), so the
script ran inside the stage's incremental global routing as it will on the
routed top of the current base.

.. list-table::
   :header-rows: 1

   * - Figure
     - Clock tree trial
     - Routed top of cfead5d
   * - loads moved to the new views
     - 43
     - 43
   * - points copied
     - 24
     - 24
   * - cells added (flops included)
     - 75
     - 75
   * - cells removed
     - 24
     - 26
   * - core chains after the ECO (flops)
     - 1,351 to 1,353
     - 1,351 to 1,353
   * - nets whose wires the stage takes off
     -
     - 180
   * - placement and global routing
     - legalization only
     - 87 s

The stage's own lines::

  eco: start setup wns_ps -443.8 tns_ps -412669.4
  eco: start hold wns_ps -126.0 tns_ps -111327.5
  eco: 75 cells added, 26 removed, 0 resized, 180 nets to route again
  trial: incremental global routing ended after 87 s

Detailed routing of those nets, the fill and the routed slack were not run,
because that top's own routing stops after one iteration at about 21,000
markers, which would hide the ECO's.

Scan chains
-----------

The chains are kept only in the netlist, where the flow stitched them, so the
script inserts each new flop into the chain itself and the project's checks
trace the result. The distributor's registers lie on chains 16 to 19, so the
eight flops go to those four chains, shortest first.

.. list-table::
   :header-rows: 1

   * - Check on the trial's ECO database
     - Result
   * - floorplan and scan targets, chains
     - every flop on a chain in its own clock, chains 1,351 to 1,353 flops
       (1,350 to 1,359 when every flop went ahead of its nearest register)
   * - floorplan and scan targets, balance
     - fails, because the rule allows one flop of difference
   * - scan shift simulation, with the partition's final netlist in its four
       copies
     - ``SCAN SHIFT PASS``, all 24 chains after exactly their length, chains
       16 to 19 at 1,353, 1,353, 1,353 and 1,352 flops (640 s)

Not run
-------

The stage's repair, incremental routing and fill on a routed top, the
ECO top's final reports and views, and every other sign-off check of the
ECO level. The disturbance figure counts every cell that the stage adds
against the base, so it will include the stage's hold buffers, which were
129 of ECO A's 134. The routed top of cfead5d starts at -126.0 ps of hold
at FF, and hold repair of that size would not fit in the 225 cells that the
edit leaves, so the base top has to be hold-clean before the ECO runs on it.
The chains differ by two flops where the project's target check allows
one, because the distributor's registers lie on only four of the seven core
chains in this floorplan.

Chain balance
-------------

The script now balances the chains of each clock after the new flops have
joined them. While the longest and the shortest chain of a clock differ by
more than one flop, it finds the cheapest path of moves from a chain of the
most flops to one of the least, where a move takes the register of one chain
that stands nearest to a register of the next chain (looked up to 60 um
away) and puts it just ahead of that register. Only the path's first move
is made before the chains are read again. A move joins the leaving
register's neighbours and changes scan nets only: no cell is added, moved
or removed, and a synchronizer's first stage stays directly ahead of its
second stage. Taking a register straight from the longest chain to the
shortest, a first form of this step, moved the count flop
``fill_run[7]`` 157.1 um to chain 20, because chains 16 and 20 never come
near each other.

The edit alone ran on the clock tree stage's database of the current base
(flow of e4acca1, the database that the top's route stage of this record
starts from), with the ECO revision's synthesis of c9fd854, one thread, in
a scratch session without the stage's repair and routing::

  eco: B added 66 cells and 8 flops, moved 43 loads, removed 24 cells
  eco: 7 registers moved between chains
  eco: core_clk chains 16,17,18,19,20,21,22 now hold 1403,1403,1402,1402,1402,1402,1402 flops

The eight flops went ahead of distributor registers 0.8 to 7.7 um away,
into chains 16, 17 and 18, and the seven moves each span under 1 um.

On the routed top of e4acca1
----------------------------

The same edit ran on the routed database of the top's route stage (tree of
e4acca1, record Top routing to a database), again alone in a scratch session
(ECO revision's synthesis of c9fd854, script of 47b3c67, one thread), and
wrote its database and netlist. Its lines are those above: 66 cells and 8
flops added, 43 loads moved, 24 cells removed, 7 registers moved between
chains, core chains of 1,402 and 1,403 flops. On that database and netlist:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan and scan targets (``scripts/check_targets.tcl``)
     - 26 passed, 0 failed; core chains balanced, 1,402 to 1,403 flops, every
       scan flop on a chain, the partitions' 16 chains reach top-level ports
       through landing flops
   * - scan shift simulation (``scripts/scan_shift`` with ECO A's final
       partition netlist in its four copies)
     - ``SCAN SHIFT PASS``: 24 chains deliver the pattern after exactly their
       length (888 s)

This is the edit alone: the stage's incremental routing, repair and fill
did not run, so the scan check of the ECO level's final netlist
(``make check-scan-eco``) is still to run on the ECO stage's own result.

On the routed top with the bug fixes
------------------------------------

The edit alone ran again on the finished database of the first ECO round
of the top with the bug fixes (flow of 5ce6f33, RTL of 345c33e), with the
ECO revision's synthesis of the same RTL and flow, one thread, in a scratch
session that legalizes the new cells with every other cell locked, as the
stage does::

  eco: all 10805 points of the ECO revision agree with the database in simulation
  eco: 7 registers moved between chains
  eco: core_clk chains 16,17,18,19,20,21,22 now hold 1403,1403,1402,1402,1402,1402,1402 flops
  eco: B added 65 cells and 8 flops, moved 37 loads, removed 25 cells

The target check (``scripts/check_targets.tcl``) on the edited database
passes 26 of 26, and the scan shift simulation of its netlist with ECO A's
final partition netlist in its four copies ends ``SCAN SHIFT PASS``: 24
chains deliver the pattern after exactly their length (393 s). The stage's
repair, routing and fill have not run on it, so the ECO level still has no
layout.

On the top laid out from synthesis
----------------------------------

The ECO revision's top was synthesized again with the flow of 9d13a22
(a tie cell for each constant bit, as the base). The edit alone then ran on
the finished database of the base's first ECO round (flow of c09ef51), in a
scratch session as above, two threads::

  eco: 2484 points of the ECO revision differ from the database
  eco: 41 loads on the new views, 24 points differ
  eco: all 10803 points of the ECO revision agree with the database in simulation
  eco: 8 registers moved between chains
  eco: core_clk chains 16,17,18,19,20,21,22 now hold 1403,1403,1402,1402,1402,1402,1402 flops
  eco: B added 67 cells and 8 flops, moved 41 loads, removed 24 cells

The stage (``make eco-s2ac_top``, 12 threads) then ran on the finished
database of the base's second ECO round (flow of 9d13a22). A functional ECO
now repairs at the later rounds' margins (5 ps setup, 6 ps hold), where the
first round's 12 and 14 ps would have added hold buffers to every endpoint
that the base had left between 6 and 14 ps. The edit gave the same lines
as above, and the stage's own::

  eco: start setup wns_ps -19.9 tns_ps -19.9
  eco: start hold wns_ps 1.2 tns_ps 0.0
  eco: repaired setup wns_ps 6.0 tns_ps 0.0
  eco: repaired hold wns_ps 6.3 tns_ps 0.0
  eco: 89 cells added, 24 removed, 74 resized, 441 nets to route again

Detailed routing of the 441 nets stood at 2,324 markers after its first
iteration and 825 after its second, 14.5 minutes each, and then stopped on a
scan pin without access point (DRT-1231 at
``u_distributor.g_port[3].entry[72]_reg/SI``); the stage took that net's
wires off and started the router again, as it does up to three times.

The second start ended after its sixteenth iteration with 762 markers, the
same 762 from its fifth iteration on (78 minutes of placement and routing
in all)::

  eco: detailed route violations 762
  eco: placement and routing took 4669 s
  eco: routed setup wns_ps -62.0 tns_ps -9625.1
  eco: routed hold wns_ps 6.4 tns_ps 0.0

The stage saved its database under the name of a net handle, because ECO
B's script sets a variable ``output`` that the stage also used for its
own output name (mended in commit 790356e); the files were renamed to
``5_3_eco.odb`` and ``5_3_eco.spef`` in the ECO build folder, and the
finish stage has not run on them.

.. list-table::
   :header-rows: 1

   * - Markers after the last iteration
     - Count
   * - metal spacing (M1 and M2), most between a clock net (gated clock
       roots ``clknet_0_*`` and clock pad nets) and a rail
     - 720
   * - shorts
     - 21
   * - end-of-line keep-out and spacing, cut spacing, recheck
     - 21

The setup miss lies on the ECO's own logic. The worst path (a scratch STA
session on the stage's database and SPEF, SS) runs from the new count flop
``u_distributor.fill_run[6]_reg`` through the new NOR2 and OR2 of the fill
head view (61.3 ps and 61.0 ps, both RVT at the smallest drive) into the
slot arbitration and ends at the enable of the port 2 entry 1 clock gate,
-62.0 ps. 30 endpoints of the distributor miss by 38 to 62 ps. The stage's
repair read +6.0 ps before routing because the nets that the script
creates have no parasitics in the base's SPEF, so they were timed without
wire. The new nets need estimated parasitics before the repair, and the
router's markers on clock nets need a cause, before the stage can serve.

Not run on this result: finish, final report, GDS, views, the scan and
target checks, and every sign-off check of the ECO level.
