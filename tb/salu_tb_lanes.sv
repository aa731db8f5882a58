// Vector lane stand-in: takes lane ops, checks them and returns results in order
module salu_tb_lanes (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         lane_op_valid,
  output logic         lane_op_ready,
  input  logic [7:0]   lane_op_code,
  input  logic [15:0]  lane_op_mask,
  input  logic [511:0] lane_op_src0,
  input  logic [511:0] lane_op_src1,
  input  logic [511:0] lane_op_src2,
  output logic         lane_res_valid,
  output logic [15:0]  lane_res_mask,
  output logic [511:0] lane_res_data
);

  import salu_model_pkg::*;
  import salu_tb_pkg::*;

  typedef struct {
    int        id;
    longint    due;
    bit [15:0] mask;
    bit [31:0] data [LANES];
  } result_t;

  result_t results [$];
  longint  last_due = 0;

  initial begin
    lane_op_ready = 0;
    lane_res_valid = 0;
    lane_res_mask = 0;
    lane_res_data = 0;
  end

  function automatic result_t compute(int id, bit [7:0] code, bit [15:0] mask, logic [511:0] source_bus [3]);
    result_t   result;
    bit [31:0] shared;
    result.id = id;
    result.mask = mask;
    shared = random32();
    for (int lane = 0; lane < LANES; lane++) begin
      if (code >= OP_MOV && code <= OP_SEL)
        result.data[lane] = execute(code, source_bus[0][32*lane +: 32], source_bus[1][32*lane +: 32],
                                    source_bus[2][32*lane +: 32]);
      else if (code == OP_FILL_UNIFORM)
        result.data[lane] = shared;
      else
        result.data[lane] = random32();
    end
    return result;
  endfunction

  always @(posedge clk) begin
    result_t      result;
    logic [511:0] source_bus [3];
    bit [511:0] packed_data;
    int         id;
    int         latency;

    // Accept a lane op
    if (lane_op_valid && lane_op_ready && rst_n) begin
      source_bus[0] = lane_op_src0;
      source_bus[1] = lane_op_src1;
      source_bus[2] = lane_op_src2;
      id = lane_dispatch_seen(lane_op_code, lane_op_mask, source_bus);
      result = compute(id, lane_op_code, lane_op_mask, source_bus);
      latency = random_range(lane_latency_min, lane_latency_max);
      result.due = cycle + latency - 1;
      if (result.due <= last_due)
        result.due = last_due + 1;
      last_due = result.due;
      results.push_back(result);
    end

    // Return the oldest result when it is due; the lanes go on doing so through a core reset
    lane_res_valid <= 0;
    if (results.size() > 0 && results[0].due <= cycle) begin
      result = results.pop_front();
      if (lane_subset_percent > 0 && chance(lane_subset_percent))
        result.mask &= 16'(random32());
      if (lane_extra_mask != 0) begin
        result.mask |= lane_extra_mask;
        lane_extra_mask = 0;
      end
      for (int lane = 0; lane < LANES; lane++)
        packed_data[32*lane +: 32] = result.data[lane];
      lane_res_valid <= 1;
      lane_res_mask <= result.mask;
      lane_res_data <= packed_data;
      lane_result_driven(result.id, result.data, result.mask);
    end else if (lane_stray_request) begin
      lane_stray_request = 0;
      for (int lane = 0; lane < LANES; lane++)
        packed_data[32*lane +: 32] = random32();
      lane_res_valid <= 1;
      lane_res_mask <= 16'(random32());
      lane_res_data <= packed_data;
      model.stray_lane_result();
    end
    lane_in_flight = results.size();

    lane_op_ready <= chance(lane_ready_percent);
  end

endmodule
