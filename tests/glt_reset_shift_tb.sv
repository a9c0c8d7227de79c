// ----------------------------------------------------------------------------
// glt_reset_shift_tb.sv
// Reset and shift rules of gates, buffers and map stores
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

// ----------------------------------------------------------------------------
// Clock gate probe
// ----------------------------------------------------------------------------

// Bound into every glt_clock_gate. The page-buffer slot gates and the ring
// gates of the valid/ready buffers are left out of the reset rule: the
// macros hold no state that a reset clears, and a ring gate stays shut in
// reset by its own enable, because in_ready and the push are low there.
module glt_gate_probe (
  input logic clk,
  input logic gated_clk
);

  string path;
  bit    reset_rule;
  logic  expect_reset;
  logic  expect_shift;
  logic  opened;

  initial begin
    path       = glt_reset_shift_tb.parent($sformatf("%m"));
    reset_rule = !(glt_reset_shift_tb.leaf(path) inside {"u_slot0_gate", "u_slot1_gate"}
                   || glt_reset_shift_tb.leaf(glt_reset_shift_tb.parent(path)).substr(0, 6) == "g_ring[");
    glt_reset_shift_tb.gates++;
    if (reset_rule)
      glt_reset_shift_tb.reset_rule_gates++;
  end

  // The gate's latch holds the enable of the low phase before the edge
  always @(posedge clk) begin
    expect_reset = reset_rule && glt_reset_shift_tb.dut.rst === 1'b1;
    expect_shift = glt_reset_shift_tb.scan_en === 1'b1;
  end

  always @(posedge gated_clk)
    opened = 1'b1;

  always @(negedge clk) begin
    if (expect_reset && glt_reset_shift_tb.clk_edges >= 2) begin
      glt_reset_shift_tb.gate_reset_edges++;
      if (!opened)
        glt_reset_shift_tb.gate_miss("gate_reset", path);
    end
    if (expect_shift && glt_reset_shift_tb.clk_edges >= 2) begin
      glt_reset_shift_tb.gate_shift_edges++;
      if (!opened)
        glt_reset_shift_tb.gate_miss("gate_shift", path);
    end
    opened = 1'b0;
  end

endmodule

// ----------------------------------------------------------------------------
// Valid/ready buffer probe
// ----------------------------------------------------------------------------

// Bound into every glt_skid. An edge with rst high leaves the buffer empty
// and not ready, so that no beat crosses its handshake while it is reset.
module glt_buffer_probe (
  input logic clk,
  input logic rst,
  input logic in_ready,
  input logic out_valid
);

  string path;
  logic  reset_edge;

  initial begin
    path = glt_reset_shift_tb.parent($sformatf("%m"));
    glt_reset_shift_tb.buffers++;
  end

  always @(posedge clk)
    reset_edge = rst === 1'b1;

  always @(negedge clk) begin
    if (reset_edge && glt_reset_shift_tb.clk_edges >= 2) begin
      glt_reset_shift_tb.buffer_reset_edges++;
      if (in_ready !== 1'b0 || out_valid !== 1'b0)
        glt_reset_shift_tb.buffer_miss(path, in_ready, out_valid);
    end
  end

endmodule

// ----------------------------------------------------------------------------
// Map store fetch probe
// ----------------------------------------------------------------------------

