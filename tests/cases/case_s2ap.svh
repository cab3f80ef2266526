  // stage-2 read permission

  // attribute bits 8 and 7 of a final translation, and whether a table read faults, for S2AP 00, 01, 10 and 11
  bit [1:0] s2ap_final_bits [4] = '{2'b00, 2'b10, 2'b01, 2'b11};
  bit       s2ap_table_fault [4] = '{1'b1, 1'b0, 1'b1, 1'b0};

  // S2AP of the stage-2 page that maps ipa, which must be a page of its own; gives the leaf's address
  function automatic word_address_t set_s2ap(int k, bit [39:12] ipa, int s2ap);
    bit [39:0] slot;
    bit [63:0] d;
    if (tables.s2_leaf_level(k, ipa, slot) != 3)
      $fatal(1, "IPA %h is not in a stage-2 page", ipa);
    d = model.peek(slot);
    d[7:6] = 2'(s2ap);
    model.write(slot, d);
    return slot[39:3];
  endfunction

  // a readable table gives the translation of the final IPA, whose own S2AP the scoreboard checks
  task automatic check_s2ap(lookup item, int s2ap, bit table_read, string what);
    if (!item.done()) begin
      error($sformatf("%s: no response", what));
    end else if (table_read && s2ap_table_fault[s2ap]) begin
      if (fault_code(item.response) != FAULT_S2_PERMISSION)
        error($sformatf("%s, S2AP %02b on a table: got %s, expected fault %0d", what, 2'(s2ap),
                        response_text(item.response), FAULT_S2_PERMISSION));
    end else if (table_read) begin
      if (item.response.fault)
        error($sformatf("%s, S2AP %02b on a table: got %s, expected a translation", what, 2'(s2ap),
                        response_text(item.response)));
    end else if (item.response.fault || item.response.attributes[8:7] != s2ap_final_bits[s2ap]) begin
      error($sformatf("%s, S2AP %02b: got %s, expected a translation with attribute bits 8 and 7 = %02b", what,
                      2'(s2ap), response_text(item.response), s2ap_final_bits[s2ap]));
    end
  endtask

  // stage-2 walk-cache set of an IPA of VMID 1
  function automatic int s2_index(bit [39:12] ipa);
    return int'(ipa[18:12] ^ 7'h01);
  endfunction

  task automatic run_s2ap_cases();
    address_space space;
    address_space roots [4];
    bit [47:0] va;
    bit [47:0] other;
    bit [39:12] ipa;
    bit [39:12] table_ipa;
    word_address_t leaf;
    lookup item;
    longint mark;
    int pool_before = tables.table_pool;
    string what;

    note("stage-2 read permission");
    tables.table_pool = 1;
    space = tables.add_space(1, 16'h0077);
    for (int s = 0; s < 4; s++)
      roots[s] = tables.add_space(1, 16'h0078 + 16'(s));
    memory_timing(2, 6, 100);
    all_ports(100, 100);

    for (int s = 0; s < 4; s++) begin
      // final IPA by walk, then from the TLB, then by a stage-2 walk-cache hit for another page of the region
      what = $sformatf("final IPA with S2AP %02b", 2'(s));
      va = va_at(10 + s, 1, 1, 1);
      other = va_at(10 + s, 1, 1, 2);
      ipa = tables.data_ipa_kind(1, 3, 0);
      model.write(tables.s1_slot(space, va, 3), tables.s1_random_leaf(3, ipa, 1'b1));
      model.write(tables.s1_slot(space, other, 3), tables.s1_random_leaf(3, ipa, 1'b1));
      leaf = set_s2ap(1, ipa, s);
      mark = cycle + 1;
      item = send_va(s % PORTS, space, va);
      wait_done(item, 2000, what);
      check_s2ap(item, s, 0, {what, " by walk"});
      if (!read_seen(leaf, mark))
        error($sformatf("%s: the walk did not read the stage-2 leaf", what));
      tick(10);
      item = send_va(s % PORTS, space, va, 6);
      wait_done(item, 200, what);
      check_s2ap(item, s, 0, {what, " from the TLB"});
      tick(10);
      mark = cycle + 1;
      item = send_va((s + 1) % PORTS, space, other);
      wait_done(item, 2000, what);
      check_s2ap(item, s, 0, {what, " by walk-cache hit"});
      if (read_seen(leaf, mark))
        error($sformatf("%s: the second page of the region read the stage-2 leaf again, so the walk cache was not used",
                        what));

      // a table of levels 1 to 3 by walk
      for (int level = 1; level <= 3; level++) begin
        what = $sformatf("level-%0d table with S2AP %02b by walk", level, 2'(s));
        va = map_page(space, va_at(20 + 3 * s + level, 2, 3, 4), 0);
        table_ipa = tables.s1_table_of(space, va, level);
        leaf = set_s2ap(1, table_ipa, s);
        mark = cycle + 1;
        item = send_va((s + level) % PORTS, space, va);
        wait_done(item, 2000, what);
        check_s2ap(item, s, 1, what);
        if (!read_seen(leaf, mark))
          error($sformatf("%s: the walk did not read the stage-2 leaf of the table", what));
        if (s2ap_table_fault[s] && reads_in_page(tables.table_pa(1, table_ipa), mark) != 0)
          error($sformatf("%s: the table was read although stage 2 does not allow it", what));
        if (!s2ap_table_fault[s] && reads_in_page(tables.table_pa(1, table_ipa), mark) == 0)
          error($sformatf("%s: the table was not read", what));
      end

      // the level-0 table, for every walk of its address space
      what = $sformatf("level-0 table with S2AP %02b by walk", 2'(s));
      va = map_page(roots[s], va_at(3, 2, 1, 0), 0);
      leaf = set_s2ap(1, roots[s].root, s);
      mark = cycle + 1;
      item = send_va(s % PORTS, roots[s], va);
      wait_done(item, 2000, what);
      check_s2ap(item, s, 1, what);
      if (s2ap_table_fault[s] && reads_in_page(tables.table_pa(1, roots[s].root), mark) != 0)
        error($sformatf("%s: the table was read although stage 2 does not allow it", what));

      // a level-3 table by a stage-2 walk-cache hit: another walk first uses the table's IPA as its final IPA,
      // which fills the stage-2 entry with the table's S2AP; the stage-2 entries that the second walk fills on
      // its way must not evict it, and the walk cache is direct mapped
      what = $sformatf("level-3 table with S2AP %02b by walk-cache hit", 2'(s));
      for (int attempt = 0; ; attempt++) begin
        va = map_page(space, va_at(40 + 8 * s + attempt, 5, 6, 7), 0);
        table_ipa = tables.s1_table_of(space, va, 3);
        if (s2_index(table_ipa) != s2_index(tables.s1_table_of(space, va, 1)) &&
            s2_index(table_ipa) != s2_index(tables.s1_table_of(space, va, 2)) &&
            s2_index(table_ipa) != s2_index(space.root))
          break;
        if (attempt == 7)
          $fatal(1, "no level-3 table clear of the walk's other stage-2 entries");
      end
      other = va_at(80 + s, 1, 2, 3);
      model.write(tables.s1_slot(space, other, 3), tables.s1_random_leaf(3, table_ipa, 1'b1));
      leaf = set_s2ap(1, table_ipa, s);
      item = send_va(s % PORTS, space, other);
      wait_done(item, 2000, what);
      check_s2ap(item, s, 0, {what, ", table page as a final IPA"});
      tick(10);
      mark = cycle + 1;
      item = send_va((s + 2) % PORTS, space, va);
      wait_done(item, 2000, what);
      check_s2ap(item, s, 1, what);
      if (read_seen(leaf, mark))
        error($sformatf("%s: the walk read the table's stage-2 leaf, so it did not hit the walk cache", what));
      if (s2ap_table_fault[s] && reads_in_page(tables.table_pa(1, table_ipa), mark) != 0)
        error($sformatf("%s: the table was read although stage 2 does not allow it", what));
      if (!s2ap_table_fault[s] && reads_in_page(tables.table_pa(1, table_ipa), mark) == 0)
        error($sformatf("%s: the table was not read", what));
    end
    tables.table_pool = pool_before;
    wait_quiet(2000, "stage-2 read permission");
  endtask
