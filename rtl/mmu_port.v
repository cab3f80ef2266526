module mmu_port (
  input  wire        clk,
  input  wire        reset,
  input  wire        reset_next,
  input  wire        reset_early,
  input  wire        scan_en,
  input  wire        init_done,

  input  wire        miss_req_valid,
  output reg         miss_req_ready,
  input  wire [95:0] miss_req_data,
  output reg         miss_rsp_valid,
  input  wire        miss_rsp_ready,
  output reg  [47:0] miss_rsp_data,

  output wire        request_valid,
  output wire [95:0] request_data,
  input  wire        grant,
  input  wire        epoch,
  output wire        old_epoch_empty,
  output reg  [3:0]  request_bank,

  input  wire        queue_soon,
  input  wire        hit_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [47:0] hit_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire        hit_write_epoch,
  input  wire        walk_write,
  input  wire [47:0] walk_write_data,
  input  wire        walk_write_epoch,
  input  wire        dispatched
);

  // request buffer
  reg  [95:0] buffer_entry0;
  reg  [95:0] buffer_entry1;
  reg  [1:0]  buffer_valid;
  reg         write_slot;
  reg         read_slot;

  wire        push = miss_req_valid & miss_req_ready;
  wire [1:0]  push_mask = {push & write_slot, push & !write_slot};
  wire [1:0]  pop_mask = {grant & read_slot, grant & !read_slot};
  wire [1:0]  buffer_valid_next = (buffer_valid | push_mask) & ~pop_mask;

  always @(posedge clk) begin
    if (push_mask[0])
      buffer_entry0 <= miss_req_data;
    if (push_mask[1])
      buffer_entry1 <= miss_req_data;
  end

  always @(posedge clk) begin
    if (reset) begin
      buffer_valid <= 2'b00;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
    end else begin
      buffer_valid <= buffer_valid_next;
      write_slot <= write_slot ^ push;
      read_slot <= read_slot ^ grant;
    end
  end

  // banks of the buffered requests, for the bank clock gates
  wire [1:0] entry0_bank_next = push_mask[0] ? miss_req_data[1:0] : buffer_entry0[1:0];
  wire [1:0] entry1_bank_next = push_mask[1] ? miss_req_data[1:0] : buffer_entry1[1:0];

  always @(posedge clk) begin
    request_bank <= ({3'd0, buffer_valid_next[0]} << entry0_bank_next) |
                    ({3'd0, buffer_valid_next[1]} << entry1_bank_next);
  end

  // credits, allowance and epoch counts
  reg  [3:0] credits;
  reg  [2:0] allowance;
  reg  [3:0] outstanding_even;
  reg  [3:0] outstanding_odd;
  reg        response_taken;
  reg        response_taken_epoch;

  // The credit of a response taken at the last edge is already free here, although the counter takes it one
  // edge later, so two walks in flight do not slow a hit stream.
  wire credit_free = (credits != 4'd0) | response_taken;

  // A hit that leaves P4 at this edge frees its part of the allowance for the grant at the same edge, so one
  // waiting miss does not slow a hit stream.
  assign request_valid = buffer_valid[read_slot] & credit_free & (!allowance[2] | hit_write);
  assign request_data = read_slot ? buffer_entry1 : buffer_entry0;
  assign old_epoch_empty = epoch ? (outstanding_even == 4'd0) : (outstanding_odd == 4'd0);

  wire even_grant = grant & !epoch;
  wire odd_grant = grant & epoch;
  wire even_taken = response_taken & !response_taken_epoch;
  wire odd_taken = response_taken & response_taken_epoch;

  always @(posedge clk) begin
    if (reset) begin
      credits <= 4'd8;
      allowance <= 3'd0;
      outstanding_even <= 4'd0;
      outstanding_odd <= 4'd0;
    end else begin
      credits <= credits - {3'd0, grant} + {3'd0, response_taken};
      allowance <= allowance + {2'd0, grant} - {2'd0, hit_write} - {2'd0, dispatched};
      outstanding_even <= outstanding_even + {3'd0, even_grant} - {3'd0, even_taken};
      outstanding_odd <= outstanding_odd + {3'd0, odd_grant} - {3'd0, odd_taken};
    end
  end

  // response queue clock
  reg  queue_enable;
  wire queue_clk;

  always @(posedge clk) begin
    queue_enable <= reset_next | queue_soon;
  end

  mmu_clock_gate queue_gate (
    .clk         (clk),
    .enable      (queue_enable),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  // Both response queues keep their entries in one store of 8 slots, because the credits never let them hold more
  // than 8 together. Each queue is a list of slot numbers in arrival order.
  reg  [48:0] slot_data [0:7];
  reg  [7:0]  slot_busy;
  reg  [2:0]  hit_slot;
  reg  [2:0]  walk_slot;
  integer     slot_index;

  // lowest free slot for a hit, highest for a walk response
  always @* begin
    hit_slot = 3'd0;
    walk_slot = 3'd0;
    for (slot_index = 7; slot_index >= 0; slot_index = slot_index - 1)
      if (!slot_busy[slot_index])
        hit_slot = slot_index[2:0];
    for (slot_index = 0; slot_index < 8; slot_index = slot_index + 1)
      if (!slot_busy[slot_index])
        walk_slot = slot_index[2:0];
  end

  always @(posedge queue_clk) begin
    if (hit_write)
      slot_data[hit_slot] <= {hit_write_epoch, hit_write_data[47:40], 3'd0, hit_write_data[36:0]};
    if (walk_write)
      slot_data[walk_slot] <= {walk_write_epoch, walk_write_data};
  end

  // hit queue
  reg  [2:0] hit_order [0:7];
  reg  [3:0] hit_write_pointer;
  reg  [3:0] hit_read_pointer;

  wire       hit_pending = (hit_write_pointer != hit_read_pointer);
  wire [2:0] hit_head = hit_order[hit_read_pointer[2:0]];

  always @(posedge queue_clk) begin
    if (hit_write)
      hit_order[hit_write_pointer[2:0]] <= hit_slot;
  end

  always @(posedge queue_clk) begin
    if (reset)
      hit_write_pointer <= 4'd0;
    else
      hit_write_pointer <= hit_write_pointer + {3'd0, hit_write};
  end

  // walk response queue
  reg  [2:0] walk_order [0:7];
  reg  [3:0] walk_write_pointer;
  reg  [3:0] walk_read_pointer;

  wire       walk_pending = (walk_write_pointer != walk_read_pointer);
  wire [2:0] walk_head = walk_order[walk_read_pointer[2:0]];

  always @(posedge queue_clk) begin
    if (walk_write)
      walk_order[walk_write_pointer[2:0]] <= walk_slot;
  end

  always @(posedge queue_clk) begin
    if (reset)
      walk_write_pointer <= 4'd0;
    else
      walk_write_pointer <= walk_write_pointer + {3'd0, walk_write};
  end

  // output register, hits first
  reg         output_epoch;

  wire        output_load = !miss_rsp_valid | miss_rsp_ready;
  wire        hit_pop = output_load & hit_pending;
  wire        walk_pop = output_load & !hit_pending & walk_pending;
  wire [2:0]  head_slot = hit_pending ? hit_head : walk_head;
  wire [48:0] head_data = slot_data[head_slot];
  wire [7:0]  slot_taken = ({7'd0, hit_write} << hit_slot) | ({7'd0, walk_write} << walk_slot);
  wire [7:0]  slot_released = {7'd0, hit_pop | walk_pop} << head_slot;

  always @(posedge clk) begin
    if (reset) begin
      slot_busy <= 8'd0;
      hit_read_pointer <= 4'd0;
      walk_read_pointer <= 4'd0;
    end else begin
      slot_busy <= (slot_busy | slot_taken) & ~slot_released;
      hit_read_pointer <= hit_read_pointer + {3'd0, hit_pop};
      walk_read_pointer <= walk_read_pointer + {3'd0, walk_pop};
    end
  end

  always @(posedge clk) begin
    if (reset)
      miss_rsp_valid <= 1'b0;
    else if (output_load)
      miss_rsp_valid <= hit_pending | walk_pending;
  end

  always @(posedge clk) begin
    if (output_load) begin
      miss_rsp_data <= head_data[47:0];
      output_epoch <= head_data[48];
    end
  end

  // The credit and the epoch count are returned one cycle after the handshake, so that rsp_ready only loads the
  // output register and pops the queue.
  always @(posedge clk) begin
    if (reset)
      response_taken <= 1'b0;
    else
      response_taken <= miss_rsp_valid & miss_rsp_ready;
  end

  always @(posedge clk) begin
    response_taken_epoch <= output_epoch;
  end

  // walk response wait and ready
  reg  [3:0] walk_wait;

  wire walk_gap = walk_pending & (walk_wait == 4'd15);

  always @(posedge clk) begin
    if (reset | !walk_pending | walk_pop)
      walk_wait <= 4'd0;
    else
      walk_wait <= walk_wait + 4'd1;
  end

  always @(posedge clk) begin
    if (reset | reset_early)
      miss_req_ready <= 1'b0;
    else
      miss_req_ready <= init_done & !walk_gap & !(&buffer_valid_next);
  end

endmodule
