// ----------------------------------------------------------------------------
// glt_seq_read.sv
// Read-direction chunk sequencer
// ----------------------------------------------------------------------------

module glt_seq_read #(
  parameter int SELECT_COPIES = 8,
  parameter int SWAP_COPIES   = 8
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       rst_early,
  input  logic                       enable,

  input  logic                       nd_in_valid,
  input  logic                       nd_in_last,
  input  logic [6:0]                 nd_in_set,
  output logic                       nd_in_ready,

  input  logic                       skid_ready,
  input  logic [1:0]                 skid_count,
  output logic                       skid_valid,
  output logic                       skid_first,
  output logic                       skid_end,

  input  logic                       head_valid,
  input  logic                       head_first,
  input  logic                       head_end,
  output logic                       head_ready,

  output logic                       fetch_req,
  output logic [6:0]                 fetch_set,
  input  logic                       fetch_done,
  input  logic                       fetch_invalid,
  output logic                       swap,

  output logic [2:0]                 delay_enable,
  input  logic [15:0]                delay_user,
  output logic                       lane_enable,
  output logic [3:0]                 quarter_enable,
  output logic [4*SELECT_COPIES-1:0] write_select,

  output logic                       wr_en,
  output logic                       wr_slot,
  output logic [5:0]                 wr_addr_even,
  output logic [5:0]                 wr_addr_odd,
  output logic                       rd_en,
  output logic                       rd_slot,
  output logic [5:0]                 rd_addr,

  output logic                       page_valid,
  output logic                       page_last,
  output logic [15:0]                page_user,
  output logic [SWAP_COPIES-1:0]     page_swap,
  input  logic                       buffer_ready,
  input  logic [1:0]                 buffer_count,

  input  logic                       pg_out_tvalid,
  input  logic                       pg_out_tready,
  input  logic                       pg_out_tlast,

  output logic                       evt_chunk,
  output logic                       evt_frame_error,
  output logic                       evt_map_invalid
);

  // ----------------------------------------------------------------------------
  // Input framing
  // ----------------------------------------------------------------------------

  logic       chunk_start;
  logic       discarding;
  logic [5:0] beat_count;
  logic       admit;
  logic       shadow_pending;

  logic       port_open;
  logic       accept;
  logic       first_accept;
  logic       beat_final;
  logic       misframed;
  logic       chunk_start_next;
  logic       discarding_next;
  logic [5:0] beat_count_next;
  logic       shadow_pending_next;

  // Ready falls one edge before the logic enters reset
  assign port_open    = admit & ~rst_early & ~rst;
  assign nd_in_ready  = skid_ready & port_open;
  assign accept       = nd_in_valid & nd_in_ready;
  assign first_accept = accept & chunk_start;
  assign beat_final   = beat_count == 6'd63;

  assign skid_valid = nd_in_valid & port_open & ~discarding;
  assign skid_first = chunk_start;
  assign skid_end   = nd_in_last & beat_final;

  always_comb begin
    chunk_start_next = chunk_start;
    discarding_next  = discarding;
    beat_count_next  = beat_count;
    misframed        = 1'b0;
    if (accept && discarding) begin
      chunk_start_next = nd_in_last;
      discarding_next  = ~nd_in_last;
    end
    if (accept && !discarding) begin
      chunk_start_next = nd_in_last;
      discarding_next  = ~nd_in_last & beat_final;
      beat_count_next  = nd_in_last ? 6'd0 : beat_count + 6'd1;
      misframed        = nd_in_last ^ beat_final;
    end
  end

  // A first beat is held off until the previous set has been swapped in. Every
  // chunk then meets its own set, and fetches stay at least four cycles apart,
  // which leaves the map store free for register accesses. Only misframed
  // chunks of four beats or fewer are short enough to wait.
  assign shadow_pending_next = first_accept | (shadow_pending & ~swap);

  // Enable sampled at boundaries
  always_ff @(posedge clk) begin
    if (rst) begin
      chunk_start    <= 1'b1;
      discarding     <= 1'b0;
      beat_count     <= 6'd0;
      shadow_pending <= 1'b0;
      admit          <= 1'b0;
      fetch_req      <= 1'b0;
    end else begin
      chunk_start    <= chunk_start_next;
      discarding     <= discarding_next;
      beat_count     <= beat_count_next;
      shadow_pending <= shadow_pending_next;
      admit          <= ~chunk_start_next | (enable & ~shadow_pending_next);
      fetch_req      <= first_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (first_accept) begin
      fetch_set <= nd_in_set;
    end
  end

  // ----------------------------------------------------------------------------
  // Delay and lane stages
  // ----------------------------------------------------------------------------

  logic       advance;
  logic [2:0] delay_valid;
  logic [2:0] delay_first;
  logic [2:0] delay_end;
  logic       lane_valid;
  logic       lane_end;
  logic [5:0] lane_beat;

  logic       advance_next;
  logic [2:0] delay_valid_next;
  logic [2:0] delay_first_next;
  logic [2:0] delay_end_next;
  logic       lane_valid_next;
  logic       lane_end_next;
  logic [5:0] lane_beat_next;
  logic       head_valid_next;

  assign head_ready = advance;

  // Skid head next cycle
  assign head_valid_next = (skid_valid & skid_ready) | skid_count[1] | (skid_count[0] & ~(head_valid & advance));

  // Stage shift
  always_comb begin
    delay_valid_next = delay_valid;
    delay_first_next = delay_first;
    delay_end_next   = delay_end;
    lane_valid_next  = lane_valid;
    lane_end_next    = lane_end;
    lane_beat_next   = lane_beat;
    if (advance) begin
      delay_valid_next = {delay_valid[1:0], head_valid};
      delay_first_next = {delay_first[1:0], head_first};
      delay_end_next   = {delay_end[1:0], head_end};
      lane_valid_next  = delay_valid[2];
      lane_end_next    = delay_end[2];
    end
    if (advance && delay_valid[2]) begin
      lane_beat_next = delay_first[2] ? 6'd0 : lane_beat + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      delay_valid <= 3'd0;
      lane_valid  <= 1'b0;
      lane_beat   <= 6'd0;
    end else begin
      delay_valid <= delay_valid_next;
      lane_valid  <= lane_valid_next;
      lane_beat   <= lane_beat_next;
    end
  end

  always_ff @(posedge clk) begin
    delay_first <= delay_first_next;
    delay_end   <= delay_end_next;
    lane_end    <= lane_end_next;
  end

  // ----------------------------------------------------------------------------
  // Staging and page-buffer writes
  // ----------------------------------------------------------------------------

  logic       load_low;
  logic       load_high;
  logic [3:0] write_step;
  logic [3:0] write_group;
  logic       write_complete;
  logic       write_done;

  logic [3:0] write_step_next;
  logic [3:0] write_group_next;
  logic       write_complete_next;

  assign load_low  = advance & lane_valid & (lane_beat[1:0] == 2'd1);
  assign load_high = advance & lane_valid & (lane_beat[1:0] == 2'd3);

  // Write steps, one-hot: pages 0/1 low, 2/3 low, 1/0 high, 3/2 high
  always_comb begin
    write_step_next     = write_step;
    write_group_next    = write_group;
    write_complete_next = write_complete;
    if (advance) begin
      write_step_next = {write_step[2], 1'b0, write_step[0], 1'b0};
    end
    if (load_low) begin
      write_step_next  = 4'b0001;
      write_group_next = lane_beat[5:2];
    end
    if (load_high) begin
      write_step_next     = 4'b0100;
      write_group_next    = lane_beat[5:2];
      write_complete_next = lane_end;
    end
  end

  assign write_done = wr_en & write_step[3] & write_complete;

  // Write addresses
  assign wr_addr_even = {write_step[1] | write_step[3], write_step[2] | write_step[3], write_group};
  assign wr_addr_odd  = {write_step[1] | write_step[3], write_step[0] | write_step[1], write_group};

  always_ff @(posedge clk) begin
    if (rst) begin
      write_step     <= 4'd0;
      write_group    <= 4'd0;
      write_complete <= 1'b0;
    end else begin
      write_step     <= write_step_next;
      write_group    <= write_group_next;
      write_complete <= write_complete_next;
    end
  end

  // ----------------------------------------------------------------------------
  // Slot ownership
  // ----------------------------------------------------------------------------

  logic       read_busy;
  logic       slot_waiting;
  logic       read_done;
  logic       handoff;

  logic       read_busy_next;
  logic       slot_waiting_next;
  logic       wr_slot_next;
  logic       rd_slot_next;
  logic [5:0] rd_addr_next;

  assign read_done = rd_en & (rd_addr == 6'd63);
  assign handoff   = (write_done & (~read_busy | read_done)) | (read_done & slot_waiting);

  // A full slot goes to the reader on the edge of its last write or of the
  // reader's last read of the other slot, whichever comes later.
  always_comb begin
    read_busy_next    = read_busy;
    slot_waiting_next = slot_waiting;
    wr_slot_next      = wr_slot;
    rd_slot_next      = rd_slot;
    rd_addr_next      = rd_en ? rd_addr + 6'd1 : rd_addr;
    if (handoff) begin
      read_busy_next    = 1'b1;
      slot_waiting_next = 1'b0;
      wr_slot_next      = ~wr_slot;
      rd_slot_next      = wr_slot;
      rd_addr_next      = 6'd0;
    end else if (write_done) begin
      slot_waiting_next = 1'b1;
    end else if (read_done) begin
      read_busy_next = 1'b0;
    end
  end

  // The stages stop only when a write is due and the writer has no slot
  assign advance_next = ~(|write_step_next & slot_waiting_next);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_busy    <= 1'b0;
      slot_waiting <= 1'b0;
      wr_slot      <= 1'b0;
      rd_slot      <= 1'b1;
      rd_addr      <= 6'd0;
    end else begin
      read_busy    <= read_busy_next;
      slot_waiting <= slot_waiting_next;
      wr_slot      <= wr_slot_next;
      rd_slot      <= rd_slot_next;
      rd_addr      <= rd_addr_next;
    end
  end

  // ----------------------------------------------------------------------------
  // Stage enables
  // ----------------------------------------------------------------------------

  // Registered from next-cycle state
  always_ff @(posedge clk) begin
    if (rst) begin
      advance        <= 1'b0;
      delay_enable   <= 3'd0;
      lane_enable    <= 1'b0;
      quarter_enable <= 4'd0;
      swap           <= 1'b0;
      wr_en          <= 1'b0;
      write_select   <= '0;
    end else begin
      advance        <= advance_next;
      delay_enable   <= {advance_next & delay_valid_next[1], advance_next & delay_valid_next[0], advance_next & head_valid_next};
      lane_enable    <= advance_next & delay_valid_next[2];
      quarter_enable <= {4{advance_next & lane_valid_next}} & (4'b0001 << lane_beat_next[1:0]);
      swap           <= advance_next & delay_valid_next[1] & delay_first_next[1];
      wr_en          <= advance_next & |write_step_next;
      write_select   <= {SELECT_COPIES{write_step_next}};
    end
  end

  // ----------------------------------------------------------------------------
  // Sideband word
  // ----------------------------------------------------------------------------

  logic [15:0] user_hold;
  logic [15:0] slot_user [2];

  always_ff @(posedge clk) begin
    if (advance && delay_valid[2] && delay_first[2]) begin
      user_hold <= delay_user;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_en && write_step[0] && write_group == 4'd0) begin
      slot_user[wr_slot] <= user_hold;
    end
  end

  // ----------------------------------------------------------------------------
  // Page-side reader
  // ----------------------------------------------------------------------------

  logic       pop;
  logic [2:0] occupancy;
  logic       read_next;

  // A read goes out only if its beat still finds a free entry when the sink
  // takes nothing in between, because rd_out is valid for one cycle only.
  assign pop       = pg_out_tvalid & pg_out_tready;
  assign occupancy = {1'b0, buffer_count} + {2'd0, page_valid} + {2'd0, rd_en} - {2'd0, pop};
  assign read_next = read_busy_next & (occupancy <= 3'd2);

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_en      <= 1'b0;
      page_valid <= 1'b0;
    end else begin
      rd_en      <= read_next;
      page_valid <= rd_en;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_en) begin
      page_last <= rd_addr == 6'd63;
      page_swap <= {SWAP_COPIES{rd_addr[4]}};
      page_user <= slot_user[rd_slot];
    end
  end

  // ----------------------------------------------------------------------------
  // Events
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      evt_chunk       <= 1'b0;
      evt_frame_error <= 1'b0;
      evt_map_invalid <= 1'b0;
    end else begin
      evt_chunk       <= pop & pg_out_tlast;
      evt_frame_error <= misframed;
      evt_map_invalid <= fetch_done & fetch_invalid;
    end
  end

  // ----------------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------------

  a_buffer_overflow : assert property (
    @(posedge clk) disable iff (rst !== 1'b0) page_valid |-> buffer_ready
  );

  a_write_without_slot : assert property (
    @(posedge clk) disable iff (rst !== 1'b0) wr_en |-> !slot_waiting
  );

  a_write_step_lost : assert property (
    @(posedge clk) disable iff (rst !== 1'b0) (load_low || load_high) |-> !(write_step[0] || write_step[2])
  );

  a_head_prediction : assert property (
    @(posedge clk) disable iff (rst !== 1'b0) head_valid_next |=> head_valid
  );

  a_head_prediction_empty : assert property (
    @(posedge clk) disable iff (rst !== 1'b0) !head_valid_next |=> !head_valid
  );

  // Shadow loaded before swap
  a_swap_early : assert property (
    @(posedge clk) disable iff (rst !== 1'b0) swap |-> shadow_pending && $past(shadow_pending, 2)
  );

endmodule
