  // walk-cache staleness

  function automatic word_address_t entry_in(bit [39:12] page, bit [47:0] va);
    bit [39:0] address = {page, va[20:12], 3'b0};
    return address[39:3];
  endfunction

  // moves a stage-1 table to a new PA with the same content, at stage 2
  function automatic bit [39:12] move_table(address_space space, bit [39:12] ipa);
    bit [39:0] slot;
    bit [63:0] d;
    bit [39:12] old_page = tables.table_pa(space.index, ipa);
    bit [39:12] new_page = tables.new_pa_page();
    if (tables.s2_leaf_level(space.index, ipa, slot) != 3)
      $fatal(1, "table %h is not in a stage-2 page", ipa);
    tables.copy_page(old_page, new_page);
    d = model.peek(slot);
    d[39:12] = new_page;
    model.write(slot, d);
    tables.backing[space.index][ipa] = new_page;
    return new_page;
  endfunction

  task automatic check_table_reads(bit [39:12] old_page, bit [39:12] new_page, address_space space, bit [47:0] va,
                                   longint since, string what);
    if (reads_in_page(old_page, since) != 0)
      error($sformatf("%s: %0d reads of the old table page %h after the sync", what, reads_in_page(old_page, since),
                      {old_page, 12'h0}));
    if (!read_seen(entry_in(new_page, va), since))
      error($sformatf("%s: the walk of %h did not read the new table at %h", what, va, {new_page, 12'h0}));
  endtask

  function automatic void send_invalidate(address_space space, int kind, bit [47:0] va, bit [39:12] ipa);
    case (kind)
      0: send_packet(packet_by_va(space.vmid, space.asid, va, 0));
      1: send_packet(packet_by_asid(space.vmid, space.asid));
      2: send_packet(packet_by_vmid(space.vmid));
      default: send_packet(packet_by_ipa(space.vmid, ipa, 0));
    endcase
  endfunction

  // the level-3 table of a walked region moves at stage 2 and its old page is reused
  task automatic stale_table_move(address_space space, int l1, int kind, string what);
    bit [47:0] first = map_page(space, va_at(0, l1, 3, 1));
    bit [47:0] second = map_page(space, va_at(0, l1, 3, 6));
    bit [39:12] ipa;
    bit [39:12] old_page;
    bit [39:12] new_page;
    lookup item;
    longint mark;
    void'(send_va(0, space, first));
    wait_quiet(2000, what);
    tick(30);
    ipa = table_ipa_of(space, first, 3);
    old_page = tables.table_pa(space.index, ipa);
    void'(model.begin_change());
    new_page = move_table(space, ipa);
    send_invalidate(space, kind, first, ipa);
    sync_and_wait(2000, what);
    void'(model.begin_change());
    tables.scramble_page(old_page);
    mark = cycle + 1;
    item = send_va(1, space, second);
    wait_done(item, 2000, what);
    check_table_reads(old_page, new_page, space, second, mark, what);
  endtask

  // a walked region's level-2 descriptor points at a changed copy of its level-3 table
  task automatic stale_level2(address_space space, int l1, int kind, string what);
    bit [47:0] first = map_page(space, va_at(0, l1, 7, 2));
    bit [47:0] second = map_page(space, va_at(0, l1, 7, 9));
    bit [39:12] old_page;
    bit [39:12] new_page;
    bit [39:12] copy;
    bit [39:0] slot;
    bit [63:0] d;
    lookup item;
    longint mark;
    void'(send_va(0, space, first));
    wait_quiet(2000, what);
    tick(30);
    old_page = tables.table_pa(space.index, table_ipa_of(space, first, 3));
    copy = tables.new_table(space.index);
    new_page = tables.table_pa(space.index, copy);
    void'(model.begin_change());
    tables.copy_page(old_page, new_page);
    model.write({new_page, second[20:12], 3'b0}, tables.s1_random_leaf(3, tables.data_ipa(space.index, 3), 1'b1));
    slot = tables.s1_slot(space, first, 2);
    d = model.peek(slot);
    d[39:12] = copy;
    model.write(slot, d);
    send_invalidate(space, kind, second, copy);
    sync_and_wait(2000, what);
    void'(model.begin_change());
    tables.scramble_page(old_page);
    mark = cycle + 1;
    item = send_va(2, space, second);
    wait_done(item, 2000, what);
    check_table_reads(old_page, new_page, space, second, mark, what);
  endtask

  task automatic run_walk_cache();
    bit [47:0] w3;
    bit [47:0] q1;
    bit [47:0] q2;
    bit [39:12] x;
    bit [39:12] old_page;
    bit [39:12] new_page;
    word_address_t hold;
    lookup item;
    longint mark;
    longint syncs_before;

    watchdog = 40000;
    start_world();
    memory_timing(2, 8, 90);
    tables.table_pool = 1;
    w3 = map_page(space_a5, va_at(0, 44, 3, 30), 0);
    q1 = map_page(space_a5, va_at(0, 46, 5, 3), 0);
    q2 = map_page(space_a5, va_at(0, 46, 5, 20));

    // stale stage-1 and stage-2 entries, for each kind of invalidate that must remove them
    stale_table_move(space_a5, 44, 3, "stage-1 entry after a by-IPA of its level-3 table");
    stale_table_move(space_a9, 50, 2, "stage-1 entry after a by-VMID");
    stale_table_move(space_b2, 51, 3, "stage-1 entry of VMID 2 after a by-IPA");
    stale_level2(space_a5, 45, 0, "stage-1 entry after a level-2 change and a by-VA");
    stale_level2(space_b2, 47, 1, "stage-1 entry after a level-2 change and a by-ASID");
    stale_level2(space_b1, 48, 2, "stage-1 entry after a level-2 change and a by-VMID");
    stale_level2(space_c3, 49, 1, "stage-1 entry without stage 2 after a by-ASID");

    // a walk past its table's stage-2 translation when a by-IPA of that table arrives; its final IPA differs, so
    // it is not poisoned, but it must not refill the walk cache with the old translation
    x = table_ipa_of(space_a5, q1, 3);
    old_page = tables.table_pa(1, x);
    hold = final_s2_read(space_a5, q1);
    hold_address[hold] = 1;
    mark = cycle + 1;
    item = send_va(3, space_a5, q1);
    wait_read(hold, mark, 2000, "final stage-2 read of q1");
    void'(model.begin_change());
    new_page = move_table(space_a5, x);
    syncs_before = syncs_done;
    send_packet(packet_by_ipa(8'h01, x, 0));
    send_packet(packet_sync());
    for (int waited = 0; syncs.size() == 0; waited++) begin
      tick();
      if (waited > 2000) begin
        error("sync behind the by-IPA not taken");
        break;
      end
    end
    tick(5);
    release_read(hold);
    for (int waited = 0; syncs_done == syncs_before; waited++) begin
      tick();
      if (waited > 2000) begin
        error("sync after the unpoisoned walk did not complete");
        break;
      end
    end
    void'(model.begin_change());
    tables.scramble_page(old_page);
    mark = cycle + 1;
    item = send_va(4, space_a5, q2);
    wait_done(item, 2000, "walk after the unpoisoned walk");
    check_table_reads(old_page, new_page, space_a5, q2, mark, "walk-cache refill by an unpoisoned walk");

    block_walker_fills(space_a5, 68, "by-IPA against walks through one table on every walker");
    block_walker_fills_by_va(space_b1, 69, "by-VA against walks on every walker after level-2 changes");
    check_unblocked_fills(space_a9, 80, va_at(0, 81, 0, 0), 1, "unrelated by-VA against a walk on every walker");

    // by-VA of other 2 MB regions in the walks' own 1 GB region
    check_unblocked_fills(space_a9, 87, va_at(0, 87, 300, 7), 0, "by-VA of 4 KB in the walks' 1 GB region");
    check_unblocked_fills(space_a9, 88, va_at(0, 88, 301, 0), 1, "by-VA of 2 MB in the walks' 1 GB region");

    // with the walk cache off a walk reads every level, although its tables are cached
    send_packet(packet_global(1'b0));
    wait_packets(100, "walk cache off");
    tick(4);
    mark = cycle + 1;
    item = send_va(5, space_a5, w3);
    wait_done(item, 2000, "walk with the walk cache off");
    tick(4);
    check_cold_walk(item, mark, "walk with the walk cache off");
    send_packet(packet_global(1'b1));
    wait_quiet(2000, "walk cache on");
    check_walk_cache_used(space_a7, 82, "walk cache switched on again");
    run_model_cases();
  endtask
