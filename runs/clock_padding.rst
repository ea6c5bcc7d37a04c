Top clock tree padding, the channel rails, and the partition's channel
=====================================================================

This record covers the runs that followed the second pass of the partition:
a rebuild from a clean checkout, the top's grid in the channels between
partitions, the top's clock tree, the top placed and routed on the second
pass's partition views, and a failed attempt at the partition's routing
hotspot. Figures are at SS in functional mode unless a corner is named.

A rebuild from a clean checkout
-------------------------------

``make signoff`` was started in a fresh clone of 1d29888 with its own build
folder (8 threads). It rebuilt the partition through the clock tree and
three iterations of detailed routing, whose marker counts (7,434, 1,703,
1,324) equal those of the second pass to the last figure, so the flow
repeats exactly at a fixed thread count. It was stopped there: the whole
target, both levels and both sign-off runs, takes about six hours at 8
threads, more than remained, and the cores were given to the runs below.
``make signoff`` has therefore still not run to its end.

The top's rails in the channels
-------------------------------

The project's IR check put the top's worst VSS node at 372 mV, in the top
row of each 6 um channel between partitions, with or without the M6 pair in
each channel. A query of the placed database's supply shapes (own script,
on the placement of 0c9bd4f with the grid of 79b3d6a) found the cause: the
top row's rail at y 135.54 um spans the channel, but between x 40 and 130 um
not one via stack joins it to the M5 straps. The partition's macro grid cut
the core grid within its 1.0 um halo, and the M5 straps over the channel
ended too close to that rail for a via. With a halo of 0.5 um (half the
rows' keep-out, now the top's ``pdn_macro_halo``), 17 via stacks reach it.

Judged by the project's IR check on the same placement, with the grid
rebuilt (``pdngen -ripup``) at each halo:

.. list-table::
   :header-rows: 1

   * - Figure (own IR check, placed top, TT)
     - Halo 1.0 um
     - Halo 0.5 um
   * - VSS worst drop in the top
     - 372.0 mV (53.14%)
     - 25.0 mV (3.57%)
   * - VDD worst drop in the top
     - 29.2 mV (4.17%)
     - 29.2 mV (4.17%)
   * - VDD and VSS at the partition pins plus inside
     - 2.39% and 2.42%
     - 2.39% and 2.42%

The check still fails. Eight cells lie over 1.5% (10.5 mV): BUFx24 and
BUFx16f repeaters that repair put on ``scan_en`` at x 86.5 um, one in each
channel and one in the south strip. The check gives every input an activity
of 0.5, so it counts ``scan_en`` as switching, which it does not in
functional mode; the next worst cells are at 10.0 mV. Whether sign-off's
check, which uses the workload's activity, still fails there is not known:
the top has no whole sign-off run with this grid.

The top's clock tree
--------------------

