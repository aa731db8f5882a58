// Resets for the unknown-output check, each held for its minimum number of rising edges
module salu_xcheck_resets (
  input  logic clk,
  input  logic aclk,
  input  logic tck,
  output logic rst_n,
  output logic aresetn,
  output logic trst_n,
  output logic released
);

  initial begin
    rst_n = 0;
    aresetn = 0;
    trst_n = 0;
    released = 0;
    fork
      begin
        @(posedge tck);
        @(negedge tck);
        trst_n = 1;
      end
      begin
        repeat (4) @(posedge aclk);
        @(negedge aclk);
        aresetn = 1;
      end
      begin
        repeat (40) @(posedge clk);
        @(negedge clk);
        rst_n = 1;
      end
    join
    released = 1;
  end

endmodule
