// AXI4-Lite master on aclk for the salu testbench
module salu_tb_axi (
  input  logic        aclk,
  input  logic        aresetn,
  output logic        axi_awvalid,
  input  logic        axi_awready,
  output logic [11:0] axi_awaddr,
  output logic        axi_wvalid,
  input  logic        axi_wready,
  output logic [31:0] axi_wdata,
  output logic [3:0]  axi_wstrb,
  input  logic        axi_bvalid,
  output logic        axi_bready,
  input  logic [1:0]  axi_bresp,
  output logic        axi_arvalid,
  input  logic        axi_arready,
  output logic [11:0] axi_araddr,
  input  logic        axi_rvalid,
  output logic        axi_rready,
  input  logic [31:0] axi_rdata,
  input  logic [1:0]  axi_rresp
);

  import salu_model_pkg::*;
  import salu_tb_pkg::*;

  typedef enum int {
    IDLE,
    ADDRESS,
    DELAY,
    RESPONSE
  } state_t;

  state_t       state = IDLE;
  axi_request_t request;
  axi_result_t  result;
  int           delay;
  int           skew;
  bit           second_waiting = 0;
  bit           second_phase = 0;

  initial begin
    axi_awvalid = 0;
    axi_awaddr = 0;
    axi_wvalid = 0;
    axi_wdata = 0;
    axi_wstrb = 0;
    axi_bready = 0;
    axi_arvalid = 0;
    axi_araddr = 0;
    axi_rready = 0;
  end

  // The port takes one write at a time, so a second write waits until the first response is taken
  function automatic void check_one_write();
    if (second_waiting)
      check(CHECK_AXI, !axi_awready && !axi_wready, "second write taken while the first response waited");
  endfunction

  function automatic void finish_transfer();
    axi_results.push_back(result);
    axi_finished++;
    state = IDLE;
  endfunction

  always @(posedge aclk) begin
    // A transfer that aresetn cuts short ends without completing
    if (!aresetn) begin
      if (state != IDLE) begin
        result.completed = 0;
        finish_transfer();
      end
      axi_awvalid <= 0;
      axi_wvalid <= 0;
      axi_bready <= 0;
      axi_arvalid <= 0;
      axi_rready <= 0;
    end else begin
      case (state)
        IDLE:
          if (axi_requests.size() > 0) begin
            request = axi_requests.pop_front();
            second_waiting = 0;
            second_phase = 0;
            result.completed = 0;
            result.response = 2'b11;
            result.data = 0;
            result.address_cycle = 0;
            result.response_cycle = 0;
            if (request.write) begin
              // A positive skew raises the address that many cycles before the data, a negative one after
              skew = axi_write_skew;
              axi_awaddr <= request.address;
              axi_wdata <= request.data;
              axi_wstrb <= request.strobe;
              axi_awvalid <= skew >= 0;
              axi_wvalid <= skew <= 0;
            end else begin
              axi_araddr <= request.address;
              axi_arvalid <= 1;
            end
            state = ADDRESS;
          end

        ADDRESS:
          if (request.write ? (axi_awready || axi_wready) : axi_arready) begin
            if (request.write)
              check(CHECK_AXI, axi_awready && axi_wready && axi_awvalid && axi_wvalid,
                    $sformatf("awready %0b and wready %0b with awvalid %0b and wvalid %0b", axi_awready,
                              axi_wready, axi_awvalid, axi_wvalid));
            result.address_cycle = cycle;
            axi_awvalid <= 0;
            axi_wvalid <= 0;
            axi_arvalid <= 0;
            delay = random_range(0, axi_response_delay_max);
            if (request.write && request.overlap && !second_phase) begin
              axi_awaddr <= request.address2;
              axi_wdata <= request.data2;
              axi_wstrb <= 4'hF;
              axi_awvalid <= 1;
              axi_wvalid <= 1;
              second_waiting = 1;
              delay = 3;
            end
            axi_bready <= request.write && delay == 0;
            axi_rready <= !request.write && delay == 0;
            state = (delay == 0) ? RESPONSE : DELAY;
          end else if (skew > 0) begin
            skew--;
            axi_wvalid <= skew == 0;
          end else if (skew < 0) begin
            skew++;
            axi_awvalid <= skew == 0;
          end

        DELAY: begin
          check_one_write();
          delay--;
          if (delay == 0) begin
            axi_bready <= request.write;
            axi_rready <= !request.write;
            state = RESPONSE;
          end
        end

        default: begin
          check_one_write();
          if (second_waiting && axi_bvalid && axi_bready) begin
            check(CHECK_AXI, axi_bresp == RESP_OKAY, "first of two overlapped writes not answered OKAY");
            axi_bready <= 0;
            second_waiting = 0;
            second_phase = 1;
            state = ADDRESS;
          end else if (request.write ? (axi_bvalid && axi_bready) : (axi_rvalid && axi_rready)) begin
            result.response_cycle = cycle;
            result.response = request.write ? axi_bresp : axi_rresp;
            result.data = request.write ? 32'h0 : axi_rdata;
            result.completed = 1;
            axi_bready <= 0;
            axi_rready <= 0;
            finish_transfer();
          end
        end
      endcase
    end
  end

endmodule
