// Clock gate cell that passes every clock edge whatever its enable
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

  assign GCLK = CLK;

endmodule
