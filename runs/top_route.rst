Top routing to a database
=========================

Run
---

The route stage of the top's flow with ``droute_end_iter 15`` (commit
c766efd, settings of c9fd854) ran alone at 11 threads on the tree of
e4acca1 (spread placement of f94eec4, offer registers padded early), from
that tree's database. It ended after the sixteenth iteration of detailed
routing and wrote ``5_2_route.odb`` and its marker report, the first routed
database of the top since the floorplan by data flow. Picture:
``runs/s2ac_top_spread_route.png`` (supply nets hidden).

Global routing and repair
-------------------------

::

  route: global route overflow markers 0
  [INFO GRT-0018] Total wirelength: 888111 um
  route: global setup wns_ps -105.0 tns_ps -33676.8
  route: global hold wns_ps -6.9
  [INFO RSZ-0034] Found 29 slew violations.
  [INFO RSZ-0038] Inserted 50 buffers in 29 nets.
  route: repaired setup wns_ps -106.2 tns_ps -37234.0
  route: repaired hold wns_ps 0.6

Detailed routing
----------------

.. list-table::
   :header-rows: 1

   * - Iteration
     - Markers after it
     - Time (min)
     - Memory (GB)
   * - 0
     - 19,793
     - 51.4
     - 31.9
   * - 1
     - 4,268
     - 71.3
     - 36.0
   * - 2
     - 3,652
     - 41.5
     - 36.1
   * - 3
     - 417
     - 22.7
     - 33.3
   * - 4
     - 181
     - 11.3
     - 32.4
   * - 5 to 7
     - 145, 130, 112
     - 5.7, 6.9, 4.9
     - 32.4
   * - 8 to 13
     - 105, 102, 102, 93, 81, 81
     - 4 to 6 each
     - 32 to 37
   * - 14 and 15 (stubborn tiles)
     - 54 after the fourteenth, 54 at the end
     - about 20 each
     - 35 to 37

The stage reported ``route: detailed route violations 54``. The dense
placement of 7cbf457 had 41,358 markers after the first iteration; the
spread placement without a timing-driven second pass had 25,219 and 67
after sixteen (record Top placement: the table's local density).

The markers
-----------

Read from the stage's marker report (a scratch parser of its ``violation
type``, ``srcs`` and ``bbox`` lines):

.. list-table::
   :header-rows: 1

   * - Type and layer
     - Markers
     - Where
   * - rectangle-only, M5
     - 45
     - on nine clock nets, in threes of boxes 24 to 48 nm wide at 15 points
   * - rectangle-only, M4
     - 6
     - on two clock nets (``clknet_5_8__leaf_core_clk`` by the AHB-Lite
       slave, a clock gate's tap net in the table), two points
   * - spacing, M5
     - 3
     - ``walk_rsp_data[31]`` against VDD at (176.2, 463.5) um, by the north
       pins; a hold buffer's net against VSS and VDD at (94.0, 30.1) um, on
       the south edge of ``u_bank0``

Every rectangle-only marker lies on a clock net that drives only buffers,
and a scratch read of the routed database found each of these eleven nets
on the wide trunk rule that the clock tree stage gives such nets (double
width and spacing on M4 to M7, ``clock_trunk_rule``): the root net
``clknet_0_core_clk``, trunk nets of levels 2 to 5 and a clock gate's tap
net. The two spacing markers' own nets are on the default rule. The
partition, which has no wide rule, routes to no marker. The wide rule is the cause read
here; the shape that breaks the rule (a wide wire's end at a via, or a
jog) was not looked at in the layout.

Timing of the routed database
-----------------------------

Extracted in a session of its own at the start of the ECO stage (SS and FF
loaded)::

  eco: start setup wns_ps -120.8 tns_ps -39469.3
  eco: start hold wns_ps -27.5 tns_ps -77.5

The worst paths are the table's loop, as after the tree (-70.3 ps there).

What follows from it
--------------------

The ECO stage (``flow/eco.tcl``) now routes again the nets that the route
stage's marker report names, with the wide rule taken off them, where a
level sets ``eco_reroute_marker_nets``; the top does. Its setup repair is
bounded for the top (``eco_setup_repair_args``, 300 iterations), as the
repair after the tree is. For the next tree, the wide rule would stay off M4
and M5, where the top's clock wires turn and drop to the cells; that has
not been run.

ECO stage on the routed top (stopped)
-------------------------------------

The ECO stage of a0f41ce ran on the routed database at 11 threads: the
extraction in a session of its own (under the file of c9fd854, whose
extraction step is the same), then the stage with the marker re-route and
the bounded setup repair. Setup repair by sizing, pin swaps and Vt swaps
took every one of the 807 failing endpoints in scope (``-repair_tns 100``):

.. list-table::
   :header-rows: 1

   * - Repair iteration
     - WNS (ps)
     - TNS (ps)
     - Cells resized
   * - 0
     - -120.8
     - -39,469.3
     - 0
   * - 100
     - -85.6
     - -28,181.9
     - 66
   * - 300
     - -85.5
     - -22,835.4
     - 224
   * - 410 (after 62 minutes)
     - -83.0
     - -18,801.4
     - 266

``-max_iterations 300`` did not end it, as it ends the repair after the
tree, where only the worst endpoint is in scope: past 300 the log goes on
one iteration at a time. The stage was stopped there, before hold repair
and routing, so it wrote no database. The worst endpoints stay in the
table's loop (``staged_key``, ``walk_req_data``).

Re-route of the marked nets alone (scratch, stopped)
----------------------------------------------------

A scratch session ran only the ECO stage's re-route on the routed database
(11 threads): fill removed, incremental global routing started, the thirteen
signal nets of the marker report without their wires and the eleven clock
nets among them off the wide rule, incremental global routing ended, and
detailed routing with at most five iterations. Its first iteration had
0 markers at 10% of the die, 167 at 20%, 750 at 50% (21 minutes, 34.5 GB)
and 1,370 at 80% when it was stopped for the end of the session, so it
wrote nothing. Where the new markers arise was not read; the route stage
had left 54. Until it is, the ECO stage's re-route is not shown to mend the
markers.

Own checks of the routed database
---------------------------------

The project's floorplan and scan targets, the scan shift simulation and the
split IR check ran on the route stage's database of this record (tree of
e4acca1, before fill and the ECO stage), each in a scratch session under the
scripts of 6febad5, with the closed partition's final database and views
(flow of 4f37eda):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan and scan targets (``scripts/check_targets.tcl``)
     - 26 passed, 0 failed; core chains 1,401 to 1,402 flops
   * - scan shift simulation (``scripts/scan_shift``, the partition's final
       netlist in its four copies)
     - ``SCAN SHIFT PASS``: 24 chains deliver the pattern after exactly their
       length (787 s)
   * - split IR check (``scripts/ir_split.tcl``, 4 threads), partition
     - VDD 2.48 mV (0.35%), VSS 2.58 mV (0.37%) against the 1.5% share; the
       partition draws 54.7 mW at TT
   * - split IR check, top
     - VDD 8.19 mV (1.17%), VSS 8.16 mV (1.17%) against the 1.5% share; at
       the partition pins with the partition's own drop VDD 9.96 mV (1.42%)
       and VSS 10.74 mV (1.53%) against 3.0%; the top draws 330.3 mW at TT;
       ``IR SPLIT PASS``

