// One lane group's column: its four vector SRAMs, one per bank, a copy of the
// collector entries' row addresses and masks, the crossbar into the entries,
// the dispatch and lane port registers and the first detector stage. The SRAM
// address, enable, write and lane selects are decoded from the grants and the
// commit controls in the arbitrate cycle and registered here, so every macro
// input starts at a flop in the column. A one-hot copy of the collector's head
// pointer selects the entry that the dispatch register and the detectors take.
module salu_group #(
  parameter int LANES = 16
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        scan_mode,

  // entry allocation
  input  logic                        collector_active,
  input  logic                        alloc,
  input  logic [3:0]                  alloc_entry,
  input  logic [2:0][7:0]             alloc_row,
  input  logic [LANES/4-1:0]          alloc_mask,

  // grants
  input  logic [3:0][3:0][2:0]        grant_vector,

  // select, detect and lane port
  input  logic                        dispatch_active,
  input  logic                        select,
  output logic [1:0][31:0]            detect_and,
  output logic [1:0][31:0]            detect_or,
  input  logic                        port_load,
  input  logic [2:0]                  dispatch_flagged,
  input  logic [2:0][31:0]            dispatch_scalar,
  output logic [LANES*8-1:0]          lane_op_src0,
  output logic [LANES*8-1:0]          lane_op_src1,
  output logic [LANES*8-1:0]          lane_op_src2,

  // commit
  input  logic [3:0]                  commit_vector,
  input  logic                        commit_enable,
  input  logic                        commit_write,
  input  logic [7:0]                  commit_row,
  input  logic [LANES/4-1:0]          commit_lanes,
  input  logic                        commit_merge,
  input  logic [LANES*8-1:0]          write_data,

  // memory BIST
  input  logic                        bist_active,
  input  logic                        bist_ce,
  input  logic                        bist_we,
  input  logic [7:0]                  bist_addr,
  input  logic                        bist_data,
  input  logic                        bist_check,
  input  logic                        bist_expect,
  input  logic                        bist_clear,
  output logic [3:0]                  bist_fail
);

  localparam int LPG   = LANES / 4;
  localparam int WIDTH = LANES * 8;

  logic       entry_clk;
  logic       dispatch_clk;
  logic [1:0] sram_clk;
  logic       entry_clock_enable;
  logic       dispatch_clock_enable;
  logic [1:0] sram_clock_enable;

  logic [3:0][2:0][7:0]       entry_row;
  logic [3:0][LPG-1:0]        entry_mask;
  logic [3:0][2:0][WIDTH-1:0] entry_data;
  logic [3:0][WIDTH-1:0]      read_data;
  logic [3:0][3:0][2:0]       grant_access;
  logic [3:0][3:0][2:0]       grant_read;
  logic [3:0][2:0]            capture;
  logic [3:0][2:0][WIDTH-1:0] capture_data;

  logic [3:0]           next_commit;
  logic [3:0][7:0]      next_addr;
  logic [LPG-1:0]       next_old;
  logic                 bist_write;
  logic [3:0]           sram_ce;
  logic [3:0]           sram_we;
  logic [3:0][7:0]      sram_addr;
  logic [3:0][LPG-1:0]  sram_new;
  logic [3:0][LPG-1:0]  sram_old;

  logic [3:0]            head_select;
  logic [2:0][WIDTH-1:0] selected_data;
  logic [LPG-1:0]        selected_mask;
  logic [1:0][31:0]      lanes_and;
  logic [1:0][31:0]      lanes_or;
  logic [2:0][WIDTH-1:0] dispatch_data;
  logic [2:0][WIDTH-1:0] port_data;

  // region clocks
  assign entry_clock_enable    = collector_active | ~rst_n;
  assign dispatch_clock_enable = dispatch_active | ~rst_n;

  salu_clock_gate u_gate_entry (
    .clk         (clk),
    .enable      (entry_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  salu_clock_gate u_gate_dispatch (
    .clk         (clk),
    .enable      (dispatch_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (dispatch_clk)
  );

  // One gate per SRAM pair (banks 0 and 1, banks 2 and 3), open for the
  // cycle's accesses. It also opens in scan mode so that the collars' bypass
  // registers capture on every edge.
  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    assign sram_clock_enable[pair] = sram_ce[2*pair] | sram_ce[2*pair+1] | bist_active | scan_mode | ~rst_n;

    salu_clock_gate u_gate_sram (
      .clk         (clk),
      .enable      (sram_clock_enable[pair]),
      .test_enable (scan_en),
      .gated_clk   (sram_clk[pair])
    );
  end

  // row address and mask copies
  always_ff @(posedge entry_clk) begin
    for (int entry = 0; entry < 4; entry++) begin
      if (alloc && alloc_entry[entry]) begin
        entry_row[entry]  <= alloc_row;
        entry_mask[entry] <= alloc_mask;
      end
    end
  end

  // grants on their way to the crossbar
  always_ff @(posedge entry_clk) begin
    if (!rst_n) begin
      grant_access <= '0;
      grant_read   <= '0;
    end else begin
      grant_access <= grant_vector;
      grant_read   <= grant_access;
    end
  end

  // Next access of each SRAM. The arbiter gives no grant for a bank that the
  // commit holds. In the write of a read-merge-write, the lanes outside the
  // mask keep the word that the SRAM has just read.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      next_commit[b] = commit_vector[b] & commit_enable;
      next_addr[b]   = {8{next_commit[b]}} & commit_row;
      for (int entry = 0; entry < 4; entry++) begin
        for (int source = 0; source < 3; source++) begin
          next_addr[b] = next_addr[b] | ({8{grant_vector[b][entry][source]}} & entry_row[entry][source]);
        end
      end
    end
  end

  assign next_old   = {LPG{commit_merge}} & ~commit_lanes;
  assign bist_write = bist_active & bist_ce;

  // address stage registers, one set per SRAM
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_ce <= '0;
      sram_we <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        sram_ce[b] <= next_commit[b] | |grant_vector[b];
        sram_we[b] <= next_commit[b] & commit_write;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      sram_addr[b] <= next_addr[b];
      sram_new[b]  <= {LPG{~bist_write}} & ~next_old;
      sram_old[b]  <= {LPG{~bist_write}} & next_old;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    salu_sram #(
      .WIDTH (WIDTH)
    ) u_sram (
      .clk         (sram_clk[b/2]),
      .rst_n       (rst_n),
      .scan_mode   (scan_mode),
      .ce          (sram_ce[b]),
      .we          (sram_we[b]),
      .addr        (sram_addr[b]),
      .wdata       (write_data),
      .new_lanes   (sram_new[b]),
      .old_lanes   (sram_old[b]),
      .rdata       (read_data[b]),
      .bist_active (bist_active),
      .bist_ce     (bist_ce),
      .bist_we     (bist_we),
      .bist_addr   (bist_addr),
      .bist_data   (bist_data),
      .bist_check  (bist_check),
      .bist_expect (bist_expect),
      .bist_clear  (bist_clear),
      .bist_fail   (bist_fail[b])
    );
  end

  // crossbar into the entries, 4:1 by bank
  always_comb begin
    for (int entry = 0; entry < 4; entry++) begin
      for (int source = 0; source < 3; source++) begin
        capture[entry][source]      = 1'b0;
        capture_data[entry][source] = '0;
        for (int b = 0; b < 4; b++) begin
          capture[entry][source]      = capture[entry][source] | grant_read[b][entry][source];
          capture_data[entry][source] = capture_data[entry][source] | ({WIDTH{grant_read[b][entry][source]}} & read_data[b]);
        end
      end
    end
  end

  always_ff @(posedge entry_clk) begin
    for (int entry = 0; entry < 4; entry++) begin
      for (int source = 0; source < 3; source++) begin
        if (capture[entry][source])
          entry_data[entry][source] <= capture_data[entry][source];
      end
    end
  end

  // Head entry. This one-hot copy of the collector's head pointer moves with
  // it on every select, so the entry mux starts at a flop in the column.
  always_ff @(posedge entry_clk) begin
    if (!rst_n)
      head_select <= 4'b0001;
    else if (select)
      head_select <= {head_select[2:0], head_select[3]};
  end

  always_comb begin
    selected_data = '0;
    selected_mask = '0;
    for (int entry = 0; entry < 4; entry++) begin
      selected_data = selected_data | ({3*WIDTH{head_select[entry]}} & entry_data[entry]);
      selected_mask = selected_mask | ({LPG{head_select[entry]}} & entry_mask[entry]);
    end
  end

  // First detector stage, the AND and OR over the active lanes of s0 and s1. An
  // inactive lane counts as all ones for the AND and all zeros for the OR.
  always_comb begin
    for (int source = 0; source < 2; source++) begin
      lanes_and[source] = '1;
      lanes_or[source]  = '0;
      for (int lane = 0; lane < LPG; lane++) begin
        lanes_and[source] = lanes_and[source] & (selected_data[source][32*lane +: 32] | {32{~selected_mask[lane]}});
        lanes_or[source]  = lanes_or[source] | (selected_data[source][32*lane +: 32] & {32{selected_mask[lane]}});
      end
    end
  end

  // dispatch and lane port registers
  always_ff @(posedge dispatch_clk) begin
    if (select) begin
      dispatch_data <= selected_data;
      detect_and    <= lanes_and;
      detect_or     <= lanes_or;
    end
  end

  // a flagged source is expanded from its scalar as the port register loads
  always_ff @(posedge dispatch_clk) begin
    for (int source = 0; source < 3; source++) begin
      if (port_load)
        port_data[source] <= dispatch_flagged[source] ? {LPG{dispatch_scalar[source]}} : dispatch_data[source];
    end
  end

  assign lane_op_src0 = port_data[0];
  assign lane_op_src1 = port_data[1];
  assign lane_op_src2 = port_data[2];

endmodule
