  // sync ordering

  task automatic wait_packets_taken(longint count, int limit, string what);
    for (int waited = 0; packets_taken < count; waited++) begin
      tick();
      if (waited > limit) begin
        error($sformatf("%s: packet not taken after %0d cycles", what, limit));
        return;
      end
    end
  endtask

  task automatic wait_syncs(longint count, int limit, string what);
    for (int waited = 0; syncs_done < count; waited++) begin
      tick();
      if (waited > limit) begin
        error($sformatf("%s: sync not complete after %0d cycles: %s", what, limit, quiet_text()));
        return;
      end
    end
  endtask

  task automatic new_leaf(address_space space, bit [47:0] va);
    model.write(tables.s1_slot(space, va, 3), tables.s1_random_leaf(3, tables.data_ipa_kind(space.index, 3, 0), 1'b1));
  endtask

  task automatic run_sync();
    bit [47:0] held [8];
    bit [47:0] late;
    bit [47:0] walked;
    bit [47:0] resident;
    lookup items [8];
    lookup item;
    word_address_t hold;
    longint mark;
    longint packets_before;
    longint syncs_before;
    longint scan_start;
    longint first_taken;
    longint second_taken;
    response_t stale;

    watchdog = 40000;
    start_world();
    memory_timing(2, 8, 90);

    // eight hits queued behind rsp_ready low across a by-ASID and its sync
    for (int i = 0; i < 8; i++) begin
      held[i] = map_page(space_a5, va_in({9'd0, 9'd62, 8'(i)}, 30 + i, i % 4));
      void'(send_va(2, space_a5, held[i]));
    end
    wait_quiet(3000, "resident pages of port 2");
    tick(30);
    ready_hold[2] = 1;
    for (int i = 0; i < 8; i++) begin
      items[i] = send_va(2, space_a5, held[i]);
      items[i].before_sync = 1;
    end
    tick(40);
    for (int i = 0; i < 8; i++)
      if (items[i].taken < 0)
        error("port 2 did not take eight requests with eight credits");
    void'(model.begin_change());
    new_leaf(space_a5, held[3]);
    syncs_before = syncs_done;
    send_packet(packet_by_asid(8'h01, 16'h0005));
    send_packet(packet_sync());
    tick(800);
    if (syncs_done != syncs_before)
      error("sync completed while port 2 held its responses");
    ready_hold[2] = 0;
    wait_syncs(syncs_before + 1, 400, "sync after port 2 released its responses");
    for (int i = 0; i < 8; i++)
      if (!items[i].done() || items[i].answered > sync_done_at)
        error($sformatf("response %0d of port 2 taken at %0d, after the sync completed at %0d", i, items[i].answered,
                        sync_done_at));
    void'(send_va(2, space_a5, held[3]));
    wait_quiet(2000, "changed page after the sync");

    // a hit in set 255 just before the by-VMID scan reaches it, held until after the scan
    late = map_page(space_b1, va_in({9'd0, 9'd60, 8'd3}, 255, 1), 0);
    void'(send_va(3, space_b1, late));
    wait_quiet(2000, "page in set 255");
    tick(30);
    stale = response_of(model.translate_now(space_b1.request(late)), 0);
    void'(model.begin_change());
    new_leaf(space_b1, late);
    packets_before = packets_taken;
    send_packet(packet_by_vmid(8'h02));
    wait_packets_taken(packets_before + 1, 1000, "by-VMID");
    scan_start = packet_taken_at[packet_taken_at.size() - 1] + 1;
    while (cycle < scan_start + 484)
      tick();
    ready_hold[3] = 1;
    item = send_va(3, space_b1, late);
    item.before_sync = 1;
    syncs_before = syncs_done;
    send_packet(packet_sync());
    tick(20);
    if (item.taken < 0 || item.taken >= scan_start + 500)
      error($sformatf("lookup of set 255 taken at %0d, not before the scan reached it at %0d", item.taken,
                      scan_start + 510));
    tick(200);
    if (syncs_done != syncs_before)
      error("sync completed while the lookup of set 255 waited for rsp_ready");
    ready_hold[3] = 0;
    wait_syncs(syncs_before + 1, 400, "sync after the set 255 lookup");
    stale.tag = item.response.tag;
    if (item.done() && item.response != stale)
      error($sformatf("lookup of set 255 late in the scan returned %s, not the entry that the scan had not reached: %s",
                      response_text(item.response), response_text(stale)));
    void'(send_va(3, space_b1, late));
    void'(send_va(4, space_b2, late));
    wait_quiet(2000, "set 255 after the sync");

    // VMID 1 then VMID 2 back to back while a walk of VMID 2 runs
    walked = map_page(space_b1, va_in({9'd0, 9'd61, 8'd4}, 10, 0), 0);
    resident = map_page(space_b1, va_in({9'd0, 9'd61, 8'd5}, 11, 1), 0);
    void'(send_va(6, space_b1, resident));
    wait_quiet(2000, "resident page of VMID 2");
    tick(30);
    hold = final_s2_read(space_b1, walked);
    hold_address[hold] = 1;
    mark = cycle + 1;
    item = send_va(5, space_b1, walked);
    wait_read(hold, mark, 2000, "final stage-2 read of the VMID 2 walk");
    void'(model.begin_change());
    new_leaf(space_b1, walked);
    new_leaf(space_b1, resident);
    packets_before = packets_taken;
    syncs_before = syncs_done;
    send_packet(packet_by_vmid(8'h01));
    send_packet(packet_by_vmid(8'h02));
    send_packet(packet_sync());
    wait_packets_taken(packets_before + 2, 2000, "by-VMID 1 and 2");
    first_taken = packet_taken_at[packet_taken_at.size() - 2];
    second_taken = packet_taken_at[packet_taken_at.size() - 1];
    if (second_taken < first_taken + 513)
      error($sformatf("by-VMID 2 taken %0d cycles after by-VMID 1, while it still executed", second_taken - first_taken));
    while (cycle < second_taken + 1 + 2 * 10 + 30)
      tick();
    release_read(hold);
    wait_syncs(syncs_before + 1, 2000, "sync after the two by-VMID");
    void'(send_va(5, space_b1, walked));
    void'(send_va(6, space_b2, walked));
    void'(send_va(7, space_b1, resident));
    wait_quiet(2000, "VMID 2 after its sync");

    poison_walkers(space_b1, space_b1, 0, 64, 2, "by-VMID against a walk on every walker");
    check_walk_cache_used(space_a5, 86, "walk cache after syncs");
  endtask
