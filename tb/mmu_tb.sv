`timescale 1ns/1ps

module mmu_tb;

  import mmu_model_pkg::*;
  import mmu_tables_pkg::*;
  import mmu_bench_pkg::*;

  localparam int PORTS = 8;
  // NUM_WALKERS as built; check_walker_count compares it with the block, which the bench may not look inside
  localparam int WALKERS = 8;
  localparam int READY_CYCLE = 258;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  // clock
  real    period_ns;
  logic   clk;
  longint cycle;

  initial begin
    cycle = 0;
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // top ports
  logic              rst_n;
  logic [PORTS-1:0]  req_valid;
  wire  [PORTS-1:0]  req_ready;
  logic [95:0]       req_data [PORTS];
  wire  [PORTS-1:0]  rsp_valid;
  logic [PORTS-1:0]  rsp_ready;
  wire  [47:0]       rsp_data [PORTS];
  wire               ace_arvalid;
  logic              ace_arready;
  wire  [3:0]        ace_arid;
  wire  [39:0]       ace_araddr;
  wire  [7:0]        ace_arlen;
  wire  [2:0]        ace_arsize;
  wire  [1:0]        ace_arburst;
  wire  [3:0]        ace_arcache;
  wire  [2:0]        ace_arprot;
  wire  [3:0]        ace_arqos;
  wire  [3:0]        ace_arsnoop;
  wire  [1:0]        ace_ardomain;
  logic              ace_rvalid;
  wire               ace_rready;
  logic [3:0]        ace_rid;
  logic [127:0]      ace_rdata;
  logic [1:0]        ace_rresp;
  logic              ace_rlast;
  logic              inv_valid;
  wire               inv_ready;
  logic [95:0]       inv_data;
  wire               inv_sync_done;
  logic              scan_en;
  logic [15:0]       scan_in;
  wire  [15:0]       scan_out;

`define MMU_MISS_PORT(i) \
    .miss``i``_req_valid (req_valid[i]), \
    .miss``i``_req_ready (req_ready[i]), \
    .miss``i``_req_data  (req_data[i]), \
    .miss``i``_rsp_valid (rsp_valid[i]), \
    .miss``i``_rsp_ready (rsp_ready[i]), \
    .miss``i``_rsp_data  (rsp_data[i]),

  mmu dut (
    .clk           (clk),
    .rst_n         (rst_n),
    `MMU_MISS_PORT(0)
    `MMU_MISS_PORT(1)
    `MMU_MISS_PORT(2)
    `MMU_MISS_PORT(3)
    `MMU_MISS_PORT(4)
    `MMU_MISS_PORT(5)
    `MMU_MISS_PORT(6)
    `MMU_MISS_PORT(7)
    .ace_arvalid   (ace_arvalid),
    .ace_arready   (ace_arready),
    .ace_arid      (ace_arid),
    .ace_araddr    (ace_araddr),
    .ace_arlen     (ace_arlen),
    .ace_arsize    (ace_arsize),
    .ace_arburst   (ace_arburst),
    .ace_arcache   (ace_arcache),
    .ace_arprot    (ace_arprot),
    .ace_arqos     (ace_arqos),
    .ace_arsnoop   (ace_arsnoop),
    .ace_ardomain  (ace_ardomain),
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
    .scan_out      (scan_out)
  );

