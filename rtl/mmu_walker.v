module mmu_walker (
  input  wire         clk,
  input  wire         reset,
  input  wire         reset_next,
  input  wire         scan_en,
  output wire         idle,
  input  wire         start_next,
  input  wire         start_valid,
  input  wire [95:0]  start_data,
  input  wire [2:0]   start_port,
  input  wire [1:0]   start_way,
  input  wire         start_epoch,
  input  wire [127:0] context_vmid,
  input  wire [15:0]  context_enable,
  input  wire [15:0]  context_stage2_enable,
  input  wire [431:0] context_base,
  input  wire         walk_cache_enable,
  input  wire         inv_active,
  input  wire [1:0]   inv_kind,
  input  wire [7:0]   inv_vmid,
  input  wire [15:0]  inv_asid,
  input  wire [35:0]  inv_page,
  input  wire [1:0]   inv_size,
  output wire         read_valid,
  output wire [39:3]  read_address,
  input  wire         read_taken,
  input  wire         read_done,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [63:0]  read_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire         read_error,
  output wire         cache_lookup_valid,
  output wire [7:0]   cache_lookup_index,
  output wire [50:0]  cache_lookup_key,
  input  wire         cache_lookup_taken,
  input  wire         cache_result_valid,
  input  wire         cache_result_hit,
  input  wire [27:0]  cache_result_pa,
  input  wire [1:0]   cache_result_s2ap,
  input  wire         cache_result_xn,
  input  wire [3:0]   cache_result_table,
  output reg          cache_fill_valid,
  output wire [7:0]   cache_fill_index,
  output wire [127:0] cache_fill_entry,
  input  wire         cache_fill_taken,
  output wire         response_soon,
  output reg          response_valid,
  output wire [2:0]   response_port,
  output wire [47:0]  response_data,
  output wire         response_epoch,
  input  wire         response_taken,
  output reg          fill_valid,
  output wire [1:0]   fill_way,
  output wire [35:0]  fill_va,
  output wire [15:0]  fill_asid,
  output wire [7:0]   fill_vmid,
  output wire [1:0]   fill_size,
  output wire         fill_global,
  output wire [27:0]  fill_pa,
  output wire [27:0]  fill_ipa,
  output wire [8:0]   fill_attr,
  input  wire         fill_taken
);

  localparam [3:0] IDLE = 4'd0;
  localparam [3:0] START = 4'd1;
  localparam [3:0] S1_LOOKUP = 4'd2;
  localparam [3:0] S1_RESULT = 4'd3;
  localparam [3:0] S2_BEGIN = 4'd4;
  localparam [3:0] S2_LOOKUP = 4'd5;
  localparam [3:0] S2_RESULT = 4'd6;
  localparam [3:0] S2_READ = 4'd7;
  localparam [3:0] S2_WAIT = 4'd8;
  localparam [3:0] S2_CHECK = 4'd9;
  localparam [3:0] S2_DONE = 4'd10;
  localparam [3:0] S1_READ = 4'd11;
  localparam [3:0] S1_WAIT = 4'd12;
  localparam [3:0] S1_CHECK = 4'd13;
  localparam [3:0] FINISH = 4'd14;

  localparam [3:0] FAULT_S1_TRANSLATION = 4'd1;
  localparam [3:0] FAULT_S1_ACCESS = 4'd2;
  localparam [3:0] FAULT_S1_SIZE = 4'd3;
  localparam [3:0] FAULT_S2_TRANSLATION = 4'd4;
  localparam [3:0] FAULT_S2_ACCESS = 4'd5;
  localparam [3:0] FAULT_S2_SIZE = 4'd6;
  localparam [3:0] FAULT_EXTERNAL = 4'd7;
  localparam [3:0] FAULT_CONTEXT = 4'd8;
  localparam [3:0] FAULT_S2_PERMISSION = 4'd9;

  reg [3:0] state;

  // walker clock
  reg  walker_enable;
  wire walker_clk;

  always @(posedge clk) begin
    walker_enable <= reset_next | start_next | start_valid | (state != IDLE);
  end

  mmu_clock_gate gate (
    .clk         (clk),
    .enable      (walker_enable),
    .test_enable (scan_en),
    .gated_clk   (walker_clk)
  );

  // request
  reg [35:0] va;
  reg [15:0] asid;
  reg [7:0]  vmid;
  reg [7:0]  tag;
  reg [2:0]  port;
  reg [1:0]  way;
  reg        epoch;

  always @(posedge walker_clk) begin
    if (start_valid) begin
      va <= start_data[35:0];
      asid <= start_data[51:36];
      vmid <= start_data[59:52];
      tag <= start_data[95:88];
      port <= start_port;
      way <= start_way;
      epoch <= start_epoch;
    end
  end

  // context, read once at the start
  wire [3:0] context_index = start_data[55:52];

  reg        context_fault;
  reg        stage2_on;
  reg [26:0] stage2_base;

  always @(posedge walker_clk) begin
    if (start_valid) begin
      context_fault <= !context_enable[context_index] | (context_vmid[context_index*8 +: 8] != start_data[59:52]);
      stage2_on <= context_stage2_enable[context_index];
      stage2_base <= context_base[context_index*27 +: 27];
    end
  end

  // descriptor register
  reg        desc_error;
  reg        desc_valid;
  reg        desc_table;
  reg [2:0]  desc_attr_index;
  reg [1:0]  desc_ap;
  reg        desc_af;
  reg        desc_ng;
  reg        desc_high;
  reg [27:0] desc_address;
  reg        desc_pxn;
  reg        desc_uxn;
  reg [3:0]  desc_table_attr;

  always @(posedge walker_clk) begin
    if (read_done) begin
      desc_error <= read_error;
      desc_valid <= read_data[0];
      desc_table <= read_data[1];
      desc_attr_index <= read_data[4:2];
      desc_ap <= read_data[7:6];
      desc_af <= read_data[10];
      desc_ng <= read_data[11];
      desc_high <= |read_data[47:40];
      desc_address <= read_data[39:12];
      desc_pxn <= read_data[53];
      desc_uxn <= read_data[54];
      desc_table_attr <= read_data[62:59];
    end
  end

  // invalidate compare
  reg        poison;
  reg        cache_block;
  reg        ipa_known;
  reg [27:0] ipa;

  wire poison_match;
  wire block_match;

  mmu_inv_match compare (
    .inv_active  (inv_active),
    .inv_kind    (inv_kind),
    .inv_vmid    (inv_vmid),
    .inv_asid    (inv_asid),
    .inv_page    (inv_page),
    .inv_size    (inv_size),
    .vmid        (vmid),
    .asid        (asid),
    .va          (va),
    .ipa         (ipa),
    .ipa_known   (ipa_known),
    .poison      (poison_match),
    .cache_block (block_match)
  );

  wire poison_next = poison | poison_match;
  wire cache_block_next = cache_block | block_match;

  always @(posedge walker_clk) begin
    if (reset | start_valid) begin
      poison <= 1'b0;
      cache_block <= 1'b0;
    end else begin
      poison <= poison_next;
      cache_block <= cache_block_next;
    end
  end

  // walk state
  reg [1:0]  level;
  reg [1:0]  stage2_level;
  reg        table_cached;
  reg        stage1_fill_sent;
  reg        cache_fill_stage1;
  reg [27:0] pa;
  reg [1:0]  s2ap;
  reg        xn;
  reg [1:0]  table_ap;
  reg        table_uxn;
  reg        table_pxn;
  reg [2:0]  leaf_attr_index;
  reg [1:0]  leaf_ap;
  reg        leaf_ng;
  reg        leaf_pxn;
  reg        leaf_uxn;
  reg [1:0]  size;
  reg [8:0]  attr;
  reg [3:0]  fault;

  wire cache_usable = walk_cache_enable & !inv_active;
  wire cache_fill_allowed = walk_cache_enable & !cache_block_next;

  // stage-2 leaf output and stage-1 leaf IPA
  wire [27:0] stage2_leaf_pa = (stage2_level == 2'd1) ? {desc_address[27:18], ipa[17:0]} :
                               (stage2_level == 2'd2) ? {desc_address[27:9], ipa[8:0]} :
                               desc_address;
  wire [27:0] stage1_leaf_ipa = (level == 2'd1) ? {desc_address[27:18], va[17:0]} :
                                (level == 2'd2) ? {desc_address[27:9], va[8:0]} :
                                desc_address;

  // stage-1 descriptor checks
  wire stage1_block_illegal = !desc_table & ((level == 2'd0) | (level == 2'd3));
  wire stage1_next_table = desc_table & (level != 2'd3);
  wire stage1_fill_now = (level == 2'd3) & !table_cached & !stage1_fill_sent & cache_fill_allowed;

  // stage-2 descriptor checks
  wire stage2_page_illegal = !desc_table & (stage2_level == 2'd3);
  wire stage2_next_table = desc_table & (stage2_level != 2'd3);

  reg [3:0] fault_code;
  reg       fault_now;

  always @* begin
    fault_now = 1'b0;
    fault_code = 4'd0;
    case (state)
      START: begin
        fault_now = context_fault;
        fault_code = FAULT_CONTEXT;
      end
      S2_CHECK: begin
        fault_now = desc_error | !desc_valid | stage2_page_illegal | desc_high | (!stage2_next_table & !desc_af);
        fault_code = desc_error ? FAULT_EXTERNAL :
                     (!desc_valid | stage2_page_illegal) ? FAULT_S2_TRANSLATION :
                     desc_high ? FAULT_S2_SIZE :
                     FAULT_S2_ACCESS;
      end
      S2_DONE: begin
        fault_now = !ipa_known & !s2ap[0];
        fault_code = FAULT_S2_PERMISSION;
      end
      S1_CHECK: begin
        fault_now = !cache_fill_valid &
                    (desc_error | !desc_valid | stage1_block_illegal | desc_high | (!stage1_next_table & !desc_af));
        fault_code = desc_error ? FAULT_EXTERNAL :
                     (!desc_valid | stage1_block_illegal) ? FAULT_S1_TRANSLATION :
                     desc_high ? FAULT_S1_SIZE :
                     FAULT_S1_ACCESS;
      end
      default: begin
        fault_now = 1'b0;
        fault_code = 4'd0;
      end
    endcase
  end

  always @(posedge walker_clk) begin
    if (reset) begin
      state <= IDLE;
    end else if (fault_now) begin
      state <= FINISH;
    end else begin
      case (state)
        IDLE:
          if (start_valid)
            state <= START;
        START:
          state <= cache_usable ? S1_LOOKUP : S2_BEGIN;
        S1_LOOKUP:
          if (cache_lookup_taken)
            state <= S1_RESULT;
        S1_RESULT:
          if (cache_result_valid)
            state <= cache_result_hit ? S1_READ : S2_BEGIN;
        S2_BEGIN:
          state <= !stage2_on ? S2_DONE : cache_usable ? S2_LOOKUP : S2_READ;
        S2_LOOKUP:
          if (cache_lookup_taken)
            state <= S2_RESULT;
        S2_RESULT:
          if (cache_result_valid)
            state <= cache_result_hit ? S2_DONE : S2_READ;
        S2_READ:
          if (read_taken)
            state <= S2_WAIT;
        S2_WAIT:
          if (read_done)
            state <= S2_CHECK;
        S2_CHECK:
          state <= stage2_next_table ? S2_READ : S2_DONE;
        S2_DONE:
          state <= ipa_known ? FINISH : S1_READ;
        S1_READ:
          if (read_taken)
            state <= S1_WAIT;
        S1_WAIT:
          if (read_done)
            state <= S1_CHECK;
        S1_CHECK:
          if (!cache_fill_valid & !stage1_fill_now)
            state <= S2_BEGIN;
        FINISH:
          if (!response_valid & !fill_valid & !cache_fill_valid)
            state <= IDLE;
        default:
          state <= IDLE;
      endcase
    end
  end

  // addresses and levels, a fault clears the PA for the response
  always @(posedge walker_clk) begin
    if (fault_now)
      pa <= 28'd0;
    else case (state)
      IDLE: begin
        ipa <= start_data[87:60];
        ipa_known <= 1'b0;
        level <= 2'd0;
        table_cached <= 1'b0;
        stage1_fill_sent <= 1'b0;
        table_ap <= 2'd0;
        table_uxn <= 1'b0;
        table_pxn <= 1'b0;
      end
      S1_RESULT:
        if (cache_result_valid & cache_result_hit) begin
          pa <= cache_result_pa;
          {table_pxn, table_uxn, table_ap} <= cache_result_table;
          level <= 2'd3;
          table_cached <= 1'b1;
        end
      S2_BEGIN: begin
        if (!stage2_on) begin
          pa <= ipa;
          s2ap <= 2'b11;
          xn <= 1'b0;
        end
        stage2_level <= 2'd1;
      end
      S2_RESULT:
        if (cache_result_valid & cache_result_hit) begin
          pa <= cache_result_pa;
          s2ap <= cache_result_s2ap;
          xn <= cache_result_xn;
        end
      S2_CHECK:
        if (stage2_next_table) begin
          pa <= desc_address;
          stage2_level <= stage2_level + 2'd1;
        end else begin
          pa <= stage2_leaf_pa;
          s2ap <= desc_ap;
          xn <= desc_uxn;
        end
      S1_CHECK:
        if (!cache_fill_valid & stage1_next_table) begin
          ipa <= desc_address;
          level <= level + 2'd1;
          table_ap <= table_ap | desc_table_attr[3:2];
          table_uxn <= table_uxn | desc_table_attr[1];
          table_pxn <= table_pxn | desc_table_attr[0];
        end else if (!cache_fill_valid & stage1_fill_now) begin
          stage1_fill_sent <= 1'b1;
        end else if (!cache_fill_valid) begin
          ipa <= stage1_leaf_ipa;
          ipa_known <= 1'b1;
          leaf_attr_index <= desc_attr_index;
          leaf_ap <= desc_ap;
          leaf_ng <= desc_ng;
          leaf_pxn <= desc_pxn;
          leaf_uxn <= desc_uxn;
          size <= (level == 2'd1) ? 2'd2 : (level == 2'd2) ? 2'd1 : 2'd0;
        end
      default: ;
    endcase
  end

  // result
  always @(posedge walker_clk) begin
    if (fault_now) begin
      fault <= fault_code;
      attr <= 9'd0;
    end else if (state == IDLE) begin
      fault <= 4'd0;
    end else if ((state == S2_DONE) & ipa_known) begin
      attr <= {s2ap[0],
               s2ap[1],
               leaf_pxn | table_pxn | xn,
               leaf_uxn | table_uxn | xn,
               leaf_ap[1] | table_ap[1],
               leaf_ap[0] & !table_ap[0],
               leaf_attr_index};
    end
  end

  // outputs held until taken
  wire finishing = (state == S2_DONE) & ipa_known;

  always @(posedge walker_clk) begin
    if (reset | (state == IDLE)) begin
      response_valid <= 1'b0;
      fill_valid <= 1'b0;
    end else if (fault_now) begin
      response_valid <= 1'b1;
      fill_valid <= 1'b0;
    end else if (finishing) begin
      response_valid <= 1'b1;
      fill_valid <= !poison_next;
    end else begin
      response_valid <= response_valid & !response_taken;
      fill_valid <= fill_valid & !fill_taken & !poison_next;
    end
  end

  wire stage2_fill_now = (state == S2_CHECK) & !fault_now & !stage2_next_table & cache_fill_allowed;
  wire stage1_fill_start = (state == S1_CHECK) & !cache_fill_valid & !fault_now & !stage1_next_table &
                           stage1_fill_now;

  // No fill is pending at another fault. A fault 9 keeps the stage-2 fill of the table's IPA, which is correct, and
  // FINISH waits for it.
  always @(posedge walker_clk) begin
    if (reset | (state == IDLE)) begin
      cache_fill_valid <= 1'b0;
      cache_fill_stage1 <= 1'b0;
    end else if (stage2_fill_now | stage1_fill_start) begin
      cache_fill_valid <= 1'b1;
      cache_fill_stage1 <= stage1_fill_start;
    end else begin
      cache_fill_valid <= cache_fill_valid & !cache_fill_taken & cache_fill_allowed;
    end
  end

  assign idle = (state == IDLE);
  assign response_soon = response_valid | (state == START) | (state == S2_CHECK) | (state == S1_CHECK) |
                         (state == S2_DONE);

  // descriptor read
  wire       stage2_read = (state == S2_READ);
  wire [8:0] stage1_index = (level == 2'd0) ? va[35:27] :
                            (level == 2'd1) ? va[26:18] :
                            (level == 2'd2) ? va[17:9] :
                            va[8:0];
  wire [8:0] stage2_index = (stage2_level == 2'd2) ? ipa[17:9] : ipa[8:0];

  assign read_valid = stage2_read | (state == S1_READ);
  assign read_address = (stage2_read & (stage2_level == 2'd1)) ? {stage2_base, ipa[27:18]} :
                        {pa, stage2_read ? stage2_index : stage1_index};

  // walk cache lookup and fill
  wire       stage1_lookup = (state == S1_LOOKUP);
  wire [7:0] stage1_index_cache = {1'b1, va[15:9] ^ vmid[6:0]};
  wire [7:0] stage2_index_cache = {1'b0, ipa[6:0] ^ vmid[6:0]};

  assign cache_lookup_valid = stage1_lookup | (state == S2_LOOKUP);
  assign cache_lookup_index = stage1_lookup ? stage1_index_cache : stage2_index_cache;
  assign cache_lookup_key = stage1_lookup ? {va[35:9], asid, vmid} : {15'd0, ipa, vmid};

  assign cache_fill_index = cache_fill_stage1 ? stage1_index_cache : stage2_index_cache;
  assign cache_fill_entry = cache_fill_stage1 ?
                            {16'd0, table_pxn, table_uxn, table_ap, pa, ipa, va[35:9], asid, vmid, 1'b1} :
                            {60'd0, xn, s2ap, pa, ipa, vmid, 1'b1};

  // response and TLB fill
  assign response_port = port;
  assign response_epoch = epoch;
  assign response_data = {tag, fault != 4'd0, 2'd0, attr[8:4], attr[3:0] | fault, pa};

  assign fill_way = way;
  assign fill_va = va;
  assign fill_asid = asid;
  assign fill_vmid = vmid;
  assign fill_size = size;
  assign fill_global = !leaf_ng;
  assign fill_pa = pa;
  assign fill_ipa = ipa;
  assign fill_attr = attr;

endmodule
