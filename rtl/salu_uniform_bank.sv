// Uniform bank: one 256x32 SRAM per bank, read for flagged sources and by a
// partial write to a flagged register, written by a full-mask scalar result.
// The address, enable and write of each SRAM are decoded from the grants and
// the commit in the arbitrate cycle and registered here, so the macros are
// driven from local flops. The word that a commit reads leaves through one
// mux towards the lane groups' write registers.
module salu_uniform_bank (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 scan_mode,

  // collector reads
  input  logic [3:0][3:0][2:0] grant,
  input  logic [3:0][2:0][7:0] entry_row,
  output logic [3:0][31:0]     read_data,

  // commit
  input  logic [3:0]           commit_uniform,
  input  logic                 commit_write,
  input  logic [7:0]           commit_row,
  input  logic [31:0]          commit_data,
  output logic [31:0]          merge_scalar,

  // memory BIST
  input  logic                 bist_active,
  input  logic                 bist_ce,
  input  logic                 bist_we,
  input  logic [7:0]           bist_addr,
  input  logic                 bist_data,
  input  logic                 bist_check,
  input  logic                 bist_expect,
  input  logic                 bist_clear,
  output logic [3:0]           bist_fail
);

  logic [1:0] sram_clk;
  logic [1:0] sram_clock_enable;

  logic [3:0]      next_ce;
  logic [3:0]      next_we;
  logic [3:0][7:0] next_addr;
  logic [3:0]      sram_ce;
  logic [3:0]      sram_we;
  logic [3:0][7:0] sram_addr;
  logic [3:0]      sram_new;
  logic [31:0]     access_data;
  logic [3:0]      commit_read;
  logic [3:0]      merge_bank;

  // Next access of each SRAM. The commit has the SRAM first, so no read is
  // granted with it.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      next_ce[b]   = commit_uniform[b] | |grant[b];
      next_we[b]   = commit_uniform[b] & commit_write;
      next_addr[b] = {8{commit_uniform[b]}} & commit_row;
      for (int entry = 0; entry < 4; entry++) begin
        for (int source = 0; source < 3; source++) begin
          next_addr[b] = next_addr[b] | ({8{grant[b][entry][source]}} & entry_row[entry][source]);
        end
      end
    end
  end

  // address stage registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_ce     <= '0;
      sram_we     <= '0;
      commit_read <= '0;
      merge_bank  <= '0;
    end else begin
      sram_ce     <= next_ce;
      sram_we     <= next_we;
      commit_read <= commit_uniform & {4{~commit_write}};
      merge_bank  <= commit_read;
    end
  end

  always_ff @(posedge clk) begin
    sram_addr   <= next_addr;
    sram_new    <= {4{~(bist_active & bist_ce)}};
    access_data <= commit_data;
  end

  // one gate per SRAM pair, open in scan mode for the collars
  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    assign sram_clock_enable[pair] = sram_ce[2*pair] | sram_ce[2*pair+1] | bist_active | scan_mode | ~rst_n;

    salu_clock_gate u_gate_sram (
      .clk         (clk),
      .enable      (sram_clock_enable[pair]),
      .test_enable (scan_en),
      .gated_clk   (sram_clk[pair])
    );
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    salu_sram #(
      .WIDTH (32)
    ) u_sram (
      .clk         (sram_clk[b/2]),
      .rst_n       (rst_n),
      .scan_mode   (scan_mode),
      .ce          (sram_ce[b]),
      .we          (sram_we[b]),
      .addr        (sram_addr[b]),
      .wdata       (access_data),
      .new_lanes   (sram_new[b]),
      .old_lanes   (1'b0),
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

  // word read by a partial write to a flagged register, valid in the cycle
  // after its read
  always_comb begin
    merge_scalar = '0;
    for (int b = 0; b < 4; b++) begin
      merge_scalar = merge_scalar | ({32{merge_bank[b]}} & read_data[b]);
    end
  end

endmodule