The LVT tree of 722e564 spread the top's registers over 525.5 to 760.2 ps.
A trace of the tree (own script on that trial's clock-tree database) showed
why. The tree builder put the 116 clock gates on a tree of their own, in
clusters of four up to 210 um across, and a gate's clock passed 10 to 16
cells; it balanced that tree against the register tree only at the root, by
five delay buffers in series. The register tree, an H-tree over the ring of
strips around the partition column, sent some leaves across the die and
back: one register at (45, 240) um was reached from a leaf buffer at (38,
240) fed from (138, 191). Within each gate's subtree the registers lay
within 20 ps; between gates the means ranged from 536 to 681 ps.

Trials, each on the same placement (the LVT trial's, first pass's partition
views), judged after the tree with placement parasitics:

.. list-table::
   :header-rows: 1

   * - Trial
     - Register latency (ps)
     - Setup / hold (ps)
   * - LVT tree as built (722e564)
     - 525.5 to 760.2, mean 627.9
     - -519.6 / -224.0
   * - ``-balance_levels``
     - the same to the last figure
     - the same
   * - gate clusters of eight within 60 um
     - 469.1 to 700.1, mean 573.4
     - -551.4 / -212.4
   * - padding to the 90th percentile, stock clusters
     - 649.7 to 735.5, mean 675.5
     - -434.7 / -132.7
   * - padding to the 90th percentile, bounded clusters
     - 613.2 to 704.7, mean 646.5
     - -409.5 / -128.1
   * - padding to the 97th percentile, bounded clusters, three passes
     - 627.7 to 710.3, mean 661.6
     - -414.8 / -98.0

Padding (``flow/clock_pad.tcl``) finds, for every tree cell, the least lift
that any sink below it can take towards a target (the arrival that 97% of
the sinks reach, a partition pin counted with the partition's own insertion
delay added), and puts a chain of BUFx2 in front of the highest cell whose
whole subtree is early. A BUFx2 in front of the tree's buffers gave about
25 ps, not the 18 ps assumed first, so the first pass pads 80% of each
shortfall and the second the rest. Late sinks are left alone. The partition
pins are hung 40 ps early and padded with the rest. Hold repair after the
padded tree (4,622 endpoints) had not ended after 35 minutes and was
stopped; the top still runs without hold repair.

The top on the second pass's partition views
--------------------------------------------

The top was built with the flow of cfead5d (padding, bounded clusters,
halved grid halo) on the views of the partition's second pass (a4be8b7), in
a build folder of its own, 85 minutes on 8 threads:

.. list-table::
   :header-rows: 1

   * - Figure
     - Top on routed views (d277ce7, RVT tree)
     - This run (cfead5d)
   * - placement WNS / TNS (ps)
     - -213.3 / -236,300
     - -174.8 / -217,852
   * - register latency after the tree (ps)
     - 622.4 to 887.5, spread 265.1
     - 612.9 to 726.9, spread 113.9
   * - pad buffers
     - none
     - 387 in two passes (target 670.8 ps)
   * - global route setup / hold (ps)
     - -660.7 / -316.0
     - -463.1 / -126.5
   * - detailed route markers after one iteration
     - 21,652
     - 20,919
   * - final func setup at SS / hold at FF (ps)
     - -625.7 / -217.4
     - -443.8 / -87.2
   * - final register latency, SS and FF (ps)
     - 528.6 to 827.6
     - 519.8 to 645.8 (126.0); 327.1 to 417.0 (89.9)
   * - final shift hold at FF (ps)
     - -110.1
     - -45.4

The placement gained 38.5 ps from the second pass's views, whose edge
timing is better than the first pass's. The tree's spread fell from 265 to
114 ps, global-route setup gained 197.6 ps and hold 189.5 ps. The top is
still far from closing: setup is bound by the match-and-allocate loop at
placement, hold is not repaired, and routing stops after one iteration. Its
whole sign-off run was started and stopped unfinished when the session's
time ran short, so this top has no sign-off figures; those in the pending
list and the README remain from the run of 1cf83c0. The routed picture in
``runs/s2ac_top_route.png`` is this run's.

The project's own checks on this top and the second pass's partition (run
from the same build folder)::

  ir: FAIL s2ac_top VDD worst drop 14.40 mV, 2.06% of 0.7 V, share 1.5%
  ir: FAIL s2ac_top VSS worst drop 14.60 mV, 2.09% of 0.7 V, share 1.5%
  ir: pass VDD drop at the partition pins 14.40 mV plus 5.04 mV inside, 19.44 mV, 2.78% of 0.7 V, limit 3.0%
  ir: pass VSS drop at the partition pins 14.62 mV plus 4.10 mV inside, 18.72 mV, 2.67% of 0.7 V, limit 3.0%
  flat: func ss setup_wns_ps -443.8 hold_wns_ps -116.9 unannotated_nets 0 partly_annotated_nets 0
  flat: func ff setup_wns_ps 133.4 hold_wns_ps -92.9 unannotated_nets 0 partly_annotated_nets 0
  flat: shift ss setup_wns_ps 1866.4 hold_wns_ps -56.6 unannotated_nets 0 partly_annotated_nets 0
  flat: shift ff setup_wns_ps 2116.5 hold_wns_ps -51.4 unannotated_nets 0 partly_annotated_nets 0

The routed top's own IR check read VDD 3.50% and VSS 55.00% before (run of
d277ce7); skew over every level is 139.3 ps at SS (298.0 before), with the
partitions' register means at 555.0 to 604.7 ps against the top's 603.9.
Both checks still fail.

The partition's channel kept free: a failed attempt
---------------------------------------------------

237 of the partition's 240 markers lie in a 9 by 5 um spot at the west
mouth of the channel between the tag rows. A count of the second pass's
final database found the channel (x 21 to 37, y 44.5 to 56 um) filled to
53% with the region table's cells: 112 flops, 27 of its entry clock gates
and 53 clock buffers with double-spaced root wires. A soft placement
blockage over both halves of the channel (flow of cfead5d with that change,
not committed) left it empty (0.7 um2 of cells), with placement WNS +2.6 ps
and a tree spread of 68.3 ps, but global routing then failed::

  route: global routing left 2568 overflow markers

with the congestion over the east tag column and the attribute SRAM (x 57
to 80 um), where the displaced cells had gone. The blockage was not kept.
The hotspot stays open; moving the region table's entry clock gates out of
the channel alone, or a wider west strip, are the next candidates.
