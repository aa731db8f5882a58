// Event counters and error flags of the control port
module salu_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  input  logic [3:0]  reg_wstrb,
  input  logic        issued,
  input  logic        uniform,
  input  logic        conflict,
  input  logic        retired,
  input  logic        error_unexpected,
  input  logic        error_mask,
  output logic [31:0] count_issued,
  output logic [31:0] count_uniform,
  output logic [31:0] count_conflicts,
  output logic [31:0] count_retired,
  output logic [1:0]  error
);

  localparam logic [11:0] ADDR_ERROR   = 12'h00C;
  localparam logic [11:0] ADDR_COUNTER = 12'h010;

  logic [3:0]       events;
  logic [3:0][31:0] counts;
  logic [31:0]      write_mask;
  logic [1:0]       error_clear;

  assign events = {retired, conflict, uniform, issued};

  for (genvar byte_index = 0; byte_index < 4; byte_index++) begin : g_mask
    assign write_mask[8*byte_index +: 8] = {8{reg_wstrb[byte_index]}};
  end

  // Counters. A write sets the written bytes and drops an event of the
  // same cycle.
  for (genvar index = 0; index < 4; index++) begin : g_counter
    logic hit;

    assign hit = reg_write && reg_addr == ADDR_COUNTER + 12'(4 * index);

    always_ff @(posedge clk) begin
      if (!rst_n)
        counts[index] <= '0;
      else if (hit)
        counts[index] <= (counts[index] & ~write_mask) | (reg_wdata & write_mask);
      else if (events[index])
        counts[index] <= counts[index] + 32'd1;
    end
  end

  assign count_issued    = counts[0];
  assign count_uniform   = counts[1];
  assign count_conflicts = counts[2];
  assign count_retired   = counts[3];

  // Error flags, write 1 to clear. A new error wins over a clear in the
  // same cycle so that it is never lost.
  assign error_clear = reg_write && reg_addr == ADDR_ERROR && reg_wstrb[0] ? reg_wdata[1:0] : 2'b00;

  always_ff @(posedge clk) begin
    if (!rst_n)
      error <= '0;
    else
      error <= (error & ~error_clear) | {error_mask, error_unexpected};
  end

endmodule
