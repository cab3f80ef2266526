package mmu_tables_pkg;

  import mmu_model_pkg::*;

  class address_space;
    int         index;
    bit [7:0]   vmid;
    bit [15:0]  asid;
    bit [39:12] root;

    function request_t request(bit [47:0] va);
      request_t value;
      value.tag = 0;
      value.base = root;
      value.vmid = vmid;
      value.asid = asid;
      value.page = va[47:12];
      return value;
    endfunction
  endclass

  // builds two-stage page tables in the reference model's memory
  class page_tables;
    reference_model model;
    random_source   random;
    context_t       contexts [16];
    bit             pa_used [bit [39:12]];
    bit             ipa_used [16][bit [39:12]];
    bit [39:12]     block_pool_next [16];
    bit [39:12]     block_pool_pa [16];
    bit [39:12]     backing [16][bit [39:12]];
    bit [39:12]     data_page_next [16];
    bit [39:21]     data_block_next [16];
    address_space   spaces [$];
    bit [39:12]     shared_level1 [16][int];
    bit [63:0]      shared_level0 [16][int];
    int             table_pool;

    function new(reference_model model, random_source random);
      this.model = model;
      this.random = random;
      table_pool = 0;
      for (int k = 0; k < 16; k++) begin
        contexts[k] = '0;
        block_pool_next[k] = 28'h008_0000;
        block_pool_pa[k] = 28'h300_0000 + 28'(k * 512);
        data_page_next[k] = 28'h300_0000;
        data_block_next[k] = 19'h1_0000;
      end
    endfunction

    // descriptor formats

    function bit [63:0] table_noise();
      bit [63:0] value = random.next();
      bit [63:0] noise = '0;
      noise[11:2] = value[9:0];
      noise[58:52] = value[16:10];
      return noise;
    endfunction

    function bit [63:0] leaf_noise();
      bit [63:0] value = random.next();
      bit [63:0] noise = '0;
      noise[9:8] = value[1:0];
      noise[5] = value[2];
      noise[52] = value[3];
      noise[58:55] = value[7:4];
      noise[63:59] = value[12:8];
      return noise;
    endfunction

    function bit [63:0] s1_table(bit [39:12] next, bit [1:0] ap_table = 0, bit uxn_table = 0, bit pxn_table = 0);
      bit [63:0] d = table_noise();
      d[1:0] = 2'b11;
      d[47:12] = {8'h0, next};
      d[62:61] = ap_table;
      d[60] = uxn_table;
      d[59] = pxn_table;
      return d;
    endfunction

    function bit [63:0] s1_leaf(int level, bit [39:12] output_page, bit [2:0] attr_index, bit [1:0] ap, bit af,
                                bit ng, bit pxn, bit uxn);
      bit [63:0] d = leaf_noise();
      d[0] = 1'b1;
      d[1] = level == 3;
      d[47:12] = {8'h0, output_page};
      if (level == 1)
        d[29:12] = '0;
      if (level == 2)
        d[20:12] = '0;
      d[4:2] = attr_index;
      d[7:6] = ap;
      d[10] = af;
      d[11] = ng;
      d[53] = pxn;
      d[54] = uxn;
      return d;
    endfunction

    function bit [63:0] s1_random_leaf(int level, bit [39:12] output_page, bit ng);
      bit [63:0] value = random.next();
      return s1_leaf(level, output_page, value[2:0], value[4:3], 1'b1, ng, value[5] & value[6], value[7] & value[8]);
    endfunction

    function bit [63:0] s2_table(bit [39:12] next);
      bit [63:0] d = table_noise();
      d[1:0] = 2'b11;
      d[47:12] = {8'h0, next};
      return d;
    endfunction

    function bit [63:0] s2_leaf(int level, bit [39:12] output_page, bit [2:0] memattr, bit [1:0] s2ap, bit af,
                                bit xn);
      bit [63:0] d = leaf_noise();
      d[0] = 1'b1;
      d[1] = level == 3;
      d[47:12] = {8'h0, output_page};
      if (level == 1)
        d[29:12] = '0;
      if (level == 2)
        d[20:12] = '0;
      d[4:2] = memattr;
      d[7:6] = s2ap;
      d[10] = af;
      d[54] = xn;
      return d;
    endfunction

    // a page that holds stage-1 tables is mapped readable, as S2AP 01 or 11
    function bit [63:0] s2_random_leaf(int level, bit [39:12] output_page, bit table_page = 0);
      bit [63:0] value = random.next();
      return s2_leaf(level, output_page, value[2:0], {value[4], value[3] | table_page}, 1'b1, value[5] & value[6]);
    endfunction

    // allocation

    // table pages anywhere from 64 MB to 48 GB, so that every address bit of a walk toggles; the first 64 MB are
    // left to the replayed cases
    function bit [39:12] new_pa_page(bit pair = 0);
      bit [39:12] page;
      do begin
        page = {2'b00, 26'(random.next())};
        if (pair)
          page[12] = 1'b0;
      end while (pa_used.exists(page) || (pair && pa_used.exists(page + 1)) || page[39:36] == 4'h3 || page[39:26] == 0);
      pa_used[page] = 1;
      if (pair)
        pa_used[page + 1] = 1;
      return page;
    endfunction

    // IPA pages of stage-1 tables, clear of the block pool, the data regions and the fault regions
    function bit [39:12] new_table_ipa(int k);
      bit [39:12] page;
      do begin
        page = {4'h0, 6'(random.range(3, 11)), 18'(random.next())};
      end while (ipa_used[k].exists(page));
      ipa_used[k][page] = 1;
      return page;
    endfunction

    function bit [39:12] random_data_pa(int level);
      bit [39:12] page = {4'h4 + 4'(random.range(0, 11)), 24'(random.next())};
      if (level == 1)
        page[29:12] = '0;
      if (level == 2)
        page[20:12] = '0;
      return page;
    endfunction

    function void add_context(int index, bit [7:0] vmid, bit stage2, bit enable = 1);
      bit [39:12] root = new_pa_page(1);
      contexts[index].vmid = vmid;
      contexts[index].enable = enable;
      contexts[index].stage2 = stage2;
      contexts[index].base = stage2 ? root[39:13] : 27'h0;
      if (stage2) begin
        for (int g = 0; g < 8; g++)
          s2_map(index, {4'h1, 6'(g), 30'h0}, 1, {random_data_pa(1), 12'h0});
        s2_map(index, {block_pool_next[index], 12'h0}, 2, {block_pool_pa[index], 12'h0}, 1'b1);
      end
    endfunction

    // stage 2

    function bit [39:0] s2_slot(int k, bit [39:0] ipa, int level);
      bit [39:0] table_address = {contexts[k].base, 13'h0};
      bit [39:0] address;
      bit [63:0] d;
      for (int l = 1; l <= level; l++) begin
        case (l)
          1: address = table_address + {ipa[39:30], 3'b0};
          2: address = table_address + {ipa[29:21], 3'b0};
          default: address = table_address + {ipa[20:12], 3'b0};
        endcase
        if (l == level)
          return address;
        d = model.peek(address);
        if (!(d[0] && d[1])) begin
          d = s2_table(new_pa_page());
          model.write(address, d);
        end
        table_address = {d[39:12], 12'h0};
      end
      return address;
    endfunction

    function void s2_map(int k, bit [39:0] ipa, int level, bit [39:0] pa, bit table_page = 0);
      model.write(s2_slot(k, ipa, level), s2_random_leaf(level, pa[39:12], table_page));
    endfunction

    // stage-1 tables live in IPA space, either in pages of their own or in a 2 MB stage-2 block
    function bit [39:12] new_table(int k);
      bit [39:12] ipa;
      bit [39:12] pa;
      if (!contexts[k].stage2) begin
        ipa = new_pa_page();
        backing[k][ipa] = ipa;
        return ipa;
      end
      if (table_pool != 1 && (table_pool == 2 || random.chance(50)) && block_pool_next[k][20:12] != 9'h1ff) begin
        ipa = block_pool_next[k];
        pa = block_pool_pa[k] + 28'(ipa[20:12]);
        block_pool_next[k]++;
      end else begin
        ipa = new_table_ipa(k);
        pa = new_pa_page();
        s2_map(k, {ipa, 12'h0}, 3, {pa, 12'h0}, 1'b1);
      end
      backing[k][ipa] = pa;
      return ipa;
    endfunction

    function bit [39:12] table_pa(int k, bit [39:12] ipa);
      if (!backing[k].exists(ipa))
        $fatal(1, "no backing for table %h", ipa);
      return backing[k][ipa];
    endfunction

    // stage-1 address spaces

    function address_space add_space(int index, bit [15:0] asid);
      address_space space = new;
      space.index = index;
      space.vmid = contexts[index].vmid;
      space.asid = asid;
      space.root = new_table(index);
      foreach (shared_level0[index][i])
        model.write({table_pa(index, space.root), 12'h0} + 40'(i * 8), shared_level0[index][i]);
      spaces.push_back(space);
      return space;
    endfunction

    // the upper half of VA is shared by every ASID of a VMID, so that global leaves agree
    function bit [39:12] shared_table(int k, int index);
      bit [63:0] value;
      bit [63:0] d;
      if (shared_level1[k].exists(index))
        return shared_level1[k][index];
      shared_level1[k][index] = new_table(k);
      value = random.next();
      d = s1_table(shared_level1[k][index], value[1:0] & {value[2], value[3]}, value[4] & value[5],
                   value[6] & value[7]);
      shared_level0[k][index] = d;
      foreach (spaces[i])
        if (spaces[i].index == k)
          model.write({table_pa(k, spaces[i].root), 12'h0} + 40'(index * 8), d);
      return shared_level1[k][index];
    endfunction

    // table IPA of the given level on the path of va, building tables down to it
    function bit [39:12] s1_table_of(address_space s, bit [47:0] va, int level);
      bit [39:12] table_ipa = s.root;
      bit [39:0] address;
      bit [63:0] d;
      bit [63:0] value;
      for (int l = 0; l < level; l++) begin
        if (l == 0 && va[47]) begin
          table_ipa = shared_table(s.index, int'(va[47:39]));
          continue;
        end
        address = s1_slot_at(s.index, table_ipa, va, l);
        d = model.peek(address);
        if (!(d[0] && d[1])) begin
          value = random.next();
          d = s1_table(new_table(s.index), value[1:0] & {value[2], value[3]}, value[4] & value[5] & value[6],
                       value[7] & value[8] & value[9]);
          model.write(address, d);
        end
        table_ipa = d[39:12];
      end
      return table_ipa;
    endfunction

    function bit [39:0] s1_slot_at(int k, bit [39:12] table_ipa, bit [47:0] va, int level);
      bit [11:0] offset;
      case (level)
        0: offset = {va[47:39], 3'b0};
        1: offset = {va[38:30], 3'b0};
        2: offset = {va[29:21], 3'b0};
        default: offset = {va[20:12], 3'b0};
      endcase
      return {table_pa(k, table_ipa), offset};
    endfunction

    function bit [39:0] s1_slot(address_space s, bit [47:0] va, int level);
      return s1_slot_at(s.index, s1_table_of(s, va, level), va, level);
    endfunction

    // data IPA of the given size, mapped at stage 2 by pages (kind 0), 2 MB blocks (1) or 1 GB blocks (2)
    function bit [39:12] data_ipa(int k, int level);
      return data_ipa_kind(k, level, level == 1 ? 2 : level == 2 ? random.range(1, 2) : random.range(0, 2));
    endfunction

    function bit [39:12] data_ipa_kind(int k, int level, int kind);
      bit [39:12] ipa;
      if (!contexts[k].stage2)
        return random_data_pa(level);
      case (kind)
        0: begin
          ipa = data_page_next[k];
          data_page_next[k] += 28'(random.range(1, 3));
          s2_map(k, {ipa, 12'h0}, 3, {random_data_pa(3), 12'h0});
        end
        1: begin
          ipa = {data_block_next[k], 9'h0};
          data_block_next[k]++;
          s2_map(k, {ipa, 12'h0}, 2, {random_data_pa(2), 12'h0});
          if (level == 3)
            ipa[20:12] = 9'(random.range(0, 511));
        end
        default: begin
          ipa = {4'h1, 3'h0, 3'(random.range(0, 7)), 18'h0};
          if (level >= 2)
            ipa[29:21] = 9'(random.range(0, 511));
          if (level == 3)
            ipa[20:12] = 9'(random.range(0, 511));
        end
      endcase
      return ipa;
    endfunction

    // level and descriptor address of the stage-2 leaf that maps ipa, or level 0 when there is none
    function int s2_leaf_level(int k, bit [39:12] ipa, output bit [39:0] slot);
      bit [63:0] d;
      slot = '0;
      if (!contexts[k].stage2)
        return 0;
      for (int level = 1; level <= 3; level++) begin
        slot = s2_slot(k, {ipa, 12'h0}, level);
        d = model.peek(slot);
        if (!d[0])
          return 0;
        if (level == 3 || !d[1])
          return level;
      end
      return 0;
    endfunction

    // copy of a table page, for moves that keep the content
    function void copy_page(bit [39:12] from, bit [39:12] to);
      bit [63:0] d;
      for (int i = 0; i < 512; i++) begin
        d = model.peek({from, 12'h0} + 40'(i * 8));
        if (d != 0)
          model.write({to, 12'h0} + 40'(i * 8), d);
      end
    endfunction

    // other valid descriptors in every used slot, so that a stale read gives another translation
    function void scramble_page(bit [39:12] page);
      bit [63:0] d;
      for (int i = 0; i < 512; i++) begin
        d = model.peek({page, 12'h0} + 40'(i * 8));
        if (d != 0)
          model.write({page, 12'h0} + 40'(i * 8), s1_random_leaf(3, random_data_pa(3), 1'b1));
      end
    endfunction

  endclass

endpackage
