Top outline at 1.7 and the table's region as tall as its SRAMs
===============================================================

At a height of 2.0 times the width the top's east strip was 85.7 um wide.
The table's three SRAMs take 25 um of it and the response merge at least
16 um, so the table's logic lay in a column 38 um wide and 123 um tall at
70% (floorplan of 5a11da1). Global routing overflowed there on the vertical
layers while M4 and M6 stayed below 10% (record Top tree: gate enables,
repair limits and hold in bulk). The requirements allow a height of 1.5 to
2.5 times the width, and the top has no area limit of its own.

Every run below starts from the synthesis of 5a11da1 and the closed
partition's views (flow of 4f37eda), at 7 or 8 threads. Global-route
figures come from ``scripts/global_route_report.tcl`` (one pass without
extra iterations, 3 threads) unless the route stage is named.

Placement
---------

Two placements ran side by side at a height of 1.7 times the width (east
strip 126.2 um, core 270.162 x 459.270 um). The table's box is then as tall
as its SRAM stack (93.2 um), and the region utilization sets its width.

.. list-table::
   :header-rows: 1

   * - Run
     - Table's box
     - Placed WNS (ps)
     - Overflow at global placement
     - Overflow at placement
   * - 2.0, table at 70% (placement of 5a11da1)
     - 64 x 123 um, 38 um of logic
     - -36.9
     - 
     - 25,129 (M3 14,890, M5 5,829)
   * - 1.7, table at 60% (c0e37aa)
     - 87 x 93 um, 62 um of logic
     - -22.9
     - 6,447
     - 2,550
   * - 1.7, table at 50% (3356e77)
     - 101 x 93 um, 75 um of logic
     - +0.9
     - 3,900
     - 2,244

The 50% box won on both counts, and the flow takes it. Its placement has
55,182 cells at 10.4% of the core. The overflow left at placement lies in
rows of zero-capacity cells over the partitions (replay data crossing the
column on M6, between the M6 straps) and at the table's east edge by the
response merge, with at most 10 edges over on any one cell of the grid.

Tree
----

The tree stage on that placement (flow of 3356e77, 8 threads, 58 minutes):

::

  cts: core_clk ss latency 405.1 to 522.3 ps, mean 501.3, spread 117.2, 9828 registers
  cts: core_clk ff latency 250.4 to 323.6 ps, mean 305.2, spread 73.2, 9828 registers
  cts: core_clk tree 10 to 14 levels to the registers
  hold: 3093 buffers in bulk, 485 chains shortened by setup slack, 0 port endpoints left to repair
  cts: setup wns_ps -43.9 tns_ps -5696.5
  cts: hold wns_ps 6.0 tns_ps 0.0
  cts: 72928 instances

Setup read -95.0 ps before repair (was -101.8) and repair ended at its
limit of 150 iterations. The worst path left ran from an offer register to
its replay register through 30 ``rebuffer`` cells in series, which setup
repair had strung on that side branch one pass at a time. Removing the chain
in a scratch session of the same database took the worst slack to -30.9 ps,
with hold unchanged, so the tree, route and ECO stages now remove chains of
four or more such cells after setup repair (``flow/repair.tcl``). The paths
left are the table's loop, from an entry's stored key through the 16-entry
compare to the allocation staging registers.

Global routing
--------------

One pass without extra iterations on the tree's database:

.. list-table::
   :header-rows: 1

   * - Layer
     - Table at 70%, 2.0 (tree of 0746309)
     - Table at 50%, 1.7 (tree of 3356e77)
   * - M2
     - 611
     - 1,168
   * - M3
     - 17,335
     - 695
   * - M4
     - 870
     - 468
   * - M5
     - 7,906
     - 319
   * - M6
     - 230
     - 223
   * - M7
     - 2,932
     - 134
   * - total
     - 29,884
     - 3,007
   * - setup WNS
     - -146.4 ps
     - -68.2 ps

.. image:: s2ac_top_congestion_wide.png

The route stage's global routing, with its extra iterations, then ended
with no overflow on any layer, for the first time at the top since its
floorplan by data flow (about 10 minutes at 8 threads). Its timing read
-157.7 ps of setup and -25.3 ps of hold. Against the placement parasitics
of the same tree, the registers' clock arrivals moved from 402.7 to 519.1 ps
to 423.7 to 574.3 ps at SS: the global routes put the tree's trunk on M4 and
M5 at default width, where the tree had been built for M6 and M7 and the
trunk nets carry a rule of double width. The latest register came 55 ps later,
and on the path into the staging registers one buffer stage of the offer
key's fan-out to the compares took 100 ps.

Two scratch runs of the same global routing did not help. Giving the worst
20% of nets priority during the extra iterations
(``-critical_nets_percentage 20``) read -186.6 ps, and keeping clock nets
on M5 and above read -390.4 ps, with the latest register at 609.8 ps.

Repair on the global routes (setup, then hold in bulk and by the tool) took
setup to -192.4 ps and hold to -44.4 ps once the repaired nets were routed
again, and the stage stopped at its floor of -50 ps without detailed
routing. The top now leaves timing repair to the ECO stage on the routed
database, which reads extracted wires, keeps ``repair_design`` on the
global routes, and starts the detailed router within 200 ps of closure at
global route.

Detailed routing
----------------

