// Bank port arbiter: drain read, dispatcher write, remote read, deferred write, in that order
module dcmp_lane_bank_arbiter (
  input  logic clk,
  input  logic rst_n,

  input  logic drain_request,
  input  logic dispatch_request,
  input  logic dispatch_write,
  input  logic serve_request,
  input  logic retry_request,
  input  logic retry_write,

  output logic drain_grant,
  output logic dispatch_grant,
  output logic serve_grant,
  output logic retry_grant,
  output logic enable,
  output logic write
);

  assign drain_grant = drain_request;
  assign dispatch_grant = dispatch_request && !drain_request;
  assign serve_grant = serve_request && !drain_request && !dispatch_request;
  assign retry_grant = retry_request && !drain_request && !dispatch_request && !serve_request;

  assign enable = drain_request || dispatch_request || serve_request || retry_request;
  assign write = (dispatch_grant && dispatch_write) || (retry_grant && retry_write);

  // The drain comes only while the lane holds no op
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(drain_request && (dispatch_request || retry_request))) else $error("lane drain read while a writer is busy");
    end
  end

endmodule
