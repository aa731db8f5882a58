// Uniform bank: one 256x32 SRAM per bank, read for flagged sources and by a
// partial write to a flagged register, written by a full-mask scalar result
module salu_uniform_bank (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            scan_mode,
  input  logic [3:0]      sram_active,

  // collector reads
  input  logic [3:0]      read,
  input  logic [3:0][7:0] read_row,
  output logic [3:0][31:0] read_data,

  // commit
  input  logic [3:0]      commit_uniform,
  input  logic            commit_write,
  input  logic [7:0]      commit_row,
  input  logic [31:0]     commit_data,

  // memory BIST
  input  logic            bist_active,
  input  logic            bist_ce,
  input  logic            bist_we,
  input  logic [7:0]      bist_addr,
  input  logic            bist_data,
  input  logic            bist_check,
  input  logic            bist_expect,
  input  logic            bist_clear,
  output logic [3:0]      bist_fail
);

  logic [1:0] sram_clk;
  logic [1:0] sram_clock_enable;

  // one gate per SRAM pair, open in scan mode for the collars
  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    assign sram_clock_enable[pair] = sram_active[2*pair] | sram_active[2*pair+1] | scan_mode | ~rst_n;

    salu_clock_gate u_gate_sram (
      .clk         (clk),
      .enable      (sram_clock_enable[pair]),
      .test_enable (scan_en),
      .gated_clk   (sram_clk[pair])
    );
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic       ce;
    logic       we;
    logic [7:0] addr;

    // the commit has the SRAM first, so no read is granted with it
    assign ce   = commit_uniform[b] | read[b];
    assign we   = commit_uniform[b] & commit_write;
    assign addr = commit_uniform[b] ? commit_row : read_row[b];

    salu_sram #(
      .WIDTH (32)
    ) u_sram (
      .clk         (sram_clk[b/2]),
      .rst_n       (rst_n),
      .scan_mode   (scan_mode),
      .ce          (ce),
      .we          (we),
      .addr        (addr),
      .wdata       (commit_data),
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

endmodule