The route stage of 2085bf3 (flow of 3356e77 with timing repair left to the
ECO stage and no floor on global-route slack) routed the tree's database in
detail at 8 threads. Global routing and ``repair_design`` gave the same
figures as the run before (-209.5 ps, hold -57.9 ps). The first iteration of
detailed routing took 70 minutes and 31.7 GB at its peak, and left:

::

  [INFO DRT-0199]   Number of violations = 37835.
  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0      0    694      0    534      0     74      0     56      0
  EOL                  0   1851      0    829      0    441      0     90      0      7      0      1
  Metal Spacing       90    966      0   2415      0    913      0    402      0     72      0     14
  Recheck              6   2973      0   2207      0    736      0    230      0    142      0     56
  Rect Only            0      0      0      0      0    144      0    155      0      0      0      0
  Short                0   3757    255   1663     25    934     50    347     19    168     10     51
  eolKeepOut           0   8997      0   2625      0   2329      0    458      0     45      0      3

Most markers are on M2 and M3, the layers that the table's logic uses for
its local wiring, and the second iteration took about 16 minutes for each
tenth of the die. M2 and M3 carried the same adjustment (0.25) as the upper
layers, where the partition's routing, which met no markers, uses 0.30 and
0.25 on M2 and M3 and 0.05 above. A scratch session of global routing with
that split on the same tree (2 threads):

.. list-table::
   :header-rows: 1

   * - Adjustments
     - Extra iterations to no overflow
     - Setup WNS on global routes (ps)
     - Registers' clock arrival at SS (ps)
   * - 0.25 on every layer
     - 9
     - -157.7
     - 423.7 to 574.3
   * - 0.30 on M2, 0.25 on M3, 0.05 on M4 to M7
     - 6
     - -70.6
     - 420.1 to 545.9

With M4 to M7 nearly whole, the long nets leave M2 and M3 and the clock
trunk no longer detours. The flow takes the split, and the route stage of
the 0.25 run was stopped in its second iteration to free the machine for
it.

Scan chains
-----------

The project's floorplan and scan check failed on the placement of 3356e77,
as on every top placement since the partition scan inputs were landed in top
flops (95ba7fc): it counted the 16 landing flops on no chain and the
partitions' scan inputs as not reaching a port, and the seven core chains
held 1,394 to 1,404 flops against a difference of one, because each landing
flop left its chain after the chains were cut. The place stage now chooses
the landing flops first and stitches the rest (commit e496fe7), and the
check follows a partition's scan input through one landing flop. A
placement with that stitch, from the global placement of 3356e77 at 3
threads (flow of 7cbf457):

::

  place: wns_ps 2.1
  pass core chains balanced, 1401 to 1402 flops
  check: 26 passed, 0 failed
  scan_shift: 24 chains deliver the pattern after exactly their length
  SCAN SHIFT PASS

The tree and routing in this record run on the placement of 3356e77, whose chains
stay unbalanced.

Tree and routing on the balanced placement
------------------------------------------

The tree stage on the placement of 7cbf457 (balanced chains, flow with the
chain removal, 6 threads, 63 minutes) built the same tree, and setup repair
strung no chain this time:

::

  cts: core_clk ss latency 405.1 to 522.3 ps, mean 501.4, spread 117.2, 9828 registers
  cts: core_clk tree 10 to 15 levels to the registers
  repair: 0 chains of at least 4 rebuffer cells, 0 cells removed
  hold: 3108 buffers in bulk, 484 chains shortened by setup slack, 0 port endpoints left to repair
  cts: setup wns_ps -32.2 tns_ps -5130.2
  cts: hold wns_ps 5.5 tns_ps 0.0
  cts: 72899 instances

With the layer split, a first pass of global routing on it overflows 704
edges (571 on M2) and reads -79.3 ps. The route stage of 989ce39 (8
threads) then routed it globally without overflow:

::

  route: global route overflow markers 0
  route: global setup wns_ps -66.4 tns_ps -21012.5
  route: global hold wns_ps -2.4
  route: repaired setup wns_ps -74.3 tns_ps -23992.9
  route: repaired hold wns_ps -16.8

``repair_design`` added 10 buffers on 8 nets. Detailed routing then stood
at 10,473 markers at 30% of its first iteration (12 minutes, 22.8 GB),
when the kernel's out-of-memory killer ended it: a CI run had been started
beside it on the same 47 GB, and its Verilator builds took the rest. No
detailed routing result existed for this database then. A long route run
now goes with nothing else that builds or simulates beside it.

The same route stage, run again alone, gave the same global-route figures
and finished the first iteration of detailed routing in 77 minutes (peak
30.4 GB):

::

  [INFO DRT-0199]   Number of violations = 41358.
  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0      0    796      0    779      0     81      0     45      0
  EOL                  0   1854      0    841      0    559      0    154      0     32      0      5
  Metal Spacing      111   1111      0   2531      0   1262      0    486      0     74      0      9
  Recheck              9   2868      0   1962      0    750      0    254      0     42      0     12
  Rect Only            0      0      0      0      0    117      0     73      0      6      0      0
  Short                0   3838    262   1848     55   1534    107    679     14    173     11     40
  eolKeepOut           0   9207      0   2690      0   3045      0    849      0    168      0     15

The layer split moved little wire off M2 and M3 (152,424 and 316,167 um,
against 163,231 and 329,079 um with 0.25 on every layer), and the markers
stay there. The split mends the global routes' timing but not the local
wiring density of the table's logic, which is the next cause to work on.
The run went on into its second iteration, which the session's end left
unfinished.
