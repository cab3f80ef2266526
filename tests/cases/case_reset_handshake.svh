  // handshakes against a reset

  function automatic string edge_name(longint edge_index, longint low_edge);
    if (reset_high_edge == NEVER || edge_index < reset_high_edge)
      return $sformatf("L%0d", edge_index - low_edge);
    return $sformatf("H%0d", edge_index - reset_high_edge);
  endfunction

  // While rst_n is low a request on every port and a sync on the invalidate channel are raised from after L1.
  // The bench keeps no record of them, so one that the block took would be lost, and the ready pins are checked
  // at every edge instead, up to the end of the sweep.
  task automatic present_through_reset();
    request_t request;
    longint low_edge;
    longint n;

    while (rst_n)
      tick();
    low_edge = reset_low_edge;
    tick();
    while (reset_high_edge == NEVER || cycle < reset_high_edge + READY_CYCLE) begin
      n = cycle;
      if (n >= low_edge + 1 && reset_request) begin
        for (int p = 0; p < PORTS; p++) begin
          request = space_a5.request(va_in({9'd0, 9'd62, 8'(p)}, 60 + p, p % 4));
          request.tag = 8'(p * 32 + 31);
          req_valid[p] = 1'b1;
          req_data[p] = request;
        end
        inv_valid = 1'b1;
        inv_data = packet_sync();
      end
      if (n >= low_edge + 1) begin
        if (req_ready !== '0 || inv_ready !== 1'b0)
          error($sformatf("ready sampled high at edge %s: req_ready=%b inv_ready=%b, req_valid=%b inv_valid=%b",
                          edge_name(n + 1, low_edge), req_ready, inv_ready, req_valid, inv_valid));
        if ((reset_high_edge == NEVER || n <= reset_high_edge + 1) && ace_rready !== 1'b0)
          error($sformatf("ace_rready sampled high at edge %s", edge_name(n + 1, low_edge)));
      end
      tick();
    end
  endtask

  // returns with the block in reset, the pins still checked until the sweep ends
  task automatic reset_with_handshakes(int low_cycles, bit with_memory);
    fork
      reset_block(low_cycles, with_memory);
      present_through_reset();
    join_any
  endtask

  // read address pending with arready low: ace_arvalid must be low at L1 and every later edge of the reset
  task automatic present_read_at_reset();
    longint low_edge;
    while (rst_n)
      tick();
    low_edge = reset_low_edge;
    if (!ace_arvalid)
      error("no read address pending at L0");
    tick();
    while (reset_high_edge == NEVER || cycle <= reset_high_edge + 1) begin
      if (ace_arvalid !== 1'b0)
        error($sformatf("ace_arvalid sampled high at edge %s, with rst_n low since L0", edge_name(cycle + 1, low_edge)));
      tick();
    end
  endtask

  // the block after a reset: lookups and a sync taken in the first ready cycle, then a walk, a hit and a sync
  task automatic check_block_up(address_space space, string what);
    lookup first [PORTS];
    lookup item;
    longint ready_at;
    longint done;
    bit [47:0] va;

    for (int p = 0; p < PORTS; p++)
      first[p] = send_va(p, space, va_in({9'd0, 9'd63, 8'(p)}, random.range(0, 255), p % 4));
    done = syncs_done;
    send_packet(packet_sync());
    wait_ready_after_reset();
    tick();
    ready_at = reset_high_edge + READY_CYCLE;
    for (int p = 0; p < PORTS; p++)
      if (first[p].taken != ready_at)
        error($sformatf("%s: port %0d's first request taken at %0d, not in the first ready cycle %0d", what, p,
                        first[p].taken, ready_at));
    if (packet_taken_at[packet_taken_at.size() - 1] != ready_at)
      error($sformatf("%s: sync taken at %0d, not in the first ready cycle %0d", what,
                      packet_taken_at[packet_taken_at.size() - 1], ready_at));
    wait_quiet(3000, what);
    if (syncs_done != done + 1)
      error($sformatf("%s: the sync taken after the reset did not complete", what));
    for (int p = 0; p < PORTS; p++)
      if (first[p].done() && fault_code(first[p].response) != FAULT_CONTEXT)
        error($sformatf("%s: port %0d's first lookup returned fault %0d with its context disabled", what, p,
                        fault_code(first[p].response)));

    program_contexts();
    va = map_page(space, va_at(0, 63, random.range(0, 511), random.range(0, 511)));
    item = send_va(random.range(0, PORTS - 1), space, va);
    wait_done(item, 2000, {what, ", walk"});
    if (item.done() && fault_code(item.response) != FAULT_NONE)
      error($sformatf("%s: walk after the reset returned fault %0d", what, fault_code(item.response)));
    tick(20);
    item = send_va(random.range(0, PORTS - 1), space, va, 6);
    wait_done(item, 200, {what, ", hit"});
    sync_and_wait(2000, what);
    wait_quiet(2000, what);
  endtask

  // run at the end of +test=reset, whose world it takes over
  task automatic reset_handshake_cases();
    int low_cycles [6] = '{4, 5, 4, 7, 6, 12};
    lookup item;
    bit [47:0] va;
    bit found;

    watchdog += 60000;
    memory_timing(1, 10, 85);
    stray_percent = 0;

    // block idle and out of reset
    foreach (low_cycles[round]) begin
      all_ports(random.range(50, 100), random.range(50, 100));
      traffic(random.range(100, 400), 2);
      wait_quiet(8000, "traffic before an idle reset");
      tick(random.range(1, 20));
      all_ports(100, 100);
      note($sformatf("reset %0d with the block idle, %0d cycles low", round, low_cycles[round]));
      reset_with_handshakes(low_cycles[round], 0);
      reset_maintenance();
      check_block_up(round % 2 ? space_a7 : space_b1, $sformatf("after idle reset %0d", round));
    end

    // a read address waits for arready, and the interconnect port is reset with the block
    for (int round = 0; round < 4; round++) begin
      all_ports(80, 100);
      traffic(random.range(100, 300), 2);
      arready_hold = 1;
      for (int p = 0; p < PORTS; p++) begin
        va = map_page(space_a5, va_at(0, 62, random.range(0, 511), random.range(0, 511)));
        item = send_va(p, space_a5, va);
      end
      found = 0;
      for (int waited = 0; waited < 500 && !found; waited++) begin
        tick();
        found = ace_arvalid;
      end
      if (!found)
        error("no read address with arready held low");
      tick(random.range(1, 12));
      note($sformatf("reset %0d with a read address pending and %0d reads outstanding", round, reads.size()));
      fork
        reset_with_handshakes(4 + round, 1);
        present_read_at_reset();
      join
      arready_hold = 0;
      reset_maintenance();
      if (reads.size() != 0)
        error($sformatf("%0d reads from before the reset still in the interconnect model", reads.size()));
      check_block_up(round % 2 ? space_a5 : space_b2, $sformatf("after reset %0d with the interconnect port", round));
    end

    traffic(400, 2);
    wait_quiet(8000, "traffic after the resets");
  endtask
