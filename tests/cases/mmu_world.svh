  // address spaces: VMID 1 and 2 with stage 2, VMID 0x13 without, a disabled context and a VMID mismatch
  address_space space_a5;
  address_space space_a7;
  address_space space_a9;
  address_space space_b1;
  address_space space_b2;
  address_space space_c3;
  address_space space_d4;
  address_space space_e5;
  address_space spaces_mapped [$];
  address_space spaces_extra [$];

  target        pool [$];
  target        page_targets [$];
  target        block_targets [$];
  int           fault_count;

  function automatic void build_world();
    tables.add_context(1, 8'h01, 1);
    tables.add_context(2, 8'h02, 1);
    tables.add_context(3, 8'h13, 0);
    tables.add_context(4, 8'h04, 1, 0);
    tables.add_context(5, 8'h05, 1);
    space_a5 = tables.add_space(1, 16'h0005);
    space_a7 = tables.add_space(1, 16'h0007);
    space_a9 = tables.add_space(1, 16'h0009);
    space_b1 = tables.add_space(2, 16'h0001);
    space_b2 = tables.add_space(2, 16'h0002);
    space_c3 = tables.add_space(3, 16'h0003);
    space_d4 = tables.add_space(4, 16'h0004);
    space_e5 = tables.add_space(5, 16'h0025);
    space_e5.vmid = 8'h25;
    spaces_mapped = '{space_a5, space_a7, space_b1, space_b2, space_c3};

    // every other context serves one small address space
    for (int k = 0; k < 16; k++)
      if (k == 0 || k >= 6) begin
        tables.add_context(k, {4'(k + 5), 4'(k)}, k % 2 == 0);
        spaces_extra.push_back(tables.add_space(k, 16'(random.next())));
      end
    model.commit();
  endfunction

  task automatic start_world();
    build_world();
    tick(6);
    reset_request = 0;
    tick();
    wait_ready_after_reset();
    tick();
    program_contexts();
  endtask

  function automatic bit [47:0] va_at(int l0, int l1, int l2, int l3);
    return {9'(l0), 9'(l1), 9'(l2), 9'(l3), 12'h0};
  endfunction

  // VA[21:14] selects the set and VA[13:12] the bank
  function automatic bit [47:0] va_in(bit [47:22] upper, int set, int bank);
    return {upper, 8'(set), 2'(bank), 12'h0};
  endfunction

  function automatic bit [47:0] map_page(address_space space, bit [47:0] va, int kind = -1);
    bit [39:0] slot = tables.s1_slot(space, va, 3);
    bit [63:0] d = model.peek(slot);
    if (!d[0])
      model.write(slot, tables.s1_random_leaf(3, kind < 0 ? tables.data_ipa(space.index, 3) :
                                                 tables.data_ipa_kind(space.index, 3, kind), va[47] ? 1'(random.range(0, 1)) : 1'b1));
    return va;
  endfunction

  function automatic bit [47:0] map_block(address_space space, bit [47:0] va, int level);
    bit [39:0] slot = tables.s1_slot(space, va, level);
    bit [63:0] d = model.peek(slot);
    if (!d[0])
      model.write(slot, tables.s1_random_leaf(level, tables.data_ipa(space.index, level), va[47] ? 1'(random.range(0, 1)) : 1'b1));
    return va;
  endfunction

  function automatic word_address_t leaf_of(address_space space, bit [47:0] va, int level = 3);
    bit [39:0] slot = tables.s1_slot(space, va, level);
    return slot[39:3];
  endfunction

  // address of the stage-2 level-3 descriptor read for the final IPA of a page
  function automatic word_address_t final_s2_read(address_space space, bit [47:0] va);
    translation_t t = model.translate_now(space.request(va));
    bit [39:0] slot;
    if (t.fault != FAULT_NONE || tables.s2_leaf_level(space.index, t.ipa, slot) != 3)
      $fatal(1, "page %h has no stage-2 page mapping", va);
    return slot[39:3];
  endfunction

  function automatic bit [39:12] table_ipa_of(address_space space, bit [47:0] va, int level);
    return tables.s1_table_of(space, va, level);
  endfunction

  function automatic target make_target(address_space space, bit [47:0] va);
    target item = new(space, va);
    return item;
  endfunction

  // random targets: pages, 2 MB and 1 GB blocks, the shared upper half, and faults of every kind

  function automatic void build_pool(int per_space, int fault_percent);
    bit [47:0] va;
    int kind;
    foreach (spaces_mapped[s]) begin
      for (int i = 0; i < per_space; i++) begin
        kind = random.range(0, 99);
        if (fault_percent > 0 && random.chance(fault_percent)) begin
          pool.push_back(make_target(spaces_mapped[s], add_fault(spaces_mapped[s], -1)));
          continue;
        end
        if (kind < 55) begin
          va = map_page(spaces_mapped[s], va_at(random.range(0, 1), random.range(0, 3), random.range(0, 7),
                                                 random.range(0, 511)));
          pool.push_back(make_target(spaces_mapped[s], va));
          page_targets.push_back(make_target(spaces_mapped[s], va));
        end else if (kind < 70) begin
          va = map_block(spaces_mapped[s], va_at(random.range(0, 1), random.range(8, 11), random.range(0, 15),
                                                  random.range(0, 511)), 2);
          pool.push_back(make_target(spaces_mapped[s], va));
          block_targets.push_back(make_target(spaces_mapped[s], va));
        end else if (kind < 78) begin
          va = map_block(spaces_mapped[s], va_at(random.range(0, 1), random.range(32, 33), random.range(0, 511),
                                                  random.range(0, 511)), 1);
          pool.push_back(make_target(spaces_mapped[s], va));
          block_targets.push_back(make_target(spaces_mapped[s], va));
        end else if (kind < 92) begin
          va = map_page(spaces_mapped[s], va_at(256 + random.range(0, 1), random.range(0, 3), random.range(0, 7),
                                                 random.range(0, 511)));
          pool.push_back(make_target(spaces_mapped[s], va));
        end else begin
          va = map_block(spaces_mapped[s], va_at(256, random.range(8, 9), random.range(0, 15), random.range(0, 511)), 2);
          pool.push_back(make_target(spaces_mapped[s], va));
        end
      end
    end
    foreach (spaces_extra[s])
      for (int i = 0; i < 2; i++)
        pool.push_back(make_target(spaces_extra[s], map_page(spaces_extra[s], va_at(0, random.range(0, 3), random.range(0, 7),
                                                                                   random.range(0, 511)))));
    for (int i = 0; i < per_space / 16 + 1; i++) begin
      pool.push_back(make_target(space_d4, va_at(0, 0, 0, random.range(0, 511))));
      pool.push_back(make_target(space_e5, va_at(0, 0, 0, random.range(0, 511))));
    end
  endfunction

  // a fresh 1 GB region with one fault in its walk; kind -1 picks one
  function automatic bit [47:0] add_fault(address_space space, int kind);
    bit [47:0] va;
    bit [39:0] slot;
    bit [63:0] d;
    bit [39:12] ipa;
    int k = space.index;
    bit stage2 = tables.contexts[k].stage2;
    if (kind < 0)
      kind = random.range(0, stage2 ? 19 : 10);
    fault_count++;
    va = va_at(1, 100 + fault_count % 400, random.range(0, 511), random.range(0, 511));
    case (kind)
      0: begin
        slot = tables.s1_slot(space, va, 3);
        d = random.next();
        d[0] = 0;
        model.write(slot, d);
      end
      1: begin
        slot = tables.s1_slot(space, va, 3);
        d = tables.s1_random_leaf(3, tables.data_ipa(k, 3), 1);
        d[1] = 0;
        model.write(slot, d);
      end
      2: begin
        slot = tables.s1_slot(space, va, 3);
        d = tables.s1_leaf(3, tables.data_ipa(k, 3), 3'(random.next()), 2'(random.next()), 0, 1, 0, 0);
        model.write(slot, d);
      end
      3: begin
        slot = tables.s1_slot(space, va, 2);
        d = tables.s1_leaf(2, tables.data_ipa(k, 2), 3'(random.next()), 2'(random.next()), 0, 1, 0, 0);
        model.write(slot, d);
      end
      4: begin
        slot = tables.s1_slot(space, va, 3);
        d = tables.s1_random_leaf(3, tables.data_ipa(k, 3), 1);
        d[47:40] = 8'(random.range(1, 255));
        model.write(slot, d);
      end
      5: begin
        slot = tables.s1_slot(space, va, 2);
        d = tables.s1_table(tables.new_table(k));
        d[47:40] = 8'(random.range(1, 255));
        model.write(slot, d);
      end
      6: begin
        va[47:39] = 9'(4 + fault_count % 60);
        slot = tables.s1_slot(space, va, 0);
        d = tables.s1_random_leaf(1, tables.data_ipa(k, 1), 1);
        model.write(slot, d);
      end
      7: begin
        slot = tables.s1_slot(space, va, 3);
        model.write(slot, tables.s1_random_leaf(3, tables.data_ipa(k, 3), 1), random.chance(50) ? RESP_SLVERR : RESP_DECERR);
      end
      8: begin
        slot = tables.s1_slot(space, va, 1);
        model.write(slot, tables.s1_table(tables.new_table(k)), random.chance(50) ? RESP_SLVERR : RESP_DECERR);
      end
      9: begin
        slot = tables.s1_slot(space, va, 1);
        d = tables.s1_table(tables.new_table(k));
        d[47:40] = 8'(random.range(1, 255));
        model.write(slot, d);
      end
      10: begin
        slot = tables.s1_slot(space, va, 1);
        d = tables.s1_leaf(1, tables.data_ipa(k, 1), 3'(random.next()), 2'(random.next()), 0, 1, 0, 0);
        model.write(slot, d);
      end
      11: begin
        slot = tables.s1_slot(space, va, 3);
        model.write(slot, tables.s1_random_leaf(3, {4'h5, 24'(random.next())}, 1));
      end
      12: begin
        ipa = tables.data_ipa_kind(k, 3, 0);
        model.write(tables.s1_slot(space, va, 3), tables.s1_random_leaf(3, ipa, 1));
        void'(tables.s2_leaf_level(k, ipa, slot));
        d = model.peek(slot);
        d[10] = 0;
        model.write(slot, d);
      end
      13: begin
        ipa = tables.data_ipa_kind(k, 3, 0);
        model.write(tables.s1_slot(space, va, 3), tables.s1_random_leaf(3, ipa, 1));
        void'(tables.s2_leaf_level(k, ipa, slot));
        d = model.peek(slot);
        d[47:40] = 8'(random.range(1, 255));
        model.write(slot, d);
      end
      14: begin
        ipa = tables.data_ipa_kind(k, 3, 0);
        model.write(tables.s1_slot(space, va, 3), tables.s1_random_leaf(3, ipa, 1));
        void'(tables.s2_leaf_level(k, ipa, slot));
        d = model.peek(slot);
        d[1] = 0;
        model.write(slot, d);
      end
      15: begin
        ipa = tables.data_ipa_kind(k, 3, 0);
        model.write(tables.s1_slot(space, va, 3), tables.s1_random_leaf(3, ipa, 1));
        void'(tables.s2_leaf_level(k, ipa, slot));
        model.write(slot, model.peek(slot), random.chance(50) ? RESP_SLVERR : RESP_DECERR);
      end
      16: begin
        slot = tables.s1_slot(space, va, 2);
        model.write(slot, tables.s1_table({4'h0, 4'h7, 20'(random.next())}));
      end
      17: begin
        ipa = {4'h6, 4'(fault_count % 16), 2'b00, 18'h0};
        ipa[20:12] = 9'(random.range(0, 511));
        model.write(tables.s1_slot(space, va, 3), tables.s1_random_leaf(3, ipa, 1));
        d = tables.s2_table(tables.new_pa_page());
        d[47:40] = 8'(random.range(1, 255));
        model.write(tables.s2_slot(k, {ipa, 12'h0}, 1), d);
      end
      18: begin
        ipa = tables.data_ipa_kind(k, 3, 0);
        model.write(tables.s1_slot(space, va, 3), tables.s1_random_leaf(3, ipa, 1));
        void'(tables.s2_leaf_level(k, ipa, slot));
        model.write(slot, tables.s2_leaf(3, {4'h4, 24'(random.next())}, 3'(random.next()), 2'(random.next()), 1'b1, 1'b0) | (64'(random.range(1, 255)) << 40));
      end
      default: begin
        slot = tables.s1_slot(space, va, 3);
        model.write(slot, tables.s1_random_leaf(3, {4'h5, 4'hf, 20'(random.next())}, 1));
      end
    endcase
    return va;
  endfunction

  function automatic address_space same_vmid(address_space space);
    address_space choices [$];
    foreach (spaces_mapped[s])
      if (spaces_mapped[s].index == space.index)
        choices.push_back(spaces_mapped[s]);
    if (space.index == 1)
      choices.push_back(space_a9);
    return choices[random.range(0, choices.size() - 1)];
  endfunction

  function automatic lookup send_target(int port, target item);
    address_space space = item.va[47] ? same_vmid(item.space) : item.space;
    return send_va(port, space, item.va);
  endfunction

  function automatic void top_up(int port, int depth);
    while (send_queue[port].size() < depth)
      void'(send_target(port, pool[random.range(0, pool.size() - 1)]));
  endfunction

  // table changes, each followed by its invalidate and a sync; one at a time

  bit           maintenance_busy;
  bit [39:12]   maintenance_reuse;
  bit           maintenance_reuse_pending;
  bit           walk_cache_wanted;
  int           context_flipped;

  function automatic void init_world();
    fault_count = 0;
    maintenance_busy = 0;
    maintenance_reuse = '0;
    maintenance_reuse_pending = 0;
    walk_cache_wanted = 1;
    context_flipped = -1;
    for (int i = 0; i < 9; i++) begin
      attribute_ones[i] = 0;
      attribute_zeros[i] = 0;
    end
    for (int i = 0; i < 16; i++)
      faults_seen[i] = 0;
  endfunction

  function automatic void invalidate_space(address_space space, bit [47:0] va, int size);
    int pick = random.range(0, 99);
    if (pick < 70)
      send_packet(packet_by_va(space.vmid, space.asid, va, size));
    else if (pick < 85)
      send_packet(packet_by_asid(space.vmid, space.asid));
    else
      send_packet(packet_by_vmid(space.vmid));
  endfunction

  task automatic maintenance_step(int percent);
    if (maintenance_busy) begin
      if (packet_queue.size() > 0 || inv_valid || syncs.size() > 0)
        return;
      if (maintenance_reuse_pending) begin
        void'(model.begin_change());
        tables.scramble_page(maintenance_reuse);
        maintenance_reuse_pending = 0;
      end
      maintenance_busy = 0;
      return;
    end
    if (!random.chance(percent))
      return;
    maintenance_busy = 1;
    start_change();
  endtask

  function automatic void start_change();
    int kind = random.range(0, 99);
    target item;
    bit [39:0] slot;
    bit [63:0] d;
    int level;
    translation_t t;
    address_space space;
    bit [39:12] old_page;
    bit [39:12] new_page;
    bit [39:12] ipa;
    bit [39:0] entry;
    bit [95:0] data;
    context_t value;
    int k;

    if (context_flipped >= 0)
      kind = 82;
    else if (!walk_cache_wanted)
      kind = 95;

    if (kind < 25) begin
      // new page for a leaf
      item = page_targets[random.range(0, page_targets.size() - 1)];
      slot = tables.s1_slot(item.space, item.va, 3);
      void'(model.begin_change());
      model.write(slot, tables.s1_random_leaf(3, tables.data_ipa(item.space.index, 3), 1'b1));
      invalidate_space(item.space, item.va, 0);
    end else if (kind < 40) begin
      // new output for a 2 MB or 1 GB block
      item = block_targets[random.range(0, block_targets.size() - 1)];
      level = item.va[38:30] >= 32 ? 1 : 2;
      slot = tables.s1_slot(item.space, item.va, level);
      void'(model.begin_change());
      model.write(slot, tables.s1_random_leaf(level, tables.data_ipa(item.space.index, level), 1'b1));
      invalidate_space(item.space, item.va, level == 2 ? 1 : random.range(2, 3));
    end else if (kind < 55) begin
      // stage-2 move of a data page or block
      item = pool[random.range(0, pool.size() - 1)];
      t = model.translate_now(item.space.request(item.va));
      level = t.fault == FAULT_NONE ? tables.s2_leaf_level(item.space.index, t.ipa, slot) : 0;
      if (level == 0) begin
        send_packet(packet_by_vmid(item.space.vmid));
      end else begin
        d = model.peek(slot);
        d[39:12] = tables.random_data_pa(level);
        void'(model.begin_change());
        model.write(slot, d);
        if (random.chance(85))
          send_packet(packet_by_ipa(item.space.vmid, t.ipa, level == 3 ? 0 : level == 2 ? 1 : random.range(2, 3)));
        else
          send_packet(packet_by_vmid(item.space.vmid));
      end
    end else if (kind < 67) begin
      // stage-2 move of a stage-1 table with the same content, then reuse of the old page
      item = page_targets[random.range(0, page_targets.size() - 1)];
      space = item.space;
      k = space.index;
      level = random.range(0, 3);
      ipa = tables.s1_table_of(space, item.va, level);
      if (!tables.contexts[k].stage2 || tables.s2_leaf_level(k, ipa, slot) != 3) begin
        send_packet(packet_by_asid(space.vmid, space.asid));
      end else begin
        old_page = tables.table_pa(k, ipa);
        new_page = tables.new_pa_page();
        void'(model.begin_change());
        tables.copy_page(old_page, new_page);
        d = model.peek(slot);
        d[39:12] = new_page;
        model.write(slot, d);
        tables.backing[k][ipa] = new_page;
        if (level == 3)
          send_packet(packet_by_ipa(space.vmid, ipa, 0));
        else
          send_packet(packet_by_vmid(space.vmid));
        maintenance_reuse = old_page;
        maintenance_reuse_pending = 1;
      end
    end else if (kind < 80) begin
      // level-2 descriptor pointed at a changed copy of its level-3 table
      item = page_targets[random.range(0, page_targets.size() - 1)];
      space = item.space;
      k = space.index;
      old_page = tables.table_pa(k, tables.s1_table_of(space, item.va, 3));
      slot = tables.s1_slot(space, item.va, 2);
      ipa = tables.new_table(k);
      new_page = tables.table_pa(k, ipa);
      void'(model.begin_change());
      tables.copy_page(old_page, new_page);
      entry = {new_page, item.va[20:12], 3'b0};
      model.write(entry, tables.s1_random_leaf(3, tables.data_ipa(k, 3), 1'b1));
      entry = {new_page, 9'(random.range(0, 511)), 3'b0};
      model.write(entry, tables.s1_random_leaf(3, tables.data_ipa(k, 3), 1'b1));
      d = model.peek(slot);
      d[39:12] = ipa;
      model.write(slot, d);
      if (random.chance(75))
        send_packet(packet_by_va(space.vmid, space.asid, item.va, 1));
      else
        send_packet(packet_by_asid(space.vmid, space.asid));
      maintenance_reuse = old_page;
      maintenance_reuse_pending = 1;
    end else if (kind < 84) begin
      // context disabled or its stage 2 switched, and restored by the next change
      if (context_flipped >= 0) begin
        k = context_flipped;
        value = tables.contexts[k];
        context_flipped = -1;
      end else begin
        k = random.range(1, 3);
        value = tables.contexts[k];
        if (random.chance(50))
          value.enable = !value.enable;
        else
          value.stage2 = !value.stage2;
        context_flipped = k;
      end
      send_packet(packet_context(value));
      send_packet(packet_by_vmid(value.vmid));
    end else if (kind < 92) begin
      // invalidate with no change
      space = spaces_mapped[random.range(0, spaces_mapped.size() - 1)];
      case (random.range(0, 3))
        0: send_packet(packet_by_va(space.vmid, space.asid, va_at(random.range(0, 1), random.range(0, 3),
                                                                 random.range(0, 7), random.range(0, 511)), random.range(0, 3)));
        1: send_packet(packet_by_asid(space.vmid, space.asid));
        2: send_packet(packet_by_vmid(space.vmid));
        default: send_packet(packet_by_ipa(space.vmid, {4'h1, 24'(random.next())}, random.range(0, 3)));
      endcase
    end else begin
      // walk cache switched, or a reserved opcode
      if (random.chance(50) || !walk_cache_wanted) begin
        walk_cache_wanted = !walk_cache_wanted;
        send_packet(packet_global(walk_cache_wanted));
      end else begin
        data = noise96();
        data[3:0] = random.chance(30) ? 4'd0 : 4'(random.range(8, 15));
        send_packet(data);
      end
    end
    send_packet(packet_sync());
  endfunction
