module fakeram_256x128 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [127:0] wd_in,
  output reg  [127:0] rd_out
);

  reg [127:0] mem [0:255];

  // Parity upsets for the bench, which cannot reach inside the block. With +tlb_upset=K, a valid TLB entry written
  // with VA[47:23] equal to K is stored with its tag parity (bit 119) inverted when VA[22] is 0, and with PA[12]
  // (bit 54, under the translation parity) inverted when VA[22] is 1.
  reg  [24:0]  upset_tag;
  reg          upset_on;
  wire         upset = upset_on & wd_in[0] & (wd_in[26:2] == upset_tag);
  wire [127:0] upset_mask = !upset ? 128'd0 : wd_in[1] ? (128'd1 << 54) : (128'd1 << 119);

  initial begin
    upset_tag = 25'd0;
    upset_on = $value$plusargs("tlb_upset=%h", upset_tag) != 0;
  end

  // plain write, read returns the old word
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in ^ upset_mask;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 128'bx;
    end
  end

endmodule
