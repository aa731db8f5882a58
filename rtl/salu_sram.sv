// SRAM macro with its test collar
module salu_sram #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_mode,

  input  logic             ce,
  input  logic             we,
  input  logic [7:0]       addr,
  input  logic [WIDTH-1:0] wdata,
  output logic [WIDTH-1:0] rdata,

  input  logic             bist_active,
  input  logic             bist_ce,
  input  logic             bist_we,
  input  logic [7:0]       bist_addr,
  input  logic             bist_data,
  input  logic             bist_check,
  input  logic             bist_expect,
  input  logic             bist_clear,
  output logic             bist_fail
);

  logic             local_ce;
  logic             local_we;
  logic [7:0]       local_addr;
  logic             local_data;
  logic             local_check;
  logic             local_expect;
  logic             local_clear;

  logic             bist_ce_gated;
  logic             bist_we_gated;
  logic             functional;
  logic             ram_ce;
  logic             ram_we;
  logic [7:0]       ram_addr;
  logic [WIDTH-1:0] ram_wdata;
  logic [WIDTH-1:0] ram_rdata;
  logic [WIDTH-1:0] bypass;

  // BIST input registers
  // The controller's wires to the 20 collars end at these flops, and the
  // macro is driven from local flops. Every collar lags by the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_ce    <= 1'b0;
      local_check <= 1'b0;
      local_clear <= 1'b0;
    end else begin
      local_ce    <= bist_active && bist_ce;
      local_check <= bist_active && bist_check;
      local_clear <= bist_clear;
    end
  end

  always_ff @(posedge clk) begin
    local_we     <= bist_we;
    local_addr   <= bist_addr;
    local_data   <= bist_data;
    local_expect <= bist_expect;
  end

  // BIST muxes
  // We select on local_ce rather than on a registered copy of bist_active.
  // The collar's clock gate closes as soon as bist_active falls, so that copy
  // would stay high after a run and swallow the next functional access.
  // Each functional input reaches the macro through a single AND-OR gate.
  assign functional    = ~local_ce & ~scan_mode;
  assign bist_ce_gated = local_ce & ~scan_mode;
  assign bist_we_gated = local_ce & local_we & ~scan_mode;

  assign ram_ce    = bist_ce_gated | (functional & ce);
  assign ram_we    = bist_we_gated | (functional & we);
  assign ram_addr  = ({8{local_ce}} & local_addr) | ({8{~local_ce}} & addr);
  assign ram_wdata = {WIDTH{local_ce & local_data}} | ({WIDTH{~local_ce}} & wdata);

  // macro
  generate
    if (WIDTH == 128) begin : g_256x128
      fakeram_256x128 u_ram (
        .clk     (clk),
        .ce_in   (ram_ce),
        .we_in   (ram_we),
        .addr_in (ram_addr),
        .wd_in   (ram_wdata),
        .rd_out  (ram_rdata)
      );
    end else if (WIDTH == 64) begin : g_256x64
      fakeram_256x64 u_ram (
        .clk     (clk),
        .ce_in   (ram_ce),
        .we_in   (ram_we),
        .addr_in (ram_addr),
        .wd_in   (ram_wdata),
        .rd_out  (ram_rdata)
      );
    end else begin : g_256x32
      fakeram7_256x32 u_ram (
        .clk     (clk),
        .ce_in   (ram_ce),
        .we_in   (ram_we),
        .addr_in (ram_addr),
        .wd_in   (ram_wdata),
        .rd_out  (ram_rdata)
      );
    end
  endgenerate

  // read comparator
  always_ff @(posedge clk) begin
    if (!rst_n || local_clear)
      bist_fail <= 1'b0;
    else if (local_check && ram_rdata != {WIDTH{local_expect}})
      bist_fail <= 1'b1;
  end

  // Scan bypass. The macro is idle in scan mode, so this register stands in
  // for it. It observes the macro's inputs and drives its read data.
  always_ff @(posedge clk) begin
    if (scan_mode)
      bypass <= wdata ^ {{(WIDTH - 10){1'b0}}, ce, we, addr};
  end

  assign rdata = scan_mode ? bypass : ram_rdata;

endmodule
