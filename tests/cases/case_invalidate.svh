  // invalidate kinds and victims

  task automatic lookup_all(target items [$], string what);
    foreach (items[i])
      void'(send_target(i % PORTS, items[i]));
    wait_quiet(20000, what);
  endtask

  task automatic run_invalidate();
    target hot [$];
    target victims [$];
    target removed [$];
    target splinters [$];
    bit [47:0] va;
    bit [39:12] block_ipa;
    bit [39:0] slot;
    bit [63:0] d;
    lookup item;
    longint mark;
    int walked;
    bit [95:0] data;
    translation_t t;

    watchdog = 40000;
    start_world();
    memory_timing(2, 8, 90);

    // reserved opcodes and a global control write with reserved bits set
    for (int j = 0; j < 16; j++) begin
      va = va_in({9'd0, 9'd40, 8'(j)}, (j * 37 + 5) % 256, j % 4);
      hot.push_back(make_target(j % 2 ? space_a5 : space_b1, map_page(j % 2 ? space_a5 : space_b1, va)));
    end
    lookup_all(hot, "resident pages");
    tick(30);
    for (int op = 8; op <= 16; op++) begin
      data = op % 2 ? packet_by_vmid(8'h01) : packet_by_vmid(8'h02);
      data[3:0] = op == 16 ? 4'd0 : 4'(op);
      send_packet(data);
    end
    send_packet(packet_global(1'b1));
    sync_and_wait(2000, "reserved opcodes");
    mark = cycle + 1;
    lookup_all(hot, "pages after reserved opcodes");
    if (reads_since(mark) != 0)
      error($sformatf("%0d descriptor reads after reserved opcodes, which must remove nothing", reads_since(mark)));
    check_walk_cache_used(space_a5, 83, "walk cache after reserved opcodes");

    // each kind of invalidate in each bank, then the lookup walks again
    for (int bank = 0; bank < 4; bank++) begin
      removed.push_back(make_target(space_a5, map_page(space_a5, va_in({9'd0, 9'd50, 8'(bank * 8 + 1)}, 16 + bank, bank), 0)));
      removed.push_back(make_target(space_a7, map_page(space_a7, va_in({9'd0, 9'd50, 8'(bank * 8 + 2)}, 20 + bank, bank), 0)));
      removed.push_back(make_target(space_b1, map_page(space_b1, va_in({9'd0, 9'd50, 8'(bank * 8 + 3)}, 24 + bank, bank), 0)));
      removed.push_back(make_target(space_a9, map_page(space_a9, va_in({9'd0, 9'd50, 8'(bank * 8 + 4)}, 28 + bank, bank), 0)));
      removed.push_back(make_target(space_c3, map_page(space_c3, va_in({9'd0, 9'd50, 8'(bank * 8 + 5)}, 32 + bank, bank), 0)));
    end
    lookup_all(removed, "pages to invalidate");
    tick(30);
    lookup_all(removed, "pages to invalidate, again");
    foreach (removed[i]) begin
      t = model.translate_now(removed[i].space.request(removed[i].va));
      case (i % 5)
        0: send_packet(packet_by_va(8'h01, 16'h0005, removed[i].va, 0));
        3: send_packet(packet_by_ipa(8'h01, t.ipa, 0));
        4: send_packet(packet_by_ipa(8'h13, t.ipa, 0));
        default: ;
      endcase
    end
    send_packet(packet_by_asid(8'h01, 16'h0007));
    send_packet(packet_by_vmid(8'h02));
    sync_and_wait(8000, "one invalidate of each kind");
    mark = cycle + 1;
    lookup_all(removed, "pages after invalidation");
    foreach (removed[i])
      if (!read_seen(leaf_of(removed[i].space, removed[i].va), mark))
        error($sformatf("lookup of %h (VMID %02h ASID %04h) after its invalidate and sync did not walk", removed[i].va,
                        removed[i].space.vmid, removed[i].space.asid));

    // the same with a new leaf, which only a walk can return
    void'(model.begin_change());
    model.write(tables.s1_slot(space_a5, removed[0].va, 3), tables.s1_random_leaf(3, tables.data_ipa(1, 3), 1'b1));
    send_packet(packet_by_va(8'h01, 16'h0005, removed[0].va, 0));
    sync_and_wait(2000, "by-VA of a changed leaf");
    item = send_target(0, removed[0]);
    wait_done(item, 2000, "lookup of the changed leaf");

    // in every bank, four ways filled one at a time all hit, then a fifth page of the set replaces one valid way
    for (int bank = 0; bank < 4; bank++) begin
      victims.delete();
      for (int i = 0; i < 5; i++)
        victims.push_back(make_target(space_a5, map_page(space_a5, va_in({9'd0, 9'd52, 8'(bank * 8 + i)}, 8'h5a + bank, bank))));
      for (int i = 0; i < 4; i++) begin
        item = send_target(0, victims[i]);
        wait_done(item, 2000, "filling the set");
        tick(30);
      end
      mark = cycle + 1;
      for (int i = 0; i < 4; i++)
        void'(send_target(1, victims[i]));
      wait_quiet(3000, "four ways");
      if (reads_since(mark) != 0)
        error($sformatf("bank %0d: %0d reads when four pages filled into the four ways of one set were looked up again",
                        bank, reads_since(mark)));
      item = send_target(0, victims[4]);
      wait_done(item, 2000, "refill of a valid way");
      tick(30);
      mark = cycle + 1;
      for (int i = 0; i < 5; i++)
        void'(send_target(0, victims[i]));
      wait_quiet(3000, "set after the refill");
      walked = 0;
      for (int i = 0; i < 4; i++)
        walked += read_seen(leaf_of(space_a5, victims[i].va), mark);
      if (read_seen(leaf_of(space_a5, victims[4].va), mark))
        error($sformatf("bank %0d: the page that refilled a valid way missed right after", bank));
      if (walked != 1)
        error($sformatf("bank %0d: %0d of the four older pages of the set missed after the refill of a valid way, expected 1",
                        bank, walked));
    end

    // 512 splinters of a 2 MB stage-2 block, removed by one by-IPA of 2 MB
    block_ipa = tables.data_ipa_kind(1, 2, 1);
    for (int i = 0; i < 512; i++) begin
      va = va_at(0, 54, 0, i);
      model.write(tables.s1_slot(space_a5, va, 3), tables.s1_random_leaf(3, block_ipa + 28'(i), 1'b1));
      splinters.push_back(make_target(space_a5, va));
    end
    memory_timing(1, 6, 95);
    lookup_all(splinters, "splinters of the stage-2 block");
    tick(30);
    void'(model.begin_change());
    void'(tables.s2_leaf_level(1, block_ipa, slot));
    d = model.peek(slot);
    d[39:12] = tables.random_data_pa(2);
    model.write(slot, d);
    send_packet(packet_by_ipa(8'h01, block_ipa + 28'd77, 1));
    sync_and_wait(2000, "by-IPA of 2 MB");
    lookup_all(splinters, "splinters after the by-IPA");

    poison_walkers(space_a9, space_a9, 0, 67, 0, "by-VA against a walk on every walker");
    poison_walkers(space_a5, space_a5, 0, 65, 1, "by-ASID against a walk on every walker");
    poison_walkers(space_b1, space_b1, 0, 66, 3, "by-IPA against a walk on every walker");
    check_walk_cache_used(space_b2, 84, "walk cache after invalidates");
  endtask
