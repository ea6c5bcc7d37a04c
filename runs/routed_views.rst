Top on the routed partition, and the partition's second pass
=============================================================

The first full pass left the top routed on views of the partition's
clock-tree database, the top without a sign-off run, gate-level simulation
failing from two start states, and ``scan_en`` unbuffered. This record
covers the runs that followed. Figures are at SS in functional mode unless a
corner is named.

Gate-level simulation from random start states
----------------------------------------------

signoff's gatesim failed every run of the partition's netlists from the
seed-3 and all-ones start states::

  BENCH ERROR t=3000 edge=3: reqN_ready 1111 high during core reset
  BENCH ERROR t=3000 edge=3: walk_rsp_ready high during core reset

The same bench on the RTL, built with the same simulator options and started
from the same states, fails the same way, so the netlists were not the
cause. Both resets were low from time zero. Without a falling edge the
two-state simulator never ran the reset synchronizers' asynchronous clears,
and their first and second stages left their random start values only at
the first clock edge, through the ``if (!arst_n)`` branch, one edge later
than the part. The bench now drives both resets high at time zero and low
50 ps later, ahead of the first edge of either clock; the bound of three
core edges from the fall is unchanged. On the RTL, core_reset, fabric_reset,
both_resets and workload then pass from the all-ones, seed-2, seed-3 and
all-zeros starts, and signoff's gatesim passes all 24 items on both netlists
of the partition (``--only gatesim``, 336 s).

``scan_en``
-----------

The partition's electrical check failed on ``scan_en``, which reached its
3,771 scan-enable pins with 76 ns of slew. The functional constraints hold
``scan_en`` at 0 by case analysis; under it ``buffer_ports`` skipped the port
and ``repair_design`` saw a constant. Placement now lifts the case analysis
before port buffering and repair. In the partition's second pass the port
got a BUFx12 buffer and a tree (``Inserted 71 buffers in 3 nets``). The top
was placed with the same script.

Flat timing also shows what the unbuffered partition did to the top: with
one copy's SPEF left out, the only partly annotated driver was the top's
``scan_en``, wired straight to that copy's scan flops.

An edit that broke a running stage
----------------------------------

The top's first placement in this series failed after 20 minutes, at its
summary::

  Error: place.tcl, 115 can not find channel named "file4"

``flow/place.tcl`` had been edited while the stage ran. OpenROAD reads the
script that it is given as it goes, not at the start, so the lines after the
edit were read from shifted offsets. The stage was run again from its global
placement database. No flow script is edited while a stage that reads it
runs.

Top on the routed partition's views
-----------------------------------

The top was placed and routed again on the views written from the routed
partition of the first pass (run of 1cf83c0 for the flow, with the
``scan_en`` change of d277ce7 in placement). Its settings were those of the
first pass: no setup repair after placement, no hold repair, one iteration
of detailed routing.

.. list-table::
   :header-rows: 1

   * - Stage
     - On clock-tree views (first pass)
     - On routed views
   * - placement WNS / TNS (ps)
     - -195.7 / -206,735
     - -213.3 / -236,300
   * - clock tree latency at SS (ps)
     - 622 to 866, spread 244
     - 622.4 to 887.5, mean 736.8, spread 265.1
   * - global route setup / hold (ps)
     - -569.6 / -273.6
     - -660.7 / -316.0
   * - detailed route markers after one iteration
     - 21,972
     - 21,652
   * - final func setup at SS / hold at FF (ps)
     - -541.5 / -167.9
     - -625.7 / -217.4
   * - final shift hold at FF (ps)
     - -87.6
     - -110.1

The routed views are slower at the partition's edge than the clock-tree
views, and the top's paths through the partitions lost about 85 ps. The
partition that they describe was itself routed for one iteration only, with
shorts, so these views are not final either.

