module mmu_inv (
  input  wire        clk,
  input  wire        reset,
  input  wire        reset_early,
  input  wire        inv_valid,
  output reg         inv_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [95:0] inv_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output reg         inv_sync_done,
  input  wire        init_done,
  input  wire [7:0]  old_epoch_empty,
  output reg         epoch,
  output reg         walk_cache_enable,
  output reg         inv_active,
  output reg  [1:0]  inv_kind,
  output reg  [7:0]  inv_vmid,
  output reg  [15:0] inv_asid,
  output reg  [35:0] inv_page,
  output reg  [1:0]  inv_size,
  output reg         scan_valid,
  output reg  [7:0]  scan_set,
  output reg  [3:0]  scan_bank_mask,
  output wire        scan_soon,
  output wire [15:0] context_write_next,
  output wire [7:0]  context_write_vmid,
  output wire        context_write_enable,
  output wire        context_write_stage2_enable,
  output wire [26:0] context_write_base
);

  // channel register
  reg        packet_valid;
  reg [65:0] packet;

  wire take = inv_ready & inv_valid;

  always @(posedge clk) begin
    if (reset)
      packet_valid <= 1'b0;
    else
      packet_valid <= take;
  end

  always @(posedge clk) begin
    if (inv_ready)
      packet <= inv_data[65:0];
  end

  // decode
  wire [3:0] opcode = packet[3:0];
  wire       decode_invalidate = packet_valid & (opcode >= 4'd1) & (opcode <= 4'd4);
  wire       decode_sync = packet_valid & (opcode == 4'd5);
  wire       decode_context = packet_valid & (opcode == 4'd6);
  wire       decode_global = packet_valid & (opcode == 4'd7);

  wire [1:0] packet_kind = opcode[1:0] - 2'd1;
  wire       packet_by_va = (opcode == 4'd1);
  wire       packet_va_4k = packet_by_va & (packet[5:4] == 2'd0);
  wire       packet_va_2m = packet_by_va & (packet[5:4] == 2'd1);

  // early decodes for the clock gate enables
  assign scan_soon = packet_valid | inv_active;

  // A decode rather than a shift by the index, so that an unknown index with no context packet gives no unknown
  // gate enable in four-state simulation.
  genvar c;

  generate
    for (c = 0; c < 16; c = c + 1) begin : context_decode
      assign context_write_next[c] = decode_context & (packet[9:6] == c);
    end
  endgenerate

  // execute register
  reg exec_global;

  always @(posedge clk) begin
    if (packet_valid) begin
      inv_kind <= packet_kind;
      inv_size <= packet[5:4];
      inv_vmid <= packet[13:6];
      inv_asid <= packet[29:14];
      inv_page <= packet[65:30];
    end
  end

  always @(posedge clk) begin
    if (reset)
      exec_global <= 1'b0;
    else
      exec_global <= decode_global;
  end

  assign context_write_vmid = inv_vmid;
  assign context_write_enable = inv_asid[0];
  assign context_write_stage2_enable = inv_asid[1];
  assign context_write_base = {inv_page[12:0], inv_asid[15:2]};

  // global controls
  always @(posedge clk) begin
    if (reset)
      walk_cache_enable <= 1'b1;
    else if (exec_global)
      walk_cache_enable <= inv_size[0];
  end

  // scan sequencer
  reg [7:0] scan_count;
  reg       draining;
  reg [1:0] drain_count;

  wire finishing = draining & (drain_count == 2'd0);

  always @(posedge clk) begin
    if (reset) begin
      inv_active <= 1'b0;
      scan_valid <= 1'b0;
      draining <= 1'b0;
    end else if (decode_invalidate) begin
      inv_active <= 1'b1;
      scan_valid <= 1'b1;
      draining <= 1'b0;
    end else if (inv_active) begin
      if (scan_valid) begin
        scan_valid <= 1'b0;
        draining <= (scan_count == 8'd0);
      end else begin
        scan_valid <= !draining;
      end
      if (finishing) begin
        inv_active <= 1'b0;
        draining <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (decode_invalidate) begin
      scan_count <= packet_va_4k ? 8'd0 : packet_va_2m ? 8'd127 : 8'd255;
      scan_set <= packet_va_4k ? packet[39:32] : packet_va_2m ? {packet[39], 7'd0} : 8'd0;
      scan_bank_mask <= packet_va_4k ? (4'd1 << packet[31:30]) : 4'b1111;
    end else if (scan_valid & (scan_count != 8'd0)) begin
      scan_count <= scan_count - 8'd1;
      scan_set <= scan_set + 8'd1;
    end
  end

  // The last read's write-back enters the request registers three edges after the read, and the macros write it
  // one edge later, so the broadcast is held four edges past the last read.
  always @(posedge clk) begin
    if (scan_valid)
      drain_count <= 2'd3;
    else if (draining)
      drain_count <= drain_count - 2'd1;
  end

  // sync and epoch
  reg       sync_waiting;
  reg [1:0] sync_settle;
  reg       old_empty;

  wire sync_finishing = sync_waiting & (sync_settle == 2'd0) & old_empty;

  always @(posedge clk) begin
    old_empty <= &old_epoch_empty;
  end

  // The port counts may trail the epoch by a register on each side, so the old-epoch test is trusted only from the
  // third edge after the inversion.
  always @(posedge clk) begin
    if (reset) begin
      epoch <= 1'b0;
      sync_waiting <= 1'b0;
      sync_settle <= 2'd0;
      inv_sync_done <= 1'b0;
    end else if (decode_sync) begin
      epoch <= !epoch;
      sync_waiting <= 1'b1;
      sync_settle <= 2'd2;
      inv_sync_done <= 1'b0;
    end else begin
      if (sync_settle != 2'd0)
        sync_settle <= sync_settle - 2'd1;
      sync_waiting <= sync_waiting & !sync_finishing;
      inv_sync_done <= sync_finishing;
    end
  end

  // channel ready
  wire busy_next = take | packet_valid | (inv_active & !finishing) | (sync_waiting & !sync_finishing);

  always @(posedge clk) begin
    if (reset | reset_early)
      inv_ready <= 1'b0;
    else
      inv_ready <= init_done & !busy_next;
  end

endmodule
