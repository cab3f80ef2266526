module mmu_walk_dispatch #(
  parameter NUM_WALKERS = 8
) (
  input  wire                   clk,
  input  wire                   reset,
  input  wire [3:0]             miss_valid,
  input  wire [11:0]            miss_port,
  input  wire [383:0]           miss_data,
  input  wire [7:0]             miss_way,
  input  wire [3:0]             miss_epoch,
  input  wire [NUM_WALKERS-1:0] walker_idle,
  output wire [NUM_WALKERS-1:0] start_next,
  output reg  [NUM_WALKERS-1:0] start_valid,
  output reg  [95:0]            start_data,
  output reg  [2:0]             start_port,
  output reg  [1:0]             start_way,
  output reg                    start_epoch,
  output reg                    dispatch_valid,
  output wire [2:0]             dispatch_port
);

  genvar p;
  genvar b;
  genvar e;

  // miss buffer, entries 4p to 4p+3 belong to port p
  reg [31:0] entry_valid;
  reg [98:0] entry [0:31];

  wire [31:0] entry_write;
  wire [31:0] entry_start;

  generate
    for (p = 0; p < 8; p = p + 1) begin : port
      wire [3:0] bank_select;

      for (b = 0; b < 4; b = b + 1) begin : bank
        assign bank_select[b] = miss_valid[b] & (miss_port[b*3 +: 3] == p);
      end

      wire [98:0] miss_entry = ({99{bank_select[0]}} & {miss_epoch[0], miss_way[1:0], miss_data[95:0]}) |
                               ({99{bank_select[1]}} & {miss_epoch[1], miss_way[3:2], miss_data[191:96]}) |
                               ({99{bank_select[2]}} & {miss_epoch[2], miss_way[5:4], miss_data[287:192]}) |
                               ({99{bank_select[3]}} & {miss_epoch[3], miss_way[7:6], miss_data[383:288]});

      // The port's allowance never lets a fifth miss wait, so a free slot is always found.
      wire [3:0] free = ~entry_valid[p*4 +: 4];
      wire [3:0] free_first = free & ~(free - 4'd1);

      assign entry_write[p*4 +: 4] = (|bank_select) ? free_first : 4'd0;

      for (e = 0; e < 4; e = e + 1) begin : slot
        always @(posedge clk) begin
          if (entry_write[p*4 + e])
            entry[p*4 + e] <= miss_entry;
        end
      end
    end
  endgenerate

  // next waiting entry in round robin order
  reg  [31:0] priority_mask;

  wire [31:0] masked = entry_valid & priority_mask;
  wire [31:0] masked_first = masked & ~(masked - 32'd1);
  wire [31:0] entry_first = entry_valid & ~(entry_valid - 32'd1);
  wire [31:0] entry_next = (|masked) ? masked_first : entry_first;

  // lowest idle walker that is not already picked or being started
  reg  [NUM_WALKERS-1:0] pick_walker;

  wire [NUM_WALKERS-1:0] walker_free = walker_idle & ~pick_walker & ~start_valid;
  wire [NUM_WALKERS-1:0] walker_next = walker_free & ~(walker_free - 1'b1);
  wire                   pick = (|entry_valid) & (|walker_free);

  assign entry_start = pick ? entry_next : 32'd0;
  assign start_next = pick_walker;

  always @(posedge clk) begin
    if (reset) begin
      entry_valid <= 32'd0;
      priority_mask <= 32'd0;
    end else begin
      entry_valid <= (entry_valid & ~entry_start) | entry_write;
      if (pick)
        priority_mask <= ~(entry_next | (entry_next - 32'd1));
    end
  end

  // The choice is registered and the entry read in the next cycle, to keep the 32-entry arbiter and the 32:1 mux
  // of the entries out of one path. The slot is freed at the pick, and a miss written into it at the next edge
  // lands after the read.
  reg        pick_valid;
  reg [31:0] pick_entry;

  always @(posedge clk) begin
    if (reset) begin
      pick_valid <= 1'b0;
      pick_walker <= {NUM_WALKERS{1'b0}};
    end else begin
      pick_valid <= pick;
      pick_walker <= pick ? walker_next : {NUM_WALKERS{1'b0}};
    end
  end

  always @(posedge clk) begin
    if (pick)
      pick_entry <= entry_next;
  end

  reg [98:0] pick_data;
  reg [2:0]  pick_port;

  always @* begin : pick_select
    integer k;
    pick_data = 99'd0;
    pick_port = 3'd0;
    for (k = 0; k < 32; k = k + 1) begin
      pick_data = pick_data | ({99{pick_entry[k]}} & entry[k]);
      pick_port = pick_port | ({3{pick_entry[k]}} & k[4:2]);
    end
  end

  // start register
  always @(posedge clk) begin
    if (reset) begin
      start_valid <= {NUM_WALKERS{1'b0}};
      dispatch_valid <= 1'b0;
    end else begin
      start_valid <= pick_walker;
      dispatch_valid <= pick_valid;
    end
  end

  always @(posedge clk) begin
    if (pick_valid) begin
      start_data <= pick_data[95:0];
      start_way <= pick_data[97:96];
      start_epoch <= pick_data[98];
      start_port <= pick_port;
    end
  end

  assign dispatch_port = start_port;

endmodule
