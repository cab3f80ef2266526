--- a/design.json
+++ b/design.json
@@ -57,7 +57,7 @@
       "+test=faults +tlb_upset=2d00",
       "+test=random +seed=1",
       "+test=random +seed=2",
-      "+test=random +seed=3"
+      "+test=rtprio +seed=3"
     ]
   },
   "spec": "doc/spec.rst",
--- a/rtl/mmu.v
+++ b/rtl/mmu.v
@@ -156,6 +156,7 @@ module mmu #(
   // invalidate broadcast
   wire        epoch;
   wire        walk_cache_enable;
+  wire [7:0]  real_time;
   wire        inv_active;
   wire [1:0]  inv_kind;
   wire [7:0]  inv_vmid;
@@ -227,6 +228,7 @@ module mmu #(
     .clk            (clk),
     .reset          (reset),
     .epoch          (epoch),
+    .real_time      (real_time),
     .request_valid  (request_valid),
     .request_data   (request_data),
     .grant          (grant),
@@ -579,6 +581,7 @@ module mmu #(
     .old_epoch_empty             (old_epoch_empty),
     .epoch                       (epoch),
     .walk_cache_enable           (walk_cache_enable),
+    .real_time                   (real_time),
     .inv_active                  (inv_active),
     .inv_kind                    (inv_kind),
     .inv_vmid                    (inv_vmid),
