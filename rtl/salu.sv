// raccoon-salu top: register file, uniform detection and scalar execution
module salu #(
  parameter int LANES = 16
) (
  // clocks and resets
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 aclk,
  input  logic                 aresetn,
  input  logic                 tck,
  input  logic                 trst_n,

  // scheduler
  input  logic                 sched_valid,
  output logic                 sched_ready,
  input  logic [7:0]           sched_opcode,
  input  logic [5:0]           sched_src0,
  input  logic [5:0]           sched_src1,
  input  logic [5:0]           sched_src2,
  input  logic [5:0]           sched_dst,
  input  logic [LANES-1:0]     sched_mask,
  input  logic [3:0]           sched_warp,
  output logic                 sched_wb_valid,
  output logic [3:0]           sched_wb_warp,
  output logic [5:0]           sched_wb_dst,

  // lanes
  output logic                 lane_op_valid,
  input  logic                 lane_op_ready,
  output logic [7:0]           lane_op_code,
  output logic [LANES-1:0]     lane_op_mask,
  output logic [LANES*32-1:0]  lane_op_src0,
  output logic [LANES*32-1:0]  lane_op_src1,
  output logic [LANES*32-1:0]  lane_op_src2,
  input  logic                 lane_res_valid,
  input  logic [LANES-1:0]     lane_res_mask,
  input  logic [LANES*32-1:0]  lane_res_data,

  // control and status
  input  logic                 axi_awvalid,
  output logic                 axi_awready,
  input  logic [11:0]          axi_awaddr,
  input  logic                 axi_wvalid,
  output logic                 axi_wready,
  input  logic [31:0]          axi_wdata,
  input  logic [3:0]           axi_wstrb,
  output logic                 axi_bvalid,
  input  logic                 axi_bready,
  output logic [1:0]           axi_bresp,
  input  logic                 axi_arvalid,
  output logic                 axi_arready,
  input  logic [11:0]          axi_araddr,
  output logic                 axi_rvalid,
  input  logic                 axi_rready,
  output logic [31:0]          axi_rdata,
  output logic [1:0]           axi_rresp,

  // test access
  input  logic                 tap_tms,
  input  logic                 tap_tdi,
  output logic                 tap_tdo,

  // scan
  input  logic                 scan_en,
  input  logic                 scan_mode,
  // The chains are stitched after placement, so the RTL only carries the ports.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]          scan_out
);

  localparam int WIDTH = LANES * 8;

  // resets
  logic core_rst_n;
  logic axi_rst_n;

  // collector
  logic                 hold_issue;
  logic                 bist_request;
  logic                 issued;
  logic [3:0]           flag_warp;
  logic [3:0][5:0]      flag_register;
  logic [3:0]           flag_value;
  logic                 alloc;
  logic [3:0]           alloc_entry;
  logic [2:0][7:0]      alloc_row;
  logic [LANES-1:0]     alloc_mask;
  logic [3:0][3:0][2:0] grant_vector;
  logic [3:0][3:0][2:0] grant_uniform;
  logic [3:0][2:0][7:0] entry_row;
  logic                 conflict;
  logic                 head_complete;
  logic [7:0]           head_opcode;
  logic [LANES-1:0]     head_mask;
  logic [3:0]           head_warp;
  logic [5:0]           head_dst;
  logic                 head_dst_flag;
  logic [2:0]           head_flagged;
  logic [2:0][31:0]     head_scalar;
  logic                 collector_busy;

  // dispatch
  logic                  select;
  logic                  dispatch_valid;
  logic [2:0]            dispatch_flagged;
  logic [2:0][31:0]      dispatch_scalar;
  logic                  dispatch_active;
  logic [3:0][1:0][31:0] detect_and;
  logic [3:0][1:0][31:0] detect_or;
  logic                  port_load;
  logic                  lane_accept;
  logic [3:0]            lane_slot;
  logic                  uniform_en;
  logic                  uniform_issued;

  // result slots and commit
  logic             slot_free;
  logic [3:0]       slot_tail;
  logic             slot_alloc;
  logic [5:0]       slot_dst;
  logic [3:0]       slot_warp;
  logic             slot_dst_flag;
  logic [LANES-1:0] slot_mask;
  logic             slot_scalar;
  logic             result_empty;
  logic [15:0]      result_write;
  logic             result_active;
  logic             error_unexpected;
  logic             error_mask;
  logic [3:0]       slot_head;
  logic             commit_data_load;
  logic             commit_scalar;
  logic [3:0]       commit_vector;
  logic [3:0]       commit_uniform;
  logic [3:0]       commit_enable;
  logic [3:0]       commit_write;
  logic             commit_uniform_write;
  logic [7:0]       commit_row;
  logic [LANES-1:0] commit_lanes;
  logic             commit_merge;
  logic             commit_old_scalar;
  logic [31:0]      commit_data;
  logic             flag_write;
  logic [9:0]       flag_write_index;
  logic             flag_write_value;

  // scalar datapath
  logic        scalar_valid;
  logic [7:0]  scalar_opcode;
  logic [31:0] scalar_a;
  logic [31:0] scalar_b;
  logic [3:0]  scalar_slot;
  logic        scalar_out_valid;
  logic [31:0] scalar_out_result;
  logic [3:0]  scalar_out_slot;

  // SRAMs
  logic [3:0][31:0]           uniform_rdata;
  logic [31:0]                merge_scalar;
  logic [3:0][WIDTH-1:0]      group_write_data;
  logic [3:0][3:0]            group_fail;
  logic [3:0]                 uniform_fail;

  // BIST, TAP and registers
  logic        bist_clk;
  logic        bist_clock_enable;
  logic        bist_start_tck;
  logic        bist_start_sync;
  logic        bist_start_seen;
  logic        drained;
  logic        clear_flags;
  logic        bist_active;
  logic        bist_ce;
  logic        bist_we;
  logic [7:0]  bist_addr;
  logic        bist_data;
  logic        bist_check;
  logic        bist_expected;
  logic        bist_clear;
  logic [19:0] bist_fail;
  logic        bist_done;
  logic        bist_failed;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [3:0]  reg_wstrb;
  logic [31:0] count_issued;
  logic [31:0] count_uniform;
  logic [31:0] count_conflicts;
  logic [31:0] count_retired;
  logic [1:0]  error;
  logic [3:0]  status;

  // reset synchronizers
  salu_reset_sync u_reset_sync_core (
    .clk       (clk),
    .reset_n   (rst_n),
    .scan_mode (scan_mode),
    .rst_n     (core_rst_n)
  );

  salu_reset_sync u_reset_sync_axi (
    .clk       (aclk),
    .reset_n   (aresetn),
    .scan_mode (scan_mode),
    .rst_n     (axi_rst_n)
  );

  // allocation, flags and collector control
  salu_collector #(
    .LANES (LANES)
  ) u_collector (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .sched_valid     (sched_valid),
    .sched_ready     (sched_ready),
    .sched_opcode    (sched_opcode),
    .sched_src0      (sched_src0),
    .sched_src1      (sched_src1),
    .sched_src2      (sched_src2),
    .sched_dst       (sched_dst),
    .sched_mask      (sched_mask),
    .sched_warp      (sched_warp),
    .hold_issue      (hold_issue),
    .bist_request    (bist_request),
    .issued          (issued),
    .flag_warp       (flag_warp),
    .flag_register   (flag_register),
    .flag_value      (flag_value),
    .alloc           (alloc),
    .alloc_entry     (alloc_entry),
    .alloc_row       (alloc_row),
    .alloc_mask      (alloc_mask),
    .commit_vector   (commit_vector),
    .commit_uniform  (commit_uniform),
    .grant_vector    (grant_vector),
    .grant_uniform   (grant_uniform),
    .entry_row       (entry_row),
    .uniform_rdata   (uniform_rdata),
    .conflict        (conflict),
    .head_complete   (head_complete),
    .head_opcode     (head_opcode),
    .head_mask       (head_mask),
    .head_warp       (head_warp),
    .head_dst        (head_dst),
    .head_dst_flag   (head_dst_flag),
    .head_flagged    (head_flagged),
    .head_scalar     (head_scalar),
    .select          (select),
    .busy            (collector_busy)
  );

  salu_flags u_flags (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .read_warp     (flag_warp),
    .read_register (flag_register),
    .read_flag     (flag_value),
    .write         (flag_write),
    .write_index   (flag_write_index),
    .write_value   (flag_write_value),
    .clear_all     (clear_flags)
  );

  // dispatch and detect
  salu_dispatch #(
    .LANES (LANES)
  ) u_dispatch (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .uniform_en       (uniform_en),
    .head_complete    (head_complete),
    .head_opcode      (head_opcode),
    .head_mask        (head_mask),
    .head_warp        (head_warp),
    .head_dst         (head_dst),
    .head_dst_flag    (head_dst_flag),
    .head_flagged     (head_flagged),
    .head_scalar      (head_scalar),
    .select           (select),
    .dispatch_valid   (dispatch_valid),
    .dispatch_flagged (dispatch_flagged),
    .dispatch_scalar  (dispatch_scalar),
    .detect_and       (detect_and),
    .detect_or        (detect_or),
    .port_load        (port_load),
    .lane_op_valid    (lane_op_valid),
    .lane_op_ready    (lane_op_ready),
    .lane_op_code     (lane_op_code),
    .lane_op_mask     (lane_op_mask),
    .lane_accept      (lane_accept),
    .lane_slot        (lane_slot),
    .slot_free        (slot_free),
    .slot_tail        (slot_tail),
    .slot_alloc       (slot_alloc),
    .slot_dst         (slot_dst),
    .slot_warp        (slot_warp),
    .slot_dst_flag    (slot_dst_flag),
    .slot_mask        (slot_mask),
    .slot_scalar      (slot_scalar),
    .scalar_valid     (scalar_valid),
    .scalar_opcode    (scalar_opcode),
    .scalar_a         (scalar_a),
    .scalar_b         (scalar_b),
    .scalar_slot      (scalar_slot),
    .uniform_issued   (uniform_issued)
  );

  assign dispatch_active = head_complete | dispatch_valid;

  salu_scalar u_scalar (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .in_valid   (scalar_valid),
    .in_opcode  (scalar_opcode),
    .in_a       (scalar_a),
    .in_b       (scalar_b),
    .in_slot    (scalar_slot),
    .out_valid  (scalar_out_valid),
    .out_result (scalar_out_result),
    .out_slot   (scalar_out_slot)
  );

  // result slots and commit
  salu_result #(
    .LANES (LANES)
  ) u_result (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .alloc                (slot_alloc),
    .alloc_dst            (slot_dst),
    .alloc_warp           (slot_warp),
    .alloc_dst_flag       (slot_dst_flag),
    .alloc_mask           (slot_mask),
    .alloc_scalar         (slot_scalar),
    .slot_tail            (slot_tail),
    .slot_free            (slot_free),
    .empty                (result_empty),
    .lane_accept          (lane_accept),
    .lane_slot            (lane_slot),
    .lane_res_valid       (lane_res_valid),
    .lane_res_mask        (lane_res_mask),
    .result_write         (result_write),
    .result_active        (result_active),
    .error_unexpected     (error_unexpected),
    .error_mask           (error_mask),
    .scalar_valid         (scalar_out_valid),
    .scalar_slot          (scalar_out_slot),
    .scalar_result        (scalar_out_result),
    .slot_head            (slot_head),
    .commit_data_load     (commit_data_load),
    .commit_scalar        (commit_scalar),
    .commit_vector        (commit_vector),
    .commit_uniform       (commit_uniform),
    .commit_enable        (commit_enable),
    .commit_write         (commit_write),
    .commit_uniform_write (commit_uniform_write),
    .commit_row           (commit_row),
    .commit_lanes         (commit_lanes),
    .commit_merge         (commit_merge),
    .commit_old_scalar    (commit_old_scalar),
    .commit_data          (commit_data),
    .flag_write           (flag_write),
    .flag_index           (flag_write_index),
    .flag_value           (flag_write_value),
    .sched_wb_valid       (sched_wb_valid),
    .sched_wb_warp        (sched_wb_warp),
    .sched_wb_dst         (sched_wb_dst)
  );

  // lane groups
  for (genvar group = 0; group < 4; group++) begin : g_group
    salu_group #(
      .LANES (LANES)
    ) u_group (
      .clk              (clk),
      .rst_n            (core_rst_n),
      .scan_en          (scan_en),
      .scan_mode        (scan_mode),
      .collector_active (collector_busy),
      .alloc            (alloc),
      .alloc_entry      (alloc_entry),
      .alloc_row        (alloc_row),
      .alloc_mask       (alloc_mask[group*LANES/4 +: LANES/4]),
      .grant_vector     (grant_vector),
      .dispatch_active  (dispatch_active),
      .select           (select),
      .detect_and       (detect_and[group]),
      .detect_or        (detect_or[group]),
      .port_load        (port_load),
      .dispatch_flagged (dispatch_flagged),
      .dispatch_scalar  (dispatch_scalar),
      .lane_op_src0     (lane_op_src0[group*WIDTH +: WIDTH]),
      .lane_op_src1     (lane_op_src1[group*WIDTH +: WIDTH]),
      .lane_op_src2     (lane_op_src2[group*WIDTH +: WIDTH]),
      .commit_vector    (commit_vector),
      .commit_enable    (commit_enable[group]),
      .commit_write     (commit_write[group]),
      .commit_row       (commit_row),
      .commit_lanes     (commit_lanes[group*LANES/4 +: LANES/4]),
      .commit_merge     (commit_merge),
      .write_data       (group_write_data[group]),
      .bist_active      (bist_active),
      .bist_ce          (bist_ce),
      .bist_we          (bist_we),
      .bist_addr        (bist_addr),
      .bist_data        (bist_data),
      .bist_check       (bist_check),
      .bist_expect      (bist_expected),
      .bist_clear       (bist_clear),
      .bist_fail        (group_fail[group])
    );

    salu_group_result #(
      .LANES (LANES)
    ) u_group_result (
      .clk               (clk),
      .rst_n             (core_rst_n),
      .scan_en           (scan_en),
      .result_active     (result_active),
      .lane_res_valid    (lane_res_valid),
      .lane_res_data     (lane_res_data[group*WIDTH +: WIDTH]),
      .result_write      (result_write),
      .slot_head         (slot_head),
      .commit_data_load  (commit_data_load),
      .commit_scalar     (commit_scalar),
      .commit_value      (commit_data),
      .commit_lanes      (commit_lanes[group*LANES/4 +: LANES/4]),
      .commit_old_scalar (commit_old_scalar),
      .merge_scalar      (merge_scalar),
      .write_data        (group_write_data[group])
    );
  end

  salu_uniform_bank u_uniform_bank (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .grant          (grant_uniform),
    .entry_row      (entry_row),
    .read_data      (uniform_rdata),
    .commit_uniform (commit_uniform),
    .commit_write   (commit_uniform_write),
    .commit_row     (commit_row),
    .commit_data    (commit_data),
    .merge_scalar   (merge_scalar),
    .bist_active    (bist_active),
    .bist_ce        (bist_ce),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_check     (bist_check),
    .bist_expect    (bist_expected),
    .bist_clear     (bist_clear),
    .bist_fail      (uniform_fail)
  );

  // fail bits, vector SRAMs bank-major and then the uniform SRAMs
  for (genvar b = 0; b < 4; b++) begin : g_fail
    for (genvar group = 0; group < 4; group++) begin : g_fail_group
      assign bist_fail[4*b + group] = group_fail[group][b];
    end
    assign bist_fail[16 + b] = uniform_fail[b];
  end

  // memory BIST and TAP
  salu_tap u_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .core_reset_n (rst_n),
    .tms          (tap_tms),
    .tdi          (tap_tdi),
    .tdo          (tap_tdo),
    .bist_start   (bist_start_tck),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail)
  );

  salu_sync_bit u_sync_bist_start (
    .clk (clk),
    .d   (bist_start_tck),
    .q   (bist_start_sync)
  );

  // This copy of the start bit tracks the controller's own, so the BIST clock
  // opens for the edge after every change of the bit and no start is missed.
  always_ff @(posedge clk) begin
    bist_start_seen <= bist_start_sync;
  end

  assign bist_clock_enable = (bist_start_sync ^ bist_start_seen) | hold_issue | ~core_rst_n;

  // The start request closes the scheduler port itself, on the edge where
  // hold_issue rises. sched_ready is a register, and an instruction taken an
  // edge later could slip past the drain check.
  assign bist_request = bist_start_sync & ~bist_start_seen;

  salu_clock_gate u_gate_bist (
    .clk         (clk),
    .enable      (bist_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (bist_clk)
  );

  assign drained = ~collector_busy & ~dispatch_valid & ~lane_op_valid & result_empty;

  salu_bist u_bist (
    .clk         (bist_clk),
    .rst_n       (core_rst_n),
    .start       (bist_start_sync),
    .drained     (drained),
    .hold_issue  (hold_issue),
    .clear_flags (clear_flags),
    .active      (bist_active),
    .mem_ce      (bist_ce),
    .mem_we      (bist_we),
    .mem_addr    (bist_addr),
    .mem_data    (bist_data),
    .check       (bist_check),
    .expected    (bist_expected),
    .clear_fail  (bist_clear),
    .fail        (bist_fail),
    .done        (bist_done),
    .failed      (bist_failed)
  );

  // control and status registers
  assign status = {bist_failed, bist_done, hold_issue, drained};

  salu_counters u_counters (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_wstrb        (reg_wstrb),
    .issued           (issued),
    .uniform          (uniform_issued),
    .conflict         (conflict),
    .retired          (sched_wb_valid),
    .error_unexpected (error_unexpected),
    .error_mask       (error_mask),
    .count_issued     (count_issued),
    .count_uniform    (count_uniform),
    .count_conflicts  (count_conflicts),
    .count_retired    (count_retired),
    .error            (error)
  );

  salu_axi #(
    .LANES (LANES)
  ) u_axi (
    .aclk            (aclk),
    .arst_n          (axi_rst_n),
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .uniform_en      (uniform_en),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_wstrb       (reg_wstrb),
    .count_issued    (count_issued),
    .count_uniform   (count_uniform),
    .count_conflicts (count_conflicts),
    .count_retired   (count_retired),
    .error           (error),
    .status          (status)
  );

  // scan chains are stitched by the flow
  assign scan_out = '0;

endmodule
