# ----------------------------------------------------------------------------
# glt_d1_tb.patch
# D1 testbench: stop on error cases
# ----------------------------------------------------------------------------

--- a/tb/glt_tb_pkg.sv
+++ b/tb/glt_tb_pkg.sv
@@ -26,6 +26,8 @@
   localparam logic [31:0] MAP_CMD_WRITE          = 32'h1;
   localparam logic [31:0] MAP_CMD_READ           = 32'h2;
 
+  localparam logic [2:0]  STOP_ON_ERR            = 3'b100;
+
   // --------------------------------------------------------------------------
   // Directions
   // --------------------------------------------------------------------------
@@ -41,6 +43,10 @@
     return direction == PROG ? 4'h2 : 4'h8;
   endfunction
 
+  function automatic logic [3:0] error_bits(input int direction);
+    return frame_error_bit(direction) | map_invalid_bit(direction);
+  endfunction
+
   function automatic logic [7:0] chunks_address(input int direction);
     return direction == PROG ? ADDR_PROG_CHUNKS : ADDR_READ_CHUNKS;
   endfunction
--- a/tb/glt_tb.sv
+++ b/tb/glt_tb.sv
@@ -176,13 +176,21 @@
   logic [7:0]  map_sel_shadow  = '0;
   logic [63:0] map_data_shadow = '0;
   logic        reg_waiting     = 1'b0;
-  logic [1:0]  control_value   = 2'b00;
+  logic [2:0]  control_value   = 3'b000;
   int          control_epoch   = -1;
   logic        control_sure    = 1'b1;
   logic        control_pending = 1'b0;
-  logic [1:0]  control_next    = 2'b00;
+  logic [2:0]  control_next    = 3'b000;
   int          control_start   = 0;
 
+  // first clk edge on which a stopped direction may not start a chunk, and
+  // chunk starts seen
+  localparam longint NEVER = 64'h7FFFFFFFFFFFFFFF;
+  longint      stop_from  [2] = '{NEVER, NEVER};
+  int          starts     [2] = '{0, 0};
+  longint      error_edge [2] = '{0, 0};
+  string       stop_case      = "";
+
   // chunk being accepted, its beats go straight into the tail entry
   logic [15:0]  build_user    [2];
   logic [63:0]  build_map     [2][CANDIDATES];
@@ -337,6 +345,25 @@
     return current || (control_pending && control_next[direction]);
   endfunction
 
+  // STOP_ON_ERR reads 1 and no write that clears it is in flight
+  function automatic logic stop_sure();
+    return control_value[2] && control_epoch == core_epoch && control_sure
+        && !(control_pending && !control_next[2]);
+  endfunction
+
+  // An error whose enable is cleared on edge `clear_edge` stops its direction.
+  // A first beat accepted up to the edge after it still starts a chunk, which
+  // is taken to its end.
+  task automatic halt(input int direction, input longint clear_edge);
+    if (stop_sure() && clear_edge + 2 < stop_from[direction]) begin
+      stop_from[direction] = clear_edge + 2;
+    end
+  endtask
+
+  function automatic logic halted(input int direction);
+    return stop_from[direction] != NEVER;
+  endfunction
+
   // --------------------------------------------------------------------------
   // Input monitor and framing
   // --------------------------------------------------------------------------
@@ -359,6 +386,11 @@
     if (!start_allowed(direction)) begin
       report($sformatf("%s chunk started while its direction was disabled", direction_name(direction)));
     end
+    if (cycle >= stop_from[direction]) begin
+      report($sformatf("%s chunk started %0d clk cycles after the first edge on which the stop forbids it (%s)",
+                       direction_name(direction), cycle - stop_from[direction], stop_case));
+    end
+    starts[direction]++;
     build_user[direction] = user;
     build_maps[direction] = 0;
     if (map_known[direction][map_set]) begin
@@ -371,6 +403,11 @@
       report($sformatf("%s chunk names set %0d, which the bench never wrote", direction_name(direction), map_set));
     end
     build_invalid[direction] = invalid_expectation(direction, map_set);
