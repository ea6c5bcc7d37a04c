Top long paths
==============

The trial placement of the top failed by 500.5 ps (see the trial placement
record). The RTL of the miss queues, the miss-merge table, the domain context
cache and the distributor was restructured, and the top placed again on the
placed bank's abstract, by the same stage scripts run from a copy of the flow.

.. list-table::
   :header-rows: 1

   * - Path (start to end)
     - Before (ps)
     - After (ps)
     - Change
   * - ``u_response_merge.result_valid`` to queue ``head_data`` and ``entry``
     - -500.5
     - met
     - marker held a cycle, head offered from flops, shift selects from the next slot's valid bit
   * - queue head offer to the table's ``stored_key``
     - -493.6
     - -122.6
     - pair choice made from a register, every head compared with all 16 entries before the choice
   * - ``readout_stage_entry`` to queue ``credits`` and ``replay_data``
     - -403.6
     - met
     - read-out entry and bank carried one-hot
   * - walk ``response`` to ``lookup_key`` and the context SRAM enable
     - -474.9
     - -68.8
     - issue entry picked a cycle ahead, context write held a cycle
   * - ``state`` to ``walks_in_use``
     - -290.9
     - met
     - count per SRAM half into registers
   * - ``fill_second_slot`` to ``op_data`` (hit path)
     - -43.5
     - -18.4
     - slot word as an AND-OR of its three exclusive sources

The top then placed at::

  core_clk  WNS -127.3 ps  TNS -126.6 ns  (1,374 of 19,601 endpoints)
  fabric_clk WNS +817.2 ps

and synthesized to 39,368 cells (from 43,308). All twelve bench runs pass,
with 4.0 lookups a cycle and an 8-cycle hit latency.

What remains is the one-cycle match-and-allocate loop (offer register, pair
select, 16-entry match, take, queue pop, queue flags), about 1 ns, in which
the specification allows no stage, the read-out start to the queue credits
(-111 ps), and ``scan_out`` paths (-69.6 ps), whose chain-end flops lie far
from the ports while the functional-mode constraints give the ports 380 ps.
The target of -47 ps is not met; the item stays open.
