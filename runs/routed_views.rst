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
