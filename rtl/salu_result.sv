// Result slots and in-order commit. Every dispatched instruction takes the next
// of 16 slots; lane results fill the oldest slot that waits for the lanes, and
// scalar results fill their own slot. The oldest filled slot is loaded into the
// commit register, which holds its bank in arbitration for one cycle, or two
// when a split group or a flagged destination must be read first, and the lane
// groups and the uniform bank access the SRAMs a cycle later. A flagged
// destination waits a cycle between its uniform read and its write, while the
// word crosses to the lane groups. The last cycle frees the slot, and the flag
// update and the retire report follow the last SRAM write.
module salu_result #(
  parameter int LANES = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // slot allocation at dispatch
  input  logic             alloc,
  input  logic [5:0]       alloc_dst,
  input  logic [3:0]       alloc_warp,
  input  logic             alloc_dst_flag,
  input  logic [LANES-1:0] alloc_mask,
  input  logic             alloc_scalar,
  output logic [3:0]       slot_tail,
  output logic             slot_free,
  output logic             empty,

  // lane results
  input  logic             lane_accept,
  input  logic [3:0]       lane_slot,
  input  logic             lane_res_valid,
  input  logic [LANES-1:0] lane_res_mask,
  output logic [15:0]      result_write,
  output logic             result_active,
  output logic             error_unexpected,
  output logic             error_mask,

  // scalar results
  input  logic             scalar_valid,
  input  logic [3:0]       scalar_slot,
  input  logic [31:0]      scalar_result,

  // commit data load, to the lane groups
  output logic [3:0]       slot_head,
  output logic             commit_data_load,
  output logic             commit_scalar,

  // commit in the current cycle
  output logic [3:0]       commit_vector,
  output logic [3:0]       commit_uniform,
  output logic [3:0]       commit_enable,
  output logic [3:0]       commit_write,
  output logic             commit_uniform_write,
  output logic [7:0]       commit_row,
  output logic [LANES-1:0] commit_lanes,
  output logic             commit_merge,
  output logic             commit_old_scalar,
  output logic [31:0]      commit_data,

  // flag update
  output logic             flag_write,
  output logic [9:0]       flag_index,
  output logic             flag_value,

  // retire port
  output logic             sched_wb_valid,
  output logic [3:0]       sched_wb_warp,
  output logic [5:0]       sched_wb_dst
);

  localparam int LPG = LANES / 4;

  // slots
  logic                   slot_clk;
  logic                   slot_clock_enable;
  logic [15:0][5:0]       slot_dst;
  logic [15:0][3:0]       slot_warp;
  logic [15:0]            slot_dst_flag;
  logic [15:0][LANES-1:0] slot_mask;
  logic [15:0]            slot_scalar;
  logic [15:0][31:0]      slot_value;
  logic [15:0]            slot_present;
  logic [4:0]             slot_count;
  logic [3:0]             load_pointer;

  // lane result register and the queue of slots that wait for the lanes
  logic             result_valid;
  logic [LANES-1:0] result_mask;
  logic [15:0][3:0] pending_slot;
  logic [3:0]       pending_write;
  logic [3:0]       pending_read;
  logic [4:0]       pending_count;
  logic             pending_empty;
  logic [3:0]       result_slot;
  logic             result_take;

  // commit register
  logic       commit_valid;
  logic       commit_waiting;
  logic       commit_second;
  logic       commit_read_first;
  logic       commit_gap;
  logic       commit_split;
  logic       commit_last;
  logic [3:0] commit_bank;
  logic [3:0] commit_index;
  logic [3:0] commit_warp;
  logic [5:0] commit_dst;
  logic [3:0] commit_second_enable;
  logic       commit_set_flag;
  logic       commit_clear_flag;
  logic       commit_load;

  // retire, in step with the last SRAM access
  logic       retire_valid;
  logic [3:0] retire_warp;
  logic [5:0] retire_dst;
  logic       retire_set_flag;
  logic       retire_clear_flag;

  // head slot as it loads into the commit register
  logic [LANES-1:0] load_mask;
  logic [5:0]       load_dst;
  logic [3:0]       load_warp;
  logic             load_flag;
  logic [1:0]       load_bank;
  logic [3:0]       load_bank_select;
  logic [3:0]       group_full;
  logic [3:0]       group_empty;
  logic [3:0]       group_split;
  logic             all_full;
  logic             partial;
  logic             write_uniform;
  logic             write_row;
  logic             merge_old_scalar;
  logic             merge_vector;
  logic             read_split;
  logic [3:0]       first_enable;
  logic [3:0]       first_write;
  logic [3:0]       second_enable;

  // slot occupancy
  assign slot_free = ~slot_count[4];
  assign empty     = (slot_count == 5'd0) & ~retire_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_tail  <= '0;
      slot_count <= '0;
    end else begin
      slot_tail  <= slot_tail + 4'(alloc);
      slot_count <= slot_count + 5'(alloc) - 5'(commit_last);
    end
  end

  // slot contents, clock gated
  assign slot_clock_enable = alloc | result_valid | scalar_valid | ~rst_n;

  salu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (slot_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (alloc) begin
      slot_dst[slot_tail]      <= alloc_dst;
      slot_warp[slot_tail]     <= alloc_warp;
      slot_dst_flag[slot_tail] <= alloc_dst_flag;
      slot_scalar[slot_tail]   <= alloc_scalar;
      slot_mask[slot_tail]     <= alloc_mask;
    end
    if (result_take)
      slot_mask[result_slot] <= slot_mask[result_slot] & result_mask;
    if (scalar_valid)
      slot_value[scalar_slot] <= scalar_result;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_present <= '0;
    end else begin
      if (result_take)
        slot_present[result_slot] <= 1'b1;
      if (scalar_valid)
        slot_present[scalar_slot] <= 1'b1;
      if (commit_last)
        slot_present[commit_index] <= 1'b0;
    end
  end

  // lane result register
  always_ff @(posedge clk) begin
    if (!rst_n)
      result_valid <= 1'b0;
    else
      result_valid <= lane_res_valid;
  end

  always_ff @(posedge clk) begin
    if (lane_res_valid)
      result_mask <= lane_res_mask;
  end

  // Slots that the lanes owe a result, in the order the lanes accepted them.
  // A result with none owed is dropped and flagged.
  assign pending_empty = pending_count == 5'd0;
  assign result_slot   = pending_slot[pending_read];
  assign result_take   = result_valid & ~pending_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_write <= '0;
      pending_read  <= '0;
      pending_count <= '0;
    end else begin
      pending_write <= pending_write + 4'(lane_accept);
      pending_read  <= pending_read + 4'(result_take);
      pending_count <= pending_count + 5'(lane_accept) - 5'(result_take);
    end
  end

  always_ff @(posedge clk) begin
    if (lane_accept)
      pending_slot[pending_write] <= lane_slot;
  end

  for (genvar slot = 0; slot < 16; slot++) begin : g_result_write
    assign result_write[slot] = result_take & (result_slot == 4'(slot));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_unexpected <= 1'b0;
      error_mask       <= 1'b0;
    end else begin
      error_unexpected <= result_valid & pending_empty;
      error_mask       <= result_take & |(result_mask & ~slot_mask[result_slot]);
    end
  end

  assign result_active = lane_res_valid | result_valid | commit_data_load;

  // classify the head slot's write
  assign load_mask = slot_mask[load_pointer];
  assign load_dst  = slot_dst[load_pointer];
  assign load_warp = slot_warp[load_pointer];
  assign load_flag = slot_dst_flag[load_pointer];
  assign load_bank = load_dst[1:0] + load_warp[1:0];

  for (genvar group = 0; group < 4; group++) begin : g_group
    assign group_full[group]  = &load_mask[group*LPG +: LPG];
    assign group_empty[group] = ~|load_mask[group*LPG +: LPG];
    assign group_split[group] = ~group_full[group] & ~group_empty[group];
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign load_bank_select[b] = load_bank == 2'(b);
  end

  assign all_full         = &group_full;
  assign partial          = ~all_full & ~&group_empty;
  assign write_uniform    = slot_scalar[load_pointer] & all_full;
  assign write_row        = ~slot_scalar[load_pointer] & all_full;
  assign merge_old_scalar = partial & load_flag;
  assign merge_vector     = partial & ~load_flag;
  assign read_split       = merge_vector & |group_split;

  // A split group is read in the first cycle and written in the second, with
  // the full groups. A flagged destination reads its uniform word first and
  // then writes every group of the row.
  assign first_enable  = {4{write_row}} | ({4{merge_vector}} & (read_split ? group_split : group_full));
  assign first_write   = {4{write_row}} | ({4{merge_vector & ~read_split}} & group_full);
  assign second_enable = {4{merge_old_scalar}} | ~group_empty;

  assign commit_last = commit_valid & (~commit_read_first | commit_second);
  assign commit_load = (~commit_valid | commit_last) & slot_present[load_pointer];

  // Commit sequence. A flagged destination passes through a waiting cycle
  // that holds no SRAM, so that its write follows the uniform read by two
  // cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_pointer         <= '0;
      commit_valid         <= 1'b0;
      commit_waiting       <= 1'b0;
      commit_second        <= 1'b0;
      commit_merge         <= 1'b0;
      commit_vector        <= '0;
      commit_uniform       <= '0;
      commit_enable        <= '0;
      commit_write         <= '0;
      commit_uniform_write <= 1'b0;
    end else if (commit_load) begin
      load_pointer         <= load_pointer + 4'd1;
      commit_valid         <= 1'b1;
      commit_waiting       <= 1'b0;
      commit_second        <= 1'b0;
      commit_merge         <= 1'b0;
      commit_vector        <= {4{write_row | merge_vector}} & load_bank_select;
      commit_uniform       <= {4{write_uniform | merge_old_scalar}} & load_bank_select;
      commit_enable        <= first_enable;
      commit_write         <= first_write;
      commit_uniform_write <= write_uniform;
    end else if (commit_last) begin
      commit_valid         <= 1'b0;
      commit_waiting       <= 1'b0;
      commit_second        <= 1'b0;
      commit_merge         <= 1'b0;
      commit_vector        <= '0;
      commit_uniform       <= '0;
      commit_enable        <= '0;
      commit_write         <= '0;
      commit_uniform_write <= 1'b0;
    end else if (commit_valid && commit_gap && !commit_waiting) begin
      commit_waiting       <= 1'b1;
      commit_vector        <= '0;
      commit_uniform       <= '0;
      commit_enable        <= '0;
      commit_write         <= '0;
      commit_uniform_write <= 1'b0;
    end else if (commit_valid) begin
      commit_waiting       <= 1'b0;
      commit_second        <= 1'b1;
      commit_merge         <= commit_split;
      commit_vector        <= commit_bank;
      commit_uniform       <= '0;
      commit_enable        <= commit_second_enable;
      commit_write         <= commit_second_enable;
      commit_uniform_write <= 1'b0;
    end
  end

  assign slot_head = load_pointer;

  always_ff @(posedge clk) begin
    if (commit_load) begin
      commit_read_first    <= merge_old_scalar | read_split;
      commit_gap           <= merge_old_scalar;
      commit_split         <= read_split;
      commit_index         <= load_pointer;
      commit_warp          <= load_warp;
      commit_dst           <= load_dst;
      commit_second_enable <= second_enable;
      commit_set_flag      <= write_uniform;
      commit_clear_flag    <= write_row | merge_old_scalar;
      commit_row           <= {load_warp, load_dst[5:2]};
      commit_bank          <= load_bank_select;
      commit_lanes         <= load_mask;
      commit_old_scalar    <= merge_old_scalar;
      commit_data          <= slot_value[load_pointer];
      commit_scalar        <= slot_scalar[load_pointer];
    end
  end

  // The groups load their commit data a cycle after the commit register, in
  // step with the SRAM access. The slot is still intact then, because a slot
  // freed on that edge gets no lane result before the next one.
  always_ff @(posedge clk) begin
    if (!rst_n)
      commit_data_load <= 1'b0;
    else
      commit_data_load <= commit_load;
  end

  // flag update on the last write edge
  always_ff @(posedge clk) begin
    if (!rst_n)
      retire_valid <= 1'b0;
    else
      retire_valid <= commit_last;
  end

  always_ff @(posedge clk) begin
    if (commit_last) begin
      retire_warp       <= commit_warp;
      retire_dst        <= commit_dst;
      retire_set_flag   <= commit_set_flag;
      retire_clear_flag <= commit_clear_flag;
    end
  end

  assign flag_write = retire_valid & (retire_set_flag | retire_clear_flag);
  assign flag_index = {retire_warp, retire_dst};
  assign flag_value = retire_set_flag;

  // retire port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sched_wb_valid <= 1'b0;
      sched_wb_warp  <= '0;
      sched_wb_dst   <= '0;
    end else begin
      sched_wb_valid <= retire_valid;
      if (retire_valid) begin
        sched_wb_warp <= retire_warp;
        sched_wb_dst  <= retire_dst;
      end
    end
  end

endmodule
