  // faults and attributes

  int attribute_ones [9];
  int attribute_zeros [9];
  int faults_seen [16];

  function automatic void count_response(response_t response);
    faults_seen[fault_code(response)]++;
    if (!response.fault)
      for (int b = 0; b < 9; b++)
        if (response.attributes[b])
          attribute_ones[b]++;
        else
          attribute_zeros[b]++;
  endfunction

  // a region whose level-1 and level-2 table descriptors carry the given table attributes
  function automatic void table_attributes(address_space space, bit [47:0] va, bit [1:0] ap1, bit uxn1, bit pxn1,
                                           bit [1:0] ap2, bit uxn2, bit pxn2);
    bit [39:0] slot;
    bit [63:0] d;
    void'(tables.s1_table_of(space, va, 3));
    slot = tables.s1_slot(space, va, 1);
    d = model.peek(slot);
    d[62:59] = {ap1, uxn1, pxn1};
    model.write(slot, d);
    slot = tables.s1_slot(space, va, 2);
    d = model.peek(slot);
    d[62:59] = {ap2, uxn2, pxn2};
    model.write(slot, d);
  endfunction

  // TLB entries with a parity error, stored by the macros' model for the VA region of +tlb_upset: a bad tag parity
  // and a bad translation parity in every way of every bank. Each set takes 0 to 3 good pages before its upset page,
  // so the upset entry lands in that way. A lookup of an upset page must walk and return the walk's translation, and
  // the refill must replace the upset way, not a good one.
  task automatic check_parity_upsets();
    bit [24:0] key;
    bit [47:0] upset [$];
    bit [47:0] good [$];
    bit [47:0] va;
    int set;
    string kind;
    longint mark;

    if (!$value$plusargs("tlb_upset=%h", key)) begin
      error("no +tlb_upset, so no TLB entry can be given a parity error");
      return;
    end
    all_ports(100, 100);

    // fill rounds, one way of each set at a time
    for (int round = 0; round < 4; round++) begin
      for (int bank = 0; bank < 4; bank++)
        for (int way = round; way < 4; way++)
          for (int group = 0; group < 2; group++) begin
            set = 40 + 2 * way + group;
            if (way == round) begin
              va = map_page(space_a5, va_in({key, 1'(group)}, set, bank));
              upset.push_back(va);
            end else begin
              va = map_page(space_a5, va_in({key + 25'(round + 1), 1'b0}, set, bank));
              good.push_back(va);
            end
            void'(send_va((bank + 4 * group) % PORTS, space_a5, va));
          end
      wait_quiet(6000, "pages for the parity upsets");
      tick(20);
    end

    // upset pages walk every time, good pages of their sets still hit
    for (int round = 0; round < 2; round++) begin
      mark = cycle + 1;
      foreach (upset[i])
        void'(send_va(i % PORTS, space_a5, upset[i]));
      foreach (good[i])
        void'(send_va((i + 3) % PORTS, space_a5, good[i]));
      wait_quiet(6000, "lookups of pages with parity upsets");
      foreach (upset[i])
        if (!read_seen(leaf_of(space_a5, upset[i]), mark)) begin
          kind = upset[i][22] ? "translation" : "tag";
          error($sformatf("%h: hit a TLB entry with a %s parity error", upset[i], kind));
        end
      foreach (good[i])
        if (read_seen(leaf_of(space_a5, good[i]), mark))
          error($sformatf("%h: walked, so the refill of a parity upset in its set replaced a good way", good[i]));
      tick(20);
    end
  endtask

  task automatic run_faults();
    target cases [$];
    bit [47:0] va;
    bit [39:12] ipa;
    bit [39:0] slot;
    bit [63:0] d;
    int kinds;

    watchdog = 40000;
    start_world();
    memory_timing(1, 12, 85);
    stray_percent = 2;
    check_parity_upsets();

    foreach (spaces_mapped[s]) begin
      kinds = tables.contexts[spaces_mapped[s].index].stage2 ? 19 : 10;
      for (int kind = 0; kind <= kinds; kind++)
        cases.push_back(make_target(spaces_mapped[s], add_fault(spaces_mapped[s], kind)));
    end
    cases.push_back(make_target(space_d4, va_at(0, 0, 0, 1)));
    cases.push_back(make_target(space_e5, va_at(0, 0, 0, 2)));

    // table attributes on the path, each leaf permission, stage-2 permission and XN
    for (int r = 0; r < 8; r++) begin
      va = va_at(0, 70 + r, r, 0);
      table_attributes(space_a5, va, 2'(r), r[2], r[0], 2'(r >> 1), r[0], r[1]);
      for (int l = 0; l < 8; l++) begin
        ipa = tables.data_ipa_kind(1, 3, 0);
        va[20:12] = 9'(l * 3 + 1);
        model.write(tables.s1_slot(space_a5, va, 3),
                    tables.s1_leaf(3, ipa, 3'(l), 2'(l + r), 1'b1, 1'b1, l[0] ^ r[1], l[1] ^ r[2]));
        void'(tables.s2_leaf_level(1, ipa, slot));
        d = model.peek(slot);
        d[7:6] = 2'(l >> 1);
        d[54] = l == 5;
        model.write(slot, d);
        cases.push_back(make_target(space_a5, va));
      end
    end

    // blocks at stage 1 levels 1 and 2 over stage-2 pages, 2 MB blocks and 1 GB blocks
    for (int kind = 0; kind < 3; kind++) begin
      va = va_at(0, 80 + kind, 0, 0);
      model.write(tables.s1_slot(space_b1, va, 1), tables.s1_random_leaf(1, tables.data_ipa_kind(2, 1, 2), 1'b1));
      cases.push_back(make_target(space_b1, va_at(0, 80 + kind, random.range(0, 511), random.range(0, 511))));
      va = va_at(0, 84, kind, 0);
      model.write(tables.s1_slot(space_b1, va, 2), tables.s1_random_leaf(2, tables.data_ipa_kind(2, 2, kind == 0 ? 1 : kind), 1'b1));
      cases.push_back(make_target(space_b1, va_at(0, 84, kind, random.range(0, 511))));
      va = va_at(0, 85, kind, random.range(0, 511));
      model.write(tables.s1_slot(space_b1, va, 3), tables.s1_random_leaf(3, tables.data_ipa_kind(2, 3, kind), 1'b1));
      cases.push_back(make_target(space_b1, va));
    end
    for (int i = 0; i < 8; i++)
      cases.push_back(make_target(space_c3, map_page(space_c3, va_at(0, 86, i, random.range(0, 511)))));

    // every case twice, the second time from the TLB where it filled
    all_ports(85, 80);
    for (int round = 0; round < 2; round++) begin
      foreach (cases[i])
        void'(send_target(random.range(0, PORTS - 1), cases[i]));
      wait_quiet(20000, "fault cases");
    end

    // the same with the walk cache off
    send_packet(packet_global(1'b0));
    foreach (cases[i])
      if (i % 3 == 0)
        void'(send_target(random.range(0, PORTS - 1), cases[i]));
    wait_quiet(20000, "fault cases with the walk cache off");
    send_packet(packet_global(1'b1));
    wait_quiet(200, "walk cache on");
    run_s2ap_cases();

    for (int code = 0; code <= 9; code++)
      if (faults_seen[code] == 0)
        error($sformatf("no response with fault code %0d", code));
    for (int code = 10; code < 16; code++)
      if (faults_seen[code] != 0)
        error($sformatf("%0d responses with the reserved fault code %0d", faults_seen[code], code));
    for (int b = 0; b < 9; b++)
      if (attribute_ones[b] == 0 || attribute_zeros[b] == 0)
        error($sformatf("attribute bit %0d never seen both ways (%0d ones, %0d zeros)", b, attribute_ones[b],
                        attribute_zeros[b]));
  endtask
