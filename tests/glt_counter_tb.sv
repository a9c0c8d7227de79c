// ----------------------------------------------------------------------------
// glt_counter_tb.sv
// Counter reads across the low-half carry
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module glt_counter_tb;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  localparam int     COUNTERS    = 4;
  localparam int     OFFSETS     = 16;
  localparam int     PASSES      = 4;
  localparam int     ROUNDS      = PASSES * OFFSETS;
  localparam longint CARRY       = 64'h1_0000;
  localparam int     ACK_CYCLES  = 16;
  localparam real    RESET_NS    = 25.0;
  localparam real    WATCHDOG_NS = 8.0e6;

  // Counter addresses, in the order of the event bits
  localparam logic [7:0] ADDRESS [COUNTERS] = '{8'h07, 8'h08, 8'h09, 8'h0A};

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // reg_clk starts 110 to 189 ps after time 0, which keeps each of its
  // edges at least 10 ps from a clk edge, so the two processes never race.
  // Since 5 ns is 6.25 clk periods, its rising edges fall at four phases of
  // clk, one for each reg_clk edge number modulo 4.
  logic clk     = 1'b0;
  logic reg_clk = 1'b0;
  int   reg_start_ps;

  initial forever #0.4 clk = ~clk;

  initial begin
    reg_start_ps = 110 + int'($urandom % 80);
    repeat (reg_start_ps) #0.001;
    forever #2.5 reg_clk = ~reg_clk;
  end

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  logic        rst_n     = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        rst;
  logic        rst_early;

  logic        rp_req    = 1'b0;
  logic [7:0]  rp_addr   = '0;
  logic        rp_ack;
  logic [31:0] rp_rdata;

  logic [COUNTERS-1:0] events = '0;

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

  glt_regport u_dut (
    .reg_clk              (reg_clk),
    .reg_rst_n            (reg_rst_n),
    .clk                  (clk),
    .rst                  (rst),
    .rp_req               (rp_req),
    .rp_we                (1'b0),
    .rp_addr              (rp_addr),
    .rp_wdata             (32'd0),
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
    .prog_evt_chunk       (events[0]),
    .prog_evt_frame_error (events[2]),
    .prog_evt_map_invalid (1'b0),
    .read_evt_chunk       (events[1]),
    .read_evt_frame_error (events[3]),
    .read_evt_map_invalid (1'b0)
  );

  // --------------------------------------------------------------------------
  // Test requests
  // --------------------------------------------------------------------------

  // The test sets these between edges, for an edge at least two ahead
  int     request_edge   = -1;
  int     request_index  = 0;
  int     request_offset = 0;
  int     request_burst  = 0;
  longint ramp_target [COUNTERS];

  // --------------------------------------------------------------------------
  // Event driver
  // --------------------------------------------------------------------------

  // An event bit is driven after a clk edge and taken on the next one, and
  // count holds the events taken so far. The ramp pulses one event a cycle
  // until issued reaches ramp_target. A burst of request_burst events is
  // taken from edge e0 + 1 + request_offset, where e0 is the first clk edge
  // after the rise of rp_req.
  longint count       [COUNTERS];
  longint issued      [COUNTERS];
  longint burst_start [COUNTERS];
  longint burst_end   [COUNTERS];
  longint cycle        = 0;
  logic   request_seen = 1'b0;

  initial begin
    for (int k = 0; k < COUNTERS; k++) begin
      count[k]       = 0;
      issued[k]      = 0;
      burst_start[k] = 0;
      burst_end[k]   = 0;
      ramp_target[k] = 0;
    end
  end

  always @(posedge clk) begin
    longint first_edge;
    longint last_edge;

    cycle        <= cycle + 1;
    request_seen <= rp_req;
    for (int k = 0; k < COUNTERS; k++) begin
      first_edge = burst_start[k];
      last_edge  = burst_end[k];
      if (rp_req && !request_seen && k == request_index) begin
        first_edge = cycle + 1 + longint'(request_offset);
        last_edge  = first_edge + longint'(request_burst);
      end
      burst_start[k] <= first_edge;
      burst_end[k]   <= last_edge;

      if (events[k])
        count[k] <= count[k] + 1;

      if (issued[k] < ramp_target[k] || (cycle + 1 >= first_edge && cycle + 1 < last_edge)) begin
        events[k] <= 1'b1;
        issued[k] <= issued[k] + 1;
      end else begin
        events[k] <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Register master
  // --------------------------------------------------------------------------

  // rp_ack and rp_rdata seen on an edge are those of the cycle before it.
  // The counts are taken on the edge that raises rp_req and on the edge
  // that raises rp_ack, at which no clk edge falls.
  int          reg_edges       = 0;
  int          responses       = 0;
  int          port_errors     = 0;
  longint      previous_count  = 0;
  longint      request_count   = 0;
  logic [31:0] response_value  = '0;
  longint      response_first  = 0;
  longint      response_last   = 0;
  int          response_cycles = 0;

  always @(posedge reg_clk) begin
    reg_edges      <= reg_edges + 1;
    previous_count <= count[request_index];
    if (reg_edges == request_edge) begin
      rp_req        <= 1'b1;
      rp_addr       <= ADDRESS[request_index];
      request_count <= count[request_index];
    end else if (rp_req && rp_ack === 1'b1) begin
      rp_req          <= 1'b0;
      response_value  <= rp_rdata;
      response_first  <= request_count;
      response_last   <= previous_count;
      response_cycles <= reg_edges - 1 - request_edge;
      responses       <= responses + 1;
    end
    if (reg_rst_n && rp_ack !== 1'b1 && rp_rdata !== 32'd0) begin
      $error("rp_rdata is %h while rp_ack is low", rp_rdata);
      port_errors <= port_errors + 1;
    end
  end

  // --------------------------------------------------------------------------
  // Reads
  // --------------------------------------------------------------------------

  // One read of counter index with a burst of burst events at offset. The
  // request rises on the first reg_clk edge at phase, two or more edges
  // ahead, and the read waits for the burst to be taken.
  task automatic read_counter(input int index, input int offset, input int burst, input int phase,
                              output logic [31:0] value, output longint first, output longint last);
    int  waited;
    int  seen;
    int  edge_number;

    @(posedge clk);
    edge_number = reg_edges + 2;
    while (edge_number % 4 != phase)
      edge_number++;
    request_index  = index;
    request_offset = offset;
    request_burst  = burst;
    request_edge   = edge_number;
    seen           = responses;
    waited         = 0;

    while (responses == seen) begin
      @(posedge reg_clk);
      waited++;
      if (waited > 4 * ACK_CYCLES) begin
        $error("no rp_ack for address %h", ADDRESS[index]);
        $display("FAIL glt_counter: the register port did not answer");
        $finish;
      end
    end
    value = response_value;
    first = response_first;
    last  = response_last;
    if (response_cycles > ACK_CYCLES) begin
      $error("rp_ack %0d reg_clk cycles after rp_req for address %h", response_cycles, ADDRESS[index]);
      errors++;
    end

    while (count[index] != issued[index] || events[index])
      @(posedge clk);
  endtask

  // The order of a counter read and an increment is free, and the value
  // read lies between the count at the rise of rp_req and the count at the
  // rise of rp_ack, each the number of events taken on clk edges before
  // that reg_clk edge. The counter steps by one, so these are exactly the
  // values that it held during the access. Any other value, such as a sum
  // whose carry has not yet reached its upper half, is an error.
  function automatic bit acceptable(input logic [31:0] value, input longint first, input longint last);
    if ($isunknown(value))
      return 1'b0;
    for (longint held = first; held <= last; held++)
      if (value == 32'(held))
        return 1'b1;
    return 1'b0;
  endfunction

  // --------------------------------------------------------------------------
  // Sweep
  // --------------------------------------------------------------------------

  // Before each round every counter is ramped to just below the next
  // multiple of 2^16 and then read once, with a burst whose carry event is
  // taken offset + 1 (burst of 1) or offset + 2 (burst of 3) clk edges
  // after e0. The offset steps by one over the rounds of a pass, so at a
  // fixed phase the core's sample, a fixed number of edges after e0, falls
  // on every edge from well after the carry to well before it. Each pass
  // moves every counter to another phase and burst length. A quiet read
  // after each round must return the count exactly.
  logic [31:0] value;
  longint      first;
  longint      last;
  longint      boundary;
  int          burst;
  int          phase;
  int          offset;
  int          below [COUNTERS][OFFSETS];
  int          above [COUNTERS][OFFSETS];
  int          reads  = 0;
  int          errors = 0;
  string       line;

  initial begin
    for (int k = 0; k < COUNTERS; k++)
      for (int d = 0; d < OFFSETS; d++) begin
        below[k][d] = 0;
        above[k][d] = 0;
      end

    // Reset
    #(RESET_NS);
    @(negedge clk) rst_n = 1'b1;
    @(negedge reg_clk) reg_rst_n = 1'b1;
    repeat (8) @(posedge reg_clk);

    for (int round = 0; round < ROUNDS; round++) begin
      boundary = (longint'(round) + 1) * CARRY;
      offset   = round % OFFSETS;

      // Ramp
      for (int k = 0; k < COUNTERS; k++) begin
        burst          = ((round / OFFSETS + k) % 2 == 0) ? 1 : 3;
        ramp_target[k] = boundary - (longint'(burst) + 1) / 2;
      end
      for (int k = 0; k < COUNTERS; k++)
        while (count[k] != ramp_target[k] || events[k])
          @(posedge clk);

      // Reads across the carry
      for (int k = 0; k < COUNTERS; k++) begin
        burst = ((round / OFFSETS + k) % 2 == 0) ? 1 : 3;
        phase = (round / OFFSETS + k) % 4;
        read_counter(k, offset, burst, phase, value, first, last);
        reads++;
        if (!acceptable(value, first, last)) begin
          $error("address %h offset %0d burst %0d: read %h, counter held %h to %h",
                 ADDRESS[k], offset, burst, value, 32'(first), 32'(last));
          errors++;
        end else if (longint'(value) < boundary) begin
          below[k][offset]++;
        end else begin
          above[k][offset]++;
        end
      end

      // Quiet reads
      for (int k = 0; k < COUNTERS; k++) begin
        read_counter(k, 0, 0, round % 4, value, first, last);
        reads++;
        if (value !== 32'(count[k])) begin
          $error("address %h quiet: read %h, count %h", ADDRESS[k], value, 32'(count[k]));
          errors++;
        end
      end
    end

    // Coverage. For every counter and pass, the carry must precede the
    // core's sample at the two smallest offsets and follow it at the two
    // largest, so that the sample has met each edge around the carry.
    for (int k = 0; k < COUNTERS; k++) begin
      line = "";
      for (int d = 0; d < OFFSETS; d++)
        line = {line, (below[k][d] > 0 && above[k][d] > 0) ? "b" :
                      (above[k][d] > 0) ? "+" : (below[k][d] > 0) ? "-" : "x"};
      $display("COUNTER %h offsets 0 to %0d: %s", ADDRESS[k], OFFSETS - 1, line);
      if (above[k][0] != PASSES || above[k][1] != PASSES
          || below[k][OFFSETS-1] != PASSES || below[k][OFFSETS-2] != PASSES) begin
        $error("address %h: the sweep did not span the core's sample", ADDRESS[k]);
        errors++;
      end
    end

    errors += port_errors;
    if (errors == 0)
      $display("PASS glt_counter: %0d reads, %0d carries, reg_clk start %0d ps", reads,
               ROUNDS * COUNTERS, reg_start_ps);
    else
      $display("FAIL glt_counter: %0d errors in %0d reads", errors, reads);
    $finish;
  end

  // Watchdog
  initial begin
    #(WATCHDOG_NS);
    $error("watchdog after %0.0f ns", WATCHDOG_NS);
    $display("FAIL glt_counter: watchdog");
    $finish;
  end

endmodule
