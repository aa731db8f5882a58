// Raises the retire port's valid for one cycle inside the idle window
module idle_retire_pulse;

  initial begin
    #600;
    @(negedge salu_tb.clk);
    force salu_tb.sched_wb_valid = 1'b1;
    @(negedge salu_tb.clk);
    release salu_tb.sched_wb_valid;
  end

endmodule
