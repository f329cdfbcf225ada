package kochia_spl_tests_pkg;
  import kochia_spl_tb_pkg::*;

  // Test sequences run as class methods, so that each is compiled once and not inlined at every call
  class kochia_spl_tests;

    // WAITING
    static task wait_cycles(input int count);
      repeat (count) @(clk_tick);
    endtask

    static task wait_hclk(input int count);
      repeat (count) @(hclk_tick);
    endtask

    static task wait_result(input int unsigned id, output logic [63:0] data, output bit ok);
      int start_epoch;
      int waited;
      start_epoch = epoch;
      ok = 1'b0;
      data = '0;
      waited = 0;
      forever begin
        @(clk_tick);
        if (epoch != start_epoch)
          return;
        if (results.exists(id)) begin
          data = results[id];
          results.delete(id);
          ok = 1'b1;
          return;
        end
        waited++;
        if (waited == 20000) begin
          fail($sformatf("request %0d got no response in 20000 cycles", id));
          return;
        end
      end
    endtask

    static task core_load(input int core, input logic [11:0] address, output logic [63:0] data);
      bit ok;
      wait_result(load_plain(core, address), data, ok);
    endtask

    static task core_check(input int core, input logic [11:0] address, input logic [63:0] value);
      logic [63:0] data;
      bit ok;
      wait_result(load_expect(core, address, value), data, ok);
    endtask

    static task core_check_shadow(input int core, input logic [11:0] address);
      logic [63:0] data;
      bit ok;
      wait_result(load_shadow(core, address), data, ok);
    endtask

    static task core_store(input int core, input logic [11:0] address, input logic [63:0] data);
      void'(store(core, address, data));
    endtask

    static task core_quiet(input int core);
      int waited;
      waited = 0;
      while (requests[core].size() > 0 || presenting[core] || outstanding_loads[core] > 0) begin
        @(clk_tick);
        waited++;
        if (waited == 20000) begin
          fail($sformatf("core %0d requests not done in 20000 cycles", core));
          return;
        end
      end
    endtask

    static task all_cores_quiet();
      for (int core = 0; core < CORES; core++)
        core_quiet(core);
    endtask

    static task core_status(input int core, output logic [63:0] status);
      core_load(core, CORE_STATUS, status);
    endtask

    static task pop(input int core, output logic [63:0] descriptor);
      core_load(core, EVENT_POP, descriptor);
    endtask

    static task wait_event(input int core, input int limit);
      int waited;
      waited = 0;
      while (!port_event[core]) begin
        @(clk_tick);
        waited++;
        if (waited == limit) begin
          fail($sformatf("core_event of core %0d stayed low for %0d cycles", core, limit));
          return;
        end
      end
    endtask

    // AHB ACCESS
    static task ahb_transfer(input bit write, input logic [11:0] address, input logic [2:0] size,
                             input logic [31:0] data, input bit first_after_reset, output ahb_result_t result);
      ahb_request_t request;
      request.write = write;
      request.address = address;
      request.size = size;
      request.data = data;
      request.id = next_id;
      request.first_after_reset = first_after_reset;
      next_id++;
      ahb_results[request.id].done = 1'b0;
      ahb_requests.push_back(request);
      while (!ahb_results[request.id].done)
        @(hclk_tick);
      result = ahb_results[request.id];
      ahb_results.delete(request.id);
    endtask

    static task ahb_write(input logic [11:0] address, input logic [31:0] data);
      ahb_result_t result;
      ahb_transfer(1'b1, address, 3'd2, data, 1'b0, result);
      check(!result.error && !result.aborted, $sformatf("AHB write of %h to %h failed", data, address));
    endtask

    static task ahb_read(input logic [11:0] address, output logic [31:0] data);
      ahb_result_t result;
      ahb_transfer(1'b0, address, 3'd2, 32'd0, 1'b0, result);
      check(!result.error && !result.aborted, $sformatf("AHB read of %h failed", address));
      data = result.data;
    endtask

    static task ahb_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value);
      logic [31:0] data;
      ahb_read(address, data);
      check((data & mask) == (value & mask),
            $sformatf("AHB register %h reads %h, expected %h under mask %h", address, data, value, mask));
    endtask

    static task ahb_expect_error(input bit write, input logic [11:0] address, input logic [2:0] size,
                                 input logic [31:0] data);
      ahb_result_t result;
      ahb_transfer(write, address, size, data, 1'b0, result);
      check(result.error, $sformatf("AHB %s of %h size %0d got no ERROR", write ? "write" : "read", address, size));
      check(!result.error || result.two_cycle_error,
            $sformatf("AHB ERROR to %h was not a two-cycle response", address));
    endtask

    // RESETS
    static task core_reset_assert();
      #0.3ns;
      rst_n_drive = 1'b0;
      epoch++;
      headers_at_reset = headers_accepted;
      pulls_at_reset = pulls_issued;
      refused_at_reset = refused_total;
    endtask

    static task core_reset_release();
      @(clk_tick);
      #0.4ns;
      rst_n_drive = 1'b1;
    endtask

    static task fabric_reset_assert();
      hreset_request = 1'b1;
      @(hclk_tick);
      @(hclk_tick);
    endtask

    static task fabric_reset_release();
      hreset_request = 1'b0;
      do
        @(hclk_tick);
      while (!port_hresetn);
    endtask

    // CONFIGURATION
    static task wait_configuration();
      logic [31:0] status;
      int tries;
      wait_cycles(40);
      tries = 0;
      do begin
        ahb_read(REG_STATUS, status);
        tries++;
      end while (!status[10] && tries < 50);
      check(status[10], "core domain never held the current configuration");
    endtask

    static task configure(input logic [7:0] enables, input bit dispatch);
      ahb_write(REG_PB_BASE_LO, pb_base[31:0]);
      ahb_write(REG_PB_BASE_HI, {24'd0, pb_base[39:32]});
      ahb_write(REG_PB_SIZE, {15'd0, pb_size});
      ahb_write(REG_CORE_ENABLE, {24'd0, enables});
      ahb_write(REG_CONTROL, {30'd0, 1'b1, dispatch});
      wait_configuration();
    endtask

    static task set_enables(input logic [7:0] enables, input bit dispatch, input bit valid);
      ahb_write(REG_CORE_ENABLE, {24'd0, enables});
      ahb_write(REG_CONTROL, {30'd0, valid, dispatch});
      wait_configuration();
    endtask

    static task bring_up(input logic [7:0] enables);
      pb_base = 40'h3A_C000_0F80;
      pb_size = 17'h0800;
      hreset_request = 1'b1;
      core_reset_assert();
      wait_cycles(20);
      fabric_reset_release();
      core_reset_release();
      wait_cycles(8);
      ahb_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE);
      configure(enables, 1'b1);
    endtask

    // HEADERS
    static task queue_headers(input logic [31:0] first_handle, input int count, input int beats, input int gap);
      for (int index = 0; index < count; index++)
        queue_header(first_handle + 32'(index), beats, gap, -1);
    endtask

    static task wait_headers_accepted(input int count, input int limit);
      int waited;
      waited = 0;
      while (headers_accepted < count) begin
        @(clk_tick);
        waited++;
        if (waited == limit) begin
          fail($sformatf("only %0d of %0d headers taken in %0d cycles", headers_accepted, count, limit));
          return;
        end
      end
    endtask

    // Headers whose descriptors a reset or a BIST run removed are no longer awaited
    static function automatic void forget_headers();
      logic [31:0] lost [$];
      foreach (headers[handle])
        if (!headers[handle].delivered)
          lost.push_back(handle);
      foreach (lost[index])
        headers.delete(lost[index]);
      for (int core = 0; core < CORES; core++)
        for (int slot = 0; slot < SLOTS; slot++)
          held[core][slot] = 1'b0;
    endfunction

    static function automatic int undelivered();
      int count;
      count = 0;
      foreach (headers[handle])
        if (headers[handle].accepted && !headers[handle].delivered)
          count++;
      return count;
    endfunction

    // Waits until every header is delivered, every pull completed and every load answered
    static task drain(input int limit);
      int waited;
      waited = 0;
      while (header_queue.size() > 0 || header_active || undelivered() > 0 || pulls.size() > 0 || bursts_outstanding > 0
             || pending_requests() > 0) begin
        @(clk_tick);
        waited++;
        if (waited == limit) begin
          fail($sformatf("not drained after %0d cycles: %0d headers queued, %0d undelivered, %0d pulls, %0d requests",
                         limit, header_queue.size(), undelivered(), pulls.size(), pending_requests()));
          diagnose();
          return;
        end
      end
    endtask

    // Prints what the ports and registers show, to tell a design fault from a bench fault
    static task diagnose();
      logic [31:0] value;
      $display("diagnosis: core_event %b core_req_ready %b, %0d headers taken by the stream, %0d bursts issued",
               port_event, port_ready, headers_accepted, pulls_issued);
      foreach (headers[handle])
        if (headers[handle].accepted && !headers[handle].delivered)
          $display("diagnosis: handle %h seq %0d taken at cycle %0d not delivered", handle, headers[handle].seq,
                   headers[handle].first_cycle);
      foreach (pulls[index])
        $display("diagnosis: pull of core %0d tag %h at %h state %0d taken %0d ARID %0d", pulls[index].core,
                 pulls[index].tag, pulls[index].address, pulls[index].state, pulls[index].taken, pulls[index].arid);
      ahb_read(REG_HEADER_COUNT, value);
      $display("diagnosis: HEADER_COUNT %0d", value);
      ahb_read(REG_PULL_COUNT, value);
      $display("diagnosis: PULL_COUNT %0d", value);
      ahb_read(REG_REFUSED_COUNT, value);
      $display("diagnosis: REFUSED_COUNT %0d", value);
      ahb_read(REG_STATUS, value);
      $display("diagnosis: STATUS %h", value);
    endtask

    static function automatic int pending_requests();
      int count;
      count = 0;
      for (int core = 0; core < CORES; core++)
        count += requests[core].size() + int'(presenting[core]) + outstanding_loads[core];
      return count;
    endfunction

    static function automatic void software_all(input software_t mode);
      for (int core = 0; core < CORES; core++)
        software[core] = mode;
    endfunction

    // FIGURES
    static task print_window(input realtime start, input realtime finish);
      $display("FIGURE window_start_ns %0.3f", start / 1ns);
      $display("FIGURE window_end_ns %0.3f", finish / 1ns);
    endtask

    // TESTS
    static function automatic void phase(input string name);
      $display("phase at %0.1f ns: %s", $realtime / 1ns, name);
    endfunction

    static task finish_run();
      $display("checks %0d errors %0d", checks, errors);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    endtask

    // Common end of a test: everything delivered, every load answered
    static task end_checks();
      drain(20000);
      all_cores_quiet();
      $display("headers taken %0d delivered %0d, bursts %0d, completions %0d", headers_accepted, headers_delivered,
               pulls_issued, pulls_completed);
      $display("longest load: %0d cycles from offer to response, %0d from the head of its port", max_load_wait,
               max_load_return);

      // Counters and block status once the status snapshot has caught up
      wait_cycles(100);
      check(port_event == 8'h00, $sformatf("core_event %b with every ring popped", port_event));
      ahb_expect(REG_HEADER_COUNT, 32'hFFFF_FFFF, 32'(headers_accepted - headers_at_reset));
      ahb_expect(REG_PULL_COUNT, 32'hFFFF_FFFF, 32'(pulls_issued - pulls_at_reset));
      ahb_expect(REG_REFUSED_COUNT, 32'hFFFF_FFFF, 32'(refused_total - refused_at_reset));
      ahb_expect(REG_STATUS, 32'h3FF, 32'h300);
    endtask

    // WORKLOAD
    // Sustained full load: 4-beat headers back to back, eight cores handling each header with about 12 bank accesses
    static task test_workload();
      int warmup = 256;
      int window = 1024;
      longint start_cycle;
      longint end_cycle;
      real per_header;

      bring_up(8'hFF);
      software_all(SOFTWARE_HANDLER);
      header_loads = 6;
      header_stores = 2;
      pull_every = 2;
      pull_beats = 1;
      load_wait_limit = 160;
      max_load_wait = 0;
      queue_headers(32'h0001_0000, warmup + window + 16, 4, 0);
      wait_headers_accepted(warmup + window + 1, 40 * (warmup + window));
      if (first_beat_cycles.size() > warmup + window) begin
        start_cycle = first_beat_cycles[warmup];
        end_cycle = first_beat_cycles[warmup + window];
        per_header = real'(end_cycle - start_cycle) / real'(window);
        $display("FIGURE cycles_per_header %0.2f", per_header);
        print_window(first_beat_times[warmup], first_beat_times[warmup + window]);
        check(per_header <= 4.0, $sformatf("%0.2f cycles per header over the window, the specification's limit is 4.0",
                                           per_header));
      end
      end_checks();
      $display("FIGURE max_load_wait_cycles %0d", max_load_wait);
    endtask

    // QUARTER LOAD
    static task test_quarter();
      int warmup = 32;
      int window = 256;

      bring_up(8'h03);
      software_all(SOFTWARE_HANDLER);
      queue_headers(32'h0002_0000, warmup + window + 4, 4, 12);
      wait_headers_accepted(warmup + window + 1, 40 * (warmup + window));
      if (first_beat_cycles.size() > warmup + window) begin
        check(first_beat_cycles[warmup + window] - first_beat_cycles[warmup] == longint'(16 * window),
              "quarter load did not take one header every 16 cycles");
        print_window(first_beat_times[warmup], first_beat_times[warmup + window]);
      end
      end_checks();
      for (int core = 2; core < CORES; core++)
        check(headers_handled[core] == 0, $sformatf("core %0d got headers while disabled", core));
    endtask

    // IDLE
    // Configured with no headers, cores watching core_event; then the first request and header after the spell
    static task test_idle();
      realtime start;
      logic [63:0] descriptor;
      int slot;

      bring_up(8'hFF);
      core_store(3, 12'h3F0, 64'h0123_4567_89AB_CDEF);
      core_store(3, 12'h3F9, 64'hFEDC_BA98_7654_3210);
      all_cores_quiet();
      software_all(SOFTWARE_HANDLER);
      wait_cycles(64);
      start = $realtime;
      wait_cycles(8000);
      print_window(start, $realtime);
      check(port_event == 8'h00, "core_event high with no header sent");

      phase("first core request after idle");
      void'(push_request(5, 1'b0, 12'h3F0, 64'h0123_4567_89AB_CDEF, CHECK_VALUE, 1'b1));
      core_quiet(5);
      void'(push_request(3, 1'b0, 12'h3F9, 64'hFEDC_BA98_7654_3210, CHECK_VALUE, 1'b1));
      core_quiet(3);

      phase("first header after idle");
      wait_cycles(2000);
      queue_header(32'h0003_0001, 4, 0, -1);
      drain(2000);
      check(headers_delivered == 1, "first header after idle was not delivered");
      software_all(SOFTWARE_OFF);
      wait_cycles(10);

      // Idle cores take headers in turn, each in its lowest slot
      queue_headers(32'h0003_0100, 8, 1, 6);
      wait_headers_accepted(9, 2000);
      wait_cycles(40);
      for (int core = 0; core < CORES; core++) begin
        pop(core, descriptor);
        check(descriptor[63:62] == 2'b01, $sformatf("core %0d holds no header after eight headers to idle cores",
                                                    core));
        if (descriptor[63:62] == 2'b01) begin
          slot = take_header_descriptor(core, descriptor);
          check(slot == 0, $sformatf("core %0d got slot %0d, lowest free is 0", core, slot));
          core_check_shadow(core, 12'(word_of(core, slot, 0)));
          core_check_shadow(core, 12'(word_of(core, slot, 3)));
          core_store(core, SLOT_RELEASE, 64'(slot));
          held[core][slot] = 1'b0;
        end
      end

      phase("status after a lone core_event change");
      all_cores_quiet();
      for (int delay = 0; delay < 18; delay++)
        status_after_pop(delay);
      end_checks();
    endtask

    // Queues an AHB read without waiting for it
    static function automatic int unsigned ahb_post_read(input logic [11:0] address);
      ahb_request_t request;
      request.write = 1'b0;
      request.address = address;
      request.size = 3'd2;
      request.data = 32'd0;
      request.id = next_id;
      request.first_after_reset = 1'b0;
      next_id++;
      ahb_results[request.id].done = 1'b0;
      ahb_requests.push_back(request);
      return request.id;
    endfunction

    // A pop that empties a ring is the only change in the status word. The clk side raises the snapshot request two
    // edges after it, and the sink takes the word one hclk edge after the crossing. The crossing takes two or three
    // hclk edges, the third when its first stage resolves late, so the bench accepts both even though simulation
    // always gives two. A read samples at the edge that ends its data phase: reads up to the third hclk edge after
    // the request must not show the pop, and reads from the fifth edge on must.
    static task status_after_pop(input int delay);
      int unsigned reads [$];
      realtime edges [$];
      realtime start;
      realtime request_time;
      realtime earliest;
      realtime deadline;
      ahb_result_t result;
      logic [63:0] descriptor;
      int unsigned pop_id;
      int core;
      int slot;
      int after;
      int early;
      int judged;
      int waited;
      bit ok;

      queue_header(32'h0003_0200 + 32'(delay), 1, 0, -1);
      waited = 0;
      while (port_event == 8'h00 && waited < 400) begin
        @(clk_tick);
        waited++;
      end
      core = -1;
      for (int index = CORES - 1; index >= 0; index--)
        if (port_event[index])
          core = index;
      check(core >= 0, $sformatf("delay %0d: no core_event after a header", delay));
      if (core < 0)
        return;

      // Every earlier snapshot has crossed before the pop
      wait_cycles(100 + delay);
      start = $realtime;
      for (int index = 0; index < 10; index++)
        reads.push_back(ahb_post_read(REG_STATUS));

      // Odd delays move the pop by one hclk cycle against the reads
      wait_hclk(delay % 2);
      pop_id = load_plain(core, EVENT_POP);
      while (!ahb_results[reads[reads.size() - 1]].done) begin
        @(hclk_tick);
        edges.push_back($realtime);
      end
      wait_result(pop_id, descriptor, ok);
      check(ok && descriptor[63:62] == 2'b01, $sformatf("delay %0d: core %0d popped %h, expected a header", delay,
                                                         core, descriptor));
      check(!port_event[core] && event_change_time[core] > start,
            $sformatf("delay %0d: core_event of core %0d did not fall at the pop", delay, core));

      // An hclk edge within 1 ps of the request may or may not see it, so it counts as the first edge for the early
      // bound and not for the late one.
      request_time = event_change_time[core] + 2.0 * clock_period_ns * 1ns;
      earliest = 0;
      deadline = 0;
      early = 0;
      after = 0;
      foreach (edges[index]) begin
        if (edges[index] > request_time - 1ps) begin
          early++;
          if (early == 3)
            earliest = edges[index];
        end
        if (edges[index] > request_time + 1ps) begin
          after++;
          if (after == 5)
            deadline = edges[index];
        end
      end
      check(deadline > 0, $sformatf("delay %0d: reads ended before the status snapshot was due", delay));
      judged = 0;
      foreach (reads[index]) begin
        result = ahb_results[reads[index]];
        ahb_results.delete(reads[index]);
        check(!result.error && !result.aborted, "STATUS read failed");
        if (deadline > 0 && result.data_time >= deadline) begin
          judged++;
          check(!result.data[core], $sformatf("delay %0d: STATUS %h read at %0.3f ns misses the pop at %0.3f ns",
                                              delay, result.data, result.data_time / 1ns,
                                              event_change_time[core] / 1ns));
        end
        if (result.data_time <= earliest)
          check(result.data[core], $sformatf("delay %0d: STATUS %h read at %0.3f ns already shows the pop at %0.3f ns",
                                             delay, result.data, result.data_time / 1ns,
                                             event_change_time[core] / 1ns));
      end
      check(judged > 0, $sformatf("delay %0d: no STATUS read sampled after the snapshot was due", delay));

      slot = -1;
      if (ok && descriptor[63:62] == 2'b01)
        slot = take_header_descriptor(core, descriptor);
      if (slot >= 0)
        release_held_slot(core, slot);
    endtask

    // CONFLICTS
    static task test_conflicts();
      int slot;
      int word;
      int bank;
      longint start_cycle;
      logic [7:0] tag;

      bring_up(8'h40);
      software_all(SOFTWARE_OFF);

      fill_scratchpad();

      phase("latency without conflict");
      // Every core alone, then all eight in step on eight different banks
      for (int core = 0; core < CORES; core++) begin
        for (int index = 0; index < 16; index++)
          void'(push_request(core, 1'b0, 12'h700 + 12'(index), 64'd0, CHECK_SHADOW, 1'b1));
        core_quiet(core);
      end
      for (int index = 0; index < 32; index++)
        for (int core = 0; core < CORES; core++)
          void'(push_request(core, 1'b0, 12'h600 + 12'(8 * index + (core + index) % 8), 64'd0, CHECK_SHADOW, 1'b1));
      all_cores_quiet();
      $display("conflict-free load latency at most %0d cycles", max_exact_latency);

      phase("load after stores of the same core");
      for (int index = 0; index < 3; index++)
        core_store(1, 12'h510, store_word(1, 100 + index));
      void'(load_shadow(1, 12'h510));
      core_store(1, 12'h510, store_word(1, 110));
      void'(load_shadow(1, 12'h510));
      core_store(1, 12'h511, store_word(1, 111));
      void'(load_shadow(1, 12'h510));
      void'(load_shadow(1, 12'h511));
      for (int index = 0; index < 6; index++)
        core_store(1, 12'h520 + 12'(8 * index), store_word(1, 120 + index));
      for (int index = 5; index >= 0; index--)
        void'(load_shadow(1, 12'h520 + 12'(8 * index)));
      core_quiet(1);

      phase("load after a store of another core");
      core_store(2, 12'h530, store_word(2, 130));
      core_quiet(2);
      wait_cycles(30);
      for (int core = 0; core < CORES; core++)
        void'(load_shadow(core, 12'h530));
      all_cores_quiet();

      phase("two cores store to one word in one cycle");
      for (int trial = 0; trial < 8; trial++)
        same_cycle_stores(trial % CORES, (trial + 1 + trial / 2) % CORES, 12'h540 + 12'(9 * trial));

      phase("header write removes an older queued store");
      // Core 6 holds slots 0 and 1, so each header goes to its slot 2; loads keep one bank busy at a time
      queue_headers(32'h0004_0000, 2, 4, 0);
      drain_to_hold(6, 2);
      for (bank = 0; bank < 8; bank++) begin
        start_hammer(0, 4, 12'h700 + 12'(bank), 0);
        wait_cycles(8);
        core_store(5, 12'(word_of(6, 2, bank)), store_word(5, 140 + 4 * bank));
        core_store(5, 12'(word_of(6, 2, 8 + bank)), store_word(5, 141 + 4 * bank));
        core_store(5, 12'(word_of(6, 0, bank)), store_word(5, 142 + 4 * bank));
        core_quiet(5);
        wait_cycles(4);
        word = headers_accepted;
        queue_header(32'h0004_0020 + 32'(bank), 4, 0, -1);
        tag = 8'h31 + 8'(bank);
        expect_pull(6, 32'h0004_0010 + 32'(bank), 8, 1, bank / 4, tag);
        core_store(6, PULL, pull_command(32'h0004_0010 + 32'(bank), 8, 1, bank / 4, tag));
        wait_headers_accepted(word + 1, 200);
        wait_cycles(60);
        stop_hammer(0, 4);
        all_cores_quiet();
        wait_cycles(100);
        for (int index = 0; index < 2; index++) begin
          pop_any(6, slot);
          if (slot >= 0)
            check(slot == 2, $sformatf("core 6 header went to slot %0d, lowest free is 2", slot));
        end
        core_check_shadow(6, 12'(word_of(6, 2, bank)));
        core_check_shadow(6, 12'(word_of(6, 2, 8 + bank)));
        core_check_shadow(6, 12'(word_of(6, 0, bank)));
        release_held_slot(6, 2);
      end
      core_store(5, 12'(word_of(6, 2, 1)), store_word(5, 143));
      core_quiet(5);
      core_check_shadow(6, 12'(word_of(6, 2, 1)));

      phase("youngest of two queued stores in a busy bank");
      youngest_store_cases();

      phase("stores through every queue entry of a busy bank");
      for (bank = 0; bank < 8; bank++)
        fill_busy_queue(bank);

      phase("stores beside header writes and loads in nearby cycles");
      for (int delta = -12; delta <= 12; delta += 2)
        store_beside_header(delta);
      for (int delta = -8; delta <= 8; delta++)
        store_beside_load(delta, 12'h0D4 + 12'(8 * (delta + 8)));

      phase("payload beats against full queues, waiting loads and one-beat headers");
      payload_against_queues();

      phase("full queues and waiting loads under back-to-back headers");
      set_enables(8'hF0, 1'b1, 1'b1);
      release_held(6);
      for (int core = 4; core < CORES; core++)
        software[core] = SOFTWARE_HANDLER;
      header_loads = 2;
      header_stores = 0;
      pull_every = 0;
      load_wait_limit = 160;
      max_load_wait = 0;
      queue_headers(32'h0005_0000, 192, 4, 0);
      wait_headers_accepted(headers_accepted + 8, 200);
      // 48 rounds on bank 3, then twelve on each other bank in turn
      for (int index = 0; index < 132; index++) begin
        bank = (index < 48) ? 3 : (index - 48) / 12 + ((index >= 84) ? 1 : 0);
        core_store(0, 12'h000 + 12'(bank) + 12'(8 * (index % 24)), store_word(0, 200 + index));
        core_store(1, 12'h100 + 12'(bank) + 12'(8 * (index % 24)), store_word(1, 200 + index));
        if (index % 4 == 3)
          void'(load_shadow(0, 12'h000 + 12'(bank) + 12'(8 * (index % 24))));
        void'(load_shadow(2, 12'h200 + 12'(bank) + 12'(8 * (index % 32))));
        void'(load_shadow(3, 12'h300 + 12'(bank) + 12'(8 * (index % 32))));
      end
      all_cores_quiet();
      $display("full store queues under headers: longest load wait %0d cycles", max_load_wait);
      drain(20000);

      phase("one- and three-beat headers back to back with loads to banks 0-3");
      software_all(SOFTWARE_OFF);
      set_enables(8'h3F, 1'b1, 1'b1);
      load_wait_limit = 10;
      max_load_wait = 0;
      word = headers_accepted;
      queue_headers(32'h0006_0000, 6 * SLOTS, 1, 0);
      start_hammer(6, 2, 12'h600, 1);
      wait_headers_accepted(word + 6 * SLOTS, 2000);
      stop_hammer(6, 2);
      all_cores_quiet();
      $display("one-beat headers: longest load wait to banks 0-3 %0d cycles", max_load_wait);
      for (int core = 0; core < 6; core++)
        pop_all_and_release(core);
      for (int core = 0; core < 6; core++)
        software[core] = SOFTWARE_HANDLER;
      header_loads = 1;
      load_wait_limit = 24;
      word = headers_accepted;
      queue_headers(32'h0007_0000, 160, 3, 0);
      start_hammer(6, 2, 12'h600, 1);
      wait_headers_accepted(word + 150, 4000);
      stop_hammer(6, 2);
      all_cores_quiet();
      $display("three-beat headers: longest load wait to banks 0-3 %0d cycles", max_load_wait);
      drain(20000);

      phase("continuous four-beat pulls and loads to every bank at the full header rate");
      set_enables(8'hFF, 1'b1, 1'b1);
      load_wait_limit = 160;
      max_load_wait = 0;
      software_all(SOFTWARE_HEAVY);
      word = headers_accepted;
      queue_headers(32'h0008_0000, 640, 4, 0);
      wait_headers_accepted(word + 513, 8000);
      start_cycle = first_beat_cycles[word + 128];
      $display("heavy pulls: %0.2f cycles per header, longest load wait %0d cycles",
               real'(first_beat_cycles[word + 512] - start_cycle) / 384.0, max_load_wait);
      check(first_beat_cycles[word + 512] - start_cycle <= 4 * 384,
            "header rate fell under continuous four-beat pulls");
      software_all(SOFTWARE_HANDLER);
      header_loads = 2;
      end_checks();
    endtask

    // A load after two queued stores to one word returns the younger, including two stores in one cycle
    static task youngest_store_cases();
      logic [63:0] first_value;
      logic [63:0] second_value;
      logic [63:0] seen;
      logic [63:0] final_value;
      start_hammer(2, 4, 12'h702, 0);
      wait_cycles(8);
      @(clk_tick);
      #0.1ns;
      first_value = store_word(0, 600);
      second_value = store_word(0, 601);
      core_store(0, 12'h0F2, first_value);
      core_store(0, 12'h0F2, second_value);
      core_quiet(0);
      wait_cycles(3);
      core_check(1, 12'h0F2, second_value);
      @(clk_tick);
      #0.1ns;
      first_value = store_word(0, 602);
      second_value = store_word(7, 603);
      core_store(0, 12'h0FA, first_value);
      core_store(7, 12'h0FA, second_value);
      core_quiet(0);
      core_quiet(7);
      wait_cycles(3);
      core_load(1, 12'h0FA, seen);
      stop_hammer(2, 4);
      all_cores_quiet();
      wait_cycles(30);
      core_check(6, 12'h0F2, store_word(0, 601));
      core_load(6, 12'h0FA, final_value);
      check(seen == final_value && (seen == first_value || seen == second_value),
            $sformatf("stores of cores 0 and 7 in one cycle: load read %h while queued, word holds %h", seen,
                      final_value));
      shadow_write(int'(12'h0FA), final_value);
    endtask

    // Loads keep the bank busy, so its queue drains only when full and eight stores to eight words pass through
    // every entry. Each word is loaded while its store may still be queued, and again once the queue has drained.
    static task fill_busy_queue(input int bank);
      logic [11:0] address;
      start_hammer(2, 4, 12'h700 + 12'(bank), 0);
      wait_cycles(8);
      for (int index = 0; index < 8; index++)
        core_store(0, 12'h400 + 12'(bank) + 12'(8 * index), store_word(0, 1000 + 8 * bank + index));
      core_quiet(0);
      wait_cycles(STORE_LEAVE);
      for (int index = 0; index < 8; index++)
        void'(load_shadow(1, 12'h400 + 12'(bank) + 12'(8 * index)));
      core_quiet(1);
      stop_hammer(2, 4);
      all_cores_quiet();
      wait_cycles(30);
      for (int index = 0; index < 8; index++) begin
        address = 12'h400 + 12'(bank) + 12'(8 * index);
        core_check(1, address, store_word(0, 1000 + 8 * bank + index));
      end
    endtask

    // A header word and a store to it meet within a few cycles; the word ends with one of them, whole
    static task store_beside_header(input int delta);
      logic [31:0] handle;
      logic [63:0] stored;
      logic [63:0] seen;
      int slot;
      handle = 32'h0009_0000 + 32'(delta + 12);
      stored = store_word(5, 700 + delta);
      slot = first_free(6);
      if (delta < 0) begin
        core_store(5, 12'(word_of(6, slot, 0)), stored);
        wait_cycles(-delta);
        queue_header(handle, 1, 0, -1);
      end else begin
        queue_header(handle, 1, 0, -1);
        wait_cycles(delta);
        core_store(5, 12'(word_of(6, slot, 0)), stored);
      end
      core_quiet(5);
      wait_cycles(40);
      pop_expect_header(6, slot);
      core_load(6, 12'(word_of(6, slot, 0)), seen);
      if (delta <= -10)
        check(seen == header_word(handle, 0), $sformatf("store %0d cycles before a header write survived it", -delta));
      else if (delta >= 10)
        check(seen == stored, $sformatf("store %0d cycles after a header write was lost", delta));
      else
        check(seen == stored || seen == header_word(handle, 0),
              $sformatf("store %0d cycles from a header write: word holds %h", delta, seen));
      $display("store at %0d cycles from a header write: word holds the %0s", delta,
               seen == stored ? "store" : "header");
      shadow_write(word_of(6, slot, 0), seen);
      release_held_slot(6, slot);
    endtask

    // A load of another core's word around its store returns the old value or the store, and later loads the store
    static task store_beside_load(input int delta, input logic [11:0] address);
      logic [63:0] old;
      logic [63:0] stored;
      logic [63:0] seen;
      int unsigned id;
      bit ok;
      old = shadow[address[10:0]];
      stored = store_word(0, 800 + delta);
      @(clk_tick);
      #0.1ns;
      if (delta < 0) begin
        id = load_plain(1, address);
        wait_cycles(-delta);
        core_store(0, address, stored);
      end else begin
        core_store(0, address, stored);
        wait_cycles(delta);
        id = load_plain(1, address);
      end
      wait_result(id, seen, ok);
      core_quiet(0);
      check(seen == old || seen == stored, $sformatf("load %0d cycles from a store read %h, neither %h nor %h",
                                                     delta, seen, old, stored));
      if (delta >= 4)
        check(seen == stored, $sformatf("load %0d cycles after a store of another core missed it", delta));
      if (delta <= -4)
        check(seen == old, $sformatf("load %0d cycles before a store of another core saw it", -delta));
      $display("load at %0d cycles from a store of another core: %0s value", delta, seen == stored ? "new" : "old");
      core_check(1, address, stored);
    endtask

    // Payload beats must get all four banks while headers, full store queues and waiting loads share them
    static task payload_against_queues();
      int base;

      // Core 6 takes no headers, so its ring always has room for the completions
      set_enables(8'hB0, 1'b1, 1'b1);
      for (int core = 4; core < CORES; core++)
        software[core] = SOFTWARE_HANDLER;
      header_loads = 0;
      header_stores = 0;
      pull_every = 0;
      base = headers_accepted;
      queue_headers(32'h000A_0000, 240, 1, 0);
      wait_headers_accepted(base + 8, 400);
      // One pair of banks at a time, with four-beat pulls spread over the whole round
      r_gap_percent = 70;
      for (int pair = 0; pair < 4; pair++) begin
        for (int index = 0; index < 16; index++)
          pull(6, 32'h000A_1000, 4, 4, 4 * held_slot(6, 0), 8'(128 + 16 * pair + index));
        for (int index = 0; index < 64; index++) begin
          core_store(0, 12'h000 + 12'(2 * pair) + 12'(8 * (index % 32)), store_word(0, 900 + 64 * pair + index));
          core_store(1, 12'h101 + 12'(2 * pair) + 12'(8 * (index % 32)), store_word(1, 900 + 64 * pair + index));
          void'(load_shadow(2, 12'h200 + 12'(2 * pair) + 12'(8 * (index % 32))));
          void'(load_shadow(3, 12'h301 + 12'(2 * pair) + 12'(8 * (index % 32))));
          if (index % 8 == 7)
            void'(load_shadow(0, 12'h000 + 12'(2 * pair) + 12'(8 * (index % 32))));
        end
        all_cores_quiet();
      end
      r_gap_percent = 0;
      $display("payload against full queues: longest load wait %0d cycles", max_load_wait);
      drain(6000);
      software_all(SOFTWARE_OFF);
      all_cores_quiet();
      set_enables(8'h40, 1'b1, 1'b1);
    endtask

    // Two cores store to one word in the same edge; both must then read one of the two values
    static task same_cycle_stores(input int first, input int second, input logic [11:0] address);
      logic [63:0] a;
      logic [63:0] b;
      logic [63:0] seen_first;
      logic [63:0] seen_second;
      all_cores_quiet();
      @(clk_tick);
      #0.1ns;
      a = store_word(first, 300 + int'(address));
      b = store_word(second, 400 + int'(address));
      core_store(first, address, a);
      core_store(second, address, b);
      core_quiet(first);
      core_quiet(second);
      if (last_accept[first] != last_accept[second])
        $display("note: stores of cores %0d and %0d to %h were taken in cycles %0d and %0d", first, second, address,
                 last_accept[first], last_accept[second]);
      wait_cycles(30);
      core_load(first, address, seen_first);
      core_load(second, address, seen_second);
      check(seen_first == seen_second, $sformatf("cores %0d and %0d read %h and %h from %h after stores in one cycle",
                                                 first, second, seen_first, seen_second, address));
      check(seen_first == a || seen_first == b, $sformatf("word %h holds %h, neither store %h nor %h", address,
                                                          seen_first, a, b));
      shadow_write(int'(address), seen_first);
    endtask

    // Cores load one bank without pause; mode 1 keeps each core on banks 0-3 of its own window
    static function automatic void start_hammer(input int first, input int count, input logic [11:0] base,
                                                input int mode);
      for (int core = first; core < first + count; core++)
        for (int index = 0; index < 400; index++)
          if (mode == 0)
            void'(load_shadow(core, base + 12'(8 * ((index + 7 * core) % 32))));
          else
            void'(load_shadow(core, 12'(WINDOW_WORDS * core) + 12'(8 * (index % 32) + (index + core) % 4)));
    endfunction

    static function automatic void stop_hammer(input int first, input int count);
      for (int core = first; core < first + count; core++)
        requests[core].delete();
    endfunction

    // Pops the expected number of header descriptors into the software view, keeping the slots
    static task drain_to_hold(input int core, input int count);
      int slot;
      for (int index = 0; index < count; index++) begin
        wait_event(core, 400);
        pop_expect_header(core, slot);
      end
    endtask

    static task pop_expect_header(input int core, output int slot);
      logic [63:0] descriptor;
      pop(core, descriptor);
      slot = -1;
      check(descriptor[63:62] == 2'b01,
            $sformatf("core %0d popped %h, expected a header descriptor", core, descriptor));
      if (descriptor[63:62] == 2'b01)
        slot = take_header_descriptor(core, descriptor);
    endtask

    // Pops one descriptor of either kind; slot is the header's, or -1
    static task pop_any(input int core, output int slot);
      logic [63:0] descriptor;
      pop(core, descriptor);
      slot = -1;
      if (descriptor[63:62] == 2'b01)
        slot = take_header_descriptor(core, descriptor);
      else
        take_completion(core, descriptor);
    endtask

    // Every word gets a known value, written by the core whose bank turn it is
    static task fill_scratchpad();
      for (int address = 0; address < WORDS; address++)
        core_store(address % CORES, 12'(address), store_word(9, address));
      all_cores_quiet();
      wait_cycles(40);
    endtask

    static task take_completion(input int core, input logic [63:0] descriptor);
      int index;
      check(descriptor[63:62] == 2'b10, $sformatf("core %0d popped %h, expected a completion", core, descriptor));
      index = take_completion_descriptor(core, descriptor);
      if (index >= 0)
        pulls.delete(index);
    endtask

    // A release reaches the dispatch choice some cycles after the port takes it
    static task release_held(input int core);
      for (int slot = 0; slot < SLOTS; slot++)
        if (held[core][slot]) begin
          core_store(core, SLOT_RELEASE, 64'(slot));
          held[core][slot] = 1'b0;
        end
      core_quiet(core);
      wait_cycles(10);
    endtask

    static task release_held_slot(input int core, input int slot);
      core_store(core, SLOT_RELEASE, 64'(slot));
      held[core][slot] = 1'b0;
      core_quiet(core);
      wait_cycles(10);
    endtask

    // Pops every descriptor of a core and releases the slots
    static task pop_all_and_release(input int core);
      pop_ring(core);
      release_held(core);
    endtask


    // PULL HELPERS
    // Pops every waiting descriptor of every core into the software view
    static task pop_everything();
      for (int core = 0; core < CORES; core++)
        pop_ring(core);
    endtask

    // Loops with a timing control avoid break and continue, which lose local updates in the simulator
    static task pop_ring(input int core);
      logic [63:0] descriptor;
      do begin
        pop(core, descriptor);
        if (descriptor[63:62] == 2'b01)
          void'(take_header_descriptor(core, descriptor));
        else if (descriptor != 64'd0)
          take_completion(core, descriptor);
      end while (descriptor != 64'd0);
    endtask

    static function automatic int held_slot(input int core, input int index);
      int count;
      count = 0;
      for (int slot = 0; slot < SLOTS; slot++)
        if (held[core][slot]) begin
          if (count == index)
            return slot;
          count++;
        end
      return -1;
    endfunction

    static function automatic int held_count(input int core);
      int count;
      count = 0;
      for (int slot = 0; slot < SLOTS; slot++)
        count += int'(held[core][slot]);
      return count;
    endfunction

    // Issues a pull that the block must take, and records it
    static task pull(input int core, input logic [31:0] handle, input int offset, input int beats, input int dest,
                     input logic [7:0] tag);
      expect_pull(core, handle, offset, beats, dest, tag);
      core_store(core, PULL, pull_command(handle, offset, beats, dest, tag));
    endtask

    // Pops completions until count have arrived, then loads every word of each destination
    static task collect_completions(input int core, input int count);
      logic [63:0] descriptor;
      int index;
      int found;
      int waited;
      pull_t done_pulls [$];
      found = 0;
      waited = 0;
      while (found < count && waited < 4000) begin
        if (!port_event[core]) begin
          @(clk_tick);
          waited++;
        end else begin
          pop(core, descriptor);
          if (descriptor[63:62] == 2'b10) begin
            index = take_completion_descriptor(core, descriptor);
            if (index >= 0) begin
              check(descriptor[9:8] == expected_worst(pulls[index].address, pulls[index].beats),
                    $sformatf("core %0d completion %h response differs from the worst beat", core, descriptor));
              done_pulls.push_back(pulls[index]);
              pulls.delete(index);
            end
            found++;
          end else if (descriptor != 64'd0) begin
            fail($sformatf("core %0d popped %h while waiting for completions", core, descriptor));
          end
        end
      end
      check(found == count, $sformatf("core %0d got %0d of %0d completions", core, found, count));
      foreach (done_pulls[entry])
        for (int word = 0; word < 4 * done_pulls[entry].beats; word++)
          void'(load_shadow(core, 12'(WINDOW_WORDS * core + 4 * done_pulls[entry].dest + word)));
      core_quiet(core);
    endtask

    // A pull that the block must refuse with one status bit and nothing else
    static task refused_pull(input int core, input logic [31:0] handle, input int offset, input int beats,
                             input int dest, input int status_bit);
      logic [63:0] status;
      logic [63:0] descriptor;
      core_store(core, PULL, pull_command(handle, offset, beats, dest, 8'hEE));
      core_quiet(core);
      wait_cycles(20);
      core_status(core, status);
      check(status[15:11] == 5'(1 << (status_bit - 11)),
            $sformatf("core %0d pull of %h offset %0d beats %0d dest %0d: status %h, expected bit %0d alone", core,
                      handle, offset, beats, dest, status, status_bit));
      core_status(core, status);
      check(status[15:11] == 5'd0, $sformatf("core %0d sticky status bits %h not cleared by the read", core,
                                             status[15:11]));
      check(!port_event[core], $sformatf("core %0d got an event after a refused pull", core));
      refused_total++;
    endtask

    // PULLS
    static task test_pulls();
      logic [31:0] handles [CORES];
      int offset;
      logic [63:0] status;
      logic [63:0] data;
      int unsigned behind;
      bit ok;
      logic [31:0] value;
      int slot;

      bring_up(8'hFF);
      software_all(SOFTWARE_OFF);

      // Every core gets four slots: eight to idle cores, then rounds among busy cores
      queue_headers(32'h0010_0000, 4 * CORES, 4, 0);
      wait_headers_accepted(4 * CORES, 2000);
      wait_cycles(40);
      pop_everything();
      for (int core = 0; core < CORES; core++)
        check(held_count(core) == 4, $sformatf("core %0d got %0d of 32 headers, round-robin gives 4", core,
                                               held_count(core)));

      phase("interleaved, out-of-order and random beats");
      for (int order = 1; order <= 3; order++) begin
        r_order = order;
        r_gap_percent = (order == 3) ? 30 : 0;
        ar_ready_percent = (order == 3) ? 60 : 100;
        r_latency = 10 + 5 * order;
        for (int core = 0; core < CORES; core++)
          for (int index = 0; index < 4; index++) begin
            slot = held_slot(core, index);
            if (slot < 0)
              fail($sformatf("core %0d holds fewer than four slots", core));
            else if (order == 1)
              pull(core, 32'h0011_0000 + 32'(16 * core + index), 4 * ((core + index) % 16), 4, 4 * slot, 8'(index));
            else
              pull(core, 32'h0012_0000 + 32'(64 * order + 16 * core + index),
                   4 * ((core + index) % 16) + 3 - index % 3, 1 + index % 3, 4 * slot + index % (4 - index % 3),
                   8'(16 * order + index));
          end
        for (int core = 0; core < CORES; core++)
          collect_completions(core, held_count(core));
      end
      r_order = 0;
      r_gap_percent = 0;
      ar_ready_percent = 100;
      r_latency = 12;

      phase("error responses");
      // SLVERR on beat 1 of 4, DECERR over SLVERR, and an error on a one-beat burst
      rresp_plan[pull_address(32'h0013_0001, 0) + 40'd32] = SLVERR;
      rresp_plan[pull_address(32'h0013_0002, 4)] = SLVERR;
      rresp_plan[pull_address(32'h0013_0002, 4) + 40'd96] = DECERR;
      rresp_plan[pull_address(32'h0013_0003, 11)] = DECERR;
      rresp_plan[pull_address(32'h0013_0004, 8) + 40'd64] = SLVERR;
      pull(1, 32'h0013_0001, 0, 4, 4 * held_slot(1, 0), 8'h51);
      pull(1, 32'h0013_0002, 4, 4, 4 * held_slot(1, 1), 8'h52);
      pull(1, 32'h0013_0003, 11, 1, 4 * held_slot(1, 2) + 3, 8'h53);
      pull(1, 32'h0013_0004, 8, 3, 4 * held_slot(1, 3) + 1, 8'h54);
      collect_completions(1, 4);

      phase("block ends");
      // The last beat of the last block is taken; anything past a block or the buffer is refused
      pull(2, 32'h0014_0001, 63, 1, 4 * held_slot(2, 0), 8'h61);
      pull(2, 32'h0014_0002, 60, 4, 4 * held_slot(2, 1), 8'h62);
      pull(2, 32'hFFFF_FFFF, 62, 2, 4 * held_slot(2, 2), 8'h63);
      collect_completions(2, 3);
      refused_pull(2, 32'h0014_0003, 3, 2, 4 * held_slot(2, 0), REFUSED_SOURCE);
      refused_pull(2, 32'h0014_0004, 61, 4, 4 * held_slot(2, 0), REFUSED_SOURCE);
      refused_pull(2, 32'h0014_0005, 64, 1, 4 * held_slot(2, 0), REFUSED_SOURCE);
      refused_pull(2, 32'h0014_0006, 2047, 1, 4 * held_slot(2, 0), REFUSED_SOURCE);

      phase("destinations");
      // Across two slots, into a free slot, and the order of the checks
      refused_pull(3, 32'h0015_0001, 0, 2, 4 * held_slot(3, 0) + 3, REFUSED_DESTINATION);
      refused_pull(3, 32'h0015_0002, 0, 4, 4 * held_slot(3, 0) + 1, REFUSED_DESTINATION);
      slot = first_free(3);
      refused_pull(3, 32'h0015_0003, 0, 1, 4 * slot, REFUSED_DESTINATION);
      refused_pull(3, 32'h0015_0004, 1, 4, 4 * slot + 2, REFUSED_SOURCE);

      phase("configuration-valid clear");
      set_enables(8'hFF, 1'b1, 1'b0);
      refused_pull(4, 32'h0016_0001, 0, 1, 4 * held_slot(4, 0), REFUSED_CONFIGURATION);
      refused_pull(4, 32'h0016_0002, 3, 4, 4 * slot + 1, REFUSED_CONFIGURATION);
      set_enables(8'hFF, 1'b1, 1'b1);
      pull(4, 32'h0016_0003, 0, 1, 4 * held_slot(4, 0), 8'h71);
      collect_completions(4, 1);

      phase("one core over its pull limit while others pull");
      // The engine holds the 17th pull of core 5 while its loads go on, and a second pull waits at the port
      hold_range = 1'b1;
      hold_low = pull_address(32'h0017_0000, 0);
      hold_high = pull_address(32'h0017_0001, 0);
      for (int index = 0; index < 17; index++)
        pull(5, 32'h0017_0000, index % 64, 1, 4 * held_slot(5, index % 4) + index % 4, 8'(index));
      behind = load_shadow(5, 12'(word_of(5, held_slot(5, 0), 7)));
      wait_cycles(60);
      check(pull_count(5, PULL_ISSUED) == 16 && pull_count(5, PULL_EXPECTED) == 1 && pulls_untaken() == 0,
            $sformatf("core 5 over its pull limit: %s", pull_states(5)));
      check(results.exists(behind), "a load behind the held pull of core 5 was not answered while the pull was held");
      core_status(5, status);
      check(status[10:6] == 5'd16 && status[15:11] == 5'd0,
            $sformatf("core 5 status %h with 16 pulls outstanding and one held", status));
      for (int core = 6; core < CORES; core++)
        pull(core, 32'h0017_0100 + 32'(core), 5, 2, 4 * held_slot(core, 1) + 2, 8'h81);
      for (int core = 6; core < CORES; core++)
        collect_completions(core, 1);
      pull(5, 32'h0017_0000, 17, 1, 4 * held_slot(5, 1) + 1, 8'h20);
      behind = load_shadow(5, 12'(word_of(5, held_slot(5, 1), 12)));
      void'(load_shadow(5, 12'(word_of(5, held_slot(5, 2), 0))));
      void'(load_shadow(5, 12'(word_of(5, held_slot(5, 3), 0))));
      wait_cycles(60);
      check(pull_count(5, PULL_ISSUED) == 16 && port_stall_streak[5] > 30 && !results.exists(behind),
            $sformatf("second pull of core 5 behind a held one: %s, request held at the port for %0d cycles, %s",
                      pull_states(5), port_stall_streak[5], results.exists(behind) ? "load behind it answered" :
                      "load behind it waiting"));
      hold_range = 1'b0;
      collect_completions(5, 18);
      wait_result(behind, data, ok);

      phase("block limit of 64");
      // Four cores at 16 each fill the block, and the pull of a fifth core is held while its loads go on.
      // Two-beat bursts on all 64 IDs carry error responses on the first, the second or both beats.
      hold_range = 1'b1;
      hold_low = pull_address(32'h0018_0000, 0);
      hold_high = pull_address(32'h0018_0004, 0);
      for (int core = 0; core < 4; core++)
        for (int index = 0; index < 16; index++) begin
          offset = 4 * index + index % 3;
          case ((core + index) % 5)
            0: rresp_plan[pull_address(32'h0018_0000 + 32'(core), offset)] = SLVERR;
            1: rresp_plan[pull_address(32'h0018_0000 + 32'(core), offset)] = DECERR;
            2: rresp_plan[pull_address(32'h0018_0000 + 32'(core), offset) + 40'd32] = SLVERR;
            3: begin
              rresp_plan[pull_address(32'h0018_0000 + 32'(core), offset)] = DECERR;
              rresp_plan[pull_address(32'h0018_0000 + 32'(core), offset) + 40'd32] = SLVERR;
            end
            default: begin
            end
          endcase
          pull(core, 32'h0018_0000 + 32'(core), offset, 2, 4 * held_slot(core, index % 4) + index % 3, 8'(index));
        end
      wait_cycles(200);
      check(bursts_outstanding == 64, $sformatf("%0d bursts outstanding with four cores at their limit",
                                                bursts_outstanding));
      pull(4, 32'h0018_0100, 0, 1, 4 * held_slot(4, 0), 8'h90);
      behind = load_shadow(4, 12'(word_of(4, held_slot(4, 0), 7)));
      wait_cycles(60);
      check(pull_count(4, PULL_ISSUED) == 0 && results.exists(behind),
            $sformatf("core 4 pull over the block limit of 64: %s, load behind it answered %0d",
                      pull_states(4), results.exists(behind)));
      core_status(4, status);
      check(status[10:6] == 5'd0 && status[15:11] == 5'd0,
            $sformatf("core 4 status %h with its pull held at the block limit", status));
      hold_range = 1'b0;
      for (int core = 0; core < 4; core++)
        collect_completions(core, 16);
      collect_completions(4, 1);

      phase("queue of four bursts waiting for the AR channel");
      // Cores 0 to 3 fill the queue, so the pulls of cores 4 and 5 wait and are checked when the engine takes them
      ar_block = 1'b1;
      for (int core = 0; core < 4; core++)
        pull(core, 32'h0019_0000 + 32'(core), 1, 2, 4 * held_slot(core, 2), 8'hA0);
      wait_cycles(30);
      core_store(4, PULL, pull_command(32'h0019_0004, 2, 1, 4 * held_slot(4, 2), 8'hA1));
      core_store(5, PULL, pull_command(32'h0019_0005, 2, 1, 4 * held_slot(5, 2), 8'hA1));
      wait_cycles(30);
      for (int core = 0; core < 6; core++) begin
        core_status(core, status);
        check(status[10:6] == ((core < 4) ? 5'd1 : 5'd0) && status[15:11] == 5'd0,
              $sformatf("core %0d status %h with the AR queue full, expected %0d pulls", core, status, core < 4));
      end

      // Configuration-valid falls while they are held, so the engine refuses them
      set_enables(8'hFF, 1'b1, 1'b0);
      ar_block = 1'b0;
      for (int core = 0; core < 4; core++)
        collect_completions(core, 1);
      wait_cycles(20);
      for (int core = 4; core < 6; core++) begin
        core_status(core, status);
        check(status[15:11] == 5'(1 << (REFUSED_CONFIGURATION - 11)),
              $sformatf("core %0d pull held while configuration-valid fell: status %h", core, status));
        refused_total++;
      end

      // A pull that the port takes while configuration-valid is clear is accepted if the engine takes it later
      ar_block = 1'b1;
      set_enables(8'hFF, 1'b1, 1'b1);
      for (int core = 0; core < 4; core++)
        pull(core, 32'h0019_0010 + 32'(core), 3, 1, 4 * held_slot(core, 3) + 3, 8'hA2);
      wait_cycles(30);
      set_enables(8'hFF, 1'b1, 1'b0);
      pull(6, 32'h0019_0016, 4, 4, 4 * held_slot(6, 3), 8'hA3);
      pull(7, 32'h0019_0017, 7, 1, 4 * held_slot(7, 3) + 2, 8'hA3);
      wait_cycles(30);
      set_enables(8'hFF, 1'b1, 1'b1);
      check(pull_count(6, PULL_ISSUED) + pull_count(7, PULL_ISSUED) == 0, "a pull was issued with the AR queue full");
      ar_block = 1'b0;
      for (int core = 0; core < 4; core++)
        collect_completions(core, 1);
      collect_completions(6, 1);
      collect_completions(7, 1);

      phase("buffer sizes with low bits set and addresses that wrap at 40 bits");
      // Handles with every bit pattern meet sizes of 1023 and 7 blocks
      handles[0] = 32'h8000_0000;
      handles[1] = 32'h7FFF_FFFF;
      handles[2] = 32'hFFFF_FFFF;
      handles[3] = 32'h0000_0001;
      handles[4] = 32'h5555_AAAA;
      handles[5] = 32'hAAAA_5555;
      handles[6] = 32'h1234_5678;
      handles[7] = 32'hFEDC_BA98;
      pb_base = 40'hFF_FFFF_E000;
      pb_size = 17'h1_FF80;
      configure(8'hFF, 1'b1);
      for (int core = 0; core < CORES; core++)
        pull(core, handles[core], 4 * ((97 * core + 5) % 512) + core % 2, 2, 4 * held_slot(core, 0) + core % 2,
             8'hB0);
      for (int core = 0; core < CORES; core++)
        collect_completions(core, 1);
      pb_base = 40'h80_0000_0080;
      pb_size = 17'h0_0380;
      configure(8'hFF, 1'b1);
      for (int core = 0; core < CORES; core++)
        pull(core, handles[(core + 3) % CORES], 4 * (core % 7) + 1, 3, 4 * held_slot(core, 1) + 1, 8'hB1);
      for (int core = 0; core < CORES; core++)
        collect_completions(core, 1);
      refused_pull(0, handles[0], 28, 1, 4 * held_slot(0, 2), REFUSED_SOURCE);
      pb_base = 40'h3A_C000_0F80;
      pb_size = 17'h0800;
      configure(8'hFF, 1'b1);

      phase("counters");
      wait_cycles(100);
      ahb_expect(REG_PULL_COUNT, 32'hFFFF_FFFF, 32'(pulls_issued));
      ahb_expect(REG_REFUSED_COUNT, 32'hFFFF_FFFF, 32'(refused_total));
      ahb_expect(REG_HEADER_COUNT, 32'hFFFF_FFFF, 32'(headers_accepted));
      for (int core = 0; core < CORES; core++) begin
        core_status(core, status);
        check(status[5:0] == 6'd0 && status[10:6] == 5'd0,
              $sformatf("core %0d status %h: ring or pull count not zero", core, status));
        check(status[31:16] == busy_map(core), $sformatf("core %0d busy map %h, expected %h", core, status[31:16],
                                                         busy_map(core)));
      end
      for (int core = 0; core < CORES; core++)
        release_held(core);
      end_checks();
    endtask

    static function automatic logic [15:0] busy_map(input int core);
      logic [15:0] map;
      for (int slot = 0; slot < SLOTS; slot++)
        map[slot] = held[core][slot];
      return map;
    endfunction

    static function automatic int first_free(input int core);
      for (int slot = 0; slot < SLOTS; slot++)
        if (!held[core][slot])
          return slot;
      return -1;
    endfunction

    // DISPATCH HELPERS
    static task release_all();
      pop_everything();
      for (int core = 0; core < CORES; core++)
        release_held(core);
      wait_cycles(20);
    endtask

    // Pops one header descriptor of a core and returns its slot
    static task expect_header_in(input int core, input int slot);
      int got;
      wait_event(core, 400);
      pop_expect_header(core, got);
      check(got == slot, $sformatf("core %0d header went to slot %0d, expected slot %0d", core, got, slot));
    endtask

    // Builds 31 reservations on core 0: headers unpopped in slots 0 to header_count-1, completions unpopped
    static task fill_reservations(input int header_count, input int completion_count, input logic [31:0] handle);
      int base;
      base = headers_accepted;
      queue_headers(handle, header_count, 1, 0);
      wait_headers_accepted(base + header_count, 2000);
      wait_cycles(20);
      for (int index = 0; index < completion_count; index++)
        pull(0, handle + 32'h100, index, 1, index % 4, 8'(index));
      core_quiet(0);
      while (!pulls_done(0))
        @(clk_tick);
      wait_cycles(200);
    endtask

    // Pops exactly the descriptors expected after fill_reservations, in ring order, then an empty ring
    static task pop_reservations(input int header_count, input int completion_count, input int more_headers);
      logic [63:0] descriptor;
      int slot;
      for (int index = 0; index < header_count; index++)
        pop_expect_header(0, slot);
      for (int index = 0; index < completion_count; index++) begin
        pop(0, descriptor);
        take_completion(0, descriptor);
      end
      for (int index = 0; index < more_headers; index++)
        pop_expect_header(0, slot);
      pop(0, descriptor);
      check(descriptor == 64'd0, $sformatf("core 0 ring holds %h beyond the expected descriptors", descriptor));
    endtask

    // DISPATCH
    static task test_dispatch();
      int base;
      int beats;
      int slot;
      int count [CORES];
      logic [63:0] status;
      logic [63:0] descriptor;

      bring_up(8'hFF);
      software_all(SOFTWARE_OFF);

      phase("idle first, round-robin, lowest free slot");
      for (int round = 0; round < 2; round++) begin
        queue_headers(32'h0020_0000 + 32'(16 * round), CORES, 1, 6);
        wait_headers_accepted(CORES * (round + 1), 2000);
        wait_cycles(30);
        for (int core = 0; core < CORES; core++)
          expect_header_in(core, round);
      end
      core_store(5, SLOT_RELEASE, 64'd0);
      core_store(5, SLOT_RELEASE, 64'd1);
      held[5][0] = 1'b0;
      held[5][1] = 1'b0;
      core_store(3, SLOT_RELEASE, 64'd0);
      held[3][0] = 1'b0;
      core_quiet(5);
      core_quiet(3);
      wait_cycles(10);
      queue_header(32'h0020_0100, 1, 0, -1);
      wait_cycles(30);
      expect_header_in(5, 0);
      for (int core = 0; core < CORES; core++)
        count[core] = 0;
      base = headers_accepted;
      queue_headers(32'h0020_0200, CORES, 1, 6);
      wait_headers_accepted(base + CORES, 2000);
      wait_cycles(30);
      for (int core = 0; core < CORES; core++) begin
        wait_cycles(2);
        if (port_event[core]) begin
          pop_expect_header(core, slot);
          count[core]++;
          if (core == 3)
            check(slot == 0, $sformatf("core 3 took slot %0d, lowest free is 0", slot));
        end
      end
      for (int core = 0; core < CORES; core++)
        check(count[core] == 1, $sformatf("core %0d took %0d of eight headers among busy cores", core, count[core]));

      // Disabled cores are never chosen
      set_enables(8'hA5, 1'b1, 1'b1);
      base = headers_accepted;
      queue_headers(32'h0020_0300, 12, 2, 3);
      wait_headers_accepted(base + 12, 2000);
      wait_cycles(30);
      for (int core = 0; core < CORES; core++)
        if (((8'hA5 >> core) & 8'h01) == 8'h00)
          check(!port_event[core], $sformatf("disabled core %0d got a header", core));
      release_all();

      phase("last slot");
      // One core with 15 busy slots and two one-beat headers back to back
      set_enables(8'h01, 1'b1, 1'b1);
      base = headers_accepted;
      queue_headers(32'h0021_0000, 15, 1, 0);
      wait_headers_accepted(base + 15, 2000);
      wait_cycles(20);
      for (int index = 0; index < 15; index++)
        expect_header_in(0, index);
      queue_headers(32'h0021_0100, 2, 1, 0);
      wait_headers_accepted(base + 16, 200);
      wait_cycles(100);
      check(headers_accepted == base + 16, "a second header was taken with no free slot");
      expect_header_in(0, 15);
      core_store(0, SLOT_RELEASE, 64'd7);
      held[0][7] = 1'b0;
      wait_headers_accepted(base + 17, 200);
      wait_cycles(20);
      expect_header_in(0, 7);
      release_all();

      phase("three one-beat headers at two free slots");
      base = headers_accepted;
      queue_headers(32'h0021_0200, 14, 1, 0);
      wait_headers_accepted(base + 14, 2000);
      wait_cycles(20);
      for (int index = 0; index < 14; index++)
        expect_header_in(0, index);
      queue_headers(32'h0021_0300, 3, 1, 0);
      wait_headers_accepted(base + 16, 200);
      wait_cycles(100);
      check(headers_accepted == base + 16, "a third header was taken with no free slot");
      expect_header_in(0, 14);
      expect_header_in(0, 15);
      core_store(0, SLOT_RELEASE, 64'd5);
      held[0][5] = 1'b0;
      wait_headers_accepted(base + 17, 200);
      wait_cycles(20);
      expect_header_in(0, 5);
      release_all();

      phase("last credit");
      // 14 headers and 17 completions unpopped leave one credit with two slots free
      base = headers_accepted;
      fill_reservations(14, 17, 32'h0022_0000);
      queue_headers(32'h0022_1000, 2, 1, 0);
      wait_headers_accepted(base + 15, 200);
      wait_cycles(100);
      check(headers_accepted == base + 15, "a header was taken with no ring credit");
      pop_expect_header(0, slot);
      check(slot == 0, $sformatf("first descriptor names slot %0d", slot));
      wait_headers_accepted(base + 16, 200);
      wait_cycles(20);
      pop_reservations(13, 17, 2);
      core_status(0, status);
      check(status[15:11] == 5'd0, $sformatf("core 0 status %h shows a refusal", status));
      release_all();

      phase("header and pull of one core in one cycle at 31 reservations");
      for (int offset = -2; offset <= 3; offset++)
        header_and_pull(offset);

      phase("two headers and a pull at two credits");
      for (int offset = -10; offset <= 2; offset += 2)
        two_headers_and_pull(offset);

      phase("enables cleared at header boundaries");
      for (int delay = 10; delay < 40; delay += 7) begin
        enables_at_boundary(delay, 1'b0);
        enables_at_boundary(delay + 3, 1'b1);
      end

      phase("enables cleared inside a header");
      set_enables(8'hFF, 1'b1, 1'b1);
      base = headers_accepted;
      beats = header_beats_accepted;
      queue_header(32'h0024_0000, 4, 0, 0);
      wait_headers_accepted(base + 1, 200);
      while (!header_paused)
        @(clk_tick);
      ahb_write(REG_CORE_ENABLE, 32'd0);
      ahb_write(REG_CONTROL, 32'd2);
      wait_configuration();
      wait_cycles(20);
      header_release = 1'b1;
      wait_cycles(40);
      check(header_beats_accepted == beats + 4, "header did not complete after the enables were cleared");
      slot = -1;
      for (int core = 0; core < CORES; core++)
        if (port_event[core]) begin
          pop_expect_header(core, slot);
          core_check_shadow(core, 12'(word_of(core, slot, 15)));
        end
      check(slot >= 0, "no descriptor posted for the header that straddled the enable change");
      queue_header(32'h0024_0001, 1, 0, -1);
      wait_cycles(200);
      check(headers_accepted == base + 1, "a header was taken with dispatch disabled");
      set_enables(8'hFF, 1'b1, 1'b1);
      wait_headers_accepted(base + 2, 400);
      wait_cycles(20);
      release_all();
      end_checks();
    endtask

    static function automatic bit pulls_done(input int core);
      foreach (pulls[index])
        if (pulls[index].core == core && pulls[index].state != PULL_DONE)
          return 1'b0;
      return 1'b1;
    endfunction

    // A header and a refused pull meet at core 0's last credit, the pull offset by some cycles
    static task header_and_pull(input int offset);
      int base;
      logic [63:0] status;
      logic [63:0] descriptor;
      int slot;
      set_enables(8'h01, 1'b1, 1'b1);
      base = headers_accepted;
      fill_reservations(15, 16, 32'h0023_0000 + 32'(4096 * (offset + 2)));
      if (offset < 0) begin
        core_store(0, PULL, pull_command(32'h0023_0F00, 0, 1, 0, 8'hEE));
        wait_cycles(-offset);
        queue_header(32'h0023_0F01 + 32'(offset + 2), 1, 0, -1);
      end else begin
        queue_header(32'h0023_0F01 + 32'(offset + 2), 1, 0, -1);
        wait_cycles(offset);
        core_store(0, PULL, pull_command(32'h0023_0F00, 0, 1, 0, 8'hEE));
      end
      wait_headers_accepted(base + 16, 200);
      wait_cycles(60);
      core_status(0, status);
      check(status[REFUSED_CREDITS] && status[15:11] == 5'b00001,
            $sformatf("offset %0d: pull at one credit gave status %h, expected a credit refusal", offset, status));
      refused_total++;
      check(status[5:0] == 6'd32, $sformatf("offset %0d: ring holds %0d descriptors, expected 32", offset,
                                            status[5:0]));
      pop_reservations(15, 16, 1);
      release_all();
    endtask

    // Two credits left: a pull and two one-beat headers may take at most two entries between them
    static task two_headers_and_pull(input int offset);
      int base;
      int taken;
      int index;
      logic [63:0] status;
      set_enables(8'h01, 1'b1, 1'b1);
      base = headers_accepted;
      fill_reservations(14, 16, 32'h0025_0000 + 32'(4096 * (offset + 10)));
      expect_pull(0, 32'h0025_0F00, 1, 1, 1, 8'hEF);
      if (offset < 0) begin
        core_store(0, PULL, pull_command(32'h0025_0F00, 1, 1, 1, 8'hEF));
        wait_cycles(-offset);
        queue_headers(32'h0025_0F01 + 32'(4 * (offset + 10)), 2, 1, 0);
      end else begin
        queue_headers(32'h0025_0F01 + 32'(4 * (offset + 10)), 2, 1, 0);
        wait_cycles(offset);
        core_store(0, PULL, pull_command(32'h0025_0F00, 1, 1, 1, 8'hEF));
      end
      wait_cycles(300);
      taken = headers_accepted - base - 14;
      core_status(0, status);
      if (status[REFUSED_CREDITS]) begin
        index = find_completion(0, 8'hEF);
        if (index >= 0)
          pulls.delete(index);
        refused_total++;
      end
      $display("offset %0d: pull %0s, %0d headers taken", offset, status[REFUSED_CREDITS] ? "refused" : "accepted",
               taken);
      check(taken == (status[REFUSED_CREDITS] ? 2 : 1),
            $sformatf("offset %0d: %0d headers taken with the pull %0s", offset, taken,
                      status[REFUSED_CREDITS] ? "refused" : "accepted"));
      check(status[5:0] == 6'd32, $sformatf("offset %0d: ring holds %0d descriptors, expected 32", offset,
                                            status[5:0]));
      pop_ring(0);
      drain(2000);
      pop_ring(0);
      release_all();
    endtask

    // A snapshot that disables the only enabled core lands while one-beat headers stream to it
    static task enables_at_boundary(input int delay, input bit dispatch_bit);
      int stopped;
      set_enables(8'h01, 1'b1, 1'b1);
      software[0] = SOFTWARE_HANDLER;
      header_loads = 1;
      header_stores = 0;
      pull_every = 0;
      queue_headers(32'h0026_0000 + 32'(256 * delay), 60, dispatch_bit ? 2 : 1, 0);
      wait_cycles(delay);
      if (dispatch_bit)
        ahb_write(REG_CONTROL, 32'h2);
      else
        ahb_write(REG_CORE_ENABLE, 32'h0);
      wait_cycles(60);
      stopped = headers_accepted;
      wait_cycles(100);
      check(headers_accepted == stopped, $sformatf("delay %0d: headers still taken with no core enabled", delay));
      header_queue.delete();
      wait_cycles(100);
      check(undelivered() == 0, $sformatf("delay %0d: %0d headers taken but not delivered", delay, undelivered()));
      set_enables(8'h01, 1'b1, 1'b1);
      drain(2000);
      software[0] = SOFTWARE_OFF;
      all_cores_quiet();
      wait_cycles(10);
    endtask

    // BIST AND RESET HELPERS
    // Core 7 is kept out of dispatch, so its window holds values that only BIST or the bench changes
    static task write_sentinels();
      for (int index = 0; index < 64; index++)
        core_store(7, 12'h700 + 12'(index), store_word(77, index + 1000 * epoch));
      core_quiet(7);

      // A core-domain reset loses stores still queued, so let them drain
      wait_cycles(40);
    endtask

    static task check_sentinels();
      for (int index = 0; index < 64; index++)
        void'(load_shadow(7, 12'h700 + 12'(index)));
      core_quiet(7);
    endtask

    static task bist_status(output logic [31:0] status);
      ahb_read(REG_BIST_STATUS, status);
    endtask

    // Requests BIST and waits for done; the block must be quiet and every core parked
    static task bist_run(input bit pass, input logic [10:0] failures);
      logic [31:0] status;
      int tries;
      ahb_write(REG_BIST_CONTROL, 32'd1);
      tries = 0;
      do begin
        wait_hclk(40);
        bist_status(status);
        tries++;
      end while (!status[1] && tries < 200);
      check(status[1], "BIST did not finish");
      check(status[2] == pass && status[26:16] == failures,
            $sformatf("BIST status %h, expected pass %0d and fail flags %h", status, pass, failures));
      check(!status[3] && !status[0], $sformatf("BIST status %h shows an abort or a pending request", status));
      shadow_fill(64'd0);
      forget_headers();
      pulls.delete();
    endtask

    static task expect_bist_idle(input bit aborted);
      logic [31:0] status;
      int tries;
      tries = 0;
      do begin
        wait_hclk(20);
        bist_status(status);
        tries++;
      end while (status[0] && tries < 100);
      check(!status[0], "BIST request still pending after the reset");
      check(status[3] == aborted, $sformatf("BIST status %h, expected aborted %0d", status, aborted));
      if (aborted)
        check(!status[1], $sformatf("BIST status %h reports done for an aborted request", status));
    endtask

    // Loads offered right after a reset must be taken promptly, which no BIST run allows
    static task check_ports_open(input int limit);
      longint start;
      start = cycle;
      for (int core = 0; core < CORES; core++)
        void'(load_shadow(core, 12'h700 + 12'(9 * core)));
      all_cores_quiet();
      for (int core = 0; core < CORES; core++)
        check(last_accept[core] - start <= longint'(limit),
              $sformatf("core %0d load taken %0d cycles after it was offered", core, last_accept[core] - start));
    endtask

    // Forgets what a core-domain reset removes: queued stores, headers and pulls in flight, held slots
    static function automatic void forget_core_domain();
      header_queue.delete();
      forget_headers();
      pulls.delete();
      for (int word = 0; word < 12'h700; word++)
        shadow_known[word] = 1'b0;
    endfunction

    // RESET OF THE CORE DOMAIN
    static task test_reset_core();
      longint release_cycle;
      int base;
      logic [31:0] value;
      ahb_result_t result;

      bring_up(8'h7F);
      write_sentinels();

      phase("mid-traffic");
      for (int core = 0; core < 7; core++)
        software[core] = SOFTWARE_HANDLER;
      queue_headers(32'h0030_0000, 400, 4, 0);
      wait_headers_accepted(120, 2000);
      wait_cycles(37);
      $display("rst_n asserted with %0d bursts outstanding and %0d pulls recorded", bursts_outstanding, pulls.size());
      core_reset_assert();
      software_all(SOFTWARE_OFF);
      wait_cycles(2);
      forget_core_domain();
      wait_cycles(20);

      // First accesses, offered as soon as the reset ends
      for (int core = 0; core < CORES; core++)
        void'(load_shadow(core, 12'h700 + 12'(8 * core + core)));
      core_store(0, 12'h7F0, store_word(0, 777));
      void'(load_shadow(1, 12'h7F1));
      queue_header(32'h0031_0000, 4, 0, -1);
      base = headers_accepted;
      core_reset_release();
      release_cycle = cycle;
      ahb_expect(REG_CONTROL, 32'h3, 32'h3);
      all_cores_quiet();
      for (int core = 0; core < CORES; core++)
        check(last_accept[core] - release_cycle <= 6,
              $sformatf("core %0d first request after rst_n taken %0d cycles after release", core,
                        last_accept[core] - release_cycle));
      for (int core = 0; core < 7; core++)
        software[core] = SOFTWARE_HANDLER;
      drain(4000);
      check(headers.exists(32'h0031_0000) && headers[32'h0031_0000].seq == 0,
            "first header after rst_n not delivered with sequence number 0");
      void'(load_shadow(2, 12'h7F0));
      core_quiet(2);
      check_sentinels();

      // Registers kept
      ahb_expect(REG_CONTROL, 32'h3, 32'h3);
      ahb_expect(REG_CORE_ENABLE, 32'hFF, 32'h7F);
      ahb_expect(REG_PB_BASE_LO, 32'hFFFF_FF80, pb_base[31:0]);
      ahb_expect(REG_PB_BASE_HI, 32'hFF, {24'd0, pb_base[39:32]});
      ahb_expect(REG_PB_SIZE, 32'h1_FF80, {15'd0, pb_size});
      queue_headers(32'h0031_0100, 64, 4, 0);
      drain(8000);
      check_sentinels();
      wait_cycles(100);
      ahb_expect(REG_HEADER_COUNT, 32'hFFFF_FFFF, 32'(headers_accepted - base));

      phase("during a bist request");
      queue_headers(32'h0032_0000, 200, 4, 0);
      wait_headers_accepted(headers_accepted + 60, 2000);
      ahb_write(REG_BIST_CONTROL, 32'd1);
      wait_cycles(2);
      core_reset_assert();
      software_all(SOFTWARE_OFF);
      wait_cycles(2);
      forget_core_domain();
      wait_cycles(20);
      core_reset_release();
      expect_bist_idle(1'b1);
      check_sentinels();

      phase("during a bist run");
      wait_cycles(200);
      ahb_write(REG_BIST_CONTROL, 32'd1);
      wait_cycles(1200);
      bist_status(value);
      check(value[0] && !value[1], $sformatf("BIST status %h, expected a run in progress", value));
      core_reset_assert();
      wait_cycles(2);
      forget_core_domain();
      shadow_forget_all();
      wait_cycles(20);
      core_reset_release();
      expect_bist_idle(1'b1);
      write_sentinels();
      check_sentinels();

      phase("after a completed bist");
      wait_cycles(100);
      bist_run(1'b1, 11'd0);
      write_sentinels();
      core_reset_assert();
      wait_cycles(2);
      forget_core_domain();
      wait_cycles(20);
      core_reset_release();
      wait_cycles(4);
      check_ports_open(12);
      wait_cycles(4000);
      check_sentinels();
      expect_bist_idle(1'b0);
      for (int core = 0; core < 7; core++)
        software[core] = SOFTWARE_HANDLER;
      queue_headers(32'h0033_0000, 64, 4, 0);
      end_checks();
    endtask

    // A fabric reset whose release edge carries the address phase of one AHB access
    static task fabric_reset_with_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                         output ahb_result_t result);
      ahb_request_t request;
      fabric_reset_assert();
      wait_hclk(8);
      request.write = write;
      request.address = address;
      request.size = 3'd2;
      request.data = data;
      request.id = next_id;
      request.first_after_reset = 1'b1;
      next_id++;
      ahb_results[request.id].done = 1'b0;
      ahb_requests.push_back(request);
      hreset_request = 1'b0;
      while (!ahb_results[request.id].done)
        @(hclk_tick);
      result = ahb_results[request.id];
      ahb_results.delete(request.id);
      check(!result.error && !result.aborted, $sformatf("first AHB access after hresetn to %h failed", address));
      check(result.address_edge == hreset_release_edge + 1,
            $sformatf("first AHB address phase after hresetn taken %0d edges after the release",
                      result.address_edge - hreset_release_edge));
      // The synchronized reset ends two hclk edges after hresetn rises, one edge after the address phase
      check(result.wait_cycles == 1,
            $sformatf("first AHB access after hresetn: data phase extended by %0d cycles, expected 1",
                      result.wait_cycles));
    endtask

    static function automatic int pull_count(input int core, input pull_state_t state);
      int count;
      count = 0;
      foreach (pulls[index])
        if (pulls[index].core == core && pulls[index].state == state)
          count++;
      return count;
    endfunction

    static function automatic string pull_states(input int core);
      int count [4];
      for (int state = 0; state < 4; state++)
        count[state] = 0;
      foreach (pulls[index])
        if (pulls[index].core == core)
          count[pulls[index].taken ? int'(pulls[index].state) : 3]++;
      return $sformatf("pulls taken and not issued %0d, issued %0d, done %0d, not taken %0d", count[0], count[1],
                       count[2], count[3]);
    endfunction

    static function automatic int pulls_untaken();
      int count;
      count = 0;
      foreach (pulls[index])
        if (!pulls[index].taken)
          count++;
      return count;
    endfunction

    static function automatic int pulls_waiting();
      int count;
      count = 0;
      foreach (pulls[index])
        if (pulls[index].state == PULL_EXPECTED && pulls[index].taken)
          count++;
      return count;
    endfunction

    // RESET OF THE FABRIC DOMAIN
    static task test_reset_fabric();
      ahb_result_t result;
      logic [63:0] status;
      int base;
      int slot;
      int waited;

      bring_up(8'h7F);
      write_sentinels();

      phase("after a completed bist, with an access in the first cycle");
      bist_run(1'b1, 11'd0);
      write_sentinels();
      fabric_reset_with_access(1'b1, REG_CORE_ENABLE, 32'h5A, result);
      ahb_expect(REG_CORE_ENABLE, 32'hFF, 32'h5A);
      ahb_expect(REG_CONTROL, 32'h3, 32'h0);
      ahb_expect(REG_PB_BASE_LO, 32'hFFFF_FF80, 32'h0);
      ahb_expect(REG_PB_SIZE, 32'h1_FF80, 32'h0);
      check_ports_open(12);

      // BIST results are core-domain state and come back with the next status snapshot; no new run starts
      wait_cycles(40);
      ahb_expect(REG_BIST_STATUS, 32'h07FF_000F, 32'h6);
      wait_cycles(4000);
      ahb_expect(REG_BIST_STATUS, 32'h07FF_000F, 32'h6);
      check_sentinels();
      fabric_reset_with_access(1'b0, REG_ID, 32'h0, result);
      check(result.data == ID_VALUE, $sformatf("ID read as the first access after hresetn gave %h", result.data));
      configure(8'h7F, 1'b1);

      phase("mid-traffic with pulls outstanding and queued");
      // Cores 0 to 3 keep four slots each for pulls, while cores 4 to 6 handle headers
      software_all(SOFTWARE_OFF);
      base = headers_accepted;
      queue_headers(32'h0040_0000, 28, 4, 0);
      wait_headers_accepted(base + 28, 2000);
      wait_cycles(40);
      pop_everything();
      for (int core = 0; core < 7; core++)
        check(held_count(core) == 4, $sformatf("core %0d got %0d of 28 headers, round-robin gives 4", core,
                                               held_count(core)));
      set_enables(8'h70, 1'b1, 1'b1);
      for (int core = 4; core < 7; core++)
        software[core] = SOFTWARE_HANDLER;
      pull_every = 0;
      r_hold_all = 1'b1;
      for (int core = 0; core < 4; core++)
        for (int index = 0; index < 3; index++)
          pull(core, 32'h0041_0000 + 32'(core), 4 * index + 1, 2, 4 * held_slot(core, index) + 2, 8'(index));
      queue_headers(32'h0041_0100, 40, 4, 0);
      waited = 0;
      while (bursts_outstanding < 12 && waited < 2000) begin
        @(clk_tick);
        waited++;
      end

      // Four pulls fill the AR queue, and the engine holds one more pull of cores 0 and 1
      ar_block = 1'b1;
      for (int core = 0; core < 4; core++)
        pull(core, 32'h0041_0000 + 32'(core), 13, 2, 4 * held_slot(core, 3), 8'h03);
      wait_cycles(30);
      core_store(0, PULL, pull_command(32'h0041_0010, 0, 1, 4 * held_slot(0, 3) + 3, 8'hE0));
      core_store(1, PULL, pull_command(32'h0041_0011, 0, 1, 4 * held_slot(1, 3) + 3, 8'hE0));
      wait_cycles(20);
      for (int core = 0; core < 4; core++) begin
        core_status(core, status);
        check(status[10:6] == 5'd4 && status[15:11] == 5'd0,
              $sformatf("core %0d status %h before hresetn, expected 4 pulls and no refusal", core, status));
      end
      queue_header(32'h0041_1000, 4, 0, 1);
      waited = 0;
      while (!header_paused && waited < 4000) begin
        @(clk_tick);
        waited++;
      end
      check(pulls_untaken() == 0, $sformatf("%0d pull commands held at their ports", pulls_untaken()));
      $display("hresetn asserted with %0d bursts outstanding and %0d pulls taken and not issued", bursts_outstanding,
               pulls_waiting());
      check(bursts_outstanding == 12 && pulls_waiting() == 4 && header_paused,
            "traffic did not reach outstanding and queued pulls with a header in progress");
      base = headers_accepted;
      fabric_reset_assert();
      wait_hclk(8);
      fabric_reset_release();
      wait_cycles(100);
      header_release = 1'b1;

      // Queued pulls go out at their latched addresses, and the held ones are taken now and refused
      ar_block = 1'b0;
      waited = 0;
      while (pulls_waiting() > 0 && waited < 2000) begin
        @(clk_tick);
        waited++;
      end
      wait_cycles(20);
      for (int core = 0; core < 4; core++) begin
        core_status(core, status);
        check(status[10:6] == 5'd4 && status[15:11] == ((core < 2) ? 5'(1 << (REFUSED_CONFIGURATION - 11)) : 5'd0),
              $sformatf("core %0d status %h after hresetn, expected 4 pulls and %0s", core, status,
                        (core < 2) ? "a configuration refusal" : "no refusal"));
      end
      refused_total += 2;

      // New pulls are refused and nothing more is dispatched
      slot = held_slot(2, 0);
      core_store(2, PULL, pull_command(32'h0041_2000, 0, 1, 4 * slot, 8'hEE));
      core_quiet(2);
      wait_cycles(20);
      core_status(2, status);
      check(status[REFUSED_CONFIGURATION], $sformatf("pull after hresetn not refused: core 2 status %h", status));
      refused_total++;
      queue_headers(32'h0041_3000, 4, 1, 0);
      wait_cycles(300);
      check(headers_accepted == base, "a header was dispatched after hresetn");

      // Pulls accepted before hresetn complete
      r_hold_all = 1'b0;
      for (int core = 0; core < 4; core++)
        collect_completions(core, 4);
      check(pulls.size() == 0,
            $sformatf("%0d pulls accepted before hresetn did not complete after it", pulls.size()));
      if (pulls.size() > 0) begin
        diagnose();
        pulls.delete();
      end
      check(headers_accepted == base, "a header was dispatched after hresetn");
      ahb_expect(REG_CONTROL, 32'h3, 32'h0);
      for (int core = 0; core < 7; core++)
        software[core] = SOFTWARE_HANDLER;
      configure(8'h7F, 1'b1);
      drain(8000);
      wait_cycles(100);
      ahb_expect(REG_HEADER_COUNT, 32'hFFFF_FFFF, 32'(headers_accepted));
      ahb_expect(REG_PULL_COUNT, 32'hFFFF_FFFF, 32'(pulls_issued));
      ahb_expect(REG_REFUSED_COUNT, 32'hFFFF_FFFF, 32'(refused_total));

      phase("during a snapshot");
      base = headers_accepted;
      ahb_write(REG_CORE_ENABLE, 32'h01);
      fabric_reset_assert();
      wait_hclk(8);
      fabric_reset_release();
      wait_cycles(100);
      queue_headers(32'h0042_0000, 4, 4, 0);
      wait_cycles(200);
      check(headers_accepted == base, "a header was dispatched after hresetn cut a snapshot");

      phase("inside the data phase of an OKAY read, an OKAY write and an ERROR response");
      reset_in_data_phase();
      configure(8'h7F, 1'b1);
      end_checks();
    endtask

    // The AMBA AHB specification (section Reset) has every subordinate hold HREADYOUT high while HRESETn is low,
    // and HRESETn may fall at any time. The manager checks ahb_hreadyout at every hclk edge in reset.
    static task reset_in_data_phase();
      ahb_result_t result;
      bit write [4];
      logic [11:0] address [4];
      int data_cycle [4];
      real delays [4];
      string name;

      // CASES
      // STATUS reads with no wait state, the write goes to CORE_ENABLE, and the access to 0x040 is unmapped
      write = '{1'b0, 1'b1, 1'b0, 1'b0};
      address = '{REG_STATUS, REG_CORE_ENABLE, 12'h040, 12'h040};
      data_cycle = '{1, 1, 1, 2};

      // Delays into the 2.5 ns hclk cycle, the last 10 ps before its closing edge
      delays = '{0.1, 1.2, 2.0, 2.49};

      for (int index = 0; index < 4; index++) begin
        if (write[index])
          name = $sformatf("write of %h", address[index]);
        else
          name = $sformatf("read of %h", address[index]);
        name = $sformatf("%s, data-phase cycle %0d", name, data_cycle[index]);

        // The same access without a reset shows the response that the reset cuts
        ahb_transfer(write[index], address[index], 3'd2, 32'h0000_00A5, 1'b0, result);
        if (address[index] == 12'h040)
          check(result.error && result.two_cycle_error && result.wait_cycles == 1,
                $sformatf("%s: expected a two-cycle ERROR, got error %0d after %0d wait cycles", name, result.error,
                          result.wait_cycles));
        else
          check(!result.error && !result.aborted && result.wait_cycles == 0,
                $sformatf("%s: expected OKAY with no wait state, got error %0d after %0d wait cycles", name,
                          result.error, result.wait_cycles));

        foreach (delays[step]) begin
          // hresetn falls in the data phase of the next access
          hreset_access = next_id;
          hreset_data_cycle = data_cycle[index];
          hreset_delay_ns = delays[step];
          ahb_transfer(write[index], address[index], 3'd2, 32'h0000_00A5, 1'b0, result);
          check(result.aborted && result.address_edge != 0 && result.wait_cycles == data_cycle[index] - 1,
                $sformatf("%s, hresetn %0.3f ns into the cycle: the access was not cut in that cycle", name,
                          delays[step]));
          hreset_access = 0;
          wait_hclk(3);
          fabric_reset_release();

          // The next access completes and the registers hold their reset values
          ahb_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE);
          ahb_expect(REG_CORE_ENABLE, 32'hFF, 32'h00);
          ahb_write(REG_CORE_ENABLE, 32'h3C);
          ahb_expect(REG_CORE_ENABLE, 32'hFF, 32'h3C);
        end
      end
    endtask

    // BIST
    static task test_bist();
      int base;
      int beats;
      longint low_since;
      logic [31:0] status;
      logic [63:0] core_word;

      bring_up(8'hFF);
      if ($test$plusargs("inject_tracker_fault") || $test$plusargs("inject_ring_fault")) begin
        bist_run(1'b0, {$test$plusargs("inject_tracker_fault") != 0, 1'b0, $test$plusargs("inject_ring_fault") != 0,
                        8'h00});
        return;
      end
      software_all(SOFTWARE_HANDLER);
      queue_headers(32'h0050_0000, 64, 4, 0);
      drain(8000);
      write_sentinels();

      phase("requested in mid-header while cores poll");
      software_all(SOFTWARE_OFF);
      all_cores_quiet();
      for (int core = 0; core < 4; core++)
        software[core] = SOFTWARE_POLL;
      base = headers_accepted;
      beats = header_beats_accepted;
      queue_header(32'h0050_1000, 4, 0, 1);
      while (!header_paused)
        @(clk_tick);
      ahb_write(REG_BIST_CONTROL, 32'd1);
      wait_cycles(20);
      check(port_ready == 8'h00, $sformatf("core_req_ready %h after the BIST request", port_ready));
      low_since = cycle;
      header_release = 1'b1;
      queue_header(32'h0050_1001, 1, 0, -1);
      wait_cycles(20);
      check(header_beats_accepted == beats + 4, "the header in progress did not complete after the BIST request");
      check(headers_accepted == base + 1, "a new header was taken after the BIST request");
      while (port_ready == 8'h00 && cycle - low_since < 20000)
        @(clk_tick);
      $display("core ports held for %0d cycles by BIST", cycle - low_since);
      check(cycle - low_since >= 2560, "core ports opened before a whole March C- run");
      beats = 0;
      do begin
        wait_hclk(20);
        bist_status(status);
        beats++;
      end while (!status[1] && beats < 50);
      check(status[1] && status[2] && status[26:16] == 11'd0 && !status[3],
            $sformatf("BIST status %h, expected done and pass", status));
      shadow_fill(64'd0);
      headers.delete(32'h0050_1000);
      for (int core = 0; core < CORES; core++)
        for (int slot = 0; slot < SLOTS; slot++)
          held[core][slot] = 1'b0;

      // The empty state after BIST
      software_all(SOFTWARE_OFF);
      all_cores_quiet();
      for (int core = 0; core < CORES; core++)
        software[core] = SOFTWARE_HANDLER;
      drain(4000);
      software_all(SOFTWARE_OFF);
      all_cores_quiet();
      wait_cycles(20);
      for (int core = 0; core < CORES; core++) begin
        core_status(core, core_word);
        check(core_word[31:0] == 32'd0, $sformatf("core %0d status %h after BIST", core, core_word));
        pop(core, core_word);
        check(core_word == 64'd0, $sformatf("core %0d ring not empty after BIST", core));
      end
      check_sentinels();
      wait_cycles(100);
      ahb_expect(REG_HEADER_COUNT, 32'hFFFF_FFFF, 32'(headers_accepted));

      // Every credit back: 15 headers, 16 completions and one more header fill the ring
      set_enables(8'h01, 1'b1, 1'b1);
      base = headers_accepted;
      fill_reservations(15, 16, 32'h0051_0000);
      queue_header(32'h0051_1000, 1, 0, -1);
      wait_headers_accepted(base + 16, 400);
      wait_cycles(40);
      core_status(0, core_word);
      check(core_word[5:0] == 6'd32 && core_word[15:11] == 5'd0,
            $sformatf("core 0 status %h, expected a full ring and no refusal", core_word));
      pop_reservations(15, 16, 1);
      release_all();
      end_checks();
    endtask

    // MISUSE
    static task test_misuse();
      logic [63:0] status;
      logic [63:0] data;
      logic [63:0] head;
      logic [63:0] late;
      int base;
      int slot;
      logic [11:0] unmapped [5];

      bring_up(8'h08);
      software_all(SOFTWARE_OFF);
      fill_scratchpad();

      phase("release of a slot not held");
      core_store(2, SLOT_RELEASE, 64'hFFFF_FFF5);
      core_quiet(2);
      wait_cycles(10);
      core_status(2, status);
      check(status[BAD_RELEASE] && status[31:16] == 16'd0,
            $sformatf("core 2 status %h after releasing a slot it does not hold", status));
      core_status(2, status);
      check(!status[BAD_RELEASE], "release sticky bit not cleared by the status read");

      phase("pops and peeks of an empty ring");
      for (int index = 0; index < 4; index++) begin
        core_check(3, EVENT_POP, 64'd0);
        core_check(3, EVENT_PEEK, 64'd0);
      end
      queue_header(32'h0060_0000, 2, 0, -1);
      wait_event(3, 400);
      core_load(3, EVENT_PEEK, head);
      core_check(3, EVENT_PEEK, head);
      check(head[63:62] == 2'b01, $sformatf("peek returned %h, expected a header descriptor", head));

      phase("stores and loads that the control page ignores");
      unmapped[0] = 12'h805;
      unmapped[1] = 12'h80F;
      unmapped[2] = 12'h900;
      unmapped[3] = 12'hC07;
      unmapped[4] = 12'hFFF;
      foreach (unmapped[index]) begin
        core_check(3, unmapped[index], 64'd0);
        core_store(3, unmapped[index], 64'hDEAD_BEEF_0000_0000 + 64'(index));
      end
      core_store(3, EVENT_POP, 64'd0);
      core_store(3, EVENT_PEEK, 64'd0);
      core_store(3, CORE_STATUS, 64'hFFFF_FFFF);
      core_check(3, SLOT_RELEASE, 64'd0);
      core_check(3, PULL, 64'd0);
      core_quiet(3);
      wait_cycles(20);
      foreach (unmapped[index])
        void'(load_shadow(0, unmapped[index] & 12'h7FF));
      core_quiet(0);
      core_check(3, EVENT_PEEK, head);
      core_status(3, status);
      check(status[15:11] == 5'd0 && status[5:0] == 6'd1 && status[31:16] == 16'h0001,
            $sformatf("core 3 status %h after ignored control-page accesses", status));
      core_load(3, EVENT_POP, data);
      check(data == head, $sformatf("pop returned %h, peek showed %h", data, head));
      slot = take_header_descriptor(3, data);
      core_check(3, EVENT_POP, 64'd0);
      core_check_shadow(3, 12'(word_of(3, slot, 5)));

      phase("pull into a free slot, and pull command bits that are ignored");
      refused_pull(3, 32'h0061_0000, 0, 1, 4 * (slot + 1), REFUSED_DESTINATION);
      expect_pull(3, 32'h0061_0001, 5, 2, 4 * slot + 2, 8'h77);
      core_store(3, PULL, 64'hF800_0000_0000_0000 | pull_command(32'h0061_0001, 5, 2, 4 * slot + 2, 8'h77));
      collect_completions(3, 1);
      release_held(3);

      phase("stores into a slot being filled");
      // Core 3 is idle, so the next header takes its slot 0
      base = headers_accepted;
      queue_header(32'h0062_0000, 4, 0, 0);
      wait_headers_accepted(base + 1, 200);
      while (!header_paused)
        @(clk_tick);
      core_store(5, 12'(word_of(3, 0, 12)), store_word(5, 500));
      wait_cycles(20);
      late = store_word(5, 501);
      core_store(5, 12'(word_of(3, 0, 1)), late);
      core_quiet(5);
      wait_cycles(10);
      header_release = 1'b1;
      wait_event(3, 400);
      pop_expect_header(3, slot);
      check(slot == 0, $sformatf("header went to slot %0d of core 3, lowest free is 0", slot));
      shadow_write(word_of(3, 0, 1), late);
      core_check_shadow(3, 12'(word_of(3, 0, 12)));
      core_check_shadow(3, 12'(word_of(3, 0, 1)));
      core_check_shadow(3, 12'(word_of(3, 0, 0)));
      release_held(3);

      phase("partial keep");
      begin
        logic [31:0] keep [4];
        keep[0] = 32'h0000_FF01;
        keep[1] = 32'hFF00_0000;
        keep[2] = 32'h0000_0000;
        keep[3] = 32'h0080_0000;
        queue_header_keep(32'h0063_0000, 4, keep);
        wait_event(3, 400);
        pop_expect_header(3, slot);
        for (int word = 0; word < SLOT_WORDS; word++)
          void'(load_shadow(3, 12'(word_of(3, slot, word))));
        core_quiet(3);
        release_held(3);
      end

      phase("a ring left full");
      // Core 3 releases its slots without popping, so only its ring credits can stop dispatch
      base = headers_accepted;
      for (int index = 0; index < 32; index++) begin
        queue_header(32'h0064_0000 + 32'(index), 1, 0, -1);
        wait_headers_accepted(base + index + 1, 400);
        wait_cycles(6);
        core_store(3, SLOT_RELEASE, 64'd0);
        core_quiet(3);
        wait_cycles(10);
      end
      queue_header(32'h0064_0020, 1, 0, -1);
      wait_cycles(200);
      check(headers_accepted == base + 32, $sformatf("%0d headers taken by a core with a full ring, expected 32",
                                                     headers_accepted - base));
      core_status(3, status);
      check(status[5:0] == 6'd32, $sformatf("core 3 ring count %0d, expected 32", status[5:0]));
      for (int index = 0; index < 32; index++) begin
        pop_expect_header(3, slot);
        check(slot == 0, $sformatf("header %0d of the full ring in slot %0d, expected 0", index, slot));
        held[3][slot] = 1'b0;
        if (index == 0) begin
          wait_headers_accepted(base + 33, 400);
        end
      end
      pop_expect_header(3, slot);
      release_held(3);
      core_check(3, EVENT_POP, 64'd0);

      phase("control-page words beside the mapped ones, on every core");
      // Each core holds one unpopped header in slot 0; the aliases must neither pop, pull nor release
      set_enables(8'hFF, 1'b1, 1'b1);
      base = headers_accepted;
      queue_headers(32'h0065_0000, CORES, 1, 6);
      wait_headers_accepted(base + CORES, 2000);
      wait_cycles(40);
      for (int core = 0; core < CORES; core++) begin
        for (int offset = 0; offset < 5; offset++) begin
          core_check(core, 12'h808 + 12'(offset), 64'd0);
          core_check(core, 12'hFF8 + 12'(offset), 64'd0);
          core_store(core, 12'h808 + 12'(offset), pull_command(32'h0065_1000, 0, 1, 0, 8'hCC));
          core_store(core, 12'hC00 + 12'(8 * offset + offset), pull_command(32'h0065_1000, 0, 1, 0, 8'hCC));
        end
        core_quiet(core);
      end
      wait_cycles(40);
      for (int core = 0; core < CORES; core++) begin
        core_status(core, status);
        check(status[15:0] == 16'd1 && status[31:16] == 16'h0001,
              $sformatf("core %0d status %h after stores and loads to unmapped control words", core, status));
        pop_expect_header(core, slot);
        check(slot == 0, $sformatf("core %0d header in slot %0d, expected 0", core, slot));
        release_held(core);
      end
      set_enables(8'h08, 1'b1, 1'b1);

      phase("ahb transfers that are not supported");
      ahb_expect_error(1'b1, REG_CORE_ENABLE, 3'd0, 32'hFF);
      ahb_expect_error(1'b1, REG_CORE_ENABLE, 3'd1, 32'hFF);
      ahb_expect_error(1'b0, REG_CORE_ENABLE, 3'd3, 32'h0);
      ahb_expect_error(1'b0, REG_ID, 3'd0, 32'h0);
      ahb_expect_error(1'b1, 12'h030, 3'd2, 32'h1);
      ahb_expect_error(1'b0, 12'h7FC, 3'd2, 32'h0);
      ahb_expect_error(1'b0, 12'hFFC, 3'd2, 32'h0);
      ahb_expect(REG_CORE_ENABLE, 32'hFF, 32'h08);
      ahb_expect(REG_BIST_CONTROL, 32'hFFFF_FFFF, 32'h0);
      ahb_write(REG_PB_BASE_LO, 32'hFFFF_FFFF);
      ahb_expect(REG_PB_BASE_LO, 32'hFFFF_FFFF, 32'hFFFF_FF80);
      ahb_write(REG_PB_BASE_LO, pb_base[31:0]);
      ahb_expect(REG_REFUSED_COUNT, 32'hFFFF_FFFF, 32'(refused_total));
      end_checks();
    endtask

    // CONTROL-PAGE LOADS
    typedef struct {
      int unsigned id;
      logic [11:0] address;
      logic [63:0] expected;
      bit strict;
      longint taken;
      longint answered;
      string ready_low;  // edges at which core_req_ready was low while the load waited
    } control_load_t;

    static control_load_t control_plan [CORES][$];

    // A strict load must be taken at the edge after the load before it and answered at the fourth edge after that
    static function automatic void plan_load(input int core, input logic [11:0] address, input logic [63:0] expected,
                                             input bit strict);
      control_load_t load;
      load.id = 0;
      load.address = address;
      load.expected = expected;
      load.strict = strict;
      load.taken = -1;
      load.answered = -1;
      load.ready_low = "";
      control_plan[core].push_back(load);
    endfunction

    static function automatic void plan_loads(input int core, input logic [11:0] address, input int count,
                                              input logic [63:0] expected, input bit strict);
      for (int index = 0; index < count; index++)
        plan_load(core, address, expected, strict);
    endfunction

    static function automatic void plan_unmapped(input int core, input logic [11:0] first, input int count);
      for (int index = 0; index < count; index++)
        plan_load(core, first + 12'(index), 64'd0, 1'b1);
    endfunction

    static function automatic string control_name(input logic [11:0] address);
      case (address)
        EVENT_POP: return "EVENT_POP";
        EVENT_PEEK: return "EVENT_PEEK";
        SLOT_RELEASE: return "SLOT_RELEASE";
        PULL: return "PULL";
        CORE_STATUS: return "STATUS";
        default: return $sformatf("word %h", address);
      endcase
    endfunction

    static function automatic logic [63:0] status_word(input logic [15:0] busy, input logic [4:0] sticky,
                                                       input int descriptors);
      return {32'd0, busy, sticky, 5'd0, 6'(descriptors)};
    endfunction

    // Offers every planned load at once, so each agent holds core_req_valid high, and follows the ports edge by edge.
    // Edges are numbered as the agents number them. The sample is taken just after the edge, once the agents have
    // recorded what they took and what was answered at it.
    static task run_control_plan(input string name, input int limit);
      control_load_t load;
      longint start;
      longint clock_edge;
      longint due;
      logic [63:0] data;
      int taken [CORES];
      int answered [CORES];
      int total;
      int strict_loads;
      int relaxed_low;
      int relaxed_latency;
      int waited;
      bit done;

      @(clk_tick);
      #0.1ns;
      start = cycle - 1;
      total = 0;
      strict_loads = 0;
      for (int core = 0; core < CORES; core++) begin
        taken[core] = 0;
        answered[core] = 0;
        foreach (control_plan[core][index]) begin
          control_plan[core][index].id = push_request(core, 1'b0, control_plan[core][index].address, 64'd0,
                                                      CHECK_NONE, 1'b0);
          total++;
          strict_loads += int'(control_plan[core][index].strict);
        end
      end

      // The agent offers its first load after the next edge, and an idle port takes it at the edge after that
      relaxed_low = 0;
      relaxed_latency = 0;
      waited = 0;
      done = (total == 0);
      while (!done && waited < limit) begin
        @(clk_tick);
        #0.1ns;
        clock_edge = cycle - 1;
        waited++;
        done = 1'b1;
        for (int core = 0; core < CORES; core++) begin
          // TAKEN
          if (taken[core] < control_plan[core].size()) begin
            load = control_plan[core][taken[core]];
            due = (taken[core] == 0) ? start + 2 : control_plan[core][taken[core] - 1].taken + 1;
            if (last_accept[core] == clock_edge) begin
              checks++;
              if (load.strict && clock_edge != due)
                fail($sformatf("%s: core %0d load %0d (%s) taken at edge %0d, due at edge %0d (ready low at%s)",
                               name, core, taken[core], control_name(load.address), clock_edge, due, load.ready_low));
              control_plan[core][taken[core]].taken = clock_edge;
              taken[core]++;
            end else if (clock_edge >= due && !port_ready[core]) begin
              control_plan[core][taken[core]].ready_low = $sformatf("%s %0d", load.ready_low, clock_edge);
              if (!load.strict)
                relaxed_low++;
            end
          end

          // ANSWERED
          if (answered[core] < taken[core]) begin
            load = control_plan[core][answered[core]];
            if (results.exists(load.id)) begin
              data = results[load.id];
              results.delete(load.id);
              control_plan[core][answered[core]].answered = clock_edge;
              checks++;
              if (data !== load.expected)
                fail($sformatf("%s: core %0d load %0d (%s) taken at edge %0d returned %h at edge %0d, expected %h",
                               name, core, answered[core], control_name(load.address), load.taken, data, clock_edge,
                               load.expected));
              checks++;
              if (load.strict && clock_edge != load.taken + longint'(LOAD_LATENCY))
                fail($sformatf("%s: core %0d load %0d (%s) taken at edge %0d answered at edge %0d, expected edge %0d",
                               name, core, answered[core], control_name(load.address), load.taken, clock_edge,
                               load.taken + longint'(LOAD_LATENCY)));
              if (!load.strict && clock_edge - load.taken > longint'(relaxed_latency))
                relaxed_latency = int'(clock_edge - load.taken);
              answered[core]++;
            end
          end
          if (answered[core] < control_plan[core].size())
            done = 1'b0;
        end
      end

      for (int core = 0; core < CORES; core++)
        for (int index = answered[core]; index < control_plan[core].size(); index++)
          fail($sformatf("%s: core %0d load %0d (%s) %s and not answered after %0d edges", name, core, index,
                         control_name(control_plan[core][index].address),
                         (index < taken[core]) ? $sformatf("taken at edge %0d", control_plan[core][index].taken)
                                               : "not taken", limit));
      $display("%s: %0d loads offered after edge %0d, %0d strict", name, total, start, strict_loads);
      if (strict_loads < total)
        $display("%s: after the pop, core_req_ready low at %0d edges and the longest return %0d edges", name,
                 relaxed_low, relaxed_latency);
      for (int core = 0; core < CORES; core++)
        control_plan[core].delete();
    endtask

    // Back-to-back control-page loads on an otherwise quiet block, first on core 3 alone, then on all cores at once
    static task test_control_loads();
      logic [31:0] handles [2];
      logic [63:0] descriptors [2];
      logic [63:0] seen [CORES];
      logic [31:0] handle;
      int base;

      bring_up(8'h08);
      software_all(SOFTWARE_OFF);

      phase("two descriptors and three sticky bits on core 3");
      // Core 3 alone is enabled, so the two headers take its slots 0 and 1
      handles[0] = 32'h0070_0000;
      handles[1] = 32'h0070_0001;
      queue_header(handles[0], 2, 0, -1);
      queue_header(handles[1], 1, 0, -1);
      wait_headers_accepted(2, 400);
      wait_cycles(40);
      check(port_event == 8'h08, $sformatf("core_event %b with two headers for core 3", port_event));
      for (int index = 0; index < 2; index++) begin
        descriptors[index] = 64'd0;
        if (headers.exists(handles[index]))
          descriptors[index] = header_descriptor(handles[index], headers[handles[index]].length, index,
                                                 headers[handles[index]].seq);
      end
      core_store(3, SLOT_RELEASE, 64'd9);
      core_store(3, PULL, pull_command(32'h0070_1000, 3, 2, 0, 8'hE1));
      core_store(3, PULL, pull_command(32'h0070_1001, 0, 1, 20, 8'hE2));
      refused_total += 2;
      core_quiet(3);
      wait_cycles(20);

      phase("back-to-back control loads on core 3 with a ready head");
      plan_load(3, CORE_STATUS, status_word(16'h0003, 5'b10110, 2), 1'b1);
      plan_loads(3, CORE_STATUS, 3, status_word(16'h0003, 5'd0, 2), 1'b1);
      plan_unmapped(3, 12'h805, 6);
      plan_load(3, SLOT_RELEASE, 64'd0, 1'b1);
      plan_load(3, PULL, 64'd0, 1'b1);
      plan_load(3, SLOT_RELEASE, 64'd0, 1'b1);
      plan_load(3, PULL, 64'd0, 1'b1);
      plan_unmapped(3, 12'h9FE, 3);
      plan_loads(3, EVENT_PEEK, 4, descriptors[0], 1'b1);
      plan_load(3, CORE_STATUS, status_word(16'h0003, 5'd0, 2), 1'b1);
      plan_unmapped(3, 12'hFFD, 3);
      plan_load(3, EVENT_PEEK, descriptors[0], 1'b1);
      plan_load(3, EVENT_POP, descriptors[0], 1'b1);

      // The pop refills the head, which may hold the port, so from here on only values and order are checked
      plan_loads(3, EVENT_PEEK, 2, descriptors[1], 1'b0);
      plan_load(3, EVENT_POP, descriptors[1], 1'b0);
      plan_load(3, EVENT_PEEK, 64'd0, 1'b0);
      plan_load(3, EVENT_POP, 64'd0, 1'b0);
      plan_load(3, CORE_STATUS, status_word(16'h0003, 5'd0, 0), 1'b0);
      plan_load(3, 12'h805, 64'd0, 1'b0);
      run_control_plan("ready head", 400);
      for (int index = 0; index < 2; index++)
        if (descriptors[index] != 64'd0)
          void'(take_header_descriptor(3, descriptors[index]));

      phase("back-to-back control loads on core 3 with an empty ring");
      // An empty pop removes nothing, so nothing is refilled and the port keeps taking a load every cycle
      wait_cycles(20);
      plan_loads(3, CORE_STATUS, 4, status_word(16'h0003, 5'd0, 0), 1'b1);
      plan_loads(3, EVENT_PEEK, 3, 64'd0, 1'b1);
      plan_unmapped(3, 12'h80B, 5);
      plan_load(3, SLOT_RELEASE, 64'd0, 1'b1);
      plan_load(3, PULL, 64'd0, 1'b1);
      plan_unmapped(3, 12'hC00, 3);
      plan_load(3, EVENT_POP, 64'd0, 1'b1);
      plan_load(3, EVENT_PEEK, 64'd0, 1'b1);
      plan_load(3, CORE_STATUS, status_word(16'h0003, 5'd0, 0), 1'b1);
      run_control_plan("empty ring", 200);
      check(!port_event[3], "core_event of core 3 high with its ring popped");
      release_held(3);

      phase("back-to-back control loads on all cores at once");
      // Eight one-beat headers to eight idle cores give each core one descriptor for slot 0
      set_enables(8'hFF, 1'b1, 1'b1);
      base = headers_accepted;
      queue_headers(32'h0071_0000, CORES, 1, 6);
      wait_headers_accepted(base + CORES, 2000);
      wait_cycles(40);
      check(port_event == 8'hFF, $sformatf("core_event %b after one header for each core", port_event));
      for (int core = 0; core < CORES; core++) begin
        core_load(core, EVENT_PEEK, seen[core]);
        handle = seen[core][31:0];
        check(headers.exists(handle) && seen[core] == header_descriptor(handle, headers[handle].length, 0,
                                                                        headers[handle].seq),
              $sformatf("core %0d peeked %h, expected a header descriptor for slot 0", core, seen[core]));
      end
      for (int core = 0; core < CORES; core++) begin
        plan_loads(core, CORE_STATUS, 2, status_word(16'h0001, 5'd0, 1), 1'b1);
        plan_unmapped(core, 12'h805 + 12'(16 * core), 3);
        plan_loads(core, EVENT_PEEK, 2, seen[core], 1'b1);
        plan_load(core, SLOT_RELEASE, 64'd0, 1'b1);
        plan_load(core, PULL, 64'd0, 1'b1);
        plan_unmapped(core, 12'hFF8 - 12'(core), 1);
        plan_load(core, CORE_STATUS, status_word(16'h0001, 5'd0, 1), 1'b1);
        plan_load(core, EVENT_POP, seen[core], 1'b1);
        plan_load(core, EVENT_PEEK, 64'd0, 1'b0);
        plan_load(core, CORE_STATUS, status_word(16'h0001, 5'd0, 0), 1'b0);
      end
      run_control_plan("eight cores", 200);
      for (int core = 0; core < CORES; core++) begin
        if (seen[core][63:62] == 2'b01)
          void'(take_header_descriptor(core, seen[core]));
        release_held(core);
      end
      end_checks();
    endtask

    static task run_test(input string test_name);
      case (test_name)
        "workload": test_workload();
        "quarter": test_quarter();
        "idle": test_idle();
        "conflicts": test_conflicts();
        "pulls": test_pulls();
        "dispatch": test_dispatch();
        "reset_core": test_reset_core();
        "reset_fabric": test_reset_fabric();
        "bist": test_bist();
        "misuse": test_misuse();
        "control_loads": test_control_loads();
        default: fail($sformatf("no test named %s", test_name));
      endcase
    endtask

  endclass

endpackage
