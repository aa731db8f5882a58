// Top testbench of salu
module salu_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import salu_model_pkg::*;
  import salu_tb_pkg::*;
  import salu_tb_tests_pkg::*;

  // Clocks, resets and ports
  logic         clk = 0;
  logic         aclk = 0;
  logic         tck = 0;
  logic         rst_n = 0;
  logic         aresetn = 0;
  logic         trst_n = 0;

  logic         sched_valid;
  logic [7:0]   sched_opcode;
  logic [5:0]   sched_src0;
  logic [5:0]   sched_src1;
  logic [5:0]   sched_src2;
  logic [5:0]   sched_dst;
  logic [15:0]  sched_mask;
  logic [3:0]   sched_warp;
  logic         sched_ready;
  logic         sched_wb_valid;
  logic [3:0]   sched_wb_warp;
  logic [5:0]   sched_wb_dst;
  logic         lane_op_valid;
  logic [7:0]   lane_op_code;
  logic [15:0]  lane_op_mask;
  logic [511:0] lane_op_src0;
  logic [511:0] lane_op_src1;
  logic [511:0] lane_op_src2;
  logic         lane_op_ready;
  logic         lane_res_valid;
  logic [15:0]  lane_res_mask;
  logic [511:0] lane_res_data;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [11:0]  axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [11:0]  axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         tap_tms;
  logic         tap_tdi;
  logic         tap_tdo;
  logic         scan_en = 0;
  logic         scan_mode = 0;
  logic [15:0]  scan_in = 0;
  logic [15:0]  scan_out;

  // The test class writes the resets and scan_mode in the package. Verilator does not re-evaluate
  // combinational logic after a write from class code, so a module process copies them to the ports.
  always @(salu_tb_pkg::rst_n) rst_n <= salu_tb_pkg::rst_n;
  always @(salu_tb_pkg::aresetn) aresetn <= salu_tb_pkg::aresetn;
  always @(salu_tb_pkg::trst_n) trst_n <= salu_tb_pkg::trst_n;
  always @(salu_tb_pkg::scan_mode) scan_mode <= salu_tb_pkg::scan_mode;

  salu dut (.*);

  salu_tb_sched u_sched (.*);
  salu_tb_lanes u_lanes (.*);
  salu_tb_axi   u_axi (.*);
  salu_tb_tap   u_tap (.*);
  salu_tb_check u_check (.*);

  // aclk toggles on every rising clk edge, in the same process, so both rising edges fall in one
  // time step and no aclk flop sees a clk flop's new value. The package copies serve the test class.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1;
      aclk = ~aclk;
      salu_tb_pkg::clk = 1;
      salu_tb_pkg::aclk = aclk;
      #(period_ns / 2.0);
      clk = 0;
      salu_tb_pkg::clk = 0;
    end
  end

  // TCK, 20 ns unless a test sets another period, started off the clk grid as an asynchronous clock
  // would be. A stretch delays the next edge once.
  initial begin
    real half;
    #3.3;
    forever begin
      half = tck_period_ns / 2.0 + tck_stretch_ns;
      tck_stretch_ns = 0;
      #(half);
      tck = ~tck;
      salu_tb_pkg::tck = tck;
    end
  end

  always @(negedge clk)
    cycle++;

  longint watchdog_cycles = 100000;

  always @(negedge clk)
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", salu_tb_tests::test_name,
                     watchdog_cycles));
      salu_tb_tests::finish_run();
    end

  initial
    salu_tb_tests::run();

endmodule
