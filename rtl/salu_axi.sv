// AXI4-Lite slave with the control and status registers, on aclk.
// It takes one write and one read at a time, with registered ready signals
// that are raised once both write channels (or the read channel) are valid.
// Every accepted write crosses to clk as a held address and data plus a flag
// that is high for one aclk cycle, and the clk side turns the flag's rising
// edge into exactly one reg_write pulse.
module salu_axi #(
  parameter int LANES = 16
) (
  input  logic        aclk,
  input  logic        arst_n,
  input  logic        clk,
  input  logic        core_rst_n,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  output logic        uniform_en,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  output logic [3:0]  reg_wstrb,
  input  logic [31:0] count_issued,
  input  logic [31:0] count_uniform,
  input  logic [31:0] count_conflicts,
  input  logic [31:0] count_retired,
  input  logic [1:0]  error,
  input  logic [3:0]  status
);

  localparam logic [11:0] ADDR_ID        = 12'h000;
  localparam logic [11:0] ADDR_CTRL      = 12'h004;
  localparam logic [11:0] ADDR_STATUS    = 12'h008;
  localparam logic [11:0] ADDR_ERROR     = 12'h00C;
  localparam logic [11:0] ADDR_ISSUED    = 12'h010;
  localparam logic [11:0] ADDR_UNIFORM   = 12'h014;
  localparam logic [11:0] ADDR_CONFLICTS = 12'h018;
  localparam logic [11:0] ADDR_RETIRED   = 12'h01C;

  localparam logic [31:0] ID_VALUE = {16'h0001, 16'(LANES)};

  logic        write_accept;
  logic        read_accept;
  logic        write_known;
  logic        read_known;
  logic [31:0] read_value;
  logic        write_error;
  logic        read_error;
  logic        write_flag;
  logic        write_seen;

  // Ready flops. Nothing sits between them and their ports, so both resets
  // act on the flops and a ready falls on the first aclk edge after a reset
  // asserts. core_rst_n is sampled as data because the clocks are synchronous.
  always_ff @(posedge aclk) begin
    if (!arst_n) begin
      axi_awready <= 1'b0;
      axi_arready <= 1'b0;
    end else begin
      axi_awready <= !axi_awready && axi_awvalid && axi_wvalid && !axi_bvalid && core_rst_n;
      axi_arready <= !axi_arready && axi_arvalid && !axi_rvalid && core_rst_n;
    end
  end

  assign axi_wready   = axi_awready;
  assign write_accept = axi_awready && axi_awvalid && axi_wvalid;
  assign read_accept  = axi_arready && axi_arvalid;

  // Address decode. The map holds the eight words from 0x000 to 0x01C, and
  // an offset inside a word is not in it, so it answers SLVERR.
  assign write_known = axi_awaddr[11:5] == 7'b0 && axi_awaddr[1:0] == 2'b00;
  assign read_known  = axi_araddr[11:5] == 7'b0 && axi_araddr[1:0] == 2'b00;

  always_comb begin
    case (axi_araddr)
      ADDR_ID:        read_value = ID_VALUE;
      ADDR_CTRL:      read_value = {31'b0, uniform_en};
      ADDR_STATUS:    read_value = {28'b0, status};
      ADDR_ERROR:     read_value = {30'b0, error};
      ADDR_ISSUED:    read_value = count_issued;
      ADDR_UNIFORM:   read_value = count_uniform;
      ADDR_CONFLICTS: read_value = count_conflicts;
      ADDR_RETIRED:   read_value = count_retired;
      default:        read_value = '0;
    endcase
  end

  // Responses are OKAY (00) or SLVERR (10), so bit 0 is always low.
  assign axi_bresp = {write_error, 1'b0};
  assign axi_rresp = {read_error, 1'b0};

  // write response and CTRL
  always_ff @(posedge aclk) begin
    if (!arst_n) begin
      axi_bvalid  <= 1'b0;
      write_error <= 1'b0;
      uniform_en  <= 1'b1;
      write_flag  <= 1'b0;
    end else begin
      write_flag <= write_accept;

      if (write_accept) begin
        axi_bvalid  <= 1'b1;
        write_error <= !write_known;
      end else if (axi_bready) begin
        axi_bvalid <= 1'b0;
      end

      if (write_accept && axi_awaddr == ADDR_CTRL && axi_wstrb[0])
        uniform_en <= axi_wdata[0];
    end
  end

  // held write for the core
  always_ff @(posedge aclk) begin
    if (write_accept) begin
      reg_addr  <= axi_awaddr;
      reg_wdata <= axi_wdata;
      reg_wstrb <= axi_wstrb;
    end
  end

  // read response
  always_ff @(posedge aclk) begin
    if (!arst_n) begin
      axi_rvalid <= 1'b0;
      axi_rdata  <= '0;
      read_error <= 1'b0;
    end else if (read_accept) begin
      axi_rvalid <= 1'b1;
      axi_rdata  <= read_value;
      read_error <= !read_known;
    end else if (axi_rready) begin
      axi_rvalid <= 1'b0;
    end
  end

  // Write pulse in the clk domain. write_seen follows write_flag through a
  // core reset as well, and a reset of either side can only clear
  // write_flag, so neither reset alone can make a pulse without a write.
  always_ff @(posedge clk) begin
    write_seen <= write_flag;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      reg_write <= 1'b0;
    else
      reg_write <= write_flag && !write_seen;
  end

endmodule
