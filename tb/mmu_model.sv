package mmu_model_pkg;

  typedef bit [36:0] word_address_t;

  typedef struct packed {
    bit [7:0]  tag;
    bit [27:0] base;
    bit [7:0]  vmid;
    bit [15:0] asid;
    bit [35:0] page;
  } request_t;

  // on a fault, attributes[3:0] holds the code
  typedef struct packed {
    bit [7:0]  tag;
    bit        fault;
    bit [1:0]  zero;
    bit [8:0]  attributes;
    bit [27:0] pa;
  } response_t;

  typedef struct packed {
    bit [7:0]  vmid;
    bit        enable;
    bit        stage2;
    bit [26:0] base;
  } context_t;

  typedef struct packed {
    bit [3:0]  fault;
    bit [8:0]  attributes;
    bit [27:0] pa;
    bit [27:0] ipa;
    bit [1:0]  size;
    bit        global;
  } translation_t;

  typedef struct {
    int        generation;
    bit [63:0] data;
    bit [1:0]  resp;
  } word_version_t;

  typedef struct {
    int       generation;
    context_t value;
  } context_version_t;

  localparam bit [3:0] FAULT_NONE = 4'd0;
  localparam bit [3:0] FAULT_S1_TRANSLATION = 4'd1;
  localparam bit [3:0] FAULT_S1_ACCESS = 4'd2;
  localparam bit [3:0] FAULT_S1_SIZE = 4'd3;
  localparam bit [3:0] FAULT_S2_TRANSLATION = 4'd4;
  localparam bit [3:0] FAULT_S2_ACCESS = 4'd5;
  localparam bit [3:0] FAULT_S2_SIZE = 4'd6;
  localparam bit [3:0] FAULT_EXTERNAL = 4'd7;
  localparam bit [3:0] FAULT_CONTEXT = 4'd8;
  localparam bit [3:0] FAULT_S2_PERMISSION = 4'd9;

  localparam bit [1:0] RESP_OKAY = 2'd0;
  localparam bit [1:0] RESP_SLVERR = 2'd2;
  localparam bit [1:0] RESP_DECERR = 2'd3;

  // xorshift64*, so that every run repeats whatever the simulator seeds
  class random_source;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0)
        state = 64'h1;
      void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_f491_4f6c_dd1d;
    endfunction

    function int range(int low, int high);
      bit [63:0] value;
      if (high <= low)
        return low;
      value = next();
      return low + int'(value[62:31] % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // page tables in memory and the sixteen contexts, both versioned by generation
  class reference_model;
    word_version_t    words [word_address_t][$];
    context_version_t contexts [16][$];
    int               generation;
    int               committed;

    function new();
      context_version_t initial_context;
      generation = 0;
      committed = 0;
      initial_context.generation = 0;
      initial_context.value = '0;
      for (int k = 0; k < 16; k++)
        contexts[k].push_back(initial_context);
    endfunction

    function int begin_change();
      generation++;
      return generation;
    endfunction

    function void commit();
      committed = generation;
    endfunction

    function void write(bit [39:0] address, bit [63:0] data, bit [1:0] resp = RESP_OKAY);
      word_address_t key = address[39:3];
      word_version_t version;
      version.generation = generation;
      version.data = data;
      version.resp = resp;
      if (words.exists(key) && words[key].size() > 0 && words[key][words[key].size() - 1].generation == generation)
        words[key][words[key].size() - 1] = version;
      else
        words[key].push_back(version);
    endfunction

    function void read(word_address_t key, int at, output bit [63:0] data, output bit [1:0] resp);
      data = '0;
      resp = RESP_OKAY;
      if (!words.exists(key))
        return;
      for (int i = words[key].size() - 1; i >= 0; i--) begin
        if (words[key][i].generation <= at) begin
          data = words[key][i].data;
          resp = words[key][i].resp;
          return;
        end
      end
    endfunction

    function bit [63:0] peek(bit [39:0] address);
      bit [63:0] data;
      bit [1:0] resp;
      read(address[39:3], generation, data, resp);
      return data;
    endfunction

    function void set_context(int index, context_t value);
      context_version_t version;
      version.generation = generation;
      version.value = value;
      if (contexts[index][contexts[index].size() - 1].generation == generation)
        contexts[index][contexts[index].size() - 1] = version;
      else
        contexts[index].push_back(version);
    endfunction

    function context_t context_at(int index, int at);
      for (int i = contexts[index].size() - 1; i >= 0; i--)
        if (contexts[index][i].generation <= at)
          return contexts[index][i].value;
      return '0;
    endfunction

    // after a block reset every context is zero
    function void reset_contexts();
      void'(begin_change());
      for (int k = 0; k < 16; k++)
        set_context(k, '0);
      commit();
    endfunction

    // a table address must be readable at stage 2; the final IPA takes S2AP into the attributes
    function bit [3:0] stage2(bit [39:12] ipa, bit table_read, context_t ctx, int at, ref word_address_t path[$],
                              output bit [39:12] pa, output bit [1:0] s2ap, output bit xn);
      bit [39:0] table_address;
      bit [39:0] address;
      bit [63:0] descriptor;
      bit [1:0] resp;
      pa = ipa;
      s2ap = 2'b11;
      xn = 1'b0;
      if (!ctx.stage2)
        return FAULT_NONE;
      table_address = {ctx.base, 13'b0};
      for (int level = 1; level <= 3; level++) begin
        case (level)
          1: address = table_address + {ipa[39:30], 3'b0};
          2: address = table_address + {ipa[29:21], 3'b0};
          default: address = table_address + {ipa[20:12], 3'b0};
        endcase
        path.push_back(address[39:3]);
        read(address[39:3], at, descriptor, resp);
        if (resp[1])
          return FAULT_EXTERNAL;
        if (!descriptor[0])
          return FAULT_S2_TRANSLATION;
        if (level == 3 && !descriptor[1])
          return FAULT_S2_TRANSLATION;
        if (descriptor[47:40] != 0)
          return FAULT_S2_SIZE;
        if (level < 3 && descriptor[1]) begin
          table_address = {descriptor[39:12], 12'b0};
          continue;
        end
        if (!descriptor[10])
          return FAULT_S2_ACCESS;
        case (level)
          1: pa = {descriptor[39:30], ipa[29:12]};
          2: pa = {descriptor[39:21], ipa[20:12]};
          default: pa = descriptor[39:12];
        endcase
        s2ap = descriptor[7:6];
        xn = descriptor[54];
        if (table_read && !s2ap[0])
          return FAULT_S2_PERMISSION;
        return FAULT_NONE;
      end
      return FAULT_S2_TRANSLATION;
    endfunction

    // the walk of the specification; path gets every descriptor address that a cold walk reads
    function translation_t translate(request_t request, int at, ref word_address_t path[$]);
      translation_t result;
      context_t ctx;
      bit [39:0] table_ipa;
      bit [39:0] descriptor_ipa;
      bit [39:12] descriptor_page;
      bit [39:0] address;
      bit [63:0] descriptor;
      bit [1:0] resp;
      bit [1:0] ap_table;
      bit uxn_table;
      bit pxn_table;
      bit [39:12] output_ipa;
      bit [39:12] output_pa;
      bit [1:0] s2ap;
      bit xn;
      bit [3:0] fault;
      bit [1:0] unused_s2ap;
      bit unused_xn;
      bit [47:12] va;

      result = '0;
      va = request.page;
      ctx = context_at(request.vmid[3:0], at);
      if (!ctx.enable || ctx.vmid != request.vmid) begin
        result.fault = FAULT_CONTEXT;
        return result;
      end

      table_ipa = {request.base, 12'b0};
      ap_table = 0;
      uxn_table = 0;
      pxn_table = 0;
      for (int level = 0; level <= 3; level++) begin
        case (level)
          0: descriptor_ipa = table_ipa + {va[47:39], 3'b0};
          1: descriptor_ipa = table_ipa + {va[38:30], 3'b0};
          2: descriptor_ipa = table_ipa + {va[29:21], 3'b0};
          default: descriptor_ipa = table_ipa + {va[20:12], 3'b0};
        endcase
        fault = stage2(descriptor_ipa[39:12], 1'b1, ctx, at, path, descriptor_page, unused_s2ap, unused_xn);
        if (fault != FAULT_NONE) begin
          result.fault = fault;
          return result;
        end
        address = {descriptor_page, descriptor_ipa[11:0]};
        path.push_back(address[39:3]);
        read(address[39:3], at, descriptor, resp);
        if (resp[1]) begin
          result.fault = FAULT_EXTERNAL;
          return result;
        end
        if (!descriptor[0] || (level == 0 && !descriptor[1]) || (level == 3 && !descriptor[1])) begin
          result.fault = FAULT_S1_TRANSLATION;
          return result;
        end
        if (descriptor[47:40] != 0) begin
          result.fault = FAULT_S1_SIZE;
          return result;
        end
        if (level < 3 && descriptor[1]) begin
          ap_table |= descriptor[62:61];
          uxn_table |= descriptor[60];
          pxn_table |= descriptor[59];
          table_ipa = {descriptor[39:12], 12'b0};
          continue;
        end
        if (!descriptor[10]) begin
          result.fault = FAULT_S1_ACCESS;
          return result;
        end
        case (level)
          1: begin
            output_ipa = {descriptor[39:30], va[29:12]};
            result.size = 2'd2;
          end
          2: begin
            output_ipa = {descriptor[39:21], va[20:12]};
            result.size = 2'd1;
          end
          default: begin
            output_ipa = descriptor[39:12];
            result.size = 2'd0;
          end
        endcase
        result.global = !descriptor[11];
        fault = stage2(output_ipa, 1'b0, ctx, at, path, output_pa, s2ap, xn);
        if (fault != FAULT_NONE) begin
          result = '0;
          result.fault = fault;
          return result;
        end
        result.ipa = output_ipa;
        result.pa = output_pa;
        result.attributes[2:0] = descriptor[4:2];
        result.attributes[3] = descriptor[6] & !ap_table[0];
        result.attributes[4] = descriptor[7] | ap_table[1];
        result.attributes[5] = descriptor[54] | uxn_table | xn;
        result.attributes[6] = descriptor[53] | pxn_table | xn;
        result.attributes[7] = s2ap[1];
        result.attributes[8] = s2ap[0];
        return result;
      end
      result.fault = FAULT_S1_TRANSLATION;
      return result;
    endfunction

    function translation_t translate_now(request_t request);
      word_address_t path[$];
      return translate(request, generation, path);
    endfunction

    function void cold_path(request_t request, int at, ref word_address_t path[$]);
      void'(translate(request, at, path));
    endfunction
  endclass

  function automatic response_t response_of(translation_t translation, bit [7:0] tag);
    response_t response;
    response = '0;
    response.tag = tag;
    response.fault = translation.fault != FAULT_NONE;
    response.attributes = response.fault ? 9'(translation.fault) : translation.attributes;
    response.pa = response.fault ? 28'h0 : translation.pa;
    return response;
  endfunction

  function automatic bit [3:0] fault_code(response_t response);
    return response.fault ? response.attributes[3:0] : FAULT_NONE;
  endfunction

  // a fault carries its code in [31:28] and zero in the rest of [38:0]
  function automatic bit well_formed(response_t response);
    if (response.zero != 0)
      return 0;
    if (!response.fault)
      return 1;
    return response.pa == 0 && response.attributes[8:4] == 0 && response.attributes[3:0] != FAULT_NONE &&
           response.attributes[3:0] <= FAULT_S2_PERMISSION;
  endfunction

  function automatic string response_text(response_t response);
    if (response.fault)
      return $sformatf("fault=%0d tag=%02h (%012h)", response.attributes[3:0], response.tag, response);
    return $sformatf("pa=%07h attr=%03h tag=%02h%s", response.pa, response.attributes, response.tag,
                     response.zero != 0 ? $sformatf(" bits 38:37=%b", response.zero) : "");
  endfunction

  function automatic string request_text(request_t request);
    return $sformatf("va=%012h asid=%04h vmid=%02h base=%07h tag=%02h", {request.page, 12'h0}, request.asid,
                     request.vmid, request.base, request.tag);
  endfunction

endpackage
