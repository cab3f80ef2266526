  // every walker at once

  // pages in 2 MB regions of their own, with distinct stage-1 walk-cache entries and TLB sets, and final
  // IPAs in stage-2 pages of one 1 GB region
  function automatic void fresh_pages(address_space space, int l0, int l1, int count, ref bit [47:0] pages [$],
                                     input int bank = -1);
    bit [47:0] va;
    pages.delete();
    for (int i = 0; i < count; i++) begin
      va = va_at(l0, l1, i, (i * 21) % 512);
      if (bank >= 0)
        va[13:12] = 2'(bank);
      if (l0 < 256)
        void'(map_page(space, va, 0));
      else
        model.write(tables.s1_slot(space, va, 3), tables.s1_random_leaf(3, tables.data_ipa_kind(space.index, 3, 0), 1'b0));
      pages.push_back(va);
    end
  endfunction

  function automatic bit [47:0] neighbour(bit [47:0] va);
    return va + 48'h1000;
  endfunction

  task automatic wait_all_reads(word_address_t addresses [$], longint since, int limit, string what);
    bit seen;
    for (int waited = 0; ; waited++) begin
      seen = 1;
      foreach (addresses[i])
        seen &= read_seen(addresses[i], since);
      if (seen)
        return;
      tick();
      if (waited > limit) begin
        error($sformatf("%s: held reads not all issued after %0d cycles", what, limit));
        return;
      end
    end
  endtask

  task automatic wait_sync_taken(longint count, int limit, string what);
    for (int waited = 0; syncs_done + syncs.size() < count; waited++) begin
      tick();
      if (waited > limit) begin
        error($sformatf("%s: sync not taken after %0d cycles", what, limit));
        return;
      end
    end
  endtask

  // every walker fills the TLB and the walk cache, and looks the walk cache up
  task automatic check_walker_fills(address_space space, bit [47:0] pages [$], string what);
    longint mark;
    tick(30);
    mark = cycle + 1;
    foreach (pages[i])
      void'(send_va(i % PORTS, space, pages[i]));
    wait_quiet(3000, what);
    foreach (pages[i])
      if (read_seen(leaf_of(space, pages[i]), mark))
        error($sformatf("%s: %h walked again right after its walk, so that walk filled no TLB entry", what, pages[i]));
    mark = cycle + 1;
    foreach (pages[i])
      void'(send_va(i % PORTS, space, neighbour(pages[i])));
    wait_quiet(3000, what);
    foreach (pages[i])
      if (read_seen(leaf_of(space, pages[i], 2), mark))
        error($sformatf("%s: walk of %h read its level-2 descriptor, although the walk of %h filled its stage-1 entry",
                        what, neighbour(pages[i]), pages[i]));
  endtask

  // walks on every walker, past their leaf reads, when their leaves change and the invalidate of the given kind
  // executes; every walk must be poisoned, so every lookup after the sync returns the new leaf
  task automatic poison_walkers(address_space walk_space, address_space invalidate_space, int l0, int l1, int kind,
                                string what);
    bit [47:0] pages [$];
    word_address_t holds [$];
    bit [39:0] slot;
    bit [63:0] d;
    translation_t t;
    longint mark;
    longint syncs_before;
    fresh_pages(walk_space, l0, l1, WALKERS, pages);
    foreach (pages[i])
      holds.push_back(final_s2_read(walk_space, pages[i]));
    foreach (holds[i])
      hold_address[holds[i]] = 1;
    mark = cycle + 1;
    foreach (pages[i])
      void'(send_va(i % PORTS, walk_space, pages[i]));
    wait_all_reads(holds, mark, 3000, what);
    void'(model.begin_change());
    foreach (pages[i]) begin
      t = model.translate_now(walk_space.request(pages[i]));
      if (kind == 3) begin
        void'(tables.s2_leaf_level(walk_space.index, t.ipa, slot));
        d = model.peek(slot);
        d[39:12] = tables.random_data_pa(3);
        model.write(slot, d);
      end else begin
        model.write(tables.s1_slot(walk_space, pages[i], 3),
                    tables.s1_random_leaf(3, tables.data_ipa_kind(walk_space.index, 3, 0), pages[i][47] ? 1'b0 : 1'b1));
      end
      if (kind == 0)
        send_packet(packet_by_va(invalidate_space.vmid, invalidate_space.asid, pages[i], 0));
    end
    t = model.translate_now(walk_space.request(pages[0]));
    case (kind)
      1: send_packet(packet_by_asid(invalidate_space.vmid, invalidate_space.asid));
      2: send_packet(packet_by_vmid(invalidate_space.vmid));
      3: send_packet(packet_by_ipa(invalidate_space.vmid, t.ipa, 2));
      default: ;
    endcase
    syncs_before = syncs_done;
    send_packet(packet_sync());
    wait_sync_taken(syncs_before + 1, 8000, what);
    tick(5);
    foreach (holds[i])
      release_read(holds[i]);
    wait_syncs(syncs_before + 1, 3000, what);
    foreach (pages[i])
      void'(send_va((i + 3) % PORTS, walk_space, pages[i]));
    wait_quiet(3000, what);
  endtask

  // walks on every walker through one level-3 table wait for their level-3 reads when a by-IPA of the table arrives;
  // none is poisoned, but none may fill the walk cache with the table's old PA
  task automatic block_walker_fills(address_space space, int l1, string what);
    bit [47:0] pages [$];
    word_address_t holds [$];
    bit [39:12] shared;
    bit [39:12] old_page;
    bit [39:12] new_page;
    bit [39:0] slot;
    bit [63:0] d;
    bit [47:0] va;
    bit [47:0] next;
    longint mark;
    longint syncs_before;
    int pool_before = tables.table_pool;
    tables.table_pool = 1;
    shared = tables.new_table(space.index);
    tables.table_pool = pool_before;
    for (int i = 0; i < WALKERS; i++) begin
      va = va_at(0, l1, i, (i * 21) % 512);
      next = neighbour(va);
      model.write(tables.s1_slot(space, va, 2), tables.s1_table(shared));
      model.write({tables.table_pa(space.index, shared), va[20:12], 3'b0},
                  tables.s1_random_leaf(3, tables.data_ipa_kind(space.index, 3, 0), 1'b1));
      model.write({tables.table_pa(space.index, shared), next[20:12], 3'b0},
                  tables.s1_random_leaf(3, tables.data_ipa_kind(space.index, 3, 0), 1'b1));
      pages.push_back(va);
    end
    foreach (pages[i])
      holds.push_back(leaf_of(space, pages[i]));
    foreach (holds[i])
      hold_address[holds[i]] = 1;
    mark = cycle + 1;
    foreach (pages[i])
      void'(send_va(i % PORTS, space, pages[i]));
    wait_all_reads(holds, mark, 3000, what);
    old_page = tables.table_pa(space.index, shared);
    void'(model.begin_change());
    new_page = move_table(space, shared);
    syncs_before = syncs_done;
    send_packet(packet_by_ipa(space.vmid, shared, 0));
    send_packet(packet_sync());
    wait_sync_taken(syncs_before + 1, 3000, what);
    tick(5);
    foreach (holds[i])
      release_read(holds[i]);
    wait_syncs(syncs_before + 1, 3000, what);
    void'(model.begin_change());
    tables.scramble_page(old_page);
    mark = cycle + 1;
    foreach (pages[i])
      void'(send_va((i + 5) % PORTS, space, neighbour(pages[i])));
    wait_quiet(3000, what);
    if (reads_in_page(old_page, mark) != 0)
      error($sformatf("%s: %0d reads of the old table page %h after the sync", what, reads_in_page(old_page, mark),
                      {old_page, 12'h0}));
  endtask

  // a fresh walk on every walker waits at the AR channel, then they leave one a cycle on as many IDs: every
  // walker is free
  task automatic check_walkers_free(address_space space, int l1, string what, ref bit [47:0] pages [$]);
    longint window;
    bit ids [int];
    fresh_pages(space, 0, l1, WALKERS, pages);
    arready_hold = 1;
    foreach (pages[i])
      void'(send_va(4 + i % 4, space, pages[i]));
    tick(150);
    if (!ace_arvalid)
      error($sformatf("%s: no read pending with %0d walks started and arready low", what, WALKERS));
    arready_hold = 0;
    arready_percent = 100;
    window = cycle + 1;
    tick(WALKERS);
    for (int i = read_log.size() - 1; i >= 0 && read_log[i].at >= window; i--)
      ids[read_log[i].id] = 1;
    if (reads_since(window) != WALKERS || ids.num() != WALKERS)
      error($sformatf("%s: %0d reads on %0d IDs in the %0d cycles after arready rose with a walk on every walker, expected %0d on %0d",
                      what, reads_since(window), ids.num(), WALKERS, WALKERS, WALKERS));
    wait_quiet(6000, what);
  endtask

  // more misses than walkers, with every read answered late: exactly WALKERS of them start, on IDs 0 to
  // WALKERS - 1, so the bench's walker count is the block's
  task automatic check_walker_count(address_space space, int l1);
    bit [47:0] pages [$];
    bit ids [int];
    longint window;
    int low;
    int high;
    int arready;
    low = latency_min;
    high = latency_max;
    arready = arready_percent;
    fresh_pages(space, 0, l1, WALKERS + 4, pages);
    memory_timing(240, 240, 100);
    window = cycle + 1;
    foreach (pages[i])
      void'(send_va(i % PORTS, space, pages[i]));
    tick(200);
    for (int i = read_log.size() - 1; i >= 0 && read_log[i].at >= window; i--)
      ids[read_log[i].id] = 1;
    if (ids.num() != WALKERS || reads_since(window) != WALKERS)
      error($sformatf("walker count: %0d misses started %0d reads on %0d IDs before any read returned, the bench expects %0d walkers",
                      pages.size(), reads_since(window), ids.num(), WALKERS));
    foreach (ids[id])
      if (id >= WALKERS)
        error($sformatf("walker count: a read on ID %0d, the bench expects IDs 0 to %0d", id, WALKERS - 1));
    memory_timing(low, high, arready);
    wait_quiet(6000, "walker count");
  endtask

  // walks on every walker to one bank finish a cycle apart, so their fills queue for the bank's fill register; every
  // page must hit afterwards
  task automatic check_bank_fills(address_space space, int l1, string what);
    bit [47:0] pages [$];
    longint mark;
    memory_timing(4, 4, 100);
    for (int bank = 0; bank < 4; bank++) begin
      fresh_pages(space, 0, l1 + bank, WALKERS, pages, bank);
      foreach (pages[i])
        void'(send_va(i % PORTS, space, pages[i]));
      wait_quiet(3000, what);
      tick(30);
      mark = cycle + 1;
      foreach (pages[i])
        void'(send_va((i + 1) % PORTS, space, pages[i]));
      wait_quiet(3000, what);
      foreach (pages[i])
        if (read_seen(leaf_of(space, pages[i]), mark))
          error($sformatf("%s: %h in bank %0d walked again, so its fill was lost", what, pages[i], bank));
    end
  endtask

  function automatic int walkers_since(longint since);
    bit ids [int];
    for (int i = read_log.size() - 1; i >= 0 && read_log[i].at >= since; i--)
      ids[read_log[i].id] = 1;
    return ids.num();
  endfunction

  // three walks of a bank miss in one empty set and all fill way 0, where the last fill written stays
  task automatic check_fill_order(address_space space, int l1, string what);
    int            groups = WALKERS / 3 < 4 ? WALKERS / 3 : 4;
    bit            covered [WALKERS][4];
    int            left = WALKERS * 4;
    int            round = 0;
    int            fresh;
    memory_timing(2, 2, 100);

    // every walker served in every bank, with its two neighbours waiting; a round serves the middle walker of
    // each group of three from base on, group g in bank (g + turn) % 4
    for (int base = 0; base < WALKERS && left > 0; base++)
      for (int turn = 0; turn < 4 && left > 0; turn++) begin
        fresh = 0;
        for (int g = 0; g < groups; g++)
          if (!covered[(base + 3 * g + 1) % WALKERS][(g + turn) % 4]) begin
            covered[(base + 3 * g + 1) % WALKERS][(g + turn) % 4] = 1;
            fresh++;
          end
        if (fresh == 0)
          continue;
        left -= fresh;
        fill_order_round(space, l1, round, base, turn, groups, what);
        round++;
      end
  endtask

  task automatic fill_order_round(address_space space, int l1, int round, int base, int turn, int groups, string what);
    bit [47:0]     pages [WALKERS];
    word_address_t holds [$];
    int            walker [WALKERS];
    int            bank_of [WALKERS];
    int            members [4][$];
    int            spares [$];
    int            served [4];
    int            passed [4];
    int            kept [4];
    int            centre [4];
    int            slot;
    int            later;
    longint        mark;

    // walker w is planned for the bank of its group of three; walkers outside the groups take sets of their own
    for (int b = 0; b < 4; b++)
      centre[b] = -1;
    for (int g = 0; g < groups; g++)
      centre[(g + turn) % 4] = (base + 3 * g + 1) % WALKERS;
    for (int w = 0; w < WALKERS; w++) begin
      slot = (w - base + WALKERS) % WALKERS;
      if (slot < 3 * groups) begin
        bank_of[w] = (slot / 3 + turn) % 4;
        pages[w] = map_page(space, va_in({9'd0, 9'(l1), 8'(round * WALKERS + w)}, 200 + round % 50, bank_of[w]), 0);
        members[bank_of[w]].push_back(w);
      end else begin
        bank_of[w] = (groups + turn) % 4;
        pages[w] = map_page(space, va_in({9'd0, 9'(l1), 8'(round * WALKERS + w)}, 100 + slot, bank_of[w]), 0);
        spares.push_back(w);
      end
      holds.push_back(final_s2_read(space, pages[w]));
      hold_address[holds[w]] = 1;
    end

    // one walk at a time, so that every earlier walk holds its walker
    mark = cycle + 1;
    for (int w = 0; w < WALKERS; w++) begin
      void'(send_va(w % PORTS, space, pages[w]));
      for (int waited = 0; walkers_since(mark) <= w; waited++) begin
        tick();
        if (waited > 300) begin
          error($sformatf("%s: walk %0d of round %0d issued no read", what, w, round));
          return;
        end
      end
    end
    wait_all_reads(holds, mark, 3000, what);
    for (int waited = 0; reads.size() > WALKERS; waited++) begin
      tick();
      if (waited > 300) begin
        error($sformatf("%s: %0d reads still outstanding besides the held ones", what, reads.size() - WALKERS));
        return;
      end
    end
    tick(4);
    foreach (holds[w])
      for (int i = read_log.size() - 1; i >= 0 && read_log[i].at >= mark; i--)
        if (read_log[i].address == holds[w])
          walker[w] = read_log[i].id;
    foreach (spares[i])
      release_read(holds[spares[i]]);
    tick(spares.size() > 0 ? 40 : 0);

    // the served walker's final read first, then the other two a beat apart, so their fills arrive while the
    // first still holds the fill register and wait together
    for (int b = 0; b < 4; b++) begin
      if (centre[b] < 0)
        continue;
      served[b] = members[b][1];
      foreach (members[b][m])
        if (walker[members[b][m]] == centre[b])
          served[b] = members[b][m];
      release_read(holds[served[b]]);
      tick();
      later = -1;
      foreach (members[b][m]) begin
        slot = members[b][m];
        if (slot == served[b])
          continue;
        release_read(holds[slot]);
        tick();
        if ((walker[slot] - walker[served[b]] - 1 + WALKERS) % WALKERS > later) begin
          later = (walker[slot] - walker[served[b]] - 1 + WALKERS) % WALKERS;
          passed[b] = kept[b];
          kept[b] = slot;
        end else begin
          passed[b] = slot;
        end
      end
      tick(3);
    end
    wait_quiet(3000, what);
    tick(30);

    // only the page filled last hits
    mark = cycle + 1;
    foreach (pages[w])
      void'(send_va((w + 3) % PORTS, space, pages[w]));
    wait_quiet(3000, what);
    for (int b = 0; b < 4; b++) begin
      if (centre[b] < 0)
        continue;
      if (read_seen(leaf_of(space, pages[kept[b]]), mark))
        error($sformatf("%s: bank %0d served walker %0d, then took the fill of walker %0d after that of walker %0d",
                        what, b, walker[served[b]], walker[passed[b]], walker[kept[b]]));
      foreach (members[b][m]) begin
        slot = members[b][m];
        if (slot != kept[b] && !read_seen(leaf_of(space, pages[slot]), mark))
          error($sformatf("%s: bank %0d, the page of walker %0d hit, although the fill of walker %0d to the same way came later",
                          what, b, walker[slot], walker[kept[b]]));
      end
    end
  endtask

  // a walk completes while a by-VA starts, at every offset of a window and in every bank: a fill of the named
  // page that waits in its bank's fill register must be dropped, and a fill of another region must be written
  task automatic race_fill_and_invalidate(address_space space, int l1, string what);
    bit [47:0] va;
    word_address_t hold;
    longint mark;
    longint syncs_before;
    lookup item;
    int delta;
    bit other;
    memory_timing(3, 3, 100);
    for (int run = 0; run < 192; run++) begin
      delta = (run >> 1) % 24;
      other = run % 2;
      va = va_at(run / 96, l1, run % 96, ((run * 21) % 512) & ~3 | (run / 48) % 4);
      void'(map_page(space, va, 0));
      hold = final_s2_read(space, va);
      hold_address[hold] = 1;
      mark = cycle + 1;
      void'(send_va(run % PORTS, space, va));
      wait_read(hold, mark, 1000, what);
      tick(4);
      if (!other) begin
        void'(model.begin_change());
        model.write(tables.s1_slot(space, va, 3), tables.s1_random_leaf(3, tables.data_ipa_kind(space.index, 3, 0), 1'b1));
      end
      release_read(hold);
      tick(delta);
      syncs_before = syncs_done;
      send_packet(packet_by_va(space.vmid, space.asid, other ? va + 48'h40_0000 : va, run % 4 < 2 ? 0 : 1));
      send_packet(packet_sync());
      wait_syncs(syncs_before + 1, 1000, what);
      tick(10);
      mark = cycle + 1;
      item = send_va((run + 1) % PORTS, space, va);
      wait_done(item, 1000, what);
      if (other && read_seen(leaf_of(space, va), mark))
        error($sformatf("%s: by-VA of another region %0d cycles after the release dropped the fill of %h", what, delta, va));
    end
  endtask

  // walks of regions of their own on every walker wait for their level-3 reads when each region's level-2
  // descriptor moves to a changed table and a by-VA of another page of the region executes; the walks are not poisoned, but none may
  // fill its region's stage-1 entry with the old table
  task automatic block_walker_fills_by_va(address_space space, int l1, string what);
    bit [47:0] pages [$];
    word_address_t holds [$];
    bit [39:12] old_pages [$];
    bit [39:12] new_pages [$];
    bit [39:12] copy;
    bit [39:0] slot;
    bit [63:0] d;
    bit [47:0] next;
    longint mark;
    longint syncs_before;
    fresh_pages(space, 0, l1, WALKERS, pages);
    foreach (pages[i]) begin
      void'(map_page(space, neighbour(pages[i])));
      holds.push_back(leaf_of(space, pages[i]));
    end
    foreach (holds[i])
      hold_address[holds[i]] = 1;
    mark = cycle + 1;
    foreach (pages[i])
      void'(send_va(i % PORTS, space, pages[i]));
    wait_all_reads(holds, mark, 3000, what);
    void'(model.begin_change());
    foreach (pages[i]) begin
      old_pages.push_back(tables.table_pa(space.index, table_ipa_of(space, pages[i], 3)));
      copy = tables.new_table(space.index);
      new_pages.push_back(tables.table_pa(space.index, copy));
      tables.copy_page(old_pages[i], new_pages[i]);
      next = neighbour(pages[i]);
      model.write({new_pages[i], next[20:12], 3'b0}, tables.s1_random_leaf(3, tables.data_ipa(space.index, 3), 1'b1));
      slot = tables.s1_slot(space, pages[i], 2);
      d = model.peek(slot);
      d[39:12] = copy;
      model.write(slot, d);
      send_packet(packet_by_va(space.vmid, space.asid, pages[i] + 48'h2000, 0));
    end
    syncs_before = syncs_done;
    send_packet(packet_sync());
    wait_sync_taken(syncs_before + 1, 3000, what);
    tick(5);
    foreach (holds[i])
      release_read(holds[i]);
    wait_syncs(syncs_before + 1, 3000, what);
    void'(model.begin_change());
    foreach (old_pages[i])
      tables.scramble_page(old_pages[i]);
    mark = cycle + 1;
    foreach (pages[i])
      void'(send_va((i + 5) % PORTS, space, neighbour(pages[i])));
    wait_quiet(3000, what);
    foreach (pages[i])
      check_table_reads(old_pages[i], new_pages[i], space, neighbour(pages[i]), mark, what);
  endtask

  // walks on every walker wait for their level-3 reads while a by-VA of another 2 MB region of their VMID executes; it
  // blocks none of their walk-cache fills, so the next walk of each region starts from its stage-1 entry
  task automatic check_unblocked_fills(address_space space, int l1, bit [47:0] other, int size, string what);
    bit [47:0] pages [$];
    word_address_t holds [$];
    longint mark;
    longint syncs_before;
    fresh_pages(space, 0, l1, WALKERS, pages);
    foreach (pages[i]) begin
      void'(map_page(space, neighbour(pages[i])));
      holds.push_back(leaf_of(space, pages[i]));
    end
    foreach (holds[i])
      hold_address[holds[i]] = 1;
    mark = cycle + 1;
    foreach (pages[i])
      void'(send_va(i % PORTS, space, pages[i]));
    wait_all_reads(holds, mark, 3000, what);
    syncs_before = syncs_done;
    send_packet(packet_by_va(space.vmid, space.asid, other, size));
    send_packet(packet_sync());
    wait_sync_taken(syncs_before + 1, 3000, what);
    tick(5);
    foreach (holds[i])
      release_read(holds[i]);
    wait_quiet(3000, what);
    tick(10);
    mark = cycle + 1;
    foreach (pages[i])
      void'(send_va((i + 2) % PORTS, space, neighbour(pages[i])));
    wait_quiet(3000, what);
    foreach (pages[i])
      if (read_seen(leaf_of(space, pages[i], 2), mark))
        error($sformatf("%s: walk of %h read its level-2 descriptor; the unrelated by-VA blocked a stage-1 fill", what,
                        neighbour(pages[i])));
  endtask

  // a region walked once, then a second page of it: the second walk starts from the stage-1 entry
  task automatic check_walk_cache_used(address_space space, int l1, string what);
    bit [47:0] first = map_page(space, va_at(0, l1, 0, 5));
    bit [47:0] second = map_page(space, va_at(0, l1, 0, 6));
    longint mark;
    void'(send_va(0, space, first));
    wait_quiet(2000, what);
    tick(10);
    mark = cycle + 1;
    void'(send_va(1, space, second));
    wait_quiet(2000, what);
    if (read_seen(leaf_of(space, second, 2), mark))
      error($sformatf("%s: the second walk of a region read its level-2 descriptor, so the walk cache was not used", what));
  endtask
