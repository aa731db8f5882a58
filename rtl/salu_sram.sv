// SRAM macro with its test collar
module salu_sram #(
  parameter int WIDTH = 128,
  parameter int LANES = WIDTH / 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_mode,

  input  logic             ce,
  input  logic             we,
  input  logic [7:0]       addr,
  input  logic [WIDTH-1:0] wdata,
  input  logic [LANES-1:0] new_lanes,
  input  logic [LANES-1:0] old_lanes,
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

  localparam int PARTS = WIDTH / 8;

  logic             local_ce;
  logic             local_we;
  logic [7:0]       local_addr;
  logic [LANES-1:0] local_one;
  logic             local_check;
  logic             local_expect;
  logic             local_clear;
  logic             compared;
  logic [PARTS-1:0] mismatch;

  logic             pin_ce;
  logic             pin_we;
  logic [LANES-1:0] keep_macro;
  logic [LANES-1:0] keep_bypass;
  logic             ram_ce;
  logic             ram_we;
  logic [7:0]       ram_addr;
  logic [WIDTH-1:0] ram_wdata;
  logic [WIDTH-1:0] ram_rdata;
  logic [WIDTH-1:0] bypass;

  // BIST input registers
  // The controller's wires to the 20 collars end at these flops, and the
  // macro is driven from local flops. Every collar lags by the same cycle.
  // The ones of the BIST word come from one flop a lane, so that no single flop
  // drives the whole write word.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_ce    <= 1'b0;
      local_one   <= '0;
      local_check <= 1'b0;
      local_clear <= 1'b0;
    end else begin
      local_ce    <= bist_active && bist_ce;
      local_one   <= {LANES{bist_active && bist_ce && bist_data}};
      local_check <= bist_active && bist_check;
      local_clear <= bist_clear;
    end
  end

  always_ff @(posedge clk) begin
    local_we     <= bist_we;
    local_addr   <= bist_addr;
    local_expect <= bist_expect;
  end

  // BIST muxes
  // We select on local_ce rather than on a registered copy of bist_active.
  // The collar's clock gate closes as soon as bist_active falls, so that copy
  // would stay high after a run and swallow the next functional access.
  // The enables are gated by scan_mode only after the point where the scan
  // bypass observes them, so the muxes stay testable in scan.
  assign pin_ce = local_ce | ce;
  assign pin_we = local_ce ? local_we : we;

  assign ram_ce   = pin_ce & ~scan_mode;
  assign ram_we   = pin_we & ~scan_mode;
  assign ram_addr = ({8{local_ce}} & local_addr) | ({8{~local_ce}} & addr);

  // Write word. A lane takes wdata, or the old word for the lanes that a
  // read-merge-write keeps, so the merge costs no register stage. The old word
  // is the macro's read data, or the scan bypass in scan mode. The lane selects
  // come from flops that are low during a BIST access.
  assign keep_macro  = old_lanes & {LANES{~scan_mode}};
  assign keep_bypass = old_lanes & {LANES{scan_mode}};

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign ram_wdata[32*lane +: 32] = {32{local_one[lane]}}
                                    | ({32{new_lanes[lane]}} & wdata[32*lane +: 32])
                                    | ({32{keep_macro[lane]}} & ram_rdata[32*lane +: 32])
                                    | ({32{keep_bypass[lane]}} & bypass[32*lane +: 32]);
  end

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

  // Read comparator in two stages, a byte compare right behind the macro and
  // then the OR into the sticky fail bit
  always_ff @(posedge clk) begin
    if (!rst_n)
      compared <= 1'b0;
    else
      compared <= local_check;
  end

  always_ff @(posedge clk) begin
    for (int part = 0; part < PARTS; part++) begin
      mismatch[part] <= rdata[8*part +: 8] != {8{local_expect}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || local_clear)
      bist_fail <= 1'b0;
    else if (compared && |mismatch)
      bist_fail <= 1'b1;
  end

  // Scan bypass. The macro is idle in scan mode, so this register stands in
  // for it. It observes the macro's pins, after the BIST muxes and the merge,
  // and drives the read data, which also feeds the merge and the compare.
  always_ff @(posedge clk) begin
    if (scan_mode)
      bypass <= ram_wdata ^ {{(WIDTH - 10){1'b0}}, pin_ce, pin_we, ram_addr};
  end

  assign rdata = scan_mode ? bypass : ram_rdata;

endmodule