This is the first routed top on the grid whose M6 and M7 pairs stand at
half pitch (44c2dd6); the routed top of cfead5d, on the older grid, read
2.06% and 2.09%. Sign-off's own ``ir`` check has not judged this grid, and
the final database (fill and the ECO stage's changes) does not exist yet.

Flat timing of the routed database
----------------------------------

``scripts/flat_timing.tcl`` (OpenSTA, one corner a session) ran on a build
folder of links: the closed partition's final netlist and parasitics (flow
of 4f37eda) in its four copies, and this record's routed top, its netlist
written from the route stage's database and its parasitics from the ECO
stage's extraction (no fill, no ECO repair):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - core_clk skew over every level (ps)
   * - func, SS
     - -120.8
     - -26.8
     - 139.2
   * - func, FF
     - +74.7
     - -14.8
     - 121.2
   * - shift, SS
     - +1,847.7
     - -26.8
     - 139.2
   * - shift, FF
     - +2,050.6
     - -4.6
     - 121.2

Every net with a load is annotated. At SS the registers of the top arrive
398.9 to 524.7 ps (mean 494.5) and the partitions' registers at means of
517.0, 501.9, 485.3 and 447.6 ps (``u_bank0`` to ``u_bank3``), each copy
within 32 ps of its own mean, and the copies 69.4 ps apart, ``u_bank3``
earliest. So most of the skew over every level is between the partition
copies rather than inside either level.

The tree stage hangs each partition pin at its wanted arrival (within 1.1 ps
of 245.0 ps in its log), but that is read before the top's padding and
later steps. On the tree of the hold-chain row of ``runs/top_tree_rules.rst``
(placement of 07990a1, scratch read at SS) the four pins arrive at 366.6,
385.4, 424.0 and 388.7 ps on placement parasitics (57.4 ps apart) when the
tree stage ends, and at 317.0, 389.7, 397.8 and 347.1 ps on one
global-route pass with layers by resistance (80.8 ps apart). The partition
pins are thus out of balance both when the tree stage ends and, further,
once the long feeds to the partitions are routed; neither is mended yet.
A scratch run of the tree stage on the same placement, with the pins' nets
printed after each step, shows one cause: the hang picks a tree net by the
arrival at its driver, 103.2 to 281.6 um from the pin, and the clock net
repair that follows buffers three of the four feeds (``u_bank2`` and
``u_bank3`` behind one shared buffer), so neither the feed wire nor its
buffer is in the hang's arithmetic. (The scratch read of the pins' arrival
in that run printed nothing and was not mended; the arrivals above come
from the global-route session.)

Route stage on the hold-chain tree (stopped by the machine's stop)
------------------------------------------------------------------

The route stage of 17d6c6b ran at 11 threads on the tree of 801056b (bulk
hold chains on the short path, placement of 07990a1, record Top: the trunk rule, the
clock's layers and hold buffers off the long paths), the best tree so far. Its global routing (50 congestion
iterations, layers by resistance) and the repair on the global routes:

.. list-table::
   :header-rows: 1

   * - Figure
     - One global-route pass (scratch, record of the tree)
     - Route stage's global routing
     - After ``repair_design`` on the global routes
   * - overflow
     - 1,369 edges
     - none
     - none
   * - setup WNS / TNS (ps)
     - -59.2 / -12,618.6
     - -41.0 / -7,089.9
     - -42.8 / -7,493.1
   * - hold WNS (ps)
     - -19.7
     - -20.3
     - -16.8

The first iteration of detailed routing left 21,805 markers after 45
minutes (the tree of e4acca1 above: 19,793 after 51 minutes). The run was
in its second iteration when the machine that ran it was stopped; no
database was written and its log was lost with the machine, so the figures
above are the ones read from the log while it ran. The worst paths on these
global routes are the table's loop, as on the single pass.