The top's clock tree explains most of the top's slack. From the clock port
to a register it is 17 levels deep: a trunk of single BUFx12 buffers for the
first eight levels, then the clock gates at levels 9 to 15, each with its own
subtree, and the ungated registers balanced against the deepest gated ones.
The registers see 528.6 to 827.6 ps of insertion at SS in the final
database (mean 660.1), against about 300 ps that a tree of this size reaches
with low-Vt buffers on the upper layers. Lowering the insertion, and with it
the spread, is the next step at the top; it is not done here.

Sign-off of the top
-------------------

The top's first whole sign-off run (every check, both modes, every corner,
with ``--record``; configuration of 1cf83c0) took 86 minutes on 8 jobs and
ended ``SIGNOFF FAIL`` with 19 checks passed::

  FAIL  structure    5 of 6 items passed
  FAIL  crossings    2 of 5 items passed
  FAIL  routing      4 of 39 items passed
  FAIL  drc          3 of 18 items passed
  FAIL  lvs          6 of 7 items passed
  FAIL  ir           0 of 2 items passed
  FAIL  slack        33 of 42 items passed
  FAIL  clocks       11 of 16 items passed
  FAIL  electrical   7 of 13 items passed
  FAIL  levels       0 of 1 items passed

Lock, size, design, equivalence, coverage, bench, gatesim, placement,
mutants, grid, RTL match, parasitics, corners, power, macros, constrained,
exceptions, SDC and goals passed; antenna, frozen, rebuilt and faults had
nothing to judge, and the run wrote its figures to ``runs/signoff.csv``.

Two failures were in the configuration, not the design. Structure listed 117
unread inputs: request word bits 85:70 and 95:86 of each port, walk response
bits 95:84 and ``ahb_htrans[0]``, all of which the specification leaves
unread; they are now listed under ``[[allow]]`` with that reason, and the
specification's Registers section says that an access starts on
``ahb_htrans[1]`` alone. Crossings found the handshake's crossings but no
entry matched them, because the entries named the registers without the
netlist's ``_reg`` suffix. In a run of their own (``--only
structure,crossings``) both checks then passed, 7 of 7 and 5 of 5.

The rest is the layout's. Routing, DRC and LVS (1,331 shorts) follow from
one iteration of detailed routing. Slack, clocks and flat timing follow from
the tree above and from the missing hold repair. IR drop fails at 9.73% on
VSS at a buffer in the 6 um channel between ``u_bank0`` and ``u_bank1``
(and 2.51% on VDD at ``u_bank2``). The project's own IR check finds the same
place, further off (VSS 385 mV), because it spreads power differently: top
cells were placed in the channels between partitions, where the rails reach
no strap above them, since the M6 straps run every 10.8 um and a 6 um
channel may hold none. The channels should carry wires only, or get straps
of their own; neither is done yet.

Flat timing
-----------

``make check-flat`` on this top and the first pass's partition (run of
6bf0397)::

  flat: func ss setup_wns_ps -625.4 hold_wns_ps -291.9 unannotated_nets 0 partly_annotated_nets 0
  flat: func ff setup_wns_ps 29.3 hold_wns_ps -217.2 unannotated_nets 0 partly_annotated_nets 0
  flat: shift ss setup_wns_ps 1732.2 hold_wns_ps -91.9 unannotated_nets 0 partly_annotated_nets 0
  flat: shift ff setup_wns_ps 2036.7 hold_wns_ps -110.2 unannotated_nets 0 partly_annotated_nets 0

The 562 nets without parasitics of the first pass are drivers without a load
(unread input bits and SRAM output bits), which have no wire to extract; the
check now counts them apart and fails on any other. Its fault test failed as
it must on both bad inputs: a 600 ps period (setup -968.4 ps) and one
partition copy read without its SPEF (16,433 nets without parasitics and 162
partly annotated). Skew over every level is 298.0 ps at SS: the partitions'
registers at 653.3 to 773.7 ps mean, the top's at 659.8 ps.

The partition's second pass
---------------------------

The partition was built again from synthesis with ``scan_en`` buffered and
three changes for routing, each from the first pass's reports (run of
a4be8b7, 7 cores):

