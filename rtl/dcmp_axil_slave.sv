// AXI4-Lite slave on axil_clk, handing each access to the register block on clk.
// It takes one access at a time, holds it on the request side of a four-phase handshake
// and answers once the register block acknowledges. The two clocks are synchronous, so the
// handshake is a timed path in each direction and needs no synchronizer. A core reset during
// an accepted access ends it with SLVERR, and no new address is taken until the core is out
// of reset and the register block has dropped its acknowledge.
module dcmp_axil_slave (
  input  logic        axil_clk,
  input  logic        axil_rst_n,
  input  logic        core_rst_n,

  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [7:0]  s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  output logic        request,
  output logic        request_write,
  output logic [5:0]  request_address,
  output logic [2:0]  request_data,
  output logic        request_strobe,
  input  logic        acknowledge,
  input  logic [31:0] acknowledge_data
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [2:0] {
    IDLE,
    WRITE_ACCEPT,
    READ_ACCEPT,
    CONFIRM,
    WAIT_ACK,
    RESPOND
  } state_t;

  state_t state;

  // Port registers
  logic        awvalid_q;
  logic        wvalid_q;
  logic        arvalid_q;
  logic [5:0]  awaddr_q;
  logic [2:0]  wdata_q;
  logic        wstrb_q;
  logic [5:0]  araddr_q;

  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      awvalid_q <= 1'b0;
      wvalid_q <= 1'b0;
      arvalid_q <= 1'b0;
    end else begin
      awvalid_q <= s_axil_awvalid;
      wvalid_q <= s_axil_wvalid;
      arvalid_q <= s_axil_arvalid;
    end
  end

  // Address and data are frozen once an access is taken and then serve as the request fields.
  // Only the low byte of write data is kept, because no register has writable bits above it.
  always_ff @(posedge axil_clk) begin
    if (state == IDLE) begin
      awaddr_q <= s_axil_awaddr[7:2];
      wdata_q <= s_axil_wdata[2:0];
      wstrb_q <= s_axil_wstrb[0];
      araddr_q <= s_axil_araddr[7:2];
    end
  end

  // Acceptance
  logic can_accept;
  logic take_write;
  logic take_read;
  logic transfer_taken;

  assign can_accept = (state == IDLE) && core_rst_n && !acknowledge;
  assign take_write = can_accept && awvalid_q && wvalid_q;
  assign take_read = can_accept && arvalid_q && !(awvalid_q && wvalid_q);
  assign transfer_taken = request_write ? awvalid_q && wvalid_q : arvalid_q;

  // Access sequence
  logic respond_error;
  logic response_done;

  assign respond_error = !core_rst_n;
  assign response_done = (s_axil_bvalid && s_axil_bready) || (s_axil_rvalid && s_axil_rready);

  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      request_write <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_arready <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_bresp <= RESP_OKAY;
      s_axil_rvalid <= 1'b0;
      s_axil_rresp <= RESP_OKAY;
      s_axil_rdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (take_write) begin
            s_axil_awready <= 1'b1;
            s_axil_wready <= 1'b1;
            request_write <= 1'b1;
            state <= WRITE_ACCEPT;
          end else if (take_read) begin
            s_axil_arready <= 1'b1;
            request_write <= 1'b0;
            state <= READ_ACCEPT;
          end
        end

        WRITE_ACCEPT,
        READ_ACCEPT: begin
          s_axil_awready <= 1'b0;
          s_axil_wready <= 1'b0;
          s_axil_arready <= 1'b0;
          state <= CONFIRM;
        end

        // An AXI4-Lite reset still in the synchronizer leaves our ready high after the master has
        // dropped its valids. We pass the access on only if the valids were registered high at the
        // ready edge, because otherwise no transfer took place at the pins.
        CONFIRM: begin
          if (transfer_taken) begin
            request <= 1'b1;
            state <= WAIT_ACK;
          end else begin
            state <= IDLE;
          end
        end

        WAIT_ACK: begin
          if (respond_error || acknowledge) begin
            request <= 1'b0;
            state <= RESPOND;
            if (request_write) begin
              s_axil_bvalid <= 1'b1;
              s_axil_bresp <= respond_error ? RESP_SLVERR : RESP_OKAY;
            end else begin
              s_axil_rvalid <= 1'b1;
              s_axil_rresp <= respond_error ? RESP_SLVERR : RESP_OKAY;
              s_axil_rdata <= respond_error ? 32'd0 : acknowledge_data;
            end
          end
        end

        RESPOND: begin
          if (response_done) begin
            s_axil_bvalid <= 1'b0;
            s_axil_rvalid <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign request_address = request_write ? awaddr_q : araddr_q;
  assign request_data = wdata_q;
  assign request_strobe = wstrb_q;

endmodule
