// ----------------------------------------------------------------------------
// glt_cmd_cdc.sv
// Four-phase request handshake from reg_clk into clk
// ----------------------------------------------------------------------------

module glt_cmd_cdc #(
  parameter int REQUEST_WIDTH  = 9,
  parameter int RESPONSE_WIDTH = 64
) (
  input  logic                      reg_clk,
  input  logic                      reg_rst,
  input  logic                      reg_start,
  input  logic [REQUEST_WIDTH-1:0]  reg_request,
  output logic                      reg_idle,
  output logic                      reg_ready,
  output logic                      reg_done,
  output logic [REQUEST_WIDTH-1:0]  request,
  output logic [RESPONSE_WIDTH-1:0] response,

  input  logic                      clk,
  input  logic                      rst,
  output logic                      core_start,
  input  logic                      core_done,
  input  logic [RESPONSE_WIDTH-1:0] core_response
);

  logic                      req_q;
  logic                      release_q;
  logic                      ack_sync;
  logic [REQUEST_WIDTH-1:0]  request_q;

  logic                      req_sync;
  logic                      busy_q;
  logic                      ack_q;
  logic                      core_active;
  logic                      core_finish;
  logic [RESPONSE_WIDTH-1:0] response_q;

  // ----------------------------------------------------------------------------
  // Register side
  // ----------------------------------------------------------------------------

  glt_sync u_ack_sync (
    .clk (reg_clk),
    .d   (ack_q),
    .q   (ack_sync)
  );

  // A new request waits for the acknowledge of an abandoned one to fall
  assign reg_idle  = ~req_q & ~release_q;
  assign reg_ready = reg_idle & ~ack_sync;
  assign reg_done  = release_q & ~ack_sync;

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      req_q     <= 1'b0;
      release_q <= 1'b0;
    end else if (reg_start && reg_ready) begin
      req_q     <= 1'b1;
    end else if (req_q && ack_sync) begin
      req_q     <= 1'b0;
      release_q <= 1'b1;
    end else if (reg_done) begin
      release_q <= 1'b0;
    end
  end

  // Request fields stay put until the next start, well past any reset of
  // the register side, so the core never samples them while they change.
  always_ff @(posedge reg_clk) begin
    if (reg_start && reg_ready) begin
      request_q <= reg_request;
    end
  end

  assign request  = request_q;
  assign response = response_q;

  // ----------------------------------------------------------------------------
  // Core side
  // ----------------------------------------------------------------------------

  glt_sync u_req_sync (
    .clk (clk),
    .d   (req_q),
    .q   (req_sync)
  );

  // No access starts in reset, so a request that is still high is
  // performed after it.
  assign core_start  = req_sync & ~busy_q & ~ack_q & ~rst;
  assign core_active = core_start | busy_q;
  assign core_finish = core_active & core_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_q <= 1'b0;
      ack_q  <= 1'b0;
    end else if (core_finish) begin
      busy_q <= 1'b0;
      ack_q  <= 1'b1;
    end else if (core_start) begin
      busy_q <= 1'b1;
    end else if (ack_q && !req_sync) begin
      ack_q  <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (core_finish) begin
      response_q <= core_response;
    end
  end

endmodule
