  // cycle counts through the clock gates

  // cycles of the block before its gates took enable registers, which the specification keeps: request handshake
  // to the first read of a walk that starts from its stage-1 entry, last read beat to rsp_valid, and last read beat
  // of a walk to the first read of the miss that waited for its walker
  localparam int WALK_FIRST_READ = 14;
  localparam int WALK_RESPONSE = 6;
  localparam int WALK_NEXT_READ = 15;

  function automatic int first_read_since(longint since);
    for (int i = 0; i < read_log.size(); i++)
      if (read_log[i].at >= since)
        return i;
    return -1;
  endfunction

  function automatic longint last_beat_before(int id, longint limit);
    longint at = -1;
    foreach (beat_log[i])
      if (beat_log[i].id == id && beat_log[i].at < limit)
        at = beat_log[i].at;
    return at;
  endfunction

  // one hit at a time on idle units, on every port and bank, then two back to back and four banks at once
  task automatic check_isolated_hits();
    bit [47:0] pages [4];
    all_ports(100, 100);
    for (int b = 0; b < 4; b++) begin
      pages[b] = map_page(space_a5, va_in({9'd0, 9'd56, 8'(b)}, 20 + b, b));
      void'(send_va(b, space_a5, pages[b]));
    end
    wait_quiet(3000, "pages for isolated hits");
    for (int p = 0; p < PORTS; p++)
      for (int b = 0; b < 4; b++) begin
        tick(24);
        void'(send_va(p, space_a5, pages[b], 6));
        wait_quiet(200, "isolated hit");
      end
    for (int p = 0; p < PORTS; p++) begin
      tick(24);
      void'(send_va(p, space_a5, pages[p % 4], 6));
      void'(send_va(p, space_a5, pages[(p + 1) % 4], 6));
      wait_quiet(200, "two hits from idle");
    end
    tick(24);
    for (int p = 0; p < 4; p++)
      void'(send_va(p + 4, space_a5, pages[p], 6));
    wait_quiet(200, "four banks from idle");
  endtask

  // a walk on every port after the block has been idle: its first read and its response come at fixed cycles
  task automatic check_walk_cycles();
    bit [47:0] first;
    bit [47:0] second;
    lookup item;
    longint mark;
    longint beat;
    int index;
    memory_timing(3, 3, 100);
    all_ports(100, 100);
    for (int p = 0; p < PORTS; p++) begin
      first = map_page(space_a7, va_at(0, 57, p, 1), 0);
      second = map_page(space_a7, va_at(0, 57, p, 2), 0);
      item = send_va(p, space_a7, first);
      wait_done(item, 2000, "walk that fills the stage-1 entry");
      tick(30);
      mark = cycle + 1;
      item = send_va(p, space_a7, second);
      wait_done(item, 2000, "timed walk");
      index = first_read_since(mark);
      if (index < 0 || read_log[index].address != leaf_of(space_a7, second)) begin
        error($sformatf("port %0d: the timed walk did not start with its leaf from the stage-1 entry", p));
        continue;
      end
      beat = last_beat_before(read_log[index].id, item.taken + item.latency);
      if (read_log[index].at - item.taken != WALK_FIRST_READ)
        error($sformatf("port %0d: first read of a walk %0d cycles after the request handshake, expected %0d", p,
                        read_log[index].at - item.taken, WALK_FIRST_READ));
      if (item.taken + item.latency - beat != WALK_RESPONSE)
        error($sformatf("port %0d: walk response %0d cycles after the last read beat, expected %0d", p,
                        item.taken + item.latency - beat, WALK_RESPONSE));
    end
  endtask

  // every walker holds a walk at its final stage-2 read and one more miss waits; when walker r finishes, the miss
  // starts on it in the first cycle after it goes idle. The waiting miss is in a region whose stage-1 entry the
  // held walks do not replace, so that its first read is its leaf.
  task automatic check_walk_after_idle();
    bit [47:0] pages [$];
    word_address_t holds [$];
    bit [47:0] warm;
    bit [47:0] late;
    lookup item;
    lookup waiting;
    longint mark;
    longint beat;
    int index;
    int released;
    memory_timing(3, 3, 100);
    all_ports(100, 100);
    for (int r = 0; r < WALKERS; r++) begin
      fresh_pages(space_a7, 0, 100 + r, WALKERS, pages);
      holds.delete();
      foreach (pages[i]) begin
        holds.push_back(final_s2_read(space_a7, pages[i]));
        hold_address[holds[i]] = 1;
      end
      warm = map_page(space_a7, va_at(0, 120, 64 + r, 1), 0);
      late = map_page(space_a7, va_at(0, 120, 64 + r, 2), 0);
      item = send_va(0, space_a7, warm);
      wait_done(item, 2000, "walk that fills the stage-1 entry");
      tick(30);
      mark = cycle + 1;
      foreach (pages[i])
        void'(send_va(i % PORTS, space_a7, pages[i]));
      wait_all_reads(holds, mark, 3000, "walks that hold every walker");
      tick(10);
      mark = cycle + 1;
      waiting = send_va(r % PORTS, space_a7, late);
      tick(40);
      if (reads_since(mark) != 0)
        error($sformatf("a read while every walker was held: %h", {read_log[read_log.size() - 1].address, 3'b0}));
      released = -1;
      for (int i = read_log.size() - 1; i >= 0 && released < 0; i--)
        if (read_log[i].id == r)
          foreach (holds[h])
            if (read_log[i].address == holds[h])
              released = h;
      if (released < 0) begin
        error($sformatf("no held walk on walker %0d", r));
        break;
      end
      mark = cycle + 1;
      release_read(holds[released]);
      wait_done(waiting, 2000, "miss that waited for a walker");
      index = first_read_since(mark);
      if (index < 0 || read_log[index].address != leaf_of(space_a7, late) || read_log[index].id != r) begin
        error($sformatf("walker %0d: the waiting miss did not start on it with its leaf read", r));
      end else begin
        beat = last_beat_before(r, read_log[index].at);
        if (read_log[index].at - beat != WALK_NEXT_READ)
          error($sformatf("walker %0d: the waiting miss read first %0d cycles after the walker's last beat, expected %0d",
                          r, read_log[index].at - beat, WALK_NEXT_READ));
      end
      foreach (holds[i])
        release_read(holds[i]);
      wait_quiet(3000, "walks after the waiting miss");
    end
  endtask

  task automatic run_gate_cases();
    note("cycle counts through the clock gates");
    check_isolated_hits();
    check_walk_cycles();
    check_walk_after_idle();
  endtask
