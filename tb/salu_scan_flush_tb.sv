// Scan shift of the final netlist, with every cycle's scan_in and scan_out written to a file
module salu_scan_flush_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam realtime PERIOD = 10ns;

  logic        clk = 0;
  logic        aclk = 0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  salu dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .aclk           (aclk),
    .aresetn        (1'b1),
    .tck            (1'b0),
    .trst_n         (1'b0),
    .sched_valid    (1'b0),
    .sched_ready    (),
    .sched_opcode   (8'h00),
    .sched_src0     (6'h00),
    .sched_src1     (6'h00),
    .sched_src2     (6'h00),
    .sched_dst      (6'h00),
    .sched_mask     (16'h0000),
    .sched_warp     (4'h0),
    .sched_wb_valid (),
    .sched_wb_warp  (),
    .sched_wb_dst   (),
    .lane_op_valid  (),
    .lane_op_ready  (1'b0),
    .lane_op_code   (),
    .lane_op_mask   (),
    .lane_op_src0   (),
    .lane_op_src1   (),
    .lane_op_src2   (),
    .lane_res_valid (1'b0),
    .lane_res_mask  (16'h0000),
    .lane_res_data  ('0),
    .axi_awvalid    (1'b0),
    .axi_awready    (),
    .axi_awaddr     (12'h000),
    .axi_wvalid     (1'b0),
    .axi_wready     (),
    .axi_wdata      (32'h0),
    .axi_wstrb      (4'h0),
    .axi_bvalid     (),
    .axi_bready     (1'b0),
    .axi_bresp      (),
    .axi_arvalid    (1'b0),
    .axi_arready    (),
    .axi_araddr     (12'h000),
    .axi_rvalid     (),
    .axi_rready     (1'b0),
    .axi_rdata      (),
    .axi_rresp      (),
    .tap_tms        (1'b1),
    .tap_tdi        (1'b0),
    .tap_tdo        (),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // xorshift32 per chain, each from its own seed
  logic [31:0] state [CHAINS];

  function automatic logic [31:0] xorshift(logic [31:0] x);
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    return x;
  endfunction

  initial begin
    int cycles;
    int file;
    string path;

    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 5400;
    if (!$value$plusargs("dump=%s", path))
      path = "scan_flush.txt";
    file = $fopen(path, "w");
    if (file == 0)
      $fatal(1, "scan flush: cannot write %s", path);

    for (int chain = 0; chain < CHAINS; chain++)
      state[chain] = 32'h9e37_79b9 * (chain + 1);

    // Each line holds the cycle, then scan_in and scan_out as bit 15 down to bit 0. Both are
    // taken a quarter period before the rising edge, so scan_out shows the edges before it.
    $fdisplay(file, "# cycle scan_in scan_out");
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = xorshift(state[chain]);
        scan_in[chain] = state[chain][0];
      end
      $fdisplay(file, "%0d %b %b", cycle, scan_in, scan_out);
      #(PERIOD / 4);
      clk = 1;
      aclk = 1;
      #(PERIOD / 2);
      clk = 0;
      aclk = 0;
    end
    $fdisplay(file, "# end after %0d cycles", cycles);
    $fclose(file);
    $display("scan flush: %0d cycles written to %s", cycles, path);
    $finish;
  end

endmodule