+
+    // the read direction flags an invalid set four edges after the first beat
+    if (direction == READ && build_invalid[direction] == 2'd1) begin
+      halt(direction, cycle + 4);
+    end
   endtask
 
   task automatic finish_chunk(input int direction);
@@ -434,6 +471,8 @@
       frame_errors[direction]++;
       misframed[direction]++;
       status_definite |= frame_error_bit(direction);
+      error_edge[direction] = cycle;
+      halt(direction, direction == PROG ? cycle + 2 : cycle + 1);
       if (build_invalid[direction] != 2'd0) begin
         status_possible |= map_invalid_bit(direction);
       end
@@ -504,6 +543,11 @@
       if (latency_check && direction == PROG && latency > LATENCY_BOUND) begin
         report($sformatf("nd_out beat 0 loaded %0d edges after the last pg_in beat, bound %0d", latency, LATENCY_BOUND));
       end
+
+      // the program direction flags an invalid set at the swap, before beat 0 is offered
+      if (direction == PROG && expect_invalid[direction][entry] == 2'd1) begin
+        halt(direction, cycle - 1);
+      end
     end
 
     if (!(valid && ready)) begin
@@ -627,6 +671,7 @@
       build_discard[direction] = 1'b0;
       delivered[direction]     = '0;
       frame_errors[direction]  = '0;
+      stop_from[direction]     = NEVER;
     end
     status_definite = 4'h0;
     status_possible = 4'h0;
@@ -846,8 +891,18 @@
     end
     if (write && address == ADDR_CONTROL) begin
       control_pending = 1'b1;
-      control_next    = data[1:0];
+      control_next    = data[2:0];
       control_start   = core_epoch;
+
+      // a stopped direction can be enabled again once both its error bits are
+      // clear, or by a write after one that cleared STOP_ON_ERR
+      for (int direction = 0; direction < 2; direction++) begin
+        if (data[direction] && ((((status_definite | status_possible) & error_bits(direction)) == 4'h0
+                                 && clear_applied == clear_serial)
+                                || !(control_value[2] && control_epoch == core_epoch && control_sure))) begin
+          stop_from[direction] = NEVER;
+        end
+      end
     end
   endtask
 
@@ -876,10 +931,18 @@
         end
       end
       ADDR_CONTROL: begin
-        control_value   = data[1:0];
+        control_value   = data[2:0];
         control_sure    = control_start == core_epoch;
         control_epoch   = core_epoch;
         control_pending = 1'b0;
+
+        // STOP_ON_ERR acts through the error bits already set, from an edge
+        // before rp_ack
+        for (int direction = 0; direction < 2; direction++) begin
+          if ((status_definite & error_bits(direction)) != 4'h0) begin
+            halt(direction, cycle);
+          end
+        end
       end
       ADDR_STATUS: begin
         status_clear = data[3:0];
@@ -1396,6 +1459,42 @@
     queue_both(64, 63);
     wait_idle("short and long chunks");
     check_counters("short and long chunks");
+    reg_expect(ADDR_CONTROL, 32'h3, "CONTROL after frame errors with STOP_ON_ERR clear");
+
+    check_framing_stop();
+  endtask
+
+  task automatic check_framing_stop();
+    int first;
+    int last;
+    for (int direction = 0; direction < 2; direction++) begin
+      source_gap[direction] = 0;
+      sink_stall[direction] = 0;
+    end
+    reg_write(ADDR_STATUS, 32'hF);
+
+    check_frame_stop(PROG, 60, 59, "program stop on an early last");
+    check_frame_stop(PROG, 64, -1, "program stop on a missing last");
+    check_frame_stop(READ, 60, 59, "read stop on an early last");
+    check_frame_stop(READ, 64, -1, "read stop on a missing last");
+
+    // The core performs the write after rp_req has passed its synchronizer
+    // and before its acknowledge returns, which takes at least four reg_clk
+    // edges (22 clk cycles) before rp_ack. The error sets its STATUS bit 6
+    // (read) or 7 (program) clk edges after its offset, so the sweep covers
+    // every edge from before rp_req to 17 edges before rp_ack.
+    measure_control_write(3'b111);
+    first = write_rise - 8;
+    last  = write_ack - 24;
+    $display("framing: CONTROL write with rp_req %0d and rp_ack %0d clk cycles after the aligned edge, errors at %0d to %0d",
+             write_rise, write_ack, first, last);
+    for (int direction = 0; direction < 2; direction++) begin
+      sweep_write_on_error(direction, 3'b111, 3'b111, first, last,
+                           $sformatf("CONTROL write on a %s error", direction_name(direction)));
+      sweep_write_on_error(direction, 3'b011, 3'b111, first, last,
+                           $sformatf("STOP_ON_ERR write on a %s error", direction_name(direction)));
+    end
+    write_control(3'b011);
   endtask
 
   // --------------------------------------------------------------------------
@@ -1439,7 +1538,7 @@
     reg_expect(ADDR_MAP_DATA_HI, 32'h0F0F9696, "MAP_DATA_HI");
 
     reg_write(ADDR_CONTROL, 32'hFFFFFFFC);
-    reg_expect(ADDR_CONTROL, 32'h0, "CONTROL unused bits");
+    reg_expect(ADDR_CONTROL, 32'h4, "CONTROL unused bits");
     reg_write(ADDR_CONTROL, 32'h2);
     reg_expect(ADDR_CONTROL, 32'h2, "CONTROL");
     reg_write(ADDR_STATUS, 32'hFFFFFFFF);
@@ -1537,11 +1636,47 @@
     queue_clean(READ, pool[READ][1], 1'b0);
     wait_idle("valid sets");
     check_counters("valid sets");
+    reg_expect(ADDR_CONTROL, 32'h3, "CONTROL after invalid sets with STOP_ON_ERR clear");
+
+    // sets pool 0 of the program store and pool 1 of the read store are valid again
+    for (int direction = 0; direction < 2; direction++) begin
+      source_gap[direction] = 0;
+      sink_stall[direction] = 0;
+    end
+    check_invalid_stop(PROG, pool[PROG][0], pool[PROG][1], "program stop on an invalid set");
+    check_invalid_stop(READ, pool[READ][1], pool[READ][0], "read stop on an invalid set");
+    check_both_bits('{pool[PROG][0], pool[READ][1]}, '{pool[PROG][1], pool[READ][0]}, 4'b0110);
+    check_both_bits('{pool[PROG][0], pool[READ][1]}, '{pool[PROG][1], pool[READ][0]}, 4'b1001);
+    check_read_on_invalid(PROG, pool[PROG][1], 16, 90);
+    check_read_on_invalid(READ, pool[READ][0], 4, 60);
 
     check_enables();
+    check_read_modify_write();
     check_map_collisions();
   endtask
 
+  // errors from before the read of CONTROL to after rp_ack of its write
+  task automatic check_read_modify_write();
+    longint      start;
+    int          length;
+    logic [31:0] value;
+    for (int direction = 0; direction < 2; direction++) begin
+      source_gap[direction] = 0;
+      sink_stall[direction] = 0;
+    end
+    reg_write(ADDR_STATUS, 32'hF);
+    write_control(3'b111);
+    align_phase();
+    start = cycle;
+    restart_by_read(PROG, value);
+    length = int'(cycle - start);
+    $display("maps: read-modify-write of CONTROL takes %0d clk cycles from the aligned edge, errors at 0 to %0d",
+             length, length + 4);
+    sweep_read_modify_write(READ, length + 4, 8);
+    sweep_read_modify_write(PROG, length + 4, 8);
+    write_control(3'b011);
+  endtask
+
   // --------------------------------------------------------------------------
   // Enables changed mid-chunk
   // --------------------------------------------------------------------------
@@ -1668,6 +1803,429 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // Stop on error
+  // --------------------------------------------------------------------------
+
+  localparam int STOP_HOLD = 8;
+
+  task automatic write_control(input logic [2:0] value);
+    reg_write(ADDR_CONTROL, {29'h0, value});
+  endtask
+
+  function automatic logic [2:0] stopped(input logic [2:0] written, input int direction);
+    logic [2:0] value;
+    value = written;
+    value[direction] = 1'b0;
+    return value;
+  endfunction
+
+  function automatic logic input_valid(input int direction);
+    return direction == PROG ? pg_in_tvalid : nd_in_valid;
+  endfunction
+
+  // one beat with its last flag, dropped as misframed
+  task automatic queue_error(input int direction, input logic [6:0] map_set);
+    queue_chunk(direction, make_user(map_set, 4'($urandom()), 5'($urandom())), 1, 0, 1'b0);
+  endtask
+
+  // A misframed chunk of four beats, then two clean chunks offered from the
+  // edge after the one on which the error sets its STATUS bit. A stopped
+  // direction takes neither, and an enable left at 1 for that one edge would
+  // take the first. Four beats keep the read input's four cycles between
+  // first beats out of the way. Each push is 100 ps after a clk edge, so the
+  // source sees it on the next edge.
+  task automatic queue_error_probes(input int direction);
+    int dropped;
+    int waited;
+    dropped = misframed[direction];
+    #0.1;
+    queue_chunk(direction, make_user(pool_set(direction, 4), 4'($urandom()), 5'($urandom())), 4, 3, 1'b0);
+    waited = 0;
+    while (misframed[direction] == dropped && waited < 2000) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (waited >= 2000) begin
+      report($sformatf("the misframed %s chunk was not taken", direction_name(direction)));
+    end
+    while (cycle < error_edge[direction] + (direction == PROG ? 2 : 1)) begin
+      @(posedge clk);
+    end
+    #0.1;
+    queue_clean(direction, pool_set(direction, 4), 1'b0);
+    queue_clean(direction, pool_set(direction, 4), 1'b0);
+  endtask
+
+  task automatic wait_halted(input int direction, input string where);
+    int waited;
+    waited = 0;
+    while (!halted(direction) && waited < 2000) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (waited >= 2000) begin
+      report($sformatf("%s: no %s error that stops the direction was seen", where, direction_name(direction)));
+    end
+  endtask
+
+  // the input at a chunk boundary with nothing left to send
+  task automatic wait_input_idle(input int direction);
+    int waited;
+    waited = 0;
+    while ((source_size(direction) > 0 || input_valid(direction) || build_count[direction] != 0
+            || build_discard[direction]) && waited < 2000) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (waited >= 2000) begin
+      report($sformatf("%s input did not take its queued chunks", direction_name(direction)));
+    end
+  endtask
+
+  // The chunks accepted before the stop are taken to their end and, with
+  // `deliver`, also delivered. The next chunk waits at the input, and CONTROL
+  // reads the direction's enable as 0.
+  task automatic expect_stopped(input int direction, input logic [2:0] control, input logic deliver, input string where);
+    int waited;
+    int started;
+    wait_halted(direction, where);
+    waited = 0;
+    while ((cycle < stop_from[direction] || build_count[direction] != 0 || build_discard[direction]
+            || (deliver && fill[direction] != 0)) && waited < 2000) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (waited >= 2000) begin
+      report($sformatf("%s: the %s chunks accepted before the stop were not completed", where, direction_name(direction)));
+    end
+    started = starts[direction];
+    repeat (STOP_HOLD) @(posedge clk);
+    reg_expect(ADDR_CONTROL, {29'h0, control}, $sformatf("%s: CONTROL after a %s stop", where, direction_name(direction)));
+    if (starts[direction] != started) begin
+      report($sformatf("%s: the %s input took a chunk after the stop", where, direction_name(direction)));
+    end
+    if (!input_valid(direction)) begin
+      report($sformatf("%s: no %s chunk waits at the input", where, direction_name(direction)));
+    end
+  endtask
+
+  // both error bits cleared, then the enable written, so the waiting chunk is taken
+  task automatic restart(input int direction, input logic [2:0] control, input string where);
+    int started;
+    int waited;
+    started = starts[direction];
+    reg_write(ADDR_STATUS, {28'h0, error_bits(direction)});
+    write_control(control);
+    waited = 0;
+    while (starts[direction] == started && waited < 200) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (waited >= 200) begin
+      report($sformatf("%s: the %s input did not start again once STATUS was cleared", where, direction_name(direction)));
+    end
+  endtask
+
+  // Returns on a reg_clk edge that falls 200 to 400 ps after a clk edge, so
+  // that every pass of a sweep meets the same synchronizer delays and its
+  // offsets step through the clk cycles one at a time. Verilator drops the
+  // fraction of $realtime inside an expression, so the time is copied to a
+  // real first.
+  task automatic align_phase();
+    longint half_ps;
+    longint phase_ps;
+    real    now_ns;
+    half_ps = longint'(clk_half_ns * 1000.0);
+    do begin
+      @(posedge reg_clk);
+      now_ns = $realtime;
+      phase_ps = (longint'(now_ns * 1000.0) - half_ps) % (2 * half_ps);
+    end while (phase_ps < 200 || phase_ps > 400);
+  endtask
+
+  // clk cycles from the aligned edge to rp_req and to rp_ack of a CONTROL write
+  // issued on the second reg_clk edge after it
+  int write_rise = 0;
+  int write_ack  = 0;
+
+  task automatic measure_control_write(input logic [2:0] value);
+    longint start;
+    align_phase();
+    start = cycle;
+    fork
+      begin
+        repeat (2) @(posedge reg_clk);
+        write_control(value);
+      end
+      begin
+        @(posedge rp_req);
+        write_rise = int'(cycle - start);
+      end
+    join
+    write_ack = int'(cycle - start);
+  endtask
+
+  // Stop by a frame error. One chunk waits in the block behind a stalled
+  // sink, and of the two chunks after the misframed one at least the second
+  // must stay at the input
+  task automatic check_frame_stop(input int direction, input int beats, input int last_beat, input string where);
+    logic [2:0] control;
+    stop_case = where;
+    control = STOP_ON_ERR | 3'b011;
+    write_control(control);
+    sink_stall[direction] = 100;
+    queue_clean(direction, pool_set(direction, 4), 1'b0);
+    queue_chunk(direction, make_user(pool_set(direction, 4), 4'($urandom()), 5'($urandom())), beats, last_beat, 1'b0);
+    queue_clean(direction, pool_set(direction, 4), 1'b0);
+    queue_clean(direction, pool_set(direction, 4), 1'b0);
+    wait_halted(direction, where);
+    repeat (100) @(posedge clk);
+    sink_stall[direction] = 0;
+    expect_stopped(direction, stopped(control, direction), 1'b1, where);
+    check_counters(where);
+    restart(direction, control, where);
+    wait_idle(where);
+    check_counters($sformatf("%s, restarted", where));
+  endtask
+
+  // Stop by a chunk that names an invalid set, between chunks on valid sets.
+  // The program direction may take the chunk that follows, because it flags
+  // the set at the swap.
+  task automatic check_invalid_stop(input int direction, input logic [6:0] valid_set, input logic [6:0] invalid_set,
+                                    input string where);
+    logic [2:0] control;
+    stop_case = where;
+    control = STOP_ON_ERR | 3'b011;
+    write_control(control);
+    queue_clean(direction, valid_set, 1'b0);
+    queue_clean(direction, invalid_set, 1'b0);
+    queue_clean(direction, valid_set, 1'b0);
+    queue_clean(direction, valid_set, 1'b0);
+    wait_halted(direction, where);
+    expect_stopped(direction, stopped(control, direction), 1'b1, where);
+    check_counters(where);
+    restart(direction, control, where);
+    wait_idle(where);
+    check_counters($sformatf("%s, restarted", where));
+  endtask
+
+  // Both bits of each direction are set while STOP_ON_ERR is clear, and then
+  // STOP_ON_ERR is set. Clearing the bits other than `kept` does not restart
+  // a direction.
+  task automatic check_both_bits(input logic [6:0] valid_set [2], input logic [6:0] invalid_set [2], input logic [3:0] kept);
+    string where;
+    where = $sformatf("STATUS %h kept", kept);
+    stop_case = where;
+    write_control(3'b011);
+    for (int direction = 0; direction < 2; direction++) begin
+      queue_error(direction, valid_set[direction]);
+      queue_clean(direction, invalid_set[direction], 1'b0);
+      queue_clean(direction, valid_set[direction], 1'b0);
+    end
+    wait_idle("errors with STOP_ON_ERR clear");
+    check_counters("errors with STOP_ON_ERR clear");
+    reg_expect(ADDR_CONTROL, 32'h3, "CONTROL after errors with STOP_ON_ERR clear");
+
+    // the bits already set stop both directions
+    write_control(3'b111);
+    queue_clean(PROG, valid_set[PROG], 1'b0);
+    queue_clean(READ, valid_set[READ], 1'b0);
+    expect_stopped(PROG, 3'b100, 1'b1, "STOP_ON_ERR set over both bits");
+    expect_stopped(READ, 3'b100, 1'b1, "STOP_ON_ERR set over both bits");
+
+    reg_write(ADDR_STATUS, {28'h0, ~kept});
+    write_control(3'b111);
+    expect_stopped(PROG, 3'b100, 1'b1, where);
+    expect_stopped(READ, 3'b100, 1'b1, where);
+    check_counters(where);
+
+    restart(PROG, 3'b111, "both program bits cleared");
+    restart(READ, 3'b111, "both read bits cleared");
+    wait_idle("both bits cleared");
+    check_counters("both bits cleared");
+  endtask
+
+  // A read of `address` issued `delay` reg_clk edges after the aligned edge,
+  // with a chunk on the invalid set `map_set` offered `offset` clk cycles
+  // after it. Each pass starts from a core reset, because the edge of a
+  // program swap depends on the chunks before it.
+  task automatic read_on_invalid(input int direction, input logic [6:0] map_set, input logic [7:0] address,
+                                 input int delay, input int offset, output logic [31:0] value);
+    reset_at_clk_phase(1);
+    wait_live();
+    write_control(3'b111);
+    align_phase();
+    fork
+      begin
+        repeat (delay) @(posedge reg_clk);
+        reg_read(address, value);
+      end
+      begin
+        repeat (offset) @(posedge clk);
+        #0.1;
+        queue_clean(direction, map_set, 1'b0);
+      end
+    join
+    wait_idle("read on an invalid set");
+  endtask
+
+  // The enable is cleared on the edge on which the map-invalid bit is set,
+  // so a STATUS read and a CONTROL read performed on the same edge agree.
+  // The edge of the event is not seen at the ports. The last offset at which
+  // STATUS shows the bit is therefore found by bisection between 0 and
+  // `last`, and CONTROL must show the enable at 0 there and at 1 one offset
+  // later.
+  task automatic check_read_on_invalid(input int direction, input logic [6:0] map_set, input int delay, input int last);
+    logic [31:0] value;
+    int          low;
+    int          high;
+    int          middle;
+    string       where;
+    where = $sformatf("reads on a %s invalid set", direction_name(direction));
+    stop_case = where;
+    low = 0;
+    high = last;
+    read_on_invalid(direction, map_set, ADDR_STATUS, delay, low, value);
+    if ((value[3:0] & map_invalid_bit(direction)) == 4'h0) begin
+      report($sformatf("%s: STATUS %h at offset %0d, where the error comes before the read", where, value, low));
+    end
+    read_on_invalid(direction, map_set, ADDR_STATUS, delay, high, value);
+    if ((value[3:0] & map_invalid_bit(direction)) != 4'h0) begin
+      report($sformatf("%s: STATUS %h at offset %0d, where the error comes after the read", where, value, high));
+    end
+    while (high - low > 1) begin
+      middle = (low + high) / 2;
+      read_on_invalid(direction, map_set, ADDR_STATUS, delay, middle, value);
+      if ((value[3:0] & map_invalid_bit(direction)) != 4'h0) begin
+        low = middle;
+      end else begin
+        high = middle;
+      end
+    end
+    read_on_invalid(direction, map_set, ADDR_CONTROL, delay, high, value);
+    if (value !== 32'h7) begin
+      report($sformatf("%s: CONTROL %h at offset %0d, where STATUS shows no error", where, value, high));
+    end
+    read_on_invalid(direction, map_set, ADDR_CONTROL, delay, low, value);
+    if (value !== {29'h0, stopped(3'b111, direction)}) begin
+      report($sformatf("%s: CONTROL %h at offset %0d, where STATUS shows the error", where, value, low));
+    end
+    $display("maps: %s invalid set seen in STATUS and CONTROL up to offset %0d", direction_name(direction), low);
+    check_counters(where);
+  endtask
+
+  // A CONTROL write of `written`, from `previous`, with an error on `direction`
+  // at each clk offset from `first` to `last` after the aligned reg_clk edge.
+  // rp_req rises at write_rise, so the error meets the core's write in one of
+  // the offsets, and every offset must end stopped.
+  task automatic sweep_write_on_error(input int direction, input logic [2:0] previous, input logic [2:0] written,
+                                      input int first, input int last, input string what);
+    for (int offset = first; offset <= last; offset++) begin
+      stop_case = $sformatf("%s, error at %0d", what, offset);
+      reg_write(ADDR_STATUS, {28'h0, error_bits(direction)});
+      write_control(previous);
+      wait_input_idle(direction);
+      align_phase();
+      fork
+        begin
+          repeat (2) @(posedge reg_clk);
+          write_control(written);
+        end
+        begin
+          repeat (offset) @(posedge clk);
+          queue_error_probes(direction);
+        end
+      join
+      expect_stopped(direction, stopped(written, direction), 1'b0, stop_case);
+    end
+    restart(direction, previous, what);
+    wait_idle(what);
+    check_counters(what);
+  endtask
+
+  // Firmware restart of `direction` by a read-modify-write of CONTROL
+  task automatic restart_by_read(input int direction, output logic [31:0] value);
+    reg_read(ADDR_CONTROL, value);
+    reg_write(ADDR_STATUS, {28'h0, error_bits(direction)});
+    reg_write(ADDR_CONTROL, value | (32'h1 << direction));
+  endtask
+
+  // Read-modify-write race. `direction` is stopped, and firmware restarts it
+  // from the aligned reg_clk edge on, while an error on the other direction
+  // arrives at each `step`-th clk offset up to `last`. The other direction
+  // must end stopped, with its frame-error bit alone in STATUS, and
+  // `direction` running.
+  task automatic sweep_read_modify_write(input int direction, input int last, input int step);
+    int          other;
+    int          started;
+    logic [31:0] value;
+    string       where;
+    other = 1 - direction;
+    for (int offset = 0; offset <= last; offset += step) begin
+      where = $sformatf("read-modify-write on %s, %s error at %0d", direction_name(direction), direction_name(other), offset);
+      stop_case = where;
+      queue_error_probes(direction);
+      wait_halted(direction, where);
+      wait_input_idle(other);
+      started = starts[direction];
+      align_phase();
+      fork
+        restart_by_read(direction, value);
+        begin
+          repeat (offset) @(posedge clk);
+          queue_error_probes(other);
+        end
+      join
+      if (value !== {29'h0, stopped(3'b111, direction)} && value !== 32'h4) begin
+        report($sformatf("%s: CONTROL read %h", where, value));
+      end
+      expect_stopped(other, stopped(3'b111, other), 1'b0, where);
+      reg_expect(ADDR_STATUS, {28'h0, frame_error_bit(other)}, $sformatf("%s: STATUS", where));
+      if (starts[direction] == started) begin
+        report($sformatf("%s: the %s input did not start again", where, direction_name(direction)));
+      end
+      restart(other, 3'b111, where);
+      wait_input_idle(other);
+      wait_input_idle(direction);
+    end
+    wait_idle("read-modify-write");
+    check_counters("read-modify-write");
+  endtask
+
+  // A CONTROL write that sets both enables, cut by a register-port reset at
+  // each reg_clk offset, so that the core may perform it before the reset and
+  // again after it. An error arrives during the reset, after the first and
+  // before the second, and the direction must stay stopped.
+  task automatic sweep_repeat_after_reset(input int direction, input int length);
+    string where;
+    for (int offset = -2; offset <= length + 1; offset++) begin
+      where = $sformatf("CONTROL write repeated after a register-port reset at %0d, %s error", offset,
+                        direction_name(direction));
+      stop_case = where;
+      reg_write(ADDR_STATUS, {28'h0, error_bits(direction)});
+      write_control(3'b111);
+      wait_input_idle(direction);
+      fork
+        begin
+          repeat (2) @(posedge reg_clk);
+          write_control(3'b111);
+        end
+        reset_near_request(2, offset);
+        begin
+          wait (reg_rst_n === 1'b0);
+          repeat (20) @(posedge clk);
+          queue_error_probes(direction);
+        end
+      join
+      wait_live();
+      expect_stopped(direction, stopped(3'b111, direction), 1'b0, where);
+    end
+    restart(direction, 3'b111, "repeated write");
+    wait_idle("repeated write");
+    check_counters("repeated write");
+  endtask
+
+  // --------------------------------------------------------------------------
   // Reset runs
   // --------------------------------------------------------------------------
 
@@ -1823,6 +2381,9 @@
     load_pool(4);
     set_control(2'b11);
 
+    // STOP_ON_ERR set, which the core reset clears
+    write_control(3'b111);
+
     // mid-chunk, sources resume where they stopped
     start_traffic(6, 0);
     wait_building(PROG, 20);
@@ -1883,6 +2444,24 @@
       wait_idle("after register-port reset with stalls");
       check_counters("after register-port reset with stalls");
     end
+
+    check_repeat_after_reset();
+  endtask
+
+  task automatic check_repeat_after_reset();
+    longint start;
+    int     length;
+    for (int direction = 0; direction < 2; direction++) begin
+      source_gap[direction] = 0;
+      sink_stall[direction] = 0;
+    end
+    reg_write(ADDR_STATUS, 32'hF);
+    start = reg_cycle;
+    write_control(3'b111);
+    length = int'(reg_cycle - start);
+    sweep_repeat_after_reset(PROG, length);
+    sweep_repeat_after_reset(READ, length);
+    write_control(3'b011);
   endtask
 
   task automatic test_reset_both();
