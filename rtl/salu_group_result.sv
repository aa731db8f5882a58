// Write side of one lane group: the lane result register, the group's part of
// the 16 result slots, the commit data register and the merge into the SRAM
// write word. The commit data and the merge controls load a cycle after the
// commit register, when the group's SRAMs are accessed. Lanes outside the
// write mask take the old value, read either from the group's own SRAM or, for
// a flagged destination, from the uniform bank.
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
  input  logic                    commit_data_load,
  input  logic [15:0]             commit_slot,
  input  logic                    commit_scalar,
  input  logic [31:0]             commit_value,

  // merge
  input  logic [LANES/4-1:0]      commit_lanes,
  input  logic                    commit_old_scalar,
  input  logic [3:0]              commit_bank,
  input  logic [3:0][LANES*8-1:0] read_data,
  input  logic [3:0][31:0]        uniform_rdata,
  output logic [LANES*8-1:0]      write_data
);

  localparam int LPG   = LANES / 4;
  localparam int WIDTH = LANES * 8;

  logic                   result_clk;
  logic                   result_clock_enable;
  logic [WIDTH-1:0]       result_data;
  logic [15:0][WIDTH-1:0] slot_data;
  logic [WIDTH-1:0]       load_data;
  logic [WIDTH-1:0]       commit_data;
  logic [LPG-1:0]         write_lanes;
  logic                   write_old_scalar;
  logic [3:0]             write_bank;
  logic [WIDTH-1:0]       old_vector;
  logic [31:0]            old_scalar;

  // region clock
  assign result_clock_enable = result_active | ~rst_n;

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

  // commit data register, with a scalar result copied into every lane
  always_comb begin
    load_data = '0;
    for (int slot = 0; slot < 16; slot++) begin
      load_data = load_data | ({WIDTH{commit_slot[slot]}} & slot_data[slot]);
    end
  end

  always_ff @(posedge result_clk) begin
    if (commit_data_load) begin
      commit_data      <= commit_scalar ? {LPG{commit_value}} : load_data;
      write_lanes      <= commit_lanes;
      write_old_scalar <= commit_old_scalar;
      write_bank       <= commit_bank;
    end
  end

  // old values for the lanes outside the mask
  always_comb begin
    old_vector = '0;
    old_scalar = '0;
    for (int b = 0; b < 4; b++) begin
      old_vector = old_vector | ({WIDTH{write_bank[b]}} & read_data[b]);
      old_scalar = old_scalar | ({32{write_bank[b]}} & uniform_rdata[b]);
    end
  end

  // merge
  for (genvar lane = 0; lane < LPG; lane++) begin : g_lane
    assign write_data[32*lane +: 32] = write_lanes[lane] ? commit_data[32*lane +: 32]
                                     : write_old_scalar ? old_scalar
                                     : old_vector[32*lane +: 32];
  end

endmodule
