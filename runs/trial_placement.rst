Trial placement
===============

Both levels were floorplanned, given their power grids, scan-swapped and
placed with timing-driven global placement, chain stitching, repair and
detailed placement. The top was placed on the placed bank's abstract.

Bank
----

The bank met timing at placement::

  place: wns_ps 9.7
  place: tns_ps 0.0
  place: core_um 109.782 88.020
  place: utilization_pct 42.1
  place: placed_cells 14195

The worst path starts at the set index in ``input_word[2]_reg`` and ends at
``read_victim``: the index fans out through three buffers (348 ps) to the
multiplexers over the valid and LRU flop arrays. A copy of the index register
for those arrays would shorten it. The floorplan target check passed every
item but one: the region table's cells are not centred west of the tag
cluster, because no placement region holds them there. That item stays open.

Top
---

The top failed by half a period::

  place: wns_ps -500.5
  place: tns_ps -1758289

About 4,200 endpoints fail. The worst path runs from
``u_response_merge.result_valid[1]_reg`` through about 33 cells (the marker
decode, the miss-merge table's choice of queue heads to take, the queue pop)
into ``g_miss_queue[0].u_miss_queue.head_data``. Before repair the worst path
ran from ``u_miss_merge.readout_stage_entry`` through read-out, take and
allocate decisions and the queue update into the queue's credit flops, about
53 levels. A further path of -383 ps runs from ``u_miss_merge.response`` into
the chip enable of the domain context SRAM. The cause is in the RTL: these
decisions are combinational across three units in one cycle. Setup repair
cannot close it, so the RTL is being restructured to register the marker and
result decode and to take the table's decisions from registered state.

Not run
-------

No clock tree, hold repair, routing or shift-mode timing was run in this
pass.
