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
@@ -152,6 +152,7 @@
   // invalidate broadcast
   wire        epoch;
   wire        walk_cache_enable;
+  wire [7:0]  real_time;
   wire        inv_active;
   wire [1:0]  inv_kind;
   wire [7:0]  inv_vmid;
@@ -222,6 +223,7 @@
     .clk            (clk),
     .reset          (reset),
     .epoch          (epoch),
+    .real_time      (real_time),
     .request_valid  (request_valid),
     .request_data   (request_data),
     .grant          (grant),
@@ -572,6 +574,7 @@
     .old_epoch_empty             (old_epoch_empty),
     .epoch                       (epoch),
     .walk_cache_enable           (walk_cache_enable),
+    .real_time                   (real_time),
     .inv_active                  (inv_active),
     .inv_kind                    (inv_kind),
     .inv_vmid                    (inv_vmid),
--- a/rtl/mmu_inv.v
+++ b/rtl/mmu_inv.v
@@ -11,6 +11,7 @@
   input  wire [7:0]  old_epoch_empty,
   output reg         epoch,
   output reg         walk_cache_enable,
+  output reg  [7:0]  real_time,
   output reg         inv_active,
   output reg  [1:0]  inv_kind,
   output reg  [7:0]  inv_vmid,
@@ -52,6 +53,7 @@
   wire       decode_sync = packet_valid & (opcode == 4'd5);
   wire       decode_context = packet_valid & (opcode == 4'd6);
   wire       decode_global = packet_valid & (opcode == 4'd7);
+  wire       decode_real_time = packet_valid & (opcode == 4'd8);
 
   wire [1:0] packet_kind = opcode[1:0] - 2'd1;
   wire       packet_by_va = (opcode == 4'd1);
@@ -73,6 +75,7 @@
 
   // execute register
   reg exec_global;
+  reg exec_real_time;
 
   always @(posedge clk) begin
     if (packet_valid) begin
@@ -91,6 +94,13 @@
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
@@ -104,6 +114,14 @@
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
@@ -2,6 +2,7 @@
   input  wire         clk,
   input  wire         reset,
   input  wire         epoch,
+  input  wire [7:0]   real_time,
 
   input  wire [7:0]   request_valid,
   input  wire [767:0] request_data,
@@ -27,21 +28,48 @@
         assign candidate[p] = request_valid[p] & (request_data[p*96 +: 2] == b);
       end
 
-      // round robin over the ports, starting above the last grant
-      reg  [7:0] priority_mask;
+      // Real-time ports ahead of best-effort ones. The class select is registered, because every port's request
+      // would otherwise go to the bank and back to the ports ahead of the grant, which the cycle cannot hold.
+      reg        real_time_waited;
+      wire [7:0] eligible = real_time_waited ? candidate & real_time : candidate;
 
-      wire [7:0] masked = candidate & priority_mask;
+      always @(posedge clk) begin
+        if (reset)
+          real_time_waited <= 1'b0;
+        else
+          real_time_waited <= |(candidate & real_time);
+      end
+
+      // Round robin within each class. The best-effort pointer moves on best-effort grants only. The real-time
+      // pointer is the base's register with its next-state logic unchanged, which now reads the class pointer in
+      // place of its own value, so it follows every grant and takes the best-effort pointer in a cycle with no
+      // grant while best-effort ports are selected. Bit 0 of both is always 0.
+      reg  [7:1] priority_mask;
+      reg  [7:1] best_effort_mask;
+      wire [7:0] pointer = {real_time_waited ? priority_mask : best_effort_mask, 1'b0};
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
+        else if (lookup_valid[b] & !real_time_waited)
+          best_effort_mask <= next_mask[7:1];
       end
 
       // request mux
@@ -54,7 +82,7 @@
           selected_data = selected_data | ({96{winner[port_index]}} & request_data[port_index*96 +: 96]);
       end
 
-      assign lookup_valid[b] = lookup_open[b] & (|candidate);
+      assign lookup_valid[b] = lookup_open[b] & (|eligible);
       assign lookup_port[b*3 +: 3] = {|winner[7:4],
                                       |{winner[7:6], winner[3:2]},
                                       |{winner[7], winner[5], winner[3], winner[1]}};
--- a/tb/mmu_model.sv
+++ b/tb/mmu_model.sv
@@ -343,6 +343,43 @@
     endfunction
   endclass
 
+  // lookup arbiter of one bank: real-time ports first, selected by the cycle before, and round robin within each class
+  class bank_arbiter;
+    bit [7:0] real_time_pointer;
+    bit [7:0] best_effort_pointer;
+    bit       real_time_waited;
+
+    function new();
+      real_time_pointer = 0;
+      best_effort_pointer = 0;
+      real_time_waited = 0;
+    endfunction
+
+    // one cycle of the bank; -1 when nothing is granted
+    function int cycle(bit [7:0] candidates, bit [7:0] real_time, bit open = 1);
+      bit selected = real_time_waited;
+      bit [7:0] eligible = selected ? candidates & real_time : candidates;
+      bit [7:0] pointer = selected ? real_time_pointer : best_effort_pointer;
+      int winner = -1;
+      real_time_waited = (candidates & real_time) != 0;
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
@@ -153,6 +153,8 @@
   longint         sync_done_at;
   bit             sync_done_previous;
   bit             walk_cache_enabled;
+  bit [7:0]       real_time_value [$];
+  longint         real_time_from [$];
 
   // ACE memory
   read_record     reads [$];
@@ -278,6 +280,7 @@
     packet_next_allowed = 0;
     sync_done_previous = 0;
     walk_cache_enabled = 1;
+    real_time_written(cycle, 8'd0);
     model.reset_contexts();
     if (memory_reset) begin
       reads.delete();
@@ -528,6 +531,7 @@
           model.commit();
       end
       4'd7: walk_cache_enabled = data[4];
+      4'd8: real_time_written(n + 3, data[13:6]);
       default: ;
     endcase
   endtask
@@ -759,6 +763,26 @@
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
@@ -961,6 +985,7 @@
   `include "case_faults.svh"
   `include "case_s2ap.svh"
   `include "case_random.svh"
+  `include "case_rtprio.svh"
   `include "case_model.svh"
 
   task automatic finish_run();
@@ -1068,6 +1093,7 @@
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
--- a/tests/cases/case_rtprio.svh
+++ b/tests/cases/case_rtprio.svh
@@ -0,0 +1,378 @@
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
+  // a real-time request of the group waits for the bank in the cycle before the grant edge g
+  function automatic bit real_time_waits(lookup items [$], longint g);
+    foreach (items[j])
+      if (real_time_grant(items[j]) && items[j].taken < g - 1 && grant_of(items[j]) >= g - 1)
+        return 1;
+    return 0;
+  endfunction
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
+      if (items[i].port == 1 && grant_of(items[i]) >= written + 4 && grant_of(items[i]) < written + 20)
+        error($sformatf("port 1 granted at edge %0d, after the write taken at %0d made port 5 real-time",
+                        grant_of(items[i]), written));
+  endtask
+
+  task automatic run_rtprio();
+    lookup items [$];
+    lookup last;
+    longint end_of_real_time;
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
+    foreach (items[i])
+      if (items[i].port != 2 && items[i].port != 5 && real_time_waits(items, grant_of(items[i])))
+        error($sformatf("best-effort port %0d granted at %0d after a cycle in which a real-time port waited",
+                        items[i].port, grant_of(items[i])));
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
+    end_of_real_time = 0;
+    foreach (items[i])
+      if ((items[i].port == 1 || items[i].port == 6) && grant_of(items[i]) > end_of_real_time)
+        end_of_real_time = grant_of(items[i]);
+    foreach (items[i])
+      if ((items[i].port == 0 || items[i].port == 3) && real_time_waits(items, grant_of(items[i])))
+        error($sformatf("best-effort port %0d granted at %0d, inside the real-time stream that ends at %0d",
+                        items[i].port, grant_of(items[i]), end_of_real_time));
+
+    // a real-time port's hits take at most 7 cycles under best-effort load on its bank, and 6 once it streams
+    note("real-time port 4 under seven best-effort streams on bank 0");
+    set_real_time(8'b0001_0000);
+    wait_packets(100, "real-time write");
+    tick(4);
+    items.delete();
+    for (int i = 0; i < 60; i++)
+      items.push_back(hit_on(4, 0, i, 0, i < 4 ? 0 : 6));
+    for (int i = 0; i < 30; i++)
+      for (int p = 0; p < PORTS; p++)
+        if (p != 4)
+          items.push_back(hit_on(p, 0, p + i));
+    wait_quiet(3000, "real-time port 4 on bank 0");
+    check_grants(0, items, "real-time port under best-effort load");
+    for (int i = 0; i < 4; i++)
+      if (items[i].latency > 7)
+        error($sformatf("hit %0d of real-time port 4 took %0d cycles under best-effort load", i, items[i].latency));
+
+    // The bits apply to grants from the third edge after the transfer, and the class select from the fourth, to
+    // requests that already wait too. Two phases of the write against the stream's turns.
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
