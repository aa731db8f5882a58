// Scalar datapath, three stages for every opcode. Stage 1 registers the
// operands, decodes the opcode and recodes b into radix-4 digits. Stage 2 runs
// the logic unit and shifter and reduces the multiply's 17 partial products to
// four rows, without a carry chain. Stage 3 adds the four rows, which also
// serves ADD and SUB.
module salu_scalar (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [7:0]  in_opcode,
  input  logic [31:0] in_a,
  input  logic [31:0] in_b,
  input  logic [3:0]  in_slot,
  output logic        out_valid,
  output logic [31:0] out_result,
  output logic [3:0]  out_slot
);

  localparam logic [7:0] OP_MOV = 8'h01;
  localparam logic [7:0] OP_ADD = 8'h02;
  localparam logic [7:0] OP_SUB = 8'h03;
  localparam logic [7:0] OP_AND = 8'h04;
  localparam logic [7:0] OP_OR  = 8'h05;
  localparam logic [7:0] OP_XOR = 8'h06;
  localparam logic [7:0] OP_SHL = 8'h07;
  localparam logic [7:0] OP_SHR = 8'h08;
  localparam logic [7:0] OP_SRA = 8'h09;
  localparam logic [7:0] OP_MUL = 8'h0A;

  logic        gated_clk;

  logic        valid_1;
  logic        move_1;
  logic        and_1;
  logic        or_1;
  logic        xor_1;
  logic        left_1;
  logic        right_1;
  logic        arithmetic_1;
  logic        add_1;
  logic        subtract_1;
  logic        multiply_1;
  logic [31:0] a_1;
  logic [31:0] b_1;
  logic [15:0] one_1;
  logic [15:0] two_1;
  logic [15:0] negative_1;
  logic [3:0]  slot_1;

  logic [32:0]            b_extended;
  logic [31:0]            shift_right;
  logic [31:0]            sign_fill;
  logic [31:0]            logic_result;
  logic [4:0][31:0][31:0] rows;

  logic             valid_2;
  logic [3:0][31:0] part_row;
  logic             part_carry_in;
  logic [3:0]       slot_2;

  // clock gate, open in reset so that the valid flags clear
  salu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (in_valid || valid_1 || valid_2 || out_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // valid flags
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      valid_1   <= 1'b0;
      valid_2   <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_1   <= in_valid;
      valid_2   <= valid_1;
      out_valid <= valid_2;
    end
  end

  // Radix-4 digits of b, each of them 0, 1 or 2 times a, negated or not. The
  // digit 111 is negated zero, which the correction row below cancels.
  assign b_extended = {in_b, 1'b0};

  // stage 1, operands, a one-hot opcode and the digits of b
  always_ff @(posedge gated_clk) begin
    for (int digit = 0; digit < 16; digit++) begin
      one_1[digit]      <= b_extended[2*digit+1] ^ b_extended[2*digit];
      two_1[digit]      <= (b_extended[2*digit+2] & ~b_extended[2*digit+1] & ~b_extended[2*digit])
                         | (~b_extended[2*digit+2] & b_extended[2*digit+1] & b_extended[2*digit]);
      negative_1[digit] <= b_extended[2*digit+2];
    end
    move_1       <= in_opcode == OP_MOV;
    and_1        <= in_opcode == OP_AND;
    or_1         <= in_opcode == OP_OR;
    xor_1        <= in_opcode == OP_XOR;
    left_1       <= in_opcode == OP_SHL;
    right_1      <= in_opcode == OP_SHR || in_opcode == OP_SRA;
    arithmetic_1 <= in_opcode == OP_SRA;
    add_1        <= in_opcode == OP_ADD;
    subtract_1   <= in_opcode == OP_SUB;
    multiply_1   <= in_opcode == OP_MUL;
    a_1          <= in_a;
    b_1          <= in_b;
    slot_1       <= in_slot;
  end

  // stage 2, logic unit and shifter
  assign shift_right = a_1 >> b_1[4:0];
  assign sign_fill   = {32{a_1[31]}} & ~(32'hFFFF_FFFF >> b_1[4:0]);

  assign logic_result = ({32{move_1}} & a_1)
                      | ({32{and_1}} & (a_1 & b_1))
                      | ({32{or_1}} & (a_1 | b_1))
                      | ({32{xor_1}} & (a_1 ^ b_1))
                      | ({32{left_1}} & (a_1 << b_1[4:0]))
                      | ({32{right_1}} & shift_right)
                      | ({32{arithmetic_1}} & sign_fill);

  // Multiply, low 32 bits. Row i is digit i times a, shifted left by 2i and
  // inverted for a negative digit. Row 16 adds the one that completes each
  // negation. Four levels of full adders take the 17 rows down to four, three
  // rows into two at a time. A row left over in a level passes on, and the
  // rows beyond the live ones are zero and drop out.
  always_comb begin
    rows[0] = '0;
    for (int row = 0; row < 16; row++) begin
      rows[0][row] = ((({32{one_1[row]}} & a_1) | ({32{two_1[row]}} & (a_1 << 1))) ^ {32{negative_1[row]}}) << (2 * row);
      rows[0][16][2*row] = negative_1[row];
    end
    for (int level = 0; level < 4; level++) begin
      rows[level + 1] = '0;
      for (int group = 0; group < 10; group++) begin
        rows[level + 1][2*group]   = rows[level][3*group] ^ rows[level][3*group+1] ^ rows[level][3*group+2];
        rows[level + 1][2*group+1] = ((rows[level][3*group] & rows[level][3*group+1])
                                    | (rows[level][3*group] & rows[level][3*group+2])
                                    | (rows[level][3*group+1] & rows[level][3*group+2])) << 1;
      end
      rows[level + 1][20] = rows[level][30];
      rows[level + 1][21] = rows[level][31];
    end
  end

  // stage 2 register: four rows and a carry in for the adder of stage 3
  always_ff @(posedge gated_clk) begin
    slot_2 <= slot_1;

    if (multiply_1) begin
      part_row      <= rows[4][3:0];
      part_carry_in <= 1'b0;
    end else if (add_1 || subtract_1) begin
      part_row      <= {64'b0, subtract_1 ? ~b_1 : b_1, a_1};
      part_carry_in <= subtract_1;
    end else begin
      part_row      <= {96'b0, logic_result};
      part_carry_in <= 1'b0;
    end
  end

  // stage 3, sum of the rows
  always_ff @(posedge gated_clk) begin
    out_slot   <= slot_2;
    out_result <= part_row[0] + part_row[1] + part_row[2] + part_row[3] + 32'(part_carry_in);
  end

endmodule
