--- a/design.json
+++ b/design.json
@@ -51,7 +51,7 @@
       "+test=walk_cache",
       "+test=invalidate",
       "+test=by_va",
-      "+test=sync",
+      "+test=sync +s2kill",
       "+test=reset",
       "+test=reset_min",
       "+test=faults +tlb_upset=2d00",
--- a/rtl/mmu_walker.v
+++ b/rtl/mmu_walker.v
@@ -197,7 +197,12 @@ module mmu_walker (
     .cache_block (block_match)
   );
 
-  wire poison_next = poison | poison_match;
+  // A by-IPA invalidate also poisons every walk of its VMID that has begun stage-2 reads, whatever IPA it
+  // translates. The fill block of by-IPA already matches on the VMID alone, so it qualifies the kill.
+  wire stage2_begun = stage2_on & (state >= S2_LOOKUP);
+  wire stage2_kill = block_match & (inv_kind == 2'd3) & stage2_begun;
+
+  wire poison_next = poison | poison_match | stage2_kill;
   wire cache_block_next = cache_block | block_match;
 
   always @(posedge walker_clk) begin
--- a/tb/mmu_tb.sv
+++ b/tb/mmu_tb.sv
@@ -968,6 +968,7 @@ module mmu_tb;
   `include "case_s2ap.svh"
   `include "case_random.svh"
   `include "case_model.svh"
+  `include "case_s2kill.svh"
 
   task automatic finish_run();
     wait_quiet(20000, "end of test");
@@ -1076,6 +1077,8 @@ module mmu_tb;
       "random": run_random();
       default: error($sformatf("unknown test %s", test_name));
     endcase
+    if ($test$plusargs("s2kill"))
+      run_s2kill();
     finish_run();
   end
 
--- a/tests/cases/case_model.svh
+++ b/tests/cases/case_model.svh
@@ -100,13 +100,6 @@
     int file;
     string line;
     string lines [$];
-    string words [$];
-    string later [$];
-    int sweep_at;
-    int sweep_from;
-    int sweep_to;
-    string sweep_name;
-    string text;
 
     file = $fopen({"tests/cases/", name, ".txt"}, "r");
     if (file == 0) begin
@@ -119,6 +112,18 @@
       lines.push_back(line);
     end
     $fclose(file);
+    run_model_lines(name, lines);
+  endtask
+
+  task automatic run_model_lines(string name, string lines [$]);
+    string words [$];
+    string later [$];
+    int sweep_at;
+    int sweep_from;
+    int sweep_to;
+    string sweep_name;
+    string text;
+
     note($sformatf("model case %s", name));
 
     // a clean TLB and walk cache for VMID 1, and a table tree of the case's own
--- /dev/null
+++ b/tests/cases/case_s2kill.svh
@@ -0,0 +1,224 @@
+  // stage-2 kill: a by-IPA poisons every walk of its VMID that has begun stage-2 reads
+
+  // an IPA that no page of the world uses
+  function automatic bit [39:12] unused_ipa();
+    return {4'h1, 24'(random.next())};
+  endfunction
+
+  // Walks on every walker wait at a held read while an invalidate and its sync execute: a by-IPA of an unused IPA, or
+  // with by_va set a by-VA of another page in each walk's 2 MB region, which blocks the walk's walk-cache fills but
+  // must not poison it. With from_cache set, a walk of a neighbour page first fills each region's stage-1 entry, and
+  // the walks are held at the leaf read that follows their stage-1 hit, with no stage-2 read of their own. The sync
+  // must wait for the walks, and a poisoned walk fills nothing, so its page walks again.
+  task automatic kill_walkers(address_space space, bit [7:0] vmid, int l1, bit at_first_read, bit poisoned,
+                              string what, input bit by_va = 0, input bit from_cache = 0);
+    bit [47:0] pages [$];
+    word_address_t holds [$];
+    word_address_t path [$];
+    longint mark;
+    longint syncs_before;
+    int walked;
+    fresh_pages(space, 0, l1, WALKERS, pages);
+    if (from_cache) begin
+      foreach (pages[i])
+        void'(send_va(i % PORTS, space, map_page(space, neighbour(pages[i]), 0)));
+      wait_quiet(3000, what);
+      tick(30);
+    end
+    foreach (pages[i]) begin
+      if (from_cache) begin
+        holds.push_back(leaf_of(space, pages[i]));
+      end else if (at_first_read) begin
+        path.delete();
+        model.cold_path(space.request(pages[i]), model.generation, path);
+        holds.push_back(path[0]);
+      end else begin
+        holds.push_back(final_s2_read(space, pages[i]));
+      end
+    end
+    foreach (holds[i])
+      hold_address[holds[i]] = 1;
+    mark = cycle + 1;
+    foreach (pages[i])
+      void'(send_va(i % PORTS, space, pages[i]));
+    wait_all_reads(holds, mark, 3000, what);
+    if (from_cache)
+      foreach (pages[i])
+        if (read_seen(leaf_of(space, pages[i], 2), mark))
+          error($sformatf("%s: the walk of %h read its level-2 descriptor, not its stage-1 entry", what, pages[i]));
+    syncs_before = syncs_done;
+    if (by_va)
+      foreach (pages[i])
+        send_packet(packet_by_va(vmid, space.asid, neighbour(pages[i]), 0));
+    else
+      send_packet(packet_by_ipa(vmid, unused_ipa(), 0));
+    send_packet(packet_sync());
+    wait_sync_taken(syncs_before + 1, 3000, what);
+    tick(40);
+    if (syncs_done != syncs_before)
+      error($sformatf("%s: the sync completed while walks waited for their held reads", what));
+    foreach (holds[i])
+      release_read(holds[i]);
+    wait_syncs(syncs_before + 1, 3000, what);
+    wait_quiet(3000, what);
+    tick(10);
+    mark = cycle + 1;
+    foreach (pages[i])
+      void'(send_va((i + 3) % PORTS, space, pages[i]));
+    wait_quiet(3000, what);
+    walked = 0;
+    foreach (pages[i])
+      walked += read_seen(leaf_of(space, pages[i]), mark);
+    if (poisoned && walked != pages.size())
+      error($sformatf("%s: %0d of %0d pages hit after their walks, which the by-IPA should have poisoned", what,
+                      pages.size() - walked, pages.size()));
+    if (!poisoned && walked != 0)
+      error($sformatf("%s: %0d of %0d pages walked again, so the invalidate poisoned walks that it must not", what, walked,
+                      pages.size()));
+  endtask
+
+  // Two walks start a cycle apart near the end of a by-IPA of their VMID, which reads no set that they use. A walk is
+  // poisoned when its first stage-2 read is presented while the invalidate still executes, and not when it comes later.
+  // The dispatcher starts one miss a cycle, so the pair reaches every start cycle although the scan lets lookups into
+  // the banks only every other cycle. With the AR channel always ready, the first read of the last poisoned walk is
+  // handshaken in the cycle in which inv_ready rises, and that of the first walk left alone one cycle later.
+  localparam int S2KILL_LAST_POISONED_READ = 0;
+
+  function automatic longint first_read_of(address_space space, bit [47:0] va, longint since);
+    int id = -1;
+    foreach (read_log[i])
+      if (read_log[i].at >= since && read_log[i].address == leaf_of(space, va))
+        id = read_log[i].id;
+    foreach (read_log[i])
+      if (read_log[i].at >= since && read_log[i].id == id)
+        return read_log[i].at;
+    return -1;
+  endfunction
+
+  task automatic kill_boundary(int l1, string what);
+    address_space spaces [2] = '{space_a5, space_a7};
+    bit [47:0] pages [2];
+    lookup items [2];
+    longint taken;
+    longint ready_at;
+    longint first_read;
+    longint mark;
+    longint packets_before;
+    int poisoned_latest;
+    int clean_earliest;
+    int poisoned_runs;
+    int clean_runs;
+    int distance;
+    bit walked;
+    memory_timing(2, 2, 100);
+    poisoned_latest = -1000;
+    clean_earliest = 1000;
+    poisoned_runs = 0;
+    clean_runs = 0;
+    for (int offset = -12; offset <= 2; offset++) begin
+      foreach (pages[j]) begin
+        pages[j] = va_at(0, l1 + j, offset + 12, 7);
+        pages[j][13:12] = 2'(j);
+        void'(map_page(spaces[j], pages[j], 0));
+      end
+      packets_before = packets_taken;
+      send_packet(packet_by_ipa(8'h01, unused_ipa(), 0));
+      wait_packets_taken(packets_before + 1, 1000, what);
+      taken = packet_taken_at[packet_taken_at.size() - 1];
+      ready_at = -1;
+      while (cycle < taken + 1 + 512 + offset) begin
+        tick();
+        if (ready_at < 0 && inv_ready === 1'b1)
+          ready_at = cycle;
+      end
+      mark = cycle + 1;
+      foreach (pages[j])
+        items[j] = send_va(j, spaces[j], pages[j]);
+      while (!(items[0].done() && items[1].done()) && cycle < mark + 2000) begin
+        tick();
+        if (ready_at < 0 && inv_ready === 1'b1)
+          ready_at = cycle;
+      end
+      if (!items[0].done() || !items[1].done() || ready_at < 0) begin
+        error($sformatf("%s: offset %0d: no response or inv_ready stayed low", what, offset));
+        continue;
+      end
+      wait_quiet(2000, what);
+      foreach (pages[j]) begin
+        first_read = first_read_of(spaces[j], pages[j], mark);
+        distance = int'(first_read - ready_at);
+        sync_and_wait(2000, what);
+        tick(10);
+        items[j] = send_va(2 + j, spaces[j], pages[j]);
+        wait_done(items[j], 2000, what);
+        walked = read_seen(leaf_of(spaces[j], pages[j]), items[j].taken);
+        if (first_read < 0) begin
+          error($sformatf("%s: offset %0d: no read of the walk of %h", what, offset, pages[j]));
+        end else if (walked) begin
+          poisoned_runs++;
+          if (distance > poisoned_latest)
+            poisoned_latest = distance;
+        end else begin
+          clean_runs++;
+          if (distance < clean_earliest)
+            clean_earliest = distance;
+        end
+      end
+    end
+    note($sformatf("%s: %0d walks poisoned, first read up to %0d cycles from inv_ready; %0d not, from %0d cycles", what,
+                   poisoned_runs, poisoned_latest, clean_runs, clean_earliest));
+    if (poisoned_runs == 0 || clean_runs == 0)
+      error($sformatf("%s: %0d walks poisoned and %0d not, the sweep must show both", what, poisoned_runs, clean_runs));
+    else if (poisoned_latest != S2KILL_LAST_POISONED_READ || clean_earliest != S2KILL_LAST_POISONED_READ + 1)
+      error($sformatf("%s: the last poisoned walk read %0d and the first clean one %0d cycles from inv_ready, expected %0d and %0d",
+                      what, poisoned_latest, clean_earliest, S2KILL_LAST_POISONED_READ, S2KILL_LAST_POISONED_READ + 1));
+  endtask
+
+  // The counterexample of the message model with the by-IPA alone. The walk of V0 has begun stage-2 reads when the
+  // by-IPA of I0 executes, so it is poisoned whatever IPA it translates, fills nothing, and the request after the sync
+  // walks the new, zeroed table. The lines are kept here rather than in a case file, because the bench opens its case
+  // files from the project root, which holds the base's.
+  string table_content_lines [$] = '{
+    "page V0 0x000000400000",
+    "page I0 0x0000100000",
+    "page P0 0x0000800000",
+    "page P1 0x0000801000",
+    "context 1 stage2=on",
+    "level2 V0 I0",
+    "stage2 I0 P0",
+    "leaf P0 I0 global",
+    "junk P1",
+    "hold P0",
+    "request 0 V0 1",
+    "wait_read P0",
+    "leaf P1 invalid",
+    "stage2 I0 P1",
+    "inv ipa I0 4k",
+    "inv_idle",
+    "release P0",
+    "expect 0 V0 any",
+    "sync",
+    "wait_sync",
+    "junk P0",
+    "request 0 V0 1",
+    "expect 0 V0 fault=1"
+  };
+
+  task automatic run_s2kill();
+    note("stage-2 kill cases");
+    memory_timing(2, 8, 100);
+    send_packet(packet_by_vmid(8'h01));
+    send_packet(packet_by_vmid(8'h02));
+    sync_and_wait(3000, "clean walk cache");
+    kill_walkers(space_a5, 8'h01, 100, 1, 1, "stage-2 kill at the first read");
+    kill_walkers(space_a7, 8'h01, 101, 0, 1, "stage-2 kill at the last stage-2 read");
+    kill_walkers(space_a9, 8'h01, 108, 0, 1, "stage-2 kill after a stage-1 walk-cache hit", 0, 1);
+    kill_walkers(space_b1, 8'h01, 102, 0, 0, "stage-2 kill of another VMID");
+    kill_walkers(space_c3, 8'h13, 103, 1, 0, "stage-2 kill with stage 2 off");
+    kill_walkers(space_a9, 8'h01, 107, 0, 0, "no stage-2 kill by a by-VA of the same 2 MB region", 1);
+    kill_boundary(104, "stage-2 kill boundary");
+    case_next_page = 28'h000_2000;
+    memory_timing(1, 1, 100);
+    run_model_lines("s2kill table content", table_content_lines);
+    check_walk_cache_used(space_a5, 106, "walk cache after the stage-2 kill");
+  endtask
--- a/tests/cases/case_walkers.svh
+++ b/tests/cases/case_walkers.svh
@@ -124,7 +124,7 @@
   endtask
 
   // walks on every walker through one level-3 table wait for their level-3 reads when a by-IPA of the table arrives;
-  // none is poisoned, but none may fill the walk cache with the table's old PA
+  // all have begun stage-2 reads and are poisoned, and none may fill the walk cache with the table's old PA
   task automatic block_walker_fills(address_space space, int l1, string what);
     bit [47:0] pages [$];
     word_address_t holds [$];
