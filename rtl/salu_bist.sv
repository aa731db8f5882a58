// March C- controller for the 20 SRAMs, which are tested in parallel.
// On a rising edge of start we close the scheduler port and wait until the
// core has drained, then clear the flags and fail bits and run the six march
// elements, one SRAM operation a cycle. Every collar compares its own read
// data, and done and failed are set once the last compare has been taken.
module salu_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        drained,
  output logic        hold_issue,
  output logic        clear_flags,
  output logic        active,
  output logic        mem_ce,
  output logic        mem_we,
  output logic [7:0]  mem_addr,
  output logic        mem_data,
  output logic        check,
  output logic        expected,
  output logic        clear_fail,
  input  logic [19:0] fail,
  output logic        done,
  output logic        failed
);

  logic       start_previous;
  logic       finishing;
  logic       clear_pulse;
  logic [2:0] element;
  logic       write_phase;
  logic [7:0] count;
  logic [2:0] tail;

  logic       start_request;
  logic       single;
  logic       element_end;
  logic       last_operation;
  logic       down;
  logic       operation_we;
  logic       operation_data;

  // Start edge detect. The previous value follows start in reset as well,
  // so a start bit that stays set through a core reset starts nothing.
  always_ff @(posedge clk) begin
    start_previous <= start;
  end

  assign start_request = start && !start_previous;

  // March C- elements:
  //   0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  // Elements 1 to 4 read an address and then write it.
  assign single         = element == 3'd0 || element == 3'd5;
  assign element_end    = (single || write_phase) && count == 8'hFF;
  assign last_operation = element == 3'd5 && count == 8'hFF;
  assign down           = element == 3'd3 || element == 3'd4;

  always_comb begin
    case (element)
      3'd0: begin
        operation_we   = 1'b1;
        operation_data = 1'b0;
      end
      3'd1, 3'd3: begin
        operation_we   = write_phase;
        operation_data = write_phase;
      end
      3'd2, 3'd4: begin
        operation_we   = write_phase;
        operation_data = !write_phase;
      end
      default: begin
        operation_we   = 1'b0;
        operation_data = 1'b0;
      end
    endcase
  end

  // Sequencer. hold_issue marks a run from the request on, active from the
  // end of the drain, and finishing the last cycles while the final compare
  // settles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_issue  <= 1'b0;
      active      <= 1'b0;
      finishing   <= 1'b0;
      element     <= '0;
      write_phase <= 1'b0;
      count       <= '0;
      tail        <= '0;
      clear_pulse <= 1'b0;
      done        <= 1'b0;
      failed      <= 1'b0;
    end else begin
      clear_pulse <= 1'b0;

      // request
      if (!hold_issue && start_request) begin
        hold_issue <= 1'b1;
        done       <= 1'b0;
        failed     <= 1'b0;
      end

      // drain
      if (hold_issue && !active && drained) begin
        active      <= 1'b1;
        clear_pulse <= 1'b1;
        element     <= '0;
        write_phase <= 1'b0;
        count       <= '0;
      end

      // run
      if (active && !finishing) begin
        if (last_operation) begin
          finishing <= 1'b1;
          tail      <= '0;
        end else if (element_end) begin
          element     <= element + 3'd1;
          write_phase <= 1'b0;
          count       <= '0;
        end else if (single || write_phase) begin
          write_phase <= 1'b0;
          count       <= count + 8'd1;
        end else begin
          write_phase <= 1'b1;
        end
      end

      // The last read enters the operation registers on the edge where
      // finishing rises. It takes an edge into each collar's input register,
      // one into the macro, one into the byte compare and one into the fail
      // bit, so we set done on the fifth edge. active holds until then,
      // because it also keeps the collars' clock gates open.
      if (finishing) begin
        tail <= tail + 3'd1;
        if (tail == 3'd4) begin
          finishing  <= 1'b0;
          active     <= 1'b0;
          hold_issue <= 1'b0;
          done       <= 1'b1;
          failed     <= |fail;
        end
      end
    end
  end

  assign clear_flags = clear_pulse;
  assign clear_fail  = clear_pulse;

  // SRAM operation and compare registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_ce   <= 1'b0;
      mem_we   <= 1'b0;
      mem_addr <= '0;
      mem_data <= 1'b0;
      check    <= 1'b0;
      expected <= 1'b0;
    end else begin
      mem_ce   <= active && !finishing;
      mem_we   <= active && !finishing && operation_we;
      mem_addr <= down ? ~count : count;
      mem_data <= operation_data;
      check    <= mem_ce && !mem_we;
      expected <= mem_data;
    end
  end

endmodule
