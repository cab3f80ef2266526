module mmu_req_xbar (
  input  wire         clk,
  input  wire         reset,
  input  wire         epoch,

  input  wire [7:0]   request_valid,
  input  wire [767:0] request_data,
  output wire [7:0]   grant,

  input  wire [3:0]   lookup_open,
  output wire [3:0]   lookup_valid,
  output wire [11:0]  lookup_port,
  output wire [383:0] lookup_data,
  output wire [3:0]   lookup_epoch
);

  genvar b;
  genvar p;

  wire [7:0] bank_grant [0:3];

  generate
    for (b = 0; b < 4; b = b + 1) begin : bank
      wire [7:0] candidate;

      for (p = 0; p < 8; p = p + 1) begin : port
        assign candidate[p] = request_valid[p] & (request_data[p*96 +: 2] == b);
      end

      // round robin over the ports, starting above the last grant
      reg  [7:0] priority_mask;

      wire [7:0] masked = candidate & priority_mask;
      wire [7:0] masked_first = masked & ~(masked - 8'd1);
      wire [7:0] candidate_first = candidate & ~(candidate - 8'd1);
      wire [7:0] winner = (|masked) ? masked_first : candidate_first;

      assign bank_grant[b] = lookup_open[b] ? winner : 8'd0;

      always @(posedge clk) begin
        if (reset)
          priority_mask <= 8'd0;
        else if (lookup_valid[b])
          priority_mask <= ~(winner | (winner - 8'd1));
      end

      // request mux
      reg [95:0] selected_data;
      integer port_index;

      always @* begin
        selected_data = 96'd0;
        for (port_index = 0; port_index < 8; port_index = port_index + 1)
          selected_data = selected_data | ({96{winner[port_index]}} & request_data[port_index*96 +: 96]);
      end

      assign lookup_valid[b] = lookup_open[b] & (|candidate);
      assign lookup_port[b*3 +: 3] = {|winner[7:4],
                                      |{winner[7:6], winner[3:2]},
                                      |{winner[7], winner[5], winner[3], winner[1]}};
      assign lookup_data[b*96 +: 96] = selected_data;
      assign lookup_epoch[b] = epoch;
    end

    for (p = 0; p < 8; p = p + 1) begin : port_grant
      assign grant[p] = bank_grant[0][p] | bank_grant[1][p] | bank_grant[2][p] | bank_grant[3][p];
    end
  endgenerate

endmodule
