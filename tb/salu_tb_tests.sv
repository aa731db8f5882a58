// Test sequences of the salu testbench
package salu_tb_tests_pkg;

  import salu_model_pkg::*;
  import salu_tb_pkg::*;

  class salu_tb_tests;

    static string test_name;
    static int    seed = 1;
    static longint reset_cycle = 0;
    static longint release_cycle = 0;
    static real    release_ns = 0;
    static longint axi_release_cycle = 0;

    // Idle run: settling after the power-up reset, then the measured window
    localparam int IDLE_SETTLE_CYCLES = 200;
    localparam int IDLE_WINDOW_CYCLES = 1000;

    // Run control
    static task settle(int cycles = 8);
      repeat (cycles) @(posedge clk);
    endtask

    static task drain(int limit = 6000);
      int waited;
      waited = 0;
      while (!bench_idle() && waited < limit) begin
        @(posedge clk);
        waited++;
      end
      if (!bench_idle()) begin
        fail($sformatf("%0d instructions outstanding and %0d waiting to issue after %0d cycles",
                       retire_queue.size(), directed.size() + remaining, limit));
        finish_run();
      end
      settle(8);
    endtask

    static task issue(instr_t instr);
      directed.push_back(instr);
    endtask

    static task stream(int count);
      generated = 0;
      remaining = count;
    endtask

    static task wait_stream();
      while (remaining > 0)
        @(posedge clk);
    endtask

    // Register file helpers
    static task fill(int warp_first, int warp_last, int uniform_percent);
      bit [7:0] opcode;
      for (int warp = warp_first; warp <= warp_last; warp++)
        for (int register = 0; register < REGS; register++) begin
          opcode = chance(uniform_percent) ? OP_FILL_UNIFORM : OP_FILL_RANDOM;
          issue(make_instr(opcode, 4'(warp), 6'(register), 6'(register), 6'(register), 6'(register), 16'hFFFF));
        end
      drain();
    endtask

    // Zero-mask lane ops that read every register, so each is compared on the operand buses
    static task observe(int warp_first, int warp_last);
      for (int warp = warp_first; warp <= warp_last; warp++)
        for (int register = 0; register < REGS; register += 3)
          issue(make_instr(OP_OBSERVE, 4'(warp), 6'(register), 6'(register), 6'(register + 1),
                           6'(register + 2), 16'h0));
      drain();
    endtask

    // A register of the bank that is known in every lane; flagged: -1 either, 0 clear, 1 set
    static function int find_register(bit [3:0] warp, int bank, int flagged, bit uniform, int exclude = -1);
      bit [5:0] register;
      for (int slot = 0; slot < 16; slot++) begin
        register = register_in_bank(warp, bank, 4'(slot));
        if (int'(register) == exclude || pending[warp][register] || model.known[warp][register] != 16'hFFFF)
          continue;
        if (flagged >= 0 && model.flag[warp][register] != flagged[0])
          continue;
        if (uniform && model.source_uniformity(warp, register, 16'hFFFF) != 2'b11)
          continue;
        return register;
      end
      return -1;
    endfunction

    // MOV of a uniform register with a full mask leaves the destination flagged
    static task make_flagged(bit [3:0] warp, bit [5:0] dst, bit [5:0] source);
      issue(make_instr(OP_MOV, warp, dst, source, source, source, 16'hFFFF));
    endtask

    // A flagged register with a new value, written through the lanes and then moved onto itself
    static task make_flagged_value(bit [3:0] warp, bit [5:0] register);
      issue(make_instr(OP_FILL_UNIFORM, warp, register, register, register, register, 16'hFFFF));
      make_flagged(warp, register, register);
    endtask

    // AXI helpers
    static axi_result_t last_axi;

    static task axi_transfer(bit write, bit [11:0] address, bit [31:0] data = 0, bit [3:0] strobe = 4'hF);
      axi_request_t request;
      request.write = write;
      request.address = address;
      request.data = data;
      request.strobe = strobe;
      request.overlap = 0;
      request.address2 = 0;
      request.data2 = 0;
      axi_requests.push_back(request);
      axi_requested++;
      wait (axi_finished == axi_requested);
      last_axi = axi_results.pop_front();
    endtask

    // Two writes, the second offered while the first one's response is held back
    static task axi_write_pair(bit [11:0] address, bit [31:0] data, bit [11:0] address2, bit [31:0] data2);
      axi_request_t request;
      request.write = 1;
      request.address = address;
      request.data = data;
      request.strobe = 4'hF;
      request.overlap = 1;
      request.address2 = address2;
      request.data2 = data2;
      axi_requests.push_back(request);
      axi_requested++;
      wait (axi_finished == axi_requested);
      last_axi = axi_results.pop_front();
      check(CHECK_AXI, last_axi.completed && last_axi.response == RESP_OKAY, "second of two overlapped writes failed");
    endtask

    static task axi_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF,
                             bit [1:0] expected = RESP_OKAY);
      axi_transfer(1, address, data, strobe);
      check(CHECK_AXI, last_axi.completed && last_axi.response == expected,
            $sformatf("write of %03h answered %0d, expected %0d", address, last_axi.response, expected));
    endtask

    static task axi_read(bit [11:0] address, output bit [31:0] data, input bit [1:0] expected = RESP_OKAY);
      axi_transfer(0, address);
      data = last_axi.data;
      check(CHECK_AXI, last_axi.completed && last_axi.response == expected,
            $sformatf("read of %03h answered %0d, expected %0d", address, last_axi.response, expected));
    endtask

    static task axi_expect(bit [11:0] address, bit [31:0] expected, string what);
      bit [31:0] data;
      axi_read(address, data);
      check(CHECK_AXI, data == expected, $sformatf("%s reads %08h, expected %08h", what, data, expected));
    endtask

    static function bit [31:0] status_word(bit idle, bit running, bit done, bit failed);
      return {28'h0, failed, done, running, idle};
    endfunction

    static task check_registers();
      drain();
      settle(16);
      axi_expect(ADDR_ISSUED, model.issued, "ISSUED");
      axi_expect(ADDR_UNIFORM, model.uniform, "UNIFORM");
      axi_expect(ADDR_RETIRED, model.retired, "RETIRED");
      axi_expect(ADDR_ERROR, {30'h0, model.error}, "ERROR");
      axi_expect(ADDR_STATUS, status_word(1, 0, model.bist_done, model.bist_failed), "STATUS");
      axi_expect(ADDR_CTRL, {31'h0, model.uniform_enable}, "CTRL");
    endtask

    // Counters at idle follow every write at once
    static task write_counter(bit [11:0] address, bit [31:0] value);
      drain();
      axi_write(address, value);
      case (address)
        ADDR_ISSUED: begin
          model.issued = value;
          issued_offset = value - 32'(accept_cycles.size());
        end
        ADDR_UNIFORM: begin
          model.uniform = value;
          uniform_offset = value - 32'(uniform_retire_cycles.size());
          uniform_accept_offset = value - 32'(uniform_accept_cycles.size());
        end
        ADDR_RETIRED: begin
          model.retired = value;
          retired_offset = value - 32'(retire_cycles.size());
        end
        default: ;
      endcase
      settle(8);
    endtask

    static task set_uniform_enable(bit enable);
      drain();
      axi_write(ADDR_CTRL, {31'h0, enable});
      model.uniform_enable = enable;
      settle(8);
    endtask

    // A counter read in traffic returns its value of the cycle before or after the accepting edge, and a
    // counter moves on the edge after its event
    static task counter_in_traffic(bit [11:0] address);
      bit [31:0] data;
      bit [31:0] low;
      bit [31:0] high;
      longint    taken;
      axi_read(address, data);
      taken = last_axi.address_cycle;
      case (address)
        ADDR_ISSUED: begin
          low = issued_offset + 32'(count_until(accept_cycles, taken - 2));
          high = issued_offset + 32'(count_until(accept_cycles, taken - 1));
        end
        ADDR_RETIRED: begin
          low = retired_offset + 32'(count_until(retire_cycles, taken - 2));
          high = retired_offset + 32'(count_until(retire_cycles, taken - 1));
        end
        default: begin
          low = uniform_offset + 32'(count_until(uniform_retire_cycles, taken - 2));
          high = uniform_accept_offset + 32'(count_until(uniform_accept_cycles, taken - 1));
        end
      endcase
      check(CHECK_AXI, data - low <= high - low,
            $sformatf("counter %03h reads %0d in traffic, expected %0d to %0d", address, data, low, high));
    endtask

    // Resets, each asserted between clock edges
    static task core_reset(int cycles = 40);
      @(negedge clk);
      #(period_ns / 4.0);
      rst_n = 0;
      reset_cycle = cycle;
      core_reset_asserted();
      repeat (cycles) @(negedge clk);
      #(period_ns / 4.0);
      rst_n = 1;
      release_cycle = cycle;
      release_ns = $realtime;
    endtask

    static task axi_reset(int aclk_cycles = 4);
      @(posedge aclk);
      #(period_ns / 2.0);
      aresetn = 0;
      model.axi_reset();
      repeat (aclk_cycles) @(posedge aclk);
      #(period_ns / 2.0);
      aresetn = 1;
      axi_release_cycle = cycle;
    endtask

    // trst_n is low for one TCK period and rises with TMS high, just after a rising TCK edge
    static task tap_reset();
      tap_abort = 1;
      @(posedge tck);
      #2;
      trst_n = 0;
      @(posedge tck);
      #2;
      trst_n = 1;
      tap_abort = 0;
    endtask

    // Power-up reset that starts in scan mode. There the reset ports bypass their synchronizers, so the
    // ports must be quiet from the second edge on, whatever the synchronizer flops held at power-up.
    static task scan_power_up();
      scan_mode = 1;
      repeat (8) @(negedge clk);
      scan_mode = 0;
    endtask

    static task power_up();
      rst_n = 0;
      aresetn = 0;
      trst_n = 0;
      repeat (48) @(negedge clk);
      #(period_ns / 4.0);
      rst_n = 1;
      aresetn = 1;
      tap_reset();
      tap_steps(64'h0, 1);
      settle(8);
    endtask

    // TAP helpers
    static tap_result_t last_tap;

    static task tap_run(bit shift, bit instruction, bit [63:0] data, int count, bit [63:0] tdi = 0);
      tap_request_t request;
      request.shift = shift;
      request.instruction = instruction;
      request.data = data;
      request.tdi = tdi;
      request.count = count;
      tap_requests.push_back(request);
      tap_requested++;
      wait (tap_finished == tap_requested);
      last_tap = tap_results.pop_front();
    endtask

    static task tap_steps(bit [63:0] tms_bits, int count, bit [63:0] tdi_bits = 0);
      tap_run(0, 0, tms_bits, count, tdi_bits);
    endtask

    // The new period applies from the falling edge after the next rising edge
    static task set_tck_period(real period);
      @(posedge tck);
      tck_period_ns = period;
    endtask

    static task tap_instruction(bit [3:0] code);
      tap_run(1, 1, 64'(code), 4);
      check(CHECK_TAP, last_tap.data[3:0] == IR_CAPTURE,
            $sformatf("IR captured %04b, expected 0101", last_tap.data[3:0]));
    endtask

    static task tap_data(int length, bit [63:0] data_in, output bit [63:0] data_out);
      tap_run(1, 0, data_in, length);
      data_out = last_tap.data;
    endtask

    static task tap_expect_idcode();
      bit [63:0] data_out;
      tap_data(32, 64'h0, data_out);
      check(CHECK_TAP, data_out[31:0] == IDCODE_VALUE, $sformatf("IDCODE shifted out %08h", data_out[31:0]));
    endtask

    // TMS 0,1,0,0 from Test-Logic-Reset reaches Shift-DR
    static task tap_idcode_after_reset();
      bit [63:0] data_out;
      tap_steps(64'h0, 1);
      tap_data(32, 64'h0, data_out);
      check(CHECK_TAP, data_out[31:0] == IDCODE_VALUE,
            $sformatf("IDCODE after TAP reset shifted out %08h", data_out[31:0]));
    endtask

    static task tap_expect_bypass(string what);
      bit [63:0] pattern;
      bit [63:0] data_out;
      pattern = 64'(random32()) & 64'hFFFF;
      tap_data(17, pattern, data_out);
      check(CHECK_TAP, data_out[16:0] == {pattern[15:0], 1'b0},
            $sformatf("%s: bypass shifted out %05h for %04h", what, data_out[16:0], pattern[15:0]));
    endtask

    static task bist_start_bit(bit value, output bit previous);
      bit [63:0] data_out;
      tap_instruction(IR_BIST_CTRL);
      tap_data(1, 64'(value), data_out);
      previous = data_out[0];
    endtask

    static task bist_status(output bit [21:0] status);
      bit [63:0] data_out;
      tap_instruction(IR_BIST_STATUS);
      tap_data(22, 64'h0, data_out);
      status = data_out[21:0];
    endtask

    // Poll STATUS until BIST is done; returns 1 when running was seen on the way
    static task wait_bist(output bit running_seen, input bit failed = 0);
      bit [31:0] status;
      longint    start;
      running_seen = 0;
      start = cycle;
      status = 0;
      while (!status[2] && cycle - start <= 3 * BIST_CYCLES) begin
        axi_read(ADDR_STATUS, status);
        if (status[1] && !status[2])
          running_seen = 1;
      end
      check(CHECK_AXI, status[3:1] == {failed, 2'b10}, $sformatf("STATUS after BIST reads %08h", status));
    endtask

    // Checks of the TAP and reset cases also raise $error
    static function void check_case(check_kind_t kind, bit condition, string name, string message);
      check(kind, condition, {name, ": ", message});
      if (!condition)
        $error("%s: %s", name, message);
    endfunction

    // Fail bits that BIST must report in this run, from its planted SRAM fault if it has one
    static function bit [19:0] planted_fail_bits();
      string path;
      int    bank;
      int    group;
      if (!$value$plusargs("sram_fault=%s", path))
        return '0;
      bank = index_after(path, "g_bank");
      group = index_after(path, "g_group");
      if (find_text(path, "u_uniform_bank") >= 0 && bank >= 0)
        return 20'(1) << (16 + bank);
      if (bank >= 0 && group >= 0)
        return 20'(1) << (4 * bank + group);
      fail($sformatf("bench: no SRAM found in +sram_fault=%s", path));
      return '0;
    endfunction

    // Start request latency
    // The start bit rises on the falling edge of tck in Update-DR. Two synchronizer flops and the
    // request register take three clk edges, so sched_ready is sampled low from the fourth edge after
    // that fall, or from the fifth where the fall meets the first flop's setup window. It must then stay
    // low, and only a quiet port shows this, since a full collector also lowers sched_ready.
    localparam int START_EDGES = 4;

    static task check_start_latency(string name, real fall_ns);
      int    first;
      int    slot;
      int    edges;
      int    low_from;
      bit    rose_again;
      real   first_edge_ns;
      string seen;

      first = ready_samples > READY_SAMPLES ? ready_samples - READY_SAMPLES : 0;
      edges = 0;
      low_from = 0;
      rose_again = 0;
      first_edge_ns = 0;
      for (int sample = first; sample < ready_samples; sample++) begin
        slot = sample % READY_SAMPLES;
        if (ready_sample_ns[slot] <= fall_ns)
          continue;
        edges++;
        if (edges == 1)
          first_edge_ns = ready_sample_ns[slot];
        if (!ready_sample_high[slot] && low_from == 0)
          low_from = edges;
        else if (ready_sample_high[slot] && low_from != 0)
          rose_again = 1;
      end
      if (fall_ns <= 0 || ready_sample_ns[first % READY_SAMPLES] >= fall_ns || edges < START_EDGES + 4)
        fail($sformatf("bench: %s: %0d clk edges recorded after the update at %0.3f ns", name, edges, fall_ns));
      if (low_from != 0)
        $display("%s: sched_ready sampled low from clk edge %0d after the update, the first edge %0.3f ns after it",
                 name, low_from, first_edge_ns - fall_ns);
      if (low_from == 0)
        seen = $sformatf("sched_ready still high at all %0d clk edges after the start bit's update", edges);
      else if (rose_again)
        seen = $sformatf("sched_ready sampled low from clk edge %0d after the start bit's update and high again later",
                         low_from);
      else
        seen = $sformatf("sched_ready sampled low from clk edge %0d after the start bit's update", low_from);
      check_case(CHECK_PORT, low_from >= START_EDGES && low_from <= START_EDGES + 1 && !rose_again, name,
                 $sformatf("%s, expected low from edge %0d or %0d on", seen, START_EDGES, START_EDGES + 1));
    endtask

    // sched_ready stays high at every edge of the ring after a time, so nothing started
    static task check_ready_since(string name, real since_ns, int minimum_edges);
      int first;
      int slot;
      int edges;
      int low_edges;
      first = ready_samples > READY_SAMPLES ? ready_samples - READY_SAMPLES : 0;
      edges = 0;
      low_edges = 0;
      for (int sample = first; sample < ready_samples; sample++) begin
        slot = sample % READY_SAMPLES;
        if (ready_sample_ns[slot] <= since_ns)
          continue;
        edges++;
        if (!ready_sample_high[slot])
          low_edges++;
      end
      if (edges < minimum_edges)
        fail($sformatf("bench: %s: only %0d clk edges recorded", name, edges));
      check_case(CHECK_PORT, low_edges == 0, name,
                 $sformatf("sched_ready sampled low at %0d of %0d clk edges", low_edges, edges));
    endtask

    // BIST_STATUS captured just after a core reset of the minimum length
    // BIST has run to its end, BIST_STATUS is loaded and the TAP waits in Run-Test/Idle. rst_n falls after
    // the rising edge into Select-DR-Scan and rises 4.75 to 5.75 clk cycles before the capture edge in
    // Capture-DR, because the reset is started 46 cycles before that edge and core_reset puts its own
    // edges a quarter cycle after a falling clk edge. That capture and the next one must read zero.
    static task status_after_short_reset(real period, bit [21:0] expected, string name);
      bit [21:0] status;
      bit [63:0] data_out;
      real       select_ns;
      real       capture_ns;
      real       margin;

      bist_status(status);
      check_case(CHECK_TAP, status == expected, name,
                 $sformatf("BIST_STATUS %06h before the reset, expected %06h", status, expected));
      set_tck_period(period);

      @(posedge tck);
      fork
        tap_data(22, 64'h0, data_out);
        begin
          @(posedge tck);
          select_ns = $realtime;
          capture_ns = select_ns + 2.0 * period;
          #(2.0 * period - 46.0 * period_ns);
          core_reset(40);
        end
      join
      margin = (capture_ns - release_ns) / period_ns;
      if (last_tap.start_ns != select_ns || margin < 4.0 || margin > 6.0)
        fail($sformatf("bench: %s: scan started at %0.3f ns, not %0.3f, or rst_n rose %0.2f cycles before the capture",
                       name, last_tap.start_ns, select_ns, margin));
      check_case(CHECK_TAP, data_out[21:0] == 22'h0, name,
                 $sformatf("BIST_STATUS %06h captured %0.2f clk cycles after rst_n rose, expected 000000",
                           data_out[21:0], margin));

      set_tck_period(20.0);
      tap_data(22, 64'h0, data_out);
      check_case(CHECK_TAP, data_out[21:0] == 22'h0, name,
                 $sformatf("BIST_STATUS %06h at the next capture, expected 000000", data_out[21:0]));
    endtask

    // Rate of accepted instructions over a window that opens after a number of acceptances
    static task measure_rate(int settle_count, int window, output real rate, output longint first);
      longint base;
      base = accept_cycles.size();
      while (accept_cycles.size() < base + settle_count)
        @(posedge clk);
      first = cycle + 1;
      repeat (window + 2) @(posedge clk);
      rate = real'(count_within(accept_cycles, first, first + window - 1)) / real'(window);
    endtask

    // Tests

    static task test_workload();
      real    rate;
      longint first;
      int     round_trip;
      int     operand_delay;
      int     period;
      bit [31:0] conflicts_before;
      bit [31:0] conflicts_after;

      lane_latency_min = 4;
      lane_latency_max = 4;
      lane_ready_percent = 100;
      fill(0, 3, 0);

      // Calibrate the round trip from acceptance to retire report
      profile = random_profile();
      profile.pattern = PATTERN_BANKS;
      profile.warp_first = 0;
      profile.warp_last = 3;
      profile.fixed_opcode = OP_LANE;
      profile.fixed_mask = 16'hFFFF;
      profile.source_bank = '{0, 1, 2};
      profile.dst_bank = 3;
      round_trips.delete();
      operand_delays.delete();
      stream(48);
      drain();
      round_trip = int'(round_trips[round_trips.size() - 1]);
      operand_delay = int'(operand_delays[operand_delays.size() - 1]);
      foreach (round_trips[index])
        check(CHECK_FIGURE, round_trips[index] == round_trip,
              $sformatf("round trip %0d cycles, others took %0d", round_trips[index], round_trip));
      foreach (operand_delays[index])
        check(CHECK_FIGURE, operand_delays[index] == 6,
              $sformatf("operands reached the lane port %0d cycles after acceptance without a conflict, not 6",
                        operand_delays[index]));
      $display("FIGURE operand_latency %0d", operand_delay);

      // Reads sample three edges before the lane port register loads, and the retire report follows the
      // commit edge by one cycle
      period = round_trip - 1 - (operand_delay - 3);
      if (period < 1)
        period = 1;
      $display("workload: round trip %0d cycles, commits meet the reads of the instruction %0d later",
               round_trip, period);
      axi_read(ADDR_CONFLICTS, conflicts_before);

      profile.pattern = PATTERN_ROTATE;
      profile.rotate_period = period;
      stream(1500);
      measure_rate(120, 1200, rate, first);
      $display("FIGURE workload_start_ns %0.1f", real'(first) * period_ns);
      $display("FIGURE workload_end_ns %0.1f", real'(first + 1200) * period_ns);
      $display("FIGURE issue_rate %0.3f", rate);
      check(CHECK_FIGURE, rate >= 0.999, $sformatf("workload issue rate %0.3f, the specification gives 1.0", rate));
      drain();
      axi_read(ADDR_CONFLICTS, conflicts_after);
      check(CHECK_FIGURE, conflicts_after == conflicts_before,
            $sformatf("%0d conflict cycles in a stream whose reads and commits never share a bank",
                      conflicts_after - conflicts_before));
      observe(0, 3);
      check_registers();
    endtask

    static task test_masks();
      bit [15:0] masks [4] = '{16'h00FF, 16'h0FFF, 16'h7FFF, 16'h5555};
      real       rate;
      real       aligned;
      real       split;
      longint    first;

      lane_latency_min = 4;
      lane_latency_max = 4;
      lane_ready_percent = 100;
      fill(0, 3, 0);
      aligned = 1.0;
      split = 0.0;
      profile = random_profile();
      profile.pattern = PATTERN_BANKS;
      profile.warp_first = 0;
      profile.warp_last = 3;
      profile.fixed_opcode = OP_LANE;
      profile.source_bank = '{1, 2, 3};
      profile.dst_bank = 0;
      foreach (masks[index]) begin
        profile.fixed_mask = masks[index];
        stream(index < 2 ? 500 : 400);
        measure_rate(64, 300, rate, first);
        $display("masks: mask %04h into bank 0 issues %0.3f a cycle", masks[index], rate);
        if (splits_group(masks[index])) begin
          check(CHECK_FIGURE, rate >= 0.49 && rate <= 0.51,
                $sformatf("mask %04h rate %0.3f, the specification gives one every two cycles", masks[index], rate));
          split = (rate > split) ? rate : split;
        end else begin
          check(CHECK_FIGURE, rate >= 0.999,
                $sformatf("mask %04h rate %0.3f, the specification gives one a cycle", masks[index], rate));
          aligned = (rate < aligned) ? rate : aligned;
        end
        drain();
      end
      $display("FIGURE aligned_rate %0.3f", aligned);
      $display("FIGURE split_rate %0.3f", split);
      observe(0, 3);
      check_registers();
    endtask

    // One instruction alone; CONFLICTS must grow by the stated number of cycles
    static task conflict_case(instr_t instr, int expected, string what);
      bit [31:0] count_first;
      bit [31:0] count_last;
      drain();
      axi_read(ADDR_CONFLICTS, count_first);
      for (int repeat_count = 0; repeat_count < 4; repeat_count++) begin
        issue(instr);
        drain();
      end
      axi_read(ADDR_CONFLICTS, count_last);
      check(CHECK_AXI, count_last - count_first == 32'(4 * expected),
            $sformatf("%s, four times alone: CONFLICTS grew by %0d, expected %0d", what, count_last - count_first,
                      4 * expected));
    endtask

    static task test_conflicts();
      int plain [4];
      int other [4];
      int flagged [4];
      int flagged_other [4];
      int uniform_register;
      bit [3:0] warp;
      bit [5:0] register;
      int       first;
      int       second;
      int       lane_slot [WARPS];
      int       scalar_slot [WARPS];

      lane_latency_min = 1;
      lane_latency_max = 6;
      lane_ready_percent = 90;
      fill(0, 7, 50);

      // Flagged registers in every bank of warp 0
      for (int bank = 0; bank < 4; bank++) begin
        uniform_register = find_register(0, (bank + 1) % 4, -1, 1);
        for (int copy = 0; copy < 2; copy++)
          make_flagged(0, register_in_bank(0, bank, 4'(12 + copy)), 6'(uniform_register));
      end
      drain();
      for (int bank = 0; bank < 4; bank++) begin
        plain[bank] = find_register(0, bank, 0, 0);
        other[bank] = find_register(0, bank, 0, 0, plain[bank]);
        flagged[bank] = find_register(0, bank, 1, 0);
        flagged_other[bank] = find_register(0, bank, 1, 0, flagged[bank]);
        if (plain[bank] < 0 || other[bank] < 0 || flagged[bank] < 0 || flagged_other[bank] < 0)
          fail($sformatf("bench: no plain or flagged registers in bank %0d", bank));
      end

      conflict_case(make_instr(OP_LANE, 0, 6'(plain[3]), 6'(plain[0]), 6'(plain[1]), 6'(plain[2]), 16'hFFFF), 0,
                    "sources in three banks");
      conflict_case(make_instr(OP_LANE, 0, 6'(plain[3]), 6'(plain[1]), 6'(other[1]), 6'(plain[2]), 16'hFFFF), 1,
                    "two sources in one bank");
      conflict_case(make_instr(OP_LANE, 0, 6'(plain[3]), 6'(plain[2]), 6'(other[2]), 6'(plain[2]), 16'hFFFF), 2,
                    "three sources in one bank");
      conflict_case(make_instr(OP_SEL, 0, 6'(plain[3]), 6'(plain[0]), 6'(plain[0]), 6'(plain[1]), 16'hFFFF), 1,
                    "a source named twice");
      conflict_case(make_instr(OP_LANE, 0, 6'(plain[3]), 6'(flagged[1]), 6'(plain[1]), 6'(plain[2]), 16'hFFFF), 0,
                    "flagged and plain source in one bank");
      conflict_case(make_instr(OP_LANE, 0, 6'(plain[3]), 6'(flagged[2]), 6'(flagged_other[2]), 6'(plain[0]),
                               16'hFFFF), 1, "two flagged sources in one bank");
      conflict_case(make_instr(OP_MOV, 0, 6'(plain[3]), 6'(plain[0]), 6'(other[0]), 6'(plain[0]), 16'hFFFF), 0,
                    "MOV with its unused sources in the same bank");
      conflict_case(make_instr(OP_XOR, 0, 6'(plain[3]), 6'(plain[1]), 6'(other[1]), 6'(plain[1]), 16'h0F0F), 1,
                    "XOR with both sources in one bank");

      // Random bank mixes
      profile = random_profile();
      profile.warp_first = 0;
      profile.warp_last = 7;
      profile.same_bank_percent = 50;
      profile.twice_percent = 25;
      profile.op_lane = 40;
      profile.op_wide = 20;
      stream(3000);
      wait_stream();
      drain();

      // Reads and commits in one bank
      lane_latency_min = 1;
      lane_latency_max = 3;
      lane_ready_percent = 100;
      profile.pattern = PATTERN_BANKS;
      profile.fixed_opcode = OP_MAD;
      profile.fixed_mask = 16'hFFFF;
      profile.source_bank = '{0, 0, 1};
      profile.dst_bank = 0;
      stream(600);
      wait_stream();
      drain();

      // Entries that meet on one uniform SRAM
      lane_slot = '{default: 0};
      scalar_slot = '{default: 0};
      for (int index = 4; index < 8; index++) begin
        warp = 4'(index);
        for (int slot = 8; slot < 16; slot++)
          make_flagged_value(warp, register_in_bank(warp, 3, 4'(slot)));
        make_flagged_value(warp, register_in_bank(warp, 0, 4'(15)));
      end
      drain();

      // Every third instruction is a lane op with s1 and s2 flagged in bank 3, and the MOVs between them
      // commit to uniform SRAM 3, so its reads back up. A lane op then asks for the SRAM while the entry
      // three places older still waits for it. Only the older one may be granted, or both read a wrong row.
      for (int index = 0; index < 300; index++) begin
        warp = 4'(4 + index % 4);
        if (index % 3 == 0) begin
          first = random_range(8, 15);
          second = 8 + (first - 8 + random_range(1, 7)) % 8;
          issue(make_instr(OP_LANE, warp, register_in_bank(warp, 2, 4'(lane_slot[warp])),
                           register_in_bank(warp, 1, 4'(random_range(0, 15))),
                           register_in_bank(warp, 3, 4'(first)), register_in_bank(warp, 3, 4'(second)), 16'hFFFF));
          lane_slot[warp] = (lane_slot[warp] + 1) % 16;
        end else begin
          register = register_in_bank(warp, 0, 4'(15));
          issue(make_instr(OP_MOV, warp, register_in_bank(warp, 3, 4'(scalar_slot[warp])), register, register,
                           register, 16'hFFFF));
          scalar_slot[warp] = (scalar_slot[warp] + 1) % 8;
        end
      end
      drain();
      observe(0, 7);
      check_registers();
    endtask

    static task test_uniform();
      int         r1;
      int         r2;
      bit [5:0]   bank0 [16];
      bit [7:0]   scalar_ops [6] = '{OP_ADD, OP_SUB, OP_XOR, OP_MUL, OP_SHL, OP_SRA};
      bit [15:0]  partial_masks [4] = '{16'h00FF, 16'h7FFF, 16'h5555, 16'h0F0F};

      lane_latency_min = 2;
      lane_latency_max = 6;
      lane_ready_percent = 100;
      fill(0, 3, 60);

      // Uniform sources r1 and r2 of warp 0; destinations r0, r4 .. r60 in bank 0
      issue(make_instr(OP_FILL_UNIFORM, 0, 1, 1, 1, 1, 16'hFFFF));
      issue(make_instr(OP_FILL_UNIFORM, 0, 2, 2, 2, 2, 16'hFFFF));
      drain();
      r1 = 1;
      r2 = 2;
      for (int slot = 0; slot < 16; slot++)
        bank0[slot] = register_in_bank(0, 0, 4'(slot));

      // Two uniform results with a partial mask back to back into bank 0
      issue(make_instr(OP_ADD, 0, 4, 6'(r1), 6'(r2), 0, 16'h00FF));
      issue(make_instr(OP_SUB, 0, 8, 6'(r1), 6'(r2), 0, 16'h00FF));
      drain();
      for (int index = 0; index < 48; index++)
        issue(make_instr(scalar_ops[index % 6], 0, bank0[index % 16], 6'(r1), 6'(r2), 0,
                         partial_masks[index % 4]));
      drain();
      observe(0, 0);

      // Flagged sources, then partial writes to flagged registers
      make_flagged(0, 5, 6'(r1));
      make_flagged(0, 9, 6'(r2));
      make_flagged(0, 13, 6'(r1));
      make_flagged(0, 17, 6'(r2));
      drain();
      issue(make_instr(OP_ADD, 0, 6, 5, 9, 0, 16'hFFFF));
      issue(make_instr(OP_SHR, 0, 10, 9, 5, 0, 16'h0F00));
      issue(make_instr(OP_FILL_RANDOM, 0, 5, 5, 5, 5, 16'h0FF0));
      issue(make_instr(OP_MOV, 0, 13, 6'(r2), 0, 0, 16'h00F1));
      issue(make_instr(OP_SUB, 0, 17, 6'(r1), 9, 0, 16'h5555));
      drain();
      observe(0, 0);

      // Uniform over the active lanes only
      issue(make_instr(OP_FILL_UNIFORM, 0, 21, 21, 21, 21, 16'hFFFF));
      issue(make_instr(OP_FILL_RANDOM, 0, 25, 25, 25, 25, 16'hFFFF));
      drain();
      issue(make_instr(OP_FILL_RANDOM, 0, 21, 21, 21, 21, 16'hF0F0));
      drain();
      issue(make_instr(OP_XOR, 0, 22, 21, 6'(r1), 0, 16'h0F0F));
      issue(make_instr(OP_XOR, 0, 23, 21, 6'(r1), 0, 16'hFFFF));
      issue(make_instr(OP_ADD, 0, 24, 25, 6'(r2), 0, 16'h0200));
      issue(make_instr(OP_MUL, 0, 26, 25, 25, 0, 16'h8000));
      issue(make_instr(OP_OR, 0, 27, 25, 6'(r1), 0, 16'h0003));
      drain();
      observe(0, 0);

      // Zero masks leave the destination and its flag alone
      make_flagged(0, 29, 6'(r1));
      drain();
      issue(make_instr(OP_ADD, 0, 29, 6'(r1), 6'(r2), 0, 16'h0000));
      issue(make_instr(OP_FILL_RANDOM, 0, 30, 30, 30, 30, 16'h0000));
      issue(make_instr(OP_MOV, 0, 31, 29, 0, 0, 16'h0000));
      drain();
      issue(make_instr(OP_ADD, 0, 33, 29, 6'(r2), 0, 16'hFFFF));
      drain();
      observe(0, 0);

      // Opcodes the scalar datapath does not run
      issue(make_instr(OP_MAD, 0, 34, 6'(r1), 6'(r2), 5, 16'hFFFF));
      issue(make_instr(OP_SEL, 0, 35, 6'(r1), 6'(r2), 6'(r1), 16'h00FF));
      issue(make_instr(8'h00, 0, 37, 6'(r1), 6'(r1), 6'(r2), 16'hFFFF));
      issue(make_instr(8'h0D, 0, 38, 6'(r1), 6'(r1), 6'(r2), 16'hFFFF));
      issue(make_instr(8'hFF, 0, 39, 6'(r1), 6'(r2), 6'(r2), 16'h0001));
      drain();

      // UNIFORM_EN off sends everything to the lanes
      set_uniform_enable(0);
      issue(make_instr(OP_ADD, 0, 41, 6'(r1), 6'(r2), 0, 16'hFFFF));
      issue(make_instr(OP_MOV, 0, 42, 6'(r1), 0, 0, 16'h00FF));
      issue(make_instr(OP_SUB, 0, 43, 29, 6'(r1), 0, 16'hFFFF));
      drain();
      profile = random_profile();
      profile.warp_first = 0;
      profile.warp_last = 3;
      stream(400);
      wait_stream();
      drain();
      set_uniform_enable(1);
      check_registers();

      // Random stream that is mostly uniform
      profile = random_profile();
      profile.warp_first = 0;
      profile.warp_last = 3;
      profile.op_scalar = 70;
      profile.uniform_pick_percent = 85;
      stream(3000);
      wait_stream();
      drain();
      observe(0, 3);
      check_registers();
    endtask

    static task test_backpressure();
      bit [31:0] status;

      lane_latency_min = 1;
      lane_latency_max = 32;
      lane_ready_percent = 35;
      fill(0, 3, 40);

      profile = random_profile();
      profile.warp_first = 0;
      profile.warp_last = 3;
      stream(2000);
      wait_stream();
      drain();

      // Split-mask writes with the longest latency fill all 16 result slots
      lane_latency_min = 32;
      lane_latency_max = 32;
      lane_ready_percent = 100;
      profile.pattern = PATTERN_BANKS;
      profile.fixed_opcode = OP_LANE;
      profile.fixed_mask = 16'h7FFF;
      profile.source_bank = '{1, 2, 3};
      profile.dst_bank = 0;
      stream(400);
      wait_stream();
      drain();
      profile.fixed_mask = 16'h5555;
      profile.fixed_opcode = OP_SUB;
      profile.source_bank = '{2, 3, 1};
      stream(300);
      wait_stream();
      drain();

      // The lanes hold off for long stretches
      lane_latency_min = 1;
      lane_latency_max = 32;
      lane_ready_percent = 5;
      profile = random_profile();
      profile.warp_first = 0;
      profile.warp_last = 3;
      stream(300);
      wait_stream();
      drain(12000);

      // A lane op stuck at the port keeps the core busy
      lane_ready_percent = 0;
      issue(make_instr(OP_LANE, 1, 7, 1, 2, 3, 16'hFFFF));
      settle(40);
      axi_read(ADDR_STATUS, status);
      check(CHECK_AXI, status[0] == 0, $sformatf("STATUS reads %08h with a lane op waiting", status));
      lane_ready_percent = 100;
      drain();
      observe(0, 3);
      check_registers();
    endtask

    // Core reset while a counter write or read crosses between the clocks
    static task reset_in_transfer(int offset, bit read);
      bit [31:0] data;
      bit [31:0] value;
      longint    taken;
      drain();
      value = 32'h1000 + 32'(offset);
      fork
        axi_transfer(!read, ADDR_ISSUED, value);
        begin
          repeat (offset) @(posedge clk);
          core_reset(40);
        end
      join
      check(CHECK_AXI, last_axi.completed,
            $sformatf("transfer with a core reset %0d cycles in did not complete", offset));
      if (!read)
        check(CHECK_AXI, last_axi.response == RESP_OKAY,
              $sformatf("write with a core reset %0d cycles in answered %0d", offset, last_axi.response));
      settle(8);
      // A write taken before the reset or on its first edge is lost or cleared, one taken after it lands
      taken = last_axi.address_cycle;
      axi_read(ADDR_ISSUED, data);
      if (!read && taken > release_cycle)
        check(CHECK_AXI, data == value, $sformatf("ISSUED reads %08h after a write taken after a core reset, expected %08h",
                                                  data, value));
      else
        check(CHECK_AXI, data == 0, $sformatf("ISSUED reads %08h after a core reset %0d cycles into a transfer",
                                              data, offset));
      model.issued = data;
      issued_offset = data;
      sram_round_trip(2);
    endtask

    // AXI reset in the middle of a counter write; the counter keeps either value
    static task axi_reset_in_transfer(int offset);
      bit [31:0] value;
      bit [31:0] data;
      bit [31:0] previous_value;
      drain();
      previous_value = model.retired;
      value = 32'h2000 + 32'(offset);
      fork
        axi_transfer(1, ADDR_RETIRED, value);
        begin
          repeat (offset) @(posedge aclk);
          axi_reset(4);
        end
      join
      axi_read(ADDR_RETIRED, data);
      check(CHECK_AXI, data == previous_value || data == value,
            $sformatf("RETIRED reads %08h after aresetn in a write, expected %08h or %08h", data, previous_value, value));
      model.retired = data;
      retired_offset = data - 32'(retire_cycles.size());
      axi_expect(ADDR_CTRL, 32'h1, "CTRL after aresetn");
    endtask

    // Every SRAM written and read back
    // After a reset from a random start, a collar whose pair gate stayed shut still holds its BIST input
    // registers, and takes the pair's first access as a BIST access. Every instruction reads a source
    // before it commits, so the first one reads bank 2 and writes bank 0, which makes the first access of
    // banks 0 and 1 a checked write. Banks 2 and 3 are read first, from undefined registers, so a stale
    // collar there goes unseen. Only commits reach the uniform SRAMs, banks 0 and 2 first.
    static task sram_round_trip(bit [3:0] warp);
      bit [5:0] vector [4];
      bit [5:0] scalar [4];
      int       order [4] = '{0, 2, 1, 3};

      for (int bank = 0; bank < 4; bank++) begin
        vector[bank] = register_in_bank(warp, bank, 4'(13));
        scalar[bank] = register_in_bank(warp, bank, 4'(14));
      end

      // vector banks, every lane group
      issue(make_instr(OP_FILL_RANDOM, warp, vector[0], vector[2], vector[2], vector[2], 16'hFFFF));
      issue(make_instr(OP_FILL_UNIFORM, warp, vector[1], vector[0], vector[0], vector[0], 16'hFFFF));
      issue(make_instr(OP_FILL_RANDOM, warp, vector[2], vector[0], vector[0], vector[0], 16'hFFFF));
      issue(make_instr(OP_FILL_RANDOM, warp, vector[3], vector[0], vector[0], vector[0], 16'hFFFF));
      drain();

      // uniform banks
      foreach (order[index])
        make_flagged(warp, scalar[order[index]], vector[1]);
      drain();
      foreach (scalar[bank])
        if (!model.flag[warp][scalar[bank]])
          fail($sformatf("bench: w%0d r%0d not flagged, so uniform bank %0d went unchecked", warp, scalar[bank], bank));

      // read back
      issue(make_instr(OP_OBSERVE, warp, vector[0], vector[0], vector[1], vector[2], 16'h0));
      issue(make_instr(OP_OBSERVE, warp, vector[0], vector[3], scalar[0], scalar[1], 16'h0));
      issue(make_instr(OP_OBSERVE, warp, vector[0], scalar[2], scalar[3], scalar[2], 16'h0));
      drain();
    endtask

    // Start bit set on the falling edge in Update-DR, with trst_n asserted for one tck period at an
    // offset from that edge. Returns the time of the edge.
    static task start_with_tap_reset(real offset, output real fall_ns);
      bit        previous;
      bit [63:0] data_out;
      real       select_ns;

      bist_start_bit(0, previous);
      @(posedge tck);
      fork
        tap_data(1, 64'h1, data_out);
        begin
          @(posedge tck);
          select_ns = $realtime;
          fall_ns = select_ns + 4.5 * tck_period_ns;
          #(4.5 * tck_period_ns + offset);
          tap_abort = 1;
          trst_n = 0;
          #(tck_period_ns);
          trst_n = 1;
          tap_abort = 0;
        end
      join
      if (last_tap.start_ns != select_ns || (offset > 0 && last_tap.update_fall_ns != fall_ns))
        fail($sformatf("bench: start bit scan from %0.3f ns, expected %0.3f", last_tap.start_ns, select_ns));
      tap_steps(64'h0, 1);
    endtask

    // Stretch of tck that moves an edge due after a delay to a fraction of a clk cycle after a rising edge
    static function real stretch_to_phase(real delay, real fraction);
      real last_edge;
      real clk_ns;
      real offset;
      last_edge = ready_sample_ns[(ready_samples - 1) % READY_SAMPLES];
      clk_ns = last_edge - ready_sample_ns[(ready_samples - 2) % READY_SAMPLES];
      offset = $realtime + delay - last_edge;
      offset -= clk_ns * $floor(offset / clk_ns);
      return clk_ns * fraction - offset + (clk_ns * fraction < offset ? clk_ns : 0.0);
    endfunction

    static task test_resets();
      bit [31:0] data;
      bit        previous;
      bit        running_seen;
      bit [63:0] data_out;
      bit [21:0] status;
      bit [19:0] fails;
      string     name;
      real       fall_ns;
      real       exit_ns;

      lane_latency_min = 1;
      lane_latency_max = 32;
      lane_ready_percent = 80;
      sram_round_trip(2);
      fill(0, 1, 40);

      // Core reset alone in traffic; the lanes go on returning results, which must be dropped
      profile = random_profile();
      profile.warp_first = 0;
      profile.warp_last = 1;
      stream(800);
      settle(80);
      fork
        core_reset(40);
        begin
          wait (rst_n == 0);
          // Writes first, offered from the first cycle after the reset
          for (int register = 0; register < REGS; register++)
            issue(make_instr(OP_FILL_RANDOM, 0, 6'(register), 6'(register), 6'(register), 6'(register), 16'hFFFF));
          wait (rst_n == 1);
          counter_in_traffic(ADDR_ISSUED);
          check(CHECK_AXI, last_axi.address_cycle <= release_cycle + 12,
                $sformatf("AXI read taken %0d cycles after a core reset", last_axi.address_cycle - release_cycle));
        end
      join
      drain();
      check(CHECK_PORT, accept_cycles.size() > 0 && accept_cycles[0] <= release_cycle + 4,
            "instruction offered at a core reset release not taken by the fifth edge");
      sram_round_trip(2);
      fill(1, 1, 40);
      profile = random_profile();
      profile.warp_first = 0;
      profile.warp_last = 1;
      stream(200);
      wait_stream();
      drain();
      observe(0, 1);
      check_registers();

      // AXI reset alone, in traffic and in a read; CTRL returns to 1
      set_uniform_enable(0);
      profile = random_profile();
      profile.op_scalar = 0;
      profile.warp_first = 0;
      profile.warp_last = 1;
      stream(300);
      settle(40);
      fork
        axi_transfer(0, ADDR_ISSUED);
        begin
          settle(3);
          axi_reset(4);
          // An access in the first aclk cycle after the reset
          axi_expect(ADDR_CTRL, 32'h1, "CTRL after aresetn");
          check(CHECK_AXI, last_axi.address_cycle <= axi_release_cycle + 12,
                $sformatf("AXI read taken %0d cycles after aresetn", last_axi.address_cycle - axi_release_cycle));
        end
      join
      wait_stream();
      drain();
      check_registers();

      // TAP reset alone in the middle of a scan, while the core runs
      profile = random_profile();
      profile.warp_first = 0;
      profile.warp_last = 1;
      stream(200);
      tap_instruction(IR_BYPASS);
      fork
        tap_data(40, 64'hFFFF_FFFF_FFFF, data_out);
        begin
          repeat (12) @(posedge tck);
          tap_reset();
        end
      join
      tap_idcode_after_reset();
      wait_stream();
      drain();

      // A TAP reset during BIST lets BIST complete
      bist_start_bit(1, previous);
      model.bist_complete();
      repeat (20) @(posedge tck);
      tap_reset();
      tap_steps(64'h0, 1);
      wait_bist(running_seen);
      tap_instruction(IR_BIST_CTRL);
      tap_data(1, 64'h0, data_out);
      check(CHECK_TAP, data_out[0] == 0, "start bit still set after trst_n");
      observe(0, 1);
      check_registers();

      // trst_n in Update-DR before the falling edge keeps the start bit at 0
      name = "TAP reset before the start bit's update";
      start_with_tap_reset(-5.0, fall_ns);
      settle(40);
      check_ready_since(name, fall_ns, 40);
      axi_read(ADDR_STATUS, data);
      check_case(CHECK_AXI, data[3:1] == {model.bist_failed, 2'b10}, name,
                 $sformatf("STATUS %08h, expected done and not running", data));
      bist_start_bit(0, previous);
      check_case(CHECK_TAP, previous == 0, name, "start bit set after trst_n");

      // trst_n 9 ns after the falling edge, once the bit has crossed, lets BIST start and complete
      name = "TAP reset 9 ns after the start bit's update";
      fails = planted_fail_bits();
      start_with_tap_reset(9.0, fall_ns);
      check_start_latency(name, fall_ns);
      model.bist_complete();
      model.bist_done = 0;
      wait_bist(running_seen, fails != 0);
      check_case(CHECK_AXI, running_seen, name, "STATUS never showed BIST running");
      model.bist_done = 1;
      model.bist_failed = fails != 0;
      bist_status(status);
      check_case(CHECK_TAP, status == {fails, |fails, 1'b1}, name,
                 $sformatf("BIST_STATUS %06h, expected %06h", status, {fails, |fails, 1'b1}));
      bist_start_bit(0, previous);
      check_case(CHECK_TAP, previous == 0, name, "start bit set after trst_n");

      // Start request latency with the update at four phases of clk. A stretch of tck places each update,
      // which falls 5.5 tck periods after the scan is queued, and a core reset abandons each start.
      tap_instruction(IR_BIST_CTRL);
      for (int phase = 0; phase < 4; phase++) begin
        name = $sformatf("start request latency, update %0d/8 of a clk cycle after a rising edge", 2 * phase + 1);
        tap_data(1, 64'h0, data_out);
        @(posedge tck);
        tck_stretch_ns = stretch_to_phase(5.5 * tck_period_ns, real'(2 * phase + 1) / 8.0);
        tap_data(1, 64'h1, data_out);
        check_start_latency(name, last_tap.update_fall_ns);
        core_reset(40);
        settle(8);
      end

      // A start bit that rises 10 ns before a core reset ends starts nothing, at tck 40 ns. The bit is
      // shifted in and parked in Pause-DR, and Exit2-DR and Update-DR follow during the reset. The reset
      // is started 60.75 clk cycles before its release is due, so that with core_reset's quarter cycle
      // rst_n rises within half a cycle of 10 ns after the update.
      name = "start bit set during a core reset";
      bist_start_bit(0, previous);
      set_tck_period(40.0);
      tap_steps(64'b01001, 5, 64'b01000);
      @(posedge tck);
      fork
        tap_steps(64'b011, 3);
        begin
          @(posedge tck);
          exit_ns = $realtime;
          fall_ns = exit_ns + 1.5 * tck_period_ns;
          #(fall_ns + 10.0 - 60.75 * period_ns - exit_ns);
          core_reset(60);
        end
      join
      if (last_tap.start_ns != exit_ns || release_ns - fall_ns < 10.0 - period_ns / 2.0 - 0.01 ||
          release_ns - fall_ns > 10.0 + period_ns / 2.0 + 0.01)
        fail($sformatf("bench: %s: update %0.3f ns before the release", name, release_ns - fall_ns));
      settle(40);
      check_ready_since(name, release_ns + 5.0 * period_ns, 30);
      set_tck_period(20.0);
      axi_read(ADDR_STATUS, data);
      check_case(CHECK_AXI, data[3:1] == 3'b000, name, $sformatf("STATUS %08h after the reset, expected idle", data));
      bist_start_bit(1, previous);
      check_case(CHECK_TAP, previous == 1, name, "start bit not set by the update");
      fill(0, 1, 40);
      profile = random_profile();
      profile.warp_first = 0;
      profile.warp_last = 1;
      stream(200);
      wait_stream();
      drain();
      observe(0, 1);
      check_registers();

      // All three at their minimum length together, with an access after each
      profile = random_profile();
      profile.warp_first = 0;
      profile.warp_last = 1;
      stream(200);
      settle(50);
      fork
        core_reset(40);
        begin
          wait (rst_n == 0);
          axi_reset(4);
          axi_expect(ADDR_CTRL, 32'h1, "CTRL after all resets");
        end
        begin
          wait (rst_n == 0);
          tap_reset();
          tap_idcode_after_reset();
        end
        begin
          wait (rst_n == 0);
          for (int register = 0; register < REGS; register++)
            issue(make_instr(OP_FILL_UNIFORM, 1, 6'(register), 6'(register), 6'(register), 6'(register), 16'hFFFF));
        end
      join
      check(CHECK_AXI, last_axi.address_cycle <= release_cycle + 12,
            $sformatf("AXI read taken %0d cycles after the last reset", last_axi.address_cycle - release_cycle));
      drain();
      check(CHECK_PORT, accept_cycles.size() > 0 && accept_cycles[0] <= release_cycle + 4,
            "instruction offered at a core reset release not taken by the fifth edge");
      sram_round_trip(2);
      observe(1, 1);
      check_registers();

      // Each cycle of a transfer that crosses between the clocks
      for (int offset = 0; offset < 14; offset++)
        reset_in_transfer(offset, offset % 2 == 1);
      for (int offset = 0; offset < 7; offset++)
        axi_reset_in_transfer(offset);

      fill(0, 0, 40);
      observe(0, 1);
      check_registers();
    endtask

    static task test_bist();
      bit [31:0] data;
      longint    last_update_end;
      bit        previous;
      bit        running_seen;
      bit [21:0] status;
      longint    start;
      longint    accepted;
      bit [63:0] data_out;
      bit        requested;
      longint    request_end;
      int        next_target;
      bit [5:0]  source;
      bit [5:0]  target;

      lane_latency_min = 1;
      lane_latency_max = 8;
      lane_ready_percent = 90;
      fill(0, 3, 50);
      make_flagged(0, 5, 6'(find_register(0, 2, -1, 1)));
      drain();

      bist_start_bit(1, previous);
      check(CHECK_TAP, previous == 0, "start bit captured as 1 before it was written");
      check_start_latency("start request latency from idle", last_tap.update_fall_ns);
      start = last_tap.update_cycle;
      last_update_end = last_tap.update_end_cycle;
      model.bist_complete();
      model.bist_done = 0;

      // Offered during BIST, a few cycles after the start bit has crossed, so it must wait until BIST is done
      settle(12);
      issue(make_instr(OP_OBSERVE, 2, 0, 1, 2, 3, 16'h0));
      wait_bist(running_seen);
      check(CHECK_AXI, running_seen, "STATUS never showed BIST running");
      model.bist_done = 1;
      drain();
      accepted = accept_cycles[accept_cycles.size() - 1];
      check(CHECK_PORT, accepted >= start + BIST_CYCLES && accepted <= last_update_end + BIST_CYCLES + 40,
            $sformatf("instruction offered during BIST accepted %0d cycles after the start bit was written",
                      accepted - start));
      bist_status(status);
      check(CHECK_TAP, status == 22'h1, $sformatf("BIST_STATUS %06h after a passing BIST", status));

      // Every register reads zero
      observe(0, 15);
      check_registers();

      status_after_short_reset(20.0, 22'h1, "BIST_STATUS after a short core reset, passing BIST, tck 20 ns");

      // A core reset with the start bit still set must not start BIST again
      core_reset(40);
      settle(8);
      axi_expect(ADDR_STATUS, status_word(1, 0, 0, 0), "STATUS after a core reset following BIST");
      fill(0, 1, 50);
      profile = random_profile();
      profile.warp_first = 0;
      profile.warp_last = 1;
      stream(200);
      wait_stream();
      drain();
      observe(0, 1);
      check_registers();

      // A status capture during a core reset is undefined; the next one is valid
      tap_instruction(IR_BIST_STATUS);
      fork
        core_reset(160);
        begin
          settle(10);
          tap_data(22, 64'h0, data_out);
        end
      join
      settle(8);
      tap_data(22, 64'h0, data_out);
      check(CHECK_TAP, data_out[21:0] == 22'h0, $sformatf("BIST_STATUS %06h after a core reset", data_out[21:0]));

      // Core reset halfway through a BIST run. The run is abandoned without done or fails, and the collars
      // must take the next accesses as functional ones.
      bist_start_bit(0, previous);
      bist_start_bit(1, previous);
      settle(BIST_CYCLES / 2);
      axi_read(ADDR_STATUS, data);
      check(CHECK_AXI, data[2:1] == 2'b01, $sformatf("STATUS %08h halfway through BIST", data));
      core_reset(40);
      settle(8);
      axi_expect(ADDR_STATUS, status_word(1, 0, 0, 0), "STATUS after a core reset during BIST");
      bist_status(status);
      check(CHECK_TAP, status == 22'h0, $sformatf("BIST_STATUS %06h after a core reset during BIST", status));
      sram_round_trip(2);
      check_registers();

      // BIST again, three times, each started by a new rising edge of the start bit while traffic flows.
      // What was taken before the start request retires first, and nothing is taken until BIST is done.
      for (int round = 0; round < 3; round++) begin
        fill(0, 1, 50);
        bist_start_bit(0, previous);
        check(CHECK_TAP, previous == 1, "start bit captured as 0 while set");
        profile = random_profile();
        profile.warp_first = 0;
        profile.warp_last = 1;
        stream(600);
        settle(30 + 7 * round);
        bist_start_bit(1, previous);
        start = last_tap.update_end_cycle;
        while (cycle < start + 8)
          @(posedge clk);
        while (retire_queue.size() > 0 && cycle < start + 2000)
          @(posedge clk);
        model.bist_complete();
        model.bist_done = 0;
        wait_bist(running_seen);
        model.bist_done = 1;
        check(CHECK_PORT, count_within(accept_cycles, start + 8, start + BIST_CYCLES) == 0,
              "instructions taken while BIST ran");
        wait_stream();
        drain();
        bist_status(status);
        check(CHECK_TAP, status == 22'h1, $sformatf("BIST_STATUS %06h after a BIST with traffic", status));
      end
      observe(0, 3);
      check_registers();

      // BIST requested behind a lone MOV
      // MOVs seven cycles apart are each alone in flight, so the start request can find one between the
      // collector and its result slot, and BIST must still wait for its commit. A commit after the flag
      // clear would leave its destination flagged, and a lane op that pairs it with an unflagged register
      // of its bank would count no conflict. One phase of the stream in seven misses that cycle, so the
      // stream starts at a TCK edge and the second round moves it by three cycles.
      source = register_in_bank(12, 1, 4'(0));
      for (int round = 0; round < 2; round++) begin
        bist_start_bit(0, previous);
        tap_instruction(IR_BIST_CTRL);
        requested = 0;
        request_end = 0;
        next_target = 0;
        fork
          begin
            tap_data(1, 64'h1, data_out);
            request_end = last_tap.update_end_cycle;
            requested = 1;
          end
          begin
            @(posedge tck);
            repeat (3 * round) @(posedge clk);
            while (!requested || cycle <= request_end + 12) begin
              if (directed.size() == 0)
                issue(make_instr(OP_MOV, 12, register_in_bank(12, 0, 4'(next_target)), source, source, source,
                                 16'hFFFF));
              next_target = (next_target + 1) % 8;
              repeat (7) @(posedge clk);
            end
          end
        join
        while (retire_queue.size() > 0 && cycle < request_end + 2000)
          @(posedge clk);
        model.bist_complete();
        model.bist_done = 0;
        wait_bist(running_seen);
        model.bist_done = 1;
        drain();
        for (int slot = 0; slot < 8; slot++) begin
          target = register_in_bank(12, 0, 4'(slot));
          if (!model.flag[12][target])
            conflict_case(make_instr(OP_LANE, 12, register_in_bank(12, 2, 4'(slot)), target,
                                     register_in_bank(12, 0, 4'(15)), source, 16'hFFFF), 1,
                          $sformatf("w12 r%0d after a BIST that started behind a MOV to it", target));
        end
      end
      check_registers();

      status_after_short_reset(60.0, 22'h1, "BIST_STATUS after a short core reset, passing BIST, tck 60 ns");
      check_registers();
    endtask

    static task test_tap();
      bit [63:0] data_out;
      bit [3:0]  unknown_codes [6] = '{4'h0, 4'h2, 4'h7, 4'hA, 4'hE, 4'h3};
      bit        previous;
      bit [21:0] status;
      bit [19:0] fails;
      bit        running_seen;
      real       periods [2] = '{20.0, 60.0};
      string     name;

      // From the first TCK edge after trst_n
      tap_reset();
      tap_idcode_after_reset();
      tap_instruction(IR_IDCODE);
      tap_expect_idcode();

      tap_instruction(IR_BYPASS);
      tap_expect_bypass("BYPASS");
      foreach (unknown_codes[index]) begin
        tap_instruction(unknown_codes[index]);
        tap_expect_bypass($sformatf("code %01h", unknown_codes[index]));
      end

      bist_start_bit(0, previous);
      check(CHECK_TAP, previous == 0, "start bit captured as 1 after reset");
      bist_status(status);
      check(CHECK_TAP, status == 22'h0, $sformatf("BIST_STATUS %06h before any BIST", status));

      // Five TMS-high clocks reach Test-Logic-Reset from Shift-DR and from Shift-IR
      tap_instruction(IR_BYPASS);
      tap_steps(64'b001, 3);
      tap_steps(64'h0, 3);
      tap_steps(64'h1F, 5);
      tap_idcode_after_reset();
      tap_instruction(IR_BYPASS);
      tap_steps(64'b0011, 4);
      tap_steps(64'h0, 2);
      tap_steps(64'h1F, 5);
      tap_idcode_after_reset();

      // IDCODE is the instruction after reset, so BIST_CTRL is not selected any more
      tap_steps(64'h1F, 5);
      tap_steps(64'h0, 1);
      tap_data(32, 64'h0, data_out);
      check(CHECK_TAP, data_out[31:0] == IDCODE_VALUE, "IR not IDCODE after Test-Logic-Reset");
      check_registers();

      // BIST_STATUS after a short core reset, each time after a BIST that finds the run's planted fault
      fails = planted_fail_bits();
      if (fails == 0)
        $display("no SRAM fault planted, so BIST must pass");
      foreach (periods[round]) begin
        name = $sformatf("BIST_STATUS after a short core reset, %s BIST, tck %0.0f ns",
                         fails != 0 ? "failing" : "passing", periods[round]);
        bist_start_bit(0, previous);
        bist_start_bit(1, previous);
        check_start_latency(name, last_tap.update_fall_ns);
        model.bist_complete();
        model.bist_done = 0;
        wait_bist(running_seen, fails != 0);
        model.bist_done = 1;
        model.bist_failed = fails != 0;
        status_after_short_reset(periods[round], {fails, |fails, 1'b1}, name);
      end
      check_registers();
    endtask

    static task test_axi();
      bit [31:0] data;
      bit [11:0] unknown_addresses [7] = '{12'h020, 12'h024, 12'h100, 12'h800, 12'hFFC, 12'h005, 12'h00E};
      bit [31:0] value;
      longint    low_count;

      // Reset values
      axi_expect(ADDR_ID, ID_VALUE, "ID");
      axi_expect(ADDR_CTRL, 32'h1, "CTRL");
      axi_expect(ADDR_STATUS, status_word(1, 0, 0, 0), "STATUS");
      axi_expect(ADDR_ERROR, 32'h0, "ERROR");
      axi_expect(ADDR_ISSUED, 32'h0, "ISSUED");
      axi_expect(ADDR_UNIFORM, 32'h0, "UNIFORM");
      axi_expect(ADDR_CONFLICTS, 32'h0, "CONFLICTS");
      axi_expect(ADDR_RETIRED, 32'h0, "RETIRED");

      // CTRL and strobes
      axi_write(ADDR_CTRL, 32'hFFFF_FFFE);
      axi_expect(ADDR_CTRL, 32'h0, "CTRL after writing FFFFFFFE");
      axi_write(ADDR_CTRL, 32'h0000_0001, 4'b1110);
      axi_expect(ADDR_CTRL, 32'h0, "CTRL after a write without byte 0");
      axi_write(ADDR_CTRL, 32'hFFFF_FFFF, 4'b0001);
      axi_expect(ADDR_CTRL, 32'h1, "CTRL after writing byte 0");

      // Read-only registers keep their values
      axi_write(ADDR_ID, 32'h1234_5678);
      axi_expect(ADDR_ID, ID_VALUE, "ID after a write");
      axi_write(ADDR_STATUS, 32'hFFFF_FFFF);
      axi_expect(ADDR_STATUS, status_word(1, 0, 0, 0), "STATUS after a write");

      // Counters take written values byte by byte
      write_counter(ADDR_ISSUED, 32'hA5A5_5A5A);
      axi_expect(ADDR_ISSUED, 32'hA5A5_5A5A, "ISSUED");
      axi_write(ADDR_ISSUED, 32'h1122_3344, 4'b0101);
      model.issued = 32'hA522_5A44;
      issued_offset = model.issued - 32'(accept_cycles.size());
      axi_expect(ADDR_ISSUED, 32'hA522_5A44, "ISSUED after a write of bytes 0 and 2");
      write_counter(ADDR_UNIFORM, 32'h0BAD_F00D);
      axi_expect(ADDR_UNIFORM, 32'h0BAD_F00D, "UNIFORM");
      axi_write(ADDR_CONFLICTS, 32'h7700_0011);
      axi_expect(ADDR_CONFLICTS, 32'h7700_0011, "CONFLICTS");
      axi_write(ADDR_CONFLICTS, 32'h0);
      write_counter(ADDR_RETIRED, 32'hFFFF_FFFE);
      axi_expect(ADDR_RETIRED, 32'hFFFF_FFFE, "RETIRED");

      // Address and data of a write apart; each waits for the other
      for (int skew = -3; skew <= 3; skew++) begin
        axi_write_skew = skew;
        axi_write(ADDR_CTRL, 32'(skew & 1));
        axi_expect(ADDR_CTRL, 32'(skew & 1), $sformatf("CTRL after a write with skew %0d", skew));
      end
      axi_write_skew = 0;
      axi_write(ADDR_CTRL, 32'h1);

      // A second write offered while the first response is held back waits for it
      axi_write_pair(ADDR_CTRL, 32'h0, ADDR_CTRL, 32'h1);
      axi_expect(ADDR_CTRL, 32'h1, "CTRL after two overlapped writes");
      axi_write_pair(ADDR_CONFLICTS, 32'h1234, ADDR_CTRL, 32'h0);
      axi_expect(ADDR_CONFLICTS, 32'h1234, "CONFLICTS after the first of two overlapped writes");
      axi_expect(ADDR_CTRL, 32'h0, "CTRL after the second of two overlapped writes");
      axi_write(ADDR_CONFLICTS, 32'h0);
      axi_write(ADDR_CTRL, 32'h1);

      // Unknown addresses
      foreach (unknown_addresses[index]) begin
        axi_read(unknown_addresses[index], data, RESP_SLVERR);
        check(CHECK_AXI, data == 0, $sformatf("read of %03h returned %08h", unknown_addresses[index], data));
        axi_write(unknown_addresses[index], 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
      end
      check_registers();

      // Counters wrap
      lane_latency_min = 1;
      lane_latency_max = 8;
      lane_ready_percent = 90;
      fill(0, 1, 50);
      write_counter(ADDR_ISSUED, 32'hFFFF_FFF0);
      write_counter(ADDR_RETIRED, 32'hFFFF_FFF8);
      profile = random_profile();
      profile.warp_first = 0;
      profile.warp_last = 1;
      stream(60);
      wait_stream();
      check_registers();

      // Error bits: a result with nothing pending, a result mask outside the dispatched mask
      lane_stray_request = 1;
      settle(20);
      check_registers();
      axi_write(ADDR_ERROR, 32'h0000_0002);
      check_registers();
      issue(make_instr(OP_LANE, 0, 9, 1, 2, 3, 16'h00FF));
      lane_extra_mask = 16'h0100;
      drain();
      check_registers();
      axi_write(ADDR_ERROR, 32'hFFFF_FFFF, 4'b1110);
      check_registers();
      axi_write(ADDR_ERROR, 32'h0000_0001);
      model.error[0] = 0;
      check_registers();
      axi_write(ADDR_ERROR, 32'h0000_0003);
      model.error = 0;
      check_registers();

      // Counters read in traffic
      profile = random_profile();
      profile.warp_first = 0;
      profile.warp_last = 1;
      stream(1500);
      for (int index = 0; index < 20; index++) begin
        counter_in_traffic(ADDR_ISSUED);
        counter_in_traffic(ADDR_RETIRED);
        counter_in_traffic(ADDR_UNIFORM);
      end
      wait_stream();
      check_registers();

      // A counter write in a cycle with its event: the write lands between its address and response
      lane_ready_percent = 100;
      lane_latency_min = 2;
      lane_latency_max = 2;
      profile = random_profile();
      profile.op_scalar = 0;
      profile.warp_first = 0;
      profile.warp_last = 1;
      profile.mask_split = 0;
      stream(300);
      settle(60);
      value = 32'h4000_0000;
      axi_transfer(1, ADDR_ISSUED, value);
      check(CHECK_AXI, last_axi.completed && last_axi.response == RESP_OKAY, "counter write in traffic failed");
      wait_stream();
      drain();
      // The counter takes the value two clk edges after the accepting edge and counts events from there
      low_count = count_within(accept_cycles, last_axi.address_cycle + 2, cycle);
      axi_read(ADDR_ISSUED, data);
      check(CHECK_AXI, data == value + 32'(low_count),
            $sformatf("ISSUED reads %08h after a write in traffic, expected %08h", data, value + 32'(low_count)));
      model.issued = data;
      issued_offset = data - 32'(accept_cycles.size());

      // AXI reset alone in traffic: the core is unaffected and CTRL is 1 again
      set_uniform_enable(0);
      lane_latency_min = 1;
      lane_latency_max = 16;
      lane_ready_percent = 80;
      stream(300);
      settle(30);
      fork
        axi_transfer(0, ADDR_RETIRED);
        begin
          settle(2);
          axi_reset(4);
          axi_expect(ADDR_CTRL, 32'h1, "CTRL after aresetn");
        end
      join
      wait_stream();
      observe(0, 1);
      check_registers();
    endtask

    static task test_scan();
      bit [3:0]  warp;
      bit        previous;
      bit        running_seen;
      bit [21:0] status;

      lane_latency_min = 1;
      lane_latency_max = 8;
      lane_ready_percent = 90;

      // Flags after a reset from a random start
      // Registers never written share bank 0 with a written one. The reset has cleared their flags, so
      // each pair is read from the vector bank in two cycles.
      issue(make_instr(OP_FILL_RANDOM, 0, 0, 0, 0, 0, 16'hFFFF));
      drain();
      for (int slot = 1; slot < 9; slot++)
        conflict_case(make_instr(OP_LANE, 0, register_in_bank(0, 1, 4'(slot)), register_in_bank(0, 0, 4'(slot)), 0,
                                 register_in_bank(0, 2, 4'(slot)), 16'hFFFF), 1,
                      $sformatf("r%0d, never written, with r0 after reset", register_in_bank(0, 0, 4'(slot))));

      fill(0, 3, 50);
      for (int warp = 0; warp < 4; warp++)
        for (int bank = 0; bank < 4; bank++)
          make_flagged(4'(warp), register_in_bank(4'(warp), bank, 4'(15)), 6'(find_register(4'(warp), (bank + 1) % 4, 0, 1)));
      drain();

      // With scan_mode high the collars answer reads with what they captured and write nothing. The
      // stream has split masks, so the merge takes old lanes from the bypass.
      @(negedge clk);
      scan_mode = 1;
      model.scan_bypass = 1;
      settle(4);
      profile = random_profile();
      profile.op_scalar = 0;
      profile.warp_first = 0;
      profile.warp_last = 3;
      stream(1500);
      wait_stream();
      drain();

      // Source pairs in scan mode, one instruction at a time
      scan_pairs = 1;
      for (int index = 0; index < 300; index++) begin
        warp = 4'(random_range(0, 3));
        issue(make_instr(OP_OBSERVE, warp, 6'(random32()), 6'(random32()), 6'(random32()), 6'(random32()), 16'h0));
        while (!bench_idle())
          @(posedge clk);
      end
      scan_pairs = 0;
      drain();

      // BIST in scan mode. Every compare sees q, whose bits 10 and 9 differ in any BIST access, so all
      // 20 SRAMs fail. Nothing is written, and the flags are cleared.
      bist_start_bit(1, previous);
      wait_bist(running_seen, 1);
      model.bist_in_scan();
      bist_status(status);
      check(CHECK_TAP, status == 22'h3F_FFFF, $sformatf("BIST_STATUS %06h after a BIST in scan mode", status));
      check_registers();

      @(negedge clk);
      scan_mode = 0;
      model.scan_bypass = 0;
      settle(4);

      // Registers written during scan_mode read back as before, unless they were flagged
      observe(0, 3);
      check_registers();
      profile = random_profile();
      profile.warp_first = 0;
      profile.warp_last = 3;
      fill(2, 3, 50);
      stream(800);
      wait_stream();
      drain();
      observe(0, 3);
      check_registers();
    endtask

    static task test_random();
      bit [31:0] status;
      lane_latency_min = 1;
      lane_latency_max = 12;
      lane_ready_percent = 85;
      fill(0, 7, 50);
      for (int phase = 0; phase < 12; phase++) begin
        lane_latency_min = random_range(1, 8);
        lane_latency_max = random_range(lane_latency_min, 32);
        lane_ready_percent = random_range(30, 100);
        lane_subset_percent = random_range(0, 20);
        issue_percent = random_range(50, 100);
        withdraw_percent = random_range(0, 15);
        axi_write_skew = random_range(-2, 2);
        axi_response_delay_max = random_range(0, 3);
        profile = random_profile();
        profile.warp_first = 0;
        profile.warp_last = 7;
        profile.op_scalar = random_range(10, 60);
        profile.same_bank_percent = random_range(0, 60);
        stream(1000);
        settle(random_range(20, 200));
        counter_in_traffic(ADDR_ISSUED);
        if (chance(50))
          lane_extra_mask = 16'h1 << random_range(0, 15);
        counter_in_traffic(ADDR_RETIRED);
        counter_in_traffic(ADDR_UNIFORM);
        if (phase == 5) begin
          core_reset(40 + random_range(0, 20));
          fill(0, 7, 50);
        end
        wait_stream();
        drain(12000);
        check_registers();
        if (chance(50))
          set_uniform_enable(!model.uniform_enable);
        if (model.error != 0 && chance(50)) begin
          axi_write(ADDR_ERROR, 32'h3);
          model.error = 0;
        end
      end
      issue_percent = 100;
      withdraw_percent = 0;
      lane_subset_percent = 0;
      set_uniform_enable(1);
      observe(0, 7);
      check_registers();
    endtask

    // Clocks and resets only, for idle power. The lanes stay ready, so a lane op that rose in the
    // window would reach the scoreboard and be counted.
    static task test_idle();
      int     lane_ops;
      int     retires;
      int     failed;
      longint first;

      lane_ready_percent = 100;
      settle(IDLE_SETTLE_CYCLES);

      lane_ops = checks[CHECK_LANE_OP];
      retires = checks[CHECK_RETIRE];
      failed = failures;
      first = cycle + 1;
      $display("FIGURE idle_start_ns %0.1f", real'(first) * period_ns);
      $display("FIGURE idle_end_ns %0.1f", real'(first + IDLE_WINDOW_CYCLES) * period_ns);
      while (cycle < first + IDLE_WINDOW_CYCLES)
        @(posedge clk);
      settle(2);

      failed = failures - failed;
      check(CHECK_FIGURE, checks[CHECK_LANE_OP] == lane_ops,
            $sformatf("%0d lane ops in the idle window", checks[CHECK_LANE_OP] - lane_ops));
      check(CHECK_FIGURE, checks[CHECK_RETIRE] == retires,
            $sformatf("%0d retire reports in the idle window", checks[CHECK_RETIRE] - retires));
      check(CHECK_FIGURE, failed == 0, $sformatf("checks that failed in the idle window: %0d", failed));
      check(CHECK_FIGURE, bench_idle() && axi_requested == axi_finished && tap_requested == tap_finished,
            "the bench issued something in the idle window");
    endtask

    // Smallest check counts that show a run did its work
    static task require(check_kind_t kind, int minimum);
      if (checks[kind] < minimum)
        fail($sformatf("only %0d %s checks ran, expected at least %0d", checks[kind], kind_name(kind), minimum));
    endtask

    static task finish_run();
      $display("FIGURE cycles %0d", cycle);
      $display("checks: lane ops %0d, operands %0d (%0d lanes), retires %0d, axi %0d, tap %0d, ports %0d, figures %0d, probes %0d",
               checks[CHECK_LANE_OP], checks[CHECK_OPERAND], operand_lanes, checks[CHECK_RETIRE], checks[CHECK_AXI],
               checks[CHECK_TAP], checks[CHECK_PORT], checks[CHECK_FIGURE], checks[CHECK_PROBE]);
      $display("probes: %0d SRAM pair gates idle for %0d cycles and in scan mode for %0d, %0d collars with %0d scan captures (%0d merges, %0d writes, %0d BIST accesses)",
               sram_gate_probes, sram_idle_cycles, sram_scan_cycles, collar_probes, scan_captures, scan_merges,
               scan_writes, scan_bist_accesses);
      if (sram_gate_probes != 0 && sram_gate_probes != SRAM_PAIRS)
        fail($sformatf("bench: %0d SRAM pair gates found, expected %0d", sram_gate_probes, SRAM_PAIRS));
      if (collar_probes != 0 && collar_probes != COLLARS)
        fail($sformatf("bench: %0d SRAM collars found, expected %0d", collar_probes, COLLARS));
      if (sram_gate_probes > 0 && sram_idle_cycles < 50)
        fail($sformatf("bench: SRAM pair gates checked in only %0d idle cycles", sram_idle_cycles));
      if (collar_probes > 0 && test_name == "scan")
        if (scan_merges < 100 || scan_writes < 1000 || scan_bist_accesses < 20 * 2000)
          fail("bench: too few merges, writes or BIST accesses in scan mode");
      case (test_name)
        "workload": begin
          require(CHECK_LANE_OP, 1800);
          require(CHECK_FIGURE, 98);
        end
        "masks": begin
          require(CHECK_LANE_OP, 2100);
          require(CHECK_FIGURE, 4);
        end
        "conflicts": begin
          require(CHECK_LANE_OP, 3500);
          require(CHECK_AXI, 36);
        end
        "uniform": require(CHECK_RETIRE, 3800);
        "backpressure": require(CHECK_RETIRE, 3200);
        "resets": begin
          require(CHECK_RETIRE, 1000);
          require(CHECK_TAP, 6);
          require(CHECK_AXI, 350);
        end
        "bist": begin
          require(CHECK_OPERAND, 4500);
          require(CHECK_TAP, 11);
        end
        "tap": require(CHECK_TAP, 26);
        "axi": require(CHECK_AXI, 350);
        "scan": require(CHECK_RETIRE, 2800);
        "random": require(CHECK_RETIRE, 10000);
        "idle": require(CHECK_FIGURE, 4);
        default: ;
      endcase
      require(CHECK_PORT, 1);
      if (failures == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL: %0d failed checks in test %s", failures, test_name);
      $finish;
    endtask

    static task run();
      if (!$value$plusargs("test=%s", test_name))
        test_name = "workload";
      if (!$value$plusargs("seed=%d", seed))
        seed = 1;
      seed_random(seed, test_name.len() * 131 + int'(test_name[0]));
      model = new();
      if (test_name == "scan")
        scan_power_up();
      power_up();
      case (test_name)
        "workload":     test_workload();
        "masks":        test_masks();
        "conflicts":    test_conflicts();
        "uniform":      test_uniform();
        "backpressure": test_backpressure();
        "resets":       test_resets();
        "bist":         test_bist();
        "tap":          test_tap();
        "axi":          test_axi();
        "scan":         test_scan();
        "random":       test_random();
        "idle":         test_idle();
        default:        fail($sformatf("unknown test %s", test_name));
      endcase
      finish_run();
    endtask

  endclass

endpackage
