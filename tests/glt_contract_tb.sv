// ----------------------------------------------------------------------------
// glt_contract_tb.sv
// Ring gate enables and map command fields on bench runs
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

// ----------------------------------------------------------------------------
// Ring gate probe
// ----------------------------------------------------------------------------

// One ring entry of a valid/ready buffer. Where in_valid comes from a port
// (INPUT_SIDE), the gate may be open only while in_ready is high and the
// head cannot take the beat, because it stays full or an entry waits
// behind it. Where out_ready is a port, it may be open only on a push
// while the head holds a beat.
module glt_ring_probe #(
  parameter string NAME       = "",
  parameter bit    INPUT_SIDE = 1'b1
) (
  input logic       clk,
  input logic       rst,
  input logic       ring_load,
  input logic       in_valid,
  input logic       in_ready,
  input logic       out_valid,
  input logic       out_ready,
  input logic [1:0] count
);

  logic reset_seen = 1'b0;
  logic head_free;
  logic allowed;
  int   loads      = 0;
  int   misses     = 0;

  assign head_free = (out_valid && out_ready) || !out_valid;
  assign allowed   = INPUT_SIDE ? in_ready && !(head_free && count <= 2'd1)
                                : in_valid && in_ready && out_valid;

  // Edges up to the first reset edge see unknown state and are skipped. An
  // unknown enable after it counts as an open gate.
  always @(posedge clk) begin
    if (reset_seen && ring_load !== 1'b0) begin
      loads++;
      if (allowed !== 1'b1) begin
        misses++;
        if (misses <= glt_contract_tb.REPORT_LIMIT)
          $display("MISS ring_enable at %0.3f ns: %s open with in_valid %b in_ready %b out_valid %b out_ready %b count %0d",
                   $realtime, NAME, in_valid, in_ready, out_valid, out_ready, count);
      end
    end
    if (rst === 1'b1)
      reset_seen = 1'b1;
  end

endmodule

// ----------------------------------------------------------------------------
// Testbench
// ----------------------------------------------------------------------------

module glt_contract_tb;

  localparam int REPORT_LIMIT = 8;
  localparam int RINGS        = 5;

  glt_tb bench ();

  // ----------------------------------------------------------------------------
  // Ring gates
  // ----------------------------------------------------------------------------

`define RING_PROBE(INSTANCE, SIDE, BUFFER, ENTRY) \
  glt_ring_probe #( \
    .NAME       (`"BUFFER.ring[ENTRY]`"), \
    .INPUT_SIDE (SIDE) \
  ) INSTANCE ( \
    .clk       (bench.dut.clk), \
    .rst       (bench.dut.rst), \
    .ring_load (bench.dut.BUFFER.g_ring[ENTRY].ring_load), \
    .in_valid  (bench.dut.BUFFER.in_valid), \
    .in_ready  (bench.dut.BUFFER.in_ready), \
    .out_valid (bench.dut.BUFFER.out_valid), \
    .out_ready (bench.dut.BUFFER.out_ready), \
    .count     (bench.dut.BUFFER.count) \
  );

  `RING_PROBE(u_prog_input,   1'b1, u_prog.u_input_skid,  0)
  `RING_PROBE(u_prog_output,  1'b0, u_prog.u_output_skid, 0)
  `RING_PROBE(u_read_input,   1'b1, u_read.u_input,       0)
  `RING_PROBE(u_read_output0, 1'b0, u_read.u_output,      0)
  `RING_PROBE(u_read_output1, 1'b0, u_read.u_output,      1)

`undef RING_PROBE

  // ----------------------------------------------------------------------------
  // Map command fields
  // ----------------------------------------------------------------------------

  // The fields capture MAP_SEL, MAP_DATA and the request word, which are
  // registers of the reg_clk domain read across without a synchronizer.
  // They may change only on the edge of a map command start, where the
  // handshake holds their sources stable.
  logic [72:0] fields;
  logic [72:0] fields_before;
  logic        start_before;
  int          map_starts   = 0;
  int          field_misses = 0;

  assign fields = {bench.dut.u_regport.map_dir_q, bench.dut.u_regport.map_we_q,
                   bench.dut.u_regport.map_set_q, bench.dut.u_regport.map_wdata_q};

  always @(posedge bench.dut.clk) begin
    fields_before = fields;
    start_before  = bench.dut.u_regport.map_start;
    if (start_before === 1'b1)
      map_starts++;
  end

  always @(negedge bench.dut.clk) begin
    if (start_before !== 1'b1 && fields !== fields_before) begin
      field_misses++;
      if (field_misses <= REPORT_LIMIT)
        $display("MISS map_fields at %0.3f ns: dir, we, set %b %b %h and word %h changed to %b %b %h and %h without a map command start",
                 $realtime, fields_before[72], fields_before[71], fields_before[70:64], fields_before[63:0],
                 fields[72], fields[71], fields[70:64], fields[63:0]);
    end
  end

  // ----------------------------------------------------------------------------
  // Verdict
  // ----------------------------------------------------------------------------

  // The workload keeps every sink ready, so neither input ring may take a
  // clock after reset there
  string test_name = "workload";
  int    ring_loads;
  int    ring_misses;
  int    input_loads;

  initial void'($value$plusargs("test=%s", test_name));

  final begin
    int failed = 0;

    ring_loads  = u_prog_input.loads + u_prog_output.loads + u_read_input.loads + u_read_output0.loads
                + u_read_output1.loads;
    ring_misses = u_prog_input.misses + u_prog_output.misses + u_read_input.misses + u_read_output0.misses
                + u_read_output1.misses;
    input_loads = u_prog_input.loads + u_read_input.loads;

    $display("RING %s: loads after reset, program input %0d, program output %0d, read input %0d, read output %0d and %0d",
             test_name, u_prog_input.loads, u_prog_output.loads, u_read_input.loads, u_read_output0.loads,
             u_read_output1.loads);
    if (ring_misses > 0) begin
      $display("FAIL ring_enable: %0d of %0d ring loads outside the enable contract", ring_misses, ring_loads);
      failed++;
    end else if (test_name == "workload" && input_loads > 0) begin
      $display("FAIL ring_enable: %0d input ring loads after reset in the workload (target 0)", input_loads);
      failed++;
    end else if (ring_loads == 0) begin
      $display("FAIL ring_enable: no ring load in the run, so the contract was not exercised");
      failed++;
    end else begin
      $display("PASS ring_enable: %0d ring loads of %0d rings inside the enable contract", ring_loads, RINGS);
    end

    if (map_starts == 0) begin
      $display("FAIL map_fields: no map command started in the run");
      failed++;
    end else if (field_misses > 0) begin
      $display("FAIL map_fields: %0d field changes without a map command start, %0d starts", field_misses,
               map_starts);
      failed++;
    end else begin
      $display("PASS map_fields: fields changed only at the %0d map command starts", map_starts);
    end

    if (failed > 0)
      $error("enable and field contracts: %0d checks failed", failed);
  end

endmodule
