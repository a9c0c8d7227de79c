// ----------------------------------------------------------------------------
// glt_read.sv
// Read direction, level codes to pages
// ----------------------------------------------------------------------------

module glt_read #(
  parameter int LANES = 128
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_early,
  input  logic         scan_en,

  input  logic [511:0] nd_in_data,
  input  logic         nd_in_valid,
  output logic         nd_in_ready,
  input  logic         nd_in_last,
  input  logic [15:0]  nd_in_user,

  output logic [511:0] pg_out_tdata,
  output logic         pg_out_tvalid,
  input  logic         pg_out_tready,
  output logic         pg_out_tlast,
  output logic [15:0]  pg_out_tuser,

  input  logic         enable,

  input  logic         map_req,
  input  logic         map_we,
  input  logic [6:0]   map_set,
  input  logic [63:0]  map_wdata,
  output logic         map_ack,
  output logic [63:0]  map_rdata,

  output logic         evt_chunk,
  output logic         evt_frame_error,
  output logic         evt_map_invalid
);

  localparam int SELECT_COPIES = 8;
  localparam int SWAP_COPIES   = 8;
  localparam int SWAP_SLICE    = 256 / SWAP_COPIES;

  logic                       skid_valid;
  logic                       skid_ready;
  logic [1:0]                 skid_count;
  logic                       skid_first;
  logic                       skid_end;
  logic                       head_valid;
  logic                       head_ready;
  logic [529:0]               head;

  logic [2:0]                 delay_enable;
  logic [2:0]                 delay_clk;
  logic [527:0]               delay1;
  logic [527:0]               delay2;
  logic [527:0]               delay3;

  logic                       fetch_req;
  logic [6:0]                 fetch_set;
  logic                       fetch_done;
  logic                       fetch_invalid;
  logic                       swap;
  logic [64*(LANES/16)-1:0]   active_map;

  logic                       lane_enable;
  logic                       lane_clk;
  logic [4*LANES-1:0]         lane_result;

  logic [3:0]                 quarter_enable;
  logic [4*SELECT_COPIES-1:0] write_select;

  logic                       wr_en;
  logic                       wr_slot;
  logic [5:0]                 wr_addr_even;
  logic [5:0]                 wr_addr_odd;
  logic [255:0]               wr_data_even;
  logic [255:0]               wr_data_odd;
  logic                       rd_en;
  logic                       rd_slot;
  logic [5:0]                 rd_addr;
  logic [255:0]               rd_data_even;
  logic [255:0]               rd_data_odd;

  logic                       page_valid;
  logic                       page_last;
  logic [15:0]                page_user;
  logic [SWAP_COPIES-1:0]     page_swap;
  logic [511:0]               page_beat;
  logic                       buffer_ready;
  logic [1:0]                 buffer_count;
  logic [528:0]               buffer_head;

  // ----------------------------------------------------------------------------
  // Sequencer
  // ----------------------------------------------------------------------------

  glt_seq_read #(
    .SELECT_COPIES (SELECT_COPIES),
    .SWAP_COPIES   (SWAP_COPIES)
  ) u_seq (
    .clk             (clk),
    .rst             (rst),
    .rst_early       (rst_early),
    .enable          (enable),
    .nd_in_valid     (nd_in_valid),
    .nd_in_last      (nd_in_last),
    .nd_in_set       (nd_in_user[6:0]),
    .nd_in_ready     (nd_in_ready),
    .skid_ready      (skid_ready),
    .skid_count      (skid_count),
    .skid_valid      (skid_valid),
    .skid_first      (skid_first),
    .skid_end        (skid_end),
    .head_valid      (head_valid),
    .head_first      (head[512]),
    .head_end        (head[513]),
    .head_ready      (head_ready),
    .fetch_req       (fetch_req),
    .fetch_set       (fetch_set),
    .fetch_done      (fetch_done),
    .fetch_invalid   (fetch_invalid),
    .swap            (swap),
    .delay_enable    (delay_enable),
    .delay_user      (delay3[527:512]),
    .lane_enable     (lane_enable),
    .quarter_enable  (quarter_enable),
    .write_select    (write_select),
    .wr_en           (wr_en),
    .wr_slot         (wr_slot),
    .wr_addr_even    (wr_addr_even),
    .wr_addr_odd     (wr_addr_odd),
    .rd_en           (rd_en),
    .rd_slot         (rd_slot),
    .rd_addr         (rd_addr),
    .page_valid      (page_valid),
    .page_last       (page_last),
    .page_user       (page_user),
    .page_swap       (page_swap),
    .buffer_ready    (buffer_ready),
    .buffer_count    (buffer_count),
    .pg_out_tvalid   (pg_out_tvalid),
    .pg_out_tready   (pg_out_tready),
    .pg_out_tlast    (pg_out_tlast),
    .evt_chunk       (evt_chunk),
    .evt_frame_error (evt_frame_error),
    .evt_map_invalid (evt_map_invalid)
  );

  // ----------------------------------------------------------------------------
  // Input skid
  // ----------------------------------------------------------------------------

  // Entry layout: user, chunk end, first beat, level codes
  glt_skid #(
    .WIDTH (530),
    .DEPTH (2)
  ) u_input (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (skid_valid),
    .in_ready  (skid_ready),
    .in_data   ({nd_in_user, skid_end, skid_first, nd_in_data}),
    .out_valid (head_valid),
    .out_ready (head_ready),
    .out_data  (head),
    .count     (skid_count)
  );

  // ----------------------------------------------------------------------------
  // Delay registers
  // ----------------------------------------------------------------------------

  // Map fetch delay
  glt_clock_gate u_delay1_gate (
    .clk         (clk),
    .enable      (delay_enable[0] | rst),
    .test_enable (scan_en),
    .gated_clk   (delay_clk[0])
  );

  glt_clock_gate u_delay2_gate (
    .clk         (clk),
    .enable      (delay_enable[1] | rst),
    .test_enable (scan_en),
    .gated_clk   (delay_clk[1])
  );

  glt_clock_gate u_delay3_gate (
    .clk         (clk),
    .enable      (delay_enable[2] | rst),
    .test_enable (scan_en),
    .gated_clk   (delay_clk[2])
  );

  always_ff @(posedge delay_clk[0]) begin
    delay1 <= {head[529:514], head[511:0]};
  end

  always_ff @(posedge delay_clk[1]) begin
    delay2 <= delay1;
  end

  always_ff @(posedge delay_clk[2]) begin
    delay3 <= delay2;
  end

  // ----------------------------------------------------------------------------
  // Inverse map and lanes
  // ----------------------------------------------------------------------------

  glt_mapstore #(
    .COPIES (LANES / 16)
  ) u_mapstore (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .fetch_req     (fetch_req),
    .fetch_set     (fetch_set),
    .fetch_done    (fetch_done),
    .fetch_invalid (fetch_invalid),
    .swap          (swap),
    .active_map    (active_map),
    .reg_req       (map_req),
    .reg_we        (map_we),
    .reg_set       (map_set),
    .reg_wdata     (map_wdata),
    .reg_ack       (map_ack),
    .reg_rdata     (map_rdata)
  );

  glt_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_enable | rst),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  glt_lanes #(
    .LANES (LANES)
  ) u_lanes (
    .clk        (lane_clk),
    .index      (delay3[511:0]),
    .map_copies (active_map),
    .result     (lane_result)
  );

  // ----------------------------------------------------------------------------
  // Staging and page buffer
  // ----------------------------------------------------------------------------

  glt_stage_read #(
    .SELECT_COPIES (SELECT_COPIES)
  ) u_stage (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .quarter_enable (quarter_enable),
    .lane_result    (lane_result),
    .write_select   (write_select),
    .wr_data_even   (wr_data_even),
    .wr_data_odd    (wr_data_odd)
  );

  glt_pgbuf u_pgbuf (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .wr_en        (wr_en),
    .wr_slot      (wr_slot),
    .wr_addr_even (wr_addr_even),
    .wr_addr_odd  (wr_addr_odd),
    .wr_data_even (wr_data_even),
    .wr_data_odd  (wr_data_odd),
    .rd_en        (rd_en),
    .rd_slot      (rd_slot),
    .rd_addr_even (rd_addr),
    .rd_addr_odd  (rd_addr),
    .rd_data_even (rd_data_even),
    .rd_data_odd  (rd_data_odd)
  );

  // ----------------------------------------------------------------------------
  // Page beat and output buffer
  // ----------------------------------------------------------------------------

  // Odd pages keep their low half in the odd macro
  for (genvar c = 0; c < SWAP_COPIES; c++) begin : g_swap
    localparam int LOW = SWAP_SLICE * c;

    assign page_beat[LOW +: SWAP_SLICE]       = page_swap[c] ? rd_data_odd[LOW +: SWAP_SLICE] : rd_data_even[LOW +: SWAP_SLICE];
    assign page_beat[256 + LOW +: SWAP_SLICE] = page_swap[c] ? rd_data_even[LOW +: SWAP_SLICE] : rd_data_odd[LOW +: SWAP_SLICE];
  end

  glt_skid #(
    .WIDTH      (529),
    .DEPTH      (3),
    .CLEAR_MASK (529'(1) << 512)
  ) u_output (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (page_valid),
    .in_ready  (buffer_ready),
    .in_data   ({page_user, page_last, page_beat}),
    .out_valid (pg_out_tvalid),
    .out_ready (pg_out_tready),
    .out_data  (buffer_head),
    .count     (buffer_count)
  );

  assign pg_out_tdata = buffer_head[511:0];
  assign pg_out_tlast = buffer_head[512];
  assign pg_out_tuser = buffer_head[528:513];

endmodule
