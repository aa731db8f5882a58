// Two-flop synchronizer for a level signal, cleared asynchronously
module salu_sync_clear (
  input  logic clk,
  input  logic clear_n,
  input  logic d,
  output logic q
);

  logic meta;
  logic sync;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      meta <= 1'b0;
      sync <= 1'b0;
    end else begin
      meta <= d;
      sync <= meta;
    end
  end

  assign q = sync;

endmodule
