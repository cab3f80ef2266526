module mmu_ace_rd #(
  parameter NUM_WALKERS = 8
) (
  input  wire                      clk,
  input  wire                      reset,
  input  wire                      reset_early,
  input  wire [NUM_WALKERS-1:0]    read_valid,
  input  wire [NUM_WALKERS*37-1:0] read_address,
  output wire [NUM_WALKERS-1:0]    read_taken,
  output wire [NUM_WALKERS-1:0]    read_done,
  output wire [63:0]               read_data,
  output wire                      read_error,
  output reg                       ace_arvalid,
  input  wire                      ace_arready,
  output reg  [3:0]                ace_arid,
  output wire [39:0]               ace_araddr,
  output wire [7:0]                ace_arlen,
  output wire [2:0]                ace_arsize,
  output wire [1:0]                ace_arburst,
  output wire [3:0]                ace_arcache,
  output wire [2:0]                ace_arprot,
  output wire [3:0]                ace_arqos,
  output wire [3:0]                ace_arsnoop,
  output wire [1:0]                ace_ardomain,
  input  wire                      ace_rvalid,
  output reg                       ace_rready,
  input  wire [3:0]                ace_rid,
  input  wire [127:0]              ace_rdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [1:0]                ace_rresp,
  input  wire                      ace_rlast
  /* verilator lint_on UNUSEDSIGNAL */
);

  // read request arbiter, round robin from above the last grant
  reg  [NUM_WALKERS-1:0] priority_mask;

  wire [NUM_WALKERS-1:0] masked = read_valid & priority_mask;
  wire [NUM_WALKERS-1:0] masked_first = masked & ~(masked - 1'b1);
  wire [NUM_WALKERS-1:0] request_first = read_valid & ~(read_valid - 1'b1);
  wire [NUM_WALKERS-1:0] grant = (|masked) ? masked_first : request_first;
  wire                   address_load = !ace_arvalid | ace_arready;
  wire                   request_any = |read_valid;

  assign read_taken = address_load ? grant : {NUM_WALKERS{1'b0}};

  always @(posedge clk) begin
    if (reset)
      priority_mask <= {NUM_WALKERS{1'b0}};
    else if (address_load & request_any)
      priority_mask <= ~(grant | (grant - 1'b1));
  end

  reg [36:0] grant_address;
  reg [3:0]  grant_index;

  always @* begin : grant_select
    integer k;
    grant_address = 37'd0;
    grant_index = 4'd0;
    for (k = 0; k < NUM_WALKERS; k = k + 1) begin
      grant_address = grant_address | ({37{grant[k]}} & read_address[k*37 +: 37]);
      grant_index = grant_index | ({4{grant[k]}} & k[3:0]);
    end
  end

  // AR output register
  reg [36:0] address;

  always @(posedge clk) begin
    if (reset | reset_early)
      ace_arvalid <= 1'b0;
    else if (address_load)
      ace_arvalid <= request_any;
  end

  always @(posedge clk) begin
    if (address_load) begin
      address <= grant_address;
      ace_arid <= grant_index;
    end
  end

  assign ace_araddr = {address, 3'b000};
  assign ace_arlen = 8'd0;
  assign ace_arsize = 3'd3;
  assign ace_arburst = 2'b01;
  assign ace_arcache = 4'b1111;
  assign ace_arprot = 3'b011;
  assign ace_arqos = 4'd0;
  assign ace_arsnoop = 4'd0;
  assign ace_ardomain = 2'b01;

  // A read counts as outstanding from the edge after its AR handshake, so that a beat taken at the handshake edge
  // itself, which cannot belong to it, is dropped.
  reg                   address_accepted;
  reg [3:0]             accepted_id;
  reg [NUM_WALKERS-1:0] outstanding;
  reg [NUM_WALKERS-1:0] upper_half;

  always @(posedge clk) begin
    if (reset)
      address_accepted <= 1'b0;
    else
      address_accepted <= ace_arvalid & ace_arready;
  end

  always @(posedge clk) begin
    accepted_id <= ace_arid;
  end

  wire [NUM_WALKERS-1:0] issued;

  genvar w;

  generate
    for (w = 0; w < NUM_WALKERS; w = w + 1) begin : issue
      assign issued[w] = address_accepted & (accepted_id == w);
    end
  endgenerate

  always @(posedge clk) begin
    if (reset)
      outstanding <= {NUM_WALKERS{1'b0}};
    else
      outstanding <= (outstanding & ~read_done) | issued;
  end

  // half of the beat that holds each walker's descriptor
  generate
    for (w = 0; w < NUM_WALKERS; w = w + 1) begin : half
      always @(posedge clk) begin
        if (read_taken[w])
          upper_half[w] <= grant_address[0];
      end
    end
  endgenerate

  // R input register
  reg         beat_valid;
  reg [3:0]   beat_id;
  reg [127:0] beat_data;
  reg         beat_error;

  always @(posedge clk) begin
    if (reset | reset_early)
      ace_rready <= 1'b0;
    else
      ace_rready <= 1'b1;
  end

  always @(posedge clk) begin
    if (reset)
      beat_valid <= 1'b0;
    else
      beat_valid <= ace_rvalid & ace_rready;
  end

  always @(posedge clk) begin
    if (ace_rvalid) begin
      beat_id <= ace_rid;
      beat_data <= ace_rdata;
      beat_error <= ace_rresp[1];
    end
  end

  // return by ID, a beat for an ID with no read outstanding is dropped
  reg beat_upper;

  always @* begin : upper_select
    integer k;
    beat_upper = 1'b0;
    for (k = 0; k < NUM_WALKERS; k = k + 1) begin
      if (beat_id == k[3:0])
        beat_upper = upper_half[k];
    end
  end

  generate
    for (w = 0; w < NUM_WALKERS; w = w + 1) begin : route
      assign read_done[w] = beat_valid & (beat_id == w) & outstanding[w];
    end
  endgenerate

  assign read_data = beat_upper ? beat_data[127:64] : beat_data[63:0];
  assign read_error = beat_error;

endmodule
