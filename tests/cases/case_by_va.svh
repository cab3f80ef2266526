  // by-VA sizes and ASIDs

  task automatic run_splinters(target items [$], int level, int size, string what);
    bit [39:0] slot;
    int generation_before;
    foreach (items[i])
      void'(send_target(i % 4, items[i]));
    while (send_queue[0].size() + send_queue[1].size() + send_queue[2].size() + send_queue[3].size() > 0) begin
      for (int p = 4; p < PORTS; p++)
        top_up(p, 2);
      tick();
    end
    while (outstanding[0].num() + outstanding[1].num() + outstanding[2].num() + outstanding[3].num() > 0) begin
      for (int p = 4; p < PORTS; p++)
        top_up(p, 2);
      tick();
    end
    tick(30);
    slot = tables.s1_slot(items[0].space, items[0].va, level);
    void'(model.begin_change());
    model.write(slot, tables.s1_random_leaf(level, tables.data_ipa(items[0].space.index, level), 1'b1));
    send_packet(packet_by_va(items[0].space.vmid, items[0].space.asid, items[random.range(0, items.size() - 1)].va,
                             size));
    send_packet(packet_sync());
    generation_before = syncs_done;
    for (int waited = 0; syncs_done == generation_before; waited++) begin
      for (int p = 0; p < PORTS; p++)
        if (p < 4)
          top_up_from(p, items, 2);
        else
          top_up(p, 2);
      tick();
      if (waited > 4000) begin
        error($sformatf("%s: sync not complete", what));
        break;
      end
    end
    for (int p = 0; p < 4; p++)
      send_queue[p].delete();
    foreach (items[i])
      void'(send_target(i % 4, items[i]));
    while (send_queue[0].size() + send_queue[1].size() + send_queue[2].size() + send_queue[3].size() > 0) begin
      for (int p = 4; p < PORTS; p++)
        top_up(p, 2);
      tick();
    end
  endtask

  function automatic void top_up_from(int port, target items [$], int depth);
    while (send_queue[port].size() < depth)
      void'(send_target(port, items[random.range(0, items.size() - 1)]));
  endfunction

  task automatic run_by_va();
    target page [$];
    target block2 [$];
    target block1 [$];
    bit [47:0] va;
    bit [47:0] global_va;
    word_address_t hold;
    lookup item;
    longint mark;
    longint taken_before;
    longint syncs_before;

    watchdog = 120000;
    start_world();
    build_pool(30, 0);
    memory_timing(1, 10, 85);
    all_ports(90, 90);

    page.push_back(make_target(space_a5, map_page(space_a5, va_at(0, 56, 1, 7))));
    va = map_block(space_a5, va_at(0, 57, 3, 0), 2);
    for (int i = 0; i < 64; i++)
      block2.push_back(make_target(space_a5, va_at(0, 57, 3, random.range(0, 511))));
    va = map_block(space_a7, va_at(0, 58, 0, 0), 1);
    for (int i = 0; i < 64; i++)
      block1.push_back(make_target(space_a7, va_at(0, 58, random.range(0, 511), random.range(0, 511))));

    run_splinters(page, 3, 0, "by-VA of 4 KB");
    run_splinters(block2, 2, 1, "by-VA of 2 MB");
    run_splinters(block1, 1, 3, "by-VA of 1 GB");
    wait_quiet(8000, "by-VA sizes");

    // walk of ASID 7 to a global leaf, held after its leaf read while a by-VA with ASID 5 executes
    all_ports(100, 100);
    global_va = va_at(256, 20, 5, 9);
    model.write(tables.s1_slot(space_a5, global_va, 3), tables.s1_random_leaf(3, tables.data_ipa_kind(1, 3, 0), 1'b0));
    hold = final_s2_read(space_a7, global_va);
    hold_address[hold] = 1;
    mark = cycle + 1;
    item = send_va(0, space_a7, global_va);
    wait_read(hold, mark, 2000, "final stage-2 read of the global page");
    void'(model.begin_change());
    model.write(tables.s1_slot(space_a5, global_va, 3), tables.s1_random_leaf(3, tables.data_ipa_kind(1, 3, 0), 1'b0));
    taken_before = packets_taken;
    syncs_before = syncs_done;
    send_packet(packet_by_va(8'h01, 16'h0005, global_va, 0));
    send_packet(packet_sync());
    for (int waited = 0; packets_taken == taken_before; waited++) begin
      tick();
      if (waited > 1000) begin
        error("by-VA not taken");
        break;
      end
    end
    tick(20);
    release_read(hold);
    for (int waited = 0; syncs_done == syncs_before; waited++) begin
      tick();
      if (waited > 2000) begin
        error("sync after the global walk did not complete");
        break;
      end
    end
    void'(send_va(1, space_a7, global_va));
    void'(send_va(2, space_a5, global_va));
    void'(send_va(3, space_a9, global_va));
    wait_quiet(2000, "global page after the by-VA");

    poison_walkers(space_a7, space_a5, 257, 30, 0, "by-VA with ASID 5 against global walks of ASID 7 on every walker");
    race_fill_and_invalidate(space_a5, 75, "by-VA as a walk completes");
    check_walk_cache_used(space_a5, 85, "walk cache after by-VA invalidates");
  endtask