- global placement with routability in view, at a density of 0.55 for 0.62,
  because the first pass's markers lay over the whole core;
- per-layer global-route adjustments (M2 0.30, M3 0.25, M4 and M5 0.05), as
  M2 held 5,054 and M3 2,772 of its 9,711 markers while M4 and M5 carried
  under a fifth of their tracks; on the first pass's clock-tree database
  they left no overflow, with M4 at 21% and M5 at 11%;
- up to six iterations of detailed routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - Second pass
   * - placed cells, WNS at placement (ps)
     - 14,195, +4.1
     - 14,320, +7.4
   * - clock latency at SS after the tree (ps)
     - 245.3 to 321.5, spread 76.2
     - 273.2 to 318.2, spread 45.0
   * - global route before and after repair, setup / hold (ps)
     - -198.3 / -66.1, then -29.6 / -20.7
     - -162.3 / -48.9, then -27.1 / -46.7
   * - detailed route markers by iteration
     - 9,711 (one iteration)
     - 7,434, 1,703, 1,324, 293, 252, 240
   * - minutes for the first iteration
     - 19
     - 15
   * - final setup at SS / hold at FF, func (ps)
     - -59.2 / -20.5
     - -22.8 / -25.5
   * - final hold at FF, shift (ps)
     - -14.9
     - -13.8

Global routing took about 15 minutes, against 35 s at the stock adjustment,
while it removed the overflow of the heavier adjustments. 237 of the 240
markers left lie at the west mouth of the 12 um channel between the two rows
of tag SRAMs (x 10 to 30 um, y 40 to 50 um), where the west-to-east wires
enter the channel beside the region table's entry clock nets. Hold repair on
the global routes left -46.7 ps, on scan inputs of the region table.

The ECO stage then ran on this routed database: on the extracted wires it
found setup -22.8 ps and hold -25.5 ps, resized 14 cells and added 120 hold
buffers, and marked 306 nets to route again. Its global route, which starts
from no stored routes, wrote 191,768 guides without the level's layer
adjustments, and detailed routing stood at 497,811 markers at 60% of its
first iteration after ten minutes. It was stopped; the stage now applies
the adjustments but has not been tried again, and it is off. The second
pass was finished from the routed database without it.

Its whole sign-off run (``--record``, 7 jobs, 17 minutes) passed 21 checks:
lock, size, structure, design, grid, parasitics, corners, equivalence,
exceptions, constrained, SDC, macros, power, IR, bench, coverage, crossings,
RTL match, gatesim, mutants and placement. Routing, DRC (21 errors), LVS (20
shorts), slack, clock slew (147.1 ps at TT on 224 pins) and data slew (44
pins up to 0.364 ns at FF) stayed open on the pending list with the second
pass's figures; the record check failed because the pending list still held
a row for it, which is removed. The DRC deck ran on 36 of the die's 121
windows, as the check chooses. The project's scan shift check passes on its
final netlist (four chains, each after exactly its length), and its SLVT
share is 5.4% at placement.

Channels kept free of cells: a failed trial
-------------------------------------------

