// S2AC directed page-cache and region-table sequences

  // Loop bounds are variables so that the simulator does not unroll the sequences
  int bank_count = 4;
  int set_count = 256;
  int entry_count = REGION_ENTRIES;
  int round_count = 4;
  int attempt_count = 40;

  // Start again from a core reset, where the contents of every bank are known
  task automatic restart_core(string what);
    wait_drained(what);
    core_reset_pulse();
    cycles(READY_AFTER_RESET + 2);
  endtask

  function automatic logic [15:0] any_domain();
    return 16'($urandom);
  endfunction

  // Victim way aimed at in a set. Sets one index bit apart never share it, so an LRU row
  // written into a neighbouring set shows.
  function automatic int aimed_victim(int set);
    if ($countones(8'(set)) % 2 == 1) begin
      return 3;
    end
    return (set % 2 == 1) ? 2 : 1;
  endfunction

  // Two hits that leave the aimed victim, one in each half so that every LRU bit is set by them
  function automatic int first_touch(int victim);
    return (victim == 1) ? 0 : (victim == 2) ? 3 : 2;
  endfunction

  function automatic int second_touch(int victim);
    return (victim == 1) ? 2 : 0;
  endfunction

  // A set is usable when the bench knows all four of its ways
  function automatic bit set_known(int bank, int set);
    if (!contents[bank].page_exact || contents[bank].set_lost[set]) begin
      return 0;
    end
    for (int way = 0; way < 4; way++) begin
      if (!contents[bank].way_valid[set][way]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic send_way(int port, int bank, int set, int way, int gap = 0);
    send(port, contents[bank].way_domain[set][way], contents[bank].way_page[set][way], gap);
  endtask

  // Four ways of every set of every bank, two hits that aim the pseudo-LRU at one way, a fifth
  // page that must replace exactly that way, then the three that stay hit and the victim misses
  task automatic victims_in_every_set();
    logic [15:0] kept_domain [4][256][4];
    logic [39:0] kept_page [4][256][4];
    int victim [4][256];
    int sets_checked;
    int saved_min;
    int saved_max;
    saved_min = walk_delay_min;
    saved_max = walk_delay_max;
    walk_delay_min = 2;
    walk_delay_max = 6;
    restart_core("before the set sweep");

    // Fill four pages into every set
    $display("fills: four pages in each of the 256 sets of every bank");
    for (int round = 0; round < round_count; round++) begin
      for (int set = 0; set < set_count; set++) begin
        for (int bank = 0; bank < bank_count; bank++) begin
          send((bank + set + round) % 4, any_domain(), fresh_page(2'(bank), set));
        end

        // Drain in batches of 64 sets, so that no request waits behind thousands of misses
        if (set % 64 == 63) begin
          wait_drained("four pages a set");
        end
      end
    end
    cycles(ORDER_WINDOW + 8);

    // Aim the pseudo-LRU of each set with two hits in consecutive slots
    $display("fills: two hits a set aim the pseudo-LRU");
    sets_checked = 0;
    for (int set = 0; set < set_count; set++) begin
      for (int bank = 0; bank < bank_count; bank++) begin
        victim[bank][set] = -1;
        if (!set_known(bank, set)) begin
          fail($sformatf("set sweep: bank %0d set %0d is not known after four fills", bank, set));
          continue;
        end
        victim[bank][set] = aimed_victim(set);
        for (int way = 0; way < 4; way++) begin
          kept_domain[bank][set][way] = contents[bank].way_domain[set][way];
          kept_page[bank][set][way] = contents[bank].way_page[set][way];
        end
        send_way(bank, bank, set, first_touch(victim[bank][set]));
        send_way(bank, bank, set, second_touch(victim[bank][set]));
      end
    end
    wait_drained("aiming hits", 20000);
    cycles(ORDER_WINDOW + 8);
    for (int set = 0; set < set_count; set++) begin
      for (int bank = 0; bank < bank_count; bank++) begin
        if (victim[bank][set] >= 0 && contents[bank].victim(set) != victim[bank][set]) begin
          fail($sformatf("set sweep: bank %0d set %0d would replace way %0d after its hits, aimed at way %0d", bank,
                         set, contents[bank].victim(set), victim[bank][set]));
          victim[bank][set] = -1;
        end
      end
    end

    // A fifth page replaces the aimed way
    $display("fills: a fifth page in every set");
    for (int set = 0; set < set_count; set++) begin
      for (int bank = 0; bank < bank_count; bank++) begin
        send((bank + set) % 4, any_domain(), fresh_page(2'(bank), set));
      end
      if (set % 64 == 63) begin
        wait_drained("fifth pages");
      end
    end
    cycles(ORDER_WINDOW + 8);

    // The three other pages still hit
    $display("fills: the three pages that stay");
    for (int set = 0; set < set_count; set++) begin
      for (int bank = 0; bank < bank_count; bank++) begin
        if (victim[bank][set] < 0) begin
          continue;
        end
        for (int way = 0; way < 4; way++) begin
          if (way != victim[bank][set]) begin
            send(bank, kept_domain[bank][set][way], kept_page[bank][set][way]);
          end
        end
      end
    end
    wait_drained("pages that stay", 20000);
    cycles(ORDER_WINDOW + 8);

    // The replaced page misses
    $display("fills: the replaced page");
    for (int set = 0; set < set_count; set++) begin
      for (int bank = 0; bank < bank_count; bank++) begin
        if (victim[bank][set] >= 0) begin
          send((bank + set) % 4, kept_domain[bank][set][victim[bank][set]], kept_page[bank][set][victim[bank][set]]);
        end
      end
      if (set % 64 == 63) begin
        wait_drained("replaced pages");
      end
    end
    for (int set = 0; set < set_count; set++) begin
      for (int bank = 0; bank < bank_count; bank++) begin
        if (victim[bank][set] < 0) begin
          continue;
        end
        sets_checked++;
        for (int way = 0; way < 4; way++) begin
          expect_walks(kept_domain[bank][set][way], kept_page[bank][set][way], (way == victim[bank][set]) ? 2 : 1,
                       $sformatf("set sweep bank %0d set %0d way %0d", bank, set, way));
        end
      end
    end
    $display("  set sweep: %0d sets checked", sets_checked);
    walk_delay_min = saved_min;
    walk_delay_max = saved_max;
  endtask

  // Block number flipped in one bit, in the same bank and outside every region
  function automatic logic [39:0] base_near_miss(logic [15:0] domain, logic [39:0] page, logic [1:0] size,
                                                 int choice);
    logic [39:0] near;
    int low;
    int bit_index;
    low = (size == SIZE_2M) ? 9 : 18;
    for (int attempt = 0; attempt < attempt_count; attempt++) begin
      bit_index = low + (choice + attempt) % (40 - low);
      near = page;
      near[bit_index] = ~near[bit_index];
      if (bit_index < 16) begin
        near[bit_index % 2] = ~near[bit_index % 2];
      end
      if (size_of(domain, near) == SIZE_4K && !used_page.exists(near)) begin
        used_page[near] = 1;
        return near;
      end
    end
    return '0;
  endfunction

  // Domain flipped in one bit, where the page is not a region
  function automatic logic [15:0] domain_near_miss(logic [15:0] domain, logic [39:0] page, int choice);
    logic [15:0] near;
    for (int attempt = 0; attempt < attempt_count; attempt++) begin
      near = domain ^ (16'd1 << ((choice + attempt) % 16));
      if (size_of(near, page) == SIZE_4K) begin
        return near;
      end
    end
    return domain;
  endfunction

  // Every region entry of every bank, in four rounds: random domains and bases, their complements,
  // then both again with 2 MB and 1 GB swapped. Each round looks every block up again, and then
  // looks up its near misses, one domain bit and one base bit away, which must miss. Some blocks
  // are filled twice, which must not take a second entry.
  task automatic region_table_sweep();
    logic [15:0] entry_domain [4][REGION_ENTRIES];
    logic [39:0] entry_base [4][REGION_ENTRIES];
    logic [1:0] entry_size [4][REGION_ENTRIES];
    logic [39:0] page;
    logic [39:0] other;
    logic [15:0] domain;
    logic [1:0] size;
    int saved_min;
    int saved_max;
    saved_min = walk_delay_min;
    saved_max = walk_delay_max;
    walk_delay_min = 2;
    walk_delay_max = 6;
    restart_core("before the region sweep");
    for (int round = 0; round < round_count; round++) begin
      $display("fills: region round %0d, %0d entries in every bank", round, REGION_ENTRIES);
      if (round > 0) begin
        invalidate(KIND_INV_ALL, '0, '0);
        wait_drained("region tables cleared");
      end

      // Fill the entries in order, one block a bank at a time
      for (int entry = 0; entry < entry_count; entry++) begin
        for (int bank = 0; bank < bank_count; bank++) begin
          if (round % 2 == 0) begin
            entry_domain[bank][entry] = any_domain();
            entry_size[bank][entry] = (round == 0) ? 2'(random_range(1, 2)) : 2'(3 - entry_size[bank][entry]);
            entry_base[bank][entry] = new_region(entry_domain[bank][entry], entry_size[bank][entry], 0);
          end else begin
            entry_domain[bank][entry] = ~entry_domain[bank][entry];
            entry_base[bank][entry] = ~entry_base[bank][entry];
            if (!claim_region(entry_domain[bank][entry], entry_base[bank][entry], entry_size[bank][entry], 0)) begin
              entry_base[bank][entry] = new_region(entry_domain[bank][entry], entry_size[bank][entry], 0);
            end
          end
          page = page_in_block(entry_base[bank][entry], entry_size[bank][entry], 2'(bank));
          send(bank, entry_domain[bank][entry], page);
          if (entry % 5 == 2) begin
            do begin
              other = page_in_block(entry_base[bank][entry], entry_size[bank][entry], 2'(bank));
            end while (other == page);
            send(bank, entry_domain[bank][entry], other);
          end
        end
        wait_drained("region fill");
      end
      for (int bank = 0; bank < bank_count; bank++) begin
        for (int entry = 0; entry < entry_count; entry++) begin
          if (!contents[bank].region_exact || !contents[bank].region_valid[entry] ||
              contents[bank].region_domain[entry] != entry_domain[bank][entry]) begin
            fail($sformatf("region sweep: bank %0d entry %0d does not hold the block filled for it", bank, entry));
          end
        end
      end
      cycles(ORDER_WINDOW + 8);

      // Every block hits
      for (int entry = 0; entry < entry_count; entry++) begin
        for (int bank = 0; bank < bank_count; bank++) begin
          send((bank + entry) % 4, entry_domain[bank][entry],
               page_in_block(entry_base[bank][entry], entry_size[bank][entry], 2'(bank)));
        end
      end
      wait_drained("region hits");

      // Near misses miss
      for (int entry = 0; entry < entry_count; entry++) begin
        for (int bank = 0; bank < bank_count; bank++) begin
          page = page_in_block(entry_base[bank][entry], entry_size[bank][entry], 2'(bank));
          domain = domain_near_miss(entry_domain[bank][entry], page, entry + 5 * round + bank);
          if (domain != entry_domain[bank][entry]) begin
            send((bank + entry) % 4, domain, page);
          end
          other = base_near_miss(entry_domain[bank][entry], page, entry_size[bank][entry], 3 * entry + 7 * round + bank);
          if (other != '0) begin
            send((bank + entry + 1) % 4, entry_domain[bank][entry], other);
          end
        end
      end
      wait_drained("region near misses");
    end

    // Thirty more blocks replace entries in round-robin order, past the last entry
    $display("fills: round-robin replacement in the region tables");
    for (int index = 0; index < entry_count + 2; index++) begin
      for (int bank = 0; bank < bank_count; bank++) begin
        domain = any_domain();
        size = 2'(random_range(1, 2));
        page = page_in_block(new_region(domain, size, 0), size, 2'(bank));
        send(bank, domain, page);
      end
    end
    wait_drained("round-robin fills");
    cycles(ORDER_WINDOW + 8);
    for (int bank = 0; bank < bank_count; bank++) begin
      if (!contents[bank].region_exact || contents[bank].pointer != 2) begin
        fail($sformatf("region sweep: bank %0d pointer %0d after %0d replacements, expected 2", bank,
                       contents[bank].pointer, REGION_ENTRIES + 2));
      end
      for (int entry = 0; entry < entry_count; entry++) begin
        send((bank + entry) % 4, contents[bank].region_domain[entry], contents[bank].region_page[entry]);
      end
    end
    wait_drained("blocks that stay");

    // Blocks of the last round were all replaced and miss
    for (int bank = 0; bank < bank_count; bank++) begin
      for (int entry = 0; entry < bank_count; entry++) begin
        send((bank + entry) % 4, entry_domain[bank][entry],
             page_in_block(entry_base[bank][entry], entry_size[bank][entry], 2'(bank)));
      end
    end
    wait_drained("replaced blocks");
    walk_delay_min = saved_min;
    walk_delay_max = saved_max;
  endtask
