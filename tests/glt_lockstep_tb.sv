// ----------------------------------------------------------------------------
// glt_lockstep_tb.sv
// Random stalls on all four streams, F0 against E0
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module glt_lockstep_tb;

  import glt_tb_pkg::*;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  localparam int  ROUNDS        = 3;
  localparam int  SETS          = 6;
  localparam int  DRAIN_EDGES   = 1500;
  localparam int  ACK_TIMEOUT   = 400;
  localparam real WATCHDOG_NS   = 200000.0;

  // Least use per seed of each ring and each stream state, below which the
  // run has not shown what it is for
  localparam int  RING_MINIMUM  = 10;
  localparam int  STATE_MINIMUM = 50;
  localparam int  CHUNK_MINIMUM = 10;

  int gap_levels   [5] = '{0, 5, 20, 50, 80};
  int stall_levels [7] = '{0, 5, 20, 50, 80, 95, 100};

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // clk edges fall on even picoseconds and reg_clk edges on odd ones, as in
  // the locked testbench, and every reset edge on an even picosecond away
  // from a clk edge
  real  period_ns   = 0.8888;
  real  clk_half_ns = 0.444;
  logic clk         = 1'b0;
  logic reg_clk     = 1'b0;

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
  // Lockstep pair
  // --------------------------------------------------------------------------

  logic         rst_n         = 1'b0;
  logic         reg_rst_n     = 1'b0;
  logic         rp_req        = 1'b0;
  logic         rp_we         = 1'b0;
  logic [7:0]   rp_addr       = '0;
  logic [31:0]  rp_wdata      = '0;
  wire          rp_ack;
  wire  [31:0]  rp_rdata;
  logic         scan_en       = 1'b0;
  logic [32:0]  scan_in       = '0;
  wire  [32:0]  scan_out;

  // Index PROG is pg_in into nd_out, READ is nd_in into pg_out
  logic         source_valid [2] = '{1'b0, 1'b0};
  logic [511:0] source_data  [2] = '{'0, '0};
  logic         source_last  [2] = '{1'b0, 1'b0};
  logic [15:0]  source_user  [2] = '{'0, '0};
  wire          source_ready [2];
  wire          sink_valid   [2];
  wire          sink_last    [2];
  logic         sink_ready   [2] = '{1'b1, 1'b1};

  wire  [511:0] nd_out_data;
  wire  [15:0]  nd_out_user;
  wire  [511:0] pg_out_tdata;
  wire  [15:0]  pg_out_tuser;

  glt u_lockstep (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .pg_in_tdata   (source_data[PROG]),
    .pg_in_tvalid  (source_valid[PROG]),
    .pg_in_tready  (source_ready[PROG]),
    .pg_in_tlast   (source_last[PROG]),
    .pg_in_tuser   (source_user[PROG]),
    .pg_out_tdata  (pg_out_tdata),
    .pg_out_tvalid (sink_valid[READ]),
    .pg_out_tready (sink_ready[READ]),
    .pg_out_tlast  (sink_last[READ]),
    .pg_out_tuser  (pg_out_tuser),
    .nd_out_data   (nd_out_data),
    .nd_out_valid  (sink_valid[PROG]),
    .nd_out_ready  (sink_ready[PROG]),
    .nd_out_last   (sink_last[PROG]),
    .nd_out_user   (nd_out_user),
    .nd_in_data    (source_data[READ]),
    .nd_in_valid   (source_valid[READ]),
    .nd_in_ready   (source_ready[READ]),
    .nd_in_last    (source_last[READ]),
    .nd_in_user    (source_user[READ]),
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
  // Run state
  // --------------------------------------------------------------------------

  int          seed          = 1;
  int          traffic_edges = 12000;
  int          error_count   = 0;
  logic        traffic_on    = 1'b0;
  logic        draining      = 1'b0;
  longint      edge_count    = 0;
  logic [6:0]  pool [2][SETS];

  // stream levels of the current phase
  int          phase_left    = 0;
  int          source_gap    [2] = '{0, 0};
  logic        source_loose  [2] = '{1'b0, 1'b0};
  int          sink_stall    [2] = '{0, 0};
  int          sink_hold     [2] = '{0, 0};

  // chunk being sent
  int          chunk_beats   [2] = '{64, 64};
  int          chunk_last_at [2] = '{63, 63};
  logic [15:0] chunk_user    [2];
  logic        chunk_scramble[2] = '{1'b0, 1'b0};
  int          beat          [2] = '{0, 0};

  // stream states seen at the ports: 0 handshake, 1 valid held, 2 idle
  longint      source_state  [2][3];
  longint      sink_state    [2][3];
  longint      delivered     [2] = '{0, 0};
  longint      misframed     [2] = '{0, 0};

  initial begin
    for (int direction = 0; direction < 2; direction++) begin
      chunk_user[direction] = '0;
      for (int state = 0; state < 3; state++) begin
        source_state[direction][state] = 0;
        sink_state[direction][state]   = 0;
      end
    end
  end

  task automatic report(input string message);
    error_count++;
    $error("glt_lockstep_tb: %s", message);
  endtask

  initial begin
    #(WATCHDOG_NS);
    report("watchdog expired");
    $display("FAIL glt_lockstep_tb: watchdog after %0.0f ns", WATCHDOG_NS);
    $finish;
  end

  // --------------------------------------------------------------------------
  // Random words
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

  // --------------------------------------------------------------------------
  // Phases
  // --------------------------------------------------------------------------

  task automatic next_phase();
    phase_left = 100 + $urandom_range(300);
    for (int direction = 0; direction < 2; direction++) begin
      source_gap[direction]   = gap_levels[$urandom_range(4)];
      source_loose[direction] = $urandom_range(3) == 0;
      sink_stall[direction]   = stall_levels[$urandom_range(6)];
    end
  endtask

  // --------------------------------------------------------------------------
  // Sources
  // --------------------------------------------------------------------------

  // One chunk in ten is misframed and one in twenty names a set with no map
  task automatic next_chunk(input int direction);
    logic [6:0] map_set;
    beat[direction] = 0;
    if ($urandom_range(9) == 0) begin
      chunk_beats[direction]   = 1 + $urandom_range(79);
      chunk_last_at[direction] = $urandom_range(2) == 0 ? -1 : $urandom_range(chunk_beats[direction] - 1);
    end else begin
      chunk_beats[direction]   = 64;
      chunk_last_at[direction] = 63;
    end
    map_set = $urandom_range(19) == 0 ? 7'(100 + direction) : pool[direction][$urandom_range(SETS - 1)];
    chunk_user[direction]     = make_user(map_set, 4'($urandom()), 5'($urandom()));
    chunk_scramble[direction] = $urandom_range(1);
  endtask

  task automatic offer(input int direction);
    source_valid[direction] <= 1'b1;
    source_data[direction]  <= random_word();
    source_last[direction]  <= beat[direction] == chunk_last_at[direction];
    source_user[direction]  <= (beat[direction] == 0 || !chunk_scramble[direction]) ? chunk_user[direction]
                                                                                    : 16'($urandom());
  endtask

  // Data, last and user are don't-care while valid is low, so they change
  task automatic rest(input int direction);
    source_valid[direction] <= 1'b0;
    source_data[direction]  <= random_word();
    source_last[direction]  <= 1'($urandom());
    source_user[direction]  <= 16'($urandom());
  endtask

  // A loose source also takes back a beat that waits, or offers other data
  // in its place. The stream rule forbids both, but the claim holds for any
  // sequence at the inputs.
  task automatic drive_source(input int direction);
    logic taken;
    taken = source_valid[direction] === 1'b1 && source_ready[direction] === 1'b1;
    if (taken) begin
      beat[direction]++;
      if (beat[direction] == chunk_beats[direction]) begin
        next_chunk(direction);
      end
    end
    if (taken || !source_valid[direction]) begin
      if (traffic_on && $urandom_range(99) >= source_gap[direction]) begin
        offer(direction);
      end else begin
        rest(direction);
      end
    end else if (source_loose[direction] && $urandom_range(3) == 0) begin
      if ($urandom_range(1) == 0) begin
        rest(direction);
      end else begin
        offer(direction);
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Sinks
  // --------------------------------------------------------------------------

  // Besides the phase's stall level, a sink now and then holds ready low for
  // up to 40 edges, long enough to fill the buffers back to the inputs
  task automatic drive_sink(input int direction);
    if (draining) begin
      sink_ready[direction] <= 1'b1;
    end else if (sink_hold[direction] > 0) begin
      sink_hold[direction]--;
      sink_ready[direction] <= 1'b0;
    end else if ($urandom_range(199) == 0) begin
      sink_hold[direction] = 1 + $urandom_range(39);
      sink_ready[direction] <= 1'b0;
    end else if (sink_stall[direction] >= 100) begin
      sink_ready[direction] <= 1'b0;
    end else begin
      sink_ready[direction] <= $urandom_range(99) >= sink_stall[direction];
    end
  endtask

  // --------------------------------------------------------------------------
  // Stimulus and stream states
  // --------------------------------------------------------------------------

  function automatic int state_of(input logic valid, input logic ready);
    if (valid !== 1'b1) begin
      return 2;
    end
    return ready === 1'b1 ? 0 : 1;
  endfunction

  logic stimulus_seeded = 1'b0;

  always @(posedge clk) begin
    if (!stimulus_seeded) begin
      void'($urandom(seed + 1000));
      stimulus_seeded = 1'b1;
    end
    edge_count++;
    if (rst_n && reg_rst_n) begin
      for (int direction = 0; direction < 2; direction++) begin
        source_state[direction][state_of(source_valid[direction], source_ready[direction])]++;
        sink_state[direction][state_of(sink_valid[direction], sink_ready[direction])]++;
        if (sink_valid[direction] === 1'b1 && sink_ready[direction] === 1'b1 && sink_last[direction] === 1'b1) begin
          delivered[direction]++;
        end
        if (source_valid[direction] === 1'b1 && source_ready[direction] === 1'b1
            && beat[direction] == chunk_beats[direction] - 1
            && !(chunk_beats[direction] == 64 && chunk_last_at[direction] == 63)) begin
          misframed[direction]++;
        end
      end
    end
    if (phase_left == 0) begin
      next_phase();
    end
    phase_left--;
    for (int direction = 0; direction < 2; direction++) begin
      drive_source(direction);
      drive_sink(direction);
    end
  end

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------

  task automatic reg_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited;
    @(posedge reg_clk);
    rp_req   <= 1'b1;
    rp_we    <= write;
    rp_addr  <= address;
    rp_wdata <= data;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (rp_ack !== 1'b1 && waited < ACK_TIMEOUT);
    if (waited >= ACK_TIMEOUT) begin
      report($sformatf("no rp_ack for %s of register %h", write ? "a write" : "a read", address));
    end
    read_data = rp_rdata;
    rp_req   <= 1'b0;
    rp_we    <= 1'b0;
    rp_addr  <= '0;
    rp_wdata <= '0;
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read(input logic [7:0] address);
    logic [31:0] unused;
    reg_access(1'b0, address, '0, unused);
  endtask

  task automatic write_map(input int direction, input logic [6:0] map_set, input logic [63:0] word);
    reg_write(ADDR_MAP_SEL, {24'h0, direction[0], map_set});
    reg_write(ADDR_MAP_DATA_LO, word[31:0]);
    reg_write(ADDR_MAP_DATA_HI, word[63:32]);
    reg_write(ADDR_MAP_CMD, MAP_CMD_WRITE);
  endtask

  task automatic read_map(input int direction, input logic [6:0] map_set);
    reg_write(ADDR_MAP_SEL, {24'h0, direction[0], map_set});
    reg_write(ADDR_MAP_CMD, MAP_CMD_READ);
    reg_read(ADDR_MAP_DATA_LO);
    reg_read(ADDR_MAP_DATA_HI);
  endtask

  // Both enables on, and stop on error off so that misframed chunks do not
  // halt a direction. The second write lifts a stop left by the first.
  task automatic enable_both();
    reg_write(ADDR_STATUS, 32'hF);
    reg_write(ADDR_CONTROL, 32'h3);
    reg_write(ADDR_CONTROL, 32'h3);
  endtask

  // As the workload sets the port up: a map for every set of the pool
  task automatic set_up();
    for (int direction = 0; direction < 2; direction++) begin
      for (int index = 0; index < SETS; index++) begin
        write_map(direction, pool[direction][index], random_map());
      end
    end
    enable_both();
  endtask

  task automatic read_counters();
    reg_read(ADDR_PROG_CHUNKS);
    reg_read(ADDR_READ_CHUNKS);
    reg_read(ADDR_PROG_FRAME_ERRORS);
    reg_read(ADDR_READ_FRAME_ERRORS);
    reg_read(ADDR_STATUS);
    reg_read(ADDR_CONTROL);
  endtask

  // Register traffic beside the streams, one access after another
  logic round_stop = 1'b0;

  task automatic register_traffic();
    int choice;
    while (!round_stop) begin
      choice = $urandom_range(99);
      if (choice < 40) begin
        reg_read(8'(ADDR_PROG_CHUNKS + $urandom_range(3)));
      end else if (choice < 55) begin
        reg_read(ADDR_STATUS);
      end else if (choice < 62) begin
        reg_write(ADDR_STATUS, 32'($urandom_range(15)));
      end else if (choice < 80) begin
        write_map($urandom_range(1), pool[$urandom_range(1)][$urandom_range(SETS - 1)], random_map());
      end else if (choice < 88) begin
        read_map($urandom_range(1), pool[$urandom_range(1)][$urandom_range(SETS - 1)]);
      end else if (choice < 94) begin
        reg_read(ADDR_ID);
      end else begin
        reg_write(ADDR_CONTROL, 32'($urandom_range(7)));
        repeat (2 + $urandom_range(20)) @(posedge reg_clk);
        enable_both();
      end
      repeat ($urandom_range(12)) @(posedge reg_clk);
    end
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // An even number of picoseconds after a clk edge and at least 20 ps from
  // the next one
  task automatic off_edge();
    int half_ps;
    half_ps = int'(clk_half_ns * 1000.0);
    @(posedge clk);
    #(2 * $urandom_range(10, half_ps / 2 - 10) / 1000.0);
  endtask

  // kind: 1 core, 2 register port, 3 both
  task automatic reset_pulse(input int kind, input int cycles);
    off_edge();
    if (kind[0]) rst_n = 1'b0;
    if (kind[1]) reg_rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    off_edge();
    if (kind[0]) rst_n = 1'b1;
    off_edge();
    if (kind[1]) reg_rst_n = 1'b1;
    repeat (8) @(posedge reg_clk);
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  task automatic require(input longint value, input longint minimum, input string what);
    if (value < minimum) begin
      report($sformatf("%s: %0d, at least %0d needed", what, value, minimum));
    end
  endtask

  function automatic string stream_name(input int direction, input logic input_side);
    if (direction == PROG) begin
      return input_side ? "pg_in" : "nd_out";
    end
    return input_side ? "nd_in" : "pg_out";
  endfunction

  longint round_end;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    void'($value$plusargs("edges=%d", traffic_edges));
    for (int direction = 0; direction < 2; direction++) begin
      for (int index = 0; index < SETS; index++) begin
        pool[direction][index] = 7'(8 + 16 * direction + index);
      end
      next_chunk(direction);
    end

    // First reset from an unknown state
    #40.0;
    off_edge();
    rst_n = 1'b1;
    off_edge();
    reg_rst_n = 1'b1;
    repeat (8) @(posedge reg_clk);
    reg_read(ADDR_ID);

    // Rounds of traffic, each ended by a reset in mid-traffic
    traffic_on = 1'b1;
    for (int round = 0; round < ROUNDS; round++) begin
      set_up();
      round_stop = 1'b0;
      round_end  = edge_count + traffic_edges / ROUNDS;
      fork
        register_traffic();
        begin
          wait (edge_count >= round_end);
          round_stop = 1'b1;
        end
      join
      if (round < ROUNDS - 1) begin
        reset_pulse(1 + $urandom_range(2), 4 + $urandom_range(40));
      end
    end

    // Drain with both sinks ready, then the counters
    traffic_on = 1'b0;
    draining   = 1'b1;
    repeat (DRAIN_EDGES) @(posedge clk);
    read_counters();

    // Coverage of the run
    for (int index = 0; index < 4; index++) begin
      require(u_lockstep.ring_beats[index], RING_MINIMUM,
              $sformatf("beats into the ring of F0's %s", u_lockstep.buffer_name(index)));
    end
    for (int direction = 0; direction < 2; direction++) begin
      require(source_state[direction][0], STATE_MINIMUM, $sformatf("%s handshakes", stream_name(direction, 1)));
      require(source_state[direction][1], STATE_MINIMUM, $sformatf("%s beats held by ready low", stream_name(direction, 1)));
      require(source_state[direction][2], STATE_MINIMUM, $sformatf("%s edges with valid low", stream_name(direction, 1)));
      require(sink_state[direction][0], STATE_MINIMUM, $sformatf("%s handshakes", stream_name(direction, 0)));
      require(sink_state[direction][1], STATE_MINIMUM, $sformatf("%s beats held by ready low", stream_name(direction, 0)));
      require(sink_state[direction][2], STATE_MINIMUM, $sformatf("%s edges with valid low", stream_name(direction, 0)));
      require(delivered[direction], CHUNK_MINIMUM, $sformatf("%s chunks delivered", stream_name(direction, 0)));
    end

    for (int direction = 0; direction < 2; direction++) begin
      $display("STREAM %-6s handshakes %6d  held %6d  idle %6d  misframed chunks %0d", stream_name(direction, 1),
               source_state[direction][0], source_state[direction][1], source_state[direction][2],
               misframed[direction]);
      $display("STREAM %-6s handshakes %6d  held %6d  idle %6d  chunks %0d", stream_name(direction, 0),
               sink_state[direction][0], sink_state[direction][1], sink_state[direction][2], delivered[direction]);
    end
    if (error_count == 0) begin
      $display("PASS glt_lockstep_tb: seed %0d, %0d clk edges, %0d and %0d chunks delivered", seed, edge_count,
               delivered[PROG], delivered[READ]);
    end else begin
      $display("FAIL glt_lockstep_tb: seed %0d, %0d misses", seed, error_count);
    end
    $finish;
  end

endmodule
