// ----------------------------------------------------------------------------
// glt_regport.sv
// Register port, control, status and counters
// ----------------------------------------------------------------------------

module glt_regport (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        clk,
  input  logic        rst,

  input  logic        rp_req,
  input  logic        rp_we,
  input  logic [7:0]  rp_addr,
  input  logic [31:0] rp_wdata,
  output logic        rp_ack,
  output logic [31:0] rp_rdata,

  output logic        prog_enable,
  output logic        read_enable,

  output logic        prog_map_req,
  output logic        prog_map_we,
  output logic [6:0]  prog_map_set,
  output logic [63:0] prog_map_wdata,
  input  logic        prog_map_ack,
  input  logic [63:0] prog_map_rdata,

  output logic        read_map_req,
  output logic        read_map_we,
  output logic [6:0]  read_map_set,
  output logic [63:0] read_map_wdata,
  input  logic        read_map_ack,
  input  logic [63:0] read_map_rdata,

  input  logic        prog_evt_chunk,
  input  logic        prog_evt_frame_error,
  input  logic        prog_evt_map_invalid,
  input  logic        read_evt_chunk,
  input  logic        read_evt_frame_error,
  input  logic        read_evt_map_invalid
);

  localparam logic [7:0]  ADDR_ID                = 8'h00;
  localparam logic [7:0]  ADDR_CONTROL           = 8'h01;
  localparam logic [7:0]  ADDR_STATUS            = 8'h02;
  localparam logic [7:0]  ADDR_MAP_SEL           = 8'h03;
  localparam logic [7:0]  ADDR_MAP_DATA_LO       = 8'h04;
  localparam logic [7:0]  ADDR_MAP_DATA_HI       = 8'h05;
  localparam logic [7:0]  ADDR_MAP_CMD           = 8'h06;
  localparam logic [7:0]  ADDR_PROG_CHUNKS       = 8'h07;
  localparam logic [7:0]  ADDR_READ_CHUNKS       = 8'h08;
  localparam logic [7:0]  ADDR_PROG_FRAME_ERRORS = 8'h09;
  localparam logic [7:0]  ADDR_READ_FRAME_ERRORS = 8'h0A;
  localparam logic [31:0] ID_VALUE               = 32'h474C_5480;

  localparam int REQUEST_WIDTH = 9;

  // Register side
  logic                     reg_rst;
  logic                     reg_rst_early;
  logic                     reg_hold;
  logic                     core_register;
  logic                     accept;
  logic                     local_accept;
  logic                     core_accept;
  logic                     complete;
  logic                     map_read_complete;
  logic [31:0]              local_rdata;
  logic                     rp_ack_q;
  logic [31:0]              rp_rdata_q;
  logic [7:0]               map_select;
  logic [31:0]              map_data_lo;
  logic [31:0]              map_data_hi;

  // Handshake
  logic                     cdc_idle;
  logic                     cdc_ready;
  logic                     cdc_done;
  logic [REQUEST_WIDTH-1:0] request;
  logic [63:0]              response;
  logic                     core_start;
  logic                     core_done;
  logic [63:0]              core_response;

  // Core side
  logic                     request_we;
  logic [3:0]               request_addr;
  logic [3:0]               request_wdata;
  logic                     map_command;
  logic                     map_start;
  logic                     map_ack;
  logic [63:0]              map_rdata;
  logic [3:0]               status_set;
  logic [3:0]               status_clear;
  logic [31:0]              core_rdata;
  logic [1:0]               control;
  logic [3:0]               status;
  logic [31:0]              prog_chunks;
  logic [31:0]              read_chunks;
  logic [31:0]              prog_frame_errors;
  logic [31:0]              read_frame_errors;
  logic                     prog_map_req_q;
  logic                     read_map_req_q;
  logic                     map_dir_q;
  logic                     map_we_q;
  logic [6:0]               map_set_q;
  logic [63:0]              map_wdata_q;

  // ----------------------------------------------------------------------------
  // Register side
  // ----------------------------------------------------------------------------

  glt_reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .rst       (reg_rst),
    .rst_early (reg_rst_early)
  );

  // Requests are neither taken nor acknowledged from one edge before the reset
  assign reg_hold = reg_rst | reg_rst_early;

  always_comb begin
    case (rp_addr)
      ADDR_CONTROL,
      ADDR_STATUS,
      ADDR_MAP_CMD,
      ADDR_PROG_CHUNKS,
      ADDR_READ_CHUNKS,
      ADDR_PROG_FRAME_ERRORS,
      ADDR_READ_FRAME_ERRORS: core_register = 1'b1;
      default:                core_register = 1'b0;
    endcase
  end

  // The cycle of rp_ack still shows the old request, so it is not taken again
  assign accept       = rp_req & ~rp_ack_q & cdc_idle & ~reg_hold;
  assign local_accept = accept & ~core_register;
  assign core_accept  = accept & core_register & cdc_ready;
  assign complete     = cdc_done & ~reg_hold;

  assign map_read_complete = complete
                           & request_we
                           & (request_addr == ADDR_MAP_CMD[3:0])
                           & (request_wdata[1:0] == 2'b10);

  always_comb begin
    case (rp_addr)
      ADDR_ID:          local_rdata = ID_VALUE;
      ADDR_MAP_SEL:     local_rdata = {24'd0, map_select};
      ADDR_MAP_DATA_LO: local_rdata = map_data_lo;
      ADDR_MAP_DATA_HI: local_rdata = map_data_hi;
      default:          local_rdata = 32'd0;
    endcase
  end

  // Acknowledge and read data
  always_ff @(posedge reg_clk) begin
    if (reg_hold) begin
      rp_ack_q   <= 1'b0;
      rp_rdata_q <= 32'd0;
    end else begin
      rp_ack_q <= local_accept | complete;
      if (local_accept && !rp_we) begin
        rp_rdata_q <= local_rdata;
      end else if (complete && !request_we) begin
        rp_rdata_q <= response[31:0];
      end else begin
        rp_rdata_q <= 32'd0;
      end
    end
  end

  // Map select and data, kept through both resets
  always_ff @(posedge reg_clk) begin
    if (local_accept && rp_we && rp_addr == ADDR_MAP_SEL) begin
      map_select <= rp_wdata[7:0];
    end
  end

  always_ff @(posedge reg_clk) begin
    if (local_accept && rp_we && rp_addr == ADDR_MAP_DATA_LO) begin
      map_data_lo <= rp_wdata;
    end else if (map_read_complete) begin
      map_data_lo <= response[31:0];
    end
  end

  always_ff @(posedge reg_clk) begin
    if (local_accept && rp_we && rp_addr == ADDR_MAP_DATA_HI) begin
      map_data_hi <= rp_wdata;
    end else if (map_read_complete) begin
      map_data_hi <= response[63:32];
    end
  end

  assign rp_ack   = rp_ack_q;
  assign rp_rdata = rp_rdata_q;

  // ----------------------------------------------------------------------------
  // Handshake
  // ----------------------------------------------------------------------------

  glt_cmd_cdc #(
    .REQUEST_WIDTH  (REQUEST_WIDTH),
    .RESPONSE_WIDTH (64)
  ) u_cmd_cdc (
    .reg_clk       (reg_clk),
    .reg_rst       (reg_rst),
    .reg_start     (core_accept),
    .reg_request   ({rp_we, rp_addr[3:0], rp_wdata[3:0]}),
    .reg_idle      (cdc_idle),
    .reg_ready     (cdc_ready),
    .reg_done      (cdc_done),
    .request       (request),
    .response      (response),
    .clk           (clk),
    .rst           (rst),
    .core_start    (core_start),
    .core_done     (core_done),
    .core_response (core_response)
  );

  // Core writes use only the low four data bits
  assign request_we    = request[8];
  assign request_addr  = request[7:4];
  assign request_wdata = request[3:0];

  // ----------------------------------------------------------------------------
  // Core side
  // ----------------------------------------------------------------------------

  // Bit 0 writes the set, bit 1 alone reads it back
  assign map_command = request_we
                     & (request_addr == ADDR_MAP_CMD[3:0])
                     & (request_wdata[0] | request_wdata[1]);
  assign map_start   = core_start & map_command;

  assign map_ack   = prog_map_ack | read_map_ack;
  assign map_rdata = map_dir_q ? read_map_rdata : prog_map_rdata;

  always_comb begin
    case (request_addr)
      ADDR_CONTROL[3:0]:           core_rdata = {30'd0, control};
      ADDR_STATUS[3:0]:            core_rdata = {28'd0, status};
      ADDR_PROG_CHUNKS[3:0]:       core_rdata = prog_chunks;
      ADDR_READ_CHUNKS[3:0]:       core_rdata = read_chunks;
      ADDR_PROG_FRAME_ERRORS[3:0]: core_rdata = prog_frame_errors;
      ADDR_READ_FRAME_ERRORS[3:0]: core_rdata = read_frame_errors;
      default:                     core_rdata = 32'd0;
    endcase
  end

  // Plain registers answer at once, a map command waits for its store
  assign core_done     = (core_start & ~map_command) | map_ack;
  assign core_response = map_ack ? map_rdata : {32'd0, core_rdata};

  // Status bits are sticky. An event in the cycle of a clearing write wins,
  // so no error is lost.
  assign status_set   = {read_evt_map_invalid,
                         read_evt_frame_error,
                         prog_evt_map_invalid,
                         prog_evt_frame_error};
  assign status_clear = (core_start && request_we && request_addr == ADDR_STATUS[3:0])
                      ? request_wdata
                      : 4'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      control           <= 2'd0;
      status            <= 4'd0;
      prog_chunks       <= 32'd0;
      read_chunks       <= 32'd0;
      prog_frame_errors <= 32'd0;
      read_frame_errors <= 32'd0;
      prog_map_req_q    <= 1'b0;
      read_map_req_q    <= 1'b0;
    end else begin
      if (core_start && request_we && request_addr == ADDR_CONTROL[3:0]) begin
        control <= request_wdata[1:0];
      end

      status <= (status & ~status_clear) | status_set;

      if (prog_evt_chunk) begin
        prog_chunks <= prog_chunks + 32'd1;
      end
      if (read_evt_chunk) begin
        read_chunks <= read_chunks + 32'd1;
      end
      if (prog_evt_frame_error) begin
        prog_frame_errors <= prog_frame_errors + 32'd1;
      end
      if (read_evt_frame_error) begin
        read_frame_errors <= read_frame_errors + 32'd1;
      end

      prog_map_req_q <= map_start & ~map_select[7];
      read_map_req_q <= map_start & map_select[7];
    end
  end

  // Map command fields, held until the store acknowledges
  always_ff @(posedge clk) begin
    if (map_start) begin
      map_dir_q   <= map_select[7];
      map_we_q    <= request_wdata[0];
      map_set_q   <= map_select[6:0];
      map_wdata_q <= {map_data_hi, map_data_lo};
    end
  end

  assign prog_enable    = control[0];
  assign read_enable    = control[1];

  assign prog_map_req   = prog_map_req_q;
  assign prog_map_we    = map_we_q;
  assign prog_map_set   = map_set_q;
  assign prog_map_wdata = map_wdata_q;

  assign read_map_req   = read_map_req_q;
  assign read_map_we    = map_we_q;
  assign read_map_set   = map_set_q;
  assign read_map_wdata = map_wdata_q;

endmodule
