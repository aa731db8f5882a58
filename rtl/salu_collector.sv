// Allocation queue, flag stage and the control half of the four collector
// entries. An accepted instruction waits in a two-place queue with the banks
// of its sources already decoded, and an entry freed on an edge takes the head
// of the queue on that same edge, looking up its flags and turning each used
// source into a bank request. The lane groups and the uniform bank decode the
// grants into SRAM addresses and register them, and entries drain in
// acceptance order as a ring. The operand data and a copy of the row addresses
// sit in the lane groups.
module salu_collector #(
  parameter int LANES = 16
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // scheduler port
  input  logic                 sched_valid,
  output logic                 sched_ready,
  input  logic [7:0]           sched_opcode,
  input  logic [5:0]           sched_src0,
  input  logic [5:0]           sched_src1,
  input  logic [5:0]           sched_src2,
  input  logic [5:0]           sched_dst,
  input  logic [LANES-1:0]     sched_mask,
  input  logic [3:0]           sched_warp,
  input  logic                 hold_issue,
  input  logic                 bist_request,
  output logic                 issued,

  // flag lookup for sources 0 to 2 and the destination
  output logic [3:0]           flag_warp,
  output logic [3:0][5:0]      flag_register,
  input  logic [3:0]           flag_value,

  // entry allocation, to the lane groups
  output logic                 alloc,
  output logic [3:0]           alloc_entry,
  output logic [2:0][7:0]      alloc_row,
  output logic [LANES-1:0]     alloc_mask,

  // arbitration
  input  logic [3:0]           commit_vector,
  input  logic [3:0]           commit_uniform,
  output logic [3:0][3:0][2:0] grant_vector,
  output logic [3:0][3:0][2:0] grant_uniform,
  output logic [3:0][2:0][7:0] entry_row,
  input  logic [3:0][31:0]     uniform_rdata,
  output logic                 conflict,

  // head entry, to the dispatch stage
  output logic                 head_complete,
  output logic [7:0]           head_opcode,
  output logic [LANES-1:0]     head_mask,
  output logic [3:0]           head_warp,
  output logic [5:0]           head_dst,
  output logic                 head_dst_flag,
  output logic [2:0]           head_flagged,
  output logic [2:0][31:0]     head_scalar,
  input  logic                 select,

  output logic                 busy
);

  localparam logic [7:0] OP_MOV = 8'h01;
  localparam logic [7:0] OP_MUL = 8'h0A;

  // allocation queue, head
  logic             allocation_valid;
  logic [7:0]       allocation_opcode;
  logic [2:0][5:0]  allocation_source;
  logic [5:0]       allocation_dst;
  logic [LANES-1:0] allocation_mask;
  logic [3:0]       allocation_warp;
  logic [2:0][3:0]  allocation_bank;

  // allocation queue, second place
  logic             spare_valid;
  logic [7:0]       spare_opcode;
  logic [2:0][5:0]  spare_source;
  logic [5:0]       spare_dst;
  logic [LANES-1:0] spare_mask;
  logic [3:0]       spare_warp;
  logic [2:0][3:0]  spare_bank;

  // entries
  logic [3:0]            entry_valid;
  logic [3:0][2:0]       entry_need;
  logic [3:0][2:0]       entry_granted;
  logic [3:0][2:0]       entry_reading;
  logic [3:0][2:0]       entry_flagged;
  logic [3:0][2:0][3:0]  entry_bank;
  logic [3:0][2:0][7:0]  entry_target;
  logic [3:0][3:0]       entry_older;
  logic [3:0][7:0]       entry_opcode;
  logic [3:0][LANES-1:0] entry_mask;
  logic [3:0][3:0]       entry_warp;
  logic [3:0][5:0]       entry_dst;
  logic [3:0]            entry_dst_flag;
  logic [3:0][2:0][31:0] entry_scalar;
  logic [3:0][2:0][31:0] read_scalar;
  logic [1:0]            head;
  logic [1:0]            tail;

  logic                 allocation_clk;
  logic                 accept;
  logic                 entry_free;
  logic                 head_load;
  logic                 spare_next;
  logic [2:0][5:0]      sched_source;
  logic [2:0][3:0]      sched_bank;
  logic [2:0]           used;
  logic [2:0][7:0]      source_target;
  logic [3:0][2:0]      granted;
  logic                 refused;

  // age of every entry against every other, for a ring whose oldest is first
  function automatic logic [3:0][3:0] ages(input logic [1:0] first);
    logic [3:0][3:0] older;
    for (int entry = 0; entry < 4; entry++) begin
      for (int other = 0; other < 4; other++) begin
        older[entry][other] = 2'(other - first) < 2'(entry - first);
      end
    end
    return older;
  endfunction

  // scheduler handshake
  assign accept     = sched_valid & sched_ready;
  assign entry_free = ~&entry_valid | select;
  assign alloc      = allocation_valid & entry_free;
  assign head_load  = ~allocation_valid | alloc;

  // We register sched_ready and set it only when the queue will keep a free
  // place whatever the next edge brings. An accepted instruction therefore
  // always finds room.
  assign spare_next = ~head_load & (spare_valid | accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocation_valid <= 1'b0;
      spare_valid      <= 1'b0;
      sched_ready      <= 1'b0;
    end else begin
      if (head_load)
        allocation_valid <= spare_valid | accept;
      spare_valid <= spare_next;
      sched_ready <= ~hold_issue & ~bist_request & ~spare_next;
    end
  end

  // bank of each offered source, one-hot
  assign sched_source = {sched_src2, sched_src1, sched_src0};

  for (genvar source = 0; source < 3; source++) begin : g_sched_bank
    logic [1:0] bank;

    assign bank = sched_source[source][1:0] + sched_warp[1:0];

    for (genvar b = 0; b < 4; b++) begin : g_bank
      assign sched_bank[source][b] = bank == 2'(b);
    end
  end

  // Queue data. Past the bank decode, the scheduler's inputs reach these flops
  // through one mux at most, and only the valid bits look at sched_valid. The
  // second place loads on every edge while it is empty, and the head place
  // loads through its own clock gate whenever it is free or allocated.
  always_ff @(posedge clk) begin
    if (!spare_valid) begin
      spare_opcode <= sched_opcode;
      spare_source <= sched_source;
      spare_dst    <= sched_dst;
      spare_mask   <= sched_mask;
      spare_warp   <= sched_warp;
      spare_bank   <= sched_bank;
    end
  end

  salu_clock_gate u_gate_allocation (
    .clk         (clk),
    .enable      (head_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (allocation_clk)
  );

  always_ff @(posedge allocation_clk) begin
    if (spare_valid) begin
      allocation_opcode <= spare_opcode;
      allocation_source <= spare_source;
      allocation_dst    <= spare_dst;
      allocation_mask   <= spare_mask;
      allocation_warp   <= spare_warp;
      allocation_bank   <= spare_bank;
    end else begin
      allocation_opcode <= sched_opcode;
      allocation_source <= sched_source;
      allocation_dst    <= sched_dst;
      allocation_mask   <= sched_mask;
      allocation_warp   <= sched_warp;
      allocation_bank   <= sched_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      issued <= 1'b0;
    else
      issued <= accept;
  end

  // opcode decode
  always_comb begin
    if (allocation_opcode == OP_MOV)
      used = 3'b001;
    else if (allocation_opcode > OP_MOV && allocation_opcode <= OP_MUL)
      used = 3'b011;
    else
      used = 3'b111;
  end

  // register to flag, row and target SRAM
  for (genvar source = 0; source < 3; source++) begin : g_source
    assign flag_register[source] = allocation_source[source];
    assign alloc_row[source]     = {allocation_warp, allocation_source[source][5:2]};
    assign source_target[source] = {{4{flag_value[source]}} & allocation_bank[source],
                                    {4{~flag_value[source]}} & allocation_bank[source]};
  end

  assign flag_warp        = allocation_warp;
  assign flag_register[3] = allocation_dst;
  assign alloc_mask       = allocation_mask;

  for (genvar entry = 0; entry < 4; entry++) begin : g_alloc_entry
    assign alloc_entry[entry] = alloc & (tail == 2'(entry));
  end

  // Entry control. With the ring full, tail equals head, and the entry that
  // select frees is refilled on the same edge. The allocation is therefore
  // applied last.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid   <= '0;
      entry_need    <= '0;
      entry_granted <= '0;
      entry_reading <= '0;
      entry_older   <= ages(2'd0);
      head          <= '0;
      tail          <= '0;
    end else begin
      entry_need    <= entry_need & ~granted;
      entry_granted <= granted;
      entry_reading <= entry_granted;
      if (select) begin
        entry_valid[head] <= 1'b0;
        entry_older       <= ages(head + 2'd1);
        head              <= head + 2'd1;
      end
      if (alloc) begin
        entry_valid[tail] <= 1'b1;
        entry_need[tail]  <= used;
        tail              <= tail + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (alloc) begin
      entry_flagged[tail]  <= flag_value[2:0] & used;
      entry_bank[tail]     <= allocation_bank;
      entry_target[tail]   <= source_target;
      entry_row[tail]      <= alloc_row;
      entry_opcode[tail]   <= allocation_opcode;
      entry_mask[tail]     <= allocation_mask;
      entry_warp[tail]     <= allocation_warp;
      entry_dst[tail]      <= allocation_dst;
      entry_dst_flag[tail] <= flag_value[3];
    end
  end

  // bank arbitration
  salu_arbiter u_arbiter (
    .older          (entry_older),
    .need           (entry_need),
    .target         (entry_target),
    .commit_vector  (commit_vector),
    .commit_uniform (commit_uniform),
    .grant_vector   (grant_vector),
    .grant_uniform  (grant_uniform),
    .granted        (granted),
    .conflict       (refused)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      conflict <= 1'b0;
    else
      conflict <= refused;
  end

  // A flagged source's word arrives two cycles after its grant and is kept
  // here as a scalar. The lane port register expands it into every lane.
  always_comb begin
    for (int entry = 0; entry < 4; entry++) begin
      for (int source = 0; source < 3; source++) begin
        read_scalar[entry][source] = '0;
        for (int b = 0; b < 4; b++) begin
          read_scalar[entry][source] = read_scalar[entry][source] | ({32{entry_bank[entry][source][b]}} & uniform_rdata[b]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 4; entry++) begin
      for (int source = 0; source < 3; source++) begin
        if (entry_reading[entry][source] && entry_flagged[entry][source])
          entry_scalar[entry][source] <= read_scalar[entry][source];
      end
    end
  end

  // head entry
  assign head_complete = entry_valid[head] & ~|entry_need[head] & ~|entry_granted[head] & ~|entry_reading[head];
  assign head_opcode   = entry_opcode[head];
  assign head_mask     = entry_mask[head];
  assign head_warp     = entry_warp[head];
  assign head_dst      = entry_dst[head];
  assign head_dst_flag = entry_dst_flag[head];
  assign head_flagged  = entry_flagged[head];
  assign head_scalar   = entry_scalar[head];

  assign busy = allocation_valid | |entry_valid;

endmodule