--- a/rtl/mmu_inv.v
+++ b/rtl/mmu_inv.v
@@ -12,6 +12,7 @@ module mmu_inv (
   input  wire [7:0]  old_epoch_empty,
   output reg         epoch,
   output reg         walk_cache_enable,
+  output reg  [7:0]  real_time,
   output reg         inv_active,
   output reg  [1:0]  inv_kind,
   output reg  [7:0]  inv_vmid,
@@ -53,6 +54,7 @@ module mmu_inv (
   wire       decode_sync = packet_valid & (opcode == 4'd5);
   wire       decode_context = packet_valid & (opcode == 4'd6);
   wire       decode_global = packet_valid & (opcode == 4'd7);
+  wire       decode_real_time = packet_valid & (opcode == 4'd8);
 
   wire [1:0] packet_kind = opcode[1:0] - 2'd1;
   wire       packet_by_va = (opcode == 4'd1);
@@ -74,6 +76,7 @@ module mmu_inv (
 
   // execute register
   reg exec_global;
+  reg exec_real_time;
 
   always @(posedge clk) begin
     if (packet_valid) begin
@@ -92,6 +95,13 @@ module mmu_inv (
       exec_global <= decode_global;
   end
 
+  always @(posedge clk) begin
+    if (reset)
+      exec_real_time <= 1'b0;
+    else
+      exec_real_time <= decode_real_time;
+  end
+
   assign context_write_vmid = inv_vmid;
   assign context_write_enable = inv_asid[0];
   assign context_write_stage2_enable = inv_asid[1];
@@ -105,6 +115,14 @@ module mmu_inv (
       walk_cache_enable <= inv_size[0];
   end
 
+  // real-time ports, one bit a port in the VMID field
+  always @(posedge clk) begin
+    if (reset)
+      real_time <= 8'd0;
+    else if (exec_real_time)
+      real_time <= inv_vmid;
+  end
+
   // scan sequencer
   reg [7:0] scan_count;
   reg       draining;
--- a/rtl/mmu_req_xbar.v
+++ b/rtl/mmu_req_xbar.v
@@ -2,6 +2,7 @@ module mmu_req_xbar (
   input  wire         clk,
   input  wire         reset,
   input  wire         epoch,
+  input  wire [7:0]   real_time,
 
   input  wire [7:0]   request_valid,
   input  wire [767:0] request_data,
@@ -27,21 +28,41 @@ module mmu_req_xbar (
         assign candidate[p] = request_valid[p] & (request_data[p*96 +: 2] == b);
       end
 
-      // round robin over the ports, starting above the last grant
-      reg  [7:0] priority_mask;
+      // Real-time ports ahead of best-effort ones. The class select is taken from the candidates of the same
+      // cycle, so it lies on the path from the requests to the grants.
+      wire       real_time_present = |(candidate & real_time);
+      wire [7:0] eligible = real_time_present ? candidate & real_time : candidate;
 
-      wire [7:0] masked = candidate & priority_mask;
+      // Round robin within each class. The best-effort pointer moves on best-effort grants only. The real-time
+      // pointer is the base's register with its next-state logic unchanged, which now reads the class pointer in
+      // place of its own value, so it follows every grant and takes the best-effort pointer in a cycle with no
+      // grant while no real-time port is a candidate. Bit 0 of both is always 0.
+      reg  [7:1] priority_mask;
+      reg  [7:1] best_effort_mask;
+      wire [7:0] pointer = {real_time_present ? priority_mask : best_effort_mask, 1'b0};
+
+      wire [7:0] masked = eligible & pointer;
       wire [7:0] masked_first = masked & ~(masked - 8'd1);
-      wire [7:0] candidate_first = candidate & ~(candidate - 8'd1);
-      wire [7:0] winner = (|masked) ? masked_first : candidate_first;
+      wire [7:0] eligible_first = eligible & ~(eligible - 8'd1);
+      wire [7:0] winner = (|masked) ? masked_first : eligible_first;
+      wire [7:0] next_mask = ~(winner | (winner - 8'd1));
 
       assign bank_grant[b] = lookup_open[b] ? winner : 8'd0;
 
       always @(posedge clk) begin
         if (reset)
-          priority_mask <= 8'd0;
+          priority_mask <= 7'd0;
         else if (lookup_valid[b])
-          priority_mask <= ~(winner | (winner - 8'd1));
+          priority_mask <= next_mask[7:1];
+        else
+          priority_mask <= pointer[7:1];
+      end
+
+      always @(posedge clk) begin
+        if (reset)
+          best_effort_mask <= 7'd0;
+        else if (lookup_valid[b] & !real_time_present)
+          best_effort_mask <= next_mask[7:1];
       end
 
       // request mux
--- a/tb/mmu_model.sv
+++ b/tb/mmu_model.sv
@@ -343,6 +343,40 @@ package mmu_model_pkg;
     endfunction
   endclass
 
+  // lookup arbiter of one bank: real-time ports first, selected in the same cycle, and round robin within each class
+  class bank_arbiter;
+    bit [7:0] real_time_pointer;
+    bit [7:0] best_effort_pointer;
+
+    function new();
+      real_time_pointer = 0;
+      best_effort_pointer = 0;
+    endfunction
+
+    // one cycle of the bank; -1 when nothing is granted
+    function int cycle(bit [7:0] candidates, bit [7:0] real_time, bit open = 1);
+      bit selected = (candidates & real_time) != 0;
+      bit [7:0] eligible = selected ? candidates & real_time : candidates;
+      bit [7:0] pointer = selected ? real_time_pointer : best_effort_pointer;
+      int winner = -1;
+      if (!open || eligible == 0) begin
+        real_time_pointer = pointer;
+        return -1;
+      end
+      for (int p = 7; p >= 0; p--)
+        if (eligible[p] && pointer[p])
+          winner = p;
+      if (winner < 0)
+        for (int p = 7; p >= 0; p--)
+          if (eligible[p])
+            winner = p;
+      real_time_pointer = 8'hff << (winner + 1);
+      if (!selected)
+        best_effort_pointer = real_time_pointer;
+      return winner;
+    endfunction
+  endclass
+
   function automatic response_t response_of(translation_t translation, bit [7:0] tag);
     response_t response;
     response = '0;
--- a/tb/mmu_tb.sv
+++ b/tb/mmu_tb.sv
@@ -153,6 +153,8 @@ module mmu_tb;
   longint         sync_done_at;
   bit             sync_done_previous;
   bit             walk_cache_enabled;
+  bit [7:0]       real_time_value [$];
+  longint         real_time_from [$];
 
   // ACE memory
   read_record     reads [$];
@@ -283,6 +285,7 @@ module mmu_tb;
     packet_next_allowed = 0;
     sync_done_previous = 0;
     walk_cache_enabled = 1;
+    real_time_written(cycle, 8'd0);
     model.reset_contexts();
     if (memory_reset) begin
       reads.delete();
@@ -533,6 +536,7 @@ module mmu_tb;
           model.commit();
       end
       4'd7: walk_cache_enabled = data[4];
+      4'd8: real_time_written(n + 3, data[13:6]);
       default: ;
     endcase
   endtask
@@ -764,6 +768,26 @@ module mmu_tb;
     return data;
   endfunction
 
+  // the bits that a packet taken at edge n writes apply to grants from edge n+3
+  function automatic void real_time_written(longint from, bit [7:0] ports);
+    real_time_from.push_back(from);
+    real_time_value.push_back(ports);
+  endfunction
+
+  function automatic bit [7:0] real_time_at(longint grant);
+    for (int i = real_time_from.size() - 1; i >= 0; i--)
+      if (real_time_from[i] <= grant)
+        return real_time_value[i];
+    return 8'd0;
+  endfunction
+
+  function automatic bit [95:0] packet_real_time(bit [7:0] ports);
+    bit [95:0] data = noise96();
+    data[3:0] = 4'd8;
+    data[13:6] = ports;
+    return data;
+  endfunction
+
   function automatic bit [95:0] packet_global(bit walk_cache);
     bit [95:0] data = noise96();
     data[3:0] = 4'd7;
@@ -967,6 +991,7 @@ module mmu_tb;
   `include "case_faults.svh"
   `include "case_s2ap.svh"
   `include "case_random.svh"
+  `include "case_rtprio.svh"
   `include "case_model.svh"
 
   task automatic finish_run();
@@ -1074,6 +1099,7 @@ module mmu_tb;
       "reset_min": run_reset_min();
       "faults": run_faults();
       "random": run_random();
+      "rtprio": run_rtprio();
       default: error($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
--- a/tests/cases/case_invalidate.svh
+++ b/tests/cases/case_invalidate.svh
@@ -32,7 +32,7 @@
     end
     lookup_all(hot, "resident pages");
     tick(30);
-    for (int op = 8; op <= 16; op++) begin
+    for (int op = 9; op <= 16; op++) begin
       data = op % 2 ? packet_by_vmid(8'h01) : packet_by_vmid(8'h02);
       data[3:0] = op == 16 ? 4'd0 : 4'(op);
       send_packet(data);
--- a/tests/cases/case_random.svh
+++ b/tests/cases/case_random.svh
@@ -11,10 +11,14 @@
   endfunction
 
   task automatic run_random();
-    int harsh = seed % 3 == 0;
-    bit [47:0] pages [$];
     watchdog = 60000;
     start_world();
+    random_traffic();
+  endtask
+
+  task automatic random_traffic();
+    int harsh = seed % 3 == 0;
+    bit [47:0] pages [$];
     build_pool(20, 8);
     for (int i = 0; i < 12000; i++) begin
       if (i % 500 == 0)
--- /dev/null
+++ b/tests/cases/case_rtprio.svh
@@ -0,0 +1,498 @@
+  // real-time priority
+
+  bank_arbiter arbiters [4];
+  longint      arbiter_cycle [4];
+  bit [47:0]   bank_pages [4][$];
+
+  function automatic void reset_arbiters();
+    for (int b = 0; b < 4; b++) begin
+      arbiters[b] = new;
+      arbiter_cycle[b] = 0;
+    end
+  endfunction
+
+  // A hit is granted five edges before its response is valid, so the grant edge follows from its latency.
+  function automatic longint grant_of(lookup item);
+    return item.taken + item.latency - 5;
+  endfunction
+
+  // pages in eight sets of each bank, looked up once from port 0, which leaves every bank's pointers above port 0
+  task automatic warm_bank_pages();
+    lookup last;
+    for (int b = 0; b < 4; b++) begin
+      bank_pages[b].delete();
+      for (int j = 0; j < 8; j++)
+        bank_pages[b].push_back(map_page(space_a5, va_in({9'd0, 9'd61, 8'(b * 8 + j)}, 20 + j * 29 + b, b)));
+    end
+    for (int b = 0; b < 4; b++)
+      foreach (bank_pages[b][j])
+        last = send_va(0, space_a5, bank_pages[b][j]);
+    wait_done(last, 4000, "pages for the real-time cases");
+    wait_quiet(4000, "pages for the real-time cases");
+    tick(20);
+    for (int b = 0; b < 4; b++)
+      void'(arbiters[b].cycle(8'h01, 8'h00));
+  endtask
+
+  function automatic lookup hit_on(int port, int bank, int index, longint not_before = 0, int exact_latency = 0);
+    return send(port, space_a5.request(bank_pages[bank][index % bank_pages[bank].size()]), exact_latency, not_before);
+  endfunction
+
+  function automatic void set_real_time(bit [7:0] ports);
+    send_packet(packet_real_time(ports));
+  endfunction
+
+  // Replays one bank's grants of a group of hits on the arbiter model, cycle by cycle. A request is a candidate
+  // from the edge after its handshake once every earlier request of its port has been granted.
+  task automatic check_grants(int bank, lookup items [$], string what, bit closed = 0);
+    lookup  by_port [PORTS][$];
+    int     next_index [PORTS];
+    lookup  granted [longint];
+    longint first = NEVER;
+    longint last = 0;
+    longint g;
+    bit [7:0] candidates;
+    int expected;
+    int got;
+    foreach (items[i]) begin
+      if (!items[i].seen) begin
+        error($sformatf("%s: no response to %s", what, request_text(items[i].request)));
+        return;
+      end
+      by_port[items[i].port].push_back(items[i]);
+      g = grant_of(items[i]);
+      if (granted.exists(g)) begin
+        error($sformatf("%s: ports %0d and %0d both granted by bank %0d at edge %0d", what, granted[g].port,
+                        items[i].port, bank, g));
+        return;
+      end
+      granted[g] = items[i];
+      if (items[i].taken + 1 < first)
+        first = items[i].taken + 1;
+      if (g > last)
+        last = g;
+    end
+    check_classes(items, what, closed);
+    for (int p = 0; p < PORTS; p++)
+      next_index[p] = 0;
+    for (longint c = arbiter_cycle[bank] + 1; c < first && c < arbiter_cycle[bank] + 3; c++)
+      void'(arbiters[bank].cycle(8'h00, real_time_at(c)));
+    for (longint c = first; c <= last; c++) begin
+      candidates = 0;
+      for (int p = 0; p < PORTS; p++)
+        if (next_index[p] < by_port[p].size() && by_port[p][next_index[p]].taken < c)
+          candidates[p] = 1;
+      // where the bank may be taken by a scan, a cycle without a grant is taken as closed
+      got = granted.exists(c) ? granted[c].port : -1;
+      expected = arbiters[bank].cycle(candidates, real_time_at(c), !(closed && got < 0));
+      if (got != expected) begin
+        error($sformatf("%s: bank %0d granted port %0d at edge %0d, expected %0d (candidates %b, real-time %b)", what,
+                        bank, got, c, expected, candidates, real_time_at(c)));
+        return;
+      end
+      if (got >= 0) begin
+        if (by_port[got][next_index[got]] != granted[c]) begin
+          error($sformatf("%s: port %0d's requests granted out of order at edge %0d", what, got, c));
+          return;
+        end
+        next_index[got]++;
+      end
+    end
+    arbiter_cycle[bank] = last;
+  endtask
+
+  // One bank's group seen from the pins alone, each grant placed five edges before the first cycle of its response.
+  // In every cycle a port waits with its oldest request of the group from the edge after the handshake. A
+  // best-effort grant passes over every real-time request that waits, and a cycle with no grant while a request
+  // waits leaves the bank idle, which only a scan may cause.
+  task automatic check_classes(lookup items [$], string what, bit closed = 0);
+    lookup    by_port [PORTS][$];
+    bit       passed [PORTS][$];
+    int       next_index [PORTS];
+    longint   first = NEVER;
+    longint   last = 0;
+    bit [7:0] candidates;
+    bit [7:0] ports;
+    int       got;
+    int       real_time_count = 0;
+    int       passed_count = 0;
+    longint   passed_first = -1;
+    int       passed_port = -1;
+    int       idle_count = 0;
+    longint   idle_first = -1;
+    bit [7:0] idle_candidates;
+
+    foreach (items[i]) begin
+      by_port[items[i].port].push_back(items[i]);
+      passed[items[i].port].push_back(0);
+      if (items[i].taken + 1 < first)
+        first = items[i].taken + 1;
+      if (grant_of(items[i]) > last)
+        last = grant_of(items[i]);
+      if (real_time_grant(items[i]))
+        real_time_count++;
+    end
+    for (int p = 0; p < PORTS; p++)
+      next_index[p] = 0;
+
+    for (longint c = first; c <= last; c++) begin
+      candidates = 0;
+      got = -1;
+      for (int p = 0; p < PORTS; p++) begin
+        while (next_index[p] < by_port[p].size() && grant_of(by_port[p][next_index[p]]) < c)
+          next_index[p]++;
+        if (next_index[p] < by_port[p].size() && by_port[p][next_index[p]].taken < c) begin
+          candidates[p] = 1;
+          if (grant_of(by_port[p][next_index[p]]) == c)
+            got = p;
+        end
+      end
+      ports = real_time_at(c);
+      if (got >= 0 && !ports[got] && (candidates & ports) != 0)
+        for (int p = 0; p < PORTS; p++)
+          if (candidates[p] && ports[p] && !passed[p][next_index[p]]) begin
+            passed[p][next_index[p]] = 1;
+            passed_count++;
+            if (passed_first < 0) begin
+              passed_first = c;
+              passed_port = got;
+            end
+          end
+      if (got < 0 && candidates != 0 && !closed) begin
+        idle_count++;
+        if (idle_first < 0) begin
+          idle_first = c;
+          idle_candidates = candidates;
+        end
+      end
+    end
+
+    if (passed_count > 0)
+      error($sformatf("%s: %0d of %0d real-time requests passed over for a best-effort grant while they waited, first at edge %0d to port %0d",
+                      what, passed_count, real_time_count, passed_first, passed_port));
+    if (idle_count > 0)
+      error($sformatf("%s: %0d cycles with no grant while requests waited, first at edge %0d (waiting %b)", what,
+                      idle_count, idle_first, idle_candidates));
+  endtask
+
+  // A best-effort request at the head of its port waits at most for one grant to each other best-effort port,
+  // and for every cycle in which a real-time request for the bank is granted.
+  function automatic bit real_time_grant(lookup item);
+    bit [7:0] ports = real_time_at(grant_of(item));
+    return ports[item.port];
+  endfunction
+
+  task automatic check_best_effort_wait(lookup items [$], string what);
+    longint since;
+    longint g;
+    int other [PORTS];
+    int real_time_grants;
+    int most = 0;
+    foreach (items[i]) begin
+      if (real_time_grant(items[i]))
+        continue;
+      since = items[i].taken + 1;
+      foreach (items[j])
+        if (items[j].port == items[i].port && grant_of(items[j]) < grant_of(items[i]) && grant_of(items[j]) + 1 > since)
+          since = grant_of(items[j]) + 1;
+      g = grant_of(items[i]);
+      real_time_grants = 0;
+      for (int p = 0; p < PORTS; p++)
+        other[p] = 0;
+      foreach (items[j]) begin
+        if (grant_of(items[j]) < since || grant_of(items[j]) >= g)
+          continue;
+        if (real_time_grant(items[j]))
+          real_time_grants++;
+        else
+          other[items[j].port]++;
+      end
+      for (int p = 0; p < PORTS; p++)
+        if (other[p] > 1) begin
+          error($sformatf("%s: port %0d waited %0d cycles at the head while best-effort port %0d was granted %0d times",
+                          what, items[i].port, g - since, p, other[p]));
+          return;
+        end
+      if (g - since - real_time_grants > most)
+        most = g - since - real_time_grants;
+    end
+    note($sformatf("%s: a best-effort request waited at most %0d cycles besides real-time grants", what, most));
+  endtask
+
+  // Single hits of one real-time port, each 10 to 30 cycles after the response to the last, while the seven
+  // best-effort ports keep their request buffers full of hits to the same bank. Every real-time hit is the only
+  // real-time candidate there, so it is granted at the edge after its handshake and answered in 6 cycles.
+  task automatic real_time_singles(int port, int bank, int count);
+    string  what = $sformatf("real-time port %0d's single hits on bank %0d", port, bank);
+    lookup  items [$];
+    lookup  singles [$];
+    lookup  single;
+    int     next_index [PORTS];
+    longint not_before;
+    longint mark;
+    int     waited;
+    int     latencies [int];
+    int     slow = 0;
+    string  text = "";
+
+    note(what);
+    set_real_time(8'(1) << port);
+    wait_packets(100, "real-time write");
+    tick(4);
+    mark = cycle;
+    for (int p = 0; p < PORTS; p++)
+      next_index[p] = p;
+    not_before = cycle + 20;
+    for (int i = 0; i < count; i++) begin
+      single = hit_on(port, bank, i, not_before);
+      items.push_back(single);
+      singles.push_back(single);
+      waited = 0;
+      while (!single.done() && waited < 1000) begin
+        for (int p = 0; p < PORTS; p++)
+          while (p != port && send_queue[p].size() < 2) begin
+            items.push_back(hit_on(p, bank, next_index[p]));
+            next_index[p]++;
+          end
+        tick();
+        waited++;
+      end
+      if (!single.done()) begin
+        error($sformatf("%s: no response to hit %0d", what, i));
+        return;
+      end
+      not_before = single.answered + random.range(10, 30);
+    end
+    wait_quiet(2000, what);
+    if (reads_since(mark) != 0 || packet_taken_at[packet_taken_at.size() - 1] >= mark)
+      error($sformatf("%s: %0d reads and a packet at %0d during the case, which should hold hits alone", what,
+                      reads_since(mark), packet_taken_at[packet_taken_at.size() - 1]));
+
+    foreach (singles[i]) begin
+      latencies[singles[i].latency]++;
+      if (singles[i].latency != 6)
+        slow++;
+    end
+    foreach (latencies[l])
+      text = {text, $sformatf(" %0d cycles: %0d,", l, latencies[l])};
+    note($sformatf("%s: %0d best-effort hits beside them, latencies%s", what, items.size() - singles.size(),
+                   text.substr(0, text.len() - 2)));
+    if (slow > 0)
+      error($sformatf("%s: %0d of %0d took other than 6 cycles from handshake to rsp_valid", what, slow,
+                      singles.size()));
+    check_grants(bank, items, what);
+    check_best_effort_wait(items, what);
+  endtask
+
+  task automatic write_in_stream(int delay);
+    lookup items [$];
+    lookup item;
+    longint written;
+    note($sformatf("port 5 made real-time in the middle of a stream shared with port 1, after %0d cycles", delay));
+    set_real_time(8'b0000_0000);
+    wait_packets(100, "real-time write");
+    tick(4);
+    for (int i = 0; i < 40; i++) begin
+      items.push_back(hit_on(1, 2, i));
+      items.push_back(hit_on(5, 2, i + 1));
+    end
+    tick(delay);
+    set_real_time(8'b0010_0000);
+    wait_packets(100, "real-time write in a stream");
+    written = packet_taken_at[packet_taken_at.size() - 1];
+    wait_quiet(2000, "ports 1 and 5 on bank 2");
+    check_grants(2, items, "write in a stream");
+    item = null;
+    foreach (items[i])
+      if (items[i].port == 1 && (grant_of(items[i]) == written + 1 || grant_of(items[i]) == written + 2))
+        item = items[i];
+    if (item == null)
+      error($sformatf("port 1 not granted at edge %0d or %0d, before the write taken at %0d applies", written + 1,
+                      written + 2, written));
+    foreach (items[i])
+      if (items[i].port == 1 && grant_of(items[i]) >= written + 3 && grant_of(items[i]) < written + 20)
+        error($sformatf("port 1 granted at edge %0d, after the write taken at %0d made port 5 real-time",
+                        grant_of(items[i]), written));
+  endtask
+
+  task automatic run_rtprio();
+    lookup items [$];
+    lookup last;
+    longint taken_before;
+    longint answered_before;
+
+    latency_measured = 1;
+    watchdog = 120000;
+    reset_arbiters();
+    start_world();
+    memory_timing(2, 8, 90);
+    warm_bank_pages();
+
+    // reset value: every port best-effort, one round robin
+    note("eight ports on bank 0 after reset");
+    for (int i = 0; i < 4; i++)
+      for (int p = 0; p < PORTS; p++)
+        items.push_back(hit_on(p, 0, p + i));
+    wait_quiet(2000, "eight ports on bank 0");
+    check_grants(0, items, "eight ports after reset");
+
+    // one real-time port against seven best-effort ports that keep its bank busy
+    real_time_singles(6, 1, 100);
+    real_time_singles(0, 3, 90);
+
+    // real-time ports 2 and 5 first, each class in round robin
+    note("real-time ports 2 and 5 against six best-effort ports");
+    set_real_time(8'b0010_0100);
+    wait_packets(100, "real-time write");
+    tick(4);
+    items.delete();
+    for (int i = 0; i < 4; i++)
+      for (int p = 0; p < PORTS; p++)
+        items.push_back(hit_on(p, 1, p + i));
+    wait_quiet(2000, "two real-time ports on bank 1");
+    check_grants(1, items, "two real-time ports on bank 1");
+
+    // real-time port 0 every other cycle: the three best-effort ports still take turns
+    note("real-time port 0 every other cycle against three best-effort ports");
+    set_real_time(8'b0000_0001);
+    wait_packets(100, "real-time write");
+    tick(4);
+    items.delete();
+    for (int i = 0; i < 12; i++)
+      items.push_back(hit_on(0, 2, i, cycle + 2 + 2 * i));
+    for (int i = 0; i < 10; i++)
+      for (int p = 1; p < 4; p++)
+        items.push_back(hit_on(p, 2, p + i));
+    wait_quiet(2000, "real-time port 0 on bank 2");
+    check_grants(2, items, "intermittent real-time port on bank 2");
+    check_best_effort_wait(items, "intermittent real-time port on bank 2");
+
+    // two real-time ports hold bank 3 for 80 cycles, and the best-effort ports wait them out
+    note("real-time ports 1 and 6 saturate bank 3");
+    set_real_time(8'b0100_0010);
+    wait_packets(100, "real-time write");
+    tick(4);
+    items.delete();
+    for (int i = 0; i < 40; i++) begin
+      items.push_back(hit_on(1, 3, i));
+      items.push_back(hit_on(6, 3, i + 3));
+    end
+    for (int i = 0; i < 8; i++) begin
+      items.push_back(hit_on(0, 3, i));
+      items.push_back(hit_on(3, 3, i + 5));
+    end
+    wait_quiet(3000, "real-time ports 1 and 6 on bank 3");
+    check_grants(3, items, "saturated bank 3");
+    check_best_effort_wait(items, "saturated bank 3");
+
+    // a real-time port's hits take 6 cycles under best-effort load on its bank
+    note("real-time port 4 under seven best-effort streams on bank 0");
+    set_real_time(8'b0001_0000);
+    wait_packets(100, "real-time write");
+    tick(4);
+    items.delete();
+    for (int i = 0; i < 60; i++)
+      items.push_back(hit_on(4, 0, i, 0, 6));
+    for (int i = 0; i < 30; i++)
+      for (int p = 0; p < PORTS; p++)
+        if (p != 4)
+          items.push_back(hit_on(p, 0, p + i));
+    wait_quiet(3000, "real-time port 4 on bank 0");
+    check_grants(0, items, "real-time port under best-effort load");
+
+    // The bits apply to grants from the third edge after the transfer, to requests that already wait too. Two
+    // phases of the write against the stream's turns.
+    for (int phase = 0; phase < 2; phase++)
+      write_in_stream(20 + phase);
+
+    // a global control write leaves the classes as they are, whatever its reserved bits
+    note("global control write with reserved bits");
+    send_packet(packet_global(1'b1));
+    wait_packets(100, "global control write");
+    tick(4);
+    items.delete();
+    for (int i = 0; i < 6; i++) begin
+      items.push_back(hit_on(1, 3, i));
+      items.push_back(hit_on(5, 3, i + 2));
+      items.push_back(hit_on(7, 3, i + 4));
+    end
+    wait_quiet(2000, "ports 1, 5 and 7 on bank 3");
+    check_grants(3, items, "after a global control write");
+
+    // a grant while the class select is off moves the best-effort pointer, whatever the port's class
+    note("real-time ports 2 and 5 after an idle cycle");
+    set_real_time(8'b0010_0100);
+    wait_packets(100, "real-time write");
+    tick(4);
+    items.delete();
+    items.push_back(hit_on(3, 0, 0));
+    wait_quiet(500, "best-effort port 3 alone");
+    check_grants(0, items, "best-effort port 3 alone");
+    items.delete();
+    items.push_back(hit_on(5, 0, 1));
+    wait_quiet(500, "real-time port 5 alone");
+    check_grants(0, items, "real-time port 5 alone");
+    items.delete();
+    for (int i = 0; i < 3; i++) begin
+      items.push_back(hit_on(2, 0, i));
+      items.push_back(hit_on(5, 0, i + 3));
+    end
+    wait_quiet(500, "real-time ports 2 and 5 on bank 0");
+    check_grants(0, items, "real-time ports after an idle cycle");
+
+    // A cycle with no grant and the class select clear gives the real-time pointer the best-effort one. A by-VMID
+    // scan of a VMID with no entries takes the bank in every other cycle, so some pairs meet it first.
+    note("real-time ports 2 and 5 on bank 0 during a scan");
+    send_packet(packet_by_vmid(8'h3c));
+    wait_packets(100, "by-VMID of an unused VMID");
+    tick(4);
+    for (int round = 0; round < 8; round++) begin
+      items.delete();
+      items.push_back(hit_on(2, 0, round));
+      items.push_back(hit_on(5, 0, round + 1));
+      wait_quiet(300, "real-time ports 2 and 5 during a scan");
+      check_grants(0, items, "real-time ports during a scan", 1);
+      tick(1 + round % 3);
+    end
+    sync_and_wait(2000, "scan under real-time pairs");
+
+    // a reset returns every port to best-effort
+    note("reset after real-time writes");
+    reset_block(4, 1);
+    reset_arbiters();
+    wait_ready_after_reset();
+    tick();
+    program_contexts();
+    warm_bank_pages();
+    items.delete();
+    for (int i = 0; i < 3; i++)
+      for (int p = 0; p < PORTS; p++)
+        items.push_back(hit_on(p, 1, p + i));
+    wait_quiet(2000, "eight ports on bank 1 after a reset");
+    check_grants(1, items, "eight ports after a reset");
+
+    // a real-time port without credits does not hold back best-effort ports
+    note("real-time port 2 out of credits on bank 1");
+    set_real_time(8'b0000_0100);
+    wait_packets(100, "real-time write");
+    tick(4);
+    ready_hold[2] = 1;
+    taken_before = requests_taken[2];
+    answered_before = responses_taken[2];
+    for (int i = 0; i < 12; i++)
+      last = hit_on(2, 1, i);
+    tick(40);
+    if (responses_taken[2] != answered_before || requests_taken[2] - taken_before != 10)
+      error($sformatf("port 2 took %0d requests and answered %0d with its core holding rsp_ready low",
+                      requests_taken[2] - taken_before, responses_taken[2] - answered_before));
+    for (int i = 0; i < 10; i++)
+      last = hit_on(3, 1, i, 0, 6);
+    wait_done(last, 1000, "best-effort port 3 beside a real-time port without credits");
+    ready_hold[2] = 0;
+    wait_quiet(2000, "port 2 after its core takes responses");
+    set_real_time(8'b0000_0000);
+    wait_packets(100, "real-time write");
+
+    // random traffic with real-time writes among the packets
+    random_traffic();
+  endtask
--- a/tests/cases/mmu_world.svh
+++ b/tests/cases/mmu_world.svh
@@ -480,13 +480,15 @@
         default: send_packet(packet_by_ipa(space.vmid, {4'h1, 24'(random.next())}, random.range(0, 3)));
       endcase
     end else begin
-      // walk cache switched, or a reserved opcode
-      if (random.chance(50) || !walk_cache_wanted) begin
+      // walk cache switched, real-time ports, or a reserved opcode
+      if (random.chance(40) || !walk_cache_wanted) begin
         walk_cache_wanted = !walk_cache_wanted;
         send_packet(packet_global(walk_cache_wanted));
+      end else if (random.chance(50)) begin
+        send_packet(packet_real_time(random.chance(30) ? 8'd0 : 8'(random.next())));
       end else begin
         data = noise96();
-        data[3:0] = random.chance(30) ? 4'd0 : 4'(random.range(8, 15));
+        data[3:0] = random.chance(30) ? 4'd0 : 4'(random.range(9, 15));
         send_packet(data);
       end
     end
