Bank floorplan with the SRAMs in one row
========================================

The partition's second pass (run of a4be8b7) ended with 240 markers after
six iterations of detailed routing, 237 of them at the west mouth of the
12 um gap between the two rows of its 2 x 2 tag SRAM cluster. This record
covers the floorplan that replaced the cluster, the clock tree and repair
changes that went with it, and the routed partition that they gave. Every
run of this record is the flow of a7f8e8f in the build folder of the
``bank-pd`` work, with 6 threads. Figures are at SS in functional mode
unless a corner is named.

Cause
-----

``fakeram_256x64`` blocks M1 to M4 over its whole area, and M5, the
partition's only layer above it, runs vertically, so no horizontal wire can
cross an SRAM. The cluster stood flush with the north and south core edges,
so every wire between the west third and the east edge had to pass through
the gap between its rows. In the second pass's placement 330 nets crossed
the cluster's west boundary (x 20.57 um) and 371 its east boundary
(x 74.01 um). The gap gives 266 M2 and 250 M4 tracks, and the placer had
filled it to 53% with region-table cells and their clock nets. Keeping the
gap empty (run of cfead5d) only moved the overflow over the east SRAM column
(2,568 global-route markers).

Fix
---

The five SRAMs now stand in one row along the north edge, and the band of
54.12 um below them runs the full width of the core. The tag SRAMs form two
pairs whose pins face one 6.2 um channel each, and the attribute SRAM closes
the row at the north-east corner with its pins facing west across a 3.5 um
column. The band gives 1,203 M2 and 1,127 M4 tracks, and in the new
placement at most 593 nets cross any vertical line of it. The core is
99.63 x 96.12 um, and the die 103.95 x 100.44 um (10,441 um2 against the
goal of 10,470 um2). The plan's floorplan section gives the arrangement and
its sizing.

Two arrangements were tried on the way and not kept:

- The attribute SRAM at the south-east corner, pins west, with the tag row
  ending west of it. The placer filled the strip above the SRAM with 577
  region-table flops and 1,294 other cells, and 367 nets crossed the 12 um
  window between the SRAM and the tag row into that strip. The run was
  stopped after the clock tree.
- The tag SRAMs at MY and R0, which put their clock pins at the north edge.
  The tree's nearest leaves were 48 to 60 um away, and the tag SRAM clock
  pins had 100 to 208 ps of slew at SS after the tree. The SRAMs are now at
  R180 and MX, and the nearest leaves are 4 to 15 um away.

The grid keeps its straps 0.5 um from the SRAMs (``pdn_macro_halo``). At
1.0 um the only VDD strap over the first channel was cut, and the grid check
stopped the stage::

  [WARNING PSM-0039] Unconnected instance PHY_EDGE_ROW_333_2_Right_457/VDD at location (24.840um, 92.070um).
  [ERROR PSM-0069] Check connectivity failed on VDD.

Clock tree
----------

The 147.1 ps of clock slew at TT under the region table did not come from a
gate without a tree. Each entry's gate drives a BUFx12 and four leaf
buffers, but the entry's attribute flops sit beside the gather logic, up to
45 um from its address flops, and one leaf served both (in the second pass,
``clknet_2_1__leaf_u_region.g_entry[10].entry_clk`` reached flops at x 2.5
and x 47.0 um from a driver at x 19.2 um). The 224 pins over the limit were
the 196 attribute and 28 block-size flops of the 28 entries. Leaf clusters
are now held to 16 sinks within 20 um, and the tree takes SLVT buffers.
Two trials of the gates' own tree on the same placement were not kept:

.. list-table::
   :header-rows: 1

   * - Tree of the clock gates
     - Register latency at SS after the tree (ps)
   * - tree builder's clusters (four gates within 84 um), kept
     - 214.9 to 270.5, mean 235.7
   * - clusters of twelve within 60 um
     - 239.6 to 293.5, mean 264.0
   * - clusters of six within 30 um
     - 220.2 to 266.2, mean 243.8

Global routing
--------------

