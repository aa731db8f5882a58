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

  logic             ram_ce;
  logic             ram_we;
  logic [7:0]       ram_addr;
  logic [WIDTH-1:0] ram_wdata;
  logic [WIDTH-1:0] ram_rdata;
  logic [WIDTH-1:0] bypass;

  // BIST muxes
  assign ram_ce    = (bist_active ? bist_ce : ce) & ~scan_mode;
  assign ram_we    = (bist_active ? bist_we : we) & ~scan_mode;
  assign ram_addr  = bist_active ? bist_addr : addr;
  assign ram_wdata = bist_active ? {WIDTH{bist_data}} : wdata;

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
    if (!rst_n || bist_clear)
      bist_fail <= 1'b0;
    else if (bist_check && ram_rdata != {WIDTH{bist_expect}})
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
