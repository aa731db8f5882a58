// IEEE 1149.1 test access port with a 4-bit instruction register.
// Besides BYPASS and IDCODE it has BIST_CTRL, whose single bit is the BIST
// start request, and BIST_STATUS, which returns done, any fail and the 20
// per-macro fail bits once the done bit has crossed into the tck domain.
module salu_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        core_reset_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        bist_start,
  input  logic        bist_done,
  input  logic [19:0] bist_fail
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } state_t;

  localparam logic [3:0]  IDCODE      = 4'h1;
  localparam logic [3:0]  BIST_CTRL   = 4'h8;
  localparam logic [3:0]  BIST_STATUS = 4'h9;
  localparam logic [3:0]  IR_CAPTURE  = 4'b0101;
  localparam logic [31:0] ID_VALUE    = 32'h1000_0001;

  state_t      state;
  state_t      state_next;
  logic [3:0]  ir_shift;
  logic [3:0]  ir;
  logic [31:0] dr_shift;
  logic        done_sync;
  logic [21:0] status;

  // state machine
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      state <= TEST_LOGIC_RESET;
    else
      state <= state_next;
  end

  // instruction shift register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      ir_shift <= '0;
    else if (state == CAPTURE_IR)
      ir_shift <= IR_CAPTURE;
    else if (state == SHIFT_IR)
      ir_shift <= {tdi, ir_shift[3:1]};
  end

  // Update registers load on the falling edge in Update-IR and Update-DR, as
  // the standard requires. The core sees the start bit move there, so a bit
  // that rises during a core reset is in the synchronizer before the release.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir         <= IDCODE;
      bist_start <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      ir         <= IDCODE;
      bist_start <= 1'b0;
    end else if (state == UPDATE_IR) begin
      ir <= ir_shift;
    end else if (state == UPDATE_DR && ir == BIST_CTRL) begin
      bist_start <= dr_shift[0];
    end
  end

  // BIST status, valid once done has crossed over. A core reset clears done
  // at the source on its first clk edge but here only after two tck edges,
  // so it clears this copy at once. The input is 0 by the release.
  salu_sync_clear u_done_sync (
    .clk     (tck),
    .clear_n (core_reset_n),
    .d       (bist_done),
    .q       (done_sync)
  );

  assign status = done_sync ? {bist_fail, |bist_fail, 1'b1} : '0;

  // data shift register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else begin
      if (state == CAPTURE_DR) begin
        case (ir)
          IDCODE:      dr_shift <= ID_VALUE;
          BIST_CTRL:   dr_shift <= {31'b0, bist_start};
          BIST_STATUS: dr_shift <= {10'b0, status};
          default:     dr_shift <= '0;
        endcase
      end else if (state == SHIFT_DR) begin
        case (ir)
          IDCODE:      dr_shift <= {tdi, dr_shift[31:1]};
          BIST_STATUS: dr_shift[21:0] <= {tdi, dr_shift[21:1]};
          default:     dr_shift[0] <= tdi;
        endcase
      end
    end
  end

  // tdo on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      tdo <= 1'b0;
    else if (state == SHIFT_IR)
      tdo <= ir_shift[0];
    else if (state == SHIFT_DR)
      tdo <= dr_shift[0];
    else
      tdo <= 1'b0;
  end

endmodule
