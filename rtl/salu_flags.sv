// Uniform flags, one flop per register
module salu_flags (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic [3:0]     read_warp,
  input  logic [3:0][5:0] read_register,
  output logic [3:0]     read_flag,
  input  logic           write,
  input  logic [9:0]     write_index,
  input  logic           write_value,
  input  logic           clear_all
);

  logic          flag_clk;
  logic          clock_enable;
  logic [1023:0] flag;
  logic [63:0]   warp_flag;

  // clock gate, open in reset and for a BIST clear
  assign clock_enable = write | clear_all | ~rst_n;

  salu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (flag_clk)
  );

  always_ff @(posedge flag_clk) begin
    if (!rst_n || clear_all)
      flag <= '0;
    else if (write)
      flag[write_index] <= write_value;
  end

  // The four reads belong to one instruction and so to one warp, which is
  // selected once for all of them.
  assign warp_flag = flag[64*read_warp +: 64];

  for (genvar port = 0; port < 4; port++) begin : g_read
    assign read_flag[port] = warp_flag[read_register[port]];
  end

endmodule
