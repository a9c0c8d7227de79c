// ----------------------------------------------------------------------------
// glt_seq_prog.sv
// Program-direction chunk sequencer
// ----------------------------------------------------------------------------

module glt_seq_prog (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_early,
  input  logic        scan_en,
  input  logic        enable,

  // Page-side port
  input  logic        pg_valid,
  input  logic        pg_last,
  output logic        pg_ready,
  output logic        input_valid,
  input  logic        input_ready,

  // Input skid head
  input  logic        beat_valid,
  input  logic        beat_last,
  input  logic [15:0] beat_user,
  output logic        beat_ready,

  // Page-buffer write
  output logic        write_enable,
  output logic        write_slot,
  output logic [5:0]  write_address,
  output logic [3:0]  write_swap,

  // Page-buffer read
  output logic        read_enable,
  output logic        read_slot,
  output logic [5:0]  read_address_even,
  output logic [5:0]  read_address_odd,
  output logic        read_last,

  // Staging and lanes
  output logic [3:0]  stage_load,
  output logic [31:0] quarter_select,
  output logic        lane_enable,
  output logic        lane_valid,
  output logic        lane_last,
  output logic [15:0] lane_user,
  input  logic        output_ready,

  // Map store
  output logic        fetch_req,
  output logic [6:0]  fetch_set,
  input  logic        fetch_done,
  input  logic        fetch_invalid,
  output logic        swap,

  // Events
  output logic        evt_frame_error,
  output logic        evt_map_invalid
);

  // ----------------------------------------------------------------------------
  // Input port
  // ----------------------------------------------------------------------------

  logic in_reset;
  logic at_boundary;
  logic input_open;
  logic port_accept;
  logic next_boundary;

  // input_open is cleared from the edge after rst_early rises until the edge
  // after rst falls, so only rst_early is needed beside it at the port. This
  // keeps the high-fanout rst net off the pg_in_tready output path.
  assign in_reset      = rst_early | rst;
  assign pg_ready      = input_ready & input_open & ~rst_early;
  assign input_valid   = pg_valid & input_open & ~rst_early;
  assign port_accept   = input_valid & input_ready;
  assign next_boundary = port_accept ? pg_last : at_boundary;

  // Framing seen at the port
  always_ff @(posedge clk) begin
    if (rst) begin
      at_boundary <= 1'b1;
    end else begin
      at_boundary <= next_boundary;
    end
  end

  // Enable sampled at chunk boundaries
  always_ff @(posedge clk) begin
    if (in_reset) begin
      input_open <= 1'b0;
    end else if (next_boundary) begin
      input_open <= enable;
    end
  end

  // ----------------------------------------------------------------------------
  // Writer
  // ----------------------------------------------------------------------------

  logic [5:0]       write_count;
  logic [5:0]       write_count_next;
  logic             discarding;
  logic [1:0]       slot_ready;
  logic             write_blocked;
  logic             chunk_first;
  logic             chunk_done;
  logic             chunk_early;
  logic             chunk_overrun;
  logic             read_release;
  logic [1:0][15:0] slot_user;

  assign write_blocked = slot_ready[write_slot];
  assign beat_ready    = discarding | ~write_blocked;
  assign write_enable  = beat_valid & ~discarding & ~write_blocked;
  assign write_address = write_count;

  assign chunk_first   = write_enable & (write_count == 6'd0);
  assign chunk_done    = write_enable & beat_last & (write_count == 6'd63);
  assign chunk_early   = write_enable & beat_last & (write_count != 6'd63);
  assign chunk_overrun = write_enable & ~beat_last & (write_count == 6'd63);

  always_comb begin
    write_count_next = write_count;
    if (write_enable) begin
      write_count_next = beat_last ? 6'd0 : write_count + 6'd1;
    end
  end

  // Beat count and framing
  always_ff @(posedge clk) begin
    if (rst) begin
      write_count <= 6'd0;
      write_swap  <= 4'd0;
      discarding  <= 1'b0;
      write_slot  <= 1'b0;
    end else begin
      write_count <= write_count_next;
      write_swap  <= {4{write_count_next[4]}};
      if (chunk_overrun) begin
        discarding <= 1'b1;
      end else if (beat_valid && beat_last) begin
        discarding <= 1'b0;
      end
      if (chunk_done) begin
        write_slot <= ~write_slot;
      end
    end
  end

  // Slot ownership
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_ready <= 2'b00;
    end else begin
      if (chunk_done) begin
        slot_ready[write_slot] <= 1'b1;
      end
      if (read_release) begin
        slot_ready[read_slot] <= 1'b0;
      end
    end
  end

  // Sideband of the first beat
  always_ff @(posedge clk) begin
    if (chunk_first) begin
      slot_user[write_slot] <= beat_user;
    end
  end

  // Frame error event
  always_ff @(posedge clk) begin
    if (rst) begin
      evt_frame_error <= 1'b0;
    end else begin
      evt_frame_error <= chunk_early | chunk_overrun;
    end
  end

  // ----------------------------------------------------------------------------
  // Map fetch
  // ----------------------------------------------------------------------------

  logic [1:0] armed;
  logic       swap_slot;
  logic       shadow_match;
  logic       shadow_invalid;
  logic       fetch_busy;
  logic       fetch_start;

  // The shadow always serves the next chunk to be swapped in
  assign fetch_start = armed[swap_slot] & ~shadow_match & ~fetch_busy;

  // A new first beat in the slot being fetched invalidates the shadow, so a
  // chunk dropped by framing is fetched again with its successor's set.
  always_ff @(posedge clk) begin
    if (rst) begin
      armed          <= 2'b00;
      swap_slot      <= 1'b0;
      shadow_match   <= 1'b0;
      shadow_invalid <= 1'b0;
      fetch_busy     <= 1'b0;
      fetch_req      <= 1'b0;
    end else begin
      fetch_req <= fetch_start;
      if (chunk_first) begin
        armed[write_slot] <= 1'b1;
      end
      if (chunk_early || chunk_overrun) begin
        armed[write_slot] <= 1'b0;
      end
      if (swap) begin
        armed[swap_slot] <= 1'b0;
      end
      if (fetch_start) begin
        shadow_match <= 1'b1;
      end
      if (chunk_first && write_slot == swap_slot) begin
        shadow_match <= 1'b0;
      end
      if (swap) begin
        shadow_match <= 1'b0;
        swap_slot    <= ~swap_slot;
      end
      if (fetch_start) begin
        fetch_busy <= 1'b1;
      end else if (fetch_done) begin
        fetch_busy <= 1'b0;
      end
      if (fetch_done) begin
        shadow_invalid <= fetch_invalid;
      end
    end
  end

  // Set index of the fetch
  always_ff @(posedge clk) begin
    if (fetch_start) begin
      fetch_set <= slot_user[swap_slot][6:0];
    end
  end

  // ----------------------------------------------------------------------------
  // Read schedule
  // ----------------------------------------------------------------------------

  logic        advance;
  logic        schedule_clk;
  logic [5:0]  read_count;
  logic        start_ready;
  logic        read_go;
  logic        stage1_valid;
  logic        stage1_first;
  logic        stage1_last;
  logic [1:0]  stage1_phase;
  logic        stage2_valid;
  logic        stage2_last;
  logic [1:0]  stage2_phase;
  logic        stage3_valid;
  logic        stage3_last;
  logic        swap_armed;
  logic [3:0]  stage2_quarter;
  logic [15:0] active_user;

  // Every stage from the read schedule to the lane results moves on the same
  // enable, so the read-to-consume spacing that keeps one staging bank safe
  // is counted in enabled cycles and holds across any stall.
  assign advance     = ~lane_valid | output_ready;
  assign lane_enable = advance | rst;

  glt_clock_gate u_schedule_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (schedule_clk)
  );

  // A slot starts only once its map is in the shadow
  assign start_ready  = shadow_match & ~fetch_busy & (swap_slot == read_slot);
  assign read_go      = slot_ready[read_slot] & ((read_count != 6'd0) | start_ready);
  assign read_enable  = advance & read_go;
  assign read_last    = read_count == 6'd63;
  assign read_release = read_enable & read_last;

  // Group in bits 5:2, phase in bits 1:0
  assign read_address_even = {read_count[0], read_count[1], read_count[5:2]};
  assign read_address_odd  = {read_count[0], ~read_count[1], read_count[5:2]};

  // Read counter and slot
  always_ff @(posedge schedule_clk) begin
    if (rst) begin
      read_count <= 6'd0;
      read_slot  <= 1'b0;
    end else if (read_enable) begin
      read_count <= read_count + 6'd1;
      if (read_last) begin
        read_slot <= ~read_slot;
      end
    end
  end

  // Staging loads follow every read by one cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_load <= 4'd0;
    end else begin
      for (int phase = 0; phase < 4; phase++) begin
        stage_load[phase] <= read_enable && read_count[1:0] == 2'(phase);
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Beat tokens
  // ----------------------------------------------------------------------------

  // Valid bits
  always_ff @(posedge schedule_clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      swap_armed   <= 1'b0;
      lane_valid   <= 1'b0;
    end else begin
      stage1_valid <= read_enable;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      swap_armed   <= stage1_valid & stage1_first;
      lane_valid   <= stage3_valid;
    end
  end

  // Token fields
  always_ff @(posedge schedule_clk) begin
    stage1_phase <= read_count[1:0];
    stage1_first <= read_count == 6'd0;
    stage1_last  <= read_last;
    stage2_phase <= stage1_phase;
    stage2_last  <= stage1_last;
    stage3_last  <= stage2_last;
    lane_last    <= stage3_last;
    lane_user    <= active_user;
  end

  // Quarter select, one copy per sixteen lanes
  always_comb begin
    for (int quarter = 0; quarter < 4; quarter++) begin
      stage2_quarter[quarter] = stage2_phase == 2'(quarter);
    end
  end

  always_ff @(posedge schedule_clk) begin
    quarter_select <= {8{stage2_quarter}};
  end

  // ----------------------------------------------------------------------------
  // Map swap
  // ----------------------------------------------------------------------------

  // The first beat of a chunk enters the lookup on the swap edge
  assign swap = advance & swap_armed;

  // The sideband word leaves the slot here and then travels with each beat,
  // because the writer can refill the slot before the chunk's last beats
  // have left the output.
  always_ff @(posedge clk) begin
    if (swap) begin
      active_user <= slot_user[swap_slot];
    end
  end

  // Invalid set event, once per delivered chunk
  always_ff @(posedge clk) begin
    if (rst) begin
      evt_map_invalid <= 1'b0;
    end else begin
      evt_map_invalid <= swap & shadow_invalid;
    end
  end

endmodule
