// Simulation model of the fakeram_256x128 macro, plain overwrite
module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [127:0] rd_out;
  input      [127:0] wd_in;
  input      [7:0]   addr_in;
  input              we_in;
  input              clk;
  input              ce_in;

  reg [127:0] mem [0:255];

  // Planted fault for BIST runs, off unless +sram_fault names this instance.
  // +sram_fault gives the end of the instance's hierarchical name, and
  // +sram_fault_row, +sram_fault_bit and +sram_fault_stuck place one cell whose
  // reads always return the stuck value.
  reg            fault_on;
  reg [7:0]      fault_row;
  reg [127:0]    fault_mask;
  reg            fault_stuck;
  reg [2047:0]   fault_path;
  reg [2047:0]   own_path;
  integer        fault_bit;

  // Backslashes and spaces of escaped netlist names are dropped before the compare
  function path_ends_with;
    input [2047:0] path;
    input [2047:0] tail;
    reg   [2047:0] plain;
    reg   [7:0]    character;
    integer        index;
    integer        length;
    reg            flat_prefix;
    begin
      plain = 2048'd0;
      for (index = 255; index >= 0; index = index - 1) begin
        character = path[8*index +: 8];
        if (character != 8'h00 && character != "\\" && character != " ")
          plain = {plain[2039:0], character};
      end
      length = 0;
      for (index = 0; index < 256; index = index + 1)
        if (tail[8*index +: 8] != 8'h00)
          length = index + 1;
      path_ends_with = length > 0;
      for (index = 0; index < length; index = index + 1)
        if (plain[8*index +: 8] != tail[8*index +: 8])
          path_ends_with = 1'b0;
      // A flattened netlist may prefix the whole hierarchical name with u_
      flat_prefix = length < 254 && plain[8*length +: 8] == "_" && plain[8*(length + 1) +: 8] == "u" &&
                    (plain[8*(length + 2) +: 8] == "." || plain[8*(length + 2) +: 8] == 8'h00);
      if (length < 256)
        if (plain[8*length +: 8] != "." && plain[8*length +: 8] != 8'h00 && !flat_prefix)
          path_ends_with = 1'b0;
    end
  endfunction

  initial begin
    fault_on    = 1'b0;
    fault_row   = 8'd0;
    fault_mask  = 128'd0;
    fault_stuck = 1'b0;
    fault_bit   = 0;
    if ($value$plusargs("sram_fault=%s", fault_path)) begin
      $sformat(own_path, "%m");
      if (path_ends_with(own_path, fault_path)) begin
        if (!$value$plusargs("sram_fault_row=%d", fault_row))
          fault_row = 8'd0;
        if ($value$plusargs("sram_fault_bit=%d", fault_bit))
          fault_bit = fault_bit % 128;
        if (!$value$plusargs("sram_fault_stuck=%d", fault_stuck))
          fault_stuck = 1'b0;
        fault_mask[fault_bit] = 1'b1;
        fault_on = 1'b1;
        $display("fakeram_256x128: stuck-at-%0d planted at row %0d, bit %0d, in %m",
                 fault_stuck, fault_row, fault_bit);
      end
    end
  end

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      else if (fault_on && addr_in == fault_row)
        rd_out <= fault_stuck ? mem[addr_in] | fault_mask : mem[addr_in] & ~fault_mask;
      else
        rd_out <= mem[addr_in];
    end
  end

endmodule