`undef MMU_MISS_PORT

  // bench state
  reference_model model;
  random_source   random;
  page_tables     tables;
  string          test_name;
  int             seed;
  int             errors;
  int             max_errors;
  longint         watchdog;

  // miss ports
  lookup          send_queue [PORTS][$];
  lookup          outstanding [PORTS][bit [7:0]];
  lookup          presented [PORTS];
  bit [7:0]       next_tag [PORTS];
  int             valid_percent [PORTS];
  int             ready_percent [PORTS];
  bit             ready_hold [PORTS];
  bit             request_stalled [PORTS];
  bit             response_stalled [PORTS];
  bit [47:0]      response_previous [PORTS];
  longint         requests_taken [PORTS];
  longint         responses_taken [PORTS];
  int             hit_latency_max;
  int             hit_latency_count;
  bit             latency_measured;
  longint         fast_responses;
  bit             log_stalls;
  int             withdraw_percent;
  longint         stall_log [PORTS][$];

  // invalidate channel
  packet_t        packet_queue [$];
  packet_t        packet_presented;
  bit             packet_stalled;
  longint         packet_next_allowed;
  longint         packets_taken;
  longint         packet_taken_at [$];
  sync_record_t   syncs [$];
  longint         syncs_done;
  longint         sync_done_at;
  bit             sync_done_previous;
  bit             walk_cache_enabled;

  // ACE memory
  read_record     reads [$];
  bit             id_busy [16];
  read_log_t      read_log [$];
  read_log_t      beat_log [$];
  int             stray_request;
  bit             hold_address [word_address_t];
  bit             hold_page [bit [39:12]];
  longint         release_page_at [bit [39:12]];
  bit             junk_page [bit [39:12]];
  int             latency_min;
  int             latency_max;
  int             arready_percent;
  bit             arready_hold;
  int             stray_percent;
  longint         strays_taken;
  bit             memory_reset;
  bit             read_stalled;
  bit [66:0]      read_previous;
  bit             beat_stalled;
  read_record     beat_current;
  int             reads_peak;

  // reset
  bit             reset_request;
  longint         reset_low_edge;
  longint         reset_high_edge;

  // reporting

  function automatic void error(string text);
    $display("ERROR cycle %0d: %s", cycle, text);
    errors++;
    if (errors >= max_errors) begin
      if (latency_measured)
        $display("FIGURE hit_latency_cycles %0d", hit_latency_max);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("cycle %0d: %s", cycle, text);
  endfunction

  // reset windows, in negedge cycles: outputs are judged from the third edge that samples rst_n low

  function automatic bit in_reset(longint n);
    return n >= reset_low_edge + 2 && (reset_high_edge == NEVER || n <= reset_high_edge);
  endfunction

  function automatic bit handshakes_exempt(longint n);
    return reset_request || (n >= reset_low_edge + 1 && (reset_high_edge == NEVER || n <= reset_high_edge + 1));
  endfunction

  function automatic bit out_of_reset(longint n);
    return !reset_request && reset_high_edge != NEVER && n >= reset_high_edge + 2;
  endfunction

  task automatic check_reset_rules(longint n);
    bit [PORTS-1:0] ready_expected;
    // rst_n clears the ready outputs and ace_arvalid from L0 itself, ahead of the distributed reset
    if (n >= reset_low_edge && n < reset_low_edge + 2 &&
        (req_ready !== '0 || ace_arvalid !== 1'b0 || ace_rready !== 1'b0 || inv_ready !== 1'b0))
      error($sformatf("ready or ace_arvalid high after L%0d: req_ready=%b arvalid=%b rready=%b inv_ready=%b",
                      n - reset_low_edge, req_ready, ace_arvalid, ace_rready, inv_ready));
    if (n < reset_low_edge + 2)
      return;
    if (in_reset(n) || n == reset_high_edge + 1) begin
      if (req_ready !== '0 || rsp_valid !== '0 || ace_arvalid !== 1'b0 ||
          inv_ready !== 1'b0 || inv_sync_done !== 1'b0)
        error($sformatf("valid or ready output high in reset: req_ready=%b rsp_valid=%b arvalid=%b inv_ready=%b sync_done=%b",
                        req_ready, rsp_valid, ace_arvalid, inv_ready, inv_sync_done));
      if (in_reset(n) && ace_rready !== 1'b0)
        error("ace_rready high in reset");
    end
    if (reset_high_edge != NEVER && n >= reset_high_edge + 1 && n < reset_high_edge + READY_CYCLE &&
        (req_ready !== '0 || inv_ready !== 1'b0))
      error($sformatf("ready before the initialization sweep ends, %0d cycles after reset: req_ready=%b inv_ready=%b",
                      n - reset_high_edge, req_ready, inv_ready));
    if (reset_high_edge != NEVER && n == reset_high_edge + READY_CYCLE) begin
      ready_expected = '1;
      if (req_ready !== ready_expected || inv_ready !== 1'b1)
        error($sformatf("req_ready=%b inv_ready=%b in the 258th cycle after reset, expected all high", req_ready,
                        inv_ready));
    end
    if (out_of_reset(n) && ace_rready !== 1'b1)
      error("ace_rready low out of reset");
    if (!in_reset(n) && n >= reset_low_edge + 2) begin
      if ($isunknown({req_ready, rsp_valid, ace_arvalid, ace_rready, inv_ready, inv_sync_done}))
        error("unknown control output after reset");
      for (int p = 0; p < PORTS; p++)
        if (rsp_valid[p] && $isunknown(rsp_data[p]))
          error($sformatf("port %0d: unknown response data", p));
      if (ace_arvalid && $isunknown({ace_arid, ace_araddr, ace_arlen, ace_arsize, ace_arburst, ace_arcache, ace_arprot,
                                     ace_arqos, ace_arsnoop, ace_ardomain}))
        error("unknown AR field");
    end
  endtask

  // reset of the block, and of the memory port when asked

  task automatic apply_reset_edges(longint n);
    bit drive = !reset_request;
    if (drive != rst_n) begin
      if (!drive) begin
        reset_low_edge = n + 1;
        reset_high_edge = NEVER;
      end else begin
        reset_high_edge = n + 1;
      end
    end
    rst_n = drive;
    if (n == reset_low_edge + 1)
      flush_after_reset();
  endtask

  function automatic void flush_after_reset();
    for (int p = 0; p < PORTS; p++) begin
      outstanding[p].delete();
      presented[p] = null;
      request_stalled[p] = 0;
      response_stalled[p] = 0;
    end
    syncs.delete();
    packet_stalled = 0;
    packet_next_allowed = 0;
    sync_done_previous = 0;
    walk_cache_enabled = 1;
    model.reset_contexts();
    if (memory_reset) begin
      reads.delete();
      hold_address.delete();
      for (int i = 0; i < 16; i++)
        id_busy[i] = 0;
      beat_current = null;
      beat_stalled = 0;
    end
    read_stalled = 0;
  endfunction

  // scoreboard

  function automatic void extend_paths(lookup item);
    word_address_t path [$];
    for (int g = (item.path_generation < item.low ? item.low : item.path_generation + 1); g <= model.generation; g++) begin
      path.delete();
      model.cold_path(item.request, g, path);
      foreach (path[i])
        item.addresses[path[i]] = 1;
    end
    item.path_generation = model.generation;
  endfunction

  function automatic bit address_allowed(word_address_t address);
    for (int p = 0; p < PORTS; p++)
      foreach (outstanding[p][t]) begin
        extend_paths(outstanding[p][t]);
        if (outstanding[p][t].addresses.exists(address))
          return 1;
      end
    return 0;
  endfunction

  function automatic void check_response(lookup item, response_t got);
    word_address_t path [$];
    response_t expected;
    response_t newest;
    if (item.any_translation) begin
      if (!well_formed(got))
        error($sformatf("port %0d: malformed response %s", item.port, response_text(got)));
      return;
    end
    for (int g = item.low; g <= model.generation; g++) begin
      path.delete();
      expected = response_of(model.translate(item.request, g, path), got.tag);
      if (g == model.generation)
        newest = expected;
      if (expected == got)
        return;
    end
    path.delete();
    expected = response_of(model.translate(item.request, item.low, path), got.tag);
    error($sformatf("port %0d: %s taken at %0d: got %s, expected %s%s", item.port, request_text(item.request),
                    item.taken, response_text(got), response_text(newest),
                    item.low == model.generation ? "" : $sformatf(" or older, as far back as %s", response_text(expected))));
  endfunction

  // miss ports

  function automatic bit [95:0] noise96();
    bit [127:0] value = {random.next(), random.next()};
    return value[95:0];
  endfunction

  function automatic bit tag_free(int p, bit [7:0] tag);
    return !outstanding[p].exists(tag);
  endfunction

  task automatic step_ports(longint n);
    for (int p = 0; p < PORTS; p++) begin
      bit        valid_now = rsp_valid[p];
      bit [47:0] data_now = rsp_data[p];
      bit        ready;
      lookup     item;

      // responses
      if (response_stalled[p] && !handshakes_exempt(n)) begin
        if (!valid_now)
          error($sformatf("port %0d: rsp_valid fell before the handshake", p));
        else if (data_now != response_previous[p])
          error($sformatf("port %0d: rsp_data changed before the handshake: %h to %h", p, response_previous[p], data_now));
      end
      if (valid_now && !handshakes_exempt(n)) begin
        if (!outstanding[p].exists(data_now[47:40])) begin
          error($sformatf("port %0d: response with tag %02h that no outstanding request has: %s", p, data_now[47:40],
                          response_text(response_t'(data_now))));
        end else begin
          item = outstanding[p][data_now[47:40]];
          if (!item.seen) begin
            item.seen = 1;
            item.latency = int'(n - item.taken);
            if (item.latency <= 7)
              fast_responses++;
            if (item.exact_latency != 0) begin
              hit_latency_count++;
              if (item.latency > hit_latency_max)
                hit_latency_max = item.latency;
              if (item.latency != item.exact_latency)
                error($sformatf("port %0d: hit %s took %0d cycles from handshake to rsp_valid, expected %0d", p,
                                request_text(item.request), item.latency, item.exact_latency));
            end
          end
        end
      end
      ready = !ready_hold[p] && random.chance(ready_percent[p]);
      if (reset_request)
        ready = random.chance(50);
      rsp_ready[p] = ready;
      if (valid_now && ready && !handshakes_exempt(n) && outstanding[p].exists(data_now[47:40])) begin
        item = outstanding[p][data_now[47:40]];
        check_response(item, response_t'(data_now));
        count_response(response_t'(data_now));
        item.answered = n;
        item.response = response_t'(data_now);
        outstanding[p].delete(data_now[47:40]);
        responses_taken[p]++;
      end
      response_stalled[p] = valid_now && !ready;
      response_previous[p] = data_now;

      // requests
      if (!(request_stalled[p] && presented[p] != null) || reset_request || random.chance(withdraw_percent)) begin
        presented[p] = null;
        req_valid[p] = 1'b0;
        req_data[p] = noise96();
        if (!reset_request && send_queue[p].size() > 0 && send_queue[p][0].not_before <= n &&
            random.chance(valid_percent[p])) begin
          item = send_queue[p][0];
          if (!item.has_tag) begin
            while (!tag_free(p, next_tag[p]))
              next_tag[p]++;
            item.request.tag = next_tag[p];
            next_tag[p]++;
            item.has_tag = 1;
          end
          presented[p] = item;
          req_valid[p] = 1'b1;
          req_data[p] = item.request;
        end
      end
      if (req_valid[p] && req_ready[p] && presented[p] != null) begin
        item = presented[p];
        if (send_queue[p].size() > 0 && send_queue[p][0] == item)
          void'(send_queue[p].pop_front());
        item.taken = n;
        item.low = model.committed;
        item.path_generation = -1;
        outstanding[p][item.request.tag] = item;
        requests_taken[p]++;
        request_stalled[p] = 0;
        presented[p] = null;
      end else begin
        request_stalled[p] = req_valid[p];
        if (req_valid[p] && log_stalls)
          stall_log[p].push_back(n);
      end
    end
  endtask

  // invalidate channel

  function automatic int packet_cycles(bit [95:0] data);
    case (data[3:0])
      4'd1: return data[5:4] == 0 ? 2 : data[5:4] == 1 ? 256 : 512;
      4'd2, 4'd3, 4'd4: return 512;
      default: return 1;
    endcase
  endfunction

  task automatic step_sync_done(longint n);
    sync_record_t record;
    if (inv_sync_done !== 1'b1 || handshakes_exempt(n)) begin
      sync_done_previous = 0;
      return;
    end
    if (sync_done_previous)
      error("inv_sync_done high for two cycles");
    sync_done_previous = 1;
    if (syncs.size() == 0) begin
      error("inv_sync_done without a sync taken");
      return;
    end
    record = syncs.pop_front();
    if (n < record.taken + 2)
      error($sformatf("inv_sync_done %0d cycles after its sync was taken", n - record.taken));
    if (record.generation > model.committed)
      model.committed = record.generation;
    // every response from here on must be free of what the invalidates before the sync removed
    for (int p = 0; p < PORTS; p++)
      foreach (outstanding[p][t]) begin
        if (outstanding[p][t].before_sync && outstanding[p][t].taken < record.taken)
          error($sformatf("port %0d: sync completed while %s, taken at %0d, was not yet taken by the core", p,
                          request_text(outstanding[p][t].request), outstanding[p][t].taken));
        if (outstanding[p][t].low < record.generation)
          outstanding[p][t].low = record.generation;
      end
    packet_next_allowed = n;
    sync_done_at = n;
    syncs_done++;
  endtask

  task automatic step_invalidate(longint n);
    bit [95:0] data;
    context_t value;
    sync_record_t record;
    int length;
    if (inv_ready === 1'b1 && n < packet_next_allowed && !handshakes_exempt(n))
      error($sformatf("inv_ready high while the last packet, taken at %0d, still executes", packet_taken_at[packet_taken_at.size() - 1]));
    if (!packet_stalled || reset_request || random.chance(withdraw_percent)) begin
      inv_valid = 1'b0;
      inv_data = noise96();
      if (!reset_request && packet_queue.size() > 0 && !random.chance(withdraw_percent)) begin
        packet_presented = packet_queue[0];
        inv_valid = 1'b1;
        inv_data = packet_presented.data;
      end
    end
    if (!(inv_valid && inv_ready)) begin
      packet_stalled = inv_valid;
      return;
    end
    packet_stalled = 0;
    void'(packet_queue.pop_front());
    data = packet_presented.data;
    if (n < packet_next_allowed)
      error($sformatf("packet %h taken while the engine was busy (allowed from cycle %0d)", data, packet_next_allowed));
    packets_taken++;
    packet_taken_at.push_back(n);
    length = packet_cycles(data);
    packet_next_allowed = n + 1 + length;
    case (data[3:0])
      4'd5: begin
        record.taken = n;
        record.generation = model.generation;
        syncs.push_back(record);
        packet_next_allowed = NEVER;
      end
      4'd6: begin
        void'(model.begin_change());
        value.vmid = data[13:6];
        value.enable = data[14];
        value.stage2 = data[15];
        value.base = data[42:16];
        model.set_context(int'(data[9:6]), value);
        if (packet_presented.commit)
          model.commit();
      end
      4'd7: walk_cache_enabled = data[4];
      default: ;
    endcase
  endtask

  // ACE read address channel

  task automatic step_read_address(longint n);
    bit [66:0] fields = {ace_arid, ace_araddr, ace_arlen, ace_arsize, ace_arburst, ace_arcache, ace_arprot, ace_arqos,
                         ace_arsnoop, ace_ardomain};
    bit ready;
    read_record record;
    word_address_t address;
    if (read_stalled && !handshakes_exempt(n)) begin
      if (!ace_arvalid)
        error("ace_arvalid fell before the handshake");
      else if (fields != read_previous)
        error($sformatf("AR fields changed before the handshake: %h to %h", read_previous, fields));
    end
    ready = !reset_request && !arready_hold && !handshakes_exempt(n) && random.chance(arready_percent);
    ace_arready = ready;
    read_stalled = ace_arvalid && !ready;
    read_previous = fields;
    if (!(ace_arvalid && ready))
      return;
    if (ace_arlen !== 8'd0 || ace_arsize !== 3'd3 || ace_arburst !== 2'd1 || ace_arcache !== 4'b1111 ||
        ace_arprot !== 3'b011 || ace_arqos !== 4'd0 || ace_arsnoop !== 4'd0 || ace_ardomain !== 2'b01)
      error($sformatf("AR fields: arlen=%0d arsize=%0d arburst=%0d arcache=%b arprot=%b arqos=%0d arsnoop=%0d ardomain=%b",
                      ace_arlen, ace_arsize, ace_arburst, ace_arcache, ace_arprot, ace_arqos, ace_arsnoop,
                      ace_ardomain));
    if (ace_arid >= WALKERS)
      error($sformatf("arid %0d is not a walker", ace_arid));
    if (id_busy[ace_arid])
      error($sformatf("second read on arid %0d while one is outstanding", ace_arid));
    if (ace_araddr[2:0] != 0)
      error($sformatf("araddr %h not 8-byte aligned", ace_araddr));
    address = ace_araddr[39:3];
    if (!address_allowed(address))
      error($sformatf("read of %h by arid %0d is on no walk of an outstanding lookup", ace_araddr, ace_arid));
    record = new;
    record.id = ace_arid;
    record.address = address;
    model.read(address, model.generation, record.data, record.resp);
    record.issued = n;
    record.due = n + random.range(latency_min, latency_max);
    record.held = hold_address.exists(address) || hold_page.exists(address[36:9]);
    if (junk_page.exists(address[36:9]))
      error($sformatf("read of %h, in a page that belongs to another owner", ace_araddr));
    reads.push_back(record);
    id_busy[ace_arid] = 1;
    read_log.push_back('{n, int'(ace_arid), address});
    if (reads.size() > reads_peak)
      reads_peak = reads.size();
  endtask

  // ACE read data channel: any due read, in any order across IDs, and stray beats

  task automatic step_read_data(longint n);
    int ready_reads [$];
    int pick;
    int stray_id;
    bit [63:0] other;
    if (!beat_stalled) begin
      ace_rvalid = 1'b0;
      ace_rid = 4'(random.next());
      ace_rdata = {random.next(), random.next()};
      ace_rresp = 2'(random.next());
      ace_rlast = 1'(random.next());
      beat_current = null;
      if (!reset_request && out_of_reset(n)) begin
        foreach (reads[i])
          if (!reads[i].held && reads[i].due <= n)
            ready_reads.push_back(i);
        if (ready_reads.size() > 0) begin
          pick = ready_reads[random.range(0, ready_reads.size() - 1)];
          beat_current = reads[pick];
          other = random.next();
          ace_rvalid = 1'b1;
          ace_rid = 4'(beat_current.id);
          ace_rdata = beat_current.address[0] ? {beat_current.data, other} : {other, beat_current.data};
          ace_rresp = beat_current.resp == RESP_OKAY && random.chance(10) ? 2'b01 : beat_current.resp;
          ace_rlast = 1'b1;
        end else if (stray_request >= 0 || (stray_percent > 0 && random.chance(stray_percent))) begin
          stray_id = stray_request >= 0 ? stray_request : random.range(0, 15);
          stray_request = -1;
          if (!id_busy[stray_id] && !(ace_arvalid && ace_arready && ace_arid == 4'(stray_id))) begin
            ace_rvalid = 1'b1;
            ace_rid = 4'(stray_id);
          end
        end
      end
    end
    if (!(ace_rvalid && ace_rready)) begin
      beat_stalled = ace_rvalid;
      return;
    end
    beat_stalled = 0;
    if (beat_current == null) begin
      strays_taken++;
      return;
    end
    foreach (reads[i])
      if (reads[i] == beat_current) begin
        reads.delete(i);
        break;
      end
    id_busy[beat_current.id] = 0;
    beat_log.push_back('{n, beat_current.id, beat_current.address});
    beat_current = null;
  endtask

  function automatic void release_pages(longint n);
    bit [39:12] due [$];
    foreach (release_page_at[page])
      if (release_page_at[page] <= n)
        due.push_back(page);
    foreach (due[i]) begin
      release_page_at.delete(due[i]);
      hold_page.delete(due[i]);
      foreach (reads[r])
        if (reads[r].address[36:9] == due[i] && reads[r].held) begin
          reads[r].held = 0;
          if (reads[r].due < n)
            reads[r].due = n;
        end
    end
  endfunction

  // one cycle of the bench, at the falling edge

  task automatic env_step();
    longint n = cycle;
    check_reset_rules(n);
    apply_reset_edges(n);
    step_sync_done(n);
    step_invalidate(n);
    step_ports(n);
    step_read_address(n);
    release_pages(n);
    step_read_data(n);
    scan_in = 16'(random.next());
    if (n > watchdog) begin
      $display("ERROR cycle %0d: watchdog", n);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // the bench steps once at every falling edge; test code waits for the step and then queues its next moves
  event stepped;

  always @(negedge clk) begin
    env_step();
    -> stepped;
  end

  task automatic tick(int count = 1);
    repeat (count)
      @(stepped);
  endtask

  // stimulus

  function automatic lookup send(int port, request_t request, int exact_latency = 0, longint not_before = 0);
    lookup item = new(request, port);
    item.exact_latency = exact_latency;
    item.not_before = not_before;
    send_queue[port].push_back(item);
    return item;
  endfunction

  function automatic lookup send_va(int port, address_space space, bit [47:0] va, int exact_latency = 0);
    return send(port, space.request(va), exact_latency);
  endfunction

  function automatic void send_packet(bit [95:0] data, bit commit = 0);
    packet_t packet;
    packet.data = data;
    packet.commit = commit;
    packet_queue.push_back(packet);
  endfunction

  function automatic bit [95:0] packet_by_va(bit [7:0] vmid, bit [15:0] asid, bit [47:0] va, int size);
    bit [95:0] data = noise96() & {30'h3fff_ffff, 66'h0};
    data[3:0] = 4'd1;
    data[5:4] = 2'(size);
    data[13:6] = vmid;
    data[29:14] = asid;
    data[65:30] = va[47:12];
    return data;
  endfunction

  function automatic bit [95:0] packet_by_asid(bit [7:0] vmid, bit [15:0] asid);
    bit [95:0] data = noise96() & {66'h3_ffff_ffff_ffff_ffff, 24'h0, 2'b11, 4'h0};
    data[3:0] = 4'd2;
    data[13:6] = vmid;
    data[29:14] = asid;
    return data;
  endfunction

  function automatic bit [95:0] packet_by_vmid(bit [7:0] vmid);
    bit [95:0] data = noise96() & {66'h3_ffff_ffff_ffff_ffff, 16'hffff, 8'h0, 2'b11, 4'h0};
    data[3:0] = 4'd3;
    data[13:6] = vmid;
    return data;
  endfunction

  function automatic bit [95:0] packet_by_ipa(bit [7:0] vmid, bit [39:12] ipa, int size);
    bit [95:0] data = noise96() & {38'h3f_ffff_ffff, 28'h0, 16'hffff, 14'h0};
    data[3:0] = 4'd4;
    data[5:4] = 2'(size);
    data[13:6] = vmid;
    data[57:30] = ipa;
    return data;
  endfunction

  function automatic bit [95:0] packet_sync();
    bit [95:0] data = noise96();
    data[3:0] = 4'd5;
    return data;
  endfunction

  function automatic bit [95:0] packet_context(context_t value);
    bit [95:0] data = noise96() & {53'h1f_ffff_ffff_ffff, 37'h0, 2'b11, 4'h0};
    data[3:0] = 4'd6;
    data[13:6] = value.vmid;
    data[14] = value.enable;
    data[15] = value.stage2;
    data[42:16] = value.base;
    return data;
  endfunction

  function automatic bit [95:0] packet_global(bit walk_cache);
    bit [95:0] data = noise96();
    data[3:0] = 4'd7;
    data[4] = walk_cache;
    data[23:16] = 8'(random.next());
    return data;
  endfunction

  function automatic bit quiet();
    for (int p = 0; p < PORTS; p++)
      if (send_queue[p].size() > 0 || outstanding[p].num() > 0)
        return 0;
    return packet_queue.size() == 0 && !inv_valid && syncs.size() == 0 && reads.size() == 0;
  endfunction

  function automatic string quiet_text();
    string text = "";
    for (int p = 0; p < PORTS; p++)
      if (send_queue[p].size() > 0 || outstanding[p].num() > 0)
        text = {text, $sformatf("port %0d: %0d queued, %0d outstanding; ", p, send_queue[p].size(), outstanding[p].num())};
    return {text, $sformatf("packets queued %0d, syncs pending %0d, reads outstanding %0d", packet_queue.size(),
                            syncs.size(), reads.size())};
  endfunction

  task automatic wait_quiet(int limit, string what);
    int waited = 0;
    while (!quiet()) begin
      tick();
      waited++;
      if (waited > limit) begin
        error($sformatf("%s: still busy after %0d cycles: %s", what, limit, quiet_text()));
        return;
      end
    end
  endtask

  task automatic wait_packets(int limit, string what);
    int waited = 0;
    while (packet_queue.size() > 0) begin
      tick();
      waited++;
      if (waited > limit) begin
        error($sformatf("%s: packet not taken after %0d cycles", what, limit));
        return;
      end
    end
  endtask

  task automatic sync_and_wait(int limit, string what);
    longint done = syncs_done;
    int waited = 0;
    send_packet(packet_sync());
    while (syncs_done == done) begin
      tick();
      waited++;
      if (waited > limit) begin
        error($sformatf("%s: sync not complete after %0d cycles: %s", what, limit, quiet_text()));
        return;
      end
    end
  endtask

  task automatic wait_done(lookup item, int limit, string what);
    int waited = 0;
    while (!item.done()) begin
      tick();
      waited++;
      if (waited > limit) begin
        error($sformatf("%s: no response to %s after %0d cycles", what, request_text(item.request), limit));
        return;
      end
    end
  endtask

  task automatic wait_read(word_address_t address, longint since, int limit, string what);
    int waited = 0;
    while (!read_seen(address, since)) begin
      tick();
      waited++;
      if (waited > limit) begin
        error($sformatf("%s: no read of %h after %0d cycles", what, {address, 3'b0}, limit));
        return;
      end
    end
  endtask

  function automatic bit read_seen(word_address_t address, longint since);
    for (int i = read_log.size() - 1; i >= 0 && read_log[i].at >= since; i--)
      if (read_log[i].address == address)
        return 1;
    return 0;
  endfunction

  function automatic int reads_since(longint since);
    int count = 0;
    for (int i = read_log.size() - 1; i >= 0 && read_log[i].at >= since; i--)
      count++;
    return count;
  endfunction

  function automatic int reads_in_page(bit [39:12] page, longint since);
    int count = 0;
    for (int i = read_log.size() - 1; i >= 0 && read_log[i].at >= since; i--)
      if (read_log[i].address[36:9] == page)
        count++;
    return count;
  endfunction

  function automatic void release_read(word_address_t address);
    hold_address.delete(address);
    foreach (reads[i])
      if (reads[i].address == address && reads[i].held) begin
        reads[i].held = 0;
        if (reads[i].due < cycle)
          reads[i].due = cycle;
      end
  endfunction

  function automatic void all_ports(int valid, int ready);
    for (int p = 0; p < PORTS; p++) begin
      valid_percent[p] = valid;
      ready_percent[p] = ready;
      ready_hold[p] = 0;
    end
  endfunction

  function automatic void memory_timing(int low, int high, int arready);
    latency_min = low;
    latency_max = high;
    arready_percent = arready;
  endfunction

  // reset, with the memory port's reset when the ACE port may be busy

  task automatic reset_block(int low_cycles, bit with_memory);
    memory_reset = with_memory;
    reset_request = 1;
    for (int p = 0; p < PORTS; p++)
      send_queue[p].delete();
    packet_queue.delete();
    if (with_memory) begin
      reads.delete();
      hold_address.delete();
      for (int i = 0; i < 16; i++)
        id_busy[i] = 0;
      beat_current = null;
      beat_stalled = 0;
    end
    tick(low_cycles);
    reset_request = 0;
    memory_reset = 0;
    tick();
  endtask

  task automatic wait_ready_after_reset();
    while (cycle < reset_high_edge + READY_CYCLE)
      tick();
  endtask

  task automatic program_contexts();
    for (int k = 0; k < 16; k++)
      if (tables.contexts[k] != '0)
        send_packet(packet_context(tables.contexts[k]), 1);
    wait_packets(200, "context writes");
  endtask

  // the walk of a single lookup, read for read, when nothing is cached
  task automatic check_cold_walk(lookup item, longint since, string what);
    word_address_t path [$];
    int first;
    model.cold_path(item.request, model.generation, path);
    first = read_log.size();
    for (int i = read_log.size() - 1; i >= 0 && read_log[i].at >= since; i--)
      first = i;
    if (read_log.size() - first != path.size()) begin
      error($sformatf("%s: %0d reads, a cold walk of %s makes %0d", what, read_log.size() - first,
                      request_text(item.request), path.size()));
      return;
    end
    foreach (path[i])
      if (read_log[first + i].address != path[i]) begin
        error($sformatf("%s: read %0d of the walk is %h, expected %h", what, i, {read_log[first + i].address, 3'b0},
                        {path[i], 3'b0}));
        return;
      end
  endtask

  // test cases; parity errors cannot be injected from the top ports, because only the block writes its macros,
  // so no run reaches a parity failure in the TLB or the walk cache
  `include "mmu_world.svh"
  `include "case_walkers.svh"
  `include "case_workload.svh"
  `include "case_hit_latency.svh"
  `include "case_gates.svh"
  `include "case_walk_cache.svh"
  `include "case_invalidate.svh"
  `include "case_by_va.svh"
  `include "case_sync.svh"
  `include "case_reset.svh"
  `include "case_reset_handshake.svh"
  `include "case_faults.svh"
  `include "case_s2ap.svh"
  `include "case_random.svh"
  `include "case_model.svh"

  task automatic finish_run();
    wait_quiet(20000, "end of test");
    if (latency_measured)
      $display("FIGURE hit_latency_cycles %0d", hit_latency_max);
    if (errors == 0 && hit_latency_count == 0 && latency_measured)
      error("no hit latency was measured");
    if (errors == 0) begin
      $display("%0d requests, %0d answered within 7 cycles, %0d reads, %0d stray beats, %0d packets, %0d syncs",
               requests_total(), fast_responses, read_log.size(), strays_taken, packets_taken, syncs_done);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic longint requests_total();
    longint total = 0;
    for (int p = 0; p < PORTS; p++)
      total += requests_taken[p];
    return total;
  endfunction

  initial begin
    rst_n = 1'b0;
    req_valid = '0;
    rsp_ready = '0;
    ace_arready = 1'b0;
    ace_rvalid = 1'b0;
    ace_rid = '0;
    ace_rdata = '0;
    ace_rresp = '0;
    ace_rlast = 1'b0;
    inv_valid = 1'b0;
    inv_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int p = 0; p < PORTS; p++) begin
      req_data[p] = '0;
      presented[p] = null;
      next_tag[p] = 8'(p * 32);
      valid_percent[p] = 100;
      ready_percent[p] = 100;
      ready_hold[p] = 0;
      request_stalled[p] = 0;
      response_stalled[p] = 0;
      response_previous[p] = '0;
      requests_taken[p] = 0;
      responses_taken[p] = 0;
    end
    for (int i = 0; i < 16; i++) begin
      id_busy[i] = 0;
    end
    errors = 0;
    hit_latency_max = 0;
    hit_latency_count = 0;
    fast_responses = 0;
    log_stalls = 0;
    withdraw_percent = 0;
    latency_measured = 0;
    packet_stalled = 0;
    packet_next_allowed = 0;
    packets_taken = 0;
    syncs_done = 0;
    sync_done_at = -1;
    sync_done_previous = 0;
    walk_cache_enabled = 1;
    latency_min = 2;
    latency_max = 12;
    arready_percent = 80;
    arready_hold = 0;
    stray_percent = 0;
    stray_request = -1;
    strays_taken = 0;
    memory_reset = 0;
    read_stalled = 0;
    read_previous = '0;
    beat_stalled = 0;
    beat_current = null;
    reads_peak = 0;
    reset_request = 1;
    reset_low_edge = 1;
    reset_high_edge = NEVER;
    watchdog = 200000;
    init_world();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("max_errors=%d", max_errors))
      max_errors = 1;
    model = new;
    random = new(64'(seed) * 64'h1_0000_0001 + 64'(test_name.len()) * 64'h9e37 + 64'(test_name.getc(0)));
    tables = new(model, random);
    case (test_name)
      "workload": run_workload();
      "hit_latency": run_hit_latency();
      "walk_cache": run_walk_cache();
      "invalidate": run_invalidate();
      "by_va": run_by_va();
      "sync": run_sync();
      "reset": run_reset();
      "reset_min": run_reset_min();
      "faults": run_faults();
      "random": run_random();
      default: error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
