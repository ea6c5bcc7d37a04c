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

Finished databases
------------------

The partition's one-iteration routing was filled, extracted and streamed to
GDS, and its views were written one corner a session. The top's one-iteration
routing was finished the same way, on the partition's clock-tree views, and
its GDS holds the routed partition's GDS. Final timing from the extracted
parasitics:

.. list-table::
   :header-rows: 1

   * - Level and mode
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Register clock latency at SS (ps)
   * - partition, func
     - -59.2
     - -20.5
     - 226.5 to 337.7, mean 292.6
   * - partition, shift
     - +2,082.3
     - -14.9
     - 226.5 to 330.9
   * - top, func
     - -541.5
     - -167.9
     - 547.9 to 783.4, mean 661.6
   * - top, shift
     - +1,777.7
     - -87.6
     - 632.8 to 783.4

The top's router left 21,972 markers after its first iteration, and the
partition's 9,711 (iteration 0 of the table above).

The project's own checks on the routed partition passed: the scan shift
simulation of the final netlist delivers the pattern through all four chains
after exactly their length, SLVT is 6.01% of its 16,264 cells, and its static
IR drop is 3.39 mV (0.48%) on VDD and 3.38 mV on VSS against its 1.5% share.

Sign-off of the partition
-------------------------

The whole sign-off run of the partition (every check, both modes, every
corner) ended ``SIGNOFF FAIL`` with 20 checks passed and these failed, each
listed in ``signoff/pending``::

  FAIL  gatesim      0 of 24 items passed
  FAIL  routing      4 of 30 items passed
  FAIL  drc          3 of 14 items passed
  FAIL  lvs          6 of 7 items passed
  FAIL  slack        31 of 36 items passed
  FAIL  clocks       8 of 10 items passed
  FAIL  electrical   7 of 13 items passed
  FAIL  record

Routing, DRC and LVS follow from the one-iteration routing. The electrical
failure is ``scan_en``, which reaches 3,771 scan-enable pins without a buffer
tree (76 ns of slew), because the flow leaves ``scan_en`` free and never
buffers it. The clock failure is 176 ps of slew under the region table's
entry clock gates at TT. Gate-level simulation fails from the seed-3 and
all-ones start states in every run: ``reqN_ready`` is still high at edge 3 of
the first core reset. The RTL runs start the reset retiming flops unknown and
pass; the likely cause, not yet confirmed, is that those flops have no reset
and start at 1, so the 3-cycle bound of the specification holds only from an
unknown start. Lock, design, bench, coverage, mutants, equivalence, the RTL
match, structure, crossings, placement, grid, macros, parasitics, corners,
constraints, exceptions, SDC, power and IR drop passed.

The top's sign-off run has not been made; it needs the top on the routed
partition's views first.

Flat timing
-----------

``scripts/flat_timing.tcl`` read both final netlists, the top's SPEF and the
partition's SPEF for each of the four copies, and timed the whole design one
corner a session in sta. It failed in every mode and corner, as the levels'
own figures predict, and also on 562 nets without parasitics that it has not
yet been traced where they lie::

  flat: func ss setup_wns_ps -541.5 hold_wns_ps -215.8 unannotated_nets 562
  flat: func ff setup_wns_ps 81.8 hold_wns_ps -167.9 unannotated_nets 562
  flat: shift ss setup_wns_ps 1745.2 hold_wns_ps -63.7 unannotated_nets 562
  flat: shift ff setup_wns_ps 2044.7 hold_wns_ps -72.9 unannotated_nets 562

Its clock report shows the partitions clocked later than the top's own
registers, the more so the further the partition lies from the net that its
pin was hung on (u_bank0 sits 293 um from it):

.. list-table::
   :header-rows: 1

   * - Registers (func, SS)
     - Latency (ps)
     - Mean (ps)
   * - top
     - 547.9 to 783.4
     - 661.6
   * - u_bank0
     - 695.4 to 807.0
     - 761.7
   * - u_bank1
     - 668.4 to 780.1
     - 734.8
   * - u_bank2
     - 640.1 to 751.5
     - 706.3
   * - u_bank3
     - 586.0 to 697.5
     - 652.3
   * - SRAMs of the top
     - 644.3 to 803.3
     - 714.4

The skew over every level is 259.1 ps at SS and 176.1 ps at FF. The check
was not run on a tightened period this time; its bad input is the 600 ps
period of ``make check-flat-fault``.

The scan shift simulation of the top's final netlist with the routed
partition's netlist in all four copies took 579 s and delivered the pattern
through all 24 chains after exactly their length (``SCAN SHIFT PASS``).

The reset retiming check passed on the top's final netlist once it ignored
scan inputs, which the chains connect to the retiming flops' outputs; before
that change it reported the three synchronizers whose retiming flop also
feeds the next flop's scan input.

Not done in this pass
---------------------

The partition's ECO stage, the top on the routed partition's views, hold
repair at the top, converged detailed routing at either level, and the whole
sign-off runs that did not finish in the session are listed in the runs table
and in ``signoff/pending``.