Global routing ended without overflow after five extra iterations, in 15 s
against about 13 minutes for the second pass::

  M2              157219         72173           45.91%             0 /  0 /  0
  M3              236891         85169           35.95%             0 /  0 /  0
  M4              223727         41951           18.75%             0 /  0 /  0
  M5              212284         11694            5.51%             0 /  0 /  0
  [INFO GRT-0303] Global routing runtime = 00:00:15

Setup on the global routes was -72.0 ps before repair and -2.1 ps after,
and hold -9.5 ps before and +2.1 ps after (second pass: -162.3 and
-27.1 ps, hold -48.9 and -46.7 ps).

Detailed routing
----------------

The first routed run on this floorplan (flow of a7f8e8f) reached no markers
in the seventh iteration, after 63 minutes of detailed routing:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Markers
     - Minutes
   * - 0
     - 5,766
     - 14.9
   * - 1
     - 919
     - 22.5
   * - 2
     - 661
     - 14.2
   * - 3
     - 22
     - 8.3
   * - 4
     - 4
     - 0.3
   * - 5
     - 4
     - 0.2
   * - 6
     - 0
     - 2.8

Its final report closed setup but not hold::

  final: func ss setup wns_ps 3.7 tns_ps 0.0
  final: func ff hold wns_ps -21.8 tns_ps -51.2
  final: func core_clk ss latency 199.6 to 254.8 ps, mean 216.8, spread 55.2

The hold misses were the tag SRAMs' data inputs. Each SRAM clock pin had
been hung on the nearest register leaf, and on the extracted wires the
pin's 25 fF and its wire made the SRAM clock arrive 57 ps after the leaf
buffer (``u_tag0.u_macro/clk``, 131.7 ps of slew at FF), which hold repair on
the global routes had not seen. At TT 34 clock pins were over the 60 ps
limit: the clock pins of ``u_tag0`` and ``u_tag1`` (138 and 135 ps) and 32
register clock pins on the leaves that they shared. The clock tree stage
now gives each SRAM clock pin a buffer of its own, a copy of the leaf buffer
on the leaf's parent net, placed at the pin (flow of 79e9e07). On the same
placement the tree then spread the registers over 27.5 ps at SS, against
55.5 ps before.

The partition was routed again with that tree (flow of 79e9e07). Global
routing again ended without overflow (M2 45.9%, M3 35.8%, M4 18.4%, M5
5.3%), with setup at -64.3 ps before repair and -1.5 ps after, and hold at
+3.9 ps and +6.0 ps. Detailed routing reached no markers in the seventh
iteration, after 55 minutes:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Markers
     - Minutes
   * - 0
     - 5,557
     - 16.4
   * - 1
     - 896
     - 18.5
   * - 2
     - 526
     - 13.1
   * - 3
     - 17
     - 6.0
   * - 4
     - 3
     - 0.2
   * - 5
     - 3
     - 0.1
   * - 6
     - 0
     - 1.0

Its final report::

  final: func ss setup wns_ps -4.7 tns_ps -24.9
  final: func ff hold wns_ps 4.9 tns_ps 0.0
  final: func core_clk ss latency 200.8 to 227.0 ps, mean 217.3, spread 26.2
  final: func core_clk ff latency 122.1 to 143.7 ps, mean 136.1, spread 21.6
  final: shift ff hold wns_ps 14.1 tns_ps 0.0

The setup misses end on the attribute SRAM's data inputs. The worst path
runs from ``compare_word[28]_reg`` through the tag compare and the way
choice into the merged attribute word at ``u_attr.u_macro/wd_in[2]``, and it
starts with three hold buffers (90 ps) that hold repair put at the driver,
because the same net also reaches the tag SRAMs' data inputs, which need
50 ps of hold. Hold buffers on the SRAM branch alone would remove them from
the compare path; this was not done.

Sign-off
--------

