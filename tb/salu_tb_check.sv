// Port checks of the salu testbench, and the white-box probes on the SRAM pair clocks and collars
module salu_tb_check (
  input logic         clk,
  input logic         aclk,
  input logic         rst_n,
  input logic         aresetn,
  input logic         scan_mode,
  input logic         sched_ready,
  input logic         lane_op_valid,
  input logic         lane_op_ready,
  input logic [7:0]   lane_op_code,
  input logic [15:0]  lane_op_mask,
  input logic [511:0] lane_op_src0,
  input logic [511:0] lane_op_src1,
  input logic [511:0] lane_op_src2,
  input logic         axi_awready,
  input logic         axi_wready,
  input logic         axi_arready,
  input logic         axi_bvalid,
  input logic         axi_rvalid
);

  import salu_model_pkg::*;
  import salu_tb_pkg::*;

  bit           held = 0;
  bit [7:0]     held_code;
  bit [15:0]    held_mask;
  bit [1535:0]  held_operands;
  int           core_reset_edges = 0;
  int           axi_reset_edges = 0;
  bit           axi_reset_seen = 0;
  bit           axi_quiet = 0;

  function automatic bit [1535:0] used_operands(bit [7:0] code);
    bit [2:0] used;
    used = used_sources(code);
    return {used[2] ? lane_op_src2 : 512'h0, used[1] ? lane_op_src1 : 512'h0, used[0] ? lane_op_src0 : 512'h0};
  endfunction

  // Outputs are judged once the power-up reset has seen a few clock edges. The ports' readies and
  // lane_op_valid come from flops, so they may still be high on the first edge after a reset asserts.
  // With scan_mode high the reset ports bypass their synchronizers, so the second edge is judged.
  function automatic bit settled();
    return cycle >= 4 || scan_mode === 1'b1;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      if (core_reset_edges > 0 && settled()) begin
        check(CHECK_PORT, sched_ready === 1'b0, "sched_ready high during a core reset");
        check(CHECK_PORT, lane_op_valid === 1'b0, "lane_op_valid high during a core reset");
      end
      core_reset_edges++;
      held = 0;
    end else begin
      core_reset_edges = 0;

      // A lane op waiting for lane_op_ready must not change (unused buses are free)
      if (held)
        check(CHECK_PORT,
              lane_op_valid && lane_op_code == held_code && lane_op_mask == held_mask &&
              used_operands(lane_op_code) == held_operands,
              "lane op changed or dropped before lane_op_ready");
      held = lane_op_valid && !lane_op_ready;
      held_code = lane_op_code;
      held_mask = lane_op_mask;
      held_operands = used_operands(lane_op_code);
    end
  end

  // sched_ready at every clk edge
  always @(posedge clk) begin
    ready_sample_ns[ready_samples % READY_SAMPLES] = $realtime;
    ready_sample_high[ready_samples % READY_SAMPLES] = sched_ready === 1'b1;
    ready_samples++;
  end

  // SRAM pair clocks
  // An idle block must leave every SRAM pair gate shut, and scan mode must open all of them. Each
  // condition has to hold for a few cycles first, because a gate enable comes from a flop a cycle
  // ahead and the core reset is released two edges after the port.
  localparam int GATE_MARGIN = 4;

  int     quiet_cycles = 0;
  int     scan_cycles = 0;
  bit     quiet;
  longint edges_before [SRAM_PAIRS];

  // A condition holds over an edge when it holds at the falling edges on both sides. sched_ready is
  // low from a BIST request until done.
  always @(negedge clk) begin
    quiet = sram_gate_probes > 0 && rst_n === 1'b1 && scan_mode === 1'b0 && sched_ready === 1'b1 && bench_idle();
    if (quiet && quiet_cycles >= GATE_MARGIN) begin
      sram_idle_cycles++;
      for (int pair = 0; pair < SRAM_PAIRS; pair++)
        check(CHECK_PROBE, sram_clock_edges[pair] == edges_before[pair],
              $sformatf("%s clocked with nothing issued or pending", sram_pair_name(pair)));
    end
    if (scan_mode === 1'b1 && scan_cycles >= 1) begin
      sram_scan_cycles++;
      for (int pair = 0; pair < SRAM_PAIRS; pair++)
        check(CHECK_PROBE, sram_clock_edges[pair] == edges_before[pair] + 1,
              $sformatf("%s gave %0d edges in a scan mode cycle", sram_pair_name(pair),
                        sram_clock_edges[pair] - edges_before[pair]));
    end

    quiet_cycles = quiet ? quiet_cycles + 1 : 0;
    scan_cycles = (sram_gate_probes > 0 && scan_mode === 1'b1) ? scan_cycles + 1 : 0;
    edges_before = sram_clock_edges;
  end

  // Responses may still be seen at the first edge of an AXI reset, not later
  always @(posedge aclk) begin
    if (!aresetn || !rst_n) begin
      if (axi_reset_edges > 0 && settled())
        check(CHECK_PORT, {axi_awready, axi_wready, axi_arready} === 3'b000, "AXI ready high during a reset");
      axi_reset_edges++;
    end else begin
      axi_reset_edges = 0;
    end
    if (!aresetn) begin
      if (axi_reset_seen && settled())
        check(CHECK_PORT, {axi_bvalid, axi_rvalid} === 2'b00, "AXI response valid during aresetn");
      axi_reset_seen = 1;
    end else begin
      axi_reset_seen = 0;
      if (axi_quiet && axi_requested == axi_finished && (axi_bvalid || axi_rvalid))
        fail("AXI response valid with no transfer outstanding");
    end
    axi_quiet = axi_requested == axi_finished;
  end

endmodule
