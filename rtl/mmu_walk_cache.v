module mmu_walk_cache #(
  parameter NUM_WALKERS = 8
) (
  input  wire                       clk,
  input  wire                       reset,
  input  wire                       walk_cache_enable,
  input  wire                       inv_active,
  input  wire [1:0]                 inv_kind,
  input  wire [7:0]                 inv_vmid,
  input  wire [15:0]                inv_asid,
  input  wire [35:0]                inv_page,
  input  wire [1:0]                 inv_size,
  input  wire                       scan_valid,
  input  wire [7:0]                 scan_set,
  input  wire [NUM_WALKERS-1:0]     cache_lookup_valid,
  input  wire [NUM_WALKERS*8-1:0]   cache_lookup_index,
  input  wire [NUM_WALKERS*51-1:0]  cache_lookup_key,
  output wire [NUM_WALKERS-1:0]     cache_lookup_taken,
  output reg  [NUM_WALKERS-1:0]     cache_result_valid,
  output reg                        cache_result_hit,
  output reg  [27:0]                cache_result_pa,
  output reg  [1:0]                 cache_result_s2ap,
  output reg                        cache_result_xn,
  output reg  [3:0]                 cache_result_table,
  input  wire [NUM_WALKERS-1:0]     cache_fill_valid,
  input  wire [NUM_WALKERS*8-1:0]   cache_fill_index,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [NUM_WALKERS*128-1:0] cache_fill_entry,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [NUM_WALKERS-1:0]     cache_fill_taken,
  output reg                        init_done
);

  genvar w;

  // initialization sweep
  reg [7:0] init_index;

  always @(posedge clk) begin
    if (reset) begin
      init_index <= 8'd0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_index <= init_index + 8'd1;
      init_done <= (init_index == 8'd255);
    end
  end

  // fill arbiter
  reg  [NUM_WALKERS-1:0] fill_priority;

  wire [NUM_WALKERS-1:0] fill_masked = cache_fill_valid & fill_priority;
  wire [NUM_WALKERS-1:0] fill_masked_first = fill_masked & ~(fill_masked - 1'b1);
  wire [NUM_WALKERS-1:0] fill_request_first = cache_fill_valid & ~(cache_fill_valid - 1'b1);
  wire [NUM_WALKERS-1:0] fill_grant = (|fill_masked) ? fill_masked_first : fill_request_first;

  reg         fill_held;
  reg         fill_settled;
  reg [7:0]   fill_index;
  reg [111:0] fill_entry;

  wire fill_move;
  wire fill_load = !fill_held | fill_move;

  assign cache_fill_taken = fill_load ? fill_grant : {NUM_WALKERS{1'b0}};

  always @(posedge clk) begin
    if (reset)
      fill_priority <= {NUM_WALKERS{1'b0}};
    else if (fill_load & (|cache_fill_valid))
      fill_priority <= ~(fill_grant | (fill_grant - 1'b1));
  end

  reg [7:0]   fill_pick_index;
  reg [111:0] fill_pick_entry;

  always @* begin : fill_select
    integer k;
    fill_pick_index = 8'd0;
    fill_pick_entry = 112'd0;
    for (k = 0; k < NUM_WALKERS; k = k + 1) begin
      fill_pick_index = fill_pick_index | ({8{fill_grant[k]}} & cache_fill_index[k*8 +: 8]);
      fill_pick_entry = fill_pick_entry | ({112{fill_grant[k]}} & cache_fill_entry[k*128 +: 112]);
    end
  end

  // fill register compare
  wire fill_stage1 = fill_index[7];
  wire fill_poison;
  wire fill_block;

  mmu_inv_match fill_compare (
    .inv_active  (inv_active),
    .inv_kind    (inv_kind),
    .inv_vmid    (inv_vmid),
    .inv_asid    (inv_asid),
    .inv_page    (inv_page),
    .inv_size    (inv_size),
    .vmid        (fill_entry[8:1]),
    .asid        (fill_entry[24:9]),
    .va          ({fill_entry[51:25], 9'd0}),
    .ipa         (fill_stage1 ? fill_entry[79:52] : fill_entry[36:9]),
    .ipa_known   (1'b1),
    .poison      (fill_poison),
    .cache_block (fill_block)
  );

  // Stage-2 entries are dropped only by VMID or by their own IPA, stage-1 entries by the walk-cache fill block.
  wire fill_drop = fill_stage1 ? fill_block : (inv_kind[1] & fill_poison);

  // A fill spends one whole cycle under compare before it can move, so a match is registered before it moves.
  always @(posedge clk) begin
    if (reset) begin
      fill_held <= 1'b0;
      fill_settled <= 1'b0;
    end else begin
      fill_held <= walk_cache_enable & ((fill_load & (|cache_fill_valid)) | (fill_held & !fill_move & !fill_drop));
      fill_settled <= fill_held & !fill_move;
    end
  end

  always @(posedge clk) begin
    if (fill_load) begin
      fill_index <= fill_pick_index;
      fill_entry <= fill_pick_entry;
    end
  end

  wire [127:0] fill_word = {1'b0, ^fill_entry, 14'd0, fill_entry};

  // lookup arbiter
  reg  [NUM_WALKERS-1:0] lookup_priority;

  wire [NUM_WALKERS-1:0] lookup_masked = cache_lookup_valid & lookup_priority;
  wire [NUM_WALKERS-1:0] lookup_masked_first = lookup_masked & ~(lookup_masked - 1'b1);
  wire [NUM_WALKERS-1:0] lookup_request_first = cache_lookup_valid & ~(cache_lookup_valid - 1'b1);
  wire [NUM_WALKERS-1:0] lookup_grant = (|lookup_masked) ? lookup_masked_first : lookup_request_first;

  reg [7:0]  lookup_pick_index;
  reg [50:0] lookup_pick_key;
  reg [3:0]  lookup_pick_walker;

  always @* begin : lookup_select
    integer k;
    lookup_pick_index = 8'd0;
    lookup_pick_key = 51'd0;
    lookup_pick_walker = 4'd0;
    for (k = 0; k < NUM_WALKERS; k = k + 1) begin
      lookup_pick_index = lookup_pick_index | ({8{lookup_grant[k]}} & cache_lookup_index[k*8 +: 8]);
      lookup_pick_key = lookup_pick_key | ({51{lookup_grant[k]}} & cache_lookup_key[k*51 +: 51]);
      lookup_pick_walker = lookup_pick_walker | ({4{lookup_grant[k]}} & k[3:0]);
    end
  end

  // access register, one access a cycle
  reg        write_back;
  reg [7:0]  write_back_index;

  wire       scan_stage1_only = (inv_kind == 2'd0) & !inv_size[1];
  wire [7:0] scan_index = scan_stage1_only ? {1'b1, inv_page[15:9] ^ inv_vmid[6:0]} : scan_set;
  wire       take_write_back = init_done & write_back;
  wire       take_scan = init_done & !write_back & scan_valid;
  wire       fill_ready = fill_held & fill_settled;
  wire       take_lookup = init_done & !write_back & !scan_valid & !fill_ready & (|cache_lookup_valid);

  assign fill_move = init_done & !write_back & !scan_valid & fill_ready;
  assign cache_lookup_taken = take_lookup ? lookup_grant : {NUM_WALKERS{1'b0}};

  always @(posedge clk) begin
    if (reset)
      lookup_priority <= {NUM_WALKERS{1'b0}};
    else if (take_lookup)
      lookup_priority <= ~(lookup_grant | (lookup_grant - 1'b1));
  end

  reg         access_enable;
  reg         access_write;
  reg         access_lookup;
  reg         access_scan;
  reg [7:0]   access_index;
  reg [127:0] access_data;
  reg [50:0]  access_key;
  reg [3:0]   access_walker;

  always @(posedge clk) begin
    if (reset) begin
      access_enable <= 1'b0;
      access_write <= 1'b0;
      access_lookup <= 1'b0;
      access_scan <= 1'b0;
    end else begin
      access_enable <= !init_done | take_write_back | take_scan | fill_move | take_lookup;
      access_write <= !init_done | take_write_back | fill_move;
      access_lookup <= take_lookup;
      access_scan <= take_scan;
    end
  end

  always @(posedge clk) begin
    if (!init_done)
      access_index <= init_index;
    else if (take_write_back)
      access_index <= write_back_index;
    else if (take_scan)
      access_index <= scan_index;
    else if (fill_move)
      access_index <= fill_index;
    else
      access_index <= lookup_pick_index;
  end

  always @(posedge clk) begin
    access_data <= fill_move ? fill_word : 128'd0;
    access_key <= lookup_pick_key;
    access_walker <= lookup_pick_walker;
  end

  // macros
  /* verilator lint_off UNUSEDSIGNAL */
  wire [127:0] entry;
  /* verilator lint_on UNUSEDSIGNAL */

  mmu_sram_256x64 low_macro (
    .clk          (clk),
    .chip_enable  (access_enable),
    .write_enable (access_write),
    .address      (access_index),
    .write_data   (access_data[63:0]),
    .read_data    (entry[63:0])
  );

  mmu_sram_256x64 high_macro (
    .clk          (clk),
    .chip_enable  (access_enable),
    .write_enable (access_write),
    .address      (access_index),
    .write_data   (access_data[127:64]),
    .read_data    (entry[127:64])
  );

  // read stage
  reg        read_lookup;
  reg        read_scan;
  reg [7:0]  read_index;
  reg [50:0] read_key;
  reg [3:0]  read_walker;

  always @(posedge clk) begin
    if (reset) begin
      read_lookup <= 1'b0;
      read_scan <= 1'b0;
    end else begin
      read_lookup <= access_lookup;
      read_scan <= access_scan;
    end
  end

  always @(posedge clk) begin
    read_index <= access_index;
    read_key <= access_key;
    read_walker <= access_walker;
  end

  // entry compare
  wire        read_stage1 = read_index[7];
  wire        parity_good = !(^entry[126:0]);
  wire        valid = entry[0];
  wire        vmid_equal = (entry[8:1] == inv_vmid);
  wire [27:0] entry_ipa = read_stage1 ? entry[79:52] : entry[36:9];
  wire        ipa_high_equal = (entry_ipa[27:18] == inv_page[27:18]);
  wire        ipa_middle_equal = (entry_ipa[17:9] == inv_page[17:9]);
  wire        ipa_low_equal = (entry_ipa[8:0] == inv_page[8:0]);
  wire        ipa_match = ipa_high_equal & (inv_size[1] | ipa_middle_equal) & (inv_size != 2'd0 | ipa_low_equal);
  wire        va_match = (entry[51:34] == inv_page[35:18]) & (inv_size[1] | (entry[33:25] == inv_page[17:9]));
  wire        asid_equal = (entry[24:9] == inv_asid);

  reg scan_rule;

  always @* begin
    case (inv_kind)
      2'd0:    scan_rule = read_stage1 & va_match;
      2'd1:    scan_rule = read_stage1 & asid_equal;
      2'd2:    scan_rule = 1'b1;
      default: scan_rule = ipa_match;
    endcase
  end

  wire remove = read_scan & (!parity_good | (valid & vmid_equal & scan_rule));
  wire key_equal = read_stage1 ? (entry[51:1] == read_key) : (entry[36:1] == read_key[35:0]);
  wire hit = valid & parity_good & key_equal & !inv_active & walk_cache_enable;

  // write-back three cycles after the scan read
  always @(posedge clk) begin
    if (reset)
      write_back <= 1'b0;
    else
      write_back <= remove;
  end

  always @(posedge clk) begin
    write_back_index <= read_index;
  end

  // lookup result, two cycles after the lookup is taken
  generate
    for (w = 0; w < NUM_WALKERS; w = w + 1) begin : result
      always @(posedge clk) begin
        if (reset)
          cache_result_valid[w] <= 1'b0;
        else
          cache_result_valid[w] <= read_lookup & (read_walker == w);
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (read_lookup) begin
      cache_result_hit <= hit;
      cache_result_pa <= read_stage1 ? entry[107:80] : entry[64:37];
      cache_result_s2ap <= entry[66:65];
      cache_result_xn <= entry[67];
      cache_result_table <= entry[111:108];
    end
  end

endmodule
