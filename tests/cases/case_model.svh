  // protocol model sequences

  string      model_cases [7] = '{"model_table_content", "model_global_asid", "model_ipa_fill_block",
                                  "model_sync_response", "model_va_walk_cache", "model_ipa_walk_cache",
                                  "model_fill_timing"};
  bit [47:0]  case_names [string];
  bit [39:12] case_root;
  bit [39:12] case_next_page;
  bit         case_stage2;
  bit         case_started;
  longint     case_sync_base;
  int         case_syncs_sent;
  lookup      case_requests [string][$];

  function automatic void split(string line, ref string words [$]);
    string word = "";
    words.delete();
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] == "#")
        break;
      if (line[i] == " " || line[i] == "\t" || line[i] == "\n" || line[i] == "\r") begin
        if (word.len() > 0)
          words.push_back(word);
        word = "";
      end else begin
        word = {word, string'(line[i])};
      end
    end
    if (word.len() > 0)
      words.push_back(word);
  endfunction

  function automatic bit [47:0] case_value(string word);
    bit [47:0] value;
    if (case_names.exists(word))
      return case_names[word];
    if (word.len() > 2 && word.substr(0, 1) == "0x") begin
      void'($sscanf(word.substr(2, word.len() - 1), "%h", value));
      return value;
    end
    void'($sscanf(word, "%d", value));
    return value;
  endfunction

  function automatic int case_option(string word, string name, int default_value);
    int value = default_value;
    if (word.len() > name.len() + 1 && word.substr(0, name.len()) == {name, "="})
      void'($sscanf(word.substr(name.len() + 1, word.len() - 1), "%d", value));
    return value;
  endfunction

  function automatic int case_size(string word);
    return word == "1g" ? 2 : word == "2m" ? 1 : 0;
  endfunction

  // stage-1 tables of levels 0 to 2 in pages of their own, at an IPA equal to their PA
  function automatic bit [39:12] case_table();
    bit [39:12] page = case_next_page;
    case_next_page++;
    if (case_stage2)
      tables.s2_map(1, {page, 12'h0}, 3, {page, 12'h0}, 1'b1);
    tables.backing[1][page] = page;
    return page;
  endfunction

  // a leaf line gives the same attributes wherever it is written, so that a table page can move with its contents
  function automatic bit [63:0] case_leaf(bit [39:12] output_page, bit ng);
    return tables.s1_leaf(3, output_page, output_page[14:12] ^ 3'b101, output_page[13:12], 1'b1, ng, output_page[12],
                          output_page[13]);
  endfunction

  function automatic void case_write(bit [39:0] address, bit [63:0] data);
    if (case_started)
      void'(model.begin_change());
    model.write(address, data);
    junk_page.delete(address[39:12]);
  endfunction

  function automatic bit [39:0] case_level2_slot(bit [47:0] va);
    bit [39:12] table_page = case_root;
    bit [39:0] slot;
    bit [63:0] d;
    for (int level = 0; level < 2; level++) begin
      slot = {table_page, level == 0 ? va[47:39] : va[38:30], 3'b0};
      d = model.peek(slot);
      if (!(d[0] && d[1])) begin
        d = tables.s1_table(case_table());
        model.write(slot, d);
      end
      table_page = d[39:12];
    end
    return {table_page, va[29:21], 3'b0};
  endfunction

  function automatic string request_key(string core, bit [47:0] va);
    return $sformatf("%s/%h", core, va[47:12]);
  endfunction

  task automatic run_model_case(string name);
    int file;
    string line;
    string lines [$];
    string words [$];
    string later [$];
    int sweep_at;
    int sweep_from;
    int sweep_to;
    string sweep_name;
    string text;

    file = $fopen({"tests/cases/", name, ".txt"}, "r");
    if (file == 0) begin
      error($sformatf("cannot read tests/cases/%s.txt", name));
      return;
    end
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      lines.push_back(line);
    end
    $fclose(file);
    note($sformatf("model case %s", name));

    // a clean TLB and walk cache for VMID 1, and a table tree of the case's own
    send_packet(packet_by_vmid(8'h01));
    sync_and_wait(3000, name);
    case_names.delete();
    case_requests.delete();
    junk_page.delete();
    case_started = 0;
    case_stage2 = tables.contexts[1].stage2;
    case_sync_base = syncs_done;
    case_syncs_sent = 0;
    sweep_at = -1;
    foreach (lines[i]) begin
      split(lines[i], words);
      if (words.size() == 4 && words[0] == "sweep") begin
        sweep_at = i;
        sweep_name = words[1];
        sweep_from = int'(case_value(words[2]));
        sweep_to = int'(case_value(words[3]));
        break;
      end
    end
    if (sweep_at < 0) begin
      run_case_lines(name, lines, 0, lines.size());
    end else begin
      run_case_lines(name, lines, 0, sweep_at);
      for (int value = sweep_from; value <= sweep_to; value++) begin
        later.delete();
        for (int i = sweep_at + 1; i < lines.size(); i++) begin
          text = lines[i];
          for (int c = 0; c + sweep_name.len() < text.len(); c++)
            if (text.substr(c, c + sweep_name.len()) == {"$", sweep_name}) begin
              text = {text.substr(0, c - 1), $sformatf("%0d", value), text.substr(c + sweep_name.len() + 1, text.len() - 1)};
              break;
            end
          later.push_back(text);
        end
        run_case_lines($sformatf("%s %s=%0d", name, sweep_name, value), later, 0, later.size());
      end
    end
    wait_quiet(4000, name);
    hold_page.delete();
    release_page_at.delete();
    junk_page.delete();
    for (int p = 0; p < PORTS; p++)
      ready_hold[p] = 0;
  endtask

  task automatic run_case_lines(string name, string lines [$], int first, int last);
    string words [$];
    string key;
    lookup item;
    address_space space;
    context_t value;
    bit [47:0] va;
    bit [39:0] slot;
    bit [63:0] d;
    int core;
    int wait_count;
    longint syncs_earlier;
    bit found;

    for (int i = first; i < last; i++) begin
      split(lines[i], words);
      if (words.size() == 0)
        continue;
      case (words[0])
        "page": case_names[words[1]] = case_value(words[2]);
        "context": begin
          case_stage2 = words[2] == "stage2=on";
          value = tables.contexts[1];
          value.enable = 1;
          value.stage2 = case_stage2;
          if (!case_stage2)
            value.base = '0;
          send_packet(packet_context(value), 1);
          wait_packets(200, name);
          case_root = case_table();
        end
        "level2": begin
          va = case_value(words[1]);
          slot = case_level2_slot(va);
          case_write(slot, words[2] == "invalid" ? 64'h0 : tables.s1_table(case_value(words[2]) >> 12));
        end
        "stage2": begin
          va = case_value(words[1]);
          slot = tables.s2_slot(1, va[39:0], 3);
          case_write(slot, words[2] == "invalid" ? 64'h0 : tables.s2_leaf(3, case_value(words[2]) >> 12, 3'b111, 2'b11, 1'b1, 1'b0));
        end
        "leaf": begin
          va = case_value(words[1]);
          slot = {va[39:12], 12'h0} + 40'(8 * case_option(words[words.size() - 1], "index", 0));
          if (words[2] == "invalid")
            case_write(slot, 64'h0);
          else
            case_write(slot, case_leaf(case_value(words[2]) >> 12, words[3] == "local"));
        end
        "junk": begin
          va = case_value(words[1]);
          junk_page[va[39:12]] = 1;
        end
        "hold": begin
          va = case_value(words[1]);
          hold_page[va[39:12]] = 1;
        end
        "release": begin
          va = case_value(words[1]);
          release_page_at[va[39:12]] = cycle + 1 + (words.size() > 2 ? case_option(words[2], "after", 0) : 0);
        end
        "wait_read": begin
          va = case_value(words[1]);
          found = 0;
          for (int waited = 0; !found; waited++) begin
            foreach (reads[r])
              if (reads[r].held && reads[r].address[36:9] == va[39:12])
                found = 1;
            if (!found)
              tick();
            if (waited > 3000) begin
              error($sformatf("%s: no read of %h held", name, va));
              break;
            end
          end
        end
        "stall": ready_hold[int'(case_value(words[1]))] = 1;
        "unstall": ready_hold[int'(case_value(words[1]))] = 0;
        "request": begin
          if (!case_started)
            model.commit();
          case_started = 1;
          core = int'(case_value(words[1]));
          va = case_value(words[2]);
          space = new;
          space.index = 1;
          space.vmid = 8'h01;
          space.asid = 16'(case_value(words[3]));
          space.root = case_root;
          item = send_va(core, space, va);
          for (int j = i + 1; j < last; j++) begin
            split(lines[j], words);
            if (words.size() == 4 && words[0] == "expect" && case_value(words[1]) == core && case_value(words[2]) == va) begin
              item.any_translation = words[3] == "any";
              break;
            end
          end
          case_requests[request_key($sformatf("%0d", core), va)].push_back(item);
        end
        "expect": begin
          key = request_key($sformatf("%0d", int'(case_value(words[1]))), case_value(words[2]));
          if (!case_requests.exists(key) || case_requests[key].size() == 0) begin
            error($sformatf("%s: expect without a request: %s", name, lines[i]));
            continue;
          end
          item = case_requests[key].pop_front();
          wait_done(item, 4000, name);
          if (!item.done())
            continue;
          if (words[3].len() > 6 && words[3].substr(0, 5) == "fault=") begin
            if (fault_code(item.response) != 4'(case_option(words[3], "fault", 0)))
              error($sformatf("%s: %s got %s", name, lines[i], response_text(item.response)));
          end else if (words[3] != "any") begin
            va = case_value(words[3]);
            if (item.response.fault || item.response.pa != va[39:12])
              error($sformatf("%s: %s got %s", name, lines[i], response_text(item.response)));
          end
        end
        "inv": begin
          case (words[1])
            "va": send_packet(packet_by_va(8'h01, 16'(case_value(words[3])), case_value(words[2]), case_size(words[4])));
            "asid": send_packet(packet_by_asid(8'h01, 16'(case_value(words[2]))));
            "vmid": send_packet(packet_by_vmid(8'h01));
            default: send_packet(packet_by_ipa(8'h01, case_value(words[2]) >> 12, case_size(words[3])));
          endcase
        end
        "inv_idle": begin
          for (int waited = 0; packet_queue.size() > 0 || inv_valid || inv_ready !== 1'b1; waited++) begin
            tick();
            if (waited > 3000) begin
              error($sformatf("%s: inv_ready not high after %0d cycles", name, waited));
              break;
            end
          end
        end
        "sync": begin
          send_packet(packet_sync());
          case_syncs_sent++;
        end
        "wait_sync": wait_syncs(case_sync_base + case_syncs_sent, 4000, name);
        "no_sync": begin
          syncs_earlier = syncs_done;
          tick(int'(case_value(words[1])));
          if (syncs_done != syncs_earlier)
            error($sformatf("%s: inv_sync_done within %0d cycles", name, int'(case_value(words[1]))));
        end
        "wait": tick(int'(case_value(words[1])));
        default: error($sformatf("%s: line not understood: %s", name, lines[i]));
      endcase
    end
  endtask

  task automatic run_model_cases();
    case_next_page = 28'h000_2000;
    memory_timing(1, 1, 100);
    foreach (model_cases[i])
      run_model_case(model_cases[i]);
  endtask
