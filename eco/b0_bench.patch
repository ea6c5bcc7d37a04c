--- a/model/s2ac_ref_pkg.sv
+++ b/model/s2ac_ref_pkg.sv
@@ -511,9 +511,10 @@
     endfunction
   endclass
 
-  // What the bench knows for certain about bank contents
+  // What the bench knows for certain about bank contents. A key is resident
+  // from the slot of the first hit seen since the last invalidation.
   class residency;
-    bit resident[logic [65:0]];
+    int resident[logic [65:0]];
     bit filled[logic [65:0]];
     logic [63:0] set_pages[logic [9:0]][$];
     int region_fills[logic [1:0]];
@@ -563,12 +564,18 @@
       return !region_fills.exists(bank) || region_fills[bank] <= region_limit;
     endfunction
 
-    function void hit_seen(logic [1:0] bank, logic [63:0] key);
-      resident[slot_key(bank, key)] = 1;
+    function void hit_seen(logic [1:0] bank, logic [63:0] key, int slot);
+      if (!resident.exists(slot_key(bank, key))) begin
+        resident[slot_key(bank, key)] = slot;
+      end
     endfunction
 
-    function bit certain_hit(logic [1:0] bank, logic [63:0] key, logic [39:0] page);
-      return resident.exists(slot_key(bank, key)) && capacity_safe(bank, key, page);
+    // A lookup that takes a slot after the key's first hit must hit. A block
+    // filled by one page's walk does not answer another page of the block
+    // whose lookup took an earlier slot, and that page walks again.
+    function bit certain_hit(logic [1:0] bank, logic [63:0] key, logic [39:0] page, int accept_edge);
+      return resident.exists(slot_key(bank, key)) && resident[slot_key(bank, key)] <= accept_edge &&
+             capacity_safe(bank, key, page);
     endfunction
 
     function bit ever_filled(logic [1:0] bank, logic [63:0] key);
--- a/tb/s2ac_tb.sv
+++ b/tb/s2ac_tb.sv
@@ -536,7 +536,7 @@
       end
       contents[bank].hit(item.request.page, key, slot);
       if (unacked.size() == 0) begin
-        cache_model.hit_seen(bank, key);
+        cache_model.hit_seen(bank, key, slot);
       end
       if (count_enabled) begin
         hit_model++;
@@ -674,7 +674,7 @@
         end
       end
     end
