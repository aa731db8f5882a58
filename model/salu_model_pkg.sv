// Architectural reference model of salu
package salu_model_pkg;

  localparam int LANES = 16;
  localparam int WARPS = 16;
  localparam int REGS  = 64;
  localparam int BANKS = 4;

  // Scalar opcodes
  localparam bit [7:0] OP_MOV = 8'h01;
  localparam bit [7:0] OP_ADD = 8'h02;
  localparam bit [7:0] OP_SUB = 8'h03;
  localparam bit [7:0] OP_AND = 8'h04;
  localparam bit [7:0] OP_OR  = 8'h05;
  localparam bit [7:0] OP_XOR = 8'h06;
  localparam bit [7:0] OP_SHL = 8'h07;
  localparam bit [7:0] OP_SHR = 8'h08;
  localparam bit [7:0] OP_SRA = 8'h09;
  localparam bit [7:0] OP_MUL = 8'h0A;
  localparam bit [7:0] OP_MAD = 8'h0B;
  localparam bit [7:0] OP_SEL = 8'h0C;

  // Register map
  localparam bit [11:0] ADDR_ID        = 12'h000;
  localparam bit [11:0] ADDR_CTRL      = 12'h004;
  localparam bit [11:0] ADDR_STATUS    = 12'h008;
  localparam bit [11:0] ADDR_ERROR     = 12'h00C;
  localparam bit [11:0] ADDR_ISSUED    = 12'h010;
  localparam bit [11:0] ADDR_UNIFORM   = 12'h014;
  localparam bit [11:0] ADDR_CONFLICTS = 12'h018;
  localparam bit [11:0] ADDR_RETIRED   = 12'h01C;

  localparam bit [31:0] ID_VALUE = 32'h0001_0010;
  localparam bit [1:0]  RESP_OKAY   = 2'b00;
  localparam bit [1:0]  RESP_SLVERR = 2'b10;

  // TAP
  localparam bit [3:0]  IR_IDCODE      = 4'h1;
  localparam bit [3:0]  IR_BIST_CTRL   = 4'h8;
  localparam bit [3:0]  IR_BIST_STATUS = 4'h9;
  localparam bit [3:0]  IR_BYPASS      = 4'hF;
  localparam bit [3:0]  IR_CAPTURE     = 4'b0101;
  localparam bit [31:0] IDCODE_VALUE   = 32'h1000_0001;

  localparam int BIST_CYCLES = 2560;

  typedef struct {
    bit [7:0]  opcode;
    bit [5:0]  src [3];
    bit [5:0]  dst;
    bit [15:0] mask;
    bit [3:0]  warp;
  } instr_t;

  // One accepted instruction as the model predicts it
  typedef struct {
    int        id;
    instr_t    instr;
    bit        uniform;
    bit        certain;
    bit [31:0] operand [3][LANES];
    bit [15:0] operand_known [3];
    bit [31:0] scalar;
    bit        scalar_known;
    bit        has_result;
    bit [31:0] result [LANES];
    bit [15:0] result_mask;
    longint    accept_cycle;
  } op_t;

  function automatic bit [2:0] used_sources(bit [7:0] opcode);
    if (opcode == OP_MOV)
      return 3'b001;
    if (opcode >= OP_ADD && opcode <= OP_MUL)
      return 3'b011;
    return 3'b111;
  endfunction

  function automatic bit runs_on_scalar(bit [7:0] opcode);
    return opcode >= OP_MOV && opcode <= OP_MUL;
  endfunction

  function automatic int bank_of(bit [3:0] warp, bit [5:0] register);
    return (int'(register[1:0]) + int'(warp[1:0])) % BANKS;
  endfunction

  function automatic bit [7:0] row_of(bit [3:0] warp, bit [5:0] register);
    return {warp, register[5:2]};
  endfunction

  // Register number of warp w that lands in bank b at the given row slot
  function automatic bit [5:0] register_in_bank(bit [3:0] warp, int bank, bit [3:0] slot);
    bit [1:0] low;
    low = 2'((bank - int'(warp[1:0]) + BANKS) % BANKS);
    return {slot, low};
  endfunction

  // Result of one lane for the opcodes of the table
  function automatic bit [31:0] execute(bit [7:0] opcode, bit [31:0] a, bit [31:0] b, bit [31:0] c);
    case (opcode)
      OP_MOV: return a;
      OP_ADD: return a + b;
      OP_SUB: return a - b;
      OP_AND: return a & b;
      OP_OR:  return a | b;
      OP_XOR: return a ^ b;
      OP_SHL: return a << b[4:0];
      OP_SHR: return a >> b[4:0];
      OP_SRA: return 32'($signed(a) >>> b[4:0]);
      OP_MUL: return a * b;
      OP_MAD: return a * b + c;
      OP_SEL: return (c != 0) ? a : b;
      default: return 32'h0;
    endcase
  endfunction

  function automatic int first_lane(bit [15:0] mask);
    for (int lane = 0; lane < LANES; lane++)
      if (mask[lane])
        return lane;
    return 0;
  endfunction

  // A group is split when some but not all of its four lanes are set
  function automatic bit splits_group(bit [15:0] mask);
    for (int group = 0; group < 4; group++)
      if (mask[4*group +: 4] != 4'h0 && mask[4*group +: 4] != 4'hF)
        return 1;
    return 0;
  endfunction

  class salu_model;

    bit [31:0] value [WARPS][REGS][LANES];
    bit [15:0] known [WARPS][REGS];
    bit        flag  [WARPS][REGS];

    bit        uniform_enable;
    bit [31:0] issued;
    bit [31:0] uniform;
    bit [31:0] retired;
    bit [1:0]  error;
    bit        bist_done;
    bit        bist_failed;

    // With scan_mode high no SRAM is accessed, so commits change flags but not contents
    bit        scan_bypass;

    int        next_id;

    function new();
      next_id = 0;
      scan_bypass = 0;
      core_reset();
      axi_reset();
    endfunction

    // Core reset: flags and counters cleared, contents no longer valid
    function void core_reset();
      for (int index = 0; index < WARPS * REGS; index++) begin
        known[index / REGS][index % REGS] = '0;
        flag[index / REGS][index % REGS] = 0;
      end
      issued = 0;
      uniform = 0;
      retired = 0;
      error = 0;
      bist_done = 0;
      bist_failed = 0;
    endfunction

    function void axi_reset();
      uniform_enable = 1;
    endfunction

    // A completed BIST leaves every register zero and every flag clear
    function void bist_complete();
      for (int index = 0; index < WARPS * REGS; index++) begin
        for (int lane = 0; lane < LANES; lane++)
          value[index / REGS][index % REGS][lane] = 0;
        known[index / REGS][index % REGS] = '1;
        flag[index / REGS][index % REGS] = 0;
      end
      bist_done = 1;
      bist_failed = 0;
    endfunction

    // A BIST run in scan mode accesses no SRAM and compares against the scan bypass, so every SRAM fails.
    // The flags are still cleared, which leaves a flagged register with its stale vector row.
    function void bist_in_scan();
      for (int index = 0; index < WARPS * REGS; index++)
        if (flag[index / REGS][index % REGS]) begin
          flag[index / REGS][index % REGS] = 0;
          known[index / REGS][index % REGS] = 0;
        end
      bist_done = 1;
      bist_failed = 1;
    endfunction

    // Uniformity of one source under a mask: returns {uniform, certain}
    function bit [1:0] source_uniformity(bit [3:0] warp, bit [5:0] register, bit [15:0] mask);
      bit        have_reference;
      bit [31:0] reference;
      bit        missing;
      if (scan_bypass)
        return 2'b00;
      if (flag[warp][register])
        return 2'b11;
      have_reference = 0;
      reference = 0;
      missing = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (!mask[lane])
          continue;
        if (!known[warp][register][lane]) begin
          missing = 1;
          continue;
        end
        if (!have_reference) begin
          have_reference = 1;
          reference = value[warp][register][lane];
        end else if (value[warp][register][lane] != reference) begin
          return 2'b01;
        end
      end
      return missing ? 2'b00 : 2'b11;
    endfunction

    // Prediction for an instruction accepted now, without changing any state
    function op_t predict(instr_t instr);
      op_t       op;
      bit [2:0]  used;
      bit [31:0] scalar_source [3];
      bit [1:0]  state;
      int        lane0;
      op.id = -1;
      op.instr = instr;
      op.has_result = 0;
      op.result_mask = 0;
      op.accept_cycle = 0;
      used = used_sources(instr.opcode);
      lane0 = first_lane(instr.mask);
      op.scalar_known = 1;
      for (int source = 0; source < 3; source++) begin
        op.operand_known[source] = 0;
        scalar_source[source] = 0;
        for (int lane = 0; lane < LANES; lane++)
          op.operand[source][lane] = 0;
        if (!used[source])
          continue;
        for (int lane = 0; lane < LANES; lane++)
          op.operand[source][lane] = value[instr.warp][instr.src[source]][lane];
        op.operand_known[source] = scan_bypass ? 16'h0 : known[instr.warp][instr.src[source]];
        scalar_source[source] = op.operand[source][lane0];
        if (!op.operand_known[source][lane0])
          op.scalar_known = 0;
      end
      op.scalar = execute(instr.opcode, scalar_source[0], scalar_source[1], scalar_source[2]);

      // Dispatch decision
      op.uniform = uniform_enable && runs_on_scalar(instr.opcode) && instr.mask != 0;
      op.certain = 1;
      if (op.uniform) begin
        for (int source = 0; source < 3; source++) begin
          if (!used[source])
            continue;
          state = source_uniformity(instr.warp, instr.src[source], instr.mask);
          if (state == 2'b01) begin
            op.uniform = 0;
            op.certain = 1;
            break;
          end
          if (state == 2'b00)
            op.certain = 0;
        end
      end
      return op;
    endfunction

    function op_t accept(instr_t instr, longint cycle);
      op_t op;
      op = predict(instr);
      op.id = next_id++;
      op.accept_cycle = cycle;
      issued++;
      if (op.uniform)
        uniform++;
      return op;
    endfunction

    // A lane result as the block sees it; a mask outside the dispatched one sets error bit 1
    function op_t lane_result(op_t op, bit [31:0] data [LANES], bit [15:0] mask);
      op.has_result = 1;
      op.result = data;
      op.result_mask = mask;
      if ((mask & ~op.instr.mask) != 0)
        error[1] = 1;
      return op;
    endfunction

    function void stray_lane_result();
      error[0] = 1;
    endfunction

    // The commit of one instruction, at its retire report. Every commit case leaves the lanes outside the
    // write mask as they were: a partial write to a flagged register fills them with the old scalar, which
    // is the value they held.
    function void commit(op_t op);
      bit [15:0] write_mask;
      bit [3:0]  warp;
      bit [5:0]  register;
      bit        full;
      warp = op.instr.warp;
      register = op.instr.dst;
      write_mask = op.uniform ? op.instr.mask : (op.result_mask & op.instr.mask);
      full = write_mask == 16'hFFFF;
      retired++;

      // Zero mask
      if (write_mask == 0)
        return;

      // Scan mode: flags move, SRAMs keep their words
      if (scan_bypass) begin
        if (op.uniform && full) begin
          flag[warp][register] = 1;
          known[warp][register] = 0;
        end else if (flag[warp][register]) begin
          flag[warp][register] = 0;
          known[warp][register] = 0;
        end
        return;
      end

      // Active lanes
      for (int lane = 0; lane < LANES; lane++) begin
        if (!write_mask[lane])
          continue;
        if (op.uniform) begin
          value[warp][register][lane] = op.scalar;
          known[warp][register][lane] = op.scalar_known;
        end else begin
          value[warp][register][lane] = op.result[lane];
          known[warp][register][lane] = 1;
        end
      end
      // Only a full-mask scalar result leaves the flag set
      flag[warp][register] = op.uniform && full;
    endfunction

  endclass

endpackage
