// Simulation model of the kit's clock gate cell for Verilator
module ICGx1_ASAP7_75t_L (
  GCLK,
  ENA,
  SE,
  CLK
);

  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg enable_latched;

  // transparent while CLK is low
  // verilator lint_off LATCH
  always @(*) begin
    if (!CLK)
      enable_latched = ENA | SE;
  end
  // verilator lint_on LATCH

  assign GCLK = CLK & enable_latched;

endmodule
