// White-box probes of the SRAM pair clock gates and the SRAM collars, for the own bench runs
// (make bench). The sign-off bench leaves this file out, since it must see the ports only.

// Gated clock of one SRAM pair, counted in the package. Other gates are left alone.
module salu_tb_gate_probe (
  input logic GCLK
);

  import salu_tb_pkg::*;

  int pair = -1;

  initial begin
    pair = sram_pair_of($sformatf("%m"));
    if (pair >= 0)
      sram_gate_probes++;
  end

  always @(posedge GCLK)
    if (pair >= 0)
      sram_clock_edges[pair]++;

endmodule

// Scan bypass of one SRAM collar
// With scan_mode high, every edge must load q with the word that the macro's pins would see, XORed
// with {ce, we, addr} in the low ten bits. The read data must be q, and the macro must stay disabled.
// The collar takes the BIST controller's signals through a register stage of its own, which the
// probe copies on the collar's clock.
module salu_tb_collar_probe #(
  parameter int WIDTH = 128,
  parameter int LANES = WIDTH / 32
) (
  input logic             clk,
  input logic             rst_n,
  input logic             scan_mode,
  input logic             ce,
  input logic             we,
  input logic [7:0]       addr,
  input logic [WIDTH-1:0] wdata,
  input logic [LANES-1:0] new_lanes,
  input logic [LANES-1:0] old_lanes,
  input logic [WIDTH-1:0] rdata,
  input logic             bist_active,
  input logic             bist_ce,
  input logic             bist_we,
  input logic [7:0]       bist_addr,
  input logic             bist_data,
  input logic             ram_ce,
  input logic [WIDTH-1:0] bypass
);

  import salu_tb_pkg::*;

  string name;

  // BIST register stage
  bit             staged = 0;
  bit             bist_access;
  bit             bist_write;
  bit [7:0]       bist_row;
  bit             bist_one;

  // The probe's own copy of q, lane by lane
  logic [WIDTH-1:0] held;
  bit   [LANES-1:0] held_known = '0;
  logic [WIDTH-1:0] expected;
  bit   [LANES-1:0] expected_known;
  bit               capture_due = 0;

  initial begin
    name = $sformatf("%m");
    collar_probes++;
  end

  function automatic void predict();
    logic [WIDTH-1:0] word;
    logic             pin_ce;
    logic             pin_we;
    logic [7:0]       pin_addr;

    // BIST multiplexers
    pin_ce = bist_access ? 1'b1 : ce;
    pin_we = bist_access ? bist_write : we;
    pin_addr = bist_access ? bist_row : addr;

    // merge
    for (int lane = 0; lane < LANES; lane++) begin
      expected_known[lane] = 1;
      if (bist_access) begin
        word[32*lane +: 32] = {32{bist_one}};
      end else if (new_lanes[lane]) begin
        word[32*lane +: 32] = wdata[32*lane +: 32];
      end else if (old_lanes[lane]) begin
        word[32*lane +: 32] = held[32*lane +: 32];
        expected_known[lane] = held_known[lane];
      end else begin
        word[32*lane +: 32] = '0;
      end
    end
    expected = word ^ {{(WIDTH - 10){1'b0}}, pin_ce, pin_we, pin_addr};

    scan_captures++;
    if (!bist_access && |new_lanes && |old_lanes)
      scan_merges++;
    if (pin_ce && pin_we)
      scan_writes++;
    if (bist_access)
      scan_bist_accesses++;
  endfunction

  always @(posedge clk) begin
    if (scan_mode === 1'b1) begin
      check(CHECK_PROBE, ram_ce === 1'b0, $sformatf("%s: macro enabled in scan mode", name));
      if (staged) begin
        predict();
        capture_due = 1;
      end
    end

    bist_access = rst_n && bist_active && bist_ce;
    bist_write = bist_we;
    bist_row = bist_addr;
    bist_one = rst_n && bist_active && bist_ce && bist_data;
    staged = 1;
  end

  always @(negedge clk) begin
    if (capture_due) begin
      capture_due = 0;
      for (int lane = 0; lane < LANES; lane++)
        if (expected_known[lane])
          check(CHECK_PROBE, bypass[32*lane +: 32] === expected[32*lane +: 32],
                $sformatf("%s: scan capture lane %0d is %08h, expected %08h", name, lane, bypass[32*lane +: 32],
                          expected[32*lane +: 32]));
      held = expected;
      held_known = expected_known;
    end
    if (scan_mode === 1'b1)
      check(CHECK_PROBE, rdata === bypass, $sformatf("%s: read data %0h in scan mode, q is %0h", name, rdata, bypass));
  end

endmodule

// Bound by module, so that the probes follow the instances into a netlist that keeps them
bind ICGx1_ASAP7_75t_L salu_tb_gate_probe u_tb_gate_probe (.GCLK(GCLK));

bind salu_sram salu_tb_collar_probe #(.WIDTH(WIDTH)) u_tb_collar_probe (
  .clk         (clk),
  .rst_n       (rst_n),
  .scan_mode   (scan_mode),
  .ce          (ce),
  .we          (we),
  .addr        (addr),
  .wdata       (wdata),
  .new_lanes   (new_lanes),
  .old_lanes   (old_lanes),
  .rdata       (rdata),
  .bist_active (bist_active),
  .bist_ce     (bist_ce),
  .bist_we     (bist_we),
  .bist_addr   (bist_addr),
  .bist_data   (bist_data),
  .ram_ce      (ram_ce),
  .bypass      (bypass)
);
