// Reset synchronizer, asynchronous assert and synchronous release
module salu_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic meta;
  logic sync;

  // These two flops stay out of the scan chains.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      meta <= 1'b0;
      sync <= 1'b0;
    end else begin
      meta <= 1'b1;
      sync <= meta;
    end
  end

  // scan takes the reset straight from the port
  salu_scan_mux u_bypass (
    .scan_mode        (scan_mode),
    .scan_value       (reset_n),
    .functional_value (sync),
    .value            (rst_n)
  );

endmodule
