  // workload

  function automatic bit [47:0] stream_va(int port, int index);
    return va_in({9'd0, 9'(40 + port), 8'(index)}, (index * 37 + 5) % 256, port % 4);
  endfunction

  task automatic warm_stream(int port, address_space space, int pages);
    for (int j = 0; j < pages; j++) begin
      if (j % 2 == 0)
        void'(map_page(space, stream_va(port, j)));
      else
        void'(map_block(space, stream_va(port, j), 2));
      void'(send_va(port, space, stream_va(port, j)));
    end
  endtask

  task automatic run_workload();
    address_space stream_space [4];
    longint counted_before [PORTS];
    longint counted;
    longint total;
    longint window;
    bit [47:0] pages [$];

    latency_measured = 1;
    watchdog = 40000;
    start_world();
    check_walker_count(space_b2, 59);
    memory_timing(2, 8, 90);

    // streams, one bank each
    stream_space[0] = space_a5;
    stream_space[1] = space_a7;
    stream_space[2] = space_b1;
    stream_space[3] = space_c3;
    for (int p = 0; p < 4; p++)
      warm_stream(p, stream_space[p], 16);
    wait_quiet(6000, "stream warm-up");
    tick(40);
    all_ports(100, 100);
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < 1150; i++)
        void'(send_va(p, stream_space[p], stream_va(p, i % 16), 6));
    tick(80);
    for (int p = 0; p < 4; p++)
      counted_before[p] = responses_taken[p];
    tick(1000);
    total = 0;
    for (int p = 0; p < 4; p++)
      total += responses_taken[p] - counted_before[p];
    $display("FIGURE lookups_per_kcycle %0d", total);
    for (int p = 0; p < 4; p++) begin
      counted = responses_taken[p] - counted_before[p];
      if (counted != 1000)
        error($sformatf("port %0d: %0d responses in 1000 cycles of a conflict-free hit stream, expected one a cycle", p,
                        counted));
    end
    wait_quiet(4000, "streams");

    // eight ports on one bank share it round robin
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < 140; i++)
        void'(send_va(p, stream_space[0], stream_va(0, (i + p) % 16)));
    tick(100);
    for (int p = 0; p < PORTS; p++)
      counted_before[p] = responses_taken[p];
    tick(800);
    for (int p = 0; p < PORTS; p++) begin
      counted = responses_taken[p] - counted_before[p];
      if (counted < 98 || counted > 102)
        error($sformatf("port %0d: %0d of 800 grants of a bank shared by eight ports, expected 100", p, counted));
    end
    wait_quiet(4000, "eight ports on one bank");

    // a walk on every walker waits at the AR channel and they leave one a cycle; each walker then fills the TLB
    // and the walk cache
    check_walkers_free(space_b2, 60, "a walk on every walker", pages);
    check_walker_fills(space_b2, pages, "fills of a walk on every walker");
    check_bank_fills(space_b2, 72, "fills queued at one bank");
    check_fill_order(space_b2, 76, "order of waiting fills");

    // misses, walks, invalidations and backpressure
    build_pool(16, 6);
    memory_timing(1, 24, 75);
    stray_percent = 2;
    all_ports(70, 85);
    for (int i = 0; i < 2500; i++) begin
      for (int p = 0; p < PORTS; p++)
        top_up(p, 2);
      maintenance_step(2);
      tick();
    end
  endtask
