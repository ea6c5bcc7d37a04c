Top placement with parallel match and landed scan inputs
========================================================

The top's placement missed its target in five attempts, last at -124.4 ps
with the offer stage (run of 812543e, ``runs/offer_stage.rst``). Two causes
were found and removed, one in synthesis and one in the scan chains. Both
runs below were placed at 6 threads on the second pass's partition views,
with the floorplan of 812543e, in build folder ``loop-select``.

Operator sharing undid the parallel match
-----------------------------------------

The RTL compares every offer register with the 16 entries on its own and
selects the pair's match vector by the candidate register, so that no key
select stands ahead of the compares. The placed netlist had the key select
ahead of them: 152 ps of fan-out buffering from the candidate register, then
one compare per entry. Synthesis of the table alone showed the cause. Yosys's
``opt_share`` found 64 groups of operators that drive one multiplexer and
share an input, and moved each multiplexer in front of them::

  Found cells that share an operand and can be merged by moving the $mux $819 in front of them:
      $704    (s2ac_miss_merge.sv, offer match)
      $656    (s2ac_miss_merge.sv, offer match)

The pass acts only on multiplexers, so the select is now written as an AND-OR
of the two match vectors (commit fac4dab). Synthesis then reports 2 such
groups in the table instead of 66, and the table grows from 12,142 to 13,477
cells with the 32 compares in place. The bench passes all 16 items on the
changed RTL (run of fac4dab, build folder ``loop-select/so_bench``).

Partition scan inputs
---------------------

With the loop met, the worst paths were the scan inputs of ``u_bank3``
and ``u_bank2``::

  380.0  380.0 v input external delay
   77.6  457.6 v scan_in[12] (in)
   48.4  506.0 v wire3218/Y (BUFx16f_ASAP7_75t_SL)
   68.2  574.2 v place20681/Y (BUFx6f_ASAP7_75t_SL)
   30.1  604.3 v u_bank3/scan_in[0] (s2ac_bank)
         -85.6   slack (VIOLATED)

The functional budget of a scan port leaves 380 ps of the cycle outside,
and the partition keeps its own share of an input, so the wire from the
south edge up the partition column has no room. The ASAP7 scan flop keeps an
unconditional setup check on its scan input, so the path is timed in
functional mode too. The place stage now lands each of the 16 partition
chains in the top flop nearest the partition's scan input: that flop leaves
its top chain and stands ahead of the partition's chain, and the long wire
from the port ends at a flop with the whole cycle (commit 95ba7fc). The first
form chose the flop nearest the port, and the repair buffers on the long
wire from that flop then fell inside the units' placement regions, where the
legalizer could not place them (DPL-0036, commit c9fbb03).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (placed, SS, ideal clocks)
     - 812543e
     - fac4dab
     - 95ba7fc
   * - WNS (ps)
     - -124.4
     - -85.6
     - -0.3
   * - TNS (ps)
     - -104,933.4
     - -240.3
     - -0.6
   * - worst path
     - candidate register to an offer flag
     - ``scan_in[12]`` to ``u_bank3``
     - offer register to an entry key
   * - placed cells
     - 47,502
     - 50,335
     - 50,316

The placed WNS is within the specification's -47 ps. The worst paths are
now the loop's offer registers to the entry keys, at the stage's setup
margin of 0 ps.

Clock tree on this placement
----------------------------

The tree stage of 95ba7fc ran on this placement at 6 threads and was
stopped in setup repair after the tree::

  cts: 120 clock gates, subtrees 76.0 to 133.9 ps, registers without a gate at 380.0 ps, 120 gates on taps
  cts: core_clk ss latency 418.9 to 504.7 ps, mean 470.5, spread 85.8, 9688 registers
  cts: core_clk ff latency 258.1 to 327.3 ps, mean 284.5, spread 69.3, 9688 registers

Setup after the tree read -253.7 ps before repair, with 1,818 endpoints
missing, the worst at the clock gate enables of the table's entries
(``u_miss_merge.g_entry[14].u_gate.u_cell/ENA``). Repair reached -173.5 ps
after 90 iterations, at the same kind of endpoint, and was stopped to free
the cores. The loop that placement now meets ends at these enables, and
each entry gate is clocked early by its subtree, so the enable loses that
much of the cycle on top of the gate's own setup (88.5 ps with a 134 ps
slew on its enable). Two remedies are open: entry gates that drive their
registers directly (no subtree, so the gate is not early), or enables that
come from a register. The second is an RTL change to the table.

On the closed partition's views
-------------------------------

The same flow placed the top again on the views of the closed partition
(flow of 4f37eda, outline 103.95 x 98.28 um, 194.5 ps of insertion), run of
4082b0c at 8 threads in build folder ``top-final``. The smaller outline
shrinks the top's core from 233.98 x 467.91 to 229.66 x 459.27 um and every
region with it, and the loop misses again::

  place: wns_ps -74.2
  place: tns_ps -56813.4

The worst paths run from the offer registers through the 16 compares and
the allocation to the entry keys and the parking SRAM's write data, with
five fan-out buffers more than on 95ba7fc. The placed target is therefore
met only on the second pass's views, and it is listed open for the top on
the closed partition. The table's region was not resized for the new
outline.

Not run
-------

The runs above 95ba7fc's use the second pass's partition views. Routing and sign-off of the top did not run on this placement.
