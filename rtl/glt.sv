// ----------------------------------------------------------------------------
// glt.sv
// Gray-map page-to-level transposer top level
// ----------------------------------------------------------------------------

module glt #(
  parameter int LANES = 128
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  input  logic [511:0] pg_in_tdata,
  input  logic         pg_in_tvalid,
  output logic         pg_in_tready,
  input  logic         pg_in_tlast,
  input  logic [15:0]  pg_in_tuser,

  output logic [511:0] pg_out_tdata,
  output logic         pg_out_tvalid,
  input  logic         pg_out_tready,
  output logic         pg_out_tlast,
  output logic [15:0]  pg_out_tuser,

  output logic [511:0] nd_out_data,
  output logic         nd_out_valid,
  input  logic         nd_out_ready,
  output logic         nd_out_last,
  output logic [15:0]  nd_out_user,

  input  logic [511:0] nd_in_data,
  input  logic         nd_in_valid,
  output logic         nd_in_ready,
  input  logic         nd_in_last,
  input  logic [15:0]  nd_in_user,

  input  logic         rp_req,
  input  logic         rp_we,
  input  logic [7:0]   rp_addr,
  input  logic [31:0]  rp_wdata,
  output logic         rp_ack,
  output logic [31:0]  rp_rdata,

  input  logic         scan_en,
  input  logic [32:0]  scan_in,
  output logic [32:0]  scan_out
);

  // A narrower slice does not line up with the 128-cell quarters of a page
  // group, so it needs wider selects and gearboxes and ends up larger.
  if (LANES != 128) begin : g_lanes_check
    $error("glt: LANES must be 128, narrower slices make the block larger and break the 5-cycle latency");
  end

  logic        rst;
  logic        rst_early;

  logic        prog_enable;
  logic        read_enable;

  logic        prog_map_req;
  logic        prog_map_we;
  logic [6:0]  prog_map_set;
  logic [63:0] prog_map_wdata;
  logic        prog_map_ack;
  logic [63:0] prog_map_rdata;

  logic        read_map_req;
  logic        read_map_we;
  logic [6:0]  read_map_set;
  logic [63:0] read_map_wdata;
  logic        read_map_ack;
  logic [63:0] read_map_rdata;

  logic        prog_evt_chunk;
  logic        prog_evt_frame_error;
  logic        prog_evt_map_invalid;
  logic        read_evt_chunk;
  logic        read_evt_frame_error;
  logic        read_evt_map_invalid;

  // ----------------------------------------------------------------------------
  // Core reset
  // ----------------------------------------------------------------------------

  glt_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst       (rst),
    .rst_early (rst_early)
  );

  // ----------------------------------------------------------------------------
  // Program direction
  // ----------------------------------------------------------------------------

  glt_prog #(
    .LANES (LANES)
  ) u_prog (
    .clk             (clk),
    .rst             (rst),
    .rst_early       (rst_early),
    .scan_en         (scan_en),
    .pg_in_tdata     (pg_in_tdata),
    .pg_in_tvalid    (pg_in_tvalid),
    .pg_in_tready    (pg_in_tready),
    .pg_in_tlast     (pg_in_tlast),
    .pg_in_tuser     (pg_in_tuser),
    .nd_out_data     (nd_out_data),
    .nd_out_valid    (nd_out_valid),
    .nd_out_ready    (nd_out_ready),
    .nd_out_last     (nd_out_last),
    .nd_out_user     (nd_out_user),
    .enable          (prog_enable),
    .map_req         (prog_map_req),
    .map_we          (prog_map_we),
    .map_set         (prog_map_set),
    .map_wdata       (prog_map_wdata),
    .map_ack         (prog_map_ack),
    .map_rdata       (prog_map_rdata),
    .evt_chunk       (prog_evt_chunk),
    .evt_frame_error (prog_evt_frame_error),
    .evt_map_invalid (prog_evt_map_invalid)
  );

  // ----------------------------------------------------------------------------
  // Read direction
  // ----------------------------------------------------------------------------

  glt_read #(
    .LANES (LANES)
  ) u_read (
    .clk             (clk),
    .rst             (rst),
    .rst_early       (rst_early),
    .scan_en         (scan_en),
    .nd_in_data      (nd_in_data),
    .nd_in_valid     (nd_in_valid),
    .nd_in_ready     (nd_in_ready),
    .nd_in_last      (nd_in_last),
    .nd_in_user      (nd_in_user),
    .pg_out_tdata    (pg_out_tdata),
    .pg_out_tvalid   (pg_out_tvalid),
    .pg_out_tready   (pg_out_tready),
    .pg_out_tlast    (pg_out_tlast),
    .pg_out_tuser    (pg_out_tuser),
    .enable          (read_enable),
    .map_req         (read_map_req),
    .map_we          (read_map_we),
    .map_set         (read_map_set),
    .map_wdata       (read_map_wdata),
    .map_ack         (read_map_ack),
    .map_rdata       (read_map_rdata),
    .evt_chunk       (read_evt_chunk),
    .evt_frame_error (read_evt_frame_error),
    .evt_map_invalid (read_evt_map_invalid)
  );

  // ----------------------------------------------------------------------------
  // Register port
  // ----------------------------------------------------------------------------

  glt_regport u_regport (
    .reg_clk              (reg_clk),
    .reg_rst_n            (reg_rst_n),
    .clk                  (clk),
    .rst                  (rst),
    .rp_req               (rp_req),
    .rp_we                (rp_we),
    .rp_addr              (rp_addr),
    .rp_wdata             (rp_wdata),
    .rp_ack               (rp_ack),
    .rp_rdata             (rp_rdata),
    .prog_enable          (prog_enable),
    .read_enable          (read_enable),
    .prog_map_req         (prog_map_req),
    .prog_map_we          (prog_map_we),
    .prog_map_set         (prog_map_set),
    .prog_map_wdata       (prog_map_wdata),
    .prog_map_ack         (prog_map_ack),
    .prog_map_rdata       (prog_map_rdata),
    .read_map_req         (read_map_req),
    .read_map_we          (read_map_we),
    .read_map_set         (read_map_set),
    .read_map_wdata       (read_map_wdata),
    .read_map_ack         (read_map_ack),
    .read_map_rdata       (read_map_rdata),
    .prog_evt_chunk       (prog_evt_chunk),
    .prog_evt_frame_error (prog_evt_frame_error),
    .prog_evt_map_invalid (prog_evt_map_invalid),
    .read_evt_chunk       (read_evt_chunk),
    .read_evt_frame_error (read_evt_frame_error),
    .read_evt_map_invalid (read_evt_map_invalid)
  );

  // ----------------------------------------------------------------------------
  // Scan
  // ----------------------------------------------------------------------------

  // Chains are stitched after placement and take these pins over then
  logic [32:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out       = '0;

endmodule
