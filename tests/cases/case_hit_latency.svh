  // hit latency under walks

  task automatic run_hit_latency();
    bit [47:0] hot [16];
    bit [47:0] cold [$];
    bit [47:0] va;
    lookup misses [2];
    lookup last;
    longint beat;
    longint visible;
    longint delays [PORTS];
    bit gap;
    int id;

    latency_measured = 1;
    watchdog = 30000;
    start_world();
    memory_timing(2, 8, 90);

    for (int j = 0; j < 16; j++) begin
      hot[j] = va_in({9'd0, 9'd40, 8'(j)}, (j * 37 + 5) % 256, 0);
      void'(map_page(space_a5, hot[j]));
      void'(send_va(0, space_a5, hot[j]));
    end
    for (int p = 4; p < 8; p++)
      for (int i = 0; i < 14; i++) begin
        va = va_in({9'd0, 9'(48 + p), 8'(i)}, random.range(0, 255), 1 + (i % 3));
        void'(map_page(space_b1, va));
        cold.push_back(va);
      end
    wait_quiet(6000, "hot pages");
    tick(40);

    // every walker busy with misses of ports 4 to 7 in banks 1 to 3
    note("port 0 hits with every walker busy");
    memory_timing(16, 24, 100);
    foreach (cold[i])
      void'(send_va(4 + i / 14, space_b1, cold[i]));
    tick(100);
    reads_peak = 0;
    for (int i = 0; i < 600; i++)
      last = send_va(0, space_a5, hot[i % 16], 6);
    wait_done(last, 3000, "port 0 under saturated walkers");
    if (reads_peak != WALKERS)
      error($sformatf("walkers not saturated during the port 0 stream: at most %0d reads outstanding, expected %0d",
                      reads_peak, WALKERS));
    wait_quiet(20000, "misses of ports 4 to 7");

    // on every port one walk completes beneath a full-rate hit stream: the port holds req_ready low for one
    // cycle, the walk response takes the output slot of that gap six cycles later, and it comes as long after
    // its last read on every port
    memory_timing(3, 3, 100);
    log_stalls = 1;
    for (int p = 0; p < PORTS; p++) begin
      va = va_in({9'd0, 9'd46, 8'(p)}, 150 + p, 1 + p % 3);
      void'(map_page(space_a5, va));
      misses[0] = send_va(p, space_a5, va);
      tick(12);
      for (int i = 0; i < 400; i++)
        last = send_va(p, space_a5, hot[i % 16], 6);
      wait_done(last, 3000, "hit stream over a walk");
      wait_quiet(3000, "walk beneath a hit stream");
      visible = misses[0].taken + misses[0].latency;
      if (visible >= last.taken) begin
        error($sformatf("port %0d: walk response came out at %0d, after the hit stream ended at %0d", p, visible,
                        last.taken));
        continue;
      end
      gap = 0;
      foreach (stall_log[p][i])
        if (stall_log[p][i] == visible - 6)
          gap = 1;
      if (!gap)
        error($sformatf("port %0d: walk response came out at %0d with no req_ready gap six cycles before", p, visible));
      id = -1;
      foreach (read_log[i])
        if (read_log[i].address == leaf_of(space_a5, va))
          id = read_log[i].id;
      beat = -1;
      foreach (beat_log[i])
        if (beat_log[i].id == id && beat_log[i].at < visible)
          beat = beat_log[i].at;
      delays[p] = visible - beat;
      if (p > 0 && delays[p] != delays[0])
        error($sformatf("walk response beneath a hit stream came %0d cycles after its last read on port %0d, %0d on port 0",
                        delays[p], p, delays[0]));
    end
    log_stalls = 0;

    // two misses of port 0 in other banks, then a full-rate hit stream in bank 0
    note("port 0 hits while two of its walks complete");
    memory_timing(2, 5, 100);
    for (int m = 0; m < 2; m++) begin
      va = va_in({9'd0, 9'd47, 8'(m)}, 100 + m, 1 + m);
      void'(map_page(space_a5, va));
      misses[m] = send_va(0, space_a5, va);
    end
    tick(12);
    for (int i = 0; i < 700; i++)
      last = send_va(0, space_a5, hot[i % 16], 6);
    wait_done(last, 3000, "port 0 stream with two walks");
    wait_quiet(3000, "port 0 walks");
    for (int m = 0; m < 2; m++) begin
      if (!misses[m].done() || misses[m].answered >= last.taken - 20) begin
        error($sformatf("walk response %s came out at %0d, after its port's hit stream ended at %0d",
                        request_text(misses[m].request), misses[m].answered, last.taken));
        continue;
      end
      id = -1;
      foreach (read_log[i])
        if (read_log[i].address == leaf_of(space_a5, {misses[m].request.page, 12'h0}))
          id = read_log[i].id;
      beat = -1;
      foreach (beat_log[i])
        if (beat_log[i].id == id && beat_log[i].at < misses[m].answered)
          beat = beat_log[i].at;
      if (id < 0 || beat < 0)
        error($sformatf("no read of the leaf of %s", request_text(misses[m].request)));
      else if (misses[m].answered - beat > 96)
        error($sformatf("walk response %s waited %0d cycles after its last read beneath a hit stream",
                        request_text(misses[m].request), misses[m].answered - beat));
    end
    wait_quiet(3000, "hit stream");
    run_gate_cases();
  endtask
