// redgum_iotlb bench runs

  // PASIDs and their directory entries
  localparam bit [19:0] PASID_A = 20'h1_2345;
  localparam bit [19:0] PASID_B = 20'hB_0B0B;
  localparam bit [19:0] PASID_C = 20'h0_00C3;
  localparam bit [19:0] PASID_D = 20'hF_EDCB;
  localparam bit [19:0] PASID_NONE = 20'hD_EAD0;
  localparam bit [19:0] PASID_V1 = 20'h5_5555;
  localparam bit [19:0] PASID_V2 = 20'hA_AAAA;
  localparam bit [19:0] PASID_SWEEP = 20'h0_F0F0;
  localparam int ENTRY_A = 3;
  localparam int ENTRY_B = 17;
  localparam int ENTRY_C = 40;
  localparam int ENTRY_D = 47;

  // traffic state
  bit [19:0] traffic_pasid[PORTS];
  bit [47:0] warm_va[PORTS][$];
  bit [47:0] cold_va[PORTS][$];
  bit [47:0] stream_va[$];
  bit [19:0] stream_pasid;
  expect_t stream_kind;
  longint uniform_cold_requests = 0;
  longint uniform_requests = 0;
  int virus_step[PORTS];
  bit [47:0] virus_va[PORTS][2];
  bit [19:0] random_pasids[$];
  bit [47:0] random_pages[$];
  int random_rate;
  int random_write_percent;

  // Count edges between two events as the plan does: edge 0 is the handshake, and a register
  // loaded at edge N is seen by the bench at edge N + 1.
  function automatic int edges_between(longint from, longint upto);
    return int'(upto - from) - 1;
  endfunction

  function automatic bit [11:0] any_offset();
    return 12'(rng.next());
  endfunction

  function automatic dma_request_t new_request(bit [19:0] pasid, bit [47:0] va, bit write, expect_t kind);
    dma_request_t request;
    request.id = next_request_id++;
    request.pasid = pasid;
    request.va = va;
    request.write = write;
    request.slot = -1;
    request.kind = kind;
    request.exact_latency = -1;
    request.hold = HOLD_RANDOM;
    request.retire_with = 1'b0;
    hold_of[request.id] = HOLD_RANDOM;
    model.log[request.id] = '{-1, -1, pasid, va, write, 1'b0, 1'b0, 0, 0, 1'b0, 2'b00, '0, -1, -1};
    return request;
  endfunction

  function automatic bit generate_request(int port, output dma_request_t request);
    bit [47:0] va;
    int bank;
    int phase;
    int pair;
    case (traffic[port])
      TRAFFIC_DISTINCT: begin
        bank = int'((cycle + longint'(port)) % 4);
        va = warm_va[bank][rng.below(warm_va[bank].size())];
        va[11:0] = any_offset();
        request = new_request(traffic_pasid[port], va, 1'b0, EXPECT_HIT);
        return 1;
      end
      TRAFFIC_UNIFORM: begin
        bank = rng.below(4);
        uniform_requests++;
        if (uniform_requests % 50 == 0 && cold_va[bank].size() > 0) begin
          uniform_cold_requests++;
          va = cold_va[bank].pop_front();
          va[11:0] = any_offset();
          request = new_request(traffic_pasid[port], va, rng.percent(20), EXPECT_MISS);
        end else begin
          va = warm_va[bank][rng.below(warm_va[bank].size())];
          va[11:0] = any_offset();
          request = new_request(traffic_pasid[port], va, 1'b0, EXPECT_HIT);
        end
        return 1;
      end
      TRAFFIC_VIRUS: begin
        phase = virus_step[port] % 2;
        pair = (virus_step[port] / 2) % 64;
        virus_step[port]++;
        request = new_request(phase == 0 ? PASID_V1 : PASID_V2, virus_va[port][phase], phase == 1, EXPECT_HIT);
        request.slot = phase == 0 ? pair : 127 - pair;
        if (!model.slot_idle(port, request.slot) || slot_claimed[port][request.slot])
          request.slot = -1;
        hold_of[request.id] = 0;
        return 1;
      end
      TRAFFIC_STREAM: begin
        va = stream_va[rng.below(stream_va.size())];
        va[11:0] = any_offset();
        request = new_request(stream_pasid, va, 1'b0, stream_kind);
        return 1;
      end
      TRAFFIC_RANDOM: begin
        if (!rng.percent(random_rate))
          return 0;
        va = random_pages[rng.below(random_pages.size())];
        va[11:0] = any_offset();
        request = new_request(random_pasids[rng.below(random_pasids.size())], va,
                              rng.percent(random_write_percent), EXPECT_ANY);
        return 1;
      end
      default:
        return 0;
    endcase
  endfunction

  function automatic longint translations();
    return translation_count[0] + translation_count[1] + translation_count[2] + translation_count[3];
  endfunction

  // Start a run: both resets at the minimum length, then the slave is given time to leave reset.
  task automatic start_run();
    reset_both();
    wait_hclk(8);
    wait_core(8);
  endtask

  // Miss on each page once so that it is cached, then retire.
  task automatic warm_pages(bit [19:0] pasid, bit [47:0] pages[$], bit write = 1'b0);
    int ids[$];
    int port;
    foreach (pages[i]) begin
      port = i % PORTS;
      ids.push_back(submit(port, pasid, pages[i], write, EXPECT_MISS, -1, 1));
    end
    foreach (ids[i])
      wait_answer(ids[i], 6000);
  endtask

  task automatic check_not_completed(int handle, string why);
    if (completed(handle))
      fail($sformatf("invalidation %0d completed early: %s", handle, why));
  endtask

  // smoke: registers, one miss and one hit on every port, hit latency

  task automatic test_smoke();
    bit [47:0] va[PORTS];
    int ids[PORTS];
    int bank_of_port[PORTS];
    int latency;
    int worst;
    start_run();

    note("register map after reset");
    reg_check(REG_ID, ID_VALUE);
    reg_check(REG_STATUS, 32'h0);
    reg_check(REG_CONTROL, 32'h1);
    dir_check(0);
    dir_check(ENTRY_A);
    dir_check(CONTEXTS - 1);
    load_pasid(ENTRY_A, PASID_A);
    dir_check(ENTRY_A);

    note("four misses three cycles apart, sent in the order they were allocated");
    fill_latency = 12;
    bank_of_port = '{2, 0, 3, 1};
    for (int p = 0; p < PORTS; p++)
      va[p] = make_va(26'h0A5_1234 + 26'(p), bank_of_port[p], 16 * p + 5, 12'h123 + 12'(p));
    for (int p = 0; p < PORTS; p++)
      miss_order.push_back('{PASID_A, va[p][47:12]});
    for (int p = 0; p < PORTS; p++) begin
      ids[p] = submit(p, PASID_A, va[p], 1'b0, EXPECT_MISS, -1, HOLD_MANUAL);
      wait_core(3);
    end
    for (int p = 0; p < PORTS; p++)
      wait_answer(ids[p]);
    if (miss_order.size() != 0)
      fail($sformatf("%0d expected misses never sent", miss_order.size()));
    miss_order.delete();
    wait_core(HIT_AFTER_FILL + 4);

    note("one hit at a time on each port");
    worst = 0;
    for (int p = 0; p < PORTS; p++) begin
      ids[p] = submit(p, PASID_A, va[p] ^ 48'hFFF, 1'b0, EXPECT_HIT, -1, HOLD_MANUAL, HIT_LATENCY);
      wait_answer(ids[p]);
      latency = model.log[ids[p]].latency;
      note($sformatf("port %0d hit in %0d cycles", p, latency));
      if (latency > worst)
        worst = latency;
      wait_core(12);
    end

    note("directory fault in the same time as a hit");
    ids[0] = submit(2, PASID_NONE, va[2], 1'b0, EXPECT_FAULT, -1, HOLD_MANUAL, HIT_LATENCY);
    wait_answer(ids[0]);
    wait_core(12);

    note("four hits in one cycle on four banks");
    for (int p = 0; p < PORTS; p++)
      ids[p] = submit(p, PASID_A, va[p] ^ 48'h5A5, 1'b0, EXPECT_HIT, -1, HOLD_MANUAL, HIT_LATENCY);
    for (int p = 0; p < PORTS; p++) begin
      wait_answer(ids[p]);
      if (model.log[ids[p]].latency > worst)
        worst = model.log[ids[p]].latency;
    end
    $display("FIGURE hit_latency_cycles %0d", worst);

    drain();
    wait_core(20);
    note("counters");
    counters_check();
    if (model.counts[CNT_HITS] != 8 || model.counts[CNT_MISSES] != 4 || model.counts[CNT_FILLS] != 4
        || model.counts[CNT_FAULTS] != 1)
      fail("bench counted other than 8 hits, 4 misses, 4 fills and 1 fault");
  endtask

  // distinct: every port on its own bank every cycle, all hits

  task automatic test_distinct();
    bit [47:0] pages[$];
    longint count_start;
    longint count_end;
    longint window;
    reserve_slots = 1'b0;
    start_run();
    load_pasid(ENTRY_A, PASID_A);

    note("warming 32 pages, 8 a bank");
    fill_latency = 4;
    for (int b = 0; b < 4; b++)
      for (int i = 0; i < 8; i++) begin
        warm_va[b].push_back(make_va(26'h1D1_5000 + 26'(i * 7 + b), b, 32 * i + 3 * b, 12'h000));
        pages.push_back(warm_va[b][$]);
      end
    warm_pages(PASID_A, pages);
    wait_core(HIT_AFTER_FILL + 4);

    note("streaming");
    hold_min = 1;
    hold_max = 12;
    for (int p = 0; p < PORTS; p++) begin
      traffic_pasid[p] = PASID_A;
      traffic[p] = TRAFFIC_DISTINCT;
    end
    wait_core(100);
    window = 1000;
    count_start = translations();
    wait_core(int'(window));
    count_end = translations();
    note($sformatf("%0d translations in %0d cycles", count_end - count_start, window));
    $display("FIGURE distinct_per_kcycle %0d", (count_end - count_start) * 1000 / window);

    drain();
    wait_core(20);
    counters_check();
  endtask

  // workload: uniform traffic with 2% misses and 100-cycle fills

  task automatic test_workload();
    bit [47:0] pages[$];
    bit [47:0] cold[$];
    longint count_start;
    longint count_end;
    longint window;
    longint cold_before;
    longint requests_before;
    reserve_slots = 1'b0;
    start_run();
    load_pasid(ENTRY_A, PASID_A);

    // Keep one warm page in every fourth set and at most two cold pages in each other set,
    // so that no fill ever evicts a page the traffic expects to hit.
    for (int b = 0; b < 4; b++)
      for (int s = 0; s < 256; s += 4) begin
        warm_va[b].push_back(make_va(26'h2A0_0000 + 26'(s * 4 + b), b, s, 12'h000));
        pages.push_back(warm_va[b][$]);
      end
    for (int b = 0; b < 4; b++) begin
      cold.delete();
      for (int copy = 0; copy < 2; copy++)
        for (int s = 0; s < 256; s++)
          if (s % 4 != 0)
            cold.push_back(make_va(26'h3C0_0000 + 26'(copy * 4096 + s * 4 + b), b, s, 12'h000));
      cold.shuffle();
      foreach (cold[i])
        cold_va[b].push_back(cold[i]);
    end

    note("warming 256 pages");
    fill_latency = 2;
    hold_min = 1;
    hold_max = 4;
    warm_pages(PASID_A, pages);

    wait_core(HIT_AFTER_FILL + 4);

    // run one miss in every 50 requests, fills 100 cycles after their miss
    note("sustained traffic, 1,000 cycles of warm-up");
    fill_latency = 100;
    hold_min = 1;
    hold_max = 30;
    for (int p = 0; p < PORTS; p++) begin
      traffic_pasid[p] = PASID_A;
      traffic[p] = TRAFFIC_UNIFORM;
    end
    wait_core(1000);
    window = 10000;
    count_start = translations();
    cold_before = uniform_cold_requests;
    requests_before = uniform_requests;
    for (int k = 0; k < 5; k++) begin
      wait_core(int'(window / 5));
      note($sformatf("%0d translations in %0d cycles", translations() - count_start, (k + 1) * window / 5));
    end
    count_end = translations();
    note($sformatf("%0d translations in %0d cycles, %0d misses in %0d requests", count_end - count_start, window,
                   uniform_cold_requests - cold_before, uniform_requests - requests_before));
    $display("FIGURE uniform_per_kcycle %0d", (count_end - count_start) * 1000 / window);

    drain(8000);
    wait_core(20);
    counters_check();
  endtask

  // sweep: a PASID-wide invalidation with nothing in flight

  task automatic test_sweep();
    bit [47:0] pages_a[$];
    bit [47:0] pages_b[$];
    int handle;
    int cycles;
    int ids[$];
    start_run();
    load_pasid(ENTRY_A, PASID_A);
    load_pasid(ENTRY_B, PASID_B);

    note("caching pages of two PASIDs");
    fill_latency = 6;
    for (int i = 0; i < 16; i++)
      pages_a.push_back(make_va(26'h05E_E000 + 26'(i), i % 4, 17 * i, 12'h000));
    for (int i = 0; i < 8; i++)
      pages_b.push_back(make_va(26'h0B0_0000 + 26'(i), i % 4, 17 * i, 12'h000));
    warm_pages(PASID_A, pages_a);
    warm_pages(PASID_B, pages_b);
    drain();
    wait_core(40);

    note("PASID-wide sweep");
    handle = invalidate(1'b0, PASID_A);
    wait_complete(handle, 1000);
    cycles = edges_between(inv_accept_cycle[handle], inv_done_cycle[handle]);
    note($sformatf("sweep took %0d cycles", cycles));
    $display("FIGURE sweep_cycles %0d", cycles);
    if (cycles < SWEEP_SETS || cycles > SWEEP_LIMIT)
      fail($sformatf("sweep took %0d cycles, expected %0d to %0d", cycles, SWEEP_SETS, SWEEP_LIMIT));

    note("swept PASID misses, the other still hits");
    foreach (pages_a[i])
      ids.push_back(submit(i % PORTS, PASID_A, pages_a[i] | 48'h0AB, 1'b0, EXPECT_MISS));
    foreach (pages_b[i])
      ids.push_back(submit(i % PORTS, PASID_B, pages_b[i] | 48'h0CD, 1'b0, EXPECT_HIT));
    foreach (ids[i])
      wait_answer(ids[i]);
    drain();

    note("completion bounds of a probe, a swept range and a PASID without an entry");
    bound_check(invalidate(1'b1, PASID_B, pages_b[0][47:12], 10'd0), 1'b1, 1'b1, pages_b[0][47:12], 1);
    bound_check(invalidate(1'b1, PASID_B, {pages_b[2][47:14], 2'd1}, 10'd1023), 1'b1, 1'b1,
                {pages_b[2][47:14], 2'd1}, 1024);
    bound_check(invalidate(1'b0, PASID_NONE), 1'b0, 1'b0, '0, 0);

    // A swept range may clear the whole context, so the page outside it can go either way.
    ids.delete();
    ids.push_back(submit(0, PASID_B, pages_b[0], 1'b0, EXPECT_MISS));
    ids.push_back(submit(1, PASID_B, pages_b[1], 1'b0, EXPECT_ANY));
    ids.push_back(submit(2, PASID_B, pages_b[2], 1'b0, EXPECT_MISS));
    foreach (ids[i])
      wait_answer(ids[i]);
    drain();
    every_set_keeps_page();
    every_way_swept();
    wait_core(20);
    counters_check();
  endtask

  // Cache a page in each set in turn, look up an empty set of the same bank, and hit the page.
  // The empty set's fill is held until after the hit, so the filled page is owed it.
  task automatic every_set_keeps_page();
    note("each set keeps its page across a lookup of the next, empty set");
    fill_latency = 16;
    fork
      walk_sets(0);
      walk_sets(1);
      walk_sets(2);
      walk_sets(3);
    join
    drain();
  endtask

  task automatic walk_sets(int bank);
    bit [47:0] page;
    bit [47:0] empty;
    bit [63:0] key;
    int id;
    int check;
    for (int set = 0; set < 256; set++) begin
      page = make_va(26'h1D0_0000, bank, set, 12'h000);
      empty = make_va(26'h1D0_0001, bank, (set + 1) % 256, 12'h000);
      id = submit(bank, PASID_A, page, 1'b0, EXPECT_MISS, -1, 0);
      wait_answer(id);
      key = model.key_of(PASID_A, empty[47:12]);
      hold_key[key] = 1'b1;
      id = submit(bank, PASID_A, empty, 1'b0, EXPECT_MISS, -1, 0);

      // look the page up once the empty set's lookup has left the bank and the fill has settled
      wait_core(HIT_AFTER_FILL);
      check = submit(bank, PASID_A, page | 48'h3C0, 1'b0, EXPECT_HIT, -1, 0);
      wait_answer(check);

      // The next fill of this bank comes at least fill_latency after its miss, which keeps it
      // 16 cycles clear of this one.
      release_fills(key);
    end
  endtask

  // Cache a page in both ways of every set of every bank, sweep, and find every one gone.
  task automatic every_way_swept();
    int ids[$];
    int handle;
    note("both ways of every set cached, swept and missed");
    fill_latency = 1;
    hold_min = 0;
    hold_max = 2;
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1) begin
        handle = invalidate(1'b0, PASID_A);
        wait_complete(handle, 1000);
      end
      ids.delete();
      for (int way = 0; way < 2; way++)
        for (int set = 0; set < 256; set++)
          for (int b = 0; b < 4; b++)
            ids.push_back(submit(b, PASID_A, make_va(26'h1E0_0000 + 26'(way), b, set, 12'h000), 1'b0, EXPECT_MISS));
      foreach (ids[i])
        wait_answer(ids[i], 8000);
      drain();
    end
  endtask

  // Time one invalidation with nothing in flight against its bound.
  task automatic bound_check(int handle, bit has_entry, bit range, bit [35:0] first, int pages);
    int cycles;
    int bound;
    bound = completion_bound(has_entry, range, first, pages, 1'b0);
    wait_complete(handle, 1000);
    cycles = edges_between(inv_accept_cycle[handle], inv_done_cycle[handle]);
    note($sformatf("%s completed in %0d cycles, bound %0d", !range ? "PASID-wide" : $sformatf("range of %0d", pages),
                   cycles, bound));
    if (cycles > bound)
      fail($sformatf("invalidation completed in %0d cycles, bound %0d", cycles, bound));
    wait_core(20);
  endtask

  // virus: sweeps alternating with full traffic on distinct banks

  task automatic test_virus();
    bit [47:0] pages[$];
    int handle;
    int ids[$];
    reserve_slots = 1'b0;
    start_run();
    load_pasid(0, PASID_V1);
    load_pasid(CONTEXTS - 2, PASID_V2);
    load_pasid(31, PASID_SWEEP);

    // Give each port two pages that differ in every address, PASID and PA bit but the bank.
    for (int p = 0; p < PORTS; p++) begin
      virus_va[p][0] = {26'h155_5555, 8'h55, 2'(p), 12'h555};
      virus_va[p][1] = {26'h2AA_AAAA, 8'hAA, 2'(p), 12'hAAA};
      model.ppn_base[page_key(PASID_V1, virus_va[p][0][47:12], 1'b0)] = 40'h55_5555_5555;
      model.ppn_base[page_key(PASID_V2, virus_va[p][1][47:12], 1'b0)] = 40'hAA_AAAA_AAAA;
      virus_step[p] = 0;
    end

    note("caching the toggling pages with write permission");
    fill_latency = 4;
    for (int p = 0; p < PORTS; p++) begin
      ids.push_back(submit(p, PASID_V1, virus_va[p][0], 1'b1, EXPECT_MISS, -1, 1));
      ids.push_back(submit(p, PASID_V2, virus_va[p][1], 1'b1, EXPECT_MISS, -1, 1));
    end
    foreach (ids[i])
      wait_answer(ids[i]);
    for (int i = 0; i < 16; i++)
      pages.push_back(make_va(26'h0F0_0000 + 26'(i), i % 4, 9 * i + 1, 12'h000));
    warm_pages(PASID_SWEEP, pages);
    drain();

    note("traffic with a sweep every period");
    for (int p = 0; p < PORTS; p++)
      traffic[p] = TRAFFIC_VIRUS;
    for (int period = 0; period < 4; period++) begin
      handle = invalidate(1'b0, PASID_SWEEP);
      wait_complete(handle, 2000);

      // The traffic phase draws more than a whole period, since a sweep leaves the data macros idle.
      if (period == 2)
        $display("FIGURE virus_start_ns %.1f", $realtime);
      wait_core(256);
      if (period == 2)
        $display("FIGURE virus_end_ns %.1f", $realtime);
      note($sformatf("period %0d done, %0d translations", period, translations()));
    end
    drain();
    wait_core(20);
    counters_check();
  endtask

  // invalidate: the review cases around counting and completion

  task automatic test_invalidate();
    start_run();
    load_pasid(ENTRY_A, PASID_A);
    load_pasid(ENTRY_B, PASID_B);
    load_pasid(ENTRY_C, PASID_C);
    load_pasid(ENTRY_D, PASID_D);
    fill_latency = 10;
    hold_min = 2;
    hold_max = 20;

    case_stale_miss();
    stale_fill_offsets();
    case_stale_answer_waiting();
    case_two_on_one_page();
    case_large_fill_across_range();
    case_fill_behind_sweep();
    case_fill_descriptor_race();
    case_fault_fill_counted();
    case_charged_to_completing();
    case_lookup_behind_probe();
    case_large_at_acceptance();
    case_fill_then_scan_retire();
    case_queue_full();
    case_widened_range();
    case_large_fill_behind_sweep();
    case_lookups_at_drain();
    case_range_edges();
    case_range_group_edges();
    case_misses_beside_active_range();
    case_held_misses_every_slot();
    case_stale_regions();
    case_all_slots();
    drain();
    wait_core(20);
    counters_check();
    for (int i = 0; i < CONTEXTS; i++)
      if (i == ENTRY_A || i == ENTRY_B || i == ENTRY_C || i == ENTRY_D)
        dir_check(i);
  endtask

  // R1: the miss is outstanding when a PASID-wide invalidation arrives, its fill comes after the sweep.
  task automatic case_stale_miss();
    bit [47:0] va;
    int id;
    int handle;
    walk_t fresh;
    note("R1: fill returned after the sweep ends");
    va = make_va(26'h0E1_0001, 1, 77, 12'h321);
    hold_key[model.key_of(PASID_A, va[47:12])] = 1'b1;
    id = submit(2, PASID_A, va, 1'b0, EXPECT_MISS, -1, HOLD_MANUAL);
    wait_core(40);
    handle = invalidate(1'b0, PASID_A);
    wait_core(SWEEP_LIMIT + PROGRESS_SLACK + 20);
    check_not_completed(handle, "a counted miss has no fill yet");
    release_fills(model.key_of(PASID_A, va[47:12]));
    wait_answer(id);
    wait_core(100);
    check_not_completed(handle, "the stale answer is still held");
    retire_request(id);
    wait_complete(handle, 600);

    // The stale fill must not have been cached.
    id = submit(3, PASID_A, va, 1'b0, EXPECT_MISS);
    wait_answer(id);
    fresh = model.walk(PASID_A, va[47:12], 1'b0);
    if (model.log[id].pa != physical_address(fresh.ppn, fresh.large_page, va))
      fail("refill after R1 does not carry the new mapping");
    drain();
  endtask

  // R1 with the answer waiting behind a stream of hits on its own port
  task automatic case_stale_answer_waiting();
    bit [47:0] va;
    bit [47:0] pages[$];
    int id;
    int handle;
    note("R1: stale answer waiting for a response slot");
    stream_va.delete();
    for (int i = 0; i < 8; i++) begin
      stream_va.push_back(make_va(26'h05C_0000 + 26'(i), i % 4, 200 + i, 12'h000));
      pages.push_back(stream_va[$]);
    end
    warm_pages(PASID_C, pages);
    stream_pasid = PASID_C;
    traffic[0] = TRAFFIC_STREAM;
    va = make_va(26'h0E1_0002, 2, 91, 12'h0F0);
    hold_key[model.key_of(PASID_A, va[47:12])] = 1'b1;
    id = submit(0, PASID_A, va, 1'b1, EXPECT_MISS, -1, HOLD_MANUAL);
    wait_core(30);
    handle = invalidate(1'b1, PASID_A, va[47:12], 10'd0);
    wait_core(20);
    release_fills(model.key_of(PASID_A, va[47:12]));
    wait_answer(id);
    wait_core(150);
    check_not_completed(handle, "the stale answer is still held");
    retire_request(id);
    wait_complete(handle, 600);
    traffic[0] = TRAFFIC_NONE;
    drain();
  endtask

  // R2 and S4: two invalidations on one page with lookups around the second.
  task automatic case_two_on_one_page();
    bit [47:0] va;
    int first;
    int second;
    int holder;
    int refill;
    int around[$];
    int offsets[$];
    int retire_at;
    note("R2: two invalidations on one page with lookups in flight");
    offsets = '{-6, -1, 0, 1, 3, 8};
    foreach (offsets[k]) begin
      va = make_va(26'h0E2_0000 + 26'(k), k % 4, 40 + 3 * k, 12'h010);
      around.delete();

      // hold an old descriptor to keep the first invalidation waiting
      holder = submit(0, PASID_A, va, 1'b0, EXPECT_MISS, -1, HOLD_MANUAL);
      wait_answer(holder);
      first = invalidate(1'b1, PASID_A, va[47:12], 10'd0);
      wait_core(PROBE_SCAN + 2 * PROGRESS_SLACK);
      check_not_completed(first, "the old descriptor is held");

      // refill once the first is neither active nor scanning, and hold it across the second
      refill = submit(1, PASID_A, va, 1'b0, EXPECT_ANY, -1, HOLD_MANUAL);
      wait_answer(refill);
      wait_core(10);

      if (offsets[k] < 0) begin
        around.push_back(submit(2, PASID_A, va | 48'h1, 1'b0, EXPECT_ANY, -1, HOLD_MANUAL));
        around.push_back(submit(3, PASID_A, va | 48'h2, 1'b0, EXPECT_ANY, -1, HOLD_MANUAL));
        wait_core(-offsets[k]);
        second = invalidate(1'b1, PASID_A, va[47:12], 10'd0);
      end else begin
        second = invalidate(1'b1, PASID_A, va[47:12], 10'd0);
        wait_core(offsets[k]);
        around.push_back(submit(2, PASID_A, va | 48'h1, 1'b0, EXPECT_ANY, -1, HOLD_MANUAL));
        around.push_back(submit(3, PASID_A, va | 48'h2, 1'b0, EXPECT_ANY, -1, HOLD_MANUAL));
      end

      // release the old descriptor while the second scan runs
      retire_at = 2 * k;
      wait_core(retire_at);
      retire_request(holder);
      wait_complete(first, 600);
      foreach (around[i])
        wait_answer(around[i]);
      wait_core(PROBE_SCAN + PROBE_EXTRA + PROGRESS_SLACK + 20);
      check_not_completed(second, "the refilled descriptor is held");
      retire_request(refill);
      wait_core(20);
      foreach (around[i])
        retire_request(around[i]);
      wait_complete(second, 600);
    end
    drain();
  endtask

  // R3: a 2 MB fill outstanding across a one-page range invalidation.
  task automatic case_large_fill_across_range();
    bit [47:0] va;
    bit [47:0] other;
    bit [47:0] probe;
    int id;
    int handle;
    note("R3: 2 MB fill outstanding across a one-page range");
    va = {27'h000_1A2B, 9'h033, 12'h456};
    other = {27'h000_1A2B, 9'h1F0, 12'h000};
    model.large_region[region_key(PASID_C, va[47:12])] = 1'b1;
    hold_key[model.key_of(PASID_C, va[47:12])] = 1'b1;
    id = submit(1, PASID_C, va, 1'b0, EXPECT_MISS, -1, HOLD_MANUAL);
    wait_core(40);
    handle = invalidate(1'b1, PASID_C, other[47:12], 10'd0);
    wait_core(PROBE_SCAN + PROBE_EXTRA + PROGRESS_SLACK + 20);
    check_not_completed(handle, "the 2 MB miss has no fill yet");
    release_fills(model.key_of(PASID_C, va[47:12]));
    wait_answer(id);
    wait_core(100);
    check_not_completed(handle, "the stale 2 MB answer is held");
    retire_request(id);
    wait_complete(handle, 600);

    // check that nothing of the old 2 MB page was cached
    id = submit(2, PASID_C, va, 1'b0, EXPECT_MISS);
    wait_answer(id);
    wait_core(30);

    // cache it again, then remove it with a one-page range elsewhere in the region
    probe = {27'h000_1A2B, 9'h033, 12'h789};
    id = submit(3, PASID_C, probe, 1'b0, EXPECT_HIT);
    wait_answer(id);
    drain();
    handle = invalidate(1'b1, PASID_C, other[47:12], 10'd0);
    wait_complete(handle, 1200);
    id = submit(0, PASID_C, probe, 1'b0, EXPECT_MISS);
    wait_answer(id);
    drain();
  endtask

  // S1: a fill's bank write waits behind another PASID's sweep.
  task automatic case_fill_behind_sweep();
    bit [47:0] va;
    int id;
    int sweep;
    int handle;
    note("S1: fill written behind another PASID's sweep");
    for (int variant = 0; variant < 4; variant++) begin
      va = make_va(26'h0C1_0000 + 26'(variant), 2, 150 + variant, 12'h009);
      hold_key[model.key_of(PASID_D, va[47:12])] = 1'b1;
      id = submit(2, PASID_D, va, 1'b0, EXPECT_MISS, 9, HOLD_MANUAL);
      wait_core(40);
      sweep = invalidate(1'b0, PASID_B);
      wait_core(6);
      release_fills(model.key_of(PASID_D, va[47:12]));
      wait_answer(id, 4000);
      if (variant % 2 == 0) begin
        retire_request(id);
        wait_core(4 + 8 * variant);
        handle = invalidate(1'b0, PASID_D);
      end else begin
        wait_core(8 * variant);
        handle = invalidate(1'b0, PASID_D);
        wait_core(30);
        retire_request(id);
      end
      wait_complete(sweep, 1200);
      wait_complete(handle, 1500);
    end
    drain();
  endtask

  // S5: a fill for a port that hits every cycle, invalidated as it is taken.
  task automatic case_fill_descriptor_race();
    bit [47:0] va;
    bit [47:0] pages[$];
    int id;
    int handle;
    int port;
    int offsets[$];
    note("S5: fill descriptor while its port hits every cycle, on every port");
    stream_va.delete();
    for (int i = 0; i < 8; i++) begin
      stream_va.push_back(make_va(26'h05C_1000 + 26'(i), i % 4, 210 + i, 12'h000));
      pages.push_back(stream_va[$]);
    end
    warm_pages(PASID_C, pages);
    stream_pasid = PASID_C;
    offsets = '{-2, -1, 0, 0, 1, 1, 2, 3};
    for (int k = 0; k < 4 * offsets.size(); k++) begin
      port = k / offsets.size();
      traffic[port] = TRAFFIC_STREAM;
      va = make_va(26'h0C5_0000 + 26'(k), k % 4, 120 + k, 12'h0F0);
      hold_key[model.key_of(PASID_A, va[47:12])] = 1'b1;
      id = submit(port, PASID_A, va, 1'b0, EXPECT_MISS, k % 3, HOLD_MANUAL);
      wait_core(40);
      if (offsets[k % offsets.size()] < 0) begin
        handle = invalidate(1'b1, PASID_A, va[47:12], 10'd0);
        wait_core(-offsets[k % offsets.size()]);
        release_fills(model.key_of(PASID_A, va[47:12]));
      end else begin
        release_fills(model.key_of(PASID_A, va[47:12]));
        wait_core(offsets[k % offsets.size()]);
        handle = invalidate(1'b1, PASID_A, va[47:12], 10'd0);
      end
      wait_answer(id);
      wait_core(200);
      check_not_completed(handle, "the new descriptor is held");
      retire_request(id);
      wait_complete(handle, 600);
      traffic[port] = TRAFFIC_NONE;
    end
    drain();
  endtask

  // S6: a counted miss whose fill is a fault releases its count.
  task automatic case_fault_fill_counted();
    bit [47:0] va;
    bit [63:0] key;
    int delays[$];
    int id;
    int handle;
    note("S6: counted miss answered by a fault fill");
    delays = '{0, 1, 2, 300};
    foreach (delays[k]) begin
      va = make_va(26'h0C6_0000 + 26'(k), 3, 66 + k, 12'h040);
      key = model.key_of(PASID_B, va[47:12]);
      model.unmapped[key] = 1'b1;
      hold_key[key] = 1'b1;
      id = submit(1, PASID_B, va, 1'b0, EXPECT_FAULT, 9, HOLD_MANUAL);
      wait_fill_held(key);
      handle = invalidate(1'b0, PASID_B);
      wait_accepted(handle);
      wait_core(delays[k]);
      release_fills(key);
      wait_answer(id);

      // slot 9 holds nothing, so a request on it right away is an ordinary lookup
      id = submit(1, PASID_B, make_va(26'h0C6_0100 + 26'(k), 2, 90 + k, 12'h000), 1'b0, EXPECT_MISS, 9, 0);
      wait_answer(id);
      wait_complete(handle, 800);
      model.unmapped.delete(key);
    end
    drain();
  endtask

  // Eight invalidations outstanding, a ninth waits, completions in arrival order.
  task automatic case_queue_full();
    bit [47:0] va;
    int id;
    int handles[$];
    note("eight outstanding invalidations");
    va = make_va(26'h0C8_0000, 0, 88, 12'h000);
    id = submit(0, PASID_A, va, 1'b0, EXPECT_MISS, -1, HOLD_MANUAL);
    wait_answer(id);
    for (int i = 0; i < 9; i++)
      if (i == 4)
        handles.push_back(invalidate(1'b0, PASID_NONE, '0, '0, 8'hE0 + i));
      else
        handles.push_back(invalidate(1'b1, PASID_A, va[47:12], 10'(i), 8'hE0 + i));
    wait_core(400);
    foreach (handles[i])
      check_not_completed(handles[i], "the first waits for a held descriptor");
    if (inv_accept_cycle.exists(handles[8]))
      fail("ninth invalidation accepted with eight outstanding");
    retire_request(id);
    foreach (handles[i])
      wait_complete(handles[i], 3000);
    drain();
  endtask

  // A range on a context with 2 MB entries is widened, and a wide one becomes a sweep.
  task automatic case_widened_range();
    bit [47:0] base;
    bit [47:0] small_page;
    int ids[$];
    int handle;
    note("widened range on a context with 2 MB entries");
    base = {27'h000_2B00, 9'h000, 12'h000};
    model.large_region[region_key(PASID_C, base[47:12])] = 1'b1;
    small_page = {27'h000_2B01, 9'h055, 12'h000};
    ids.push_back(submit(0, PASID_C, base | 48'h1_2000, 1'b0, EXPECT_MISS));
    ids.push_back(submit(1, PASID_C, small_page, 1'b0, EXPECT_MISS));
    foreach (ids[i])
      wait_answer(ids[i]);
    drain();
    wait_core(20);
    dir_check(ENTRY_C);

    // 600 pages from the end of the 2 MB region into the next one
    handle = invalidate(1'b1, PASID_C, {base[47:21], 9'h1F0}, 10'd599);
    wait_complete(handle, 1200);
    ids.delete();
    ids.push_back(submit(2, PASID_C, base | 48'h1_2000, 1'b0, EXPECT_MISS));
    ids.push_back(submit(3, PASID_C, small_page, 1'b0, EXPECT_MISS));
    foreach (ids[i])
      wait_answer(ids[i]);
    drain();
  endtask

  // A 2 MB fill taken while its bank is held by a sweep, then a one-page range elsewhere in its region.
  task automatic case_large_fill_behind_sweep();
    localparam int ENTRY_G = 43;
    localparam bit [19:0] PASID_G = 20'h0_4747;
    bit [47:0] va;
    bit [47:0] other;
    int id;
    int sweep;
    int handle;
    note("2 MB fill waiting for its bank across a one-page range");
    load_pasid(ENTRY_G, PASID_G);
    va = {27'h000_3C3C, 9'h0A1, 12'h010};
    other = {27'h000_3C3C, 9'h1F7, 12'h000};
    model.large_region[region_key(PASID_G, va[47:12])] = 1'b1;
    hold_key[model.key_of(PASID_G, va[47:12])] = 1'b1;
    id = submit(1, PASID_G, va, 1'b0, EXPECT_MISS);
    wait_fill_held(model.key_of(PASID_G, va[47:12]));
    sweep = invalidate(1'b0, PASID_B);
    wait_accepted(sweep);
    wait_core(10);
    release_fills(model.key_of(PASID_G, va[47:12]));
    wait_answer(id);
    wait_core(10);
    handle = invalidate(1'b1, PASID_G, other[47:12], 10'd0);
    wait_complete(sweep, 1000);
    wait_complete(handle, 1000);
    wait_core(HIT_AFTER_FILL + 4);
    id = submit(2, PASID_G, va | 48'h100, 1'b0, EXPECT_MISS);
    wait_answer(id);
    drain();
  endtask

  // Lookups that read a bank just as an invalidation's probe ends are still counted.
  task automatic case_lookups_at_drain();
    bit [47:0] pages[$];
    int handle;
    note("lookups around the end of a probe");
    stream_va.delete();
    for (int i = 0; i < 4; i++) begin
      stream_va.push_back(make_va(26'h0DD_0000 + 26'(i), i, 180 + i, 12'h000));
      pages.push_back(stream_va[$]);
    end
    warm_pages(PASID_A, pages);
    stream_pasid = PASID_A;
    stream_kind = EXPECT_ANY;
    hold_min = 20;
    hold_max = 60;
    for (int p = 0; p < PORTS; p++)
      traffic[p] = TRAFFIC_STREAM;
    for (int round = 0; round < 6; round++) begin
      wait_core(rng.between(20, 60));
      handle = invalidate(1'b1, PASID_A, stream_va[round % 4][47:12], 10'd0);
      wait_complete(handle, 1000);
    end
    stop_traffic();
    stream_kind = EXPECT_HIT;
    hold_min = 2;
    hold_max = 20;
    drain();
  endtask

  // Ranges that start and end on every bank position remove their first and last pages.
  task automatic case_range_edges();
    bit [35:0] first;
    int pages;
    int ids[$];
    int handle;
    note("ranges starting and ending on every bank");
    for (int combo = 0; combo < 8; combo++) begin
      first = {26'h0A7_0000 + 26'(combo), 8'(20 + 9 * combo), 2'(combo % 4)};
      pages = 4 + ((combo * 3 + 1) % 4) + (combo >= 4 ? 5 : 0);
      ids.delete();
      for (int i = -1; i <= pages; i++)
        ids.push_back(submit((i + 4) % PORTS, PASID_A, {first + 36'(i), 12'h000}, 1'b0, EXPECT_MISS));
      foreach (ids[i])
        wait_answer(ids[i]);
      wait_core(HIT_AFTER_FILL + 4);
      handle = invalidate(1'b1, PASID_A, first, 10'(pages - 1));
      wait_complete(handle, 800);
      ids.delete();
      ids.push_back(submit(0, PASID_A, {first, 12'h010}, 1'b0, EXPECT_MISS));
      ids.push_back(submit(1, PASID_A, {first + 36'(pages - 1), 12'h020}, 1'b0, EXPECT_MISS));
      ids.push_back(submit(2, PASID_A, {first - 36'd1, 12'h030}, 1'b0, EXPECT_ANY));
      ids.push_back(submit(3, PASID_A, {first + 36'(pages), 12'h040}, 1'b0, EXPECT_ANY));
      foreach (ids[i])
        wait_answer(ids[i]);
      drain();
    end
  endtask

  // Pages of a range's first and last groups of four that lie outside it are not probed.
  task automatic case_range_group_edges();
    localparam int ENTRY_M = 30;
    localparam bit [19:0] PASID_M = 20'h0_3E3E;
    bit [35:0] group;
    bit [35:0] first;
    bit [35:0] last;
    bit [35:0] outside[$];
    int ids[$];
    int handle;
    note("pages beside a range in its first and last groups stay cached");
    load_pasid(ENTRY_M, PASID_M);
    for (int trial = 0; trial < 6; trial++) begin
      group = {26'h0A8_0000 + 26'(trial), 8'(60 + 5 * trial), 2'd0};
      outside.delete();
      if (trial < 3) begin
        first = group - 36'd4;
        last = group + 36'(trial);
        for (int b = trial + 1; b < 4; b++)
          outside.push_back(group + 36'(b));
      end else begin
        first = group + 36'(trial - 2);
        last = group + 36'd7;
        for (int b = 0; b < trial - 2; b++)
          outside.push_back(group + 36'(b));
      end

      // cache one page in each bank beside the range
      ids.delete();
      foreach (outside[i])
        ids.push_back(submit(int'(outside[i][1:0]), PASID_M, {outside[i], 12'h000}, 1'b0, EXPECT_MISS));
      foreach (ids[i])
        wait_answer(ids[i]);
      wait_core(HIT_AFTER_FILL + 4);

      handle = invalidate(1'b1, PASID_M, first, 10'(last - first));
      wait_complete(handle, 800);
      ids.delete();
      foreach (outside[i])
        ids.push_back(submit(int'(outside[i][1:0]), PASID_M, {outside[i], 12'h0C8}, 1'b0, EXPECT_HIT));
      foreach (ids[i])
        wait_answer(ids[i]);
      drain();
    end
  endtask

  // Misses allocated while a range is active, in the block of 2048 pages two above the range's
  // own, are not covered. Their fills are held until the range has probed, and every queue
  // position takes one such range. The fills are taken while the range is still outstanding, so
  // no hit is owed for them afterwards and the lookups only check what they return.
  task automatic case_misses_beside_active_range();
    localparam int ENTRY_N = 31;
    localparam bit [19:0] PASID_N = 20'h0_4F4F;
    bit [25:0] upper;
    bit [47:0] pages[4];
    bit [63:0] keys[4];
    int ids[$];
    int handle;
    note("misses beside a range that is active at their allocation");
    load_pasid(ENTRY_N, PASID_N);
    for (int round = 0; round < INV_DEPTH; round++) begin
      upper = 26'h0AA_0000 + 26'(round * 16);
      for (int b = 0; b < 4; b++) begin
        pages[b] = make_va(upper ^ 26'h4, b, 9 * round + b, 12'h000);
        keys[b] = model.key_of(PASID_N, pages[b][47:12]);
        hold_key[keys[b]] = 1'b1;
      end

      // start the lookups, then the range, so that the misses are allocated while it is active
      ids.delete();
      for (int b = 0; b < 4; b++)
        ids.push_back(submit(b, PASID_N, pages[b], 1'b0, EXPECT_MISS));
      wait_core(round % 4);
      handle = invalidate(1'b1, PASID_N, {upper, 10'd0}, 10'd63);
      wait_accepted(handle);
      wait_core(PROBE_SCAN);
      foreach (keys[b])
        release_fills(keys[b]);
      foreach (ids[i])
        wait_answer(ids[i]);
      wait_complete(handle, 800);
      wait_core(HIT_AFTER_FILL + 4);

      ids.delete();
      for (int b = 0; b < 4; b++)
        ids.push_back(submit(b, PASID_N, pages[b] | 48'h30, 1'b0, EXPECT_ANY));
      foreach (ids[i])
        wait_answer(ids[i]);
      drain();
    end
  endtask

  // Hold a batch of misses on every slot in turn across a range over their 2 MB region, placed
  // at the last queue position. Each fill's descriptor takes the count of its miss, so the range
  // completes only once all are retired, and no stale fill is cached.
  task automatic case_held_misses_every_slot();
    localparam int ENTRY_P = 32;
    localparam bit [19:0] PASID_P = 20'h0_5E5E;
    localparam int BATCH = 5;
    bit [25:0] upper;
    int ids[$];
    int handle;
    int slot;
    int waited;
    note("held misses on every slot across a range at the last queue position");
    load_pasid(ENTRY_P, PASID_P);
    for (int round = 0; round * BATCH < SLOTS; round++) begin
      upper = 26'h0AC_0000 + 26'(round * 4);

      // hold one miss per slot of the batch on every port
      fill_hold_all = 1'b1;
      ids.delete();
      for (int p = 0; p < PORTS; p++)
        for (int i = 0; i < BATCH; i++) begin
          slot = (round * BATCH + i) % SLOTS;
          ids.push_back(submit(p, PASID_P, make_va(upper, (p + i) % 4, 8 * i + p, 12'h000), 1'b0, EXPECT_MISS,
                               slot));
        end
      waited = 0;
      while (misses_outstanding() < ids.size() && waited < 400) begin
        wait_core(1);
        waited++;
      end
      if (misses_outstanding() < ids.size())
        fail($sformatf("bench: %0d of %0d misses sent before the range", misses_outstanding(), ids.size()));

      // fill the queue up to its last position, then send the range
      while (next_inv_handle % INV_DEPTH != INV_DEPTH - 1)
        void'(invalidate(1'b0, PASID_NONE));
      handle = invalidate(1'b1, PASID_P, {upper, 10'd0}, 10'd511);
      wait_accepted(handle);
      wait_core(PROBE_SCAN + PROBE_EXTRA);
      check_not_completed(handle, "its misses have no fill yet");
      release_all_fills();
      foreach (ids[i])
        wait_answer(ids[i]);
      wait_complete(handle, 800);

      // none of the stale fills may have been cached
      ids.delete();
      for (int p = 0; p < PORTS; p++)
        for (int i = 0; i < BATCH; i++)
          ids.push_back(submit(p, PASID_P, make_va(upper, (p + i) % 4, 8 * i + p, 12'h040), 1'b0, EXPECT_MISS));
      foreach (ids[i])
        wait_answer(ids[i]);
      drain();
    end
  endtask

  // A miss in any 2 MB region that a range overlaps is counted, wherever the page itself lies.
  task automatic case_stale_regions();
    localparam int ENTRY_K = 45;
    localparam bit [19:0] PASID_K = 20'h0_5151;
    bit [26:0] region;
    bit [35:0] first;
    bit [35:0] miss_page;
    bit [63:0] key;
    int pages;
    int id;
    int handle;
    note("held misses in each region that a range overlaps");
    load_pasid(ENTRY_K, PASID_K);
    for (int trial = 0; trial < 6; trial++) begin
      region = 27'h000_0E00 + 27'(trial * 8);
      pages = trial % 2 == 0 ? 700 : 1024;
      first = {region, 9'd300};
      miss_page = {region + 27'(trial % 3), 9'(trial * 37 + 3)};
      if (miss_page > first + 36'(pages - 1))
        miss_page = {region, 9'd1};
      key = model.key_of(PASID_K, miss_page);
      hold_key[key] = 1'b1;
      id = submit(trial % PORTS, PASID_K, {miss_page, 12'h008}, 1'b0, EXPECT_MISS, -1, HOLD_MANUAL);
      wait_fill_held(key);
      handle = invalidate(1'b1, PASID_K, first, 10'(pages - 1));
      wait_core(SWEEP_LIMIT + PROGRESS_SLACK + 20);
      check_not_completed(handle, "a miss in an overlapped region has no fill yet");
      release_fills(key);
      wait_answer(id);
      wait_core(40);
      check_not_completed(handle, "the answer to that miss is held");
      retire_request(id);
      wait_complete(handle, 600);
    end
    drain();
  endtask

  // Hold every slot of every port across eight invalidations and retire them in a random order.
  task automatic case_all_slots();
    bit [47:0] pages[8];
    int ids[PORTS][SLOTS];
    int handles[$];
    int due[PORTS][SLOTS];
    int page;
    note("every slot of every port held across eight invalidations");
    for (int i = 0; i < 8; i++)
      pages[i] = make_va(26'h0A5_5000 + 26'(i), i % 4, 230 + i, 12'h000);
    for (int round = 0; round < 2; round++) begin
      begin
        bit [47:0] list[$];
        foreach (pages[i])
          list.push_back(pages[i]);
        warm_pages(PASID_A, list);
      end
      wait_core(HIT_AFTER_FILL + 4);

      // move the queue's position by four between rounds
      if (round == 1) begin
        handles.delete();
        for (int i = 0; i < 4; i++)
          handles.push_back(invalidate(1'b0, PASID_NONE));
        foreach (handles[i])
          wait_complete(handles[i], 200);
      end

      for (int p = 0; p < PORTS; p++)
        for (int slot = 0; slot < SLOTS; slot++) begin
          page = round == 0 ? slot % 8 : (slot * 3 + p) % 8;
          ids[p][slot] = submit(p, PASID_A, pages[page] | 48'(slot * 8), 1'b0, EXPECT_HIT, slot, HOLD_MANUAL);
        end
      for (int p = 0; p < PORTS; p++)
        for (int slot = 0; slot < SLOTS; slot++)
          wait_answer(ids[p][slot]);

      // retire each descriptor at a random time while the scans run one after another
      handles.delete();
      for (int i = 0; i < 8; i++)
        handles.push_back(invalidate(1'b1, PASID_A, pages[i][47:12], 10'd0));
      for (int p = 0; p < PORTS; p++)
        for (int slot = 0; slot < SLOTS; slot++)
          due[p][slot] = rng.between(20, 1100);
      for (int t = 0; t <= 1100; t++) begin
        @(negedge clk_core);
        for (int p = 0; p < PORTS; p++)
          for (int slot = 0; slot < SLOTS; slot++)
            if (due[p][slot] == t)
              retire_slot(p, slot);
      end
      foreach (handles[i])
        wait_complete(handles[i], 1500);
    end
    drain();
  endtask

  // R1 and R3 after the protocol model: a stale fill returned a few cycles after the acceptance.
  task automatic stale_fill_offsets();
    bit [47:0] va;
    bit [63:0] key;
    bit [19:0] pasid;
    int delays[$];
    int id;
    int handle;
    note("stale fills returned a few cycles after the acceptance");
    delays = '{0, 1, 2, 4, 8};
    foreach (delays[k]) begin
      for (int large_page = 0; large_page < 2; large_page++) begin
        pasid = large_page ? PASID_C : PASID_A;
        va = large_page ? {27'h000_2E00 + 27'(k), 9'h041, 12'h020} : make_va(26'h0E1_1000 + 26'(k), k % 4, 50 + k, 12'h020);
        if (large_page)
          model.large_region[region_key(pasid, va[47:12])] = 1'b1;
        key = model.key_of(pasid, va[47:12]);
        hold_key[key] = 1'b1;
        id = submit(k % PORTS, pasid, va, 1'b0, EXPECT_MISS, -1, HOLD_MANUAL);
        wait_fill_held(key);
        if (large_page)
          handle = invalidate(1'b1, pasid, {va[47:21], 9'h1C0}, 10'd0);
        else
          handle = invalidate(1'b0, pasid);
        wait_accepted(handle);
        wait_core(delays[k]);
        release_fills(key);
        wait_answer(id);
        wait_core(large_page ? PROBE_SCAN + PROBE_EXTRA + PROGRESS_SLACK : SWEEP_LIMIT + PROGRESS_SLACK);
        check_not_completed(handle, "the stale answer is held");
        retire_request(id);
        wait_complete(handle, 600);
        id = submit((k + 1) % PORTS, pasid, va | 48'h100, 1'b0, EXPECT_MISS);
        wait_answer(id);
      end
    end
    drain();
  endtask

  // S4 after the protocol model: the older invalidation's last count goes just as the younger one's
  // scan reads a descriptor that matches both.
  task automatic case_charged_to_completing();
    bit [47:0] page0;
    bit [47:0] page1;
    bit [63:0] key;
    int delays[$];
    int first;
    int second;
    int holder;
    int waiter;
    note("S4: a count charged while the older invalidation completes");
    delays = '{0, 3, 40, 130};
    foreach (delays[k]) begin
      page0 = make_va(26'h0C4_0000 + 26'(2 * k), 0, 160 + k, 12'h000);
      page1 = page0 + 48'h1000;
      key = model.key_of(PASID_A, page0[47:12]);
      if (k % 2 == 0)
        model.unmapped[key] = 1'b1;
      hold_key[key] = 1'b1;
      waiter = submit(0, PASID_A, page0, 1'b0, k % 2 == 0 ? EXPECT_FAULT : EXPECT_MISS, 0, HOLD_MANUAL);
      wait_fill_held(key);
      first = invalidate(1'b1, PASID_A, page0[47:12], 10'd1);
      wait_core(PROBE_SCAN + 2 * PROGRESS_SLACK);
      holder = submit(1, PASID_A, page1, 1'b0, EXPECT_ANY, 1, HOLD_MANUAL);
      wait_answer(holder);
      second = invalidate(1'b1, PASID_A, page1[47:12], 10'd0);
      wait_accepted(second);
      wait_core(delays[k]);
      release_fills(key);
      wait_answer(waiter);
      if (k % 2 == 1)
        retire_request(waiter);
      wait_complete(first, 800);
      wait_core(400);
      check_not_completed(second, "the descriptor that matches both is held");
      retire_request(holder);
      wait_complete(second, 600);
      model.unmapped.delete(key);
    end
    drain();
  endtask

  // A lookup just behind a probe or a sweep must still hold the completion back (FLAW_SHORT_DRAIN).
  task automatic case_lookup_behind_probe();
    bit [47:0] va;
    int offsets[$];
    int holder;
    int late;
    int handle;
    note("lookups right behind a probe or a sweep");
    offsets = '{-4, -1, 0, 1, 2, 3, 5, 8, 256, 259};
    foreach (offsets[k]) begin
      va = make_va(26'h0CF_0000 + 26'(k), 1, offsets[k] > 100 ? 255 : 60 + k, 12'h000);
      holder = submit(0, PASID_A, va, 1'b0, EXPECT_MISS, -1, HOLD_MANUAL);
      wait_answer(holder);
      wait_core(HIT_AFTER_FILL + 4);
      if (offsets[k] < 0) begin
        late = submit(1, PASID_A, va | 48'h10, 1'b0, EXPECT_ANY, -1, HOLD_MANUAL);
        wait_core(-offsets[k]);
        handle = invalidate(offsets[k] > 100 ? 1'b0 : 1'b1, PASID_A, va[47:12], 10'd0);
      end else begin
        handle = invalidate(offsets[k] > 100 ? 1'b0 : 1'b1, PASID_A, va[47:12], 10'd0);
        wait_accepted(handle);
        wait_core(offsets[k]);
        late = submit(1, PASID_A, va | 48'h10, 1'b0, EXPECT_ANY, -1, HOLD_MANUAL);
      end
      wait_core(10);
      retire_request(holder);
      wait_answer(late);
      wait_core(offsets[k] > 100 ? SWEEP_LIMIT : PROBE_SCAN + PROBE_EXTRA + PROGRESS_SLACK);
      retire_request(late);
      wait_complete(handle, 800);
    end
    drain();
  endtask

  // A one-page range a few cycles after a 2 MB fill of a context that held none (FLAW_LARGE_AT_WRITE).
  task automatic case_large_at_acceptance();
    bit [47:0] va;
    bit [63:0] key;
    bit [19:0] pasid;
    int id;
    int handle;
    note("a 2 MB fill just before a one-page range");
    for (int d = 0; d <= 6; d++) begin
      pasid = 20'h0_6600 + 20'(d);
      load_pasid(20 + d, pasid);
      va = {27'h000_3300 + 27'(d), 9'h041, 12'h000};
      model.large_region[region_key(pasid, va[47:12])] = 1'b1;
      key = model.key_of(pasid, va[47:12]);
      hold_key[key] = 1'b1;
      id = submit(d % PORTS, pasid, va, 1'b0, EXPECT_MISS, -1, HOLD_MANUAL);
      wait_fill_held(key);
      release_fills(key);
      wait_fills_taken(key);
      wait_core(d);
      handle = invalidate(1'b1, pasid, {va[47:21], 9'h000}, 10'd0);
      wait_answer(id);
      wait_core(PROBE_SCAN);
      retire_request(id);
      wait_complete(handle, 600);
      id = submit((d + 1) % PORTS, pasid, va, 1'b0, EXPECT_MISS);
      wait_answer(id);
      id = submit((d + 2) % PORTS, pasid, {va[47:21], 9'h000, 12'h000}, 1'b0, EXPECT_MISS);
      wait_answer(id);
    end
    drain();
  endtask

  // R12 after the protocol model: slot 0 filled just before the acceptance, retired as early as allowed.
  task automatic case_fill_then_scan_retire();
    bit [47:0] va;
    bit [63:0] key;
    int id;
    int handle;
    note("R12: a fill just before the acceptance, retired at once");
    for (int gap = 0; gap < 4; gap++) begin
      va = make_va(26'h0C7_0000 + 26'(gap), gap, 70 + gap, 12'h000);
      key = model.key_of(PASID_A, va[47:12]);
      hold_key[key] = 1'b1;
      id = submit(0, PASID_A, va, 1'b0, EXPECT_MISS, 0, 0);
      wait_fill_held(key);
      release_fills(key);
      wait_fills_taken(key);
      wait_core(gap);
      handle = invalidate(1'b0, PASID_A);
      wait_answer(id);
      wait_complete(handle, 800);
    end
    drain();
  endtask

  // directory: refusals, clean marks, register map and counters

  task automatic test_directory();
    int touched[$];
    bit [47:0] va;
    bit [47:0] pages[$];
    int ids[$];
    int id;
    int handle;
    int holder;
    start_run();

    note("register map and access errors");
    reg_check(REG_ID, ID_VALUE);
    reg_check(REG_STATUS, 32'h0);
    reg_check(REG_CONTROL, 32'h1);
    for (int i = 0; i < CONTEXTS; i++)
      dir_check(i);
    reg_check(32'h00C, 32'h0, '1, 1'b1);
    reg_check(32'h03C, 32'h0, '1, 1'b1);
    reg_check(32'h060, 32'h0, '1, 1'b1);
    reg_check(32'h0FC, 32'h0, '1, 1'b1);
    reg_check(REG_DIR + 32'(4 * CONTEXTS), 32'h0, '1, 1'b1);
    reg_check(32'hFFC, 32'h0, '1, 1'b1);
    reg_check(32'hABCD_E000, ID_VALUE);
    reg_check(32'h7777_7108, 32'h0400_0000, 32'hFFF0_0000);
    size_error_check();
    read_only_check();
    duplicate_every_entry();
    writes_during_invalidations();

    note("loads and lookups");
    fill_latency = 8;
    load_pasid(ENTRY_A, PASID_A);
    load_pasid(ENTRY_B, PASID_B);
    dir_check(ENTRY_A);
    for (int i = 0; i < 8; i++)
      pages.push_back(make_va(26'h0D1_0000 + 26'(i), i % 4, 11 * i, 12'h000));
    warm_pages(PASID_A, pages);
    wait_core(HIT_AFTER_FILL + 4);

    note("R6: a second entry for a valid PASID is refused");
    dir_set(ENTRY_C, dir_word(PASID_A, 1'b1, 1'b1), 1'b1);
    dir_set(ENTRY_C, dir_word(PASID_A, 1'b1, 1'b0), 1'b1);
    dir_check(ENTRY_C);
    reg_check(REG_COUNTERS + 4 * CNT_REFUSED, 32'(model.counts[CNT_REFUSED]));
    foreach (pages[i])
      ids.push_back(submit(i % PORTS, PASID_A, pages[i] | 48'h77, 1'b0, EXPECT_HIT));
    foreach (ids[i])
      wait_answer(ids[i]);

    note("R6: repointing or clearing an entry that is not clean is refused");
    dir_set(ENTRY_A, dir_word(PASID_C, 1'b1, 1'b1), 1'b1);
    dir_set(ENTRY_A, dir_word(PASID_A, 1'b0, 1'b0), 1'b1);
    dir_set(ENTRY_A, dir_word(PASID_C, 1'b1, 1'b0), 1'b1);
    dir_set(ENTRY_C, dir_word(PASID_C, 1'b0, 1'b1), 1'b1);
    dir_check(ENTRY_A);
    dir_check(ENTRY_C);
    handle = invalidate(1'b1, PASID_A, pages[0][47:12], 10'd3);
    wait_complete(handle, 800);
    ids.delete();
    ids.push_back(submit(0, PASID_A, pages[0], 1'b0, EXPECT_MISS));
    ids.push_back(submit(1, PASID_A, pages[5], 1'b0, EXPECT_HIT));
    foreach (ids[i])
      wait_answer(ids[i]);
    drain();

    note("disable, sweep while disabled, then repoint");
    dir_set(ENTRY_A, dir_word(PASID_A, 1'b1, 1'b0));
    dir_check(ENTRY_A);
    id = submit(2, PASID_A, pages[1], 1'b0, EXPECT_FAULT, -1, HOLD_RANDOM, HIT_LATENCY);
    wait_answer(id);
    dir_set(ENTRY_A, dir_word(PASID_C, 1'b1, 1'b0), 1'b1);
    handle = invalidate(1'b0, PASID_A);
    wait_complete(handle, 1000);
    wait_core(20);
    dir_check(ENTRY_A);
    if (!model.dir[ENTRY_A].clean)
      fail("bench: entry A not clean after a sweep while disabled");
    dir_set(ENTRY_A, dir_word(PASID_C, 1'b1, 1'b0));
    dir_set(ENTRY_A, dir_word(PASID_C, 1'b1, 1'b1));
    dir_check(ENTRY_A);
    ids.delete();
    foreach (pages[i])
      ids.push_back(submit(i % PORTS, PASID_C, pages[i], 1'b0, EXPECT_MISS));
    ids.push_back(submit(3, PASID_A, pages[2], 1'b0, EXPECT_FAULT));
    foreach (ids[i])
      wait_answer(ids[i]);
    drain();

    note("S2: clearing VALID of an entry in use is refused");
    load_pasid(ENTRY_D, PASID_D);
    va = make_va(26'h0D2_0000, 1, 9, 12'h000);
    holder = submit(1, PASID_D, va, 1'b0, EXPECT_MISS, 9, HOLD_MANUAL);
    wait_answer(holder);
    dir_set(ENTRY_D, dir_word(PASID_D, 1'b1, 1'b0));
    dir_set(ENTRY_D, dir_word(PASID_D, 1'b0, 1'b0), 1'b1);
    dir_check(ENTRY_D);
    handle = invalidate(1'b0, PASID_D);
    wait_core(400);
    check_not_completed(handle, "slot 9 still holds a translation");
    retire_request(holder);
    wait_complete(handle, 600);
    wait_core(20);
    dir_check(ENTRY_D);
    dir_set(ENTRY_D, dir_word(PASID_D, 1'b0, 1'b0));
    dir_check(ENTRY_D);
    dir_set(ENTRY_D, dir_word(PASID_B, 1'b1, 1'b1), 1'b1);
    dir_set(ENTRY_D, dir_word(20'h0_9999, 1'b1, 1'b1));
    dir_check(ENTRY_D);
    id = submit(0, 20'h0_9999, va, 1'b0, EXPECT_MISS);
    wait_answer(id);
    drain();

    clean_after_enabled_case();
    queued_disable_case(1'b0);
    queued_disable_case(1'b1);
    queued_rewrite_case();
    queued_behind_other_case();
    queued_across_repoint_case();
    miss_while_active_case();
    miss_while_active_timed();

    note("counters: disable, clear, enable");
    wait_core(20);
    counters_check();
    reg_write(REG_CONTROL, 32'h0);
    reg_check(REG_CONTROL, 32'h0);
    ids.delete();
    ids.push_back(submit(0, PASID_B, make_va(26'h0D4_0000, 0, 3, 12'h000), 1'b0, EXPECT_MISS));
    ids.push_back(submit(1, PASID_NONE, make_va(26'h0D4_0001, 1, 3, 12'h000), 1'b0, EXPECT_FAULT));
    foreach (ids[i])
      wait_answer(ids[i]);
    retire_slot(2, 100);
    drain();
    wait_core(20);
    counters_check();
    reg_write(REG_CONTROL, 32'h3);
    reg_check(REG_CONTROL, 32'h1);
    counters_check();
    wait_core(HIT_AFTER_FILL);
    ids.delete();
    ids.push_back(submit(0, PASID_B, make_va(26'h0D4_0000, 0, 3, 12'h000), 1'b0, EXPECT_HIT));
    foreach (ids[i])
      wait_answer(ids[i]);
    drain();
    wait_core(20);
    counters_check();

    touched = '{0, 5, 7, ENTRY_A, ENTRY_B, ENTRY_C, ENTRY_D, 41, 42, 44, CONTEXTS - 1};
    note("a transfer with hsel low is ignored");
    unselected_write_check();
    foreach (touched[i])
      dir_check(touched[i]);
  endtask

  // S3: an entry enabled at the sweep's acceptance must not be marked clean.
  task automatic clean_after_enabled_case();
    localparam int ENTRY_E = 41;
    localparam bit [19:0] PASID_E = 20'h0_3C3C;
    bit [47:0] old_page;
    bit [47:0] new_page;
    int holder;
    int id;
    int handle;
    note("S3: no clean mark after an invalidation that began while enabled");
    load_pasid(ENTRY_E, PASID_E);
    old_page = make_va(26'h0D3_0000, 2, 19, 12'h000);
    new_page = make_va(26'h0D3_0001, 3, 23, 12'h000);
    holder = submit(2, PASID_E, old_page, 1'b0, EXPECT_MISS, -1, HOLD_MANUAL);
    wait_answer(holder);
    handle = invalidate(1'b0, PASID_E);
    wait_core(320);
    id = submit(3, PASID_E, new_page, 1'b0, EXPECT_MISS);
    wait_answer(id);
    wait_core(20);
    dir_set(ENTRY_E, dir_word(PASID_E, 1'b1, 1'b0));
    wait_core(20);
    retire_request(holder);
    wait_complete(handle, 800);
    wait_core(20);
    dir_check(ENTRY_E);
    if (model.dir[ENTRY_E].clean || !model.dir[ENTRY_E].clean_known)
      fail("bench: entry E should be known not clean");
    dir_set(ENTRY_E, dir_word(20'h0_5A5A, 1'b1, 1'b1), 1'b1);
    drain();

    // sweep again while disabled to make it clean, then check that the new PASID sees no old page
    handle = invalidate(1'b0, PASID_E);
    wait_complete(handle, 1000);
    wait_core(20);
    dir_check(ENTRY_E);
    dir_set(ENTRY_E, dir_word(20'h0_5A5A, 1'b1, 1'b1));
    dir_check(ENTRY_E);
    id = submit(0, 20'h0_5A5A, new_page, 1'b0, EXPECT_MISS);
    wait_answer(id);
    id = submit(1, 20'h0_5A5A, old_page, 1'b0, EXPECT_MISS);
    wait_answer(id);
    drain();
  endtask

  // Requests queued behind another PASID's sweep are checked again when they issue, and a
  // disable counts even when the entry is enabled again before they issue.
  task automatic queued_disable_case(bit enable_again);
    localparam int ENTRY_F = 42;
    localparam bit [19:0] PASID_F = 20'h0_6E6E;
    bit [47:0] pages[$];
    int ids[$];
    int sweep;
    note(enable_again ? "disable and enable again with requests queued behind a sweep"
                      : "disable with requests queued behind a sweep");
    load_pasid(ENTRY_F, PASID_F);
    for (int b = 0; b < 4; b++)
      pages.push_back(make_va(26'h0D5_0000 + 26'(b) + (enable_again ? 26'h10 : 26'h0), b, 70 + b, 12'h000));
    warm_pages(PASID_F, pages);
    wait_core(HIT_AFTER_FILL + 4);
    sweep = invalidate(1'b0, PASID_B);
    wait_accepted(sweep);

    // queue requests behind the sweep, which keeps them from issuing before the disable below
    wait_core(12);
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < 2; k++)
        ids.push_back(submit(p, PASID_F, pages[(p + k) % 4] | 48'h10, 1'b0, EXPECT_FAULT));
    begin
      int taken;
      for (int t = 0; t < 12; t++) begin
        wait_core(1);
        taken = 0;
        foreach (ids[i])
          if (model.log[ids[i]].accepted)
            taken++;
        if (taken == ids.size())
          break;
      end
      note($sformatf("%0d of %0d requests taken before the disable", taken, ids.size()));
    end
    dir_set(ENTRY_F, dir_word(PASID_F, 1'b1, 1'b0));
    if (enable_again)
      dir_set(ENTRY_F, dir_word(PASID_F, 1'b1, 1'b1));
    foreach (ids[i])
      wait_answer(ids[i]);
    wait_complete(sweep, 800);
    if (!enable_again)
      dir_set(ENTRY_F, dir_word(PASID_F, 1'b1, 1'b1));
    wait_core(HIT_AFTER_FILL);
    ids.delete();
    foreach (pages[i])
      ids.push_back(submit(i, PASID_F, pages[i] | 48'h20, 1'b0, EXPECT_HIT));
    foreach (ids[i])
      wait_answer(ids[i]);
    drain();
  endtask

  // Only a write that clears ENABLE marks queued lookups. Rewriting the entry with ENABLE kept, or
  // disabling another context, must leave them to be answered normally.
  task automatic queued_rewrite_case();
    localparam int ENTRY_G = 43;
    localparam bit [19:0] PASID_G = 20'h0_4D4D;
    localparam int ENTRY_F = 42;
    bit [47:0] pages[$];
    bit [31:0] word;
    int ids[$];
    int sweep;
    int taken;
    int hits;
    longint writes_end;
    note("directory writes that keep ENABLE with requests queued behind a sweep");
    load_pasid(ENTRY_G, PASID_G);
    for (int b = 0; b < 4; b++)
      pages.push_back(make_va(26'h0D6_0000 + 26'(b), b, 110 + b, 12'h000));
    warm_pages(PASID_G, pages);
    wait_core(HIT_AFTER_FILL + 4);
    sweep = invalidate(1'b0, PASID_B);
    wait_accepted(sweep);

    // queue requests behind the sweep
    wait_core(12);
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < 3; k++)
        ids.push_back(submit(p, PASID_G, pages[(p + k) % 4] | 48'(16 * k + 8), 1'b0, EXPECT_ANY));
    for (int t = 0; t < 16; t++) begin
      wait_core(1);
      taken = 0;
      foreach (ids[i])
        if (model.log[ids[i]].accepted)
          taken++;
      if (taken == ids.size())
        break;
    end
    note($sformatf("%0d of %0d requests taken before the writes", taken, ids.size()));

    // rewrite the entry as it is, then with its read-only bits set, then disable another context
    word = dir_word(PASID_G, 1'b1, 1'b1);
    dir_set(ENTRY_G, word);
    word[DIR_CLEAN] = 1'b1;
    word[DIR_LARGE] = 1'b1;
    dir_set(ENTRY_G, word);
    dir_set(ENTRY_F, dir_word(model.dir[ENTRY_F].pasid, 1'b1, 1'b0));
    writes_end = cycle;

    // every queued request must come back as a translation, after the writes
    hits = 0;
    foreach (ids[i]) begin
      wait_answer(ids[i]);
      if (model.log[ids[i]].perm == 2'b00)
        fail($sformatf("request %0d for PASID %05h answered with a fault after a write that kept ENABLE", ids[i],
                       PASID_G));
      else if (model.log[ids[i]].answer_cycle <= writes_end)
        fail($sformatf("bench: request %0d answered before the writes ended, the sweep did not hold it", ids[i]));
      if (model.log[ids[i]].hit)
        hits++;
    end
    note($sformatf("%0d of %0d queued requests hit", hits, ids.size()));
    wait_complete(sweep, 800);
    dir_check(ENTRY_G);
    dir_set(ENTRY_F, dir_word(model.dir[ENTRY_F].pasid, 1'b1, 1'b1));
    drain();
  endtask

  // A disable and a re-enable while the context's requests wait behind two older requests of
  // another context. The two older ones are still enabled, so only the mark at the disable
  // turns the waiting ones into faults.
  task automatic queued_behind_other_case();
    localparam int ENTRY_G = 43;
    localparam bit [19:0] PASID_G = 20'h0_4D4D;
    localparam int ENTRY_F = 42;
    localparam bit [19:0] PASID_F = 20'h0_6E6E;
    bit [47:0] pages[$];
    int ahead[$];
    int behind[$];
    int sweep;
    int taken;
    note("disable and enable again with requests queued behind another context's");
    for (int b = 0; b < 4; b++)
      pages.push_back(make_va(26'h0D6_0000 + 26'(b), b, 110 + b, 12'h000));
    sweep = invalidate(1'b0, PASID_B);
    wait_accepted(sweep);
    wait_core(12);
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < 2; k++)
        ahead.push_back(submit(p, PASID_G, pages[(p + k) % 4] | 48'(16 * k + 4), 1'b0, EXPECT_ANY));
      for (int k = 0; k < 2; k++)
        behind.push_back(submit(p, PASID_F, make_va(26'h0D5_0000 + 26'(k), p, 70 + p, 12'h010), 1'b0, EXPECT_FAULT));
    end
    for (int t = 0; t < 24; t++) begin
      wait_core(1);
      taken = 0;
      foreach (behind[i])
        if (model.log[behind[i]].accepted)
          taken++;
      if (taken == behind.size())
        break;
    end
    note($sformatf("%0d of %0d requests behind the others taken before the disable", taken, behind.size()));
    dir_set(ENTRY_F, dir_word(PASID_F, 1'b1, 1'b0));
    dir_set(ENTRY_F, dir_word(PASID_F, 1'b1, 1'b1));
    foreach (behind[i])
      if (model.log[behind[i]].answered)
        fail($sformatf("bench: request %0d answered before the re-enable, the sweep did not hold it", behind[i]));
    foreach (ahead[i])
      wait_answer(ahead[i]);
    foreach (behind[i])
      wait_answer(behind[i]);
    wait_complete(sweep, 800);
    drain();
  endtask

  // A lookup issued just before a disable can miss after a sweep is accepted. Its fill must not be
  // cached, or the context is marked clean while it holds an entry and the next PASID sees it.
  task automatic miss_while_active_case();
    localparam int ENTRY_H = 44;
    bit [19:0] pasid;
    bit [19:0] next_pasid;
    bit [47:0] pages[$];
    bit [31:0] data;
    bit error;
    int handle;
    int ids[$];
    note("D1: misses around a disable and a sweep of a context that is then repointed");
    for (int i = 0; i < 8; i++)
      pages.push_back(make_va(26'h0D7_0000 + 26'(i), i % 4, 90 + i, 12'h000));
    pasid = 20'h1_0000;
    load_pasid(ENTRY_H, pasid);
    fill_latency = 2;
    for (int round = 0; round < 4; round++) begin
      random_pasids = '{pasid};
      random_pages = pages;
      random_rate = 40;
      for (int p = 0; p < PORTS; p++)
        traffic[p] = TRAFFIC_RANDOM;
      wait_core(rng.between(10, 40));
      fork
        dir_set(ENTRY_H, dir_word(pasid, 1'b1, 1'b0));
        begin
          wait_core(rng.between(0, 24));
          handle = invalidate(1'b0, pasid);
        end
      join
      stop_traffic();
      drain();

      // sweep again while disabled if the first one began too early to count
      ahb_read(REG_DIR + 32'(4 * ENTRY_H), data, error);
      model.dir_learn(ENTRY_H, data);
      if (!data[DIR_CLEAN]) begin
        handle = invalidate(1'b0, pasid);
        wait_complete(handle, 1000);
        wait_core(20);
      end
      dir_check(ENTRY_H);
      next_pasid = pasid + 20'h1;
      dir_set(ENTRY_H, dir_word(next_pasid, 1'b1, 1'b1));
      ids.delete();
      foreach (pages[i])
        ids.push_back(submit(i % PORTS, next_pasid, pages[i] | 48'h40, 1'b0, EXPECT_MISS));
      foreach (ids[i])
        wait_answer(ids[i]);
      drain();
      pasid = next_pasid;
    end
    fill_latency = 8;
  endtask

  // Directory writes whose search of the directory meets that of invalidations
  task automatic writes_during_invalidations();
    localparam int ENTRY_W = 21;
    int handles[$];
    bit writing;
    note("directory writes while invalidations search the directory");
    writing = 1'b1;
    fork
      while (writing) begin
        if (inv_pending.size() < 2)
          handles.push_back(invalidate(1'b0, PASID_NONE));
        wait_core(1);
      end
      begin
        for (int k = 0; k < 12; k++) begin
          wait_core(k % 4);
          dir_set(ENTRY_W, dir_word(20'h0_7700 + 20'(k), 1'b1, 1'b0));
        end
        writing = 1'b0;
      end
    join
    note($sformatf("%0d invalidations sent during the writes", handles.size()));
    foreach (handles[i])
      wait_complete(handles[i], 2000);
    dir_check(ENTRY_W);
    dir_set(ENTRY_W, dir_word(20'h0_7700, 1'b0, 1'b0));
  endtask

  // Refuse a second copy of each entry's PASID, whichever entry holds the first.
  task automatic duplicate_every_entry();
    note("a PASID held by each entry in turn is refused elsewhere");
    for (int i = 0; i < CONTEXTS; i++)
      dir_set(i, dir_word(20'h0_8000 + 20'(i), 1'b1, 1'b0));
    for (int i = 0; i < CONTEXTS; i++)
      dir_set((i + 1 + i % 7) % CONTEXTS, dir_word(20'h0_8000 + 20'(i), 1'b1, 1'b0), 1'b1);
    for (int i = 0; i < CONTEXTS; i++) begin
      dir_check(i);
      dir_set(i, dir_word(20'h0_8000 + 20'(i), 1'b0, 1'b0));
    end
  endtask

  // D2: a lookup queued behind the miss credit while its entry is disabled, swept, repointed and
  // enabled again must still be answered with a fault.
  task automatic queued_across_repoint_case();
    localparam int ENTRY_J = 46;
    localparam bit [19:0] PASID_J = 20'h0_7A7A;
    localparam bit [19:0] PASID_J2 = 20'h0_7A7B;
    bit [47:0] va;
    int blockers[$];
    int waiting;
    int handle;
    bit repointed;
    note("D2: lookup queued behind the miss credit across a repoint");
    load_pasid(ENTRY_J, PASID_J);
    va = make_va(26'h0D9_0000, 0, 12, 12'h000);
    // exhaust the miss table from ports 1 to 3, so that no lookup can issue
    fill_hold_all = 1'b1;
    for (int i = 0; i < 36; i++)
      blockers.push_back(submit(1 + i % 3, PASID_B, make_va(26'h0D9_1000 + 26'(i), i % 4, 100 + i, 12'h000), 1'b0,
                                EXPECT_MISS));
    begin
      int last;
      int still;
      last = -1;
      still = 0;
      for (int t = 0; t < 3000 && still < 60; t++) begin
        wait_core(1);
        still = misses_outstanding() == last ? still + 1 : 0;
        last = misses_outstanding();
      end
      if (still < 60 || last >= 36)
        fail($sformatf("lookups did not stop issuing with %0d misses outstanding and no fill", last));
      note($sformatf("issue stopped with %0d misses outstanding", last));
    end
    waiting = submit(0, PASID_J, va, 1'b0, EXPECT_FAULT, 9, HOLD_MANUAL);
    wait_core(10);
    dir_set(ENTRY_J, dir_word(PASID_J, 1'b1, 1'b0));
    forbidden_pasid = PASID_J;
    forbid_miss = 1'b1;
    handle = invalidate(1'b0, PASID_J);

    // The invalidation may also wait for the queued request, so give up on the repoint then.
    for (int t = 0; t < 600 && !completed(handle); t++)
      wait_core(1);
    repointed = completed(handle);
    note(repointed ? "the sweep completed with the lookup queued, so the entry is repointed"
                   : "the sweep waits for the queued lookup, so the entry keeps its PASID");
    if (repointed) begin
      wait_core(20);
      dir_check(ENTRY_J);
      dir_set(ENTRY_J, dir_word(PASID_J2, 1'b1, 1'b0));
      dir_set(ENTRY_J, dir_word(PASID_J2, 1'b1, 1'b1));
    end
    release_all_fills();
    wait_answer(waiting, 6000);
    foreach (blockers[i])
      wait_answer(blockers[i], 6000);
    wait_complete(handle, 1000);
    forbid_miss = 1'b0;
    if (repointed) begin
      waiting = submit(1, PASID_J2, va, 1'b0, EXPECT_MISS);
      wait_answer(waiting);
    end
    drain();
  endtask

  // D1: the disable lands between a lookup's issue and its compare, and the sweep is accepted a
  // few cycles after the request.
  task automatic miss_while_active_timed();
    localparam int ENTRY_L = 45;
    bit [19:0] pasid;
    bit [47:0] va;
    bit [31:0] data;
    bit error;
    int lead;
    int gap;
    int id;
    int handle;
    note("D1: a disable and a sweep around one lookup, then a repoint");
    pasid = 20'h2_0000;
    load_pasid(ENTRY_L, pasid);
    for (int round = 0; round < 8; round++) begin
      va = make_va(26'h0DA_0000 + 26'(round), round % 4, 20 + round, 12'h000);
      lead = rng.between(0, 24);
      gap = rng.between(0, 10);
      fork
        dir_set(ENTRY_L, dir_word(pasid, 1'b1, 1'b0));
        begin
          wait_core(lead);
          id = submit(round % PORTS, pasid, va, 1'b0, EXPECT_ANY);
          wait_core(gap);
          handle = invalidate(1'b0, pasid);
        end
      join
      wait_answer(id);
      wait_complete(handle, 1000);
      drain();
      ahb_read(REG_DIR + 32'(4 * ENTRY_L), data, error);
      if (error)
        fail($sformatf("DIR[%0d] read answered ERROR", ENTRY_L));
      model.dir_learn(ENTRY_L, data);
      if (!data[DIR_CLEAN]) begin
        handle = invalidate(1'b0, pasid);
        wait_complete(handle, 1000);
        wait_core(20);
      end
      dir_check(ENTRY_L);
      pasid = pasid + 20'h1;
      dir_set(ENTRY_L, dir_word(pasid, 1'b1, 1'b1));
      id = submit((round + 1) % PORTS, pasid, va | 48'h40, 1'b0, EXPECT_MISS);
      wait_answer(id);
      drain();
    end
  endtask

  // Writes to read-only registers and fields are ignored and answered OKAY.
  task automatic read_only_check();
    reg_write(REG_ID, 32'hFFFF_FFFF);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_COUNTERS + 4 * CNT_HITS, 32'h1234_5678);
    reg_check(REG_ID, ID_VALUE);
    reg_check(REG_STATUS, 32'h0);
    reg_check(REG_COUNTERS + 4 * CNT_HITS, 32'h0);
    dir_set(7, dir_word(20'h0_7007, 1'b1, 1'b0) | 32'hFCF0_0000);
    dir_check(7);
    dir_set(7, dir_word(20'h0_7007, 1'b0, 1'b0));
    dir_check(7);
  endtask

  task automatic size_error_check();
    ahb_result_t result;
    ahb_transfer(1'b0, REG_ID, '0, 3'd0, 1'b1, result);
    if (!result.error)
      fail("byte read of ID answered OKAY, expected ERROR");
    ahb_transfer(1'b0, REG_ID + 2, '0, 3'd1, 1'b1, result);
    if (!result.error)
      fail("halfword read of ID answered OKAY, expected ERROR");
    ahb_transfer(1'b0, REG_STATUS + 1, '0, 3'd2, 1'b1, result);
    if (!result.error)
      fail("unaligned word read answered OKAY, expected ERROR");
    ahb_transfer(1'b1, REG_CONTROL, 32'h0, 3'd0, 1'b1, result);
    if (!result.error)
      fail("byte write of CONTROL answered OKAY, expected ERROR");
    reg_check(REG_CONTROL, 32'h1);
  endtask

  task automatic unselected_write_check();
    ahb_result_t result;
    ahb_transfer(1'b1, REG_DIR + 4 * 5, dir_word(20'h0_7777, 1'b1, 1'b1), 3'd2, 1'b0, result);
    ahb_transfer(1'b1, REG_CONTROL, 32'h0, 3'd2, 1'b0, result);
    reg_check(REG_CONTROL, 32'h1);
    dir_check(5);
  endtask

  // errors: R5, R8 and the smaller cases

  task automatic test_errors();
    start_run();
    load_pasid(ENTRY_A, PASID_A);
    load_pasid(ENTRY_B, PASID_B);
    load_pasid(ENTRY_C, PASID_C);
    fill_latency = 10;
    case_answer_behind_hits();
    case_fast_retires();
    case_read_then_write();
    case_same_page_twice();
    case_slot_in_flight();
    case_stray_retires();
    case_fault_fills();
    case_stray_fill();
    case_retire_during_scan();
    drain();
    wait_core(20);
    counters_check();
    case_reset_edge();
  endtask

  // R5: port 0 streams hits while its own fill and fills for the other ports come back.
  task automatic case_answer_behind_hits();
    bit [47:0] pages[$];
    bit [47:0] va;
    int ids[$];
    note("R5: fill answers while port 0 streams hits");
    stream_va.delete();
    for (int i = 0; i < 8; i++) begin
      stream_va.push_back(make_va(26'h0E5_0000 + 26'(i), i % 4, 30 + i, 12'h000));
      pages.push_back(stream_va[$]);
    end
    warm_pages(PASID_C, pages);
    stream_pasid = PASID_C;
    traffic[0] = TRAFFIC_STREAM;
    wait_core(30);
    fill_latency = 40;
    fill_accept_wait_max = 0;
    for (int round = 0; round < 4; round++) begin
      ids.delete();
      for (int p = 0; p < PORTS; p++) begin
        va = make_va(26'h0E5_1000 + 26'(round * 4 + p), (p + round) % 4, 60 + round * 4 + p, 12'h044);
        ids.push_back(submit(p, PASID_A, va, 1'b0, EXPECT_MISS));
      end
      foreach (ids[i])
        wait_answer(ids[i]);
      foreach (ids[i])
        note($sformatf("round %0d port %0d answer left %0d cycles after its fill", round, i,
                       model.log[ids[i]].fill_wait));
    end
    note($sformatf("longest wait for host_fill_ready %0d cycles", fill_accept_wait_max));
    traffic[0] = TRAFFIC_NONE;
    fill_latency = 10;
    drain();
  endtask

  // Retire fill answers at the first edge allowed, on a few slots reused over and over.
  task automatic case_fast_retires();
    bit [47:0] pages[$];
    bit [47:0] va;
    int ids[$];
    int handle;
    note("fill answers retired at once while their port streams hits");
    stream_va.delete();
    for (int i = 0; i < 4; i++) begin
      stream_va.push_back(make_va(26'h0E6_0000 + 26'(i), i, 40 + i, 12'h000));
      pages.push_back(stream_va[$]);
    end
    warm_pages(PASID_C, pages);
    stream_pasid = PASID_C;
    for (int p = 0; p < PORTS; p++)
      traffic[p] = TRAFFIC_STREAM;
    fill_latency = 6;
    for (int round = 0; round < 24; round++) begin
      ids.delete();
      for (int p = 0; p < PORTS; p++) begin
        va = make_va(26'h0E6_1000 + 26'(round * 4 + p), (round + p) % 4, 100 + round, 12'h000);
        ids.push_back(submit(p, PASID_A, va, 1'b0, EXPECT_MISS, 100 + round % 4, round % 3));
      end
      foreach (ids[i])
        wait_answer(ids[i]);
      wait_core(round % 5 + 2);
    end
    stop_traffic();
    drain();

    // the slots must be free again, and nothing may keep an invalidation of their pages waiting
    ids.delete();
    for (int p = 0; p < PORTS; p++)
      for (int slot = 100; slot < 104; slot++)
        ids.push_back(submit(p, PASID_A, make_va(26'h0E6_1000, 0, 100, 12'h000), 1'b0, EXPECT_ANY, slot, 0));
    foreach (ids[i])
      wait_answer(ids[i]);
    handle = invalidate(1'b0, PASID_A);
    wait_complete(handle, 600);
    fill_latency = 10;
    drain();
  endtask

  // R8: a read walk caches read-only, a later write misses and rewrites the same way.
  task automatic case_read_then_write();
    bit [47:0] page_a;
    bit [47:0] page_b;
    int id;
    note("R8: read then write to one page");
    page_a = make_va(26'h0E8_0000, 1, 100, 12'h010);
    page_b = make_va(26'h0E8_0001, 1, 100, 12'h020);
    id = submit(1, PASID_A, page_a, 1'b0, EXPECT_MISS);
    wait_answer(id);
    id = submit(1, PASID_A, page_b, 1'b0, EXPECT_MISS);
    wait_answer(id);
    id = submit(2, PASID_A, page_a, 1'b0, EXPECT_HIT);
    wait_answer(id);
    if (model.log[id].perm != 2'b01)
      fail("read hit after a read walk is not read-only");
    miss_order.push_back('{PASID_A, page_a[47:12]});
    id = submit(1, PASID_A, page_a | 48'h8, 1'b1, EXPECT_MISS);
    wait_answer(id);
    if (model.log[id].perm != 2'b11)
      fail("write walk answer lacks write permission");
    if (miss_order.size() != 0)
      fail("write to a read-only entry sent no miss");
    miss_order.delete();
    wait_core(20);
    id = submit(3, PASID_A, page_a, 1'b1, EXPECT_HIT);
    wait_answer(id);
    id = submit(0, PASID_A, page_a, 1'b0, EXPECT_HIT);
    wait_answer(id);
    if (model.log[id].perm != 2'b11)
      fail("read hit after the write walk is not read-write");
    id = submit(0, PASID_A, page_b, 1'b0, EXPECT_HIT);
    wait_answer(id);
    drain();
  endtask

  // Two misses on one page: two fills, and the way keeps the one written last.
  task automatic case_same_page_twice();
    bit [47:0] va;
    bit [63:0] key;
    int first;
    int second;
    int id;
    note("two misses on one page");
    for (int order = 0; order < 2; order++) begin
      va = make_va(26'h0E9_0000 + 26'(order), 2, 140 + order, 12'h000);
      key = model.key_of(PASID_A, va[47:12]);
      hold_key[key] = 1'b1;
      first = submit(0, PASID_A, va, order == 1, EXPECT_MISS);
      second = submit(1, PASID_A, va | 48'h8, order == 0, EXPECT_MISS);
      wait_fill_held(key, 2);
      release_miss(PASID_A, va[47:12], order == 1);
      wait_answer(first);
      wait_core(20);
      release_miss(PASID_A, va[47:12], order == 0);
      wait_answer(second);
      hold_key.delete(key);
      wait_core(HIT_AFTER_FILL + 4);

      // check that the second fill's permission is the one cached
      id = submit(2, PASID_A, va | 48'h10, 1'b0, EXPECT_HIT);
      wait_answer(id);
      if (model.log[id].perm != (order == 0 ? 2'b11 : 2'b01))
        fail($sformatf("read after two fills of one page has perm %02b, the last fill gave %02b", model.log[id].perm,
                       order == 0 ? 2'b11 : 2'b01));
      id = submit(3, PASID_A, va | 48'h18, 1'b1, order == 0 ? EXPECT_HIT : EXPECT_MISS);
      wait_answer(id);
    end
    drain();
  endtask

  function automatic int waiting_fills(bit [63:0] key);
    int found;
    found = 0;
    foreach (fill_pending[i])
      if (fill_pending[i].key == key)
        found++;
    return found;
  endfunction

  function automatic int misses_outstanding();
    int found;
    found = 0;
    for (int t = 0; t < MISS_TAGS; t++)
      if (model.misses[t].active)
        found++;
    return found;
  endfunction

  task automatic wait_fill_held(bit [63:0] key, int count = 1);
    int waited;
    waited = 0;
    while (waiting_fills(key) < count) begin
      wait_core(1);
      waited++;
      if (waited > 2000)
        abort_run($sformatf("no miss arrived for a held page in %0d cycles", waited));
    end
  endtask

  task automatic wait_fills_taken(bit [63:0] key);
    int waited;
    waited = 0;
    while (waiting_fills(key) != 0 || fill_presenting) begin
      wait_core(1);
      waited++;
      if (waited > 2000)
        abort_run("held fill not taken in 2000 cycles");
    end
  endtask

  task automatic release_miss(bit [19:0] pasid, bit [35:0] vpn, bit write);
    foreach (fill_pending[i])
      if (model.misses[fill_pending[i].tag].pasid == pasid && model.misses[fill_pending[i].tag].vpn == vpn
          && model.misses[fill_pending[i].tag].write == write)
        fill_pending[i].held = 1'b0;
  endtask

  // R12: a request on a slot that holds a descriptor is a fault and leaves the descriptor alone.
  task automatic case_slot_in_flight();
    bit [47:0] va;
    bit [47:0] other;
    int holder;
    int id;
    int handle;
    note("R12: request on a slot still in flight");
    va = make_va(26'h0EC_0000, 2, 5, 12'h000);
    other = make_va(26'h0EC_0001, 3, 6, 12'h000);
    holder = submit(1, PASID_A, va, 1'b0, EXPECT_MISS, 5, HOLD_MANUAL);
    wait_answer(holder);
    id = submit(1, PASID_A, other, 1'b0, EXPECT_FAULT, 5, HOLD_MANUAL);
    wait_answer(id);
    id = submit(1, PASID_B, va, 1'b1, EXPECT_FAULT, 5, HOLD_MANUAL);
    wait_answer(id);
    handle = invalidate(1'b1, PASID_A, va[47:12], 10'd0);
    wait_core(300);
    check_not_completed(handle, "slot 5 still holds the translation");
    retire_request(holder);
    wait_complete(handle, 600);
    retire_slot(1, 5);
    wait_core(10);

    note("R12: retire and request on one slot in one cycle");
    holder = submit(2, PASID_A, other, 1'b0, EXPECT_MISS, 6, HOLD_MANUAL);
    wait_answer(holder);
    wait_core(HIT_AFTER_FILL + 4);
    begin
      dma_request_t request;
      request = new_request(PASID_A, other | 48'h3, 1'b0, EXPECT_HIT);
      request.slot = 6;
      request.retire_with = 1'b1;
      model.log[request.id].port = 2;
      port_queue[2].push_back(request);
      wait_answer(request.id);
    end
    drain();
  endtask

  task automatic case_stray_retires();
    int id;
    note("R12: stray retires are counted");
    retire_slot(0, 17);
    retire_slot(1, 127);
    retire_slot(3, 0);
    wait_core(4);
    id = submit(2, PASID_A, make_va(26'h0ED_0000, 0, 7, 12'h000), 1'b0, EXPECT_MISS, 40, HOLD_MANUAL);
    wait_answer(id);
    retire_request(id);
    wait_core(4);
    retire_slot(2, 40);
    wait_core(10);
    drain();
    wait_core(20);
    counters_check();
  endtask

  // R12: fault fills answer but are never cached.
  task automatic case_fault_fills();
    bit [47:0] va;
    bit [47:0] ro;
    int id;
    note("R12: fault fills are not cached");
    va = make_va(26'h0EF_0000, 1, 44, 12'h100);
    model.unmapped[model.key_of(PASID_A, va[47:12])] = 1'b1;
    id = submit(0, PASID_A, va, 1'b0, EXPECT_FAULT);
    wait_answer(id);
    id = submit(1, PASID_A, va, 1'b1, EXPECT_FAULT);
    wait_answer(id);
    model.unmapped.delete(model.key_of(PASID_A, va[47:12]));
    wait_core(10);
    id = submit(2, PASID_A, va, 1'b0, EXPECT_MISS);
    wait_answer(id);

    ro = make_va(26'h0EF_0001, 2, 45, 12'h200);
    model.read_only[model.key_of(PASID_A, ro[47:12])] = 1'b1;
    id = submit(3, PASID_A, ro, 1'b1, EXPECT_FAULT);
    wait_answer(id);
    id = submit(3, PASID_A, ro, 1'b0, EXPECT_MISS);
    wait_answer(id);
    id = submit(0, PASID_A, ro, 1'b0, EXPECT_HIT);
    wait_answer(id);
    id = submit(0, PASID_A, ro, 1'b1, EXPECT_FAULT);
    wait_answer(id);
    drain();
  endtask

  task automatic case_stray_fill();
    note("R12: fill with no miss outstanding is ignored");
    for (int tag = 0; tag < 3; tag++)
      stray_fills.push_back(fill_word(5'(tag * 11), 1'b0, 1'b0, 2'b11, 4'h5, 40'h12_3456_789A));
    wait_core(40);
    drain();
    wait_core(20);
    counters_check();
  endtask

  // R12: retires that land during the descriptor scan must not leak a count.
  task automatic case_retire_during_scan();
    bit [47:0] va;
    int ids[PORTS][$];
    int handle;
    int slot;
    note("R12: retires during the descriptor scan");
    va = make_va(26'h0F5_0000, 3, 12, 12'h000);
    for (int shift = 0; shift < 16; shift += 2) begin
      for (int p = 0; p < PORTS; p++) begin
        ids[p].delete();
        for (int j = 0; j < 8; j++) begin
          slot = 16 * j + 4 * p + (shift % 4);
          ids[p].push_back(submit(p, PASID_A, va | 48'(j), 1'b0, EXPECT_ANY, slot, HOLD_MANUAL));
        end
      end
      for (int p = 0; p < PORTS; p++)
        foreach (ids[p][j])
          wait_answer(ids[p][j]);
      handle = invalidate(1'b1, PASID_A, va[47:12], 10'd0);

      // retire slot s about s cycles into the scan, shifted a little each round
      for (int t = 0; t < 140; t++) begin
        @(negedge clk_core);
        for (int p = 0; p < PORTS; p++)
          foreach (ids[p][j])
            if (slot_of(ids[p][j]) + shift == t)
              retire_request(ids[p][j]);
      end
      for (int p = 0; p < PORTS; p++)
        foreach (ids[p][j])
          if (slot_of(ids[p][j]) >= 0)
            retire_request(ids[p][j]);
      wait_complete(handle, 800);
    end
    drain();
  endtask

  // R12: no request is taken on the edge at which the core reset is asserted.
  task automatic case_reset_edge();
    int ids[PORTS];
    note("R12: requests held across the edge at which reset is asserted");
    for (int trial = 0; trial < 3; trial++) begin
      core_ready_check();
      load_pasid(ENTRY_A, PASID_A);
      @(negedge clk_core);
      for (int p = 0; p < PORTS; p++)
        ids[p] = submit(p, PASID_A, make_va(26'h0F9_0000 + 26'(trial * 4 + p), p, 3, 12'h000), 1'b0, EXPECT_ANY);
      @(posedge clk_core);

      // assert a quarter period before the edge that would take the requests
      #(core_period * 0.75);
      core_reset_begin();
      #(reset_ns);
      rst_core_n = 1'b1;
      core_rise_hclk = hclk_cycle;
      for (int p = 0; p < PORTS; p++)
        wait_answer(ids[p]);
      for (int p = 0; p < PORTS; p++)
        if (model.log[ids[p]].perm != 2'b00)
          fail($sformatf("port %0d request after a core reset was translated, expected a fault", p));
      wait_core(10);
    end
    wait_core(20);
    counters_check();
  endtask

  // resets: each domain alone and both, mid-traffic and across a crossing transfer

  task automatic test_resets();
    int id;
    int handle;
    note("power-up reset of both domains at the minimum length, every port used in its first cycle");
    fork
      reset_both();
      begin
        @(posedge hresetn);
        reg_check(REG_ID, ID_VALUE);
      end
      begin
        @(posedge rst_core_n);
        id = submit(0, PASID_A, make_va(26'h0A0_0000, 0, 1, 12'h000), 1'b0, EXPECT_FAULT, -1, HOLD_MANUAL,
                    HIT_LATENCY);
        handle = invalidate(1'b0, PASID_NONE);
        stray_fills.push_back(fill_word(5'd3, 1'b0, 1'b0, 2'b01, 4'h0, 40'h00_0000_1000));
      end
    join
    wait_answer(id);
    wait_complete(handle, 100);
    if (edges_between(inv_accept_cycle[handle], inv_done_cycle[handle]) > NO_ENTRY_LIMIT)
      fail($sformatf("invalidation without an entry completed in %0d cycles, bound %0d",
                     edges_between(inv_accept_cycle[handle], inv_done_cycle[handle]), NO_ENTRY_LIMIT));
    wait_core(20);
    core_ready_check();
    fill_latency = 8;
    hold_min = 2;
    hold_max = 60;
    load_pasid(ENTRY_A, PASID_A);
    load_pasid(ENTRY_B, PASID_B);

    mid_traffic_reset(0);
    mid_traffic_reset(1);
    mid_traffic_reset(2);
    crossing_resets(0);
    crossing_resets(1);
    crossing_resets(2);
    error_response_resets();
    test_mode_reset();
    drain();
    wait_core(20);
    counters_check();
  endtask

  // With test_mode at 1 the pins reset the logic directly, so the core leaves reset at the first
  // edge after the pin rises. The readies must then be back within three edges, not four.
  task automatic test_mode_reset();
    int id;
    int edges;
    note("both resets in test mode, without the synchronizers");
    drain();
    @(negedge clk_core);
    test_mode = 1'b1;
    fork
      reset_both();
      begin
        @(posedge rst_core_n);
        edges = 0;
        while (edges < RESET_READY_LIMIT && !(req_ready == 4'b1111 && host_fill_ready && host_inv_ready)) begin
          @(posedge clk_core);
          @(negedge clk_core);
          edges++;
        end
        if (edges > RESET_READY_LIMIT - 2)
          fail($sformatf("readies took %0d edges to return after a reset in test mode, expected %0d at most",
                         edges + 1, RESET_READY_LIMIT - 1));
        else
          note($sformatf("readies back %0d edges after the pin rose", edges + 1));
      end
    join
    core_ready_check();
    load_pasid(ENTRY_A, PASID_A);
    id = submit(2, PASID_A, make_va(26'h0A0_2000, 2, 4, 12'h000), 1'b0, EXPECT_MISS);
    wait_answer(id);
    drain();

    // return to functional mode through a reset of both domains
    @(negedge clk_core);
    test_mode = 1'b0;
    reset_both();
    wait_hclk(8);
    core_ready_check();
    load_pasid(ENTRY_A, PASID_A);
    load_pasid(ENTRY_B, PASID_B);
  endtask

  // Core registers answer ERROR only until the hclk side has seen the core leave reset.
  task automatic core_ready_check();
    ahb_result_t result;
    int tries;
    tries = 0;
    do begin
      ahb_transfer(1'b0, REG_CONTROL, '0, 3'd2, 1'b1, result);
      tries++;
      if (result.error && result.start_hclk > core_rise_hclk + STATUS_RELEASE_LIMIT)
        fail($sformatf("CONTROL answered ERROR %0d hclk edges after the core reset ended, limit %0d",
                       result.start_hclk - core_rise_hclk, STATUS_RELEASE_LIMIT));
    end while (result.error && tries < 20);
    if (!result.error && result.rdata != 32'h1)
      fail($sformatf("CONTROL reads %08h after a core reset, expected 1", result.rdata));
    reg_check(REG_STATUS, 32'h0);
  endtask

  // While the core is held in reset the hclk side reports it and refuses core registers.
  task automatic in_reset_check();
    @(negedge rst_core_n);
    wait_hclk(STATUS_ASSERT_LIMIT);
    reg_check(REG_STATUS, 32'h1);
    reg_check(REG_CONTROL, 32'h0, '1, 1'b1);
    reg_check(REG_COUNTERS + 4 * CNT_HITS, 32'h0, '1, 1'b1);
    reg_check(REG_ID, ID_VALUE);
  endtask

  // Retire a few slots answered before the core reset, which now count as stray.
  task automatic retire_old_slots();
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < held_at_reset[p].size() && i < 3; i++)
        retire_slot(p, held_at_reset[p][i]);
    wait_core(8);
  endtask

  task automatic start_random_traffic(int rate);
    random_pasids = '{PASID_A, PASID_B};
    random_pages.delete();
    for (int i = 0; i < 32; i++)
      random_pages.push_back(make_va(26'h0B7_0000 + 26'(i % 12), i % 4, 8 * (i % 5), 12'h000));
    random_rate = rate;
    for (int p = 0; p < PORTS; p++)
      traffic[p] = TRAFFIC_RANDOM;
  endtask

  task automatic stop_traffic();
    for (int p = 0; p < PORTS; p++)
      traffic[p] = TRAFFIC_NONE;
  endtask

  // kind 0: core alone, 1: hclk alone, 2: both
  task automatic mid_traffic_reset(int kind);
    int handle;
    bit [31:0] data;
    bit error;
    string names[3];
    names = '{"core reset alone", "hclk reset alone", "both resets"};
    note($sformatf("%s in mid-traffic", names[kind]));
    start_random_traffic(50);
    wait_core(rng.between(150, 250));
    handle = invalidate(1'b1, PASID_B, random_pages[1][47:12], 10'd2);
    wait_core(rng.between(1, 30));
    fork
      begin
        if (kind == 0)
          reset_core();
        else if (kind == 1)
          reset_hclk();
        else
          reset_both();
      end
      begin
        // queue accesses while the resets are held, so they start in the first cycle allowed
        if (kind != 0) begin
          @(posedge hresetn);
          reg_check(REG_ID, ID_VALUE);
        end else begin
          in_reset_check();
        end
      end
    join
    if (kind != 1) begin
      stop_traffic();
      wait_requests_idle();
      core_ready_check();
      retire_old_slots();
      for (int i = 0; i < CONTEXTS; i++)
        if (i == ENTRY_A || i == ENTRY_B)
          dir_check(i);
      counters_check();
      load_pasid(ENTRY_A, PASID_A);
      load_pasid(ENTRY_B, PASID_B);
      start_random_traffic(50);
    end else begin
      ahb_read(REG_STATUS, data, error);
      if (error || data != 32'h0)
        fail("STATUS after an hclk reset alone is not 0");
      for (int i = 0; i < COUNTERS; i++)
        counter_check_live(i);
    end
    wait_core(150);
    stop_traffic();
    drain();
    wait_core(10);
    counters_check();
  endtask

  // Assert a reset in every core cycle of a directory write on its way into the core domain.
  task automatic crossing_resets(int kind);
    ahb_result_t result;
    bit [31:0] old_word;
    bit [31:0] new_word;
    bit [31:0] data;
    bit [31:0] mask;
    bit error;
    int length;
    int entry;
    string names[3];
    names = '{"core reset alone", "hclk reset alone", "both resets"};

    // time one directory write in core cycles, keeping the entry clean so that every write is taken
    entry = 10;
    load_pasid(entry, 20'h0_1010, 1'b0);
    begin
      longint start;
      start = cycle;
      dir_set(entry, dir_word(20'h0_1010, 1'b0, 1'b0));
      length = int'(cycle - start) + 4;
    end
    note($sformatf("%s in each of %0d cycles of a directory write", names[kind], length));

    for (int offset = 0; offset < length; offset++) begin
      old_word = model.dir_expected(entry, mask);
      new_word = dir_word(20'h0_1010 + 20'(offset + 1), offset % 2 == 0, 1'b0);
      fork
        begin
          ahb_transfer(1'b1, REG_DIR + 32'(4 * entry), new_word, 3'd2, 1'b1, result);
        end
        begin
          while (ahb_queue.size() > 0)
            @(posedge hclk);
          wait_core(offset);
          if (kind == 0)
            reset_core();
          else if (kind == 1)
            reset_hclk();
          else
            reset_both();
        end
      join

      // access first after the reset, then read the outcome of the write
      if (kind != 0)
        reg_check(REG_ID, ID_VALUE);
      if (kind != 1)
        core_ready_check();
      ahb_read(REG_DIR + 32'(4 * entry), data, error);
      if (error)
        fail($sformatf("DIR[%0d] read answered ERROR after the reset", entry));
      else if (kind != 1) begin
        if (data[27:24] != 4'b0100)
          fail($sformatf("DIR[%0d] reads %08h after a core reset, expected VALID 0 ENABLE 0 CLEAN 1 LARGE 0",
                         entry, data));
      end else if (!result.aborted && !result.error && data != (new_word | 32'h0400_0000)) begin
        fail($sformatf("DIR[%0d] reads %08h after an OKAY write of %08h", entry, data, new_word));
      end else if (!result.aborted && result.error) begin
        fail($sformatf("write of %08h to a clean DIR[%0d] answered ERROR with the core running", new_word, entry));
      end else if (((data ^ old_word) & 32'h03FF_FFFF) != 0 && ((data ^ new_word) & 32'h03FF_FFFF) != 0) begin
        fail($sformatf("DIR[%0d] reads %08h, neither the old %08h nor the new %08h", entry, data, old_word,
                       new_word));
      end
      model.dir_force(entry, data, cycle);

      // write a neighbour, then check the entry again, since nothing may be replayed
      dir_set(entry + 1, dir_word(20'h0_3000 + 20'(offset), 1'b1, 1'b0));
      wait_core(4);
      reg_check(REG_DIR + 32'(4 * entry), data);
      dir_check(entry + 1);
    end
    if (kind != 1) begin
      load_pasid(ENTRY_A, PASID_A);
      load_pasid(ENTRY_B, PASID_B);
    end
    begin
      int id;
      id = submit(1, PASID_A, make_va(26'h0A0_1000, 1, 2, 12'h000), 1'b0, EXPECT_ANY);
      wait_answer(id);
    end
    drain();
  endtask

  // Assert hresetn in each cycle of an ERROR response; the slave must drop hresp at once.
  task automatic error_response_resets();
    ahb_result_t result;
    note("hclk reset during ERROR responses");
    for (int offset = 0; offset < 6; offset++) begin
      fork
        ahb_transfer(1'b0, 32'h0000_0060, '0, 3'd2, 1'b1, result);
        begin
          while (ahb_queue.size() > 0)
            @(posedge hclk);
          repeat (offset)
            @(posedge hclk);
          reset_hclk();
        end
      join
      reg_check(REG_ID, ID_VALUE);
      reg_check(32'h0000_0060, 32'h0, '1, 1'b1);
    end
  endtask

  // random: everything at once, checked by the model

  task automatic test_random();
    int pick;
    bit [47:0] va;
    bit [63:0] key;
    reserve_slots = 1'b0;
    start_run();
    load_pasid(ENTRY_A, PASID_A);
    load_pasid(ENTRY_B, PASID_B);
    load_pasid(ENTRY_C, PASID_C);
    load_pasid(ENTRY_D, PASID_D);

    random_pasids = '{PASID_A, PASID_B, PASID_C, PASID_D, PASID_NONE};
    random_pages.delete();
    for (int i = 0; i < 48; i++)
      random_pages.push_back(make_va(26'h0B0_0000 + 26'((i % 16) * 3), i % 4, 64 * (i % 3) + (i / 12),
                                     12'h000));
    for (int i = 0; i < 6; i++)
      random_pages.push_back({27'h000_0C40 + 27'(i % 2), 9'(37 * i), 12'h000});
    model.large_region[region_key(PASID_C, random_pages[48][47:12])] = 1'b1;
    model.large_region[region_key(PASID_C, random_pages[49][47:12])] = 1'b1;
    model.large_region[region_key(PASID_B, random_pages[48][47:12])] = 1'b1;
    model.unmapped[model.key_of(PASID_A, random_pages[7][47:12])] = 1'b1;
    model.read_only[model.key_of(PASID_D, random_pages[9][47:12])] = 1'b1;

    fill_latency = 5;
    fill_jitter = 120;
    fill_any_order = 1'b1;
    miss_ready_percent = 80;
    hold_min = 1;
    hold_max = 150;
    random_write_percent = 30;
    random_rate = 70;
    for (int p = 0; p < PORTS; p++)
      traffic[p] = TRAFFIC_RANDOM;

    for (int step = 0; step < 30; step++) begin
      wait_core(rng.between(40, 200));
      pick = rng.below(100);
      if (pick < 45) begin
        va = random_pages[rng.below(random_pages.size())];
        void'(invalidate(1'b1, random_pasids[rng.below(4)], va[47:12], 10'(rng.below(12))));
      end else if (pick < 60) begin
        void'(invalidate(1'b0, random_pasids[rng.below(5)]));
      end else if (pick < 65) begin
        va = random_pages[rng.below(random_pages.size())];
        void'(invalidate(1'b1, random_pasids[rng.below(4)], va[47:12], 10'(rng.between(300, 1023))));
      end else if (pick < 75) begin
        // unmap or remap a page, then invalidate it
        va = random_pages[rng.below(random_pages.size())];
        key = model.key_of(PASID_B, va[47:12]);
        if (model.unmapped.exists(key))
          model.unmapped.delete(key);
        else
          model.unmapped[key] = 1'b1;
        void'(invalidate(1'b1, PASID_B, va[47:12], 10'd0));
      end else if (pick < 82) begin
        // disable and enable again a context around some traffic
        dir_set(ENTRY_D, dir_word(PASID_D, 1'b1, 1'b0));
        wait_core(rng.between(10, 80));
        dir_set(ENTRY_D, dir_word(PASID_D, 1'b1, 1'b1));
      end else if (pick < 88) begin
        // map a page that faulted, which needs no invalidation
        model.unmapped.delete(model.key_of(PASID_A, random_pages[7][47:12]));
      end else if (pick < 94) begin
        reg_check(REG_STATUS, 32'h0);
        counter_check_live(rng.below(COUNTERS));
        counter_check_live(rng.below(COUNTERS));
      end else begin
        random_rate = rng.between(20, 100);
      end
      if (step % 10 == 9)
        note($sformatf("step %0d, %0d translations, %0d invalidations done", step + 1, translations(),
                       model.counts[CNT_INVALIDATIONS]));
    end
    drain(10000);
    wait_core(20);
    counters_check();
    for (int i = 0; i < CONTEXTS; i++)
      if (i == ENTRY_A || i == ENTRY_B || i == ENTRY_C || i == ENTRY_D)
        dir_check(i);
  endtask

  // fills: fills taken while an invalidation is active, then the hit promise without one

  task automatic test_fills();
    start_run();
    load_pasid(ENTRY_A, PASID_A);
    load_pasid(ENTRY_B, PASID_B);
    load_pasid(ENTRY_C, PASID_C);
    fill_latency = 10;
    hold_min = 2;
    hold_max = 20;
    for (int round = 0; round < 18; round++)
      fills_behind_invalidation(round);
    drain();
    wait_core(20);
    counters_check();
  endtask

  // Take one fill just before or after the acceptance and three more right behind it, so that
  // the later ones arrive while the fill register still holds the first. Whether they are
  // written is free, so only their answers and returned mappings are checked. Pages filled once
  // nothing is outstanding must then hit as promised. The first fill is taken 0 to 3 cycles
  // before the invalidation is presented, presented with it, or presented once it is accepted.
  task automatic fills_behind_invalidation(int round);
    bit [47:0] pages[4];
    bit [47:0] fresh[4];
    bit [63:0] keys[4];
    bit [19:0] pasids[4];
    int ids[$];
    int handle;
    int gap;
    int kind;
    int hits;
    string taken;
    string names[3];
    names = '{"PASID-wide sweep of another PASID", "one-page range of another PASID",
              "range of the same PASID beside the pages"};
    kind = round % 3;
    gap = round / 3;
    note($sformatf("fills around a %s", names[kind]));

    // hold one miss in every bank
    for (int b = 0; b < 4; b++) begin
      pasids[b] = b % 2 == 0 ? PASID_A : PASID_C;
      pages[b] = make_va(26'h0F1_0000 + 26'(round * 8 + b), b, 30 + 7 * round + b, 12'h000);
      fresh[b] = make_va(26'h0F2_0000 + 26'(round * 8 + b), b, 130 + 7 * round + b, 12'h000);
      keys[b] = model.key_of(pasids[b], pages[b][47:12]);
      hold_key[keys[b]] = 1'b1;
    end
    ids.delete();
    for (int b = 0; b < 4; b++)
      ids.push_back(submit(b, pasids[b], pages[b], 1'b0, EXPECT_MISS));
    for (int b = 0; b < 4; b++)
      wait_fill_held(keys[b]);

    // take the first fill against the acceptance
    if (gap < 4) begin
      release_fills(keys[0]);
      wait_fills_taken(keys[0]);
      wait_core(gap);
    end else if (gap == 4) begin
      release_fills(keys[0]);
    end
    case (kind)
      0: handle = invalidate(1'b0, PASID_B);
      1: handle = invalidate(1'b1, PASID_B, pages[round % 4][47:12], 10'd0);
      default: handle = invalidate(1'b1, PASID_A, {pages[0][47:22] ^ 26'h20, 10'd0}, 10'd31);
    endcase
    wait_accepted(handle);
    if (gap == 5)
      release_fills(keys[0]);
    wait_fills_taken(keys[0]);

    // take the other three back to back behind it
    for (int b = 1; b < 4; b++)
      release_fills(keys[b]);
    foreach (ids[i])
      wait_answer(ids[i]);
    taken = "";
    for (int b = 0; b < 4; b++)
      taken = $sformatf("%s %0d", taken, model.records[keys[b]][$].fill_cycle - inv_accept_cycle[handle]);
    note($sformatf("fills taken at%s cycles from the acceptance", taken));
    wait_complete(handle, 1000);

    // look the pages up again, which refills any page that was dropped
    wait_core(HIT_AFTER_FILL + 4);
    ids.delete();
    for (int b = 0; b < 4; b++)
      ids.push_back(submit((b + 1) % PORTS, pasids[b], pages[b] | 48'h18, 1'b0, EXPECT_ANY));
    foreach (ids[i])
      wait_answer(ids[i]);
    hits = 0;
    foreach (ids[i])
      if (model.log[ids[i]].hit)
        hits++;
    note($sformatf("%0d of 4 pages filled during the invalidation were cached", hits));

    // expect every page cached, since no fill of its set follows
    wait_core(HIT_AFTER_FILL + 4);
    ids.delete();
    for (int b = 0; b < 4; b++)
      ids.push_back(submit((b + 2) % PORTS, pasids[b], pages[b] | 48'h28, 1'b0, EXPECT_HIT));
    foreach (ids[i])
      wait_answer(ids[i]);

    // fill new pages with nothing outstanding and hit them as promised
    ids.delete();
    for (int b = 0; b < 4; b++)
      ids.push_back(submit(b, pasids[b], fresh[b], 1'b0, EXPECT_MISS));
    foreach (ids[i])
      wait_answer(ids[i]);
    wait_core(HIT_AFTER_FILL + 4);
    ids.delete();
    for (int b = 0; b < 4; b++)
      ids.push_back(submit((b + 3) % PORTS, pasids[b], fresh[b] | 48'h38, 1'b0, EXPECT_HIT));
    foreach (ids[i])
      wait_answer(ids[i]);
    drain();
  endtask

  // charges: descriptors charged to an invalidation as its last other count goes, at every offset

  task automatic test_charges();
    bit [19:0] pasids[4];
    start_run();
    load_pasid(ENTRY_A, PASID_A);
    load_pasid(ENTRY_B, PASID_B);
    load_pasid(ENTRY_C, PASID_C);
    load_pasid(ENTRY_D, PASID_D);
    pasids = '{PASID_A, PASID_B, PASID_C, PASID_D};
    fill_latency = 8;
    hold_min = 1;
    hold_max = 4;
    for (int offset = 0; offset <= 40; offset++) begin
      charge_at_scan_end(pasids[offset % 4], offset);
      charge_by_fill(pasids[(offset + 1) % 4], offset, 1'b0);
      charge_by_fill(pasids[(offset + 2) % 4], offset, 1'b1);
      charge_by_lookup(pasids[(offset + 3) % 4], offset);
      if (offset % 10 == 9)
        note($sformatf("offset %0d done, %0d invalidations completed", offset, model.counts[CNT_INVALIDATIONS]));
    end
    drain();
    wait_core(20);
    counters_check();
  endtask

  // Hold one translation on the last slot, which the scan reads last, and retire another one
  // around the end of the scan. One lookup at the offset from the acceptance meets the probe and
  // the scan on the slot that the scan reads about then. A second one, on the last slot of
  // another port, is answered as the scan ends.
  task automatic charge_at_scan_end(bit [19:0] pasid, int offset);
    localparam int SCAN_LOOKUP = 80;
    localparam int RETIRE_LEAD = 100;
    bit [35:0] first;
    int late_port;
    int late;
    int early;
    int lookup;
    int last_lookup;
    int id;
    int handle;
    first = {26'h1C0_0000 + 26'(offset), 8'(offset * 5), 2'(offset)};
    late_port = offset % PORTS;

    // hold a hit on the last slot on even offsets and a fill answer on odd ones
    if (offset % 2 == 0) begin
      id = submit(late_port, pasid, {first + 36'd1, 12'h000}, 1'b0, EXPECT_MISS, 127, 0);
      wait_answer(id);
      wait_core(HIT_AFTER_FILL + 4);
      late = submit(late_port, pasid, {first + 36'd1, 12'h008}, 1'b0, EXPECT_HIT, 127, HOLD_MANUAL);
    end else begin
      late = submit(late_port, pasid, {first + 36'd1, 12'h008}, 1'b0, EXPECT_MISS, 127, HOLD_MANUAL);
    end
    early = submit((offset + 1) % PORTS, pasid, {first, 12'h010}, 1'b0, EXPECT_MISS, 16 + offset, HOLD_MANUAL);
    wait_answer(late);
    wait_answer(early);
    wait_core(HIT_AFTER_FILL + 4);

    handle = invalidate(1'b1, pasid, first, 10'd1);
    wait_accepted(handle);
    wait_core(offset);
    lookup = submit((offset + 2) % PORTS, pasid, {first, 12'h020}, 1'b0, EXPECT_ANY, 17 + offset);
    wait_core(SCAN_LOOKUP);
    last_lookup = submit((offset + 3) % PORTS, pasid, {first, 12'h030}, 1'b0, EXPECT_ANY, 127);
    wait_core(RETIRE_LEAD - SCAN_LOOKUP);
    retire_request(early);
    wait_core(PROBE_SCAN + PROBE_EXTRA + 2 * PROGRESS_SLACK + 40 - RETIRE_LEAD - offset);
    check_not_completed(handle, "the last slot holds a translation answered before the acceptance");
    retire_request(late);
    wait_answer(lookup);
    wait_answer(last_lookup);
    wait_complete(handle, 600);
  endtask

  // A counted miss passes its count to its fill's descriptor as the holder of the only other
  // count retires. The fill is taken from 20 cycles before to 20 cycles after that retire, near
  // the end of the scan for a range and near the end of the bank work for a sweep.
  task automatic charge_by_fill(bit [19:0] pasid, int offset, bit sweep);
    localparam int SCAN_RETIRE = 120;
    localparam int SWEEP_RETIRE = 256;
    bit [35:0] first;
    bit [63:0] key;
    int retire_at;
    int holder;
    int waiter;
    int handle;
    first = {26'h1C4_0000 + 26'(2 * offset + sweep), 8'(offset * 3 + 100), 2'(offset + 2)};
    key = model.key_of(pasid, first + 36'd1);
    holder = submit((offset + 2) % PORTS, pasid, {first, 12'h000}, 1'b0, EXPECT_MISS, 16 + offset, HOLD_MANUAL);
    wait_answer(holder);
    hold_key[key] = 1'b1;
    waiter = submit(offset % PORTS, pasid, {first + 36'd1, 12'h040}, 1'b0, EXPECT_MISS, 126, HOLD_MANUAL);
    wait_fill_held(key);

    handle = sweep ? invalidate(1'b0, pasid) : invalidate(1'b1, pasid, first, 10'd1);
    wait_accepted(handle);
    retire_at = sweep ? SWEEP_RETIRE : SCAN_RETIRE;
    for (int t = 0; t <= retire_at + 20; t++) begin
      if (t == retire_at - 20 + offset)
        release_fills(key);
      if (t == retire_at)
        retire_request(holder);
      wait_core(1);
    end
    wait_answer(waiter);
    wait_core((sweep ? SWEEP_LIMIT : PROBE_SCAN + PROBE_EXTRA) + 2 * PROGRESS_SLACK + 20 - retire_at);
    check_not_completed(handle, "the answer to a miss sent before the acceptance is held");
    retire_request(waiter);
    wait_complete(handle, 600);
  endtask

  // Look up a cached page in the last group of a 700-page range around the end of its probe,
  // as the holder of the only count retires, and keep whatever it returns open for a while.
  task automatic charge_by_lookup(bit [19:0] pasid, int offset);
    localparam int PAGES = 700;
    localparam int LOOKUP_LEAD = 150;
    localparam int PROBE_RETIRE = 170;
    bit [35:0] first;
    bit [35:0] last_page;
    int holder;
    int lookup;
    int id;
    int handle;
    int bound;
    first = {26'h1C8_0000 + 26'(offset), 10'd0};
    last_page = first + 36'(PAGES - 4 + offset % 4);
    id = submit(offset % PORTS, pasid, {last_page, 12'h000}, 1'b0, EXPECT_MISS, -1, 0);
    holder = submit((offset + 1) % PORTS, pasid, {first + 36'(offset), 12'h000}, 1'b0, EXPECT_MISS, 16 + offset,
                    HOLD_MANUAL);
    wait_answer(id);
    wait_answer(holder);
    wait_core(HIT_AFTER_FILL + 4);

    handle = invalidate(1'b1, pasid, first, 10'(PAGES - 1));
    wait_accepted(handle);
    lookup = -1;
    for (int t = 0; t <= PROBE_RETIRE + 20; t++) begin
      if (t == LOOKUP_LEAD + offset)
        lookup = submit((offset + 2) % PORTS, pasid, {last_page, 12'h0A0}, 1'b0, EXPECT_ANY, 127, HOLD_MANUAL);
      if (t == PROBE_RETIRE)
        retire_request(holder);
      wait_core(1);
    end
    wait_answer(lookup);
    bound = completion_bound(1'b1, 1'b1, first, PAGES, 1'b0);
    wait_core(bound + 2 * PROGRESS_SLACK + 20 - PROBE_RETIRE - 20);
    if (model.log[lookup].hit)
      check_not_completed(handle, "a hit on the old mapping is held");
    retire_request(lookup);
    wait_complete(handle, 600);
  endtask


  // active_misses: misses allocated while a range is active, in its first, middle and last 2 MB group

  // Ranges as a start relative to an 8 MB boundary and a page count. Each queue position takes
  // three of them, most spanning two or three 2 MB groups.
  localparam int ACTIVE_STARTS[24] = '{-700, -37, -250, -300, 382, -511, -1, -64,
                                       824, -1000, -3, -5, 504, -400, -129, 100,
                                       -90, 510, -600, -17, -770, 1000, -200, -2};
  localparam int ACTIVE_PAGES[24] = '{1000, 100, 300, 1024, 260, 513, 2, 64,
                                      400, 1024, 9, 700, 16, 500, 1024, 200,
                                      180, 600, 1000, 40, 800, 50, 1000, 400};

  // untouched pages of the range and the group of each
  bit [35:0] active_pages[$];
  int active_groups[$];

  task automatic test_active_misses();
    bit [19:0] pasids[4];
    start_run();
    load_pasid(ENTRY_A, PASID_A);
    load_pasid(ENTRY_B, PASID_B);
    load_pasid(ENTRY_C, PASID_C);
    load_pasid(ENTRY_D, PASID_D);
    pasids = '{PASID_A, PASID_B, PASID_C, PASID_D};
    fill_latency = 12;
    fill_jitter = 24;

    // The model judges a miss only when its context has stood still for 300 cycles.
    wait_core(300);
    for (int round = 0; round < 24; round++)
      misses_under_range(round, pasids[round % 4], pasids[(round + 1) % 4]);
    drain();
    wait_core(20);
    counters_check();
  endtask

  // Stream lookups of fresh pages in the range across its acceptance, every port on its own bank,
  // and hold every translation. The model marks each miss that the rules make stale. Marked
  // descriptors are retired one at a time, those born after the acceptance in the first group
  // last, so the range must not complete while any of them is open. Every marked page is looked
  // up again after the completion and must miss, because a stale fill is never cached.
  task automatic misses_under_range(int round, bit [19:0] pasid, bit [19:0] other_pasid);
    localparam int LATE_HOLD = 250;
    localparam int RETIRE_FROM = 300;
    localparam int CANDIDATE_GAP = 20;
    bit [35:0] boundary;
    bit [35:0] first;
    bit [35:0] last;
    bit [35:0] start;
    bit [35:0] vpn;
    bit [63:0] held_keys[$];
    bit [35:0] requested[$];
    int ids[$];
    int marked[$];
    int plain[$];
    int candidates[$];
    int again[$];
    int order[$];
    int group_count[3];
    int first_marked;
    int slot;
    int descriptor;
    int fillers;
    int cost;
    int lead;
    int length;
    int group;
    int id;
    int port;
    int handle;
    int expected_misses;
    int refills;
    bit behind_long;
    string place;
    bit descending;
    longint accepted;

    // place the range
    boundary = 36'h0_00A5_0000 + 36'(round) * 36'h4000;
    first = 36'(longint'(boundary) + longint'(ACTIVE_STARTS[round]));
    length = ACTIVE_PAGES[round];
    last = first + 36'(length - 1);
    cost = probe_cycles(first, length);
    behind_long = cost < 32 || round % 4 == 3;
    lead = 3 + round % 5;
    descending = round / INV_DEPTH == 1;

    // collect pages of the first, middle and last group
    active_pages.delete();
    active_groups.delete();
    for (int i = 0; i < 64 && first + 36'(i) <= last && (first + 36'(i)) >> 9 == first >> 9; i++) begin
      vpn = first + 36'(i);
      add_page(vpn, 0);
    end
    if ((last >> 9) - (first >> 9) >= 2) begin
      start = ((first >> 9) + 36'd1) << 9;
      for (int i = 0; i < 64; i++) begin
        vpn = start + 36'(i);
        add_page(vpn, 1);
      end
    end
    start = last >> 9 << 9;
    if (last >> 9 == first >> 9)
      start = first + 36'd64;
    if (last - 36'd63 > start)
      start = last - 36'd63;
    for (vpn = start; vpn <= last; vpn++)
      add_page(vpn, 2);
    group_count = '{0, 0, 0};
    foreach (active_groups[i])
      group_count[active_groups[i]]++;

    // put the range at its queue position behind invalidations of an unloaded PASID
    wait_invalidations();
    slot = round % INV_DEPTH;
    fillers = ((slot - next_inv_handle - (behind_long ? 1 : 0)) % INV_DEPTH + INV_DEPTH) % INV_DEPTH;
    repeat (fillers)
      void'(invalidate(1'b0, PASID_NONE));
    wait_invalidations();
    place = behind_long ? "behind a long range" : "alone";
    note($sformatf("round %0d: range %09h + %0d pages (%0d bank cycles) at queue position %0d, %s, %0d/%0d/%0d pages by group",
                   round, first, length, cost, slot, place, group_count[0], group_count[1], group_count[2]));

    // miss early on one page a port, so that some fills come after the acceptance
    for (int p = 0; p < PORTS; p++)
      if (take_page(1, p, vpn)) begin
        ids.push_back(submit(p, pasid, {vpn, any_offset()}, 1'b0, EXPECT_MISS, -1, HOLD_MANUAL));
        requested.push_back(vpn);
      end
    wait_core(40 - lead);

    // stream fresh pages through the acceptance, the first group's around it
    for (int k = 0; k < lead + 8; k++)
      for (int p = 0; p < PORTS; p++) begin
        group = k >= lead - 2 && k <= lead + 3 ? 0 : (k % 3 == 0 ? 1 : (k % 3 == 1 ? 2 : 0));
        if (take_page(group, p, vpn)) begin
          ids.push_back(submit(p, pasid, {vpn, any_offset()}, p == 3 && k % 2 == 1, EXPECT_MISS, -1, HOLD_MANUAL));
          requested.push_back(vpn);
        end
      end
    wait_core(lead);
    if (behind_long)
      void'(invalidate(1'b1, other_pasid, boundary + 36'd4096, 10'd799));
    handle = invalidate(1'b1, pasid, first, 10'(length - 1));
    wait_accepted(handle);
    accepted = inv_accept_cycle[handle];

    // miss twice more during the bank work, holding those fills until the completion
    for (int t = 0; t < RETIRE_FROM || !all_answered(ids); t++) begin
      if (t == 20 || t == 90)
        for (int p = 0; p < PORTS; p++)
          if (take_page(t == 20 ? 1 : 2, p, vpn)) begin
            held_keys.push_back(model.key_of(pasid, vpn));
            hold_key[model.key_of(pasid, vpn)] = 1'b1;
            ids.push_back(submit(p, pasid, {vpn, any_offset()}, 1'b0, EXPECT_MISS, -1, HOLD_MANUAL));
            requested.push_back(vpn);
          end
      if (t == LATE_HOLD || completed(handle))
        foreach (held_keys[i])
          release_fills(held_keys[i]);
      wait_core(1);
      if (t > 4000)
        abort_run($sformatf("round %0d: lookups not answered in %0d cycles", round, t));
    end
    foreach (held_keys[i])
      release_fills(held_keys[i]);

    // sort the descriptors by the marks of their misses
    first_marked = 0;
    foreach (ids[i]) begin
      id = ids[i];
      port = model.log[id].port;
      descriptor = slot_of(id);
      if (descriptor < 0 || !model.slots[port][descriptor].held || model.slots[port][descriptor].held_stale_seq == 0) begin
        plain.push_back(i);
      end else if (requested[i] >> 9 == first >> 9 && model.log[id].accept_cycle >= accepted - 4) begin
        first_marked++;
        candidates.push_back(i);
      end else begin
        marked.push_back(i);
      end
    end
    order = candidates;
    candidates.delete();
    for (int p = 0; p < PORTS; p++)
      foreach (order[i])
        if (model.log[ids[order[i]]].port == (descending ? PORTS - 1 - p : p))
          candidates.push_back(order[i]);

    // retire the unmarked, then the marked, then the first group's late births one by one
    foreach (plain[i])
      if (slot_of(ids[plain[i]]) >= 0)
        retire_request(ids[plain[i]]);
    wait_core(4);
    foreach (marked[i]) begin
      retire_request(ids[marked[i]]);
      wait_core(2);
    end
    foreach (candidates[i]) begin
      wait_core(CANDIDATE_GAP);
      retire_request(ids[candidates[i]]);
    end
    wait_complete(handle, 2000);
    note($sformatf("round %0d: %0d lookups, %0d misses marked stale, %0d of them born after the acceptance in the first group, completed %0d cycles after the acceptance",
                   round, ids.size(), marked.size() + first_marked, first_marked, inv_done_cycle[handle] - accepted));

    // look every page up again: a marked page must miss
    wait_core(HIT_AFTER_FILL + 4);
    expected_misses = 0;
    foreach (ids[i]) begin
      port = int'(requested[i][1:0]);
      if (is_plain(plain, i)) begin
        again.push_back(submit(port, pasid, {requested[i], any_offset()}, 1'b0, EXPECT_ANY));
      end else begin
        again.push_back(submit(port, pasid, {requested[i], any_offset()}, 1'b0, EXPECT_MISS));
        expected_misses++;
      end
    end
    foreach (again[i])
      wait_answer(again[i]);
    refills = 0;
    foreach (again[i])
      if (!model.log[again[i]].hit)
        refills++;
    note($sformatf("round %0d: %0d of %0d pages missed again, %0d had to", round, refills, again.size(),
                   expected_misses));
    drain();
  endtask

  function automatic void add_page(bit [35:0] vpn, int group);
    active_pages.push_back(vpn);
    active_groups.push_back(group);
  endfunction

  // Take the lowest page of the group on the port's own bank, else of the next group.
  function automatic bit take_page(int group, int port, output bit [35:0] vpn);
    for (int g = 0; g < 3; g++)
      foreach (active_pages[i])
        if (active_groups[i] == (group + g) % 3 && int'(active_pages[i][1:0]) == port) begin
          vpn = active_pages[i];
          active_pages.delete(i);
          active_groups.delete(i);
          return 1;
        end
    return 0;
  endfunction

  function automatic bit all_answered(int ids[$]);
    foreach (ids[i])
      if (!model.log[ids[i]].answered)
        return 0;
    return 1;
  endfunction

  function automatic bit is_plain(int plain[$], int index);
    foreach (plain[i])
      if (plain[i] == index)
        return 1;
    return 0;
  endfunction

  // probe_end: misses allocated as a long range's probe ends, on the banks its last cycle leaves free

  localparam int PROBE_END_PAGES = 601;
  localparam int PROBE_END_LEADS = 12;

  task automatic test_probe_end();
    start_run();
    load_pasid(ENTRY_A, PASID_A);
    load_pasid(ENTRY_B, PASID_B);
    fill_latency = 8;

    // The model judges a miss only when its context has stood still for 300 cycles.
    wait_core(300);
    for (int round = 0; round < PROBE_END_LEADS; round++)
      miss_at_probe_end(round % 2 == 0 ? PASID_A : PASID_B, round);
    drain();
    wait_core(20);
    counters_check();
  endtask

  // A range of 601 pages from a bank 0 page takes C = 151 bank cycles, and its last one probes
  // bank 0 alone, long after the 128-cycle scan has ended. One lookup a round, on a page of the
  // range in another bank, is sent C - 8 to C + 3 cycles after the acceptance. The early ones wait
  // for their bank and are granted in the last cycle of the probe, the later ones after it. The
  // fill is held until the range completes, or until well past its bound. A miss that the range
  // did not wait for was not counted, so it is not stale, and its fill, taken with nothing
  // outstanding, must be cached.
  task automatic miss_at_probe_end(bit [19:0] pasid, int round);
    bit [35:0] first;
    bit [35:0] page;
    bit [63:0] key;
    int bank;
    int port;
    int lead;
    int cost;
    int id;
    int again;
    int handle;
    longint deadline;
    bit early;
    string order;
    first = {26'h1D0_0000 + 26'(round), 10'd0};
    bank = 1 + round % 3;
    port = round % PORTS;
    page = first + 36'(PROBE_END_PAGES - 5 + bank);
    key = model.key_of(pasid, page);
    cost = probe_cycles(first, PROBE_END_PAGES);
    lead = cost - 8 + round;

    handle = invalidate(1'b1, pasid, first, 10'(PROBE_END_PAGES - 1));
    wait_accepted(handle);
    hold_key[key] = 1'b1;
    wait_core(lead);
    id = submit(port, pasid, {page, any_offset()}, 1'b0, EXPECT_MISS, -1, 4);
    wait_fill_held(key);

    // hold the fill while the range may still complete
    deadline = inv_accept_cycle[handle] + longint'(completion_bound(1'b1, 1'b1, first, PROBE_END_PAGES, 1'b0))
               + longint'(2 * PROGRESS_SLACK);
    while (!completed(handle) && cycle < deadline)
      wait_core(1);
    early = completed(handle);
    release_fills(key);
    wait_answer(id);
    wait_complete(handle, 400);
    if (early)
      order = "before";
    else
      order = "after";
    note($sformatf("round %0d: lookup sent %0d cycles after the acceptance, range completed %0d cycles after it, %s the fill",
                   round, model.log[id].accept_cycle - inv_accept_cycle[handle],
                   inv_done_cycle[handle] - inv_accept_cycle[handle], order));

    // look the page up again once the fill has settled
    wait_core(HIT_AFTER_FILL + 4);
    again = submit((port + 1) % PORTS, pasid, {page, any_offset()}, 1'b0, early ? EXPECT_HIT : EXPECT_ANY);
    wait_answer(again);
    wait_core(8);
  endtask

  // enable_at_completion: an enable that takes effect at the completion edge of a sweep

  localparam int ENTRY_EDGE = 0;
  localparam bit [19:0] PASID_EDGE = 20'h0_E0E0;
  localparam bit [19:0] PASID_EDGE_NEXT = 20'h0_E0E1;

  // Cycle count at another time, from the last rising edge of clk_core
  function automatic longint cycle_at(realtime at);
    return cycle + longint'($floor((at - core_rise_ns) / core_period));
  endfunction

  function automatic realtime hclk_rise_after(realtime at);
    realtime first;
    first = hclk_start + hclk_period / 2.0;
    return first + hclk_period * ($floor((at - first) / hclk_period) + 1.0);
  endfunction

  // A write takes effect at one clk_core edge of its data phase, so the completion is placed on
  // every edge of the enable's data phase in turn, one sweep each. The enable's data is taken at
  // an hclk rise in the middle of a clk_core cycle, which fixes the first core edge that can see
  // it, and the sweep's acceptance is placed against that edge. The first trial also measures
  // the data phase.
  task automatic test_enable_at_completion();
    bit [47:0] page;
    bit covered[int];
    int first_offset;
    int last_offset;
    int estimate;
    int reached;
    int handle;
    int id;
    bit planned;
    bit changed;
    start_run();
    page = make_va(26'h0EC_0000, 1, 77, 12'h000);
    fill_latency = 4;
    hold_min = 2;
    hold_max = 10;
    stream_va = '{page};
    stream_pasid = PASID_EDGE;
    stream_kind = EXPECT_ANY;

    note("entry enabled, then disabled for the sweeps");
    load_pasid(ENTRY_EDGE, PASID_EDGE);
    dir_set(ENTRY_EDGE, dir_word(PASID_EDGE, 1'b1, 1'b0));

    // place the completion on each edge of the data phase
    first_offset = 0;
    last_offset = 0;
    estimate = SWEEP_LIMIT - 1;
    changed = 1'b0;
    for (int pass = 0; pass < 3 && !changed; pass++)
      for (int target = first_offset; target <= last_offset && !changed; target++)
        if (!covered.exists(target)) begin
          enable_across_completion(target, estimate, reached, planned, first_offset, last_offset, changed);
          if (planned)
            covered[reached] = 1'b1;
        end
    note($sformatf("data phase from %0d to %0d edges after the enable's data reached the core", first_offset,
                   last_offset));
    for (int target = first_offset; target <= last_offset && !changed; target++)
      if (!covered.exists(target))
        fail($sformatf("bench: no sweep completed %0d edges after the enable's data reached the core", target));
    if (changed) begin
      drain();
      return;
    end

    // repoint the entry as the directory rules give it
    note("sweep while disabled, then repoint to the next PASID");
    handle = invalidate(1'b0, PASID_EDGE);
    wait_complete(handle, 1000);
    wait_core(20);
    dir_check(ENTRY_EDGE);
    dir_set(ENTRY_EDGE, dir_word(PASID_EDGE_NEXT, 1'b1, 1'b0));
    dir_set(ENTRY_EDGE, dir_word(PASID_EDGE_NEXT, 1'b1, 1'b1));
    id = submit(2, PASID_EDGE_NEXT, page, 1'b0, EXPECT_MISS);
    wait_answer(id);
    drain();
  endtask

  // One trial: a PASID-wide sweep of the disabled entry, with the enable placed so that the
  // completion is launched `target` core edges after the first edge that can see the enable's
  // data. The engines request the page in every cycle from shortly before the completion, so
  // that a context wrongly marked clean still holds the page when it is given to the next PASID.
  task automatic enable_across_completion(int target, inout int estimate, output int reached, output bit planned,
                                          inout int first_offset, inout int last_offset, inout bit changed);
    realtime rise;
    realtime taken;
    real phase;
    longint seen_at;
    longint accept;
    int data_first;
    int data_last;
    bit popped;
    bit [31:0] data;
    bit [31:0] expected;
    bit [31:0] mask;
    bit error;
    int handle;
    int id;

    // choose the hclk rise that starts the enable, with its data taken mid-cycle
    wait_core(1);
    rise = hclk_rise_after($realtime + core_period * real'(estimate - target + 4));
    forever begin
      taken = rise + 2.0 * hclk_period;
      phase = (taken - core_rise_ns) / core_period;
      phase = phase - $floor(phase);
      if (phase > 0.25 && phase < 0.75)
        break;
      rise += hclk_period;
    end
    seen_at = cycle_at(taken) + 1;
    data_first = int'(cycle_at(rise + hclk_period) + 1 - seen_at);
    accept = seen_at + target - estimate;

    // accept the sweep, stream the page from shortly before the completion, and write the enable
    wait_core(int'(accept - 2 - cycle));
    handle = invalidate(1'b0, PASID_EDGE);
    popped = 1'b0;
    data_last = 0;
    fork
      begin
        wait_core(estimate - 40);
        for (int p = 0; p < PORTS; p++)
          traffic[p] = TRAFFIC_STREAM;
      end
      begin
        while ($realtime < rise - hclk_period / 2.0 - 0.01)
          @(negedge hclk);
        fork
          dir_set(ENTRY_EDGE, dir_word(PASID_EDGE, 1'b1, 1'b1));
          begin
            @(negedge hclk);
            popped = ahb_queue.size() == 0;
          end
        join
        data_last = int'(cycle_at($realtime - hclk_period / 2.0) - seen_at);
        dir_set(ENTRY_EDGE, dir_word(PASID_EDGE, 1'b1, 1'b0));
      end
    join
    wait_complete(handle, 1000);
    stop_traffic();
    drain();

    // score the trial from the edges that were reached
    reached = int'(inv_done_cycle[handle] - 1 - seen_at);
    planned = popped && inv_accept_cycle[handle] == accept;
    estimate = int'(inv_done_cycle[handle] - 1 - inv_accept_cycle[handle]);
    if (data_first < first_offset)
      first_offset = data_first;
    if (data_last > last_offset)
      last_offset = data_last;
    if (planned)
      note($sformatf("sweep completed %0d edges after the enable's data reached the core", reached));
    else
      note($sformatf("sweep completed %0d edges after the enable's data reached the core, off plan and not counted",
                     reached));

    // check that CLEAN reads 0 and that the entry keeps its PASID
    ahb_read(REG_DIR + 32'(4 * ENTRY_EDGE), data, error);
    expected = model.dir_expected(ENTRY_EDGE, mask);
    if (error)
      fail($sformatf("DIR[%0d] read answered ERROR", ENTRY_EDGE));
    else if (data[DIR_CLEAN])
      fail($sformatf("DIR[%0d] reads CLEAN 1 after ENABLE was set around the sweep's completion (%0d edges after the enable's data reached the core), but setting ENABLE clears CLEAN and a completion at the enable's edge leaves it 0",
                     ENTRY_EDGE, reached));
    else if (((data ^ expected) & mask) != 0)
      fail($sformatf("DIR[%0d] reads %08h, expected %08h (mask %08h)", ENTRY_EDGE, data, expected, mask));
    dir_write(ENTRY_EDGE, dir_word(PASID_EDGE_NEXT, 1'b1, 1'b0), error);
    if (error)
      return;

    // show what the next PASID is given for the page
    fail($sformatf("DIR[%0d] took PASID %05h while its CLEAN had to be 0, which the directory rules refuse",
                   ENTRY_EDGE, PASID_EDGE_NEXT));
    changed = 1'b1;
    dir_set(ENTRY_EDGE, dir_word(PASID_EDGE_NEXT, 1'b1, 1'b1));
    id = submit(0, PASID_EDGE_NEXT, stream_va[0], 1'b0, EXPECT_MISS);
    wait_answer(id);
    if (model.log[id].hit)
      fail($sformatf("PASID %05h hit page %09h with PA %013h in a context that PASID %05h held", PASID_EDGE_NEXT,
                     stream_va[0][47:12], model.log[id].pa, PASID_EDGE));
  endtask

  // repoint_under_range: a range of a PASID whose context is given to another PASID meanwhile

  // A range of P waits behind three sweeps of Q. Its context is swept, found clean and given to R
  // before the range runs, and R's engines hold translations inside the range. The range covers
  // nothing of R, so it must complete within its progress bound while they are held.
  task automatic test_repoint_under_range();
    localparam int ENTRY_P = 4;
    localparam int ENTRY_Q = 5;
    localparam bit [19:0] PASID_P = 20'h0_4404;
    localparam bit [19:0] PASID_Q = 20'h0_5505;
    localparam bit [19:0] PASID_R = 20'h0_6606;
    localparam bit [35:0] RANGE_FIRST = 36'h0_00AB_C000;
    int sweeps[$];
    int range;
    int wide;
    int ids[$];
    bit [31:0] data;
    bit error;
    longint bound_end;
    longint deadline;
    start_run();
    fill_latency = 4;

    note("P and Q loaded, P disabled, then P's sweep, three sweeps of Q and a range of P");
    load_pasid(ENTRY_P, PASID_P);
    load_pasid(ENTRY_Q, PASID_Q);
    dir_set(ENTRY_P, dir_word(PASID_P, 1'b1, 1'b0));
    wide = invalidate(1'b0, PASID_P, '0, '0, 1);
    for (int i = 0; i < 3; i++)
      sweeps.push_back(invalidate(1'b0, PASID_Q, '0, '0, 10 + i));
    range = invalidate(1'b1, PASID_P, RANGE_FIRST, 10'd255, 2);

    note("repoint P's context to R once P's sweep has left it clean");
    wait_complete(wide, 1000);
    data = '0;
    for (int i = 0; i < 20 && !data[DIR_CLEAN]; i++) begin
      ahb_read(REG_DIR + 32'(4 * ENTRY_P), data, error);
      if (error)
        fail($sformatf("DIR[%0d] read answered ERROR", ENTRY_P));
    end
    if (!data[DIR_CLEAN])
      abort_run($sformatf("DIR[%0d] never read CLEAN after the sweep of its disabled PASID", ENTRY_P));
    dir_check(ENTRY_P);
    dir_set(ENTRY_P, dir_word(PASID_R, 1'b1, 1'b0));
    dir_set(ENTRY_P, dir_word(PASID_R, 1'b1, 1'b1));

    note("R's engines take eight pages inside the range and hold them");
    for (int i = 0; i < 8; i++)
      ids.push_back(submit(i % PORTS, PASID_R, {RANGE_FIRST + 36'(32 * i + i % 4), 12'h000}, 1'b0, EXPECT_MISS,
                           120 + i, HOLD_MANUAL));

    // find the progress bound, extended by the four sweeps ahead of the range
    wait_complete(sweeps[2], 3000);
    bound_end = inv_accept_cycle[range] + longint'(completion_bound(1'b1, 1'b1, RANGE_FIRST, 256, 1'b0))
                + 4 * longint'(completion_bound(1'b1, 1'b0, '0, 0, 1'b0));
    deadline = bound_end > inv_done_cycle[sweeps[2]] - 1 ? bound_end : inv_done_cycle[sweeps[2]] - 1;
    deadline += PROGRESS_SLACK;
    while (cycle <= deadline + 1 && !completed(range))
      wait_core(1);
    note($sformatf("PASID %05h holds %0d translations at cycle %0d", PASID_R, held_count(), cycle));
    if (held_count() == 0)
      fail("bench: no translation of the new PASID was held at the range's progress bound");
    if (!completed(range))
      fail($sformatf("range of PASID %05h (id 02) still outstanding at cycle %0d, past its progress bound at cycle %0d, while only PASID %05h holds translations in its former context",
                     PASID_P, cycle, deadline, PASID_R));
    else if (inv_done_cycle[range] - 1 > deadline)
      fail($sformatf("range of PASID %05h (id 02) completed at cycle %0d, past its progress bound at cycle %0d",
                     PASID_P, inv_done_cycle[range] - 1, deadline));
    else
      note($sformatf("range completed at cycle %0d, bound %0d", inv_done_cycle[range] - 1, deadline));

    // hold R's translations a while longer, then let everything go
    wait_core(500);
    foreach (ids[i])
      retire_request(ids[i]);
    wait_complete(range, 1000);
    drain();
  endtask

  // Settings that tests change, as every test starts with them
  task automatic default_settings();
    hold_min = 2;
    hold_max = 40;
    reserve_slots = 1'b1;
    fill_latency = 20;
    fill_jitter = 0;
    fill_any_order = 1'b0;
    fill_hold_all = 1'b0;
    miss_ready_percent = 100;
    forbid_miss = 1'b0;
    stream_kind = EXPECT_HIT;
    random_rate = 60;
    random_write_percent = 30;
  endtask

  task automatic run_one(string name);
    case (name)
      "smoke": test_smoke();
      "distinct": test_distinct();
      "workload": test_workload();
      "sweep": test_sweep();
      "virus": test_virus();
      "invalidate": test_invalidate();
      "directory": test_directory();
      "resets": test_resets();
      "errors": test_errors();
      "random": test_random();
      "fills": test_fills();
      "charges": test_charges();
      "active_misses": test_active_misses();
      "probe_end": test_probe_end();
      "enable_at_completion": test_enable_at_completion();
      "repoint_under_range": test_repoint_under_range();
      default: abort_run($sformatf("unknown test %s", name));
    endcase
  endtask

  // A run may name several tests, such as +test=fills,charges. Each one starts from both resets,
  // the default settings and its own random stream, as it would in a run of its own.
  task automatic run_test();
    string names[$];
    int from;
    from = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        names.push_back(test_name.substr(from, i - 1));
        from = i + 1;
      end
    foreach (names[i]) begin
      if (i > 0) begin
        if (model.check_drained() != 0)
          abort_run($sformatf("bench not at rest before %s", names[i]));
        note($sformatf("done at cycle %0d, next %s", cycle, names[i]));
      end
      test_name = names[i];
      model.test_name = names[i];
      rng = new(64'(seed) ^ 64'(names[i].len()));
      default_settings();
      run_one(names[i]);
    end
  endtask
