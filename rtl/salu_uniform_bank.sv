// Uniform bank: one 256x32 SRAM per bank, read for flagged sources and by a
// partial write to a flagged register, written by a full-mask scalar result.
// Grants and the commit are registered here and decoded a cycle later, as in
// the lane groups.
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

  logic [3:0][3:0][2:0] grant_address;
  logic [3:0]           access_commit;
  logic                 access_write;
  logic [7:0]           access_row;
  logic [31:0]          access_data;

  logic [3:0]      sram_ce;
  logic [3:0]      sram_we;
  logic [3:0][7:0] sram_addr;

  // grant and commit registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_address <= '0;
      access_commit <= '0;
      access_write  <= 1'b0;
    end else begin
      grant_address <= grant;
      access_commit <= commit_uniform;
      access_write  <= commit_write;
    end
  end

  always_ff @(posedge clk) begin
    access_row  <= commit_row;
    access_data <= commit_data;
  end

  // SRAM controls. The commit has the SRAM first, so no read is granted with it.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      sram_ce[b]   = access_commit[b] | |grant_address[b];
      sram_we[b]   = access_commit[b] & access_write;
      sram_addr[b] = {8{access_commit[b]}} & access_row;
      for (int entry = 0; entry < 4; entry++) begin
        for (int source = 0; source < 3; source++) begin
          sram_addr[b] = sram_addr[b] | ({8{grant_address[b][entry][source]}} & entry_row[entry][source]);
        end
      end
    end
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