-    if (cache_model.certain_hit(bank_of(page), key, page) && last_cover_edge(domain, page) < earliest) begin
+    if (cache_model.certain_hit(bank_of(page), key, page, earliest) && last_cover_edge(domain, page) < earliest) begin
       fail($sformatf("walk for domain %h page %h, which is cached and cannot have been evicted", domain, page));
     end
     if (found && contents[bank_of(page)].known(key, page) && contents[bank_of(page)].holds(domain, page, key) &&
--- /dev/null
+++ b/tb/s2ac_tb_fill_rows.svh
@@ -0,0 +1,356 @@
+// S2AC testbench fill rows
+
+  // Revision B0 is judged from the ports alone. A word of the watched bank at
+  // edge w answers a lookup, request or replay, that took the bank's slot at
+  // edge w - 7. One port streams hits into the bank, and a slot in which that
+  // port's oldest request waited with a credit for the bank and no lookup
+  // entered went to the fill buffer, a fill's second slot included.
+  localparam int SLOT_TO_WORD = HIT_LATENCY - 1;
+  localparam int ROW_PORT = 0;
+  localparam int MISS_PORT = 3;
+  localparam int ROW_FILLS = 6;
+  localparam int ROW_INVALIDATIONS = 6;
+  localparam int ROW_GAP = 4;
+
+  bit row_watch = 0;
+  int row_bank = 0;
+  request_t row_request [logic [11:0]];
+  int row_accept [logic [11:0]];
+  int row_lookups [int];
+  bit row_replay [int];
+  int row_port_accept [$];
+  int row_port_slot [$];
+  int row_port_last_word = 0;
+  int row_miss_last_word = 0;
+  int credit_start [$];
+  int credit_end [$];
+
+  // Take the new requests, then the words of the watched bank
+  task automatic watch_row_words();
+    logic [11:0] key;
+    request_t request;
+    int transfer_edge;
+    int slot;
+    transfer_edge = edge_count + 1;
+    for (int port = 0; port < 4; port++) begin
+      foreach (pending[port][tag]) begin
+        key = {2'(port), 10'(tag)};
+        if (!row_accept.exists(key) || row_accept[key] != pending[port][tag].accept_edge) begin
+          row_request[key] = pending[port][tag].request;
+          row_accept[key] = pending[port][tag].accept_edge;
+        end
+      end
+    end
+
+    for (int port = 0; port < 4; port++) begin
+      if (attr_valid[port] !== 1'b1) begin
+        continue;
+      end
+      key = {2'(port), attr_data[port][9:0]};
+      if (!row_request.exists(key)) begin
+        continue;
+      end
+      request = row_request[key];
+      row_request.delete(key);
+      if (int'(bank_of(request.page)) != row_bank) begin
+        continue;
+      end
+      slot = transfer_edge - SLOT_TO_WORD;
+      if (!row_lookups.exists(slot)) begin
+        row_lookups[slot] = 0;
+      end
+      row_lookups[slot]++;
+
+      // The row port's requests hit, so each takes its credit in its slot
+      if (port == ROW_PORT) begin
+        row_port_accept.push_back(row_accept[key]);
+        row_port_slot.push_back(slot);
+        row_port_last_word = transfer_edge;
+        credit_start.push_back(slot);
+      end else begin
+        row_miss_last_word = transfer_edge;
+        row_replay[slot] = 1;
+        credit_start.push_back(row_accept[key] + 1);
+      end
+
+      // A credit is usable again in the slot after the word of the hit
+      credit_end.push_back(transfer_edge + 1);
+    end
+  endtask
+
+  initial begin
+    forever begin
+      @(negedge core_clk);
+      #(0.2);
+      if (row_watch && !core_reset_on) begin
+        watch_row_words();
+      end
+    end
+  end
+
+  task automatic row_watch_begin(int bank);
+    row_request.delete();
+    row_accept.delete();
+    row_lookups.delete();
+    row_replay.delete();
+    row_port_accept.delete();
+    row_port_slot.delete();
+    credit_start.delete();
+    credit_end.delete();
+    row_port_last_word = 0;
+    row_miss_last_word = 0;
+    row_bank = bank;
+    row_watch = 1;
+  endtask
+
+  function automatic bit credit_free(int slot);
+    int held;
+    held = 0;
+    foreach (credit_start[index]) begin
+      if (credit_start[index] < slot && credit_end[index] > slot) begin
+        held++;
+      end
+    end
+    return held < BANK_CREDITS;
+  endfunction
+
+  // Walk the slots of the watched bank. Between two lookups at most limit
+  // slots may go to the fill buffer while the row port waits. A row that the
+  // port waited through from its first slot is counted whole, and with fills
+  // alone it must be even, because nothing enters a fill's second slot.
+  task automatic check_rows(string what, int limit, bit fills_only, output int longest);
+    int first;
+    int last;
+    int next;
+    int run;
+    bit whole;
+    bit waiting;
+    longest = 0;
+    if (row_port_slot.size() == 0) begin
+      fail($sformatf("%s: no word of port %0d from bank %0d", what, ROW_PORT, row_bank));
+      return;
+    end
+    first = row_port_slot[0];
+    last = row_port_slot[row_port_slot.size() - 1];
+    next = 0;
+    run = 0;
+    whole = 1;
+    for (int slot = first; slot <= last; slot++) begin
+      while (next < row_port_slot.size() && row_port_slot[next] < slot) begin
+        next++;
+      end
+      waiting = next < row_port_slot.size() && row_port_accept[next] + 1 <= slot && credit_free(slot);
+
+      if (row_lookups.exists(slot)) begin
+        if (row_lookups[slot] > 1) begin
+          fail($sformatf("%s: %0d lookups in bank %0d's slot at edge %0d", what, row_lookups[slot], row_bank, slot));
+        end
+        if (run > limit) begin
+          fail($sformatf("%s: port %0d waited with a credit through %0d slots of bank %0d before edge %0d, above %0d",
+                         what, ROW_PORT, run, row_bank, slot, limit));
+        end
+        if (whole && run > longest) begin
+          longest = run;
+        end
+        if (whole && fills_only && run % 2 != 0) begin
+          fail($sformatf("%s: a lookup took bank %0d's slot at edge %0d after %0d fill slots, inside a fill", what,
+                         row_bank, slot, run));
+        end
+        run = 0;
+        whole = 1;
+      end else if (waiting) begin
+        run++;
+      end else begin
+        whole = 0;
+      end
+    end
+    $display("  %s: %0d slots of bank %0d, longest row %0d slots", what, last - first + 1, row_bank, longest);
+  endtask
+
+  // The row port's oldest request waits with a credit for the bank
+  function automatic bit row_port_waiting(int slot);
+    foreach (row_port_slot[index]) begin
+      if (row_port_slot[index] >= slot) begin
+        return row_port_accept[index] + 1 <= slot && credit_free(slot);
+      end
+    end
+    return 0;
+  endfunction
+
+  // Count the replays that took the slot after three fills in a row while
+  // the fill buffer held its next operation, which the row port then waits for
+  function automatic int replays_between_fills();
+    int count;
+    int run;
+    bit whole;
+    count = 0;
+    run = 0;
+    whole = 1;
+    for (int slot = row_port_slot[0]; slot <= row_port_slot[row_port_slot.size() - 1]; slot++) begin
+      if (row_lookups.exists(slot)) begin
+        if (whole && run == 2 * 3 && row_replay.exists(slot) && !row_lookups.exists(slot + 1) &&
+            row_port_waiting(slot + 1)) begin
+          count++;
+        end
+        run = 0;
+        whole = 1;
+      end else if (row_port_waiting(slot)) begin
+        run++;
+      end else begin
+        whole = 0;
+      end
+    end
+    return count;
+  endfunction
+
+  // Fresh page of a bank in a set that no page of the hot set uses
+  function automatic logic [39:0] page_beside_hot(int bank);
+    logic [7:0] set;
+    bit taken;
+    do begin
+      set = 8'($urandom);
+      taken = 0;
+      foreach (hot_page[bank][index]) begin
+        taken |= set_of(hot_page[bank][index]) == set;
+      end
+    end while (taken);
+    return fresh_page(2'(bank), int'(set));
+  endfunction
+
+  // Hits from the row port into one bank
+  task automatic row_stream(int bank, int count, int gap);
+    for (int index = 0; index < count; index++) begin
+      send_hot(ROW_PORT, bank, gap);
+    end
+  endtask
+
+  // Six fills, four pages and two blocks, against the row port's hits. The
+  // misses hold six of the bank's credits, and one hit every five cycles
+  // needs at most two, so the port waits only for the fill buffer.
+  task automatic fill_rows(int bank);
+    logic [15:0] domain;
+    logic [39:0] base;
+    logic [39:0] page;
+    int longest;
+    $display("fill rows: %0d fills to bank %0d against waiting hits", ROW_FILLS, bank);
+    hold_results = 1;
+    for (int index = 0; index < ROW_FILLS; index++) begin
+      domain = random_domain();
+      if (index < ROW_FILLS - 2) begin
+        page = page_beside_hot(bank);
+      end else begin
+        base = new_region(domain, (index % 2 == 0) ? SIZE_2M : SIZE_1G, 0);
+        page = page_in_block(base, (index % 2 == 0) ? SIZE_2M : SIZE_1G, 2'(bank));
+      end
+      send(MISS_PORT, domain, page);
+    end
+    wait_until_walks(ROW_FILLS);
+    cycles(30);
+
+    row_watch_begin(bank);
+    row_stream(bank, 60, ROW_GAP);
+    cycles(40);
+    release_results(0);
+    wait_drained("fill rows");
+    row_watch = 0;
+
+    check_rows("fill rows", 2 * 3, 1, longest);
+    if (longest != 2 * 3) begin
+      fail($sformatf("fill rows: longest row of bank %0d is %0d slots, expected three fills in 6", bank, longest));
+    end
+
+    // Fills go while hits still wait
+    if (row_miss_last_word >= row_port_last_word) begin
+      fail($sformatf("fill rows: the last replay of bank %0d came at edge %0d, after the hits ended at edge %0d",
+                     bank, row_miss_last_word, row_port_last_word));
+    end
+  endtask
+
+  // Six page fills with invalidations behind them, against the row port's
+  // hits. After three fills in a row the replay of an earlier fill's miss
+  // waits, so it takes the next slot ahead of the hits, and the fill buffer
+  // goes on with its next operation.
+  task automatic replay_rows(int bank);
+    int longest;
+    int between;
+    $display("replay rows: %0d fills and %0d invalidations to bank %0d against waiting hits", ROW_FILLS,
+             ROW_INVALIDATIONS, bank);
+    hold_results = 1;
+    for (int index = 0; index < ROW_FILLS; index++) begin
+      send(MISS_PORT, random_domain(), page_beside_hot(bank));
+    end
+    wait_until_walks(ROW_FILLS);
+    cycles(30);
+
+    row_watch_begin(bank);
+    row_stream(bank, 60, ROW_GAP);
+    cycles(40);
+    release_results(0);
+
+    // Queue the invalidations once the results are on the walker link, so
+    // that they follow the fills
+    cycles(2);
+    for (int index = 0; index < ROW_INVALIDATIONS; index++) begin
+      invalidate(KIND_INV_PAGE, UNUSED_DOMAIN, fresh_page(2'(bank)));
+    end
+    wait_drained("replay rows");
+    row_watch = 0;
+
+    check_rows("replay rows", 2 * 3, 0, longest);
+    between = replays_between_fills();
+    $display("  replay rows: %0d replays of bank %0d took the slot after three fills", between, bank);
+    if (between == 0) begin
+      fail($sformatf("replay rows: no replay of bank %0d took the slot after three fills ahead of the next fill", bank));
+    end
+  endtask
+
+  // Six page invalidations in a domain that no request uses, against hits in
+  // every cycle, since no miss holds a credit of the bank
+  task automatic invalidation_rows(int bank);
+    int longest;
+    $display("fill rows: %0d invalidations against waiting hits on bank %0d", ROW_INVALIDATIONS, bank);
+    row_watch_begin(bank);
+    row_stream(bank, 120, 0);
+    cycles(40);
+    for (int index = 0; index < ROW_INVALIDATIONS; index++) begin
+      invalidate(KIND_INV_PAGE, UNUSED_DOMAIN, fresh_page(2'(bank)));
+    end
+    wait_drained("invalidation rows");
+    row_watch = 0;
+    check_rows("invalidation rows", 3, 0, longest);
+    if (longest != 3) begin
+      fail($sformatf("invalidation rows: longest row of bank %0d is %0d slots, expected three invalidations",
+                     bank, longest));
+    end
+  endtask
+
+  // Revision B0 on every bank, then uncontended hits at their fixed latency
+  task automatic test_fill_rows();
+    int order [4];
+    build_hot_set(8, 0);
+    warm_hot_set();
+    for (int bank = 0; bank < 4; bank++) begin
+      fill_rows(bank);
+    end
+    invalidation_rows(2);
+    for (int bank = 0; bank < 4; bank++) begin
+      replay_rows(bank);
+    end
+
+    $display("fill rows: hits without contention");
+    quiet_begin();
+    for (int step = 0; step < 100; step++) begin
+      bank_permutation(order);
+      for (int port = 0; port < 4; port++) begin
+        send_hot(port, order[port]);
+      end
+    end
+    wait_drained("hits after the rows");
+    quiet_end("hits after the rows");
+    foreach (latency_histogram[cycles_taken]) begin
+      if (cycles_taken != HIT_LATENCY) begin
+        fail($sformatf("fill rows: %0d uncontended hits took %0d cycles", latency_histogram[cycles_taken],
+                       cycles_taken));
+      end
+    end
+  endtask
--- a/tb/s2ac_tb_tests.svh
+++ b/tb/s2ac_tb_tests.svh
@@ -1895,6 +1895,8 @@
     offers_against_full_table();
   endtask
 
+  `include "s2ac_tb_fill_rows.svh"
+
   // Tests named in one run are separated by commas and run in that order
   task automatic run_test();
     string names [$];
@@ -1909,7 +1911,11 @@
     foreach (names[index]) begin
       case (names[index])
         "workload": test_workload();
-        "contention": test_contention();
+        "contention": begin
+          test_contention();
+          test_fill_rows();
+        end
+        "fill_rows": test_fill_rows();
         "misses": test_misses();
         "offer_stage": test_offer_stage();
         "fills": test_fills();
