// Configuration and status registers on clk, answering the AXI4-Lite slave's handshake
module dcmp_registers
  import dcmp_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // handshake from the AXI4-Lite slave
  input  logic                     request,
  input  logic                     request_write,
  input  logic [5:0]               request_address,
  input  logic [2:0]               request_data,
  input  logic                     request_strobe,
  output logic                     acknowledge,
  output logic [31:0]              acknowledge_data,

  // events and levels from the engine
  input  logic                     record_started,
  input  logic                     packet_valid,
  input  logic [3:0]               packet_error,
  input  logic [OFFSET_W-1:0]      packet_length,
  input  logic [2:0]               deferral_count,
  input  logic [DEFER_COUNT_W-1:0] defer_max,
  input  logic                     decoder_busy,
  input  logic                     drain_active,

  output logic                     enable,
  output logic                     irq
);

  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_CTRL = 6'h01;
  localparam logic [5:0] ADDR_STATUS = 6'h02;
  localparam logic [5:0] ADDR_IRQ_STATUS = 6'h03;
  localparam logic [5:0] ADDR_RECORDS = 6'h04;
  localparam logic [5:0] ADDR_ERROR_INFO = 6'h05;
  localparam logic [5:0] ADDR_BYTES_OUT = 6'h06;
  localparam logic [5:0] ADDR_DEFERRALS = 6'h07;
  localparam logic [5:0] ADDR_LAST_LENGTH = 6'h08;

  logic [2:0]               control;
  logic                     irq_done;
  logic                     irq_error;
  logic [31:0]              records;
  logic [3:0]               error_code;
  logic [23:0]              error_record;
  logic [31:0]              bytes_out;
  logic [31:0]              deferrals;
  logic [OFFSET_W-1:0]      last_length;
  logic [7:0]               in_flight;
  logic [DEFER_COUNT_W-1:0] defer_max_q;
  logic                     decoder_busy_q;
  logic                     drain_active_q;

  // Access strobe
  logic access;
  logic write_ctrl;
  logic clear_irq;

  assign access = request && !acknowledge;
  assign write_ctrl = access && request_write && (request_address == ADDR_CTRL) && request_strobe;
  assign clear_irq = access && request_write && (request_address == ADDR_IRQ_STATUS) && request_strobe;

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control <= '0;
    end else if (write_ctrl) begin
      control <= request_data[2:0];
    end
  end

  assign enable = control[0];

  // Interrupt status, where a new event wins over a clear in the same cycle
  logic packet_error_event;
  logic packet_done_event;

  assign packet_done_event = packet_valid;
  assign packet_error_event = packet_valid && (packet_error != ERR_NONE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_done <= 1'b0;
      irq_error <= 1'b0;
    end else begin
      if (packet_done_event) begin
        irq_done <= 1'b1;
      end else if (clear_irq && request_data[0]) begin
        irq_done <= 1'b0;
      end
      if (packet_error_event) begin
        irq_error <= 1'b1;
      end else if (clear_irq && request_data[1]) begin
        irq_error <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= (irq_done && control[1]) || (irq_error && control[2]);
    end
  end

  // Record counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      records <= '0;
      bytes_out <= '0;
      last_length <= '0;
      error_code <= ERR_NONE;
      error_record <= '0;
    end else if (packet_valid) begin
      records <= records + 32'd1;
      if (packet_error != ERR_NONE) begin
        error_code <= packet_error;
        error_record <= records[23:0];
        last_length <= '0;
      end else begin
        bytes_out <= bytes_out + {16'd0, packet_length};
        last_length <= packet_length;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deferrals <= '0;
    end else begin
      deferrals <= deferrals + {29'd0, deferral_count};
    end
  end

  // Records between their first input beat and their last output beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else if (record_started && !packet_valid) begin
      in_flight <= in_flight + 8'd1;
    end else if (packet_valid && !record_started) begin
      in_flight <= in_flight - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      defer_max_q <= '0;
      decoder_busy_q <= 1'b0;
      drain_active_q <= 1'b0;
    end else begin
      defer_max_q <= defer_max;
      decoder_busy_q <= decoder_busy;
      drain_active_q <= drain_active;
    end
  end

  // Read data
  logic [31:0] status;
  logic [31:0] read_value;

  always_comb begin
    status = '0;
    status[0] = (in_flight != 8'd0);
    status[1] = decoder_busy_q;
    status[2] = drain_active_q;
    status[8 +: DEFER_COUNT_W] = defer_max_q;
  end

  always_comb begin
    case (request_address)
      ADDR_ID: read_value = ENGINE_ID;
      ADDR_CTRL: read_value = {29'd0, control};
      ADDR_STATUS: read_value = status;
      ADDR_IRQ_STATUS: read_value = {30'd0, irq_error, irq_done};
      ADDR_RECORDS: read_value = records;
      ADDR_ERROR_INFO: read_value = {error_record, 4'd0, error_code};
      ADDR_BYTES_OUT: read_value = bytes_out;
      ADDR_DEFERRALS: read_value = deferrals;
      ADDR_LAST_LENGTH: read_value = {16'd0, last_length};
      default: read_value = '0;
    endcase
  end

  // Handshake, one access per request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      acknowledge_data <= '0;
    end else if (access) begin
      acknowledge <= 1'b1;
      acknowledge_data <= request_write ? 32'd0 : read_value;
    end else if (!request) begin
      acknowledge <= 1'b0;
    end
  end

endmodule
