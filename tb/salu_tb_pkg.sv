// Shared state of the salu testbench: scoreboard, stimulus generator and check counts
package salu_tb_pkg;

  import salu_model_pkg::*;

  // Lane opcodes the lane model gives a meaning of its own
  localparam bit [7:0] OP_LANE         = 8'h20;
  localparam bit [7:0] OP_OBSERVE      = 8'h30;
  localparam bit [7:0] OP_FILL_UNIFORM = 8'h40;
  localparam bit [7:0] OP_FILL_RANDOM  = 8'h41;

  salu_model model;

  // Clocks, resets and scan_mode live here so that the test class can wait on them and drive them
  logic clk = 0;
  logic aclk = 0;
  logic tck = 0;
  logic rst_n = 0;
  logic aresetn = 0;
  logic trst_n = 0;
  logic scan_mode = 0;
  real  period_ns = 0.7407;
  real  tck_period_ns = 20.0;
  real  tck_stretch_ns = 0;
  bit   tap_abort = 0;

  longint cycle = 0;

  // Check bookkeeping
  typedef enum int {
    CHECK_LANE_OP,
    CHECK_OPERAND,
    CHECK_RETIRE,
    CHECK_AXI,
    CHECK_TAP,
    CHECK_PORT,
    CHECK_FIGURE,
    CHECK_PROBE,
    CHECK_KINDS
  } check_kind_t;

  int     checks [CHECK_KINDS] = '{default: 0};
  longint operand_lanes = 0;
  int     failures = 0;

  function automatic string kind_name(check_kind_t kind);
    case (kind)
      CHECK_LANE_OP: return "lane_ops";
      CHECK_OPERAND: return "operands";
      CHECK_RETIRE:  return "retires";
      CHECK_AXI:     return "axi";
      CHECK_TAP:     return "tap";
      CHECK_PORT:    return "ports";
      CHECK_FIGURE:  return "figures";
      CHECK_PROBE:   return "probes";
      default:       return "other";
    endcase
  endfunction

  function automatic void fail(string message);
    failures++;
    if (failures <= 20)
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  function automatic void check(check_kind_t kind, bit condition, string message);
    checks[kind]++;
    if (!condition)
      fail(message);
  endfunction

  // White-box probes, bound into the clock gate cells and the SRAM collars by the own bench runs.
  // The sign-off bench, and a netlist without those instances, bind none and go without these checks.
  localparam int SRAM_PAIRS = 10;
  localparam int COLLARS = 20;

  int     sram_gate_probes = 0;
  longint sram_clock_edges [SRAM_PAIRS] = '{default: 0};
  longint sram_idle_cycles = 0;
  longint sram_scan_cycles = 0;
  int     collar_probes = 0;
  longint scan_captures = 0;
  longint scan_merges = 0;
  longint scan_writes = 0;
  longint scan_bist_accesses = 0;

  function automatic int find_text(string text, string key);
    for (int at = 0; at + key.len() <= text.len(); at++)
      if (text.substr(at, at + key.len() - 1) == key)
        return at;
    return -1;
  endfunction

  // First digit after a key, so that g_group[2] and escaped netlist names both give 2
  function automatic int index_after(string text, string key);
    int at;
    at = find_text(text, key);
    if (at < 0)
      return -1;
    for (int position = at + key.len(); position < text.len(); position++)
      if (text[position] >= "0" && text[position] <= "9")
        return text[position] - "0";
    return -1;
  endfunction

  // Pairs 0 to 7 are those of lane groups 0 to 3, pairs 8 and 9 those of the uniform bank
  function automatic int sram_pair_of(string path);
    int pair;
    int group;
    pair = index_after(path, "g_pair");
    if (find_text(path, "u_gate_sram") < 0 || pair < 0)
      return -1;
    if (find_text(path, "u_uniform_bank") >= 0)
      return 8 + pair;
    group = index_after(path, "g_group");
    return (group < 0) ? -1 : 2 * group + pair;
  endfunction

  function automatic string sram_pair_name(int pair);
    if (pair >= 8)
      return $sformatf("uniform bank pair %0d", pair - 8);
    return $sformatf("group %0d pair %0d", pair / 2, pair % 2);
  endfunction

  // xorshift64*, seeded from +seed and the test name
  bit [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void seed_random(int seed, int salt);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 17) ^ 64'(salt);
    if (random_state == 0)
      random_state = 1;
    repeat (4) void'(random32());
  endfunction

  function automatic bit [31:0] random32();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return 32'((random_state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  // Scheduler stimulus
  instr_t directed [$];
  int     remaining = 0;
  bit     drop_offer = 0;
  bit     sched_offering = 0;
  int     issue_percent = 100;
  int     withdraw_percent = 0;

  // Scoreboard
  op_t    ops [int];
  int     dispatch_queue [$];
  int     retire_queue [$];
  bit     pending [WARPS][REGS] = '{default: '{default: 0}};
  longint accept_cycles [$];
  longint retire_cycles [$];
  longint uniform_accept_cycles [$];
  longint uniform_retire_cycles [$];
  longint round_trips [$];
  longint operand_delays [$];

  // Counter value = offset + events in the history, so that writes and resets are accounted for
  bit [31:0] issued_offset = 0;
  bit [31:0] retired_offset = 0;
  bit [31:0] uniform_offset = 0;
  bit [31:0] uniform_accept_offset = 0;

  function automatic string instr_text(instr_t instr);
    return $sformatf("op %02h w%0d r%0d <- r%0d r%0d r%0d mask %04h", instr.opcode, instr.warp,
                     instr.dst, instr.src[0], instr.src[1], instr.src[2], instr.mask);
  endfunction

  function automatic void note_accept(instr_t instr);
    op_t op;
    op = model.accept(instr, cycle);
    if (!op.certain)
      fail($sformatf("bench: dispatch of %s cannot be predicted", instr_text(instr)));
    ops[op.id] = op;
    dispatch_queue.push_back(op.id);
    retire_queue.push_back(op.id);
    pending[instr.warp][instr.dst] = 1;
    accept_cycles.push_back(cycle);
    if (op.uniform)
      uniform_accept_cycles.push_back(cycle);
  endfunction

  // Scan mode source pairs
  // In scan mode a read returns the collar's q, the write word XOR {ce, we, row}. Every collar of a lane
  // group takes the same write word, and so does every uniform SRAM, and it holds while nothing commits.
  // Two sources of one kind read with nothing else in flight therefore differ only in the row bits,
  // which sit in the first lane of each group, or in every lane of an expanded scalar.
  bit scan_pairs = 0;

  function automatic void check_scan_pairs(op_t op, logic [511:0] source_bus [3]);
    bit [3:0]  warp;
    bit        flagged [3];
    bit [31:0] expected;
    logic [31:0] seen;
    warp = op.instr.warp;
    for (int source = 0; source < 3; source++)
      flagged[source] = model.flag[warp][op.instr.src[source]];
    for (int other = 1; other < 3; other++) begin
      if (flagged[other] != flagged[0])
        continue;
      for (int lane = 0; lane < LANES; lane++) begin
        expected = 0;
        if (flagged[0] || lane % 4 == 0)
          expected[7:0] = row_of(warp, op.instr.src[0]) ^ row_of(warp, op.instr.src[other]);
        seen = source_bus[0][32*lane +: 32] ^ source_bus[other][32*lane +: 32];
        if (seen !== expected) begin
          fail($sformatf("%s in scan mode: src0 ^ src%0d lane %0d is %08h, expected %08h", instr_text(op.instr), other,
                         lane, seen, expected));
          break;
        end
      end
      checks[CHECK_OPERAND]++;
    end
  endfunction

  // A lane_op handshake; returns the id of the instruction it carries
  function automatic int lane_dispatch_seen(logic [7:0] code, logic [15:0] mask, logic [511:0] source_bus [3]);
    int          id;
    op_t         op;
    bit [2:0]    used;
    logic [31:0] seen;
    int          mismatches;
    while (dispatch_queue.size() > 0 && ops[dispatch_queue[0]].uniform)
      void'(dispatch_queue.pop_front());
    if (dispatch_queue.size() == 0) begin
      check(CHECK_LANE_OP, 0, $sformatf("lane op %02h mask %04h with no instruction due for the lanes", code, mask));
      return -1;
    end
    id = dispatch_queue.pop_front();
    op = ops[id];
    operand_delays.push_back(cycle - 1 - op.accept_cycle);
    check(CHECK_LANE_OP, code === op.instr.opcode && mask === op.instr.mask,
          $sformatf("lane op %02h mask %04h, expected %s", code, mask, instr_text(op.instr)));
    used = used_sources(op.instr.opcode);
    for (int source = 0; source < 3; source++) begin
      if (!used[source])
        continue;
      mismatches = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (!op.operand_known[source][lane])
          continue;
        seen = source_bus[source][32*lane +: 32];
        operand_lanes++;
        if (seen !== op.operand[source][lane]) begin
          if (mismatches == 0)
            fail($sformatf("%s: src%0d lane %0d is %08h, expected %08h", instr_text(op.instr), source, lane,
                           seen, op.operand[source][lane]));
          mismatches++;
        end
      end
      checks[CHECK_OPERAND]++;
    end
    if (scan_pairs)
      check_scan_pairs(op, source_bus);
    return id;
  endfunction

  function automatic void lane_result_driven(int id, bit [31:0] data [LANES], bit [15:0] mask);
    if (!ops.exists(id))
      return;
    ops[id] = model.lane_result(ops[id], data, mask);
  endfunction

  function automatic void retire_seen(logic [3:0] warp, logic [5:0] dst);
    int  id;
    op_t op;
    if (retire_queue.size() == 0) begin
      check(CHECK_RETIRE, 0, $sformatf("retire report w%0d r%0d with nothing outstanding", warp, dst));
      return;
    end
    id = retire_queue.pop_front();
    op = ops[id];
    check(CHECK_RETIRE, warp === op.instr.warp && dst === op.instr.dst,
          $sformatf("retire report w%0d r%0d, expected %s", warp, dst, instr_text(op.instr)));
    if (op.uniform) begin
      if (dispatch_queue.size() > 0 && dispatch_queue[0] == id)
        void'(dispatch_queue.pop_front());
    end else begin
      if (dispatch_queue.size() > 0 && dispatch_queue[0] == id) begin
        fail($sformatf("%s retired without reaching the lanes", instr_text(op.instr)));
        void'(dispatch_queue.pop_front());
      end else if (!op.has_result) begin
        fail($sformatf("%s retired before its lane result", instr_text(op.instr)));
      end
    end
    model.commit(op);
    pending[op.instr.warp][op.instr.dst] = 0;
    round_trips.push_back(cycle - op.accept_cycle);
    retire_cycles.push_back(cycle);
    if (op.uniform)
      uniform_retire_cycles.push_back(cycle);
    ops.delete(id);
  endfunction

  // Everything in flight is lost at a core reset
  function automatic void core_reset_asserted();
    model.core_reset();
    ops.delete();
    dispatch_queue.delete();
    retire_queue.delete();
    for (int index = 0; index < WARPS * REGS; index++)
      pending[index / REGS][index % REGS] = 0;
    directed.delete();
    remaining = 0;
    drop_offer = 1;
    accept_cycles.delete();
    retire_cycles.delete();
    uniform_accept_cycles.delete();
    uniform_retire_cycles.delete();
    issued_offset = 0;
    retired_offset = 0;
    uniform_offset = 0;
    uniform_accept_offset = 0;
  endfunction

  function automatic longint count_until(longint history [$], longint last);
    longint total;
    total = 0;
    foreach (history[index])
      if (history[index] <= last)
        total++;
    return total;
  endfunction

  function automatic longint count_within(longint history [$], longint first, longint last);
    longint total;
    total = 0;
    foreach (history[index])
      if (history[index] >= first && history[index] <= last)
        total++;
    return total;
  endfunction

  typedef enum int {
    PATTERN_RANDOM,
    PATTERN_BANKS,
    PATTERN_ROTATE
  } pattern_t;

  typedef struct {
    pattern_t  pattern;
    int        op_scalar;
    int        op_wide;
    int        op_lane;
    int        op_fill_uniform;
    int        op_fill_random;
    int        mask_full;
    int        mask_aligned;
    int        mask_split;
    int        mask_random;
    int        mask_single;
    int        mask_zero;
    int        warp_first;
    int        warp_last;
    int        same_bank_percent;
    int        twice_percent;
    int        uniform_pick_percent;
    bit [7:0]  fixed_opcode;
    bit [15:0] fixed_mask;
    int        source_bank [3];
    int        dst_bank;
    int        rotate_period;
  } profile_t;

  profile_t profile;
  int       generated = 0;

  function automatic profile_t random_profile();
    profile_t p;
    p.pattern = PATTERN_RANDOM;
    p.op_scalar = 40;
    p.op_wide = 8;
    p.op_lane = 20;
    p.op_fill_uniform = 16;
    p.op_fill_random = 16;
    p.mask_full = 50;
    p.mask_aligned = 12;
    p.mask_split = 14;
    p.mask_random = 10;
    p.mask_single = 8;
    p.mask_zero = 6;
    p.warp_first = 0;
    p.warp_last = 15;
    p.same_bank_percent = 25;
    p.twice_percent = 10;
    p.uniform_pick_percent = 60;
    p.fixed_opcode = OP_LANE;
    p.fixed_mask = 16'hFFFF;
    p.source_bank = '{-1, -1, -1};
    p.dst_bank = -1;
    p.rotate_period = 4;
    return p;
  endfunction

  function automatic bit [15:0] draw_mask(profile_t p);
    int total;
    int pick;
    bit [15:0] groups;
    total = p.mask_full + p.mask_aligned + p.mask_split + p.mask_random + p.mask_single + p.mask_zero;
    pick = random_range(0, total - 1);
    if (pick < p.mask_full)
      return 16'hFFFF;
    pick -= p.mask_full;
    if (pick < p.mask_aligned) begin
      groups = 0;
      while (groups == 0 || groups == 16'hFFFF)
        groups = {{4{random32() % 2 == 1}}, {4{random32() % 2 == 1}}, {4{random32() % 2 == 1}},
                  {4{random32() % 2 == 1}}};
      return groups;
    end
    pick -= p.mask_aligned;
    if (pick < p.mask_split) begin
      case (random_range(0, 3))
        0: return 16'h7FFF;
        1: return 16'h5555;
        2: return 16'hFFF1;
        default: return 16'h0FF8;
      endcase
    end
    pick -= p.mask_split;
    if (pick < p.mask_random)
      return 16'(random32() | 1);
    pick -= p.mask_random;
    if (pick < p.mask_single)
      return 16'h1 << random_range(0, 15);
    return 16'h0;
  endfunction

  function automatic bit [7:0] draw_opcode(profile_t p);
    int total;
    int pick;
    total = p.op_scalar + p.op_wide + p.op_lane + p.op_fill_uniform + p.op_fill_random;
    pick = random_range(0, total - 1);
    if (pick < p.op_scalar)
      return 8'(random_range(1, 10));
    pick -= p.op_scalar;
    if (pick < p.op_wide)
      return chance(50) ? OP_MAD : OP_SEL;
    pick -= p.op_wide;
    if (pick < p.op_lane) begin
      case (random_range(0, 3))
        0: return 8'h00;
        1: return 8'h0D;
        2: return 8'hFF;
        default: return OP_LANE;
      endcase
    end
    pick -= p.op_lane;
    if (pick < p.op_fill_uniform)
      return OP_FILL_UNIFORM;
    return OP_FILL_RANDOM;
  endfunction

  // A register of the warp in the bank (-1: any) with no write pending
  function automatic bit pick_register(bit [3:0] warp, int bank, bit [15:0] mask, bit want_uniform,
                                       output bit [5:0] register);
    int tries;
    int chosen_bank;
    for (tries = 0; tries < 24; tries++) begin
      chosen_bank = (bank < 0) ? random_range(0, 3) : bank;
      register = register_in_bank(warp, chosen_bank, 4'(random_range(0, 15)));
      if (pending[warp][register])
        continue;
      if (want_uniform && tries < 16 && model.source_uniformity(warp, register, mask) != 2'b11)
        continue;
      return 1;
    end
    return 0;
  endfunction

  function automatic bit generate_random(output instr_t instr);
    bit [2:0] used;
    bit       want_uniform;
    int       shared_bank;
    op_t      guess;
    for (int attempt = 0; attempt < 8; attempt++) begin
      instr.warp = 4'(random_range(profile.warp_first, profile.warp_last));
      instr.opcode = draw_opcode(profile);
      instr.mask = draw_mask(profile);
      used = used_sources(instr.opcode);
      want_uniform = chance(profile.uniform_pick_percent);
      shared_bank = chance(profile.same_bank_percent) ? random_range(0, 3) : -1;
      for (int source = 0; source < 3; source++) begin
        instr.src[source] = 6'(random32());
        if (!used[source])
          continue;
        if (source > 0 && chance(profile.twice_percent)) begin
          instr.src[source] = instr.src[0];
          continue;
        end
        if (!pick_register(instr.warp, shared_bank, instr.mask, want_uniform, instr.src[source]))
          return 0;
      end
      if (!pick_register(instr.warp, profile.dst_bank, 16'h0, 0, instr.dst))
        return 0;
      guess = model.predict(instr);
      if (guess.certain)
        return 1;
    end
    instr.opcode = OP_LANE;
    return 1;
  endfunction

  // Sources in fixed banks, destination in one bank
  function automatic bit generate_banks(output instr_t instr, input int dst_bank, input int source_bank [3]);
    bit [2:0] used;
    instr.warp = 4'(random_range(profile.warp_first, profile.warp_last));
    instr.opcode = profile.fixed_opcode;
    instr.mask = profile.fixed_mask;
    used = used_sources(instr.opcode);
    for (int source = 0; source < 3; source++) begin
      instr.src[source] = 6'(random32());
      if (used[source] && !pick_register(instr.warp, source_bank[source], 16'h0, 0, instr.src[source]))
        return 0;
    end
    return pick_register(instr.warp, dst_bank, 16'h0, 0, instr.dst);
  endfunction

  function automatic bit generate_next(output instr_t instr);
    int dst_bank;
    int source_bank [3];
    int slot;
    bit made;
    case (profile.pattern)
      PATTERN_BANKS:
        made = generate_banks(instr, profile.dst_bank, profile.source_bank);
      PATTERN_ROTATE: begin
        // The commit that meets the reads of instruction k belongs to k - period, so the
        // destination bank repeats with that period and the sources take the other three
        slot = generated % profile.rotate_period;
        dst_bank = (profile.rotate_period >= 4) ? slot * 4 / profile.rotate_period : slot;
        for (int source = 0; source < 3; source++)
          source_bank[source] = (dst_bank + 1 + source) % 4;
        made = generate_banks(instr, dst_bank, source_bank);
      end
      default:
        made = generate_random(instr);
    endcase
    if (made)
      generated++;
    return made;
  endfunction

  // AXI transfers, carried out one at a time by the AXI master
  // With overlap set, a second write (address2, data2) is offered while the first one's response waits
  typedef struct {
    bit        write;
    bit [11:0] address;
    bit [31:0] data;
    bit [3:0]  strobe;
    bit        overlap;
    bit [11:0] address2;
    bit [31:0] data2;
  } axi_request_t;

  typedef struct {
    bit        completed;
    bit [1:0]  response;
    bit [31:0] data;
    longint    address_cycle;
    longint    response_cycle;
  } axi_result_t;

  axi_request_t axi_requests [$];
  axi_result_t  axi_results [$];
  int           axi_requested = 0;
  int           axi_finished = 0;
  int           axi_response_delay_max = 0;
  int           axi_write_skew = 0;

  // TAP sequences, carried out one at a time by the TAP driver. A sequence of TMS bits alone takes
  // its TDI bits from tdi.
  typedef struct {
    bit        shift;
    bit        instruction;
    bit [63:0] data;
    bit [63:0] tdi;
    int        count;
  } tap_request_t;

  // Update-DR is entered at update_cycle and left at update_end_cycle, and the update lands in between,
  // on the falling edge at update_fall_ns. start_ns is the first rising edge of the sequence.
  typedef struct {
    bit [63:0] data;
    longint    update_cycle;
    longint    update_end_cycle;
    real       start_ns;
    real       update_fall_ns;
  } tap_result_t;

  tap_request_t tap_requests [$];
  tap_result_t  tap_results [$];
  int           tap_requested = 0;
  int           tap_finished = 0;

  // sched_ready as sampled at the last clk edges, in a ring
  localparam int READY_SAMPLES = 256;

  real ready_sample_ns [READY_SAMPLES] = '{default: 0};
  bit  ready_sample_high [READY_SAMPLES] = '{default: 0};
  int  ready_samples = 0;

  // Lane model settings
  int        lane_latency_min = 4;
  int        lane_latency_max = 4;
  int        lane_ready_percent = 100;
  int        lane_subset_percent = 0;
  bit [15:0] lane_extra_mask = 0;
  bit        lane_stray_request = 0;
  int        lane_in_flight = 0;

  function automatic bit bench_idle();
    return directed.size() == 0 && remaining == 0 && !sched_offering && retire_queue.size() == 0 && lane_in_flight == 0;
  endfunction

  function automatic instr_t make_instr(bit [7:0] opcode, bit [3:0] warp, bit [5:0] dst, bit [5:0] src0,
                                        bit [5:0] src1, bit [5:0] src2, bit [15:0] mask);
    instr_t instr;
    instr.opcode = opcode;
    instr.warp = warp;
    instr.dst = dst;
    instr.src[0] = src0;
    instr.src[1] = src1;
    instr.src[2] = src2;
    instr.mask = mask;
    return instr;
  endfunction

endpackage