To mend the top's IR drop, the floorplan put a hard placement blockage over
each of the three channels between partitions, and the top was placed again
(flow of 6db42c3 with that change, on the first pass's partition views).
Detailed placement after the port buffers and electrical repair then
failed::

  [INFO DPL-0034] Detailed placement failed on the following 21 instances:
  [ERROR DPL-0036] Detailed placement failed.

The 21 cells were buffers that ``repair_design`` had put on nets crossing
the channels; the nearest legal site lies past the partition's edge, beyond
the legalizer's reach of 500 sites. The blockage was taken out again. The
channels need straps of their own instead, or repair that keeps its buffers
out of them; neither is done.

Scan shift of the top: a race in the simulation
-----------------------------------------------

The project's scan shift check failed on the top routed on the partition's
routed views (the top built with the flow of d277ce7)::

  scan_shift: 17       1351         1350       yes  first known bit after 1350 cycles, chain holds 1351 flops
  scan_shift: 18       1351         1343       yes  first known bit after 1343 cycles, chain holds 1351 flops

The 22 other chains passed. A trace of the netlist found no fork and no cut
in chains 17 and 18: each runs through 1,351 scan flops, one scan input to
the next. The kit's cell models switch in zero time, so in the simulation a
flop behind a deeper clock tree sees its clock some delta cycles after its
upstream neighbour has already changed, and takes the new value in the same
edge; the chain then loses a stage that the part keeps. The check now gives
every flop 20 ps from clock to output in its copy of the models. With that
the top passes, all 24 chains after exactly their length (661 s), the
partition passes, and the cut chain of the fault test still fails (cycle
533 of ``scan_out[0]``). Shift-mode hold at the top is a separate matter:
static timing reads -110.2 ps at FF, listed under slack.

Top clock tree of LVT buffers
-----------------------------

The top was placed again with the flow of 722e564, on the first pass's
partition views as before (the settings then fixed the partition folder
to ``build/s2ac_bank``), with one change: the tree builder takes LVT
buffers (BUFx4, BUFx8 and BUFx12) at the top instead of RVT. Placement was
the same to the last figure (-213.3 ps), so the table compares the trees
alone:

.. list-table::
   :header-rows: 1

   * - Figure (SS unless named)
     - RVT tree (d277ce7)
     - LVT tree (722e564)
   * - register clock latency (ps)
     - 622.4 to 887.5, mean 736.8, spread 265.1
     - 525.5 to 760.2, mean 627.9, spread 234.6
   * - latency at FF (ps)
     - 380.1 to 552.0, spread 171.9
     - 343.2 to 508.8, spread 165.6
   * - setup / hold after the tree (ps)
     - -584.2 / -264.3
     - -519.6 / -224.0
   * - global route setup / hold (ps)
     - -660.7 / -316.0
     - -548.7 / -230.9
   * - global route setup TNS (ps)
     - -779,580
     - -588,896

The LVT tree takes 109 ps off the mean insertion and 31 ps off the spread,
and the paths gain about as much. The tree stays deep, and its spread of
235 ps is still four times the port skew limit; the trunk and the
balancing of the gated branches are the next things to change. The setting
stays in the flow. The trial's detailed routing was left running when this
record was written.

M6 straps in the channels between partitions
--------------------------------------------

The top's power grid now sets its M6 pitch to a tenth of the partition
pitch (10.656 um) and offsets it so that a VDD and VSS pair runs in the
middle of each channel between partitions (flow of 0c9bd4f with this
change, placed again in a folder of its own on the first pass's partition
views). The channel then holds one M6 strap of each net, 35 M5 strap
segments with their M5 to M6 vias, and the rails' via stacks. Judged at
placement by the project's IR check, against the same check on the
placement of d277ce7:

.. list-table::
   :header-rows: 1

   * - Figure (own IR check, placed top, TT)
     - M6 pitch 10.8 um
     - M6 pair in each channel
   * - VDD worst drop in the top
     - 28.80 mV (4.11%)
     - 29.20 mV (4.17%)
   * - VSS worst drop in the top
     - 372.0 mV (53.14%)
     - 372.0 mV (53.14%)
   * - VDD at the partition pins plus inside
     - 24.37 mV (3.48%)
     - 16.75 mV (2.39%)
   * - VSS at the partition pins plus inside
     - 23.82 mV (3.40%)
     - 16.95 mV (2.42%)

The straps bring the partitions' supply within the 3% that the levels
share, but the worst VSS node has not moved: 32 cells over 50 mV, all in
the top row of the channels (y 135.54 and 241.92 um), with the worst at
``wire17986``. The likely cause, not yet confirmed, is that the partition
grid's 1 um halo cuts the core grid's rails next to each partition, so that
the channel's top row has no rail of its own and its cells draw through the
cells beside them. The straps stay in the flow; the top has not been routed
with them.
