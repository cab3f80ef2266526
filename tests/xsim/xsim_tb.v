`timescale 1ns/1ps

module xsim_tb;

  localparam RESET_CYCLES = 4;
  localparam SWEEP_CYCLES = 256;
  localparam CONTROLS = 20;
  localparam MACROS = 18;
  localparam TIMEOUT = 2000;

  reg clk = 1'b0;
  always #0.625 clk = ~clk;

  // edge 1 is L0, the first edge that samples rst_n low
  integer edges = 0;
  always @(posedge clk)
    edges <= edges + 1;

  function string edge_name(input integer edge_number);
    if (edge_number < 1)
      edge_name = "never";
    else if (edge_number <= RESET_CYCLES)
      edge_name = $sformatf("L%0d", edge_number - 1);
    else
      edge_name = $sformatf("H%0d", edge_number - RESET_CYCLES - 1);
  endfunction

  reg          rst_n;
  reg  [7:0]   req_valid;
  reg  [95:0]  req_data [0:7];
  reg  [7:0]   rsp_ready;
  wire [7:0]   req_ready;
  wire [7:0]   rsp_valid;
  wire [47:0]  rsp_data [0:7];
  reg          ace_arready;
  reg          ace_rvalid;
  reg  [3:0]   ace_rid;
  reg  [127:0] ace_rdata;
  reg  [1:0]   ace_rresp;
  reg          ace_rlast;
  reg          inv_valid;
  reg  [95:0]  inv_data;
  reg          scan_en;
  reg  [15:0]  scan_in;
  wire         ace_arvalid;
  wire [3:0]   ace_arid;
  wire         ace_rready;
  wire         inv_ready;
  wire         inv_sync_done;

`define XSIM_MISS_PORT(i) \
    .miss``i``_req_valid (req_valid[i]), \
    .miss``i``_req_ready (req_ready[i]), \
    .miss``i``_req_data  (req_data[i]), \
    .miss``i``_rsp_valid (rsp_valid[i]), \
    .miss``i``_rsp_ready (rsp_ready[i]), \
    .miss``i``_rsp_data  (rsp_data[i]),

  mmu dut (
    `XSIM_MISS_PORT(0)
    `XSIM_MISS_PORT(1)
    `XSIM_MISS_PORT(2)
    `XSIM_MISS_PORT(3)
    `XSIM_MISS_PORT(4)
    `XSIM_MISS_PORT(5)
    `XSIM_MISS_PORT(6)
    `XSIM_MISS_PORT(7)
    .ace_arvalid   (ace_arvalid),
    .ace_arready   (ace_arready),
    .ace_arid      (ace_arid),
    .ace_araddr    (),
    .ace_arlen     (),
    .ace_arsize    (),
    .ace_arburst   (),
    .ace_arcache   (),
    .ace_arprot    (),
    .ace_arqos     (),
    .ace_arsnoop   (),
    .ace_ardomain  (),
    .ace_rvalid    (ace_rvalid),
    .ace_rready    (ace_rready),
    .ace_rid       (ace_rid),
    .ace_rdata     (ace_rdata),
    .ace_rresp     (ace_rresp),
    .ace_rlast     (ace_rlast),
    .inv_valid     (inv_valid),
    .inv_ready     (inv_ready),
    .inv_data      (inv_data),
    .inv_sync_done (inv_sync_done),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (),
    .clk           (clk),
    .rst_n         (rst_n)
  );

  // control outputs
  wire [CONTROLS-1:0] controls = {inv_sync_done, inv_ready, ace_rready, ace_arvalid, rsp_valid, req_ready};

  function string control_name(input integer index);
    if (index < 8)
      control_name = $sformatf("miss%0d_req_ready", index);
    else if (index < 16)
      control_name = $sformatf("miss%0d_rsp_valid", index - 8);
    else if (index == 16)
      control_name = "ace_arvalid";
    else if (index == 17)
      control_name = "ace_rready";
    else if (index == 18)
      control_name = "inv_ready";
    else
      control_name = "inv_sync_done";
  endfunction

  function integer known_controls(input [CONTROLS-1:0] value);
    integer k;
    begin
      known_controls = 0;
      for (k = 0; k < CONTROLS; k = k + 1)
        if (value[k] === 1'b0 || value[k] === 1'b1)
          known_controls = known_controls + 1;
    end
  endfunction

  // four-state check at every falling edge from L2 on
  integer first_unknown [0:CONTROLS-1];
  integer unknown_edges [0:CONTROLS-1];
  integer checked_edges = 0;
  integer unknown_before_reset = -1;
  integer index;

  initial
    for (index = 0; index < CONTROLS; index = index + 1) begin
      first_unknown[index] = -1;
      unknown_edges[index] = 0;
    end

  always @(negedge clk) begin
    if (edges == 2)
      unknown_before_reset = CONTROLS - known_controls(controls);
    if (edges >= 3) begin : check
      integer k;
      checked_edges = checked_edges + 1;
      for (k = 0; k < CONTROLS; k = k + 1)
        if (controls[k] !== 1'b0 && controls[k] !== 1'b1) begin
          if (first_unknown[k] < 0)
            first_unknown[k] = edges;
          unknown_edges[k] = unknown_edges[k] + 1;
        end
    end
  end

  // The check means little if the macro models stop starting unknown, so one word of each is watched.
  wire [MACROS-1:0] macro_word_known;

  genvar b, w;
  generate
    for (b = 0; b < 4; b = b + 1) begin : bank
      for (w = 0; w < 4; w = w + 1) begin : way
        assign macro_word_known[b * 4 + w] = !$isunknown(dut.bank[b].tlb_bank.way[w].macro.macro.mem[b * 64 + w]);
      end
    end
  endgenerate

  assign macro_word_known[16] = !$isunknown(dut.walk_cache.low_macro.macro.mem[17]);
  assign macro_word_known[17] = !$isunknown(dut.walk_cache.high_macro.macro.mem[255]);

  integer unknown_macros = -1;
  integer swept_macros = -1;

  always @(negedge clk) begin
    if (edges == 1)
      unknown_macros = MACROS - $countones(macro_word_known);
    if (edges == RESET_CYCLES + 1 + SWEEP_CYCLES + 4)
      swept_macros = $countones(macro_word_known);
  end

  // transfers seen at the pins
  integer responses = 0;
  integer sync_pulses = 0;
  integer ready_edge = -1;
  reg [3:0] last_fault [0:7];

  always @(posedge clk) begin : pins
    integer p;
    for (p = 0; p < 8; p = p + 1)
      if (rsp_valid[p] === 1'b1 && rsp_ready[p] === 1'b1) begin
        responses = responses + 1;
        last_fault[p] = rsp_data[p][39:36];
      end
    if (inv_sync_done === 1'b1)
      sync_pulses = sync_pulses + 1;
    if (ready_edge < 0 && edges > RESET_CYCLES && req_ready === 8'hff && inv_ready === 1'b1)
      ready_edge = edges;
  end

  // an R beat for every read, with descriptor 0, which is invalid
  reg       read_pending = 1'b0;
  reg [3:0] read_id;

  always @(posedge clk)
    if (ace_arvalid === 1'b1 && ace_arready === 1'b1) begin
      read_pending <= 1'b1;
      read_id <= ace_arid;
    end else if (ace_rvalid === 1'b1 && ace_rready === 1'b1) begin
      read_pending <= 1'b0;
    end

  always @(negedge clk)
    if (read_pending && !(ace_rvalid === 1'b1 && ace_rready === 1'b1)) begin
      ace_rvalid <= 1'b1;
      ace_rid <= read_id;
      ace_rdata <= 128'd0;
      ace_rresp <= 2'd0;
      ace_rlast <= 1'b1;
    end else begin
      ace_rvalid <= 1'b0;
      ace_rid <= 4'bx;
      ace_rdata <= 128'bx;
      ace_rresp <= 2'bx;
      ace_rlast <= 1'bx;
    end

  // stimulus, driven at the falling edge; a step that times out ends the run
  integer failures = 0;

  task step_failed(input string message);
    begin
      $display("xsim: %0s", message);
      failures = failures + 1;
    end
  endtask

  task send_request(input integer port, input [35:0] page, input [7:0] vmid, input [7:0] tag);
    integer waited;
    if (failures == 0) begin
      req_valid[port] = 1'b1;
      req_data[port] = {tag, 28'h0000100, vmid, 16'h0001, page};
      waited = 0;
      @(posedge clk);
      while (req_ready[port] !== 1'b1 && waited < TIMEOUT) begin
        waited = waited + 1;
        @(posedge clk);
      end
      @(negedge clk);
      req_valid[port] = 1'b0;
      req_data[port] = 96'bx;
      if (waited >= TIMEOUT)
        step_failed($sformatf("port %0d took no request in %0d cycles", port, TIMEOUT));
    end
  endtask

  task send_packet(input [95:0] packet, input string what);
    integer waited;
    if (failures == 0) begin
      inv_valid = 1'b1;
      inv_data = packet;
      waited = 0;
      @(posedge clk);
      while (inv_ready !== 1'b1 && waited < TIMEOUT) begin
        waited = waited + 1;
        @(posedge clk);
      end
      @(negedge clk);
      inv_valid = 1'b0;
      inv_data = 96'bx;
      while (inv_ready !== 1'b1 && waited < TIMEOUT) begin
        waited = waited + 1;
        @(negedge clk);
      end
      if (waited >= TIMEOUT)
        step_failed($sformatf("%0s: the invalidate channel stayed busy for %0d cycles", what, TIMEOUT));
    end
  endtask

  task wait_responses(input integer count, input string what);
    integer waited;
    if (failures == 0) begin
      waited = 0;
      while (responses < count && waited < TIMEOUT) begin
        waited = waited + 1;
        @(negedge clk);
      end
      if (responses < count)
        step_failed($sformatf("%0s: %0d of %0d responses in %0d cycles", what, responses, count, TIMEOUT));
    end
  endtask

  integer port;

  initial begin
    rst_n = 1'b0;
    req_valid = 8'd0;
    rsp_ready = 8'hff;
    for (port = 0; port < 8; port = port + 1) begin
      req_data[port] = 96'bx;
      last_fault[port] = 4'bx;
    end
    ace_arready = 1'b1;
    ace_rvalid = 1'b0;
    ace_rid = 4'bx;
    ace_rdata = 128'bx;
    ace_rresp = 2'bx;
    ace_rlast = 1'bx;
    inv_valid = 1'b0;
    inv_data = 96'bx;
    scan_en = 1'b0;
    scan_in = 16'bx;

    // shortest legal reset: L0 to L3 low, H0 high
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;

    // sweep and margin
    repeat (SWEEP_CYCLES + 40) @(negedge clk);
    if (ready_edge < 0)
      step_failed($sformatf("ready outputs not all high by %0s", edge_name(edges)));

    // two misses a port, on disabled contexts
    for (port = 0; port < 8; port = port + 1) begin
      send_request(port, 36'h000400000 + port * 36'h1001, 8'd2, 8'h10 + port);
      send_request(port, 36'h123456789 + port * 36'h0101, 8'd3, 8'h20 + port);
    end
    wait_responses(16, "misses on disabled contexts");

    // context 1 on, stage 1 only, then a walk that reads one invalid descriptor
    send_packet({53'd0, 27'd0, 1'b0, 1'b1, 8'd1, 2'd0, 4'd6}, "context write");
    send_request(3, 36'h000012345, 8'd1, 8'h33);
    wait_responses(17, "walk on context 1");

    // invalidates, a global control write and a sync
    send_packet({30'd0, 36'h000012345, 16'h0001, 8'd1, 2'd0, 4'd1}, "invalidate by VA");
    send_packet({66'd0, 16'h0000, 8'd1, 2'd0, 4'd3}, "invalidate by VMID");
    send_packet({90'd0, 2'd1, 4'd7}, "global control write");
    send_packet({90'd0, 2'd0, 4'd5}, "sync");
    repeat (20) @(negedge clk);
    if (failures == 0 && sync_pulses != 1)
      step_failed($sformatf("%0d inv_sync_done pulses for one sync", sync_pulses));

    report;
    $finish;
  end

  task report;
    integer k;
    integer unknown;
    begin
      unknown = 0;
      for (k = 0; k < CONTROLS; k = k + 1)
        if (first_unknown[k] >= 0) begin
          unknown = unknown + 1;
          $display("xsim: %0s unknown at %0d edges, first after %0s", control_name(k), unknown_edges[k],
                   edge_name(first_unknown[k]));
        end
      $display("xsim: %0d of %0d control outputs unknown after L1, before the reset acts", unknown_before_reset,
               CONTROLS);
      $display("xsim: %0d of %0d macros unknown at L0, %0d known after the sweep", unknown_macros, MACROS,
               swept_macros);
      $display("xsim: ready outputs high from %0s, %0d responses, last fault per port %h %h %h %h %h %h %h %h",
               edge_name(ready_edge), responses, last_fault[0], last_fault[1],
               last_fault[2], last_fault[3], last_fault[4], last_fault[5], last_fault[6], last_fault[7]);
      $display("xsim: %0d control outputs checked at %0d falling edges, from L2 to %0s, %0d of them unknown",
               CONTROLS, checked_edges, edge_name(edges), unknown);
      if (unknown == 0 && failures == 0 && checked_edges > SWEEP_CYCLES && unknown_macros == MACROS &&
          swept_macros == MACROS)
        $display("XSIM PASS");
      else
        $display("XSIM FAIL");
    end
  endtask

endmodule
