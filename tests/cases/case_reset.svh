  // resets

  function automatic void reset_maintenance();
    maintenance_busy = 0;
    maintenance_reuse_pending = 0;
    walk_cache_wanted = 1;
    context_flipped = -1;
  endfunction

  task automatic traffic(int cycles, int maintenance_percent);
    for (int i = 0; i < cycles; i++) begin
      for (int p = 0; p < PORTS; p++)
        top_up(p, 2);
      maintenance_step(maintenance_percent);
      tick();
    end
  endtask

  function automatic int total_outstanding();
    int count = 0;
    for (int p = 0; p < PORTS; p++)
      count += outstanding[p].num();
    return count;
  endfunction

  // after a reset: all 16 contexts are disabled, so a lookup with the VMID that each context served before the reset
  // faults on its context (code 8) and reads nothing
  task automatic check_contexts_reset();
    lookup items [16];
    request_t request;
    longint mark = cycle + 1;
    for (int k = 0; k < 16; k++) begin
      request = page_targets[0].space.request(page_targets[0].va);
      request.vmid = tables.contexts[k].vmid;
      items[k] = send(k % PORTS, request);
    end
    foreach (items[k]) begin
      wait_done(items[k], 2000, "lookup before the contexts are written");
      if (items[k].done() && fault_code(items[k].response) != FAULT_CONTEXT)
        error($sformatf("context %0d: lookup of VMID %h after reset returned fault %0d, the context should be disabled",
                        k, items[k].request.vmid, fault_code(items[k].response)));
    end
    if (reads_since(mark) != 0)
      error($sformatf("%0d reads by lookups whose contexts are disabled after reset", reads_since(mark)));
  endtask

  // after a reset: nothing is cached, so a single walk reads every level
  task automatic check_cold_after_reset(address_space space);
    longint mark;
    lookup item;
    bit [47:0] va = map_page(space, va_at(0, 63, random.range(0, 511), random.range(0, 511)));
    tick(2);
    mark = cycle + 1;
    item = send_va(0, space, va);
    wait_done(item, 2000, "first walk after reset");
    tick(4);
    check_cold_walk(item, mark, "first walk after reset");
  endtask

  // pages resident before a reset, in low, middle and high sets of every bank; all must walk after it
  function automatic void sweep_pages(ref target pages [$]);
    int sets [10] = '{0, 1, 31, 32, 63, 64, 127, 128, 200, 255};
    pages.delete();
    for (int bank = 0; bank < 4; bank++)
      foreach (sets[i])
        pages.push_back(make_target(space_a5, map_page(space_a5, va_in({9'd0, 9'd58, 8'(bank * 10 + i)}, sets[i], bank))));
  endfunction

  task automatic check_swept(target pages [$], string what);
    longint mark = cycle + 1;
    foreach (pages[i])
      void'(send_target(i % PORTS, pages[i]));
    wait_quiet(6000, what);
    foreach (pages[i])
      if (!read_seen(leaf_of(pages[i].space, pages[i].va), mark))
        error($sformatf("%s: %h hit an entry from before the reset", what, pages[i].va));
  endtask

  task automatic run_reset();
    lookup first [PORTS];
    target hot [$];
    target swept [$];
    bit [47:0] pages [$];
    longint ready_at;
    bit found;

    watchdog = 40000;
    start_world();
    build_pool(30, 5);
    memory_timing(1, 10, 85);
    stray_percent = 4;
    all_ports(80, 85);
    sweep_pages(swept);
    foreach (swept[i])
      void'(send_target(i % PORTS, swept[i]));
    traffic(600, 2);

    // reset alone while the ACE port is idle, with hits in flight on every port
    for (int i = 0; i < 8; i++)
      hot.push_back(page_targets[i]);
    foreach (hot[i])
      void'(send_target(i, hot[i]));
    wait_quiet(4000, "pages for the reset");
    found = 0;
    for (int i = 0; i < 3000 && !found; i++) begin
      for (int p = 0; p < PORTS; p++)
        while (send_queue[p].size() < 2)
          void'(send_target(p, hot[random.range(0, 7)]));
      tick();
      found = reads.size() == 0 && !ace_arvalid && total_outstanding() > 4 && !beat_stalled;
    end
    if (!found)
      error("no cycle with an idle ACE port and requests outstanding");
    reset_block(6, 0);
    reset_maintenance();

    // a lookup on every port and a context write wait for the first ready cycle
    for (int p = 0; p < 7; p++)
      first[p] = send_va(p, p % 2 ? space_a7 : space_a5, va_in({9'd0, 9'd59, 8'(p)}, 40 + p, p % 4));
    first[7] = send_va(7, space_b1, va_in({9'd0, 9'd59, 8'd7}, 47, 3));
    for (int p = 0; p < PORTS; p++)
      void'(map_page(first[p].request.vmid == 8'h01 ? (p % 2 ? space_a7 : space_a5) : space_b1,
                     {first[p].request.page, 12'h0}));
    send_packet(packet_context(tables.contexts[1]), 1);
    wait_ready_after_reset();
    tick();
    ready_at = reset_high_edge + READY_CYCLE;
    for (int p = 0; p < PORTS; p++)
      if (first[p].taken != ready_at)
        error($sformatf("port %0d: request taken at %0d, not in the first ready cycle %0d", p, first[p].taken, ready_at));
    if (packet_taken_at[packet_taken_at.size() - 1] != ready_at)
      error($sformatf("context write taken at %0d, not in the first ready cycle %0d",
                      packet_taken_at[packet_taken_at.size() - 1], ready_at));
    wait_quiet(3000, "first lookups after reset");
    if (fault_code(first[7].response) != FAULT_CONTEXT)
      error("lookup of VMID 2 right after reset did not fault on its context");
    for (int p = 0; p < 7; p++)
      if (!read_seen(leaf_of(p % 2 ? space_a7 : space_a5, {first[p].request.page, 12'h0}), ready_at))
        error($sformatf("port %0d: first lookup after reset did not walk", p));
    program_contexts();
    check_swept(swept, "TLB after reset");
    check_cold_after_reset(space_b2);

    // a stray beat on the ID of a read that waits for arready
    arready_hold = 1;
    first[0] = send_va(0, space_b2, map_page(space_b2, va_at(0, 63, random.range(0, 511), random.range(0, 511))));
    for (int waited = 0; !ace_arvalid; waited++) begin
      tick();
      if (waited > 500) begin
        error("no AR with arready held low");
        break;
      end
    end
    stray_request = ace_arid;
    tick(3);
    arready_hold = 0;
    wait_done(first[0], 2000, "walk after a stray beat on its ID");

    // reset with the memory port while reads are outstanding
    traffic(600, 2);
    found = 0;
    for (int i = 0; i < 3000 && !found; i++) begin
      for (int p = 0; p < PORTS; p++)
        top_up(p, 2);
      tick();
      found = reads.size() >= 4;
    end
    if (!found)
      error("never four reads outstanding");
    reset_block(6, 1);
    reset_maintenance();
    wait_ready_after_reset();
    tick();
    check_contexts_reset();
    program_contexts();
    check_swept(swept, "TLB after reset with the memory port");
    check_cold_after_reset(space_b1);
    traffic(400, 2);
    wait_quiet(8000, "traffic after the reset with the memory port");
    check_walkers_free(spaces_extra[2], 90, "walkers after two resets", pages);
    reset_handshake_cases();
  endtask

  // reset for exactly the specification's minimum of four cycles, from a random state
  task automatic run_reset_min();
    bit [47:0] pages [$];
    target swept [$];
    watchdog = 40000;
    start_world();
    build_pool(30, 5);
    sweep_pages(swept);
    foreach (swept[i])
      void'(send_target(i % PORTS, swept[i]));
    for (int round = 0; round < 2; round++) begin
      memory_timing(1, random.range(4, 30), random.range(50, 100));
      stray_percent = 3;
      all_ports(random.range(50, 100), random.range(40, 100));
      traffic(random.range(300, 900), 4);
      reset_block(4, 1);
      if (round == 1) begin
        // again in the middle of the initialization sweep, which starts over
        tick(random.range(10, 250));
        reset_block(4, 1);
      end
      reset_maintenance();
      wait_ready_after_reset();
      tick();
      check_contexts_reset();
      program_contexts();
      check_swept(swept, "TLB after a minimum reset");
      check_cold_after_reset(round == 0 ? space_a7 : space_b2);
    end
    traffic(300, 2);
    wait_quiet(8000, "traffic after the minimum resets");
    check_walkers_free(spaces_extra[4], 90, "walkers after minimum resets", pages);
  endtask