// Bound into every glt_mapstore. fetch_done follows fetch_req by two edges,
// and a reset edge on either of them cancels the fetch.
module glt_fetch_probe (
  input logic clk,
  input logic rst,
  input logic fetch_req,
  input logic fetch_done,
  input logic fetch_invalid
);

  string path;
  logic  reset_now;
  logic  reset_before;
  logic  request_before;
  logic  request_now;

  initial begin
    path = glt_reset_shift_tb.parent($sformatf("%m"));
    glt_reset_shift_tb.stores++;
  end

  always @(posedge clk) begin
    reset_before   = reset_now;
    request_before = request_now;
    reset_now      = rst;
    request_now    = fetch_req;
    if (reset_now === 1'b1 && request_now === 1'b1)
      glt_reset_shift_tb.fetch_cancelled(path);
  end

  always @(negedge clk) begin
    logic expected;
    if (glt_reset_shift_tb.clk_edges >= 2 && !$isunknown({reset_before, request_before, reset_now})) begin
      expected = !reset_now && !reset_before && request_before;
      glt_reset_shift_tb.fetch_edges++;
      if (fetch_done !== expected || (fetch_invalid !== 1'b0 && !expected))
        glt_reset_shift_tb.fetch_miss(path, expected, fetch_done, fetch_invalid);
    end
  end

endmodule

bind glt_clock_gate glt_gate_probe   u_gate_probe   (.clk(clk), .gated_clk(gated_clk));
bind glt_skid       glt_buffer_probe u_buffer_probe (.clk(clk), .rst(rst), .in_ready(in_ready), .out_valid(out_valid));
bind glt_mapstore   glt_fetch_probe  u_fetch_probe  (.clk(clk), .rst(rst), .fetch_req(fetch_req),
                                                     .fetch_done(fetch_done), .fetch_invalid(fetch_invalid));

// ----------------------------------------------------------------------------
// Testbench
// ----------------------------------------------------------------------------

module glt_reset_shift_tb;

  localparam real RESET_NS          = 25.0;
  localparam int  ACK_CYCLES        = 64;
  localparam int  FETCH_CYCLES      = 2000;
  localparam int  ASSERTION_HISTORY = 6;
  localparam int  TRAFFIC_CYCLES    = 400;
  localparam int  DRAIN_CYCLES      = 400;
  localparam int  SHIFT_CYCLES      = 16;
  localparam real SHIFT_HALF_NS     = 5.0;
  localparam real WATCHDOG_NS       = 50000.0;
  localparam int  REPORT_LIMIT      = 8;

  // Census of the bound probes in F0's RTL
  localparam int  GATES             = 31;
  localparam int  RESET_GATES       = 22;
  localparam int  BUFFERS           = 4;
  localparam int  STORES            = 2;

  localparam logic [7:0] ADDR_CONTROL = 8'h01;

  // ----------------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------------

  // clk edges fall on even picoseconds and reg_clk edges on odd ones, in
  // both modes, so the two clocks never share a time step
  logic clk         = 1'b0;
  logic reg_clk     = 1'b0;
  real  period_ns   = 0.8888;
  real  clk_half_ns = 0.444;
  real  reg_half_ns = 2.5;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns))
      clk_half_ns = 2.0 * $floor(period_ns * 250.0 + 0.5) / 1000.0;
    forever #(clk_half_ns) clk = ~clk;
  end

  initial begin
    #1.235;
    forever #(reg_half_ns) reg_clk = ~reg_clk;
  end

  // The probes sit inside glt and so start from its random state, where
  // one is given. They take the edge count from here.
  int clk_edges = 0;

  always @(posedge clk)
    clk_edges++;

  // ----------------------------------------------------------------------------
  // Design under test
  // ----------------------------------------------------------------------------

  logic         rst_n         = 1'b0;
  logic         reg_rst_n     = 1'b0;
  logic         scan_en       = 1'b0;
  logic         streams_on    = 1'b0;
  logic [5:0]   prog_beat     = '0;
  logic [5:0]   read_beat     = '0;
  logic [6:0]   prog_chunk    = '0;
  logic [6:0]   read_chunk    = '0;
  logic         pg_out_tready = 1'b1;
  logic         nd_out_ready  = 1'b1;
  logic         rp_req        = 1'b0;
  logic         rp_we         = 1'b0;
  logic [7:0]   rp_addr       = '0;
  logic [31:0]  rp_wdata      = '0;

  wire          pg_in_tready;
  wire  [511:0] pg_out_tdata;
  wire          pg_out_tvalid;
  wire          pg_out_tlast;
  wire  [15:0]  pg_out_tuser;
  wire  [511:0] nd_out_data;
  wire          nd_out_valid;
  wire          nd_out_last;
  wire  [15:0]  nd_out_user;
  wire          nd_in_ready;
  wire          rp_ack;
  wire  [31:0]  rp_rdata;
  wire  [32:0]  scan_out;

  glt dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .pg_in_tdata   ({16{32'(prog_beat) * 32'h9E37_79B1 ^ 32'(prog_chunk)}}),
    .pg_in_tvalid  (streams_on),
    .pg_in_tready  (pg_in_tready),
    .pg_in_tlast   (prog_beat == 6'd63),
    .pg_in_tuser   ({9'd0, prog_chunk}),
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
    .nd_in_data    ({16{32'(read_beat) * 32'h85EB_CA6B ^ 32'(read_chunk)}}),
    .nd_in_valid   (streams_on),
    .nd_in_ready   (nd_in_ready),
    .nd_in_last    (read_beat == 6'd63),
    .nd_in_user    ({9'd0, read_chunk}),
    .rp_req        (rp_req),
    .rp_we         (rp_we),
    .rp_addr       (rp_addr),
    .rp_wdata      (rp_wdata),
    .rp_ack        (rp_ack),
    .rp_rdata      (rp_rdata),
    .scan_en       (scan_en),
    .scan_in       (33'd0),
    .scan_out      (scan_out)
  );

  // ----------------------------------------------------------------------------
  // Sources and sinks
  // ----------------------------------------------------------------------------

  int prog_outputs = 0;
  int read_outputs = 0;

  // Both sources are always valid while the streams run and frame every
  // chunk at 64 beats. A core reset restarts them at beat 0.
  always @(posedge clk) begin
    if (dut.rst === 1'b1) begin
      prog_beat <= '0;
      read_beat <= '0;
    end else begin
      if (streams_on && pg_in_tready === 1'b1) begin
        prog_beat <= prog_beat + 6'd1;
        if (prog_beat == 6'd63)
          prog_chunk <= prog_chunk + 7'd1;
      end
      if (streams_on && nd_in_ready === 1'b1) begin
        read_beat <= read_beat + 6'd1;
        if (read_beat == 6'd63)
          read_chunk <= read_chunk + 7'd1;
      end
    end
    if (pg_out_tvalid === 1'b1 && pg_out_tready)
      read_outputs++;
    if (nd_out_valid === 1'b1 && nd_out_ready)
      prog_outputs++;
    pg_out_tready <= $urandom_range(3) != 0;
    nd_out_ready  <= $urandom_range(3) != 0;
  end

  // ----------------------------------------------------------------------------
  // Results of the probes
  // ----------------------------------------------------------------------------

  int gates                 = 0;
  int reset_rule_gates      = 0;
  int buffers               = 0;
  int stores                = 0;
  int gate_reset_edges      = 0;
  int gate_shift_edges      = 0;
  int buffer_reset_edges    = 0;
  int fetch_edges           = 0;
  int fetches_cancelled     = 0;
  int cancels [string];
  int one_edge_resets       = 0;
  int misses [string];
  int setup_errors          = 0;

  // Instance paths
  function automatic string parent(input string path);
    for (int i = path.len() - 1; i > 0; i--)
      if (path[i] == ".")
        return path.substr(0, i - 1);
    return path;
  endfunction

  function automatic string leaf(input string path);
    for (int i = path.len() - 1; i > 0; i--)
      if (path[i] == ".")
        return path.substr(i + 1, path.len() - 1);
    return path;
  endfunction

  function automatic void fetch_cancelled(input string path);
    fetches_cancelled++;
    cancels[path] = 1;
  endfunction

  function automatic void count_miss(input string check, input string text);
    if (!misses.exists(check))
      misses[check] = 0;
    misses[check]++;
    if (misses[check] <= REPORT_LIMIT)
      $display("MISS %s at %0.3f ns: %s", check, $realtime, text);
  endfunction

  function automatic void gate_miss(input string check, input string path);
    count_miss(check, $sformatf("%s passed no clock edge", path));
  endfunction

  function automatic void buffer_miss(input string path, input logic in_ready, input logic out_valid);
    count_miss("buffer_reset", $sformatf("%s in_ready %b out_valid %b after a reset edge", path, in_ready,
                                         out_valid));
  endfunction

  function automatic void fetch_miss(input string path, input logic expected, input logic done,
                                     input logic invalid);
    count_miss("fetch_reset", $sformatf("%s fetch_done %b fetch_invalid %b, expected done %b", path, done,
                                        invalid, expected));
  endfunction

  // ----------------------------------------------------------------------------
  // Stimulus tasks
  // ----------------------------------------------------------------------------

  task automatic setup_error(input string text);
    setup_errors++;
    $display("SETUP %s", text);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    int waited = 0;
    @(negedge reg_clk);
    rp_req   = 1'b1;
    rp_we    = 1'b1;
    rp_addr  = address;
    rp_wdata = data;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (rp_ack !== 1'b1 && waited < ACK_CYCLES);
    if (rp_ack !== 1'b1)
      setup_error($sformatf("no rp_ack for the write of %h", address));
    @(negedge reg_clk);
    rp_req = 1'b0;
  endtask

  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    repeat (8) @(negedge clk);
  endtask

  // One edge of the core's synchronous reset, without the early tap that
  // the synchronizer raises one edge ahead of it. It lands on the edge that
  // takes a fetch strobe into the map store, so that the strobe is in
  // flight when the reset comes. The design's assertions are held off
  // around it: the program input's ready assertion relies on the early
  // tap, and the latency assertion looks back five edges, past the reset.
  task automatic one_edge_reset(input string direction);
    int waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while ((direction == "read" ? dut.u_read.u_seq.fetch_req : dut.u_prog.u_seq.fetch_req) !== 1'b1
               && waited < FETCH_CYCLES);
    if (waited >= FETCH_CYCLES) begin
      setup_error($sformatf("no %s fetch in %0d cycles", direction, FETCH_CYCLES));
      return;
    end
    $assertoff(0, dut);
    force dut.rst = 1'b1;
    @(negedge clk);
    release dut.rst;
    repeat (ASSERTION_HISTORY) @(negedge clk);
    $asserton(0, dut);
    one_edge_resets++;
  endtask

  // The streams stop and the block drains first, so that no gate is held
  // open by its function in shift
  task automatic shift(input int cycles);
    streams_on = 1'b0;
    repeat (DRAIN_CYCLES) @(negedge clk);
    clk_half_ns = SHIFT_HALF_NS;
    reg_half_ns = SHIFT_HALF_NS;
    scan_en     = 1'b1;
    repeat (cycles) @(negedge clk);
    scan_en     = 1'b0;
    clk_half_ns = 2.0 * $floor(period_ns * 250.0 + 0.5) / 1000.0;
    reg_half_ns = 2.5;
    repeat (4) @(negedge clk);
  endtask

  // ----------------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------------

  initial begin
    $assertoff(0, dut);
    #3.3;
    #(RESET_NS);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    repeat (8) @(posedge reg_clk);
    $asserton(0, dut);

    write_register(ADDR_CONTROL, 32'd3);
    streams_on = 1'b1;
    one_edge_reset("read");

    write_register(ADDR_CONTROL, 32'd3);
    one_edge_reset("prog");

    write_register(ADDR_CONTROL, 32'd3);
    repeat (TRAFFIC_CYCLES) @(negedge clk);
    core_reset();

    write_register(ADDR_CONTROL, 32'd3);
    repeat (TRAFFIC_CYCLES) @(negedge clk);
    shift(SHIFT_CYCLES);

    verdict();
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    setup_error($sformatf("watchdog after %0.0f ns", WATCHDOG_NS));
    verdict();
    $finish;
  end

  // ----------------------------------------------------------------------------
  // Verdict
  // ----------------------------------------------------------------------------

  function automatic int missed(input string check);
    return misses.exists(check) ? misses[check] : 0;
  endfunction

  task automatic judge(input string check, input bit covered, input string coverage, input string passed);
    if (setup_errors > 0)
      $display("FAIL %s: the sequence did not run (%0d setup errors)", check, setup_errors);
    else if (!covered)
      $display("FAIL %s: %s", check, coverage);
    else if (missed(check) > 0)
      $display("FAIL %s: %0d misses", check, missed(check));
    else
      $display("PASS %s: %s", check, passed);
  endtask

  task automatic verdict();
    int failed;

    if (gates != GATES || reset_rule_gates != RESET_GATES || buffers != BUFFERS || stores != STORES)
      setup_error($sformatf("census of %0d gates (%0d under the reset rule), %0d buffers and %0d map stores, expected %0d (%0d), %0d and %0d",
                            gates, reset_rule_gates, buffers, stores, GATES, RESET_GATES, BUFFERS, STORES));

    if (prog_outputs == 0 || read_outputs == 0)
      setup_error($sformatf("%0d program and %0d read output beats", prog_outputs, read_outputs));
    else
      $display("TRAFFIC %0d program and %0d read output beats, %0d and %0d chunks started", prog_outputs,
               read_outputs, prog_chunk, read_chunk);

    judge("buffer_reset", buffer_reset_edges >= BUFFERS * 3,
          $sformatf("only %0d buffer reset edges seen", buffer_reset_edges),
          $sformatf("%0d buffers empty and not ready after %0d reset edges", buffers, buffer_reset_edges / BUFFERS));
    judge("gate_reset", gate_reset_edges >= RESET_GATES * 3,
          $sformatf("only %0d gate reset edges seen", gate_reset_edges),
          $sformatf("%0d gates open on %0d reset edges", reset_rule_gates, gate_reset_edges / RESET_GATES));
    judge("fetch_reset", one_edge_resets == 2 && cancels.num() == STORES,
          $sformatf("%0d one-edge resets, %0d of %0d stores with a cancelled fetch", one_edge_resets,
                    cancels.num(), STORES),
          $sformatf("%0d stores, %0d fetches cancelled by a reset edge, %0d edges checked", stores,
                    fetches_cancelled, fetch_edges));
    judge("gate_shift", gate_shift_edges == GATES * SHIFT_CYCLES,
          $sformatf("%0d gate shift edges seen, expected %0d", gate_shift_edges, GATES * SHIFT_CYCLES),
          $sformatf("%0d gates open on %0d shift edges", gates, SHIFT_CYCLES));

    failed = setup_errors + missed("buffer_reset") + missed("gate_reset") + missed("fetch_reset")
           + missed("gate_shift");
    if (failed > 0)
      $error("reset and shift rules: %0d misses and setup errors", failed);
  endtask

endmodule
