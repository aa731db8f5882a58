// Scalar datapath, three stages for every opcode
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
  logic [7:0]  opcode_1;
  logic [31:0] a_1;
  logic [31:0] b_1;
  logic [3:0]  slot_1;

  logic [31:0] shift_right;
  logic [31:0] sign_fill;
  logic [31:0] logic_result;
  logic [31:0] product_0;
  logic [23:0] product_1;
  logic [15:0] product_2;
  logic [7:0]  product_3;

  logic        valid_2;
  logic [31:0] part_0;
  logic [23:0] part_1;
  logic [15:0] part_2;
  logic [7:0]  part_3;
  logic [3:0]  slot_2;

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

  // stage 1, operands
  always_ff @(posedge gated_clk) begin
    opcode_1 <= in_opcode;
    a_1      <= in_a;
    b_1      <= in_b;
    slot_1   <= in_slot;
  end

  // stage 2, ALU, shifter and partial products
  assign shift_right = a_1 >> b_1[4:0];
  assign sign_fill   = {32{a_1[31]}} & ~(32'hFFFF_FFFF >> b_1[4:0]);

  always_comb begin
    case (opcode_1)
      OP_MOV:  logic_result = a_1;
      OP_ADD:  logic_result = a_1 + b_1;
      OP_SUB:  logic_result = a_1 - b_1;
      OP_AND:  logic_result = a_1 & b_1;
      OP_OR:   logic_result = a_1 | b_1;
      OP_XOR:  logic_result = a_1 ^ b_1;
      OP_SHL:  logic_result = a_1 << b_1[4:0];
      OP_SHR:  logic_result = shift_right;
      OP_SRA:  logic_result = shift_right | sign_fill;
      default: logic_result = '0;
    endcase
  end

  // The multiply is split into four bytes of b, each with only the bits of
  // a that reach the low 32 bits of the product, and summed in stage 3.
  assign product_0 = a_1 * {24'b0, b_1[7:0]};
  assign product_1 = a_1[23:0] * {16'b0, b_1[15:8]};
  assign product_2 = a_1[15:0] * {8'b0, b_1[23:16]};
  assign product_3 = a_1[7:0] * b_1[31:24];

  always_ff @(posedge gated_clk) begin
    slot_2 <= slot_1;

    if (opcode_1 == OP_MUL) begin
      part_0 <= product_0;
      part_1 <= product_1;
      part_2 <= product_2;
      part_3 <= product_3;
    end else begin
      part_0 <= logic_result;
      part_1 <= '0;
      part_2 <= '0;
      part_3 <= '0;
    end
  end

  // stage 3, sum of the parts
  always_ff @(posedge gated_clk) begin
    out_slot   <= slot_2;
    out_result <= part_0 + {part_1, 8'b0} + {part_2, 16'b0} + {part_3, 24'b0};
  end

endmodule
