// No control output of salu is x or z after the resets, on the RTL or the final netlist
module salu_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CLK_PERIOD = 0.7407ns;
  localparam realtime TCK_PERIOD = 20ns;
  localparam int IDLE_CYCLES = 200;
  localparam int WAIT_LIMIT = 200;
  localparam logic [31:0] IDCODE = 32'h1000_0001;

  logic         clk = 0;
  logic         aclk = 0;
  logic         tck = 0;
  logic         rst_n;
  logic         aresetn;
  logic         trst_n;
  logic         released;

  logic         sched_valid = 0;
  logic [7:0]   sched_opcode = '0;
  logic [5:0]   sched_src0 = '0;
  logic [5:0]   sched_src1 = '0;
  logic [5:0]   sched_src2 = '0;
  logic [5:0]   sched_dst = '0;
  logic [15:0]  sched_mask = '0;
  logic [3:0]   sched_warp = '0;
  wire          sched_ready;
  wire          sched_wb_valid;
  wire  [3:0]   sched_wb_warp;
  wire  [5:0]   sched_wb_dst;
  wire          lane_op_valid;
  wire  [7:0]   lane_op_code;
  wire  [15:0]  lane_op_mask;
  wire  [511:0] lane_op_src0;
  wire  [511:0] lane_op_src1;
  wire  [511:0] lane_op_src2;
  logic         lane_op_ready = 1;
  logic         lane_res_valid = 0;
  logic [15:0]  lane_res_mask = '0;
  logic [511:0] lane_res_data = '0;
  logic         axi_awvalid = 0;
  wire          axi_awready;
  logic [11:0]  axi_awaddr = '0;
  logic         axi_wvalid = 0;
  wire          axi_wready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  wire          axi_bvalid;
  logic         axi_bready = 1;
  wire  [1:0]   axi_bresp;
  logic         axi_arvalid = 0;
  wire          axi_arready;
  logic [11:0]  axi_araddr = '0;
  wire          axi_rvalid;
  logic         axi_rready = 1;
  wire  [31:0]  axi_rdata;
  wire  [1:0]   axi_rresp;
  logic         tap_tms = 1;
  logic         tap_tdi = 0;
  wire          tap_tdo;
  logic         scan_en = 0;
  logic         scan_mode = 0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  salu dut (.*);

  salu_xcheck_resets u_resets (.*);

  // aclk rises with every other clk edge, in the same time step
  initial forever begin
    #(CLK_PERIOD / 2);
    clk = 1;
    aclk = ~aclk;
    #(CLK_PERIOD / 2);
    clk = 0;
  end

  initial begin
    #3.3ns;
    forever #(TCK_PERIOD / 2) tck = ~tck;
  end

  // Results
  string label = "rtl";
  int    failures = 0;
  int    checked_cycles = 0;
  int    reads = 0;
  int    retired = 0;
  bit    idcode_read = 0;

  task automatic fail(string message);
    failures++;
    if (failures <= 20)
      $display("xcheck %s: %t: %s", label, $realtime, message);
  endtask

  // Control outputs, sampled between clk edges from the release of the last reset on
  localparam int CONTROLS = 10;
  string control_names [CONTROLS] = '{"sched_ready", "sched_wb_valid", "lane_op_valid", "axi_awready",
                                      "axi_wready", "axi_bvalid", "axi_bresp", "axi_arready",
                                      "axi_rvalid", "axi_rresp"};
  int    unknown_samples [CONTROLS];

  always @(negedge clk) if (released) begin
    logic [CONTROLS-1:0] unknown;
    unknown = {$isunknown(axi_rresp), $isunknown(axi_rvalid), $isunknown(axi_arready),
               $isunknown(axi_bresp), $isunknown(axi_bvalid), $isunknown(axi_wready),
               $isunknown(axi_awready), $isunknown(lane_op_valid), $isunknown(sched_wb_valid),
               $isunknown(sched_ready)};
    checked_cycles++;
    for (int index = 0; index < CONTROLS; index++)
      if (unknown[index]) begin
        if (unknown_samples[index] == 0)
          fail($sformatf("%s is unknown", control_names[index]));
        unknown_samples[index]++;
      end

    // data behind a high valid
    if (sched_wb_valid === 1 && $isunknown({sched_wb_warp, sched_wb_dst}))
      fail($sformatf("sched_wb_warp or sched_wb_dst unknown (%h, %h) with sched_wb_valid", sched_wb_warp,
                     sched_wb_dst));
    if (lane_op_valid === 1 && $isunknown({lane_op_code, lane_op_mask}))
      fail($sformatf("lane_op_code or lane_op_mask unknown (%h, %h) with lane_op_valid", lane_op_code,
                     lane_op_mask));
    if (axi_rvalid === 1 && $isunknown(axi_rdata))
      fail($sformatf("axi_rdata unknown (%h) with axi_rvalid", axi_rdata));
  end

  // Lanes: each operand offer is taken at once, and its result comes three cycles later.
  localparam int LANE_LATENCY = 3;
  logic [511:0] result_data = '0;
  int           offers = 0;
  logic [511:0] last_src [3];

  always @(negedge clk) if (released && lane_op_valid === 1) begin
    offers++;
    last_src = '{lane_op_src0, lane_op_src1, lane_op_src2};
    fork
      begin
        repeat (LANE_LATENCY) @(negedge clk);
        lane_res_valid = 1;
        lane_res_mask = 16'hffff;
        lane_res_data = result_data;
        @(negedge clk);
        lane_res_valid = 0;
        lane_res_mask = '0;
        lane_res_data = '0;
      end
    join_none
  end

  always @(negedge clk) if (released && sched_wb_valid === 1)
    retired++;

  // Stimulus
  task automatic axi_read(logic [11:0] address, logic [31:0] expected, logic [1:0] expected_resp);
    int waited = 0;
    @(negedge aclk);
    axi_araddr = address;
    axi_arvalid = 1;
    do @(negedge aclk); while (axi_arready !== 1 && ++waited < WAIT_LIMIT);
    @(negedge aclk);
    axi_arvalid = 0;
    while (axi_rvalid !== 1 && ++waited < WAIT_LIMIT)
      @(negedge aclk);
    if (waited >= WAIT_LIMIT)
      fail($sformatf("read of 0x%03h not answered", address));
    else if (axi_rdata !== expected || axi_rresp !== expected_resp)
      fail($sformatf("read of 0x%03h gave %h, response %b, expected %h, response %b", address, axi_rdata,
                     axi_rresp, expected, expected_resp));
    reads++;
    @(negedge aclk);
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    int waited = 0;
    @(negedge aclk);
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = 4'hf;
    axi_awvalid = 1;
    axi_wvalid = 1;
    do @(negedge aclk); while (axi_awready !== 1 && ++waited < WAIT_LIMIT);
    @(negedge aclk);
    axi_awvalid = 0;
    axi_wvalid = 0;
    while (axi_bvalid !== 1 && ++waited < WAIT_LIMIT)
      @(negedge aclk);
    if (waited >= WAIT_LIMIT || axi_bresp !== 2'b00)
      fail($sformatf("write of 0x%03h not answered with OKAY (%b)", address, axi_bresp));
    @(negedge aclk);
  endtask

  task automatic issue(logic [7:0] opcode, logic [5:0] src, logic [5:0] dst);
    int waited = 0;
    @(negedge clk);
    {sched_opcode, sched_src0, sched_src1, sched_src2, sched_dst} = {opcode, src, src, src, dst};
    sched_mask = 16'hffff;
    sched_warp = 4'h0;
    sched_valid = 1;
    while (sched_ready !== 1 && ++waited < WAIT_LIMIT)
      @(negedge clk);
    @(negedge clk);
    sched_valid = 0;
    if (waited >= WAIT_LIMIT)
      fail($sformatf("instruction to r%0d not taken", dst));
  endtask

  task automatic await_retire(int count);
    int waited = 0;
    while (retired < count && ++waited < WAIT_LIMIT)
      @(negedge clk);
    if (retired < count)
      fail($sformatf("%0d of %0d instructions retired", retired, count));
  endtask

  // TMS changes on the falling edge of tck and TDO is read on the rising one
  task automatic tap_step(logic tms, output logic tdo);
    @(negedge tck);
    tap_tms = tms;
    @(posedge tck);
    tdo = tap_tdo;
  endtask

  task automatic tap_idcode();
    logic [31:0] shifted;
    logic        bit_out;
    tap_step(0, bit_out);
    tap_step(1, bit_out);
    tap_step(0, bit_out);
    tap_step(0, bit_out);
    for (int index = 0; index < 32; index++) begin
      tap_step(index == 31, bit_out);
      shifted[index] = bit_out;
    end
    tap_step(1, bit_out);
    tap_step(0, bit_out);
    if ($isunknown(shifted))
      fail($sformatf("tap_tdo unknown in Shift-DR (%b)", shifted));
    else if (shifted !== IDCODE)
      fail($sformatf("IDCODE read as %h", shifted));
    else
      idcode_read = 1;
  endtask

  initial begin
    int waited;
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("label=%s", label));
    wait (released === 1);
    $display("xcheck %s: resets released at %t", label, $realtime);

    // sched_ready is high by the fourth clk edge after rst_n rises
    repeat (4) @(posedge clk);
    @(negedge clk);
    if (sched_ready !== 1)
      fail($sformatf("sched_ready is %b on the fourth edge after the core reset", sched_ready));

    // idle
    waited = 0;
    repeat (IDLE_CYCLES) begin
      @(negedge clk);
      if (lane_op_valid !== 0 || sched_wb_valid !== 0 || axi_bvalid !== 0 || axi_rvalid !== 0)
        if (waited++ == 0)
          fail($sformatf("valids not low while idle: lane_op_valid %b, sched_wb_valid %b, axi_bvalid %b, axi_rvalid %b",
                         lane_op_valid, sched_wb_valid, axi_bvalid, axi_rvalid));
    end

    // reset values of the register map, and an address outside it
    axi_read(12'h000, 32'h0001_0010, 2'b00);
    axi_read(12'h004, 32'h0000_0001, 2'b00);
    axi_read(12'h008, 32'h0000_0001, 2'b00);
    axi_read(12'h00c, 32'h0000_0000, 2'b00);
    axi_read(12'h010, 32'h0000_0000, 2'b00);
    axi_read(12'h014, 32'h0000_0000, 2'b00);
    axi_read(12'h018, 32'h0000_0000, 2'b00);
    axi_read(12'h01c, 32'h0000_0000, 2'b00);
    axi_read(12'h020, 32'h0000_0000, 2'b10);
    axi_write(12'h004, 32'h0000_0001);

    // A lane instruction writes r3 with a known word per lane, and a second one reads it as all
    // three sources, so its operand buses must be known. Opcode 0x00 never goes to the scalar
    // datapath, so reading undefined registers first decides nothing.
    for (int lane = 0; lane < 16; lane++)
      result_data[32 * lane +: 32] = 32'h5a00_0000 | (lane << 16) | lane;
    issue(8'h00, 6'd0, 6'd3);
    await_retire(1);
    issue(8'h00, 6'd3, 6'd4);
    await_retire(2);
    if (offers != 2)
      fail($sformatf("%0d operand offers for two instructions", offers));
    else if (last_src[0] !== result_data || last_src[1] !== result_data || last_src[2] !== result_data)
      fail("operands of r3 differ from the result written to it");

    tap_idcode();

    repeat (20) @(negedge clk);
    begin
      automatic string figures;
      automatic int unknown_total = 0;
      foreach (unknown_samples[index])
        unknown_total += unknown_samples[index];
      figures = $sformatf("%0d control outputs in %0d cycles, %0d unknown samples; %0d reads, %0d retired, IDCODE %s",
                          CONTROLS, checked_cycles, unknown_total, reads, retired, idcode_read ? "read" : "not read");
      if (failures == 0)
        $display("xcheck PASS %s: %s", label, figures);
      else
        $display("xcheck FAIL %s: %s, %0d faults", label, figures, failures);
    end
    $finish;
  end

  // Whatever hangs ends the run as a failure
  initial begin
    #50us;
    $display("xcheck FAIL %s: timed out at %t", label, $realtime);
    $finish;
  end

endmodule
