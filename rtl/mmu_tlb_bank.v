module mmu_tlb_bank #(
  parameter BANK = 0,
  parameter NUM_WALKERS = 8
) (
  input  wire                      clk,
  input  wire                      reset,
  input  wire                      reset_next,
  input  wire                      scan_en,

  input  wire [7:0]                request_bank,
  input  wire                      lookup_valid,
  input  wire [2:0]                lookup_port,
  input  wire [95:0]               lookup_data,
  input  wire                      lookup_epoch,
  output wire                      lookup_open,
  output reg                       read_lookup,
  output reg  [2:0]                read_port,

  output reg                       hit_valid,
  output wire [2:0]                hit_port,
  output wire [47:0]               hit_data,
  output wire                      hit_epoch,

  output reg                       miss_valid,
  output wire [2:0]                miss_port,
  output wire [95:0]               miss_data,
  output reg  [1:0]                miss_way,
  output wire                      miss_epoch,

  input  wire [NUM_WALKERS-1:0]    fill_valid,
  input  wire [NUM_WALKERS*2-1:0]  fill_way,
  input  wire [NUM_WALKERS*36-1:0] fill_va,
  input  wire [NUM_WALKERS*16-1:0] fill_asid,
  input  wire [NUM_WALKERS*8-1:0]  fill_vmid,
  input  wire [NUM_WALKERS*2-1:0]  fill_size,
  input  wire [NUM_WALKERS-1:0]    fill_global,
  input  wire [NUM_WALKERS*28-1:0] fill_pa,
  input  wire [NUM_WALKERS*28-1:0] fill_ipa,
  input  wire [NUM_WALKERS*9-1:0]  fill_attr,
  output wire [NUM_WALKERS-1:0]    fill_taken,

  input  wire                      inv_active,
  input  wire [1:0]                inv_kind,
  input  wire [7:0]                inv_vmid,
  input  wire [15:0]               inv_asid,
  input  wire [35:0]               inv_page,
  input  wire [1:0]                inv_size,

  input  wire                      scan_soon,
  input  wire                      scan_valid,
  input  wire [7:0]                scan_set,
  input  wire [3:0]                scan_bank_mask,

  output reg                       init_done
);

  localparam FILL_WIDTH = 128;
  localparam [1:0] BANK_INDEX = BANK;

  genvar w;

  // initialization sweep
  reg [7:0] init_set;

  always @(posedge clk) begin
    if (reset) begin
      init_set <= 8'd0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_set <= init_set + 8'd1;
      init_done <= (init_set == 8'd255);
    end
  end

  // victim lfsr, x^8 + x^6 + x^5 + x^4 + 1
  reg [7:0] lfsr;

  always @(posedge clk) begin
    if (reset)
      lfsr <= 8'h01;
    else
      lfsr <= {lfsr[6:0], lfsr[7] ^ lfsr[5] ^ lfsr[4] ^ lfsr[3]};
  end

  // fill arbiter over the walkers
  wire [NUM_WALKERS-1:0] fill_request;
  wire [FILL_WIDTH-1:0]  fill_bundle [0:NUM_WALKERS-1];

  generate
    for (w = 0; w < NUM_WALKERS; w = w + 1) begin : walker
      assign fill_request[w] = fill_valid[w] & (fill_va[w*36 +: 2] == BANK_INDEX);
      assign fill_bundle[w] = {fill_way[w*2 +: 2],
                               fill_va[w*36+2 +: 34],
                               fill_asid[w*16 +: 16],
                               fill_vmid[w*8 +: 8],
                               fill_size[w*2 +: 2],
                               fill_global[w],
                               fill_pa[w*28 +: 28],
                               fill_ipa[w*28 +: 28],
                               fill_attr[w*9 +: 9]};
    end
  endgenerate

  reg                    fill_held;
  reg                    fill_settled;
  reg [NUM_WALKERS-1:0]  fill_priority;

  wire [NUM_WALKERS-1:0] fill_masked = fill_request & fill_priority;
  wire [NUM_WALKERS-1:0] fill_masked_first = fill_masked & ~(fill_masked - 1'b1);
  wire [NUM_WALKERS-1:0] fill_request_first = fill_request & ~(fill_request - 1'b1);
  wire [NUM_WALKERS-1:0] fill_grant = (|fill_masked) ? fill_masked_first : fill_request_first;
  wire                   fill_load = !fill_held & (|fill_request);

  assign fill_taken = fill_load ? fill_grant : {NUM_WALKERS{1'b0}};

  always @(posedge clk) begin
    if (reset)
      fill_priority <= {NUM_WALKERS{1'b0}};
    else if (fill_load)
      fill_priority <= ~(fill_grant | (fill_grant - 1'b1));
  end

  reg [FILL_WIDTH-1:0] fill_pick;
  integer walker_index;

  always @* begin
    fill_pick = {FILL_WIDTH{1'b0}};
    for (walker_index = 0; walker_index < NUM_WALKERS; walker_index = walker_index + 1)
      fill_pick = fill_pick | ({FILL_WIDTH{fill_grant[walker_index]}} & fill_bundle[walker_index]);
  end

  // fill register
  reg [1:0]  fill_entry_way;
  reg [33:0] fill_entry_va;
  reg [15:0] fill_entry_asid;
  reg [7:0]  fill_entry_vmid;
  reg [1:0]  fill_entry_size;
  reg        fill_entry_global;
  reg [27:0] fill_entry_pa;
  reg [27:0] fill_entry_ipa;
  reg [8:0]  fill_entry_attr;

  always @(posedge clk) begin
    if (fill_load)
      {fill_entry_way, fill_entry_va, fill_entry_asid, fill_entry_vmid, fill_entry_size, fill_entry_global,
       fill_entry_pa, fill_entry_ipa, fill_entry_attr} <= fill_pick;
  end

  wire fill_poison;
  wire fill_match = fill_held & fill_poison;

  /* verilator lint_off PINCONNECTEMPTY */
  mmu_inv_match fill_compare (
    .inv_active  (inv_active),
    .inv_kind    (inv_kind),
    .inv_vmid    (inv_vmid),
    .inv_asid    (inv_asid),
    .inv_page    (inv_page),
    .inv_size    (inv_size),
    .vmid        (fill_entry_vmid),
    .asid        (fill_entry_asid),
    .va          ({fill_entry_va, BANK_INDEX}),
    .ipa         (fill_entry_ipa),
    .ipa_known   (1'b1),
    .poison      (fill_poison),
    .cache_block ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // request register arbitration
  reg  [3:0] remove_way;
  reg  [7:0] remove_set;

  wire       writeback = |remove_way;
  wire       scan_read = scan_valid & scan_bank_mask[BANK];
  wire       fill_ready = fill_held & fill_settled;
  wire       take_writeback = init_done & writeback;
  wire       take_scan = init_done & !writeback & scan_read;
  wire       fill_move = init_done & !writeback & !scan_read & fill_ready;

  assign lookup_open = init_done & !writeback & !scan_read & !fill_ready;

  // A fill spends one whole cycle under compare before it may move, so a match with an invalidate that started
  // while it was loaded is registered before the fill can reach the macros.
  always @(posedge clk) begin
    if (reset) begin
      fill_held <= 1'b0;
      fill_settled <= 1'b0;
    end else begin
      fill_held <= fill_load | (fill_held & !fill_move & !fill_match);
      fill_settled <= fill_held & !fill_move;
    end
  end

  // fill word with parity
  wire [53:0]  fill_tag_part = {fill_entry_global, fill_entry_size, fill_entry_vmid, fill_entry_asid,
                                fill_entry_va[33:8], 1'b1};
  wire [64:0]  fill_data_part = {fill_entry_attr, fill_entry_ipa, fill_entry_pa};
  wire [127:0] fill_word = {7'd0, ^fill_data_part, ^fill_tag_part, fill_data_part, fill_tag_part};
  wire [3:0]   fill_way_select = 4'd1 << fill_entry_way;

  // pipeline clock
  reg  pipeline_enable;
  wire pipeline_clk;

  reg         request_lookup;
  reg         request_scan;
  reg  [2:0]  request_port;
  reg         request_epoch;
  reg  [95:0] request_packet;
  reg  [7:0]  request_address;
  reg  [127:0] request_write_data;
  reg  [3:0]  request_chip_enable;
  reg  [3:0]  request_write_enable;

  reg         read_scan;
  reg         read_epoch;
  reg  [95:0] read_packet;
  reg  [7:0]  read_address;

  // The ports' bank-target registers join the enable at the gate, because a request that a port takes at one edge
  // can be granted in the next cycle.
  always @(posedge clk) begin
    pipeline_enable <= reset_next | reset | !init_done | fill_held | scan_soon | writeback |
                       (|request_chip_enable) | read_lookup | read_scan | (|request_bank);
  end

  mmu_clock_gate pipeline_gate (
    .clk         (clk),
    .enable      (pipeline_enable | (|request_bank)),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  // P2 request register
  always @(posedge pipeline_clk) begin
    if (reset) begin
      request_lookup <= 1'b0;
      request_scan <= 1'b0;
      request_chip_enable <= 4'd0;
      request_write_enable <= 4'd0;
    end else if (!init_done) begin
      request_lookup <= 1'b0;
      request_scan <= 1'b0;
      request_chip_enable <= 4'b1111;
      request_write_enable <= 4'b1111;
    end else if (take_writeback) begin
      request_lookup <= 1'b0;
      request_scan <= 1'b0;
      request_chip_enable <= remove_way;
      request_write_enable <= remove_way;
    end else if (take_scan) begin
      request_lookup <= 1'b0;
      request_scan <= 1'b1;
      request_chip_enable <= 4'b1111;
      request_write_enable <= 4'd0;
    end else if (fill_move) begin
      request_lookup <= 1'b0;
      request_scan <= 1'b0;
      request_chip_enable <= fill_way_select;
      request_write_enable <= fill_way_select;
    end else begin
      request_lookup <= lookup_valid;
      request_scan <= 1'b0;
      request_chip_enable <= {4{lookup_valid}};
      request_write_enable <= 4'd0;
    end
  end

  always @(posedge pipeline_clk) begin
    if (!init_done)
      request_address <= init_set;
    else if (take_writeback)
      request_address <= remove_set;
    else if (take_scan)
      request_address <= scan_set;
    else if (fill_move)
      request_address <= fill_entry_va[7:0];
    else
      request_address <= lookup_data[9:2];
  end

  always @(posedge pipeline_clk) begin
    request_write_data <= fill_move ? fill_word : 128'd0;
    request_port <= lookup_port;
    request_epoch <= lookup_epoch;
    request_packet <= lookup_data;
  end

  // way macros, reserved bits unread
  /* verilator lint_off UNUSEDSIGNAL */
  wire [511:0] read_word;
  /* verilator lint_on UNUSEDSIGNAL */

  generate
    for (w = 0; w < 4; w = w + 1) begin : way
      mmu_sram_256x128 macro (
        .clk          (clk),
        .chip_enable  (request_chip_enable[w]),
        .write_enable (request_write_enable[w]),
        .address      (request_address),
        .write_data   (request_write_data),
        .read_data    (read_word[w*128 +: 128])
      );
    end
  endgenerate

  // P3 read
  always @(posedge pipeline_clk) begin
    if (reset) begin
      read_lookup <= 1'b0;
      read_scan <= 1'b0;
    end else begin
      read_lookup <= request_lookup;
      read_scan <= request_scan;
    end
  end

  always @(posedge pipeline_clk) begin
    read_port <= request_port;
    read_epoch <= request_epoch;
    read_packet <= request_packet;
    read_address <= request_address;
  end

  // P4 compare keys
  wire [25:0] key_tag = read_scan ? inv_page[35:10] : read_packet[35:10];
  wire [15:0] key_asid = read_scan ? inv_asid : read_packet[51:36];
  wire [7:0]  key_vmid = read_scan ? inv_vmid : read_packet[59:52];
  wire        by_va = (inv_kind == 2'd0);
  wire        by_asid = (inv_kind == 2'd1);
  wire        by_vmid = (inv_kind == 2'd2);
  wire        by_ipa = (inv_kind == 2'd3);
  wire        tag_low_masked = read_scan & inv_size[1];
  wire [27:0] ipa_mask = inv_size[1] ? 28'hFFC0000 : inv_size[0] ? 28'hFFFFE00 : 28'hFFFFFFF;

  wire [3:0]  way_hit;
  wire [3:0]  way_free;
  wire [3:0]  way_remove;
  wire [27:0] way_pa [0:3];
  wire [8:0]  way_attr [0:3];

  generate
    for (w = 0; w < 4; w = w + 1) begin : compare
      wire [120:0] entry = read_word[w*128 +: 121];
      wire         entry_valid = entry[0];
      wire         entry_global = entry[53];
      wire         parity_good = !(^{entry[119], entry[53:0]}) & !(^{entry[120], entry[118:54]});
      wire         tag_equal = (entry[26:9] == key_tag[25:8]) & (tag_low_masked | (entry[8:1] == key_tag[7:0]));
      wire         asid_equal = (entry[42:27] == key_asid);
      wire         vmid_equal = (entry[50:43] == key_vmid);
      wire         ipa_equal = (((entry[109:82] ^ inv_page[27:0]) & ipa_mask) == 28'd0);
      wire         scan_match = entry_valid & vmid_equal & ((by_va & tag_equal & (entry_global | asid_equal)) |
                                                            (by_asid & !entry_global & asid_equal) |
                                                            by_vmid |
                                                            (by_ipa & ipa_equal));

      assign way_hit[w] = entry_valid & parity_good & tag_equal & vmid_equal & (entry_global | asid_equal);
      assign way_free[w] = !entry_valid | !parity_good;
      assign way_remove[w] = read_scan & (scan_match | !parity_good);
      assign way_pa[w] = entry[81:54];
      assign way_attr[w] = entry[118:110];
    end
  endgenerate

  // lowest hitting way and victim
  wire [3:0] hit_first = way_hit & ~(way_hit - 4'd1);
  wire       any_hit = |way_hit;
  wire [1:0] free_way = way_free[0] ? 2'd0 : way_free[1] ? 2'd1 : way_free[2] ? 2'd2 : 2'd3;
  wire [1:0] victim_way = (|way_free) ? free_way : lfsr[1:0];

  reg [27:0] hit_select_pa;
  reg [8:0]  hit_select_attr;
  integer way_index;

  always @* begin
    hit_select_pa = 28'd0;
    hit_select_attr = 9'd0;
    for (way_index = 0; way_index < 4; way_index = way_index + 1) begin
      hit_select_pa = hit_select_pa | ({28{hit_first[way_index]}} & way_pa[way_index]);
      hit_select_attr = hit_select_attr | ({9{hit_first[way_index]}} & way_attr[way_index]);
    end
  end

  // P4 result registers
  reg [2:0]  result_port;
  reg        result_epoch;
  reg [95:0] result_packet;
  reg [27:0] hit_pa;
  reg [8:0]  hit_attr;

  always @(posedge pipeline_clk) begin
    if (reset) begin
      hit_valid <= 1'b0;
      miss_valid <= 1'b0;
      remove_way <= 4'd0;
    end else begin
      hit_valid <= read_lookup & any_hit;
      miss_valid <= read_lookup & !any_hit;
      remove_way <= way_remove;
    end
  end

  always @(posedge pipeline_clk) begin
    result_port <= read_port;
    result_epoch <= read_epoch;
    result_packet <= read_packet;
    miss_way <= victim_way;
    hit_pa <= hit_select_pa;
    hit_attr <= hit_select_attr;
    remove_set <= read_address;
  end

  assign hit_port = result_port;
  assign hit_epoch = result_epoch;
  assign hit_data = {result_packet[95:88], 3'd0, hit_attr, hit_pa};
  assign miss_port = result_port;
  assign miss_epoch = result_epoch;
  assign miss_data = result_packet;

endmodule
