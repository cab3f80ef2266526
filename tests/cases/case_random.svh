  // random traffic

  function automatic void random_knobs(int harsh);
    memory_timing(1, random.range(2, harsh ? 40 : 20), random.range(harsh ? 30 : 60, 100));
    stray_percent = random.range(0, 5);
    withdraw_percent = random.chance(50) ? random.range(5, 30) : 0;
    for (int p = 0; p < PORTS; p++) begin
      valid_percent[p] = random.range(harsh ? 20 : 50, 100);
      ready_percent[p] = random.range(harsh ? 10 : 40, 100);
    end
  endfunction

  task automatic run_random();
    int harsh = seed % 3 == 0;
    bit [47:0] pages [$];
    watchdog = 60000;
    start_world();
    build_pool(20, 8);
    for (int i = 0; i < 12000; i++) begin
      if (i % 500 == 0)
        random_knobs(harsh);
      for (int p = 0; p < PORTS; p++)
        top_up(p, 2);
      maintenance_step(harsh ? 4 : 2);
      tick();
    end
    wait_quiet(20000, "random traffic");
    check_walkers_free(spaces_extra[seed % 2 ? 2 : 4], 90, "walkers after random traffic", pages);
  endtask
