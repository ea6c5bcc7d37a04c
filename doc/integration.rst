Integration notes
=================

You integrate S2AC as one hard block per root complex. Its ports, words and
protocol are given in the interface specification, and its outline, pins and
budgets in the plan. This page lists what the surrounding design must provide
and what the hand-off views contain.

Surroundings
------------

* ``core_clk`` runs at 1.06 GHz and ``fabric_clk`` at 400 MHz, asynchronous to
  each other. Both must run while either reset is asserted. ``fabric_clk`` may
  stop while no AHB-Lite access is in flight and neither reset is asserted.
* ``core_rst_n`` and ``fabric_rst_n`` are asynchronous, active low, and must be
  held for at least 20 ns. The page-table walker and the translation pipeline
  must be reset with ``core_rst_n``, because requests and walk results in
  flight are lost.
* The translation pipeline must take every attribute word in the cycle in
  which ``attrN_valid`` is high. There is no back-pressure on the attribute
  ports.
* The walker must answer every walk request exactly once and must follow every
  change of a page table entry that S2AC may hold with an invalidation. An
  invalidation is complete when its acknowledgement arrives on ``walk_req``.
  The walker must take ``walk_req`` without waiting for its ``walk_rsp`` word
  to be taken, because ``walk_rsp_ready`` stays low while 4 invalidations wait
  for their acknowledgements.
* ``scan_en`` must be 0 in functional mode. Scan chains 0 to 22 shift on
  ``core_clk`` and chain 23 on ``fabric_clk``, each at 200 MHz in shift mode.
* In the ECO revision the root port must set each request's allow bit
  (bit 67) from its domain's No Snoop permission, because revision A1
  honors No Snoop only when that bit is set. The ECO revision keeps the base
  revision's pins, outline and budgets.

Port budgets
------------

The budgets below count from the mean clock arrival at the block's registers,
with a ``BUFx4_ASAP7_75t_R`` driver on each input and a 5 fF load on each
output.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Input delay
     - Output delay
   * - ``req*``
     - west
     - 500 ps
     - 380 ps
   * - ``attr*``
     - east
     - 
     - 380 ps
   * - ``walk_*``
     - north
     - 350 ps
     - 380 ps
   * - ``ahb_*``
     - south
     - 1.1 ns
     - 1.1 ns
   * - every port, shift mode
     - 
     - 2.5 ns
     - 2.5 ns

Hand-off views
--------------

``make flow`` builds each level in ``build/LEVEL/``. The partition's views,
used by the top, are its LEF abstract and one Liberty timing model for each
corner (slow, fast, typical), each written in a session of its own from the
partition's constraints without port drivers. Supply pins are VDD and VSS on
M5 in the partition and on M7 at the top. The partition uses M1 to M5, so the
top routes its west-to-east spine over the partitions on M6 and M7. The
document S2AC hand-off lists every delivered file of both revisions, its
manifest, and how to rebuild it.
