// ----------------------------------------------------------------------------
// glt_reset_read_tb.sv
// Core register reads that meet a core reset
// ----------------------------------------------------------------------------

`timescale 1ns/1fs

module glt_reset_read_tb;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  localparam int  REGISTERS    = 3;
  localparam int  ACK_EDGES    = 16;
  localparam int  QUIET_EDGES  = 12;
  localparam int  SHOWN        = 6;
  localparam real REG_PERIOD   = 5.0;
  localparam real REG_START_NS = 0.123457;
  localparam real DRIFT_NS     = 0.03713;
  localparam real WATCHDOG_NS  = 2.0e7;

  localparam logic [7:0]  ADDR_CONTROL = 8'h01;
  localparam logic [31:0] RESET_VALUE  = 32'd0;

  localparam logic [7:0]  ADDRESS [REGISTERS] = '{8'h01, 8'h02, 8'h0A};
  localparam logic [31:0] HELD    [REGISTERS] = '{32'h3, 32'h4, 32'h1};
  localparam string       NAME    [REGISTERS] = '{"CONTROL", "STATUS", "READ_FRAME_ERRORS"};

  // Outcomes of one read
  localparam int KEPT      = 0;
  localparam int KEPT_LATE = 1;
  localparam int RENEWED   = 2;
  localparam int MISSED    = 3;

  // Plusargs
  real clk_period_ps = 888.8;
  real reset_ns      = 20.0;
  real step_ps       = 150.0;
  real span_ns       = 40.0;
  int  passes        = 8;
  bit  settings_read = 1'b0;

  initial begin
    void'($value$plusargs("clk_period_ps=%f", clk_period_ps));
    void'($value$plusargs("reset_ns=%f", reset_ns));
    void'($value$plusargs("step_ps=%f", step_ps));
    void'($value$plusargs("span_ns=%f", span_ns));
    void'($value$plusargs("passes=%d", passes));
    settings_read = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // reg_clk starts 123.457 ps after clk, and every other delay of the test,
  // both clk periods included, is a whole number of 10 fs. reg_clk edges and
  // changes of rst_n therefore lie 7 fs off the 10 fs grid of the clk
  // edges, so no clk edge meets them and no sample depends on the order of
  // processes. The periods and the step must keep to that grid.
  //
  // Each clean reset stretches one low phase of reg_clk by 37.13 ps, so the
  // phase of clk at the rise of rp_req moves from read to read. At 800 ps
  // the two clocks would otherwise meet at four phases only.
  logic clk           = 1'b0;
  logic reg_clk       = 1'b0;
  bit   stretch_phase = 1'b0;

  initial begin
    wait (settings_read);
    forever #(clk_period_ps / 2000.0) clk = ~clk;
  end

  initial begin
    wait (settings_read);
    #(REG_START_NS);
    forever begin
      #(REG_PERIOD / 2.0) reg_clk = 1'b1;
      #(REG_PERIOD / 2.0) reg_clk = 1'b0;
      if (stretch_phase) begin
        #(DRIFT_NS);
        stretch_phase = 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  logic        rst_n     = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        rst;
  logic        rst_early;

  logic        rp_req    = 1'b0;
  logic        rp_we     = 1'b0;
  logic [7:0]  rp_addr   = '0;
  logic [31:0] rp_wdata  = '0;
  logic        rp_ack;
  logic [31:0] rp_rdata;

  logic        read_frame_error = 1'b0;

  logic        prog_enable;
  logic        read_enable;
  logic        prog_map_req;
  logic        prog_map_we;
  logic [6:0]  prog_map_set;
  logic [63:0] prog_map_wdata;
  logic        read_map_req;
  logic        read_map_we;
  logic [6:0]  read_map_set;
  logic [63:0] read_map_wdata;

  glt_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst       (rst),
    .rst_early (rst_early)
  );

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
    .prog_map_ack         (1'b0),
    .prog_map_rdata       (64'd0),
    .read_map_req         (read_map_req),
    .read_map_we          (read_map_we),
    .read_map_set         (read_map_set),
    .read_map_wdata       (read_map_wdata),
    .read_map_ack         (1'b0),
    .read_map_rdata       (64'd0),
    .prog_evt_chunk       (1'b0),
    .prog_evt_frame_error (1'b0),
    .prog_evt_map_invalid (1'b0),
    .read_evt_chunk       (1'b0),
    .read_evt_frame_error (read_frame_error),
    .read_evt_map_invalid (1'b0)
  );

  // --------------------------------------------------------------------------
  // Core reset edges
  // --------------------------------------------------------------------------

  // Each clk edge samples rst_n as the synchronizer's first stage does.
  // Edge b is the first that samples it high again, and edge_b3_ns is the
  // time of edge b+3, or -1 from the moment the test clears it until the
  // next reset has passed that edge.
  int  low_edges   = 0;
  int  high_edges  = 0;
  int  reset_edges = 0;
  real edge_b3_ns  = -1.0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      low_edges++;
      high_edges = 0;
    end else if (low_edges > 0) begin
      high_edges++;
      if (high_edges == 4) begin
        edge_b3_ns  = $realtime;
        reset_edges = low_edges;
        low_edges   = 0;
        high_edges  = 0;
      end
    end
  end

  // Accesses that the core performed out of reset, from a probe on the
  // handshake's finish. Only the summary and the coverage read it.
  int performed = 0;

  always @(posedge clk) begin
    if (u_regport.u_cmd_cdc.core_finish === 1'b1 && u_regport.u_cmd_cdc.rst === 1'b0)
      performed++;
  end

  // --------------------------------------------------------------------------
  // Port monitor
  // --------------------------------------------------------------------------

  // rp_ack and rp_rdata change only on rising reg_clk edges, so they are
  // sampled on the falling edges, where one high sample is one
  // acknowledge. ack_ns is the rising edge that raised it.
  int          acks        = 0;
  logic [31:0] ack_data    = '0;
  real         ack_ns      = -1.0;
  bit          port_checks = 1'b0;
  int          port_errors = 0;

  always @(negedge reg_clk) begin
    if (port_checks) begin
      if (rp_ack === 1'b1) begin
        acks++;
        ack_data = rp_rdata;
        ack_ns   = $realtime - REG_PERIOD / 2.0;
      end else if (rp_ack !== 1'b0) begin
        if (port_errors < SHOWN)
          $display("MISS rp_ack is %b at %0.3f ns", rp_ack, $realtime);
        port_errors++;
      end else if (rp_rdata !== 32'd0) begin
        if (port_errors < SHOWN)
          $display("MISS rp_rdata is %h while rp_ack is low at %0.3f ns", rp_rdata, $realtime);
        port_errors++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Register master
  // --------------------------------------------------------------------------

  int  errors   = 0;
  int  misses   [REGISTERS];
  int  shortest = 1 << 30;
  int  longest  = 0;
  real fall_ns  = -1.0;

  // Clean reset of both domains
  task automatic reset_both();
    @(posedge reg_clk);
    rst_n         = 1'b0;
    reg_rst_n     = 1'b0;
    stretch_phase = 1'b1;
    #(reset_ns + 10.0);
    rst_n         = 1'b1;
    reg_rst_n     = 1'b1;
    repeat (8) @(posedge reg_clk);
  endtask

  // Waits for an acknowledge beyond the first seen, until edge ACK_EDGES
  // after the rise of rp_req. A core reset that begins before the answer
  // stops the count, which starts again at the first reg_clk edge after
  // core edge b+3.
  task automatic await_ack(input int seen, output bit in_time);
    int edges;
    int deadline;
    bit restarted;

    edges     = 0;
    deadline  = ACK_EDGES;
    restarted = (edge_b3_ns >= 0.0);
    while (acks == seen) begin
      @(posedge reg_clk);
      edges++;
      if (acks != seen)
        break;
      if (!restarted && fall_ns >= 0.0 && fall_ns < $realtime) begin
        if (edge_b3_ns < 0.0) begin
          deadline = edges + ACK_EDGES + 1;
        end else begin
          restarted = 1'b1;
          deadline  = edges + ACK_EDGES;
        end
      end
      if (edges >= deadline)
        break;
    end
    in_time = (acks != seen);
  endtask

  // One access that must be acknowledged exactly once, in time and with
  // the expected read data, or problem says why not. With at_once set the
  // request goes out on the current edge, back to back with an access just
  // acknowledged.
  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data,
                        input logic [31:0] expected, input bit at_once, output string problem);
    int seen;
    bit in_time;

    if (!at_once)
      @(posedge reg_clk);
    rp_req   <= 1'b1;
    rp_we    <= write;
    rp_addr  <= address;
    rp_wdata <= data;
    seen     = acks;
    problem  = "";

    await_ack(seen, in_time);
    rp_req <= 1'b0;
    if (!in_time) begin
      problem = $sformatf("no rp_ack for address %h by reg_clk edge %0d", address, ACK_EDGES);
      return;
    end
    if (ack_data !== expected)
      problem = $sformatf("address %h %s answered with %h, not %h", address, write ? "write" : "read",
                          ack_data, expected);

    repeat (QUIET_EDGES) @(posedge reg_clk);
    if (acks != seen + 1)
      problem = $sformatf("%0d acknowledges for one access to address %h", acks - seen, address);
  endtask

  // One read of register index whose core reset falls offset_ns after the
  // rise of rp_req. The outcome is the value held before the reset (KEPT,
  // or KEPT_LATE when acknowledged after rst_n fell), the reset value
  // acknowledged after core edge b+3 (RENEWED), or a miss. accesses counts
  // the core's performances of the read.
  task automatic reset_read(input int index, input real offset_ns, output int outcome, output int accesses);
    int          seen;
    int          answers;
    int          performed_first;
    bit          in_time;
    real         rise_ns;
    real         answer_ns;
    logic [31:0] value;
    string       problem;
    string       follow_problem;

    @(posedge reg_clk);
    rp_req          <= 1'b1;
    rp_we           <= 1'b0;
    rp_addr         <= ADDRESS[index];
    rp_wdata        <= 32'd0;
    rise_ns         = $realtime;
    fall_ns         = -1.0;
    edge_b3_ns      = -1.0;
    seen            = acks;
    performed_first = performed;
    problem         = "";

    fork
      begin
        #(offset_ns);
        rst_n   = 1'b0;
        fall_ns = $realtime;
        #(reset_ns);
        rst_n   = 1'b1;
      end
    join_none

    await_ack(seen, in_time);
    rp_req    <= 1'b0;
    value     = ack_data;
    answer_ns = ack_ns;
    accesses  = performed - performed_first;

    // A CONTROL write follows as soon as the core reset has passed edge 2,
    // back to back where it already has, and a read of it after edge b+3.
    // The write must wait and land after the reset. A core that answered
    // the old request a second time could hand that answer to the write.
    while (low_edges < 3 && edge_b3_ns < 0.0)
      @(posedge reg_clk);
    answers = acks - seen;
    access(1'b1, ADDR_CONTROL, 32'h2, 32'd0, 1'b1, follow_problem);
    while (edge_b3_ns < 0.0)
      @(posedge reg_clk);
    if (follow_problem == "")
      access(1'b0, ADDR_CONTROL, 32'd0, 32'h2, 1'b0, follow_problem);

    if (!in_time) begin
      problem = $sformatf("no rp_ack by reg_clk edge %0d", ACK_EDGES);
    end else if (answers != 1) begin
      problem = $sformatf("%0d acknowledges for one read", answers);
    end else if (value === HELD[index]) begin
      outcome = (answer_ns > fall_ns) ? KEPT_LATE : KEPT;
    end else if (value === RESET_VALUE && answer_ns > edge_b3_ns) begin
      outcome = RENEWED;
    end else if (value === RESET_VALUE) begin
      problem = $sformatf("read %h acknowledged %0.3f ns after the rise of rp_req, %0.3f ns before core edge b+3",
                          value, answer_ns - rise_ns, edge_b3_ns - answer_ns);
    end else begin
      problem = $sformatf("read %h acknowledged %0.3f ns after the rise of rp_req", value, answer_ns - rise_ns);
    end
    if (problem == "" && follow_problem != "")
      problem = {"then ", follow_problem};

    if (problem != "") begin
      outcome = MISSED;
      if (misses[index] < SHOWN)
        $display("MISS %s offset %0.3f ns, %0d clk edges low: %s", NAME[index], offset_ns, reset_edges, problem);
    end
    if (reset_edges < shortest)
      shortest = reset_edges;
    if (reset_edges > longest)
      longest = reset_edges;
  endtask

  // --------------------------------------------------------------------------
  // Sweep
  // --------------------------------------------------------------------------

  // Every read starts from a clean reset, CONTROL at 0x3 and one read frame
  // error, and a plain read must find the held value first.
  int          kept      [REGISTERS];
  int          kept_late [REGISTERS];
  int          renewed   [REGISTERS];
  int          repeated  [REGISTERS];
  int          points;
  int          outcome;
  int          accesses;
  string       problem;

  initial begin
    wait (settings_read);
    points = int'($floor(span_ns * 1000.0 / step_ps)) + 1;
    $display("RESET_READ clk %0.1f ps, reset %0.1f ns, offsets 0 to %0.3f ns in %0.0f ps steps, %0d passes",
             clk_period_ps, reset_ns, (points - 1) * step_ps / 1000.0, step_ps, passes);

    #(reset_ns);
    reset_both();
    port_checks = 1'b1;

    for (int index = 0; index < REGISTERS; index++) begin
      kept[index]      = 0;
      kept_late[index] = 0;
      renewed[index]   = 0;
      repeated[index]  = 0;
      misses[index]    = 0;

      for (int pass = 0; pass < passes; pass++) begin
        for (int point = 0; point < points; point++) begin
          // Setup
          reset_both();

          access(1'b1, ADDR_CONTROL, 32'h3, 32'd0, 1'b0, problem);
          if (problem != "") begin
            if (errors < SHOWN)
              $display("MISS %s pass %0d point %0d, before the reset: %s", NAME[index], pass, point, problem);
            errors++;
          end

          @(posedge clk);
          read_frame_error <= 1'b1;
          @(posedge clk);
          read_frame_error <= 1'b0;
          repeat (4) @(posedge clk);

          access(1'b0, ADDRESS[index], 32'd0, HELD[index], 1'b0, problem);
          if (problem != "") begin
            if (errors < SHOWN)
              $display("MISS %s pass %0d point %0d, before the reset: %s", NAME[index], pass, point, problem);
            errors++;
          end

          // Read under test
          reset_read(index, point * step_ps / 1000.0, outcome, accesses);
          case (outcome)
            KEPT:      kept[index]++;
            KEPT_LATE: kept_late[index]++;
            RENEWED:   begin
                         renewed[index]++;
                         if (accesses > 1)
                           repeated[index]++;
                       end
            default:   misses[index]++;
          endcase
        end
      end
    end

    // Summary and coverage. Each register must have met every outcome that
    // the handshake allows.
    for (int index = 0; index < REGISTERS; index++) begin
      $display("RESET_READ %s %h: %0d reads, %0d pre-reset value (%0d acknowledged after rst_n fell), %0d after-reset value (%0d performed twice), %0d failed",
               NAME[index], ADDRESS[index], passes * points, kept[index] + kept_late[index], kept_late[index],
               renewed[index], repeated[index], misses[index]);
      errors += misses[index];
      if (kept[index] == 0 || kept_late[index] == 0 || renewed[index] == repeated[index] || repeated[index] == 0) begin
        $display("MISS %s: the sweep did not reach every outcome of the handshake", NAME[index]);
        errors++;
      end
    end
    $display("RESET_READ the core reset held %0d to %0d clk edges low", shortest, longest);

    errors += port_errors;
    if (errors == 0) begin
      $display("PASS glt_reset_read: %0d reads, clk %0.1f ps", REGISTERS * passes * points, clk_period_ps);
    end else begin
      $error("%0d errors", errors);
      $display("FAIL glt_reset_read: %0d errors in %0d reads", errors, REGISTERS * passes * points);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(WATCHDOG_NS);
    $error("watchdog after %0.0f ns", WATCHDOG_NS);
    $display("FAIL glt_reset_read: watchdog");
    $finish;
  end

endmodule
