// ----------------------------------------------------------------------------
// glt_prog.sv
// Program direction, pages in and level codes out
// ----------------------------------------------------------------------------

module glt_prog #(
  parameter int LANES = 128
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_early,
  input  logic         scan_en,

  input  logic [511:0] pg_in_tdata,
  input  logic         pg_in_tvalid,
  output logic         pg_in_tready,
  input  logic         pg_in_tlast,
  input  logic [15:0]  pg_in_tuser,

  output logic [511:0] nd_out_data,
  output logic         nd_out_valid,
  input  logic         nd_out_ready,
  output logic         nd_out_last,
  output logic [15:0]  nd_out_user,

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

  localparam int BEAT_WIDTH = 512 + 1 + 16;

  // Input skid
  logic                  input_valid;
  logic                  input_ready;
  logic [1:0]            input_count;
  logic                  beat_valid;
  logic                  beat_ready;
  logic [BEAT_WIDTH-1:0] beat;
  logic [511:0]          beat_data;
  logic                  beat_last;
  logic [15:0]           beat_user;

  // Page buffer
  logic                  write_enable;
  logic                  write_slot;
  logic [5:0]            write_address;
  logic [3:0]            write_swap;
  logic [255:0]          write_even;
  logic [255:0]          write_odd;
  logic                  read_enable;
  logic                  read_slot;
  logic [5:0]            read_address_even;
  logic [5:0]            read_address_odd;
  logic                  read_last;
  logic [255:0]          read_even;
  logic [255:0]          read_odd;

  // Staging and lanes
  logic [3:0]            stage_load;
  logic [31:0]           quarter_select;
  logic [4*LANES-1:0]    lane_index;
  logic [4*LANES-1:0]    lane_result;
  logic                  lane_enable;
  logic                  lane_clk;
  logic                  lane_valid;
  logic                  lane_last;
  logic [15:0]           lane_user;

  // Map store
  logic                  fetch_req;
  logic [6:0]            fetch_set;
  logic                  fetch_done;
  logic                  fetch_invalid;
  logic                     swap;
  logic [64*(LANES/16)-1:0] active_map;

  // Output skid
  logic                  output_ready;
  logic [1:0]            output_count;
  logic [BEAT_WIDTH-1:0] output_beat;

  // ----------------------------------------------------------------------------
  // Input side
  // ----------------------------------------------------------------------------

  glt_skid #(
    .WIDTH (BEAT_WIDTH),
    .DEPTH (2)
  ) u_input_skid (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (input_valid),
    .in_ready  (input_ready),
    .in_data   ({pg_in_tuser, pg_in_tlast, pg_in_tdata}),
    .out_valid (beat_valid),
    .out_ready (beat_ready),
    .out_data  (beat),
    .count     (input_count)
  );

  assign beat_data = beat[511:0];
  assign beat_last = beat[512];
  assign beat_user = beat[528:513];

  // Odd pages store their low half in the odd macro. The select is kept in
  // four copies so that no copy drives more than 128 multiplexers.
  for (genvar i = 0; i < 256; i++) begin : g_write_swap
    assign write_even[i] = write_swap[i/64] ? beat_data[256+i] : beat_data[i];
    assign write_odd[i]  = write_swap[i/64] ? beat_data[i]     : beat_data[256+i];
  end

  // ----------------------------------------------------------------------------
  // Page buffer and staging
  // ----------------------------------------------------------------------------

  glt_pgbuf u_pgbuf (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .wr_en        (write_enable),
    .wr_slot      (write_slot),
    .wr_addr_even (write_address),
    .wr_addr_odd  (write_address),
    .wr_data_even (write_even),
    .wr_data_odd  (write_odd),
    .rd_en        (read_enable),
    .rd_slot      (read_slot),
    .rd_addr_even (read_address_even),
    .rd_addr_odd  (read_address_odd),
    .rd_data_even (read_even),
    .rd_data_odd  (read_odd)
  );

  glt_stage_prog u_stage (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .load           (stage_load),
    .read_even      (read_even),
    .read_odd       (read_odd),
    .quarter_select (quarter_select),
    .lane_index     (lane_index)
  );

  // ----------------------------------------------------------------------------
  // Lookup
  // ----------------------------------------------------------------------------

  glt_mapstore #(
    .COPIES (LANES/16)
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
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  glt_lanes #(
    .LANES (LANES)
  ) u_lanes (
    .clk        (lane_clk),
    .index      (lane_index),
    .map_copies (active_map),
    .result     (lane_result)
  );

  // ----------------------------------------------------------------------------
  // Sequencer
  // ----------------------------------------------------------------------------

  glt_seq_prog u_seq (
    .clk               (clk),
    .rst               (rst),
    .rst_early         (rst_early),
    .scan_en           (scan_en),
    .enable            (enable),
    .pg_valid          (pg_in_tvalid),
    .pg_last           (pg_in_tlast),
    .pg_ready          (pg_in_tready),
    .input_valid       (input_valid),
    .input_ready       (input_ready),
    .beat_valid        (beat_valid),
    .beat_last         (beat_last),
    .beat_user         (beat_user),
    .beat_ready        (beat_ready),
    .write_enable      (write_enable),
    .write_slot        (write_slot),
    .write_address     (write_address),
    .write_swap        (write_swap),
    .read_enable       (read_enable),
    .read_slot         (read_slot),
    .read_address_even (read_address_even),
    .read_address_odd  (read_address_odd),
    .read_last         (read_last),
    .stage_load        (stage_load),
    .quarter_select    (quarter_select),
    .lane_enable       (lane_enable),
    .lane_valid        (lane_valid),
    .lane_last         (lane_last),
    .lane_user         (lane_user),
    .output_ready      (output_ready),
    .fetch_req         (fetch_req),
    .fetch_set         (fetch_set),
    .fetch_done        (fetch_done),
    .fetch_invalid     (fetch_invalid),
    .swap              (swap),
    .evt_frame_error   (evt_frame_error),
    .evt_map_invalid   (evt_map_invalid)
  );

  // ----------------------------------------------------------------------------
  // Output side
  // ----------------------------------------------------------------------------

  // nd_out_ready reaches only the skid's own registers. The stages behind it
  // stall on the skid's registered in_ready. Reset clears the head's last flag.
  glt_skid #(
    .WIDTH      (BEAT_WIDTH),
    .DEPTH      (2),
    .CLEAR_MASK (BEAT_WIDTH'(1) << 512)
  ) u_output_skid (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (lane_valid),
    .in_ready  (output_ready),
    .in_data   ({lane_user, lane_last, lane_result}),
    .out_valid (nd_out_valid),
    .out_ready (nd_out_ready),
    .out_data  (output_beat),
    .count     (output_count)
  );

  assign nd_out_data = output_beat[511:0];
  assign nd_out_last = output_beat[512];
  assign nd_out_user = output_beat[528:513];

  always_ff @(posedge clk) begin
    if (rst) begin
      evt_chunk <= 1'b0;
    end else begin
      evt_chunk <= nd_out_valid & nd_out_ready & nd_out_last;
    end
  end

  // ----------------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------------

  // An odd-phase read is the last read of two beats (read_address_even[5] is
  // the phase LSB). With nd_out_ready high over the window, the first beat
  // must be in the output register three cycles after that read and the
  // second four cycles after it, inside the limit of five. The last flag
  // pins the pair to the read that ends a chunk.
  a_read_to_output : assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    $past(read_enable && read_address_even[5] && nd_out_ready, 5)
      && $past(nd_out_ready, 4)
      && $past(nd_out_ready, 3)
      && $past(nd_out_ready, 2)
      && $past(nd_out_ready)
    |->
    $past(nd_out_valid) && nd_out_valid && nd_out_last == $past(read_last, 5)
  );

  // The port relies on input_open covering the cycles of rst
  a_ready_in_reset : assert property (
    @(posedge clk)
    !((rst_early === 1'b1 || rst === 1'b1) && pg_in_tready !== 1'b0)
  );

  a_input_overflow : assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    !(input_valid && input_ready && input_count == 2'd2)
  );

  a_output_overflow : assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    !(lane_valid && output_ready && output_count == 2'd2)
  );

endmodule