The whole sign-off run of this partition (``signoff run
signoff/s2ac_bank.toml -j 6 --out build/so_bank``, 21 minutes) found the
layout clean. Routing (no router markers, opens or shorts), DRC, LVS,
clocks and electrical passed every item of their own, and the die area of
10,440.7 um2 met its goal. Those checks and the goals still failed, but
only on the pending rows that had listed the second pass's misses, which
are now removed::

  OPEN  slack        35 of 36 items passed, 136 s
        fail setup/func/SS: -0.004703 ns (at least 0), compare_word[28]_reg/QN to u_attr.u_macro/wd_in[2]; 7 of 7877 endpoints miss, by 0.02487 ns in all
  FAIL  routing      6 of 7 items passed, 638 s
        fail pending/*: nothing fails under the pending row s2ac_bank:routing: remove the row
  FAIL  record       13 of 16 items passed, 0 s
        fail cell_area_um2: 2644.1, recorded as 2757 (within 55.1)

The record check failed because the run was made without ``--record`` and
its figures moved from the recorded second pass. With those pending rows
removed, a second whole run with ``--record`` (``--out build/so_bank_record``,
20 minutes) wrote the new figures to ``runs/signoff.csv`` and ended::

  SIGNOFF OPEN s2ac_bank (not signed off): 26 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The only miss of the design is setup at SS, 4.7 ps on 7 endpoints. Hold passed at every corner
(+4.9 ps at FF), the clock slew at TT was 33.0 ps, and the mean register
latency at SS 217.3 ps.

The project's own target check on the routed database (``make
check-floorplan STAGE=6_final``) fails on utilization::

  FAIL routed utilization 44.4% outside 45.0% to 47.0%

The row of SRAMs needed less repair than the second pass: 2,644 um2 of
cells against 2,757, and 1,649 taps against 2,456, because the rows are no
longer cut by a cluster in the middle of the core. The outline, sized from
the second pass's area, is therefore about 210 um2 too large. A core height
of 93.96 um (348 rows) would give 46.0% and a die of 10,216 um2; it has not
been run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second pass (a4be8b7)
     - SRAM row (79e9e07)
   * - die (um2)
     - 10,532.9
     - 10,440.7
   * - routed utilization
     - 46.0%
     - 44.4%
   * - global-route overflow, run time
     - 0, about 13 minutes
     - 0, 15 s
   * - detailed-route markers, last iteration
     - 240 (iteration 5)
     - 0 (iteration 6)
   * - minutes of the routing stage
     - 160 (six iterations)
     - about 59 (seven iterations)
   * - setup at SS, final (ps)
     - -22.8 on 4 endpoints
     - -4.7 on 7 endpoints
   * - hold at FF, final (ps)
     - -25.5
     - +4.9
   * - register clock latency at SS, final (ps)
     - 247.9 to 337.4
     - 200.8 to 227.0
   * - clock slew at TT (ps)
     - 147.1 on 224 pins
     - 33.0
   * - data slew over the limit
     - 44 pins, up to 0.364 ns at FF
     - none
   * - sign-off checks that failed on the design
     - routing, DRC, LVS, slack, clocks, electrical, goals
     - slack (SIGNOFF OPEN, 26 passed)

Third run, 348 rows and SRAM input branches
--------------------------------------------

Two causes of the second run's misses were put into one run (commit
975d7b4, build folder ``lead-bank``, 8 threads). The core is cut from 356
to 348 rows (93.96 um), which the second run's routed cell area and taps
give 46% of the core less the SRAMs, and a die of 10,216 um2. Before
repair, each SRAM gets its own buffered branch of every input net that it
shares with other loads (276 branches), so that hold buffers for the SRAM
inputs no longer sit in the compare path to the attribute SRAM.

The first two starts stopped in the clock tree stage on script faults: a
single clock wire layer needs ``set_wire_rc -layer`` (EST-0016, commit
da67037), and an edit had overwritten the SRAM clock buffer's
``insert_buffer`` call (commit 975d7b4).

.. list-table::
   :header-rows: 1

   * - Figure
     - Second run (79e9e07)
     - Third run (975d7b4)
   * - placed WNS at SS (ps)
     - +31.1
     - +19.2
   * - placed utilization
     - 42.5%
     - 44.0%
   * - register clock latency at SS after the tree (ps)
     - 200.8 to 227.0 (final)
     - 188.9 to 222.8
   * - setup and hold after the tree (ps)
     - 
     - +22.7 and +4.8
   * - global-route overflow
     - 0
     - 0
   * - global-route setup before and after repair (ps)
     - -64.3 and -1.5
     - -96.3 and -19.7
   * - global-route hold after repair (ps)
     - +6.0
     - +7.2

The worst path at global route is the second pass's (``input_word[2]_reg``
to ``read_victim[1]_reg``, -19.7 ps). Whether the thinner band or the SRAM
branches cost those 18 ps has not been read from the paths yet. Detailed routing left 6,281
and 915 markers after its first two iterations, close to the second run's
5,557 and 896, and the run was stopped in its third iteration at the end of
the session. It has no routed figures and no sign-off run, so the second
run's figures stand in the README.

Third run routed and closed
---------------------------

The third run (flow of 975d7b4) was routed again from its tree at 8
threads. Global routing ended as before (-96.3 ps before repair, -19.7 ps
after), and detailed routing reached no markers in seven iterations, about
60 minutes. The worst paths at global route run from the set index
(``input_word[2]_reg``) through the 256-entry valid and replacement tables
to the victim register, behind the index's fan-out buffers. On the
extracted wires of the routed database they read -10.7 ps, better than the
global routes.

The timing ECO stage then ran on the routed database (commit e0de153):
extraction in a session of its own, setup repair by sizing, pin swaps and
Vt only, hold repair with the flow's 8 ps margin, and incremental routing of
the changed nets to the router's own end::

  eco: start setup wns_ps -10.7 tns_ps -26.9
  eco: repaired setup wns_ps 15.3 tns_ps 0.0
  eco: 14 cells added, 0 removed, 28 resized, 106 nets to route again
  eco: detailed route violations 0

Its sign-off run (SIGNOFF FAIL, 28 passed) failed only electrical, on one
pin: ``sram_branch_02654/Y``, 1.39 ns of slew at SS. The tree stage had
given each SRAM its own buffered branch of every shared input net, the tie
net of the attribute SRAM's 36 data bits that are always written as zero
too, and sign-off times that buffer's output although its input is
constant. The ECO stage now removes buffers whose input a tie cell drives
and connects their loads to the tie net again (commit 4f37eda, five
buffers). The stage took 30 minutes; detailed routing went 564, 237, 234
and 0 markers.

.. list-table::
   :header-rows: 1

   * - Figure (partition of 4f37eda)
     - Value
   * - setup at SS, func (ps)
     - +17.4 (final report), +17.4 (sign-off)
   * - hold at FF, func (ps)
     - +7.8 (final report), +7.3 (sign-off)
   * - register clock latency at SS (ps)
     - 174.0 to 206.0, spread 32.0
   * - routed utilization (own check)
     - 46.4%, within 45% to 47%
   * - die
     - 103.95 x 98.28 um, 10,216 um2 (goal at most 10,470)
   * - cell area
     - 2,669.4 um2
   * - detailed-routing markers
     - 0

Whole sign-off with ``--record`` (flow of 4f37eda, run from commit
b582e20)::

  SIGNOFF PASS s2ac_bank: 29 passed; not applicable: frozen, antenna, levels, faults, record

Rebuilt on a new machine
------------------------

The partition's flow ran again from synthesis on another machine of the
same kind, from a clean build folder (``make s2ac_bank`` of 58dc4ad, whose
partition flow is that of 4f37eda, 8 threads), in 44 minutes beside other
runs. Its final report repeats the figures above (setup +17.4 ps at SS, hold
+7.8 ps at FF, register latency at SS 174.0 to 206.0 ps, mean 194.5 ps),
its ECO stage again removed 5 buffers on constant nets and routed 107 nets
to no markers, and the four views (LEF and one Liberty per corner) are
byte for byte the committed abstracts. The whole sign-off run with
``--record`` took 22 minutes at ``-j 4``::

  SIGNOFF PASS s2ac_bank: 29 passed; not applicable: frozen, antenna, levels, faults, record

Of its recorded figures only the power moved (42.46 to 42.42 mW); setup
+17.4 ps and hold +7.3 ps are unchanged.

Not done
--------

The top has not been placed on these partition views, whose outline is
103.95 x 98.28 um, so flat timing and the top's IR split were not run on
them. The settings' ``layer_adjustment`` of 0.10 and its comment describe
the old cluster; the level's per-layer adjustments override it.
