// Dispatch register control and the second detector stage. The head entry
// moves into the dispatch register once it is complete; in the next cycle the
// lane groups' per-bit AND and OR over the active lanes of s0 and s1 are
// combined here. A source is uniform by its flag, or when the two agree in every
// bit, and their common value is then its scalar. A uniform instruction goes to
// the scalar datapath and any other into the lane port register.
module salu_dispatch #(
  parameter int LANES = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  uniform_en,

  // head of the collector
  input  logic                  head_complete,
  input  logic [7:0]            head_opcode,
  input  logic [LANES-1:0]      head_mask,
  input  logic [3:0]            head_warp,
  input  logic [5:0]            head_dst,
  input  logic                  head_dst_flag,
  input  logic [2:0]            head_flagged,
  input  logic [2:0][31:0]      head_scalar,
  output logic                  select,
  output logic                  dispatch_valid,
  output logic [2:0]            dispatch_flagged,
  output logic [2:0][31:0]      dispatch_scalar,

  // first detector stage, from the lane groups
  input  logic [3:0][1:0][31:0] detect_and,
  input  logic [3:0][1:0][31:0] detect_or,

  // lane port
  output logic                  port_load,
  output logic                  lane_op_valid,
  input  logic                  lane_op_ready,
  output logic [7:0]            lane_op_code,
  output logic [LANES-1:0]      lane_op_mask,
  output logic                  lane_accept,
  output logic [3:0]            lane_slot,

  // result slots
  input  logic                  slot_free,
  input  logic [3:0]            slot_tail,
  output logic                  slot_alloc,
  output logic [5:0]            slot_dst,
  output logic [3:0]            slot_warp,
  output logic                  slot_dst_flag,
  output logic [LANES-1:0]      slot_mask,
  output logic                  slot_scalar,

  // scalar datapath
  output logic                  scalar_valid,
  output logic [7:0]            scalar_opcode,
  output logic [31:0]           scalar_a,
  output logic [31:0]           scalar_b,
  output logic [3:0]            scalar_slot,
  output logic                  uniform_issued
);

  localparam logic [7:0] OP_MOV = 8'h01;
  localparam logic [7:0] OP_MUL = 8'h0A;

  logic             dispatch_scalar_ok;
  logic             dispatch_single_source;
  logic [7:0]       dispatch_opcode;
  logic [LANES-1:0] dispatch_mask;
  logic [3:0]       dispatch_warp;
  logic [5:0]       dispatch_dst;
  logic             dispatch_dst_flag;

  logic             port_free;
  logic             advance;
  logic             uniform;
  logic [1:0][31:0] all_and;
  logic [1:0][31:0] all_or;
  logic [1:0]       same;
  logic [1:0]       source_uniform;

  // stage handshakes
  assign port_free = ~lane_op_valid | lane_op_ready;
  assign advance   = dispatch_valid & port_free & slot_free;
  assign select    = head_complete & (~dispatch_valid | advance);
  assign port_load = dispatch_valid & port_free;

  // dispatch register
  always_ff @(posedge clk) begin
    if (!rst_n)
      dispatch_valid <= 1'b0;
    else if (select)
      dispatch_valid <= 1'b1;
    else if (advance)
      dispatch_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (select) begin
      dispatch_opcode        <= head_opcode;
      dispatch_mask          <= head_mask;
      dispatch_warp          <= head_warp;
      dispatch_dst           <= head_dst;
      dispatch_dst_flag      <= head_dst_flag;
      dispatch_flagged       <= head_flagged;
      dispatch_scalar        <= head_scalar;
      dispatch_scalar_ok     <= head_opcode >= OP_MOV && head_opcode <= OP_MUL && |head_mask;
      dispatch_single_source <= head_opcode == OP_MOV;
    end
  end

  // detector combine over the four groups
  always_comb begin
    for (int source = 0; source < 2; source++) begin
      all_and[source] = '1;
      all_or[source]  = '0;
      for (int group = 0; group < 4; group++) begin
        all_and[source] = all_and[source] & detect_and[group][source];
        all_or[source]  = all_or[source] | detect_or[group][source];
      end
      same[source] = all_and[source] == all_or[source];
    end
  end

  assign source_uniform = dispatch_flagged[1:0] | same;
  assign uniform        = uniform_en & dispatch_scalar_ok & source_uniform[0] & (source_uniform[1] | dispatch_single_source);

  // lane port register, whose operands load in the groups
  always_ff @(posedge clk) begin
    if (!rst_n)
      lane_op_valid <= 1'b0;
    else
      lane_op_valid <= (advance & ~uniform) | (lane_op_valid & ~lane_op_ready);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_op_code <= '0;
      lane_op_mask <= '0;
      lane_slot    <= '0;
    end else if (port_load) begin
      lane_op_code <= dispatch_opcode;
      lane_op_mask <= dispatch_mask;
      lane_slot    <= slot_tail;
    end
  end

  assign lane_accept = lane_op_valid & lane_op_ready;

  // result slot
  assign slot_alloc    = advance;
  assign slot_dst      = dispatch_dst;
  assign slot_warp     = dispatch_warp;
  assign slot_dst_flag = dispatch_dst_flag;
  assign slot_mask     = dispatch_mask;
  assign slot_scalar   = uniform;

  // scalar datapath
  assign scalar_valid  = advance & uniform;
  assign scalar_opcode = dispatch_opcode;
  assign scalar_a      = dispatch_flagged[0] ? dispatch_scalar[0] : all_and[0];
  assign scalar_b      = dispatch_flagged[1] ? dispatch_scalar[1] : all_and[1];
  assign scalar_slot   = slot_tail;

  always_ff @(posedge clk) begin
    if (!rst_n)
      uniform_issued <= 1'b0;
    else
      uniform_issued <= scalar_valid;
  end

endmodule
