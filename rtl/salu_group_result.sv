// Write side of one lane group: the lane result register, the group's part of
// the 16 result slots and the write register that drives the group's SRAMs.
// The write register loads the committed slot a cycle after the commit
// register, when the group's SRAMs are accessed. For a partial write to a
// flagged register, the lanes outside the mask take the uniform bank's word
// two cycles later, and the SRAM is written in the cycle after that. Lanes that
// a read-merge-write keeps are merged in the SRAM collars.
module salu_group_result #(
  parameter int LANES = 16
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    result_active,

  // lane result
  input  logic                    lane_res_valid,
  input  logic [LANES*8-1:0]      lane_res_data,
  input  logic [15:0]             result_write,

  // commit data load
  input  logic [3:0]              slot_head,
  input  logic                    commit_data_load,
  input  logic                    commit_scalar,
  input  logic [31:0]             commit_value,

  // uniform word for a flagged destination
  input  logic [LANES/4-1:0]      commit_lanes,
  input  logic                    commit_old_scalar,
  input  logic [31:0]             merge_scalar,
  output logic [LANES*8-1:0]      write_data
);

  localparam int LPG   = LANES / 4;
  localparam int WIDTH = LANES * 8;

  logic                   result_clk;
  logic                   result_clock_enable;
  logic [WIDTH-1:0]       result_data;
  logic [15:0][WIDTH-1:0] slot_data;
  logic [15:0]            load_slot;
  logic [WIDTH-1:0]       load_data;
  logic [LPG-1:0]         write_lanes;
  logic                   scalar_pending;
  logic                   scalar_load;

  // region clock
  assign result_clock_enable = result_active | scalar_load | ~rst_n;

  salu_clock_gate u_gate_result (
    .clk         (clk),
    .enable      (result_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  // lane result register and slots
  always_ff @(posedge result_clk) begin
    if (lane_res_valid)
      result_data <= lane_res_data;
  end

  always_ff @(posedge result_clk) begin
    for (int slot = 0; slot < 16; slot++) begin
      if (result_write[slot])
        slot_data[slot] <= result_data;
    end
  end

  // The group decodes its own copy of the commit pointer on every edge. On the
  // edge that loads the commit register this copy takes the committed slot, and
  // the write register loads from it on the next edge.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 16; slot++) begin
      load_slot[slot] <= slot_head == 4'(slot);
    end
  end

  always_comb begin
    load_data = '0;
    for (int slot = 0; slot < 16; slot++) begin
      load_data = load_data | ({WIDTH{load_slot[slot]}} & slot_data[slot]);
    end
  end

  // uniform word two edges after the write register loads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scalar_pending <= 1'b0;
      scalar_load    <= 1'b0;
    end else begin
      scalar_pending <= commit_data_load & commit_old_scalar;
      scalar_load    <= scalar_pending;
    end
  end

  // write register, with a scalar result copied into every lane
  always_ff @(posedge result_clk) begin
    if (commit_data_load)
      write_lanes <= commit_lanes;
  end

  always_ff @(posedge result_clk) begin
    for (int lane = 0; lane < LPG; lane++) begin
      if (scalar_load && !write_lanes[lane])
        write_data[32*lane +: 32] <= merge_scalar;
      else if (commit_data_load)
        write_data[32*lane +: 32] <= commit_scalar ? commit_value : load_data[32*lane +: 32];
    end
  end

endmodule
