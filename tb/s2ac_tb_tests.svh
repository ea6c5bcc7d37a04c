// S2AC testbench sequences

  // Random permutation of the four banks
  task automatic bank_permutation(output int order [4]);
    int swap;
    int other;
    for (int index = 0; index < 4; index++) begin
      order[index] = index;
    end
    for (int index = 3; index > 0; index--) begin
      other = int'($urandom % (index + 1));
      swap = order[index];
      order[index] = order[other];
      order[other] = swap;
    end
  endtask

  // Random traffic with misses, regions, invalidations and table changes (rates per thousand)
  task automatic random_traffic(int steps, int miss_rate, int region_rate, int inval_rate, int change_rate);
    int choice;
    int bank;
    int index;
    for (int step = 0; step < steps; step++) begin
      for (int port = 0; port < 4; port++) begin
        if (port_queue[port].size() < 2 && $urandom % 3 != 0) begin
          bank = int'($urandom % 4);
          choice = int'($urandom % 1000);
          if (choice < miss_rate) begin
            send(port, random_domain(), fresh_page(2'(bank)), random_range(0, 2));
          end else if (choice < miss_rate + region_rate) begin
            send(port, domains[$urandom % 6], region_page(2'(1 + $urandom % 2), int'($urandom % 4), 2'(bank)),
                 random_range(0, 2));
          end else begin
            send_hot(port, bank, random_range(0, 1));
          end
        end
      end
      if (int'($urandom % 1000) < inval_rate) begin
        bank = int'($urandom % 4);
        index = hot_pick(bank);
        choice = int'($urandom % 10);
        if (choice < 7) begin
          invalidate(KIND_INV_PAGE, hot_domain[bank][index], hot_page[bank][index]);
        end else if (choice < 9) begin
          invalidate(KIND_INV_DOMAIN, random_domain(), '0);
        end else begin
          invalidate(KIND_INV_ALL, '0, '0);
        end
      end
      if (int'($urandom % 1000) < change_rate) begin
        bank = int'($urandom % 4);
        index = hot_pick(bank);
        if ($urandom % 4 == 0) begin
          change_context(hot_domain[bank][index]);
        end else begin
          change_page(hot_domain[bank][index], hot_page[bank][index]);
        end
      end
      cycles(1);
    end
  endtask

  function automatic int walk_total(logic [15:0] domain, logic [39:0] page);
    if (!walks_for.exists(page_id(domain, page))) begin
      return 0;
    end
    return walks_for[page_id(domain, page)];
  endfunction

  task automatic expect_walks(logic [15:0] domain, logic [39:0] page, int expected, string what);
    if (walk_total(domain, page) != expected) begin
      fail($sformatf("%s: %0d walks for domain %h page %h, expected %0d", what, walk_total(domain, page), domain,
                     page, expected));
    end
  endtask

  task automatic wait_walks_of(logic [15:0] domain, logic [39:0] page, int count, string what, int limit = 400);
    int waited;
    waited = 0;
    while (walk_total(domain, page) < count && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (walk_total(domain, page) < count) begin
      fail($sformatf("%s: %0d walks for domain %h page %h after %0d cycles, expected %0d", what,
                     walk_total(domain, page), domain, page, limit, count));
    end
  endtask

  // Identifier of the outstanding walk of a page, -1 when there is none
  function automatic int walk_id_of(logic [15:0] domain, logic [39:0] page);
    for (int id = 0; id < 16; id++) begin
      if (walk_busy[id] && walks[id].domain == domain && walks[id].page == page) begin
        return id;
      end
    end
    return -1;
  endfunction

  // Let the oldest held result go at the next edge and keep holding the rest
  task automatic release_oldest_result();
    if (result_delay.size() > 0) begin
      result_delay[0].due = edge_count + 1;
    end
  endtask

  // Sustained hits on four ports and four banks

  task automatic test_workload();
    int order [4];
    int window;
    int latency;
    real rate;
    $display("workload: warming the working set");
    build_hot_set(48, 1);
    warm_hot_set();
    $display("workload: %0d hit cycles", 2500);
    quiet_begin();
    for (int step = 0; step < 2500; step++) begin
      bank_permutation(order);
      for (int port = 0; port < 4; port++) begin
        send_hot(port, order[port]);
      end
    end
    wait_drained("workload window");
    quiet_end("workload");
    window = quiet_last_edge - quiet_first_edge + 1;
    rate = real'(quiet_records.size()) / real'(window);
    latency = 0;
    foreach (latency_histogram[cycles_taken]) begin
      if (cycles_taken != HIT_LATENCY) begin
        fail($sformatf("workload: %0d uncontended hits took %0d cycles", latency_histogram[cycles_taken],
                       cycles_taken));
      end
      if (cycles_taken > latency) begin
        latency = cycles_taken;
      end
    end
    $display("FIGURE lookups_per_cycle %0.3f", rate);
    $display("FIGURE hit_latency_cycles %0d", latency);
    if (rate < 4.0) begin
      fail($sformatf("workload: %0.3f lookups a cycle, below 4", rate));
    end
  endtask

  // Contention on one bank

  task automatic test_contention();
    int base;
    int latencies [$];
    int order [4];
    build_hot_set(24, 0);
    warm_hot_set();
    quiet_begin();

    // Four ports on one bank in one cycle: one each of 8, 9, 10 and 11 cycles
    for (int bank = 0; bank < 4; bank++) begin
      for (int round = 0; round < 3; round++) begin
        $display("contention: four ports on bank %0d, round %0d", bank, round);
        base = quiet_records.size();
        for (int port = 0; port < 4; port++) begin
          send_hot(port, bank);
        end
        wait_drained("four ports on one bank");
        latencies.delete();
        for (int index = base; index < base + 4; index++) begin
          latencies.push_back(quiet_records[index].response_edge - quiet_records[index].accept_edge);
        end
        latencies.sort();
        foreach (latencies[index]) begin
          if (latencies[index] != HIT_LATENCY + index) begin
            fail($sformatf("contention: latencies %p on bank %0d, expected 8 to 11", latencies, bank));
            break;
          end
        end
      end
    end

    // Two ports, then four, streaming into one bank
    $display("contention: two ports streaming into bank 1");
    for (int step = 0; step < 40; step++) begin
      send_hot(0, 1);
      send_hot(2, 1);
    end
    wait_drained("two ports");
    $display("contention: four ports streaming into bank 2");
    for (int step = 0; step < 30; step++) begin
      for (int port = 0; port < 4; port++) begin
        send_hot(port, 2);
      end
    end
    wait_drained("four ports");

    // An oldest request that waits holds back the younger one
    $display("contention: blocked younger requests");
    for (int step = 0; step < 40; step++) begin
      send_hot(0, 0);
      send_hot(0, 1);
      send_hot(1, 0);
      send_hot(2, 1);
      send_hot(3, step % 4);
    end
    wait_drained("blocked younger");

    // Random banks and gaps
    $display("contention: random banks");
    for (int step = 0; step < 300; step++) begin
      for (int port = 0; port < 4; port++) begin
        send_hot(port, int'($urandom % 4), ($urandom % 4 == 0) ? 1 : 0);
      end
    end
    wait_drained("random banks");

    // Mostly spread with a collision now and then
    for (int step = 0; step < 300; step++) begin
      bank_permutation(order);
      if ($urandom % 5 == 0) begin
        order[$urandom % 4] = order[$urandom % 4];
      end
      for (int port = 0; port < 4; port++) begin
        send_hot(port, order[port]);
      end
    end
    wait_drained("occasional collisions");
    quiet_end("contention");
  endtask

  // Misses, merging, parking and a full walk table

  // Four ports on bank 0 with 32 pages, four times its credits, each page
  // asked for twice. Results are held for 100 to 400 cycles, so they return
  // in a random order. With 2 MB blocks a fill also answers later pages of
  // its block, and misses queued behind a marker of their page are flagged.
  task automatic bank_zero_pressure(bit blocks);
    logic [39:0] pages [$];
    logic [15:0] page_domains [$];
    logic [39:0] bases [4];
    logic [39:0] page;
    logic [15:0] domain;
    int saved_min;
    int saved_max;
    string sizes [2] = '{"4 KB pages", "2 MB blocks"};
    $display("misses: four ports on bank 0, 32 pages in %s, results held", sizes[blocks]);
    saved_min = walk_delay_min;
    saved_max = walk_delay_max;
    walk_delay_min = 100;
    walk_delay_max = 400;

    // Pick the pages
    domain = random_domain();
    if (blocks) begin
      for (int block = 0; block < 4; block++) begin
        bases[block] = new_region(domain, SIZE_2M, 0);
      end
    end
    while (pages.size() < 32) begin
      if (blocks) begin
        page = page_in_block(bases[pages.size() % 4], SIZE_2M, 2'd0);
        if (!used_page.exists(page)) begin
          used_page[page] = 1;
          pages.push_back(page);
          page_domains.push_back(domain);
        end
      end else begin
        pages.push_back(fresh_page(2'd0));
        page_domains.push_back(random_domain());
      end
    end

    // Send everything while the first results are held
    hold_results = 1;
    for (int index = 0; index < 64; index++) begin
      send(index % 4, page_domains[(index * 7) % 32], pages[(index * 7) % 32]);
    end
    cycles(300);

    // Check the walks, each started by a miss that keeps its credit
    if (walks_outstanding() > BANK_CREDITS) begin
      fail($sformatf("bank 0 pressure: %0d walks with results held, above the %0d credits", walks_outstanding(),
                     BANK_CREDITS));
    end
    $display("  %0d walks held, %0d requests waiting", walks_outstanding(), pending_total());
    release_results(300);
    wait_drained("bank 0 pressure", 40000);
    walk_delay_min = saved_min;
    walk_delay_max = saved_max;
  endtask

  // Every walk entry on bank 0. Two invalidations of all while the results
  // are held leave 16 stale entries, and the replayed misses then fill bank
  // 0's queue while 16 more requests wait at the ports.
  task automatic bank_zero_stale_table();
    logic [39:0] pages [8];
    logic [15:0] page_domains [8];
    $display("misses: 16 stale walk entries of bank 0 with its miss queue full");
    hold_results = 1;
    for (int index = 0; index < 8; index++) begin
      pages[index] = fresh_page(2'd0);
      page_domains[index] = random_domain();
      send(index % 4, page_domains[index], pages[index]);
    end
    for (int index = 0; index < 16; index++) begin
      send(index % 4, random_domain(), fresh_page(2'd0));
    end
    wait_until_walks(8);
    invalidate(KIND_INV_ALL, '0, '0);
    wait_until_walks(16);
    invalidate(KIND_INV_ALL, '0, '0);
    cycles(200);
    if (walks_outstanding() != 16) begin
      fail($sformatf("stale walk table: %0d walks outstanding, expected 16", walks_outstanding()));
    end
    ahb_expect_read(REG_WALKS, 32'd16, "stale walk table");
    release_results(300);
    wait_drained("stale walk table", 40000);
    for (int index = 0; index < 8; index++) begin
      expect_walks(page_domains[index], pages[index], 3, "stale walk table");
    end
  endtask

  task automatic test_misses();
    logic [39:0] page_a;
    logic [39:0] page_b;
    logic [15:0] domain_a;
    logic [15:0] domain_b;
    logic [39:0] first_pages [4][4];
    logic [15:0] first_domains [4][4];
    logic [39:0] page;
    logic [15:0] domain;

    // Back-to-back misses to one page issue one walk
    for (int trial = 0; trial < 4; trial++) begin
      $display("misses: back-to-back misses to one page, trial %0d", trial);
      page = fresh_page(2'(trial));
      domain = random_domain();
      for (int round = 0; round < 2; round++) begin
        for (int port = 0; port < 4; port++) begin
          send(port, domain, page);
        end
      end
      wait_drained("back-to-back misses");
      expect_walks(domain, page, 1, "back-to-back misses");
      page = fresh_page(2'(trial));
      for (int round = 0; round < 6; round++) begin
        send(trial, domain, page);
      end
      wait_drained("one port, one page");
      expect_walks(domain, page, 1, "one port, one page");
    end

    // Credits held through replays (protocol counterexample, scaled to 8 credits): an invalidation
    // of the page ahead of the walk, then more requests while the fill is in the bank
    for (int delay = 0; delay < 6; delay++) begin
      $display("misses: credits through a replay, delay %0d", delay);
      page = fresh_page(2'(delay % 4));
      domain = random_domain();
      hold_results = 1;
      send(0, domain, page);
      change_page(domain, page);
      send(0, domain, page, 1);
      send(1, domain, page, 1);
      wait_until_walks(1);
      cycles(10);
      release_results(0);
      cycles(delay);
      for (int index = 0; index < 8; index++) begin
        send(index % 2, domain, page);
      end
      wait_drained("credits through a replay");
    end

    // Two new misses a cycle while a parked segment is read out
    build_hot_set(8, 0);
    for (int offset = 0; offset < 12; offset++) begin
      $display("misses: read-out against two misses a cycle, offset %0d", offset);
      hold_results = 1;
      page_a = fresh_page(2'd0);
      page_b = fresh_page(2'd1);
      domain_a = random_domain();
      domain_b = random_domain();
      for (int index = 0; index < 7; index++) begin
        send(index % 4, domain_a, page_a);
        send((index + 1) % 4, domain_b, page_b);
      end
      wait_until_walks(2);
      cycles(24);
      release_results(0);
      cycles(offset);
      hold_results = 0;
      for (int index = 0; index < 16; index++) begin
        send(index % 4, random_domain(), fresh_page(2'(2 + index % 2)));
      end
      wait_drained("read-out with misses");
      expect_walks(domain_a, page_a, 1, "parked read-out");
      expect_walks(domain_b, page_b, 1, "parked read-out");
    end

    // All 16 walk entries in use, with new pages queued behind them
    $display("misses: full walk table");
    hold_results = 1;
    for (int bank = 0; bank < 4; bank++) begin
      for (int index = 0; index < 4; index++) begin
        first_pages[bank][index] = fresh_page(2'(bank));
        first_domains[bank][index] = random_domain();
        send((bank + index) % 4, first_domains[bank][index], first_pages[bank][index]);
      end
    end
    wait_until_walks(16);
    cycles(30);
    for (int bank = 0; bank < 4; bank++) begin
      send(bank, random_domain(), fresh_page(2'(bank)));
      for (int index = 0; index < 3; index++) begin
        send((bank + index + 1) % 4, first_domains[bank][0], first_pages[bank][0]);
      end
    end
    for (int index = 0; index < 24; index++) begin
      send(index % 4, random_domain(), fresh_page(2'((index / 4) % 4)), random_range(0, 2));
    end
    cycles(200);
    ahb_expect_read(REG_WALKS, 32'd16, "full walk table");
    if (walks_outstanding() != 16) begin
      fail($sformatf("full walk table: %0d walks outstanding, expected 16", walks_outstanding()));
    end
    release_results(300);
    wait_drained("full walk table", 40000);
    for (int bank = 0; bank < 4; bank++) begin
      for (int index = 0; index < 4; index++) begin
        expect_walks(first_domains[bank][index], first_pages[bank][index], 1, "full walk table");
      end
    end

    // Credits and parking on one bank
    bank_zero_pressure(0);
    bank_zero_pressure(1);
    bank_zero_stale_table();
  endtask

  // Fills

  // Replays of one port through several banks at nearly the same time. Port
  // 0 misses on every bank, other ports' walks on the same banks put their
  // fills between port 0's, and the results return in consecutive cycles
  // while every port keeps asking for port 0's pages.
  task automatic replays_across_banks();
    logic [39:0] pages [4];
    logic [15:0] page_domains [4];
    int others;
    for (int trial = 0; trial < 12; trial++) begin
      others = trial % 4;
      $display("fills: port 0 replays through four banks, %0d other fills a bank, trial %0d", others, trial);
      hold_results = 1;
      for (int bank = 0; bank < 4; bank++) begin
        pages[bank] = fresh_page(2'(bank));
        page_domains[bank] = random_domain();
      end
      for (int round = 0; round < 4; round++) begin
        for (int bank = 0; bank < 4; bank++) begin
          send(0, page_domains[bank], pages[bank]);
        end
      end
      for (int index = 0; index < others * 4; index++) begin
        send(1 + index % 3, random_domain(), fresh_page(2'(index % 4)));
      end
      wait_until_walks(4 + others * 4);
      cycles(10);
      release_results(trial / 4);
      for (int step = 0; step < 24; step++) begin
        send(0, page_domains[step % 4], pages[step % 4]);
        send(1 + step % 3, page_domains[(step + 1) % 4], pages[(step + 1) % 4]);
      end
      wait_drained("replays across banks");
    end
  endtask

  task automatic test_fills();
    logic [39:0] pages [5];
    logic [15:0] page_domains [5];
    int bank;
    int set;

    // Region tables and every page-cache set, each from a core reset
    region_table_sweep();
    victims_in_every_set();

    // Back-to-back fills to all four ways of one set, then a fifth page
    for (int trial = 0; trial < 4; trial++) begin
      bank = trial;
      set = int'($urandom % 256);
      $display("fills: four ways of set %0d in bank %0d", set, bank);
      hold_results = 1;
      for (int way = 0; way < 5; way++) begin
        pages[way] = fresh_page(2'(bank), set);
        page_domains[way] = random_domain();
      end
      for (int way = 0; way < 4; way++) begin
        send(way, page_domains[way], pages[way]);
      end
      wait_until_walks(4);
      release_results(0);
      wait_drained("four fills to one set");
      quiet_begin();
      for (int round = 0; round < 3; round++) begin
        for (int way = 0; way < 4; way++) begin
          send((way + round) % 4, page_domains[way], pages[way]);
        end
      end
      wait_drained("hits on four ways");
      quiet_end("four ways");
      send(0, page_domains[4], pages[4]);
      wait_drained("fifth page");
      for (int way = 0; way < 5; way++) begin
        send(way % 4, page_domains[way], pages[way]);
      end
      wait_drained("after a replaced way");
    end

    // Consecutive hits to one bank with different attributes
    $display("fills: consecutive hits to one bank");
    build_hot_set(16, 1);
    warm_hot_set();
    quiet_begin();
    for (int step = 0; step < 120; step++) begin
      send_hot(step % 4, 0);
    end
    for (int step = 0; step < 60; step++) begin
      for (int port = 0; port < 4; port++) begin
        send_hot(port, 3);
      end
    end
    wait_drained("consecutive hits");
    quiet_end("consecutive hits");

    // Several fills to one bank while lookups to it wait
    for (int trial = 0; trial < 3; trial++) begin
      $display("fills: six fills to bank %0d against a hit stream", trial);
      hold_results = 1;
      for (int index = 0; index < 6; index++) begin
        send(index % 4, random_domain(), fresh_page(2'(trial)));
      end
      wait_until_walks(6);
      cycles(10);
      release_results(trial);
      for (int step = 0; step < 40; step++) begin
        for (int port = 0; port < 4; port++) begin
          send_hot(port, trial);
        end
      end
      wait_drained("fills against lookups");
    end

    fill_bursts();
    replays_across_banks();
  endtask

  // Six results of one bank back to back on the walker link, more than its
  // fill credits, with a page change of the last page right behind them and
  // every port asking for the bank's hot pages. The pages sit in sets that
  // the hot set does not use, so that only their own walks fill those sets.
  task automatic fill_bursts();
    logic [39:0] pages [6];
    logic [15:0] page_domains [6];
    for (int bank = 0; bank < 4; bank++) begin
      $display("fills: six results to bank %0d back to back, the last page changed behind them", bank);

      // Miss on six pages, two of them twice, with the results held
      hold_results = 1;
      for (int index = 0; index < 6; index++) begin
        pages[index] = fresh_page(2'(bank), 200 + index * 7);
        page_domains[index] = random_domain();
        send(index % 4, page_domains[index], pages[index]);
      end
      send(2, page_domains[0], pages[0]);
      send(3, page_domains[1], pages[1]);
      wait_until_walks(6);
      cycles(10);

      // Release the results together, then queue the change behind them
      release_results(0);
      while (result_delay.size() > 0) begin
        cycles(1);
      end
      change_page(page_domains[5], pages[5]);
      for (int step = 0; step < 12; step++) begin
        for (int port = 0; port < 4; port++) begin
          send_hot(port, bank);
        end
      end
      wait_drained("fill bursts");

      // Check one walk a page, and that the changed page is walked again
      for (int index = 0; index < 5; index++) begin
        expect_walks(page_domains[index], pages[index], 1, "fill bursts");
      end
      send(0, page_domains[5], pages[5]);
      wait_drained("changed page after a fill burst");
      expect_walks(page_domains[5], pages[5], 2, "fill bursts");
    end
  endtask

  // Invalidations

  task automatic invalidate_change(int kind, logic [15:0] domain, logic [39:0] page);
    if (kind == 0) begin
      change_page(domain, page);
    end else if (kind == 1) begin
      table_model.set_pte(key_of(domain, page), random_pte());
      invalidate(KIND_INV_DOMAIN, domain, '0);
    end else begin
      table_model.set_pte(key_of(domain, page), random_pte());
      invalidate(KIND_INV_ALL, '0, '0);
    end
  endtask

  // A page invalidation makes stale every walk of its domain in the same 1 GB
  // block. Page Q walks, the table entry of its block changes, page P of the
  // block is invalidated, and Q's result comes back with the old attributes at
  // three points around the invalidation. The result must be dropped, so P
  // walks after the acknowledgement and gets the new attributes.
  task automatic block_walk_against_page_invalidation();
    logic [39:0] base;
    logic [39:0] page_p;
    logic [39:0] page_q;
    logic [15:0] domain;
    pte_t pte;
    int bank;
    int waited;
    int first_id;
    string when [3] = '{"behind the invalidation", "after it is taken", "after its acknowledgement"};
    string sizes [3] = '{"4 KB", "2 MB", "1 GB"};
    for (int size = 1; size <= 2; size++) begin
      for (int timing = 0; timing < 3; timing++) begin
        $display("invalidations: walk of one page, invalidation of another in its %s block, result %s", sizes[size],
                 when[timing]);
        bank = (size + timing) % 4;
        domain = random_domain();
        base = new_region(domain, 2'(size), 0);
        page_q = page_in_block(base, 2'(size), 2'(bank));
        do begin
          page_p = page_in_block(base, 2'(size), 2'(bank));
        end while (page_p == page_q);

        // Walk Q, which reads the old entry
        hold_results = 1;
        send(0, domain, page_q);
        wait_until_walks(1);
        first_id = walk_id_of(domain, page_q);

        // Change the entry so that the write bit always shows, then invalidate P
        pte = table_model.pte_of(key_of(domain, page_p));
        pte.write = ~pte.write;
        pte.use_default = 1'b0;
        pte.mtype = pte.mtype + 2'd1;
        table_model.set_pte(key_of(domain, page_p), pte);
        invalidate(KIND_INV_PAGE, domain, page_p);

        // Return Q's old result at the chosen point
        waited = 0;
        while (timing >= 1 && (unacked.size() == 0 && rsp_fifo.size() != 0) && waited < 400) begin
          cycles(1);
          waited++;
        end
        while (timing == 2 && (unacked.size() != 0 || rsp_fifo.size() != 0) && waited < 400) begin
          cycles(1);
          waited++;
        end
        release_oldest_result();

        // Wait for Q's parked miss to walk again, then ask for P once the old
        // result is in and the invalidation is acknowledged
        wait_walks_of(domain, page_q, 2, "replayed miss of the stale walk");
        waited = 0;
        while ((unacked.size() != 0 || rsp_fifo.size() != 0 || walk_busy[first_id]) && waited < 400) begin
          cycles(1);
          waited++;
        end
        send(1, domain, page_p);
        wait_walks_of(domain, page_p, 1, "page invalidated under a stale block result");
        release_results(3);
        wait_drained("page invalidation against a block walk");
        expect_walks(domain, page_p, 1, "page invalidation against a block walk");
        expect_walks(domain, page_q, 2, "page invalidation against a block walk");
      end
    end
  endtask

  task automatic test_invalidations();
    logic [39:0] page;
    logic [15:0] domain;
    logic [39:0] pages [8];
    pte_t pte;
    string kinds [3] = '{"page", "domain", "all"};

    // During an outstanding walk: its result is stale and the misses walk again
    for (int kind = 0; kind < 3; kind++) begin
      for (int trial = 0; trial < 3; trial++) begin
        $display("invalidations: %s invalidation during an outstanding walk", kinds[kind]);
        page = (trial == 2) ? region_page(SIZE_2M, 40 + kind, 2'(trial)) : fresh_page(2'(trial));
        domain = random_domain();
        hold_results = 1;
        send(0, domain, page);
        send(1, domain, page);
        wait_until_walks(1);
        invalidate_change(kind, domain, page);
        cycles(10 + trial * 5);
        release_results(0);
        wait_drained("invalidation during a walk");
        expect_walks(domain, page, 2, "invalidation during a walk");
      end
    end

    // Stale walk entry freed early (protocol counterexample): the old result must arrive before its
    // identifier is reused, so hold it until the replayed misses have walked again
    for (int trial = 0; trial < 4; trial++) begin
      $display("invalidations: stale walk entry kept until its result, trial %0d", trial);
      page = fresh_page(2'(trial));
      domain = random_domain();
      hold_results = 1;
      send(0, domain, page);
      send(1, domain, page);
      wait_until_walks(1);
      change_page(domain, page);
      wait_until_walks(2);
      cycles(20 * trial);
      release_results(trial * 3);
      wait_drained("stale walk entry");
      expect_walks(domain, page, 2, "stale walk entry");
    end

    // Against a walk of another page in the invalidated page's block
    block_walk_against_page_invalidation();

    // During a fill in flight: the fill is written, then cleared
    for (int kind = 0; kind < 3; kind++) begin
      for (int delay = 0; delay < 4; delay++) begin
        $display("invalidations: %s invalidation behind a fill, %0d cycles", kinds[kind], delay);
        page = fresh_page(2'(delay));
        domain = random_domain();
        hold_results = 1;
        for (int port = 0; port < 4; port++) begin
          send(port, domain, page);
        end
        wait_until_walks(1);
        release_results(0);
        while (rsp_fifo.size() == 0) begin
          cycles(1);
        end
        cycles(delay);
        invalidate_change(kind, domain, page);
        for (int index = 0; index < 8; index++) begin
          send(index % 4, domain, page, index * 2);
        end
        wait_drained("invalidation behind a fill");
      end
    end

    // During a replay drain
    for (int kind = 0; kind < 3; kind++) begin
      for (int delay = 0; delay < 12; delay += 3) begin
        $display("invalidations: %s invalidation during a replay drain, %0d cycles", kinds[kind], delay);
        page = fresh_page(2'(delay % 4));
        domain = random_domain();
        hold_results = 1;
        for (int index = 0; index < 8; index++) begin
          send(index % 4, domain, page);
        end
        wait_until_walks(1);
        cycles(20);
        release_results(0);
        while (rsp_fifo.size() != 0 || result_delay.size() != 0) begin
          cycles(1);
        end
        cycles(delay);
        invalidate_change(kind, domain, page);
        wait_drained("invalidation during a drain");
      end
    end

    // A domain's context changes, the domain is invalidated, the next walk takes the new context
    for (int trial = 0; trial < 3; trial++) begin
      domain = domains[trial];
      $display("invalidations: context change of domain %h", domain);
      for (int index = 0; index < 8; index++) begin
        pages[index] = fresh_page(2'(index % 4));
        pte = random_pte();
        pte.use_default = 1'b1;
        pte.snoop_override = 1'b0;
        pte.fault = 1'b0;
        table_model.define_pte(key_of(domain, pages[index]), pte);
        send(index % 4, domain, pages[index]);
      end
      wait_drained("context warm-up");
      change_context(domain);
      wait_drained("context invalidation");
      for (int index = 0; index < 8; index++) begin
        send((index + 1) % 4, domain, pages[index]);
      end
      wait_drained("after the context change");
      for (int index = 0; index < 8; index++) begin
        expect_walks(domain, pages[index], 2, "context change");
      end
    end

    // At most four invalidations wait for their acknowledgements
    $display("invalidations: acknowledgements held back");
    req_ready_mode = 2;
    for (int index = 0; index < 7; index++) begin
      invalidate(2'(1 + index % 3), random_domain(), fresh_page(2'(index % 4)));
    end
    cycles(150);
    if (unacked.size() != MAX_INVAL_WAITING) begin
      fail($sformatf("acknowledgements held: %0d invalidations taken, expected %0d", unacked.size(),
                     MAX_INVAL_WAITING));
    end
    req_ready_mode = 0;
    wait_drained("held acknowledgements");

    // Random invalidations and table changes in traffic
    $display("invalidations: random traffic");
    build_hot_set(24, 1);
    warm_hot_set();
    random_traffic(2500, 40, 60, 25, 15);
    wait_drained("random invalidations");
  endtask

  // One miss inside a full-rate hit stream on every port

  // The bound counts what the specification fixes: 1 cycle to the bank slot and 4 in the bank, one
  // cycle to match and allocate, the walker's delay, a fill of 2 slots ahead of everything with its
  // marker 4 cycles after its first slot, a read-out a cycle, a replay ahead of every request and
  // 7 cycles from its slot to the port. The top's hops between units are not stated, so 48 cycles
  // are added for them and for up to three other fills and replays in the same banks.
  localparam int STREAM_WALK_DELAY = 12;
  localparam int MISS_BOUND = 1 + 4 + 1 + STREAM_WALK_DELAY + 2 + 4 + 1 + 1 + 7 + 48;

  task automatic test_miss_in_stream();
    int order [4];
    build_hot_set(32, 0);
    warm_hot_set();
    walk_delay_min = STREAM_WALK_DELAY;
    walk_delay_max = STREAM_WALK_DELAY;
    for (int trial = 0; trial < 4; trial++) begin
      $display("miss_in_stream: trial %0d, bound %0d cycles", trial, MISS_BOUND);
      for (int step = 0; step < 200; step++) begin
        bank_permutation(order);
        for (int port = 0; port < 4; port++) begin
          if ((trial < 2 && step == 60 + port * 17) || (trial >= 2 && step == 80)) begin
            send(port, random_domain(), fresh_page(2'(order[port])), 0, MISS_BOUND);
          end else begin
            send_hot(port, order[port], 0, HIT_LATENCY + 16);
          end
        end
      end
      wait_drained("miss in a hit stream");
    end
  endtask

  // Walker link stalls

  task automatic test_walker_stalls();
    build_hot_set(24, 1);
    warm_hot_set();
    $display("walker_stalls: ready stretches, slow and bunched results");
    req_ready_mode = 3;
    walk_delay_min = 20;
    walk_delay_max = 160;
    rsp_bunch = 4;
    rsp_bunch_wait = 60;
    random_traffic(2000, 80, 40, 4, 2);
    $display("walker_stalls: walk_req_ready held low");
    req_ready_mode = 2;
    random_traffic(300, 80, 40, 0, 0);
    req_ready_mode = 1;
    $display("walker_stalls: walk_req_ready random");
    random_traffic(800, 80, 40, 4, 2);
    req_ready_mode = 0;
    wait_drained("walker stalls", 40000);
    rsp_bunch = 1;
    rsp_bunch_wait = 0;
  endtask

  // Acknowledgements against queued walk requests

  localparam int ACK_ORDER_WALKS = 5;
  localparam int ACK_ORDER_LIMIT = 400;

  // Walk requests queue behind a stalled link, then one to three page
  // invalidations of another domain become due. Once the link opens, the
  // presented walk request goes first, then every acknowledgement, then the
  // queued walk requests.
  task automatic test_ack_order();
    logic [15:0] domain;
    logic [71:0] presented;
    logic [71:0] word;
    int waited;
    int walks_out;
    int acks_out;
    for (int count = 1; count <= 3; count++) begin
      $display("ack_order: %0d stalled walk requests, invalidation count %0d", ACK_ORDER_WALKS, count);
      req_ready_mode = 2;
      domain = random_domain();
      for (int index = 0; index < ACK_ORDER_WALKS; index++) begin
        send(index % 4, domain, fresh_page(2'(index % 4)));
      end

      // Wait for the first walk request on the stalled link
      waited = 0;
      while (!sample_walk_req_valid && waited < ACK_ORDER_LIMIT) begin
        cycles(1);
        waited++;
      end
      presented = sample_walk_req_data;
      if (!sample_walk_req_valid || presented[WQ_KIND]) begin
        fail($sformatf("ack_order: no walk request presented after %0d cycles", waited));
      end
      cycles(50);

      // Let the invalidations leave every bank while the link stays stalled
      take_bank_slots(count);
      waited = 0;
      while (unacked.size() < count && waited < ACK_ORDER_LIMIT) begin
        cycles(1);
        waited++;
      end
      if (unacked.size() != count) begin
        fail($sformatf("ack_order: %0d of %0d invalidations taken", unacked.size(), count));
      end
      cycles(300);

      // Open the link and follow the order of its words
      req_ready_mode = 0;
      walks_out = 0;
      acks_out = 0;
      waited = 0;
      while ((walks_out < ACK_ORDER_WALKS || acks_out < count) && waited < ACK_ORDER_LIMIT) begin
        cycles(1);
        waited++;
        if (!(sample_walk_req_valid && walk_req_ready)) begin
          continue;
        end
        word = sample_walk_req_data;
        if (walks_out + acks_out == 0 && word != presented) begin
          fail($sformatf("ack_order: %h went out first, not the presented walk request %h", word, presented));
        end else if (!word[WQ_KIND] && walks_out > 0 && acks_out < count) begin
          fail($sformatf("ack_order: walk request %h went out ahead of acknowledgement %0d of %0d", word,
                         acks_out + 1, count));
        end
        if (word[WQ_KIND]) begin
          acks_out++;
        end else begin
          walks_out++;
        end
      end
      if (walks_out < ACK_ORDER_WALKS || acks_out < count) begin
        fail($sformatf("ack_order: %0d walk requests and %0d acknowledgements in %0d cycles", walks_out, acks_out,
                       ACK_ORDER_LIMIT));
      end
      wait_drained("acknowledgement order");
    end
  endtask

  // AHB-Lite registers

  task automatic test_registers();
    logic [31:0] value;
    logic [11:0] bad_addresses [10] = '{12'h008, 12'h00C, 12'h01C, 12'h030, 12'h034, 12'h100, 12'h800, 12'hFFC,
                                        12'h012, 12'h001};
    logic [11:0] good_addresses [9] = '{REG_ID, REG_STATUS, REG_CONTROL, REG_SCRATCH, REG_WALKS, REG_HIT_COUNT,
                                        REG_MISS_COUNT, REG_WALK_COUNT, REG_INVAL_COUNT};
    logic [39:0] pages [6];
    logic [15:0] page_domains [6];
    int requests;

    // Reset values
    $display("registers: reset values");
    ahb_expect_read(REG_ID, ID_VALUE, "reset");
    ahb_expect_read(REG_STATUS, 32'd1, "reset");
    ahb_expect_read(REG_CONTROL, 32'd1, "reset");
    ahb_expect_read(REG_SCRATCH, 32'd0, "reset");
    ahb_expect_read(REG_WALKS, 32'd0, "reset");
    ahb_expect_read(REG_HIT_COUNT, 32'd0, "reset");
    ahb_expect_read(REG_MISS_COUNT, 32'd0, "reset");
    ahb_expect_read(REG_WALK_COUNT, 32'd0, "reset");
    ahb_expect_read(REG_INVAL_COUNT, 32'd0, "reset");

    // Read-write and read-only registers
    $display("registers: read and write");
    foreach (good_addresses[index]) begin
      if (good_addresses[index] == REG_ID || good_addresses[index] == REG_STATUS || good_addresses[index] == REG_WALKS) begin
        ahb_expect_write(good_addresses[index], $urandom, "read-only");
      end
    end
    ahb_expect_read(REG_ID, ID_VALUE, "ID after a write");
    ahb_expect_read(REG_STATUS, 32'd1, "STATUS after a write");
    ahb_expect_read(REG_WALKS, 32'd0, "WALKS after a write");
    for (int pattern = 0; pattern < 6; pattern++) begin
      value = (pattern == 0) ? 32'hFFFF_FFFF : (pattern == 1) ? 32'h0 : (pattern == 2) ? 32'hA5A5_A5A5 :
              (pattern == 3) ? 32'h5A5A_5A5A : $urandom;
      ahb_expect_write(REG_SCRATCH, value, "SCRATCH");
      ahb_expect_read(REG_SCRATCH, value, "SCRATCH");
    end
    ahb_expect_write(REG_CONTROL, 32'd0, "CONTROL");
    ahb_expect_read(REG_CONTROL, 32'd0, "CONTROL");
    ahb_expect_write(REG_CONTROL, 32'd1, "CONTROL");
    ahb_expect_read(REG_CONTROL, 32'd1, "CONTROL");

    // Bad addresses and sizes get ERROR and change nothing
    $display("registers: ERROR responses");
    ahb_expect_write(REG_SCRATCH, 32'h1234_5678, "SCRATCH");
    foreach (bad_addresses[index]) begin
      ahb_expect_error(bad_addresses[index], 0, 3'd2, "bad address");
      ahb_expect_error(bad_addresses[index], 1, 3'd2, "bad address");
    end
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        ahb_expect_error(REG_SCRATCH, 1, 3'(size), "bad size");
        ahb_expect_error(REG_SCRATCH, 0, 3'(size), "bad size");
        ahb_expect_error(REG_ID, 0, 3'(size), "bad size");
      end
    end
    ahb_expect_read(REG_SCRATCH, 32'h1234_5678, "SCRATCH after errors");
    ahb_expect_read(REG_CONTROL, 32'd1, "CONTROL after errors");

    // Counters against the model
    $display("registers: counters");
    build_hot_set(8, 0);
    hold_results = 1;
    requests = 0;
    for (int index = 0; index < 6; index++) begin
      pages[index] = fresh_page(2'(index % 4), index * 11);
      page_domains[index] = random_domain();
      for (int copy = 0; copy <= index % 3; copy++) begin
        send((index + copy) % 4, page_domains[index], pages[index]);
        requests++;
      end
    end
    wait_until_walks(6);
    cycles(40);
    ahb_expect_read(REG_WALKS, 32'd6, "WALKS with held results");
    release_results(10);
    wait_drained("counted misses");
    for (int round = 0; round < 3; round++) begin
      for (int index = 0; index < 6; index++) begin
        send(index % 4, page_domains[index], pages[index]);
      end
    end
    wait_drained("counted hits");
    invalidate(KIND_INV_PAGE, page_domains[0], pages[0]);
    invalidate(KIND_INV_DOMAIN, page_domains[1], '0);
    invalidate(KIND_INV_ALL, '0, '0);
    wait_drained("counted invalidations");
    check_counters("counters", requests);

    // Writes clear the counters
    ahb_expect_write(REG_HIT_COUNT, $urandom, "clear");
    ahb_expect_write(REG_MISS_COUNT, $urandom, "clear");
    ahb_expect_write(REG_WALK_COUNT, $urandom, "clear");
    ahb_expect_write(REG_INVAL_COUNT, $urandom, "clear");
    hit_model = 0;
    walk_model = 0;
    inval_model = 0;
    check_counters("cleared", 0);

    // COUNT_EN low stops every counter
    $display("registers: counting disabled");
    ahb_expect_write(REG_CONTROL, 32'd0, "CONTROL");
    count_enabled = 0;
    for (int index = 0; index < 12; index++) begin
      send(index % 4, random_domain(), fresh_page(2'(index % 4)));
    end
    invalidate(KIND_INV_PAGE, page_domains[2], pages[2]);
    wait_drained("uncounted traffic");
    check_counters("disabled", 0);
    ahb_expect_write(REG_CONTROL, 32'd1, "CONTROL");
    count_enabled = 1;
    for (int index = 0; index < 4; index++) begin
      send(index, random_domain(), fresh_page(2'(index)));
    end
    wait_drained("counted again");
    check_counters("enabled again", 4);

    // Core registers answer ERROR while the core is in reset, ID and STATUS stay readable. The
    // reset is held long enough for four accesses.
    $display("registers: core registers in core reset");
    ahb_expect_write(REG_SCRATCH, 32'hCAFE_0001, "SCRATCH");
    fork
      core_reset_pulse(400);
      begin
        repeat (3) @(posedge fabric_clk);
        ahb_expect_error(REG_CONTROL, 0, 3'd2, "core register in reset");
        ahb_expect_error(REG_SCRATCH, 1, 3'd2, "core register in reset");
        ahb_expect_read(REG_STATUS, 32'd0, "STATUS in reset");
        ahb_expect_read(REG_ID, ID_VALUE, "ID in reset");
      end
    join
    repeat (CORE_READY_FABRIC_CYCLES + 1) @(posedge fabric_clk);
    ahb_expect_read(REG_STATUS, 32'd1, "STATUS after the core reset");
    ahb_expect_read(REG_SCRATCH, 32'd0, "SCRATCH after the core reset");
    ahb_expect_read(REG_CONTROL, 32'd1, "CONTROL after the core reset");
    check_counters("after the core reset", 0);
  endtask

  // Core reset alone

  // An access in flight at a core reset may end either way, never with a late write
  task automatic access_across_core_reset(int offset);
    logic [31:0] data;
    int response;
    fork
      begin
        ahb_access(REG_SCRATCH, 1, 3'd2, 32'hBAD0_0000 | 32'(offset), data, response);
        if (response == RESPONSE_ABANDONED) begin
          fail("write across a core reset abandoned");
        end
      end
      begin
        repeat (offset) @(posedge fabric_clk);
        core_reset_pulse();
      end
    join
  endtask

  task automatic after_core_release(string what);
    logic [31:0] data;
    int response;

    // An access in the first cycle: ERROR until CORE_READY, else the reset value
    ahb_access(REG_CONTROL, 0, 3'd2, '0, data, response);
    if (response == RESPONSE_OKAY && data != 32'd1) begin
      fail($sformatf("%s: CONTROL read %h right after the core reset", what, data));
    end else if (response == RESPONSE_ABANDONED) begin
      fail($sformatf("%s: access right after the core reset abandoned", what));
    end
    repeat (CORE_READY_FABRIC_CYCLES + 1) @(posedge fabric_clk);
    ahb_expect_read(REG_STATUS, 32'd1, {what, " STATUS"});
    ahb_expect_read(REG_SCRATCH, 32'd0, {what, " SCRATCH"});
    ahb_expect_read(REG_CONTROL, 32'd1, {what, " CONTROL"});
  endtask

  // Core reset with a walk of page A held and an invalidation of A taken but
  // not acknowledged. The walker drops both with the reset, page B takes the
  // freed identifier, and A walks again to its new attributes.
  task automatic reset_with_walk_outstanding();
    logic [39:0] page_a;
    logic [39:0] page_b;
    logic [15:0] domain_a;
    logic [15:0] domain_b;
    int id_a;
    int id_b;
    int waited;
    string results [2] = '{"result held", "result released"};
    for (int trial = 0; trial < 4; trial++) begin
      $display("core_reset: reset with a walk and an unacknowledged invalidation, %s, trial %0d", results[trial % 2],
               trial);
      page_a = fresh_page(2'(trial));
      domain_a = random_domain();
      hold_results = 1;
      send(0, domain_a, page_a);
      wait_until_walks(1);
      id_a = walk_id_of(domain_a, page_a);

      // Hold the acknowledgement on walk_req
      req_ready_mode = 2;
      change_page(domain_a, page_a);
      waited = 0;
      while (unacked.size() == 0 && waited < 400) begin
        cycles(1);
        waited++;
      end
      if (unacked.size() != 1) begin
        fail($sformatf("reset with a walk: %0d invalidations taken, expected 1", unacked.size()));
      end
      cycles(20);
      if (trial % 2 == 1) begin
        release_results(0);
        cycles(trial / 2);
      end
      core_reset_pulse();

      // Check that the walker model holds nothing across the reset
      if (walks_outstanding() != 0 || result_delay.size() != 0 || rsp_fifo.size() != 0 || unacked.size() != 0) begin
        fail($sformatf("walker model kept %0d walks, %0d results and %0d acknowledgements across the core reset",
                       walks_outstanding(), result_delay.size() + rsp_fifo.size(), unacked.size()));
      end
      hold_results = 0;
      req_ready_mode = 0;

      // Ask for page B after the release
      page_b = fresh_page(2'(trial));
      domain_b = random_domain();
      send(0, domain_b, page_b);
      wait_walks_of(domain_b, page_b, 1, "first walk after the core reset");
      id_b = walk_id_of(domain_b, page_b);
      $display("  walk %0d for page A before the reset, walk %0d for page B after it", id_a, id_b);
      wait_drained("page B after the core reset");

      // Ask for page A again
      send(1, domain_a, page_a);
      wait_drained("page A after the core reset");
      expect_walks(domain_a, page_a, 1, "page A after the core reset");
    end
  endtask

  // Core reset while all 16 walk entries wait for their walks. The walker
  // drops those walks with the reset, so no result comes back for them.
  // After the release walk_req is held low, so that most of the new misses'
  // entries have not yet sent their walk when an invalidation of everything
  // makes them stale. Such an entry owes no walk and is free again once its
  // parked misses are read out, so WALKS reads 0 when everything has drained.
  task automatic reset_with_full_walk_table();
    logic [39:0] pages [8];
    logic [15:0] page_domains [8];
    $display("core_reset: reset with 16 walks outstanding, then entries made stale before their walks");
    hold_results = 1;
    for (int index = 0; index < 16; index++) begin
      send(index % 4, random_domain(), fresh_page(2'(index / 4)));
    end
    wait_until_walks(16);
    cycles(20);
    core_reset_pulse();
    hold_results = 0;

    // Eight misses take eight entries; walk_req holds their walk requests
    req_ready_mode = 2;
    for (int index = 0; index < 8; index++) begin
      pages[index] = fresh_page(2'(index % 4));
      page_domains[index] = random_domain();
      send(index % 4, page_domains[index], pages[index]);
    end
    cycles(100);
    ahb_expect_read(REG_WALKS, 32'd8, "eight entries behind a held walk_req");
    invalidate(KIND_INV_ALL, '0, '0);
    cycles(60);
    req_ready_mode = 0;
    wait_drained("entries made stale before their walks");
    ahb_expect_read(REG_WALKS, 32'd0, "WALKS after entries made stale before their walks");
    for (int index = 0; index < 8; index++) begin
      if (walk_total(page_domains[index], pages[index]) < 1) begin
        fail($sformatf("entries made stale before their walks: no walk for domain %h page %h",
                       page_domains[index], pages[index]));
      end
    end
  endtask

  // CORE_READY reads 0 from the 5th fabric edge after core_rst_n falls and 1
  // from the 5th edge after its release, and a core register access whose
  // address phase is taken there is served
  task automatic core_ready_around_reset();
    logic [31:0] data;
    int response;
    int kind;
    string names [3] = '{"STATUS in the reset", "STATUS after the release", "CONTROL after the release"};
    logic [11:0] addresses [3] = '{REG_STATUS, REG_STATUS, REG_CONTROL};
    for (int trial = 0; trial < 6; trial++) begin
      kind = trial % 3;
      $display("core_reset: %s at fabric edge %0d, trial %0d", names[kind], CORE_READY_FABRIC_CYCLES + 1, trial);
      cycles(trial);
      if (kind == 0) begin
        fork
          core_reset_pulse();
          begin
            wait (core_reset_on);
            ahb_access_at(core_assert_fabric_edge + CORE_READY_FABRIC_CYCLES + 1, REG_STATUS, 0, '0, data, response);
          end
        join
      end else begin
        core_reset_pulse();
        ahb_access_at(core_release_fabric_edge + CORE_READY_FABRIC_CYCLES + 1, addresses[kind], 0, '0, data,
                      response);
      end
      if (response != RESPONSE_OKAY || (kind == 2 && data != 32'd1)) begin
        fail($sformatf("%s at fabric edge %0d answered %0d with %h", names[kind], CORE_READY_FABRIC_CYCLES + 1,
                       response, data));
      end
    end
  endtask

  task automatic test_core_reset();
    int length;
    for (int trial = 0; trial < 4; trial++) begin
      $display("core_reset: mid-traffic reset %0d", trial);
      build_hot_set(12, 1);
      warm_hot_set();
      ahb_expect_write(REG_SCRATCH, $urandom | 1, "SCRATCH");
      ahb_expect_write(REG_CONTROL, 32'd0, "CONTROL");
      hold_results = (trial % 2 == 1);
      garbage_in_reset = 1;
      length = random_range(20, 300);
      fork
        random_traffic(length, 150, 50, 10, 5);
      join
      for (int port = 0; port < 4; port++) begin
        send(port, random_domain(), fresh_page(2'($urandom)));
        send_hot(port, port);
      end
      fork
        core_reset_pulse();
        begin
          repeat (3) @(posedge fabric_clk);
          ahb_expect_read(REG_STATUS, 32'd0, "STATUS in reset");
        end
      join
      for (int port = 0; port < 4; port++) begin
        send(port, random_domain(), fresh_page(2'(port)));
      end
      hold_results = 0;
      after_core_release("mid-traffic core reset");
      count_enabled = 1;
      wait_drained("after a core reset");
      check_counters("after a core reset");
    end

    // A core reset in each cycle of a register transfer
    for (int offset = 0; offset < 14; offset++) begin
      $display("core_reset: reset %0d fabric cycles into a SCRATCH write", offset);
      ahb_expect_write(REG_SCRATCH, 32'h600D_0000 | 32'(offset), "SCRATCH");
      ahb_expect_write(REG_CONTROL, 32'd0, "CONTROL");
      for (int port = 0; port < 4; port++) begin
        send_hot(port, port);
        send(port, random_domain(), fresh_page(2'(port)), 1);
      end
      access_across_core_reset(offset);
      after_core_release("register transfer");
      garbage_in_reset = 0;
      wait_drained("after a reset in a transfer");
    end
    garbage_in_reset = 0;

    // Walker state and release timing
    wait_drained("before the directed resets");
    reset_with_walk_outstanding();
    reset_with_full_walk_table();
    core_ready_around_reset();
  endtask

  // Fabric reset alone

  logic [31:0] scratch_value = '0;

  // Reset the fabric domain some cycles into an access, then access it in the first cycle after
  task automatic fabric_reset_in_access(int offset, bit write);
    logic [31:0] data;
    logic [31:0] written;
    logic [31:0] first;
    int response;
    int first_response;
    written = $urandom;
    fork
      begin
        ahb_access(REG_SCRATCH, write, 3'd2, written, data, response);
        if (response == RESPONSE_OKAY && !write && data != scratch_value) begin
          fail($sformatf("SCRATCH read %h before a fabric reset, expected %h", data, scratch_value));
        end
      end
      begin
        repeat (offset) @(posedge fabric_clk);
        fork
          fabric_reset_pulse();
          begin
            repeat (2) @(posedge fabric_clk);
            ahb_access(REG_SCRATCH, 0, 3'd2, '0, first, first_response);
          end
        join
      end
    join
    if (first_response != RESPONSE_OKAY) begin
      fail($sformatf("read in the first cycle after a fabric reset answered %0d", first_response));
    end else if (first != scratch_value && !(write && first == written)) begin
      fail($sformatf("SCRATCH read %h after a fabric reset, expected %h or %h", first, scratch_value, written));
    end

    // Read again: the interrupted write has either happened or not, and stays so
    ahb_access(REG_SCRATCH, 0, 3'd2, '0, data, response);
    if (response != RESPONSE_OKAY || (data != scratch_value && !(write && data == written))) begin
      fail($sformatf("SCRATCH read %h (response %0d) after a fabric reset, expected %h or %h", data, response,
                     scratch_value, written));
    end else if (first_response == RESPONSE_OKAY && data != first) begin
      fail($sformatf("SCRATCH read %h, then %h after a fabric reset", first, data));
    end
    scratch_value = data;
    written = $urandom;
    ahb_expect_write(REG_SCRATCH, written, "SCRATCH");
    ahb_expect_read(REG_SCRATCH, written, "SCRATCH");
    scratch_value = written;
    ahb_expect_read(REG_CONTROL, 32'd1, "CONTROL across fabric resets");
  endtask

  task automatic test_fabric_reset();
    build_hot_set(24, 1);
    warm_hot_set();
    scratch_value = 32'h0F0F_1234;
    ahb_expect_write(REG_SCRATCH, scratch_value, "SCRATCH");
    fork
      begin
        random_traffic(9000, 40, 30, 3, 2);
      end
      begin
        for (int offset = 0; offset < 14; offset++) begin
          $display("fabric_reset: reset %0d cycles into a SCRATCH write", offset);
          fabric_reset_in_access(offset, 1);
        end
        for (int offset = 0; offset < 14; offset++) begin
          $display("fabric_reset: reset %0d cycles into a SCRATCH read", offset);
          fabric_reset_in_access(offset, 0);
        end
        $display("fabric_reset: reset with the bus idle");
        fabric_reset_pulse();
        ahb_expect_read(REG_ID, ID_VALUE, "ID after a fabric reset");
      end
    join
    wait_drained("fabric resets");
    ahb_expect_read(REG_SCRATCH, scratch_value, "SCRATCH at the end");
    check_counters("after fabric resets");
  endtask

  // Both resets from a random state

  task automatic test_both_resets();
    for (int trial = 0; trial < 4; trial++) begin
      $display("both_resets: random state, reset %0d", trial);
      if (trial % 2 == 0) begin
        build_hot_set(12, 1);
        random_traffic(random_range(30, 200), 200, 50, 10, 5);
      end
      scrambling = 1;
      cycles(random_range(5, 60));
      fork
        begin
          core_reset_edge = edge_count + 1;
          core_reset_on = 1;
          assert_core_reset();
          scrambling = 0;
          repeat (core_reset_cycles - 1) @(posedge core_clk);
          core_release_next = 1;
          release_core_reset();
          core_release_next = 0;
        end
        fabric_reset_pulse();
        begin
          while (core_reset_on == 0 || scrambling) begin
            @(posedge core_clk);
          end
          for (int port = 0; port < 4; port++) begin
            send(port, random_domain(), fresh_page(2'(port)));
          end
        end
      join
      $display("both_resets: after the release");
      ahb_expect_read(REG_ID, ID_VALUE, "ID after both resets");
      repeat (CORE_READY_FABRIC_CYCLES) @(posedge fabric_clk);
      ahb_expect_read(REG_STATUS, 32'd1, "STATUS after both resets");
      ahb_expect_read(REG_CONTROL, 32'd1, "CONTROL after both resets");
      ahb_expect_read(REG_SCRATCH, 32'd0, "SCRATCH after both resets");
      ahb_expect_read(REG_WALKS, 32'd0, "WALKS after both resets");
      wait_drained("after both resets");
      check_counters("after both resets");
      build_hot_set(12, 1);
      warm_hot_set();
      random_traffic(400, 60, 40, 5, 3);
      wait_drained("traffic after both resets");
    end
  endtask

  // Mixed random workload over several seeds

  task automatic test_mixed();
    for (int round = 0; round < 4; round++) begin
      void'($urandom(seed * 101 + round));
      walk_delay_min = random_range(2, 10);
      walk_delay_max = walk_delay_min + random_range(0, 80);
      req_ready_mode = int'($urandom % 4);
      if (req_ready_mode == 2) begin
        req_ready_mode = 0;
      end
      rsp_bunch = random_range(1, 4);
      rsp_bunch_wait = random_range(0, 30);
      omit_context_percent = 10;
      unasked_context_percent = 20;
      $display("mixed: round %0d, walk delay %0d to %0d, ready mode %0d, bunch %0d", round, walk_delay_min,
               walk_delay_max, req_ready_mode, rsp_bunch);
      build_hot_set(random_range(8, 40), 1);
      warm_hot_set();
      random_traffic(1500, random_range(10, 150), random_range(10, 100), random_range(0, 20), random_range(0, 10));
      req_ready_mode = 0;
      wait_drained("mixed round", 40000);
      check_counters("mixed round");
    end
  endtask

  // Offer stage of the miss-merge table

  // Pages of the walks held by hold_walks
  logic [39:0] held_page [$];
  logic [15:0] held_domain [$];

  // Let the held result of one page go after a delay
  task automatic release_page(logic [15:0] domain, logic [39:0] page, int delay = 0);
    foreach (result_delay[index]) begin
      if (result_delay[index].due == 32'h7fff_ffff && result_delay[index].word[WS_DOMAIN +: 16] == domain &&
          result_delay[index].word[WS_PAGE +: 40] == page) begin
        result_delay[index].due = edge_count + 1 + delay;
      end
    end
  endtask

  // Hold walks of new pages on every bank but one or two, until the given number of walks is out
  task automatic hold_walks(int total, int skip_bank, int other_skip = -1);
    int bank;
    int count;
    hold_results = 1;
    held_page.delete();
    held_domain.delete();
    count = total - walks_outstanding();
    bank = 0;
    for (int index = 0; index < count; index++) begin
      while (bank == skip_bank || bank == other_skip) begin
        bank = (bank + 1) % 4;
      end
      held_page.push_back(fresh_page(2'(bank)));
      held_domain.push_back(random_domain());
      send(index % 4, held_domain[index], held_page[index]);
      bank = (bank + 1) % 4;
    end
    wait_until_walks(total);
  endtask

  // Take slots of every bank with page invalidations in a domain that no request uses
  localparam logic [15:0] UNUSED_DOMAIN = 16'h7e57;

  task automatic take_bank_slots(int count);
    for (int index = 0; index < count; index++) begin
      invalidate(KIND_INV_PAGE, UNUSED_DOMAIN, fresh_page(2'(index)));
    end
  endtask

  task automatic expect_held_walks(string what);
    foreach (held_page[index]) begin
      expect_walks(held_domain[index], held_page[index], 1, what);
    end
  endtask

  // A full table issues no walk for a page that waits at a queue head
  task automatic expect_table_full(logic [15:0] domain, logic [39:0] page, string what);
    if (walks_outstanding() != WALK_ENTRIES) begin
      fail($sformatf("%s: %0d walks outstanding, expected a full table of %0d", what, walks_outstanding(),
                     WALK_ENTRIES));
    end
    expect_walks(domain, page, 0, what);
  endtask

  // Two misses to one page in consecutive slots of one bank issue one walk:
  // alone, around a miss to another page, with every other bank missing so
  // that the table cannot take each miss at once, and queued behind a full
  // table that then frees one to three entries
  task automatic offer_back_to_back();
    logic [39:0] page;
    logic [39:0] other;
    logic [15:0] domain;
    logic [15:0] other_domain;
    logic [39:0] busy_pages [$];
    logic [15:0] busy_domains [$];
    int bank;
    int freed;
    string shapes [3] = '{"alone", "around another page", "with every other bank missing"};
    for (int trial = 0; trial < 12; trial++) begin
      bank = trial % 4;
      $display("offer_stage: two misses to one page back to back in bank %0d, %s", bank, shapes[trial / 4]);
      page = fresh_page(2'(bank));
      domain = random_domain();
      other = fresh_page(2'(bank));
      other_domain = random_domain();
      busy_pages.delete();
      busy_domains.delete();
      if (trial / 4 == 2) begin
        for (int index = 0; index < 12; index++) begin
          busy_pages.push_back(fresh_page(2'((bank + 1 + index % 3) % 4)));
          busy_domains.push_back(random_domain());
          send(2 + index % 2, busy_domains[index], busy_pages[index]);
        end
        cycles(2);
      end
      send(0, domain, page);
      if (trial / 4 == 1) begin
        send(1, other_domain, other);
      end
      send((trial / 4 == 1) ? 2 : 1, domain, page);
      wait_drained("back-to-back misses");
      expect_walks(domain, page, 1, "back-to-back misses");
      foreach (busy_pages[index]) begin
        expect_walks(busy_domains[index], busy_pages[index], 1, "misses on the other banks");
      end
    end

    for (int trial = 0; trial < 6; trial++) begin
      bank = trial % 4;
      freed = 1 + trial % 3;
      $display("offer_stage: %0d misses to one page behind a full walk table in bank %0d, then %0d results released",
               2 + trial / 3, bank, freed);
      hold_walks(WALK_ENTRIES, bank);
      cycles(10);
      page = fresh_page(2'(bank));
      domain = random_domain();
      for (int index = 0; index < 2 + trial / 3; index++) begin
        send(index, domain, page);
      end
      cycles(30);
      expect_table_full(domain, page, "misses behind a full table");
      hold_results = 0;
      for (int index = 0; index < freed; index++) begin
        release_page(held_domain[index], held_page[index], 0);
      end
      wait_walks_of(domain, page, 1, "misses behind a full table");
      cycles(40);
      release_results(4);
      wait_drained("misses behind a full table");
      expect_walks(domain, page, 1, "misses behind a full table");
      expect_held_walks("held walks");
    end
  endtask

  // Misses that wait across their page's marker are replayed, not walked
  // again. Lookups stream into the bank around the fill's slot, so that the
  // last misses reach the queue just ahead of the marker, and misses wait at
  // the head while a read-out of another entry holds their parking SRAM.
  localparam int STREAM_START = 4;

  task automatic offer_across_marker();
    logic [39:0] page;
    logic [39:0] drained_page;
    logic [15:0] domain;
    logic [15:0] drained_domain;
    logic [31:0] data;
    int response;
    int bank;
    int delay;
    int start;

    // Stream lookups across the fill, which moves by one cycle a trial
    for (int offset = 0; offset < 14; offset++) begin
      bank = offset % 4;
      page = fresh_page(2'(bank));
      domain = random_domain();
      hold_results = 1;
      send(0, domain, page);
      send(1, domain, page);
      wait_walks_of(domain, page, 1, "stream across a fill");
      cycles(12);
      ahb_expect_write(REG_MISS_COUNT, 32'd0, "MISS_COUNT");
      hold_results = 0;
      release_page(domain, page, offset);
      cycles(STREAM_START);
      for (int index = 0; index < BANK_CREDITS - 2; index++) begin
        send(2 + index % 2, domain, page);
      end
      wait_drained("stream across a fill");
      ahb_access(REG_MISS_COUNT, 0, 3'd2, '0, data, response);
      $display("offer_stage: result due %0d cycles after the release, %0d lookups streamed from cycle %0d, %0d missed",
               offset, BANK_CREDITS - 2, STREAM_START, data);
      expect_walks(domain, page, 1, "stream across a fill");
    end

    // Read out eight misses of one SRAM while misses of another entry there wait
    for (int trial = 0; trial < 12; trial++) begin
      delay = 2 * (trial % 4);
      start = 3 * (trial / 4);
      $display("offer_stage: misses held by a read-out, fill %0d and stream %0d cycles after it", delay, start);
      hold_results = 1;
      drained_page = fresh_page(2'd0);
      drained_domain = random_domain();
      page = fresh_page(2'd1);
      domain = random_domain();

      // Allocate the lowest two entries, which park in one SRAM
      for (int index = 0; index < BANK_CREDITS; index++) begin
        send(index % 2, drained_domain, drained_page);
      end
      wait_walks_of(drained_domain, drained_page, 1, "read-out against waiting misses");
      cycles(4);
      send(2, domain, page);
      wait_walks_of(domain, page, 1, "read-out against waiting misses");
      cycles(20);

      // Release both, then stream the second page into bank 1
      hold_results = 0;
      release_page(drained_domain, drained_page, 0);
      release_page(domain, page, delay);
      cycles(start);
      for (int index = 0; index < BANK_CREDITS - 2; index++) begin
        send(2 + index % 2, domain, page);
      end
      wait_drained("read-out against waiting misses");
      expect_walks(drained_domain, drained_page, 1, "read-out against waiting misses");
      expect_walks(domain, page, 1, "read-out against waiting misses");
    end
  endtask

  // Flagged heads that replay back to back while a read-out of the same bank
  // starts. A new page blocked by a full table holds three misses of page A
  // in the queue while A's marker flags them, A's entry frees, and page B's
  // read-out starts a few cycles either side of the flagged replays. Then
  // fills of two more pages take the bank's slots while A's flagged misses
  // and its read-out share the replay buffer.
  task automatic flagged_heads_at_readout();
    logic [39:0] page_a;
    logic [39:0] page_b;
    logic [39:0] page_c;
    logic [39:0] page_d;
    logic [39:0] blocked;
    logic [15:0] domain_a;
    logic [15:0] domain_b;
    logic [15:0] domain_c;
    logic [15:0] domain_d;
    logic [15:0] blocked_domain;
    int bank;
    int start;
    int gap;
    for (int delay = 0; delay < 12; delay++) begin
      bank = delay % 4;
      $display("offer_stage: flagged heads in bank %0d, read-out of another page %0d cycles after", bank, delay);
      page_a = fresh_page(2'(bank));
      page_b = fresh_page(2'(bank));
      blocked = fresh_page(2'(bank));
      domain_a = random_domain();
      domain_b = random_domain();
      blocked_domain = random_domain();

      // Hold walks of A and B, park two misses with B, fill the rest of the table
      hold_results = 1;
      send(0, domain_a, page_a);
      send(1, domain_b, page_b);
      wait_walks_of(domain_b, page_b, 1, "flagged heads");
      wait_walks_of(domain_a, page_a, 1, "flagged heads");
      send(2, domain_b, page_b);
      send(3, domain_b, page_b);
      hold_walks(WALK_ENTRIES, bank);
      cycles(10);

      // Block the head with a new page, three misses of A behind it
      hold_results = 0;
      send(0, blocked_domain, blocked);
      cycles(3);
      for (int port = 1; port < 4; port++) begin
        send(port, domain_a, page_a);
      end
      cycles(30);
      expect_table_full(blocked_domain, blocked, "flagged heads");

      // Release A, then B
      release_page(domain_a, page_a, 0);
      release_page(domain_b, page_b, delay);
      wait_walks_of(blocked_domain, blocked, 1, "flagged heads");
      cycles(30);
      release_results(4);
      wait_drained("flagged heads", 40000);
      expect_walks(domain_a, page_a, 1, "flagged heads");
      expect_walks(domain_b, page_b, 1, "flagged heads");
      expect_walks(blocked_domain, blocked, 1, "flagged heads");
      expect_held_walks("flagged heads");
    end

    for (int trial = 0; trial < 12; trial++) begin
      bank = trial % 4;
      start = trial % 3;
      gap = 1 + trial / 3;
      $display("offer_stage: flagged heads and a read-out in bank %0d, lookups %0d and fills %0d cycles after the release",
               bank, start, gap);
      page_a = fresh_page(2'(bank));
      page_c = fresh_page(2'(bank));
      page_d = fresh_page(2'(bank));
      domain_a = random_domain();
      domain_c = random_domain();
      domain_d = random_domain();

      // Park three misses with A, hold walks of C and D
      hold_results = 1;
      for (int port = 0; port < 4; port++) begin
        send(port, domain_a, page_a);
      end
      send(0, domain_c, page_c);
      send(1, domain_d, page_d);
      wait_until_walks(3);
      cycles(12);

      // Release A, look A up in the slots before its fill, then fill C and D
      hold_results = 0;
      release_page(domain_a, page_a, 0);
      release_page(domain_c, page_c, gap);
      release_page(domain_d, page_d, gap + 1);
      cycles(start);
      for (int index = 0; index < 2; index++) begin
        send(2 + index, domain_a, page_a);
      end
      wait_drained("flagged heads against fills");
      expect_walks(domain_a, page_a, 1, "flagged heads against fills");
      expect_walks(domain_c, page_c, 1, "flagged heads against fills");
      expect_walks(domain_d, page_d, 1, "flagged heads against fills");
    end

    // Four flagged heads of A behind a blocked head, while fills of C and D
    // and three invalidations hold the bank's slots and the read-outs of C
    // and D start among A's replays. A replay sent without a credit then
    // finds the replay buffer full.
    for (int trial = 0; trial < 12; trial++) begin
      bank = trial % 4;
      start = 2 + trial % 6;
      gap = 2 * (1 + trial / 6);
      $display("offer_stage: four flagged heads in bank %0d against fills released %0d and %0d cycles after",
               bank, start, start + gap);
      page_a = fresh_page(2'(bank));
      page_c = fresh_page(2'(bank));
      page_d = fresh_page(2'(bank));
      blocked = fresh_page(2'(bank));
      domain_a = random_domain();
      domain_c = random_domain();
      domain_d = random_domain();
      blocked_domain = random_domain();

      // Hold walks of A, C and D, fill the rest of the table
      hold_results = 1;
      send(0, domain_a, page_a);
      send(1, domain_c, page_c);
      send(2, domain_d, page_d);
      wait_until_walks(3);
      hold_walks(WALK_ENTRIES, bank);
      cycles(10);

      // Block the head with a new page, four misses of A behind it
      hold_results = 0;
      send(0, blocked_domain, blocked);
      cycles(3);
      for (int port = 0; port < 4; port++) begin
        send(port, domain_a, page_a);
      end
      cycles(30);
      expect_table_full(blocked_domain, blocked, "flagged heads against fills");

      // Release A, then C and D, then take three more slots
      release_page(domain_a, page_a, 0);
      release_page(domain_c, page_c, start);
      release_page(domain_d, page_d, start + gap);
      cycles(start + gap + 2);
      take_bank_slots(3);
      wait_walks_of(blocked_domain, blocked, 1, "flagged heads against fills");
      cycles(30);
      release_results(4);
      wait_drained("flagged heads against fills", 40000);
      expect_walks(domain_a, page_a, 1, "flagged heads against fills");
      expect_walks(domain_c, page_c, 1, "flagged heads against fills");
      expect_walks(domain_d, page_d, 1, "flagged heads against fills");
      expect_walks(blocked_domain, blocked, 1, "flagged heads against fills");
      expect_held_walks("flagged heads against fills");

      // Clear every bank, so that the bench knows their contents again
      invalidate(KIND_INV_ALL, '0, '0);
      wait_drained("banks cleared");
    end

    // Flagged heads and read-outs of one bank whose replays wait, because
    // bank 0 replays eight misses of the same port and goes first
    for (int trial = 0; trial < 8; trial++) begin
      bank = 1 + trial % 3;
      start = 3 * (trial % 4);
      gap = 3 * (trial / 4);
      $display("offer_stage: flagged heads in bank %0d behind bank 0's replays for port 0, released %0d and %0d cycles after",
               bank, start, gap);
      page_a = fresh_page(2'(bank));
      page_b = fresh_page(2'(bank));
      page_c = fresh_page(2'd0);
      blocked = fresh_page(2'(bank));
      domain_a = random_domain();
      domain_b = random_domain();
      domain_c = random_domain();
      blocked_domain = random_domain();

      // Park every credit of bank 0 with C, and two misses with B, all from port 0
      hold_results = 1;
      for (int index = 0; index < BANK_CREDITS; index++) begin
        send(0, domain_c, page_c);
      end
      send(0, domain_a, page_a);
      send(0, domain_b, page_b);
      send(0, domain_b, page_b);
      send(0, domain_b, page_b);
      wait_walks_of(domain_b, page_b, 1, "replays held by bank 0");
      hold_walks(WALK_ENTRIES, bank, 0);
      cycles(10);

      // Block the head with a new page, three misses of A behind it
      hold_results = 0;
      send(0, blocked_domain, blocked);
      for (int index = 0; index < 3; index++) begin
        send(0, domain_a, page_a);
      end
      cycles(30);
      expect_table_full(blocked_domain, blocked, "replays held by bank 0");

      // Release A, then C and B
      release_page(domain_a, page_a, 0);
      release_page(domain_c, page_c, start);
      release_page(domain_b, page_b, gap);
      wait_walks_of(blocked_domain, blocked, 1, "replays held by bank 0");
      cycles(30);
      release_results(4);
      wait_drained("replays held by bank 0", 40000);
      expect_walks(domain_a, page_a, 1, "replays held by bank 0");
      expect_walks(domain_b, page_b, 1, "replays held by bank 0");
      expect_walks(domain_c, page_c, 1, "replays held by bank 0");
      expect_walks(blocked_domain, blocked, 1, "replays held by bank 0");
      expect_held_walks("replays held by bank 0");
    end
  endtask

  // Four replays of one bank wait in its replay buffer together. Page A parks
  // three misses, and a fourth waits behind a head that a full table blocks,
  // so A's marker flags it. A's read-out and the flagged head then give the
  // bank four replays at once, while the fills of three more pages of the
  // bank and three invalidations hold its slots. The fills follow A's by a
  // delay that grows by one cycle a trial.
  task automatic replays_against_fills();
    logic [39:0] page_a;
    logic [39:0] blocked;
    logic [15:0] domain_a;
    logic [15:0] blocked_domain;
    logic [39:0] later_pages [3];
    logic [15:0] later_domains [3];
    int bank;
    int delay;
    for (int trial = 0; trial < 12; trial++) begin
      bank = trial % 4;
      delay = 6 + trial;
      $display("offer_stage: four replays of bank %0d, fills of three pages released %0d cycles after page A's",
               bank, delay);
      page_a = fresh_page(2'(bank));
      blocked = fresh_page(2'(bank));
      domain_a = random_domain();
      blocked_domain = random_domain();

      // Park three misses with A, hold the walks of three more pages and fill the table
      hold_results = 1;
      for (int port = 0; port < 3; port++) begin
        send(port, domain_a, page_a);
      end
      for (int index = 0; index < 3; index++) begin
        later_pages[index] = fresh_page(2'(bank));
        later_domains[index] = random_domain();
        send(3, later_domains[index], later_pages[index]);
      end
      wait_until_walks(4);
      hold_walks(WALK_ENTRIES, bank);
      cycles(10);

      // Block the head with a new page, a fourth miss of A behind it
      hold_results = 0;
      send(0, blocked_domain, blocked);
      cycles(3);
      send(1, domain_a, page_a);
      cycles(30);
      expect_table_full(blocked_domain, blocked, "replays against fills");

      // Release A, then the three pages, then take three more slots
      release_page(domain_a, page_a, 0);
      for (int index = 0; index < 3; index++) begin
        release_page(later_domains[index], later_pages[index], delay);
      end
      cycles(delay + 4);
      take_bank_slots(3);
      wait_walks_of(blocked_domain, blocked, 1, "replays against fills");
      cycles(30);
      release_results(4);
      wait_drained("replays against fills", 40000);
      expect_walks(domain_a, page_a, 1, "replays against fills");
      foreach (later_pages[index]) begin
        expect_walks(later_domains[index], later_pages[index], 1, "replays against fills");
      end
      expect_walks(blocked_domain, blocked, 1, "replays against fills");
      expect_held_walks("replays against fills");

      // Clear every bank, so that the bench knows their contents again
      invalidate(KIND_INV_ALL, '0, '0);
      wait_drained("banks cleared");
    end
  endtask

  // A full walk table stalls every bank's offers, and a page that has every
  // credit of its bank parks as many misses as its segment can receive
  task automatic offers_against_full_table();
    logic [39:0] blocked [4];
    logic [15:0] blocked_domains [4];
    logic [39:0] page;
    logic [15:0] domain;
    logic [39:0] late_pages [2];
    logic [15:0] late_domains [2];
    logic [39:0] queued_pages [BANK_CREDITS];
    logic [15:0] queued_domains [BANK_CREDITS];
    int order [WALK_ENTRIES];
    int bank;
    int swap;
    int other;
    string orders [3] = '{"in order", "in random order with gaps", "in reverse order"};
    string ends [2] = '{"first", "last"};
    for (int round = 0; round < 3; round++) begin
      $display("offer_stage: offers of every bank against a full walk table, results %s", orders[round]);
      hold_walks(WALK_ENTRIES, -1);
      cycles(10);

      // Block every head with a new page, two misses of a held page of its bank behind it
      hold_results = 0;
      for (int head = 0; head < 4; head++) begin
        blocked[head] = fresh_page(2'(head));
        blocked_domains[head] = random_domain();
        send(head, blocked_domains[head], blocked[head]);
      end
      cycles(3);
      for (int head = 0; head < 4; head++) begin
        send((head + 1) % 4, held_domain[head], held_page[head]);
        send((head + 2) % 4, held_domain[head], held_page[head]);
      end
      cycles(40);
      for (int head = 0; head < 4; head++) begin
        expect_table_full(blocked_domains[head], blocked[head], "offers against a full table");
      end
      ahb_expect_read(REG_WALKS, 32'(WALK_ENTRIES), "offers against a full table");

      // Release the held results one by one
      for (int index = 0; index < WALK_ENTRIES; index++) begin
        order[index] = (round == 2) ? WALK_ENTRIES - 1 - index : index;
      end
      if (round == 1) begin
        for (int index = WALK_ENTRIES - 1; index > 0; index--) begin
          other = int'($urandom % (index + 1));
          swap = order[index];
          order[index] = order[other];
          order[other] = swap;
        end
      end
      for (int index = 0; index < WALK_ENTRIES; index++) begin
        release_page(held_domain[order[index]], held_page[order[index]], 0);
        cycles((round == 1) ? random_range(0, 6) : 1);
      end
      wait_drained("offers against a full table", 40000);
      expect_held_walks("offers against a full table");
      for (int head = 0; head < 4; head++) begin
        expect_walks(blocked_domains[head], blocked[head], 1, "offers against a full table");
      end
    end

    for (int trial = 0; trial < 4; trial++) begin
      bank = trial;
      $display("offer_stage: every credit of bank %0d parked with one page, table full, released %s", bank,
               ends[trial % 2]);
      page = fresh_page(2'(bank));
      domain = random_domain();
      hold_results = 1;
      for (int index = 0; index < BANK_CREDITS; index++) begin
        send(index % 4, domain, page);
      end
      wait_walks_of(domain, page, 1, "full segment");
      hold_walks(WALK_ENTRIES, bank);
      hold_results = 0;

      // Queue more misses of the page and two new pages, which wait at the ports for credits
      for (int index = 0; index < 4; index++) begin
        send(index, domain, page);
      end
      for (int index = 0; index < 2; index++) begin
        late_pages[index] = fresh_page(2'(bank));
        late_domains[index] = random_domain();
        send(index, late_domains[index], late_pages[index]);
      end
      cycles(40);
      expect_table_full(late_domains[0], late_pages[0], "full segment");
      expect_walks(domain, page, 1, "full segment");

      // Release the page first or last
      if (trial % 2 == 0) begin
        release_page(domain, page, 0);
        cycles(20);
      end
      foreach (held_page[index]) begin
        release_page(held_domain[index], held_page[index], index % 3);
      end
      if (trial % 2 == 1) begin
        cycles(20);
        release_page(domain, page, 0);
      end
      wait_drained("full segment", 40000);
      expect_walks(domain, page, 1, "full segment");
      expect_held_walks("full segment");
      for (int index = 0; index < 2; index++) begin
        expect_walks(late_domains[index], late_pages[index], 1, "full segment");
      end
    end

    // Fill one bank's queue and offer registers behind a full table, so that
    // misses move through every queue entry as the table frees entries one at
    // a time. In the last two trials three of the misses share one page.
    for (int trial = 0; trial < 4; trial++) begin
      bank = trial;
      $display("offer_stage: %0d misses in bank %0d behind a full walk table, results released one by one",
               BANK_CREDITS, bank);
      hold_walks(WALK_ENTRIES, bank);
      hold_results = 0;
      for (int index = 0; index < BANK_CREDITS; index++) begin
        if (trial >= 2 && (index == 3 || index == 4)) begin
          queued_pages[index] = queued_pages[2];
          queued_domains[index] = queued_domains[2];
        end else begin
          queued_pages[index] = fresh_page(2'(bank));
          queued_domains[index] = random_domain();
        end
        send(index % 4, queued_domains[index], queued_pages[index]);
      end
      cycles(40);
      expect_table_full(queued_domains[0], queued_pages[0], "full queue");

      // Release the held results with gaps
      foreach (held_page[index]) begin
        release_page(held_domain[index], held_page[index], 0);
        cycles(random_range(2, 8));
      end
      wait_drained("full queue", 40000);
      expect_held_walks("full queue");
      for (int index = 0; index < BANK_CREDITS; index++) begin
        expect_walks(queued_domains[index], queued_pages[index], 1, "full queue");
      end
    end
  endtask

  task automatic test_offer_stage();
    offer_back_to_back();
    offer_across_marker();
    flagged_heads_at_readout();
    replays_against_fills();
    offers_against_full_table();
  endtask

  // Tests named in one run are separated by commas and run in that order
  task automatic run_test();
    string names [$];
    int start;
    start = 0;
    for (int index = 0; index <= test_name.len(); index++) begin
      if (index == test_name.len() || test_name[index] == ",") begin
        names.push_back(test_name.substr(start, index - 1));
        start = index + 1;
      end
    end
    foreach (names[index]) begin
      case (names[index])
        "workload": test_workload();
        "contention": test_contention();
        "misses": test_misses();
        "offer_stage": test_offer_stage();
        "fills": test_fills();
        "invalidations": test_invalidations();
        "miss_in_stream": test_miss_in_stream();
        "walker_stalls": test_walker_stalls();
        "registers": test_registers();
        "core_reset": test_core_reset();
        "fabric_reset": test_fabric_reset();
        "both_resets": test_both_resets();
        "mixed": test_mixed();
        "ack_order": test_ack_order();
        default: fail($sformatf("unknown test %s", names[index]));
      endcase
    end
  endtask
