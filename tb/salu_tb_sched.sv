// Warp scheduler stand-in for the salu testbench: issues instructions and watches retirements
module salu_tb_sched (
  input  logic        clk,
  input  logic        rst_n,
  output logic        sched_valid,
  output logic [7:0]  sched_opcode,
  output logic [5:0]  sched_src0,
  output logic [5:0]  sched_src1,
  output logic [5:0]  sched_src2,
  output logic [5:0]  sched_dst,
  output logic [15:0] sched_mask,
  output logic [3:0]  sched_warp,
  input  logic        sched_ready,
  input  logic        sched_wb_valid,
  input  logic [3:0]  sched_wb_warp,
  input  logic [5:0]  sched_wb_dst
);

  import salu_model_pkg::*;
  import salu_tb_pkg::*;

  instr_t offer;
  bit     offering = 0;
  bit     offer_generated = 0;

  initial begin
    sched_valid = 0;
    sched_opcode = 0;
    sched_src0 = 0;
    sched_src1 = 0;
    sched_src2 = 0;
    sched_dst = 0;
    sched_mask = 0;
    sched_warp = 0;
  end

  // A write reported in this cycle is no longer pending on the edge that closes the cycle, so an
  // instruction that depends on it may be offered for that edge
  function automatic bit blocked(instr_t instr);
    bit [2:0] used;
    bit       reported;
    used = used_sources(instr.opcode);
    reported = sched_wb_valid === 1'b1 && rst_n;
    if (pending[instr.warp][instr.dst] && !(reported && instr.warp == sched_wb_warp && instr.dst == sched_wb_dst))
      return 1;
    for (int source = 0; source < 3; source++)
      if (used[source] && pending[instr.warp][instr.src[source]] &&
          !(reported && instr.warp == sched_wb_warp && instr.src[source] == sched_wb_dst))
        return 1;
    return 0;
  endfunction

  function automatic bit next_offer(output instr_t instr, output bit made);
    made = 0;
    if (directed.size() > 0) begin
      if (blocked(directed[0]))
        return 0;
      instr = directed.pop_front();
      return 1;
    end
    if (remaining > 0 && chance(issue_percent) && generate_next(instr)) begin
      remaining--;
      made = 1;
      return 1;
    end
    return 0;
  endfunction

  // Retirements first, then the acceptance, so that an instruction taken on the edge that closes a
  // report cycle reads the committed value
  always @(posedge clk) begin
    if (rst_n && sched_wb_valid)
      retire_seen(sched_wb_warp, sched_wb_dst);
    if (sched_valid && sched_ready && rst_n && offering) begin
      note_accept(offer);
      offering = 0;
    end
  end

  // Offers change after the falling edge
  always @(negedge clk) begin
    // A core reset drops the offer, since its sources are no longer known
    if (drop_offer) begin
      drop_offer = 0;
      offering = 0;
    end

    // An offer not yet taken may be withdrawn
    if (offering && offer_generated && chance(withdraw_percent)) begin
      offering = 0;
      remaining++;
    end

    if (!offering)
      offering = next_offer(offer, offer_generated);
    sched_offering = offering;

    sched_valid = offering;
    if (offering) begin
      sched_opcode = offer.opcode;
      sched_src0 = offer.src[0];
      sched_src1 = offer.src[1];
      sched_src2 = offer.src[2];
      sched_dst = offer.dst;
      sched_mask = offer.mask;
      sched_warp = offer.warp;
    end
  end

endmodule
