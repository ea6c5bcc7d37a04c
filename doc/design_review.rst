Design review
=============

The plan was reviewed against the requirements before design work began.
Each finding below was shown with a concrete failing case, and the plan was
fixed before the RTL was written. Findings R1 to R13 come from that review.
R14 was found later, while the credit rules were written into the
specification, and went through the same review. The last column names the
bench run (``+test=NAME`` of ``tb/s2ac_tb.sv``), protocol model or flow run
that covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - Ref
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - All 16 walk entries are in use and every queue head waits for a free
       entry. A returning walk's marker queues behind that head, but the
       entry retires only when its marker leaves, so the block hangs. A ninth
       record, the marker, also overflows a queue sized for eight misses.
     - serious
     - Markers go to a table beside the miss queue, never into it. On arrival
       the bank's queued misses to that page are flagged for replay and the
       entry retires. A flagged miss needs no entry.
     - pipeline model (deadlock); ``+test=merge`` (20 new pages over all banks
       with the table full)
   * - R2
     - A miss answered from the parked drain is resolved by an unchanged copy
       of the resolve logic at the top, so after ECO A the first access to a
       page follows the old No Snoop rule.
     - serious
     - Parked requests and flagged misses are replayed as lookups through
       their bank, so every response is resolved in the bank and ECO A
       touches only the partition.
     - ECO revision bench (No Snoop set, allow clear, first access misses)
   * - R3
     - Port 0 streams hits every cycle with one miss among them. A miss
       response may take only a free attribute slot, none comes, and other
       ports' replays queue behind it until their banks run out of credits.
     - moderate
     - A replay takes its port's issue slot for one cycle, so its word has a
       fixed attribute slot.
     - ``+test=starve`` (miss inside a full-rate hit stream, bound checked)
   * - R4
     - Drained responses still waiting for slots, and a stale walk's result,
       answer requests with old attributes after the invalidation has been
       acknowledged.
     - serious
     - A stale entry is neither filled nor written to the context cache, and
       its parked requests replay, miss and walk again. The acknowledgement
       waits until the invalidation has left every bank and the response
       merge.
     - message model (no stale word after the acknowledgement);
       ``+test=inval``
   * - R5
     - After a domain is made uncacheable and invalidated, the next walk in
       that domain still builds entries from the old cached context.
     - serious
     - Invalidations by domain and of all clear the matching context lines,
       and each walk entry keeps the context bits read at issue.
     - ``+test=inval`` (context changed, domain invalidated, next walk
       checked)
   * - R6
     - The attribute SRAM holds four ways in one word with no write mask, so a
       fill must read before it writes. With valid bits in the tag words a
       domain invalidation would take 256 slots.
     - serious
     - A fill holds two consecutive slots. Valid and replacement state are
       flops, so an invalidation by domain or of all takes one cycle.
     - ``+test=fill`` (back-to-back fills to one set and all its ways)
   * - R7
     - Under ECO B a fill that loses the slot has nowhere to wait, and adding
       storage would cost about 560 cells against the top's limit of 300.
     - serious
     - Fills reach the distributor through per-bank fill buffers under
       credits in the base revision, so ECO B adds only the counter.
     - ``+test=fill`` (several fills to one bank while lookups wait); ECO B
       bench and disturbance count
   * - R8
     - After the core domain alone is reset, its handshake toggles differ from
       the fabric side's and the last write is performed again. An access in
       flight when the core reset asserts never completes.
     - serious
     - Both ends of the handshake are reset by either reset, each synchronized
       into the other clock. An access in flight when the core reset is seen
       ends with ERROR. Each reset's minimum length covers the other side's
       synchronizer.
     - ``+test=reset_core``, ``+test=reset_fabric``, ``+test=reset_both``
   * - R9
     - Two merged misses write one parking SRAM while a read-out uses it, and
       a parked request is lost.
     - moderate
     - A second miss is taken only when its slot lies in the other SRAM and
       that SRAM is not being read.
     - ``+test=merge`` (two misses a cycle during a read-out); pipeline model
   * - R10
     - The attribute SRAM is read at edge 4 and its output changes with the
       next read, while way select runs in the stage ending at edge 6. The
       stock 256x64 model also ORs each write into the old word.
     - moderate
     - The 64-bit attribute word is registered at edge 5. The project's own
       macro models overwrite the word and drive X while the chip enable is
       low.
     - ``+test=fill`` (consecutive hits to one bank with other attributes, a
       fill that replaces a valid way)
   * - R11
     - Four miss queues of eight records add about 4,500 cells, so the top is
       about 19,800 cells against the estimate of 15,000.
     - moderate
     - The units table has a miss-queue row and states the sum. The first
       synthesis gives the figure that the plan adopts.
     - first synthesis of each level, recorded in the runs table
   * - R12
     - The specification's cell settings are twice the estimates, so a bank
       of 75,000 cells would pass the size check.
     - serious as reported
     - No change. The setting bounds synthesis. The outline is held by the
       project's own utilization check.
     - floorplan target check on every placed partition
   * - R13
     - Sign-off adds the specification's macro power to the power that the
       macro Liberty already gives, so the IR check counts about 7 mW for each
       256x64 macro.
     - moderate
     - No change. The check is stricter than the requirements at every
       activity, and the grids are sized for about 7 mW a macro.
     - static IR drop of each level in sign-off
   * - R14
     - A miss returns its bank credit when it leaves the miss queue, and a
       replay needs a new credit. With all 16 entries holding bank B's parked
       misses, B's replay buffer is full of replays waiting for credits that
       B's eight queued misses hold, and those misses wait for a free entry.
       The block hangs.
     - serious
     - A request keeps its credit until the lookup that answers it hits. A
       replay needs no new credit, so replays always drain and at most 8
       requests of a bank are outstanding anywhere.
     - pipeline model with the plan's credit rule (deadlock) and with the
       specification's rule (pass)
   * - R15
     - The four tag SRAMs block M1 to M4 and M5 runs vertically. With the two
       SRAM rows flush with both edges of an 88.02 um core, every
       west-to-east wire of the partition must pass a 3.96 um gap between
       the rows, and global routing overflows by 12,181.
     - serious
     - The partition core is 96.12 um tall, which opens a 12 um channel
       between the rows, and the top's east strip widens to 54 um to keep
       its ratio.
     - bank global routing run (no overflow)
