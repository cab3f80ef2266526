module mmu_ctx (
  input  wire         clk,
  input  wire         reset,
  input  wire         reset_next,
  input  wire         scan_en,
  input  wire [15:0]  context_write_next,
  input  wire [7:0]   context_write_vmid,
  input  wire         context_write_enable,
  input  wire         context_write_stage2_enable,
  input  wire [26:0]  context_write_base,
  output wire [127:0] context_vmid,
  output wire [15:0]  context_enable,
  output wire [15:0]  context_stage2_enable,
  output wire [431:0] context_base
);

  genvar c;

  generate
    for (c = 0; c < 16; c = c + 1) begin : slot
      reg  write;
      wire context_clk;

      reg [7:0]  vmid;
      reg        enable;
      reg        stage2_enable;
      reg [26:0] base;

      // The gate is the write enable, high exactly in reset and in the cycle of a write to this context.
      always @(posedge clk) begin
        write <= reset_next | context_write_next[c];
      end

      mmu_clock_gate gate (
        .clk         (clk),
        .enable      (write),
        .test_enable (scan_en),
        .gated_clk   (context_clk)
      );

      always @(posedge context_clk) begin
        if (reset) begin
          vmid <= 8'd0;
          enable <= 1'b0;
          stage2_enable <= 1'b0;
          base <= 27'd0;
        end else begin
          vmid <= context_write_vmid;
          enable <= context_write_enable;
          stage2_enable <= context_write_stage2_enable;
          base <= context_write_base;
        end
      end

      assign context_vmid[c*8 +: 8] = vmid;
      assign context_enable[c] = enable;
      assign context_stage2_enable[c] = stage2_enable;
      assign context_base[c*27 +: 27] = base;
    end
  endgenerate

endmodule
