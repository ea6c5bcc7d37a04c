First full pass
===============

Both levels were taken from the trial netlist towards GDS in one pass, with
scan stitched by placement, clock trees, global and detailed routing, fill,
extraction and the partition's views. The pass is dirty by design of the
schedule: routing was stopped early at both levels, and the top was placed
and routed on views of the partition written from its clock-tree database,
because the routed partition's views were not ready in time. Figures are at
SS in functional mode unless a corner is named.

Partition
---------

The partition's clock tree has 3,771 registers at 245.3 to 321.5 ps (mean
297.1 ps) at SS and 130.0 to 173.3 ps at FF. Global routing ended without
overflow. Repair on the global routes recovered most of the setup loss
against the placement estimate but left hold short::

  route: global setup wns_ps -198.3 tns_ps -4542.9
  route: global hold wns_ps -66.1
  route: repaired setup wns_ps -29.6 tns_ps -105.3
  route: repaired hold wns_ps -20.7

The worst setup path runs from the set index register ``input_word[5]`` in
the west strip to the LRU row register. It spends 150 ps in one buffer that
drives the long wire to the compare channel, and its launching register sits
behind the input clock gate, 65 ps later than the capturing register. Hold
repair inserted 572 buffers; what is left lies on scan inputs and on SRAM
inputs.

Detailed routing took 20 to 25 minutes an iteration on 8 threads, most of it
in a few regions beside the SRAM pin columns:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
   * - Violations
     - 9,711
     - 2,233
     - 1,799
     - 614
     - 493

Iteration 1 left 465 end-of-line keep-out and 344 M3 spacing markers among
its 2,233. A first run went to iteration 5 and was stopped, since it was not
converging in the time left. A second run stopped after iteration 3, but its
last step failed because its script had been edited while the run read it,
and make deleted the database it had just written. The partition was then
routed again with one iteration only, which is the database that this pass
finishes. Never edit a flow script while a stage that reads it runs.

Top
---

The top synthesized to 38,767 cells and placed at 45,736 with WNS -195.7 ps
and TNS -206,735 ps. The worst paths are the match-and-allocate loop from
``u_miss_merge.candidate_bank`` into the miss queues' flags, as in the
earlier placement runs. With the partition pins at ideal clock, placement had
read -230.2 ps, because the partition's views carry its own tree of about
297 ps in every arc. The pins now get that latency as a negative clock
latency until the tree is built.

The top's clock tree has 9,460 registers at 622.4 to 866.1 ps (mean 727.8 ps,
spread 243.8 ps) at SS. The partition pins were hung on tree nets that arrive
425.6 ps after the clock edge, within 2.6 to 8.6 ps of the wanted time. The
tree builder's latency balancing inserted 118 delay buffers, seven or eight
on every path, about 280 ps. Built with ``-no_insertion_delay`` the tree had
no delay buffers but spread from 485 to 941 ps, because the gated registers
of the distributor's replay entries of channel 1 lie over 108 um. Neither
tree is good enough; the clock tree of the top is the first work of the next
pass.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
   * - placement
     - -195.7
     - -206,735
     - 
   * - clock tree, no repair
     - -503.2
     - -506,709
     - -232.3
   * - global route, electrical repair only
     - -569.6
     - -619,937
     - -273.6

Setup repair after the tree ran over 15 minutes without ending its first
pass, hold repair over 25 minutes, and the antenna check on the global
routes over 30 minutes on one core, so this pass of the top leaves setup to
placement, hold unrepaired and antennas to sign-off. Detailed routing stops
after iteration 0.

Not done in this pass
---------------------

The partition's ECO stage, the top on the routed partition's views, hold
repair at the top, converged detailed routing at either level, and the whole
sign-off runs that did not finish in the session are listed in the runs table
and in ``signoff/pending``.
