// IEEE 1149.1 driver on tck for the salu testbench
module salu_tb_tap (
  input  logic tck,
  output logic tap_tms,
  output logic tap_tdi,
  input  logic tap_tdo
);

  import salu_tb_pkg::*;

  // One request becomes a list of TCK cycles: TMS and TDI for each, and whether TDO is kept
  bit          busy = 0;
  bit          applied = 0;
  bit [127:0]  tms_bits;
  bit [127:0]  tdi_bits;
  bit [127:0]  keep_bits;
  int          length;
  int          position;
  int          kept;
  int          update_position;
  tap_result_t result;

  initial begin
    tap_tms = 1;
    tap_tdi = 0;
  end

  // TMS bits LSB first, or a scan from Run-Test/Idle through Shift and back to Run-Test/Idle
  function automatic void load(tap_request_t request);
    tms_bits = 0;
    tdi_bits = 0;
    keep_bits = 0;
    length = 0;
    update_position = -1;
    if (!request.shift) begin
      for (int index = 0; index < request.count; index++) begin
        tms_bits[index] = request.data[index];
        tdi_bits[index] = request.tdi[index];
      end
      length = request.count;
      return;
    end
    tms_bits[0] = 1;
    length = request.instruction ? 2 : 1;
    tms_bits[1] = request.instruction;
    length += 2;
    for (int index = 0; index < request.count; index++) begin
      tms_bits[length] = index == request.count - 1;
      tdi_bits[length] = request.data[index];
      keep_bits[length] = 1;
      length++;
    end
    tms_bits[length] = 1;
    update_position = length;
    length += 2;
  endfunction

  function automatic void finish_request();
    tap_results.push_back(result);
    tap_finished++;
    busy = 0;
    applied = 0;
  endfunction

  // TMS and TDI change after the falling edge
  always @(negedge tck) begin
    if (tap_abort) begin
      tap_tms = 1;
      if (busy) begin
        void'(tap_requests.pop_front());
        finish_request();
      end
    end else begin
      if (!busy && tap_requests.size() > 0) begin
        load(tap_requests[0]);
        result.data = 0;
        result.update_cycle = 0;
        result.update_end_cycle = 0;
        result.start_ns = 0;
        result.update_fall_ns = 0;
        position = 0;
        kept = 0;
        busy = 1;
      end
      if (busy) begin
        if (update_position >= 0 && position == update_position + 1)
          result.update_fall_ns = $realtime;
        tap_tms = tms_bits[position];
        tap_tdi = tdi_bits[position];
        applied = 1;
      end
    end
  end

  // TDO is taken at the rising edge
  always @(posedge tck) begin
    if (busy && applied) begin
      if (keep_bits[position]) begin
        result.data[kept] = tap_tdo;
        kept++;
      end
      if (position == 0)
        result.start_ns = $realtime;
      if (position == update_position)
        result.update_cycle = cycle;
      if (position == update_position + 1)
        result.update_end_cycle = cycle;
      position++;
      applied = 0;
      if (position == length) begin
        void'(tap_requests.pop_front());
        finish_request();
      end
    end
  end

endmodule
