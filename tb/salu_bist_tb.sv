// Memory BIST of salu driven through the TAP alone, as a tester would, on the RTL or the final netlist
module salu_bist_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // clocks and resets
  real          period_ns = 0.7407;
  real          tck_period_ns = 20.0;
  int           max_polls = 40;
  logic         clk = 0;
  logic         aclk = 0;
  logic         tck = 0;
  logic         rst_n = 0;
  logic         aresetn = 0;
  logic         trst_n = 0;

  // idle functional ports
  logic         sched_valid = 0;
  logic [7:0]   sched_opcode = 0;
  logic [5:0]   sched_src0 = 0;
  logic [5:0]   sched_src1 = 0;
  logic [5:0]   sched_src2 = 0;
  logic [5:0]   sched_dst = 0;
  logic [15:0]  sched_mask = 0;
  logic [3:0]   sched_warp = 0;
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
  logic         lane_op_ready = 1;
  logic         lane_res_valid = 0;
  logic [15:0]  lane_res_mask = 0;
  logic [511:0] lane_res_data = 0;
  logic         axi_awvalid = 0;
  logic         axi_awready;
  logic [11:0]  axi_awaddr = 0;
  logic         axi_wvalid = 0;
  logic         axi_wready;
  logic [31:0]  axi_wdata = 0;
  logic [3:0]   axi_wstrb = 0;
  logic         axi_bvalid;
  logic         axi_bready = 1;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid = 0;
  logic         axi_arready;
  logic [11:0]  axi_araddr = 0;
  logic         axi_rvalid;
  logic         axi_rready = 1;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;

  // test ports
  logic         tap_tms = 1;
  logic         tap_tdi = 0;
  logic         tap_tdo;
  logic         scan_en = 0;
  logic         scan_mode = 0;
  logic [15:0]  scan_in = 0;
  logic [15:0]  scan_out;

  salu dut (.*);

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("max_polls=%d", max_polls));
  end

  // aclk is clk divided by two and rises with it
  initial begin
    #1;
    forever begin
      #(period_ns / 2);
      clk = 1;
      aclk = !aclk;
      #(period_ns / 2);
      clk = 0;
    end
  end

  initial begin
    #3;
    forever begin
      #(tck_period_ns / 2);
      tck = !tck;
    end
  end

  // TAP cycle: TMS and TDI change after the falling edge, TDO is taken at the rising edge
  task automatic tap_cycle(input logic tms, input logic tdi, output logic tdo);
    @(negedge tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tck);
    tdo = tap_tdo;
  endtask

  // From Run-Test/Idle through Shift-IR or Shift-DR and Update back to Run-Test/Idle
  task automatic tap_scan(input logic instruction, input int length, input logic [31:0] data_in,
                          output logic [31:0] data_out);
    logic unused;
    logic bit_out;
    data_out = 0;
    tap_cycle(1, 0, unused);
    if (instruction)
      tap_cycle(1, 0, unused);
    tap_cycle(0, 0, unused);
    tap_cycle(0, 0, unused);
    for (int index = 0; index < length; index++) begin
      tap_cycle(index == length - 1, data_in[index], bit_out);
      data_out[index] = bit_out;
    end
    tap_cycle(1, 0, unused);
    tap_cycle(0, 0, unused);
  endtask

  logic [31:0] idcode;
  logic [31:0] ir_captured;
  logic [31:0] start_previous;
  logic [31:0] status;
  logic        unused;
  int          polls;

  initial begin
    // resets, longer than the core's 40 cycles
    repeat (4) @(posedge tck);
    trst_n = 1;
    repeat (64) @(posedge clk);
    rst_n = 1;
    aresetn = 1;
    repeat (5) tap_cycle(1, 0, unused);
    tap_cycle(0, 0, unused);

    // IDCODE is the instruction after a TAP reset
    tap_scan(0, 32, 0, idcode);
    $display("IDCODE %08h", idcode);

    tap_scan(1, 4, 4'h9, ir_captured);
    $display("IR capture %1h", ir_captured[3:0]);
    tap_scan(0, 22, 0, status);
    $display("BIST_STATUS before start %06h", status[21:0]);

    // start on a rising edge of the start bit
    tap_scan(1, 4, 4'h8, ir_captured);
    tap_scan(0, 1, 1, start_previous);
    $display("BIST started at %0.0f ns, start bit was %0b", $realtime, start_previous[0]);

    tap_scan(1, 4, 4'h9, ir_captured);
    polls = 0;
    do begin
      repeat (20) tap_cycle(0, 0, unused);
      tap_scan(0, 22, 0, status);
      polls++;
      $display("poll %0d BIST_STATUS %06h", polls, status[21:0]);
    end while (status[0] !== 1'b1 && polls < max_polls);

    if (status[0] === 1'b1)
      $display("BIST done by %0.0f ns, BIST_STATUS %06h", $realtime, status[21:0]);
    else
      $display("BIST not done after %0d polls, BIST_STATUS %06h", polls, status[21:0]);
    $finish;
  end

endmodule
