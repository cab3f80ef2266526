module mmu_rsp_xbar #(
  parameter NUM_WALKERS = 8
) (
  input  wire                      clk,
  input  wire                      reset,

  input  wire [3:0]                hit_valid,
  input  wire [11:0]               hit_port,
  input  wire [191:0]              hit_data,
  input  wire [3:0]                hit_epoch,
  input  wire [3:0]                read_lookup,
  input  wire [11:0]               read_port,

  input  wire [NUM_WALKERS-1:0]    response_soon,
  input  wire [NUM_WALKERS-1:0]    response_valid,
  input  wire [NUM_WALKERS*3-1:0]  response_port,
  input  wire [NUM_WALKERS*48-1:0] response_data,
  input  wire [NUM_WALKERS-1:0]    response_epoch,
  output wire [NUM_WALKERS-1:0]    response_taken,

  output wire [7:0]                queue_soon,
  output wire [7:0]                hit_write,
  output wire [383:0]              hit_write_data,
  output wire [7:0]                hit_write_epoch,
  output wire [7:0]                walk_write,
  output wire [383:0]              walk_write_data,
  output wire [7:0]                walk_write_epoch
);

  genvar b;
  genvar p;
  genvar w;

  wire [NUM_WALKERS-1:0] walk_grant [0:7];

  generate
    for (p = 0; p < 8; p = p + 1) begin : port
      // hits, at most one a cycle for each port
      wire [3:0] hit_select;

      for (b = 0; b < 4; b = b + 1) begin : bank
        assign hit_select[b] = hit_valid[b] & (hit_port[b*3 +: 3] == p);
      end

      assign hit_write[p] = |hit_select;
      assign hit_write_data[p*48 +: 48] = ({48{hit_select[0]}} & hit_data[0 +: 48]) |
                                          ({48{hit_select[1]}} & hit_data[48 +: 48]) |
                                          ({48{hit_select[2]}} & hit_data[96 +: 48]) |
                                          ({48{hit_select[3]}} & hit_data[144 +: 48]);
      assign hit_write_epoch[p] = |(hit_select & hit_epoch);

      // queue writes one cycle ahead, for the queue's clock gate
      wire [3:0]             lookup_soon;
      wire [NUM_WALKERS-1:0] walker_soon;

      for (b = 0; b < 4; b = b + 1) begin : lookup
        assign lookup_soon[b] = read_lookup[b] & (read_port[b*3 +: 3] == p);
      end

      for (w = 0; w < NUM_WALKERS; w = w + 1) begin : walker_early
        assign walker_soon[w] = response_soon[w] & (response_port[w*3 +: 3] == p);
      end

      assign queue_soon[p] = (|lookup_soon) | (|walker_soon);

      // walk responses, round robin over the walkers
      wire [NUM_WALKERS-1:0] candidate;

      for (w = 0; w < NUM_WALKERS; w = w + 1) begin : walker
        assign candidate[w] = response_valid[w] & (response_port[w*3 +: 3] == p);
      end

      reg  [NUM_WALKERS-1:0] priority_mask;

      wire [NUM_WALKERS-1:0] masked = candidate & priority_mask;
      wire [NUM_WALKERS-1:0] masked_first = masked & ~(masked - 1'b1);
      wire [NUM_WALKERS-1:0] candidate_first = candidate & ~(candidate - 1'b1);
      wire [NUM_WALKERS-1:0] winner = (|masked) ? masked_first : candidate_first;

      assign walk_grant[p] = winner;

      always @(posedge clk) begin
        if (reset)
          priority_mask <= {NUM_WALKERS{1'b0}};
        else if (|candidate)
          priority_mask <= ~(winner | (winner - 1'b1));
      end

      reg [47:0] selected_data;
      reg        selected_epoch;
      integer    walker_index;

      always @* begin
        selected_data = 48'd0;
        selected_epoch = 1'b0;
        for (walker_index = 0; walker_index < NUM_WALKERS; walker_index = walker_index + 1) begin
          selected_data = selected_data | ({48{winner[walker_index]}} & response_data[walker_index*48 +: 48]);
          selected_epoch = selected_epoch | (winner[walker_index] & response_epoch[walker_index]);
        end
      end

      assign walk_write[p] = |candidate;
      assign walk_write_data[p*48 +: 48] = selected_data;
      assign walk_write_epoch[p] = selected_epoch;
    end

    for (w = 0; w < NUM_WALKERS; w = w + 1) begin : taken
      assign response_taken[w] = walk_grant[0][w] | walk_grant[1][w] | walk_grant[2][w] | walk_grant[3][w] |
                                 walk_grant[4][w] | walk_grant[5][w] | walk_grant[6][w] | walk_grant[7][w];
    end
  endgenerate

endmodule
