// ----------------------------------------------------------------------------
// glt_tb.sv
// Self-checking top-level testbench of glt
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module glt_tb;

  import glt_tb_pkg::*;

  // --------------------------------------------------------------------------
  // Limits
  // --------------------------------------------------------------------------

  localparam real RESET_NS         = 20.0;
  localparam int  DEPTH            = 8;
  localparam int  CANDIDATES       = 8;
  localparam int  REG_TIMEOUT      = 400;
  localparam int  IDLE_TIMEOUT     = 30000;
  localparam real WATCHDOG_NS      = 120000.0;
  localparam int  REPORT_LIMIT     = 30;
  localparam int  COLLISION_ROUNDS = 96;

  // The output register must take beat 0 of a chunk no later than the ninth
  // clk edge after the edge that accepts its last page beat. That edge writes
  // the beat into the input buffer, the next writes the page buffer, the
  // reader starts one edge later and needs a second read for the low halves,
  // and a cell may then take 5 edges from its last read to the output
  // register: 1 + 1 + 1 + 1 + 5. The planned schedule gives 6.
  localparam int  LATENCY_BOUND    = 9;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  real  period_ns   = 0.8888;
  real  clk_half_ns = 0.444;
  logic clk         = 1'b0;
  logic reg_clk     = 1'b0;

  // clk edges fall on even picoseconds and reg_clk edges on odd ones, so the
  // two clocks never share a time step and no bench event is ordered by the
  // simulator's choice
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.8888;
    end
    clk_half_ns = 2.0 * $floor(period_ns * 250.0 + 0.5) / 1000.0;
    forever #(clk_half_ns) clk = ~clk;
  end

  initial begin
    #1.235;
    forever #2.5 reg_clk = ~reg_clk;
  end

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic         rst_n         = 1'b0;
  logic         reg_rst_n     = 1'b0;
  logic [511:0] pg_in_tdata   = '0;
  logic         pg_in_tvalid  = 1'b0;
  wire          pg_in_tready;
  logic         pg_in_tlast   = 1'b0;
  logic [15:0]  pg_in_tuser   = '0;
  wire  [511:0] pg_out_tdata;
  wire          pg_out_tvalid;
  logic         pg_out_tready = 1'b1;
  wire          pg_out_tlast;
  wire  [15:0]  pg_out_tuser;
  wire  [511:0] nd_out_data;
  wire          nd_out_valid;
  logic         nd_out_ready  = 1'b1;
  wire          nd_out_last;
  wire  [15:0]  nd_out_user;
  logic [511:0] nd_in_data    = '0;
  logic         nd_in_valid   = 1'b0;
  wire          nd_in_ready;
  logic         nd_in_last    = 1'b0;
  logic [15:0]  nd_in_user    = '0;
  logic         rp_req        = 1'b0;
  logic         rp_we         = 1'b0;
  logic [7:0]   rp_addr       = '0;
  logic [31:0]  rp_wdata      = '0;
  wire          rp_ack;
  wire  [31:0]  rp_rdata;
  logic         scan_en       = 1'b0;
  logic [32:0]  scan_in       = '0;
  wire  [32:0]  scan_out;

  glt dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .pg_in_tdata   (pg_in_tdata),
    .pg_in_tvalid  (pg_in_tvalid),
    .pg_in_tready  (pg_in_tready),
    .pg_in_tlast   (pg_in_tlast),
    .pg_in_tuser   (pg_in_tuser),
    .pg_out_tdata  (pg_out_tdata),
    .pg_out_tvalid (pg_out_tvalid),
    .pg_out_tready (pg_out_tready),
    .pg_out_tlast  (pg_out_tlast),
    .pg_out_tuser  (pg_out_tuser),
    .nd_out_data   (nd_out_data),
    .nd_out_valid  (nd_out_valid),
    .nd_out_ready  (nd_out_ready),
    .nd_out_last   (nd_out_last),
    .nd_out_user   (nd_out_user),
    .nd_in_data    (nd_in_data),
    .nd_in_valid   (nd_in_valid),
    .nd_in_ready   (nd_in_ready),
    .nd_in_last    (nd_in_last),
    .nd_in_user    (nd_in_user),
    .rp_req        (rp_req),
    .rp_we         (rp_we),
    .rp_addr       (rp_addr),
    .rp_wdata      (rp_wdata),
    .rp_ack        (rp_ack),
    .rp_rdata      (rp_rdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Bench state
  // --------------------------------------------------------------------------

  int          error_count   = 0;
  string       test_name     = "workload";
  int          seed          = 1;

  // reset shadows: bit 2 is high at the edges where the logic is reset
  logic [3:0]  core_sync     = 4'b0;
  logic [3:0]  reg_sync      = 4'b0;
  logic        core_started  = 1'b0;
  logic        reg_started   = 1'b0;
  int          core_epoch    = 0;
  longint      cycle         = 0;
  longint      reg_cycle     = 0;

  // sources and sinks
  chunk_t      prog_source [$];
  chunk_t      read_source [$];
  int          source_beat  [2] = '{0, 0};
  int          source_beats [2] = '{0, 0};
  int          source_gap  [2] = '{0, 0};
  int          sink_stall  [2] = '{0, 0};
  logic        drop_plan   [2] = '{1'b0, 1'b0};
  int          drop_at     [2][32];
  int          drop_length [2][32];
  int          drops_done  [2] = '{0, 0};
  int          sink_beat   [2] = '{0, 0};
  int          sink_chunk  [2] = '{0, 0};
  int          sink_hold   [2] = '{0, 0};

  // map stores as acknowledged through the register port
  logic [63:0] map_word    [2][128];
  logic        map_known   [2][128];
  int          map_epoch   [2][128];
  logic        map_sure    [2][128];
  logic        pending_write   = 1'b0;
  int          pending_dir     = 0;
  logic [6:0]  pending_set     = '0;
  logic [63:0] pending_word    = '0;
  int          pending_epoch   = 0;
  int          pending_serial  = 0;
  int          pending_applied = 0;

  // register shadows
  logic [7:0]  map_sel_shadow  = '0;
  logic [63:0] map_data_shadow = '0;
  logic        reg_waiting     = 1'b0;
  logic [1:0]  control_value   = 2'b00;
  int          control_epoch   = -1;
  logic        control_sure    = 1'b1;
  logic        control_pending = 1'b0;
  logic [1:0]  control_next    = 2'b00;
  int          control_start   = 0;

  // chunk being accepted, its beats go straight into the tail entry
  logic [15:0]  build_user    [2];
  logic [63:0]  build_map     [2][CANDIDATES];
  int           build_maps    [2] = '{0, 0};
  logic [1:0]   build_invalid [2] = '{2'b00, 2'b00};
  int           build_count   [2] = '{0, 0};
  logic         build_discard [2] = '{1'b0, 1'b0};

  // chunks accepted and not yet delivered
  logic [511:0] expect_data    [2][DEPTH][64];
  logic [15:0]  expect_user    [2][DEPTH];
  logic [63:0]  expect_map     [2][DEPTH][CANDIDATES];
  int           expect_maps    [2][DEPTH];
  logic [CANDIDATES-1:0] expect_alive [2][DEPTH];
  int           expect_file    [2][DEPTH];
  longint       expect_done    [2][DEPTH];
  logic         expect_seen    [2][DEPTH];
  logic [1:0]   expect_invalid [2][DEPTH];
  logic         expect_failed  [2][DEPTH];
  int           head     [2] = '{0, 0};
  int           tail     [2] = '{0, 0};
  int           fill     [2] = '{0, 0};
  int           out_beat [2] = '{0, 0};

  // register expectations since the last core reset
  logic [31:0]  delivered       [2] = '{32'd0, 32'd0};
  logic [31:0]  frame_errors    [2] = '{32'd0, 32'd0};
  logic [3:0]   status_definite = 4'h0;
  logic [3:0]   status_possible = 4'h0;
  logic [3:0]   status_clear    = 4'h0;
  int           clear_serial    = 0;
  int           clear_applied   = 0;

  // statistics
  logic         workload_mode  = 1'b0;
  int           workload_index [2] = '{0, 0};
  longint       first_out      [2] = '{0, 0};
  longint       last_out       [2] = '{0, 0};
  int           beats_out      [2] = '{0, 0};
  logic         latency_check  = 1'b0;
  int           latency_max    [2] = '{0, 0};
  int           latency_count  [2] = '{0, 0};
  int           raced_chunks   [2] = '{0, 0};
  int           chunk_total    [2] = '{0, 0};
  int           unexpected     [2] = '{0, 0};
  int           misframed      [2] = '{0, 0};

  // workload cases
  logic [511:0] prog_in_words  [1024];
  logic [511:0] prog_out_words [1024];
  logic [79:0]  prog_side      [16];
  logic [511:0] read_in_words  [1024];
  logic [511:0] read_out_words [1024];
  logic [79:0]  read_side      [16];

  initial begin
    for (int direction = 0; direction < 2; direction++) begin
      for (int map_set = 0; map_set < 128; map_set++) begin
        map_word[direction][map_set]  = '0;
        map_known[direction][map_set] = 1'b0;
        map_epoch[direction][map_set] = -1;
        map_sure[direction][map_set]  = 1'b0;
      end
      for (int index = 0; index < 32; index++) begin
        drop_at[direction][index]     = 0;
        drop_length[direction][index] = 0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Reporting
  // --------------------------------------------------------------------------

  task automatic report(input string message);
    error_count++;
    if (error_count <= REPORT_LIMIT) begin
      $display("MISS %0.3f ns test=%s: %s", $realtime, test_name, message);
      $error("%s", message);
    end
  endtask

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d misses)", error_count);
    end
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS);
    report("watchdog expired");
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

  // --------------------------------------------------------------------------
  // Reference beats
  // --------------------------------------------------------------------------

  // word k of the four source beats that output beat `beat` depends on
  function automatic int source_index(input int direction, input int beat, input int k);
    if (direction == PROG) begin
      return 16 * k + beat / 4;
    end
    return 4 * (beat % 16) + k;
  endfunction

  function automatic logic [511:0] reference_beat(
    input int           direction,
    input int           beat,
    input logic [63:0]  map,
    input logic [511:0] word0,
    input logic [511:0] word1,
    input logic [511:0] word2,
    input logic [511:0] word3
  );
    if (direction == PROG) begin
      return program_beat(word0, word1, word2, word3, beat % 4, map);
    end
    return read_beat({word3, word2, word1, word0}, beat / 16, map);
  endfunction

  function automatic string direction_name(input int direction);
    return direction == PROG ? "program" : "read";
  endfunction

  // --------------------------------------------------------------------------
  // Map and enable rules
  // --------------------------------------------------------------------------

  function automatic logic write_pending_on(input int direction, input logic [6:0] map_set);
    return pending_write && pending_dir == direction && pending_set == map_set;
  endfunction

  // 0 valid, 1 surely invalid, 2 either
  function automatic logic [1:0] invalid_expectation(input int direction, input logic [6:0] map_set);
    if (write_pending_on(direction, map_set)) begin
      return 2'd2;
    end
    if (map_epoch[direction][map_set] != core_epoch) begin
      return 2'd1;
    end
    return map_sure[direction][map_set] ? 2'd0 : 2'd2;
  endfunction

  function automatic logic start_allowed(input int direction);
    logic current;
    current = control_value[direction] && (control_epoch == core_epoch || !control_sure);
    return current || (control_pending && control_next[direction]);
  endfunction

  // --------------------------------------------------------------------------
  // Input monitor and framing
  // --------------------------------------------------------------------------

  task automatic add_build_map(input int direction, input logic [63:0] word);
    for (int index = 0; index < build_maps[direction]; index++) begin
      if (build_map[direction][index] === word) begin
        return;
      end
    end
    if (build_maps[direction] < CANDIDATES) begin
      build_map[direction][build_maps[direction]] = word;
      build_maps[direction]++;
    end
  endtask

  task automatic start_chunk(input int direction, input logic [15:0] user);
    logic [6:0] map_set;
    map_set = user[6:0];
    if (!start_allowed(direction)) begin
      report($sformatf("%s chunk started while its direction was disabled", direction_name(direction)));
    end
    build_user[direction] = user;
    build_maps[direction] = 0;
    if (map_known[direction][map_set]) begin
      add_build_map(direction, map_word[direction][map_set]);
    end
    if (write_pending_on(direction, map_set)) begin
      add_build_map(direction, pending_word);
    end
    if (build_maps[direction] == 0) begin
      report($sformatf("%s chunk names set %0d, which the bench never wrote", direction_name(direction), map_set));
    end
    build_invalid[direction] = invalid_expectation(direction, map_set);
  endtask

  task automatic finish_chunk(input int direction);
    int entry;
    if (fill[direction] == DEPTH) begin
      report($sformatf("%s: more chunks accepted than the bench can hold", direction_name(direction)));
      return;
    end
    entry = tail[direction];
    for (int index = 0; index < CANDIDATES; index++) begin
      expect_map[direction][entry][index] = build_map[direction][index];
    end
    expect_user[direction][entry]    = build_user[direction];
    expect_maps[direction][entry]    = build_maps[direction];
    expect_alive[direction][entry]   = CANDIDATES'((1 << build_maps[direction]) - 1);
    expect_file[direction][entry]    = workload_mode ? workload_index[direction] : -1;
    expect_done[direction][entry]    = cycle;
    expect_seen[direction][entry]    = 1'b0;
    expect_invalid[direction][entry] = build_invalid[direction];
    expect_failed[direction][entry]  = 1'b0;
    if (workload_mode) begin
      workload_index[direction]++;
    end
    tail[direction] = (entry + 1) % DEPTH;
    fill[direction]++;
  endtask

  task automatic watch_input(
    input int           direction,
    input logic         valid,
    input logic         ready,
    input logic [511:0] data,
    input logic         last,
    input logic [15:0]  user
  );
    if ($isunknown(ready)) begin
      report($sformatf("%s input ready is unknown", direction_name(direction)));
      return;
    end
    if (!(valid && ready)) begin
      return;
    end

    if (build_discard[direction]) begin
      if (last) begin
        build_discard[direction] = 1'b0;
      end
      return;
    end

    if (build_count[direction] == 0) begin
      start_chunk(direction, user);
    end
    expect_data[direction][tail[direction]][build_count[direction]] = data;
    build_count[direction]++;

    if (last && build_count[direction] == 64) begin
      finish_chunk(direction);
      build_count[direction] = 0;
    end else if (last || build_count[direction] == 64) begin
      frame_errors[direction]++;
      misframed[direction]++;
      status_definite |= frame_error_bit(direction);
      if (build_invalid[direction] != 2'd0) begin
        status_possible |= map_invalid_bit(direction);
      end
      build_discard[direction] = !last;
      build_count[direction] = 0;
    end
  endtask

  // --------------------------------------------------------------------------
  // Output monitor
  // --------------------------------------------------------------------------

  // a beat offered and not taken must stay unchanged
  logic         held       [2] = '{1'b0, 1'b0};
  logic [511:0] held_data  [2];
  logic         held_last  [2];
  logic [15:0]  held_user  [2];

  task automatic watch_hold(
    input int           direction,
    input logic         valid,
    input logic         ready,
    input logic [511:0] data,
    input logic         last,
    input logic [15:0]  user
  );
    if (held[direction] && !core_sync[3]
        && (valid !== 1'b1 || data !== held_data[direction] || last !== held_last[direction] || user !== held_user[direction])) begin
      report($sformatf("%s output changed or dropped a beat that was offered and not taken", direction_name(direction)));
    end
    held[direction]      = valid === 1'b1 && ready !== 1'b1;
    held_data[direction] = data;
    held_last[direction] = last;
    held_user[direction] = user;
  endtask

  task automatic watch_output(
    input int           direction,
    input logic         valid,
    input logic         ready,
    input logic [511:0] data,
    input logic         last,
    input logic [15:0]  user
  );
    int           entry;
    int           beat;
    int           latency;
    logic [511:0] words [4];
    logic [511:0] expected;
    logic [511:0] first_expected;
    logic [CANDIDATES-1:0] alive;

    if ($isunknown(valid)) begin
      report($sformatf("%s output valid is unknown", direction_name(direction)));
      return;
    end
    watch_hold(direction, valid, ready, data, last, user);
    entry = head[direction];

    // first-beat latency
    if (valid && fill[direction] > 0 && out_beat[direction] == 0 && !expect_seen[direction][entry]) begin
      expect_seen[direction][entry] = 1'b1;
      latency = int'(cycle - 1 - expect_done[direction][entry]);
      latency_count[direction]++;
      if (latency > latency_max[direction]) begin
        latency_max[direction] = latency;
      end
      if (latency_check && direction == PROG && latency > LATENCY_BOUND) begin
        report($sformatf("nd_out beat 0 loaded %0d edges after the last pg_in beat, bound %0d", latency, LATENCY_BOUND));
      end
    end

    if (!(valid && ready)) begin
      return;
    end
    if (fill[direction] == 0) begin
      unexpected[direction]++;
      if (unexpected[direction] <= 3) begin
        report($sformatf("%s output beat with no well-framed chunk outstanding (user %h)", direction_name(direction), user));
      end
      return;
    end

    beat = out_beat[direction];
    for (int k = 0; k < 4; k++) begin
      words[k] = expect_data[direction][entry][source_index(direction, beat, k)];
    end

    // every candidate map that still explains all beats so far
    alive = expect_alive[direction][entry];
    first_expected = '0;
    for (int index = 0; index < expect_maps[direction][entry]; index++) begin
      expected = reference_beat(direction, beat, expect_map[direction][entry][index], words[0], words[1], words[2], words[3]);
      if (index == 0) begin
        first_expected = expected;
      end
      if (data !== expected) begin
        alive[index] = 1'b0;
      end
    end
    expect_alive[direction][entry] = alive;
    if (alive == '0 && !expect_failed[direction][entry]) begin
      expect_failed[direction][entry] = 1'b1;
      report($sformatf("%s chunk %0d beat %0d data: expected %h, seen %h", direction_name(direction),
                       chunk_total[direction], beat, first_expected[63:0], data[63:0]));
    end

    if (expect_file[direction][entry] >= 0) begin
      expected = direction == PROG ? prog_out_words[64 * expect_file[direction][entry] + beat]
                                   : read_out_words[64 * expect_file[direction][entry] + beat];
      if (data !== expected) begin
        report($sformatf("%s workload chunk %0d beat %0d differs from the model", direction_name(direction),
                         expect_file[direction][entry], beat));
      end
    end

    if (user !== expect_user[direction][entry]) begin
      report($sformatf("%s chunk %0d beat %0d sideband: expected %h, seen %h", direction_name(direction),
                       chunk_total[direction], beat, expect_user[direction][entry], user));
    end
    if (last !== (beat == 63)) begin
      report($sformatf("%s chunk %0d beat %0d last flag is %b", direction_name(direction),
                       chunk_total[direction], beat, last));
    end

    if (workload_mode) begin
      if (beats_out[direction] == 0) begin
        first_out[direction] = cycle;
      end
      last_out[direction] = cycle;
      beats_out[direction]++;
    end

    out_beat[direction]++;
    if (out_beat[direction] == 64) begin
      out_beat[direction] = 0;
      head[direction] = (entry + 1) % DEPTH;
      fill[direction]--;
      delivered[direction]++;
      chunk_total[direction]++;
      if (expect_maps[direction][entry] > 1) begin
        raced_chunks[direction]++;
      end
      if (expect_invalid[direction][entry] == 2'd1) begin
        status_definite |= map_invalid_bit(direction);
      end else if (expect_invalid[direction][entry] == 2'd2) begin
        status_possible |= map_invalid_bit(direction);
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Register events seen by the core monitor
  // --------------------------------------------------------------------------

  // A map write that starts while a chunk is in flight may reach that chunk
  task automatic apply_pending_write();
    int entry;
    if (pending_applied == pending_serial) begin
      return;
    end
    pending_applied = pending_serial;
    if (!pending_write) begin
      return;
    end
    for (int index = 0; index < fill[pending_dir]; index++) begin
      entry = (head[pending_dir] + index) % DEPTH;
      if (expect_user[pending_dir][entry][6:0] == pending_set) begin
        if (expect_maps[pending_dir][entry] < CANDIDATES) begin
          expect_map[pending_dir][entry][expect_maps[pending_dir][entry]] = pending_word;
          expect_alive[pending_dir][entry][expect_maps[pending_dir][entry]] = 1'b1;
          expect_maps[pending_dir][entry]++;
        end
        expect_invalid[pending_dir][entry] = 2'd2;
      end
    end
    if (build_count[pending_dir] > 0 && build_user[pending_dir][6:0] == pending_set) begin
      add_build_map(pending_dir, pending_word);
      build_invalid[pending_dir] = 2'd2;
    end
  endtask

  task automatic flush_core();
    for (int direction = 0; direction < 2; direction++) begin
      held[direction]          = 1'b0;
      head[direction]          = 0;
      tail[direction]          = 0;
      fill[direction]          = 0;
      out_beat[direction]      = 0;
      build_count[direction]   = 0;
      build_discard[direction] = 1'b0;
      delivered[direction]     = '0;
      frame_errors[direction]  = '0;
    end
    status_definite = 4'h0;
    status_possible = 4'h0;
    if (!core_sync[3]) begin
      core_epoch++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Core domain monitor
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    apply_pending_write();
    if (clear_applied != clear_serial) begin
      clear_applied = clear_serial;
      status_definite &= ~status_clear;
      status_possible &= ~status_clear;
    end

    // an output beat taken on the edge that resets the core still counts
    if (core_started && !core_sync[3]) begin
      watch_output(PROG, nd_out_valid, nd_out_ready, nd_out_data, nd_out_last, nd_out_user);
      watch_output(READ, pg_out_tvalid, pg_out_tready, pg_out_tdata, pg_out_tlast, pg_out_tuser);
    end
    if (core_started && core_sync[3:2] == 2'b00) begin
      watch_input(PROG, pg_in_tvalid, pg_in_tready, pg_in_tdata, pg_in_tlast, pg_in_tuser);
      watch_input(READ, nd_in_valid, nd_in_ready, nd_in_data, nd_in_last, nd_in_user);
    end

    // inputs closed from the edge that resets the logic to the edge after it
    // leaves reset, outputs empty from the edge after the reset edge
    if (core_started && core_sync[3:2] != 2'b00) begin
      if (pg_in_tready !== 1'b0) begin
        report($sformatf("pg_in_tready is %b while the core is in reset%s", pg_in_tready,
                         pg_in_tvalid ? " (handshake)" : ""));
      end
      if (nd_in_ready !== 1'b0) begin
        report($sformatf("nd_in_ready is %b while the core is in reset%s", nd_in_ready,
                         nd_in_valid ? " (handshake)" : ""));
      end
    end
    if (core_started && core_sync[3]) begin
      if (nd_out_valid !== 1'b0 || nd_out_last !== 1'b0) begin
        report($sformatf("nd_out_valid %b and nd_out_last %b after the core logic was reset", nd_out_valid, nd_out_last));
      end
      if (pg_out_tvalid !== 1'b0 || pg_out_tlast !== 1'b0) begin
        report($sformatf("pg_out_tvalid %b and pg_out_tlast %b after the core logic was reset", pg_out_tvalid, pg_out_tlast));
      end
    end
    if (core_sync[2]) begin
      flush_core();
      core_started <= 1'b1;
    end
    core_sync <= {core_sync[2:0], ~rst_n};
    cycle <= cycle + 1;
  end

  // --------------------------------------------------------------------------
  // Register domain monitor
  // --------------------------------------------------------------------------

  always @(posedge reg_clk) begin
    if (reg_started && reg_sync[3:2] != 2'b00 && rp_ack !== 1'b0) begin
      report("rp_ack is high while the register port is in reset");
    end
    if (reg_started && reg_sync[3:2] == 2'b00) begin
      if ($isunknown(rp_ack)) begin
        report("rp_ack is unknown");
      end else if (rp_ack && !reg_waiting) begin
        report("rp_ack without an outstanding request");
      end
      if (rp_ack !== 1'b1 && rp_rdata !== '0) begin
        report($sformatf("rp_rdata is %h while rp_ack is low", rp_rdata));
      end
    end
    if (reg_sync[2]) begin
      reg_started <= 1'b1;
    end
    reg_sync <= {reg_sync[2:0], ~reg_rst_n};
    reg_cycle <= reg_cycle + 1;
  end

  // --------------------------------------------------------------------------
  // Sources
  // --------------------------------------------------------------------------

  function automatic logic take_gap(input int direction);
    return source_gap[direction] > 0 && $urandom_range(99) < source_gap[direction];
  endfunction

  // next beat of a direction's source, taken from the head descriptor
  task automatic next_beat(
    input  int           direction,
    output logic [511:0] data,
    output logic         last,
    output logic [15:0]  user
  );
    chunk_t chunk;
    int     beat;
    chunk = direction == PROG ? prog_source[0] : read_source[0];
    beat = source_beat[direction];
    if (chunk.case_index != 8'hFF) begin
      data = direction == PROG ? prog_in_words[64 * chunk.case_index + beat]
                               : read_in_words[64 * chunk.case_index + beat];
    end else begin
      data = random_word();
    end
    last = beat == int'(chunk.last_beat);
    user = chunk.user;
    if (chunk.scramble && beat > 0) begin
      user = 16'($urandom());
      if (user == chunk.user) begin
        user = ~chunk.user;
      end
    end
    source_beats[direction]--;
    source_beat[direction]++;
    if (source_beat[direction] == int'(chunk.beats)) begin
      source_beat[direction] = 0;
      if (direction == PROG) begin
        void'(prog_source.pop_front());
      end else begin
        void'(read_source.pop_front());
      end
    end
  endtask

  always @(posedge clk) begin
    logic [511:0] data;
    logic         last;
    logic [15:0]  user;
    if (!pg_in_tvalid || pg_in_tready === 1'b1) begin
      if (prog_source.size() > 0 && !take_gap(PROG)) begin
        next_beat(PROG, data, last, user);
        pg_in_tvalid <= 1'b1;
        pg_in_tdata  <= data;
        pg_in_tlast  <= last;
        pg_in_tuser  <= user;
      end else begin
        pg_in_tvalid <= 1'b0;
      end
    end
    if (!nd_in_valid || nd_in_ready === 1'b1) begin
      if (read_source.size() > 0 && !take_gap(READ)) begin
        next_beat(READ, data, last, user);
        nd_in_valid <= 1'b1;
        nd_in_data  <= data;
        nd_in_last  <= last;
        nd_in_user  <= user;
      end else begin
        nd_in_valid <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sinks
  // --------------------------------------------------------------------------

  function automatic logic sink_next(input int direction, input logic valid, input logic ready, input logic last);
    logic handshake;
    handshake = core_started && !core_sync[3] && valid === 1'b1 && ready === 1'b1;
    if (core_sync[2]) begin
      sink_beat[direction] = 0;
      sink_hold[direction] = 0;
    end else if (handshake) begin
      sink_beat[direction]++;
      if (last) begin
        sink_beat[direction] = 0;
        sink_chunk[direction]++;
      end
    end

    if (sink_hold[direction] > 0) begin
      sink_hold[direction]--;
      return 1'b0;
    end
    if (drop_plan[direction] && handshake && sink_chunk[direction] < 32
        && drop_length[direction][sink_chunk[direction]] > 0
        && sink_beat[direction] == drop_at[direction][sink_chunk[direction]]) begin
      sink_hold[direction] = drop_length[direction][sink_chunk[direction]] - 1;
      drops_done[direction]++;
      return 1'b0;
    end
    if (sink_stall[direction] >= 100) begin
      return 1'b0;
    end
    return sink_stall[direction] == 0 || $urandom_range(99) >= sink_stall[direction];
  endfunction

  always @(posedge clk) begin
    nd_out_ready  <= sink_next(PROG, nd_out_valid, nd_out_ready, nd_out_last);
    pg_out_tready <= sink_next(READ, pg_out_tvalid, pg_out_tready, pg_out_tlast);
  end

  // --------------------------------------------------------------------------
  // Register port master
  // --------------------------------------------------------------------------

  // chunk counts when the request rises and when it is acknowledged
  logic [31:0] count_at_request [2] = '{32'd0, 32'd0};
  logic [31:0] count_at_ack     [2] = '{32'd0, 32'd0};
  int          epoch_at_request = 0;
  int          epoch_at_ack     = 0;

  task automatic note_request(input logic write, input logic [7:0] address, input logic [31:0] data);
    count_at_request = delivered;
    epoch_at_request = core_epoch;
    if (write && address == ADDR_MAP_CMD && data[0]) begin
      pending_dir   = map_sel_shadow[7];
      pending_set   = map_sel_shadow[6:0];
      pending_word  = map_data_shadow;
      pending_epoch = core_epoch;
      pending_write = 1'b1;
      pending_serial++;
    end
    if (write && address == ADDR_CONTROL) begin
      control_pending = 1'b1;
      control_next    = data[1:0];
      control_start   = core_epoch;
    end
  endtask

  task automatic note_ack(input logic write, input logic [7:0] address, input logic [31:0] data, input logic [31:0] read_data);
    count_at_ack = delivered;
    epoch_at_ack = core_epoch;
    if (write && read_data !== '0) begin
      report($sformatf("write to %h returned rp_rdata %h", address, read_data));
    end
    if (!write) begin
      return;
    end
    case (address)
      ADDR_MAP_SEL:     map_sel_shadow = data[7:0];
      ADDR_MAP_DATA_LO: map_data_shadow[31:0] = data;
      ADDR_MAP_DATA_HI: map_data_shadow[63:32] = data;
      ADDR_MAP_CMD: begin
        if (data[0]) begin
          map_word[pending_dir][pending_set]  = pending_word;
          map_known[pending_dir][pending_set] = 1'b1;
          map_epoch[pending_dir][pending_set] = core_epoch;
          map_sure[pending_dir][pending_set]  = pending_epoch == core_epoch;
          pending_write = 1'b0;
        end else if (data[1]) begin
          map_data_shadow = map_word[map_sel_shadow[7]][map_sel_shadow[6:0]];
        end
      end
      ADDR_CONTROL: begin
        control_value   = data[1:0];
        control_sure    = control_start == core_epoch;
        control_epoch   = core_epoch;
        control_pending = 1'b0;
      end
      ADDR_STATUS: begin
        status_clear = data[3:0];
        clear_serial++;
      end
      default: ;
    endcase
  endtask

  // One process drives the port, so the handshake code is built once
  logic        master_write   = 1'b0;
  logic [7:0]  master_address = '0;
  logic [31:0] master_data    = '0;
  logic [31:0] master_result  = '0;
  int          master_serial  = 0;
  int          master_done    = 0;
  int          master_waited  = 0;
  longint      master_raised  = 0;
  logic        master_calm    = 1'b0;
  int          ack_time_max [2] = '{0, 0};

  function automatic logic core_register(input logic [7:0] address);
    return address inside {ADDR_CONTROL, ADDR_STATUS, ADDR_MAP_CMD, ADDR_PROG_CHUNKS, ADDR_READ_CHUNKS,
                           ADDR_PROG_FRAME_ERRORS, ADDR_READ_FRAME_ERRORS};
  endfunction

  // rp_ack within 2 reg_clk cycles of rp_req for the register domain and
  // within 16 for the core, counted while neither domain is in reset
  task automatic check_ack_time(input logic [7:0] address, input int cycles);
    int limit;
    int kind;
    kind = int'(core_register(address));
    limit = kind == 1 ? 16 : 2;
    if (!master_calm) begin
      return;
    end
    if (cycles > ack_time_max[kind]) begin
      ack_time_max[kind] = cycles;
    end
    if (cycles > limit) begin
      report($sformatf("rp_ack for register %h after %0d reg_clk cycles, limit %0d", address, cycles, limit));
    end
  endtask

  // The request stays up through a register-port reset and completes after it
  always @(posedge reg_clk) begin
    if (!reg_waiting) begin
      if (master_serial != master_done) begin
        rp_req      <= 1'b1;
        rp_we       <= master_write;
        rp_addr     <= master_address;
        rp_wdata    <= master_data;
        reg_waiting <= 1'b1;
        master_waited = 0;
        master_raised = reg_cycle;
        master_calm = rst_n && reg_rst_n && core_sync == '0 && reg_sync == '0;
        note_request(master_write, master_address, master_data);
      end
    end else if (reg_started && reg_sync[3:2] == 2'b00 && rp_ack === 1'b1) begin
      master_result = rp_rdata;
      check_ack_time(master_address, int'(reg_cycle - master_raised));
      rp_req      <= 1'b0;
      rp_we       <= 1'b0;
      rp_addr     <= '0;
      rp_wdata    <= '0;
      reg_waiting <= 1'b0;
      note_ack(master_write, master_address, master_data, master_result);
      master_done <= master_serial;
    end else begin
      master_calm &= rst_n && reg_rst_n && core_sync == '0 && reg_sync == '0;
      master_waited++;
      if (master_waited == REG_TIMEOUT) begin
        report($sformatf("no rp_ack for %s of %h", master_write ? "write" : "read", master_address));
      end
    end
  end

  // posted 100 ps late so that it never lands on a reg_clk edge, where the
  // master's pick-up would depend on process order
  task automatic reg_access(input logic write, input logic [7:0] address, input logic [31:0] data, output logic [31:0] read_data);
    #0.1;
    master_write   = write;
    master_address = address;
    master_data    = data;
    master_serial++;
    wait (master_done == master_serial);
    read_data = master_result;
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    reg_access(1'b0, address, '0, data);
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) begin
      report($sformatf("%s (register %h): expected %h, read %h", what, address, expected, data));
    end
  endtask

  task automatic write_map(input int direction, input logic [6:0] map_set, input logic [63:0] word);
    reg_write(ADDR_MAP_SEL, {24'h0, direction[0], map_set});
    reg_write(ADDR_MAP_DATA_LO, word[31:0]);
    reg_write(ADDR_MAP_DATA_HI, word[63:32]);
    reg_write(ADDR_MAP_CMD, MAP_CMD_WRITE);
  endtask

  task automatic check_map(input int direction, input logic [6:0] map_set, input logic [63:0] expected);
    reg_write(ADDR_MAP_SEL, {24'h0, direction[0], map_set});
    reg_write(ADDR_MAP_CMD, MAP_CMD_READ);
    reg_expect(ADDR_MAP_DATA_LO, expected[31:0], $sformatf("%s set %0d read back", direction_name(direction), map_set));
    reg_expect(ADDR_MAP_DATA_HI, expected[63:32], $sformatf("%s set %0d read back", direction_name(direction), map_set));
  endtask

  task automatic set_control(input logic [1:0] value);
    reg_write(ADDR_CONTROL, {30'h0, value});
  endtask

  // a count read during traffic lies between the counts at rp_req and rp_ack
  task automatic check_live_count(input int direction);
    logic [31:0] value;
    reg_read(chunks_address(direction), value);
    if (epoch_at_request == epoch_at_ack
        && (value < count_at_request[direction] || value > count_at_ack[direction])) begin
      report($sformatf("%s chunk count %0d read during traffic, outside %0d to %0d", direction_name(direction),
                       value, count_at_request[direction], count_at_ack[direction]));
    end
  endtask

  task automatic check_counters(input string where);
    logic [31:0] status;
    logic [3:0]  allowed;
    for (int direction = 0; direction < 2; direction++) begin
      reg_expect(chunks_address(direction), delivered[direction],
                 $sformatf("%s: %s chunks", where, direction_name(direction)));
      reg_expect(frame_errors_address(direction), frame_errors[direction],
                 $sformatf("%s: %s frame errors", where, direction_name(direction)));
    end
    reg_read(ADDR_STATUS, status);
    allowed = status_definite | status_possible;
    if ((status[3:0] & status_definite) != status_definite || (status[3:0] & ~allowed) != 0 || status[31:4] != 0) begin
      report($sformatf("%s: STATUS %h, expected bits %h, allowed %h", where, status, status_definite, allowed));
    end
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // delay after a clk edge, in even picoseconds, that keeps both edges of a
  // reset pulse at least 20 ps from any clk edge
  function automatic real phase_delay();
    int half_ps;
    int delay_ps;
    int release_ps;
    half_ps = int'(clk_half_ns * 1000.0);
    for (int attempt = 0; attempt < 64; attempt++) begin
      delay_ps = $urandom_range(10, (half_ps - 20) / 2);
      delay_ps = 2 * delay_ps;
      release_ps = (delay_ps + int'(RESET_NS * 1000.0)) % half_ps;
      if (release_ps >= 20 && release_ps <= half_ps - 20) begin
        break;
      end
    end
    return delay_ps / 1000.0;
  endfunction

  // kind: 1 core, 2 register port, 3 both
  task automatic reset_pulse(input int kind);
    if (kind[0]) rst_n = 1'b0;
    if (kind[1]) reg_rst_n = 1'b0;
    #(RESET_NS);
    if (kind[0]) rst_n = 1'b1;
    if (kind[1]) reg_rst_n = 1'b1;
  endtask

  task automatic reset_at_clk_phase(input int kind);
    real delay_ns;
    delay_ns = phase_delay();
    @(posedge clk);
    #(delay_ns);
    reset_pulse(kind);
  endtask

  // reg_clk edges are on odd picoseconds, so an even offset keeps the pulse
  // off both clocks' edges
  task automatic reset_in_reg_cycle(input int kind, input int cycles);
    int  delay_ps;
    real delay_ns;
    delay_ps = 2 * $urandom_range(50, 1200);
    delay_ns = delay_ps / 1000.0;
    repeat (cycles) @(posedge reg_clk);
    #(delay_ns);
    reset_pulse(kind);
  endtask

  task automatic wait_live();
    int waited;
    waited = 0;
    while (!(core_started && core_sync[3:2] == 2'b00 && reg_started && reg_sync[3:2] == 2'b00) && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 1000) begin
      report("domains did not leave reset");
    end
    repeat (2) @(posedge clk);
  endtask

  task automatic start_up();
    real delay_ns;
    delay_ns = phase_delay();
    #40.0;
    @(posedge clk);
    #(delay_ns);
    rst_n = 1'b1;
    #3.0;
    reg_rst_n = 1'b1;
    wait_live();
    reg_expect(ADDR_ID, ID_VALUE, "ID after reset");
  endtask

  // --------------------------------------------------------------------------
  // Traffic
  // --------------------------------------------------------------------------

  function automatic logic [511:0] random_word();
    logic [511:0] word;
    for (int index = 0; index < 16; index++) begin
      word[32*index +: 32] = $urandom();
    end
    return word;
  endfunction

  function automatic logic [63:0] random_map();
    return {$urandom(), $urandom()};
  endfunction

  // beats: count sent; last_beat: index of the flagged beat, or -1 for none;
  // scramble: later beats carry other sideband words
  task automatic queue_chunk(input int direction, input logic [15:0] user, input int beats, input int last_beat, input logic scramble);
    chunk_t chunk;
    chunk.user       = user;
    chunk.beats      = 8'(beats);
    chunk.last_beat  = last_beat < 0 ? 8'hFF : 8'(last_beat);
    chunk.scramble   = scramble;
    chunk.case_index = 8'hFF;
    push_chunk(direction, chunk);
  endtask

  task automatic push_chunk(input int direction, input chunk_t chunk);
    source_beats[direction] += int'(chunk.beats);
    if (direction == PROG) begin
      prog_source.push_back(chunk);
    end else begin
      read_source.push_back(chunk);
    end
  endtask

  task automatic queue_clean(input int direction, input logic [6:0] map_set, input logic scramble);
    queue_chunk(direction, make_user(map_set, 4'($urandom()), 5'($urandom())), 64, 63, scramble);
  endtask

  function automatic int source_size(input int direction);
    return source_beats[direction];
  endfunction

  function automatic logic all_idle();
    return prog_source.size() == 0 && read_source.size() == 0 && !pg_in_tvalid && !nd_in_valid
        && fill[PROG] == 0 && fill[READ] == 0 && build_count[PROG] == 0 && build_count[READ] == 0
        && !build_discard[PROG] && !build_discard[READ];
  endfunction

  task automatic wait_idle(input string where);
    int waited;
    int quiet;
    waited = 0;
    quiet = 0;
    while (quiet < 48 && waited < IDLE_TIMEOUT) begin
      @(posedge clk);
      waited++;
      quiet = all_idle() ? quiet + 1 : 0;
    end
    if (waited >= IDLE_TIMEOUT) begin
      report($sformatf("%s: traffic did not drain (sources %0d/%0d beats, outstanding %0d/%0d chunks)", where,
                       source_beats[PROG], source_beats[READ], fill[PROG], fill[READ]));
    end
  endtask

  task automatic wait_building(input int direction, input int beats);
    int waited;
    waited = 0;
    while (build_count[direction] < beats && waited < IDLE_TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= IDLE_TIMEOUT) begin
      report($sformatf("%s input never reached beat %0d", direction_name(direction), beats));
    end
  endtask

  // --------------------------------------------------------------------------
  // Map pools
  // --------------------------------------------------------------------------

  logic traffic_done = 1'b0;

  logic [6:0] pool [2][6];

  task automatic load_pool(input int count);
    for (int direction = 0; direction < 2; direction++) begin
      for (int index = 0; index < count; index++) begin
        pool[direction][index] = 7'(8 + 16 * direction + index);
        write_map(direction, pool[direction][index], random_map());
      end
    end
  endtask

  function automatic logic [6:0] pool_set(input int direction, input int count);
    return pool[direction][$urandom_range(count - 1)];
  endfunction

  // --------------------------------------------------------------------------
  // Workload
  // --------------------------------------------------------------------------

  task automatic test_workload();
    logic [511:0] expected;
    logic [511:0] words [4];
    int           mismatches;
    real          window;

    $readmemh("tests/cases/workload_prog_in.hex", prog_in_words);
    $readmemh("tests/cases/workload_prog_out.hex", prog_out_words);
    $readmemh("tests/cases/workload_prog_side.hex", prog_side);
    $readmemh("tests/cases/workload_read_in.hex", read_in_words);
    $readmemh("tests/cases/workload_read_out.hex", read_out_words);
    $readmemh("tests/cases/workload_read_side.hex", read_side);

    // bench reference against the model's cases
    mismatches = 0;
    for (int index = 0; index < 1024; index++) begin
      for (int k = 0; k < 4; k++) begin
        words[k] = prog_in_words[64 * (index / 64) + source_index(PROG, index % 64, k)];
      end
      expected = reference_beat(PROG, index % 64, prog_side[index / 64][63:0], words[0], words[1], words[2], words[3]);
      mismatches += int'(expected !== prog_out_words[index]);
      for (int k = 0; k < 4; k++) begin
        words[k] = read_in_words[64 * (index / 64) + source_index(READ, index % 64, k)];
      end
      expected = reference_beat(READ, index % 64, read_side[index / 64][63:0], words[0], words[1], words[2], words[3]);
      mismatches += int'(expected !== read_out_words[index]);
    end
    if (mismatches != 0) begin
      report($sformatf("bench reference disagrees with the model cases on %0d beats", mismatches));
    end

    // one set per chunk
    for (int chunk = 0; chunk < 16; chunk++) begin
      write_map(PROG, prog_side[chunk][70:64], prog_side[chunk][63:0]);
      write_map(READ, read_side[chunk][70:64], read_side[chunk][63:0]);
    end
    set_control(2'b11);
    repeat (4) @(posedge clk);

    // both sources always valid, both sinks always ready
    workload_mode = 1'b1;
    for (int chunk = 0; chunk < 16; chunk++) begin
      push_chunk(PROG, '{user: prog_side[chunk][79:64], beats: 8'd64, last_beat: 8'd63, scramble: 1'b0, case_index: 8'(chunk)});
      push_chunk(READ, '{user: read_side[chunk][79:64], beats: 8'd64, last_beat: 8'd63, scramble: 1'b0, case_index: 8'(chunk)});
    end
    wait_idle("workload");
    workload_mode = 1'b0;

    for (int direction = 0; direction < 2; direction++) begin
      if (beats_out[direction] != 1024 || workload_index[direction] != 16) begin
        report($sformatf("%s: %0d beats of %0d chunks delivered, 1024 of 16 expected", direction_name(direction),
                         beats_out[direction], workload_index[direction]));
      end
    end
    check_counters("workload");

    $display("workload: program first-beat latency at most %0d edges, bound %0d", latency_max[PROG], LATENCY_BOUND);
    window = real'(last_out[PROG] - first_out[PROG] + 1);
    $display("FIGURE prog_lane_use_pct %0.2f", 100.0 * beats_out[PROG] * 128.0 / (128.0 * window));
    window = real'(last_out[READ] - first_out[READ] + 1);
    $display("FIGURE read_lane_use_pct %0.2f", 100.0 * beats_out[READ] * 128.0 / (128.0 * window));
    window = real'(last_out[PROG] - first_out[PROG] + 1);
    $display("FIGURE prog_bits_per_cycle %0.2f", 4.0 * beats_out[PROG] * 128.0 / window);
    window = real'(last_out[READ] - first_out[READ] + 1);
    $display("FIGURE read_bits_per_cycle %0.2f", 4.0 * beats_out[READ] * 128.0 / window);
  endtask

  // --------------------------------------------------------------------------
  // Random valid gaps and ready stalls
  // --------------------------------------------------------------------------

  task automatic test_stalls();
    int levels [6] = '{0, 5, 20, 50, 80, 95};
    load_pool(6);
    set_control(2'b11);
    traffic_done = 1'b0;
    fork
      begin
        for (int phase = 0; phase < 12; phase++) begin
          for (int direction = 0; direction < 2; direction++) begin
            source_gap[direction] = levels[$urandom_range(4)];
            sink_stall[direction] = levels[$urandom_range(5)];
            queue_clean(direction, pool_set(direction, 6), 1'b1);
            if (phase % 2 == 0) begin
              queue_clean(direction, pool_set(direction, 6), 1'b0);
            end
          end
          repeat (150 + $urandom_range(150)) @(posedge clk);
        end
        traffic_done = 1'b1;
      end
      while (!traffic_done) begin
        check_live_count(PROG);
        check_live_count(READ);
      end
    join
    for (int direction = 0; direction < 2; direction++) begin
      sink_stall[direction] = 30;
      source_gap[direction] = 30;
    end
    wait_idle("stalls");
    check_counters("stalls");
  endtask

  // --------------------------------------------------------------------------
  // Output ready dropped at each cycle of a 4-cycle window at full rate
  // --------------------------------------------------------------------------

  task automatic test_pgout_window();
    load_pool(4);
    set_control(2'b11);
    for (int direction = 0; direction < 2; direction++) begin
      for (int chunk = 0; chunk < 16; chunk++) begin
        drop_at[direction][chunk]     = 20 + chunk % 4;
        drop_length[direction][chunk] = 1 + chunk / 4;
      end
      drop_plan[direction] = 1'b1;
    end
    for (int chunk = 0; chunk < 16; chunk++) begin
      queue_clean(PROG, pool_set(PROG, 4), 1'b0);
      queue_clean(READ, pool_set(READ, 4), 1'b0);
    end
    wait_idle("pgout_window");
    for (int direction = 0; direction < 2; direction++) begin
      if (drops_done[direction] != 16) begin
        report($sformatf("%s: %0d ready drops made, 16 planned", direction_name(direction), drops_done[direction]));
      end
      drop_plan[direction] = 1'b0;
    end
    check_counters("pgout_window");
  endtask

  // --------------------------------------------------------------------------
  // Framing errors
  // --------------------------------------------------------------------------

  task automatic queue_both(input int beats, input int last_beat);
    for (int direction = 0; direction < 2; direction++) begin
      queue_chunk(direction, make_user(pool_set(direction, 4), 4'($urandom()), 5'($urandom())), beats, last_beat, 1'b0);
    end
  endtask

  task automatic test_framing();
    load_pool(4);
    set_control(2'b11);

    // early last
    queue_both(64, 63);
    queue_both(60, 59);
    queue_both(64, 63);
    wait_idle("early last");
    check_counters("early last");
    reg_write(ADDR_STATUS, 32'h1);
    check_counters("program frame error cleared");
    reg_write(ADDR_STATUS, 32'h4);
    check_counters("read frame error cleared");

    // late last, three beats past beat 63
    queue_both(67, 66);
    queue_both(64, 63);
    wait_idle("late last");
    check_counters("late last");
    reg_write(ADDR_STATUS, 32'hF);

    // missing last: the next chunk is discarded up to its own flag
    queue_both(64, -1);
    queue_both(64, 63);
    queue_both(64, 63);
    wait_idle("missing last");
    check_counters("missing last");

    // last on beat 0, last on beat 64, last on beat 62
    queue_both(1, 0);
    queue_both(64, 63);
    queue_both(65, 64);
    queue_both(64, 63);
    for (int direction = 0; direction < 2; direction++) begin
      source_gap[direction] = 30;
      sink_stall[direction] = 30;
    end
    queue_both(63, 62);
    queue_both(64, 63);
    wait_idle("short and long chunks");
    check_counters("short and long chunks");
  endtask

  // --------------------------------------------------------------------------
  // Sideband from the first beat only
  // --------------------------------------------------------------------------

  task automatic test_sideband();
    load_pool(4);
    set_control(2'b11);
    for (int chunk = 0; chunk < 6; chunk++) begin
      for (int direction = 0; direction < 2; direction++) begin
        source_gap[direction] = chunk < 3 ? 0 : 20;
        sink_stall[direction] = chunk < 3 ? 0 : 20;
        queue_clean(direction, pool_set(direction, 4), 1'b1);
      end
    end
    wait_idle("sideband");
    check_counters("sideband");
  endtask

  // --------------------------------------------------------------------------
  // Register map, map writes racing fetches, invalid sets
  // --------------------------------------------------------------------------

  task automatic check_register_map();
    logic [63:0] word;

    reg_write(ADDR_ID, 32'h0);
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    reg_write(8'h0B, 32'hFFFFFFFF);
    reg_expect(8'h0B, 32'h0, "unmapped 0B");
    reg_write(8'hFF, 32'hFFFFFFFF);
    reg_expect(8'hFF, 32'h0, "unmapped FF");
    reg_expect(8'h40, 32'h0, "unmapped 40");

    reg_write(ADDR_MAP_SEL, 32'hFFFFFFFF);
    reg_expect(ADDR_MAP_SEL, 32'h000000FF, "MAP_SEL unused bits");
    reg_write(ADDR_MAP_DATA_LO, 32'hA5A5C3C3);
    reg_write(ADDR_MAP_DATA_HI, 32'h0F0F9696);
    reg_expect(ADDR_MAP_DATA_LO, 32'hA5A5C3C3, "MAP_DATA_LO");
    reg_expect(ADDR_MAP_DATA_HI, 32'h0F0F9696, "MAP_DATA_HI");

    reg_write(ADDR_CONTROL, 32'hFFFFFFFC);
    reg_expect(ADDR_CONTROL, 32'h0, "CONTROL unused bits");
    reg_write(ADDR_CONTROL, 32'h2);
    reg_expect(ADDR_CONTROL, 32'h2, "CONTROL");
    reg_write(ADDR_STATUS, 32'hFFFFFFFF);
    reg_expect(ADDR_STATUS, 32'h0, "STATUS idle");
    reg_write(ADDR_PROG_CHUNKS, 32'h1234);
    reg_write(ADDR_READ_FRAME_ERRORS, 32'h1234);
    reg_expect(ADDR_PROG_CHUNKS, 32'h0, "PROG_CHUNKS after a write");
    reg_expect(ADDR_READ_FRAME_ERRORS, 32'h0, "READ_FRAME_ERRORS after a write");
    reg_expect(ADDR_MAP_CMD, 32'h0, "MAP_CMD read");

    // a write, an idle command, then both bits
    word = 64'h0123456789ABCDEF;
    write_map(PROG, 7'd90, word);
    reg_write(ADDR_MAP_DATA_LO, 32'h0);
    reg_write(ADDR_MAP_DATA_HI, 32'h0);
    reg_write(ADDR_MAP_CMD, 32'h0);
    reg_expect(ADDR_MAP_DATA_LO, 32'h0, "MAP_DATA_LO after an idle command");
    check_map(PROG, 7'd90, word);
    reg_write(ADDR_MAP_DATA_LO, 32'h13579BDF);
    reg_write(ADDR_MAP_DATA_HI, 32'h2468ACE0);
    reg_write(ADDR_MAP_CMD, 32'h3);
    check_map(PROG, 7'd90, 64'h2468ACE013579BDF);

    // the two stores are separate
    write_map(READ, 7'd90, 64'hFEDCBA9876543210);
    check_map(PROG, 7'd90, 64'h2468ACE013579BDF);
    check_map(READ, 7'd90, 64'hFEDCBA9876543210);
    reg_write(ADDR_MAP_SEL, {24'h0, 1'b1, 7'd90});
    reg_write(ADDR_MAP_CMD, 32'h2);
    reg_expect(ADDR_MAP_SEL, {24'h0, 1'b1, 7'd90}, "MAP_SEL after a map read");
  endtask

  task automatic test_maps();
    logic [63:0] word;
    int          direction;
    int          choice;

    check_register_map();

    // visibility: writes race the chunks that name the same two sets
    load_pool(2);
    write_map(PROG, 7'd100, 64'h0FEDCBA987654321);
    set_control(2'b11);
    traffic_done = 1'b0;
    fork
      begin
        for (int chunk = 0; chunk < 20; chunk++) begin
          for (int index = 0; index < 2; index++) begin
            source_gap[index] = chunk % 4 == 3 ? 30 : 0;
            sink_stall[index] = chunk % 4 == 3 ? 30 : 0;
            queue_clean(index, pool[index][chunk % 2], 1'b0);
          end
          while (source_size(PROG) > 32 || source_size(READ) > 32) begin
            @(posedge clk);
          end
        end
        wait_idle("map race traffic");
        traffic_done = 1'b1;
      end
      begin
        while (!traffic_done) begin
          direction = $urandom_range(1);
          choice = $urandom_range(9);
          if (choice < 7) begin
            write_map(direction, pool[direction][$urandom_range(1)], random_map());
          end else if (choice < 9) begin
            word = map_word[direction][pool[direction][0]];
            check_map(direction, pool[direction][0], word);
          end else begin
            check_map(PROG, 7'd100, 64'h0FEDCBA987654321);
          end
        end
      end
    join
    check_counters("map race");
    $display("maps: %0d program and %0d read chunks met a map write in flight", raced_chunks[PROG], raced_chunks[READ]);
    if (raced_chunks[PROG] == 0 || raced_chunks[READ] == 0) begin
      report("no chunk met a map write in flight, so the race was not exercised");
    end

    // a set written before a core reset is kept but flagged invalid
    reset_at_clk_phase(1);
    reg_expect(ADDR_CONTROL, 32'h0, "CONTROL after a core reset");
    check_map(PROG, pool[PROG][0], map_word[PROG][pool[PROG][0]]);
    set_control(2'b11);
    queue_clean(PROG, pool[PROG][0], 1'b0);
    queue_clean(READ, pool[READ][1], 1'b0);
    wait_idle("invalid sets");
    check_counters("invalid sets");
    reg_write(ADDR_STATUS, 32'hA);
    check_counters("invalid flags cleared");
    write_map(PROG, pool[PROG][0], random_map());
    write_map(READ, pool[READ][1], random_map());
    queue_clean(PROG, pool[PROG][0], 1'b0);
    queue_clean(READ, pool[READ][1], 1'b0);
    wait_idle("valid sets");
    check_counters("valid sets");

    check_enables();
    check_map_collisions();
  endtask

  // --------------------------------------------------------------------------
  // Enables changed mid-chunk
  // --------------------------------------------------------------------------

  // the chunk in progress must finish and leave, then the input must stand still
  task automatic check_held(input int direction, input string where);
    int queued;
    int waited;
    waited = 0;
    while ((build_count[direction] != 0 || fill[direction] != 0) && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 2000) begin
      report($sformatf("%s: the %s chunk in progress was not completed and delivered", where, direction_name(direction)));
    end
    queued = source_size(direction);
    repeat (300) @(posedge clk);
    if (source_size(direction) != queued || build_count[direction] != 0) begin
      report($sformatf("%s: %s input accepted beats while disabled (%0d to %0d beats queued)",
                       where, direction_name(direction), queued, source_size(direction)));
    end
  endtask

  task automatic check_enables();
    logic [1:0] keep;
    load_pool(4);
    set_control(2'b11);

    // each direction alone, at several points of a chunk
    for (int round = 0; round < 4; round++) begin
      for (int direction = 0; direction < 2; direction++) begin
        for (int chunk = 0; chunk < 4; chunk++) begin
          queue_clean(direction, pool_set(direction, 4), 1'b0);
        end
        wait_building(direction, round == 3 ? 62 : 1 + $urandom_range(60));
        keep = 2'b11;
        keep[direction] = 1'b0;
        set_control(keep);
        check_held(direction, "one direction disabled");
        set_control(2'b11);
        wait_idle("enabled again");
      end
    end

    // both disabled while the sinks hold buffered chunks
    sink_stall[PROG] = 100;
    sink_stall[READ] = 100;
    for (int chunk = 0; chunk < 6; chunk++) begin
      queue_clean(PROG, pool_set(PROG, 4), 1'b0);
      queue_clean(READ, pool_set(READ, 4), 1'b0);
    end
    repeat (400) @(posedge clk);
    set_control(2'b00);
    sink_stall[PROG] = 0;
    sink_stall[READ] = 0;
    repeat (100) @(posedge clk);
    check_held(PROG, "both disabled");
    check_held(READ, "both disabled");
    set_control(2'b11);
    wait_idle("both enabled again");
    check_counters("enables");
  endtask

  // --------------------------------------------------------------------------
  // Map accesses against back-to-back fetches
  // --------------------------------------------------------------------------

  // Misframed chunks of one to three beats make each input fetch a map as
  // often as every fourth cycle, so many MAP_CMD accesses meet a fetch and
  // must wait.
  // A full chunk now and then keeps the delivered path busy as well.
  task automatic queue_fetch_traffic(input int direction);
    int beats;
    if ($urandom_range(63) == 0) begin
      queue_clean(direction, pool_set(direction, 4), 1'b0);
    end else begin
      beats = 1 + $urandom_range(2);
      queue_chunk(direction, make_user(pool_set(direction, 4), 4'($urandom()), 5'($urandom())), beats, beats - 1, 1'b0);
    end
  endtask

  // Sets 120 and 121 are named by no chunk, so every read back is exact
  task automatic check_map_collisions();
    logic [6:0]  access_set [2] = '{7'd120, 7'd121};
    logic [63:0] word;
    int          direction;
    int          commands [2] = '{0, 0};
    int          dropped  [2];

    dropped = misframed;
    for (int index = 0; index < 2; index++) begin
      source_gap[index] = 0;
      sink_stall[index] = 0;
    end
    set_control(2'b11);
    traffic_done = 1'b0;
    fork
      begin
        while (!traffic_done) begin
          for (int index = 0; index < 2; index++) begin
            while (source_size(index) < 16) begin
              queue_fetch_traffic(index);
            end
          end
          @(posedge clk);
        end
      end
      begin
        for (int round = 0; round < COLLISION_ROUNDS; round++) begin
          direction = round % 2;
          word = random_map();
          write_map(direction, access_set[direction], word);
          check_map(direction, access_set[direction], word);
          commands[direction] += 2;
        end
        traffic_done = 1'b1;
      end
    join
    wait_idle("map accesses against fetches");
    check_counters("map accesses against fetches");
    $display("maps: %0d program and %0d read MAP_CMD accesses while %0d and %0d misframed chunks arrived",
             commands[PROG], commands[READ], misframed[PROG] - dropped[PROG], misframed[READ] - dropped[READ]);
  endtask

  // --------------------------------------------------------------------------
  // Reset runs
  // --------------------------------------------------------------------------

  // Reset of `kind` starting `offset` cycles after the cycle in which rp_req
  // rises, counted in clk cycles for a core reset alone and in reg_clk cycles
  // otherwise, at a random phase within the cycle
  task automatic reset_near_request(input int kind, input int offset);
    int  delay_ps;
    real delay_ns;
    if (kind == 1) begin
      delay_ns = phase_delay();
      repeat (2) @(posedge reg_clk);
      repeat (offset + 6) @(posedge clk);
    end else begin
      delay_ps = 2 * $urandom_range(50, 1200);
      delay_ns = delay_ps / 1000.0;
      repeat (offset + 3) @(posedge reg_clk);
    end
    #(delay_ns);
    reset_pulse(kind);
  endtask

  // rp_req rises on the third reg_clk edge from the call
  task automatic access_with_reset(
    input  int          kind,
    input  int          offset,
    input  logic        write,
    input  logic [7:0]  address,
    input  logic [31:0] data,
    output logic [31:0] read_data
  );
    logic [31:0] result;
    fork
      begin
        repeat (2) @(posedge reg_clk);
        reg_access(write, address, data, result);
      end
      reset_near_request(kind, offset);
    join
    read_data = result;
    wait_live();
  endtask

  function automatic int sweep_start(input int kind);
    return kind == 1 ? -6 : -2;
  endfunction

  function automatic int sweep_end(input int kind, input int reg_cycles);
    return kind == 1 ? 6 * reg_cycles + 6 : reg_cycles + 1;
  endfunction

  // The request is held through the reset and the word must land, with
  // MAP_SEL and MAP_DATA kept
  task automatic sweep_map_write(input int kind, input int direction, input logic [6:0] map_set);
    longint      start;
    int          length;
    logic [63:0] word;
    logic [31:0] unused;

    write_map(direction, map_set, random_map());
    start = reg_cycle;
    reg_write(ADDR_MAP_CMD, MAP_CMD_WRITE);
    length = int'(reg_cycle - start);

    for (int offset = sweep_start(kind); offset <= sweep_end(kind, length); offset++) begin
      word = random_map();
      reg_write(ADDR_MAP_DATA_LO, word[31:0]);
      reg_write(ADDR_MAP_DATA_HI, word[63:32]);
      access_with_reset(kind, offset, 1'b1, ADDR_MAP_CMD, MAP_CMD_WRITE, unused);
      reg_expect(ADDR_MAP_SEL, {24'h0, direction[0], map_set}, $sformatf("MAP_SEL after reset at %0d", offset));
      reg_expect(ADDR_MAP_DATA_HI, word[63:32], $sformatf("MAP_DATA_HI after reset at %0d", offset));
      check_map(direction, map_set, word);
    end
  endtask

  // A core reset may undo the write when the core took it before the reset,
  // so 0 is also accepted then
  task automatic sweep_control_write(input int kind);
    longint      start;
    int          length;
    logic [31:0] value;

    start = reg_cycle;
    set_control(2'b11);
    length = int'(reg_cycle - start);
    for (int offset = sweep_start(kind); offset <= sweep_end(kind, length); offset++) begin
      access_with_reset(kind, offset, 1'b1, ADDR_CONTROL, 32'h3, value);
      reg_read(ADDR_CONTROL, value);
      if (value !== 32'h3 && !(kind[0] && value === 32'h0)) begin
        report($sformatf("CONTROL %h after a reset at %0d of its write", value, offset));
      end
      set_control(2'b11);
    end
  endtask

  // A counter read with a register-port reset in each cycle
  task automatic sweep_counter_read();
    longint      start;
    int          length;
    logic [31:0] value;

    start = reg_cycle;
    reg_read(ADDR_PROG_CHUNKS, value);
    length = int'(reg_cycle - start);
    for (int offset = -2; offset <= length + 1; offset++) begin
      access_with_reset(2, offset, 1'b0, ADDR_PROG_CHUNKS, 32'h0, value);
      if (value < count_at_request[PROG] || value > count_at_ack[PROG]) begin
        report($sformatf("PROG_CHUNKS %0d with a register-port reset at %0d of its read, outside %0d to %0d",
                         value, offset, count_at_request[PROG], count_at_ack[PROG]));
      end
    end
  endtask

  // A register-domain write and read with a register-port reset in each cycle
  task automatic sweep_register_domain();
    logic [31:0] value;
    logic [31:0] read_back;
    for (int offset = -2; offset <= 3; offset++) begin
      value = $urandom();
      access_with_reset(2, offset, 1'b1, ADDR_MAP_DATA_LO, value, read_back);
      reg_expect(ADDR_MAP_DATA_LO, value, $sformatf("MAP_DATA_LO after reset at %0d", offset));
      access_with_reset(2, offset, 1'b0, ADDR_ID, 32'h0, read_back);
      if (read_back !== ID_VALUE) begin
        report($sformatf("ID read %h with a reset at %0d", read_back, offset));
      end
    end
  endtask

  task automatic start_traffic(input int chunks, input int stall);
    for (int direction = 0; direction < 2; direction++) begin
      source_gap[direction] = stall;
      sink_stall[direction] = stall;
      for (int chunk = 0; chunk < chunks; chunk++) begin
        queue_clean(direction, pool_set(direction, 4), 1'b0);
      end
    end
  endtask

  // after a core reset: an access in the first reg_clk cycle, then enable
  task automatic resume_after_core_reset(input string where);
    reg_expect(ADDR_CONTROL, 32'h0, $sformatf("%s: CONTROL after the core reset", where));
    set_control(2'b11);
  endtask

  task automatic restore_pool();
    for (int index = 0; index < 4; index++) begin
      write_map(PROG, pool[PROG][index], map_word[PROG][pool[PROG][index]]);
      write_map(READ, pool[READ][index], map_word[READ][pool[READ][index]]);
    end
  endtask

  task automatic test_reset_core();
    load_pool(4);
    set_control(2'b11);

    // mid-chunk, sources resume where they stopped
    start_traffic(6, 0);
    wait_building(PROG, 20);
    reset_at_clk_phase(1);
    resume_after_core_reset("mid-traffic");
    wait_idle("after core reset");
    check_counters("after core reset");
    restore_pool();

    // with stalls, late in a read chunk
    start_traffic(6, 20);
    wait_building(READ, 45);
    reset_at_clk_phase(1);
    resume_after_core_reset("with stalls");
    wait_idle("after core reset with stalls");
    check_counters("after core reset with stalls");
    restore_pool();

    // while the inputs discard the tail of a chunk without its last flag
    for (int direction = 0; direction < 2; direction++) begin
      queue_chunk(direction, make_user(pool_set(direction, 4), 4'h1, 5'h1), 64, -1, 1'b0);
    end
    start_traffic(3, 0);
    wait_building(PROG, 63);
    repeat (20) @(posedge clk);
    reset_at_clk_phase(1);
    resume_after_core_reset("discarding");
    wait_idle("after core reset while discarding");
    check_counters("after core reset while discarding");
  endtask

  task automatic test_reset_reg();
    logic [63:0] word;
    load_pool(4);
    set_control(2'b11);

    // mid-traffic, MAP_SEL and MAP_DATA kept, traffic untouched
    word = random_map();
    reg_write(ADDR_MAP_SEL, {24'h0, 1'b1, 7'h55});
    reg_write(ADDR_MAP_DATA_LO, word[31:0]);
    reg_write(ADDR_MAP_DATA_HI, word[63:32]);
    start_traffic(8, 0);
    wait_building(READ, 10);
    reset_at_clk_phase(2);
    reg_expect(ADDR_MAP_SEL, {24'h0, 1'b1, 7'h55}, "MAP_SEL after a register-port reset");
    reg_expect(ADDR_MAP_DATA_LO, word[31:0], "MAP_DATA_LO after a register-port reset");
    reg_expect(ADDR_MAP_DATA_HI, word[63:32], "MAP_DATA_HI after a register-port reset");
    reg_expect(ADDR_CONTROL, 32'h3, "CONTROL after a register-port reset");
    wait_idle("after register-port reset");
    check_counters("after register-port reset");

    // twice more with stalls, each followed at once by a map write
    for (int round = 0; round < 2; round++) begin
      start_traffic(4, 30);
      repeat (100 + $urandom_range(200)) @(posedge clk);
      reset_at_clk_phase(2);
      write_map(READ, pool[READ][round], random_map());
      wait_idle("after register-port reset with stalls");
      check_counters("after register-port reset with stalls");
    end
  endtask

  task automatic test_reset_both();
    real delay_ns;
    load_pool(4);
    set_control(2'b11);

    // together, mid-chunk
    start_traffic(6, 0);
    wait_building(READ, 30);
    reset_at_clk_phase(3);
    resume_after_core_reset("both together");
    wait_idle("after both resets");
    check_counters("after both resets");

    // overlapping, each at the shortest length
    start_traffic(6, 10);
    wait_building(PROG, 40);
    delay_ns = phase_delay();
    @(posedge clk);
    #(delay_ns);
    rst_n = 1'b0;
    #7.0;
    reg_rst_n = 1'b0;
    #(RESET_NS - 7.0);
    rst_n = 1'b1;
    #7.0;
    reg_rst_n = 1'b1;
    resume_after_core_reset("overlapping resets");
    wait_idle("after overlapping resets");
    check_counters("after overlapping resets");

    // at random phases
    for (int round = 0; round < 3; round++) begin
      start_traffic(3, 20);
      repeat (50 + $urandom_range(200)) @(posedge clk);
      delay_ns = phase_delay();
      delay_ns = delay_ns + 2.0 * round;
      @(posedge clk);
      #(delay_ns);
      reset_pulse(3);
      resume_after_core_reset("random phase");
      wait_idle("after random-phase resets");
      check_counters("after random-phase resets");
    end
  endtask

  // Every reset at its shortest length, during a full output stall and in
  // each cycle of transfers between the clocks
  task automatic test_reset_length();
    load_pool(4);
    set_control(2'b11);

    // the lane and schedule clock gates are closed by the stall
    start_traffic(4, 0);
    sink_stall[PROG] = 100;
    sink_stall[READ] = 100;
    repeat (300) @(posedge clk);
    reset_at_clk_phase(1);
    sink_stall[PROG] = 0;
    sink_stall[READ] = 0;
    resume_after_core_reset("full stall");
    wait_idle("after stalled reset");
    restore_pool();
    start_traffic(2, 10);
    wait_idle("after stalled reset, new chunks");
    check_counters("after stalled reset");

    // transfers cut by each reset, with traffic running
    start_traffic(10, 20);
    sweep_map_write(1, PROG, 7'd101);
    sweep_control_write(1);
    sweep_map_write(2, READ, 7'd102);
    sweep_control_write(2);
    sweep_counter_read();
    sweep_register_domain();
    sweep_map_write(3, PROG, 7'd103);
    sweep_control_write(3);
    set_control(2'b11);
    start_traffic(2, 0);
    wait_idle("after the sweeps");
    check_counters("after the sweeps");
  endtask

  // --------------------------------------------------------------------------
  // First-beat latency
  // --------------------------------------------------------------------------

  task automatic test_latency();
    load_pool(4);
    set_control(2'b11);
    latency_check = 1'b1;
    for (int chunk = 0; chunk < 4; chunk++) begin
      queue_clean(PROG, pool_set(PROG, 4), 1'b0);
      wait_idle("isolated chunk");
    end
    for (int chunk = 0; chunk < 4; chunk++) begin
      queue_clean(PROG, pool_set(PROG, 4), 1'b0);
    end
    wait_idle("back-to-back chunks");
    start_traffic(4, 0);
    wait_idle("both directions");
    $display("latency: nd_out beat 0 at most %0d edges after the last pg_in beat over %0d chunks, bound %0d",
             latency_max[PROG], latency_count[PROG], LATENCY_BOUND);
    $display("latency: pg_out beat 0 at most %0d edges after the last nd_in beat (not bounded)", latency_max[READ]);
    if (latency_count[PROG] != 12) begin
      report($sformatf("latency measured on %0d chunks, 12 expected", latency_count[PROG]));
    end
    check_counters("latency");
  endtask

  // --------------------------------------------------------------------------
  // Run selection
  // --------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    start_up();
    case (test_name)
      "workload":     test_workload();
      "stalls":       test_stalls();
      "pgout_window": test_pgout_window();
      "framing":      test_framing();
      "sideband":     test_sideband();
      "maps":         test_maps();
      "reset_core":   test_reset_core();
      "reset_reg":    test_reset_reg();
      "reset_both":   test_reset_both();
      "reset_length": test_reset_length();
      "latency":      test_latency();
      default:        report($sformatf("unknown test %s", test_name));
    endcase
    $display("%s: %0d program and %0d read chunks delivered, %0d and %0d misframed, %0d core epochs",
             test_name, chunk_total[PROG], chunk_total[READ], misframed[PROG], misframed[READ], core_epoch);
    $display("%s: rp_ack after at most %0d reg_clk cycles in the register domain and %0d through the core",
             test_name, ack_time_max[0], ack_time_max[1]);
    finish_run();
  end

endmodule
